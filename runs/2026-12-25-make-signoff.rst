Make signoff runs of release 1.1
================================

Each run is ``make signoff`` in a fresh clone of the commit named, beside the
locked limits, with an empty build folder and no arguments (8 threads for the
base, 6 for the ECO). Runs 1 to 6 are in the record of release 1.0.

Run 7: the first tree of the plan
---------------------------------

Commit d91a8c2, started at 06:22. The base's clock tree stage reproduced trial
tK of the tree record to the last cell (843 hold buffers, the same delay
chains removed), so the tree stage's results do not depend on the thread
count. Detailed routing ended with 0 violations. The flow's final reports,
now at sign-off's corner capacitance, gave +0.19 ns of setup at slow and
+0.01 ns of hold at fast in func.

The base's sign-off passed every check but one::

    FAIL  clocks       14 of 16 items passed, 176 s
            fail slew/func/typ_1p20V_25C: 174.6 ps (at most 150), u_fifo0.u_sram.read_data[21]$_DFF_P_/CLK; 6 of 4997 pins over

Its power was 91.9 mW, under the goal of 95.0 mW, with 14.8 mW in the tree
cells (6.3 mW in 719 buf_4, 6.0 mW in 683 buf_8, 0.9 mW in 65 delay buffers,
0.8 mW in 22 buf_16, 0.7 mW in 458 dummy loads, 0.2 mW in 67 gates), against
31.0 mW in release 1.0. Equivalence passed with the three datapath gates.

The flow's clock report on the routed layout (``6_clock_tree.txt``) showed
where the slew came from. At the slow corner 26 register clock pins were over
150 ps (225.5 ps worst), the last-good bank's clock pin had 207 ps and the
datapath gate's clock pin 260 ps. Every net over 150 ps at slow was one of
these:

- leaves and branch buffers whose loads lie on both sides of an SRAM, so that
  the routed wire goes round it (the FIFO 0 read leaves, legalized north of
  the bank from flops south of it; datapath branch buffers across the middle
  traceback pair, up to 341 ps)
- clock gates that stayed where placement put them, 100 to 250 um from their
  first buffer (the tap, frame, shadow word and four traceback row gates, up
  to 365 ps at the buffer's input)

The review of the plan found both from the trial databases (review rows C1 to
C5). The sizing at the tree stage judged on the placement estimate, which does
not see the detour round an SRAM.

Run 8: the plan after review
----------------------------

Commit a53328b, started at 07:28, with the fixes of review rows C1 to C5:
clock buffers split by side at an SRAM, sizing until no buffer changes, every
clock gate at the middle of its sinks, a root buffer for ``pclk``, buffered
enables for the datapath gate copies, and scan chains stitched one gated group
after another. The stitch by group gave 67 groups on ``clk``, and the tree
stage split 29 clock buffers at SRAMs.

At global route the last repair ended at +0.01 ns of setup and +0.10 ns of
hold (run 7: -0.12 and -0.03). Detailed routing ended with 0 violations. The
clock slew came down: the worst register clock pin was 107.2 ps at typical and
157.6 ps at slow (10 pins over 150 ps at slow), against 174.6 and 225.5 ps in
run 7. The power was 92.4 mW, with 15.3 mW of tree.

Sign-off failed setup at slow::

    FAIL  slack        38 of 39 items passed, 77 s
            fail setup/func/slow_1p08V_125C: -0.47972 ns (at least 0), u_traceback.decode_pick[1]$_DFF_PN0_/Q to u_traceback.symbol_word[5]$_DFF_PN0_/D; 2 of 10538 endpoints miss, by 0.5248 ns in all

This is release 1.0's worst path (+0.049 ns there, +0.19 ns in run 7). The
scan nets take part in global placement, so the new chains moved the
traceback control, and the select now drives nets round the middle traceback
pair from a nand2_1 into 177 fF (1.52 ns) and a chain of buf_1, which the
global-route estimate had valued lower. We stopped the run there (its ECO was
routing) and returned to release 1.0's chains in commit 13322af, which keeps
release 1.0's placement, for run 9.

Run 9: release 1.0's chains
---------------------------

Commit 13322af, started at 08:17. Placement was release 1.0's again, and the
tree stage split 28 clock buffers at SRAMs and left 533 hold buffers. Global
routing itself ended with no overflow, but the routing stage stopped at the
end of the second repair's incremental routing::

    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
    Error: global_route.tcl, 121 GRT-0116

Runs 7 and 8 had passed the same step. Before it, antenna repair had added 245
jumpers and 31 diodes, and the second repair 1 buffer. The incremental router
keeps every unchanged route, so in commit 7e365ff the routing stage now routes
the design again from the start after the second repair, with the stage's own
settings, and fails as before if overflow remains.

Run 10: global routes made again after the second repair
--------------------------------------------------------

Commit 7e365ff, started at 08:37. The routing stage passed, with -0.32 ns of
setup and +0.07 ns of hold in the flow's global-route figures, which include
the scan paths that the flow's SDC leaves free (+0.04 ns with the func SDC
alone). Detailed routing ended with 0 violations. Sign-off passed 28 checks
and failed two::

    FAIL  slack        38 of 39 items passed, 138 s
            fail setup/func/slow_1p08V_125C: -0.29042 ns (at least 0), u_traceback.decode_pick[1]$_DFF_PN0_/Q to u_traceback.symbol_word[4]$_DFF_PN0_/D; 2 of 10538 endpoints miss, by 0.3195 ns in all
    FAIL  clocks       15 of 16 items passed, 255 s
            fail port_skew/func/slow_1p08V_125C/clk: 0.51645 ns (at most 0.5), u_out.g_entry[1].above[2]$_DFFE_PN0P_/CLK at 3.142, mean 2.626; 35 of 142 port registers over

