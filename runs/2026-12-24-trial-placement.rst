Trial placement, TAPS = 2
=========================

The first run of the whole RTL through global placement (RTL of commit
7beb601 with the FFE of c0e6482, flow of 6da4543, ``make place``, 6 threads).

Synthesis gave 42,696 cells, of which 8,174 are buffers that ABC leaves and
the flow removes, so 34,514 cells, 4,945 flops and the eight SRAMs. The
per-unit counts of ``scripts/unit_cells.py`` put both feedforward sections at
17,179 cells, the ACS at 5,083 and the traceback at 2,068. TAPS = 1 would
remove about 8,000 cells and TAPS = 3 add about 9,000, so TAPS = 2 lands
nearest the 33,000 of the requirements and stays.

The floorplan script sized the core from 619,781 um2 of cells after the scan
swap and 493,467 um2 of SRAM at 52%: 1850.88 x 1156.68 um, utilization
52.00%. A global-route estimate on the legalized placement showed no
overflow, 50% use of Metal2 and 44% of Metal3.

Timing after global placement, slow corner, func SDC with 5% derates and
210 ps setup uncertainty (``3_3_timing.txt``)::

    tns max -167.06
    wns max -1.56
    u_ffe1.taps[23]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)    6.49    8.05   -1.56 (VIOLATED)

Every violating endpoint was a tap register. Two causes were read from the
paths:

* Flat synthesis had merged the two branches' C13 broadcast registers into
  ``u_ffe1``, so branch 0's taps were driven from across the die.
* The C14 update itself (shift by mu, rounding, 17-bit add, saturation) was
  about 7.5 ns deep with the wire.

Fix (commit 572ab16): the rounded, shifted step is formed against the C12
broadcast and registered per tap in C13, so C14 keeps only the add with a
carry-in and the saturation; each branch's C13 control flops carry ``keep``.
The sample delay line is one stage shorter, so the loop is still 17 symbols,
and the unit bench and the whole bench pass unchanged.

Stage C11 kept 5.9 ns or more of setup slack. The clock-tree stage, tried in
a scratch copy, crashed in the tree builder (a segfault) on the RTL net
``pclk_regs``, whose name the builder gives to a split of ``pclk``; the net
is now ``pclk_apb``.

``trial_placement.png`` is the placed layout of this run.
