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

What is left
------------

Every candidate meets the power goal. The traceback symbol select is the
path that decides each run: its launch and capture leaves lie on different
branches of the traceback tree, and its nets go round the middle traceback
pair, which the global routes value 22 to 30% low. Run 7 had +0.193 ns on it,
runs 8, 10 and trial B -0.480, -0.290 and -0.098 ns. A fix at that path (the
select's drivers repaired against the detour, or its registers on one leaf
branch) is the next step, then one whole make signoff of both revisions.
