Clock tree power: trees compared at the tree stage
==================================================

Release 1.0 drew 108.3 mW in the 256-QAM workload at the typical corner, and
its clock tree cells drew 31.0 mW of it. The specification's goal is now
95.0 mW. We built the tree again on the placement of release 1.0
(``3_place.odb`` of make signoff run 6, which later runs reproduce exactly) and
compared trees after the clock tree stage, before any routing. Each trial ran
the stage with the project's hooks at 3 threads. Its figures are:

- tree power by cell kind from ``scripts/tree_power.py``, with the workload
  run on the trial's own netlist and wires estimated from placement at
  nominal capacitance
- insertion, skew and clock-pin slew from ``scripts/clock_report.tcl``, with
  the placement estimate at the slow corner
- the hold buffers in the database after the stage's repair

On release 1.0's own tree the same method gives 36.1 mW for the tree, against
31.0 mW at sign-off on the routed layout. We therefore read the trial figures
as relative ones.

What the tree builder did
-------------------------

The log of release 1.0 shows the cause of the buf_16 tree::

    [INFO CTS-0050] Root buffer is sg13g2_buf_16.
    [INFO CTS-0051] Sink buffer is sg13g2_buf_16.
    [INFO CTS-0049] Characterization buffer is sg13g2_buf_16.
    [INFO CTS-0097] Characterization used 1 buffer(s) types.

With ``-buf_list`` alone the builder kept buf_16 for every branch point and
used the listed buffers only for the leaves (trial cA). ``-root_buf`` sets the
type of the branch points and of the delay buffers, and ``-tree_buf`` that of
the repeaters. The buf_16 cells of release 1.0 drew 33.0 mW at the tree stage,
22.4 mW of it internal power.

A clock path of trial sE (buf_16 branch points, buf_8 repeaters) at the slow
corner showed two delays that had nothing to do with buffer sizes::

     2    0.157    0.502    0.417    0.417 ^ clk (in)
     2    0.034    0.059    0.279    0.695 ^ clkbuf_0_clk/X (sg13g2_buf_16)
     ...
     2    0.165    1.038    0.927    2.080 ^ u_gate_step.u_cell/GCLK (sg13g2_slgcp_1)
     1    0.020    0.074    0.370    2.450 ^ clkbuf_regs_3_clk/X (sg13g2_buf_16)

The port's driver charged the 800 um of wire to the builder's first buffer,
and the datapath gate drove 165 fF. That gate feeds other gates (the frame
gate, the tap gates and the 48 traceback row gates), so the builder made a
tree for its registers beside it and a second one for the gates, whose root
stood 745 um away. The core access gate had the same fault (201 and 301 um).
These led to the root buffer under the pin and the buffers after gates that
feed other gates.

With those in place, the trial trees came out with the smaller branches 0.3 to
0.5 ns later than the datapath branches (trial tH: ungated registers at
3.27 ns, output buffer at 3.24 ns, datapath loop at 2.65 ns). The builder pads
by its own estimate of the longest branch, so we shorten the delay chains
after the tree to the mean arrival of the registers that no chain reaches. In
trial tK this took 20 of 85 delay buffers out in three passes::

    Delay chain at delaybuf_63_clk: 0.539 ns late, 5 of 18 buffers of 0.105 ns removed
    Branch balance pass 1: target 2.733 ns, 10 delay buffers removed
    Branch balance pass 2: target 2.707 ns, 9 delay buffers removed
    Branch balance pass 3: target 2.707 ns, 1 delay buffers removed

Trials
------

"Split" is the datapath gate in three regional copies. "Hooks" is the root
buffer, the buffers after gates that feed gates, the sizing of clock buffers
whose loads see over 130 ps at slow, and, for tK and tL only, the delay-chain
trimming. Slew is the worst register clock pin at slow and the count over
150 ps. The register at about 212 ps in every trial, release 1.0 included, is
``u_out.symbol_event``, an ungated register 900 um from the rest of its
group; on release 1.0's routed layout it has 141 ps at slow.

