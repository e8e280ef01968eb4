#!/usr/bin/env python3
# Hot spots of the static drop

import argparse
import csv
import hashlib
import json
import re
import sys
import tomllib
from pathlib import Path


class Failure(Exception):
    pass


def say(text):
    print(f"hot_spots: {text}", flush=True)


# Layout

PHYSICAL_CLASSES = {"SPACER", "WELLTAP", "ENDCAP"}


class Master:
    def __init__(self):
        self.kind = ""
        self.size = (0.0, 0.0)
        self.inputs = set()
        self.outputs = set()


def read_lef(paths):
    """{master: Master} with its class, size and pin directions"""
    masters = {}
    for path in paths:
        if not Path(path).is_file():
            raise Failure(f"{path} is missing")
        master = pin = None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                master, pin, cell = words[1], None, Master()
            elif master and not pin and words[0] == "CLASS":
                cell.kind = " ".join(words[1:])
            elif master and not pin and words[0] == "SIZE" and len(words) >= 4:
                cell.size = (float(words[1]), float(words[3]))
            elif master and words[0] == "PIN":
                pin = words[1]
            elif master and pin and words[0] == "DIRECTION" and len(words) > 1:
                if words[1] == "INPUT":
                    cell.inputs.add(pin)
                elif words[1] == "OUTPUT":
                    cell.outputs.add(pin)
            elif master and words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == master:
                    masters[master] = cell
                    master = None
    if not masters:
        raise Failure(f"no macro in {', '.join(map(str, paths))}")
    return masters


