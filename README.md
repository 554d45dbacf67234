# Gakyid-CMB

Gakyid-CMB is the diversity combiner and trellis-coded decoder of a microwave
backhaul modem. It takes two receive branches as AXI4-Stream, aligns them at
their frame markers in two skew FIFOs, equalizes each with an adaptive complex
feedforward section and sums them, decodes the rate-2/3 8-state trellis code
over 16- to 256-QAM, and delivers one 16-bit decision per symbol. It is one
flat block, `gakyid_cmb`, on IHP SG13G2 at 142 MHz with eight SRAMs. The
specification is in [doc/specification.rst](doc/specification.rst), the ports
and registers in [doc/interface.rst](doc/interface.rst).

![Routed layout](runs/2026-12-25-layout.png)

*Routed and filled layout of the base revision of release 1.1, from make
signoff run 12 (commit 00dac64; `scripts/layout_image.py`). The FIFOs stand in
the west corners with the coefficient banks facing them, two traceback banks
in the east corners and a back-to-back pair across the middle, 100 um off the
east edge.*

![ECO cells](runs/2026-12-25-eco-cells.png)

*The ECO revision's 274 new cells, antenna diodes included (red, drawn at
least 6 um across), on the same die with its eight SRAMs (grey), from make
signoff run 12 (`scripts/eco_image.py`). North: `margin` and `cfg_margin` on
the APB and configuration leaves (109 cells); centre: the compare's cone at
`u_error.c11_update` with the frame copy's eight flops (143); south-east: 21
patch gates near the C10 error registers.*


## Status

**Release 1.1 (commit 00dac64): both revisions signed off.** One
uninterrupted `make signoff` of commit 00dac64 (make signoff run 12), in a
fresh clone beside the locked limits from an empty build folder with no step run by hand, gave SIGNOFF PASS with
`--record` for the base (30 checks) and for the ECO revision (31 checks),
and every own step passed (four-state, scan shift of both revisions, idle
power, clock-pin slew at every corner, the ECO's frozen check, the flow,
floorplan, pin-order and antenna checks, each with its negative test where
it has one). In the same clone, at commit a8514b4 (run 12's record
committed, pending list empty), `signoff run signoff/gakyid_cmb.toml
--release` gave SIGNOFF PASS for the base (31 checks) and with `-D
variant=eco` for the ECO revision (32 checks), with the lock judged and the
recorded figures compared.

The release recovers the power that release 1.0's clock tree wasted: sign-off
gives 92.0 mW for the base and 92.30 mW for the ECO revision in the
256-QAM workload at the typical corner, against the specification's goal of
95.0 mW and release 1.0's 108.3 and 108.6 mW. The tree's cells draw 15.0 mW
instead of 31.0 mW. Release 1.0 (commit 94bae28) stays buildable; see
Releases.

The tree has buf_4 leaves and repeaters every 200 um, buf_8 branch points and
delay buffers, a buf_16 root under the `clk` pin, the datapath gate in three
copies by region (taps, loop, traceback), a buf_16 after each gate that feeds
other gates, and steps after the tree that split clock buffers whose loads lie
on both sides of an SRAM (twice), size clock buffers against 130 ps at the
slow corner and shorten the builder's delay chains where their registers are
late (specification, section Clock tree). After detailed routing, up to three
rounds of repair on the extracted routes size clock buffers against 140 ps
and drivers over their limits, repair setup and hold, and route the changed
nets again (section Repair on the routes). The trees that were compared are
in [runs/2026-12-25-clock-tree-power.rst](runs/2026-12-25-clock-tree-power.rst),
the sign-off runs in
[runs/2026-12-25-make-signoff.rst](runs/2026-12-25-make-signoff.rst).

