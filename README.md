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

Release 1.0 is commit `e796d05`: both levels signed off at the
specification's targets, with nothing open in `signoff/pending`. The
repository keeps no tags, so releases are named by their commits. Release
1.1 adds a functional ECO on the released top, so that a read that ends with
`PSLVERR` returns 0 ([doc/eco.rst](doc/eco.rst)); the ECO'd top is signed
off step by step, and the release run from a clean checkout has not been
made (see Status).

![Routed top, fifth build (54% outline, clean checkout's build at 8986215): four partitions along the north edge, centre column with the history SRAMs, south band](runs/rxfe_route.png)

## Targets

The table gives the figures of the fifth build of the top and the third
build of the partition, both signed off (SIGNOFF PASS). The partition was
rebuilt from a clean checkout of `bd06574` equal to the third build stage by
stage, and is unchanged since. The top was built in that checkout's build
folder brought to `41d3b74` (its stages up to the clock tree were up to date
by their content stamps, and global route, detailed route and the final
stage ran again), and signed off at `8986215`, whose flow equals `41d3b74`'s
([runs/rxfe_build_5.rst](runs/rxfe_build_5.rst)).

| target | specification | measured | run, commit |
|---|---|---|---|
| throughput | 16 samples per cycle | 16 | bench `+test=workload`, in both sign-off runs |
| latency | at most 20 cycles | 14 | bench, in both sign-off runs |
| partition setup at SS, 1.0625 GHz, 5% OCV | slack at least 0 | +10.9 ps | `rxfe_trib` sign-off, bd06574 |
| partition hold at FF | slack at least 0 | +11.4 ps | `rxfe_trib` sign-off, bd06574 |
| top setup at SS | slack at least 0 | +6.8 ps (sign-off and flat) | `rxfe` sign-off and `flat-timing`, 8986215 |
| top hold | slack at least 0 | +3.8 ps at FF (sign-off and flat) | `rxfe` sign-off and `flat-timing`, 8986215 |
| partition IR drop | 0.5% (partition's share) | 0.27% VDD, 0.27% VSS | `rxfe_trib` sign-off, bd06574 |
| top IR drop | 1.9% (top's share) | 1.47% VDD, 1.48% VSS | `rxfe` sign-off, 8986215 |
| IR drop of both levels at 1.25 times the workload | at most 3% per rail | 2.18% VDD, 2.18% VSS (sum of both levels' worst); 1.84% and 1.85% on the map of the whole top | `check-targets` and `ir-maps`, 8986215 |
| DRC and LVS | no error beyond a stock block's | clean at both levels (DRC on the windows that sign-off draws) | both sign-off runs |
| power on the workload | | 29.8 mW a partition, 145.8 mW the top with its partitions | both sign-off runs |
| cells | about 116,000 placed | 42,625 per partition and 45,822 in the top, 216,322 in all (taps and fill left out) | `check-targets`, 8986215 |
| SLVT share | at most 35% of cells | 2.5% partition, 30.0% top, 8.3% all levels | `check-targets`, 8986215 |
| partition utilization | 52% | 51.99% at the floorplan | `check-targets`, 8986215 |
| top utilization | 54% of the placeable area | 53.44% at the floorplan, outline 318.924 x 199.260 um (63,549 um2, goal at most 63,560) | `check-targets` and the `goals` check, 8986215 |
| plain channels | at most 10 um | 4.03 um | `check-targets`, 8986215 |
| port-register skew | 5% of the period (47.1 ps) | 8.7 ps partition, 28.7 ps top | `check-targets` and the `clocks` check, 8986215 |
| scan chains | every chain shifts | 2 partition chains and 10 top chains pass | `scan-shift`, 8986215 |
| control outputs after reset | never unknown | none unknown, ID read 0x52580005 | `xcheck`, 8986215 |

The design is about 1.9 times the planned cell count: the FIR length was set
to 5 taps, the accepted length nearest the plan, and the adders of the
products are mapped to plain gates because the kit's full-adder cells missed
the clock ([runs/cell_count.rst](runs/cell_count.rst)). Figures that rest on
the fakeram models are estimates, because their timing views are typical
only.

## Status

Release 1.0 (`e796d05`) is signed off at the specification's targets:
SIGNOFF PASS rxfe_trib (28 passed) and SIGNOFF PASS rxfe (28 passed, the
top's recording run), with `signoff/pending` empty. `signoff run --release`
passed on both levels (SIGNOFF PASS rxfe_trib, 29 passed; SIGNOFF PASS rxfe,
30 passed, `lock` and `record` included)
([runs/release_1_0.rst](runs/release_1_0.rst), which says how the released
layouts were built).

Release 1.1, the ECO, is signed off step by step but not released
([runs/rxfe_eco_1.rst](runs/rxfe_eco_1.rst)). What stands:

- The patched bench fails on release 1.0's RTL (run `rst_core`, "APB 54f8:
  read ended with PSLVERR and returned 0a5c3e71") and passes on the patched
  RTL; CI checks both (`make ci-eco`). Sign-off's gate-level run of the
  bench passes on the ECO's netlist.
- `make signoff` of `e796d05` from an empty build folder rebuilt the
  released top's routed database byte for byte (SHA-256 `90b65ae4`) and
  signed the partition off again (SIGNOFF PASS rxfe_trib, 29 passed, the
  release's figures). The released top's sign-off and checks, run again at
  `b0d2134` with the steps of the new `make signoff`, passed (SIGNOFF PASS
  rxfe, 30 passed, and every check).
- The ECO stage (`make eco-rxfe`, at `67d9f3a`) on that database: 39 cells
  added (32 AND3, 6 buffers, 1 inverter), 33 gates of the patch found in
  the database, no cell removed or moved; the 73 changed nets routed with
  the 37 nets on the new pins left free and every other net held, then
  three rounds of repair for the 12 corner-spacing violations that the
  router had left against held nets; 83 nets rerouted against the goal of
  83 fixed before the runs. Paths to `prdata`: setup +5,751 ps before and
  +5,678 ps after at SS, hold +67.3 ps before and +75.2 ps after at FF.
- `signoff run signoff/rxfe_eco.toml --record` at `67d9f3a`: SIGNOFF PASS
  rxfe_eco (30 passed), equivalence of the ECO'd layout against the patched
  RTL's synthesis included; setup +6.763 ps at SS and hold +3.754 ps at FF
  (released top +6.763 and +3.773 ps), 145.8 mW on the workload, IR drop
  1.474% VDD and 1.477% VSS (as released), DRC on 128 of 640 windows and
  LVS clean. Its figures are in `runs/signoff.csv` (`rxfe_eco` rows).
- `make eco-checks` on the ECO'd top: flat timing in both modes at SS and
  FF (setup +6.8 ps, hold +3.8 ps), `check-targets`, `scan-shift` (10
  chains), `xcheck`, the hand-off SDC check, the pin order (equal to the
  released table) and the IR maps (2.18% for both levels at 1.25 times the
  workload, as released) pass. The first whole run failed only in the IR
  maps, whose script refused a report that names two databases (the
  frozen start beside the ECO's); it now takes the ECO's database by name
  and checks its SHA-256, and the second whole run (`1ed1903`) ended with
  every step passed.
- Not run yet: the release 1.1 run, one whole `make
  signoff SIGNOFF_OPTIONS=--release` from a clean checkout with an empty
  build folder, and the README's table from it. `make signoff` now runs the
  ECO and its sign-off beside the released top's sign-off and checks; that
  whole run has not been made.

The fourth build of the top, at the 54% outline, had missed three sign-off
items (port-register skew 78.7 ps, clock slew 66.3 ps at TT, one data slew
0.343 ns). Their causes and the fix are in
[runs/rxfe_build_5.rst](runs/rxfe_build_5.rst): the tree was balanced against
the port registers' own mean on placement estimates, where sign-off and the
budgets use the mean of all registers and one long clock net at the band's
west end came 30 ps later routed than estimated; an SRAM's 25 fF clock pin
sat on a leaf of 30 flops; and a pin's slew rose after the flow's last slew
repair. The flow now balances the tree again at global route, on global-route
estimates and against the registers' mean
(`flow/rxfe/post_global_route.tcl`), gives each SRAM clock pin a buffer of its
own and repairs timing, slew and load once more. The fifth build's routed top
reads 28.7 ps of port-register skew, 50.5 ps of clock slew at TT and
0.307 ns of worst data slew.

A second `make signoff` of `41d3b74`, from a fresh clone with an empty build
folder, was running beside it: its partition came out equal to the signed-off
one (the same SHA-256 after floorplan, placement, tree and final stage) and
signed off with the same figures (SIGNOFF PASS rxfe_trib), and its top's
routed database (`6_final.odb`) equals the signed-off fifth build's byte for
byte (SHA-256 `90b65ae4`); the merged GDS differs in its bytes. Its own
sign-off of the top passed with the same figures, and `make signoff` ended
with every step passed ([runs/release_1_0.rst](runs/release_1_0.rst)).

Open, besides those:

- In release 1.0 a read refused because the core is in reset returns the
  previous read's data with `PSLVERR`, where
  [doc/interface.rst](doc/interface.rst) says 0. The ECO fixes it (see above);
  the bench shows it only in its patched copy (`eco/`).
- The lane 3 LMS clock gate stuck open, a survivor of the seed-3 mutant draw,
  changes no output and is listed with its reason in
  [doc/verification.rst](doc/verification.rst), not proved. The `ROOT_G`
  survivor is proved equivalent by `tests/proofs/root_shift.sh`, which the
  mutants check does not read, so it still counts there as a survivor.
- DRC runs on the windows that sign-off draws, not the whole die.
- `post_cts.tcl` still balances the port registers against their own mean;
  the global-route step corrects it. Margins are thin: setup +6.8 ps, hold
  +3.8 ps, worst data slew 0.307 ns against 0.32 ns.

CI (`.ci/run`, which calls `make ci`) passed on a clean checkout of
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
  `ROOT_G` proof, and GNU patch for the ECO's copy.

## Building and testing

The test command is

    make ci

It runs the model's self-tests, the check that the committed cases match the
model, the elaboration of the partition at every FIR length, the proof that
the square-root stage's `ROOT_G` nibble is never read
(`tests/proofs/root_shift.sh`), the bench, coverage and mutation checks at
both levels, the ECO's patched copy (lock, design, bench and mutants, and the
patched bench on the released RTL, where it must fail), the partition through placement,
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
check, and the pin order. Beside those, once the released top is routed, it
applies the ECO to the released top (`make eco-rxfe`, from `eco/` and
`flow/eco/`), writes the ECO'd top's hand-off views (`build/handoff/`), signs
the ECO'd top off (`signoff/rxfe_eco.toml`, `build/signoff/rxfe_eco`) and runs
the same checks on it (`make eco-checks`). It runs every step even after one
fails and ends by naming the steps that failed. `make handoff` hands off the
ECO'd top. `SIGNOFF_OPTIONS=--record` records the figures in
`runs/signoff.csv`, and `SIGNOFF_OPTIONS=--release` makes every sign-off run
a release run (the partition's in `build/signoff/rxfe_trib_release`, followed
by a plain one that flat timing reads).

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/macro/` holds the SRAM simulation models |
| `eco/` | the ECO's patches to the RTL and the bench, applied to a copy under `build/eco/src` |
| `tb/` | the self-checking bench |
| `model/` | the bit-exact reference model and the case generator |
| `tests/cases/` | cases generated by `model/make_cases.py`; `tests/proofs/` the `ROOT_G` proof |
| `flow/` | constraints by mode, ORFS configuration and hook scripts of each level; `flow/eco/` the ECO stage |
| `scripts/` | the project's own checks and generators |
| `signoff/` | sign-off configurations (`rxfe_eco.toml` for the ECO'd top); `*.limits.toml` are the specification's |
| `designs/` | the design descriptions of the partition and of the ECO'd top |
| `doc/` | specification, integration notes and the generated pin order |
| `runs/` | runs table, run records and pictures |
