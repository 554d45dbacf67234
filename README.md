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

*Routed and filled layout of the base revision. make signoff run 5 (commit
6a121ff) rebuilt it from a clean checkout, and its final DEF is identical to
that of run 4 (commit 3846c1c), from which the picture was drawn; see
[runs/2026-12-24-make-signoff.rst](runs/2026-12-24-make-signoff.rst). The
FIFOs stand in the west corners with the coefficient banks facing them, two
traceback banks in the east corners and a back-to-back pair across the middle,
100 um off the east edge.*

## Status

**SIGNOFF PASS** for the base revision: make signoff run 5, from an unmodified
clean checkout of commit 6a121ff beside the locked limits, ran `signoff run
signoff/gakyid_cmb.toml -D variant=base --record`, which passed 30 checks with
the lock check judged, and wrote [runs/signoff.csv](runs/signoff.csv). The
project's own checks passed in the same run. [signoff/pending](signoff/pending)
holds no row for the base revision; its one row is the ECO's routing (below). The RTL and the outline are frozen (see the specification, section
RTL freeze), and `make signoff` with no arguments rebuilds the recorded layout
exactly, at the pinned count of 8 threads. The setup margin at the slow corner
(49 ps) and the hold margin at the fast corner (9 ps) are thin. The run table
is [runs/runs.csv](runs/runs.csv), and the floorplan is argued in
[runs/2026-12-24-floorplan-strips.rst](runs/2026-12-24-floorplan-strips.rst).

The block carries no metal fill. Its metal density is left to the chip, which
checks it after its own fill over the whole die, because fill shapes placed
in the block would be cut and repeated by the chip's fill and could short to
the chip's TopMetal2 grid above. The sign-off DRC therefore notes that density
was not checked.

