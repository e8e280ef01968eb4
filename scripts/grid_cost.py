#!/usr/bin/env python3
# Tile grid cost tables

import argparse
import csv
import math
import re
import sys
from collections import defaultdict
from pathlib import Path


class Failure(Exception):
    pass


def say(text):
    print(f"grid_cost: {text}", flush=True)


STAGES = ["2_floorplan", "3_3_place_gp", "3_place", "4_cts", "5_1_grt", "5_route", "6_final"]
STEPS = [
    ("placement repair", "2_floorplan", "3_place"),
    ("clock tree and its repair", "3_place", "4_cts"),
    ("global route repair", "4_cts", "5_1_grt"),
    ("detailed route", "5_1_grt", "5_route"),
    ("routed ECO", "5_route", "6_final"),
]
CLASSES = [
    ("hold buffers", r"^hold\d"),
    ("setup buffers", r"^(rebuffer|split|clone)\d"),
    ("rebuilt logic", r"^remap\d"),
    ("slew and load buffers", r"^(load_slew|wire|max_length|max_cap|fanout)\d"),
    ("port buffers", r"^(input|output)\d"),
    ("clock tree", r"^(clkbuf|clkload|clkinv|cts)"),
]
LAYERS = ["M2", "M3", "M4", "M5", "M6"]
ROW = 0.27


def cell_class(name):
    for label, pattern in CLASSES:
        if re.match(pattern, name):
            return label
    return "synthesis cells"


def read_table(path):
    if not path.is_file():
        raise Failure(f"{path} is missing")
    with open(path, newline="") as file:
        rows = list(csv.DictReader(file, delimiter="\t"))
    if not rows:
        raise Failure(f"{path} has no rows")
    return rows


def read_log(path):
    if not path.is_file():
        raise Failure(f"{path} is missing")
    return path.read_text()


class Run:
    def __init__(self, label, folder):
        self.label = label
        self.folder = Path(folder)
        self.dumps = self.folder / "grid_cost"
        self.logs = self.folder / "logs/asap7/efpga_tile/base"
        self.cells = {stage: {row["name"]: row for row in read_table(self.dumps / stage / "cells.tsv")}
                      for stage in STAGES}
        self.core = [float(value) for value in read_table(self.dumps / "6_final/core.tsv")[0].values()]
        self.straps = read_table(self.dumps / "6_final/straps.tsv")
        self.regions = read_table(self.dumps / "6_final/regions.tsv")
        self.tracks = read_table(self.dumps / "2_floorplan/tracks.tsv")
        say(f"{label}: {folder}, {len(self.cells['6_final'])} cells at 6_final")

    def core_area(self):
        x_low, y_low, x_high, y_high = self.core
        return (x_high - x_low) * (y_high - y_low)


# Repair by class and step

def step_changes(before, after):
    """{class: [added, removed, area]} and the resized cells' count and area"""
    changes = defaultdict(lambda: [0, 0, 0.0])
    resized = [0, 0.0]
    for name, row in after.items():
        if name not in before:
            entry = changes[cell_class(name)]
            entry[0] += 1
            entry[2] += float(row["area"])
        elif before[name]["master"] != row["master"]:
            resized[0] += 1
            resized[1] += float(row["area"]) - float(before[name]["area"])
    for name, row in before.items():
        if name not in after:
            entry = changes[cell_class(name)]
            entry[1] += 1
            entry[2] -= float(row["area"])
    return changes, resized


