Margins and clock tree of make signoff run 4
============================================

This record reads the layout of make signoff run 4 (commit 3846c1c), which
passed sign-off with +49 ps of setup at the slow corner and +9 ps of hold at the
fast corner. Nothing was rebuilt. We read the sign-off command's timing,
parasitics and power reports of that run and the flow's logs and final reports,
and timed single paths again in OpenROAD on one thread, with the same
libraries, SDC and derates as sign-off, on three sets of parasitics:

- sign-off's extraction at the corner (``slow_1p08V_125C.spef``,
  ``fast_1p32V_m40C.spef``)
- the flow's own extraction (``6_final.spef``), which the flow's final reports
  read at both corners
- the estimate from the global routes of ``5_1_grt.odb`` with
  ``flow/layer_rc.tcl``, which is what the last setup and hold repair of the
  flow saw

With sign-off's extraction the re-timing gives +0.0488 ns and +0.0091 ns, the
figures of the sign-off reports to 0.1 ps.

Setup and hold margins
----------------------

The worst setup path at the slow corner, the second one, and the worst hold
path at the fast corner are these:

- setup 1, from ``u_traceback.decode_pick[1]`` to
  ``u_traceback.symbol_word[3]`` (traceback symbol select)
- setup 2, from ``u_acs.tb_word[9]`` to ``u_survivor.survivor[68]``
- hold, from ``u_coef_store.end_set0[20]`` to the scan data pin of
  ``u_coef_store.g_shadow[0].word[31]``

=============  ============  ==========  =========  ==============
Path           Global route  Flow final  Sign-off   Run 3 sign-off
=============  ============  ==========  =========  ==============
setup 1, slow  +0.387 ns     +0.475 ns   +0.049 ns  +0.449 ns
setup 2, slow  +0.159 ns     +0.331 ns   +0.086 ns  +3.295 ns
hold, fast     +0.162 ns     +0.019 ns   +0.009 ns  n/a
=============  ============  ==========  =========  ==============

Run 3 had no hold path into ``g_shadow[0].word[31]`` from this startpoint.

The flow's final report does not list the first setup path among its 20 worst
endpoints. Its worst setup is the last-good bank read at +0.25 ns (sign-off
+0.186 ns), and the hold endpoint is second in its fast list::

    u_coef_store.u_last_good.read_data[8]$_DFF_P_/D (sg13g2_sdfrbpq_1)    9.72    9.48    0.25 (MET)
    u_coef_store.g_shadow[0].word[31]$_DFF_PN0_/SCD (sg13g2_sdfrbpq_1)    1.38    1.39    0.02 (MET)

Flow's report against sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The two extractions are the same. ``6_final.spef`` is byte for byte sign-off's
``typ_1p20V_25C.spef`` (the date line aside), and sign-off's slow and fast files
carry the same values under ``*C_UNIT 1.12 PF`` and ``*C_UNIT 0.88 PF``. The
libraries (the fast SRAM view at -55 C in both), the SDC, the 5% derates, the
uncertainties, the propagated clocks and the reconvergence pessimism are the
same too. So the whole difference between the flow's final figure and
sign-off's is the 12% of capacitance that sign-off adds at the slow corner and
takes off at the fast one.

On the first setup path this costs 0.426 ns: the data path from the launch
clock pin is 0.421 ns slower, the launch clock 0.119 ns later and the capture
clock 0.107 ns later (reconvergence pessimism +0.009 ns). Most of the data path
change is one gate, a nand2_1 driving a 776 um net::

    flow   1  174.1792    1.6130    1.3208    8.3977 v _56376_/Y (sg13g2_nand2_1)
    sign   1  194.7506    1.8015    1.4649    8.8981 v _56376_/Y (sg13g2_nand2_1)

On the hold path both clock branches are faster at the fast corner (launch
-46 ps, capture -39 ps) and the slack falls from +18.6 ps to +9.1 ps.

