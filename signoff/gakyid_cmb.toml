include = "signoff/gakyid_cmb.limits.toml"
name = "gakyid_cmb-$variant"
design = "design.json"
patience = 4

[vars]
variant = "base"

[files]
synth = "build/orfs/results/ihp-sg13g2/gakyid_cmb/$variant/1_2_yosys.v"
odb = "build/orfs/results/ihp-sg13g2/gakyid_cmb/$variant/6_final.odb"
gds = "build/orfs/results/ihp-sg13g2/gakyid_cmb/$variant/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/gakyid_cmb_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/gakyid_cmb_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement and the scan ports are tied off in the RTL"

[[fault]]
patch = "tests/faults/out_valid_no_reset.patch"
command = "scripts/fourstate.sh"
says = "FOURSTATE FAIL"
