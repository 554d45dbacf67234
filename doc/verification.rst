Gakyid-CMB verification
=======================

The reference model in ``model/`` is exact in symbols at the ports. Its
generator writes each test case into ``tests/cases/NAME/``, and the
self-checking testbench in ``tb/`` reads those files, drives the ports with
random gaps and back-pressure where the case allows, and checks every decision
and the AXI4-Stream and APB protocols. The files are generated and committed
with their generator (``model/gen_cases.py``).

Case files
----------

All files are read with ``$readmemh``. Each ends with a line of all ``f``
digits, which is never a valid entry.

==============  ======  ==========================================================
File            Width   Line
==============  ======  ==========================================================
branch0.hex     36 bit  ``{3'b0, tuser, tdata[31:0]}``: branch 0 words in order
branch1.hex     36 bit  as branch 0, for branch 1
sideband.hex    16 bit  ``{mode[3:0], 4'b0, 4'b0, profile[3:0]}``, one line for
                        each frame in write order (see below)
config.hex      44 bit  ``{paddr[11:0], pwdata[31:0]}``: APB writes done after
                        reset and before any stream word
expect.hex      20 bit  ``{3'b0, tuser, tdata[15:0]}``: every decision the model
                        gives, in order
banks.hex       44 bit  ``{paddr[11:0], prdata[31:0]}``: APB reads after the
                        streams end and the last frame start has settled, with
                        the values expected
info.hex        32 bit  line 0: words in branch0.hex, 1: words in branch1.hex,
                        2: decisions in expect.hex, 3: flags (bit 0: the case
                        needs the two branches sent in lockstep without gaps,
                        bit 1: the SKEW bit is expected set at the end, bit 2:
                        the SLIP bit is expected set at the end), 4: first
                        branch word index from which SKEW is checked clear
==============  ======  ==========================================================

Sideband modes: 0 sends the word 8 cycles after the first marker of the
previous frame is accepted (for the first frame, 8 cycles after reset
release and configuration); 1 sends it exactly two cycles before the frame's
first marker is accepted; 2 sends it one cycle before (too late, so it binds
to the next frame); 3 sends the profile twice, an unrelated profile first and
this one four cycles later. The model computes the binding that the
specification's rule gives for each mode.

The bench may not reach all of ``expect.hex``: decisions of the last symbols
stay inside the block. It checks that every decision that comes out matches
the next line, and that at least the file's count minus 256 came out.

Runs
----

=====================  ==========================================================
Run                    Purpose
=====================  ==========================================================
test=workload          sustained 256-QAM with profile changes, all tvalid and
                       ``m_axis_tready`` high: prints
                       ``FIGURE symbols_per_kcycle N``; activity for power
test=gaps              random gaps and back-pressure, every constellation and
                       profile switching
test=skew              skew 0 and 200 with ``m_axis_tready`` low for 300 cycles
                       mid-frame, then skew 201 (R1)
test=phase             traffic started at several phases of a frame at skews
                       -200, 0 and +200 (R2)
test=profiles          first use of a profile, A to B to A, old-frame updates at
                       a swap, bank readback (R3, R5, R10, R12)
test=sideband          doubled, late, exact-lead and early words, a marker
                       dropped on branch 1 (R8, review case 4)
test=resets            each reset alone and together, mid-traffic, at the
                       minimum length, in each cycle of a bank-write handshake,
                       access in the first cycle after each reset (R9, review
                       case 5)
test=apb               every register and bank during traffic and idle, under a
                       watchdog (R4)
test=backpressure      ``m_axis_tready`` toggling every cycle and in bursts (R7)
test=slip              a relock that drops 100 symbols on branch 1 (review
                       case 2)
test=fade              a fade on a profile with a valid last-good set (review
                       case 1), prefetch across an idle pause (review case 3)
test=idle              streams invalid and APB quiet after configuration, for
                       the idle power figure
=====================  ==========================================================

R6 (the F1 and F2 stages in the loop) and R11 (one access per bank and cycle)
are checked by every run with adaptation on, the second by an assertion in the
traceback.

Own checks
----------

``scripts/fourstate.sh`` runs the RTL in Icarus from an unknown start, with
``tb/fourstate_tb.sv`` driving the idle case after both resets, and fails when
a control output (both ``tready``, ``m_axis_tvalid``, ``m_axis_tuser``,
``pready``, ``pslverr``, ``scan_out``) or valid decision data is unknown in any
cycle. The patch ``tests/faults/out_valid_no_reset.patch`` removes the reset
of the output buffer's occupancy and makes it fail; the sign-off configuration
plants it as a fault.

Mutants
-------

The sign-off command draws 30 mutants over all modules and 20 in control
logic. Of the survivors in the last draw, these were read and left:

* ``offset < 0`` stuck at 0 in the tentative point of ``cmb_error``. Below the
  lowest level the mutant takes the highest block of the residue instead of
  the lowest, which gives an error of the same sign and a larger magnitude.
  The base design uses only the sign and the marginal flag, both unchanged, so
  the mutant is equivalent until a check on the error's magnitude is added.
* The clock of ``u_gate_acc`` inverted, and the first stage of the core reset
  synchronizer stuck at 1. Both move events by half a cycle or one cycle,
  which the ports do not fix.
* ``configured`` stuck at 1 in the step condition. The streams' ``tready`` is
  held low until the configuration arrives, so no symbol can be stepped
  earlier and the term is redundant.
* The frame-age compare of the read side inverted, an inverted marker
  condition in the open-marker profile, and APB served ahead of a needed
  prefetch. These need a marker dropped on branch 0 and an APB bank write in
  the cycle a prefetch becomes due; no case has them yet, which is a known gap.
