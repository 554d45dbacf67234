# ECO REVISION
# The marginal-decision freeze, built by scripts/eco_sources.sh from the base sources and the patches in eco/
design = "eco/design.json"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.margin"]
to = ["u_apb_regs.cfg_margin"]
reason = "MARGIN is held in its pclk register while a configuration transfer is in flight and captured on clk_cfg, whose gate opens only when the synchronized configuration toggle changes, like the other configuration registers"
