#!/usr/bin/env python3
"""Scan shift through every chain of a netlist"""
import argparse
import os
import re
import shlex
import subprocess
import sys
import threading
import time

SCRIPTS = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(SCRIPTS)
KIT_MODELS = "platforms/asap7/verilog/stdcell"
CELL = re.compile(r"^\s*(\w+_ASAP7_75t_(?:L|SL|R))\s", re.M)
REPORT_ROW = re.compile(r"^(\d+)\s+(\w+)\s+(\d+)\s+(yes|no)\s+(\S+) \.\. (\S+)$")


class CheckError(Exception):
    pass


def say(name, text):
    print("%s: %s" % (name, text), flush=True)


# Kit cell models

def kit_cells():
    """Modules and primitives of the kit's RVT models, by name"""
    folder = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), KIT_MODELS)
    if not os.path.isdir(folder):
        raise CheckError("no cell models in %s (set FLOW_HOME)" % folder)
    modules, primitives = {}, {}
    for name in sorted(os.listdir(folder)):
        if not re.match(r"asap7sc7p5t_\w+_RVT_\w+\.v$", name):
            continue
        text = open(os.path.join(folder, name)).read()
        for match in re.finditer(r"^module (\w+)_ASAP7_75t_R\b.*?^endmodule\b", text, re.M | re.S):
            modules.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"^primitive (\w+).*?^endprimitive\b", text, re.M | re.S):
            primitives.setdefault(match.group(1), match.group(0))
    if not modules or not primitives:
        raise CheckError("no cell models found in %s" % folder)
    return modules, primitives


def write_cell_models(netlists, target):
    """Models of the cells that the netlists use, each renamed from the kit's
    RVT model to the threshold voltage of the name"""
    used = set()
    for netlist in netlists:
        used.update(CELL.findall(open(netlist).read()))
    modules, primitives = kit_cells()

    missing = []
    out = ["// Cell models renamed from the kit's RVT models by scripts/scan_shift.py", "",
           "`timescale 1ns/10ps", ""]
    for name, text in sorted(primitives.items()):
        out += [text, ""]
    for cell in sorted(used):
        base = re.match(r"(\w+)_ASAP7_75t_(?:L|SL|R)$", cell).group(1)
        if base not in modules:
            missing.append(cell)
            continue
        body = modules[base].replace("%s_ASAP7_75t_R" % base, cell, 1)
        out += ["`celldefine", body, "`endcelldefine", ""]
    if missing:
        raise CheckError("no kit model for %s" % ", ".join(missing))
    with open(target, "w") as handle:
        handle.write("\n".join(out))
    return len(used)


# Tools

def run(name, command, log, timeout, env=None, show=None):
    """Run a tool, keep its output in a log, and show the lines that match"""
    start = time.time()
    try:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                   text=True, env=env, cwd=ROOT)
    except OSError as error:
        raise CheckError("cannot run %s: %s" % (command[0], error))

    # Kill the tool at the time limit, also while it prints nothing
    timer = threading.Timer(timeout, process.kill)
    timer.start()
    with open(log, "w") as handle:
        for line in process.stdout:
            handle.write(line)
            if show is None or re.search(show, line):
                print(line.rstrip(), flush=True)
    status = process.wait()
    expired = not timer.is_alive()
    timer.cancel()
    if expired:
        raise CheckError("%s timed out after %d s, log in %s" % (command[0], timeout, log))
    say(name, "%s finished with status %d in %.0f s" % (os.path.basename(command[0]), status,
                                                         time.time() - start))
    return status


def tool_command(text, what, variable):
    words = shlex.split(text or "")
    if not words:
        raise CheckError("no %s command given (%s)" % (what, variable))
    return words


# Chain reports

