Repair after detailed routing (failed)
======================================

After the first whole sign-off run we tried a repair step after detailed routing, in a scratch work
folder from the same ``3_place.odb``, together with two tree changes: SRAM read registers placed at
the keep-out edge across from their pins (``flow/pre_cts.tcl``, 369 registers) and the loads of any
tree buffer over 8 shared out to copies (``flow/post_cts.tcl``, two buffers of 16 loads). The repair
extracted the layout, took the output buffer's gate clock 0.65 ns earlier from the delay chain
(its port registers were 0.62 ns after the mean), repaired on the extracted parasitics and routed
again.

An incremental reroute of the changed nets stopped in the detailed router::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(1231.805, 298.75) end=(1232.16, 298.2),
                     layer Metal2 on net net965

The wires that the resizer had cut at its new buffers were askew. Rerouting every net instead
converged to 0 violations, but the new routes differ from the ones the repair was based on, and
the nets round the traceback banks came out longer still::

    fail setup/func/slow_1p08V_125C: -3.3643 ns (at least 0), u_traceback.write_step[4]$_DFF_PN0_/Q
         to u_traceback.bank_address[23]$_DFF_PN0_/D; 51 of 10536 endpoints miss, by 34.85 ns in all
    fail nets: 8 nets break an antenna rule: net16744 on Metal5 at u_traceback.bank_enable[0]/D
    fail slew/func/slow_1p08V_125C: 118 pins over; worst _71340_/B 4.018 ns (at most 2.507)

The fanout items of the electrical check passed with the shared-out tree buffers.

============================ =============== ====================
Figure (sign-off)            First run       This attempt
============================ =============== ====================
Setup WNS func slow (ns)     -1.016          -3.364
Setup endpoints missing      98              51
Slew pins over, slow         93              118
Capacitance pins over, slow  54              72
Clock fanout items           6 failing       passing
Antenna                      pass            8 nets
============================ =============== ====================

The repair hook is taken out of the flow again; the two tree changes stay. The cause to fix is the
length of the nets between the traceback control and the outer banks: either those nets get room
over the banks on TopMetal1, or the outer banks' control registers are placed on their pin side.