| Run | Commit | Result |
|---|---|---|
| 7 | d91a8c2 | Base: every check but the clock-pin slew at typical (174.6 ps) passed; power 91.9 mW |
| 8 to 10, trials A and B | a53328b, 13322af, 7e365ff, branches | Setup on the traceback symbol select (-0.480, -0.290, -0.098 ns), port skew (run 10), GRT-0116 (run 9) |
| 11 | 7a4c5a0 | Repair on the routes: base SIGNOFF PASS (30 checks), power 92.0 mW, setup +0.177 ns, hold +0.046 ns; the ECO's routing left three violations against held clock leaves; stopped |
| 12 | 00dac64 | Release run, 2 h 06 min uninterrupted from an empty build folder: base SIGNOFF PASS (30 checks), ECO SIGNOFF PASS (31 checks), every own step passed; base 92.0 mW, ECO 92.3 mW |

## Release 1.1 against release 1.0

Figures of make signoff run 12 (commit 00dac64) against release 1.0 (make
signoff run 6). They are the sign-off command's, at the typical corner for
power and with sign-off's extraction for timing, unless the row says
otherwise. Tree power by cell kind and buffers by size come from sign-off's
power of each instance (`scripts/tree_power.py --instances`), clock-pin slew
per corner from `make clock-slew` (the flow's clock report at sign-off's
corner capacitance, register clock pins), idle power from
`scripts/idle_power.py`.

| Figure | 1.0 base | 1.1 base | 1.0 ECO | 1.1 ECO |
|---|---|---|---|---|
| power_mw (goal <= 95.0) | 108.28 | **92.00** | 108.61 | **92.30** |
| Tree cells | 31.04 mW | 15.04 mW | 31.08 mW | 15.08 mW |
| buf_16 | 1,501 cells, 28.22 mW | 31, 1.16 mW | | 31, 1.17 mW |
| buf_8 | | 685, 5.57 mW | | 685, 5.58 mW |
| buf_4 | | 754, 6.51 mW | | 754, 6.53 mW |
| Delay buffers | 85, 2.15 mW | 67, 0.96 mW | | 67, 0.96 mW |
| Dummy loads; gates | 312, 0.46 mW; 65, 0.21 mW | 458, 0.66 mW; 67, 0.19 mW | | 458, 0.66 mW; 67, 0.19 mW |
| Sequential, combinational | 28.93, 22.43 mW | 28.88, 22.20 mW | 29.02, 22.63 mW | 28.97, 22.37 mW |
| `clk` insertion mean, skew (slow) | 3.251, 0.618 ns | 2.473, 0.885 ns | 3.260, 0.626 ns | 2.498, 0.882 ns |
| `pclk` insertion mean (slow) | 1.158 ns | 1.139 ns | 1.186 ns | 1.177 ns |
| Register clock-pin slew, slow / typ / fast (<= 150 ps) | 141.2 / 103.4 / 80.6 ps | 134.0 / 97.6 / 75.5 ps | | 135.0 / 98.4 / 76.1 ps |
| Port skew (<= 0.5 ns) | 0.255 ns | 0.386 ns | 0.252 ns | 0.380 ns |
| Setup func, slow / typ / fast (slow >= +0.049 base, +0.041 ECO) | +0.049 / +1.552 / +2.205 ns | +0.177 / +1.779 / +2.430 ns | +0.041 / +1.555 / +2.207 ns | +0.136 / +1.775 / +2.427 ns |
| Hold func, slow / typ / fast (fast >= +0.009) | +0.052 / +0.038 / +0.009 ns | +0.157 / +0.111 / +0.046 ns | +0.054 / +0.039 / +0.010 ns | +0.163 / +0.117 / +0.047 ns |
| Shift, setup slow / hold fast | +2.019 / +0.009 ns | +2.051 / +0.046 ns | +1.976 / +0.010 ns | +1.902 / +0.047 ns |
| Idle standard-cell power (<= 14%) | 6.19% | 5.02% | 6.17% | 5.02% |
| IR drop, worst rail (<= 3%) | 0.378% | 0.168% | 0.379% | 0.168% |
| Cells synthesized, placed | 44,256; 49,083 | 44,256; 49,059 | 44,871; 49,370 | 44,871; 49,333 |
| Standard-cell area | 797,783 um2 | 754,985 um2 | 801,909 um2 | 759,007 um2 |
| Signal wire length | 2,667,045 um | 2,668,703 um | 2,730,309 um | 2,728,327 um |
| ECO cells added, nets rerouted (<= 300) | | | 274, 608 | 266 (and 8 antenna diodes), 622 |
| Sign-off verdict | PASS | PASS | PASS | PASS |

