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
clock pin of its domain (4,782 sinks of ``clk`` and 225 of ``pclk``). The table
gives the flow's final clock report (``make final-report``) on the base of
release 1.1 (make signoff run 12, commit 00dac64), with the flow's extraction
scaled to each corner's capacitance as sign-off scales it, and the SDC's 5%
late derate on every arrival. Sign-off's own figures, without the derate,
are 2.473 ns mean for ``clk`` and 1.139 ns for ``pclk`` at the slow corner,
with 0.885 ns of ``clk`` skew. Release 1.0's ``clk`` mean was 3.313 ns in this
report (3.251 ns at sign-off).

=====  ======  ========  =========  ========  =========
Clock  Corner  Min (ns)  Mean (ns)  Max (ns)  Skew (ns)
=====  ======  ========  =========  ========  =========
clk    slow    2.072     2.596      3.002     0.930
clk    typ     1.304     1.639      1.881     0.577
clk    fast    0.875     1.097      1.266     0.391
pclk   slow    1.176     1.195      1.213     0.037
pclk   typ     0.728     0.741      0.753     0.025
pclk   fast    0.478     0.483      0.490     0.012
=====  ======  ========  =========  ========  =========

The port registers of ``clk`` lie within -0.276 and +0.406 ns of its mean at
the slow corner in this report, and sign-off's port skew is 0.386 ns against
the limit of 0.5 ns.

The scan chains are clocked from the same pins through the same tree, with
every clock gate open, so the shift mode has the same latencies: sign-off's
mean arrivals of both clocks in shift equal those in func at every corner
(run 12).

The ECO revision's 24 new flops join existing leaves (4,798 sinks of ``clk``
and 233 of ``pclk``). The same report on its final database from make signoff
run 12 (``scripts/clock_report.tcl`` as ``make clock-slew VARIANT=eco`` runs
it, func SDC, the ECO's own flow extraction at each corner's capacitance)
gives:

=====  ======  ========  =========  ========  =========
Clock  Corner  Min (ns)  Mean (ns)  Max (ns)  Skew (ns)
=====  ======  ========  =========  ========  =========
clk    slow    2.096     2.622      3.022     0.926
clk    typ     1.319     1.656      1.894     0.574
clk    fast    0.886     1.109      1.276     0.390
pclk   slow    1.201     1.236      1.266     0.064
pclk   typ     0.742     0.765      0.785     0.043
pclk   fast    0.488     0.497      0.508     0.020
=====  ======  ========  =========  ========  =========

The ``clk`` mean moved by 12 to 26 ps and the ``pclk`` mean by 14 to 41 ps,
the latter because the 8 ``margin`` flops load the APB register leaves.
Sign-off gives 2.498 ns mean ``clk`` insertion at slow and 0.380 ns of port
skew. The ECO's router also rerouted one datapath leaf
(``clknet_leaf_133_clk_gate_step_regs``; specification, ECO revision,
Physical change), which sign-off times with the rest.

Scan chains
~~~~~~~~~~~

Each chain runs from its ``scan_in`` pin to the ``scan_out`` pin of the same
index, both on the south edge, and the scan pins have 10 ns of input and output
delay in shift. The stitch orders each domain's flops by place after placement,
so a chain's members change with the layout, but not its length.

=====  ===============================  =====  ===========  ==========
Chain  Ports                            Clock  Flops, base  Flops, ECO
=====  ===============================  =====  ===========  ==========
0      ``scan_in[0]``, ``scan_out[0]``  clk    681          681
1      ``scan_in[1]``, ``scan_out[1]``  clk    682          682
2      ``scan_in[2]``, ``scan_out[2]``  clk    682          687
3      ``scan_in[3]``, ``scan_out[3]``  clk    681          687
4      ``scan_in[4]``, ``scan_out[4]``  clk    682          687
5      ``scan_in[5]``, ``scan_out[5]``  clk    682          682
6      ``scan_in[6]``, ``scan_out[6]``  clk    682          682
7      ``scan_in[7]``, ``scan_out[7]``  pclk   225          233
=====  ===============================  =====  ===========  ==========

The lengths are those of make signoff run 12 (release 1.1), which the flow's
chain report and the ECO's own report give and ``scripts/scan_shift.py``
traced and shifted through on each final database; the base lengths are
release 1.0's. The ECO adds 24 flops to existing chains, each right after a
flop on the clock leaf that it joins. The 8 bits of ``margin`` go into the
``pclk`` chain, and the 8 of ``cfg_margin`` and the 8 of ``margin_frame``
into ``clk`` chains, so the ``clk`` chains grow by 16 flops in all and the
``pclk`` chain by 8. Which ``clk`` chain takes each flop follows from the
ECO's placement, so the ECO's lengths differ from release 1.0's (686, 690,
683 and 684 in chains 2 to 5).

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
was measured by sign-off's static analysis in make signoff run 12 (release
1.1), with ideal supplies at the feed points; release 1.0 had 0.258% (VDD)
and 0.378% (VSS).

====  ==========================  ===========  ================  ===========  ================
Rail  Assumed TopMetal2 straps    Feed points  Block drop        Block share  Left to the chip
====  ==========================  ===========  ================  ===========  ================
VDD   y = 65.12 um + k * 200 um   108          0.168% (2.02 mV)  0.5%         2.5%
VSS   y = 165.12 um + k * 200 um  114          0.168% (2.02 mV)  0.5%         2.5%
====  ==========================  ===========  ================  ===========  ================

A coarser chip grid moves the feed points apart and raises the block's drop,
so the figures hold only for a grid with at least these crossings.

Metal density
~~~~~~~~~~~~~

The block carries no metal fill, so the sign-off DRC of the block notes that
density was not checked. Metal density is checked at chip level after the
chip's fill, which covers the block's free area together with the rest of the
die. Fill placed inside the block would be repeated or cut by the chip's fill
and could meet the chip's TopMetal2 grid, so it is left to the chip.

ECO revision
------------

The ECO revision has the same pins, outline, power grid and clock tree as the
base revision, apart from its 24 new flops on existing clock leaves, and its
own hand-off views (``make views VARIANT=eco``). It maps
one more register, ``MARGIN`` at 0x008, which the Gakyid-CMB interface note
describes in its section ECO revision, together with the way software tells the
two revisions apart. Its scan chain lengths are given above.
