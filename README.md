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

Release 1.1 is commit `ed54a6d`. It is release 1.0 (commit `e796d05`) with
a functional ECO on the released top's routed database, so that a read that
ends with `PSLVERR` returns 0 ([doc/eco.rst](doc/eco.rst)); the partition,
the RTL and the flow that builds the released top are release 1.0's. One
whole `make signoff SIGNOFF_OPTIONS=--release` of `ed54a6d`, from a clean
clone with `build` linked to an empty folder, rebuilt both levels, applied
the ECO and ended with SIGNOFF PASS on the partition, the released top and
the ECO'd top, `signoff run --release` included, and every one of the
project's own checks passed ([runs/release_1_1.rst](runs/release_1_1.rst)).
The repository keeps no tags, so releases are named by their commits.

Work towards release 2.0, a new base that draws less power on the same
workload, is on `main` (Status below). Until release 2.0 is made, the figures
below are release 1.1's, built from `ed54a6d`.

![Routed top, the release 2.0 build (attempt 4, 54% outline): four partitions along the north edge, centre column with the history SRAMs, south band](runs/rxfe_route.png)

## Targets

The table gives the figures of the release 1.1 run (`make signoff
SIGNOFF_OPTIONS=--release` of `ed54a6d` from a clean clone,
[runs/release_1_1.rst](runs/release_1_1.rst)): the partition's sign-off,
the ECO'd top's sign-off (`signoff/rxfe_eco.toml`) and `make eco-checks` on
the ECO'd top. Each figure equals the one that the step-by-step runs gave
(the partition's third build, the released top's fifth build at `8986215`
and the ECO's sign-off at `67d9f3a`), and the routed databases are the same
to the byte (SHA-256 `be262872` for the partition, `90b65ae4` for the
released top, `f63d8270` for the ECO'd top).

| target | specification | measured | check in the release 1.1 run |
|---|---|---|---|
| throughput | 16 samples per cycle | 16 | bench `+test=workload`, in each sign-off |
| latency | at most 20 cycles | 14 | bench, in each sign-off |
| partition setup at SS, 1.0625 GHz, 5% OCV | slack at least 0 | +10.9 ps | `rxfe_trib` sign-off |
| partition hold at FF | slack at least 0 | +11.4 ps | `rxfe_trib` sign-off |
| top setup at SS | slack at least 0 | +6.8 ps (sign-off and flat) | `rxfe_eco` sign-off, `flat-timing` in `eco-checks` |
| top hold | slack at least 0 | +3.8 ps at FF (sign-off and flat) | `rxfe_eco` sign-off, `flat-timing` in `eco-checks` |
| partition IR drop | 0.5% (partition's share) | 0.27% VDD, 0.27% VSS | `rxfe_trib` sign-off |
| top IR drop | 1.9% (top's share) | 1.47% VDD, 1.48% VSS | `rxfe_eco` sign-off |
| IR drop of both levels at 1.25 times the workload | at most 3% per rail | 2.18% VDD, 2.18% VSS (sum of both levels' worst); 1.84% VDD and 1.85% VSS on the map of the whole top | `check-targets` and `ir-maps` in `eco-checks` |
| DRC and LVS | no error beyond a stock block's | clean at both levels (DRC on the windows that sign-off draws) | each sign-off |
| power on the workload | | 29.8 mW a partition, 145.8 mW the top with its partitions | each sign-off |
| cells | about 116,000 placed | 42,625 per partition and 45,861 in the top, 216,361 in all (taps and fill left out) | `check-targets` in `eco-checks` |
| SLVT share | at most 35% of cells | 2.52% partition, 30.04% top, 8.35% all levels | `check-targets` in `eco-checks` |
| partition utilization | 52% | 51.99% at the floorplan | `check-targets` |
| top utilization | 54% of the placeable area | 53.44% at the floorplan, outline 318.924 x 199.260 um (63,549 um2, goal at most 63,560) | `check-targets` and the `goals` check |
| plain channels | at most 10 um | 4.03 um | `check-targets` |
| port-register skew | 5% of the period (47.1 ps) | 8.7 ps partition, 28.7 ps top | `check-targets` and the `clocks` check |
| scan chains | every chain shifts | 2 partition chains and 10 top chains pass | `scan-shift` |
| control outputs after reset | never unknown | none unknown, ID read 0x52580005 | `xcheck` |
| ECO size | goals fixed before the runs | 39 cells added (at most 47), 0 removed, 0 moved, 83 nets rerouted (at most 83) | the `goals` and `frozen` checks of `rxfe_eco` |

The design is about 1.9 times the planned cell count: the FIR length was set
to 5 taps, the accepted length nearest the plan, and the adders of the
products are mapped to plain gates because the kit's full-adder cells missed
the clock ([runs/cell_count.rst](runs/cell_count.rst)). Figures that rest on
the fakeram models are estimates, because their timing views are typical
only.

## Status

### Release 2.0, in progress

Release 2.0 is to be a new base of both levels that draws at least 10% less
logic power (sign-off's `power_mw` less `macro_power_mw`) on the same workload,
with release 1.1's timing kept. It is not made yet; `main` holds its RTL and
flow as they stand. The plan, the power tables of release 1.1 by kind and the
results are in [doc/power.rst](doc/power.rst), every attempt in
`runs/power_*.rst` and [runs/runs.csv](runs/runs.csv).

- Release 1.1's logic power, from its sign-off rebuilt from `ed54a6d`: 17.902
  mW a partition, 22.459 mW in the top's own cells, 94.07 mW the slice. The
  SRAM figure is sign-off's: the fakeram Liberty's own power plus the limits'
  per-access figure (11.86 mW a partition).
- Closed: the bench and cases equal the locked ones (`signoff lock` passes);
  release 1.1's fix is in `rtl/` and `tb/`; the ECO's steps are out of `make
  signoff` and `make ci`; `make power-estimate-LEVEL` judges an idea at global
  route (within 3.6% of sign-off on the partition, 0.9% on the top) and `make
  power-table-LEVEL` tabulates a sign-off run by kind.
- Clock gating of registers that change at block rate is in the RTL (216
  flops a partition behind five gates, 856 at the top behind six), proved
  equivalent by `tests/proofs/clock_gating.sh`.
- The builds of release 2.0, made from the committed files on an empty build
  folder in this repository's own tree (not yet the release run from a clean
  checkout): the partition (attempt 7 built again,
  [runs/power_trib_7.rst](runs/power_trib_7.rst)) at `46a8ed4`: SIGNOFF PASS,
  29 passed, logic 17.288 mW (-3.4%), setup +23.05 ps, hold +11.85 ps; the
  top (attempt 4, [runs/power_top_4.rst](runs/power_top_4.rst)) at
  `f2de0f5`: SIGNOFF PASS, 29 passed, logic 21.494 mW (-4.3%), setup +16.23 ps,
  hold +5.70 ps, port registers at most 30.5 ps from the registers' mean;
  the slice 90.648 mW (-3.6%). Every other step of `make signoff` passed on
  these builds, each run by hand: worst paths, the IR maps (2.19% VDD,
  2.01% VSS at 1.25 times), flat timing in both modes at SS and FF,
  `check-targets`, `scan-shift` (12 chains), `xcheck`, the hand-off views
  and their SDC check, the pin order and the integration figures. What made
  the top: the global-route
  step's clock edits go on with a fresh global route where an incremental
  one ends with congestion, and the last hold misses (15 endpoints, most of
  them Gram-Schmidt coefficients captured on their gated branch) get a
  buffer each on the routed wires.
- Open: the power goals (partition at most 16.11 mW, top at most 20.21 mW,
  slice at most 84.66 mW) are missed after seven partition and four top
  attempts, and stand in `signoff/pending` with these figures; each level's
  goal row keeps its figure without its bound, since a release run fails on
  any open item. The release 2.0 run (one whole `make signoff
  SIGNOFF_OPTIONS=--release` from a clean clone with an empty build folder)
  has not been made; on this machine these builds took about 55 minutes for
  the partition, 95 for the top and 22 for the top's sign-off, so the run
  should take about 3 h 10 min of the six hours aimed at.
- Weaknesses found while building: the top's content stamps
  (`flow/rxfe/stamp.py`) hash the input files' absolute paths and the
  `TRIB_VIEWS` option, so a checkout at another path rebuilds the top from
  synthesis; the partition built again from synthesis routed at +23.05 ps of
  setup where attempt 7's first build, from attempt 6's placement, gave
  +14.33 ps, and the difference was not traced; the top's
  incremental global routes end with congestion after a few clock edits and
  are replaced by fresh routes, whose cause was not traced either.

### Release 1.1

Release 1.1 (`ed54a6d`) is signed off. Its run, one whole `make signoff
SIGNOFF_OPTIONS=--release` from a clean clone with an empty build folder,
took 22,123 s, 6 h 9 min on 8 threads, 9 minutes over the six hours aimed at ([runs/release_1_1.rst](runs/release_1_1.rst)):

- `rxfe_trib`: SIGNOFF PASS, 29 passed, with `--release` (`lock` and
  `record` included), and again in the plain run that flat timing reads.
- The released top (`signoff/rxfe.toml`): SIGNOFF PASS, 30 passed, with
  `--release`, and every one of the project's checks on it.
- The ECO'd top (`signoff/rxfe_eco.toml`): SIGNOFF PASS, 31 passed, with
  `--release` (equivalence against the patched RTL's synthesis, the patched
  bench at gate level, `frozen` and the ECO's `goals` included), and `make
  eco-checks` passed every step.
- Every figure of the three sign-offs equals that of the step-by-step runs,
  and each routed database has the SHA-256 of the one signed off step by
  step. The tables and pictures that the run writes into the repository
  came out equal to the committed ones, but for the first line of
  `doc/integration_figures.rst`, which names the commit.

What changed since release 1.0
------------------------------

- A read that ends with `PSLVERR` returns 0, as
  [doc/interface.rst](doc/interface.rst) says; in 1.0 a read refused while
  the core is in reset returned the previous read's data. The change is an
  ECO on the released top's routed database (`eco/prdata_zero.patch`, 39
  cells added next to the APB side, 83 nets rerouted), not a rebuild:
  `rtl/` and the flow that builds the released top are unchanged, and
  `make` still rebuilds release 1.0's top byte for byte before it applies
  the ECO ([doc/eco.rst](doc/eco.rst),
  [runs/rxfe_eco_1.rst](runs/rxfe_eco_1.rst)).
- The bench's patched copy (`eco/bench_pslverr_data.patch`) checks the
  read data on every read that ends with `PSLVERR`; it fails on release
  1.0's RTL (run `rst_core`, "APB 54f8: read ended with PSLVERR and
  returned 0a5c3e71") and passes on the patched RTL and, in sign-off's
  gate-level run, on the ECO's netlist. CI checks both (`make ci-eco`).
- `make signoff` also runs the ECO, its hand-off views, its sign-off and
  `make eco-checks`, beside the released top's sign-off and checks; the
  released top's views go to `build/handoff_released/`, and `make handoff`
  hands off the ECO'd top.
- Tests: the lane 1 LMS partial-product mutant is caught by the `lms_level`
  case; the `ROOT_G` survivor is proved equivalent
  (`tests/proofs/root_shift.sh`, in `make ci`).
- [doc/floorplan.rst](doc/floorplan.rst) gives one utilization figure for
  the top (53.44% of its 12,611 um2 placeable area).

Open
----

- The lane 3 LMS clock gate stuck open, a survivor of the seed-3 mutant
  draw, changes no port and is listed with its reason in
  [doc/verification.rst](doc/verification.rst): only the gated clock shows
  it, the bench may not reach inside the design, and no proof was made. The
  `ROOT_G` survivor is proved equivalent, but the mutants check does not
  read the proof and still counts it as a survivor.
- DRC runs on the windows that sign-off draws (128 of the top's 640), not
  the whole die.
- Margins are thin: setup +6.8 ps at SS, hold +3.8 ps at FF, worst data
  slew 0.307 ns against 0.32 ns.
- `post_cts.tcl` still balances the port registers against their own mean;
  the global-route step corrects it.
- The ECO's route check (`drt::check_drc` over the routed nets' area)
  repairs only markers between two nets; markers within one net (80 of the
  95 that it gives on the released database over that area, where sign-off
  passes) are left as they are.
- Figures that rest on the fakeram models (SRAM timing, power, IR drop) are
  estimates.

How the released layouts were reached: the fourth build of the top, at the
54% outline, had missed three sign-off items (port-register skew 78.7 ps,
clock slew 66.3 ps at TT, one data slew 0.343 ns); their causes and the fix
(the tree balanced again at global route, against the registers' mean) are
in [runs/rxfe_build_5.rst](runs/rxfe_build_5.rst), and release 1.0's runs in
[runs/release_1_0.rst](runs/release_1_0.rst).

CI (`.ci/run`, which calls `make ci`) passed on a clean clone of `9bf5474`
with an empty HOME in 20 minutes 45 s, and of `46a8ed4` in 19 minutes 26 s,
the ECO's steps out of it (at release 1.1 it took about 50 minutes); the
commits since change documents only. Before that it passed on a clean checkout of
`7280ef8` in 57 minutes (3,444 s), and on a clean clone of `ee7bc68` with an
empty HOME in 49 minutes; the commits since change the documents only. The
RTL is frozen at `ce28fe7` but for the statistics' input register of
`1c4242b` (see the specification, "RTL freeze"). Every run is in
[runs/runs.csv](runs/runs.csv), with a record of each run that decided
something.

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
of both levels, and the floorplan checks of both levels. The physical stages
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
utilization, channels, port-register skew, IR drop of both levels), `make
scan-shift` (every chain of both levels), `make xcheck` (four-state simulation
in Icarus), the hand-off views (`build/handoff_released/`) with their SDC
check (`build/handoff/`), the pin order and the integration figures. It runs
every step even after one fails and ends by naming the steps that failed.
`make handoff` builds both levels and writes the hand-off views. The ECO
procedure of release 1.1 (`flow/eco.mk`, `flow/eco/`,
[doc/eco.rst](doc/eco.rst)) is in neither. `SIGNOFF_OPTIONS=--record` records the figures in
`runs/signoff.csv`, and `SIGNOFF_OPTIONS=--release` makes every sign-off run
a release run (the partition's in `build/signoff/rxfe_trib_release`, followed
by a plain one that flat timing reads).

`make power-estimate-rxfe_trib` (or `-rxfe`) estimates the workload's power on
the global-route database: the netlist runs the bench's workload in Verilator,
the activity is set on every pin and OpenROAD reads it at TT. `make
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
