# Gakyid-CMB

Gakyid-CMB is the diversity combiner and trellis-coded decoder of a microwave
backhaul modem. It takes two receive branches as AXI4-Stream, aligns them at
their frame markers in two skew FIFOs, equalizes each with an adaptive complex
feedforward section and sums them, decodes the rate-2/3 8-state trellis code
over 16- to 256-QAM, and delivers one 16-bit decision per symbol. It is one
flat block, `gakyid_cmb`, on IHP SG13G2 at 142 MHz with eight SRAMs. The
specification is in [doc/specification.rst](doc/specification.rst), the ports
and registers in [doc/interface.rst](doc/interface.rst).

![Placed trial layout](runs/trial_placement.png)

*Trial placement (RTL of 7beb601, flow of 6da4543), see
[runs/2026-12-24-trial-placement.rst](runs/2026-12-24-trial-placement.rst).*

## Status

The block is **not signed off**. The RTL, the reference model, the bench and
the flow through global placement are complete; clock tree, routing, GDS and
the whole sign-off run are the open work, and every miss is listed in
[signoff/pending](signoff/pending).

| Target | Specification | Measured | Source |
|---|---|---|---|
| Throughput | 1000 symbols per 1000 cycles | 1000 | bench run test=workload, `signoff --only bench`, commit 572ab16 |
| Bench runs on the RTL | all pass | 12 of 12 | `signoff --only design,bench`, commit 572ab16 |
| Coverage | 90% of lines and branches | passed | `signoff --only coverage`, commit 676208c |
| Cells | about 33,000 | 34,514 (plus 8 SRAMs) | synthesis of the trial run |
| Utilization at floorplan | 52% | 52.00% | trial run, core 1850.88 x 1156.68 um |
| Setup at the slow corner, placed | WNS >= -0.35 ns | -1.56 ns before the C14 fix | trial run; rerun open |
| C11 setup slack | >= 2 ns | 5.9 ns | trial run |
| Setup and hold, routed, both corners | >= 0 | not run | |
| Static IR drop per rail | <= 3% | not run | |
| Idle standard-cell power | <= 14% of full load | not run | |
| DRC, LVS | clean | not run | |

## Use

    make test          # the project's tests, as CI runs them
    make cases         # regenerate tests/cases from the reference model
    make fourstate     # four-state Icarus run of the RTL
    make place         # synthesis, floorplan, global placement
    make cts route gds # later stages of the flow

`make test` runs the model's unit tests, checks that the committed cases are
what the generator writes, runs `signoff run signoff/gakyid_cmb.toml --only
lock,design,bench,coverage,mutants`, the four-state run, the flow through
global placement with its checks, and `signoff run --early` on the placed
database. It prints one verdict line per step and `N passed, N failed`.

## Tools

The flow uses the tools installed on the build machine: `signoff` (the
project's sign-off command), OpenROAD-flow-scripts with OpenROAD and Yosys
(with its built-in slang reader), Verilator, Icarus Verilog, KLayout, Python 3
with pytest (installed by `.ci/run`), and the IHP SG13G2 PDK in `$PDK_ROOT`.

## Layout of the repository

| Folder | Content |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | the self-checking testbench and the four-state bench |
| model/ | the reference model and the case generator |
| tests/cases/ | generated test cases, and the broken floorplan for the check's negative test |
| tests/faults/ | deliberate faults that the project's own checks must catch |
| flow/ | ORFS configuration, constraints by mode and the flow's Tcl hooks |
| scripts/ | the project's own checks and reports |
| signoff/ | the sign-off configuration, the locked limits and the pending list |
| doc/ | specification, interface, verification plan, review table, integration notes |
| runs/ | run table, run records, report excerpts and layout pictures |
