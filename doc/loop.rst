Adaptation loop
===============

The loop runs from the combined symbol in C0 to the coefficient update in
C14 and closes through the F1 and F2 stages of the feedforward sections. It
has D = 14 stages from C0 to C14, and a symbol's update first reaches the
products of the symbol 17 steps later (L = 17). Both revisions build the same
stages. The ECO revision adds the marginal-decision compare between the C10
error registers and the C11 enable register, so no stage is added and D and L
are unchanged.

Structure
---------

============  =====================  ==========================================  ==============================================
Stage         Unit                   Registers                                   Logic in front of the registers
============  =====================  ==========================================  ==============================================
C0            ``cmb_combiner``       ``u_combiner.y_*``, ``u_combiner.c0_*``     sum of the two branch sums, shift, saturation
C1            ``cmb_slicer``         ``u_slicer.c1_*``                           eight per-axis residue slicers (four an axis)
C2            ``cmb_branch_metric``  ``u_branch_metric.c2_*``                    squares, 16 residue pairs, eight subset minima
C3            ``cmb_acs``            ``u_acs.path_metric``                       one ACS step, with the compares split into
                                                                                 shared path- and branch-metric differences
C4 to C9      ``cmb_survivor``       ``u_survivor.survivor``,                    register exchange, best-state tree at C9
                                     ``u_survivor.best_state``
C1 to C9      ``cmb_error``          ``u_error.line_*``                          symbol line, y(n) waiting for its decision
C10           ``cmb_error``          ``u_error.c10_*``                           tentative point from the best survivor, error
C11           ``cmb_error``          ``u_error.c11_*``                           error signs and the update enable
C12           ``cmb_error``          ``u_error.c12_*``                           broadcast register near the middle of the core
C13           ``cmb_ffe`` (each)     ``u_ffe0.c13_*``, ``u_ffe1.c13_*``          rounded, shifted step per tap from the C12
                                                                                 broadcast and the branch's own sample line
C14           ``cmb_ffe`` (each)     ``u_ffe0.taps``, ``u_ffe1.taps``            add with carry-in and saturation into the taps
============  =====================  ==========================================  ==============================================

The C13 step registers (``c13_addend_*``, 52 a branch) are kept per branch
beside the branch's taps. The four C13 control flops (update, generation and
the two carries) exist once, in ``u_ffe1``, because synthesis merged the two
branches' copies although the update and generation nets carry ``keep``. The
update and generation flops sit beside C12 at about (1,040, 835) um, and their
paths to both tap gates keep 3.66 ns of slack, so the merge is not binding.

In the ECO revision the compare of both 13-bit errors against the frame
threshold sits in front of ``u_error.c11_update``. The compare and the frame
copy of the threshold (8 flops) are made of the C11 spare group's cells,
which stand at the C10 error registers; the frame copy's flops are spare
flops on the leaves of the tree below C11's clock gate. Every other stage is
unchanged.

Base revision on the final layout
---------------------------------

The figures come from ``make loop-report`` (``scripts/loop_report.tcl``) on
the base of release 1.3 (make signoff run 19, commit 4455cb4): the flow's own
extraction (``6_final.spef``) scaled to the slow corner's capacitance as
sign-off scales it (``scripts/corner_spef.py``), timed at the slow corner
(1.08 V, 125 C) with the func mode's SDC, 5% OCV and propagated clocks.
Coordinates are in um from the die's lower left corner. The slack is the
worst setup slack of the paths that end at the stage's registers. The C11 row
counts the C11 spare group's 12 flops (``u_error.c11_spare_flop_*``) with
its 8 registers, which stretches its box east to x = 1,383 um and south to
y = 264 um. The C13 row of branch 1 includes the four shared control flops,
which stretch its box east to x = 1,248 um. Release 1.2's table is in the
history of this file.

=============  =====  ===============  ===============  ==============  ==========
Stage          Flops  x (um)           y (um)           Centroid (um)   Slack (ns)
=============  =====  ===============  ===============  ==============  ==========
C0             39     1,131 to 1,294   366 to 861       (1,206, 537)    0.850
C1             61     1,187 to 1,621   366 to 805       (1,396, 746)    0.564
C2             113    1,218 to 1,733   359 to 963       (1,467, 812)    0.530
C3             96     1,395 to 1,762   824 to 1,054     (1,578, 950)    0.482
C4 to C9       140    1,195 to 1,476   128 to 317       (1,337, 203)    0.695
C1 to C9 line  358    1,056 to 1,548   253 to 858       (1,306, 430)    3.641
C10            32     1,067 to 1,417   245 to 805       (1,323, 358)    0.750
C11            20     1,046 to 1,383   264 to 790       (1,286, 393)    5.866
C12            8      910 to 1,267     370 to 778       (1,058, 601)    5.501
C13 branch 0   52     617 to 746       506 to 665       (685, 574)      0.603
C13 branch 1   56     424 to 1,248     400 to 748       (586, 656)      0.523
C14 branch 0   64     469 to 681       491 to 676       (596, 567)      0.608
C14 branch 1   64     319 to 562       532 to 737       (415, 646)      0.536
=============  =====  ===============  ===============  ==============  ==========

==============================  ==========  ==============================================
Path                            Slack (ns)  Worst path
==============================  ==========  ==============================================
C10 to C11                      5.879       ``c10_error_q[12]`` to ``c11_sign_q``
C12 to C13, branch 0            0.603       ``c12_mu[1]`` to ``u_ffe0.c13_addend_i[27]``
C12 to C13, branch 1            0.523       ``c12_mu[1]`` to ``u_ffe1.c13_addend_q[20]``
C13 to the tap gate, branch 0   3.198       ``u_ffe1.c13_gen`` to the gate's enable
C13 to the tap gate, branch 1   3.199       ``u_ffe1.c13_gen`` to the gate's enable
==============================  ==========  ==============================================

