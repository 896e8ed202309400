# Linth-RXFE

Linth-RXFE is one slice of the IQ front-end correction of a 400G coherent
receiver, implemented in ASAP7 at 1.0625 GHz. It takes four 8-bit samples per
cycle from each of the four ADC tributaries (XI, XQ, YI, YQ), removes skew,
response, DC offset and gain error in each tributary with a 5-tap FIR adapted in
the background by sign-error LMS, running-mean DC removal and an AGC loop, then
removes the IQ mismatch of each polarization by Gram-Schmidt orthogonalization.
It hands four 10-bit I and Q samples per polarization per cycle to the
dispersion equalizer. The tributary partition `rxfe_trib` is hardened once and
placed four times in the top `rxfe`, with 14 SRAMs in all.

Release 2.0 is commit `7e9af05`, a new base of both levels that draws less
power on the power-virus workload with release 1.1's fix in the RTL. One
whole `make signoff SIGNOFF_OPTIONS=--release` of `7e9af05`, from a clean
clone with `build` linked to an empty folder, rebuilt both levels from
synthesis in 2 h 42 min and ended with SIGNOFF PASS on the partition (29
passed) and the top (30 passed), `lock` and `record` included, and with every
one of the project's own checks passed
([runs/release_2_0.rst](runs/release_2_0.rst)). Both routed databases are the
same to the byte as those signed off step by step. The power goals of the
release (10% less logic power) are missed and stand in `signoff/pending` with
their best figures (Status below). Release 1.1 (`ed54a6d`) and release 1.0
(`e796d05`) stay named by their commits; the repository keeps no tags.

![Routed top, release 2.0 (54% outline): four partitions along the north edge, centre column with the history SRAMs, south band](runs/rxfe_route.png)

## Targets

