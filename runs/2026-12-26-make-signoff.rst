Make signoff runs of release 1.2
================================

Each run is ``make signoff`` in a fresh clone of the commit named, beside the
locked limits, with an empty build folder and no arguments (8 threads for the
base, 6 for the ECO). Runs 1 to 6 are in the record of release 1.0, runs 7
to 12 in that of release 1.1. The development runs that led here (trials,
base runs B2 and B3, the metal-only ECO on each) are in the spare cells
record.

Commit 16cd032: the ECO revision becomes the metal-only change
---------------------------------------------------------------

Before the first run, the ECO revision's build moved from release 1.1's
all-layer ECO to the metal-only change (``make eco``, variant ``eco``), which
had passed 31 sign-off checks on base run B3 (record alone failed, with no
row). The all-layer ECO had failed on the spare base of run B2 (323 cells
against its goal of 300, and its own check stopped on +0.063 ns of setup
against its 0.5 ns margin). Its scripts, its signoff part and the frozen
check's branch for new flops on clock leaves left main together; the frozen
check now always holds the wiring of every net that the ECO's router did not
route. ``make signoff`` also writes the ECO's final reports (clock tree,
timing, loop).

A trial in a scratch clone at 16cd032 took base run B3's results and ran
``make eco`` and the ECO's steps with the base's stages held old (``make
-o``). The ECO built in 25 minutes, and the final reports, scan shift and its
negative test, idle power (5.99%), clock slew at every corner and the frozen
check with both planted faults passed. Its sign-off run and views failed only
because ``make -o`` had skipped the step that writes the ECO RTL into
``build/eco/rtl`` (``21 named files do not exist``); in ``make signoff`` that
step runs before the ECO's synthesis. The trial is development evidence only.

Run 13: commit 16cd032
----------------------

Started at 22:13. Synthesis to GDS took 34 minutes. The routed repair's first
round started from -0.02 ns of setup and +0.02 ns of hold on its own view,
mended 35 setup endpoints and 3 fanout misses, and its second round found
nothing to change. The base's sign-off passed::

    SIGNOFF PASS gakyid_cmb-base: 30 passed; not applicable: frozen, rebuilt, levels, record

The ECO built beside the base's steps in 27 minutes, with 273 spares
assigned and 3 spare diodes from the antenna rounds, and its sign-off passed::

    SIGNOFF PASS gakyid_cmb-eco: 31 passed; not applicable: rebuilt, levels, record

Every step passed except the base's idle power::

    Error: workload.power.tcl, 9 stoll
    IDLE POWER FAIL: the check could not run
    make signoff: failed: idle-power

Line 9 is ``read_vcd``. The VCD's header read alone passed, and a search
over the VCD's length found the first line whose inclusion makes the reader
stop: ``r0 #&+``, the first value of one of the testbench's real variables,
whose identifier starts with ``#``. OpenSTA's reader takes it for a
timestamp. The ECO's netlist gives Verilator other identifiers, so the ECO's
idle power passed (5.99%), as did release 1.1's. Commit 6f4a2d2 leaves the
``$var real`` declarations and every real value change out of the VCD; they
are the testbench's timing parameters, outside the block. On base run B3's
database the old script failed with the same error and the new one passed
(5.99%). The same commit adds the spare cells to the hand-off views
(``scripts/spare_groups.py``).

Run 14: commit 6f4a2d2
----------------------

Started at 23:55. The base's final database, netlist and reports are the same
bytes as run 13's (``6_final.def``, ``6_final.v``, ``6_loop.txt``,
``6_clock_tree.txt`` and ``6_timing_func_fast.txt`` compared), so the flow
repeats exactly at these thread counts.

The base reached its GDS at 00:40 and its sign-off passed::

    SIGNOFF PASS gakyid_cmb-base: 30 passed; not applicable: frozen, rebuilt, levels, record
    setup +0.123 ns (func, slow), hold +0.069 ns (func, fast), power 92.86 mW (clock network 16.03 mW),
    IR drop 0.182% (VDD), clk skew 0.351 ns, port skew 0.180 ns

The ECO built from 00:44 to 01:13. Its assigner passed over 71 spares under
clock wiring (409 lay under signal wiring only), used 273 spares, and put 10
spare buffers on nets over the fanout limit and 9 in front of far loads; two
far loads of ``cfg_spare_flop_8`` and ``_9`` found no free buffer in their
group and stayed on their nets. The first routing took 7 passes (10, 6 and
then 3, 1, 1, 1 and 0 violations, the router releasing the held signal nets round
them; no clock net was released). One antenna round took 3 spare diodes
(on ``c11_update``'s new data net, a C11 group net and a base net) and routed
6 nets again in one pass, after which no gate pin broke the rules. The
touched nets' 389 endpoints (314 in shift) had at least +0.735 ns of setup at
slow and +0.131 ns of hold at fast on the flow's extraction. The ECO's
sign-off passed::

    SIGNOFF PASS gakyid_cmb-eco: 31 passed; not applicable: rebuilt, levels, record
    cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 666,
    setup +0.123 ns, hold +0.068 ns, power 92.92 mW

``[frozen]`` kept ports, pins, pin order, outline, clock tree and
``base_layers``, and equivalence with the resynthesised ECO RTL passed. The
own steps passed in both revisions: scan shift of 8 chains and 5,037 flops
(and the wrong chain report failed), idle power 5.99% in each, clock slew at
every tree pin in both modes and at every corner (8,944 pins; 135.9, 100.6
and 81.8 ps worst at slow, typ and fast), with its two negative tests, the
flow, floorplan, pin-order and antenna checks with theirs, and the ECO's
frozen check: 677 nets routed, 46,888 held signal nets and all 1,631 clock
nets unchanged, and both planted faults failed it (``FAIL wiring of clock
net clk_gate_acc_south changed``, ``FAIL wiring of held net _00214_
changed``). The run ended at 01:48 with ``make signoff: every step passed``,
1 h 53 min after its start. Every sign-off figure of both revisions equals
run 13's, and so do the ECO's final database and reports.

Against base run B3 (the same placement and tree, routed by hand-run
stages), the release base's figures differ in the last digits only: clk
skew 0.351 against 0.347 ns, wire length 2,672,011 against 2,671,994 um.

Release runs
------------

In run 14's clone, fast-forwarded to commit 7bc72b1 (run 14's
``runs/signoff.csv`` committed, pending list empty), with run 14's build
folder, the two runs side by side::

    signoff run signoff/gakyid_cmb.toml -j 7 --release
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS gakyid_cmb-base: 31 passed; not applicable: frozen, rebuilt, levels

    signoff run signoff/gakyid_cmb.toml -D variant=eco -j 7 --release
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS gakyid_cmb-eco: 32 passed; not applicable: rebuilt, levels

Release 1.2 is commit 6f4a2d2, with both revisions signed off.
