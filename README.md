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

<img src="runs/2026-12-25-layout.png" width="400" alt="Routed layout">

*Base revision of release 1.1, make signoff run 12 (commit 00dac64,
`scripts/layout_image.py`). FIFOs in the west corners facing the coefficient
banks, traceback banks in the east corners and a back-to-back pair across the
middle, 100 um off the east edge.*

## Status

**Release 1.1 (commit 00dac64): both revisions signed off.** Every figure
below is from make signoff run 12 of commit 00dac64: the sign-off command,
`make clock-slew` (register clock pins in release 1.1), `make loop-report` (C11),
`scripts/idle_power.py` and `scripts/scan_shift.py`.

| Target | Limit | Base | ECO |
|---|---|---|---|
| Throughput, workload | 1000 symbols per 1000 cycles | 1000 | 1000 |
| Bench, coverage, mutants | every run, 90% coverage, 85% and 70% of mutants | pass | pass |
| Setup func, slow / typ / fast | >= 0 | +0.177 / +1.779 / +2.430 ns | +0.136 / +1.775 / +2.427 ns |
| Hold func, slow / typ / fast | >= 0 | +0.157 / +0.111 / +0.046 ns | +0.163 / +0.117 / +0.047 ns |
| Shift, setup slow / hold fast | >= 0 | +2.051 / +0.046 ns | +1.902 / +0.047 ns |
| Port skew | <= 0.5 ns | 0.386 ns | 0.380 ns |
| Register clock-pin slew, slow / typ / fast | <= 150 ps | 134.0 / 97.6 / 75.5 ps | 135.0 / 98.4 / 76.1 ps |
| C11 setup slack | >= 2 ns kept for the ECO's compare | 5.494 ns | 1.519 ns after the compare |
| Power, workload, typical | goal <= 95.0 mW | 92.0 mW | 92.3 mW |
| Idle standard-cell power | <= 14% of full load | 5.02% | 5.02% |
| Static IR drop, worst rail | <= 3% | 0.168% | 0.168% |
| Cells, synthesized and placed | about 33,000 (1.5 times allowed) | 44,256; 49,059 | 44,871; 49,333 |
| Die | 2,233,000 to 2,256,000 um2 | 2,244,420 um2 | same |
| ECO change | <= 300 cells | | 266 added (and 8 antenna diodes), 622 nets rerouted |
| Scan | full scan, chains within one domain | 8 chains, 4,997 flops | 8 chains, 5,021 flops |
| Sign-off command | SIGNOFF PASS | PASS, 30 checks | PASS, 31 checks |

### Toward release 1.2

Release 1.2 puts 1,090 spare cells (12,503 um2, 1.99% of the cell area) into
the base and builds the ECO revision as a metal-only change on them
(specification, section Spare cells and metal-only change), with a clock tree
that meets 150 ps at every tree pin. It is not released. The figures below
come from development runs, not from one make signoff run. Base run B2 is
`make gds` of commit d0b8e90. Base run B3 takes B2's placement and tree and
routes again with the blockage fix of e4cc4db and the routed repair of
88847bb. The metal-only ECO (`make eco-metal`, variant `metal`) ran on B2 with
commit 0705720 and on B3 with 88847bb. The sign-off command ran on each
([spare cells record](runs/2026-12-25-spare-cells.rst)). The
all-layer ECO stays the ECO revision's build until the metal-only one signs
off in a make signoff run.

| Target (release 1.2) | Base run B3 | Release 1.1 base |
|---|---|---|
| Sign-off command | 30 passed; record failed (new figures, written by `--record` in the release run) | PASS |
| Setup at slow >= +0.10 ns, func / shift | +0.123 / +2.125 ns | +0.177 / +2.051 ns |
| Hold at fast >= +0.03 ns, func / shift | +0.069 / +0.069 ns | +0.046 / +0.046 ns |
| Clock slew at every tree pin <= 150 ps | 136.0 / 100.6 / 81.8 ps at slow / typ / fast, both modes (8,944 pins) | 360.7 ps at slow |
| clk skew at slow (aim 0.6 ns) | 0.347 ns | 0.885 ns |
| Port skew <= 0.5 ns | 0.180 ns | 0.386 ns |
| Power <= 95.0 mW (tree cells) | 92.9 mW (16.0 mW) | 92.0 mW (15.0 mW) |
| IR drop <= 3% | 0.182% | 0.168% |
| Metal-only ECO on B3, sign-off command | 31 passed, record failed (no row yet); `[frozen]` with `base_layers` and `clock_tree` unchanged, cells added, removed, resized and moved 0, 666 nets rerouted, equivalence passed | all-layer ECO, PASS |
| Metal-only ECO on B3, setup slow / hold fast | +0.123 / +0.069 ns, power 92.9 mW | +0.136 / +0.047 ns, 92.3 mW |
| Spares used by the ECO (at most 300) | 276 of 842 (230 gates, 24 flops, 19 buffers, 3 diodes) | none (266 cells added) |
| C11 setup at slow, metal-only ECO | +1.885 ns on B3 (C10 to C11 +3.135 ns) | +1.519 ns |