The table gives the figures of the release 2.0 run (`make signoff
SIGNOFF_OPTIONS=--release` of `7e9af05` from a clean clone,
[runs/release_2_0.rst](runs/release_2_0.rst)): the partition's and the top's
sign-off and the project's checks in the same run. Power and IR drop are
taken on the power-virus stream alone (the 16,385 cycles of `+test=workload`
between `[power]` `from_ns` and `to_ns`). Their rows come from release 2.0
built again from synthesis at `7e9af05` with the window of `1dc6f34` and signed off with
`--record` (SIGNOFF PASS at both levels; every other recorded figure equal to
the release run's), with `check-targets` and `ir-maps` on those runs
([runs/power_window.rst](runs/power_window.rst)).

| target | specification | measured | check in the release 2.0 run |
|---|---|---|---|
| throughput | 16 samples per cycle | 16 | bench `+test=workload`, in each sign-off |
| latency | at most 20 cycles | 14 | bench, in each sign-off |
| partition setup at SS, 1.0625 GHz, 5% OCV | slack at least 0 | +23.05 ps | `rxfe_trib` sign-off |
| partition hold at FF | slack at least 0 | +11.85 ps | `rxfe_trib` sign-off |
| top setup at SS | slack at least 0 | +16.23 ps (sign-off), +16.2 ps (flat) | `rxfe` sign-off, `flat-timing-all` |
| top hold | slack at least 0 | +5.70 ps at FF (sign-off), +5.7 ps (flat) | `rxfe` sign-off, `flat-timing-all` |
| partition IR drop | 0.5% (partition's share) | 0.268% VDD, 0.271% VSS | `rxfe_trib` sign-off on the stream |
| top IR drop | 1.9% (top's share) | 1.862% VDD, 1.643% VSS | `rxfe` sign-off on the stream |
| IR drop of both levels at 1.25 times the power-virus power | at most 3% per rail | 2.663% VDD, 2.392% VSS (sum of both levels' worst); 2.33% VDD and 2.05% VSS on the map of the whole top | `check-targets`, `ir-maps` on the stream runs |
| DRC and LVS | no error beyond a stock block's | clean at both levels (DRC on the windows that sign-off draws) | each sign-off |
| power on the power-virus stream | | 35.06 mW a partition, 173.05 mW the top with its partitions | each sign-off on the stream |
| logic power (power less the SRAM estimate) | goal: 10% under release 1.1, on the mean of the whole workload run | stream: 23.197 mW a partition, 28.541 mW the top's own, 121.330 mW the slice. Whole-run mean: 17.288 mW (-3.4%), 21.494 mW (-4.3%), 90.648 mW (-3.6%): missed, listed | each sign-off's `goals`, `check-targets`; the means from the release 2.0 run |
| cells | about 116,000 placed | 42,411 per partition and 45,676 in the top, 215,320 in all (taps and fill left out) | `check-targets` |
| SLVT share | at most 35% of cells | 2.43% partition, 32.99% top, 8.92% all levels | `check-targets` |
| partition utilization | 52% | 51.46% at the floorplan | `check-targets` |
| top utilization | 54% of the placeable area | 54.01% at the floorplan, outline 318.924 x 199.260 um (63,549 um2, goal at most 63,560) | `check-targets` and the `goals` check |
| plain channels | at most 10 um | 4.03 um | `check-targets` |
| port-register skew | 5% of the period (47.1 ps) | 9.9 ps partition, 30.4 ps top | `check-targets` and the `clocks` check |
| worst data slew | at most 0.32 ns | 0.304 ns (partition, FF), 0.288 ns at the top | each sign-off's `electrical` check |
| scan chains | every chain shifts | 2 partition chains and 10 top chains pass | `scan-shift` |
| control outputs after reset | never unknown | none unknown | `xcheck` |

The design is about 1.9 times the planned cell count: the FIR length was set
to 5 taps, the accepted length nearest the plan, and the adders of the
products are mapped to plain gates because the kit's full-adder cells missed
the clock ([runs/cell_count.rst](runs/cell_count.rst)). Figures that rest on
the fakeram models are estimates, because their timing views are typical
only. The SRAM power is sign-off's: the fakeram Liberty's own power plus the
limits' per-access figure (11.86 mW of a partition's 35.06 mW).

## Status

### Release 2.1 and 2.2 (in progress)

Release 2.1 is a new base of both levels with spare cells in their base
layers, so that a fix after tape-out can be made in metal alone; release 2.2
is a metal-only ECO on release 2.1's routed top that holds the history while
a `FLOOR` status bit is set. The RTL of the base is release 2.0's.

- Spare cells ([doc/floorplan.rst](doc/floorplan.rst), "Spare cells"):
  clusters of eleven LVT kinds (inverter, NAND2, NOR2, AND2, OR2, AO21, OA21,
  AO22, XOR2, a flop and a tie-high) with a TIELO that ties every input, the
  flop's clock included. They are placed after global placement on a 22 um
  grid, 2 x 2 in tiles of control logic, and where a row site would be out of
  the reach target of 24 um (5% of the period for the added wire at SS). The
  gates are `dont_touch` and kept off the scan chains. `make check-targets`
  reports their count, area, reach, wiring and the SLVT share with and
  without them.
- The partition of release 2.1 is signed off step by step with `--record`
  (SIGNOFF PASS, 28 checks), built at `6bc1fc6` and signed off again on the
  power-virus stream ([runs/power_window.rst](runs/power_window.rst)): 60
  clusters (720 cells, 76.98 um2, 1.43% of the standard-cell area), worst
  reach 22.30 um, setup +18.84 ps, hold +14.26 ps, worst slew 0.264 ns, logic
  power 23.283 mW on the stream (release 2.0 23.197 mW, +0.4%), IR drop
  0.268% VDD and 0.271% VSS, utilization 51.46% at the floorplan and 51.41%
  placed with the spares
  ([runs/rxfe_trib_spares.rst](runs/rxfe_trib_spares.rst), with the two
  failed builds: clocked spare flops cost 1.35% of logic power and broke the
  clock slew limit, and a 10% slew margin left 0.321 ns on one FIR net).
- The top of release 2.1 is built with 47 clusters (564 cells, 1.02% of its
  standard-cell area, worst reach 22.44 um, SLVT 32.91% without and 32.52%
  with the spares). `make signoff` of the commit that brings
  `flow/rxfe/route_ports.tcl` (`7a5ede9`) ended "signoff: every step
  passed", with SIGNOFF PASS on the top (30 passed, `clocks`, `levels` and
  `record` among them) and on the partition (29 passed), both levels built from synthesis in the working checkout, not a
  clean clone (the top's route and final stages ran a second time with the
  new step) ([runs/rxfe_route_ports.rst](runs/rxfe_route_ports.rst)):
  port-register skew 33.2 ps at SS (limit 47.1 ps), setup +2.69 ps, hold
  +6.12 ps, own logic 29.006 mW on the stream. Before that step, sign-off
  read three registers beside the clock entry 59.9 ps early. The tree steps
  find the port registers by a walk through buffers and inverters that reaches
  255 of the 292 that sign-off counts, and these three were among the 37 it
  misses. The route step now reads all 292 on the extracted wires after the
  detailed route and moves registers more than 40 ps early behind clock
  buffers fed from their leaf: here the three, behind one BUFx12, to 31.8 ps.
  The tree steps still balance only the 255 (listed as open). The first build
  (`14dbac7`) failed on `pin_data[33]`, 57.6 ps late, also one of the 37
  ([runs/rxfe_spares_top.rst](runs/rxfe_spares_top.rst)). The top's own logic
  draws 1.6% more than release 2.0's 28.541 mW, which misses the 1% budget;
  its setup margin is thin. A trial top before the first build failed only the
  clock slew limit (71.2 ps on a Gram-Schmidt coefficient leaf of five
  registers), and the tree step cuts register leaves from two loads on
  (`14dbac7`).
- The change of release 2.2 is specified cycle by cycle in the interface and
  the specification ("History"). The RTL patch `eco/rtl_hist_freeze.patch`
  gates the record write with the two `STATUS` flags, and the bench patch
  `eco/bench_hist_freeze.patch` adds the run `history_hold`. That run fails on
  the released RTL at `read of 0018 expected 00000002 got 00000005` (`make
  eco-bench-release`) and passes on the patched RTL with every other run
  (`make eco-bench`).
- The metal-only ECO stage (`make eco-start eco-cone eco-rxfe`,
  `signoff/rxfe_eco.toml`, [doc/eco.rst](doc/eco.rst)) maps the changed cone
  onto the nearest spares and routes only the nets whose pins change, with
  every other net held. On a trial copy of release 2.0's top with scratch
  spares it used two AND2 spares, rerouted 7 nets on M2 and M3, and passed
  sign-off's `frozen` (base layers, clock tree and every layer from V4 up) and
  `equiv`. On release 2.1's routed top (not signed off) it used
  `spare15_AND2x2` and `spare29_AND2x2`, moved one load, and routed 7 nets
  again on M2 and M3 with 46,756 held; its sign-off was not run. The top has
  been built again since, so the ECO must be redone on it.
- The top's incremental global routes after clock edits end with congestion
  because the incremental router puts rerouted non-leaf clock nets below M4
  ([runs/rxfe_grt_incremental.rst](runs/rxfe_grt_incremental.rst)); no hook
  setting cured it, and the fresh-route fallback stays. The ECO reroutes
  signal nets only.

Open for releases 2.1 and 2.2: the tree steps' port-register walk (255 of
292 registers), the top's setup margin (+2.69 ps) and its power over the 1%
budget, the top's sign-off with `--record`, the ECO redone and signed off on
this top, `make signoff` building and signing off the ECO's configuration,
and the release run from a clean checkout. The ECO's configuration
(`signoff/rxfe_eco.toml`) takes the same power window but has not been run
with it. CI (`.ci/run`) passed on a clean clone of `7ebf08c` with an empty
HOME in 27 min 44 s; the later commits change the top's global-route and
route steps, documents and records, none of which CI reaches.

### Release 2.0

What changed since release 1.1:

- Release 1.1's fix (a read that ends with `PSLVERR` returns 0) is in `rtl/`
  and the bench's check of it in `tb/`; the bench and cases equal the locked
  ones (`signoff lock` passes in every run). The ECO's steps are out of `make
  signoff` and `make ci`; its procedure stays in `flow/eco/` and
  [doc/eco.rst](doc/eco.rst).
- Clock gating of the registers that change at block rate is in the RTL (216
  flops a partition behind five gates, 856 at the top behind six), proved
  equivalent to the RTL before it by `tests/proofs/clock_gating.sh`.
- The flow: the partition's repairs keep a setup margin of 25 ps and the
  top's 50 ps; at the top the cut of long clock nets after the tree leaves
  the tree builder's dummy loads in place, the global-route step's clock
  edits start from a fresh global route and replace an incremental one that
  ends with congestion by a fresh one, and the last hold misses get a buffer
  each on the routed wires in the route step
  (`flow/rxfe/post_detail_route.tcl`). Larger clock leaves and BUFx6f leaf
  buffers saved more power but lost setup after routing, and were left out.
  The plan, its power tables and every attempt are in
  [doc/power.rst](doc/power.rst) and `runs/power_*.rst`.
- Timing improved at both levels (table above; release 1.1: partition +10.9
  and +11.4 ps, top +6.8 and +3.8 ps).

Power by kind, sign-off at TT on the mean of the whole workload run, on which
the goals were set (`make power-table-LEVEL` on release 1.1's sign-off and on
the release 2.0 run), mW. The same table on the stream is in
[runs/power_window.rst](runs/power_window.rst).

| kind | partition 1.1 | partition 2.0 | top's own 1.1 | top's own 2.0 |
|---|---|---|---|---|
| clock tree buffers and gates | 2.300 | 2.043 | 2.530 | 2.153 |
| registers | 3.377 | 3.096 | 5.216 | 4.215 |
| hold buffers | 0.310 (1,307) | 0.328 (1,503) | 0.883 (2,299) | 0.626 (1,670) |
| repair buffers | 2.429 (2,666) | 2.421 (2,810) | 0.366 (834) | 0.407 (993) |
| port buffers | 0.110 | 0.110 | 0.436 | 0.442 |
| other logic | 9.376 | 9.290 | 13.028 | 13.652 |
| logic | 17.902 | 17.288 (-3.4%) | 22.459 | 21.494 (-4.3%) |
| leakage, TT / SS | 0.037 / 0.29 | 0.038 / 0.30 | 0.161 / 0.944 | 0.176 / 1.030 |

The slice draws 90.648 mW of logic (the top's own and four partitions'),
3.6% under release 1.1's 94.07 mW. The goals of 10% (partition 16.11 mW, top
20.21 mW, slice 84.66 mW) were missed after seven partition and four top
attempts. The rest of the power is the datapath (FIR, AGC and LMS in the
partition, Gram-Schmidt at the top) on full-scale alternating samples;
larger clock leaves in the partition saved about 1 mW more but lost 4 to
18 ps of setup after routing. The three misses stand in `signoff/pending`,
each level's goal row recording its figure without its bound, because a
release run fails on any open item.

#### Open

- The power goals above, missed and listed.
- The slice's logic power needs both levels' reports, which a `[[goal]]`
  cannot read; `make check-targets` judges it (a `tool:` row in
  `signoff/pending`).
- DRC runs on the windows that sign-off draws (128 of the top's 640 and 36
  of the partition's 126), not the whole die.
- Hold margin at the top is +5.70 ps at FF, after 15 endpoints were mended on
  the routed wires; the worst data slew is 0.304 ns against 0.32 ns.
- The top's incremental global routes end with congestion after a few clock
  edits and are replaced by fresh routes; the cause was not traced.
- The mutants check does not read the proofs, so it still counts the two
  survivors proved equivalent (the `ROOT_G` nibble and the lane 3 LMS clock
  gate stuck open, `tests/proofs/`) as survivors.
- Figures that rest on the fakeram models (SRAM timing, power, IR drop) are
  estimates.

Weaknesses found and mended since the builds: the top's content stamps
hashed absolute paths, so a checkout at another path rebuilt the top from
synthesis (relative since `8387a08`); `check-targets` printed the slice's
listed power miss as PASS (MISS since `148fd58`). The partition's two builds
of attempt 7 differ because the first started from attempt 6's placement;
the build from synthesis is the one signed off, and the release run
reproduced it byte for byte.

CI (`.ci/run`, which calls `make ci`) passed on a clean clone of `840b873`
with an empty HOME in 18 minutes 45 s on an otherwise idle machine, and of
`7e9af05` in 22 minutes 0 s beside the release run's partition build (release
1.1's took about 50 minutes, with the ECO's steps); the commits since
`840b873` change documents only. Every run
is in [runs/runs.csv](runs/runs.csv), with a record of each run that decided
something.

### Release 1.1

Release 1.1 (`ed54a6d`) is release 1.0 (`e796d05`) with a functional ECO on
the released top's routed database, so that a read that ends with
`PSLVERR` returns 0 ([doc/eco.rst](doc/eco.rst),
[runs/rxfe_eco_1.rst](runs/rxfe_eco_1.rst)). Its release run, one whole
`make signoff SIGNOFF_OPTIONS=--release` from a clean clone, took 6 h 9 min
and ended with SIGNOFF PASS on the partition, the released top and the ECO'd
top ([runs/release_1_1.rst](runs/release_1_1.rst)). Its figures: partition
setup +10.86 ps and hold +11.38 ps, top +6.76 and +3.75 ps, 145.8 mW on the
workload with the partitions, 2.18% IR drop a rail for both levels at 1.25
times. Release 1.0's runs are in [runs/release_1_0.rst](runs/release_1_0.rst).

## Hand-off views

`make handoff` builds both levels and writes what chip integration takes into
`build/handoff/`, one folder a level, with `SHA256SUMS` over both:

| view | `build/handoff/rxfe/` | `build/handoff/rxfe_trib/` |
|---|---|---|
| layout | `rxfe.gds`, the partitions merged | `rxfe_trib.gds` |
| abstract | `rxfe.lef` | `rxfe_trib.lef` |
| timing | `rxfe_ss.lib`, `rxfe_tt.lib`, `rxfe_ff.lib`, one session a corner | `rxfe_trib_ss.lib`, `_tt.lib`, `_ff.lib` |
| netlist | `rxfe.v` | `rxfe_trib.v` |
| parasitics | `rxfe.spef` | `rxfe_trib.spef` |
| constraints | `rxfe_func.sdc`, `rxfe_shift.sdc`, stand-alone | `rxfe_trib_func.sdc`, `rxfe_trib_shift.sdc` |

The SDCs need no sign-off installation: `make handoff-sdc` writes every value
that the flow's SDC computes as plain SDC against the built tree, and `make
handoff-sdc-check` reads each one back in `sta` with the hand-off netlist and
SPEF and holds its slacks to the sign-off run's within 2% of the period. The
pin order of both levels is in [doc/pin_order.rst](doc/pin_order.rst), written
from the routed databases by `make pin-order`, which also checks the top's
LEF against it. What integration needs beyond the specification is in
[doc/integration.rst](doc/integration.rst).

The specification is in [doc/](doc/): [spec.rst](doc/spec.rst) (architecture
and arithmetic), [interface.rst](doc/interface.rst) (ports, registers, resets,
ordering), [clocking.rst](doc/clocking.rst), [floorplan.rst](doc/floorplan.rst),
[verification.rst](doc/verification.rst) and
[design_review.rst](doc/design_review.rst). The runs are recorded in
[runs/](runs/).

## Tools

The project needs these tools, as installed on the build machine:

- `signoff`, the sign-off command. Only its verdict SIGNOFF PASS counts as
  signed off.
- OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`), and the
  ASAP7 platform it ships.
