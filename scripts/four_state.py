#!/usr/bin/env python3
"""Four-state reset check of the fabric"""
import argparse
import os
import re
import shutil
import subprocess
import sys
import time

# Keep the compiled helper out of the source tree
sys.dont_write_bytecode = True
from scan_shift import ROOT, CheckError, run, say, tool_command, write_cell_models

BENCH = os.path.join(ROOT, "tests/four_state/four_state_tb.sv")
DONE = "four_state: every output known"


def patched_copy(sources, patch, work):
    """Copies of the sources with a test case's patch applied"""
    copy = os.path.join(work, "src")
    shutil.rmtree(copy, ignore_errors=True)
    copied = []
    for source in sources:
        target = os.path.join(copy, os.path.relpath(os.path.abspath(source), ROOT))
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copyfile(source, target)
        copied.append(target)
    say("four_state", "applying %s" % patch)
    result = subprocess.run(["patch", "-p1", "--forward", "--batch", "-d", copy, "-i", os.path.abspath(patch)],
                            capture_output=True, text=True)
    print(result.stdout.rstrip(), flush=True)
    if result.returncode != 0:
        raise CheckError("%s does not apply to the sources: %s" % (patch, result.stderr.strip()))
    return copied


def check(args):
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    simulator = tool_command(args.simulator, "simulator", "--simulator or SIM_CMD")

    missing = [source for source in args.sources if not os.path.isfile(source)]
    if missing:
        raise CheckError("missing %s" % ", ".join(missing))
    sources = patched_copy(args.sources, args.patch, work) if args.patch else list(args.sources)

    # Cell models for the clock gates and, in a netlist, every cell
    models = os.path.join(work, "cells.v")
    count = write_cell_models(sources, models)
    say("four_state", "%d cell models written to %s" % (count, models))

    log = os.path.join(work, "simulation.log")
    say("four_state", "simulating the %s, log in %s" % (args.view, log))
    status = run("four_state", simulator + [models] + sources + [BENCH], log, args.timeout,
                 show=r"four_state|rror|atal")
    text = open(log).read()
    if status != 0 or DONE not in text:
        failures = re.search(r"FAIL  (\d+) unknown", text)
        found = "%s unknown or wrong output values" % failures.group(1) if failures else "no result"
        raise CheckError("%s in the %s, simulator status %d" % (found, args.view, status))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("view", choices=["rtl", "netlist"], help="what the sources are")
    parser.add_argument("sources", nargs="+", help="sources of efpga_fabric and the tile, packages first")
    parser.add_argument("--patch", help="patch of the sources, for a test case")
    parser.add_argument("--work", required=True, help="scratch folder")
    parser.add_argument("--simulator", default=os.environ.get("SIM_CMD"),
                        help="simulator command, which takes the source files after it")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for the simulation")
    args = parser.parse_args()

    start = time.time()
    try:
        check(args)
    except CheckError as error:
        say("four_state", "FAIL  %s" % error)
        sys.exit(1)
    say("four_state", "PASS  %s, every control output known after the reset, in %.0f s"
        % (args.view, time.time() - start))


if __name__ == "__main__":
    main()
