Spare cells and the metal-only ECO
==================================

This record covers the runs of release 1.2 up to the make signoff run of its
final commit: the trials that settled how sign-off pairs spare cells, the
first base runs with the spare pool, and the first metal-only ECO runs. The
plan is in the specification, section Spare cells and metal-only change, and
the review rows F1 to F14 in ``doc/design_review.rst``.

Pairing trials
--------------

Both trials ran the sign-off command with ``--only`` on copies of release
1.1's final databases (make signoff run 12).

*Cell pairing.* Two fillers of the base were replaced by an inverter and a
NAND2 named as spares, with their inputs on an existing tie net, and that
database was the ``[frozen]`` start. Rewiring both in place gave
``cells_added=0`` and ``base_layers: 0 changes``. Renaming one of them as
well gave ``cells_added=1 cells_removed=1`` while ``base_layers`` still
passed, so sign-off pairs cells by name for its figures and by master and
place for ``base_layers``. In a first version the two spares had no signal
connection in the start database, and rewiring them counted as two cells
added: a spare is seen by the figures only once a signal pin is connected.

*Register pairing.* The ECO revision's 24 new flops were renamed to spare
names in shuffled order (``u_apb_regs.apb_spare_flop_5`` for ``margin[0]``
and so on), first alone and then with their output and data nets. Sign-off's
equivalence passed both times (5,032 registers, 28 s and 20 s).

::

    PASS  equiv        6 of 6 items passed, 20 s
            pass registers: 5032 of 5032 registers' next states proved equal to the synthesised netlist

Base runs with the spare pool
-----------------------------

*First base run* (spares as first written, stopped in detailed routing).
Detailed placement failed once on 18 flops off the site grid, since the
group width of 80 um is no multiple of the 0.48 um site. With the width
snapped the run went on, but the flow check of the placement then found 2,090
unconnected supply pins: ``global_connect`` passes over do-not-touch cells
(ODB-0383), so every spare gate and tie lacked VDD and VSS. The review of the
plan ran on this run's databases and found the ungated flops' long leaves
(F6), the unmapped patch (F7), the buffer shortage (F8) and the displaced
registers (F10). The run was stopped.

*Placement trials* (release 1.1's synthesis and floorplan, ``make place``
and detailed placement only, 4 threads). Hard blockages over whole group
boxes failed detailed placement (DPL-0004, 1,090 spares "not in rows"), so
the blockages now cover only each row's free end and two sites beside each
group. With them no other cell lies in a group's box after detailed
placement. Average and maximum displacement stayed at release 1.1's 3.9 and
103.6 um. The C11 group still moves the C10 error registers by up to 58 um,
since it stands on them.

==============================  ===============  ==============
Figure (after detailed place)   First version    As built
==============================  ===============  ==============
Spare cells, area               1,093, 12,920    1,090, 12,503
Foreign cells in the C11 box    35               0
Unconnected supply pins         2,090            0
Flops on the ungated clock      12               4
==============================  ===============  ==============

*Assignment on the tree-stage database.* ``flow/eco/assign_spares.py`` on the
second base run's ``4_cts.odb`` (no wiring yet) first stopped on a tapped net
that already had 8 loads. With taps chosen where the tree has room it used
275 spares: 230 gates, 24 flops, 10 buffers for the fanout limit and 11
isolating buffers (the eight ``cfg_margin`` bits, ``head_frame_start``,
``c11_update``'s base enable and the compare's result).

Metal-only ECO, first runs
--------------------------