The setup path is release 1.0's worst one again, now with its launch leaf
clocked at 2.918 ns and its capture leaf at 2.670 ns (flow report), so the
tree's skew adds 0.25 ns to the select's 1.52 ns nand2_1 into 205 fF. The
output buffer's registers were already the latest group after the tree stage
(3.19 ns against a mean of 2.77 ns, placement estimate), and they have no
delay chain that the trimming could shorten. The tree of run 7 had neither
fault: port registers within -0.16 and +0.19 ns after the tree stage, and the
select at +0.193 ns. Compared with run 7, the fixes of the review moved every
clock gate and added splits and a ``pclk`` root, and the skew at slow grew
from 0.596 to 0.949 ns.

Power was 92.8 mW, with 15.4 mW of tree, and the register clock pins had
141.0 ps at typical (200.1 ps at slow). Hold at the fast corner was +0.021 ns.

Trials A and B
--------------

Neither is a whole make signoff. Each ran ``make gds final-report`` in a
clone whose build folder was a copy of an earlier run's, so that only the
changed stages ran again, at the same 8 threads.

Trial A (branch commit dd79397, on run 10's build) repaired at global route
with 0.3 ns of setup margin. It was stopped during global routing, once run
10's sign-off had also failed port skew, which a data-path margin cannot mend.

Trial B (branch commit 991ee12, on run 7's build) is run 7's tree with only
the split of clock buffers at SRAMs added. The tree stage split 29 buffers and
put the port registers within -0.25 and +0.22 ns of the mean (placement
estimate). Detailed routing ended with 0 violations. ``signoff run -D
variant=base --only slack,clocks,power,electrical`` gave::

    FAIL  electrical   17 of 19 items passed, 47 s
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst place22716/X 310 fF (at most 300)
    FAIL  slack        38 of 39 items passed, 47 s
            fail setup/func/slow_1p08V_125C: -0.097698 ns (at least 0), u_traceback.decode_pick[1]$_DFF_PN0_/Q to u_traceback.symbol_word[3]$_DFF_PN0_/D; 2 of 10538 endpoints miss, by 0.1496 ns in all
    PASS  power        4 of 4 items passed, 78 s
    PASS  clocks       16 of 16 items passed, 98 s
    figures: power_mw=92.084 period_ns=7.042 setup_slack_ns=-0.097698 hold_slack_ns=0.023081

The register clock pins had 110.3 ps at typical, 156.9 ps at slow and
83.9 ps at fast (flow clock report). The flow on main is trial B's
(commit e2ab95b).

Trial C: repair on trial B's routes
-----------------------------------

In a new session the build folder of earlier runs was gone. ``make gds`` of
commit a0aac83 (the flow of trial B) rebuilt the layout from an empty build
folder at 8 threads. Its routes, extracted and scaled to sign-off's slow
capacitance, read -0.10 ns of setup and place22716/X at 310 fF, trial B's
sign-off figures. On a copy of its ``5_2_route.odb`` we tried a repair after
detailed routing (``flow/routed_repair.tcl``, at first as the flow's
detailed-route hook):

- Clock buffers sized on the extraction before the repair commands made them
  stop: ``[ERROR EST-0104] inconsistent parasitics state``. The estimator
  refuses a database edited outside its commands once it has estimated. The
  sizes now come first, then the estimate on the global routes, then the
  extraction again over it.
- Design repair found the 310 fF pin and left it: it judges the net by its
  own estimate, under the extraction. The driver of each net over a load or
  transition limit on the extraction now takes the next size of its kind
  (place22716 buf_1 to buf_2).
- One round sized 15 clock buffers (loads at 140 to 405 ps at slow) and one
  nand2 on the select, and reported +0.13 ns of setup with its estimates.
  The extraction of the new routes, timed by ``scripts/timing_report.tcl``,
  gave +0.004 ns on ``decode_pick[1]`` to ``symbol_word[3]``: the resized
  clock buffers' nets were routed again, and the launch leaf now came 0.087 ns
  after the capture leaf. The flow's clock report failed at slow::

      clock gate   slow      194.6      1  u_gate_step_traceback.u_cell/CLK
      CLOCK SLEW FAIL at slow against 150 ps

  That gate hangs on a split copy (``clkbuf_leaf_1_clk_split0``) whose two
  loads lie on the two sides of the middle traceback pair; the copy stood at
  the middle of its loads, inside the pair, and was legalized north of it,
  with 179 fF of wire to the gate.
- A second round in the same session stops with EST-0104 again, since
  legalization and routing edit the database. Each round is now a session of
  its own, started by make, with its own extraction; on trial B's routes the
  second round took the select from +0.004 to +0.07 ns.

Commit 7a4c5a0 makes these the flow: up to three rounds after detailed
routing, and the SRAM split run twice, so that a copy whose loads still
straddle an SRAM is split again (29 splits, then 17).

Rebuild of commit 7a4c5a0
-------------------------

``make gds`` in the main work folder, from the tree stage of the rebuild
above (placement unchanged), 8 threads. The second repair at global route
ended at +0.04 ns of setup and +0.10 ns of hold. The routed repair, in the
flow's figures at sign-off's corner capacitance:

=======  ==================  =========================  ===============================
Round    Before, setup/hold  Changes                    After, estimate on new nets
=======  ==================  =========================  ===============================
1        +0.01 / -0.00 ns    15 clock buffers up, 1     +0.16 / +0.05 ns; 20 cells,
                             cell up for setup, 2 hold  43 nets routed again, 2
                             buffers                    antenna diodes
2        +0.18 / +0.04 ns    1 clock buffer up          +0.18 / +0.04 ns; 1 cell
3        +0.18 / +0.05 ns    none                       ends the rounds
=======  ==================  =========================  ===============================

``make clock-slew`` passed at every corner, and ``signoff run -D variant=base
--only slack,clocks,power,electrical`` gave::

    PASS  power        4 of 4 items passed, 125 s
    PASS  slack        39 of 39 items passed, 138 s
    PASS  electrical   19 of 19 items passed, 138 s
    PASS  clocks       16 of 16 items passed, 211 s
    figures: power_mw=91.997 period_ns=7.042 setup_slack_ns=0.17678 hold_slack_ns=0.045531

Tree cells drew 15.04 mW (``scripts/tree_power.py --instances``): 6.51 mW in
754 buf_4, 5.57 mW in 685 buf_8, 1.16 mW in 31 buf_16, 0.96 mW in 67 delay
buffers, 0.66 mW in 458 dummy loads, 0.19 mW in 67 gates. The release run
(run 11) started from the same commit in a fresh clone while this rebuild ran;
its routed repair logs match this one's line for line.

Run 11: repair on the routes
----------------------------

Commit 7a4c5a0, started at 12:01 in a fresh clone. The tree stage split 29
and then 17 clock buffers at SRAMs. The routed repair ran three rounds, with
the same figures as the rebuild above line for line: detailed routing and
the routing of the first two rounds ended with 0 violations, and the third
round found nothing to change. The base's sign-off passed::

    PASS  slack        39 of 39 items passed, 116 s
    PASS  clocks       16 of 16 items passed, 186 s
    PASS  power        4 of 4 items passed, 220 s
    PASS  drc          3 of 3 items passed, 1296 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS gakyid_cmb-base: 30 passed; not applicable: frozen, rebuilt, levels, record

with power 92.0 mW (goal 95.0), setup +0.177 ns at slow and hold +0.046 ns
at fast in func (+0.046 in shift), port skew 0.386 ns, mean ``clk``
insertion 2.473 ns at slow, register clock pins at 97.6 ps at typical, and
IR drop 0.168% on each rail. Every own step of the base passed: the clock
slew at every corner (registers 134.0, 97.6 and 75.5 ps at slow, typical and
fast; the traceback gate's clock pin 128.4 ps at slow), idle power 5.02%,
scan shift, four-state, the views and the negative tests.

The ECO's routing passes left 14, 17, 6, 4, 4 and 3 violations, two of them
against held clock leaves that the passes never release (ECO routing record,
eighth series). We stopped the run during the ECO's repair routing, and
commit 00dac64 changed the ECO's placement and routing steps.

Run 12: the release run
-----------------------

Commit 00dac64, started at 13:44 in a fresh clone beside the locked limits,
with an empty build folder and no arguments. Its base is run 11's to the
byte: the final DEF, the flow's clock, loop and timing reports, the chain
report and the layout picture are identical, and the sign-off figures are
the same::

    SIGNOFF PASS gakyid_cmb-base: 30 passed; not applicable: frozen, rebuilt, levels, record
    figures: ... power_mw=91.997 period_ns=7.042 setup_slack_ns=0.17678 hold_slack_ns=0.045531 ...

The ECO stage placed 266 cells (24 flops); ``eco_patch_183`` moved 9.5 um
clear of held clock wiring and ``eco_patch_104`` stayed under it. The patch's
routing passes left 12, 14, 3, 1, 1 and 0 violations, with the datapath leaf
``clknet_leaf_133_clk_gate_step_regs`` released after the second; the
repair added 8 antenna diodes in three rounds and no hold cells, and its
routing passes ended with 0 violations. The ECO's sign-off passed::

    SIGNOFF PASS gakyid_cmb-eco: 31 passed; not applicable: rebuilt, levels, record
    figures: ... power_mw=92.304 ... setup_slack_ns=0.13603 hold_slack_ns=0.046793 ...

with 266 cells added and 622 nets rerouted (limit 300 cells), the frozen
ports, pins, outline, clock tree and placement unchanged, and equivalence with
the resynthesised ECO RTL. The own steps passed: scan shift of 8 chains and
5,021 flops (and the wrong chain report failed), idle power 5.02%, clock
slew at every corner (registers 135.0, 98.4 and 76.1 ps), the frozen check
with the router's list (and the moved SRAM failed it). The run ended at
15:50 with ``make signoff: every step passed``, 2 h 06 min after its start.
The ECO is the one built alone before from run 11's base (ECO routing record,
eighth series): the same passes and counts, and the same sign-off figures.

Release runs
------------

In run 12's clone, fast-forwarded to commit a8514b4 (run 12's
``runs/signoff.csv`` committed, pending list empty), with run 12's build
folder::

    signoff run signoff/gakyid_cmb.toml -j 7 --release
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS gakyid_cmb-base: 31 passed; not applicable: frozen, rebuilt, levels

    signoff run signoff/gakyid_cmb.toml -D variant=eco -j 7 --release
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS gakyid_cmb-eco: 32 passed; not applicable: rebuilt, levels

Candidates against release 1.0
------------------------------

This table stood in the README until the release run (run 11 below).

The figures are the sign-off command's, at the typical corner for power and
with sign-off's extraction for timing, unless the source says otherwise.
Release 1.0 is make signoff run 6; runs 7 and 10 are those
above. Tree power by cell kind comes from sign-off's power of each instance
(``scripts/tree_power.py --instances``), clock-pin slew per corner from the
flow's clock report at sign-off's corner capacitance (``make clock-slew``,
registers only), idle power from ``scripts/idle_power.py``.

::

    | Figure | 1.0 base | Run 7 base | Run 10 base | 1.0 ECO | Run 7 ECO |
    |---|---|---|---|---|---|
    | power_mw (goal <= 95.0) | 108.28 | **91.93** | **92.84** | 108.61 | **92.24** |
    | Tree cells | 31.04 mW | 14.79 mW | 15.45 mW | 31.08 mW | 14.82 mW |
    | buf_16 | 1,501 cells, 28.22 mW | 22, 0.80 mW | 36, 1.29 mW | | 22, 0.80 mW |
    | buf_8 | | 683, 5.99 mW | 688, 5.89 mW | | 683, 6.01 mW |
    | buf_4 | | 719, 6.27 mW | 735, 6.36 mW | | 719, 6.29 mW |
    | Delay buffers | 85, 2.15 mW | 65, 0.88 mW | 76, 1.07 mW | | 65, 0.88 mW |
    | Dummy loads, gates | 312, 0.46 mW; 65, 0.21 mW | 458, 0.66 mW; 67, 0.19 mW | 458, 0.66 mW; 67, 0.18 mW | | 458, 0.66 mW; 67, 0.19 mW |
    | Sequential, combinational | 28.93, 22.43 mW | 28.84, 22.43 mW | 28.88, 22.64 mW | 29.02, 22.63 mW | 28.91, 22.63 mW |
    | clk insertion mean, skew (slow) | 3.251, 0.618 ns | 2.538, 0.596 ns | 2.626, 0.949 ns | 3.260, 0.626 ns | 2.542, 0.598 ns |
    | pclk insertion mean (slow) | 1.158 ns | 1.136 ns | 1.099 ns | 1.186 ns | 1.165 ns |
    | Register clock-pin slew, slow / typ / fast | 141.2 / 103.4 / 80.6 ps | 225.5 / **174.6** / 138.8 ps | **200.1** / 141.0 / 107.5 ps | | same as base (sign-off: 174.6 ps typ) |
    | Port skew (<= 0.5 ns) | 0.255 ns | 0.201 ns | **0.516 ns** | 0.252 ns | 0.204 ns |
    | Setup func, slow / typ / fast | +0.049 / +1.552 / +2.205 ns | +0.193 / +1.561 / +2.300 ns | **-0.290** / +1.608 / +2.294 ns | +0.041 / +1.555 / +2.207 ns | +0.176 / +1.561 / +2.300 ns |
    | Hold func, slow / typ / fast | +0.052 / +0.038 / +0.009 ns | +0.190 / +0.116 / +0.013 ns | +0.021 / +0.120 / +0.026 ns | +0.054 / +0.039 / +0.010 ns | +0.198 / +0.116 / +0.016 ns |
    | Shift, setup slow / hold fast | +2.019 / +0.009 ns | +2.040 / +0.013 ns | +1.995 / +0.026 ns | +1.976 / +0.010 ns | +1.833 / +0.016 ns |
    | Idle standard-cell power (<= 14%) | 6.19% | 4.92% | 5.18% | 6.17% | 4.90% |
    | IR drop, worst rail (<= 3%) | 0.378% | 0.217% | 0.235% | 0.379% | 0.218% |
    | Cells synthesized, placed | 44,256; 49,083 | 44,256; 49,233 | 44,256; 49,615 | 44,871; 49,370 | 44,871; 49,511 |
    | Standard-cell area | 797,783 um2 | 757,605 um2 | 761,369 um2 | 801,909 um2 | 761,658 um2 |
    | Signal wire length | 2,667,045 um | 2,662,595 um | 2,690,317 um | 2,730,309 um | 2,719,932 um |
    | ECO cells added, nets rerouted (<= 300) | | | | 274, 608 | 271, 571 |
    | Sign-off verdict | PASS | FAIL: clock-pin slew | FAIL: setup, port skew | PASS | FAIL: clock-pin slew |

Double asterisks mark the goal met and the figures that miss their limit. In every
candidate, equivalence (the three datapath gates proved as enables), DRC, LVS,
antennas, fanout, the ECO's frozen check and the scan shift passed where they
ran.

What is left
------------

Both revisions of commit 00dac64 passed in make signoff run 12, with the
power goal met (92.0 and 92.3 mW against 95.0 mW) and setup and hold above
release 1.0's figures at every corner. Open or noticed:

- The ECO's router now releases a held clock net that a violation names after
  two passes; in run 12 it rerouted one datapath leaf. The frozen check's
  branch that accepts it has no planted fault in ``make signoff``.
- ``eco_patch_104`` stays with a pin under held clock wiring: the fillers
  leave no clear site within reach, and it routed without violation.
- ``clk`` skew at slow rose to 0.885 ns (0.618 ns in release 1.0), mostly
  inside the datapath loop group; hold at fast is +0.046 ns.
- ``make final-report VARIANT=eco`` starts the ECO again from synthesis.