- Verilator 5 for the bench, Icarus Verilog for the four-state check, Python 3
  with NumPy for the model and the pictures, SymbiYosys with Yices for the
  proofs in `tests/proofs/`.

## Building and testing

The test command is

    make ci

It runs the model's self-tests, the check that the committed cases match the
model, the elaboration of the partition at every FIR length, the proof that
the square-root stage's `ROOT_G` nibble is never read
(`tests/proofs/root_shift.sh`), the proof that the LMS engine's clock gate
stuck open changes no port of the partition (`tests/proofs/lms_gate.sh`), the
bench, coverage and mutation checks at
both levels, the partition through placement,
the partition's views, the top's synthesis and floorplan, the early sign-off
of both levels, the floorplan checks of both levels, and `make
workload-window`, which finds the power-virus stream in the bench's RTL run
and fails unless both sign-off configurations take their power over exactly
that window. The physical stages
of the partition are `make synth-rxfe_trib`, `floorplan-rxfe_trib`,
`place-rxfe_trib`, `cts-rxfe_trib`, `route-rxfe_trib`, `final-rxfe_trib` and
`views-rxfe_trib`, and those of the top `synth-rxfe`, `floorplan-rxfe`,
`place-rxfe`, `cts-rxfe`, `grt-rxfe`, `route-rxfe` and `final-rxfe`. Every
result goes under `build/`, and a stage is redone when the content of its
inputs changes.