def read_report(path, chains, first_cfg, allow_empty):
    """Rows of a chain report by chain number, checked against the chain plan"""
    if not os.path.isfile(path):
        raise CheckError("missing chain report %s" % path)
    rows = {}
    lines = open(path).read().splitlines()
    if not lines or lines[0].split() != ["chain", "clock", "flops", "inverts", "first", "..", "last"]:
        raise CheckError("%s has no header line" % path)
    for number, line in enumerate(lines[1:], 2):
        if not line.strip():
            continue
        match = REPORT_ROW.match(line.strip())
        if not match:
            raise CheckError("%s:%d: unparsed line: %s" % (path, number, line))
        chain, clock, flops, inverts = int(match.group(1)), match.group(2), int(match.group(3)), match.group(4)
        if chain in rows:
            raise CheckError("%s:%d: chain %d listed twice" % (path, number, chain))
        if chain >= chains:
            raise CheckError("%s:%d: chain %d is not one of the %d chains" % (path, number, chain, chains))
        expected_clock = "cfg_clk" if chain >= first_cfg else "fabric_clk"
        if clock != expected_clock:
            raise CheckError("%s:%d: chain %d is on %s, not %s" % (path, number, chain, clock, expected_clock))
        if flops == 0 and not allow_empty:
            raise CheckError("%s:%d: chain %d has no flops" % (path, number, chain))
        if (inverts == "yes") != (flops % 2 == 1):
            raise CheckError("%s:%d: chain %d of %d flops cannot be '%s' inverting"
                             % (path, number, chain, flops, inverts))
        rows[chain] = flops
    absent = sorted(set(range(chains)) - set(rows))
    if absent:
        raise CheckError("%s lacks chain %s" % (path, ", ".join(map(str, absent))))
    return rows


