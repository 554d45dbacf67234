Integration notes
=================

These notes are for the chip team that places ``gakyid_cmb``. The ports and
registers are given in the Gakyid-CMB interface note and the function in the
Gakyid-CMB specification.

Front end and deframer
----------------------

* Both receivers must deliver frames of at least 512 symbols, with the two
  branches' markers of one frame at most 200 symbols apart. A larger skew sets
  ``STATUS.SKEW`` and that frame is not combined.
* Send each frame's sideband word after the previous frame's first marker has
  been accepted (``tvalid`` and ``tready`` high on either branch) and at least
  32 cycles before this frame's first marker. A word sent earlier replaces the
  previous frame's profile, and a word sent less than 32 cycles ahead can hold
  the frame's start for a few cycles while its coefficients are fetched.
* The block holds the decisions of about the last 200 symbols until further
  symbols arrive, so the deframer sees the end of a burst only when traffic
  continues.

Resets and start-up
-------------------

* Hold ``rst_n`` and ``presetn`` low for at least 80 ns each. They may be
  asserted in any order and at any time.
* After ``rst_n`` the block keeps both ``tready`` outputs low until it has
  received its configuration from the APB side, which takes a few cycles of
  each clock without any software action.
* Program the profile table and ``CTRL`` before traffic, or between frames:
  a change applies from the next frame start after it reaches the core.
* The equalizer adapts decision-directed. From the default taps, 256-QAM did
  not acquire in the reference model with 6 degrees of residual phase error.
  A link should therefore acquire on a smaller
  constellation and change profile once the taps have converged.

Clocks and test
---------------

* ``clk`` (142 MHz) and ``pclk`` (50 MHz) are asynchronous. Every crossing is
  bounded to 7.0 ns by ``set_max_delay -ignore_clock_latency`` and has no
  hold check; the block needs no clock-group constraint at the top.
* In scan shift both clocks run at 25 MHz with ``scan_en`` and ``test_mode``
  high. The chains stay within one clock domain.

Clock latency
~~~~~~~~~~~~~

Insertion delay is measured from the clock pin to every register and SRAM
clock pin of its domain (4,811 sinks of ``clk`` and 239 of ``pclk``, the
spare flops among them). The table gives the flow's final clock report
(``make final-report``) on the base of release 1.3 (make signoff run 19,
commit 4455cb4), with the flow's extraction scaled to each corner's
capacitance as sign-off scales it, and the SDC's 5% late derate on every
arrival. Sign-off's own figures, without the derate, are 2.532 ns mean for
``clk`` and 1.239 ns for ``pclk`` at the slow corner, with 0.418 ns of
``clk`` skew. Release 1.2's ``clk`` mean was 2.761 ns in this report
(2.630 ns at sign-off, with 0.351 ns of skew).

=====  ======  ========  =========  ========  =========
Clock  Corner  Min (ns)  Mean (ns)  Max (ns)  Skew (ns)
=====  ======  ========  =========  ========  =========
clk    slow    2.483     2.659      2.922     0.439
clk    typ     1.544     1.660      1.825     0.281
clk    fast    1.028     1.108      1.215     0.187
pclk   slow    1.222     1.301      1.336     0.114
pclk   typ     0.768     0.819      0.843     0.075
pclk   fast    0.522     0.553      0.569     0.047
=====  ======  ========  =========  ========  =========

The port registers of ``clk`` lie within -0.124 and +0.188 ns of its mean at
the slow corner in this report, and sign-off's port skew is 0.179 ns against
the limit of 0.5 ns.

The scan chains are clocked from the same pins through the same tree, with
every clock gate open, so the shift mode has the same latencies: sign-off's
mean arrivals of both clocks in shift equal those in func at every corner
(run 19).

The ECO revision has the same tree and sinks, since its new flops are the
base's spare flops. Its new logic loads no clock net, but the ``margin``
spare flops now drive logic, and the same report on its final database
(run 19, func SDC, the ECO's flow extraction at each corner's capacitance)
gives:

