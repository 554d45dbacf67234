Adaptation loop
===============

The loop runs from the combined symbol in C0 to the coefficient update in
C14 and closes through the F1 and F2 stages of the feedforward sections, so a
symbol's update first reaches the products of the symbol 17 steps later. This
note gives its structure as built and where it lies on the die.

Structure
---------

================  =======================  ================================================
Stage             Unit                     Logic between its registers
================  =======================  ================================================
C0                ``cmb_combiner``         sum of the two branch sums, shift, saturation
C1                ``cmb_slicer``           eight per-axis residue slicers (four a axis)
C2                ``cmb_branch_metric``    squares, 16 residue pairs, eight subset minima
C3                ``cmb_acs``              one ACS step; compares split into shared path- and
                                           branch-metric differences
C4 to C9          ``cmb_survivor``         register exchange, best-state tree at C9
C10               ``cmb_error``            tentative point from the best survivor, error
C11               ``cmb_error``            error signs and the update enable
C12               ``cmb_error``            broadcast register near the middle of the core
C13               ``cmb_ffe`` (each)       rounded, shifted step per tap from the C12
                                           broadcast and the branch's own sample line
C14               ``cmb_ffe`` (each)       add with carry-in and saturation into the taps
================  =======================  ================================================

Each branch keeps its own C13 registers beside its taps. A first placement
showed why: flat synthesis had merged the two branches' copies, and branch 0's
taps were then driven from across the die (run record of the trial
placement). The shift by mu was moved from C14 into C13 for the same run.

Stage C11 holds the sign registers and the enable only. It had 4.65 ns of
setup slack into its registers and 5.17 ns out of them at placement, which
leaves room for the marginal-decision check of the planned ECO. The error
word itself is kept whole in C10, since the quality flag is formed from it.

Wire
----

At placement the flops of the loop's units lie along the middle of the core:
the combiner near x = 1,060 um, the slicer at 990 um, the branch metrics and
the ACS at 1,330 and 1,410 um, the register exchange at 740 um and the error
unit at 910 um, with its C11 and C12 registers at about (580, 690) um. The
C13 registers sit beside the taps at x = 310 to 330 um, so the broadcast
crosses about 270 um from C12 to C13 and about 1,100 um of the loop runs east
to west over C0 to C12.

The references on wire prediction (Cong, Liu and Luo, "Quantitative Studies
of Impact of 3D IC Design on Repeater Usage", section III, Repeater
Estimation, and "Partition-Based Placement with Wirelength Prediction") were
read for this, but no Steiner-tree or repeater estimate was computed. The
broadcast got a full stage of its own (C12 to C13) on the plan's reasoning,
and the placed and routed runs were used instead of an estimate. In the first
whole sign-off run (slow corner, maximum RC) the ACS recursion of stage C3
missed setup by 0.63 ns (``u_acs.path_metric`` to itself), next to the paths
round the traceback banks that missed by up to 1.02 ns; the flow repaired
nothing after detailed routing in that run. The ACS is the loop's binding
stage, and the C12 to C13 broadcast was not among the worst paths.
