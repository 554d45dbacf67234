#!/usr/bin/env python3
"""PNG picture of where the ECO's cells stand: die, SRAMs, the base's free spare cells, the spares that the ECO
uses and any cell that the base's final database lacks.

A spare (named group_type_number by flow/spares.tcl) is free while every input other than a flop's clock, reset and
scan pins is on one of the pool's tie cells, as flow/eco/assign_spares.py reads it. Used spares and new cells are
red, spares that stay free green. The cells are drawn 6 um across at least, so that single gates show at the
picture's scale. Fillers and ties are left out.
"""
import argparse
import json
import os
import subprocess
import sys
import tempfile

import klayout.db as db
import klayout.lay as lay

DUMP = r'''
import json, re, sys, odb
SPARE = re.compile(r"^(u_error\.c11_spare|u_apb_regs\.(?:apb|cfg)_spare|spare_\d+_\d+)_(.+)_(\d+)$")
def is_tie(net):
    if net is None:
        return False
    driver = next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)
    match = SPARE.match(driver.getInst().getName()) if driver else None
    return match is not None and match.group(2) == "tie"
def free(inst):
    return all(is_tie(iterm.getNet()) for iterm in inst.getITerms()
               if iterm.isInputSignal() and iterm.getMTerm().getName() not in ("CLK", "RESET_B", "SCE", "SCD"))
def load(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()
base, eco = load(sys.argv[1]), load(sys.argv[2])
names = set(inst.getName() for inst in base.getInsts())
def box(item):
    b = item.getBBox()
    return [b.xMin(), b.yMin(), b.xMax(), b.yMax()]
data = {"dbu": eco.getDbUnitsPerMicron(),
        "srams": [box(inst) for inst in eco.getInsts() if inst.getMaster().isBlock()],
        "new": [box(inst) for inst in eco.getInsts()
                if inst.getName() not in names and inst.getMaster().getType() != "CORE_SPACER"],
        "free": [], "used": []}
for inst in eco.getInsts():
    match = SPARE.match(inst.getName())
    if match is None or match.group(2) == "tie":
        continue
    before = base.findInst(inst.getName())
    if before is not None and free(before) and not free(inst):
        data["used"].append(box(inst))
    elif free(inst):
        data["free"].append(box(inst))
die = eco.getDieArea()
data["die"] = [die.xMin(), die.yMin(), die.xMax(), die.yMax()]
with open(sys.argv[3], "w") as handle:
    json.dump(data, handle)
'''


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="the base's final database")
    parser.add_argument("--eco", required=True, help="the ECO's final database")
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=800)
    args = parser.parse_args()

    with tempfile.TemporaryDirectory() as folder:
        script = os.path.join(folder, "dump.py")
        result = os.path.join(folder, "cells.json")
        with open(script, "w") as handle:
            handle.write(DUMP)
        subprocess.run(["openroad", "-python", "-exit", script, os.path.abspath(args.base), os.path.abspath(args.eco),
                        result], check=True, capture_output=True)
        with open(result) as handle:
            data = json.load(handle)
    if not data["new"] and not data["used"]:
        sys.exit("eco_image: the ECO's database has no cell that the base lacks and uses no spare")

    layout = db.Layout()
    layout.dbu = 1.0 / data["dbu"]
    top = layout.create_cell("eco")
    layers = {name: layout.layer(number, 0, name) for number, name in ((1, "die"), (2, "sram"), (3, "free"), (4, "new"))}
    top.shapes(layers["die"]).insert(db.Box(*data["die"]))
    for box in data["srams"]:
        top.shapes(layers["sram"]).insert(db.Box(*box))
    least = 6 * data["dbu"]
    for layer, boxes in (("free", data["free"]), ("new", data["new"] + data["used"])):
        for x0, y0, x1, y1 in boxes:
            cx, cy = (x0 + x1) // 2, (y0 + y1) // 2
            half_x, half_y = max((x1 - x0) // 2, least // 2), max((y1 - y0) // 2, least // 2)
            top.shapes(layers[layer]).insert(db.Box(cx - half_x, cy - half_y, cx + half_x, cy + half_y))

    view = lay.LayoutView()
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).cell = view.cellview(index).layout().top_cell()
    view.add_missing_layers()
    styles = {"die": (0x3050b0, 1), "sram": (0x808080, 0), "free": (0x20a040, 0), "new": (0xd02020, 0)}
    for layer in view.each_layer():
        name = layer.source.split()[0].split("@")[0]
        style = next((value for key, value in styles.items() if name.startswith(key)), None)
        if style:
            layer.fill_color, layer.dither_pattern = style
            layer.frame_color = style[0]
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.max_hier()
    box = view.cellview(index).layout().top_cell().dbbox()
    view.zoom_box(box)
    view.save_image(args.png, args.width, int(args.width * box.height() / box.width()))
    print(f"eco_image: {len(data['new'])} new cells, {len(data['used'])} used spares and {len(data['free'])} free spares drawn")


if __name__ == "__main__":
    main()