DRC does not check density, since the block carries no fill (integration
notes, Metal density). Release 1.0's figures, the comparison with it, the ECO
cells picture and the runs of 1.1 are in the
[release accounts](runs/2026-12-25-release-accounts.rst).

What is open in release 1.1:

- The ECO's router released and rerouted one datapath clock leaf
  (`clknet_leaf_133_clk_gate_step_regs`), which the frozen check accepts from
  the router's list and sign-off timed.
- `eco_patch_104` keeps a pin under held clock wiring (no clear site within
  reach among the base's fillers). It routed without violation.
- `clk` skew at slow is 0.885 ns, and clock-tree cells' own input pins reach
  360.7 ps at slow (a gate output to its first buffer), over the 150 ps that
  the specification sets for every tree pin.

What is open for release 1.2 (see the spare cells record):

- No make signoff run of one commit has built and signed off the spare base
  and the metal-only ECO yet, so release 1.2 is not declared. The metal-only
  revision's views, scan shift and idle power have not run, and the ECO
  revision's build must move from the all-layer ECO to the metal-only one.
- Hold at fast read +0.023 ns at sign-off on B2 (target +0.03 ns) and
  +0.069 ns on B3, where the routed repair changed nothing at its 0.05 ns
  margin. The routed repair's own hold view at fast is more optimistic than
  sign-off's, so the margin is not shown to hold in general.
- The routed repair stopped on B3 with RSZ-0074 on a net whose incremental
  global route missed a pin; the net is now left as it stands.
- The all-layer ECO, still the ECO revision's build, fails on the spare base
  of B2: it added 323 cells (314 and 9 diodes), over the 300 of its goal, and
  its own check of the changed nets stopped on +0.063 ns of setup at slow into
  a frame copy flop's scan input, under its 0.5 ns margin.
- Sign-off's electrical check reads the SDC's clock-path limit but does not
  judge it (OpenSTA applies it to no propagated clock pin), so `make
  clock-slew` is the check of the 150 ps at every tree pin.

## Releases

| Release | Commit | Content | Record |
|---|---|---|---|
| 1.0 | 94bae28 | Base and ECO signed off (make signoff run 6, release runs at 7d607b2) | [run 6](runs/2026-12-24-make-signoff.rst) |
| 1.1 | 00dac64 | Clock tree for power; base and ECO signed off (make signoff run 12, release runs at a8514b4) | [run 12](runs/2026-12-25-make-signoff.rst) |

To rebuild a release, clone the repository beside the locked limits, `git
checkout` the release's commit and run `make signoff` from an empty `build/`.
Release 1.1's layouts are those of make signoff run 12, and its two later
commits (a8514b4, b241e07) change only documents and run records. Release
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
    make eco           # the ECO stage on the base's final database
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
checks. For the ECO it runs the command with `-D variant=eco`, scan shift,
idle power, clock-pin slew and the frozen check. The own checks run their
negative tests too. `make route` ends with up to three rounds of repair on the
extracted routes.

`make views` writes each revision's GDS, abstract LEF with pin antenna areas
(also as a table), scan-inserted netlist, SDC of each mode, pin order and
timing reports, and from the last sign-off run the SPEF, Liberty and IR files.

## Tools

The flow uses the tools installed on the build machine: `signoff` (the
project's sign-off command), OpenROAD-flow-scripts with OpenROAD and Yosys
(with its built-in slang reader), Verilator, Icarus Verilog, KLayout, Python 3
with pytest (installed by `.ci/run`), and the IHP SG13G2 PDK in `$PDK_ROOT`.