def fabric_chains(tile_rows, top_rows):
    """Length of each top chain: chain k of the four tiles of a row, and the
    top's own flops, which the fabric's chain report counts"""
    lengths = {}
    for row in range(2):
        for chain in range(8):
            top = 8 * (chain // 4) + 4 * row + chain % 4
            lengths[top] = top_rows[top] + 4 * tile_rows[chain]
    return lengths


def count_flops(name, netlist, chained):
    """Every flop but the asynchronous reset stages must be a scan flop in a chain"""
    cells = CELL.findall(open(netlist).read())
    scan = sum(1 for cell in cells if cell.startswith("SDF"))
    cleared = sum(1 for cell in cells if cell.startswith("DFFASRHQN"))
    plain = sum(1 for cell in cells if re.match(r"(DFF|DHL|DLL)", cell)) - cleared
    say("scan_shift", "%s: %d scan flops, %d in the chain report, %d with an asynchronous clear, %d others"
        % (name, scan, chained, cleared, plain))
    problems = []
    if plain:
        problems.append("%d flops of the %s are not scan flops" % (plain, name))
    if scan != chained:
        problems.append("the %s has %d scan flops, its chain report %d" % (name, scan, chained))
    return problems


def write_chain_package(path, level, lengths):
    chains = len(lengths)
    first_cfg = chains // 2
    table = [lengths[chain] for chain in range(chains)]
    lines = ["// Chain plan of the %s, written by scripts/scan_shift.py" % level, "", "`timescale 1ns / 1ps", ""]
    if level == "fabric":
        lines += ["`define SCAN_FABRIC", ""]
    lines += [
        "package scan_chains;",
        "  localparam string LEVEL = \"%s\";" % level,
        "  localparam int CHAINS = %d;" % chains,
        "  localparam int LENGTH [CHAINS] = '{%s};" % ", ".join(map(str, table)),
        "  localparam bit INVERTS [CHAINS] = '{%s};" % ", ".join(str(length % 2) for length in table),
        "  localparam bit ON_CFG [CHAINS] = '{%s};" % ", ".join(
            "1" if chain >= first_cfg else "0" for chain in range(chains)),
        "endpackage",
        "",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


# Netlists

def write_netlist(layout, database, edit, target, log, timeout):
    if not os.path.isfile(database):
        raise CheckError("missing database %s" % database)
    env = dict(os.environ, SCAN_DB=os.path.abspath(database), SCAN_NETLIST=os.path.abspath(target),
               SCAN_EDIT=os.path.abspath(edit) if edit else "")
    if os.path.exists(target):
        os.remove(target)
    status = run("scan_shift", layout + ["-exit", os.path.join(SCRIPTS, "scan_shift.tcl")], log, timeout,
                 env=env, show=r"scan_shift|scan_chain|rror")
    if status != 0 or not os.path.isfile(target):
        raise CheckError("no netlist written from %s, log in %s" % (database, log))


def check(args):
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    layout = tool_command(args.layout, "layout tool", "--layout")
    simulator = tool_command(args.simulator, "simulator", "--simulator or SIM_CMD")

    # Chain plan
    tile_rows = read_report(args.tile_report, 8, 4, False)
    say("scan_shift", "tile chains from %s: %s" % (args.tile_report,
                                                    " ".join(str(tile_rows[c]) for c in range(8))))
    if args.level == "fabric":
        if not args.fabric_report:
            raise CheckError("no chain report of the fabric given")
        top_rows = read_report(args.fabric_report, 16, 8, True)
        lengths = fabric_chains(tile_rows, top_rows)
    else:
        lengths = tile_rows
    say("scan_shift", "%s chain lengths: %s" % (args.level, " ".join(str(lengths[c]) for c in sorted(lengths))))

    # Netlists of the databases
    netlists = [os.path.join(work, "efpga_tile.v")]
    say("scan_shift", "writing the tile netlist from %s" % args.tile_db)
    write_netlist(layout, args.tile_db, args.edit, netlists[0], os.path.join(work, "tile_netlist.log"),
                  args.timeout)
    if args.level == "fabric":
        if not args.fabric_db:
            raise CheckError("no database of the fabric given")
        netlists.append(os.path.join(work, "efpga_fabric.v"))
        say("scan_shift", "writing the fabric netlist from %s" % args.fabric_db)
        write_netlist(layout, args.fabric_db, None, netlists[1], os.path.join(work, "fabric_netlist.log"),
                      args.timeout)

    # Flops outside the chains
    problems = count_flops("tile", netlists[0], sum(tile_rows.values()))
    if args.level == "fabric":
        problems += count_flops("fabric", netlists[1], sum(top_rows.values()))

    # Models and chain plan for the testbench
    models = os.path.join(work, "cells.v")
    count = write_cell_models(netlists, models)
    say("scan_shift", "%d cell models written to %s" % (count, models))
    package = os.path.join(work, "scan_chains.sv")
    write_chain_package(package, args.level, lengths)

    # Simulation
    sources = [package, models] + netlists + [os.path.join(ROOT, "tests/scan/scan_shift_tb.sv")]
    log = os.path.join(work, "simulation.log")
    say("scan_shift", "simulating, log in %s" % log)
    status = run("scan_shift", simulator + sources, log, args.timeout, show=r"scan_shift|rror|atal")
    text = open(log).read()
    passed = len(re.findall(r"^scan_shift: pass  chain", text, re.M))
    if status != 0 or passed != len(lengths) or "scan_shift: all %d chains passed" % len(lengths) not in text:
        problems.append("%d of %d chains passed, simulator status %d" % (passed, len(lengths), status))
    if problems:
        raise CheckError(", and ".join(problems))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("level", choices=["tile", "fabric"])
    parser.add_argument("--tile-db", required=True, help="stitched database of the tile")
    parser.add_argument("--tile-report", required=True, help="chain report of the tile")
    parser.add_argument("--fabric-db", help="placed database of the fabric")
    parser.add_argument("--fabric-report", help="chain report of the fabric's own flops")
    parser.add_argument("--edit", help="Tcl edit of the tile database, for a test case")
    parser.add_argument("--work", required=True, help="scratch folder")
    parser.add_argument("--layout", help="layout tool command, which takes OpenROAD's options and Tcl")
    parser.add_argument("--simulator", default=os.environ.get("SIM_CMD"),
                        help="simulator command, which takes the source files after it")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each tool run")
    args = parser.parse_args()

    start = time.time()
    try:
        check(args)
    except CheckError as error:
        say("scan_shift", "FAIL  %s" % error)
        sys.exit(1)
    say("scan_shift", "PASS  %s, every chain shifted, in %.0f s" % (args.level, time.time() - start))


if __name__ == "__main__":
    main()
