Gakyid-CMB specification
========================

Gakyid-CMB is the diversity combiner and trellis-coded decoder of a microwave
backhaul modem. Two receive branches arrive as AXI4-Stream, are aligned at
their frame markers in two skew FIFOs, weighted and phased by a short adaptive
complex feedforward equalizer (FFE) per branch, and summed. The combined
symbol is decoded by a rate-2/3 8-state trellis code over set-partitioned 16-
to 256-QAM. A six-deep register-exchange survivor unit gives a tentative
decision whose error drives sign-error LMS on every tap, and a 48-deep
traceback over four SRAM banks gives the final decisions, which leave as a
16-bit AXI4-Stream.

The block is one flat level, ``gakyid_cmb``, on IHP SG13G2. Its core clock
``clk`` runs at 142 MHz (7.042 ns) and its APB clock ``pclk`` at 50 MHz,
asynchronous to ``clk``. Throughput is one symbol per ``clk`` cycle. Ports
and registers are specified in ``interface.rst``. The review of the plan is in
``design_review.rst``.

Parameters
----------

=========  =======  ===================================================
Name       Value    Meaning
=========  =======  ===================================================
TAPS       2        complex taps per branch (1 to 3)
D          14       stages from the combined symbol C0 to the tap update
L          17       symbols from a symbol's tap products to the first
                    symbol whose products see its update
DEPTH_RE   6        register-exchange depth of the tentative decision
DEPTH_TB   48       traceback depth, and steps per traceback bank
WINDOW     200      marker pairing window, in symbols
=========  =======  ===================================================

TAPS is set from the trial synthesis (see ``runs/``). Everything below holds
for any TAPS from 1 to 3.

Data flow and the step
----------------------

Every symbol that enters the decoder is *stepped*. The core pipeline advances
only on ``step``, which is high in a cycle when both skew FIFOs present a
paired symbol, the output skid buffer has room, and no coefficient swap is
waiting for its prefetch. All registers of the FFE, the loop and the traceback
change only in step cycles, so a stall freezes the whole pipeline. We number
stepped symbols n = 0, 1, 2, ... from reset, and all timing below is counted
in steps, not cycles. Gaps on the inputs and back-pressure on the output
therefore never change the decided data. Decisions of the last symbols of a
burst stay inside the block until more symbols arrive.

``step`` is computed one cycle ahead from registered FIFO and skid-buffer state
and distributed as a registered, replicated signal, so its die-wide fanout has
a whole cycle. The skid buffer has four entries and its room count includes
the push that a registered ``step`` has already committed.

Skew FIFOs and frame alignment
------------------------------

Each branch writes accepted stream words into its own 256-word two-port SRAM.
The FIFO word is ``{frame[2:0], profile[3:0], marker, Q[11:0], I[11:0]}``,
where ``marker`` is the stream's ``tuser``. ``frame`` and ``profile`` are
meaningful only in marker words. A branch's ``tready`` is high while its FIFO
(SRAM, read pipeline and prefetch registers together) can take another word,
counting writes already committed. A full FIFO only lowers ``tready``.

Frame binding (write side)
~~~~~~~~~~~~~~~~~~~~~~~~~~

A sideband word (``sb_valid`` high) is written into the pending-profile
register, where the last word wins. A word presented in cycle t applies to
markers accepted in cycle t+2 or later. The pending profile is 0 after
``rst_n``, and a word still on its way to it when ``rst_n`` falls is dropped.
Markers are bound to frames at the write side by the following rules, applied
in each cycle to branch 0 first and then branch 1:

* A marker accepted while the other branch has an *open* marker starts no new
  frame. It takes that marker's frame number and profile, and closes it.
* Any other marker starts a new frame. The frame number is incremented
  (modulo 8), the marker takes the pending profile, and it becomes the open
  marker of its branch.
* While a branch has the open marker, each word accepted on that branch
  (the marker itself excepted) counts one symbol. When the count would pass
  WINDOW (the 201st word), the open marker expires and the sticky
  ``SKEW`` status bit is set.

Because frames are at least 512 symbols long on each branch and the window is
200 symbols, a marker can pair with only one marker of the other branch.

Pairing and slips (read side)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The read side looks at the two FIFO heads. It is either *out of frame* (after
reset and after a slip) or *in frame*.

* Out of frame, a head that is not a marker is discarded, one word per cycle
  on each branch. When both heads are markers with equal frame numbers, they
  are paired: the frame starts and the read side is in frame. When both heads
  are markers with different frame numbers, the marker whose frame number is
  older (``(f1 - f0) mod 8`` in 1 to 3 means branch 0 is older) is discarded.
  A marker of a frame whose open marker expired unpaired is discarded at
  once. It could never pair, and waiting at the head would fill its FIFO and
  stall that branch's receiver while the other branch discards. The discard
  changes only when words leave, never which symbols are stepped.
* In frame, both heads are read together, one word each per step, as one
  symbol. A pair of markers with equal frame numbers starts the next frame. If
  exactly one head is a marker, or both are markers with different frame
  numbers, the sticky ``SLIP`` status bit is set and the read side goes out of
  frame without stepping.

Discarding does not need ``step``. Discarded words are never decoded.

Profiles and frame parameters
-----------------------------

The frame's profile is the branch 0 marker's profile at the pairing. The
frame's constellation, LMS step size (``mu``) and adaptation enable are read
from the core copy of the profile table and ``CTRL`` at the frame start, and
hold for the whole frame. A configuration change therefore applies from the
next frame start after its capture in the core.

=============  =====  ====  ====  ===========  =========
Constellation  Code   NI    NQ    S = 2^sh     Info bits
=============  =====  ====  ====  ===========  =========
16-QAM         0      4     4     256 (sh=8)   3
32-QAM         1      8     4     128 (sh=7)   4
64-QAM         2      8     8     128 (sh=7)   5
128-QAM        3      16    8     64 (sh=6)    6
256-QAM        4      16    16    64 (sh=6)    7
=============  =====  ====  ====  ===========  =========

Codes 5 to 7 behave as code 4. The 32- and 128-point sets are rectangular
(8 x 4 and 16 x 8), so every constellation is a full grid and the subset
slicers clip against a rectangle. An axis with N levels has the values
v(a) = (2a - N + 1) * S for the level index a = 0 ... N-1.

