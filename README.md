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

<img src="runs/2026-12-26-layout-1.3.png" width="400" alt="Routed layout">

*Base revision of releases 1.3 to 1.5, make signoff run 19 (commit
4455cb4, `scripts/layout_image.py`); runs 20 and 21 built the same layout. FIFOs in
the west corners facing the coefficient banks, traceback banks in the east
corners and a back-to-back pair across the middle, 100 um off the east
edge.*

## Status

**Release 1.5 (commit 73168a6): both revisions signed off.** It changes only
the interface note: a core access that starts in the first two `pclk` cycles
after `presetn` rises may take two cycles of access phase more than the bound
of 12, and a register access there at most two more wait states. Its make
signoff run 21 ([run record](runs/2026-12-26-make-signoff-1.5.rst)) built the
same final databases, DEF and netlists as run 20 of release 1.4 and run 19 of
release 1.3, and gave the same sign-off figures, so the figures below stand
for releases 1.3 to 1.5. CI (`.ci/run` in a clean clone with an empty HOME)
passed 10 of 10 steps on 73168a6.

Release 1.4 (commit fd0bc1d) changed only the interface note and the
specification, which state the APB wait states, the step size and
`GOOD_LIMIT` in force across a frame start, `SYMBOLS` and `FRAMES` as read
only, what `FRAMES` counts, the pending profile after `rst_n`, and that a late
sideband word can cost two frames
([run 20](runs/2026-12-26-make-signoff-1.4.rst)).

Release 1.3 (commit 4455cb4) mended two faults of release 1.2's RTL. An APB
access to a bank or `VALID` waited as long as the sideband's pending profile
kept changing, and now ends within the bound of the interface note (Core
accesses). Each reset reached registers of the other clock domain that it does
not clear between their clock edges, and now reaches that domain only through
a flop of its clock. Both revisions were laid out again: the base carries
1,103 spare cells, and the ECO revision (marginal-decision freeze) is again a
metal-only change, made on 309 of them, with no cell added, removed, resized
or moved, fillers included. Every figure below is from make signoff run 19
of commit 4455cb4 ([run record](runs/2026-12-26-make-signoff-1.3.rst)), and
runs 20 (commit fd0bc1d) and 21 (commit 73168a6) repeated each: the sign-off
command, `make clock-slew`, `make loop-report` (C11),
`scripts/idle_power.py`, `scripts/scan_shift.py`,
`scripts/reset_crossings.sh` and `scripts/spare_groups.py`. Release 1.2's
figures are from its make signoff run 14 (commit 6f4a2d2).