def read_def(path):
    """Die box, components {name: (master, x, y, orient)}, supply nets
    {net: POWER or GROUND} and the pins on clock nets {instance: {pin}}."""
    if not path.is_file():
        raise Failure(f"{path} is missing")
    units = None
    die = None
    components = {}
    supplies = {}
    clock_pins = {}
    clock_nets = 0
    section = None
    header, in_header, is_clock = [], False, False

    def close_net():
        nonlocal clock_nets
        if not is_clock:
            return
        clock_nets += 1
        for instance, pin in re.findall(r"\( (\S+) (\S+) \)", " ".join(header).split(" + ")[0]):
            if instance != "PIN":
                clock_pins.setdefault(instance.replace("\\", ""), set()).add(pin)

    with open(path) as stream:
        for line in stream:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    xs, ys = numbers[0::2], numbers[1::2]
                    die = [min(xs), min(ys), max(xs), max(ys)] if xs and ys else None
                elif re.match(r"(COMPONENTS|SPECIALNETS|NETS) \d+ ;", line):
                    section = line.split()[0]
                continue
            if line.startswith(f"END {section}"):
                if section == "NETS" and header:
                    close_net()
                section, header = None, []
                continue
            if section == "COMPONENTS":
                found = re.match(r"\s*- (\S+) (\S+) .*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if found:
                    components[found[1].replace("\\", "")] = (found[2], int(found[3]), int(found[4]), found[5])
            elif section == "SPECIALNETS":
                found = re.match(r"\s*- (\S+)", line)
                if found:
                    current = found[1]
                use = re.search(r"\+ USE (POWER|GROUND)", line)
                if use:
                    supplies[current] = use[1]
            elif section == "NETS":
                if line.lstrip().startswith("- "):
                    if header:
                        close_net()
                    header, in_header, is_clock = [line.strip()], "+" not in line, "+ USE CLOCK" in line
                elif header:
                    if in_header:
                        header.append(line.strip())
                        in_header = "+" not in line
                    is_clock = is_clock or "+ USE CLOCK" in line
    if not units or not die:
        raise Failure(f"{path} has no UNITS or DIEAREA line")
    if not components:
        raise Failure(f"{path} holds no placed component")
    if not supplies:
        raise Failure(f"{path} has no supply net (SPECIALNETS with USE POWER or GROUND)")
    if not clock_nets:
        raise Failure(f"{path} marks no net with USE CLOCK, so the clock cells cannot be found")
    scale = 1.0 / units
    components = {name: (master, x * scale, y * scale, orient) for name, (master, x, y, orient) in components.items()}
    return [value * scale for value in die], components, supplies, clock_pins, clock_nets


def clock_cells(components, clock_pins, masters):
    """Cells that pass a clock on (an input and an output pin on clock
    nets), and blocks with a clock input, whose own trees run at the
    supply of their pins."""
    cells, blocks = {}, {}
    for instance, pins in clock_pins.items():
        if instance not in components:
            raise Failure(f"clock net pin {instance} names no component")
        name = components[instance][0]
        if name not in masters:
            raise Failure(f"{name} of {instance}, which is on a clock net, is in none of the LEF files")
        master = masters[name]
        if pins & master.inputs and pins & master.outputs:
            cells[instance] = name
        elif master.kind.startswith("BLOCK") and pins & master.inputs:
            blocks[instance] = name
    return cells, blocks


def block_boxes(components, masters):
    boxes = {}
    for name, (master, x, y, orient) in components.items():
        if master in masters and masters[master].kind.startswith("BLOCK"):
            width, height = masters[master].size
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            boxes[name] = (x, y, x + width, y + height)
    return boxes


# Sign-off results

def same_layout(out, def_path):
    report = Path(out) / "report.json"
    if not report.is_file():
        return f"no {report}, so the layout is matched by instance names alone"
    try:
        inputs = json.loads(report.read_text()).get("inputs", {})
    except json.JSONDecodeError as error:
        raise Failure(f"{report} cannot be read: {error}")
    digests = {digest for name, digest in inputs.items() if name.endswith(".def")}
    if not digests:
        return f"{report} names no DEF among its inputs, so the layout is matched by instance names alone"
    if hashlib.sha256(def_path.read_bytes()).hexdigest() not in digests:
        raise Failure(f"{def_path} is not the layout that the run in {out} analysed")
    return f"{def_path} is the layout of the run, by its digest in {report}"


def read_voltages(path, supply_volts, rail):
    """{instance: (x, y, drop in volts)}, the worst terminal of each; every line must be read."""
    if not path.is_file():
        raise Failure(f"{path} is missing")
    nodes = {}
    with open(path, newline="") as stream:
        table = csv.reader(stream)
        header = next(table, None)
        wanted = ["Instance", "X location", "Y location", "Voltage"]
        if header is None or any(name not in header for name in wanted):
            raise Failure(f"{path} has no header with {', '.join(wanted)}")
        columns = [header.index(name) for name in wanted]
        for number, row in enumerate(table, 2):
            try:
                instance, x, y, volts = (row[column] for column in columns)
                x, y, volts = float(x), float(y), float(volts)
            except (IndexError, ValueError):
                raise Failure(f"{path} line {number} cannot be read: {','.join(row)[:80]!r}")
            drop = supply_volts - volts if rail == "POWER" else volts
            name = instance.replace("\\", "")
            if name not in nodes or drop > nodes[name][2]:
                nodes[name] = (x, y, drop)
    if not nodes:
        raise Failure(f"{path} holds no voltages")
    return nodes


def nominal_volts(liberty):
    path = Path(liberty)
    if not path.is_file():
        raise Failure(f"{liberty} is missing")
    found = re.search(r"nom_voltage\s*:\s*([0-9.]+)", path.read_text(errors="replace"))
    if not found:
        raise Failure(f"{liberty} gives no nom_voltage")
    return float(found[1])


def drop_limit(limits):
    path = Path(limits)
    if not path.is_file():
        raise Failure(f"{limits} is missing")
    try:
        return float(tomllib.loads(path.read_text())["limits"]["ir_drop_pct"])
    except (tomllib.TOMLDecodeError, KeyError, TypeError, ValueError) as error:
        raise Failure(f"{limits} gives no [limits] ir_drop_pct: {error}")


# Hot windows of the grid

def hot_windows(nodes, die, size, threshold, physical):
    """{(column, row): (worst drop, cell, x, y)} for the windows above the
    threshold. Fillers and taps count for the drop, as they sit on the same
    rails, but the cell named is the worst one that draws current."""
    worst, named = {}, {}
    for instance, (x, y, drop) in nodes.items():
        key = (int((x - die[0]) // size), int((y - die[1]) // size))
        if key not in worst or drop > worst[key][0]:
            worst[key] = (drop, instance, x, y)
        if instance not in physical and (key not in named or drop > named[key][0]):
            named[key] = (drop, instance, x, y)
    return {key: (value[0],) + named.get(key, value)[1:] for key, value in worst.items() if value[0] > threshold}


def regions(windows):
    """Groups of hot windows that touch, each a list of keys."""
    left = set(windows)
    groups = []
    while left:
        seed = left.pop()
        group, stack = [seed], [seed]
        while stack:
            column, row = stack.pop()
            for dx in (-1, 0, 1):
                for dy in (-1, 0, 1):
                    other = (column + dx, row + dy)
                    if other in left:
                        left.remove(other)
                        group.append(other)
                        stack.append(other)
        groups.append(group)
    return sorted(groups, key=lambda group: -max(windows[key][0] for key in group))


def overlaps(box, blocks):
    return [name for name, other in sorted(blocks.items())
            if box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]]


# One level

def level(name, out, def_path, limits, window, clock_pct, grid_share, masters, volts, lines, rows):
    say(f"{name}: reading {def_path}")
    die, components, supplies, clock_pins, clock_nets = read_def(def_path)
    cells, clocked_blocks = clock_cells(components, clock_pins, masters)
    if not cells:
        raise Failure(f"{def_path}: none of the {clock_nets} clock nets is driven by a clock cell")
    blocks = block_boxes(components, masters)
    physical = {name for name, (master, _, _, _) in components.items()
                if master in masters and set(masters[master].kind.split()) & PHYSICAL_CLASSES}
    match = same_layout(out, def_path)
    limit_pct = drop_limit(limits)
    grid_pct = grid_share * limit_pct
    say(f"{name}: {len(components)} components, {clock_nets} clock nets, {len(cells)} clock cells, "
        f"{len(clocked_blocks)} blocks with a clock input; {match}")

    maps = {}
    for net, rail in sorted(supplies.items()):
        path = Path(out) / "ir" / f"{net}.voltage.csv"
        say(f"{name} {net}: reading {path}")
        maps[net] = read_voltages(path, volts, rail)
        unknown = [instance for instance in maps[net] if instance not in components]
        if unknown:
            raise Failure(f"{path} names {len(unknown)} instances that {def_path} lacks, such as {', '.join(unknown[:3])}")

    lines += [f"{name}: maps {out}/ir, layout {def_path}",
              f"  {match}",
              f"  limit {limit_pct:g}% of {volts:g} V; grid hot spot above {grid_pct:g}% ({1e3 * volts * grid_pct / 100:.2f} mV) "
              f"in {window:g} um windows; clock hot spot above {clock_pct:g}% ({1e3 * volts * clock_pct / 100:.2f} mV) "
              f"of VDD drop and VSS rise together",
              f"  {len(cells)} clock cells and {len(clocked_blocks)} blocks on {clock_nets} clock nets"]
    found = 0

    # Grid windows
    for net, nodes in sorted(maps.items()):
        threshold = volts * grid_pct / 100
        windows = hot_windows(nodes, die, window, threshold, physical)
        groups = regions(windows)
        worst = max(nodes.values(), key=lambda node: node[2])
        lines.append(f"  {net}: worst {1e3 * worst[2]:.3f} mV ({100 * worst[2] / volts:.3f}%), "
                     f"{len(windows)} hot windows in {len(groups)} regions")
        if groups:
            lines.append(f"    {'region (um)':<34} {'windows':>7} {'mV':>7} {'%':>7}  worst at x, y (um), instance, master; blocks")
        for group in groups:
            columns = [key[0] for key in group]
            bands = [key[1] for key in group]
            box = (die[0] + min(columns) * window, die[1] + min(bands) * window,
                   die[0] + (max(columns) + 1) * window, die[1] + (max(bands) + 1) * window)
            drop, instance, x, y = max(windows[key] for key in group)
            under = overlaps(box, blocks)
            lines.append(f"    {box[0]:7.1f} {box[1]:7.1f} to {box[2]:7.1f} {box[3]:7.1f}    {len(group):7d} {1e3 * drop:7.3f} "
                         f"{100 * drop / volts:7.3f}  {x:.2f}, {y:.2f}, {instance}, {components[instance][0]}"
                         + (f"; {' '.join(under)}" if under else ""))
        for key, (drop, instance, x, y) in sorted(windows.items(), key=lambda item: -item[1][0]):
            rows.append([name, net, "grid", f"{die[0] + key[0] * window:.3f}", f"{die[1] + key[1] * window:.3f}",
                         f"{window:g}", f"{1e3 * drop:.3f}", f"{100 * drop / volts:.4f}", instance, components[instance][0]])
        found += len(windows)
        say(f"{name} {net}: worst {1e3 * worst[2]:.3f} mV, {len(windows)} windows of {window:g} um above "
            f"{1e3 * threshold:.2f} mV in {len(groups)} regions")
        for group in groups[:5]:
            drop, instance, x, y = max(windows[key] for key in group)
            say(f"FAIL  {name} {net} region of {len(group)} windows, worst {1e3 * drop:.3f} mV "
                f"({100 * drop / volts:.3f}%) at {x:.2f}, {y:.2f} ({instance})")

    # Clock cells
    if len(maps) != 2 or set(supplies.values()) != {"POWER", "GROUND"}:
        raise Failure(f"{def_path} needs exactly one power and one ground net for the clock check, it has {supplies}")
    power = next(net for net, rail in supplies.items() if rail == "POWER")
    ground = next(net for net, rail in supplies.items() if rail == "GROUND")
    threshold = volts * clock_pct / 100
    for kind, group in (("clock cell", cells), ("block", clocked_blocks)):
        if not group:
            continue
        collapse = {}
        for instance in group:
            missing = [net for net in (power, ground) if instance not in maps[net]]
            if missing:
                raise Failure(f"{kind} {instance} has no voltage in {', '.join(missing)}")
            x, y, rise = maps[ground][instance]
            collapse[instance] = (maps[power][instance][2] + rise, maps[power][instance][2], rise, x, y)
        hot = sorted(((values[0], instance) for instance, values in collapse.items() if values[0] > threshold), reverse=True)
        top = max(collapse, key=lambda instance: collapse[instance][0])
        total, drop, rise, x, y = collapse[top]
        lines.append(f"  {kind}s on clock nets: worst {1e3 * total:.3f} mV ({1e3 * drop:.3f} {power}, {1e3 * rise:.3f} {ground}) "
                     f"at {top} {group[top]} ({x:.2f}, {y:.2f}); {len(hot)} of {len(group)} above {1e3 * threshold:.2f} mV")
        if hot:
            lines.append(f"    {kind:<40} {'master':<22} {'x, y (um)':>16} {power + ' mV':>8} {ground + ' mV':>8} {'sum mV':>8} {'%':>7}")
        for total, instance in hot:
            _, drop, rise, x, y = collapse[instance]
            lines.append(f"    {instance:<40} {group[instance]:<22} {x:7.2f}, {y:7.2f} {1e3 * drop:8.3f} {1e3 * rise:8.3f} "
                         f"{1e3 * total:8.3f} {100 * total / volts:7.3f}")
            rows.append([name, f"{power}+{ground}", "clock" if kind == "clock cell" else "clocked block", f"{x:.3f}", f"{y:.3f}",
                         "", f"{1e3 * total:.3f}", f"{100 * total / volts:.4f}", instance, group[instance]])
        found += len(hot)
        say(f"{name}: worst {kind} on clock nets {top} at {1e3 * collapse[top][0]:.3f} mV, {len(hot)} of {len(group)} above "
            f"{1e3 * threshold:.2f} mV")
        for total, instance in hot[:5]:
            say(f"FAIL  {name} {kind} {instance} {group[instance]} at {collapse[instance][3]:.2f}, "
                f"{collapse[instance][4]:.2f}: {1e3 * total:.3f} mV ({100 * total / volts:.3f}%)")
    lines.append("")
    return found


def per_level(pairs, option, names, convert=str):
    values = dict(pairs or [])
    if missing := [name for name in names if name not in values]:
        raise Failure(f"no {option} for {', '.join(missing)}")
    return {name: convert(value) for name, value in values.items()}


def main():
    parser = argparse.ArgumentParser(description="Hot spots of the static drop in the grid and on the clock tree")
    parser.add_argument("--level", nargs=3, action="append", required=True, metavar=("NAME", "OUT", "DEF"),
                        help="a level, the sign-off out folder of its maps and its routed DEF")
    parser.add_argument("--limits", nargs=2, action="append", metavar=("NAME", "TOML"))
    parser.add_argument("--window", nargs=2, action="append", metavar=("NAME", "UM"))
    parser.add_argument("--clock-pct", nargs=2, action="append", metavar=("NAME", "PCT"))
    parser.add_argument("--grid-share", type=float, required=True, help="share of the level's drop limit")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--liberty", required=True, help="a Liberty file of the corner that the maps were made at")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    lines = []
    rows = []
    found = 0
    try:
        names = [name for name, _, _ in arguments.level]
        limits = per_level(arguments.limits, "--limits", names)
        windows = per_level(arguments.window, "--window", names, float)
        clock_pct = per_level(arguments.clock_pct, "--clock-pct", names, float)
        volts = nominal_volts(arguments.liberty)
        say(f"reading {len(arguments.lef)} LEF files")
        masters = read_lef(arguments.lef)
        lines += [f"Hot spots of the static drop at the workload's power, supply {volts:g} V", ""]
        for name, level_out, def_path in arguments.level:
            found += level(name, level_out, Path(def_path), limits[name], windows[name], clock_pct[name],
                           arguments.grid_share, masters, volts, lines, rows)
    except Failure as error:
        say(f"FAIL  {error}")
        (out / "hot_spots.txt").write_text("\n".join(lines + [f"FAIL  {error}"]) + "\n")
        return 2

    with open(out / "hot_spots.csv", "w", newline="") as stream:
        table = csv.writer(stream)
        table.writerow(["level", "net", "kind", "x_um", "y_um", "window_um", "drop_mv", "drop_pct", "instance", "master"])
        table.writerows(rows)
    lines.append(f"{'FAIL' if found else 'PASS'}  {found} hot spots")
    (out / "hot_spots.txt").write_text("\n".join(lines) + "\n")
    say(f"report in {out / 'hot_spots.txt'}, list in {out / 'hot_spots.csv'}")
    if found:
        say(f"FAIL  {found} hot spots, windows and clock cells together")
        return 1
    say("no hot spot at any level")
    return 0


if __name__ == "__main__":
    sys.exit(main())
