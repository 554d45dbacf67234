Integration notes
=================

These notes are for the chip team that places ``gakyid_cmb``. The ports and
registers are in ``interface.rst`` and the function in ``specification.rst``.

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

Physical
--------

* The block's supply pins are its TopMetal1 straps. TopMetal2 belongs to the
  chip grid, which must cross the straps at the pitch stated in the run
  records so that the static drop stays within the block's share of the chip's
  3% budget.
* Pins are on Metal2 and Metal3 on the edges given in the specification's
  floorplan section; the pin order is in the flow's pin script.
* The block carries no metal fill, so the sign-off DRC of the block notes that
  density was not checked. Metal density is checked at chip level after the
  chip's fill, which covers the block's free area together with the rest of
  the die. Fill placed inside the block would be repeated or cut by the
  chip's fill and could meet the chip's TopMetal2 grid, so it is left to the
  chip.
