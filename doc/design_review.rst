Design review
=============

Each row is a fault of the plan that a concrete case, worked through it
against the requirements, showed: the case, its severity, the fix now in the
specification, and the bench run or flow run that covers it. R1 to R17 come
from the first review of the plan, S1 to S5 from the second, and R18 to R21
from the review of the floorplan that replaced the first one after the first
whole sign-off run. E1 to E3 come from the review of the ECO's plan, and the
rows after them from the review of the ECO revision's specification. Bench
runs are the ``+test=`` runs of ``verification.rst``. C1 to C5 come from the
review of the clock tree plan of release 1.1, made on the tree-stage trials
while make signoff run 7 built the plan's first version; runs 8 to 10 built
the plan with every fix, and trial B run 7's tree with only the split at
SRAMs (make signoff record). F1 to F5 come from the review of the spare cells
and metal-only change of release 1.2, and F6 to F14 from a second reading of
that plan and of ``flow/spares.tcl`` on the first base run with spares, which
was stopped in detailed routing. Every bench run named
below passed on the current main in CI and in make signoff run 5 (commit
6a121ff), and "run 5" names that whole run, whose sign-off passed every check.

======  ========  ==========================================  ===========================================  ==============================
Item    Severity  Failing case                                Fix                                          Covered by
======  ========  ==========================================  ===========================================  ==============================
R1      high      A full FIFO was read as skew: 53 cycles of  ``tready`` follows the FIFO's room; skew is  test=skew
                  back-pressure at a skew of 200 set the      the symbol count between paired markers at
                  sticky bit and dropped a frame.             the write side.
R2      high      Marker pairing locked one frame off for     Window of 200 symbols, frames of 512 or      test=phase
                  good with 300-symbol frames.                more, frame numbers in the marker words.
R3      high      A unit centre tap cancelled at 180 degrees  Default set is 0.5 at tap 0 of each branch,  test=profiles
                  with two taps on first use of a profile.    and the taps stay when no bank is valid.
R4      high      Logic needed while ``step`` is low sat      Own gates for the output buffer, the core    test=apb, test=backpressure
                  behind the ``step`` gate, so the output     access and the configuration capture.
                  and APB core reads could hang.
R5      medium    Up to three old-frame updates landed on     Tap-set generation bit with every symbol;    test=profiles
                  the new tap set at a swap.                  C14 drops a mismatched update.
R6      medium    The model's loop lacked the F1 and F2       F1 and F2 are in the specification and the   every run with adaptation on
                  stages, so it could not be cycle exact.     model (loop delay of 17 symbols).
R7      medium    A two-entry skid buffer lost decisions or   Four entries, with the committed push        test=backpressure,
                  halved throughput behind a registered       counted.                                     test=workload
                  ``step``.
R8      high      A doubled or late sideband word shifted     Pending register (last word wins) bound at   test=sideband
                  every later frame's profile.                the frame's first marker; stated lead.
R9      high      A reset of one domain alone broke the       Each reset clears both halves of every       test=resets
                  toggle crossings and could perform a bank   handshake; the core reloads its
                  write after ``pslverr``.                    configuration after ``rst_n``.
R10     medium    A to B to A could prefetch A before its     Write-back before prefetch; the prefetch     test=profiles
                  write-back.                                 waits for the last frame start's work.
R11     low       One cycle of pointer offset gave bank       All pointers from the write counter,         assertion in the traceback,
                  conflicts in the traceback.                 one-cycle trace recursion.                   every run
R12     low       Update sign, snapshot instant and stored    Stated in the specification.                 test=profiles
                  tap width were open.
R13     medium    Clock and reset pins fell over the          Pins east of the branch 1 FIFO, with no      floorplan check in CI and run 5
                  converged bank's obstruction.               SRAM on the north edge up to the north-east
                                                              traceback bank (R19).
R14     medium    Root gates enabled straight from ports      Enables registered at the pins; gates        sign-off clocks and port
                  could not meet the port budgets.            placed beside their groups.                  paths after the tree, run 5
R15     medium    The ECO's new flops had no free clock       Leaves of the APB, configuration and C11     run 6: 24 flops on 19 leaves,
                  leaf.                                       branches carry at most six sinks.            frozen check and sign-off's
                                                                                                           clock tree item pass
R16     medium    Stacked traceback pairs crowded the loop    A density budget per region; the pairs are   floorplan check in CI and run 5
                  region to 60 to 70%.                        now arranged as R19 gives.
R17     medium    SRAM inputs need up to 1.05 ns of hold at   Hold repair at both corners inserts delay    sign-off slack, both corners, run 5
                  the slow corner.                            on every SRAM input; masks are tied.
