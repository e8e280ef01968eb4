#!/usr/bin/env python3
# Drop maps and drop budget

import argparse
import csv
import hashlib
import json
import math
import re
import struct
import sys
import tomllib
import zlib
from pathlib import Path

import numpy

LONG_SIDE_PX = 1200
HOT_SPOTS = 10


class Failure(Exception):
    pass


def say(text):
    print(f"ir_report: {text}", flush=True)


# Sign-off results of one level

def load_report(out):
    path = Path(out) / "report.json"
    if not path.is_file():
        raise Failure(f"{path} is missing: run sign-off of this level first")
    try:
        return json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise Failure(f"{path} cannot be read: {error}")


def changed_inputs(report, out):
    """Raise if a built input of the run (layout, netlist, views) differs
    from the project's file now; return the changed sources, which are only
    reported, since RTL and testbench edits need not touch the layout."""
    changed = []
    for name, digest in report.get("inputs", {}).items():
        path = Path(name)
        if not path.is_file() or hashlib.sha256(path.read_bytes()).hexdigest() != digest:
            changed.append(name)
    if built := [name for name in changed if name.startswith("build/")]:
        raise Failure(f"the run in {out} read another layout than the project holds now: {', '.join(built[:4])}")
    return changed


def ir_items(report, out):
    """{net: (drop %, item text, status)} from the check ir, which must have judged every net."""
    check = report.get("checks", {}).get("ir")
    if not check:
        raise Failure(f"{out}/report.json holds no ir check: it was left out of the run")
    if check.get("status") not in ("pass", "fail"):
        reasons = "; ".join(item.get("text", "") for item in check.get("items", []))
        raise Failure(f"the ir check of {out} ended as {check.get('status')}: {reasons}")
    drops = {}
    for item in check.get("items", []):
        if not item["name"].startswith("drop/"):
            continue
        found = re.match(r"([-+0-9.eE]+) % \(", item.get("text", ""))
        if not found:
            raise Failure(f"{out}: cannot read the drop of {item['name']}: {item.get('text')!r}")
        drops[item["name"][5:]] = (float(found[1]), item["text"], item["status"])
    if not drops:
        raise Failure(f"{out}: the ir check names no supply net")
    return drops, check.get("notes", [])


# Layout facts from sign-off's own export of the layout

def read_def(path):
    if not path.is_file():
        raise Failure(f"{path} is missing")
    text = path.read_text()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)[1])
    die = [int(value) / units for value in re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M).groups()]
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    components = re.findall(r"^\s*- (\S+) (\S+) .*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", section[1] if section else "", re.M)
    placed = {name.replace("\\", ""): (master, int(x) / units, int(y) / units, orient) for name, master, x, y, orient in components}
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    uses = {}
    for entry in (section[1].split(";") if section else []):
        found = re.search(r"^\s*- (\S+) .*?\+ USE (POWER|GROUND)", entry, re.S)
        if found:
            uses[found[1]] = found[2]
    return units, die, placed, uses


def macro_box(x, y, orient, width, height):
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def read_voltages(path, rail_volts):
    """Rows (instance, x, y, drop in volts); every line must be read."""
    if not path.is_file():
        raise Failure(f"{path} is missing")
    rows = []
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
                rows.append((instance.replace("\\", ""), float(x), float(y), abs(float(volts) - rail_volts)))
            except (IndexError, ValueError):
                raise Failure(f"{path} line {number} cannot be read: {','.join(row)[:80]!r}")
    if not rows:
        raise Failure(f"{path} holds no voltages")
    return rows


def feeds_of_run(out, net, units):
    """The shapes (x0, y0, x1, y1 in um) that the run fed the net at, from its own script."""
    script = Path(out) / "ir" / f"{net}.tcl"
    found = re.search(r"^set ::so::sources (.*)$", script.read_text(), re.M) if script.is_file() else None
    boxes = re.findall(r'\[list "\w+" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]', found[1]) if found else []
    if not boxes:
        raise Failure(f"{script} does not name the shapes that {net} was fed at")
    return [tuple(int(value) / units for value in box) for box in boxes]


def nominal_volts(liberty):
    found = re.search(r"nom_voltage\s*:\s*([0-9.]+)", Path(liberty).read_text(errors="replace"))
    if not found:
        raise Failure(f"{liberty} gives no nom_voltage")
    return float(found[1])


