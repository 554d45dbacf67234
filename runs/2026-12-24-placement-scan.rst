Placement and scan stitching on the current RTL
===============================================

We synthesized and placed the RTL with the C12 tap shift and the own C13 registers per branch
(``make place``, 8 threads) and timed the placed database at the slow corner with ideal clocks and
placement parasitics (``scripts/timing_report.tcl``). The first run had no scan chains. The second
stitched them after global placement (``flow/scan_stitch.tcl``) and gave the same timing within a
few picoseconds.

Setup at the slow corner, before the tree::

    tns max -0.06
    wns max -0.06
    u_ffe0.f1_carry_i[16]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)    6.43    6.48   -0.06 (VIOLATED)
    u_error.c11_update$_DFF_PN0_/D (sg13g2_sdfrbpq_1)       6.35    1.70    4.65 (MET)

The worst path is the F1 carry-save sum of the tap products (``u_ffe0.rows_q`` to
``u_ffe0.f1_carry_i``), 24 cells deep, and it is met after the tree. The C13 to C14 update that
missed by 1.56 ns before the RTL fix is no longer among the worst 20 endpoints. Stage C11 keeps
4.65 ns into its registers and 5.17 ns out of them.

Scan
----

The scan swap in the floorplan turns every flop into ``sg13g2_sdfrbpq_1``. After global placement
each clock domain is walked in 20 um columns, up one and down the next, and the walk is cut into
chains of equal length. The core clock takes chains 0 to 6 and the APB clock chain 7. A chain that
would end on a synchronizer's first stage or a reset synchronizer swaps its last flop with the
nearest earlier one. The scan ports get a buffer at their pins, and the tie cells that held
``scan_out`` low are removed. ``check-floorplan`` now traces every chain from ``scan_in`` to
``scan_out``.

The chains of the routed database (placement is not exactly repeatable, so the ends move from run to
run):

===== ===== ====== ============================================== ============================================
Chain Clock Length First flop                                     Last flop
===== ===== ====== ============================================== ============================================
0     clk   681    ``u_ffe0.sample[198]``                         ``u_fifo1.u_sram.read_data[10]``
1     clk   682    ``u_fifo1.entry[7]``                           ``u_fifo1.entry[48]``
2     clk   682    ``u_align.skew_event``                         ``u_error.line_q[62]``
3     clk   681    ``u_error.line_q[61]``                         ``u_error.line_constellation[14]``
4     clk   682    ``u_error.line_constellation[12]``             ``u_traceback.u_bank3.read_data[23]``
5     clk   682    ``u_traceback.u_bank2.read_data[24]``          ``u_traceback.g_row[14].held[6]``
6     clk   682    ``u_traceback.g_row[13].held[3]``              ``u_traceback.u_bank0.read_data[63]``
7     pclk  225    ``u_reset_apb.stage1``                         ``u_apb_regs.prdata[23]``
===== ===== ====== ============================================== ============================================

Both SDCs constrain the scan ports now. In ``shift`` chain 7's ports count on ``pclk`` and the others
on ``clk``, 10 ns each way. In ``func`` the chains are idle, but ``scan_in`` still reaches a scan data
pin and ``scan_out`` is driven by a flop, so the ports keep half a period of their chain's clock.

========================== ============== =================
Slow corner, ideal clocks  Without chains With chains
========================== ============== =================
func WNS / TNS (ns)        +0.06 / 0      -0.06 / -0.06
shift WNS (ns)             +2.04          +2.03
C11 setup slack (ns)       4.66           4.65
Standard cells, floorplan  37,870         37,870
========================== ============== =================

The CI checks (``check-flow``, ``check-floorplan`` and ``check-floorplan-fails``) pass on the stitched
database. Hold was not judged before the tree.