R18     high      The free area west of x 1,067 (801,000      Accepted: the strips take the spill, and     run 5, crossing
                  um2) cannot hold taps, coefficient store,   the middle pair stands 100 um off the east   count in the floorplan record
                  FIFOs, APB and loop (about 583,000 um2 at   edge so nets between the strips pass at
                  0.73), so the placer spread the loop into   both ends. A fence for C10 and C11 stopped
                  both east strips.                           global placement (GPL-0304).
R19     high      After the first whole run moved the banks,  Pair 100 um off the east edge, wire          run 5
                  299 nets crossed the middle traceback pair  estimates fitted to sign-off's extraction,
                  against 206 TopMetal1 tracks, and the path  and a second repair on the final global
                  from ``path_metric`` to ``best_state`` was  routes.
                  the worst at global route (-0.163 ns).
R20     medium    The ECO box at the core's centre held none  The ECO does not use the box. On the base's  free-site figures on the dev
                  of C11's registers, which were placed up    final database the C10 registers lie over    rebuild of 7ccfc36; ECO
                  to 940 um from the C10 error registers.     444 x 578 um and the C11 registers over 396  placement in make eco
                                                              x 514 um, with 26.5% of the row area free
                                                              within 20 um of each C11 register (at least
                                                              14.0%) and 35.6% round each C10 register
                                                              (scripts/free_sites.py). The enable's cone
                                                              is placed at c11_update and the frame copy
                                                              on the nearest C10 or C11 leaves with room.
R21     low       The plan said only the traceback banks      Corrected in the specification, with the     specification, Floorplan
                  close Metal5 and gave 130 TopMetal1 tracks  capacity derived there.
                  per bank; every SRAM closes Metal4 and
                  Metal5, and a bank has 206 clear tracks.
S1      high      A profile left during a fade came back      The converged valid bit is set only when     test=fade
                  with its bad taps, because the converged    the frame just ended was good, so the
                  set is always valid on return and the       last-good set is loaded otherwise.
                  last-good set was never chosen.
S2      high      A relock that dropped 100 symbols on one    A marker on one head only is a slip: the     test=slip
                  branch left the sum combining symbols 100   other branch is discarded to its marker and
                  apart, or stalled the block.                the SLIP status bit is set.
S3      high      The prefetch stopped while the streams      The bank port's gate runs while swap work    test=fade
                  paused, and ``step`` did not wait for it,   is pending, and a swapping frame start
                  so a pause changed the decided data.        waits for its shadow set.
S4      medium    Under back-pressure the next frame's        A word may be sent only after the previous   test=sideband
                  sideband word could replace the current     frame's first marker was accepted, stated
                  one before its marker was accepted.         in the interface and integration notes.
S5      medium    The reload after ``rst_n`` could be lost    The request is a level that only ``rst_n``   test=resets
                  to a ``presetn`` pulse or a quiet APB,      sets and only a completed transfer clears;
                  leaving the core stopped.                   the APB side answers it after its own
                                                              reset and its logic is not behind ``psel``.
E1      high      One frame copy of T loaded at the frame     The specification makes a frame's T judge    test=profiles +eco=margin
                  start judges symbols f-13 to f-1 of the     the errors from 13 before its start to 14    (case margin_window) on the
                  old frame with the new T, because e(n) is   before the next start, the good-frame        ECO revision, in CI
                  in C10 in interval n+13. With T = 20        count's window, and the model takes T per
                  written in frame k and abs(eI) = 40 at      frame with that window.
                  f-5, a model with one T per symbol's frame
                  and the RTL differ from y(f+12) on.
E2      high      Incremental detailed routing on the base    Every unchanged net's wiring is held as      ECO sign-off, make signoff
                  database failed twice during closure, and   special wiring in a scratch session, new     run 6: routing, DRC, LVS,
                  the router moves neighbours and clock       cells are moved clear of held wiring over    antenna and frozen pass, hold
                  trunks, so an incremental route cannot      their pins, only the changed nets and those  +0.010 ns fast; ECO routing
                  keep the clock tree frozen with +9 ps of    still over new pins are routed, in passes    record, third to sixth series
                  hold.                                       of their own sessions that release the held
                                                              nets round any violation, and the wires are
                                                              copied into the patched database.
E3      medium    With the added logic in a module of its     The core copy stays in u_apb_regs as         crossings 11 of 11 in the ECO
                  own, the core copy of MARGIN matches        cfg_margin; its qualified crossing is in     sign-off, make signoff run 6
                  neither the SDC's ``u_apb_regs.cfg_*/D``    the ECO revision's own sign-off part.
                  nor the sign-off crossing list, so its 8
                  paths from pclk are timed as synchronous.
