Make signoff runs of release 1.3
================================

Release 1.3 mends two faults of the base RTL, so both revisions were laid
out again from a new base run. Each make signoff run is ``make signoff`` in a
fresh clone of the commit named, beside the locked limits, with an empty
build folder and no arguments (8 threads for the base, 6 for the ECO). Runs 1
to 14 are in the records of releases 1.0 to 1.2.

The faults and their tests
--------------------------

APB bank and ``VALID`` accesses waited while the prefetch target changed. The
bank port served an armed APB access only while no fetch was due or running,
and a pending profile that changes faster than a fetch ends (2 x TAPS reads)
restarts the fetch each time. Commit 2e1a250 serves write-back, then APB, then
the prefetch.

Each reset reached the other domain's unreset registers at its own edge. The
synchronized ``rst_n`` asserted at once in the ``pclk`` domain and entered
``send``, ``core_done``, ``config_write`` and the ``pslverr`` terms, and
``presetn`` did the same to the ``clk`` side's capture enables and cleared
the configuration bus as the core captured it. Commit 2e1a250 passes each
cross-domain reset through one flop of the receiving clock (``cmb_reset_retime``),
clears the other domain's handshake halves synchronously from it, takes the
APB pin registers and the core's read data register out of reset, and clears
the configuration registers from the second ``pclk`` edge after ``presetn``.

The tests were written against the RTL of d1859b8 and fail there:

==========================================  ==========================================================
Check                                       Result on d1859b8
==========================================  ==========================================================
test=starvation (bench, after test=apb)     ``read of CONV word 232 took 1056 pclk cycles of access
                                            phase``, BENCH FAIL
``scripts/reset_crossings.sh``              RESET CROSSINGS FAIL, 26 errors, for example
                                            ``config_write changed between two edges of pclk``
                                            at an ``rst_n`` edge 0.4 ns after a ``pclk`` edge, and
                                            ``presetn config: 233 changes off edges (cfg_clock_enable
                                            19 ctrl_adapt 19 presetn_clk 186 profile[3] 9)``
==========================================  ==========================================================

On the mended RTL the longest core access under sideband bursts takes 7
``pclk`` cycles of access phase (12 allowed), and the reset-crossing check
passes with no change off an edge in any of its six sweeps. The planted fault
``tests/faults/reset_raw_term.patch`` fails it (333 changes off edges in the
``rst_n`` sweep over configuration writes).

Two changes followed from the bench:

* The existing resets run failed on the mended RTL: an access whose answer
  stood at the APB side when ``rst_n`` fell now ends normally one ``pclk``
  cycle after the old check allowed, which the interface note permits. The
  check and the specification's wording moved to match (db7cc2c).
* The sign-off command's mutants check caught 25 of the 30 drawn over all
  modules, against 26 needed. Mutant 20, the rst_n retiming flop without its
  ``presetn`` clear, starts the transfer after ``presetn`` one ``pclk`` cycle
  early. test=resets now times a configuration write in the first cycle
  after ``presetn`` (7 cycles of access phase, 6 with the mutant), and the
  draw catches 26 (59d457c).

The flow check then counted the three retiming flops' D pins as
unconstrained endpoints in shift, where ``test_mode`` routes the reset ports
straight to them. The shift SDC holds them at 1, since the tester holds both
resets released while it shifts (59d457c).

Development base on 2e1a250
---------------------------

A base built by hand-run stages in the working tree reached +0.101 ns after
the tree and +0.18 ns setup and +0.05 ns hold after the routed repair on the
flow's view. The metal-only ECO on it stopped in the spare assignment::

    assign_spares: the groups lack spares: {('u_apb_regs.apb_spare', 'sg13g2_inv_1'): 7,
        ('u_apb_regs.apb_spare', 'sg13g2_o21ai_1'): 4, ('u_apb_regs.apb_spare', 'sg13g2_a21oi_1'): 3,
        ('u_error.c11_spare', 'sg13g2_a21oi_1'): 2}

The patch's synchronous clear of ``margin`` took ABC's mapping from 230 to
255 gates, 138 in the C11 cones and 117 in the APB cone. Commit aa9de9d
resizes the two groups to the mapped counts with about 40% more, as before:
196 gates in the C11 group (218) and 172 in the APB group (140).

Run 15: commit aa9de9d
----------------------

Started at 10:45. Global routing's repair ended at -0.063 ns, and the first
round of the routed repair stopped::

    u_fifo1.u_sram.u_macro/A_DIN[19]        0.60    0.64   -0.04 (VIOLATED)
    Error: routed_repair.tcl, 144 routed repair: no larger size for hold23755 (sg13g2_dlygate4sd3_1)

A hold delay cell, of which the kit has one size, drove an SRAM data pin
over the pin's transition limit. Commit 8c67333 left such a driver to design
repair, which in the first round of a development run on run 15's database
did not buffer the net (still 0.64 ns afterwards). Run 16, of 8c67333, was
stopped in its routing for that reason.
Commit bb4e097 inserts a buf_2 before the pins over their limit, named (the
command crashed while naming an unnamed buffer) and with a placement estimate
in that round, since the new nets have no global route. On run 15's routed
database the round then ended with no pin over its limit.

Run 17: commit bb4e097
----------------------

Started at 12:05. Global routing's repair ended at -0.063 ns, and the routed
repair's first round inserted the buffer::

    Driver hold23755 sg13g2_dlygate4sd3_1 has no larger size: buf_2 in front of {u_fifo1.u_sram.u_macro/A_DIN[19]}
    Routed repair round 1: 39 cells new, resized, moved or reconnected; 417 nets routed again