Feedforward equalizer and combiner
----------------------------------

The input sample of branch b for symbol n is x_b(n) = (I, Q), two 12-bit
two's-complement values from ``tdata[11:0]`` and ``tdata[27:16]``. Each branch
keeps a delay line of its last TAPS samples. Coefficients c_{b,k} are two
16-bit two's-complement values (I, Q) in units of 2^-14. After reset,
c_{b,0} = (8192, 0) (one half) and every other tap is zero, and the delay lines
hold zeros.

For symbol n, tap k of branch b multiplies c_{b,k} by x_b(n-k)::

    pI = cI*xI - cQ*xQ
    pQ = cI*xQ + cQ*xI
    yI(n) = sat12( floor( (sum over b,k of pI) / 2^14 ) )
    yQ(n) = sat12( floor( (sum over b,k of pQ) / 2^14 ) )

All sums are exact; ``sat12`` clips to -2048 ... 2047. The products are
registered in F1, the branch sums in F2 and y(n) in C0.

Subset slicers and branch metrics
---------------------------------

Each axis of y is sliced for the four residues r = 0 ... 3 of the level index
modulo 4. With N levels and S = 2^sh for the symbol's constellation::

    k_r = clamp( floor( (y + (N + 3 - 2r) * S) / (8S) ), 0, N/4 - 1 )
    a_r = r + 4 k_r
    d_r = y - v(a_r)
    q_r = clamp( floor( d_r / 2^(sh-1) ), -15, 15 )

The 16 residue pairs (rI, rQ) map onto the eight subsets s = 4 z2 + 2 z1 + z0
with z0 = (rI + rQ) mod 2, z1 = rI mod 2, z2 = ((rI >> 1) + (rQ >> 1)) mod 2.
Each subset holds the pairs (rI, rQ) and (rI xor 2, rQ xor 2). For subset s::

    h = 0:  rI = z1,      rQ = 2 z2 + (z0 xor z1)
    h = 1:  rI = z1 + 2,  rQ = 2 (1 - z2) + (z0 xor z1)
    D_h   = qI_{rI}^2 + qQ_{rQ}^2
    BM_s  = min(255, min(D_0, D_1))      (h = 1 only if D_1 < D_0)
    u_s   = h + 2 * (aI >> 2) + 2 * (NI/4) * (aQ >> 2)

where aI and aQ are the level indices of the chosen pair. u_s holds
(info bits - 2) uncoded bits, right aligned in a 5-bit field. The nearest
point of subset s is the pair (aI, aQ). The reliability of the symbol is
``rel = 15 - min(15, floor(min_s BM_s / 4))``.

The slicers are registered in C1 and the metrics, uncoded bits and
reliability in C2. A transmitter maps (s, u) to a point by the inverse of the
same rules: h = u mod 2, aI = rI + 4 * ((u >> 1) mod (NI/4)),
aQ = rQ + 4 * (u >> (1 + log2(NI/4))).

Trellis code
------------

The encoder is Ungerboeck's systematic feedback 8-state code (parity-check
polynomials h0 = 11, h1 = 02, h2 = 04, octal). Its state is
sigma = 4A + 2B + C. With coded bits z1, z2 in::

    z0 = A
    A' = B xor z1,   B' = C xor z2,   C' = A

A state sigma' = (A', B', C') has four predecessors, indexed p = 2B + C, each
the state 4C' + p. The branch from predecessor p carries the subset
s = 4 (B' xor C) + 2 (A' xor B) + C' and the coded bits z1 = A' xor B,
z2 = B' xor C. The information bits of a symbol are
``info = 4u + 2 z2 + z1``, which puts the coded bits at ``tdata[1:0]``.
The encoder runs on without a break across frames and profile changes.

Add-compare-select (C3)
-----------------------

Path metrics PM[0..7] are 12-bit values that wrap modulo 4096 and are all zero
after reset. One step is done per symbol, in one cycle. For each state
sigma', the candidates are m_p = (PM[4C' + p] + BM_{s(p)}) mod 4096. With
``a < b`` meaning that (a - b) mod 4096 is 2048 or more::

    w01 = 1 if m1 < m0 else 0
    w23 = 3 if m3 < m2 else 2
    w   = w23 if m_w23 < m_w01 else w01
    PM'[sigma'] = m_w,   dec[sigma'] = w

The metric spread of this trellis is at most two branch metrics (510), so the
modulo compare is exact and the choice is the lowest-indexed minimum.

Survivor register exchange and best state (C4 to C9)
----------------------------------------------------

Each state keeps the subsets of its survivor path for the last six steps,
SR[sigma][0] newest. After step m with decisions dec::

    SR'[sigma'][0]   = s(dec[sigma'])            (the branch into sigma')
    SR'[sigma'][i]   = SR[4C' + dec[sigma']][i-1],   i = 1 ... 5

SR is zero after reset. The best state after step m is found by a tree over
the PM after step m: pairs (0,1), (2,3), (4,5), (6,7), then (01,23) and
(45,67), then the two halves; at each node the higher-indexed side wins only
if its metric is strictly smaller (modulo compare as above).

Tentative decision and error (C10)
----------------------------------

The tentative subset of symbol n is ``SR[best][5]`` after step n+5, with best
the best state after step n+5. The tentative point is the nearest point of
that subset for y(n), and the error is e(n) = y(n) - v(point), two 13-bit
values. A symbol is *marginal for quality* when the magnitude of eI or eQ exceeds
S / 2 of its constellation.

Adaptation loop (C11 to C14)
----------------------------

Stage C11 registers the error signs and the update enable, C12 and C13 are
broadcast registers, and the coefficients take the update in C14. The update
from symbol n is applied when n is a stepped symbol, its frame has adaptation
enabled, and its tap-set generation equals the generation of the taps (see
the swap below). For each tap (b, k), with x = x_b(n-k), sI = -1 if eI < 0
else +1, and sQ likewise::

    h  = 2^(mu-1) if mu > 0 else 0
    dI = floor( (sI*xI + sQ*xQ + h) / 2^mu )
    dQ = floor( (sQ*xI - sI*xQ + h) / 2^mu )
    cI = sat16(cI - dI),   cQ = sat16(cQ - dQ)