def repair_table(runs):
    lines = ["Repair by step and class: cells added / removed, area change in um2"]
    header = f"{'step':28s} {'class':22s}" + "".join(f"{run.label:>26s}" for run in runs)
    lines += [header, "-" * len(header)]
    totals = [0.0] * len(runs)
    for step, first, last in STEPS:
        results = [step_changes(run.cells[first], run.cells[last]) for run in runs]
        labels = sorted({label for changes, _ in results for label in changes},
                        key=lambda label: [name for name, _ in CLASSES + [("synthesis cells", "")]].index(label))
        for label in labels:
            cells = []
            for index, (changes, _) in enumerate(results):
                added, removed, area = changes.get(label, [0, 0, 0.0])
                totals[index] += area
                cells.append(f"{added:>6d} / {removed:<6d} {area:+8.2f}")
            lines.append(f"{step:28s} {label:22s}" + "".join(f"{cell:>26s}" for cell in cells))
        cells = []
        for index, (_, (count, area)) in enumerate(results):
            totals[index] += area
            cells.append(f"{count:>6d} resized {area:+8.2f}")
        lines.append(f"{step:28s} {'resized cells':22s}" + "".join(f"{cell:>26s}" for cell in cells))
    lines.append(f"{'all steps':28s} {'area change':22s}" + "".join(f"{total:>+26.2f}" for total in totals))
    return lines


def stage_areas(runs):
    lines = ["Cell area by stage in um2 and share of the core (fillers left out)"]
    lines.append(f"{'stage':14s}" + "".join(f"{run.label:>22s}" for run in runs))
    for stage in STAGES:
        cells = []
        for run in runs:
            area = sum(float(row["area"]) for row in run.cells[stage].values())
            cells.append(f"{area:9.2f} {100 * area / run.core_area():6.2f}%")
        lines.append(f"{stage:14s}" + "".join(f"{cell:>22s}" for cell in cells))
    return lines


# Wires

def wire_table(runs, stage, ratios, least_hpwl):
    lines = [f"Routed wire by layer at {stage} in um, and the nets whose routed length exceeds "
             f"their pin box half-perimeter by a factor (pin box at least {least_hpwl:g} um)"]
    data = []
    for run in runs:
        nets = read_table(run.dumps / stage / "nets.tsv")
        totals = {layer: sum(float(net[layer]) for net in nets) for layer in LAYERS}
        routed = [net for net in nets if sum(float(net[layer]) for layer in LAYERS) > 0]
        if not routed:
            raise Failure(f"{run.label}: no routed net at {stage}")
        hpwl = sum(float(net["hpwl"]) for net in routed)
        detours = {}
        for ratio in ratios:
            chosen = [net for net in routed if float(net["hpwl"]) >= least_hpwl
                      and sum(float(net[layer]) for layer in LAYERS) > ratio * float(net["hpwl"])]
            detours[ratio] = (len(chosen), {layer: sum(float(net[layer]) for net in chosen) for layer in LAYERS},
                              sum(float(net["hpwl"]) for net in chosen))
        data.append((totals, hpwl, len(routed), detours))
    lines.append(f"{'figure':34s}" + "".join(f"{run.label:>16s}" for run in runs))
    lines.append(f"{'routed nets':34s}" + "".join(f"{entry[2]:>16d}" for entry in data))
    lines.append(f"{'pin box half-perimeters':34s}" + "".join(f"{entry[1]:>16.0f}" for entry in data))
    for layer in LAYERS:
        lines.append(f"{'routed ' + layer:34s}" + "".join(f"{entry[0][layer]:>16.0f}" for entry in data))
    lines.append(f"{'routed, all layers':34s}" + "".join(f"{sum(entry[0].values()):>16.0f}" for entry in data))
    for ratio in ratios:
        lines.append(f"{f'nets over {ratio:g} x':34s}" + "".join(f"{entry[3][ratio][0]:>16d}" for entry in data))
        lines.append(f"{f'  their half-perimeters':34s}" + "".join(f"{entry[3][ratio][2]:>16.0f}" for entry in data))
        for layer in LAYERS:
            lines.append(f"{f'  their {layer}':34s}" + "".join(f"{entry[3][ratio][1][layer]:>16.0f}" for entry in data))
    return lines


def congestion(text, title):
    """Rows of the last table under a title of the global router's log"""
    start = text.rfind(title)
    if start < 0:
        raise Failure(f"no '{title}' in the global route log")
    rows = {}
    for line in text[start:].splitlines()[1:40]:
        fields = line.split()
        if fields and fields[0] in LAYERS:
            rows[fields[0]] = fields
        elif rows and (not fields or fields[0].startswith("Total")):
            break
    if set(rows) != set(LAYERS):
        raise Failure(f"the table under '{title}' lacks layers {sorted(set(LAYERS) - set(rows))}")
    return rows