=====  ======  ========  =========  ========  =========
Clock  Corner  Min (ns)  Mean (ns)  Max (ns)  Skew (ns)
=====  ======  ========  =========  ========  =========
clk    slow    2.497     2.666      2.927     0.430
clk    typ     1.552     1.664      1.828     0.276
clk    fast    1.033     1.111      1.216     0.184
pclk   slow    1.227     1.311      1.349     0.122
pclk   typ     0.770     0.824      0.849     0.079
pclk   fast    0.524     0.556      0.573     0.049
=====  ======  ========  =========  ========  =========

The ``pclk`` mean moved by 3 to 10 ps and the ``clk`` mean by 3 to 7 ps
although no clock net's wiring changed. The new signal wiring beside the
leaves adds coupling in the extraction, which is the likely cause; it was not
traced pin by pin. Sign-off gives 2.539 ns mean ``clk`` insertion at slow and
0.172 ns of port skew. No clock net was rerouted by the ECO (``make
step-check-eco-frozen``, run 19).

Scan chains
~~~~~~~~~~~

Each chain runs from its ``scan_in`` pin to the ``scan_out`` pin of the same
index, both on the south edge, and the scan pins have 10 ns of input and output
delay in shift. The stitch orders each domain's flops by place after placement,
so a chain's members change with the layout, but not its length.

=====  ===============================  =====  ===========  ==========
Chain  Ports                            Clock  Flops, base  Flops, ECO
=====  ===============================  =====  ===========  ==========
0      ``scan_in[0]``, ``scan_out[0]``  clk    685          685
1      ``scan_in[1]``, ``scan_out[1]``  clk    686          686
2      ``scan_in[2]``, ``scan_out[2]``  clk    686          686
3      ``scan_in[3]``, ``scan_out[3]``  clk    686          686
4      ``scan_in[4]``, ``scan_out[4]``  clk    686          686
5      ``scan_in[5]``, ``scan_out[5]``  clk    686          686
6      ``scan_in[6]``, ``scan_out[6]``  clk    686          686
7      ``scan_in[7]``, ``scan_out[7]``  pclk   239          239
=====  ===============================  =====  ===========  ==========

The lengths are those of make signoff run 19 (release 1.3), which the flow's
chain report gives and ``scripts/scan_shift.py`` traced and shifted through
on each final database. The chains hold 5,040 flops: the 5,000 registers and
the 40 spare flops (12 of ``pclk`` in chain 7, 28 of ``clk``). The ECO
revision's 24 new registers are spare flops already in the chains, so its
chains are the base's.

Physical
--------

* Pins are on Metal2 and Metal3 on the edges given in the specification's
  floorplan section; the pin order is in the flow's pin script.
* The abstract LEF of the hand-off views carries the antenna data of every
  signal pin, for the chip's antenna check.

Power grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~

The block's supply pins are its TopMetal1 straps, which run upright at a
pitch of 100.32 um for each net (VDD from x = 88.68 um, VSS from x = 38.52 um).
TopMetal2 belongs to the chip grid. We assume that the chip runs one
horizontal TopMetal2 strap of each net every 200 um, VSS half a pitch from VDD,
and feeds the block where such a strap crosses a TopMetal1 strap of its net.
Coordinates are from the block's lower left corner.

The static drops of the chip grid and of the block add, so the 3% of each
rail is shared between them. We give the block 0.5% of each rail, which is
above its measured drop with some margin, and leave 2.5% to the chip from its
supply to the feed points. The block's drop
was measured by sign-off's static analysis in make signoff run 19 (release
1.3), with ideal supplies at the feed points; release 1.2 had 0.182% (VDD)
and 0.167% (VSS), release 1.1 0.168% on each rail, release 1.0 0.258% (VDD)
and 0.378% (VSS).

====  ==========================  ===========  ================  ===========  ================
Rail  Assumed TopMetal2 straps    Feed points  Block drop        Block share  Left to the chip
====  ==========================  ===========  ================  ===========  ================
VDD   y = 65.12 um + k * 200 um   108          0.157% (1.88 mV)  0.5%         2.5%
VSS   y = 165.12 um + k * 200 um  114          0.152% (1.83 mV)  0.5%         2.5%
====  ==========================  ===========  ================  ===========  ================