with mu the step size of the frame of symbol n (0 to 15). The step is rounded
to nearest, because a floored shift adds half a step to every tap at every
update and the taps then drift along the combination of the two branches that
the error cannot see (at mu = 8 and 256-QAM, tap 0 of branch 1 reached 13,771
after 60,000 symbols in the reference model).

Loop timing
~~~~~~~~~~~

We number step intervals: interval n is the time between the step that loads
x(n) into the FFE input register and the next step. The products of symbol m
use the coefficients as they stand in interval m. C0 holds y(n) in interval
n+3, and stage Ck in interval n+3+k, so the update from symbol n is first in
the coefficients in interval n+17. Symbol m therefore sees the updates of all
symbols n <= m - 17 (L = 17). This is the loop delay of the reference model
and must be kept cycle for cycle.

Coefficient banks and the swap
------------------------------

The converged bank and the last-good bank are each a 256 x 32 single-port
SRAM. Word 16p + 4b + k holds tap k of branch b of profile p, I in bits 31:16
and Q in bits 15:0. A valid bit per profile and bank is kept in registers.
The taps belong to a *current profile*, which is none after reset.

Let a frame start at symbol f with profile P, after a frame of profile A.

* The *end set* is the coefficients in interval f-1. It is latched at the
  step of symbol f.
* The ended frame is *good* when the number of symbols n, from 13 before the
  ended frame's start to f-14 (the errors counted since that start), that are
  marginal for quality is at most the ``GOOD_LIMIT`` that the core holds at f.
  For the first frame after reset the count starts at n = 0.
* If the ended frame is good, the end set is written to last-good[A] and its
  valid bit is set.
* If P differs from A (or A is none), the frame start is a *swap*. The end set
  is written to converged[A] and its valid bit is set if the ended frame was
  good and cleared otherwise (nothing is written when A is none). The taps
  take converged[P] if valid, else last-good[P] if valid, else keep the end
  set. The tap-set generation toggles, so every update from a symbol before f
  that has not yet reached C14 is dropped, as is the update that would land at
  the swap itself. P becomes the current profile.
* If P equals A, the taps and the generation are unchanged.

The set for P is prefetched into shadow registers before the frame start, so
the swap takes one step and symbol f uses the new set from its first tap
product. The target of the prefetch is the profile of the next frame if its
first marker has been written, else the pending profile. The bank port serves
write-back first, then APB accesses, then the prefetch, and a prefetch starts
only after the last frame start's write-backs. An APB write to a bank or to ``VALID`` invalidates the
shadow set. At a frame start that needs a swap, ``step`` waits until the
shadow set holds profile P. Frame starts also wait until the previous frame
start's write-backs are done. When the front end sends each sideband word
at least 32 cycles ahead of its marker, no frame start waits.

Traceback and final decisions
-----------------------------

Step n writes one 64-bit word at address n mod 48 of bank (n div 48) mod 4::

    [15:0]   dec[sigma] at bits 2 sigma + 1 : 2 sigma
    [55:16]  u_s at bits 16 + 5s + 4 : 16 + 5s
    [59:56]  profile
    [63:60]  rel

