#!/usr/bin/env python3
"""Receive latency at two deskew depths"""

import argparse
import json
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CHANNEL = "rtl/channel/rtm_channel.sv"
BENCH_PACKAGE = "tb/rtm_tb_pkg.sv"
CELL_MODELS = "asap7_cells.v"
GATE_MODELS = "scripts/netsim/asap7_icg.v"
SRAM_MODELS = ["rtl/models/fakeregfile_128x64.sv", "rtl/models/fakeregfile_64x64.sv"]
CHANNEL_DEPTH = re.compile(r"(parameter int DESKEW_DEPTH = )\d+()")
BENCH_DEPTH = re.compile(r"(localparam int DESKEW_DEPTH = )\d+(;)")
LATENCY_LINE = re.compile(r"latency: TX (\d+) flits measured, worst (\d+); RX (\d+) flits measured, worst (\d+)")


class Failure(Exception):
    pass


def say(message):
    print(message, flush=True)


def need_file(path, what):
    if not os.path.isfile(path):
        raise Failure(f"{what} {path} is missing")
    return path


# Write a copy of a source with its deskew depth changed. The pattern must match once.
def copy_with_depth(source, pattern, depth, target):
    with open(need_file(os.path.join(ROOT, source), "source")) as handle:
        text = handle.read()
    changed, count = pattern.subn(lambda match: match.group(1) + str(depth) + match.group(2), text)
    if count != 1:
        raise Failure(f"{source}: DESKEW_DEPTH found {count} times, expected once")
    with open(target, "w") as handle:
        handle.write(changed)
    return target


def build(depth, work, cells, design, jobs):
    os.makedirs(work, exist_ok=True)
    channel = copy_with_depth(CHANNEL, CHANNEL_DEPTH, depth, os.path.join(work, "rtm_channel.sv"))
    package = copy_with_depth(BENCH_PACKAGE, BENCH_DEPTH, depth, os.path.join(work, "rtm_tb_pkg.sv"))
    rtl = [channel if path == CHANNEL else os.path.join(ROOT, path) for path in design["files"]]
    bench = [package if path == BENCH_PACKAGE else os.path.join(ROOT, path) for path in design["bench"]["files"]]
    models = [need_file(os.path.join(cells, CELL_MODELS), "cell models (make sim-cells)"),
              need_file(os.path.join(ROOT, GATE_MODELS), "clock gate models")]
    models += [need_file(os.path.join(ROOT, path), "SRAM model") for path in SRAM_MODELS]

    command = ["verilator", "--binary", "--timing", "-j", str(jobs), "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-DFUNCTIONAL",
               "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1",
               "--top-module", design["bench"]["top"], "--Mdir", os.path.join(work, "obj"), "-o", "bench"]
    command += models + rtl + bench
    log = os.path.join(work, "build.log")
    say(f"depth {depth}: building the bench in {work}")
    start = time.time()
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise Failure(f"depth {depth}: Verilator failed, see {log}")
    say(f"depth {depth}: built in {time.time() - start:.0f} s")
    return os.path.join(work, "obj", "bench")


def run(depth, binary, test, period, log):
    say(f"depth {depth}: running +test={test}")
    start = time.time()
    with open(log, "w") as handle:
        subprocess.run([binary, f"+test={test}", f"+period_ns={period}"], cwd=ROOT, stdout=handle,
                       stderr=subprocess.STDOUT, timeout=600)
    say(f"depth {depth}: run took {time.time() - start:.1f} s")


# The run's own check holds the latency to 16 cycles. Here the figure must also be
# present, come from measured flits and stay within the limit given.
def read_latency(depth, log, limit):
    if not os.path.isfile(log):
        raise Failure(f"depth {depth}: log {log} is missing")
    with open(log) as handle:
        lines = [line.strip() for line in handle if line.strip()]
    if "BENCH PASS" not in lines:
        errors = [line for line in lines if line.startswith("ERROR")]
        raise Failure(f"depth {depth}: the run did not pass ({errors[0] if errors else 'no verdict'}), see {log}")
    figures = [LATENCY_LINE.search(line) for line in lines]
    figures = [match for match in figures if match]
    if len(figures) != 1:
        raise Failure(f"depth {depth}: {len(figures)} latency lines in {log}, expected one")
    rx_flits, rx_worst = int(figures[0].group(3)), int(figures[0].group(4))
    if rx_flits == 0:
        raise Failure(f"depth {depth}: no RX flit was measured in {log}")
    return rx_flits, rx_worst, rx_worst <= limit


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", required=True, help="build folder")
    parser.add_argument("--cells", required=True, help="folder of the ASAP7 cell models")
    parser.add_argument("--depths", type=int, nargs="+", default=[4, 2])
    parser.add_argument("--limit", type=int, default=16, help="receive latency limit in cycles")
    parser.add_argument("--test", default="workload")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--logs-only", action="store_true", help="read the logs of an earlier run")
    arguments = parser.parse_args()

    with open(os.path.join(ROOT, "design.json")) as handle:
        design = json.load(handle)
    period = design["clocks"][0]["period_ns"]
    commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], cwd=ROOT, capture_output=True, text=True)
    changes = subprocess.run(["git", "status", "--porcelain", "rtl", "tb"], cwd=ROOT, capture_output=True, text=True)
    say(f"commit {commit.stdout.strip() or 'unknown'}"
        f"{', with uncommitted changes in rtl/ or tb/' if changes.stdout.strip() else ''}")

    failures = []
    results = []
    for depth in arguments.depths:
        work = os.path.join(arguments.work, f"depth{depth}")
        log = os.path.join(work, f"{arguments.test}.log")
        try:
            if not arguments.logs_only:
                run(depth, build(depth, work, arguments.cells, design, arguments.jobs), arguments.test, period, log)
            rx_flits, rx_worst, within = read_latency(depth, log, arguments.limit)
            results.append((depth, rx_flits, rx_worst))
            if not within:
                failures.append(f"depth {depth}: worst RX latency {rx_worst} cycles exceeds {arguments.limit}")
        except (Failure, subprocess.TimeoutExpired) as error:
            failures.append(str(error))

    say("")
    say(f"{'depth':>5}  {'RX flits':>8}  {'worst RX':>8}  {'limit':>5}")
    for depth, rx_flits, rx_worst in results:
        say(f"{depth:>5}  {rx_flits:>8}  {rx_worst:>8}  {arguments.limit:>5}")
    for failure in failures:
        say(f"FAIL: {failure}")
    if failures:
        say("DEPTH LATENCY FAIL")
        return 1
    say("DEPTH LATENCY PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
