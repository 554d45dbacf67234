# Gakyid-CMB

Gakyid-CMB is the diversity combiner and trellis-coded decoder of a microwave
backhaul modem. It takes two receive branches as AXI4-Stream, aligns them at
their frame markers in two skew FIFOs, equalizes each with an adaptive complex
feedforward section and sums them, decodes the rate-2/3 8-state trellis code
over 16- to 256-QAM, and delivers one 16-bit decision per symbol. It is one
flat block, `gakyid_cmb`, on IHP SG13G2 at 142 MHz with eight SRAMs, in two
revisions: the base and the ECO (marginal-decision freeze). The specification
is in [doc/specification.rst](doc/specification.rst), the ports and registers
in [doc/interface.rst](doc/interface.rst).

<img src="runs/2026-12-26-layout.png" width="400" alt="Routed layout">

*Base revision of release 1.2, make signoff run 14 (commit 6f4a2d2,
`scripts/layout_image.py`). FIFOs in the west corners facing the coefficient
banks, traceback banks in the east corners and a back-to-back pair across the
middle, 100 um off the east edge.*

## Status

**Release 1.2 (commit 6f4a2d2): both revisions signed off.** The base carries
1,090 spare cells, and the ECO revision (marginal-decision freeze) is a
metal-only change made on 276 of them: no cell added, removed, resized or
moved, fillers included. Every figure below is from make signoff run 14 of
commit 6f4a2d2 ([run record](runs/2026-12-26-make-signoff.rst)): the sign-off
command, `make clock-slew`, `make loop-report` (C11), `scripts/idle_power.py`,
`scripts/scan_shift.py` and `scripts/spare_groups.py`. Release 1.1's figures
are from its make signoff run 12 (commit 00dac64).

| Target | Limit | Base 1.2 | ECO 1.2 | Base 1.1 | ECO 1.1 |
|---|---|---|---|---|---|
| Sign-off command | SIGNOFF PASS | PASS, 30 checks | PASS, 31 checks | PASS, 30 | PASS, 31 |
| Throughput, bench, coverage, mutants | 1000 symbols per 1000 cycles; every run, 90%, 85% and 70% | pass | pass | pass | pass |
| Setup func, slow / typ / fast | >= 0 (+0.10 ns at slow) | +0.123 / +1.639 / +2.368 ns | +0.123 / +1.639 / +2.368 ns | +0.177 / +1.779 / +2.430 | +0.136 / +1.775 / +2.427 |
| Hold func, slow / typ / fast | >= 0 (+0.03 ns at fast) | +0.103 / +0.160 / +0.069 ns | +0.105 / +0.159 / +0.068 ns | +0.157 / +0.111 / +0.046 | +0.163 / +0.117 / +0.047 |
| Shift, setup slow / hold fast | >= 0 (+0.10 / +0.03 ns) | +2.123 / +0.069 ns | +2.036 / +0.068 ns | +2.051 / +0.046 | +1.902 / +0.047 |
| Clock slew, register clock pins, slow / typ / fast | <= 150 ps | 135.9 / 93.0 / 68.9 ps | 135.9 / 93.0 / 68.9 ps | 134.0 / 97.6 / 75.5 | 135.0 / 98.4 / 76.1 |
| Clock slew, every tree pin, slow / typ / fast | <= 150 ps | 135.9 / 100.6 / 81.8 ps (8,944 pins) | 135.9 / 100.6 / 81.8 ps | 360.7 at slow | not read |
| clk insertion, mean at slow / skew | skew aim 0.6 ns | 2.630 / 0.351 ns | 2.633 / 0.353 ns | 2.473 / 0.885 | 2.498 / 0.882 |
| Port skew | <= 0.5 ns | 0.180 ns | 0.181 ns | 0.386 | 0.380 |
| C11 setup slack at slow | >= 2 ns kept for the compare | 5.514 ns | 1.885 ns after the compare | 5.494 | 1.519 |
| Power, workload, typical (clock network) | goal <= 95.0 mW | 92.9 mW (16.0) | 92.9 mW (16.0) | 92.0 (15.0) | 92.3 (15.1) |
| Idle standard-cell power | <= 14% of full load | 5.99% | 5.99% | 5.02% | 5.02% |
| Static IR drop, worst rail | <= 3% | 0.182% | 0.182% | 0.168% | 0.168% |
| Cells, synthesized; placed | about 33,000 (1.5 times allowed) | 44,256; 49,611 | 44,871; 49,611 | 44,256; 49,059 | 44,871; 49,333 |
| Wire length | | 2.672 m | 2.699 m | 2.669 m | 2.728 m |
| Spare cells | about 2% of cell area | 842 spares and 248 ties, 12,503 um2 (1.99%) | 566 left free | none | none |
| ECO change | metal-only; at most 300 spares | | 276 spares used (230 gates, 24 flops, 19 buffers, 3 diodes); 0 cells added, removed, resized or moved; 666 nets rerouted | | 266 cells added (and 8 diodes), 622 nets rerouted, all layers |
| Scan | full scan, chains within one domain | 8 chains, 5,037 flops | the base's chains | 8 chains, 4,997 flops | 8 chains, 5,021 |
| Die | 2,233,000 to 2,256,000 um2 | 2,244,420 um2 | same | same | same |

