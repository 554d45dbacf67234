ECO routing step: one-buffer trial and first patch run
======================================================

The ECO is made on the base's final database, whose hold margin at the fast
corner is 9 ps. Two earlier attempts at incremental routing on that database
failed (stored pin-access wires refused, then 358,691 violations), and the
router moves neighbours and clock trunks. We therefore route the ECO in a
scratch session read from DEF, in which every net that the ECO does not touch
is turned into a special net with its shapes as special wires. The router
cannot move those, so it routes only the changed nets, and their wires are
then copied into the patched database (``flow/eco/route_changed.py``). A held
net whose Metal1 or Metal2 wiring lies over a new cell's pin is released and
rerouted too, except clock nets, which always stay held.

One-buffer trial
----------------

``make eco-trial`` puts one buffer on a two-pin net of ``u_error`` in run 5's
final database (``flow/eco/trial_buffer.tcl``), with every base cell locked
while it is legalized, and routes as above::

    trial: buffer on u_error.error\[10\] before u_error.c10_error_q\[10\]$_DFF_PN0_
    route_changed: 2 changed nets, 1 more released over new cells
    route_changed: 49198 nets held as special wiring (5 s)
    route_changed: 3 nets routed and copied into .../build/eco/trial/routed.odb (1 released over new cells)

Without the release rule, the router left two shorts on Metal2 between the
new net and a held net over the buffer (``net24005``). The trial above ran
with the rule as it stood then, which released every signal net over the
whole cell and 0.5 um round it. The rule now looks only at the new cells'
pins (see below), and the trial has not been repeated with it. Copying by
``dbWire::append`` across the two databases gave the same shapes as the
routed ones, which the script checks net by net.

The sign-off command was run on the trial (variant ``trial``, configuration
part ``signoff/gakyid_cmb-trial.toml``, start database run 5's)::

    PASS  placement    3 of 3 items passed
    PASS  antenna      1 of 1 items passed
    PASS  frozen       6 of 6 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  slack        39 of 39 items passed
    PASS  lvs          12 of 12 items passed, 595 s
    PASS  drc          3 of 3 items passed, 1230 s

========================  ==========================================
Figure (trial)            Value
========================  ==========================================
cells added, removed      1, 0 (fillers are not counted)
cells resized, moved      0, 0
nets rerouted             3
frozen items              ports, pins, pin order, outline, clock tree
                          and placement unchanged
setup, hold WNS           +0.0488 ns slow, +0.0091 ns fast, as run 5
========================  ==========================================

The other checks (equivalence, crossings, power, IR and the rest) were not run
on the trial, which changes no function. ``make eco-trial`` was repeated from
a clean clone of commit 1d9045b on a copy of run 5's build and gave the same
log.

The ECO's own frozen check (``scripts/check_eco_frozen.py``) passed on the
trial against run 5's database: both supply nets' special wiring, the eight
SRAMs' places and all 1,659 clock nets' wiring unchanged. With one SRAM moved
by one site (``tests/faults/move_sram.py``) it fails::

    FAIL u_coef_store.u_converged.u_macro at [299520, 797580] MX
    ECO FROZEN FAIL: 1 differences

First patch run
---------------

``make eco`` maps ``eco/margin_patch.v`` alone with the kit's library, inserts
it with ``flow/eco/apply_patch.py`` and routes it as above. It ran once on run
5's database (a clone of commit 3df5a40 with the fixes below, outside the
committed history of that run)::

    apply_patch: 224 cells added (24 flops), 2490 fillers made room
    route_changed: 27 clock nets pass over new pins and stay held
    route_changed: 416 changed nets, 160 more released over new cells
    route_changed: 48848 nets held as special wiring (4 s)
    [INFO DRT-0199]   Number of violations = 506.
    [INFO DRT-0199]   Number of violations = 85.
    [INFO DRT-0199]   Number of violations = 58.
    Viol/Layer      Metal2
    Metal Spacing       26
    Short               32

