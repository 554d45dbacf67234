make signoff runs
=================

Each run is ``make signoff NUM_CORES=8`` in a fresh clone of the commit named,
with an empty build folder. The target synthesizes, runs every stage to GDS,
writes the hand-off views, runs ``signoff run signoff/gakyid_cmb.toml`` and then
the project's own checks. The clones sat outside the project's parent folder,
so the sign-off command's lock check had nothing to compare (N/A) in all of
them.

=====  ========  ===============================================  ============  ===========  ======================
Run    Commit    Flow                                             Setup slow    Hold fast    Verdict
=====  ========  ===============================================  ============  ===========  ======================
1      b4b9fcd   middle pair against the east edge, platform      -0.724 ns     -0.072 ns    SIGNOFF FAIL
                 wire model
2      9d47e40   middle pair 100 um off the edge, wire model      +0.165 ns     +0.053 ns    SIGNOFF FAIL
                 fitted to sign-off's extraction
3      2a2f04b   run 2 with far clock sinks moved and design      +0.224 ns     +0.040 ns    SIGNOFF FAIL
                 repair after hold repair
4      3846c1c   run 3 with density caps a tenth under their      +0.049 ns     +0.009 ns    SIGNOFF PASS with the
                 budgets                                                                     current pending list
=====  ========  ===============================================  ============  ===========  ======================

Run 1
-----

Sign-off failed on setup (16 endpoints, -4.26 ns in all, the worst from
``u_error.line_valid[2]`` to ``u_traceback.bank_address[17]``), hold at fast
and typical (scan data from ``u_ffe1.sample[264]`` into
``u_fifo0.pin_symbol[7]``), slew at slow on 9 pins and load on 14 pins (long
traceback nets), and clock-pin slew at typical on 3 pins (352 ps). Port skew
was 0.265 ns. Every other group passed, DRC and LVS clean. The own checks
passed: four-state run, scan shift through 8 chains of 4,997 flops, idle power
5.93% of the workload, the flow and floorplan checks and the floorplan check's
negative test.

Run 2
-----

Setup and hold passed at every corner in both modes. Two items were left::

    fail slew/func/slow_1p08V_125C: 1 pins over; worst u_coef_store.u_last_good.u_macro/A_DIN[9] 0.6001 ns (at most 0.5952)
    fail slew/func/typ_1p20V_25C: 165.61 ps (at most 150), u_fifo1.used[5]$_DFF_PN0_/CLK; 1 of 4997 pins over

The SRAM input is driven from 690 um by a buffer that design repair placed
before hold repair slowed its edge. The clock pin sits 585 um from its leaf
buffer on the sparse tree of the ungated registers. The floorplan check failed
once: the APB decode region held 0.363 against its budget of 0.35 (the core
average was 0.413). The own checks otherwise passed, with idle power at 6.21%.

=============================== ==========================================
Figure (run 2)                  Value
=============================== ==========================================
Setup WNS func slow/typ/fast    +0.165 / +1.660 / +2.274 ns
Setup WNS shift slow            +2.118 ns
Hold WNS func slow/typ/fast     +0.145 / +0.092 / +0.053 ns
DRC, router violations, LVS     0, 0, clean
Cells, cell area                48,719 placed, 792,713 um2
Utilization                     59.6%
Wire length                     2.63 m, 326,872 vias
Static IR drop                  0.31% (3.74 mV), worst rail
Power (workload, typical)       108.0 mW, clock 31.2 mW, SRAMs 25.9 mW
clk latency, skew (slow)        3.17 ns mean, 0.62 ns
Port skew                       0.239 ns
Clock-pin slew (typical)        165.6 ps, one pin
=============================== ==========================================

The fixes that followed are in commits 2a2f04b and 3846c1c
(design repair again after hold repair at global route, far clock sinks moved
to nearer leaves, density caps a tenth under their budgets).

Run 3
-----

The far-sink move took 27 sinks to nearer leaves, and the clock-pin slew fell
to 92.6 ps at typical. Setup (+0.224 ns slow), hold (+0.040 ns fast), port
skew (0.258 ns) and every layout group passed. One SRAM input was left::

    fail slew/func/slow_1p08V_125C: 1 pins over; worst u_coef_store.u_last_good.u_macro/A_DIN[18] 0.6042 ns (at most 0.5952)

Design repair after hold repair did not catch it, because the estimate at
global route gave the 690 um write-data wire a fifth less slew than sign-off's
extraction. The floorplan check failed on the APB decode density as in run 2
(run 3 was started before the density caps changed). Idle power was 6.14%,
C11 kept 5.59 ns with the flow's extraction, and the other own checks passed.
Commit 3515896 split wires over 600 um in the last repair at global route. Run
4 passed every slew limit without it, so it was withdrawn (65eb1cd) before a
run with it finished.

