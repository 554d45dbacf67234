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
threshold sits in front of ``u_error.c11_update``, and the frame copy of the
threshold (``u_error.margin_frame``, 8 flops) takes the free places nearest
``c11_update`` on the leaves of the tree below C11's clock gate. Every other
stage is unchanged.

Base revision on the final layout
---------------------------------

The figures come from ``make loop-report`` (``scripts/loop_report.tcl``) on
the base of release 1.1 (make signoff run 12, commit 00dac64): the flow's own
extraction (``6_final.spef``) scaled to the slow corner's capacitance as
sign-off scales it (``scripts/corner_spef.py``), timed at the slow corner
(1.08 V, 125 C) with the func mode's SDC, 5% OCV and propagated clocks.
Coordinates are in um from the die's lower left corner. The slack is the
worst setup slack of the paths that end at the stage's registers. The C13 row
of branch 1 includes the four shared control flops, which stretch its box
east to x = 1,075 um. Release 1.0's table (a development rebuild of commit
7ccfc36, at nominal capacitance) is in the history of this file.

=============  =====  ===============  ===============  ==============  ==========
Stage          Flops  x (um)           y (um)           Centroid (um)   Slack (ns)
=============  =====  ===============  ===============  ==============  ==========
C0             39     1,060 to 1,261   374 to 873       (1,212, 572)    0.507
C1             61     1,172 to 1,509   404 to 839       (1,324, 759)    0.181
C2             113    1,241 to 1,821   400 to 997       (1,576, 838)    0.520
C3             96     1,222 to 1,850   876 to 1,009     (1,533, 949)    0.341
C4 to C9       140    1,210 to 1,548   154 to 291       (1,382, 215)    0.564
C1 to C9 line  358    1,067 to 1,652   272 to 899       (1,309, 465)    2.989
C10            32     1,001 to 1,445   283 to 861       (1,329, 402)    0.794
C11            8      935 to 1,331     340 to 854       (1,096, 688)    5.494
C12            8      814 to 1,111     381 to 846       (993, 690)      5.401
C13 branch 0   52     559 to 732       491 to 608       (655, 548)      0.578
C13 branch 1   56     405 to 1,075     540 to 842       (553, 647)      0.721
C14 branch 0   64     450 to 700       487 to 638       (576, 550)      0.609
C14 branch 1   64     319 to 542       532 to 721       (406, 645)      0.755
=============  =====  ===============  ===============  ==============  ==========

==============================  ==========  ==============================================
Path                            Slack (ns)  Worst path
==============================  ==========  ==============================================
C10 to C11                      5.696       ``c10_adapt`` to ``c11_update``
C12 to C13, branch 0            0.578       ``c12_sign_i`` to ``u_ffe0.c13_addend_i[17]``
C12 to C13, branch 1            0.721       ``c12_mu[3]`` to ``u_ffe1.c13_addend_q[20]``
C13 to the tap gate, branch 0   4.081       ``u_ffe1.c13_gen`` to the gate's enable
C13 to the tap gate, branch 1   3.988       ``u_ffe1.c13_gen`` to the gate's enable
==============================  ==========  ==============================================

The loop's registers stand within 1 um of their places in release 1.0's
table (synthesis, floorplan and global placement did not change); the
slacks moved with the new clock tree and the corner capacitance. The stage with the least
slack is now C1, on the path from ``u_combiner.y_q[9]`` to
``u_slicer.c1_distance_q[5]`` (+0.181 ns), and C3 follows (+0.341 ns); the
register exchange, release 1.0's tightest stage, has +0.564 ns.

The loop runs east from the taps (x = 320 to 700 um) through the combiner to
the slicers, branch metrics and ACS north-east of the core's centre (C2 and C3
reach x = 1,850 um), down to the register exchange near the south edge, and
back west through the error unit and C12 to the taps. From the C12 centroid
to those of the C13 step registers it is about 480 um (branch 0) and 500 um
(branch 1), in x and y together.

Stage C11 keeps more than the 2 ns that the specification reserves for the
ECO's compare (+5.494 ns; worst path from ``u_error.quality_valid``). The
error-sign flops ``c11_sign_i`` and ``c11_sign_q`` stand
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
database (``make loop-report VARIANT=eco``), the ECO's flow extraction scaled
to the slow corner's capacitance, on release 1.1's ECO (make signoff run 12,
commit 00dac64). The report also gives the frame threshold copy and the paths
from the C10 error and from the threshold into the C11 enable. The other
stages moved by at most 0.08 ns from the base, since only the ECO's nets and
one clock leaf were routed again.

=============  =====  ===============  ===============  ==============  ==========
Stage          Flops  x (um)           y (um)           Centroid (um)   Slack (ns)
=============  =====  ===============  ===============  ==============  ==========
C0             39     1,060 to 1,261   374 to 873       (1,212, 572)    0.507
C1             61     1,172 to 1,509   404 to 839       (1,324, 759)    0.136
C2             113    1,241 to 1,821   400 to 997       (1,576, 838)    0.512
C3             96     1,222 to 1,850   876 to 1,009     (1,533, 949)    0.342
C4 to C9       140    1,210 to 1,548   154 to 291       (1,382, 215)    0.560
C1 to C9 line  358    1,067 to 1,652   272 to 899       (1,309, 465)    2.976
C10            32     1,001 to 1,445   283 to 861       (1,329, 402)    0.931
C11            8      935 to 1,331     340 to 854       (1,096, 688)    1.519
C12            8      814 to 1,111     381 to 846       (993, 690)      5.398
C13 branch 0   52     559 to 732       491 to 608       (655, 548)      0.577
C13 branch 1   56     405 to 1,075     540 to 842       (553, 647)      0.641
C14 branch 0   64     450 to 700       487 to 638       (576, 550)      0.609
C14 branch 1   64     319 to 542       532 to 721       (406, 645)      0.755
C11 threshold  8      949 to 1,330     752 to 933       (1,168, 830)    3.110
=============  =====  ===============  ===============  ==============  ==========

==============================  ==========  ==============================================
Path                            Slack (ns)  Worst path
==============================  ==========  ==============================================
C10 to C11                      2.135       ``c10_error_q[2]`` to ``c11_update``
C10 error to the C11 enable     2.135       ``c10_error_q[2]`` to ``c11_update``
threshold to the C11 enable     1.519       ``margin_frame[1]`` to ``c11_update``
C12 to C13, branch 0            0.577       ``c12_sign_i`` to ``u_ffe0.c13_addend_i[17]``
C12 to C13, branch 1            0.641       ``c12_mu[0]`` to ``u_ffe1.c13_addend_q[10]``
C13 to the tap gate, branch 0   3.977       ``u_ffe1.c13_gen`` to the gate's enable
C13 to the tap gate, branch 1   3.883       ``u_ffe1.c13_gen`` to the gate's enable
==============================  ==========  ==============================================

The compare took C11 from 5.494 ns to 1.519 ns of slack, so it cost 3.98 ns
(4.24 ns in release 1.0), against the specification's reserve of 2 ns and the
review's estimate of 1.3 to 2.1 ns for the compare. Setup is met with 1.52 ns
left. The worst path starts at the frame threshold copy, whose eight flops
now stand on the free leaves nearest ``c11_update`` within 381 by 181 um
(483 by 567 um in release 1.0), and runs through the compare's cone at
``c11_update``. The C10 error bits reach the enable with 2.14 ns to spare.
C1 stays the loop's tightest stage (+0.136 ns; +0.181 ns in the base).
