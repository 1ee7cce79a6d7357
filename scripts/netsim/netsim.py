#!/usr/bin/env python3
"""Netlist simulations: cell models, scan shift, reset values and wake order."""

import argparse
import gzip
import json
import os
import re
import shutil
import subprocess
import sys
import threading
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import chains  # noqa: E402
import netlist  # noqa: E402

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
ICG_MODELS = os.path.join(HERE, "asap7_icg.v")
SRAM_MODELS = [os.path.join(ROOT, "rtl/models/fakeregfile_128x64.sv"),
               os.path.join(ROOT, "rtl/models/fakeregfile_64x64.sv")]
CELL_LIBRARY = "asap7_cells.v"
LIBERTY_GROUPS = ["AO_{vt}_SS_nldm_211120.lib.gz", "INVBUF_{vt}_SS_nldm_220122.lib.gz",
                  "OA_{vt}_SS_nldm_211120.lib.gz", "SEQ_{vt}_SS_nldm_220123.lib",
                  "SIMPLE_{vt}_SS_nldm_211120.lib.gz"]
THRESHOLDS = ["RVT", "LVT", "SLVT"]
REGIONS = ["TX flit path", "channel 0", "channel 1", "channel 2", "channel 3", "RX flit path"]
ICG_CELL = re.compile(r"^ICGx\w+_ASAP7_75t_(R|L|SL)$")
VERILATOR_THREADS = 4


class Failure(Exception):
    pass


def say(message):
    print(message, flush=True)


def need_file(path, what):
    if not path or not os.path.isfile(path):
        raise Failure(f"{what} not found: {path}")
    return path


def need_tool(name):
    if shutil.which(name) is None:
        raise Failure(f"tool {name} not found on PATH")


def run(command, log_path, cwd=None, timeout=None, env=None, echo=None):
    """Run a command with its output in a log; return the output and seconds taken.

    Lines that start with echo are printed as they arrive, so a long
    simulation shows its progress.
    """
    start = time.time()
    lines = []
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, cwd=cwd, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                   env=env, errors="replace")
        timer = threading.Timer(timeout, process.kill) if timeout else None
        if timer:
            timer.start()
        for line in process.stdout:
            log.write(line)
            lines.append(line.rstrip("\n"))
            if echo and line.startswith(echo):
                say(line.rstrip("\n"))
        process.wait()
        if timer:
            timer.cancel()
    seconds = time.time() - start
    if timeout and seconds >= timeout:
        raise Failure(f"{command[0]} timed out after {timeout} s (log {log_path})")
    if process.returncode != 0:
        tail = "\n".join(lines[-15:])
        raise Failure(f"{command[0]} exited with {process.returncode} (log {log_path})\n{tail}")
    return "\n".join(lines), seconds


def cell_files(cells_dir):
    library = need_file(os.path.join(cells_dir, CELL_LIBRARY), "cell library (make sim-cells)")
    return [library, need_file(ICG_MODELS, "clock gate models")] + [need_file(p, "SRAM model") for p in SRAM_MODELS]


def load_netlists(paths, cells_dir):
    """Parse the netlists; return their modules, the cell pin table and the top of each file."""
    pins = netlist.read_cell_pins(cell_files(cells_dir))
    modules = {}
    tops = []
    for path in paths:
        need_file(path, "netlist")
        say(f"netsim: reading {path}")
        found = netlist.read_modules(path)
        if not found:
            raise Failure(f"no module in {path}")
        tops.append(top_module(path, found))
        modules.update(found)
    return modules, pins, tops


def design_of(name, modules, pins):
    if name not in modules:
        raise Failure(f"module {name} not in the netlists given")
    design = netlist.Design(modules[name], pins, {k: v for k, v in modules.items() if k != name})
    missing = design.missing_cells()
    if missing:
        raise Failure(f"{name} uses cells without a model: {' '.join(missing[:10])}")
    return design


def top_module(path, modules):
    """The module of a netlist file that no other module of the file instantiates."""
    used = {i.cell for m in modules.values() for i in m.instances}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise Failure(f"{path}: expected one top module, found {tops}")
    return tops[0]


def check_verdict(output, prefix, log_path):
    lines = [line for line in output.splitlines() if line.startswith(prefix)]
    if f"{prefix}: PASS" not in lines:
        if not any("FAIL" in line for line in lines):
            say(f"{prefix}: FAIL no verdict in the simulation log {log_path}")
        raise Failure(f"{prefix} failed")


