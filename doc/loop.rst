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
the base of release 1.2 (make signoff run 14, commit 6f4a2d2): the flow's own
extraction (``6_final.spef``) scaled to the slow corner's capacitance as
sign-off scales it (``scripts/corner_spef.py``), timed at the slow corner
(1.08 V, 125 C) with the func mode's SDC, 5% OCV and propagated clocks.
Coordinates are in um from the die's lower left corner. The slack is the
worst setup slack of the paths that end at the stage's registers. The C11 row
counts the C11 spare group's 12 flops (``u_error.c11_spare_flop_*``) with
its 8 registers, which stretches its box east to x = 1,414 um and south to
y = 272 um. The C13 row of branch 1 includes the four shared control flops,
which stretch its box east to x = 1,075 um. Release 1.1's table is in the
history of this file.

=============  =====  ===============  ===============  ==============  ==========
Stage          Flops  x (um)           y (um)           Centroid (um)   Slack (ns)
=============  =====  ===============  ===============  ==============  ==========
C0             39     1,060 to 1,266   378 to 873       (1,213, 572)    0.661
C1             61     1,172 to 1,507   404 to 839       (1,324, 759)    0.534
C2             113    1,241 to 1,822   400 to 997       (1,576, 839)    0.637
C3             96     1,222 to 1,848   876 to 1,009     (1,532, 949)    0.400
C4 to C9       140    1,215 to 1,548   154 to 283       (1,382, 215)    0.241
C1 to C9 line  358    1,073 to 1,659   264 to 899       (1,309, 465)    3.797
C10            32     998 to 1,452     260 to 861       (1,329, 398)    0.581
C11            20     935 to 1,414     272 to 854       (1,263, 446)    5.514
C12            8      812 to 1,116     385 to 846       (993, 690)      5.841
C13 branch 0   52     559 to 730       491 to 612       (655, 549)      0.374
C13 branch 1   56     405 to 1,075     540 to 842       (553, 647)      0.363
C14 branch 0   64     450 to 700       487 to 638       (576, 550)      0.478
C14 branch 1   64     322 to 542       532 to 721       (406, 645)      0.867
=============  =====  ===============  ===============  ==============  ==========

==============================  ==========  ==============================================
Path                            Slack (ns)  Worst path
==============================  ==========  ==============================================
C10 to C11                      5.514       ``c10_error_i[12]`` to ``c11_sign_i``
C12 to C13, branch 0            0.374       ``c12_mu[2]`` to ``u_ffe0.c13_addend_i[3]``
C12 to C13, branch 1            0.363       ``c12_mu[0]`` to ``u_ffe1.c13_addend_i[18]``
C13 to the tap gate, branch 0   4.125       ``u_ffe1.c13_gen`` to the gate's enable
C13 to the tap gate, branch 1   4.125       ``u_ffe1.c13_gen`` to the gate's enable
==============================  ==========  ==============================================

The loop's boxes moved by up to 23 um from release 1.1's table (the south
edge of C10 the most). Placement differs from release 1.1 only by the spare
groups, which take their places after global placement, and the tree and
repairs that follow. The stage with
the least slack is now the register exchange (C4 to C9, +0.241 ns, from
``u_acs.path_metric[1]`` to ``u_survivor.best_state[0]``), and the C13 steps
follow (+0.363 ns). C1, release 1.1's tightest stage (+0.181 ns), has
+0.534 ns with the new clock tree.

The loop runs east from the taps (x = 320 to 700 um) through the combiner to
the slicers, branch metrics and ACS north-east of the core's centre (C2 and C3
reach x = 1,850 um), down to the register exchange near the south edge, and
back west through the error unit and C12 to the taps. From the C12 centroid
to those of the C13 step registers it is about 480 um (branch 0) and 500 um
(branch 1), in x and y together.

Stage C11 keeps more than the 2 ns that the specification reserves for the
ECO's compare (+5.514 ns; worst path from ``u_error.c10_error_i[12]`` into
``c11_sign_i``). The error-sign flops ``c11_sign_i`` and ``c11_sign_q`` stand
next to C10 at about (1,300, 355) um, some 450 um south and 300 um east of the
other six.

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
1.2's ECO (make signoff run 14, commit 6f4a2d2). The report also gives the
frame threshold copy (the C11 group's 12 spare flops, 8 of them used) and the
paths from the C10 error and from the threshold into the C11 enable. Every
cell stands where it stands in the base. The ECO's router routed 677 nets,
and sign-off counts 666 nets whose wiring changed.

=============  =====  ===============  ===============  ==============  ==========
Stage          Flops  x (um)           y (um)           Centroid (um)   Slack (ns)
=============  =====  ===============  ===============  ==============  ==========
C0             39     1,060 to 1,266   378 to 873       (1,213, 572)    0.676
C1             61     1,172 to 1,507   404 to 839       (1,324, 759)    0.532
C2             113    1,241 to 1,822   400 to 997       (1,576, 839)    0.635
C3             96     1,222 to 1,848   876 to 1,009     (1,532, 949)    0.400
C4 to C9       140    1,215 to 1,548   154 to 283       (1,382, 215)    0.260
C1 to C9 line  358    1,073 to 1,659   264 to 899       (1,309, 465)    3.798
C10            32     998 to 1,452     260 to 861       (1,329, 398)    0.442
C11            20     935 to 1,414     272 to 854       (1,263, 446)    1.885
C12            8      812 to 1,116     385 to 846       (993, 690)      5.843
C13 branch 0   52     559 to 730       491 to 612       (655, 549)      0.368
C13 branch 1   56     405 to 1,075     540 to 842       (553, 647)      0.359
C14 branch 0   64     450 to 700       487 to 638       (576, 550)      0.478
C14 branch 1   64     322 to 542       532 to 721       (406, 645)      0.867
C11 threshold  12     1,334 to 1,414   272 to 294       (1,375, 284)    4.381
=============  =====  ===============  ===============  ==============  ==========

==============================  ==========  ==============================================
Path                            Slack (ns)  Worst path
==============================  ==========  ==============================================
C10 to C11                      3.135       ``c10_error_q[1]`` to ``c11_update``
C10 error to the C11 enable     3.135       ``c10_error_q[1]`` to ``c11_update``
threshold to the C11 enable     1.885       ``c11_spare_flop_8`` to ``c11_update``
C12 to C13, branch 0            0.368       ``c12_mu[2]`` to ``u_ffe0.c13_addend_i[3]``
C12 to C13, branch 1            0.359       ``c12_mu[0]`` to ``u_ffe1.c13_addend_i[18]``
C13 to the tap gate, branch 0   4.126       ``u_ffe1.c13_gen`` to the gate's enable
C13 to the tap gate, branch 1   4.126       ``u_ffe1.c13_gen`` to the gate's enable
==============================  ==========  ==============================================

The compare took C11 from 5.514 ns to 1.885 ns of slack, so it cost 3.63 ns
(3.98 ns in release 1.1, 4.24 ns in release 1.0), against the specification's
reserve of 2 ns and the review's estimate of 1.3 to 2.1 ns for the compare.
Setup is met with 1.89 ns left. The worst path starts at a frame threshold
flop of the C11 spare group, whose 12 flops stand at the C10 error registers
within 80 by 22 um, and runs through the compare's cone in the same group to
``c11_update``. The C10 error
bits reach the enable with 3.14 ns to spare (2.14 ns in release 1.1). The
register exchange stays the loop's tightest stage (+0.260 ns; +0.241 ns in
the base).
