Make signoff run of release 1.4
===============================

Release 1.4 changes only the interface note and the specification (commit
fd0bc1d): the APB wait states, the step size and ``GOOD_LIMIT`` in force
across a frame start, ``SYMBOLS`` and ``FRAMES`` as read only, what
``FRAMES`` counts, the pending profile after ``rst_n``, and the cost of a late
sideband word. No RTL, test, constraint or flow file changed. The run is
``make signoff`` in a fresh clone of the commit, beside the locked limits,
with an empty build folder and no arguments (8 threads for the base, 6 for
the ECO). Runs 1 to 19 are in the records of releases 1.0 to 1.3.

Run 20: commit fd0bc1d
----------------------

Started at 15:42. The base's final database, DEF and netlist are the same
files as run 19's (``6_final.odb``, ``6_final.def`` and ``6_final.v``
compared byte for byte; the GDS has the same records once the dates of its
library and structure headers are set aside), and
every figure of the base's sign-off report equals run 19's except the
simulation time. The base's sign-off passed::

    SIGNOFF PASS gakyid_cmb-base: 30 passed; not applicable: frozen, rebuilt, levels, record

The ECO revision's final database, DEF, netlist and GDS compare with run 19's
in the same way, and every figure of its sign-off report equals run 19's except the
simulation time. The ECO's sign-off passed::

    SIGNOFF PASS gakyid_cmb-eco: 31 passed; not applicable: rebuilt, levels, record

The own steps passed in both revisions, and the run's log, with paths, step
times and tool timings set aside, prints the same figures as run 19's: the
four-state run, the reset-crossing check, scan shift, idle power, clock slew
at every tree pin, the flow, floorplan, pin-order and antenna checks with
their negative tests, and the ECO's frozen check (812 nets routed by the ECO,
45,980 held signal nets and all 1,655 clock nets unchanged; both planted
faults failed it). The ``runs/signoff.csv`` that ``--record`` wrote is the
committed file of run 19, unchanged. The run ended at 18:03 with ``make
signoff: every step passed``, 2 h 21 min after its start. The views, timing,
loop, spare and own-check reports in the build folder are the same files as
run 19's, apart from the copy of each sign-off report. The figures of release
1.3 in the README and the notes (run 19) therefore stand for release 1.4
too.

The CI entry (``.ci/run`` in a clean clone with an empty HOME) passed 10 of
10 steps on fd0bc1d.

Release runs
------------

In the run's clone at commit fd0bc1d, whose ``runs/signoff.csv`` is the file
that run 20's ``--record`` wrote (pending list empty), with run 20's build
folder, each with an output folder of its own::

    signoff run signoff/gakyid_cmb.toml -j 4 --release --out build/release-base
    SIGNOFF PASS gakyid_cmb-base: 31 passed; not applicable: frozen, rebuilt, levels

    signoff run signoff/gakyid_cmb.toml -D variant=eco -j 4 --release --out build/release-eco
    SIGNOFF PASS gakyid_cmb-eco: 32 passed; not applicable: rebuilt, levels

Release 1.4 is commit fd0bc1d, with both revisions signed off.