Run 4
-----

Every check of the sign-off command passed on run 4's layout. Its verdict in
the make signoff run was SIGNOFF FAIL only because the clone's pending list of
3846c1c still held rows under which nothing failed any more. The own checks
passed: four-state run, scan shift through 8 chains of 4,997 flops, idle power
6.19%, the flow check, the floorplan check (APB decode region 0.323 against
0.35) and its negative test.

The command was then run again in the same clone with the pending list of
d987c5e less its slew and record rows, and with ``--record``, which wrote
``runs/signoff.csv``. Its summary, trimmed of notes that repeat::

    PASS  electrical   19 of 19 items passed, 125 s
    PASS  slack        39 of 39 items passed, 126 s
    PASS  clocks       16 of 16 items passed, 237 s
    PASS  ir           2 of 2 items passed, 410 s
            note: static, with ideal supplies: VSS at the 114 points of power.sources; VDD at the 108 points of power.sources
    PASS  lvs          12 of 12 items passed, 439 s
    PASS  mutants      2 of 2 items passed, 716 s
            note: survivor 111 (control): rtl/cmb_traceback.sv:80: 'write_request[bank] || trace_request[bank]' stuck at 1 ...
    PASS  drc          3 of 3 items passed, 1188 s
            note: density was not checked
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS gakyid_cmb-base: 29 passed; not applicable: lock, frozen, rebuilt, levels, record

The clone sat outside the project's parent folder, so the lock check was not
applicable there. It passes in the project's own folder, as CI shows.

=============================== ==========================================
Figure (run 4)                  Value
=============================== ==========================================
Setup WNS func slow/typ/fast    +0.049 / +1.552 / +2.205 ns
Setup WNS shift slow/typ/fast   +2.019 / +4.033 / +5.140 ns
Hold WNS func slow/typ/fast     +0.052 / +0.038 / +0.009 ns
Hold WNS shift slow/fast        +0.052 / +0.009 ns
TNS                             0 at every corner and mode
DRC, router violations, LVS     0, 0, clean
Global-route overflow           0
Cells, cell area                49,083 placed, 797,783 um2
Utilization                     59.9%
Die                             1884.96 x 1190.70 um (2,244,422 um2)
Wire length                     2.67 m, 329,577 vias
Static IR drop                  VSS 0.378% (4.53 mV), VDD 0.258% (3.10 mV)
Power (workload, typical)       108.3 mW, clock 31.0 mW, SRAMs 25.9 mW
clk latency, skew (slow)        3.25 ns mean, 0.62 ns
Port skew                       0.255 ns
Clock-pin slew (typical)        103.4 ps worst
Idle power                      6.19% of the workload
C11 setup slack                 5.49 ns (flow extraction)
=============================== ==========================================

The hold margin at the fast corner (9 ps) and the setup margin at the slow
corner (49 ps) are thin, and the mutant survivor 111 in the traceback's bank
enable is not analysed yet.

Run 5: the recorded sign-off
----------------------------

Run 5 is the base revision's recorded sign-off. The outline had become fixed
figures in the floorplan script and the default thread count 8, so we ran
``make signoff`` with no arguments in an unmodified clean checkout of commit
6a121ff, placed beside the locked limits so that the lock check was judged.
Its sign-off step ran ``signoff run signoff/gakyid_cmb.toml -D variant=base -j 8
--record`` with an empty pending list::

    Core: 1858.080 x 1160.460 um, die 1884.960 x 1190.700 um
    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        39 of 39 items passed, 97 s
    PASS  mutants      2 of 2 items passed, 479 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS gakyid_cmb-base: 30 passed; not applicable: frozen, rebuilt, levels, record
    make signoff: every step passed

