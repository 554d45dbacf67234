Clock tree from the project's hooks
===================================

The tree is built by ``clock_tree_synthesis`` between two hooks. ``flow/pre_cts.tcl`` moves each of
the seven root gates to the centroid of the group that it feeds and takes the SRAM clock pins off
the net, because the tree builder would otherwise clock the SRAMs from a macro tree of their own.
``flow/post_cts.tcl`` hangs each SRAM clock pin on the nearest leaf of its own clock's register tree
that has room, reads the SDC again and repairs setup and hold at both corners. ``CTS_ARGS`` repeats
the stock flags with clusters of six sinks, so every leaf stays under the kit's fanout limit of 8
with an SRAM added and keeps two places for the ECO's flops. ``scripts/clock_report.tcl`` gives
insertion delay and skew at every register and SRAM clock pin, the offset of the registers on port
paths from the mean, and the leaf sizes of the branches that the ECO needs.

First run
---------

The leaf search followed only buffers named ``clkbuf_*``, so the four traceback banks found no leaf
under ``clk_step`` and went onto the gate's output. The gate (``sg13g2_slgcp_1``, the kit's only
size) then drove 0.25 pF across the east half of the core::

     6    0.25    1.59    1.16    2.31 ^ u_gate_step.u_cell/GCLK (sg13g2_slgcp_1)
     1    0.02    0.09    0.44    2.75 ^ delaybuf_42_clk/X (sg13g2_buf_16)

The tree builder balanced the other root gates against this slow branch with chains of up to 20
``delaybuf_*`` cells, so the mean insertion at the slow corner was 4.46 ns and the skew 2.46 ns. The
output buffer's registers were clocked 1.2 ns before the mean, and the path from ``m_axis_tready``
missed setup by 0.89 ns. Hold repair inserted only 6 buffers, since the banks were clocked early.

Fix
---

The leaf search walks through every buffer and inverter of the tree, the delay buffers included. We
also raised ``CTS_BUF_DISTANCE`` from 100 to 150 um, which takes about a third of the repeaters out of
each level of the step tree. With the banks on leaves of ``clk_step_regs`` (64 to 86 um from their
drivers), hold repair inserted 941 buffers, most of them on the SRAM data and address inputs, which
need up to 1.05 ns of hold at the slow corner.

Results
-------

Timing with placement parasitics, after the post-tree repair:

========================== ============= =============
Figure                     First run     Second run
========================== ============= =============
clk insertion, slow (ns)   2.54 to 5.00  3.12 to 3.92
clk mean, slow (ns)        4.46          3.63
clk skew, slow (ns)        2.46          0.80
clk skew, fast (ns)        n/a           0.45
pclk skew, slow (ns)       0.11          0.09
func setup WNS, slow (ns)  -0.89         +0.11
func hold WNS, slow (ns)   -0.28         +0.11
func hold WNS, fast (ns)   -0.27         +0.07
hold buffers               6             941
========================== ============= =============

``scripts/clock_report.tcl`` on the second run::

    clock  corner   sinks    min ns   mean ns    max ns   skew ns
    clk    slow     4782     3.124     3.632     3.923     0.799
    pclk   slow      225     1.644     1.692     1.737     0.093
    clk    fast     4782     1.474     1.718     1.928     0.454
    pclk   fast      225     0.763     0.804     0.845     0.082

    clock  corner registers  early ns   late ns  furthest
    clk    slow        141    -0.328     0.269  u_coef_store.u_last_good.read_data[25]$_DFF_P_/CLK
    pclk   slow         80    -0.047     0.046  u_apb_regs.prdata[8]$_DFF_PN0_/CLK

    branch                       leaves  largest   over 6
    apb_registers                    32        6        0
    config_capture                   32        5        0
    c11_registers                     8        6        0

The shift mode after the tree has +2.00 ns of setup and +0.11 ns of hold at the slow corner, and
+0.07 ns of hold at the fast one. Stage C11 keeps 4.52 ns into its registers.