The 16 upper words of each bank are unused. In each 48-step period one bank
is written, one is traced back from state 0 at its last step over its 48 steps
to a merged state, one waits, and one is decoded from the merged state that
the trace of its successor gave. Decoding step m from the state sigma' after
step m gives p = dec_m[sigma'], the subset s and coded bits of that branch,
and the output word of symbol m::

    tdata[6:0]   = 4 u_s + 2 z2 + z1
    tdata[7]     = 0
    tdata[11:8]  = rel
    tdata[15:12] = profile

and the state before step m is 4C' + p. Decisions come out of decoding in
reverse order and pass a 48-entry register buffer whose address direction
alternates each period. ``tuser`` marks the decision of the first symbol of
each frame; frame-start step numbers travel beside the banks in a small queue.
All pointers derive from the write counter, so each bank sees at most one
access per cycle.

Decisions leave in symbol order, one for every stepped symbol. The decision
of symbol n enters the output buffer at the step that loads symbol n+203, so
the last 203 decisions of a burst stay inside the block. The frame-start queue
holds four entries, which covers every case with frames of 512 symbols or more
and up to four slips within 194 steps.

Pipeline
--------

=======  ==================================================================
Stage    Work
=======  ==================================================================
X        paired symbol in the FFE input register, delay lines shift
F1       tap products
F2       branch sums
C0       combined symbol y(n)
C1       eight subset slicers
C2       branch metrics, uncoded bits and reliability
C3       ACS step n, decisions to the traceback write register
C4-C8    register exchange takes decision n, ACS steps n+1 to n+5
C9       best state after step n+5, register exchange takes decision n+5
C10      tentative point of symbol n, error e(n)
C11      update control: error signs and update enable
C12      broadcast register near the middle of the core
C13      broadcast register beside each branch's taps
C14      coefficients updated
=======  ==================================================================

Stage C11 holds little logic and keeps at least 2 ns of setup slack at the
slow corner, for a later marginal-decision check.

SRAMs
-----

==========================  =====================================  ====
Use                         Macro                                  Qty
==========================  =====================================  ====
skew FIFO, one a branch     RM_IHPSG13_2P_256x32_c2_bm_bist        2
converged, last-good banks  RM_IHPSG13_1P_256x32_c2_bm_bist        2
traceback banks             RM_IHPSG13_1P_64x64_c2_bm_bist         4
==========================  =====================================  ====

Every macro sits behind a wrapper (``cmb_sram_2p_256x32``,
``cmb_sram_1p_256x32``, ``cmb_sram_1p_64x64``). Read data is captured in a
register at the macro's pins with no logic in between, because clock to output
is 5.1 to 5.6 ns at the slow corner. Bit masks are tied high (whole-word
writes), ``A_DLY`` and ``B_DLY`` high and the BIST inputs inactive.

SRAM data, address and enable inputs need up to 1.05 ns of hold at the slow
corner and 0.41 ns at the fast one. We meet it with hold delay inserted by
hold repair at both corners, not by launching from a later clock branch,
because the macros' clock pins hang on the register tree and a later launch
branch would take the same time out of the setup budget of every SRAM input
path. With the masks tied, about 490 inputs need it.

Clocks and resets
-----------------

========  ==========  ======================================================
Clock     Period      Domain
========  ==========  ======================================================
clk       7.042 ns    stream ports, FIFOs, decoder, core side of crossings
pclk      20 ns       APB registers, APB side of crossings
========  ==========  ======================================================

In the ``shift`` mode both clocks run at 40 ns, ``scan_en`` and ``test_mode``
are 1, and in ``func`` both are 0.

Each reset is asserted asynchronously and released through a two-stage
synchronizer in its own domain. ``test_mode`` bypasses the synchronizers.
Each reset is also synchronized into the other domain in the same way and
then passes one more flop of that domain's clock, so it reaches the other
domain's logic only at a clock edge there. It clears its own domain's half of
every handshake between the domains at once and the other half synchronously
from that flop.

* ``rst_n`` alone clears the whole core: FIFOs, pipeline, metrics, taps
  (default set), valid bits, current profile, pending profile, status and
  counters. The stream ``tready`` outputs and ``m_axis_tvalid`` are low in
  reset. After release the core is *not configured*: it raises a reload
  request, a level that only ``rst_n`` sets and only a completed configuration
  transfer clears, and keeps ``step`` and both ``tready`` low until the
  transfer arrives. An APB access to a core resource while the core is in reset
  completes with ``pslverr`` and has no effect. An access in flight when
  ``rst_n`` is asserted also completes with ``pslverr``, unless the core's
  answer already stands at the APB side when ``rst_n`` falls (from the ``pclk``
  cycle before the access's last one). A bank write that the core had already
  performed stays in the SRAM, because no handshake across asynchronous clocks
  can take it back. The reset clears every valid bit, so the decoder never uses
  such a word.
* ``presetn`` alone clears the APB registers to their reset values and both
  halves of every handshake. ``pready`` is low while ``presetn`` is low. After
  release the APB side sends a full configuration transfer, so the core runs on
  the reset values from its next frame start, and it answers a reload request
  that is still open. The core keeps running, and a core access in flight is
  abandoned: it either took effect in the core before the reset arrived or not
  at all.

Because of the further flop, a reset changes the inputs of a register that it
does not clear only at an edge of that register's clock. Three kinds of
register are arranged for this:

* The APB pin registers for address, write data and direction have no reset
  and load only while ``psel`` is high, which it is not for a master in
  reset. A core access that the core captures as ``presetn`` falls therefore
  sees whole values.
* The configuration registers (``CTRL``, ``GOOD_LIMIT`` and the profile
  table) take their reset values from the second ``pclk`` edge after
  ``presetn`` falls. The core's capture of them stops within two ``clk``
  periods (14.1 ns), which is less than one ``pclk`` period, so it never takes
  half-cleared values.
* The core's read data register has no reset, so an answer that ``prdata``
  takes as ``rst_n`` falls is whole.

Each reset must be held low for at least four ``pclk`` periods (80 ns). That
covers the synchronizer stages and the further flop in each domain and the
clear of every handshake.

Clock gating and test
---------------------

Clock gates are instantiated through ``cmb_clock_gate`` (sg13g2_slgcp_1, test
enable on ``scan_en``). The gates next to the clock root feed these groups:

=================  ====================================================
Group              Enable
=================  ====================================================
datapath           ``step`` (FFE, loop, traceback writes and reads)
FIFO write, each   the registered ``tvalid`` of its branch
output buffer      buffer not empty or a push pending
core access        ``step``, a pending APB request, or swap work pending
config capture     the synchronized configuration toggle
APB registers      the registered ``psel``, or the clear after ``presetn``
=================  ====================================================

Register groups below them have gates of their own. The ``step`` logic, FIFO
status, pin registers and synchronizers run on the ungated clock. Every flop is
a scan flop, chains stay within one clock domain, and no chain ends on a
synchronizer's first stage.

Clock tree
----------

The tree is built by the flow's tree builder between two hooks
(``flow/pre_cts.tcl`` and ``flow/post_cts.tcl``). ``clk`` has 4,782 sinks,
of which 8 are SRAM clock pins and 65 are clock gates, and ``pclk`` has 225.
The builder is given the buffer type of the root, the branch points and the
leaves. Without that list it characterizes only the largest buffer and builds
nearly the whole tree of sg13g2_buf_16, whose internal power then makes up
most of the tree's power.

Structure
~~~~~~~~~

* The root of each clock is a buf_16 (``clkbuf_root_clk``,
  ``clkbuf_root_pclk``) in the free strip under its pin. The port's driver
  then charges about 20 fF instead of some 800 um of wire to the middle of the
  core (about 125 fF at 0.156 fF/um). Where the builder's first buffers lie
  more than 400 um from the pin, a second buf_16 stands amid them.
* Every clock gate stands at the middle of the box around its sinks, which is
  where the builder puts the first buffer below it. The kit has one gate size
  (sg13g2_slgcp_1), which cannot drive a long wire within the 150 ps limit.
* The datapath gate is built three times, with one enable, clock and test
  enable: the taps (``u_ffe0``, ``u_ffe1``, 1,266 sinks with the two tap
  gates), the traceback (457 sinks, the 48 row gates and four banks among
  them) and the loop (971 sinks). As one gate, its 2,643 sinks would spread
  over the whole core, 13 to 14 buffers deep, and set the insertion delay
  that every other branch is padded to. The copies are a netlist change of
  the flow, and the equivalence check proves gates as enables.
* A root gate whose loads lie north and south of an SRAM gets a copy on the
  same enable, clock and test enable for the smaller side, and each part is
  checked once more. An SRAM clock pin whose side of its bank holds fewer
  loads than the other is split off with them onto a gate of its own. The
  builder moves a branch point that falls on a bank to the nearest free site,
  so a branch across a bank drives its far side through 400 to 700 um of wire.
  On the base placement this gives the loop, the taps (twice), the traceback
  and the core access gate a copy each, and the last-good bank's clock a gate
  of its own.
* A gate that feeds other gates (the datapath gate and its copies, the core
  access gate) gets a buf_16 beside its output. The tree builder makes two
  trees below such a gate, one for its registers and one for the gates, and
  can put the second one's root up to 750 um away, where the gate alone gives
  about 1 ns of slew.

Buffers and distance
~~~~~~~~~~~~~~~~~~~~

A leaf of six sinks carries about 18 fF of clock pins and 10 to 15 fF of
wire. It is a buf_4, which presents 3.7 fF to its parent and draws about a
quarter of a buf_16's internal power. At the slow corner the placement
estimate gives 60 to 70 ps of transition at the clock pins of a buf_4 leaf,
which leaves room under the 150 ps limit for the routed wire. Repeaters are
buf_4 too, every 200 um. That distance of wire carries about 31 fF at
0.156 fF/um, so a repeater is loaded like a leaf, and its wire resistance
(about 270 ohm) adds about 5 ps. Branch points and the builder's delay
buffers are buf_8. Clock gates are the builder's macro sinks, and gates of
one cluster lie within 150 um of each other.

After the tree is built, these steps correct what the builder's own estimate
misses, in this order:

* A sink that the builder hung on a branch net, one buffer earlier than the
  rest of its group, moves to the nearest leaf with room.
* A leaf with loads on both sides of an SRAM is split by side, a copy on the
  same input net taking the loads past the SRAM (``flow/clock_sizes.tcl``),
  since the placement estimate does not see the wire round a bank. The split
  runs twice, so that a copy whose own loads still straddle an SRAM is split
  again. Branch buffers are not split, because a copy placed among far branch
  buffers drives them through a long wire and arrives late.
* A clock buffer whose loads see more than 115 ps at the slow corner takes the
  next size up, until no buffer changes. Every buffer is judged before any
  changes in a pass, because a changed load drops its net's estimate until the
  next one. The margin under the limit covers the global routes, which read up
  to 25% above the placement estimate on branch nets.
* A load more than 400 um from its driver, or more than 250 um and seeing over
  115 ps, gets a buf_8 halfway, and the sizes are judged again. So does any
  slow load of a gate. Beyond 400 um the placement estimate misses the global
  routes by up to 50 ps, so the distance alone decides there.
* Every branch is brought to the mean arrival of its clock's registers at the
  slow corner, to which the port budgets also count. A chain of delay buffers
  gives back as many buffers as its registers lie late, and the buffers left
  are spread again along its wire, chains that hang on other chains included.
  A chain or a gate whose registers come early gets delay buffers.
* The sizes are judged once more, since the delay buffers change the loads of
  the nets that they join.

The tree of release 1.1 and this one are compared group by group in the clock
skew record of the runs.

Scan chains
~~~~~~~~~~~

The chains are stitched by place within each clock domain, across the gated
groups. A stitch of one gated group after another needs fewer hold buffers
after the tree, but the scan nets take part in global placement. Such a
stitch moves the traceback control, and the traceback symbol select then
drives long nets round the middle traceback pair and misses setup at the
slow corner.

Repair on the routes
~~~~~~~~~~~~~~~~~~~~

Global routing values some nets below their detailed routes (the traceback
symbol select, round the middle traceback pair, by 22 to 30%), and a clock
buffer sized on the placement estimate can still leave a clock pin over the
limit once routed. After detailed routing, make runs up to three rounds of
``flow/routed_repair.tcl`` on the routed database, each in a session of its
own. Each round reads the extraction of the routes as they stand
(``flow/extract_corners.tcl``) with sign-off's corner capacitance
(``scripts/corner_spef.py``), both corners loaded, and

* sizes up each clock buffer whose loads see more than 140 ps at the slow
  corner, and the driver of each net over a load or transition limit (design
  repair judges a net by its own estimate, not by the extraction, and can
  leave such a net over its limit);
* repairs load and transition with a margin of 5%, setup to 0.08 ns at the
  slow corner and hold to 0.02 ns at the fast corner;
* legalizes the new and resized cells with every other cell locked, and
  routes again only the nets of new, resized, moved or reconnected cells, by
  incremental global routing and the detailed router.

A round with nothing to change ends them. A resized clock buffer's net is
routed again, which moves the arrivals that its round repaired against, so
the next round judges the new routes.

Expected figures
~~~~~~~~~~~~~~~~

The tree stage gives the figures below on the base placement, with the
placement estimate of wires at nominal capacitance and the workload's
activity from a run of the tree's own netlist (``scripts/tree_power.py``).

================================  ========
Figure (tree stage, estimate)     Value
================================  ========
Tree cells, workload, typical     17.1 mW
Mean insertion, slow              2.71 ns
Skew, slow                        0.76 ns
Hold buffers after the tree       843
================================  ========

The tree-stage estimate of power reads high. On the same placement, a tree
of buf_16 gives 36.1 mW at the tree stage and 31.0 mW at sign-off on its
routed layout, a ratio of 0.86. This tree is therefore expected to draw
about 14.7 mW at sign-off. The rest of the block draws about 77.3 mW
(108.3 mW in all with that buf_16 tree), so the block comes to about 92 mW,
under the power goal of 95.0 mW. The skew lies mostly inside the three datapath
trees (0.30 to 0.46 ns at the slow corner), and hold repair covers it. The
measured figures and the trees compared are in the run records.

RTL freeze
----------

The RTL is frozen as it stands since commit 572ab16.
A later RTL change needs a reason from a report, a review finding or a failing
test, and is recorded with it.

=============================  =========================================
Figure                         Value
=============================  =========================================
Logic cells after synthesis    35,930
Standard-cell area             628,766 um2 (scan flops in, before the tree
                               and repair)
SRAM area                      493,467 um2 (eight macros)
Core at 52% and aspect 1.6     1858.08 x 1160.46 um (2,156,228 um2)
Die                            1884.96 x 1190.70 um (2,244,422 um2)
=============================  =========================================

The core is the cell and SRAM area over 0.52, 1.6 times as wide as it is
high, on the row and site grid, and the die adds a margin of 13.44 um
(15.12 um on the north and south edges, to the row grid).
The floorplan script carries these core and margin sizes as figures and
checks that they sit on the site and row grid, so a synthesis setting can no
longer move the outline.

Floorplan
---------

The core is a rectangle of aspect 1.6, long side east-west, sized for 52%
utilization of cells and macros at floorplan. Every SRAM has its pins on one
long edge and obstructs Metal1 to Metal4, and the flow keeps signals off
Metal5 over every SRAM, where the straps join its Metal4 supply pins. Only
TopMetal1 (upright, 3.28 um pitch) crosses an SRAM, with about 206 tracks over
a 784 um traceback bank once the supply straps are taken out. The floorplan
therefore avoids regions that are closed by a bank on the side that their
logic must reach.

* The branch 1 FIFO stands in the north-west corner and the branch 0 FIFO in
  the south-west corner, with their pins toward the middle.
* The converged bank faces the branch 1 FIFO, and the last-good bank the
  branch 0 FIFO, across a shared pin channel of about 120 um (two 40 um
  keep-outs and 40 um of rows). Each bank ends flush with its FIFO's east end,
  so the channel opens west to the stream pins and east to the taps.
* Two traceback banks stand in the north-east and south-east corners with
  their pins toward the middle, and the other two stand back to back across
  the middle, 100 um off the east edge. The east half of the core is thus two
  strips, each faced by the pins of two banks, which meet at both ends of the
  middle pair.
* Stream inputs are on the west edge (branch 0 lower half, branch 1 upper
  half), decisions on the east edge in the upper strip, clocks and resets on
  the north edge just east of the branch 1 FIFO, APB and sideband on the north
  edge between the clock pins and the north-east bank, and scan ports on the
  south edge.

The loop sits in the middle with the taps to its west and the traceback
control to its east. The floorplan script gives each region a density budget
and keeps the area next to C11 and the APB decode below the core's average for
the later ECO.

This arrangement replaces the first one, in which both traceback pairs stood
back to back and the coefficient banks stood on the north and south edges
from about 1,000 um. There the outer banks and the east halves of the
coefficient banks faced closed strips, and 317 nets crossed the two pairs
after global placement. Global routing, which derates TopMetal1 to about 130
tracks a pair, sent many of them round the banks' west end (one clock net of
223 um ran 1.25 mm), and the first whole sign-off run missed setup by 1.02 ns
on such nets. The middle pair of this arrangement is still crossed by about
290 nets after global placement, because the placer also spreads loop logic
into both strips. With the passage at the pair's east end, global routing
needed a third less TopMetal1 and 45 mm less wire than with the pair against
the edge.

The flow estimates wires with the resistance and capacitance per layer that
sign-off's extraction gives (``flow/layer_rc.tcl``, fitted by
``scripts/calibrate_rc.py`` to a routed layout). The platform's values put
Metal5 at 0.086 fF/um, and the extraction at 0.200 fF/um, so long Metal5 nets
were under-repaired at global route and missed sign-off by up to 1.2 ns.