The first tries stopped in the script: the names of bit registers carry
escaped brackets in the database, ``paddr_registered`` is declared [11:2], and
a next state that equals an input of the patch (``cfg_margin`` takes
``margin``) needs that input's net. All three are handled now. The first
release rule (anything over a new cell) also caught 27 clock nets, and the
rule now looks at the pins only and keeps clock nets held.

The detailed router then stalled at 52 to 58 violations on Metal2, all shorts
and spacing at new cells' pins, and its later passes took several minutes
each, so the patch is not routed. The placement put the new cells at the
middle of the base pins that they reach and legalized them into the room of
2,490 removed fillers, one of them 309 um from its target. The 224 cells are
within the limit of 300, which leaves 76 for repair buffers.

Second patch run
----------------

Two changes followed from that diagnosis. While the new cells are legalized,
the sites under held clock wiring on Metal1 and Metal2 near them are blocked,
so no new pin lies under a clock wire. After a short pass of 8 router
iterations, the held signal nets named in the remaining violations are
released and routed with the rest, and a last pass runs to the end::

    apply_patch: 224 cells added (24 flops), 2490 fillers made room, 1479 clock wire shapes kept clear
    route_changed: 416 changed nets, 157 more released over new cells
    route_changed: pass 1, 20 violations
    route_changed: 18 held nets in violations released
    route_changed: pass 2, 20 violations
    route_changed: 0 held nets in violations released
    route_changed: pass 3, 20 violations
    route_changed: 20 routing violations left

No clock net passed over a new pin any more, and the router went from 1,505
violations to 20 within its first pass. The 20 left are on Metal2, 19 of
spacing and one short, each between two nets that are both routed in the
scratch session, near the new cells (for example ``_34896_`` and
``u_combiner.y_i[8]`` at 1266.3, 724.0 um). The router's later passes did not
reduce them, so the patch is still not routed. Their cause has not been
found. Held special wiring next to the pins, which the router treats as
fixed, is the likely one.

Next steps, none of them run yet:

* Release the held nets whose wiring lies within one track of a violation,
  not only those that the report names.
* Spread the new cells over more removed fillers, so that fewer of them sit
  next to each other's pins.
* Map the patch with an area script. The default one gave 200 gates, of which
  33 are 2-input multiplexers.

Sign-off of the ECO revision, its views and its own checks (scan shift, idle
power, frozen check) have not run on an ECO database, since none is routed.

Third series: equivalence, far-end violations and setup
--------------------------------------------------------

These runs were made on a rebuild of the base from a clean clone of commit
7ccfc36 (``make gds`` at 8 threads, 40 minutes), with each script change
tried in a work folder of its own. Four causes were found and fixed.

* **Passes in one session.** A second ``detailed_route`` in the same session
  left every net whose wires had been destroyed without wires, and reported
  the first pass's violations again, so the earlier passes 2 and 3 had never
  routed anything. Each pass is now a session of its own, and the held nets
  in or within 1 um of a pass's violations are released for the next one.
* **Patch polarity.** The sign-off command's equivalence check on the placed,
  unrouted patch (``--only equiv``) found 44 registers of the APB side with
  wrong next states. ``send_pending`` resets to 1, and synthesis keeps it
  inverted in a flop that resets to 0, which the patch had not taken into
  account. The patch now works on the stored value, and
  ``flow/eco/apply_patch.py`` stops if any register it ties to is stored
  inverted without the patch saying so. Equivalence then passed (6 of 6).
* **Far-end violations.** With the patch's 158 released nets the router left
  23 violations, 17 of them at base cells 20 to 140 um from any new cell,
  where a rerouted long net reached a pin beside a held net's pin access. New
  cells are now moved along their rows until no held Metal1 or Metal2 wiring
  lies over their pins, which cut the released nets to 61. The passes then
  left 16, 17, 6, 3 and 0 violations.
