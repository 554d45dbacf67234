Floorplan after the first whole run
===================================

The first whole sign-off run missed setup by 1.02 ns on nets between the
traceback control and the outer traceback banks. With both pairs back to back
and the coefficient banks on the north and south edges from about 1,000 um,
the outer banks, the east halves of the coefficient banks and the APB decode
faced strips that open only at the pairs' west end. Only TopMetal1 crosses a
bank, and global routing derates it to about 130 tracks a pair, so nets went
round the west end::

    delaynet_14_clk   223 um apart, routed 1.25 mm: Metal5 west to x 921, Metal4 up, Metal5 back east
    net16744          1,566 um routed, 1,634 um in the guides, driven by a buf_1 (280 fF at sign-off)

Routed and guide lengths agreed, so the detours were known at global route.
The flow's repair still passed them, because the platform's wire model gives
Metal5 0.086 fF/um, where sign-off's extraction gives 0.200 fF/um (fitted over
6,235 routed nets of the v7 layout, median error 11%).

Variants
--------

Each variant was placed and globally routed on 4 to 8 threads. Crossing nets
are nets with pins on both sides of a traceback bank or pair within its x span,
counted after global placement by ``scripts/crossing_nets.tcl``. Setup and hold are the flow's
figures at the slow corner with global-route parasitics, before and after the
second repair in ``flow/post_global_route.tcl``.

=========  ========================================  ========  =========  ===============  ===========  ==============
Variant    Traceback and coefficient banks           Crossing  Placement  Global route     Wire (m)     Detailed route
                                                     nets      WNS (ns)   setup/hold (ns)
=========  ========================================  ========  =========  ===============  ===========  ==============
first      two back-to-back pairs, banks on edges    317       -0.06      +0.04 / n.a.     3.60         0 violations
v3         corners and a middle pair, TopMetal1       290       -0.36      +0.03 / +0.10    3.45         115 after 12
           not derated                                                                                   passes, stopped
v3, 0.15   the same, TopMetal1 derated as before     290       -0.36      +0.05 / -0.07    3.59         0 violations
v4         face-to-face pairs in the east corners    417       -1.21      not run          not run      not run
v5         back-to-back pairs, coefficient banks     347       -1.25      not run          not run      not run
           beside the FIFOs
v7         v3 with the middle pair 100 um off the    242       -0.09      +0.08 / +0.10    3.54         0 violations
           east edge
=========  ========================================  ========  =========  ===============  ===========  ==============

v4 and v5 were dropped at placement: the ACS recursion missed by 1.2 ns there.
A fence of the C10 and C11 registers in the ECO box stopped global placement
(GPL-0304, the region had no free area under the loop's density budget) and
was dropped.

Sign-off timing of the routed layouts (slow corner, sign-off's extraction)::

    v3, 0.15   setup -0.724 ns (16 endpoints, -4.26 ns), hold -0.072 ns fast (scan data into u_fifo0.pin_symbol),
               clock-pin slew 352 ps at typical on 3 pins, port skew within the limit
    v7         setup -1.238 ns (26 endpoints, -7.48 ns), hold +0.005 ns fast, port skew 0.172 ns,
               clock skew 0.464 ns, clock-pin slew 135 ps

Both setup misses sit on long traceback nets driven by small cells (an
a21oi_1 driving 199 fF), which the platform's wire model had valued at a third
of that.

Decision
--------

We took v7, with the wire model fitted to sign-off's extraction
(``flow/layer_rc.tcl``, ``make calibrate-rc``). The review of this floorplan
(design review R18 to R21) found that the free area west of the banks cannot
hold the logic that the plan put there, so the loop spreads into both strips.
That is accepted. The passage at the middle pair's east end lets nets between
the strips pass at both ends.

Routed repair, tried and dropped
--------------------------------

A repair on the routed database of the v3, 0.15 layout was tried as a hook
before the fill: the layout extracted with the kit's OpenRCX rules and
sign-off's cut resistances and corner factors (its slack, -0.72 ns and
-4.26 ns in all, equalled sign-off's), ``repair_design`` and
``repair_timing``, and the wires of the 212 nets whose pins were added, moved
or resized taken off for incremental routing. The detailed router then refused
the stored pin-access wires of nets on SRAM pins and ports (DRT-1010,
non-orthogonal wire). With those 2,528 nets taken off as well, its first pass
reported 358,691 violations (shorts and minimum area against the kept wires),
and the run was stopped. The hook is not in the flow.