The power grid uses Metal1 rails, Metal5 straps over the SRAMs joining their
Metal4 supply pins, and TopMetal1 straps across the core, which are the block's
supply pins. TopMetal2 is left to the chip grid. Signals route on Metal1 to
Metal5 and TopMetal1.

ECO revision: marginal-decision freeze
--------------------------------------

The ECO revision stops the coefficient update of a symbol whose tentative
decision is marginal. Everything above describes the base revision and holds
for the ECO revision too, except where this section adds to it. The ECO
revision is built from a copy of the base RTL with ``eco/rtl.patch`` applied
(``scripts/eco_sources.sh`` writes it to ``build/eco/rtl``).

Threshold and frozen updates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The APB register ``MARGIN`` holds an 8-bit threshold (see ``interface.rst``).
It is a configuration field like ``CTRL``. It crosses on the configuration
bus, its core copy ``cfg_margin`` is captured on ``clk_cfg`` and is cleared
only by ``rst_n``, and the reload transfer refills it.

Each frame takes one threshold T from ``cfg_margin``. A symbol n is *marginal
for the freeze* when the magnitude of eI(n) or eQ(n) exceeds T, with e(n) the
two 13-bit error values of C10. Its update is not applied, so no tap of either
branch takes it. This adds a fourth condition to the update rule of the
adaptation loop: the update from symbol n is applied only when n is not
marginal for the freeze. The quality count of the good-frame decision is unchanged, and a
frozen symbol is still counted there when it is marginal for quality.

