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