def clock_instances(out):
    log = Path(out) / "power" / "clocks.log"
    if not log.is_file():
        raise Failure(f"{log} is missing, so the clock tree cannot be told apart")
    return set(re.findall(r"^GROUP clock (\S+)$", log.read_text(), re.M))


# Picture

FONT = {
    "0": "01110 10001 10011 10101 11001 10001 01110", "1": "00100 01100 00100 00100 00100 00100 01110",
    "2": "01110 10001 00001 00010 00100 01000 11111", "3": "11110 00001 00001 01110 00001 00001 11110",
    "4": "00010 00110 01010 10010 11111 00010 00010", "5": "11111 10000 11110 00001 00001 10001 01110",
    "6": "00110 01000 10000 11110 10001 10001 01110", "7": "11111 00001 00010 00100 01000 01000 01000",
    "8": "01110 10001 10001 01110 10001 10001 01110", "9": "01110 10001 10001 01111 00001 00010 01100",
    ".": "00000 00000 00000 00000 00000 01100 01100", " ": "00000 00000 00000 00000 00000 00000 00000",
    "%": "11001 11010 00010 00100 01000 01011 10011", "-": "00000 00000 00000 11111 00000 00000 00000",
    "_": "00000 00000 00000 00000 00000 00000 11111", ",": "00000 00000 00000 00000 01100 00100 01000",
    "D": "11110 10001 10001 10001 10001 10001 11110", "S": "01111 10000 10000 01110 00001 00001 11110",
    "V": "10001 10001 10001 10001 10001 01010 00100", "G": "01110 10001 10000 10111 10001 10001 01111",
    "N": "10001 11001 10101 10011 10001 10001 10001",
    "a": "00000 00000 01110 00001 01111 10001 01111", "b": "10000 10000 10110 11001 10001 10001 11110",
    "c": "00000 00000 01110 10000 10000 10001 01110", "d": "00001 00001 01101 10011 10001 10001 01111",
    "e": "00000 00000 01110 10001 11111 10000 01110", "f": "00110 01001 01000 11100 01000 01000 01000",
    "g": "00000 01111 10001 10001 01111 00001 01110", "h": "10000 10000 10110 11001 10001 10001 10001",
    "i": "00100 00000 01100 00100 00100 00100 01110", "j": "00010 00000 00110 00010 00010 10010 01100",
    "k": "10000 10000 10010 10100 11000 10100 10010", "l": "01100 00100 00100 00100 00100 00100 01110",
    "m": "00000 00000 11010 10101 10101 10101 10101", "n": "00000 00000 10110 11001 10001 10001 10001",
    "o": "00000 00000 01110 10001 10001 10001 01110", "p": "00000 00000 11110 10001 11110 10000 10000",
    "q": "00000 00000 01101 10011 01111 00001 00001", "r": "00000 00000 10110 11001 10000 10000 10000",
    "s": "00000 00000 01111 10000 01110 00001 11110", "t": "01000 01000 11100 01000 01000 01001 00110",
    "u": "00000 00000 10001 10001 10001 10011 01101", "v": "00000 00000 10001 10001 10001 01010 00100",
    "w": "00000 00000 10001 10001 10101 10101 01010", "x": "00000 00000 10001 01010 00100 01010 10001",
    "y": "00000 00000 10001 10001 01111 00001 01110", "z": "00000 00000 11111 00010 00100 01000 11111",
}


def draw_text(image, x, y, text, colour=(255, 255, 255), scale=2):
    for character in text:
        rows = FONT.get(character, FONT[" "]).split()
        for row_index, row in enumerate(rows):
            for column, bit in enumerate(row):
                if bit == "1":
                    top, left = y + row_index * scale, x + column * scale
                    image[top:top + scale, left:left + scale] = colour
        x += 6 * scale


def colours(fraction):
    """Dark blue through cyan, green and yellow to red, for 0 to 1."""
    stops = numpy.array([[20, 20, 110], [0, 150, 230], [40, 200, 80], [250, 220, 0], [230, 30, 20]], float)
    position = numpy.clip(fraction, 0, 1) * (len(stops) - 1)
    low = numpy.minimum(position.astype(int), len(stops) - 2)
    part = (position - low)[..., None]
    return (stops[low] * (1 - part) + stops[low + 1] * part).astype(numpy.uint8)


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                     + chunk(b"IDAT", zlib.compress(raw, 6)) + chunk(b"IEND", b""))