* **Setup at C11.** That routed patch missed setup by 3.868 ns at
  ``u_error.c11_update`` at the slow corner (flow extraction): the compare's
  cells stood at the centroids of the C10 error registers, which lie about
  450 by 580 um apart, so 1-drive gates drove up to 0.14 pF. The cone of the
  new enable (107 gates) is now placed at ``c11_update``, the frame copy joins
  the C10 or C11 leaves with room nearest to it, and the ECO's own cells and
  nets are sized and buffered for setup with every other cell and net
  do-not-touch. The flow's placement estimate then gave +1.93 ns on that path,
  with 29 buffers added.

Two traps were met on the way. ``filler_placement`` after cells had been
moved by script ran for over half an hour, so fillers were moved to the repair
session after routing (the cause was found later and was not the placer; see
the fourth series). Errors of Tcl commands do not stop an OpenROAD Python
session, so the new cells' legality is checked by the script itself.

The committed stage (commit 8d5da79) was then run on the same base database,
placing the repair's buffers before the pins are cleared::

    apply_patch: 107 cells in the cone of the C11 enable
    apply_patch: setup repair added 27 cells
    apply_patch: 110 new cells moved clear of held wiring, 38 left under it
    apply_patch: 251 cells added (24 flops), 5580 fillers made room, 2214 clock wire shapes kept clear
    route_changed: 444 changed nets, 49 more released over new cells
    route_changed: pass 1, 19 violations
    route_changed: pass 2, 17 violations
    route_changed: pass 3, 3 violations
    route_changed: pass 4, 1 violations
    route_changed: pass 5, 1 violations
    route_changed: pass 6, 0 violations
    route_changed: 628 nets routed and copied into .../routed.odb (184 released over new cells)
    repair_changed: fast gakyid_cmb_func.sdc: 615 endpoints, worst setup 4.731 ns, worst hold 0.059 ns

The shift-mode hold session, the four check sessions, the report and GDS
steps, the ECO's sign-off and its own checks had not run when the session
ended. Each routing pass took 6 to 10 minutes at 6 threads.

Fourth series: a corrupted patched database, and the fillers
------------------------------------------------------------

The fast-corner repair session of the committed stage (commit 8d5da79) never
ended: after its timing report it spent over ten minutes in the step that puts
the fillers back. A stack sample showed ``dbInst::create`` looping in the
instance-name table. On ``patched.odb``, creating about 1,100 instances in a
plain OpenDB session and then walking the instance list crashed (signal 11),
while the base's final database took 20,000 without fault. Databases written
at checkpoints inside ``flow/eco/apply_patch.py`` placed the fault between the
third legalization and the end of the script: the loop that sets the locked
base cells back to ``PLACED`` also set the status of the fillers that had been
destroyed round the repair's buffers after the list of locked cells was made.
Writing the status of a destroyed instance corrupts the freed slot, and the
database's next new instances then overwrite live ones. The patched database
of every earlier ECO trial had this fault; routing creates no instances, so it
showed only at the first filler.

The fix removes those fillers from the locked list before they are destroyed
(commit 57e7bdd). On the fixed database, 3,000 new instances and a walk of the
list ran clean, and the patch's own figures were unchanged (251 cells, 27
repair buffers, 110 cells moved clear of held wiring, 5,580 fillers made room).

The fillers now go back by ``flow/eco/fill_gaps.py`` instead of
``filler_placement``: each of the base's fillers whose sites are all empty
returns under its own name and at its own place, and new fillers fill the
remaining sites that the base covered. On the patched database of the dev
rebuild, 5,137 of the 5,580 fillers returned and 506 were added, on 26,919
sites. The ECO stage then checks that no site which the base covered is
empty (``fill_gaps.py`` run alone), and ``make signoff`` checks that this
check fails on the patched database, from which the fillers were cleared.

Fifth series: the first sign-off run on a routed ECO
----------------------------------------------------

