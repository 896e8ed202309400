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

![Routed top (third build): four partitions along the north edge, centre column, south band](runs/rxfe_route.png)

The specification is in [doc/](doc/): [spec.rst](doc/spec.rst) (architecture
and arithmetic), [interface.rst](doc/interface.rst) (ports, registers, resets,
ordering), [clocking.rst](doc/clocking.rst), [floorplan.rst](doc/floorplan.rst),
[verification.rst](doc/verification.rst) and
[design_review.rst](doc/design_review.rst). The runs are recorded in
[runs/](runs/).

## Status

Both levels are signed off. The partition `rxfe_trib` and the top `rxfe`
(with its four partitions and two SRAMs) each end their whole sign-off run on
the routed layout in SIGNOFF PASS, with their figures recorded in
[runs/signoff.csv](runs/signoff.csv)
([runs/rxfe_trib_signoff.rst](runs/rxfe_trib_signoff.rst),
[runs/rxfe_build_3.rst](runs/rxfe_build_3.rst)). The top's third build carries
one fix for each item that its second build left open (`test_mode` buffered at
placement, long clock nets cut, denser M8 and M9 straps, placement stopped
before it diverges). Its first sign-off run passed every check but ended in
SIGNOFF FAIL on the second build's pending rows, under which nothing failed any
more; they were removed, and the run repeated with `--record` ended in
`SIGNOFF PASS rxfe: 29 passed`. The project's own checks pass on both levels but one: the top's utilization at the
floorplan is 49.0% against 54%, listed in [signoff/pending](signoff/pending).
Flat timing of both levels passes in both modes at SS and FF, with hold at FF
met by 0.7 ps. The RTL is frozen at commit `ce28fe7` (see the specification,
"RTL freeze"). Every run is in [runs/runs.csv](runs/runs.csv) with a record of
each run that decided something; the worst paths of both levels are in
[runs/worst_paths.rst](runs/worst_paths.rst).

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
| top utilization | 54% of the placeable area | 48.99% at the floorplan (open) | `check-targets`, 020d2b9 |
| plain channels | at most 10 um | 4.03 um | `check-targets`, 020d2b9 |
| port-register skew | 5% of the period (47.1 ps) | 8.7 ps partition, 32.0 ps top | `check-targets`, 020d2b9 |
| scan chains | every chain shifts | 2 partition chains and 10 top chains pass | `scan-shift`, 020d2b9 |
| control outputs after reset | never unknown | none unknown, ID read 0x52580005 | `xcheck`, 020d2b9 |

Figures with commit 020d2b9 come from the layouts built from that commit in
one session: the partition's and the top's third build. The top's sign-off
read its power sources as committed in 0eee585, written by `make ir-rxfe` for
the denser M8 and M9 straps of 020d2b9. The hand-off views and a clean-checkout
CI run were made from 020d2b9.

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
after one fails and ends by naming the steps that failed. Each of its steps
was run on its own on the third build; the target as a whole has not yet been
run from a clean checkout, which should take about three hours on 8 cores. Every result goes under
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