The flow's final reports therefore overstate setup at the slow corner by up to
0.43 ns on wire-heavy paths. That is a flaw of the reports, not of the layout.

Global route estimate against sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The last repair in ``flow/post_global_route.tcl`` closed against the global
route estimate, with margins of 0.1 ns::

    After the second repair:
    worst slack max -0.10
    worst slack min 0.10

The estimate puts every clock arrival late. Over the 4,782 ``clk`` sinks the
mean insertion is 3.665 ns against 3.251 ns extracted at the slow corner, and
1.636 ns against 1.379 ns at the fast corner. The error depends on the branch,
from +0.11 ns at fast on the branches made of delay-buffer chains to +0.60 ns
on the datapath branch with its long wires, so the estimated skew is wrong as
well (1.11 ns against 0.62 ns at slow). On four clock nets that we compared
(``clk``, ``clknet_1_1_1_clk``, ``clknet_1_0_1_clk_step``,
``clknet_leaf_12_clk_step``) the estimate's resistance is 1.5 to 3.2 times the
extraction's and its capacitance 6% to 30% higher. The global router also put
less of the clock wiring on Metal4 and Metal5 than the detailed router did
(13% of the guide length against 22% of the routed length).
``scripts/calibrate_rc.py`` fits each layer over the detailed routes' layer
lengths of signal nets, so this part of the estimate was never compared.

The hold path is hurt by this. Its launch branch (datapath gate, then the
coefficient frame gate, with a 1 mm hop to ``clkbuf_leaf_12_clk_step``) was
estimated 0.335 ns late and its capture branch (core access gate and shadow word
gate, behind nine delay buffers) 0.195 ns late. Repair saw 51 ps of skew where
the extraction has 191 ps, judged +0.162 ns and inserted nothing on it. Every hold
endpoint under 50 ps at fast (46 in run 4, 5 in run 3) runs between two
different gated groups, and 39 of them are scan data pins. In run 3 the chain
hop into ``g_shadow[0].word[31]`` came from ``g_shadow[0].word[20]`` under the
same gate.

On the first setup path the estimate's late clock cancels on the common part of
the tree, and the data path was 0.37 ns faster than extracted. The mux gates
``_56376_`` and ``_56381_`` sit north of the middle traceback pair (x 987 to
1,771 um, y 525 to 658 um) and their loads ``_56378_`` and ``_56383_`` south of
it, 238 um apart. Both nets go round the pair's east end (776 and 791 um
routed). The estimate saw the detour but valued the nets at 150 and 148 fF,
against 195 and 181 fF extracted. In run 3 the same gates sat east of the
pair's end (x 1,792 um), and the path had +0.449 ns. The density caps of run 4
moved them west. The select also goes round the pair's east end.
``decode_pick[1]`` is south of it at (1,502, 469) and feeds a buffer in the east
passage at (1,865, 533), whose 940 um net drives the buffer chain north of the
pair.

The second setup path carries hold delay that belongs to an SRAM.
``u_acs.tb_word[9]`` drives ``A_DIN[9]`` of traceback banks 0, 1 and 2 and the
survivor logic through one buffer tree, and the hold repair put four
dlygate4sd3_1 at its root, 2.70 ns in all, ahead of the fork::

    1    4.3959    0.0644    0.6385    4.3377 ^ hold25820/X (sg13g2_dlygate4sd3_1)
    1    6.1053    0.0734    0.6234    4.9611 ^ hold24625/X (sg13g2_dlygate4sd3_1)
    1    9.0049    0.0898    0.6457    5.6068 ^ hold25821/X (sg13g2_dlygate4sd3_1)
    2   35.4360    0.2456    0.7965    6.4034 ^ hold24504/X (sg13g2_dlygate4sd3_1)
    4  221.3285    1.3935    1.1039    8.0510 ^ place22853/X (sg13g2_buf_1)