# cell models

def command_cells(arguments):
    need_tool("yosys")
    need_tool("iverilog")
    os.makedirs(arguments.out, exist_ok=True)
    libraries = []
    for threshold in THRESHOLDS:
        for group in LIBERTY_GROUPS:
            path = os.path.join(arguments.platform_dir, "lib/NLDM", "asap7sc7p5t_" + group.format(vt=threshold))
            libraries.append(need_file(path, "Liberty file"))

    # Cells whose outputs have no function (the clock gates) are skipped here
    # and modelled in asap7_icg.v.
    library = os.path.join(arguments.out, CELL_LIBRARY)
    script = "".join(f"read_liberty -ignore_miss_func {path}; " for path in libraries)
    script += f"opt_clean -purge; write_verilog -noattr {library}"
    say(f"netsim: writing {library} from {len(libraries)} Liberty files")
    run(["yosys", "-q", "-p", script], os.path.join(arguments.out, "yosys.log"))
    with open(library) as handle:
        text = handle.read()
    count = len(re.findall(r"^module ", text, re.M))
    say(f"netsim: {count} cell models")
    if count < 500:
        raise Failure(f"only {count} cell models written")
    if re.search(r"^\s*initial\b", text, re.M):
        raise Failure("a cell model sets an initial value, so flops would not start unknown")

    # Tap, filler and decap cells have no Liberty, and a netlist written
    # without -remove_cells still instantiates them, so they get empty modules.
    physical = []
    for threshold in THRESHOLDS:
        lef = os.path.join(arguments.platform_dir, "lef", f"asap7sc7p5t_28_{threshold[:-2]}_1x_220121a.lef")
        need_file(lef, "cell LEF")
        with open(lef) as handle:
            for name, body in re.findall(r"^MACRO (\S+)\n(.*?)^END \1", handle.read(), re.M | re.S):
                uses = re.findall(r"USE (\w+)", body)
                if all(use in ("POWER", "GROUND") for use in uses) and not re.search(rf"^module {name}\(", text, re.M):
                    physical.append(name)
    with open(library, "a") as handle:
        for name in physical:
            handle.write(f"module {name}();\nendmodule\n")
    say(f"netsim: {len(physical)} empty modules for physical-only cells")

    # every clock gate of the Liberty needs a hand model
    gates = set()
    for path in libraries:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            gates.update(re.findall(r"cell\s*\(\s*\"?(ICG\w+)\"?\s*\)", handle.read()))
    modelled = set(netlist.read_cell_pins([ICG_MODELS]))
    if gates - modelled:
        raise Failure(f"clock gates without a model: {' '.join(sorted(gates - modelled))}")
    say(f"netsim: {len(gates)} clock gates modelled by hand")

    # check the four-state behaviour of the sequential models
    binary = os.path.join(arguments.out, "cells_tb.vvp")
    run(["iverilog", "-g2012", "-o", binary, "-s", "netsim_cells_tb", library, ICG_MODELS,
         os.path.join(HERE, "cells_tb.sv")], os.path.join(arguments.out, "cells_tb_build.log"))
    output, _ = run(["vvp", "-n", binary], os.path.join(arguments.out, "cells_tb.log"), echo="cell check")
    check_verdict(output, "cell check", os.path.join(arguments.out, "cells_tb.log"))


# scan shift

def trace_chains(design, partitions=None):
    """Trace every chain of a design; return the chains and the failures."""
    failures = []
    width = len(design.module.port_bits("scan_out")) if "scan_out" in design.module.directions else 0
    if width == 0:
        raise Failure(f"{design.module.name} has no scan_out port")
    traced = {index: chains.trace(design, index, partitions) for index in range(width)}
    flops = {i.name for i in chains.scan_flops(design)}
    on_chains = []
    for chain in traced.values():
        if chain.error:
            failures.append(f"{design.module.name} chain {chain.index}: {chain.error}")
        on_chains += [name for name in chain.flops if "/" not in name]
    duplicates = len(on_chains) - len(set(on_chains))
    if duplicates:
        failures.append(f"{design.module.name}: {duplicates} flops on more than one chain")
    left_out = flops - set(on_chains)
    if left_out:
        example = sorted(left_out)[0]
        failures.append(f"{design.module.name}: {len(left_out)} of {len(flops)} scan flops on no chain (e.g. {example})")
    plain = [i.name for i in design.module.instances if chains.PLAIN_FLOP.match(i.cell)]
    if plain:
        failures.append(f"{design.module.name}: {len(plain)} flops without scan (e.g. {plain[0]})")
    say(f"netsim: {design.module.name}: {len(flops)} scan flops, {len(on_chains)} on traced chains")
    for chain in traced.values():
        if chain.error:
            say(f"netsim: {design.module.name} chain {chain.index}: broken, {chain.error}")
            continue
        through = ", through " + " ".join(f"{name} scan_out[{pin}]" for name, pin in chain.partitions) \
            if chain.partitions else ""
        say(f"netsim: {design.module.name} chain {chain.index}: {chain.length} flops, {len(chain.latches)} lock-up "
            f"latches, {chain.inversions} inversions{through}")
    return traced, failures