E4      medium    The ECO section named no clock leaf, scan   The specification's ECO section gains a      run 6: scan shift of the ECO
                  chain or crossing entry for the 24 new      physical subsection: leaves and chains per   passes (clk chains +16 flops,
                  flops, so the scan-shift run had no         register group, the crossing entry in the    pclk +8); frozen clock tree;
                  expected chain lengths and the leaf         ECO's own sign-off part, and the routing     latency shift in the
                  latency shift went unchecked.               rule.                                        integration notes
E5      medium    CTRL in flight, a MARGIN write waiting,     The interface states both outcomes: after    test=backpressure +seed=3
                  then ``rst_n`` alone for 80 ns: neither     ``rst_n`` the write completes and the        +eco=margin_resets on the ECO
                  document said whether the access ends,      reload carries it; after ``presetn`` the     revision, each reset alone in
                  with ``pslverr`` or not, or whether         access is abandoned and ``margin`` is 0.     every clk cycle of the write
                  ``margin`` takes the value.
E6      medium    The base interface said ``pready`` is       The wait is stated once for every            test=apb on the ECO revision
                  high in the access phase of every           configuration register, with the resets      (MARGIN write behind CTRL)
                  register access, while a configuration      that end it.
                  write during a transfer waits.
E7      low       No cell or timing budget was written for    The physical subsection gives the patch's    run 6: 274 cells added (limit
                  a change on the loop's tightest path.       200 gates and 24 flops and the compare's     300); C11 keeps 1.11 ns, the
                                                              1.3 to 2.1 ns against 5.49 ns of slack.      compare took 4.24 ns (loop
                                                                                                           note), over the estimate
E8      low       ID reads the same in both revisions, so     No change: the ECO revision with T = 0 must  interface, ECO revision
                  software can only probe MARGIN, which       behave as the base at every port. The
                  starts a configuration transfer.            interface tells software to use the chip's
                                                              revision register.