The functional ECO (marginal-decision freeze, specification section "ECO
revision") is in progress and **not signed off**. Its RTL and testbench are
patches in `eco/`, and CI runs the lock, design and bench checks on it; its
coverage and mutants pass as well (see the verification plan). The ECO stage
(`make eco`) inserts the hand-derived patch into the base's final database
with every base cell locked. On a rebuild of the base from a clean clone (whose
sign-off run gave SIGNOFF PASS with the figures below), the sign-off command's
equivalence check proved the placed patch against the resynthesised ECO RTL,
and the frozen check passed with the 24 new flops as the only clock-tree
changes. The patch then takes 251 cells, the compare's cone sits at
`u_error.c11_update`, and setup repair of the ECO's own nets gave +1.93 ns on
that path in the flow's placement estimate. The committed stage (commit 8d5da79) then routed the patch with 0 router
violations in 6 passes (released nets 19, 17, 3, 1, 1, 0 violations), and its
hold check at the fast corner found +0.059 ns in func mode with the flow's
extraction, so no delay cell was added. The slow-corner checks, the report and
GDS steps and the ECO's sign-off were not reached before the session's end
([runs/2026-12-24-eco-routing.rst](runs/2026-12-24-eco-routing.rst), third
series). So there is no ECO sign-off, no ECO views, no make signoff of both revisions
from one clean checkout and no release yet.

Figures from make signoff run 5 (commit 6a121ff), equal to those of run 4, unless noted:

| Target | Specification | Measured | Source |
|---|---|---|---|
| Throughput | 1000 symbols per 1000 cycles | 1000 | bench run test=workload |
| Bench, coverage, mutants | all runs pass, 90%, 85% and 70% | 12 of 12, 99.4% lines and 98.2% branches, 90% and 85% | sign-off command |
| Cells | about 33,000 (the command allows 1.5 times) | 44,256 synthesized cells as the command counts them (35,930 logic cells without buffers), 49,083 placed with scan, tree and repair | sign-off command |
| Standard-cell area, outline | 52% at aspect 1.6 | 628,766 um2 of cells and 493,467 um2 of SRAM; core 1858.08 x 1160.46 um | floorplan log |
| Die | 2,233,000 to 2,256,000 um2 | 1884.96 x 1190.70 um (2,244,422 um2) | sign-off command |
| Utilization routed | | 59.9% | sign-off command |
| Setup, func (1.08 V, 125 C, 5% OCV) | >= 0 | +0.049 ns slow, +1.552 typical, +2.205 fast; TNS 0 | sign-off command |
| Hold, func | >= 0 | +0.052 slow, +0.038 typical, +0.009 fast ns | sign-off command |
| Setup and hold, shift | >= 0 | setup +2.019 ns slow, hold +0.009 ns fast | sign-off command |
| C11 setup slack for the ECO | >= 2 ns | 5.49 ns | flow extraction, make final-report |
| Port skew | port registers within 0.5 ns of the mean | 0.255 ns | sign-off command |
| Clock latency, skew (slow) | | 3.25 ns mean, 0.62 ns | sign-off command |
| Clock-pin slew, typical | <= 150 ps | 103.4 ps worst | sign-off command |
| Slew, load, fanout | Liberty and SDC limits | all within | sign-off command |
| Static IR drop per rail | <= 3% | VSS 0.378%, VDD 0.258% (assumed chip TopMetal2 grid of 200 um) | sign-off command |
| Power, workload, typical | | 108.3 mW (clock 31.0 mW, SRAMs 25.9 mW) | sign-off command |
| Idle standard-cell power | <= 14% of full load | 6.19% | scripts/idle_power.py |
| DRC, LVS, antennas | clean | 0, clean, 0; density not checked (no fill in the block) | sign-off command |
| Global-route overflow | 0 | 0 | flow log |
| Scan chains | full scan, within one domain | 7 clk chains of 681-682 flops, 1 pclk chain of 225; all shift | scripts/scan_shift.py |

## Use

    make test          # the project's tests, as CI runs them
    make signoff       # every stage to GDS, the hand-off views, the sign-off command and the own checks
    make cases         # regenerate tests/cases from the reference model
    make fourstate     # four-state Icarus run of the RTL
    make place         # synthesis, floorplan, global placement
    make cts route gds # later stages of the flow
    make views         # hand-off views of VARIANT (base or eco) in build/views/VARIANT, after the sign-off command
    make calibrate-rc  # refit the flow's wire model to the last sign-off extraction
    make eco-sources   # the ECO revision's RTL and testbench in build/eco
    make eco           # the ECO stage on the base's final database (variant eco)
    make eco-trial     # one buffer placed and routed by the ECO's steps (variant trial)

`make views` writes, for each revision, the GDS, the abstract LEF with each
signal pin's antenna gate and diffusion areas (also as
`gakyid_cmb_antenna.csv`), the scan-inserted netlist, the resolved SDC of
each mode, the pin order (`gakyid_cmb_pins.csv`: edge, order, layer and
position of every pin), the flow's final timing reports, and, from the
sign-off command's last run, the SPEF of each corner, a Liberty model of each
corner written in a session of its own, the IR node voltages and segment
currents of each rail and the run's report. On the base revision it was run
once on the rebuild's own sign-off run; on the ECO revision it has not run.

`runs/signoff.csv` is written by `signoff run signoff/gakyid_cmb.toml --record`.

`make signoff` runs every step even after a failure and fails if any step
failed. After the base it builds the ECO revision and runs the command with
`-D variant=eco`, the scan shift, idle power and the ECO's frozen check
(`scripts/check_eco_frozen.py`, with its negative test) on it.

`make test` runs the model's unit tests, checks that the committed
cases are what the generator writes, runs `signoff run signoff/gakyid_cmb.toml
--only lock,design,bench,coverage,mutants`, the four-state run, the ECO
revision's sources and `--only lock,design,bench` with `-D variant=eco`, the flow
through global placement with its checks, and `signoff run --early` on the
placed database. It prints one verdict line per step and `N passed, N failed`.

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
