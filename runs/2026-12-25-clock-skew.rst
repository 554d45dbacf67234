Clock skew and tree slew after release 1.1
==========================================

The review of release 1.1 left two findings on its tree. Clock-tree cells' input
pins reached 360.7 ps of transition at the slow corner, against 150 ps at every
pin of the tree, and ``clk`` skew at slow rose to 0.885 ns (0.618 ns in release
1.0), mostly inside the datapath loop group. We measured the released base (make
signoff run 12, commit 00dac64) and rebuilt its tree stage from the same
``3_place.odb`` with changed hooks, at 4 threads. Detailed routing and sign-off
were not run.

Figures come from ``scripts/clock_report.tcl`` at the slow corner, with the 5%
late derate on every arrival, on three kinds of parasitics:

- routed: ``6_final.odb`` with ``6_final_slow.spef`` (release only)
- tree stage: ``4_cts.odb`` with the placement estimate (``make clock-report``)
- global route: ``5_1_grt.odb`` with its ``route.guide`` read back and estimated
  from the global routes, on the flow's fitted layer values of the slow corner

Groups are those of the report, with each gate's copies counted in the group of
the gate that they copy.

Cause of the slow pins
----------------------

Every tree pin over 150 ps on the routed release was one of three kinds::

    360.7 clkbuf_0_u_coef_store.g_shadow[0].u_word_gate.gated_clk/A  drv=..u_word_gate.u_cell sg13g2_slgcp_1  hpwl 372
    301.5 clkbuf_0_u_ffe1.tap_clk/A                                  drv=u_ffe1.u_tap_gate.u_cell sg13g2_slgcp_1 hpwl 287
    260.1 clkbuf_3_3_0_clk_gate_step_regs_split1/A  drv=clkbuf_2_1_0_clk_gate_step_regs sg13g2_buf_16 fo 3 hpwl 634
    212.8 clkbuf_0_pclk/A                                            drv=port                                    hpwl 409

- Inner clock gates (shadow words, taps, frame, four traceback rows) stayed
  where placement put them, 108 to 372 um from the first buffer that the
  builder puts at the middle of their sinks. The kit's only gate size drove that
  wire alone (159 to 361 ps, eleven pins).
- Branch buffers of the loop and core access trees drove loads on the far side
  of an SRAM through 500 to 700 um of wire (181 to 260 ps, twelve pins). The
  builder moves a branch point that falls on a bank off it, to one side, and the
  split at SRAMs after the tree put copies of branch buffers among their far
  loads, fed by one long wire.
- ``pclk`` had no root buffer, so the port's driver charged 409 um to its two
  first buffers (213 ps).

Cause of the skew
-----------------

The loop group's 970 registers lie north and south of the middle traceback pair.
Its earliest and latest registers at slow on the routed release::

    2.072 u_error.line_constellation[12]  on clkbuf_5_24_0 (a branch net), 7 buffers below the gate
    2.632 u_acs.path_metric[8]            via clkbuf_2_1_0 (606,237) -> clkbuf_3_3_0_split1 (649,473):
                                          1.748 -> 2.159 ns, 260 ps at its input, then 2.409, 2.631

- Eight sinks hung directly on branch nets, one buffer (0.2 to 0.3 ns) before the
  rest of the group.
- Branches split at the pair or moved off it arrived 0.2 to 0.4 ns after the near
  side. The same held in the taps (a root copy split to the far side of the
  last-good bank, 2.845 ns against 2.452 ns) and the traceback copy.