Bold marks the goal. Mean `clk` insertion came to 2.473 ns at slow against the
aim of 2.5 ns. The skew grew, mostly inside the datapath loop group, and
hold repair covers it; insertion and skew of each gated group, before and
after, are in the clock tree record
([runs/2026-12-25-clock-tree-power.rst](runs/2026-12-25-clock-tree-power.rst),
Routed trees per gated group). The layout pictures are at the top.

What is open:

- The ECO's router released and rerouted one datapath clock leaf
  (`clknet_leaf_133_clk_gate_step_regs`), which the project's frozen check
  accepts from the router's list; sign-off timed it with the rest. That branch
  of the frozen check has no planted fault in `make signoff` (it was seen to
  fail once by hand).
- One new gate (`eco_patch_104`) stays with a pin under held clock wiring,
  because the base's fillers leave it no clear site within reach; it routed
  without violation.
- `clk` skew at slow is 0.885 ns against 0.618 ns in release 1.0, most of it
  inside the datapath loop group; hold at fast is +0.046 ns. Clock-tree
  cells' own input pins reach 360.7 ps at slow (a gate output to its first
  buffer); the specification's 150 ps binds clock pins of registers, SRAMs and
  gates, and Liberty's limits bind the rest.
- `make final-report VARIANT=eco` starts the ECO again from synthesis, since
  the ECO variant's stage stamps are new; `make loop-report VARIANT=eco` and
  `make clock-slew VARIANT=eco` read its final database as it stands.

## Releases

| Release | Commit | Content |
|---|---|---|
| 1.0 | 94bae28 | Base and ECO revisions signed off ([runs/2026-12-24-make-signoff.rst](runs/2026-12-24-make-signoff.rst), run 6 and the release runs) |
| 1.1 | 00dac64 | Clock tree for power; base and ECO revisions signed off ([runs/2026-12-25-make-signoff.rst](runs/2026-12-25-make-signoff.rst), run 12 and the release runs) |

Each release rebuilds from its commit: clone the repository beside the
locked limits, `git checkout` the release's commit, start from an empty
`build/` and run `make signoff`. Release 1.1's layouts are those of make
signoff run 12; later commits add only documents and run records. For
release 1.0 (commit 94bae28) the same steps apply. Release 1.0's layout is that of runs 4 to 6. The locked limits have since
gained the power goal of 95.0 mW, which release 1.0's 108.3 mW misses, so the
sign-off command at that commit now also reports its limits file as differing
from the lock and the goal as missed.

## Release 1.0

**Release 1.0: both revisions signed off.** `signoff run
signoff/gakyid_cmb.toml --release` gave SIGNOFF PASS for the base revision
(31 checks) and for the ECO revision (32 checks), with the lock judged and
the recorded figures compared, on the layouts of make signoff run 6, in its
clone at commit 7d607b2 with an empty pending list
([runs/2026-12-24-make-signoff.rst](runs/2026-12-24-make-signoff.rst), run 6).