C1      high      The 130 ps sizing rule judged on the        A clock buffer with loads on both sides of   run 11: own clock slew passes
                  placement estimate passed nets that route   an SRAM is split by side after the tree,     at every corner (registers
                  round an SRAM. On release 1.0 the last-     twice (``flow/clock_sizes.tcl``). Sizing     134.0 ps at slow, 97.6 ps at
                  good bank's clock pin read 113 ps there     again on the global routes stopped the       typical; the traceback gate
                  and 210 ps routed at slow; in the trial     flow's design repair (EST-0104); the repair  128.4 ps at slow); sign-off
                  tree the datapath gates' clock pins read    on the routes now sizes clock buffers whose  clocks pass
                  94 ps and 382 ps at global route.           loads see more than 140 ps at slow on the
                                                              extraction (``flow/routed_repair.tcl``).
C2      medium    Gates left where placement put them drove   Every gate at the middle of its sinks and a  run 7: sign-off electrical
                  their first buffer over up to 372 um (470   ``pclk`` root buffer were tried in runs 8    passes (Liberty slews); runs
                  ps at the buffer's input), and ``pclk``'s   to 10 and withdrawn, since the smaller       8 to 10: tree-cell pins in the
                  port drove 409 um to its first buffer (315  groups then came out late (port skew 0.516   clock report
                  ps). The slew check judged no tree-cell     ns in run 10). Tree-cell pins are reported
                  pin.                                        and left to Liberty's limits.
C3      medium    Two sizing passes did not converge (a       Sizing until no buffer changes was tried in  run 11: rounds 1 to 3 sized
                  buf_4 left at 169.5 ps after its load       runs 8 to 10 and withdrawn with the other    15, 1 and 0 clock buffers; own
                  became a buf_16), and a buf_16 still over   changes of those runs; the two passes of     clock slew passes
                  130 ps was passed over silently.            run 7 stay. The repair on the routes judges
                                                              every clock buffer again on the extraction,
                                                              in rounds until none changes (three at
                                                              most), and the own clock-slew check fails
                                                              any clock pin over 150 ps at any corner.
C4      low       The datapath gate's copies put the scan-    No change: the repair at global route        run 7 and trial B: sign-off
                  enable net at 10 loads, over the kit's      brings the net within the limit (buffers     electrical, fanout within 8
                  limit of 8; no repair targets it.           tried in runs 8 to 10 were withdrawn).
C5      low       250 scan hops crossed the three datapath    Stitching one gated group after another was  run 8: 696 hold cells after
                  gates' branches, where the global-route     tried and withdrawn: it changed global       the tree against 929, but
                  estimate erred by up to 0.178 ns of skew    placement, and the traceback symbol select   setup -0.480 ns at slow; run
                  (release 1.0), more than the 0.1 ns hold    missed setup at slow. The chains stay as in  10 and trial B: hold at fast
                  margin.                                     release 1.0.                                 +0.021 and +0.023 ns
F1      high      Spare flops that take ``margin`` and        Each group's spares are named under the      trial on release 1.1's ECO:
                  ``cfg_margin`` keep spare names, so the     hierarchy of the registers that they serve   equiv passed (20 s) with the
                  func SDC's crossing bound on                (``u_apb_regs.cfg_spare_*``), and the ECO's  24 flops and their nets
                  ``u_apb_regs.cfg_*/D`` and the crossing     sign-off part names the spare flops in its   renamed in shuffled order;
                  entries match nothing; timed as             crossing entry. A spare never takes a new    trial of two rewired spares
                  synchronous the path leaves 14 ps before    name: renamed, it counts as a cell removed   and one renamed (frozen)
                  the 0.21 ns uncertainty.                    and added.
F2      high      In release 1.1's ECO the last routing       Flops at the row ends, two free sites        make eco:       routing
                  violations stood at new pins under held     beside every spare kept by blockages until   passes, frozen checks
                  clock leaves; a metal-only change can move  the fillers, and the assigner skips spares
                  nothing.                                    with pins under clock wiring.
F3      high      Removing the frozen check's branch for      The branch stays while the all-layer ECO is  make signoff with both
                  router-released clock nets would fail       the ECO revision's build; a rerouted clock   planted faults
                  ``make signoff`` while the all-layer ECO    net must be listed.
                  is the ECO revision's build.
F4      medium    A compare spread between distant registers  The compare and frame copy are mapped onto   C11 slack in the loop note
                  missed setup by 3.9 ns in release 1.0's     the C11 group alone, which stands at the     and sign-off slack of the
                  first routed ECO trial.                     C10 error registers.                         metal-only revision
F5      medium    Planting a moved or added cell for the own  The own check's faults are a clock net       make signoff: both faults
                  frozen check contradicts its scope (wiring  rerouted unlisted and a held signal net      fail the own check
                  that sign-off does not judge).              rerouted; cells are left to sign-off.
F6      high      General groups' flops on the ungated clock  Only a general group with an ungated         tree stage of the next base
                  were up to 745 um from its nearest          register within 100 um takes a flop (4 of    run: clock slew at slow
                  register, and the tree hung them on buf_16  24).
                  leaves up to 1.5 mm long (0.475 ns at the
                  clock pin).
F7      high      With no buffer among the spare types, ABC   Buffers are among the mapping types.         make eco:       mapping
                  stopped mapping the patch.
F8      high      Isolating eight ``cfg_margin`` bits took    The configuration group holds ten buffers    make eco:       assignment
                  every buffer near the configuration group,  and the APB group six more; fanout splits    ends with no group short
                  and the fanout split of ``margin_wait``     come before isolation, and a spare driver
                  then found none.                            takes buffers of its own group.
F9      high      The running base's spares had no supplies:  Spares are joined to VDD and VSS when made.  CI: flow check on the
                  ``global_connect`` passes over                                                           placement (0 problems)
                  do-not-touch cells.
F10     medium    Groups dropped onto placed logic moved the  Groups keep 60 um from every SRAM; a         next base run: placement and
                  C10 error registers by up to 59 um and      blockage over each row's free end and two    the FIFO read paths' slack
                  FIFO read registers by up to 15 um, and     sites beside each group keeps other cells
                  22 foreign cells abutted spares.            off until the fillers.
F11     medium    Equivalence pairs registers by name, so     No change: in the trial above, equivalence   trial on release 1.1's ECO
                  spare-named flops might fall to a slow      passed in 20 s with every new register
                  search and stay undecided.                  under a spare name.
F12     medium    Nothing mends antennas, hold or a late      Spare delay cells, buffers and diodes are    make eco:       timing and
                  path with spares yet; the ECO's nets run    in every group; their use is added when a    antenna checks of each mode
                  up to 1.15 mm.                              check of the routed change needs it.         and corner
F13     low       The compare at C10 costs about 3.1 ns of    The cost is measured and stated in the       loop note of the metal-only
                  C11's slack against the 2 ns reserve.       loop note; C11 keeps positive slack.         revision
F14     low       ``head_frame_start`` was tapped at its      A new branch taps the net of the existing    make eco:       assignment
                  unit flop, 748 um from its loads.           buffer tree nearest to its loads.            report
======  ========  ==========================================  ===========================================  ==============================