The final DEF of run 5 is identical to that of run 4 line for line (dates
aside), so the die, core, SRAM places and every wire are unchanged by the
fixed outline. The figures that ``--record`` wrote are the committed ones of
run 4 to the last digit, among them setup 0.048849 ns, hold 0.009112 ns,
44,256 synthesized cells and 2,244,420 um2 of die, inside the locked goal of
2,233,000 to 2,256,000 um2. The mutants caught were 27 of 30 and 17 of 20, as in
run 4, and the survivors (0, 11, 17, 91, 99 and 105) are among those analysed
in the verification plan. The own checks (four-state, scan shift, idle power, flow
and floorplan checks and the floorplan check's negative test) passed, with
the same figures as in run 4. The whole run took 69 minutes.

Run 6: both revisions, and the release runs
-------------------------------------------

Run 6 was ``make signoff`` with no arguments in a fresh clone of commit
2c7437b beside the locked limits, with an empty build folder. Its base part
ran to the end: the flow to GDS, ``signoff run signoff/gakyid_cmb.toml -D
variant=base -j 8 --record`` (SIGNOFF PASS, 30 checks, the lock judged), the
base's hand-off views, the pin-order and pin-antenna negative tests, the
four-state run, scan shift (8 chains, 4,997 flops), idle power (6.19%), the
flow and floorplan checks and the floorplan check's negative test. The figures
that ``--record`` wrote left ``runs/signoff.csv`` unchanged, so the base
layout and its sign-off figures are those of runs 4 and 5 to the last digit.

The ECO part, which ``make signoff`` runs beside the base's steps, was
stopped and rerun while its stage was being fixed (ECO routing record, fourth
to sixth series): the repair sessions' dropped wire patches, the fanout
limit, antenna repair in rounds, and the held nets' patches. Each fix changed
only ``flow/eco/`` and the Makefile's ECO recipe, and the clone was
fast-forwarded to it; no base input changed. The final ECO was built by
``make eco`` in the clone at commit d0d1f33 (44 minutes at 6 threads),
and the steps of ``ECO_STEPS`` were then run one by one with ``make
step-NAME``, all of which passed::

    route_changed: pass 1, 16 violations / pass 2, 14 / pass 3, 2 / pass 4, 0
    route_changed: 621 nets routed and copied into .../routed.odb (150 released over new cells)
    repair_changed: 0 delay cells for hold and 11 antenna diodes to add
    repair_changed: 2 delay cells for hold and 0 antenna diodes to add        (shift)
    repair_changed: 0 delay cells for hold and 2 antenna diodes to add        (second round)
    repair_changed: slow gakyid_cmb_func.sdc: 627 endpoints, worst setup 1.114 ns, worst hold 0.318 ns
    repair_changed: fast gakyid_cmb_shift.sdc: 422 endpoints, worst setup 5.180 ns, worst hold 0.073 ns
    fill_gaps: 0 runs, 0 sites covered in the base and empty in the ECO

    signoff run signoff/gakyid_cmb.toml -D variant=eco -j 8 --record
    PASS  antenna      1 of 1 items passed
    PASS  equiv        6 of 6 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        39 of 39 items passed
    PASS  frozen       7 of 7 items passed
    PASS  routing      6 of 6 items passed
    PASS  lvs          12 of 12 items passed
    PASS  drc          3 of 3 items passed, 1410 s
    PASS  goals        4 of 4 items passed
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS gakyid_cmb-eco: 31 passed; not applicable: rebuilt, levels, record

    SCAN SHIFT PASS: 8 chains, 5021 flops
    IDLE POWER PASS: 6.17% against 14%
    ok   1640 clock nets keep their wiring, 19 leaves gained flops   (check_eco_frozen.py; its negative test fails as it must)
    ! fill_gaps.py on the patched database: 2279 runs, 29083 sites empty  (the fill check's negative test)

The ECO's hand-off views were written from that sign-off run. The ECO's
sign-off figures: 274 cells added (plus 13 antenna diodes, which the command
does not count), none removed, resized or moved, 608 nets rerouted; setup
+0.041 ns at slow, hold +0.010 ns at fast, shift setup +1.976 ns; 108.6 mW;
IR 0.379%; utilization 60.1%. So run 6 is not one uninterrupted ``make
signoff`` of one commit: the base came from that target at 2c7437b and the ECO
from the same targets, run by hand, at d0d1f33.

The release runs (``signoff run signoff/gakyid_cmb.toml -D variant=NAME
--release``) were made in the same clone at commit 7d607b2, whose pending list
is empty, each with its own output folder:

::

    signoff run signoff/gakyid_cmb.toml -D variant=base --release -j 6
    PASS  lock         2 of 2 items passed, 0 s
    PASS  drc          3 of 3 items passed, 544 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS gakyid_cmb-base: 31 passed; not applicable: frozen, rebuilt, levels

    signoff run signoff/gakyid_cmb.toml -D variant=eco --release -j 6
    PASS  lock         2 of 2 items passed, 0 s
    PASS  drc          3 of 3 items passed, 628 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS gakyid_cmb-eco: 32 passed; not applicable: rebuilt, levels

An earlier base release run in the clone, at a commit whose pending list still
held the ECO's own row, also passed (31 checks).