Make signoff run 6 was started with `make signoff` in a clean clone of commit
2c7437b beside the locked limits. Its base part passed: `signoff run
signoff/gakyid_cmb.toml -D variant=base --record` gave SIGNOFF PASS (30
checks, the lock judged) and wrote the same figures as runs 4 and 5 to the
last digit, and the project's own checks and the base's hand-off views
passed. Its ECO part did not run as one piece: the first sign-off runs of the
routed ECO found faults in the ECO stage (dropped wire patches, fanout,
antennas, then held patches missing in the routing session; see
[runs/2026-12-24-eco-routing.rst](runs/2026-12-24-eco-routing.rst), fourth to
sixth series). The clone was fast-forwarded to each fix, which touched only
the ECO's scripts and the Makefile's ECO recipe, and `make eco` and the ECO's
steps (`make step-eco-signoff-command` and the rest of `ECO_STEPS`) were then
run in it at commit d0d1f33. The ECO's sign-off run gave SIGNOFF PASS (31
checks, the lock judged) and wrote its figures to
[runs/signoff.csv](runs/signoff.csv). One uninterrupted `make signoff` of the
final commit, both revisions from an empty build folder, has not been run.
Its pending list was empty. The RTL and outline are frozen
(specification, section RTL freeze), and `make signoff` rebuilds at the pinned
counts of 8 threads (base) and 6 (ECO). The setup margin at the slow corner
(41 to 49 ps) and the hold margin at the fast corner (9 to 10 ps) are thin.
The run table is [runs/runs.csv](runs/runs.csv), and the floorplan is argued
in [runs/2026-12-24-floorplan-strips.rst](runs/2026-12-24-floorplan-strips.rst).

The block carries no metal fill. Its metal density is left to the chip, which
checks it after its own fill over the whole die, because fill shapes placed
in the block would be cut and repeated by the chip's fill and could short to
the chip's TopMetal2 grid above. The sign-off DRC therefore notes that density
was not checked.

