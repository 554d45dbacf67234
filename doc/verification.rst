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
                       case 5), then test=reset_crossings (+also)
test=apb               every register and bank during traffic and idle, under a
                       watchdog (R4), then bank writes that meet the write-back
                       of each frame start, then test=starvation (+also)
test=reset_crossings   each reset alone swept in 0.7 ns steps over a
                       configuration write that waits behind a transfer, core
                       reads and bank writes: outcomes at the ports
test=starvation        the pending profile changed every 1 to 2 x TAPS + 1
                       cycles for 3,000 cycles each, with CONV and GOOD reads,
                       VALID rewrites and bank writes, each within 12
                       ``pclk`` cycles of access phase
test=backpressure      ``m_axis_tready`` toggling every cycle and in bursts (R7)
test=slip              relocks that drop 100 symbols on branch 1 and on branch 0
                       (review case 2), a marker dropped on branch 0
test=fade              a fade on a profile with a valid last-good set (review
                       case 1), prefetch across an idle pause (review case 3)
test=idle              streams invalid and APB quiet after configuration, for
                       the idle power figure
=====================  ==========================================================

R6 (the F1 and F2 stages in the loop) and R11 (one access per bank and cycle)
are checked by every run with adaptation on, the second by an assertion in the
traceback.

ECO revision
~~~~~~~~~~~~

The ECO revision adds the ``MARGIN`` register and freezes the coefficient
update of a marginal symbol. The model takes T per frame, judging e(n) from
13 symbols before the frame start to 14 before the next start, and with T = 0
it gives the base outputs (``model/test_model.py`` checks both, the window
edges and the compare against T and T + 1). Its testbench is the base
testbench with ``eco/testbench.patch`` applied by ``scripts/eco_sources.sh``.
The base runs stay as they are and run on the ECO revision with T = 0. Only
``test=apb`` changes its register part, because 0x008 is now mapped: it
writes ones and a pattern to ``MARGIN`` instead of checking 0x008 as unmapped,
and ``test=apb`` and ``test=resets`` read ``MARGIN`` back with the other
configuration registers.