def router_table(runs):
    lines = ["Global route capacity and demand by layer (5_1_grt log), and the detailed router's wire (5_2_route log)"]
    lines.append(f"{'figure':34s}" + "".join(f"{run.label:>16s}" for run in runs))
    data = []
    for run in runs:
        global_log = read_log(run.logs / "5_1_grt.log")
        detailed_log = read_log(run.logs / "5_2_route.log")
        resources = congestion(global_log, "Routing resources analysis")
        final = congestion(global_log, "Final congestion report")
        total = re.findall(r"GRT-0018\] Total wirelength: (\d+) um", global_log)
        if not total:
            raise Failure(f"{run.label}: no global route wire length in its log")
        detailed = dict(re.findall(r"Total wire length on LAYER (M\d) = (\d+) um", detailed_log))
        if not all(layer in detailed for layer in LAYERS):
            raise Failure(f"{run.label}: the detailed router's wire by layer is missing from its log")
        data.append((resources, final, int(total[-1]), detailed))
    for layer in LAYERS:
        lines.append(f"{'global capacity ' + layer:34s}" + "".join(f"{entry[0][layer][3]:>16s}" for entry in data))
    for layer in LAYERS:
        lines.append(f"{'capacity before adjustment ' + layer:34s}" + "".join(f"{entry[0][layer][2]:>16s}" for entry in data))
    for layer in LAYERS:
        lines.append(f"{'global demand ' + layer:34s}"
                     + "".join(f"{entry[1][layer][2] + ' ' + entry[1][layer][3]:>16s}" for entry in data))
    lines.append(f"{'global wire':34s}" + "".join(f"{entry[2]:>16d}" for entry in data))
    for layer in LAYERS:
        lines.append(f"{'detailed wire ' + layer:34s}" + "".join(f"{entry[3][layer]:>16s}" for entry in data))
    return lines


def track_table(runs):
    lines = ["Routing tracks that the grid covers (2_floorplan): length in um, tracks touched, tracks broken "
             "into runs under 1.08 um"]
    lines.append(f"{'layer, kind':20s}" + "".join(f"{run.label:>34s}" for run in runs))
    for layer in LAYERS:
        for kind in ["stack", "strap", "all"]:
            cells = []
            for run in runs:
                row = [row for row in run.tracks if row["layer"] == layer and row["kind"] == kind][0]
                share = 100 * float(row["covered_length"]) / float(row["track_length"])
                cells.append(f"{float(row['covered_length']):9.0f} {share:5.1f}% {row['touched_tracks']:>5s}"
                             f" {row['broken_tracks']:>5s}/{row['tracks']}")
            lines.append(f"{layer + ', ' + kind:20s}" + "".join(f"{cell:>34s}" for cell in cells))
    return lines


# Placement density

def strap_pairs(run):
    """Centres of the M5 strap pairs, a VDD and a VSS strap side by side"""
    straps = sorted((float(row["xmin"]), float(row["xmax"])) for row in run.straps if row["layer"] == "M5")
    if len(straps) < 2:
        raise Failure(f"{run.label}: no M5 straps")
    pairs = []
    index = 0
    while index < len(straps):
        if index + 1 < len(straps) and straps[index + 1][0] - straps[index][1] < 0.2:
            pairs.append((straps[index][0] + straps[index + 1][1]) / 2)
            index += 2
        else:
            pairs.append(sum(straps[index]) / 2)
            index += 1
    return pairs


def region_of(run, x, y):
    for row in run.regions:
        if float(row["xmin"]) <= x <= float(row["xmax"]) and float(row["ymin"]) <= y <= float(row["ymax"]):
            return re.sub(r"_\d+$", "", row["region"])
    column_low = min(float(row["ymin"]) for row in run.regions if row["region"].startswith("column"))
    column_high = max(float(row["ymax"]) for row in run.regions if row["region"].startswith("column"))
    if y < column_low:
        return "south band"
    if y > column_high:
        return "north band"
    return "middle band"