=====  ========================  =====  =====  ======  ======  ======  =========  ======
Trial  Branch, repeater, leaf    Dist.  Split  Tree    Mean    Skew    Slew       Hold
       buffers                   (um)   Hooks  (mW)    (ns)    (ns)    ps, over   cells
=====  ========================  =====  =====  ======  ======  ======  =========  ======
1.0    buf_16 (builder's)        150    no     36.08   3.66    0.46    214, 1     998
cA     buf_16, buf_16, buf_4     150    no     25.87   3.73    0.57    214, 7     957
cB     buf_8, buf_8, buf_2       150    no     17.07   3.80    0.78    381, 26    970
cC     buf_16, buf_16, buf_4     250    no     23.69   3.30    0.65               985
cE     buf_16, buf_8, buf_4      150    no     23.58   4.02    0.65    212, 7     1012
cF     buf_16, buf_4, buf_4      150    no     23.01   4.83    0.92    214, 7     1219
cH     buf_8, buf_4, buf_4       200    no     16.70   4.26    1.02    275, 10    1080
sE     buf_16, buf_8, buf_4      150    split  23.10   3.54    0.73    212, 7     1009
sH     buf_8, buf_4, buf_4       200    split  17.45   3.09    1.12    213, 1     1081
tE     buf_16, buf_8, buf_4      150    both   23.07   2.80    0.73    212, 1     838
tH     buf_8, buf_4, buf_4       200    both   17.38   2.84    1.01    213, 1     898
tJ     buf_4, buf_4, buf_4       150    both   15.48   3.25    1.02    212, 1     962
tK     buf_8, buf_4, buf_4       200    both   17.12   2.71    0.76    213, 1     843
tL     buf_4, buf_4, buf_4       150    both   15.43   3.17    0.80    212, 1     946
=====  ========================  =====  =====  ======  ======  ======  =========  ======

cD (cA without dummy loads) saved 0.68 mW and was not kept, because the dummy
loads balance the leaves. cG and cI (250 and 150 um with buf_4 repeaters) gave
more register clock pins over 150 ps (24) or more skew (1.33 ns) than cH.

We chose tK. The buf_2 leaves of cB broke the slew limit on 26 register clock
pins. tJ and tL, with buf_4 for every branch point and delay buffer as well,
save another 1.7 mW of tree, but their insertion is 0.46 ns longer, they need
about 100 more hold buffers, and the configuration capture gate's clock pin
sees 233 ps at slow in tL. The split and the hooks cut the mean insertion by
1.4 ns (cH to tH) and the hold cells by 180, for 0.7 mW more of tree.

In tK the tree cells draw 17.1 mW at the tree stage against 36.1 mW for
release 1.0: 7.6 mW in 719 buf_4, 6.8 mW in 683 buf_8, 0.9 mW in 65 delay
buffers, 0.9 mW in 22 buf_16, 0.8 mW in 458 dummy loads and 0.2 mW in 67 gates.
Scaled by release 1.0's ratio of sign-off to tree-stage power (0.86), that is
14.7 mW, and about 92 mW in all.

Not checked here
----------------

- These trees were not routed. Slew, skew and power after routing come from the
  make signoff run of the chosen tree, below.
- The tree-stage estimate put release 1.0's worst register clock pin at
  214 ps, 73 ps above its routed figure, so the slew column ranks trees and
  does not judge them.
- Timing after the tree stage was not compared between trials. The flow's
  worst setup figures at the tree stage come from scan output paths that the
  flow's SDC leaves unconstrained in mode (-1.85 to -2.96 ns in every trial,
  -2.39 ns in release 1.0).

Routed trees per gated group
----------------------------