def scan_setup(design, traced, check_cycles, clock, path):
    good = [chain for chain in traced.values() if not chain.error]
    module = design.module
    width = len(module.port_bits("scan_out"))
    connections = []
    for port in module.ports:
        direction = module.directions.get(port)
        if port == clock:
            value = "scan_clock"
        elif port in ("scan_en", "scan_mode"):
            value = "1'b1"
        elif port == "scan_in":
            value = f"scan_in_bits[{width - 1}:0]"
        elif port == "scan_out":
            value = f"scan_out_bits[{width - 1}:0]"
        elif direction == "input":
            value = f"{len(module.port_bits(port))}'d0"
        else:
            value = ""
        connections.append(f"    .{port}({value})")
    lines = [f"localparam integer CHAINS = {len(good)};",
             f"localparam integer LONGEST = {max([c.length for c in good] + [1])};",
             f"localparam integer CHECK_CYCLES = {check_cycles};", ""]
    for name, field in (("chain_port", "index"), ("chain_length", "length"), ("chain_inverting", "inverting")):
        lines.append(f"function integer {name}(input integer chain);")
        lines.append("  case (chain)")
        for position, chain in enumerate(good):
            lines.append(f"    {position}: {name} = {int(getattr(chain, field))};")
        lines.append(f"    default: {name} = 0;")
        lines.append("  endcase")
        lines.append("endfunction")
        lines.append("")
    lines.append(f"assign scan_out_bits[31:{width}] = {32 - width}'d0;")
    lines.append("")
    lines.append(f"{module.name} dut (")
    lines.append(",\n".join(connections))
    lines.append(");")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def command_scan(arguments):
    os.makedirs(arguments.work, exist_ok=True)
    paths = [arguments.netlist] + ([arguments.partition_netlist] if arguments.partition_netlist else [])
    modules, pins, tops = load_netlists(paths, arguments.cells)
    top_name = tops[0]
    failures = []

    # partition chains first, so a top chain can take them over
    partitions = {}
    for instance in modules[top_name].instances:
        if instance.cell in modules and instance.cell not in partitions:
            say(f"netsim: tracing the chains of partition {instance.cell}")
            traced, found = trace_chains(design_of(instance.cell, modules, pins))
            partitions[instance.cell] = traced
            failures += found
    design = design_of(top_name, modules, pins)
    say(f"netsim: tracing the chains of {top_name}")
    traced, found = trace_chains(design, partitions)
    failures += found

    # Chain 4c + j runs through partition c's chain j.
    channel_name = re.compile(r"g_channel\[(\d+)\]\.u_channel$")
    for chain in traced.values():
        if chain.error or not partitions:
            continue
        expected = []
        if chain.index < 4 * len([i for i in design.module.instances if i.cell in partitions]):
            expected = [(chain.index // 4, chain.index % 4)]
        seen = []
        for name, pin in chain.partitions:
            match = channel_name.search(name)
            seen.append((int(match.group(1)) if match else -1, pin))
        if seen != expected:
            failures.append(f"{top_name} chain {chain.index}: passes partition chains {seen}, expected {expected}")

    clock = "scan_clk" if "scan_clk" in design.module.directions else "core_clk"
    setup = os.path.join(arguments.work, "scan_setup.svh")
    good = [c for c in traced.values() if not c.error]
    check_cycles = arguments.check_cycles or max([c.length for c in good] + [1])
    scan_setup(design, traced, check_cycles, clock, setup)
    sources = cell_files(arguments.cells) + paths + [os.path.join(HERE, "scan_tb.sv")]
    log = os.path.join(arguments.work, "scan_sim.log")
    if good:
        say(f"netsim: simulating {len(good)} chains with {arguments.simulator}, shift clock on {clock}")
        output, build_seconds, run_seconds = simulate(arguments.simulator, sources, "netsim_scan_tb", arguments.work,
                                                      [arguments.work], log, arguments.timeout, "scan shift")
        say(f"netsim: build {build_seconds:.0f} s, simulation {run_seconds:.0f} s")
        try:
            check_verdict(output, "scan shift", log)
        except Failure as failure:
            failures.append(str(failure))
    for failure in failures:
        say(f"FAIL: {failure}")
    if failures:
        raise Failure(f"{len(failures)} scan failures")
    say(f"PASS: {len(good)} chains of {top_name} shift as traced")


def simulate(simulator, sources, top, work, include_dirs, log, timeout, echo, plusargs=(), defines=()):
    """Build and run a simulation; return its output and the build and run seconds."""
    if simulator == "icarus":
        need_tool("iverilog")
        need_tool("vvp")
        binary = os.path.join(work, top + ".vvp")
        command = ["iverilog", "-g2012", "-o", binary, "-s", top]
        command += [f"-I{d}" for d in include_dirs] + [f"-D{d}" for d in defines] + sources
        _, build_seconds = run(command, os.path.join(work, top + "_build.log"), timeout=timeout)
        output, run_seconds = run(["vvp", "-n", binary] + list(plusargs), log, timeout=timeout, echo=echo)
        return output, build_seconds, run_seconds
    need_tool("verilator")
    object_dir = os.path.join(work, "obj_" + top)
    command = ["verilator", "--binary", "--timing", "-j", str(VERILATOR_THREADS), "--threads", str(VERILATOR_THREADS),
               "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
               "--top-module", top, "--Mdir", object_dir, "-o", top]
    command += [f"-I{d}" for d in include_dirs] + [f"-D{d}" for d in defines] + sources
    environment = dict(os.environ, MAKEFLAGS=f"-j{VERILATOR_THREADS}")
    _, build_seconds = run(command, os.path.join(work, top + "_build.log"), timeout=timeout, env=environment)
    output, run_seconds = run([os.path.join(object_dir, top)] + list(plusargs), log, cwd=ROOT, timeout=timeout,
                              echo=echo)
    return output, build_seconds, run_seconds


# reset values

def command_reset(arguments):
    os.makedirs(arguments.work, exist_ok=True)
    paths = [arguments.netlist, arguments.partition_netlist]
    modules, pins, _ = load_netlists(paths, arguments.cells)
    design_of("rtm_top", modules, pins)
    design_of("rtm_channel", modules, pins)
    sources = cell_files(arguments.cells) + paths + [os.path.join(HERE, "reset_tb.sv")]
    log = os.path.join(arguments.work, "reset_sim.log")
    say("netsim: four-state reset simulation of rtm_top with Icarus")
    output, build_seconds, run_seconds = simulate("icarus", sources, "netsim_reset_tb", arguments.work, [], log,
                                                  arguments.timeout, "reset check")
    say(f"netsim: build {build_seconds:.0f} s, simulation {run_seconds:.0f} s")
    check_verdict(output, "reset check", log)
    say("PASS: no control output of rtm_top is unknown after reset")


# wake order

def find_gates(modules, pins):
    """Instance paths of the six regional gate cells under the bench's dut."""
    top = design_of("rtm_top", modules, pins)
    partition = design_of("rtm_channel", modules, pins)

    def one_gate(design, pattern, what):
        found = [i.name for i in design.module.instances if ICG_CELL.match(i.cell) and re.search(pattern, i.name)]
        if len(found) != 1:
            raise Failure(f"{len(found)} clock gate cells found for the {what}, expected one: {found[:4]}")
        return found[0]

    paths = [[one_gate(top, r"u_tx_path_gate\.", REGIONS[0])]]
    channel_gate = one_gate(partition, r"^u_gate\.", "channel region")
    for channel in range(4):
        names = [i.name for i in top.module.instances
                 if i.cell == "rtm_channel" and re.fullmatch(rf"g_channel\[{channel}\]\.u_channel", i.name)]
        if len(names) != 1:
            raise Failure(f"partition instance g_channel[{channel}].u_channel not found in rtm_top")
        paths.append([names[0], channel_gate])
    paths.append([one_gate(top, r"u_rx_path_gate\.", REGIONS[5])])
    for region, path in enumerate(paths):
        say(f"netsim: {REGIONS[region]} gate: {'/'.join(path)}")
    return paths


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name) else f"\\{name} "


def write_wake_top(enables, path):
    """A top that runs the bench with the monitor on the gate enable pins."""
    lines = ["module netsim_wake_top;", "", "  rtm_tb bench ();", "",
             "  netsim_wake_monitor monitor (",
             "    .core_clk (bench.core_clk),",
             "    .enable   ({" + ",\n               ".join(reversed(enables)) + "})",
             "  );", "", "endmodule"]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def bench_files():
    with open(os.path.join(ROOT, "design.json")) as handle:
        design = json.load(handle)
    return ([os.path.join(ROOT, p) for p in design["files"]],
            [os.path.join(ROOT, p) for p in design["bench"]["files"]],
            design["clocks"][0]["period_ns"])


def command_wake(arguments):
    os.makedirs(arguments.work, exist_ok=True)
    rtl, bench, period = bench_files()
    package = [p for p in rtl if p.endswith("rtm_pkg.sv")]
    top_path = os.path.join(arguments.work, "wake_top.sv")
    if arguments.rtl:
        say("netsim: wake order on the RTL")
        paths = [["u_tx_path_gate", "u_gate", "u_icg"]]
        paths += [[f"g_channel[{c}]", "u_channel", "u_gate", "u_icg"] for c in range(4)]
        paths += [["u_rx_path_gate", "u_gate", "u_icg"]]
        for region, path in enumerate(paths):
            say(f"netsim: {REGIONS[region]} gate: {'.'.join(path)}")
        write_wake_top([".".join(["bench", "dut"] + path + ["ENA"]) for path in paths], top_path)
        design_sources = rtl
    else:
        say("netsim: wake order on the netlist")
        netlists = [arguments.netlist, arguments.partition_netlist]
        modules, pins, _ = load_netlists(netlists, arguments.cells)
        paths = find_gates(modules, pins)
        write_wake_top([".".join(["bench", "dut"] + [escaped(part) for part in path] + ["ENA"]) for path in paths],
                       top_path)
        design_sources = package + netlists
    sources = cell_files(arguments.cells) + design_sources + bench + \
        [os.path.join(HERE, "wake_monitor.sv"), top_path]
    log = os.path.join(arguments.work, "wake_sim.log")
    plusargs = [f"+test={arguments.test}", f"+period_ns={period}"]
    say(f"netsim: building with Verilator, {VERILATOR_THREADS} threads")
    echo = ("wake stagger", "[", "ERROR", "BENCH", "FIGURE")
    output, build_seconds, run_seconds = simulate("verilator", sources, "netsim_wake_top", arguments.work, [], log,
                                                  arguments.timeout, echo, plusargs)
    say(f"netsim: build {build_seconds:.0f} s, simulation {run_seconds:.0f} s")
    check_verdict(output, "wake stagger", log)
    if "BENCH PASS" not in output.splitlines():
        raise Failure(f"the bench run {arguments.test} did not pass (log {log})")
    say("PASS: the six regional gates open one per cycle at most, in order, all within 8 cycles")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    cells = commands.add_parser("cells", help="write and check the cell models")
    cells.add_argument("--platform-dir", required=True)
    cells.add_argument("--out", required=True)

    def common(sub):
        sub.add_argument("--netlist")
        sub.add_argument("--partition-netlist")
        sub.add_argument("--cells", required=True)
        sub.add_argument("--work", required=True)
        sub.add_argument("--timeout", type=int, default=7200)

    scan = commands.add_parser("scan", help="shift through every chain of a netlist")
    common(scan)
    scan.add_argument("--simulator", choices=["icarus", "verilator"], default="icarus")
    scan.add_argument("--check-cycles", type=int, default=0)

    reset = commands.add_parser("reset", help="four-state reset values of the top")
    common(reset)

    wake = commands.add_parser("wake", help="wake order of the regional gates")
    common(wake)
    wake.add_argument("--test", default="sleep_wake")
    wake.add_argument("--rtl", action="store_true")

    arguments = parser.parse_args()
    start = time.time()
    try:
        {"cells": command_cells, "scan": command_scan, "reset": command_reset, "wake": command_wake}[
            arguments.command](arguments)
    except (Failure, netlist.NetlistError, OSError) as failure:
        say(f"FAIL: {failure}")
        say(f"netsim: {arguments.command} failed after {time.time() - start:.0f} s")
        return 1
    say(f"netsim: {arguments.command} done in {time.time() - start:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
