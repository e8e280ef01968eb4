#!/usr/bin/env python3
"""Run the probe of a configuration reset during a swap over fabric periods.

Usage: cfg_reset_swap.py --simulator CMD --out DIR [--jobs N]

Runs runs/probes/cfg_reset_swap.sv on the fabric RTL at W = 80 and 48, at
each fabric_clk period below and eight phases, and writes DIR/summary.csv
with the failures for a second swap first sampled on the 19th and on the
20th cfg_clk edge after cfg_rst_n rises, the scenarios in which the rule
for a reset that falls after edge X + 2 applies and its misses (not every
region of the first mask swapped), and the scenarios in which the first
mask swapped in part. Every run must end with its PROBE DONE line; a run
without one makes the script exit 1.
"""
import argparse
import concurrent.futures
import csv
import os
import re
import shlex
import subprocess
import sys

PERIODS = [3.0, 3.25, 3.5, 3.75, 3.875, 4.0, 4.125, 4.25, 4.5, 4.625, 4.75, 4.875, 5.0, 5.125, 5.25, 5.5, 6.0, 6.25, 6.5]
PHASES = [0.1, 0.35, 0.6, 0.85, 1.1, 1.35, 1.6, 1.85]
WIDTHS = [80, 48]
SCENARIOS = 500
DONE = re.compile(r"^PROBE DONE T=(\S+) phase=(\S+) scenarios=(\d+) fails=(\d+) "
                  r"edge19=(\d+) edge20=(\d+) applies=(\d+) misses=(\d+) splits=(\d+)$")


def main():
    ap = argparse.ArgumentParser()
    ap.add_argument("--simulator", required=True)
    ap.add_argument("--out", required=True)
    ap.add_argument("--jobs", type=int, default=4)
    args = ap.parse_args()
    os.makedirs(args.out, exist_ok=True)
    root = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
    files = os.path.join(args.out, "files.f")
    with open(os.path.join(root, "tb", "sim.f")) as f, open(files, "w") as g:
        for line in f:
            line = line.strip()
            if line and not line.endswith("efpga_tb.sv"):
                g.write(os.path.join(root, line) + "\n")
        g.write(os.path.join(root, "runs", "probes", "cfg_reset_swap.sv") + "\n")

    def run(job):
        width, period, phase, seed = job
        log = os.path.join(args.out, f"w{width}_T{period}_p{phase}.log")
        cmd = shlex.split(args.simulator) + [
            f"+define+EFPGA_CHANNEL_WIDTH={width}", "-f", files, "--top", "cfg_reset_swap",
            f"+T={period}", f"+phase={phase}", f"+n={SCENARIOS}", f"+seed={seed}"]
        with open(log, "w") as out:
            rc = subprocess.run(cmd, stdout=out, stderr=subprocess.STDOUT, timeout=900).returncode
        found = None
        with open(log) as f:
            for line in f:
                m = DONE.match(line.strip())
                if m:
                    found = m
        if rc != 0 or not found:
            return job, None
        return job, tuple(int(found.group(i)) for i in (3, 5, 6, 7, 8, 9))

    jobs = []
    seed = 1
    for width in WIDTHS:
        for period in PERIODS:
            for phase in PHASES:
                jobs.append((width, period, phase, seed))
                seed += 1
    totals = {}
    broken = 0
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        for job, result in pool.map(run, jobs):
            if result is None:
                print(f"probe run failed: W={job[0]} T={job[1]} phase={job[2]}")
                broken += 1
                continue
            key = (job[0], job[1])
            old = totals.get(key, (0, 0, 0, 0, 0, 0))
            totals[key] = tuple(x + y for x, y in zip(old, result))
    with open(os.path.join(args.out, "summary.csv"), "w", newline="") as f:
        w = csv.writer(f)
        w.writerow(["W", "fabric_period_ns", "scenarios", "fails_edge19", "fails_edge20",
                    "reset_after_x2", "misses_after_x2", "split_masks"])
        for (width, period), (n, f19, f20, app, miss, split) in sorted(totals.items()):
            w.writerow([width, period, n, f19, f20, app, miss, split])
            print(f"W={width} T={period:.3f} ns: {n} scenarios, "
                  f"{f19} fail with the write on edge 19, {f20} on edge 20; "
                  f"reset after X + 2 in {app}, {miss} of them without every region swapped; "
                  f"{split} masks swapped in part")
    if broken:
        print(f"{broken} probe runs gave no result")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
