Release accounts: 1.0 and 1.1
=============================

Release 1.0 (commit 94bae28) and release 1.1 (commit 00dac64) are both signed
off in both revisions. Release 1.1 brings a clock tree built for power
(specification, section Clock tree) and repair on the extracted routes
(section Repair on the routes). The README gives release 1.1's figures
against the targets, and this record keeps the rest of each release's account.

Release 1.1
-----------

One uninterrupted ``make signoff`` of commit 00dac64 (make signoff run 12),
in a fresh clone beside the locked limits, from an empty build folder and
with no step run by hand, gave SIGNOFF PASS with ``--record`` for the base
(30 checks) and for the ECO revision (31 checks). Every own step passed: the
four-state run, the scan shift of both revisions, idle power, the clock-pin
slew at every corner, the ECO's frozen check, and the flow, floorplan,
pin-order and antenna checks, each with its negative test where it has one.
In the same clone at commit a8514b4 (run 12's record committed, pending list
empty), ``signoff run signoff/gakyid_cmb.toml --release`` gave SIGNOFF PASS
for the base (31 checks) and, with ``-D variant=eco``, for the ECO revision
(32 checks), with the lock judged and the recorded figures compared.

The release recovers the power that release 1.0's clock tree wasted.
Sign-off gives 92.0 mW for the base and 92.30 mW for the ECO revision in the
256-QAM workload at the typical corner, against the goal of 95.0 mW and
release 1.0's 108.3 and 108.6 mW. The tree's cells draw 15.0 mW instead of
31.0 mW. The trees compared before this one are in the clock tree power
record (``2026-12-25-clock-tree-power.rst``), and the runs below in the make
signoff record of release 1.1 (``2026-12-25-make-signoff.rst``).

=======================  ========  ==================================================================
Run                      Commit    Result
=======================  ========  ==================================================================
7                        d91a8c2   Base: every check but the clock-pin slew at typical (174.6 ps)
                                   passed; power 91.9 mW
8 to 10, trials A and B  a53328b,  Setup on the traceback symbol select (-0.480 ns in run 8,
                         13322af,  -0.290 ns in run 10, -0.098 ns in trial B), port skew (run 10),
                         7e365ff,  GRT-0116 (run 9)
                         branches
11                       7a4c5a0   Repair on the routes: base SIGNOFF PASS (30 checks), power
                                   92.0 mW, setup +0.177 ns, hold +0.046 ns; the ECO's routing left
                                   three violations against held clock leaves; stopped
12                       00dac64   Release run, 2 h 06 min uninterrupted from an empty build folder:
                                   base SIGNOFF PASS (30 checks), ECO SIGNOFF PASS (31 checks), every
                                   own step passed; base 92.0 mW, ECO 92.3 mW
=======================  ========  ==================================================================

Release 1.1 against release 1.0
-------------------------------

