Gakyid-CMB interface
====================

This note gives what is seen at the ports and through the registers of
``gakyid_cmb``. The decoding itself is in ``specification.rst``.

Ports
-----

=========================  ===  =====  ==========================================
Port                       Dir  Clock  Function
=========================  ===  =====  ==========================================
clk                        in          core clock, 7.042 ns
rst_n                      in          core reset, active low, asynchronous
pclk                       in          APB clock, 20 ns, asynchronous to clk
presetn                    in          APB reset, active low, asynchronous
s0_axis_tdata[31:0]        in   clk    branch 0 symbol: I [11:0], Q [27:16]
s0_axis_tuser              in   clk    branch 0 frame marker (first symbol)
s0_axis_tvalid             in   clk    branch 0 word valid
s0_axis_tready             out  clk    branch 0 FIFO can take a word
s1_axis_*                  \    clk    branch 1, as branch 0
sb_valid                   in   clk    profile word valid
sb_profile[3:0]            in   clk    profile of the next frame
m_axis_tdata[15:0]         out  clk    decision word
m_axis_tuser               out  clk    first decision of a frame
m_axis_tvalid              out  clk    decision valid
m_axis_tready              in   clk    deframer can take a decision
paddr[11:0]                in   pclk   APB address (byte address, word aligned)
psel, penable, pwrite      in   pclk   APB control
pwdata[31:0]               in   pclk   APB write data
prdata[31:0]               out  pclk   APB read data
pready                     out  pclk   APB ready
pslverr                    out  pclk   APB error
scan_en                    in          scan shift enable, 0 in functional use
test_mode                  in          test mode, 0 in functional use
scan_in[7:0]               in          scan chain inputs
scan_out[7:0]              out         scan chain outputs
=========================  ===  =====  ==========================================

Stream data bits 15:12 and 31:28 are ignored. All stream and sideband inputs
and the APB inputs are registered at the pins.

Branch streams
~~~~~~~~~~~~~~

A word is accepted in a cycle with ``tvalid`` and ``tready`` high. ``tready``
does not depend on ``tvalid`` in the same cycle. Frames are at least 512
symbols long on each branch, and the two branches' markers of one frame are at
most 200 symbols apart. Words before a branch's first marker after reset are
discarded, as are words that the alignment discards (see the specification).
Both ``tready`` outputs are low while ``rst_n`` is low and until the core has
received its configuration after reset.

Profile sideband
~~~~~~~~~~~~~~~~

``sb_profile`` is taken in each cycle with ``sb_valid`` high, and the last word
wins. A word presented in cycle t applies to the first marker of a frame that is
accepted, on either branch, in cycle t+2 or later. A word must not be presented
before the previous frame's first marker has been accepted, because it would
replace that frame's profile. A word that arrives after the marker of the frame
it was meant for applies to the following frame and replaces any word already
sent for that frame, so a late word can cost two frames. The prefetch of the
coefficient set needs the word about 32 cycles before its marker; a later word
can delay that frame's start.

Decision stream
~~~~~~~~~~~~~~~

=================  ================================================
Bits               Content
=================  ================================================
tdata[6:0]         information bits, right aligned (3 to 7 bits)
tdata[7]           0
tdata[11:8]        reliability, 15 is best
tdata[15:12]       profile of the symbol
tuser              first decision of a frame
=================  ================================================

``m_axis_tvalid`` stays high until the word is taken, and ``tdata`` and
``tuser`` are stable meanwhile. One decision leaves for every symbol that
entered the decoder, in symbol order, once about 200 further symbols have
entered. ``m_axis_tvalid`` is low while ``rst_n`` is low.

APB
~~~

APB3 with wait states. A register access has exactly one: ``pready`` is high in
the second cycle of its access phase. A configuration write that waits for a
transfer (see Registers) has more, and so can an access that starts in the
first two ``pclk`` cycles after ``presetn`` rises, while the APB side is still
leaving reset (at most two more). An access to a core resource has at least
one: ``pready`` is low until the core answers.
Unmapped addresses read 0 and ignore writes without an error. Byte address bits
1:0 are ignored. ``paddr``, ``pwrite`` and ``pwdata`` are taken only in cycles
with ``psel`` high.

Registers
---------

The APB registers are kept in the ``pclk`` domain and copied to the core as one
qualified configuration bus. Core resources (status, counters, valid bits and
banks) are reached by a request and acknowledge handshake.

=======  ==========  ====  =======  =============================================
Offset   Name        Type  Reset    Fields
=======  ==========  ====  =======  =============================================
0x000    ID          RO    note 1   [31:8] 0x434D42, [7:4] 1, [3:0] TAPS
0x004    CTRL        RW    0x1      [0] adaptation enable
0x008    MARGIN      RW    0x0      [7:0] freeze threshold T (ECO revision
                                    only, unmapped in the base revision)
0x00C    GOOD_LIMIT  RW    0x10     [15:0] largest count of a good frame
0x040    PROFILE0    RW    0x804    [2:0] constellation code, [11:8] mu
...      ...
0x07C    PROFILE15   RW    0x804    as PROFILE0
0x100    STATUS      core  0x0      [0] SKEW, [1] SLIP (sticky, write 1 to
                                    clear), [2] CONFIGURED (read only)
