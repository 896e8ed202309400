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

![Routed top, fourth build (54% outline, clean run of bd06574): four partitions along the north edge, centre column with the history SRAMs, south band](runs/rxfe_route.png)

## Targets

The table gives the figures of the last layouts that were signed off, the
third build of each level (flow of `020d2b9`, the top at 49.0% of its
placeable area). The current flow builds the top at its 54% outline instead
(the fourth build), which is not signed off; its figures are under Status.

| target | specification | measured | run, commit |
|---|---|---|---|
| throughput | 16 samples per cycle | 16 | bench `+test=workload`, 8dbb38c |
| latency | at most 20 cycles | 14 | bench, every run, 8dbb38c |
| partition setup at SS, 1.0625 GHz, 5% OCV | slack at least 0 | +10.9 ps | `rxfe_trib` sign-off, 020d2b9 |
| partition hold at FF | slack at least 0 | +11.4 ps | `rxfe_trib` sign-off, 020d2b9 |
| top setup at SS | slack at least 0 | +14.4 ps (sign-off), +13.1 ps (flat) | `rxfe` sign-off and `flat-timing`, 020d2b9 |
| top hold | slack at least 0 | +0.7 ps at FF (sign-off and flat) | `rxfe` sign-off and `flat-timing`, 020d2b9 |
| partition IR drop | 0.5% (partition's share) | 0.27% VDD, 0.27% VSS | `rxfe_trib` sign-off, 020d2b9 |
| top IR drop | 1.9% (top's share) | 1.27% VDD, 1.14% VSS | `rxfe` sign-off, 020d2b9 |
| IR drop of both levels at 1.25 times the workload | at most 3% per rail | 1.92% VDD, 1.77% VSS | `check-targets` on both sign-off runs, 020d2b9 |
| DRC and LVS | no error beyond a stock block's | clean at both levels (DRC on the windows that sign-off draws) | both sign-off runs, 020d2b9 |
| power on the workload | | 29.8 mW a partition, 147.1 mW the top with its partitions | both sign-off runs, 020d2b9 |
| cells | about 116,000 placed | 42,625 per partition and 46,572 in the top, 217,072 in all (taps and fill left out) | `check-targets`, 020d2b9 |
| SLVT share | at most 35% of cells | 2.5% partition, 34.6% top, 9.4% all levels | `check-targets`, 020d2b9 |
| partition utilization | 52% | 51.99% at the floorplan | `check-targets`, 020d2b9 |
| top utilization | 54% of the placeable area | 48.99% at the floorplan; 53.4% in the flow of bd06574 (fourth build) | `check-targets`, 020d2b9; `check-floorplan-rxfe`, bd06574 |
| plain channels | at most 10 um | 4.03 um | `check-targets`, 020d2b9 |
| port-register skew | 5% of the period (47.1 ps) | 8.7 ps partition, 32.0 ps top | `check-targets`, 020d2b9 |
| scan chains | every chain shifts | 2 partition chains and 10 top chains pass | `scan-shift`, 020d2b9 |
| control outputs after reset | never unknown | none unknown, ID read 0x52580005 | `xcheck`, 020d2b9 |

Figures with commit 020d2b9 come from the layouts built from that commit in
one session: the partition's and the top's third build. The top's sign-off
read its power sources as committed in 0eee585. The design is about 1.9 times
the planned cell count: the FIR length was set to 5 taps, the accepted length
nearest the plan, and the adders of the products are mapped to plain gates
because the kit's full-adder cells missed the clock
([runs/cell_count.rst](runs/cell_count.rst)). Figures that rest on the fakeram
models are estimates, because their timing views are typical only.


## Status

The last layouts signed off are the third builds of both levels (flow of
`020d2b9`): SIGNOFF PASS at each level, with the figures in the table above
and in the history of [runs/signoff.csv](runs/signoff.csv), which now holds
the fourth build's. The top's outline there is
64,847 um2 at 49.0% utilization, over the specification's 63,560 um2.

The current flow builds the top at its outline of RTL freeze, 318.924 x
199.260 um (1.6 : 1, 63,549 um2), with its own cells and SRAMs at 53.4% of the
area outside the partitions and channels; the partition is unchanged
([runs/rxfe_build_4.rst](runs/rxfe_build_4.rst)). Three placements decided the
regions: rows in the west strip drew the centre column's overflow (-209 ps at
placement), a fence on the APB side stopped the placer (GPL-0305), and with no
rows in the strip the APB side sits in the band's west end beside its pins.
The tree is built with 20 um leaf clusters, and early port-register leaves are
delayed. The statistics register their inputs once more, a change to the
frozen RTL whose reason is the global-route report in that record (the wire
from lane 0 across the band missed setup by 44.6 ps). The scan chains are
stitched one clock net at a time, which took the hold repair's need on scan
inputs across units from 4,570 ps to 295 ps; the rest of the hold repair is
the ADC inputs' minimum delay of 0 and the boundary registers, both against 5%
of derate on clock paths that share only the clock pin.

This fourth build of the top is not signed off. `make signoff` of `bd06574`
ran from a clean checkout with an empty build folder
([runs/clean_signoff.rst](runs/clean_signoff.rst)): it rebuilt the partition
identically and signed it off again (SIGNOFF PASS rxfe_trib, the same
figures; `signoff run --release` on it then passed too), and built the top to
a routed database with no violation. A sign-off
run of the timing, clock, electrical, power and IR checks on that top passed
slack in every mode and corner (+2.5 ps setup at SS, +3.8 ps hold at FF) and
IR (1.51%), and failed three items, which stand in
[signoff/pending](signoff/pending): the port registers are 78.7 ps from their
mean against 47.1 ps (the band's west end is clocked late after routing),
clock slew at TT is 66.3 ps against 60 ps on six pins, and one data pin's slew
is 0.343 ns against 0.32 ns. The whole run's own recording sign-off of the
top ended the same way, `SIGNOFF FAIL rxfe: 26 passed; failed: clocks,
electrical`, with DRC, LVS and the outline's goal passing; its figures are
now those in `runs/signoff.csv`. The run's later steps had not ended when the
session's time ran out. Three attempts at the 54%
outline have now missed, so that target is open with this figure and cause,
and release 1.0 is not made.

Open, besides those:

- A read refused because the core is in reset returns the previous read's data
  with `PSLVERR`, where [doc/interface.rst](doc/interface.rst) says 0. A
  directed simulation of the RTL showed it; the bench does not check it.
- DRC runs on the windows that sign-off draws, not the whole die.
- The pin order, the integration figures and the hand-off views in the
  repository are still those of the third build.

CI (`.ci/run`, which calls `make ci`) passed on a clean clone of `db292e4`
with an empty HOME in 2,187 s, with the whole sign-off running beside it. The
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
  with NumPy for the model and the pictures.

## Building and testing

The test command is

    make ci

It runs the model's self-tests, the check that the committed cases match the
model, the elaboration of the partition at every FIR length, the bench,
coverage and mutation checks at both levels, the partition through placement,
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
in Icarus), the hand-off views with their SDC check, and the pin order. It
runs every step even after one fails and ends by naming the steps that failed.
`SIGNOFF_OPTIONS=--record` records the figures in `runs/signoff.csv`.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/macro/` holds the SRAM simulation models |
| `tb/` | the self-checking bench |
| `model/` | the bit-exact reference model and the case generator |
| `tests/cases/` | cases generated by `model/make_cases.py` |
| `flow/` | constraints by mode, ORFS configuration and hook scripts of each level |
| `scripts/` | the project's own checks and generators |
| `signoff/` | sign-off configurations; `*.limits.toml` are the specification's |
| `doc/` | specification, integration notes and the generated pin order |
| `runs/` | runs table, run records and pictures |