The figures are those of make signoff run 12 (commit 00dac64) and of release
1.0's make signoff run 6. They are the sign-off command's, at the typical
corner for power and with sign-off's extraction for timing, unless the row
says otherwise. Tree power by cell kind and buffers by size come from
sign-off's power of each instance (``scripts/tree_power.py --instances``),
clock-pin slew per corner from ``make clock-slew`` (the flow's clock report at
sign-off's corner capacitance, register clock pins), and idle power from
``scripts/idle_power.py``. A blank cell was not broken out for that release.
The bounds in the first column are the limits, the power goal, and for setup
and hold release 1.0's own margins.

Base revision:

======================================================  ===========================  ===========================
Figure                                                  Release 1.0                  Release 1.1
======================================================  ===========================  ===========================
power_mw (goal <= 95.0)                                 108.28                       92.00
Tree cells                                              31.04 mW                     15.04 mW
buf_16                                                  1,501 cells, 28.22 mW        31, 1.16 mW
buf_8                                                                                685, 5.57 mW
buf_4                                                                                754, 6.51 mW
Delay buffers                                           85, 2.15 mW                  67, 0.96 mW
Dummy loads; gates                                      312, 0.46 mW; 65, 0.21 mW    458, 0.66 mW; 67, 0.19 mW
Sequential, combinational                               28.93, 22.43 mW              28.88, 22.20 mW
``clk`` insertion mean, skew (slow)                     3.251, 0.618 ns              2.473, 0.885 ns
``pclk`` insertion mean (slow)                          1.158 ns                     1.139 ns
Register clock-pin slew, slow / typ / fast (<= 150 ps)  141.2 / 103.4 / 80.6 ps      134.0 / 97.6 / 75.5 ps
Port skew (<= 0.5 ns)                                   0.255 ns                     0.386 ns
Setup func, slow / typ / fast (slow >= +0.049)          +0.049 / +1.552 / +2.205 ns  +0.177 / +1.779 / +2.430 ns
Hold func, slow / typ / fast (fast >= +0.009)           +0.052 / +0.038 / +0.009 ns  +0.157 / +0.111 / +0.046 ns
Shift, setup slow / hold fast                           +2.019 / +0.009 ns           +2.051 / +0.046 ns
Idle standard-cell power (<= 14%)                       6.19%                        5.02%
IR drop, worst rail (<= 3%)                             0.378%                       0.168%
Cells synthesized, placed                               44,256; 49,083               44,256; 49,059
Standard-cell area                                      797,783 um2                  754,985 um2
Signal wire length                                      2,667,045 um                 2,668,703 um
Sign-off verdict                                        PASS                         PASS
======================================================  ===========================  ===========================

ECO revision:

======================================================  ===========================  ===============================
Figure                                                  Release 1.0                  Release 1.1
======================================================  ===========================  ===============================
power_mw (goal <= 95.0)                                 108.61                       92.30
Tree cells                                              31.08 mW                     15.08 mW
buf_16                                                                               31, 1.17 mW
buf_8                                                                                685, 5.58 mW
buf_4                                                                                754, 6.53 mW
Delay buffers                                                                        67, 0.96 mW
Dummy loads; gates                                                                   458, 0.66 mW; 67, 0.19 mW
Sequential, combinational                               29.02, 22.63 mW              28.97, 22.37 mW
``clk`` insertion mean, skew (slow)                     3.260, 0.626 ns              2.498, 0.882 ns
``pclk`` insertion mean (slow)                          1.186 ns                     1.177 ns
Register clock-pin slew, slow / typ / fast (<= 150 ps)                               135.0 / 98.4 / 76.1 ps
Port skew (<= 0.5 ns)                                   0.252 ns                     0.380 ns
Setup func, slow / typ / fast (slow >= +0.041)          +0.041 / +1.555 / +2.207 ns  +0.136 / +1.775 / +2.427 ns
Hold func, slow / typ / fast (fast >= +0.009)           +0.054 / +0.039 / +0.010 ns  +0.163 / +0.117 / +0.047 ns
Shift, setup slow / hold fast                           +1.976 / +0.010 ns           +1.902 / +0.047 ns
Idle standard-cell power (<= 14%)                       6.17%                        5.02%
IR drop, worst rail (<= 3%)                             0.379%                       0.168%
Cells synthesized, placed                               44,871; 49,370               44,871; 49,333
Standard-cell area                                      801,909 um2                  759,007 um2
Signal wire length                                      2,730,309 um                 2,728,327 um
ECO cells added, nets rerouted (<= 300)                 274, 608                     266 (and 8 antenna diodes), 622
Sign-off verdict                                        PASS                         PASS
======================================================  ===========================  ===============================

Mean ``clk`` insertion came to 2.473 ns at slow against the aim of 2.5 ns.
The skew grew, mostly inside the datapath loop group, and hold repair covers
it. Insertion and skew of each gated group, before and after, are in the
clock tree power record, section Routed trees per gated group.

ECO cells of release 1.1
------------------------

.. image:: 2026-12-25-eco-cells.png
   :alt: ECO cells of release 1.1

The ECO revision's 274 new cells, antenna diodes included (red, drawn at
least 6 um across), on the same die with its eight SRAMs (grey), from make
signoff run 12 (``scripts/eco_image.py``):

- north, ``margin`` and ``cfg_margin`` on the APB and configuration leaves
  (109 cells)
- centre, the compare's cone at ``u_error.c11_update`` with the frame copy's
  eight flops (143)
- south-east, 21 patch gates near the C10 error registers

Physical change of release 1.1's ECO
------------------------------------

Release 1.1's ECO revision added its cells to a base without spares. Its
build (``flow/eco/apply_patch.py``, ``apply_repair.py`` and ``fill_gaps.py``)
left main at commit 16cd032, where the ECO became a metal-only change; it stays
buildable from commit 00dac64. The specification described it so:

The ECO is made on the routed base database by a script, and the clock tree,
SRAMs, power grid, pins and outline stay as they are.

* The added logic is derived by hand as new next-state functions of the
  changed registers (``eco/margin_patch.v``). Mapped alone with the kit's
  library at the default script it takes 200 gates besides the 24 flops.
  ``send_pending`` resets to 1, so the base netlist keeps it inverted in a
  flop that resets to 0, and the patch works on that stored value.
* ``margin`` joins a leaf of ``pclk_apb`` and the pclk scan chain,
  ``cfg_margin`` a leaf of ``clk_cfg`` and ``margin_frame`` a leaf of the
  tree below ``c11_update``'s clock gate, both on clk chains, each next to a
  flop of its own leaf and never at a synchronizer's first stage. A leaf takes
  at most 8 loads, the tree builder's dummy loads counted. The frame copy
  takes the leaves with room nearest to ``c11_update``. In release 1.0 it took
  only leaves of the C10 and C11 registers, which spread its flops over 483 by
  567 um.