In run 3 this path carried one hold cell (0.86 ns) and had +3.29 ns. The move
of 175 ps in WNS from run 3 (+0.224 ns, a last-good bank read) to run 4 is
therefore two new paths, not a general slowdown.

The wire model of the detailed placement stage is not a cause.
``detail_place.tcl`` sources the platform's ``setRC.tcl``, but that stage
repairs nothing, and every later stage sources ``flow/layer_rc.tcl`` again (the
CTS and global route logs show it). The platform's values only reach the
detailed placement figures in ``3_detailed_place.rpt`` (-0.25 ns, against
-0.27 ns in ``3_resizer.rpt``).

Causes in the flow and proposed fixes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

None of these fixes is made here, because the base layout stays as it is for
the ECO.

- The final reports (``6_timing_*.txt``, ``6_clock_tree.txt``) should read the
  extraction with sign-off's corner factor. One way is to write
  ``6_final_slow.spef`` and ``6_final_fast.spef`` with the ``*C_UNIT`` line set
  to 1.12 and 0.88. The re-timing above shows that this gives sign-off's
  figures exactly. This changes no layout, and our confidence is high.
- Hold at fast is thin because the repair at global route sees clock arrivals
  0.11 to 0.60 ns late, by a different amount on each branch. The fix at this
  cause is to stitch each scan chain within one clock gate's branch, so that a
  hop never spans two gated groups. That covers 39 of the 46 endpoints under
  50 ps. The calibration could also be extended so that the global route
  estimate is fitted against the extraction per net, clock nets included
  (``estimate_parasitics -global_routing -spef_file`` on ``5_1_grt.odb``). A
  per-layer fit cannot remove the difference in layer use, so our confidence in
  that second step is low. A hold repair against the final extraction would see
  the real skew. But it needs repair on the routed database, which failed on
  pin access and 358,691 violations (see the floorplan record), so we do not
  propose it now. Confidence in the scan ordering fix is medium.
- Setup on the traceback select is lost to nets that go round the middle pair,
  which the estimate undervalues by 22% to 30%. We propose a step in
  ``flow/post_global_route.tcl`` that finds nets whose global route is more than
  twice their bounding box and repairs their drivers with the capacitance
  scaled by 1.3. Confidence is medium to low, because placement can move other
  gates across the pair in the next run.
- Setup on the survivor path is lost to hold delay meant for SRAM inputs. We
  propose that the SRAM data, mask, address and enable pins get a buffer branch
  of their own before hold repair, so that the delay cells sit only in front of
  the SRAM. This should recover up to 2.7 ns on this path. Confidence is medium.
- A ``DETAIL_PLACE`` hook that sources ``flow/layer_rc.tcl`` again would only
  correct the detailed placement report. It is worth having for consistent
  stage figures, but it moves no margin.

Clock tree
----------

At the slow corner with sign-off's extraction and no derate, ``clk`` has a mean
insertion of 3.251 ns and a skew of 0.618 ns over its 4,772 registers, which
are sign-off's figures. ``pclk`` has 1.158 ns and 0.025 ns. The flow's
``6_clock_tree.txt`` gives 3.313 ns and 0.664 ns, because it applies the late
derate to the nominal extraction.

The datapath branch sets the insertion delay. On a datapath sink of mean
latency (3.26 ns) the time divides as follows:

