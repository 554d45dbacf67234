# SUPPLY NETS
# The SRAMs' array supply VDDARRAY! joins VDD, since the block has a single supply
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# TopMetal1 straps are the block's supply pins, fed from above where the chip's TopMetal2 grid crosses them.
# At 0.1 W/mm2 the Metal1 rails would allow about 700 um between straps and the via stacks down to them
# about 500 um before each uses its share of the 3% drop, so 100 um keeps a fivefold margin.
set strap_width 2.2
set strap_pitch 100.32
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -spacing [expr {$strap_pitch / 2 - $strap_width}] \
    -pitch $strap_pitch -offset [expr {$strap_pitch / 4}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM GRID
# The SRAMs' supply pins run upright on Metal4, VDD! near the pins and VDDARRAY! near the back, so
# Metal5 stripes every 5 um cross both bands and carry them up to the TopMetal1 straps
define_pdn_grid -name sram -macro -grid_over_boundary -voltage_domains CORE \
    -cells {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -spacing 3.0 -pitch 10.0 -offset 2.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