def density_table(runs, stage, bin_size):
    lines = [f"Placement at {stage}: cell area in {bin_size:g} um bins, by region, and by distance from "
             "the nearest M5 strap pair"]
    bands = [0.0, 0.3, 0.6, 0.9, 1.2, 1.5]
    data = []
    for run in runs:
        x_low, y_low, x_high, y_high = run.core
        columns = math.ceil((x_high - x_low) / bin_size)
        rows = math.ceil((y_high - y_low) / bin_size)
        bins = defaultdict(float)
        regions = defaultdict(float)
        pairs = strap_pairs(run)
        by_band = defaultdict(float)
        for row in run.cells[stage].values():
            x, y, area = float(row["x"]), float(row["y"]), float(row["area"])
            bins[(min(int((x - x_low) / bin_size), columns - 1), min(int((y - y_low) / bin_size), rows - 1))] += area
            regions[region_of(run, x, y)] += area
            width = area / ROW
            steps = max(1, round(width / 0.054))
            for step in range(steps):
                sample = x - width / 2 + (step + 0.5) * width / steps
                distance = min(abs(sample - pair) for pair in pairs)
                band = max(index for index, edge in enumerate(bands) if distance >= edge)
                by_band[band] += area / steps
        room = defaultdict(float)
        sample = x_low + 0.005
        while sample < x_high:
            distance = min(abs(sample - pair) for pair in pairs)
            band = max(index for index, edge in enumerate(bands) if distance >= edge)
            room[band] += 0.01 * (y_high - y_low)
            sample += 0.01
        full = []
        for column in range(columns):
            for row_index in range(rows):
                width = min(bin_size, x_high - x_low - column * bin_size)
                height = min(bin_size, y_high - y_low - row_index * bin_size)
                full.append(bins[(column, row_index)] / (width * height))
        data.append((full, regions, by_band, room, len(pairs)))
    lines.append(f"{'figure':30s}" + "".join(f"{run.label:>16s}" for run in runs))
    lines.append(f"{'bins':30s}" + "".join(f"{len(entry[0]):>16d}" for entry in data))
    lines.append(f"{'densest bin':30s}" + "".join(f"{max(entry[0]):>16.3f}" for entry in data))
    for threshold in [0.6, 0.7, 0.8]:
        lines.append(f"{f'bins over {threshold:g}':30s}"
                     + "".join(f"{sum(value > threshold for value in entry[0]):>16d}" for entry in data))
    names = sorted({name for entry in data for name in entry[1]})
    for name in names:
        lines.append(f"{'area, ' + name:30s}" + "".join(f"{entry[1].get(name, 0.0):>16.2f}" for entry in data))
    lines.append(f"{'M5 strap pairs':30s}" + "".join(f"{entry[4]:>16d}" for entry in data))
    # Beyond the last band lie only the core's edges at the smaller pitches
    for index in range(len(bands) - 1):
        edge = f"{bands[index]:g} to {bands[index + 1]:g} um"
        lines.append(f"{'density ' + edge:30s}"
                     + "".join(f"{entry[2][index] / entry[3][index] if entry[3][index] else 0.0:>16.3f}"
                               for entry in data))
    return lines


# One line a layout, from its logs and its last stage

def first_float(pattern, text, what):
    found = re.search(pattern, text)
    if not found:
        raise Failure(f"no {what}")
    return float(found.group(1))