The second round changed 10 cells, the third nothing, and the base's
sign-off passed (30 checks). The ECO's assignment stopped::

    assign_spares: 75 spares under clock wiring are not used, 433 under signal wiring only
    ValueError: min() iterable argument is empty

The pool check counted the spares under clock wiring, which the assignment
then passes over, and among them enough of the APB group's mux2_1 to leave it
four short. Commit 8273104 counts only usable spares and lets the APB cone
take a type that its group has run out of from the nearest general groups.
On run 17's base the assignment then stopped on a decode input with 9 new
loads, tied to a buffered net that already had 7, so that the fanout split
had no room for its two buffers (``net21542 keeps 7 base loads, too many for
one level of buffers``). Commit 4455cb4 prefers a net with room for the
buffers. With both, the ECO built on run 17's base in a scratch folder
(``make eco`` with the base's stages held old), and its sign-off passed 31
checks; only ``record`` failed, since the committed record was release
1.2's. Run 18, of 8273104, was stopped in its synthesis for the second fix.

Run 19: commit 4455cb4
----------------------

Started at 13:02. Synthesis to GDS took 56 minutes, and the base's final
database, netlist and figures are the same as run 17's (``6_final.def``,
``6_final.v`` and every sign-off figure compared). The base's sign-off
passed::

    SIGNOFF PASS gakyid_cmb-base: 30 passed; not applicable: frozen, rebuilt, levels, record
    setup +0.087 ns (func, slow), hold +0.061 ns (func, fast), power 91.96 mW (clock network 15.82 mW),
    IR drop 0.157% (VDD), clk skew 0.418 ns, port skew 0.179 ns

The mutants check caught 26 of 30 over all modules and 16 of 20 in control
logic, and the bench printed ``core_access_cycles_max`` 7 and 215 reset
edges in each of its six sweeps.

The ECO built beside the base's steps from 13:58 to 14:46. Its assigner
passed over 75 spares under clock wiring (433 lay under signal wiring only),
took four mux2_1 of the APB cone from general groups, and put 10 spare
buffers on nets over the fanout limit and 17 in front of far loads; three far
loads of ``cfg_spare_flop_6``, ``_8`` and ``_9`` found no free buffer and
stayed on their nets. The first routing took 6 passes (20, 9, 3, 1, 1 and 0
violations) and routed 795 nets. One antenna round took 3 spare diodes and
routed 51 nets in 6 passes, after which no gate pin broke the rules. The
touched nets' 460 endpoints (346 in shift) had at least +0.765 ns of setup at
slow and +0.137 ns of hold at fast on the flow's extraction. The ECO's
sign-off passed::

    SIGNOFF PASS gakyid_cmb-eco: 31 passed; not applicable: rebuilt, levels, record
    cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 799,
    setup +0.089 ns, hold +0.064 ns, power 92.01 mW

The own steps passed in both revisions: the four-state run, the reset-crossing
check (six sweeps, no change off an edge), scan shift of 8 chains and 5,040
flops (and the wrong chain report failed), idle power 5.67% in each, clock
slew at every tree pin in both modes and at every corner (8,994 pins; 137.8,
107.4 and 89.9 ps worst at slow, typ and fast) with its negative tests, the
flow, floorplan, pin-order and antenna checks with theirs, and the ECO's
frozen check: 812 nets routed by the ECO, 45,980 held signal nets and all
1,655 clock nets unchanged, and both planted faults failed it. C11 keeps
+2.512 ns after the compare (+5.866 ns in the base). The run ended at 15:22
with ``make signoff: every step passed``, 2 h 20 min after its start.

=======================================  ====================  ====================
Figure                                   Release 1.2 (run 14)  Release 1.3 (run 19)
=======================================  ====================  ====================
Base setup at slow, hold at fast         +0.123, +0.069 ns     +0.087, +0.061 ns
ECO setup at slow, hold at fast          +0.123, +0.068 ns     +0.089, +0.064 ns
Power, base (clock network)              92.86 mW (16.03)      91.96 mW (15.82)
clk skew, port skew (base)               0.351, 0.180 ns       0.418, 0.179 ns
Idle power                               5.99%                 5.67%
C11 after the compare                    +1.885 ns             +2.512 ns
Spares used by the ECO                   276                   309
Nets rerouted by the ECO                 666                   799
=======================================  ====================  ====================

Base setup at slow is under the release's own target of +0.10 ns, though
over sign-off's limit of 0, and the ECO uses 9 spares more than the 300 that
the specification takes as its measure for a metal-only change. Both are
listed as open in the README.

Release runs
------------

In a clone at commit 267d4fd (run 19's ``runs/signoff.csv`` committed, pending
list empty), with run 19's build folder, each with an output folder of its
own::

    signoff run signoff/gakyid_cmb.toml -j 4 --release
    SIGNOFF PASS gakyid_cmb-base: 31 passed; not applicable: frozen, rebuilt, levels

    signoff run signoff/gakyid_cmb.toml -D variant=eco -j 4 --release
    SIGNOFF PASS gakyid_cmb-eco: 32 passed; not applicable: rebuilt, levels

An earlier base release run at 099d80b, with only the base's rows recorded,
passed the same way. Release 1.3 is commit 4455cb4, with both revisions
signed off.