* Every net keeps to the Liberty's fanout limit of 8. A new flop takes the
  reset and scan-enable nets of its neighbour where they have room, else
  another leaf of the same buffer tree within 100 um, else a new buffer one
  level up in that tree. An ECO net with more than 8 loads gets the fewest
  buffers that bring it within the limit, with the base's loads left on the
  net.
* The cone of the new ``c11_update`` (107 gates) is placed at that register,
  because the C10 error registers lie some 450 by 580 um apart and a cone
  spread between them missed setup by 3.9 ns in the first routed trial. The
  ECO's own nets are then sized and buffered for setup with every other cell
  and net left untouched. The cells that this adds count against the limit
  of 300 cells added, removed, resized or moved.
* The crossing from ``margin`` to ``cfg_margin`` is qualified like the rest of
  the configuration bus. Its entry stands in the ECO revision's own sign-off
  part, and the func SDC's bound on ``u_apb_regs.cfg_*`` pins covers it.
* New cells are moved along their rows until no other net's Metal1 or Metal2
  wiring lies over their pins; a cell whose pins lie under held clock wiring
  is searched for further off (12 rows, 250 sites), clear of clock wires.
  Only the nets whose pins change, and those whose wiring still covers a new
  pin, are routed again. Every other net, clock nets included, keeps its
  wiring. A routing pass that leaves violations releases the held signal nets
  in or within 1 um of them for the next pass, and from the third pass on a
  held clock net that a violation names. The ECO's frozen check accepts new
  wiring on the clock nets so released, and on no other, and sign-off times
  them. On release 1.1's base, a new pin under an APB register leaf and the
  rerouted C10 error bit beside a datapath leaf at a base gate's pin left
  three violations that no release of signal nets could clear (make signoff
  run 11).
* After routing, a gate pin on an ECO net that breaks the antenna rules gets
  a diode beside it, and a data pin that misses hold at the fast corner gets
  delay cells; those nets are routed again. The fillers that the new cells
  displaced return where their sites are still free, and new fillers close
  the rest, so that every site the base covered is covered again.

Release 1.0
-----------

``signoff run signoff/gakyid_cmb.toml --release`` gave SIGNOFF PASS for the
base revision (31 checks) and for the ECO revision (32 checks), with the lock
judged and the recorded figures compared, on the layouts of make signoff run
6, in its clone at commit 7d607b2 with an empty pending list (make signoff
record of release 1.0, ``2026-12-24-make-signoff.rst``, run 6).

Make signoff run 6 was started with ``make signoff`` in a clean clone of
commit 2c7437b beside the locked limits. Its base part passed. ``signoff run
signoff/gakyid_cmb.toml -D variant=base --record`` gave SIGNOFF PASS (30
checks, the lock judged) and wrote the same figures as runs 4 and 5 to the
last digit, and the project's own checks and the base's hand-off views
passed. Its ECO part did not run as one piece. The first sign-off runs of the
routed ECO found faults in the ECO stage (dropped wire patches, fanout,
antennas, then held patches missing in the routing session), which the ECO
routing record gives in its fourth to sixth series. The clone was
fast-forwarded to each fix, which touched only the ECO's scripts and the
Makefile's ECO recipe, and ``make eco`` and the ECO's steps
(``make step-eco-signoff-command`` and the rest of ``ECO_STEPS``) were then
run in it at commit d0d1f33. The ECO's sign-off run gave SIGNOFF PASS (31
checks, the lock judged) and wrote its figures to ``runs/signoff.csv``. One
uninterrupted ``make signoff`` of the final commit, both revisions from an
empty build folder, was not run for release 1.0.

Release 1.0's pending list was empty. The RTL and outline are frozen
(specification, section RTL freeze), and ``make signoff`` rebuilds at the
pinned counts of 8 threads (base) and 6 (ECO). The setup margin at the slow
corner (41 to 49 ps) and the hold margin at the fast corner (9 to 10 ps) are
thin. The run table is ``runs.csv``, and the floorplan is argued in the
floorplan strips record (``2026-12-24-floorplan-strips.rst``).

The block carries no metal fill. Its metal density is left to the chip,
which checks it after its own fill over the whole die, because fill shapes
placed in the block would be cut and repeated by the chip's fill and could
short to the chip's TopMetal2 grid above. The sign-off DRC therefore notes
that density was not checked.

