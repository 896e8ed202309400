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

![Routed top: four partitions along the north edge, centre column, south band](runs/rxfe_route.png)

The specification is in [doc/](doc/): [spec.rst](doc/spec.rst) (architecture
and arithmetic), [interface.rst](doc/interface.rst) (ports, registers, resets,
ordering), [clocking.rst](doc/clocking.rst), [floorplan.rst](doc/floorplan.rst),
[verification.rst](doc/verification.rst) and
[design_review.rst](doc/design_review.rst). The runs are recorded in
[runs/](runs/).

## Status

The design is **not signed off**. The partition `rxfe_trib` is: its whole
sign-off run on the routed layout ends in SIGNOFF PASS
([runs/rxfe_trib_signoff.rst](runs/rxfe_trib_signoff.rst),
[runs/signoff.csv](runs/signoff.csv)). The top `rxfe` is routed and its whole
sign-off run passes 20 checks, setup and hold among them, DRC and LVS clean
([runs/rxfe_signoff.rst](runs/rxfe_signoff.rst)). Four items of the top stay
open with their figures in [signoff/pending](signoff/pending): slew on the
unbuffered `test_mode` net, port-register skew at the east end of lane 3
(50.9 ps against 47.1 ps), clock slew on one register-bank leaf, and VDD drop
1.98% against the top's 1.9% share (the sum of both levels at 1.25 times is
2.80%, within the 3% limit). The top's utilization at the floorplan is 49%
against 54%. The RTL is frozen at commit `ce28fe7` (see the specification,
"RTL freeze"). Every run is in
[runs/runs.csv](runs/runs.csv) with a record of each run that decided
something.

| target | specification | measured | run, commit |
|---|---|---|---|
| throughput | 16 samples per cycle | 16 | bench `+test=workload`, 8dbb38c |
| latency | at most 20 cycles | 14 | bench, every run, 8dbb38c |
| partition setup at SS, 1.0625 GHz, 5% OCV | slack at least 0 | +11.3 ps | `rxfe_trib` sign-off, 8dbb38c |
| partition hold at FF | slack at least 0 | +10.0 ps | `rxfe_trib` sign-off, 8dbb38c |
| top setup at SS | slack at least 0 | +4.9 ps (flow), passes in sign-off | `final-rxfe`, `rxfe` sign-off |
| top hold | slack at least 0 | passes at SS and FF | `rxfe` sign-off |
| partition IR drop | 0.5% (partition's share) | 0.26% | `rxfe_trib` sign-off, 8dbb38c |
| top IR drop | 1.9% (top's share) | 1.98% VDD (open), VSS passes | `rxfe` sign-off |
| IR drop of both levels at 1.25 times the workload | at most 3% per rail | 2.80% VDD, 2.48% VSS | `check-targets` on both sign-off runs |
| DRC and LVS | no error beyond a stock block's | clean at both levels | both sign-off runs |
| power on the workload | | 29.8 mW a partition, 147.6 mW the top with its partitions | both sign-off runs |
| cells | about 116,000 placed | 42,961 per partition and 47,040 in the top, 218,884 in all | `check-targets` |
| SLVT share | at most 35% of cells | 2.8% partition, 34.4% top, 9.6% all levels | `check-targets` |
| partition utilization | 52% | 51.95% at the floorplan | `check-targets` |
| top utilization | 54% of the placeable area | 49.0% at the floorplan (open) | `check-targets` |
| plain channels | at most 10 um | 4.01 um | `check-targets` |
| port-register skew | 5% of the period (47.1 ps) | 15.2 ps partition, 50.9 ps top (open) | `check-targets` |
| scan chains | every chain shifts | 2 partition chains and 10 top chains pass | `scan-shift`, 5d73626 |
| control outputs after reset | never unknown | none unknown, ID read 0x52580005 | `xcheck`, 8466d27 |

Rows without a commit come from the runs on the layouts built by the flow as
landed in the last commit of this README; the partition layout predates an
assertion-only RTL change, so `make` rebuilds it.

The design is about 1.9 times the planned cell count: the FIR length was set to
5 taps, the accepted length nearest the plan, and the adders of the products
are mapped to plain gates because the kit's full-adder cells missed the clock
([runs/cell_count.rst](runs/cell_count.rst)). Figures that rest on the fakeram
models are estimates, because their timing views are typical only.

![Routed partition](runs/rxfe_trib_route.png)

## Tools

The project needs these tools, as installed on the build machine:

- `signoff`, the sign-off command. Only its verdict SIGNOFF PASS counts as
  signed off.
- OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`), and the
  ASAP7 platform it ships.
- Verilator 5 for the bench, Python 3 with NumPy for the model.

## Building and testing

The test command is

    make ci

It runs the model's self-tests, the check that the committed cases match the
model, the elaboration of the partition at every FIR length, the bench,
coverage and mutation checks at both levels, the
partition through placement, the partition's views and the top's synthesis,
the early sign-off of both levels, and the floorplan check. The physical
stages of the partition are `make synth-rxfe_trib`, `floorplan-rxfe_trib`,
`place-rxfe_trib`, `cts-rxfe_trib`, `route-rxfe_trib`, `final-rxfe_trib` and
`views-rxfe_trib`, and those of the top `synth-rxfe`, `floorplan-rxfe`,
`place-rxfe`, `cts-rxfe`, `route-rxfe` and `final-rxfe`. The project's own
checks of what `signoff` does not measure are `make check-targets` (SLVT
share, utilization, channels, skew, IR drop of both levels), `make
flat-timing` (both levels flat in sta), `make scan-shift` (every chain of both
levels) and `make xcheck` (four-state simulation of the synthesized netlists
in Icarus).

`make` builds both levels to GDS and writes the hand-off views into
`build/handoff/` (`make handoff`): for the top and for the partition, the GDS
(the top's with the partitions merged), the abstract LEF, Liberty at SS, TT and
FF (one session a corner), the final netlist, the SPEF and the SDC of both
modes, with their SHA-256 sums. `make signoff` does the same and then runs
`signoff run` on the partition (`build/signoff/rxfe_trib`) and on the top
(`build/signoff/rxfe_full`), flat timing in both modes at SS and FF, `make
check-targets`, `make scan-shift` and `make xcheck`. It runs every step even
after one fails and ends by naming the steps that failed. From a clean
checkout it takes about three hours on 8 cores. Every result goes under
`build/`, and a stage is redone when the content of its inputs changes.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/macro/` holds the SRAM simulation models |
| `tb/` | the self-checking bench |
| `model/` | the bit-exact reference model and the case generator |
| `tests/cases/` | cases generated by `model/make_cases.py` |
| `flow/` | constraints by mode, ORFS configuration and hook scripts of each level |
| `signoff/` | sign-off configurations; `*.limits.toml` are the specification's |
| `doc/` | specification and integration notes |
| `runs/` | runs table, run records and pictures |