Both ran ``make eco-metal`` (8 threads) on the second base run with spares
(release 1.1's tree, commit 9bb0753's predecessor, whose tie nets still shared
their cells' names), with the base held by ``make -o``.

*First run.* The assigner found 842 free spares, set aside 77 whose pins lie
under clock wiring and counted 428 under signal wiring only, and used 271
(230 gates, 24 flops, 10 fanout and 7 isolating buffers). Four ``cfg_margin``
bits found no free buffer near the configuration group, whose other buffers
lie under clock wiring, and keep their unbuffered branch. Routing released 224
held signal nets and one datapath clock leaf (``clknet_leaf_128_clk_gate_step_regs``,
named by a violation after two passes) and ended with 2 Metal2 spacing
violations after the seventh pass. Timing of the changed nets at slow in the
func mode read +0.752 ns setup and +0.355 ns hold, but the antenna check found
8 violations on 5 routed nets (cumulative ratio up to 372 against 200 on
Metal4), among them two new branches of 700 um and more, and the run stopped
there.

::

    route_changed: pass 7, 2 violations
    repair_changed: slow gakyid_cmb_func.sdc: 462 endpoints, worst setup 0.752 ns, worst hold 0.355 ns
    repair_changed: 0 setup and 0 hold misses within the margins, 8 antenna violations

A metal-only change can add no diode, so the router's sessions of the metal
ECO now run ``repair_antennas -jumper_only`` on the global routes, which hops
a long net to a higher layer near its gates, and the metal ECO gets ten
routing passes instead of seven.

Base run B2 and the metal-only ECO on it
----------------------------------------

Base run B2 is ``make gds`` of commit d0b8e90 (7 threads, from the spare
base's synthesis and floorplan): the spare pool as built and the clock tree
rules of the clock skew record. The sign-off command ran on it (6 threads).
29 checks passed. DRC failed on one NW.b1 marker at (507.84, 917.37) um, where
fillers stood in a row next to the converged bank's top edge: ``flow/fill.tcl``
had removed every hard blockage before the fillers, the floorplan's keep-outs
at the SRAMs among them, and release 1.1 left those sites empty. It now
removes only the one-row spare blockages (e4cc4db, 336 of 344 hard blockages
on B2's routed database, the 8 keep-outs stay). The record check failed
because the figures are new.

::

    fail rule/NW.b1: 1 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net) is 1.8 um' at (507.84, 917.37) in gakyid_cmb
    pass setup/func/slow_1p08V_125C: 0.11706 ns (at least 0), u_ffe0.taps[33]$_DFF_PN0_/Q to u_ffe0.f1_sum_i[11]$_DFF_PN0_/D
    pass hold/func/fast_1p32V_m40C: 0.022824 ns (at least 0), u_fifo1.pin_symbol[18]$_DFF_PN0_/Q to u_fifo1.u_sram.u_macro/A_DIN[18]

Hold at fast stays above zero but under the release's +0.03 ns, on a FIFO 1
pin register to its SRAM's data input. The routed repair held hold to
0.02 ns; it now aims at 0.05 ns, and setup at 0.12 ns (0705720).

=====================================  ==============  ==============
Figure (sign-off command)              Release 1.1     B2
=====================================  ==============  ==============
Setup, func, slow                      +0.177 ns       +0.117 ns
Hold, func, fast                       +0.046 ns       +0.023 ns
clk skew, slow                         0.885 ns        0.347 ns
Port skew                              0.386 ns        0.180 ns
Register clock-pin slew, typ           97.6 ps         93.2 ps
Power, workload, typical               92.0 mW         92.9 mW
Clock tree cells                       15.0 mW         16.0 mW
IR drop                                0.168%          0.182%
Placed cells                           49,059          49,610
Wire length                            2.64 m          2.67 m
=====================================  ==============  ==============

``make clock-slew`` on B2 passed at every corner in both modes: 8,944 tree
pins within 150 ps, worst 136.0 ps at slow (a FIFO 0 register's clock pin),
100.6 ps at typ and 81.8 ps at fast (a FIFO 0 read clock buffer's input).

*Metal-only ECO on B2* (``make eco-metal`` of commit 0705720, 6 threads,
base held by ``make -o``). The assigner used 273 spares (230 gates, 24 flops,
10 fanout and 9 isolating buffers), set aside 71 under clock wiring, and the
routes ended clean after seven passes with no clock net released. The first
antenna check found 3 gate pins over the ratio, and one round of spare diodes
(25 to 139 um from the pins) cleared them, so 276 spares are used in all.
On the changed nets the flow read +0.735 ns setup at slow and +0.131 ns hold
at fast. The project's frozen check passed (46,887 held signal nets, 1,631
clock nets and both supplies unchanged, 677 nets routed by the ECO), and
failed as it must on the two planted faults (the wiring of ``clk_gate_acc_south``
and of ``_00214_`` removed). In the sign-off command ``[frozen]`` passed with
``base_layers``, ``clock_tree``, ports, pins, pin order and outline unchanged,
and equivalence with the resynthesised ECO RTL passed, as did crossings,
slack, antenna and LVS. C11's setup slack at slow is 1.885 ns (from a
``margin_frame`` spare to ``c11_update``), and C10 to C11 keeps 3.135 ns
(``make loop-report VARIANT=metal``).

Base run B3
-----------

B3 takes B2's placement and tree (the same stage inputs) and routes again with
the fillers' blockage fix (e4cc4db), 6 threads for global and detailed
routing. Its first routed repair round stopped in design repair:

::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'fanout25627/X' and net 'net25626' at grid (493200, 478800): found route to 7 pins, expected 8

The repair steps now run through a wrapper that reads the net from the
command's log, leaves that net as it stands and runs the step again (88847bb).
With it the round read +0.12 ns setup and +0.07 ns hold at its own timing,
found nothing to change at its margins (0.08 and 0.05 ns), and the routes
went on to the fillers and the final database (8 threads). The first attempt
at a setup margin of 0.12 ns had stopped on the same net, so the margin went
back to 0.08 ns.

The sign-off command (7 threads) passed 30 checks, DRC with no marker among
them, and failed only record, since the figures are new. ``make clock-slew``
passed at every corner in both modes with the same worst pins as B2.

=====================================  ==============  ==============
Figure (sign-off command)              B2              B3
=====================================  ==============  ==============
DRC markers                            1 (NW.b1)       0
Setup, func, slow                      +0.117 ns       +0.123 ns
Hold, func, fast                       +0.023 ns       +0.069 ns
Setup, shift, slow                     +2.123 ns       +2.125 ns
Hold, shift, fast                      +0.023 ns       +0.069 ns
clk skew, slow                         0.347 ns        0.347 ns
Port skew                              0.180 ns        0.180 ns
Power, workload, typical               92.86 mW        92.86 mW
IR drop                                0.182%          0.182%
=====================================  ==============  ==============

B3's hold at fast rose without a repair edit, so the rise comes from the
detailed routes, and B2 shows that the routed repair's 0.05 ns margin does not
by itself bring sign-off's hold over +0.03 ns.

*Metal-only ECO on B3* (``make eco-metal`` at 88847bb, 6 threads, base held
by ``make -o``). The assignment equals B2's (273 spares, 71 set aside under
clock wiring), the routes ended clean after seven passes, and one round of
three spare diodes cleared the antenna check. The sign-off command passed 31
checks and failed only record, which has no row for the variant yet:

::

    PASS  frozen       6 of 6 items passed, 145 s
    PASS  equiv        6 of 6 items passed, 256 s
    PASS  drc          3 of 3 items passed, 1064 s
    SIGNOFF FAIL gakyid_cmb-metal (not signed off): 31 passed; failed: record; not applicable: rebuilt, levels

Its figures: cells added, removed, resized and moved 0, 666 nets rerouted,
setup +0.123 ns at slow and hold +0.069 ns at fast in func (+2.036 and
+0.069 ns in shift), clk skew 0.350 ns, port skew 0.181 ns, power 92.9 mW
(tree cells 16.0 mW), IR drop 0.182%, no DRC marker. The project's frozen
check passed (46,888 held signal nets, 1,631 clock nets) and failed on both
planted faults, ``make clock-slew VARIANT=metal`` passed at every corner in
both modes (136.0 ps worst at slow), and C11 keeps +1.885 ns at slow.

What was not run: no make signoff of one commit covers these runs, so the
hand-off views, scan shift and idle power of the metal-only revision, and
the all-layer ECO's steps on B3, were not run.

After these runs the metal-only ECO became the ECO revision's build (commit
16cd032, variant ``eco``), and make signoff runs 13 and 14 built and signed
off both revisions from an empty build folder; run 14 (commit 6f4a2d2) is
release 1.2 (record of the make signoff runs of release 1.2). Its views,
scan shift and idle power of the ECO revision passed there.