The sign-off command takes at most twelve runs, and the base bench already
has twelve. Each ECO test therefore runs after a base test in the same
simulation, named by ``+eco=NAME``, and starts from both resets. The margin
cases come from ``model/gen_cases.py`` like the others. A case whose T changes
between frames has ``margin.hex``, a 64-bit line for each write:
``{4'b0, mode[3:0], branch 0 word[23:0], branch 1 word[23:0], T[7:0]}``,
where the words are the first markers of the frame from which T applies. In
mode 0 the bench holds those markers until the FIFOs have drained and the
write has reached the core, and every second such write follows a ``CTRL``
write at once, so that it waits for that transfer. In mode 1 the bench lets
the markers go 0 to 16 ``clk`` cycles into the write, so the capture can fall
on either side of the frame start.

=============================================  ===============================================
Run                                            Checks
=============================================  ===============================================
test=profiles +eco=margin                      ``MARGIN`` reads 0 after reset, bits 31:8 read
                                               0 and byte address bits are ignored.
                                               margin_levels: T = 40 from the configuration,
                                               then 8, 0, 24 and 6 written between frames of a
                                               256- and a 128-QAM profile, a noisy frame.
                                               margin_full: T = 255 with errors above 255 on a
                                               64-QAM frame at gain 1.7. margin_window (E1): T
                                               from 0 to 20 and back between frames of one
                                               profile, with large errors at 14 and 13 symbols
                                               before both starts and at 5 before the first.
test=sideband +eco=margin_swap                 margin_swap: ``MARGIN`` written while the
                                               markers of a profile change are let go, three
                                               times, 0 to 3, 4 to 8 and 9 to 16 cycles into
                                               the write, then a noisy frame that the new T
                                               freezes.
test=backpressure +seed=3 +eco=margin_resets   margin_resets (T = 40): ``rst_n`` alone after two
                                               and after three configuration writes with
                                               ``MARGIN`` among them, and in mid-traffic, where
                                               only the reload restores T. ``presetn`` alone in
                                               mid-traffic (``MARGIN`` reads 0, and a write in
                                               its first ``pclk`` cycle reads back), both resets
                                               and each alone from a random state that includes
                                               ``MARGIN`` writes. Then each reset alone in every
                                               ``clk`` cycle of a ``MARGIN`` write that waits
                                               behind a ``CTRL`` write (E5, below), and the
                                               whole case.
=============================================  ===============================================

The generator checks each margin case before it writes it. T from the
configuration and every write between frames must change the decisions or
the banks read at the end, a mode 1 write must give the same decisions and
banks whichever frame takes it, and in margin_window a window of 12, 14 or 0
symbols instead of 13 must change the decisions. Every case also decodes
without error after settling. The resets case, which the E5 part plays with
T = 0, must differ before decision 100 when T is 40 or 20 in its
configuration (both differ from decision 23).

The E5 part follows the interface's two outcomes for a reset during a waiting
``MARGIN`` write. It first times an undisturbed ``MARGIN`` write alone and right
behind a ``CTRL`` write (50 and 70 ns here, so the write waits one ``pclk``
cycle for the transfer). The write behind ``CTRL`` is then repeated after both
resets, and one reset alone is asserted for 80 ns at a random point of each
``clk`` cycle from the write's setup phase to two cycles past its undisturbed
end, 13 cycles in all:

* ``rst_n``, with T = 0 in the core and the case's T = 40 written. The write
  must end without ``pslverr``, and before ``rst_n`` is released when the reset
  fell while it was open. ``MARGIN`` must then read 40, and the first 100
  decisions of margin_resets must match, so the reload carried T to the core.
* ``presetn``, with T = 40 in the core and 20 written. ``pready`` must stay low
  while ``presetn`` is low, as in every run, and the bench drops the access the
  way a master in reset does. ``MARGIN`` must read 0 after the release, and the
  first 100 decisions of the resets case must match its T = 0 model, so neither
  value is left in the core after the transfer that follows the release.

The interface gives no cycle count for the end of the wait after ``rst_n``. We
take the reset section's rule that a reset reaches the other domain at once,
and that its minimum length covers the release of every handshake, so the write
must end before a pulse of the minimum length ends. The bench sees the wait
only at the ports. It counts a reset as falling in the wait when it falls after
an undisturbed write would have ended and before this one ends, which was 2 to
4 of the 13 cycles for each reset with seeds 1 to 9.

The three runs passed with the ECO revision's RTL in ``signoff run --only
design,bench`` on ``eco/design.json`` (all twelve runs, 18 s for the bench
check), and with seeds 2 to 9 of each ECO test on the same Verilator build.
With the E5 part added, ``signoff run signoff/gakyid_cmb.toml -D variant=eco
--only bench`` passed all twelve runs (19 s for the bench check), and seeds 1,
2 and 4 to 9 of the margin_resets run passed on a Verilator build with the same
options. That run grew from 216 to 403 microseconds of simulated time (30,674
to 57,265 ``clk`` cycles, 0.34 to 0.54 s of wall time). The base bench
(``-D variant=base``) gave the same logs run for run, apart from the wall
times. The same bench fails where it should:

==================================================  =============================================
Input                                               Outcome
==================================================  =============================================
base RTL                                            all three ECO tests fail (``MARGIN`` reads 0,
                                                    9 to 198 decision errors)
cases from a model with a window of 12, 14 or 0     ``+eco=margin`` fails (26 to 40 decision
                                                    errors, 20 bank words)
cases from a model that ignores T                   all three ECO tests fail
cases from a model that freezes at abs(e) >= T      all three ECO tests fail
RTL in which ``rst_n`` drops a waiting write        ``+eco=margin_resets`` fails in the E5 part
(``wait_config`` term of ``config_write`` gated     (``MARGIN`` reads 0 after 3 of the resets,
by ``rst_n_pclk``)                                  30 decision errors)
RTL in which the wait holds while ``rst_n_pclk``    ``+eco=margin_resets`` fails in the E5 part
is low                                              (4 writes end at 190 ns, after the release)
RTL with no transfer after ``presetn``              ``+eco=margin_resets`` fails in the E5 part
(``send_pending`` reset to 0)                       (resets case from decision 23, 200 errors)
RTL in which the reload leaves ``cfg_margin`` at    ``+eco=margin_resets`` fails before the E5
its reset value                                     part (``rst_n`` after two writes)
==================================================  =============================================

These inputs were made on throw-away copies. The first three RTL inputs pass
the bench as it was before the E5 part. In the same way, a copy of
margin_swap in which the frame does matter (T = 10) showed that the delay
bands put the capture on both sides of the frame start with this RTL: delays
up to 5 cycles gave the later frame and delays from 6 the earlier one. A copy
of the bench that prints the wait states showed 2 or 3 for the ``MARGIN``
writes that follow a ``CTRL`` write, against 1 for the others.

Coverage and mutants of the ECO revision came from ``signoff run
signoff/gakyid_cmb.toml -D variant=eco --only design,bench,coverage,mutants``
on commit 26939c5. Coverage is 99.4% of lines and 98.2% of branches. The
benches catch 27 of 30 mutants over all modules and 18 of 20 in control
logic. One mutant fell in the new logic (``c10_error[axis] > threshold``
inverted in ``u_error.beyond``) and ``test=profiles +eco=margin`` caught it.
The survivors are the base revision's (0, 11, 17, 91 and the frame-age
compare), analysed below. Gate-level simulation of the ECO revision has not
run, since its netlist is not routed yet.