With the fixes above, the dev rebuild's ECO stage ran to its GDS (routing
passes 19, 17, 3, 1, 1, 0 violations; the slow-corner check +1.882 ns setup
and +0.271 ns hold, the fast one +4.731 ns and +0.059 ns in func, and +2.503
and +5.142 ns setup in shift). The sign-off command was then run on it
(``signoff run signoff/gakyid_cmb.toml -D variant=eco``, in a dev checkout
without the locked limits beside it, so its lock check does not count). It
failed three groups, each for a cause in the ECO stage:

* **routing**: 9,805 minimum-area violations on Metal2 to Metal4 over the
  whole block, and 6 spacing violations. The repair session extracted
  parasitics and then wrote its database; extraction rewrites every wire and
  drops the routed patches (net ``_00131_``: 21 wire codes and 1 patch in
  the base, 10 and none after the session). The repair session now writes
  only a list of edits, and ``flow/eco/apply_repair.py`` makes them on the
  database as read.
* **electrical**: 14 pins over the fanout limit of 8: ECO gates driving up to
  40 loads, and 9 reset and scan-enable leaves of the base that the new flops
  had joined. ``repair_design`` in the placement session had stopped at its
  first such net with RSZ-3006 (a do-not-touch load pin), in this and every
  earlier ECO run, without stopping the session. New flops now join a leaf
  with room, another leaf of the same tree within 100 um, or a new buffer one
  level up; ECO nets over 8 loads are split by script; and the result of
  ``repair_design`` is read. On the dev base the patched database then had no
  pin over the limit (OpenSTA ``report_check_types -max_fanout``), with 272
  cells added: 24 flops, 200 gates, 11 leaf buffers, 11 fanout buffers and 26
  setup-repair buffers.
* **antenna**: 5 gate pins on ECO nets broke the cumulative area ratio (203
  to 326 against 200; ``check_antennas`` found the same five). The func repair
  session now checks antennas on the routed database and puts a diode beside
  each such pin, and the slow func check session fails on any left.

Equivalence (6 of 6), frozen (7 of 7), crossings, placement, slack (39 of
39), corners, bench and the remaining groups up to the point of reading had
passed in that run.

Sixth series: the held nets' patches
------------------------------------

The first whole ECO built by ``make eco`` (commit f7ac2e0's scripts, in the
clone of make signoff run 6) routed the patch in 4 passes (16, 13, 2, 0
violations), added 11 antenna diodes and 2 hold delay cells, routed them in
two more rounds and met every check session (slow func +1.178 ns setup, fast
shift +0.073 ns hold). Its sign-off run was stopped while DRC was still
running, once the cause below was clear. By then 26 groups had passed
(antenna, electrical, equivalence, frozen and slack among them) and two had
failed:

    FAIL  routing      4 of 7 items passed
            fail rules/Metal_Spacing/Metal2: 68 ...: _00026_ and _29015_ at 908.640 1128.753 um, ...
            fail rules/Short/Metal3: 4 ...: _09829_ and eco_patch_net_206 at 943.205 664.860 um, ...
    FAIL  lvs          11 of 12 items passed
            fail shorts: 3 shorts: _30604_ [place23224/A] with net23496 [place23497/X], ...

Each fault lay between a net that the ECO routed and a held net. The routing
session turns every held net's wiring into special wiring shape by shape, and
the path iterator that it walks gives a wire's segments and vias but not its
minimum-area patches (``RECT`` in the DEF; net ``_00131_`` has one on Metal2
that the iterator leaves out). The router therefore took those patches for
free space. The session now reads each held net's patches from the DEF's
NETS section and holds them too, and stops if a net's count differs from the
number of patch codes in its wire. On the patched database of that run the
reader found 81,664 patches on 33,618 nets, with no net's count differing
(commit d0d1f33).

Seventh series: the ECO on the release 1.1 tree
-----------------------------------------------

Three changes to ``flow/eco/apply_patch.py`` came with release 1.1. None
changes the routing steps.

- The stage writes the ECO revision's scan chain report, from the base's
  report and the flops that it inserts into each chain, after tracing each
  base chain in the database and checking it against the base's report.
  ``scripts/scan_shift.py`` compares the ECO's chains with it, and a copy
  with chain 3 one flop longer must fail.