T = 0 turns the check off. ``MARGIN`` resets to 0, so the ECO revision with
``MARGIN`` never written is cycle exact with the base revision.

Frame window of the threshold
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The threshold copy is loaded at the frame-start step of each frame, the step
that loads x(f) into the FFE input register (``head_frame_start`` high at a
step). That step also latches the end set and restarts the good-frame count.
In interval f-1 the C10 register holds e(f-14), whose update enable is formed
at that step with the old T. From interval f on, C10 holds e(f-13) and later
errors, which are judged with the new T. A frame starting at f, followed by a
frame starting at f', therefore judges e(n) for n = f-13 to f'-14 with its own
T, which is exactly the window of the good-frame count. For the first frame
after reset the window starts at n = 0.

This window is a choice. Judging each error with the T of its own symbol's
frame would need a second copy of T, or a T field carried through the 13
stages before C10, to cover the last 13 symbols of a frame. With the count's
window one copy is enough, and the reference model takes T per frame with the
same window.

A write to ``MARGIN`` applies from the next frame start after its capture in
the core, as for ``CTRL``. A value that the core captures in the cycle of a
frame-start step applies from the frame after it.

Structure and timing
~~~~~~~~~~~~~~~~~~~~

The compare is combinational logic between the C10 error registers
(``c10_error_i``, ``c10_error_q``) and the C11 update enable (``c11_update``)
in ``cmb_error``::

    c11_update <= c10_valid && c10_adapt && !(T != 0 && (|eI| > T || |eQ| > T))

No stage is added, so D = 14 and L = 17 are unchanged and the loop timing
above holds as written. The path from C10 to C11 gains two 13-bit magnitude
compares against 8 bits and an AND term.

The ECO revision adds 24 flops:

================  ==============  ================  ====  =====  ==============
Register          Instance        Clock             Bits  Reset  Cleared by
================  ==============  ================  ====  =====  ==============
``margin``        ``u_apb_regs``  ``pclk_apb``      8     0      ``presetn``
``cfg_margin``    ``u_apb_regs``  ``clk_cfg``       8     0      ``rst_n``
``margin_frame``  ``u_error``     ``clk_step``      8     0      ``rst_n``
================  ==============  ================  ====  =====  ==============

``margin_frame`` is the frame copy of T. It sits on the datapath clock with
its load enable on ``head_frame_start``, near ``c11_update``.

Existing registers change their next state only in these places:

=============================  =================================================
Register                       Change
=============================  =================================================
``u_error.c11_update``         low for a symbol marginal for the freeze
``u_apb_regs.send_pending``    set by a write to ``MARGIN``
``u_apb_regs.wait_config``     set by a write to ``MARGIN`` while a transfer
                               is in flight
``u_apb_regs.pready``          held low by that wait
``u_apb_regs.finished``        held low by that wait
``u_apb_regs.prdata``          not loaded during that wait, and loaded with
                               ``margin`` instead of 0 by an access to 0x008
=============================  =================================================

The enables of ``ctrl_adapt``, ``good_limit`` and the profile table are the
same functions as in the base revision, because each is qualified by its own
address. Every other existing register is unchanged.

Physical change
~~~~~~~~~~~~~~~

The ECO revision is a metal-only change of the base's final database, made
on the spare cells that the base holds (section Spare cells and metal-only
change). Every cell of the base, fillers included, keeps its master and
place, and the clock tree, SRAMs, power grid, pins and outline stay as they
are.

* The added logic is derived by hand as new next-state functions of the
  changed registers (``eco/margin_patch.v``). ``send_pending`` resets to 1,
  so the base netlist keeps it inverted in a flop that resets to 0, and the
  patch works on that stored value.
* The 24 flops of the table above are spare flops that the base already
  clocks, resets and stitches: ``margin`` in the APB group on ``pclk_apb``,
  ``cfg_margin`` in the configuration group on ``clk_cfg``, and
  ``margin_frame`` in the C11 group on the leaves below ``c11_update``'s
  clock gate. They keep their spare names
  (``u_apb_regs.apb_spare_flop_*``, ``u_apb_regs.cfg_spare_flop_*``,
  ``u_error.c11_spare_flop_*``), and the scan chains keep their lengths.
* The compare and the frame copy's next state are mapped onto the C11 group
  alone, which stands at the C10 error registers, since a cone spread between
  registers some 450 by 580 um apart missed setup by 3.9 ns in release 1.0's
  first routed trial.
* The crossing from ``margin`` to ``cfg_margin`` is qualified like the rest of
  the configuration bus. Its entry in the ECO revision's own sign-off part
  names the spare flops, and the func SDC's bound on ``u_apb_regs.cfg_*``
  pins covers them.

Release 1.1's ECO, which added and placed its cells on a base without spares,
is described in the release accounts (runs).

Spare cells and metal-only change
---------------------------------

The base carries a pool of spare cells, so that a change after its base
masks can be made in the metal and via masks alone. The ECO revision is such
a change: it uses spares that the base already holds, and adds, removes,
resizes or moves no cell, fillers included. Sign-off's ``[frozen]`` keeps
``base_layers`` with the ports, pins, pin order, outline and clock tree.

Known change on the spare types
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The patch of the ECO revision (``eco/margin_patch.v``) was mapped with a
Liberty that holds only the spare types below (255 gates with the buffers
among the types, which ABC needs and did not use). Its cones fall into three
regions.

=========================================  ======  =====  =================================
Cone                                       Gates   Flops  Region
=========================================  ======  =====  =================================
C11 compare (``c11_update`` next state)    123     8      C10 error registers
Frame copy (``margin_frame`` next state)   15             (frame copy flops in this group)
APB decode, read data, handshake, clear    117     8      APB registers
Configuration copy (``cfg_margin``)        0       8      configuration registers
=========================================  ======  =====  =================================

The change uses 255 gates and 24 flops, plus buffers for its long nets,
against the specification's 300 spares used. The APB cone includes the
synchronous clear of ``margin`` after ``presetn`` (section Clocks and
resets). With 27 buffers and 3 diodes, release 1.3's ECO takes 309 spares,
9 more than that figure, while it adds and moves no cell. The C11 compare reads 26
C10 error bits and the 8 threshold bits, and gives one result. In the base
the C10 error registers lie within about 140 by 50 um, some 330 by 550 um
from ``c11_update``. The C11 group therefore stands at the C10 error
registers, so that the cone's inner nets stay within the group and only its
result travels to ``c11_update``, driven by a spare buf_4 (137 fF over
880 um gives 0.34 ns at slow). A cone spread between distant registers missed
setup by 3.9 ns in release 1.0's first routed ECO trial. The compare is mapped
onto the C11 group alone, and the group is sized for the whole cone.

Pool
~~~~

Groups are made after global placement (``flow/spares.tcl``), before the
scan chains are stitched and before the clock tree. Each group is a block of
rows at the nearest free place to its anchor and at least 60 um from every
SRAM, placed firm, with its flops at the row ends, so that their clock leaves
need not cross the gates, and two free sites beside every cell to give each
pin a second access track. Blockages over each row's free end and over two
sites on either side of the group keep other cells out until the fillers go
in (``flow/fill.tcl``). Without them detailed placement put 35 cells into the
C11 group's rows, 22 of them abutting a spare.

==========================  ============================  =====  ======  ==========================
Group                       Anchor                        Gates  Flops   Clock of the flops
==========================  ============================  =====  ======  ==========================
``u_error.c11_spare``       C10 error registers           214    12      loop datapath gate
``u_apb_regs.apb_spare``    APB read data and handshake   190    12      APB register gate (pclk)
``u_apb_regs.cfg_spare``    configuration registers       12     12      configuration capture gate
``spare_<column>_<row>``    6 by 4 grid over the core     15     0 or 1  ungated ``clk``
==========================  ============================  =====  ======  ==========================