Known weaknesses:

* Decisions barely move with a few suppressed updates in a converged channel.
  In margin_levels the writes of 8, 0 and 24 show in the decisions only from
  decision 2,431 on, and the write of 6 only in 9 bank words read at the end.
* The bench cannot see which frame took a mode 1 write. It only checks that
  the swap and the decisions are undisturbed.
* The most negative error (-3,008) against T = 255 is checked in the model's
  unit tests only, not in a bench case.
* The bank-write handshake sweep of ``test=resets`` is not repeated with T
  set, because T takes no part in a core access.
* Both resets together during a waiting ``MARGIN`` write are not swept. The
  bench also cannot see whether a write whose wait ``rst_n`` ended sends a
  transfer of its own besides the reload, because the values are the same.

Own checks
----------

``scripts/fourstate.sh`` runs the RTL in Icarus from an unknown start, with
``tb/fourstate_tb.sv`` driving the idle case after both resets, and fails when
a control output (both ``tready``, ``m_axis_tvalid``, ``m_axis_tuser``,
``pready``, ``pslverr``, ``scan_out``) or valid decision data is unknown in any
cycle. The patch ``tests/faults/out_valid_no_reset.patch`` removes the reset
of the output buffer's occupancy and makes it fail; the sign-off configuration
plants it as a fault.

Sign-off does not judge reset-domain crossings, and its bench may not reach
inside the design. ``scripts/reset_crossings.sh`` therefore builds the
testbench with ``tb/reset_crossings_monitor.sv`` bound into it, with the
sign-off bench's Verilator options, and runs test=reset_crossings. For the
swept reset the monitor watches the load enables and next-state terms of the
registers that it does not clear, and fails on any change that does not fall
on an edge of their own clock:

=======  ==========================================================================
Reset    Watched (``u_apb_regs``)
=======  ==========================================================================
rst_n    ``config_write``, ``config_hold``, ``config_busy``, ``send``, ``start``,
         ``core_done``, ``rst_n_pclk``, and ``access_read_data`` while
         ``core_done`` is high
presetn  ``cfg_clock_enable``, ``access_pending``, ``access_current``,
         ``presetn_clk``, the configuration registers while
         ``cfg_clock_enable`` is high, and the APB pin registers while an access
         load is open
=======  ==========================================================================

It also fails when a sweep never puts the reset edge inside an open capture,
when a sweep is missing, or when the run does not end in ``BENCH PASS``. The
patch ``tests/faults/reset_raw_term.patch`` gives the APB side the core reset
without its retiming flop and makes it fail; the sign-off configuration plants
it as a fault. ``make test`` and ``make signoff`` run the check for both
revisions. The ECO's ``MARGIN`` register is not watched.

Scan shift
~~~~~~~~~~