| Target | Limit | Base 1.3 to 1.5 | ECO 1.3 to 1.5 | Base 1.2 | ECO 1.2 |
|---|---|---|---|---|---|
| Sign-off command | SIGNOFF PASS | PASS, 30 checks | PASS, 31 checks | PASS, 30 | PASS, 31 |
| Throughput, bench, coverage, mutants | 1000 symbols per 1000 cycles; every run, 90%, 85% and 70% | pass (mutants 26 of 30, 16 of 20) | pass | pass | pass |
| Core access under sideband bursts | at most 12 `pclk` cycles of access phase | 7 | 7 | 1,056 on release 1.2's RTL | |
| Reset-domain crossings, own check | no watched change off its own clock's edge | pass, 6 sweeps | pass | 26 errors on release 1.2's RTL | |
| Setup func, slow / typ / fast | >= 0 (+0.10 ns at slow) | +0.087 / +1.656 / +2.362 ns | +0.089 / +1.657 / +2.362 ns | +0.123 / +1.639 / +2.368 | +0.123 / +1.639 / +2.368 |
| Hold func, slow / typ / fast | >= 0 (+0.03 ns at fast) | +0.149 / +0.102 / +0.061 ns | +0.145 / +0.106 / +0.064 ns | +0.103 / +0.160 / +0.069 | +0.105 / +0.159 / +0.068 |
| Shift, setup slow / hold fast | >= 0 (+0.10 / +0.03 ns) | +2.953 / +0.061 ns | +2.952 / +0.064 ns | +2.123 / +0.069 | +2.036 / +0.068 |
| Clock slew, register clock pins, slow / typ / fast | <= 150 ps | 135.8 / 92.8 / 68.6 ps | 135.8 / 92.8 / 68.6 ps | 135.9 / 93.0 / 68.9 | 135.9 / 93.0 / 68.9 |
| Clock slew, every tree pin, slow / typ / fast | <= 150 ps | 137.8 / 107.4 / 89.9 ps (8,994 pins) | 137.8 / 107.4 / 89.9 ps | 135.9 / 100.6 / 81.8 (8,944 pins) | 135.9 / 100.6 / 81.8 |
| clk insertion, mean at slow / skew | skew aim 0.6 ns | 2.532 / 0.418 ns | 2.539 / 0.409 ns | 2.630 / 0.351 | 2.633 / 0.353 |
| Port skew | <= 0.5 ns | 0.179 ns | 0.172 ns | 0.180 | 0.181 |
| C11 setup slack at slow | >= 2 ns kept for the compare | 5.866 ns | 2.512 ns after the compare | 5.514 | 1.885 after the compare |
| Power, workload, typical (clock network) | goal <= 95.0 mW | 92.0 mW (15.8) | 92.0 mW (15.8) | 92.9 (16.0) | 92.9 (16.0) |
| Idle standard-cell power | <= 14% of full load | 5.67% | 5.67% | 5.99% | 5.99% |
| Static IR drop, worst rail | <= 3% | 0.157% | 0.157% | 0.182% | 0.182% |
| Cells, synthesized; placed | about 33,000 (1.5 times allowed) | 43,649; 48,846 | 44,053; 48,846 | 44,256; 49,611 | 44,871; 49,611 |
| Wire length | | 2.621 m | 2.650 m | 2.672 m | 2.699 m |
| Spare cells | about 2% of cell area | 852 spares and 251 ties, 12,354 um2 (1.81%) | 543 left free | 842 and 248, 12,503 um2 (1.99%) | 566 left free |
| ECO change | metal-only; 300 spares (see below) | | 309 spares used (255 gates, 24 flops, 27 buffers, 3 diodes); 0 cells added, removed, resized or moved; 799 nets rerouted | | 276 spares used; 666 nets rerouted |
| Scan | full scan, chains within one domain | 8 chains, 5,040 flops | the base's chains | 8 chains, 5,037 flops | the base's chains |
| Die | 2,233,000 to 2,256,000 um2 | 2,244,422 um2 | same | same | same |

The clock network power is sign-off's `clock_power_mw`. The setup and hold
targets in brackets are the release's own, over sign-off's limits of 0. DRC
does not check density, since the block carries no fill (integration notes,
Metal density). The spares' groups and places, and how a metal-only change
uses them, are in the [integration notes](doc/integration.rst), section Spare
cells. Release 1.0's and 1.1's figures and the runs of 1.1 are in the
[release accounts](runs/2026-12-25-release-accounts.rst).

What is open in release 1.5:

- Setup at slow is +0.087 ns in the base (+0.089 ns in the ECO), under the
  release's own target of +0.10 ns, though over sign-off's limit of 0.
- The ECO revision uses 309 spares, 9 more than the 300 that the
  specification takes as the measure of the requirement's 300 added or
  moved cells for a metal-only change. No cell is added or moved.
- Sign-off's mutants check leaves one survivor that is a gap in the benches:
  `~issue_apb` stuck at 1 in the prefetch start, which shows only when a
  `VALID` write that changes the prefetch profile's valid bits lands in the
  cycle a prefetch starts (verification note, Mutants).
- The reset-crossing monitor watches the base's registers, not the ECO's
  `MARGIN`, and runs only in `scripts/reset_crossings.sh`, since the sign-off
  bench may not reach inside the design. The bound of 12 `pclk` cycles is
  checked under sideband bursts without a frame start during them (the bench
  runs TAPS = 2), and not for a core access that starts in the first two
  `pclk` cycles after `presetn` rises. The check of the first configuration
  write after `presetn` holds only at the bench's clock periods.
- Sign-off's electrical check reads the SDC's clock-path limit of 150 ps but
  does not judge it (OpenSTA applies it to no propagated clock pin), so `make
  clock-slew` is the check of the 150 ps at every tree pin.
- The ECO stage times the touched nets and stops on a miss, but does not mend
  hold with a spare delay cell or a late path with a spare buffer by itself.
  The known change needed neither.
- The routed repair's RSZ-0074 guard leaves a net unrepaired where its
  incremental global route misses a pin. Whether such a net needed repair is
  not checked.
