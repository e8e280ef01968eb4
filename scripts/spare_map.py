#!/usr/bin/env python3
"""Spare-cell map of routed layouts, for the hand-off."""

import argparse
import re
import sys

OUTPUTS = {"Y", "QN", "Q", "H", "L"}


def read_def(path):
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    start = text.find("\nCOMPONENTS ")
    nets = text.find("\nNETS ")
    if not units or start < 0 or nets < 0:
        sys.exit(f"spare_map: FAIL  {path} has no units, components or nets")
    scale = int(units.group(1))

    # Spare instances with their master and place
    spares = {}
    components = text[start:text.index("END COMPONENTS", start)]
    for match in re.finditer(r"-\s+(spare\d\d_\w+?)\s+(\S+)\s*\+\s*(?:PLACED|FIXED|FIRM)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)",
                             components):
        name, master, x, y, orient = match.groups()
        spares[name] = {"master": master, "x": int(x) / scale, "y": int(y) / scale, "orient": orient, "pins": {}}

    # Nets on their pins
    section = text[nets:text.index("END NETS", nets)]
    for net in re.split(r"\n\s*-\s+", section)[1:]:
        head = net.split(None, 1)
        if len(head) < 2:
            continue
        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head[1].split("+ ROUTED")[0]):
            inst = inst.replace("\\", "")
            if inst in spares:
                spares[inst]["pins"][pin] = head[0]
    return spares


def state(name, cell):
    kind = name.split("_")[1]
    cluster = name.split("_")[0]
    pins = cell["pins"]
    if kind in ("tielo", "tiehi"):
        return "tie"
    if kind == "flop":
        return "free" if pins.get("D", "").startswith(cluster + "_tie") else "used"
    return "used" if any(pin in OUTPUTS for pin in pins) else "free"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", nargs=2, action="append", metavar=("NAME", "DEF"), required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    rows = []
    for level, path in args.level:
        spares = read_def(path)
        if not spares:
            sys.exit(f"spare_map: FAIL  no spare cell in {path}")
        counts = {}
        for name in sorted(spares):
            cell = spares[name]
            status = state(name, cell)
            counts[status] = counts.get(status, 0) + 1
            rows.append([level, name.split("_")[0], name, name.split("_")[1], cell["master"],
                         f"{cell['x']:.3f}", f"{cell['y']:.3f}", cell["orient"], status])
        print(f"spare_map: {level}: {len(spares)} spare cells, "
              + ", ".join(f"{count} {status}" for status, count in sorted(counts.items())))

    with open(args.out, "w") as out:
        out.write("# Spare cells of the routed layouts, written by scripts/spare_map.py from their DEFs\n")
        out.write("# x and y are the cell's origin in um in its level's own coordinates; used cells are wired by an ECO\n")
        out.write("level\tcluster\tinstance\tkind\tmaster\tx_um\ty_um\torient\tstate\n")
        for row in rows:
            out.write("\t".join(row) + "\n")


if __name__ == "__main__":
    main()