Release 1.3 was placed anew, so the boxes differ from release 1.2's by up to
about 170 um (the west edge of C3 the most). The stage with the least slack
is now the ACS (C3, +0.482 ns, from ``u_branch_metric.c2_metric[16]`` to
``u_acs.path_metric[28]``), and C13 of branch 1 (+0.523 ns) and C2
(+0.530 ns) follow. The register exchange, release 1.2's tightest stage
(+0.241 ns), has +0.695 ns.

The loop runs east from the taps (x = 320 to 680 um) through the combiner to
the slicers, branch metrics and ACS north-east of the core's centre (C2 and C3
reach x = 1,760 um), down to the register exchange near the south edge, and
back west through the error unit and C12 to the taps. From the C12 centroid
to those of the C13 step registers it is about 400 um (branch 0) and 530 um
(branch 1), in x and y together.

Stage C11 keeps more than the 2 ns that the specification reserves for the
ECO's compare (+5.866 ns; worst path from ``u_error.quality_valid`` into
``c11_update``). The error-sign flops, ``c11_update`` and ``c11_gen`` stand
next to C10 at about (1,250 to 1,310, 320 to 400) um, and the four
``c11_mu`` flops some 400 um north of them.

The references on wire prediction (Cong, Liu and Luo, "Quantitative Studies
of Impact of 3D IC Design on Repeater Usage", section III, Repeater
Estimation, and "Partition-Based Placement with Wirelength Prediction") were
read, but no Steiner-tree or repeater estimate was computed. The broadcast
got a full stage of its own (C12 to C13) on the plan's reasoning, and the
placed and routed runs were used instead of an estimate.

ECO revision on the final layout
--------------------------------

The ECO revision's figures come from the same report on the ECO's final
database (``make loop-report VARIANT=eco``, run by ``make signoff``), the
ECO's flow extraction scaled to the slow corner's capacitance, on release
1.3's ECO (make signoff run 19, commit 4455cb4). The report also gives the
frame threshold copy (the C11 group's 12 spare flops, 8 of them used) and the
paths from the C10 error and from the threshold into the C11 enable. Every
cell stands where it stands in the base. Sign-off counts 799 nets whose
wiring changed.

=============  =====  ===============  ===============  ==============  ==========
Stage          Flops  x (um)           y (um)           Centroid (um)   Slack (ns)
=============  =====  ===============  ===============  ==============  ==========
C0             39     1,131 to 1,294   366 to 861       (1,206, 537)    0.856
C1             61     1,187 to 1,621   366 to 805       (1,396, 746)    0.584
C2             113    1,218 to 1,733   359 to 963       (1,467, 812)    0.522
C3             96     1,395 to 1,762   824 to 1,054     (1,578, 950)    0.463
C4 to C9       140    1,195 to 1,476   128 to 317       (1,337, 203)    0.695
C1 to C9 line  358    1,056 to 1,548   253 to 858       (1,306, 430)    3.644
C10            32     1,067 to 1,417   245 to 805       (1,323, 358)    0.775
C11            20     1,046 to 1,383   264 to 790       (1,286, 393)    2.512
C12            8      910 to 1,267     370 to 778       (1,058, 601)    5.495
C13 branch 0   52     617 to 746       506 to 665       (685, 574)      0.599
C13 branch 1   56     424 to 1,248     400 to 748       (586, 656)      0.529
C14 branch 0   64     469 to 681       491 to 676       (596, 567)      0.610
C14 branch 1   64     319 to 562       532 to 737       (415, 646)      0.537
C11 threshold  12     1,304 to 1,383   264 to 287       (1,344, 276)    3.916
=============  =====  ===============  ===============  ==============  ==========

==============================  ==========  ==============================================
Path                            Slack (ns)  Worst path
==============================  ==========  ==============================================
C10 to C11                      3.419       ``c10_error_q[0]`` to ``c11_update``
C10 error to the C11 enable     3.419       ``c10_error_q[0]`` to ``c11_update``
threshold to the C11 enable     2.512       ``c11_spare_flop_10`` to ``c11_update``
C12 to C13, branch 0            0.599       ``c12_mu[1]`` to ``u_ffe0.c13_addend_i[27]``
C12 to C13, branch 1            0.529       ``c12_mu[1]`` to ``u_ffe1.c13_addend_q[20]``
C13 to the tap gate, branch 0   3.198       ``u_ffe1.c13_gen`` to the gate's enable
C13 to the tap gate, branch 1   3.199       ``u_ffe1.c13_gen`` to the gate's enable
==============================  ==========  ==============================================

The compare took C11 from 5.866 ns to 2.512 ns of slack, so it cost 3.35 ns
(3.63 ns in release 1.2, 3.98 ns in release 1.1, 4.24 ns in release 1.0),
against the specification's reserve of 2 ns and the review's estimate of 1.3
to 2.1 ns for the compare. The worst path starts at a frame threshold flop of
the C11 spare group, whose 12 flops stand at the C10 error registers within
79 by 23 um, and runs through the compare's cone in the same group to
``c11_update``. The C10 error bits reach the enable with 3.42 ns to spare
(3.14 ns in release 1.2). The ACS stays the loop's tightest stage (+0.463 ns;
+0.482 ns in the base).
