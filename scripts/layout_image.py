#!/usr/bin/env python3
"""PNG picture of a placed database: cell outlines, SRAMs, keep-outs, pins and TopMetal1 straps, drawn by KLayout."""
import argparse
import os
import subprocess
import tempfile

import klayout.db as db
import klayout.lay as lay

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")
SRAM_LEF = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=800)
    args = parser.parse_args()

    options = db.LoadLayoutOptions()
    lefdef = options.lefdef_config
    lefdef.read_lef_with_def = False
    lefdef.lef_files = [os.path.join(PLATFORM, "lef", name) for name in ("sg13g2_tech.lef", "sg13g2_stdcell.lef")] + [
        os.path.join(SRAM_LEF, name) for name in sorted(os.listdir(SRAM_LEF)) if name.endswith(".lef")]
    lefdef.produce_cell_outlines = True
    lefdef.cell_outline_layer = "OUTLINE"
    lefdef.macro_resolution_mode = 1
    lefdef.produce_placement_blockages = True
    lefdef.placement_blockage_layer = "PLACEMENT_BLK"
    options.lefdef_config = lefdef

    with tempfile.TemporaryDirectory() as folder:
        def_file = os.path.join(folder, "layout.def")
        script = os.path.join(folder, "write_def.tcl")
        with open(script, "w") as file:
            file.write(f"read_db {os.path.abspath(args.odb)}\nwrite_def {def_file}\n")
        subprocess.run(["openroad", "-no_init", "-exit", script], check=True, capture_output=True)
        view = lay.LayoutView()
        view.load_layout(def_file, options, True)
    view.max_hier()
    view.add_missing_layers()
    # Cells, SRAM obstructions, keep-outs, pins and TopMetal1 straps; signal wires would hide the cells
    styles = {"OUTLINE": (0x3050b0, 1), "Metal4.OBS": (0x808080, 0), "PLACEMENT_BLK": (0xe0a000, 5),
              "TopMetal1": (0x20a020, 0), "TopMetal1.PIN": (0x20a020, 0), "Metal2.PIN": (0xd02020, 0),
              "Metal3.PIN": (0xd02020, 0)}
    for layer in view.each_layer():
        style = styles.get(layer.source.split()[0])
        layer.visible = style is not None
        if style:
            layer.fill_color, layer.dither_pattern = style
            layer.frame_color = style[0]
    view.set_config("background-color", "#ffffff")
    box = view.active_cellview().layout().top_cell().dbbox()
    view.zoom_box(box)
    height = int(args.width * box.height() / box.width())
    view.save_image(args.png, args.width, height)


if __name__ == "__main__":
    main()
