# ECO REVISION
# The marginal-decision freeze as a metal-only change of the base's final database (make eco), built by
# scripts/eco_sources.sh from the base sources and the patches in eco/
design = "eco/design.json"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.apb_spare_flop_*"]
to = ["u_apb_regs.cfg_spare_flop_*"]
reason = "the spare flops that hold MARGIN are pclk registers, held while a configuration transfer is in flight, and those of its configuration copy capture on clk_cfg, whose gate opens only when the synchronized configuration toggle changes, like the other configuration registers"

# FROZEN BASE
[frozen]
start = "build/orfs/results/ihp-sg13g2/gakyid_cmb/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers"]
reason = "the ECO is made in the metal and via masks of the base revision's final database: its cells and fillers, pins, outline and clock tree stay as they are, and spare cells take the new functions"

[[goal]]
figure = "eco_cells"
value = "cells_added + cells_removed + cells_resized + cells_moved"
max = 0