- In the routed base, signal wiring lies over the pins of 433 spares and
  clock wiring over 75; the assigner passes over the 75, so they can serve
  only after their clock wiring is moved.
- The idle-power check leaves the testbench's real variables out of the
  VCD, since OpenSTA's VCD reader stopped on one (make signoff run 13).
- No bench check holds a plain register access to exactly one wait state, or
  one in the first two `pclk` cycles after `presetn` to at most two more, as
  the interface note states; the bench times only core accesses and the first
  configuration write after `presetn`.

## Releases

| Release | Commit | Content | Record |
|---|---|---|---|
| 1.0 | 94bae28 | Base and ECO signed off (make signoff run 6, release runs at 7d607b2) | [run 6](runs/2026-12-24-make-signoff.rst) |
| 1.1 | 00dac64 | Clock tree for power; base and ECO signed off (make signoff run 12, release runs at a8514b4) | [run 12](runs/2026-12-25-make-signoff.rst) |
| 1.2 | 6f4a2d2 | Spare cells in the base, ECO as a metal-only change, clock tree within 150 ps at every pin; base and ECO signed off (make signoff run 14, release runs at 7bc72b1) | [run 14](runs/2026-12-26-make-signoff.rst) |
| 1.3 | 4455cb4 | APB bank accesses bounded under sideband bursts, each reset reaches the other clock domain only through a flop of its clock; both revisions laid out again, ECO again metal-only; base and ECO signed off (make signoff run 19, release runs at 267d4fd) | [run 19](runs/2026-12-26-make-signoff-1.3.rst) |
| 1.4 | fd0bc1d | Interface note and specification only: wait states, frame parameters across a frame start, counters, pending profile, late sideband words; base and ECO signed off (make signoff run 20, release runs at fd0bc1d) | [run 20](runs/2026-12-26-make-signoff-1.4.rst) |
| 1.5 | 73168a6 | Interface note only: core-access bound and wait states in the first two `pclk` cycles after `presetn`; base and ECO signed off (make signoff run 21, release runs at 73168a6) | [run 21](runs/2026-12-26-make-signoff-1.5.rst) |

To rebuild a release, clone the repository beside the locked limits, `git
checkout` the release's commit and run `make signoff` from an empty `build/`.
Releases 1.5 and 1.4 have the layouts of make signoff runs 21 and 20, the
same files as run 19's, and the commits after 73168a6 and fd0bc1d change
only documents and run records. Release 1.3's layouts are those of make signoff run 19, and the
commits after 4455cb4 change only documents and run records. Release 1.2's
layouts are those of make signoff run 14, and the commits after 6f4a2d2
change only documents and run records. Releases 1.3 to 1.5 need no ECO
script or patch that main no longer builds: their ECO revision is made by the
same metal-only steps as release 1.2's. Release 1.1's layouts are those of
make signoff run 12, and its two later commits (a8514b4, b241e07) change only
documents and run records; its ECO is the all-layer change that main no
longer builds. Release 1.0's layout is that of runs 4 to 6. The locked
limits have since gained the power goal of 95.0 mW, which release 1.0's
108.3 mW misses, so the sign-off command at 94bae28 now also reports its
limits file as differing from the lock and the goal as missed.

## Use

    make test          # the project's tests, as CI runs them
    make signoff       # every stage to GDS, views, sign-off command, own checks
    make cases         # regenerate tests/cases from the reference model
    make fourstate     # four-state Icarus run of the RTL
    make reset-crossings # reset sweeps with the monitor of the reset-domain crossings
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
lock,design,bench,coverage,mutants`, the four-state run, the reset-crossing
check, the ECO revision's sources, `--only lock,design,bench` with `-D
variant=eco` and the ECO's reset-crossing check, the flow through global
placement with its checks, and `signoff run --early` on the placed database. It prints one verdict line per step and `N passed, N failed`.

`make signoff` runs every step even after a failure and fails if any step
failed. Besides the sign-off command, whose `--record` writes
`runs/signoff.csv`, it runs the four-state run, the reset-crossing check, scan
shift, idle power, clock-pin slew at every corner, and the flow, floorplan,
pin-order and antenna checks. For the ECO it runs the command with `-D
variant=eco`, the final reports, the reset-crossing check, scan shift, idle
power, clock-pin slew and the frozen check, which holds the wiring of every
net that the ECO did not route. The own checks run their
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