Mean insertion and skew of each gated group at the slow corner on the routed
layouts, from the flow's clock report (``6_clock_tree.txt``) with the
extraction at sign-off's slow capacitance and the SDC's 5% late derate on
every arrival (sign-off's figures, without the derate, are about 5% lower).
Release 1.0 is make signoff run 6's layout; runs 7 and 10 are those of the
make signoff record. The datapath group was one gate in release 1.0.

=====================================  ======  ==============  ==============  ==============
Group (gate)                           Sinks   1.0 mean, skew  Run 7           Run 10
=====================================  ======  ==============  ==============  ==============
datapath, loop (``u_gate_step``)       970     3.427, 0.623    2.719, 0.542    2.865, 0.601
datapath, taps (copy)                  1,264   (one group)     2.590, 0.366    2.580, 0.391
datapath, traceback (copy)             409     (one group)     2.732, 0.358    2.898, 0.406
traceback rows (48 row gates)          720     3.354, 0.180    2.781, 0.137    2.960, 0.151
coefficient frame                      141     3.180, 0.064    2.866, 0.128    2.883, 0.123
taps, branch 0 and 1                   64, 64  3.182, 3.181    2.446, 2.423    2.545, 2.560
core access (``u_gate_acc``)           302     3.372, 0.306    2.627, 0.445    2.571, 0.461
shadow words                           128     3.375, 0.043    2.508, 0.054    2.551, 0.081
FIFO 0 read, FIFO 1 read               176,    3.335, 3.582    2.559, 2.514    2.516, 2.587
                                       156
config capture (``u_gate_cfg``)        131     3.551, 0.038    2.650, 0.054    3.084, 0.047
output buffer (``u_gate_out``)         69      3.674, 0.013    2.850, 0.024    3.287, 0.024
symbol counter                         32      3.683, 0.014    2.762, 0.006    2.931, 0.004
FIFO 0 write, FIFO 1 write             10, 10  3.652, 3.795    2.802, 2.922    2.862, 2.988
ungated ``clk``                        136     3.585, 0.117    2.558, 0.188    2.658, 0.246
APB registers, ungated ``pclk``        167,    1.217, 1.212    1.197, 1.181    1.159, 1.138
                                       58
``clk`` in all                         4,782   3.414, 0.650    2.665, 0.625    2.757, 0.996
=====================================  ======  ==============  ==============  ==============

The datapath groups of release 1.0 had 13 to 14 buffers below their gate;
the three copies have 6 to 9. The delay chains in front of the smaller groups
were 85 buffers in release 1.0, and 65 in run 7 after the trimming. In run 10
the output buffer and the configuration capture came out 0.4 to 0.5 ns after
the datapath loop, which broke the port skew limit; in run 7 they were within
0.15 ns of it (port registers -0.212 to +0.198 ns from the mean, against -0.256 to +0.542 ns in run 10).

The released tree (make signoff run 12, commit 00dac64, whose base layout is
run 11's) adds the second split at SRAMs and the repair on the routes, which
sized 16 clock buffers up after routing. Same report and corner:

=====================================  ======  ==============  ==============
Group (gate)                           Sinks   1.0 mean, skew  Release 1.1
=====================================  ======  ==============  ==============
datapath, loop (``u_gate_step``)       970     3.427, 0.623    2.410, 0.560
datapath, taps (copy)                  1,264   (one group)     2.680, 0.393
datapath, traceback (copy)             409     (one group)     2.461, 0.302
traceback rows (48 row gates)          720     3.354, 0.180    2.740, 0.136
coefficient frame                      141     3.180, 0.064    2.572, 0.130
taps, branch 0 and 1                   64, 64  3.182, 3.181    2.523, 2.508
core access (``u_gate_acc``)           302     3.372, 0.306    2.555, 0.330
shadow words                           128     3.375, 0.043    2.543, 0.078
FIFO 0 read, FIFO 1 read               176,    3.335, 3.582    2.514, 2.579
                                       156
config capture (``u_gate_cfg``)        131     3.551, 0.038    2.795, 0.053
output buffer (``u_gate_out``)         69      3.674, 0.013    2.992, 0.021
symbol counter                         32      3.683, 0.014    2.820, 0.006
FIFO 0 write, FIFO 1 write             10, 10  3.652, 3.795    2.854, 2.985
ungated ``clk``                        136     3.585, 0.117    2.671, 0.200
APB registers, ungated ``pclk``        167,    1.217, 1.212    1.201, 1.180
                                       58
``clk`` in all                         4,782   3.414, 0.650    2.596, 0.930
=====================================  ======  ==============  ==============

Sign-off, without the derate, gives 2.473 ns mean ``clk`` insertion at slow
(the aim was 2.5 ns; 3.251 ns in release 1.0) and 0.885 ns of skew (0.618 ns).
The skew grew mostly inside the datapath loop group, whose registers spread
over the whole core, and between it and the output buffer; the port
registers lie within -0.276 and +0.406 ns of the mean, and hold repair
covers the rest (hold +0.046 ns at fast).

Runs behind the specification's tree
------------------------------------

The specification states the tree as built. The runs that shaped it, with
their figures, are these.

- Release 1.0's tree, with no buffer list, had some 550 leaves of buf_16,
  each driving 25 to 35 fF and presenting 17 fF to its parent. Its root gates
  already stood at the middle of their groups. Its one datapath gate fed
  2,643 sinks over the whole core, 13 to 14 buffers deep, and set the
  insertion delay that every other branch was padded to.
- Without the root buffer, the port's driver charged the 800 um of wire to
  the builder's first buffer, 0.42 ns with a 0.50 ns slew at the slow corner
  in a trial tree (trial sE's path above). Below a gate that feeds other gates, the second tree's
  root stood up to 750 um away, and the gate took 0.93 ns with a 1.04 ns
  slew.
- A buf_4 leaf gave 60 to 70 ps of transition at its clock pins at the slow
  corner in the trial trees.
- The split at SRAMs came from two cases. Release 1.0's last-good bank clock
  read 113 ps on the placement estimate and 210 ps routed at slow, and in make
  signoff run 7 six FIFO 0 read registers routed at 174.6 ps at the typical
  corner. The second pass came from trial B, where one split copy took the
  traceback gate and a delay buffer on the two sides of the middle traceback
  pair and drove 179 fF of wire round it. The gate's clock pin then routed
  at 195 to 405 ps at slow.
- The builder padded the smaller branches 0.3 to 0.5 ns beyond the datapath
  branches in the trial trees, hence the trimming of the delay chains.
- Runs 8 to 10 also moved every clock gate to the middle of its sinks, gave
  ``pclk`` a root buffer, fed the datapath gate copies' enables through
  buffers of their own, repeated the sizing until no buffer changed with
  buf_16 split in halves, and trimmed the delay chains to the datapath
  registers' mean. With those, the output buffer's and configuration
  capture's registers came out 0.4 to 0.5 ns after the datapath loop, and
  port skew missed its limit (0.516 ns in run 10), so they were withdrawn.
  Run 7's tree with the split at SRAMs added passed the clock checks (make
  signoff record, trial B).
- The chains were stitched by place as in release 1.0. Stitching one gated
  group after another took a trial tree from 929 to 696 hold buffers, but it
  changed global placement, and in make signoff run 8 the traceback symbol
  select then missed setup by 0.48 ns at the slow corner on nets round the
  middle traceback pair. That stitch was withdrawn.
- The repair on the routes sizes drivers on the extraction because design
  repair, judging by its own estimate, left a buf_1 at 310 fF against 300 in
  trial B. On trial B's routes the first round took the traceback select
  from -0.10 ns to +0.125 ns by its estimate, the new routes gave +0.004 ns,
  and the second round +0.07 ns (make signoff record, trial C).

The specification's expected figures are those of trial tK. Against release
1.0's tree at the same stage:

================================  ============  ============
Figure (tree stage, estimate)     Release 1.0   Trial tK
================================  ============  ============
Tree cells, workload, typical     36.1 mW       17.1 mW
Mean insertion, slow              3.66 ns       2.71 ns
Skew, slow                        0.46 ns       0.76 ns
Hold buffers after the tree       998           843
================================  ============  ============

The skew was larger, mostly inside the three datapath trees, and hold repair
after the tree inserted fewer buffers than in release 1.0.
