# Gakyid-CMB

Gakyid-CMB is the diversity combiner and trellis-coded decoder of a microwave
backhaul modem. It takes two receive branches as AXI4-Stream, aligns them at
their frame markers in two skew FIFOs, equalizes each with an adaptive complex
feedforward section and sums them, decodes the rate-2/3 8-state trellis code
over 16- to 256-QAM, and delivers one 16-bit decision per symbol. It is one
flat block, `gakyid_cmb`, on IHP SG13G2 at 142 MHz with eight SRAMs. The
specification is in [doc/specification.rst](doc/specification.rst), the ports
and registers in [doc/interface.rst](doc/interface.rst).

![Routed layout](runs/2026-12-24-layout.png)

*Routed and filled layout of the first whole sign-off run (RTL of 572ab16,
flow of 7a4a2c4 before the tree changes that the record lists as fixes since
the run; those are committed and covered by no whole run yet), see
[runs/2026-12-24-signoff.rst](runs/2026-12-24-signoff.rst).
The SRAMs stand against the north and south edges, the traceback banks in two
back-to-back pairs on the east side.*

## Status

The block is **not signed off**. The RTL, the reference model and the bench
are complete, the design is routed to GDS with DRC and LVS clean, and the first
whole run of `signoff` gave SIGNOFF FAIL on setup and hold slack, slew,
capacitance, clock-tree fanout, port skew and clock slew. Each miss stands in
[signoff/pending](signoff/pending) with its figure; the record
[runs/2026-12-24-signoff.rst](runs/2026-12-24-signoff.rst) gives the causes and
the flow changes that follow. The run table is [runs/runs.csv](runs/runs.csv).

| Target | Specification | Measured | Source |
|---|---|---|---|
| Throughput | 1000 symbols per 1000 cycles | 1000 | bench run test=workload, signoff bench, 4eee670 |
| Bench, coverage, mutants | all runs pass, 90%, 85% and 70% | 12 of 12, 99.4% lines and 98.2% branches, 90% and 80% | whole sign-off run, runs/2026-12-24-signoff.rst |
| Cells | about 33,000 | 35,930 logic cells synthesized, 47,987 placed with tree and repair | whole sign-off run |
| Utilization at floorplan | 52% | 52.00%, 59.4% routed | floorplan of 7a4a2c4, whole sign-off run |
| Core and die | aspect 1.6 | core 1858.08 x 1160.46 um, die 1884.96 x 1190.70 um (2.24 mm2) | whole sign-off run |
| Setup, func, slow corner (1.08 V, 125 C, 5% OCV) | >= 0 | -1.016 ns routed (-0.06 ns at placement, +0.11 ns after the tree) | runs.csv |
| Hold, func, fast corner | >= 0 | -0.084 ns | whole sign-off run |
| Setup and hold, shift | >= 0 | setup +1.18 ns slow, hold -0.084 ns fast | whole sign-off run |
| C11 setup slack for the ECO | >= 2 ns | 4.65 ns placed | runs/2026-12-24-placement-scan.rst |
| Static IR drop per rail | <= 3% | VDD 0.28%, VSS 0.26% (assumed chip TopMetal2 grid of 200 um) | whole sign-off run |
| Idle standard-cell power | <= 14% of full load | 6.24% (6.03 mW against 96.69 mW, typical corner) | scripts/idle_power.py on 6_final.odb |
| DRC, LVS, antennas | clean | 0, clean, 0 | whole sign-off run |
| Scan chains | full scan, within one domain | 7 clk chains of 681-682 flops, 1 pclk chain of 225; all shift | scripts/scan_shift.py on 6_final.odb |
| Clock skew (slow) | port registers within 0.5 ns of the mean | 0.739 ns | whole sign-off run |

## Use

    make test          # the project's tests, as CI runs them
    make cases         # regenerate tests/cases from the reference model
    make fourstate     # four-state Icarus run of the RTL
    make place         # synthesis, floorplan, global placement
    make cts route gds # later stages of the flow

`make signoff` is not written yet; the whole run is started by hand with
`signoff run signoff/gakyid_cmb.toml` after `make gds`.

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