def draw_map(path, die, rows, full_scale, blocks, feeds, title):
    """Each pixel shows the largest drop of the nodes in it, north up; a
    pixel without nodes is grey, one over the full scale magenta. A block is
    filled with the largest drop at its own supply pins. Block outlines are
    drawn in white, and so are the feeds: a cross on a small one, such as a
    bump's point, and the ends of a long one, such as a supply strap."""
    x0, y0, x1, y1 = die
    scale = LONG_SIDE_PX / max(x1 - x0, y1 - y0)
    width, height = int(math.ceil((x1 - x0) * scale)), int(math.ceil((y1 - y0) * scale))
    drop = numpy.full((height, width), -1.0)
    columns = numpy.clip(((numpy.array([row[1] for row in rows]) - x0) * scale).astype(int), 0, width - 1)
    lines = numpy.clip(((y1 - numpy.array([row[2] for row in rows])) * scale).astype(int), 0, height - 1)
    numpy.maximum.at(drop, (lines, columns), numpy.array([row[3] for row in rows]))
    # Spread each node over its neighbours, as nodes stand a row or more apart
    reach = max(1, int(round(0.6 * scale)))
    padded = numpy.pad(drop, reach, constant_values=-1.0)
    spread = drop.copy()
    for dy in range(2 * reach + 1):
        for dx in range(2 * reach + 1):
            spread = numpy.maximum(spread, padded[dy:dy + height, dx:dx + width])
    image = numpy.where((spread >= 0)[..., None], colours(spread / full_scale), numpy.uint8(60))
    image[spread > full_scale] = (255, 0, 255)

    def pixel(x, y):
        return int((x - x0) * scale), int((y1 - y) * scale)

    for name, box in blocks.items():
        left, top = pixel(box[0], box[3])
        right, bottom = pixel(box[2], box[1])
        own = [row[3] for row in rows if row[0] == name]
        if own:
            image[max(top, 0):bottom + 1, max(left, 0):right + 1] = colours(numpy.array(max(own) / full_scale))
        image[max(top, 0):bottom + 1, [max(left, 0), min(right, width - 1)]] = 255
        image[[max(top, 0), min(bottom, height - 1)], max(left, 0):right + 1] = 255
    for box in feeds:
        left, top = pixel(box[0], box[3])
        right, bottom = pixel(box[2], box[1])
        if right - left > 40:
            for first, last in ((left, left + 12), (right - 12, right)):
                image[max(top, 0):min(bottom, height - 1) + 1, max(first, 0):min(last, width)] = 255
        else:
            column, line = (left + right) // 2, (top + bottom) // 2
            image[max(line - 3, 0):line + 4, min(max(column, 0), width - 1)] = 255
            image[min(max(line, 0), height - 1), max(column - 3, 0):column + 4] = 255

    # Scale bar under the map
    band = numpy.full((70, width, 3), 255 - 215, numpy.uint8)
    bar = colours(numpy.linspace(0, 1, max(width - 40, 10)))
    band[10:30, 20:20 + bar.shape[0]] = bar[None, :, :]
    draw_text(band, 20, 40, "0 mV")
    label = f"{1e3 * full_scale:.2f} mV limit"
    draw_text(band, width - 20 - 12 * len(label), 40, label)
    draw_text(band, width // 2 - 6 * len(title), 40, title)
    write_png(path, numpy.concatenate([image, band]))


# Hot spots and where they stand

def region_of(x, y, tiles, die):
    for name, box in tiles.items():
        if box[0] <= x <= box[2] and box[1] <= y <= box[3]:
            return f"over {name}"
    if not tiles:
        width = die[2] - die[0]
        return f"strip {min(3, int(4 * (x - die[0]) / width))} from west"
    left = min(box[0] for box in tiles.values())
    top = max(box[3] for box in tiles.values())
    bottom = min(box[1] for box in tiles.values())
    middle = sorted(box[1] for box in tiles.values())[len(tiles) // 2]
    if x < left:
        return "west strip"
    if y > top:
        return "north strip"
    if y < bottom:
        return "south edge"
    if y < middle and not any(box[1] <= y <= box[3] for box in tiles.values()):
        return "spine"
    return "column channel"


def distance_to_box(x, y, box):
    return math.hypot(max(box[0] - x, 0, x - box[2]), max(box[1] - y, 0, y - box[3]))


def maps(arguments):
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    volts = nominal_volts(arguments.liberty)
    lines = [f"Static drop at the workload's power (sign-off's own analysis), supply {volts:g} V", ""]
    failed = []
    levels = dict(arguments.level)
    tile_out = levels.get(arguments.tile_level)
    tile_size = None
    if tile_out:
        tile_die = read_def(Path(tile_out) / "layout" / "final.def")[1]
        tile_size = (tile_die[2] - tile_die[0], tile_die[3] - tile_die[1])
    for level, level_out in arguments.level:
        try:
            say(f"{level}: reading {level_out}")
            report = load_report(level_out)
            changed = changed_inputs(report, level_out)
            drops, notes = ir_items(report, level_out)
            limit_pct = float(tomllib.loads(Path(arguments.limits[level]).read_text())["limits"]["ir_drop_pct"])
            units, die, placed, uses = read_def(Path(level_out) / "layout" / "final.def")
            clocks = clock_instances(level_out)
            tiles = {}
            if tile_size and level != arguments.tile_level:
                tiles = {name: macro_box(x, y, orient, *tile_size)
                         for name, (master, x, y, orient) in placed.items() if master == arguments.tile_module}
            lines.append(f"{level} ({level_out}), limit {limit_pct:g}% of the supply at the workload's power")
            lines += [f"  {note}" for note in notes]
            if changed:
                lines.append(f"  sources changed since the run: {', '.join(changed)}")
            for net, (share, text, status) in sorted(drops.items()):
                if net not in uses:
                    raise Failure(f"{net} is no supply net of {level_out}/layout/final.def")
                rows = read_voltages(Path(level_out) / "ir" / f"{net}.voltage.csv", volts if uses[net] == "POWER" else 0.0)
                feeds = feeds_of_run(level_out, net, units)
                fed = f"the run's {len(feeds)} feed shapes"
                worst = max(row[3] for row in rows)
                picture = out / f"{level}_{net}.png"
                draw_map(picture, die, rows, volts * limit_pct / 100, tiles, feeds,
                         f"{level} {net} worst {1e3 * worst:.2f} mV")
                lines.append(f"  {net}: sign-off {status}, {text}")
                lines.append(f"    map {picture}, fed at {fed}; worst node {1e3 * worst:.3f} mV ({100 * worst / volts:.3f}%)")
                lines.append(f"    {'drop (mV)':>10} {'% supply':>9} {'feed (um)':>9}  {'where':<18} {'clock':<5} instance at x, y (um)")
                seen = set()
                for instance, x, y, value in sorted(rows, key=lambda row: -row[3]):
                    if instance in seen or re.match(r"(FILL|DECAP|TAPCELL)", placed.get(instance, ("",))[0]):
                        continue
                    seen.add(instance)
                    lines.append(f"    {1e3 * value:10.3f} {100 * value / volts:9.3f} {min(distance_to_box(x, y, box) for box in feeds):9.1f}  {region_of(x, y, tiles, die):<18} "
                                 f"{'yes' if instance in clocks else 'no':<5} {instance} at {x:.2f}, {y:.2f}")
                    if len(seen) == HOT_SPOTS:
                        break
                tree = [row for row in rows if row[0] in clocks]
                if tree:
                    top = max(tree, key=lambda row: row[3])
                    mean = sum(row[3] for row in tree) / len(tree)
                    lines.append(f"    clock tree: {len({row[0] for row in tree})} cells, worst {1e3 * top[3]:.3f} mV at {top[0]} "
                                 f"({top[1]:.2f}, {top[2]:.2f}, {region_of(top[1], top[2], tiles, die)}), mean {1e3 * mean:.3f} mV")
                else:
                    lines.append("    clock tree: no clock cell among the nodes")
                lines += ["    worst node by region of the grid (mV, north up):"] + [f"      {line}" for line in grid_table(rows, die)]
                say(f"{level} {net}: worst {1e3 * worst:.3f} mV, map {picture}")
            lines.append("")
        except Failure as error:
            say(f"FAIL  {level}: {error}")
            lines += [f"{level} ({level_out}): FAIL  {error}", ""]
            failed.append(level)
    (out / "hot_spots.txt").write_text("\n".join(lines) + "\n")
    say(f"hot spots in {out / 'hot_spots.txt'}")
    if failed:
        say(f"FAIL  no drop maps for {', '.join(failed)}")
        return 1
    say("maps written for every level")
    return 0


def grid_table(rows, die, columns=8, bands=4):
    """The worst drop in each of columns x bands parts of the die; '-' where no node lies."""
    x0, y0, x1, y1 = die
    cells = [[None] * columns for _ in range(bands)]
    for instance, x, y, value in rows:
        column = min(columns - 1, max(0, int(columns * (x - x0) / (x1 - x0))))
        band = min(bands - 1, max(0, int(bands * (y1 - y) / (y1 - y0))))
        cells[band][column] = max(cells[band][column] or 0.0, value)
    return [" ".join("     -" if value is None else f"{1e3 * value:6.2f}" for value in band) for band in cells]


# Budget at 1.25 times the workload's power

def budget(arguments):
    lines = []
    figures = {}
    failed = []
    notes_changed = []
    for level, level_out in arguments.level:
        try:
            report = load_report(level_out)
            changed = changed_inputs(report, level_out)
            if changed:
                notes_changed.append(f"{level}: sources changed since the run: {', '.join(changed)}")
            figure = report.get("figures", {}).get("ir_drop_pct")
            if not isinstance(figure, (int, float)):
                raise Failure(f"{level_out}/report.json has no figure ir_drop_pct")
            drops, notes = ir_items(report, level_out)
            limit_pct = float(tomllib.loads(Path(arguments.limits[level]).read_text())["limits"]["ir_drop_pct"])
            figures[level] = (drops, limit_pct)
            for net, (share, text, status) in sorted(drops.items()):
                lines.append(f"{level:<8} {net:<5} {share:8.3f} {limit_pct:8.3f} {share * arguments.scale:10.3f}  {status}, {text}")
                if status != "pass":
                    failed.append(f"{level} {net} is over its share by sign-off: {text}")
        except Failure as error:
            failed.append(f"{level}: {error}")
    header = [f"Static drop at the workload's power and at {arguments.scale:g} times it, against {arguments.total:g}% for each rail",
              "", f"{'level':<8} {'rail':<5} {'drop %':>8} {'share %':>8} {'at ' + format(arguments.scale, 'g') + 'x %':>10}  sign-off"]
    lines = header + lines + [""]
    if len(figures) == len(arguments.level):
        nets = set.intersection(*(set(drops) for drops, _ in figures.values()))
        if not nets:
            failed.append("the levels share no supply net")
        shares = sum(limit for _, limit in figures.values()) * arguments.scale
        lines.append(f"Shares: {' + '.join(f'{limit:g}' for _, limit in figures.values())} = "
                     f"{shares / arguments.scale:g}% at the workload, {shares:g}% at {arguments.scale:g} times it")
        for net in sorted(nets):
            total = sum(drops[net][0] for drops, _ in figures.values())
            scaled = total * arguments.scale
            verdict = "pass" if scaled <= arguments.total else "FAIL"
            lines.append(f"{verdict}  {net}: {total:.3f}% summed, {scaled:.3f}% at {arguments.scale:g} times the power (at most {arguments.total:g}%)")
            if scaled > arguments.total:
                failed.append(f"{net} at {arguments.scale:g} times the power: {scaled:.3f}%, over {arguments.total:g}%")
    lines += [""] + notes_changed + [f"FAIL  {reason}" for reason in failed]
    out = Path(arguments.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    if failed:
        say(f"FAIL  {len(failed)} of the figures are missing or over their limits, see {out}")
        return 1
    say(f"every rail within {arguments.total:g}% at {arguments.scale:g} times the power")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Drop maps and the drop budget of the levels, from sign-off's results")
    commands = parser.add_subparsers(dest="command", required=True)
    for name in ("maps", "budget"):
        command = commands.add_parser(name)
        command.add_argument("--level", nargs=2, action="append", required=True, metavar=("NAME", "OUT"),
                             help="a level and its sign-off out folder, in the order tile, top")
        command.add_argument("--limits", nargs=2, action="append", required=True, metavar=("NAME", "TOML"))
        command.add_argument("--out", required=True)
    commands.choices["maps"].add_argument("--liberty", required=True, help="a Liberty file of the power corner")
    commands.choices["maps"].add_argument("--tile-level", default="tile")
    commands.choices["maps"].add_argument("--tile-module", default="efpga_tile")
    commands.choices["budget"].add_argument("--scale", type=float, required=True)
    commands.choices["budget"].add_argument("--total", type=float, required=True)
    arguments = parser.parse_args()
    arguments.limits = dict(arguments.limits)
    if missing := [level for level, _ in arguments.level if level not in arguments.limits]:
        parser.error(f"no --limits for {', '.join(missing)}")
    try:
        return maps(arguments) if arguments.command == "maps" else budget(arguments)
    except Failure as error:
        say(f"FAIL  {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