The clock network power is sign-off's `clock_power_mw`. The setup and hold
targets in brackets are this release's, over sign-off's limits of 0. DRC does
not check density, since the block carries no fill (integration notes, Metal
density). The spares' groups and places, and how a metal-only change uses
them, are in the [integration notes](doc/integration.rst), section Spare
cells. Release 1.0's figures, release 1.1's ECO cells and the runs of 1.1 are
in the [release accounts](runs/2026-12-25-release-accounts.rst).

What is open in release 1.2:

- Sign-off's electrical check reads the SDC's clock-path limit of 150 ps but
  does not judge it (OpenSTA applies it to no propagated clock pin), so `make
  clock-slew` is the check of the 150 ps at every tree pin.
- The ECO stage times the touched nets and stops on a miss, but does not mend
  hold with a spare delay cell or a late path with a spare buffer by itself.
  The known change needed neither.
- The routed repair's RSZ-0074 guard leaves a net unrepaired where its
  incremental global route misses a pin (`net25626` in base run B3). Whether
  such a net needed repair is not checked.
- In the routed base, signal wiring lies over the pins of 409 spares and
  clock wiring over 71 (counted on base run B3); the assigner passes over the
  71, so they can serve only after their clock wiring is moved.
- The idle-power check leaves the testbench's real variables out of the
  VCD, since OpenSTA's VCD reader stopped on one (make signoff run 13).

## Releases

| Release | Commit | Content | Record |
|---|---|---|---|
| 1.0 | 94bae28 | Base and ECO signed off (make signoff run 6, release runs at 7d607b2) | [run 6](runs/2026-12-24-make-signoff.rst) |
| 1.1 | 00dac64 | Clock tree for power; base and ECO signed off (make signoff run 12, release runs at a8514b4) | [run 12](runs/2026-12-25-make-signoff.rst) |
| 1.2 | 6f4a2d2 | Spare cells in the base, ECO as a metal-only change, clock tree within 150 ps at every pin; base and ECO signed off (make signoff run 14, release runs at 7bc72b1) | [run 14](runs/2026-12-26-make-signoff.rst) |

To rebuild a release, clone the repository beside the locked limits, `git
checkout` the release's commit and run `make signoff` from an empty `build/`.
Release 1.2's layouts are those of make signoff run 14, and the commits after
6f4a2d2 change only documents and run records. Release 1.1's layouts are
those of make signoff run 12, and its two later commits (a8514b4, b241e07)
change only documents and run records; its ECO is the all-layer change that
main no longer builds. Release
1.0's layout is that of runs 4 to 6. The locked limits have since gained the
power goal of 95.0 mW, which release 1.0's 108.3 mW misses, so the sign-off
command at 94bae28 now also reports its limits file as differing from the lock
and the goal as missed.

## Use

    make test          # the project's tests, as CI runs them
    make signoff       # every stage to GDS, views, sign-off command, own checks
    make cases         # regenerate tests/cases from the reference model
    make fourstate     # four-state Icarus run of the RTL
    make place         # synthesis, floorplan, global placement
    make cts route gds # later stages of the flow
    make views         # hand-off views of VARIANT (base or eco) in build/views/
    make calibrate-rc  # refit the wire model to the last sign-off extraction
    make eco-sources   # the ECO revision's RTL and testbench in build/eco
    make eco           # the ECO revision: metal-only change on the base's spares
    make eco-trial     # one buffer placed and routed by the ECO's steps
    make clock-slew    # slew of VARIANT at every clock tree pin, each mode and corner, against 150 ps
    make final-report  # timing, clock tree and loop reports of the final layout

`make test` runs the model's unit tests, checks that the committed cases are
what the generator writes, runs `signoff run signoff/gakyid_cmb.toml --only
lock,design,bench,coverage,mutants`, the four-state run, the ECO revision's
sources and `--only lock,design,bench` with `-D variant=eco`, the flow through
global placement with its checks, and `signoff run --early` on the placed
database. It prints one verdict line per step and `N passed, N failed`.

`make signoff` runs every step even after a failure and fails if any step
failed. Besides the sign-off command, whose `--record` writes
`runs/signoff.csv`, it runs the four-state run, scan shift, idle power,
clock-pin slew at every corner, and the flow, floorplan, pin-order and antenna
checks. For the ECO it runs the command with `-D variant=eco`, the final reports,
scan shift, idle power, clock-pin slew and the frozen check, which holds the
wiring of every net that the ECO did not route. The own checks run their
negative tests too. `make route` ends with up to three rounds of repair on the
extracted routes.

`make views` writes each revision's GDS, abstract LEF with pin antenna areas
(also as a table), scan-inserted netlist, SDC of each mode, pin order, spare
cells with their places and state, and timing reports, and from the last
sign-off run the SPEF, Liberty and IR files.

## Tools

The flow uses the tools installed on the build machine: `signoff` (the
project's sign-off command), OpenROAD-flow-scripts with OpenROAD and Yosys
(with its built-in slang reader), Verilator, Icarus Verilog, KLayout, Python 3
with pytest (installed by `.ci/run`), and the IHP SG13G2 PDK in `$PDK_ROOT`.