The functional ECO (marginal-decision freeze, specification section ECO
revision) is a patch on the base's final database. Its RTL and testbench are
patches in ``eco/``. ``make eco`` maps the hand-derived patch
(``eco/margin_patch.v``), inserts it with every base cell locked, routes only
the changed nets with every other net held, repairs antennas and hold of its
own nets, puts the displaced fillers back and writes the GDS (specification,
subsection Physical change). The sign-off command proved the final netlist
equal to the resynthesised ECO RTL and found the base's pins, outline, clock
tree and placement unchanged apart from the 24 new flops on existing leaves.

Figures of make signoff run 6, with the base at commit 2c7437b (equal to run
5) and the ECO built at d0d1f33:

===================================  ======================  ============================  ============================  ==========================
Target                               Specification           Base                          ECO                           Source
===================================  ======================  ============================  ============================  ==========================
Throughput                           1000 symbols per 1000   1000                          1000                          bench run test=workload
                                     cycles
Bench, coverage, mutants             all runs pass, 90%,     bench 16 of 16 items, 99.4%   bench 16 of 16 items, 99.4%   sign-off command
                                     85% and 70%             lines, 98.2% branches,        and 98.2%, mutants 90% and
                                                             mutants 90% and 85%           90%
Cells                                about 33,000 (the       44,256 synthesized (35,930    44,871 synthesized, 49,370    sign-off command
                                     command allows 1.5      logic cells without           placed
                                     times)                  buffers), 49,083 placed
ECO change                           at most 300 cells                                     274 added (and 13 antenna     sign-off command (frozen,
                                     added, removed,                                       diodes), 0 removed, resized   goals)
                                     resized or moved                                      or moved; 608 nets rerouted
Standard-cell area, outline          52% at aspect 1.6       628,766 um2 of cells and      same outline                  floorplan log
                                                             493,467 um2 of SRAM; core
                                                             1858.08 x 1160.46 um
Die                                  2,233,000 to            1884.96 x 1190.70 um          same                          sign-off command
                                     2,256,000 um2           (2,244,422 um2)
Utilization routed                                           59.9%                         60.1%                         sign-off command
Setup, func (1.08 V, 125 C, 5% OCV)  >= 0                    +0.049 ns slow, +1.552        +0.041 slow, +1.555 typical,  sign-off command
                                                             typical, +2.205 fast; TNS 0   +2.207 fast; TNS 0
Hold, func                           >= 0                    +0.052 slow, +0.038 typical,  +0.054 slow, +0.039 typical,  sign-off command
                                                             +0.009 fast ns                +0.010 fast ns
Setup and hold, shift                >= 0                    setup +2.019 ns slow, hold    setup +1.976 ns slow, hold    sign-off command
                                                             +0.009 ns fast                +0.010 ns fast
C11 setup slack                      >= 2 ns reserved for    5.35 ns (loop report)         1.11 ns after the compare     flow extraction, ``make
                                     the ECO's compare                                                                   loop-report`` (loop note)
Port skew                            port registers within   0.255 ns                      0.252 ns                      sign-off command
                                     0.5 ns of the mean
Clock latency, skew (slow)                                   3.25 ns mean, 0.62 ns         3.26 ns mean, 0.63 ns         sign-off command
Clock-pin slew, typical              <= 150 ps               103.4 ps worst                104.5 ps worst                sign-off command
Slew, load, fanout                   Liberty and SDC limits  all within                    all within                    sign-off command
Static IR drop per rail              <= 3%                   VSS 0.378%, VDD 0.258%        worst rail 0.379%             sign-off command
                                                             (assumed chip TopMetal2 grid
                                                             of 200 um)
Power, workload, typical                                     108.3 mW (clock 31.0 mW,      108.6 mW (clock 31.1 mW,      sign-off command
                                                             SRAMs 25.9 mW)                SRAMs 25.9 mW)
Idle standard-cell power             <= 14% of full load     6.19%                         6.17%                         ``scripts/idle_power.py``
DRC, LVS, antennas                   clean                   0, clean, 0; density not      0, clean, 0; density not      sign-off command
                                                             checked (no fill in the       checked
                                                             block)
Global-route overflow                0                       0                             (ECO routed by its own        flow log, sign-off command
                                                                                           sessions, 0 router
                                                                                           violations)
Scan chains                          full scan, within one   7 clk chains of 681-682       clk chains of 681, 682, 686,  ``scripts/scan_shift.py``
                                     domain                  flops, 1 pclk chain of 225;   690, 683, 684, 682 and pclk
                                                             all shift                     233; all shift
===================================  ======================  ============================  ============================  ==========================

The hand-off views of each revision (``make views VARIANT=base|eco``, in
``build/views/``) were written in run 6 from that run's sign-off output: GDS,
abstract LEF with pin antenna areas, netlist, SDC per mode, pin order, flow
timing reports, sign-off SPEF and a Liberty model per corner (each corner in
a session of its own), IR files and the sign-off report.
