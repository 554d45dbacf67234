Detailed routing over the traceback banks
=========================================

The first routing run reached global route with no overflow (24.96% of the resources used, 3.36 m
of wire), repaired setup to +0.044 ns and hold to +0.101 ns with global-route parasitics, and
cleared 121 antenna violations in two rounds. Detailed routing then stalled::

    [INFO DRT-0199]   Number of violations = 10549.
    [INFO DRT-0199]   Number of violations = 3225.
    [INFO DRT-0199]   Number of violations = 1625.
    ...
    [INFO DRT-0199]   Number of violations = 1478.
    Viol/Layer      Metal2 Metal4   Via4 Metal5 To..a1 To..l1
    Cut Spacing          0      0     15      0      0      0
    Metal Spacing        6    173      0     92      0    438
    Short                0    550      0     25      1    178

After ten iterations it lost about 30 markers an iteration at 3.7 minutes each, so we stopped it.

Diagnosis
---------

Every marker of the fifth iteration's report lies over the traceback banks (x 1,087 to 1,871 um,
y 298 to 431 and 759 to 892 um). The global route had put 528 TopMetal1 guides over the SRAMs.
TopMetal1 is 1.64 um wide with 1.64 um spacing, but the floorplan's tracks used the LEF's pitch of
2.28 um, so wires on neighbouring tracks broke spacing (438 markers). The router then moved wires
down into the gaps of the SRAM supply, where Metal4 holds the SRAMs' VDD! and VSS! pins and Metal5
the grid stripes every 5 um, and shorted to them (550 Metal4 shorts with VDD or VSS).

Fix
---

* TopMetal1 tracks at 3.28 um (``flow/tracks.tcl``).
* No global routing capacity on Metal4 and Metal5 over any SRAM (``flow/global_route.tcl``), so
  wires cross the SRAMs only on TopMetal1 or go round them.

Trial global routes on the tree database, judged before any detailed routing:

========================================= ========= ============== ============
Setting                                   Overflow  Wire length    Guides over
                                                                   SRAMs
========================================= ========= ============== ============
First run                                 0         3.34 m         540
TopMetal1 at 3.28 um                      0         3.53 m         (not counted)
TopMetal1 at 3.28 um, SRAMs kept free     0         3.75 m         0
========================================= ========= ============== ============

We took the last setting, since a second routing run that does not converge costs more than 10%
of wire.