A coarser chip grid moves the feed points apart and raises the block's drop,
so the figures hold only for a grid with at least these crossings.

Spare cells
~~~~~~~~~~~

The base holds 852 spare cells in 27 groups for changes after its base
masks, with 251 tie cells that hold their inputs low: 1,103 cells and
12,354 um2 in all, 1.81% of the other cells' area after placement
(specification, section Spare cells and metal-only change). Each spare is
named ``<group>_<type>_<number>``, and its group is named under the hierarchy
of the registers that it serves, so that the SDC's crossing exceptions and a
chip-level ``[frozen]`` or crossing entry can match a spare that takes a new
register's function:

* ``u_error.c11_spare``: at the C10 error registers, for changes of the C11
  compare; its flops are on the loop datapath's clock gate.
* ``u_apb_regs.apb_spare``: at the APB read data and handshake registers; its
  flops are ``pclk`` registers of the APB register gate.
* ``u_apb_regs.cfg_spare``: buffers, delay cells and diodes at the
  configuration registers, and flops on the configuration capture gate
  (``clk_cfg``).
* ``spare_<column>_<row>``: a 6 by 4 grid of general groups, no point of the
  core more than 300 um from one. A group with a register of the ungated
  ``clk`` within 100 um also holds a scan flop on that register's clock.

Every spare is placed firm with ``dont_touch``. Spare gates have their inputs
on a tie cell of their group (nets named ``<tie>_lo``) and their outputs open.
Spare flops are sinks of the clock tree and are reset by their domain's
synchronized reset and stitched into their domain's scan chain, so their
scan pins are in use; only D is tied. A spare is free while every input other
than a flop's clock, reset and scan pins is on a tie.

A metal-only change (``make eco``) maps its new logic onto the types
inv_1, nand2_1, nor2_1, a21oi_1, a22oi_1, o21ai_1, xor2_1, xnor2_1, mux2_1,
buf_2 and buf_4 of ``sg13g2_stdcell``, takes free spares of the group nearest
its registers (a change of the C11 compare only from the C11 group, and one
of the APB cone from the nearest general groups where its own group has run
out of a type), lifts their inputs off the ties and connects them, and routes only the nets that it
touches, with every other net's wiring held. A new flop takes a spare flop on
the clock that the new register needs. No cell is added, removed, resized or
moved, and the fillers stay. Antenna rules are met by layer jumpers and, where
those are not enough, by a free spare diode (``sg13g2_antennanp``) beside the
pin; a hold fix takes a spare delay cell (``sg13g2_dlygate4sd3_1``) and a
late path a spare buffer. In the routed base, signal wiring lies over the pins
of some spares and clock wiring over others; the ECO's assigner passes over a
spare whose pins lie under clock wiring.

The groups of release 1.3 (make signoff run 19, commit 4455cb4) and how many
of each remain free in its ECO revision, with each group's box and centre
from the block's lower left corner, are given below. The table is the ECO
revision's hand-off view ``gakyid_cmb_spares.rst``, which
``scripts/spare_groups.py`` writes (``make views VARIANT=eco``); the base's
view is the same with every spare free.