The functional ECO (marginal-decision freeze, specification section "ECO
revision") is a patch on the base's final database. Its RTL and testbench are
patches in `eco/`; `make eco` maps the hand-derived patch
(`eco/margin_patch.v`), inserts it with every base cell locked, routes only
the changed nets with every other net held, repairs antennas and hold of its
own nets, puts the displaced fillers back and writes the GDS
(specification, subsection Physical change). The sign-off command proved the
final netlist equal to the resynthesised ECO RTL and found the base's pins,
outline, clock tree and placement unchanged apart from the 24 new flops on
existing leaves.


Figures of make signoff run 6: base at commit 2c7437b (equal to run 5), ECO
built at d0d1f33:

| Target | Specification | Base | ECO | Source |
|---|---|---|---|---|
| Throughput | 1000 symbols per 1000 cycles | 1000 | 1000 | bench run test=workload |
| Bench, coverage, mutants | all runs pass, 90%, 85% and 70% | bench 16 of 16 items, 99.4% lines, 98.2% branches, mutants 90% and 85% | bench 16 of 16 items, 99.4% and 98.2%, mutants 90% and 90% | sign-off command |
| Cells | about 33,000 (the command allows 1.5 times) | 44,256 synthesized (35,930 logic cells without buffers), 49,083 placed | 44,871 synthesized, 49,370 placed | sign-off command |
| ECO change | at most 300 cells added, removed, resized or moved | | 274 added (and 13 antenna diodes), 0 removed, resized or moved; 608 nets rerouted | sign-off command (frozen, goals) |
| Standard-cell area, outline | 52% at aspect 1.6 | 628,766 um2 of cells and 493,467 um2 of SRAM; core 1858.08 x 1160.46 um | same outline | floorplan log |
| Die | 2,233,000 to 2,256,000 um2 | 1884.96 x 1190.70 um (2,244,422 um2) | same | sign-off command |
| Utilization routed | | 59.9% | 60.1% | sign-off command |
| Setup, func (1.08 V, 125 C, 5% OCV) | >= 0 | +0.049 ns slow, +1.552 typical, +2.205 fast; TNS 0 | +0.041 slow, +1.555 typical, +2.207 fast; TNS 0 | sign-off command |
| Hold, func | >= 0 | +0.052 slow, +0.038 typical, +0.009 fast ns | +0.054 slow, +0.039 typical, +0.010 fast ns | sign-off command |
| Setup and hold, shift | >= 0 | setup +2.019 ns slow, hold +0.009 ns fast | setup +1.976 ns slow, hold +0.010 ns fast | sign-off command |
| C11 setup slack | >= 2 ns reserved for the ECO's compare | 5.35 ns (loop report) | 1.11 ns after the compare | flow extraction, `make loop-report` ([doc/loop.rst](doc/loop.rst)) |
| Port skew | port registers within 0.5 ns of the mean | 0.255 ns | 0.252 ns | sign-off command |
| Clock latency, skew (slow) | | 3.25 ns mean, 0.62 ns | 3.26 ns mean, 0.63 ns | sign-off command |
| Clock-pin slew, typical | <= 150 ps | 103.4 ps worst | 104.5 ps worst | sign-off command |
| Slew, load, fanout | Liberty and SDC limits | all within | all within | sign-off command |
| Static IR drop per rail | <= 3% | VSS 0.378%, VDD 0.258% (assumed chip TopMetal2 grid of 200 um) | worst rail 0.379% | sign-off command |
| Power, workload, typical | | 108.3 mW (clock 31.0 mW, SRAMs 25.9 mW) | 108.6 mW (clock 31.1 mW, SRAMs 25.9 mW) | sign-off command |
| Idle standard-cell power | <= 14% of full load | 6.19% | 6.17% | scripts/idle_power.py |
| DRC, LVS, antennas | clean | 0, clean, 0; density not checked (no fill in the block) | 0, clean, 0; density not checked | sign-off command |
| Global-route overflow | 0 | 0 | (ECO routed by its own sessions, 0 router violations) | flow log, sign-off command |
| Scan chains | full scan, within one domain | 7 clk chains of 681-682 flops, 1 pclk chain of 225; all shift | clk chains of 681, 682, 686, 690, 683, 684, 682 and pclk 233; all shift | scripts/scan_shift.py |

The hand-off views of each revision (`make views VARIANT=base|eco`, in
`build/views/`) were written in run 6 from that run's sign-off output: GDS,
abstract LEF with pin antenna areas, netlist, SDC per mode, pin order, flow
timing reports, sign-off SPEF and a Liberty model per corner (each corner in
a session of its own), IR files and the sign-off report.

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
    make clock-slew    # clock-pin slew of VARIANT at every corner against 150 ps, on the final extraction
    make final-report  # timing, clock tree and loop reports of the final layout at sign-off's corner capacitance

`make route` runs global and detailed routing and then up to three rounds of
repair on the extracted routes (`flow/routed_repair.tcl`, each round a
session of its own, with the extraction of `flow/extract_corners.tcl`).

`make views` writes, for each revision, the GDS, the abstract LEF with each
signal pin's antenna gate and diffusion areas (also as
`gakyid_cmb_antenna.csv`), the scan-inserted netlist, the resolved SDC of
each mode, the pin order (`gakyid_cmb_pins.csv`: edge, order, layer and
position of every pin), the flow's final timing reports, and, from the
sign-off command's last run, the SPEF of each corner, a Liberty model of each
corner written in a session of its own, the IR node voltages and segment
currents of each rail and the run's report.

`runs/signoff.csv` is written by `signoff run signoff/gakyid_cmb.toml --record`,
and holds release 1.1's figures (make signoff run 12). `scripts/tree_power.py` gives the clock
tree's power by cell kind, from a workload run on a database's own netlist or
from sign-off's power of each instance.

`make signoff` runs every step even after a failure and fails if any step
failed. Besides the command it runs the four-state run, the scan shift, idle
power, the clock-pin slew at every corner with its negative test, and the
flow, floorplan, pin-order and antenna checks with their negative tests.
After the base it builds the ECO revision and runs the command with `-D
variant=eco`, the scan shift (with the ECO's chain report and a wrong copy of
it that must fail), idle power, the clock-pin slew and the ECO's frozen check
(`scripts/check_eco_frozen.py`, with its negative test, a moved SRAM) on it.
The frozen check accepts new wiring on a clock net that the ECO's router
released and listed; that branch has no planted fault in `make signoff`, and
was seen to fail once by hand
([doc/verification.rst](doc/verification.rst), ECO frozen check).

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