def summary_line(label, folder):
    folder = Path(folder)
    logs = folder / "logs/asap7/efpga_tile/base"
    reports = folder / "reports/asap7/efpga_tile/base"
    place = read_log(logs / "3_3_place_gp.log")
    densities = re.findall(r"GPL-0079\] New target density: ([\d.]+)", place)
    command = re.search(r"^global_placement .*$", place, re.MULTILINE)
    if not command:
        raise Failure(f"{label}: no global placement command in its log")
    routability = "-routability_driven" in command.group(0)
    if routability and not densities:
        raise Failure(f"{label}: no routability check in its global placement log")
    hpwl = first_float(r"GPL-1018\] Final HPWL \(um\): ([\d.]+)", place, f"{label}: final HPWL")
    placed = first_float(r"fabric_clk setup at slow: WNS ([-\d.]+) ps", read_log(reports / "timing_3_place.txt"),
                         f"{label}: placed setup slack")
    tree = read_log(logs / "4_1_cts.log")
    repair = first_float(r"\n\s+0 \|\s+0 \|\s+0 \|\s+0 \|\s+0 \|\s+0 \|\s+\+0\.0% \|\s+([-\d.]+)", tree,
                         f"{label}: setup slack where the repair behind the clock tree starts")
    final = read_log(reports / "timing_6_final.txt")
    setup = first_float(r"\nall +slow +setup +([-\d.]+)", final, f"{label}: final setup")
    hold = first_float(r"\nall +fast +hold +([-\d.]+)", final, f"{label}: final hold")
    cells = read_table(folder / "grid_cost/6_final/cells.tsv")
    x_low, y_low, x_high, y_high = [float(value) for value in read_table(folder / "grid_cost/6_final/core.tsv")[0].values()]
    share = 100 * sum(float(row["area"]) for row in cells) / ((x_high - x_low) * (y_high - y_low))
    if not routability:
        swollen = "off"
    elif float(densities[-1]) > float(densities[0]):
        swollen = "yes " + densities[-1]
    else:
        swollen = "no"
    return (f"{label:14s} {swollen:>12s} {hpwl:>10.0f} {placed:>+9.1f} {repair:>+9.1f} {setup:>+8.1f} {hold:>+7.1f}"
            f" {len(cells):>7d} {share:>8.2f}%")


def main():
    parser = argparse.ArgumentParser(description="Compare the grid cost figures of tile layouts")
    parser.add_argument("--run", action="append", required=True, metavar="LABEL=FOLDER",
                        help="a layout's build folder, whose grid_cost/STAGE holds the figures of scripts/grid_cost.tcl")
    parser.add_argument("--bin", type=float, default=5.0, help="density bin in um")
    parser.add_argument("--least-hpwl", type=float, default=2.0, help="least pin box of a net counted as a detour")
    parser.add_argument("--out", help="file for the tables")
    parser.add_argument("--summary", action="store_true", help="one line a layout only")
    arguments = parser.parse_args()
    if arguments.summary:
        lines = [f"{'layout':14s} {'swollen':>12s} {'GP HPWL':>10s} {'placed':>9s} {'at CTS':>9s} {'setup':>8s}"
                 f" {'hold':>7s} {'cells':>7s} {'core':>9s}"]
        try:
            for entry in arguments.run:
                lines.append(summary_line(*entry.split("=", 1)))
        except Failure as failure:
            say(f"FAIL  {failure}")
            return 1
        print("\n".join(lines))
        if arguments.out:
            Path(arguments.out).write_text("\n".join(lines) + "\n")
        return 0
    try:
        runs = []
        for entry in arguments.run:
            if "=" not in entry:
                raise Failure(f"--run {entry} is not LABEL=FOLDER")
            label, folder = entry.split("=", 1)
            runs.append(Run(label, folder))
        sections = [stage_areas(runs), repair_table(runs), router_table(runs), track_table(runs),
                    wire_table(runs, "5_route", [1.5, 2.0], arguments.least_hpwl),
                    wire_table(runs, "6_final", [1.5, 2.0], arguments.least_hpwl),
                    density_table(runs, "3_place", arguments.bin), density_table(runs, "6_final", arguments.bin)]
    except Failure as failure:
        say(f"FAIL  {failure}")
        return 1
    text = "\n\n".join("\n".join(section) for section in sections) + "\n"
    print(text)
    if arguments.out:
        Path(arguments.out).write_text(text)
        say(f"tables written to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
