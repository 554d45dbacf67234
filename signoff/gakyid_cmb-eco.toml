# ECO REVISION
# The marginal-decision freeze, built by scripts/eco_sources.sh from the base sources and the patches in eco/
design = "eco/design.json"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.margin"]
to = ["u_apb_regs.cfg_margin"]
reason = "MARGIN is held in its pclk register while a configuration transfer is in flight and captured on clk_cfg, whose gate opens only when the synchronized configuration toggle changes, like the other configuration registers"

# FROZEN BASE
[frozen]
start = "build/orfs/results/ihp-sg13g2/gakyid_cmb/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["u_apb_regs.margin*", "u_apb_regs.cfg_margin*", "u_error.margin_frame*"]
reason = "the ECO is a patch on the base revision's final database, whose pins, outline, clock tree and placement stay as they are; the 24 flops of MARGIN, its configuration copy and its frame copy are new sinks on existing clock leaves, and are the clock tree's only changes"

[[goal]]
figure = "eco_cells"
value = "cells_added + cells_removed + cells_resized + cells_moved"
max = 300