``scripts/scan_shift.py`` flushes every scan chain of a database (``--odb``,
by default the variant's ``6_final.odb``) or of a Verilog netlist
(``--netlist``). It writes the netlist with OpenROAD and traces each chain
from ``scan_out[k]`` back to ``scan_in[k]`` through scan data pins, buffers
and inverters. A chain's length, clock and inversion come from that trace
alone, and the chain report is only compared with it. The base's report is
written by the flow's scan stitching (``scan_chains.txt``). The ECO revision
keeps the base's chains, since its new flops are the base's spare flops,
already stitched, so ``make eco`` copies the base's report. The ECO's steps in make signoff also
give the check a copy of that report with chain 3 one flop longer, and the
check must fail on it.

The shift runs in ``tb/scan_shift_tb.sv`` under Verilator, with cell models
that Yosys makes from the typical Liberty and the clock gate model in
``tb/models``. Both clocks run at 40 ns, ``pclk`` 7 ns behind ``clk``, and
``scan_en``, ``test_mode``, ``rst_n`` and ``presetn`` are held high, so every
clock gate is open and the reset synchronizers are bypassed. Each chain gets
its own random pattern of twice the longest chain plus 256 bits, presented on
the falling edge of its clock, from a random start state. Once a chain has
filled, its ``scan_out`` must equal its ``scan_in`` delayed by exactly its
length in every cycle, so each chain compares more bits than the longest
chain holds.

The script prints a row for each chain and ends with ``SCAN SHIFT PASS`` or
``SCAN SHIFT FAIL`` (exit 1). It fails when:

* a chain cannot be traced (a tie, a gate or a loop on its path),
* a chain holds flops of more than one clock,
* the chain report is missing or has a line that cannot be read, or lists a
  chain twice or not at all,
* a traced length differs from the chain report,
* a scan flop is on no chain, or a flop has no scan input,
* a ``scan_out`` bit differs from its delayed ``scan_in``,
* the database or netlist is missing or a tool fails.

``tests/faults/break_scan_chain.py`` writes a copy of a netlist with chain 3
broken. With ``--kind swap`` the flops a third and two thirds along the chain
exchange their scan inputs, which cuts 227 flops out into a loop. With
``--kind enable`` the first of them has ``SCE`` tied low, which the trace
cannot see, so only the shift finds it.

Clock-pin slew
~~~~~~~~~~~~~~

The specification's limit of 150 ps holds at every pin of the clock tree,
at every corner, and the tree is built to meet it at the slow one. Both SDCs
state it with ``set_max_transition -clock_path``, but OpenSTA holds
propagated clock pins to the data path limit alone, and sign-off judges
register and SRAM clock pins at the typical corner only. ``make clock-slew``
therefore runs ``scripts/clock_slew.tcl`` in each mode (func and shift) at
each corner (slow, typical and fast), on the final extraction with each
corner's capacitance factor (1.12 at slow, 0.88 at fast, as sign-off's
extraction). It reads every pin that the timer traces a clock through, and
every pin on a net that the tree builder marked as a clock: the clock ports,
the inputs and outputs of buffers, inverters and clock gates, and the
register and SRAM clock pins (9,135 pins on release 1.1). A pin over 150 ps
fails with its corner, mode, value, net, driver, load count and wire
capacitance. The check also fails when a session fails or when no pin of one
kind (port, register, SRAM, gate input or output, buffer input or output) is
read.

``make clock-slew-fails`` must see the check fail twice at the slow corner:
on the final layout against 50 ps, with register clock pins among the
failures, and against 150 ps on a copy written by
``tests/faults/weak_clock_buffer.tcl``. That copy has the heaviest clock
buffer whose loads are buffers alone, all under 100 ps as built, replaced by
sg13g2_buf_1, and the check must name those buffer inputs.

ECO frozen check
~~~~~~~~~~~~~~~~

``scripts/check_eco_frozen.py`` holds the ECO revision's final database, a
metal-only change, to the base's where the sign-off command's ``[frozen]``
does not judge: every supply net's special wiring, and the wiring of every
net that the ECO's router did not route, clock nets among them. It takes the
lists of the nets that the router routed (``--routed``: ``routed_nets.txt``
and the antenna rounds' ``antenna_repair_nets.txt`` in the ECO's work
folder) and of the clock nets that it released after two passes
(``--released``: ``routed_clock_release.txt`` and
``antenna_repair_clock_release.txt``; a missing list means that none was
released). A clock net whose pins changed fails. Cells, their places and the
tree's sinks are left to sign-off's ``base_layers`` and ``clock_tree``.
``make step-check-eco-frozen-fails`` removes the wiring of a held clock net
and of a held signal net in copies of the final database
(``tests/faults/reroute_net.py``), and the check must fail on each with the
line that names it. On the metal-only ECO of base run B2 the check passed
(46,887 held signal nets and 1,631 clock nets compared, 677 nets routed) and
failed on both faults (``clk_gate_acc_south`` and ``_00214_``). Release 1.1's
all-layer ECO, which added cells and new sinks, had a branch for leaves that
gained the ECO's flops and a moved-SRAM fault; both went with that build.