`make signoff` builds both levels from scratch, runs `signoff run` on the
partition (`build/signoff/rxfe_trib`, beside the top's build) and on the top
(`build/signoff/rxfe_full`), then the project's own checks of what `signoff`
does not measure: the worst paths, the IR maps of the whole top, flat timing
of both levels in both modes at SS and FF, `make check-targets` (SLVT share,
utilization, channels, port-register skew, the power window of both reports,
IR drop of both levels), `make
scan-shift` (every chain of both levels), `make xcheck` (four-state simulation
in Icarus), the hand-off views (`build/handoff/`) with their SDC
check, the pin order and the integration figures. It runs
every step even after one fails and ends by naming the steps that failed.
`make handoff` builds both levels and writes the hand-off views. The ECO
procedure of release 1.1 (`flow/eco.mk`, `flow/eco/`,
[doc/eco.rst](doc/eco.rst)) is in neither. `SIGNOFF_OPTIONS=--record` records the figures in
`runs/signoff.csv`, and `SIGNOFF_OPTIONS=--release` makes every sign-off run
a release run (the partition's in `build/signoff/rxfe_trib_release`, followed
by a plain one that flat timing reads).

`make power-estimate-rxfe_trib` (or `-rxfe`) estimates the power-virus
stream's power on the global-route database: the netlist runs the bench's
workload in Verilator, the activity of the sign-off window is set on every pin
and OpenROAD reads it at TT. `make
power-table-LEVEL POWER_RUN=build/signoff/NAME` tabulates a sign-off run's
power by kind, with leakage at SS beside TT ([doc/power.rst](doc/power.rst)).
`tests/proofs/clock_gating.sh` proves the clock gating of release 2.0
equivalent to the RTL before it (about 18 minutes); it is not part of `make
ci`.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/macro/` holds the SRAM simulation models |
| `tb/` | the self-checking bench |
| `model/` | the bit-exact reference model and the case generator |
| `tests/cases/` | cases generated by `model/make_cases.py`; `tests/proofs/` the formal proofs |
| `flow/` | constraints by mode, ORFS configuration and hook scripts of each level; `flow/eco/` the ECO procedure |
| `scripts/` | the project's own checks and generators |
| `signoff/` | sign-off configurations; `*.limits.toml` are the specification's |
| `designs/` | the design description of the partition |
| `doc/` | specification, integration notes and the generated pin order |
| `runs/` | runs table, run records and pictures |