- 0.83 ns from the pin to the gate input. The port transition is 0.32 ns (the
  SDC's buf_2 driving cell on 133 fF). The first tree buffer, ``clkbuf_0_clk``,
  stands at (1,081, 712), about 800 um from the pin at (756, 1,190). The tree
  then runs east to (1,255, 822) and back west to the gate at (955, 542).
- 0.53 ns in ``u_gate_step`` (sg13g2_slgcp_1, the kit's only gate size)
  driving 86 fF with a 0.55 ns slew.
- 1.90 ns below the gate, in one delay buffer, ``clkbuf_regs_1`` and 12 more
  buf_16 stages down to the leaf. The tree's levels are cut every 150 um
  (``CTS_BUF_DISTANCE``), so most levels have one or two repeaters.

Every other branch is padded to the datapath branch with ``delaybuf_*``
chains, for example 1.85 ns of delay buffers ahead of the configuration
capture gate. There are 85 delay buffers and 312 dummy loads in the tree.

The skew comes from inside the datapath branch. Its earliest sinks (3.015 ns)
are the coefficient frame registers near (660, 680). Its latest (3.634 ns) are
on leaves 275 to 279, north of the middle traceback pair at x 1,290 to
1,390 um, with the clock of traceback bank 1. One of those sinks lies 430 um
from the gate, but its branch goes north to y 1,011, east to x 1,330 and south
to y 452 before it comes back to the leaf at (1,368, 709). That is about 1.9 mm
of tree.

Per group, at the slow corner with sign-off's extraction. "Buffers" counts
every buffer from the pin to the sink, with the delay buffers among them in
brackets. "Far" is the Manhattan distance to the farthest sink from the clock
pin and from the group's own gate. Power is sign-off's figure for the tree
cells below each gate in the workload at the typical corner. The datapath
figure includes the trees that feed its register-group gates.

================================  =============  ===========  =====================  ===========  =====  =============  =====
Group (gate)                      Enable         Flops, SRAM  Latency min/mean/max   Buffers      Gates  Far pin/gate   Power
                                                              (ns)                   (delay)             (um)           (mW)
================================  =============  ===========  =====================  ===========  =====  =============  =====
datapath (``u_gate_step``)        ``step``       2,639, 4     3.041 / 3.264 / 3.634  16-17 (1)    1      2,171 / 1,330  19.54
traceback rows (48 row gates)     row write      720          3.134 / 3.194 / 3.305  14-16 (5-7)  2      2,094 / 178    0.12
coefficient frame (frame gate)    frame start    141          3.015 / 3.029 / 3.076  12 (0)       2      1,038 / 609    0.00
taps, branch 0 and 1 (tap gates)  tap load       64 and 64    3.024 / 3.030 / 3.036  12 (2)       2      1,070 / 194    1.03
core access (``u_gate_acc``)      step, request  300, 2       3.076 / 3.211 / 3.368  17-18 (9)    1      1,172 / 742    2.52
shadow words (4 word gates)       prefetch       128          3.188 / 3.215 / 3.229  16 (8-9)     2      1,071 / 274    0.00
FIFO 0 read (read gate)           read           175, 1       3.154 / 3.176 / 3.215  23 (15)      1      1,724 / 634    1.54
FIFO 1 read (read gate)           read           155, 1       3.401 / 3.411 / 3.436  24 (17)      1      1,025 / 388    1.08
config capture (``u_gate_cfg``)   toggle         131          3.363 / 3.382 / 3.399  25 (19)      1      739 / 257      0.00
output buffer (``u_gate_out``)    not empty      69           3.493 / 3.499 / 3.505  26 (20)      1      1,573 / 114    0.45
symbol counter (symbols gate)     symbol         32           3.500 / 3.507 / 3.514  26 (21)      1      602 / 126      0.21
FIFO 0 write (``u_gate_wr0``)     tvalid         9, 1         3.476 / 3.478 / 3.481  25 (20)      1      1,415 / 65     0.07
FIFO 1 write (``u_gate_wr1``)     tvalid         9, 1         3.611 / 3.614 / 3.617  26 (21)      1      625 / 67       0.07
ungated ``clk``                                  136          3.386 / 3.414 / 3.497  29 (21)      0      1,710          3.93
APB registers (``u_gate_apb``)    ``psel``       167          1.143 / 1.159 / 1.168  5 (0)        1      690 / 248      0.03
ungated ``pclk``                                 58           1.149 / 1.154 / 1.159  8 (4)        0      264            0.25
================================  =============  ===========  =====================  ===========  =====  =============  =====

The power of the ungated ``clk`` row includes the trunk to every root gate and
the delay chains in front of the gates (1.69 mW of delay buffers). The 65 gate
cells draw 0.21 mW. The tree cells total 31.04 mW.

The SRAM clock pins hang on leaves of their groups: traceback banks 0 to 3 on
datapath leaves (3.173, 3.634, 3.429 and 3.491 ns), the converged and last-good
banks on core access leaves (3.187 and 3.368 ns), the FIFO write ports on the
write gates (3.481 and 3.617 ns) and the read ports on the read gates (3.163 and
3.409 ns).

Of the 31.04 mW, 28.1 mW is in the 1,497 leaf and inner buffers, nearly all
buf_16 (leaves 12.31 mW, inner and repeater buffers 15.83 mW), 2.15 mW in delay
buffers and 0.46 mW in dummy loads. The tree builder characterized a single buffer type
(buf_16), so every leaf is a buf_16 that drives 25 to 35 fF.

What a later power job could try on its own copy (the base tree stays as it is
for the ECO):

- Smaller leaf and repeater buffers (buf_4, buf_8) in the tree builder's buffer
  list, or leaves sized down after the tree is built.
- A larger buffer distance than 150 um on the datapath branch, with a check of
  the clock-pin slew limit.
- Regional datapath gates with the same ``step`` enable, each placed in its
  region (taps, loop, traceback). This would shorten the branch that sets
  3.25 ns, so that the 85 delay buffers and 312 dummy loads that pad the other
  branches shrink with it.
- The root buffer under the clock pins, in the free strip that the floorplan
  keeps for it, instead of 800 um away at the core's centre.

The traceback rows, coefficient frame, shadow words and configuration capture
draw almost nothing in the workload, because their gates are open for few
cycles.

Free leaf places for the ECO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sinks were counted on every leaf net of the two branches and on every leaf that
holds a ``u_error.c11_*`` register, against the kit's fanout limit of 8:

=============================  ======  ===================  ===========  =================================
Branch                         Leaves  Sinks per leaf       Free places  Leaf buffers at (um)
=============================  ======  ===================  ===========  =================================
APB registers (``pclk_apb``)   32      6 on all             64           x 942 to 1,234, y 922 to 1,153
config capture (``clk_cfg``)   32      4 on 20, 5 on 12     116          x 1,004 to 1,245, y 907 to 1,062
C11 (``clk_step_regs``)        8       6 on all             16           see below
=============================  ======  ===================  ===========  =================================

Each of the eight C11 registers sits on its own datapath leaf, together with
five other registers. Six of these leaves are near the centre of the core:
``clknet_leaf_116``, ``_118``, ``_138``, ``_140``, ``_186`` and ``_188`` of
``clk_step_regs``, at x 932 to 1,093 um and y 752 to 843 um, with 12 free
places (``c11_mu[0..3]``, ``c11_gen``, ``c11_update``). The leaves of
``c11_sign_i`` and ``c11_sign_q`` (``clknet_leaf_310`` and ``_322``) are at
(1,298, 363) and (1,328, 344) and have 4 more. The ECO needs 8 places on each
branch. The 8 flops of the frame copy fit on the six central C11 leaves.

Not checked
-----------

- The typical corner and the shift mode were not re-timed.
- We did not try any of the fixes. The recoveries given for them are estimates
  from the path reports.
- The comparison of resistance and layer use between the global route estimate
  and the extraction covers four clock nets and the whole set of clock guides.
  The split of the estimate's error between layer assignment and the fitted
  per-layer values was not measured.
- Power per branch is sign-off's per-instance power of the tree cells in the
  workload at the typical corner. The power at the flops' clock pins (part of
  the 28.9 mW of sequential power) was not split by group, and idle power was
  not broken down.
- The free leaf places are counted against the fanout limit alone. Slew and
  skew with the added flops must be checked in the ECO run.
