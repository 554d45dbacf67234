Make signoff run of release 1.5
===============================

Release 1.5 changes only the interface note (commit 73168a6) and the README's
list of what is open. A core access that starts in the first two ``pclk``
cycles after ``presetn`` rises may take two cycles of access phase more than
the bound of 12, and a register access there may have at most two more wait
states than the one of any other. No RTL, test, constraint or flow file
changed. The run is ``make signoff`` in a fresh clone of the commit, beside
the locked limits, with an empty build folder and no arguments (8 threads for
the base, 6 for the ECO). Runs 1 to 20 are in the records of releases 1.0 to
1.4.

Where the figures come from
---------------------------

The two figures were read from the RTL, not simulated. ``presetn`` reaches the
APB side through the two-flop synchronizer ``u_reset_apb``, whose output
releases the APB pin registers, the response registers and, through
``u_reset_core_pclk_retime``, ``rst_n_pclk`` one ``pclk`` edge later. Call
the first ``pclk`` edge after the rise E1:

* When the synchronizer takes the rise at E1, the APB side leaves reset at E2,
  and ``psel_registered`` and ``rst_n_pclk`` are first high at E3. An access
  whose setup phase begins at E1 is started at E3 from its access phase
  (``finished`` is low), one edge later than usual: a register access has two
  wait states, and a core access's request toggles one cycle later. One whose
  setup phase begins at E2 is started at E3 as usual.
* When ``presetn`` rises within the setup time of E1 and the synchronizer takes
  it at E2, every one of these edges is one later: an access from E1 is
  started two edges late, one from E2 one edge late, one from E3 on time.
* On the core side, ``presetn_clk`` is high again at most four ``clk`` edges
  (28.2 ns) after the rise, before the first request after the rise can toggle
  (three ``pclk`` periods, 60 ns, at the earliest), so the core's part of the
  access is the same as without ``presetn``. A service abandoned by the
  reset ends before the new request arrives, since the reset is at least
  80 ns long.

So the extra cycles are at most two, and only for accesses that start in the
first two ``pclk`` cycles after the rise.

Run 21: commit 73168a6
----------------------

Started at 19:07. The base's final database, DEF, netlist and SDC are the
same files as run 20's (``6_final.odb``, ``6_final.def``, ``6_final.v`` and
``6_final.sdc`` compared byte for byte; the GDS has the same 5,618,644 records
once the dates of its library and structure headers are set aside). Every
figure of the base's sign-off report equals run 20's except the simulation
time. The base's sign-off passed::

    SIGNOFF PASS gakyid_cmb-base: 30 passed; not applicable: frozen, rebuilt, levels, record

The ECO revision's final database, DEF, netlist, SDC and GDS (5,655,054
records) compare with run 20's in the same way, and every figure of its
sign-off report equals run 20's except the simulation time. The ECO's
sign-off passed::

    SIGNOFF PASS gakyid_cmb-eco: 31 passed; not applicable: rebuilt, levels, record

The own steps passed in both revisions. Of the 1,013 files in the build
folder outside the sign-off reports, the ORFS logs and objects, 117 differ
from run 20's. By their names and the diffs that were read, they are the
synthesis netlists and Verilator builds (the clone's path in source
attributes), the parasitics and GDS files (dates; the GDS records compared as
above), the simulation logs of idle power, scan shift and the reset-crossing
check (Verilator wall times only), the copy of each sign-off report in the
views, and the base's global-route database ``5_1_grt.odb``, which also
differed between runs 19 and 20, while the detailed route and every later
database is the same file. The clock-slew, loop, spare and timing-view
reports are the same files as run 20's. The
ECO's frozen check again found 812 nets routed by the ECO, 45,980 held
signal nets and all 1,655 clock nets unchanged, and both planted faults
failed it. The ``runs/signoff.csv`` that ``--record`` wrote is the committed
file, unchanged. The run ended at 21:07 with ``make signoff: every step
passed``, 2 h 0 min after its start. The figures of release 1.3 in the
README and the notes (run 19) therefore stand for release 1.5 too.

The CI entry (``.ci/run`` in a clean clone with an empty HOME) passed 10 of
10 steps on 73168a6, in about 8 min.

Release runs
------------

In the run's clone at commit 73168a6, whose ``runs/signoff.csv`` is the file
that run 21's ``--record`` wrote (pending list empty), with run 21's build
folder, each with an output folder of its own::

    signoff run signoff/gakyid_cmb.toml -j 4 --release --out build/release-base
    SIGNOFF PASS gakyid_cmb-base: 31 passed; not applicable: frozen, rebuilt, levels

    signoff run signoff/gakyid_cmb.toml -D variant=eco -j 4 --release --out build/release-eco
    SIGNOFF PASS gakyid_cmb-eco: 32 passed; not applicable: rebuilt, levels

Release 1.5 is commit 73168a6, with both revisions signed off.