Spare pool
~~~~~~~~~~

The floorplan check (``make check-floorplan``, in CI) counts the spare groups
(27) and their area against the other cells (at most 2.2%), and fails on a
spare that is not placed firm. The ECO areas' density budgets count the other
cells only, since the spares stand in the room that they keep. Its negative
test removes group ``spare_0_0`` and frees one spare of the C11 group, and must
see ``FAIL 26 spare groups`` and ``FAIL every spare placed firm``.

``scripts/spare_groups.py`` writes the hand-off views of the spares (every
spare with its master, place and state, and a table of the groups). It reads
a spare as free as the ECO's assigner does, and fails on a database without
spares, on a spare whose master is not its name's type and on a missing
group. Run on release 1.1's base, which has no spares, it failed with
``spare_groups: the database has no spare cells``. On the ECO of run B3 it
counted 566 free spares of 842, the 276 used being those of the assigner's
report and its 3 antenna diodes.

Idle power
~~~~~~~~~~

``scripts/idle_power.py`` gives the standard-cell power of ``test=idle`` as a
share of ``test=workload`` and fails above 14%. It builds the testbench on the
netlist of a database, with the cell models above, and runs both once to get
their windows (``idle_start_ns`` to ``idle_end_ns``, ``window_start_ns`` to
``window_end_ns``) and to see both pass on the netlist. A second top level,
``tb/power_dump.sv``, instantiates nothing and dumps ``gakyid_cmb_tb.dut`` over
the window given on the command line, then ends the run. The testbench itself
writes no file.

Power is computed in OpenROAD on the same database at the typical corner
(the ``typ_1p20V_25C`` views of the cells and SRAMs), which is the sign-off
power corner, with the functional SDC. Parasitics are the SPEF given with
``--spef``, else the one beside the database, else estimated from placement.
Every pin takes its activity from the VCD, the clock tree's included, so a
gated branch counts as stopped. The figure is the total less ``Macro`` (the
SRAMs), so the tree and the clock gates are in it. The script prints
``FIGURE idle_power_ratio_pct`` and ends with ``IDLE POWER PASS`` or
``IDLE POWER FAIL`` (exit 1).

Two details of the activity are not obvious:

* Verilator leaves names that start with an underscore out of its trace, and
  Yosys names most nets that way, so the bench is built with
  ``--trace-underscore``.
* Verilator writes instance scopes unescaped, while the database escapes the
  brackets in names such as ``u_acs.path_metric\[0\]$_DFFE_PN0P_``, so the
  script escapes them in the VCD header.
