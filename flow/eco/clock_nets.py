"""Clock nets of a placed design: every net from a clock pin of a register or SRAM back to the ports."""

import argparse

import odb

# Cells that pass a clock on from their input to their output
CLOCK_PATH_MASTERS = ("sg13g2_buf", "sg13g2_inv", "sg13g2_slgcp", "sg13g2_lgcp", "sg13g2_mux2")


def clock_nets(block):
    found = set()
    pending = []
    for inst in block.getInsts():
        for iterm in inst.getITerms():
            if iterm.getSigType() == "CLOCK" and iterm.getNet() is not None:
                pending.append(iterm.getNet())
    while pending:
        net = pending.pop()
        if net.getName() in found:
            continue
        found.add(net.getName())
        for iterm in net.getITerms():
            if not iterm.isOutputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            if not master.startswith(CLOCK_PATH_MASTERS):
                continue
            for source in inst.getITerms():
                if source.isInputSignal() and source.getNet() is not None:
                    # A clock gate's enable and a mux's select are data, not clock
                    if source.getSigType() == "CLOCK" or master.startswith(("sg13g2_buf", "sg13g2_inv")) or \
                            source.getMTerm().getName() in ("A0", "A1"):
                        pending.append(source.getNet())
    return found


if __name__ == "__main__":
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    database = odb.dbDatabase.create()
    odb.read_db(database, args.odb)
    names = sorted(clock_nets(database.getChip().getBlock()))
    with open(args.out, "w") as handle:
        handle.write("\n".join(names) + "\n")
    print(f"clock_nets: {len(names)} clock nets")