- Between groups, the branch balance passed over the output buffer's and
  configuration capture's chain, which hung on the traceback gate's chain, so
  the output buffer (2.992 ns) and FIFO 1 write (2.985 ns) stayed 0.4 ns after
  the mean. The last-good bank's clock hung on a leaf 502 um away, across its
  bank (2.654 ns, the core access group's latest).

Fix
---

Commits 08b2147, eb78462 and 2524989 change the hooks; the specification's
section Clock tree gives the rules. In short:

- A root gate whose loads lie north and south of an SRAM gets a copy for the far
  side, and an SRAM clock pin across its bank gets one of its own. On this
  placement the loop, the taps (twice), the traceback and the core access gate
  got copies, and the last-good bank a gate of its own (six gates in all).
- Every clock gate stands at the middle of its sinks' box, and each clock port
  has a buf_16 root under its pin.
- Sinks on branch nets move to leaves, and only leaves are split at SRAMs.
- Sizing judges every buffer before changing any, at 115 ps, until nothing
  changes. The old loop measured nets whose estimate a swap in the same pass had
  dropped, and left buffers at 180 ps.
- A load more than 400 um from its driver, or more than 250 um and slow, gets a
  buf_8 halfway (34 on this placement).
- The balance brings late chains down and early chains and gates up to the mean
  of each clock, and spreads the buffers left in a trimmed chain along its wire.

Results
-------

Per group, mean insertion and skew at slow in ns:

=====================================  =====  ============  ============  ============  ============  ============
Group (gate and its copies)            Sinks  1.1 routed    1.1 tree      New tree      1.1 global    New global
                                                            stage         stage         route         route
=====================================  =====  ============  ============  ============  ============  ============
datapath, loop (``u_gate_step``)       970    2.410, 0.560  2.593, 0.448  2.840, 0.146  2.158, 0.626  2.682, 0.283
datapath, taps                         1,264  2.680, 0.393  2.956, 0.382  2.815, 0.251  2.332, 0.428  2.689, 0.503
datapath, traceback                    409    2.461, 0.302  2.590, 0.315  2.800, 0.161  2.059, 0.474  2.657, 0.197
traceback rows                         720    2.740, 0.137  2.822, 0.136  2.770, 0.122  2.492, 0.160  2.634, 0.207
coefficient frame                      141    2.572, 0.130  2.872, 0.130  2.791, 0.223  2.353, 0.191  2.752, 0.267
taps, branch 0                         64     2.523, 0.065  2.816, 0.063  2.786, 0.009  2.082, 0.093  2.761, 0.034
taps, branch 1                         64     2.508, 0.069  2.806, 0.063  2.791, 0.013  2.378, 0.073  2.774, 0.019
core access (``u_gate_acc``)           302    2.555, 0.330  2.750, 0.326  2.872, 0.222  2.205, 0.236  2.627, 0.378
shadow words                           128    2.543, 0.078  2.823, 0.074  2.818, 0.065  2.298, 0.173  2.791, 0.115
FIFO 0 read                            176    2.514, 0.170  2.737, 0.161  2.795, 0.115  2.244, 0.248  2.540, 0.187
FIFO 1 read                            156    2.579, 0.050  2.736, 0.043  2.841, 0.043  2.221, 0.065  2.575, 0.087
config capture (``u_gate_cfg``)        131    2.795, 0.053  2.953, 0.056  2.761, 0.056  2.587, 0.060  2.594, 0.054
output buffer (``u_gate_out``)         69     2.992, 0.021  3.161, 0.014  2.794, 0.015  2.812, 0.041  2.594, 0.046
symbol counter                         32     2.820, 0.006  2.966, 0.003  2.812, 0.003  2.417, 0.010  2.665, 0.011
FIFO 0 write                           10     2.854, 0.009  2.969, 0.008  2.785, 0.008  2.473, 0.007  2.475, 0.007
FIFO 1 write                           10     2.985, 0.011  3.112, 0.009  2.763, 0.009  2.545, 0.012  2.512, 0.010
ungated ``clk``                        136    2.671, 0.200  2.796, 0.161  2.757, 0.314  2.717, 0.215  2.761, 0.327
APB registers                          167    1.201, 0.023  1.343, 0.017  1.378, 0.018  1.360, 0.049  1.406, 0.070
ungated ``pclk``                       58     1.180, 0.007  1.301, 0.009  1.355, 0.008  1.316, 0.019  1.386, 0.017
``clk`` in all                         4,782  2.596, 0.930  2.792, 0.872  2.811, 0.339  2.306, 1.057  2.667, 0.606
=====================================  =====  ============  ============  ============  ============  ============

================================  ============  ============  ============  ============
Figure                            1.1 tree      New tree      1.1 global    New global
                                  stage         stage         route         route
================================  ============  ============  ============  ============
Worst tree-cell input, slow       469.4 ps      147.1 ps      463.1 ps      125.0 ps
Tree-cell inputs over 150 ps      27            0             21            0
Register, SRAM, gate clock pins   213, 126,     103, 103,     141, 134,     112, 107,
(worst, ps)                       134           135           121           82
Port registers from the mean      -0.228,       -0.095,       -0.162,       -0.141,
(``clk``, ns)                     +0.377        +0.220        +0.533        +0.352
``pclk`` skew                     0.055 ns      0.035 ns      0.077 ns      0.070 ns
Hold buffers in the database      981           778           1,339         928
Tree power (workload, typical,    17.42 mW      17.80 mW
placement estimate)
Setup, hold before the second                                 -0.25,        -0.15,
repair at global route                                        -0.02 ns      +0.05 ns
Setup, hold after it                                          +0.04,        -0.01,
                                                              +0.10 ns      +0.10 ns
Global route overflow                                         0             0
================================  ============  ============  ============  ============

The routed release read 360.7 ps at the worst tree-cell input and 0.930 ns of
skew on the same report. Tree power comes from ``scripts/tree_power.py`` on each
``4_cts.odb``. The new tree has 744 buf_8, 634 buf_4, 55 buf_16, 75 delay buffers,
347 dummy loads and 73 gates, against 690, 759, 21, 67, 458 and 67.

Not checked
-----------

- Detailed routing, the routed repair and sign-off were not run, so neither the
  routed slew nor sign-off's skew, port skew, power and equivalence with the six
  new gate copies are known. Release 1.1 read branch nets about 17% higher routed
  than at global route (a loop branch 155 ps, routed 181 ps), which would put the
  worst tree-cell input near 146 ps.
- The balance works on the placement estimate. At global route the copies of one
  gate drift apart: the taps' north copy came 0.23 ns after the other two, which
  makes up most of the taps group's 0.503 ns.
- Setup at global route ends at -0.006 ns at ``u_traceback.symbol_word[2]``,
  against +0.044 ns in release 1.1. The worst path into it starts at
  ``u_traceback.decode_pick[1]``, the select path that trial B of the make
  signoff record missed. Its launch register is clocked 0.32 ns after the
  capture register in our own analysis of the global routes (0.02 ns in release
  1.1).
- The last-good bank's gate got nine delay buffers, since the builder saw no sink
  below it and did not pad it.
- The ECO was not rebuilt on the new base.