* OpenSTA's VCD reader takes a real variable's value change whose identifier
  starts with ``#`` for a timestamp and stops (``Error: ... stoll``). The
  testbench's real variables (its timing parameters, outside the block) got
  such an identifier on the base of make signoff run 13, whose idle-power
  step failed there. A search over the VCD found the first failing line,
  ``r0 #&+``. The script now leaves the ``$var real`` declarations and every
  real value change out of the VCD. On the base of run B3 (the placement
  and tree of run 13's base, routed in a separate run), the script before the
  change failed with the same error and the script after it passed (5.99%).

A naming fault shows as pins without activity, and the check fails when fewer
than 95% of pins are annotated.

Results
~~~~~~~

Both checks ran on each revision's final database in make signoff run 19
(release 1.3), and both revisions passed. The base's scan shift:

=====  =====  =====  =============  ======
Chain  Clock  Flops  Bits compared  Result
=====  =====  =====  =============  ======
0      clk    685    942            pass
1      clk    686    941            pass
2      clk    686    941            pass
3      clk    686    941            pass
4      clk    686    941            pass
5      clk    686    941            pass
6      clk    686    941            pass
7      pclk   239    1388           pass
=====  =====  =====  =============  ======

The traced lengths equal the flow's chain report, and all 5,040 flops are on a
chain. The bad inputs below failed as intended when the check was written, on
an earlier base whose chain 3 held 681 flops, and the wrong chain report fails
it in every make signoff run:

=======================  ==========================================================
Input                    Outcome
=======================  ==========================================================
chain 3, ``swap``        454 flops traced against 681 in the report, 227 scan flops
                         on no chain, ``SCAN SHIFT FAIL``
chain 3, ``enable``      trace clean, 471 of 938 bits wrong, ``SCAN SHIFT FAIL``
no database              ``SCAN SHIFT FAIL``
=======================  ==========================================================

The power figure comes from the final database with the flow's own
extraction (``6_final.spef``) at the typical corner. The SRAMs (35.33 mW in
the workload, 0.30 mW in idle) are left out. The base of run 19:

========  ===============  ==========  =============  =====  =========
Run       Window (ns)      Sequential  Combinational  Clock  Std cells
========  ===============  ==========  =============  =====  =========
workload  24,362 - 38,446  33.74       26.04          18.45  78.23
idle      933 - 22,059     1.23        0.56           2.65   4.44
========  ===============  ==========  =============  =====  =========

Power is in mW. Idle is 5.67% of the workload against the limit of 14%, and
the clock tree takes 2.65 mW of it. Every pin was annotated in both runs.
With ``--limit 0.1`` the check ended in ``IDLE POWER FAIL`` when it was
written; that bad input is not rerun in make signoff.

Mutants
-------

The sign-off command draws 30 mutants over all modules and 20 in control
logic. In the draw of the RTL and benches of release 1.3 (make signoff run 15)
the benches catch 26 of the 30 and 16 of the 20. The flop that carries
``rst_n`` to the APB side without its ``presetn`` clear (mutant 20) is caught
by test=resets, which times a configuration write in the first cycle after
``presetn``. APB served during a write-back (``~writeback_busy`` stuck
at 1 in the bank port's APB term of ``cmb_coef_store``, run by hand on a
throw-away copy) is caught by test=apb: its bank writes arrive during the
write-back of a frame start, and the mutant acknowledges them without
writing. The survivors were read and left:

* ``offset < 0`` stuck at 0 in the tentative point of ``cmb_error``. Below the
  lowest level the mutant takes the highest block of the residue instead of
  the lowest, which gives an error of the same sign and a larger magnitude.
  The base design uses only the sign and the marginal flag, both unchanged, so
  the mutant is equivalent until a check on the error's magnitude is added.
* The clock of ``u_gate_acc`` inverted, and the first stage of the core reset
  synchronizer stuck at 1. Both move events by half a cycle or one cycle,
  which the ports do not fix.
* ``psel_registered`` stuck at 1 in the enable of the ``pclk_apb`` gate. The
  APB registers then clock in every cycle, and only ``finished`` changes,
  which clears while the bus is idle. The next access's setup phase starts
  with ``penable`` low, where ``finished`` does not count, so no port can show
  the mutant.
* The synchronous clear of ``u_access_sync`` after ``presetn`` lost. The
  ``presetn`` clear of ``core_toggle`` reaches ``access_sync`` through the
  synchronizer two edges later anyway, while the retimed ``presetn`` keeps the
  access load shut. We found no sequence at the ports that shows it.
* ``~issue_apb`` stuck at 1 in ``start_fetch``. A prefetch then starts in the
  cycle of an APB access instead of the next. It shows only when that access
  is a ``VALID`` write that changes the valid bits of the prefetch's profile,
  which the fetch then reads one cycle too early, and no bench run times a
  ``VALID`` write to that cycle. This survivor is a gap in the benches.
* ``accept_marker0`` inverted where branch 0 sets the open marker's profile
  in ``cmb_align``. It changes only the profile field that a branch 1 marker
  word takes when branch 0 opened the frame. The frame's profile is read from
  the branch 0 marker alone, so the field is never used and no port can show
  the mutant.
* The frame-age compare of the read side inverted. The compare decides only
  when both heads hold markers of different frames that are both still live.
  Under the interface's traffic that does not happen, because a marker whose
  partner was dropped expires and is discarded at once, and the two markers
  of a paired frame leave together. Only a frame number from four or more
  frames back that still sits in a FIFO reaches the compare, which needs
  frames far shorter than the 512-symbol minimum (we saw it only with random
  markers about 70 words apart or closer). The case ``slip_b`` drops 100 symbols and
  later a marker on branch 0, and it does not reach the compare either.