Gates count buffers and delay cells, but not diodes. The C11 and APB groups
hold the mapped counts of each type with about 40% more, and every type at
least twice. The configuration group holds eight
buf_2 and two buf_4 for the long nets of ``cfg_margin``, and the APB group ten
buf_2 for the fanout of its decode. A general group holds two inverters, two
NAND2, two NOR2, one each of AOI21, OAI21, XOR2, XNOR2 and MUX2, a buf_2, a
buf_4, two delay cells (dlygate4sd3_1) and an antenna diode. A general group
with a register of the ungated clock within 100 um takes a scan flop on that
register's clock (4 of the 24). Farther ones hung on buf_16 leaves up to
1.5 mm long in a trial tree, with 0.475 ns at the clock pin.

The grid's pitch is 310 by 290 um, so that no point of the core is more than
300 um from a group's centre (half a pitch each way). A fix at the farthest
register then adds at most 600 um of wire to its path, out and back. A unit
spare gate drives one such leg (47 fF) in 0.28 ns at slow, and a buf_4 in
0.22 ns, so a fix there costs about 0.5 ns of the path's slack. Groups that
would land on an SRAM move to the nearest free place.

The pool takes 12,354 um2, of which 1,822 um2 are tie cells, and the
floorplan check finds it 1.81% of the other cells' area after placement.

====================  =====  ====================  =====
Type                  Count  Type                  Count
====================  =====  ====================  =====
sg13g2_inv_1          113    sg13g2_xnor2_1        33
sg13g2_nand2_1        112    sg13g2_mux2_1         61
sg13g2_nor2_1         104    sg13g2_buf_2          48
sg13g2_a21oi_1        70     sg13g2_buf_4          32
sg13g2_a22oi_1        19     sg13g2_dlygate4sd3_1  64
sg13g2_o21ai_1        92     sg13g2_antennanp      36
sg13g2_xor2_1         28     sg13g2_sdfrbpq_1      40
sg13g2_tielo          251
====================  =====  ====================  =====

Every gate input, diode and flop data input is tied low by a tie cell of its
group, at most 8 loads a tie (the Liberty's fanout limit), and gate outputs
are left open. Spare gates and tie cells are do-not-touch, so that repair
neither sizes nor removes them. Spare flops are scan flops with reset. Each
takes the clock, reset and scan enable of a reference register (``c11_update``,
``ctrl_adapt``, ``cfg_adapt``, or the nearest register on the ungated clock),
becomes a sink of that clock's tree, and is stitched by place into its
domain's chain like any other flop.

Names
~~~~~

Sign-off pairs the cells of the two revisions by name for its cell figures,
and by master and place for ``base_layers``. In a trial on release 1.1's
final database, two spares rewired in place counted as no change, and one
spare renamed counted as a cell removed and a cell added while
``base_layers`` still passed. A spare with no signal pin connected is not
counted in the base, and counted as added once connected, which is why the
diodes are tied as well. Equivalence pairs registers by behaviour where names
differ: on release 1.1's ECO revision with its 24 new flops and their nets
given spare names in shuffled order, sign-off's equivalence passed in 20 s.

A spare therefore keeps its name when it takes a function, and each group's
spares are named under the hierarchy of the registers that they serve. The
func SDC's bound on ``u_apb_regs.cfg_*/D`` then covers the configuration
spares, so the path from a ``margin`` spare (pclk) to a ``cfg_margin`` spare
(``clk_cfg``) keeps its crossing bound. Timed as synchronous, 7 pclk periods
against 20 clk periods would leave about 14 ps before the 0.21 ns
uncertainty. The ECO revision's sign-off part names the spare flops in its
qualified crossing entry. No new sink joins the clock tree, so ``[frozen]``
needs no exception.

The metal-only ECO
~~~~~~~~~~~~~~~~~~

``make eco`` derives the ECO revision from the base's final database.

#. The ECO RTL is synthesised again as the equivalence reference
   (``files.synth``).
#. The patch is mapped onto the spare types that the pool holds.
#. Each patch cell is assigned a free spare of its type: the compare and the
   frame copy in the C11 group, the APB logic in the APB group, ``margin``,
   ``cfg_margin`` and ``margin_frame`` to the flops of the APB,
   configuration and C11 groups. Within a group the assignment goes by wire
   length to the cell's placed neighbours. A spare whose pins lie under held
   wiring is skipped.
#. An input of the patch on a buffered net is taken from the net of that
   buffer tree whose driver is nearest to the group that reads it.
#. The used spares are disconnected from their ties and connected as the
   patch says, and the changed registers' data pins move to the patch.
#. A touched net over the fanout limit of 8 hands its new loads, 8 at a
   time, to spare buffers of their group beside them.
#. A new load more than 300 um from its net's driver goes behind a spare
   buffer at the driver: one of the driver's own group where the driver is a
   spare (the compare's result to ``c11_update``, ``cfg_margin`` to the frame
   copy), or one within 300 um of a base driver (``head_frame_start``,
   ``c11_update``'s base enable).
#. Only the touched nets are routed (new nets, the ties that lose loads, the
   nets of changed data pins and of flop outputs that gain loads). Every other
   net keeps its wiring, clock nets included. A clock leaf's wiring is redone
   only as a last resort, listed by the stage with its reason and timed by
   sign-off. The tree's cells, places and sinks stay as ``clock_tree``
   holds them.
#. A gate pin that breaks the antenna rules after routing takes a free spare
   diode of the nearest group, and its net is routed again, in up to three
   rounds. Fillers stay as they are.
#. The touched nets' endpoints are timed at slow and fast in both modes on
   the flow's extraction, against 0.5 ns of setup and 0.05 ns of hold, and any
   miss stops the stage. A hold miss would take a spare delay cell and a late
   path a spare buffer; the stage does not make those fixes by itself, and the
   known change needed none.

The project's frozen check covers what sign-off's ``[frozen]`` does not
judge: the wiring of every net that the change does not touch, clock nets
among them, and the power grid's wires. ``make signoff`` plants two faults
for it, a clock net rerouted without being listed and a held signal net
rerouted. Moved and added cells are left to sign-off's ``base_layers`` and
cell figures.

The metal-only ECO is the ECO revision's build (``make eco``, variant
``eco``). The all-layer ECO of release 1.1, which added cells, stays buildable
from that release's commit only.