========================  ====================  ===========  =====  ==============  ======  =====  ==========
Group                     Box x0 y0 x1 y1 (um)  Centre (um)  Gates  Buffers, delay  Diodes  Flops  Free
========================  ====================  ===========  =====  ==============  ======  =====  ==========
``spare_0_0``             86 223 109 234        97 229       11     4               1       0      16 of 16
``spare_0_1``             156 442 179 454       168 448      11     4               1       0      16 of 16
``spare_0_2``             156 733 179 745       168 739      11     4               1       0      16 of 16
``spare_0_3``             93 960 122 975        108 968      11     4               1       1      17 of 17
``spare_1_0``             206 223 229 234       217 229      11     4               1       0      16 of 16
``spare_1_1``             456 454 479 465       467 459      11     4               1       0      16 of 16
``spare_1_2``             456 722 479 733       467 728      11     4               1       0      16 of 16
``spare_1_3``             203 760 232 775       217 767      11     4               1       1      17 of 17
``spare_2_0``             785 144 808 155       797 149      11     4               1       0      16 of 16
``spare_2_1``             766 454 789 465       777 459      11     4               1       0      15 of 16
``spare_2_2``             766 722 789 733       777 728      11     4               1       0      14 of 16
``spare_2_3``             782 1009 811 1024     797 1017     11     4               1       1      16 of 17
``spare_3_0``             1085 151 1108 163     1097 157     11     4               1       0      16 of 16
``spare_3_1``             1085 442 1108 454     1097 448     11     4               1       0      16 of 16
``spare_3_2``             1085 733 1108 745     1097 739     11     4               1       0      13 of 16
``spare_3_3``             1085 1024 1108 1036   1097 1030    11     4               1       0      15 of 16
``spare_4_0``             1395 151 1418 163     1406 157     11     4               1       0      16 of 16
``spare_4_1``             1395 442 1418 454     1406 448     11     4               1       0      16 of 16
``spare_4_2``             1395 733 1418 745     1406 739     11     4               1       0      16 of 16
``spare_4_3``             1395 1024 1418 1036   1406 1030    11     4               1       0      14 of 16
``spare_5_0``             1704 151 1728 163     1716 157     11     4               1       0      16 of 16
``spare_5_1``             1704 442 1728 454     1716 448     11     4               1       0      16 of 16
``spare_5_2``             1702 730 1730 745     1716 737     11     4               1       1      17 of 17
``spare_5_3``             1704 1024 1728 1036   1716 1030    11     4               1       0      16 of 16
``u_apb_regs.apb_spare``  944 1051 1023 1108    984 1079     172    18              4       12     75 of 206
``u_apb_regs.cfg_spare``  1111 945 1155 971     1133 958     0      12              2       12     8 of 26
``u_error.c11_spare``     1304 265 1384 321     1344 293     196    18              6       12     82 of 232
all                                                          632    144             36      40     543 of 852
========================  ====================  ===========  =====  ==============  ======  =====  ==========

.. image:: ../runs/2026-12-26-spares-1.3.png
   :alt: Spare cells of release 1.3

The picture shows the die with its eight SRAMs (grey), the spares that stay
free (green) and those that the ECO revision uses (red), each drawn at least
6 um across (``scripts/eco_image.py`` on run 19's final databases).

The ECO revision uses 309 spares: 255 gates (48 o21ai_1, 46 inv_1, 45
nand2_1, 39 nor2_1, 32 a21oi_1, 26 mux2_1, 12 a22oi_1, 5 xnor2_1, 2 xor2_1),
24 flops, 27 buffers (18 buf_2, 9 buf_4) and 3 diodes, and no delay cell.
Four of the mux2_1 come from general groups, since the APB group's others
lie under clock wiring. 543 remain free. Every spare with its master, place and state is in the
hand-off view ``gakyid_cmb_spares.csv`` of each revision.

Metal density
~~~~~~~~~~~~~

The block carries no metal fill, so the sign-off DRC of the block notes that
density was not checked. Metal density is checked at chip level after the
chip's fill, which covers the block's free area together with the rest of the
die. Fill placed inside the block would be repeated or cut by the chip's fill
and could meet the chip's TopMetal2 grid, so it is left to the chip.

ECO revision
------------

The ECO revision is a metal-only change of the base: the same cells in the
same places, fillers included, and the same pins, outline, power grid and
clock tree, with 309 of the base's spare cells connected in the metal and
via layers (section Spare cells above). It has its own hand-off views
(``make views VARIANT=eco``). It maps one more register, ``MARGIN`` at
0x008, which the Gakyid-CMB interface note describes in its section ECO
revision, together with the way software tells the two revisions apart. Its
scan chains are the base's.