0x104    SYMBOLS     core  0x0      decisions delivered on the stream, wraps;
                                    read only
0x108    FRAMES      core  0x0      frame starts of the decoder (paired first
                                    markers), wraps; read only
0x10C    VALID       core  0x0      [15:0] converged valid, [31:16] last-good
                                    valid, by profile; read and write
0x400    CONV        core           converged bank, word w at 0x400 + 4w
0x800    GOOD        core           last-good bank, word w at 0x800 + 4w
=======  ==========  ====  =======  =============================================

Note 1: ID reads 0x434D4210 + TAPS.

Writes to read-only registers and fields are ignored. A write to CTRL,
GOOD_LIMIT or a PROFILE register starts a configuration transfer to the core,
which takes about four ``clk`` and three ``pclk`` cycles. The core applies the
new values from its next frame start. A write to a
configuration register that arrives while a transfer is in flight holds
``pready`` low until that transfer has finished, and then starts a transfer of
its own. An ``rst_n`` ends that wait, and the write then completes without
an error. A ``presetn`` resets the APB side, so the waiting access is
abandoned.

Core accesses
~~~~~~~~~~~~~

A core access holds ``pready`` low until the core has performed it and answered,
for at most 12 ``pclk`` cycles of the access phase with ``clk`` at 142 MHz and
``pclk`` at 50 MHz, whatever the streams and the sideband do, and two more if
it starts in the first two ``pclk`` cycles after ``presetn`` rises. Read data
is taken at the moment the core performs the access. Bank words that
belong to no profile's TAPS taps read and write like the others.

Where requests meet
-------------------

=====================================  =========================================
Case                                   Outcome
=====================================  =========================================
APB access and swap engine on a bank   The bank port serves write-back first,
                                       then APB, then prefetch, one access a
                                       cycle. An APB access waits at the port
                                       for at most one frame start and its
                                       write-backs (1 + 4 x TAPS cycles), and
                                       a prefetch that it passes goes on in
                                       the next cycle. An APB write to a word
                                       that a pending write-back covers is
                                       overwritten by it, and a read returns
                                       the value at the time it is served. The
                                       order between an APB access and
                                       write-back that starts later is free.
APB write to a bank or VALID during    The shadow set is invalidated and
a prefetch                             fetched again, so the swap sees the
                                       write.
APB write to VALID and an engine       Served in arrival order at the bank
update of a valid bit                  port; the later one wins.
APB write to the profile table and a   The frame takes the table as it stood in
swap                                   the core at its start; a write that the
                                       core captures in the same cycle applies
                                       from the next frame.
STATUS write 1 to clear and a new      The new event wins: the bit stays set.
SKEW or SLIP event in the same cycle
Sideband word and a marker             The word applies to markers accepted two
                                       or more cycles later. In the cycle
                                       before, the older pending word binds.
Markers on both branches in one cycle  Branch 0 is taken first.
rst_n and a core access in flight      The access ends with ``pslverr``, or
                                       normally if the answer had already
                                       reached the APB side. A bank write may
                                       already be in the SRAM; the valid bits
                                       are cleared by the reset.
presetn and a core access in flight    The APB side forgets it; it took effect
                                       in the core or not at all.
rst_n and a configuration transfer     The core drops it and requests a full
                                       reload after release.
presetn and a configuration transfer   The core keeps its old copy until the
                                       transfer that follows the release.
=====================================  =========================================

ECO revision
------------

The ECO revision maps ``MARGIN`` at 0x008. Bits 7:0 hold the threshold T of
the marginal-decision freeze and read back as written, and bits 31:8 read 0.
A symbol's coefficient update is dropped when either component of its
tentative error exceeds T in magnitude, and T = 0 turns the check off. As
long as ``MARGIN`` is never written, the ECO revision behaves exactly as the
base revision at every port. ID reads the same in both revisions, so software
tells them apart by the chip's own revision register, never by a probe write
to ``MARGIN``, which would start a transfer.

``MARGIN`` is a configuration register like ``CTRL``. A write starts a
configuration transfer, and a write that arrives while a transfer is in flight
holds ``pready`` low until that transfer has finished. ``presetn`` alone sets
it to 0, and the core runs with T = 0 from its next frame start after the
transfer that follows the release. After ``rst_n`` alone the core takes the
current value with the reload transfer.

A new value applies to the frame that starts first after the core has captured
it. That frame's T judges the errors of the symbols from 13 before its first
symbol to 14 before the first symbol of the next frame, the same symbols that
its good-frame count covers, so the last 13 errors of the previous frame are
judged with the new T. The specification gives the timing.

=====================================  =========================================
Case (ECO revision)                    Outcome
=====================================  =========================================
APB write to MARGIN and a frame start  The frame takes T as it stood in the
                                       core at its start. A write that the core
                                       captures in the same cycle applies from
                                       the next frame.
APB write to MARGIN during a           The write waits with ``pready`` low
configuration transfer                 until the transfer has finished, and
                                       then starts a transfer of its own.
rst_n during a waiting MARGIN write    The reset ends the transfer in flight
                                       and so the wait. The write completes
                                       without an error, ``margin`` takes the
                                       value, and the reload after release
                                       carries it to the core.
presetn during a waiting MARGIN write  The APB side is reset, the access is
                                       abandoned and ``margin`` is 0.
=====================================  =========================================