- The frame copy of the threshold (``margin_frame``) takes the free leaves
  nearest ``c11_update`` on the whole tree below C11's clock gate, where it
  took only leaves of C10 and C11 registers before. On release 1.0's base
  this gave 347 by 147 um for its eight flops instead of 483 by 567 um, and
  C11's setup estimate after placement 2.01 ns instead of 1.04 ns. The
  worst C11 path then starts at a C10 error register, not at the frame copy.
  ``margin`` and ``cfg_margin`` took the same leaves as before, and two
  scan-enable tap buffers were no longer needed (270 cells instead of 272).
- A leaf counts every load against the fanout limit, so a dummy load that
  clock tree synthesis left on a leaf takes a place too.

In make signoff run 7 the stage ran on the new tree unchanged in its routing:
271 cells added, C11's setup estimate 2.37 ns after placement, the patch
routed in five passes, and the ECO's sign-off passed every check except the
base's clock-pin slew at typical, which the ECO inherits.

Eighth series: held clock wiring on the release base
----------------------------------------------------

In make signoff run 11 (commit 7a4c5a0) the stage placed 266 cells; 125 new
cells were moved clear of held wiring and 26 were left under it. The patch's
routing passes left 14, 17, 6, 4, 4 and 3 violations. After the sixth no
held signal net lay in or near a violation, so the passes ended there, with::

    violation type: Metal Spacing
        srcs: net:clknet_leaf_133_clk_gate_step_regs net:u_error.c10_error_q\[5\]
        bbox = (1369.3400, 315.6200) - (1369.5350, 315.8000) on Layer Metal2
    violation type: Short
        srcs: net:clknet_3_3__leaf_u_apb_regs.clk_symbols net:eco_patch_net_342
        bbox = (1007.4200, 867.7850) - (1007.6200, 868.6600) on Layer Metal2

The short is a held clock leaf's Metal2 over pin B1 of the new a21oi
``eco_patch_183``; the spacing fault is the rerouted C10 error bit at pin B
of the base nand2 ``_54728_``, beside a held datapath leaf. The routing
passes release held signal nets only, so neither could clear, and we stopped
the run during the ECO's repair routing (its base had passed sign-off).

Two changes (commit 00dac64):

- ``flow/eco/apply_patch.py`` searches again, further off (12 rows and 250
  sites each way) and clear of clock wires alone, for a new cell whose pins
  lie under held clock wiring. On run 11's base ``eco_patch_183`` moved
  9.5 um; ``eco_patch_104`` (a nor4) found no place, since the base's
  fillers still hold every site but those cleared for the patch, and stays
  where it is, reported.
- ``flow/eco/route_changed.py`` releases a held clock net that a violation
  names from the third pass on, and lists it (``routed_clock_release.txt``,
  ``routed_repair_clock_release.txt``). ``scripts/check_eco_frozen.py``
  accepts new wiring on the listed clock nets and fails on any other changed
  clock wiring; sign-off times the new wiring, and its frozen check holds the
  tree's cells, places and sinks.

The stage at commit 00dac64 was first run alone (``make eco`` in a clone whose
build folder held a copy of run 11's base; 6 threads, as in make signoff).
``eco_patch_183`` moved 9.5 um clear of the APB leaf and ``eco_patch_104``
stayed under held clock wiring. The patch's passes left 12, 14, 3, 1, 1 and
0 violations; after the second the datapath leaf
``clknet_leaf_133_clk_gate_step_regs`` was released, and 638 nets were
routed in all. The repair added 6 antenna diodes and then 1 and 1, no hold
delay cells (worst hold at fast +0.089 ns on the ECO's nets), and each repair
routing pass ended with 0 violations. Make signoff run 12 then built the ECO
with the same passes and counts, and its sign-off passed (make signoff
record, run 12). ``scripts/check_eco_frozen.py`` passed
with the release lists (1,587 clock nets keep their wiring, 18 leaves gained
flops, 1 rerouted) and failed without them.
