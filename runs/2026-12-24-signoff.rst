First whole sign-off run
========================

``signoff run signoff/gakyid_cmb.toml -v`` on ``6_final.odb`` and ``6_final.gds`` of the routed base
variant (TopMetal1 tracks at 3.28 um, SRAMs kept free of Metal4 and Metal5, no post-route repair) took
22 minutes on 8 threads. The verdict was SIGNOFF FAIL. Most failing checks failed only because the
pending list still held their "not run yet" rows, and those rows are removed. What is left stands in
the pending list with its figure.

Passed: lock, design, bench, coverage (99.4% of lines, 98.2% of branches), mutants (90%, control
80%), size, structure, crossings (237 crossings, all listed), equiv, rtl, placement, macros, grid,
routing (0 router violations), antenna, power, ir, drc (862 rules, 0 markers), lvs, corners,
parasitics, sdc, constrained, exceptions, goals, faults.

Missed::

    fail setup/func/slow_1p08V_125C: -1.0162 ns (at least 0), u_traceback.write_step[4]$_DFF_PN0_/Q to
         u_traceback.bank_enable[0]$_DFF_PN0_/D; 98 of 10536 endpoints miss, by 28.57 ns in all
    fail hold/func/fast_1p32V_m40C: -0.084245 ns (at least 0), s0_axis_tdata[20] to
         u_fifo0.pin_symbol[16]$_DFF_PN0_/D; 46 of 10400 endpoints miss, by 1.617 ns in all
    fail slew/func/slow_1p08V_125C: 93 pins over; worst _56369_/C 3.254 ns (at most 2.507)
    fail capacitance/func/slow_1p08V_125C: 54 pins over; worst place17977/X 425.5 fF (at most 300)
    fail fanout/func/slow_1p08V_125C: 2 pins over; worst clkbuf_0_clk_out/X 16 (at most 8)
    fail port_skew/func/slow_1p08V_125C/clk: 0.73891 ns (at most 0.5),
         u_out.m_axis_tdata[10]$_DFFE_PN0P_/CLK at 4.182, mean 3.443; 69 of 143 port registers over
    fail slew/func/typ_1p20V_25C: 315.63 ps (at most 150), u_error.c10_adapt$_DFF_PN0_/CLK
    fail synth/test=workload: fails from seed3, ones: ERROR reset at 10.6 ns: a stream tready is high
         within two edges of the rst_n release

Diagnosis
---------

* Setup, slew and capacitance: with Metal4 and Metal5 closed over the SRAMs, nets between the
  traceback control and the outer banks go round the 784 um banks. Their detailed routes are longer
  than global routing estimated, and the flow repairs nothing after detailed routing. The worst path
  has three drivers with 1.2 to 2.5 ns of slew. The flow's own extraction read -0.40 ns; sign-off's
  maximum RC (1.12 times the nominal capacitance) reads -1.02 ns. The SRAM read registers were placed
  up to a few hundred um from their pins (bank 3's ``A_DOUT[46]`` drives 96.85 fF against 64).
* Port skew: the output buffer's gate is balanced by the tree builder against the deepest branch, and
  its clock wire also goes round the traceback banks, so its registers arrive 0.74 ns after the mean.
* Fanout: on the small gated nets ``clk_out`` and ``u_ffe0.tap_clk`` the tree's first buffer drives all
  16 clusters.
* Hold: the flow repairs hold at the slow and fast corners; the stream input paths miss by up to 84 ps
  at fast and 28 ps at typical after routing.
* Gate-level simulation fails on the synthesized netlist too, so it is not a layout fault: after a
  random or all-ones start a stream ``tready`` is high within two edges of the ``rst_n`` release.

Fixes in the flow since this run
--------------------------------

* ``flow/pre_cts.tcl`` puts each SRAM read register at the edge of the keep-out across from its pin.
* ``flow/post_cts.tcl`` shares out the loads of any tree buffer that drives more than 8.

A repair after detailed routing was tried and taken out again (see the post-route repair record).

Figures of this run
-------------------

=============================== ==========================================
Figure                          Value
=============================== ==========================================
Setup WNS func slow/typ/fast    -1.016 / +1.793 / +2.466 ns
Setup WNS shift slow/typ/fast   +1.180 / +3.670 / +4.973 ns
Hold WNS func slow/typ/fast     +0.003 / -0.028 / -0.084 ns
Setup TNS func slow             -28.57 ns (98 endpoints)
Hold TNS func fast              -1.62 ns (46 endpoints)
DRC, router violations, LVS     0, 0, clean
Cells, cell area                47,987, 787,509 um2 (SRAMs 493,467 um2)
Utilization                     59.4%
Die, core                       1884.96 x 1190.70 um, 1858.08 x 1160.46 um
Wire length                     2.70 m, 325,607 vias
Static IR drop                  VDD 0.28% (3.40 mV), VSS 0.26% (3.14 mV)
Power (workload, typical)       108.1 mW, clock 32.4 mW, SRAMs 26.0 mW
clk latency, skew (slow)        3.44 ns mean, 1.40 ns
Port skew (slow)                0.739 ns
=============================== ==========================================

The IR figures rest on the assumed chip TopMetal2 grid of 200 um (``scripts/power_sources.py``).
The SRAM timing comes from the kit's Liberty views at each corner.
