#!/usr/bin/env python3
# Synchronizer source check

import argparse
import json
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# The partition's ports are driven by the top, whose pass flattens the partition
# in and follows each port to its driver there.
LEVELS = [
    ("designs/rtm_channel.json", True),
    ("design.json", False),
]

# Reset synchronizers whose input is neither a flip-flop nor a constant. An entry
# whose instance needs it no longer fails the check, so that no stale reason stays.
RESET_EXCEPTIONS = {}

# Liberty views of the kit cells that the RTL instantiates, taken as empty boxes
CELL_LIBRARIES = [
    "lib/NLDM/asap7sc7p5t_AO_RVT_TT_nldm_211120.lib.gz",
    "lib/NLDM/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz",
    "lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib",
]

FLOP_PREFIXES = ("$dff", "$adff", "$sdff", "$aldff", "$dffsr", "$ff", "$_DFF", "$_SDFF", "$_ALDFF", "$_DFFSR")
PASS_THROUGH = ("$pos", "$buf", "$_BUF_")
SYNC_SOURCE = "rtm_sync.sv"


def log(message):
    print(message, flush=True)


def libraries(design, platform):
    paths = [platform / name for name in CELL_LIBRARIES]
    paths += [platform / "lib" / "NLDM" / f"{macro}.lib" for macro in design.get("macros", [])
              if macro.startswith("fakeregfile")]
    missing = [str(path) for path in paths if not path.is_file()]
    if missing:
        raise RuntimeError("missing Liberty views: " + ", ".join(missing))
    return paths


def yosys_script(design, top, netlist, platform):
    files = " ".join(str(ROOT / name) for name in design["files"])
    return "\n".join([
        # kit cells and memory macros as empty boxes, then the RTL
        *(f"read_liberty -lib {path}" for path in libraries(design, platform)),
        f"read_slang --top {top} {files}",
        f"hierarchy -top {top}",
        "proc",
        "flatten",
        "opt_clean",
        f"write_json -selected {netlist}",
        "",
    ])


def elaborate(level_file, work, yosys, platform):
    design = json.loads((ROOT / level_file).read_text())
    top = design["top"]
    work.mkdir(parents=True, exist_ok=True)
    script = work / f"{top}.ys"
    netlist = work / f"{top}.json"
    netlist.unlink(missing_ok=True)
    script.write_text(yosys_script(design, top, netlist, platform))
    log(f"{top}: elaborating {len(design['files'])} files with yosys (proc, flatten, opt_clean)")
    started = time.monotonic()
    result = subprocess.run([yosys, "-q", "-l", str(work / f"{top}.log"), "-s", str(script)],
                            capture_output=True, text=True)
    if result.returncode != 0:
        raise RuntimeError(f"{top}: yosys failed, see {work / (top + '.log')}\n{result.stderr.strip()}")
    if not netlist.is_file() or netlist.stat().st_size == 0:
        raise RuntimeError(f"{top}: yosys wrote no netlist")
    log(f"{top}: elaborated in {time.monotonic() - started:.1f} s")
    modules = json.loads(netlist.read_text()).get("modules", {})
    if top not in modules or not modules[top].get("cells"):
        raise RuntimeError(f"{top}: the netlist holds no cells for the top")
    return top, modules[top]


def drivers_of(module):
    drivers = {}
    for name, port in module.get("ports", {}).items():
        if port["direction"] == "input":
            for bit in port["bits"]:
                drivers[bit] = ("port", name, None)
    for name, cell in module["cells"].items():
        directions = cell.get("port_directions", {})
        for pin, bits in cell["connections"].items():
            if directions.get(pin) == "output":
                for bit in bits:
                    drivers[bit] = ("cell", name, (cell["type"], pin))
    return drivers


def trace(bit, module, drivers):
    """Follow a bit back through plain connections and name its source."""
    seen = set()
    while True:
        if isinstance(bit, str):
            return ("constant", bit)
        if bit in seen or bit not in drivers:
            return ("undriven", None)
        seen.add(bit)
        kind, name, detail = drivers[bit]
        if kind == "port":
            return ("port", name)
        cell_type, pin = detail
        if cell_type.startswith(PASS_THROUGH):
            inputs = module["cells"][name]["connections"]["A"]
            bit = inputs[0]
            continue
        if cell_type.startswith(FLOP_PREFIXES) and pin == "Q":
            return ("flip-flop", name.removeprefix("$driver$"))
        source = module["cells"][name].get("attributes", {}).get("src", "unknown source")
        return ("gate", f"{cell_type} at {source}")


def sync_inputs(module):
    """Data input bits of each rtm_sync instance, found by its stage register."""
    stage_bits = set()
    for cell in module["cells"].values():
        source = cell.get("attributes", {}).get("src", "")
        if cell["type"].startswith(FLOP_PREFIXES) and SYNC_SOURCE in source.split(":")[0]:
            stage_bits.update(bit for bit in cell["connections"]["Q"] if not isinstance(bit, str))
    found = {}
    for name, net in module["netnames"].items():
        if name.endswith(".stage") and set(net["bits"]) & stage_bits:
            instance = name[:-len(".stage")]
            data = module["netnames"].get(instance + ".d")
            found[instance] = data["bits"] if data else []
    return found


def check_level(level_file, ports_allowed, work, yosys, platform):
    top, module = elaborate(level_file, work, yosys, platform)
    instances = sync_inputs(module)
    if not instances:
        raise RuntimeError(f"{top}: no rtm_sync instance found")
    log(f"{top}: {len(instances)} rtm_sync instances")
    drivers = drivers_of(module)
    offenders = []
    from_ports = []
    for instance in sorted(instances):
        bits = instances[instance]
        if len(bits) != 1:
            offenders.append(f"{instance}: data input of {len(bits)} bits found")
            log(f"  FAIL {instance}: data input of {len(bits)} bits found")
            continue
        kind, source = trace(bits[0], module, drivers)
        if kind in ("flip-flop", "constant") and instance in RESET_EXCEPTIONS:
            offenders.append(f"{instance}: listed as an exception but driven by {kind} {source}, so remove it")
        if kind == "flip-flop":
            log(f"  ok   {instance} <- flip-flop {source}")
        elif kind == "constant":
            log(f"  ok   {instance} <- constant {source}")
        elif kind == "port" and ports_allowed:
            from_ports.append(instance)
            log(f"  ok   {instance} <- port {source}, followed at the level above")
        elif instance in RESET_EXCEPTIONS:
            log(f"  ok   {instance} <- {kind} {source}, listed exception: {RESET_EXCEPTIONS[instance]}")
        else:
            offenders.append(f"{instance}: data input driven by {kind} {source or ''}".rstrip())
            log(f"  FAIL {instance} <- {kind} {source or ''}".rstrip())
    return top, set(instances), from_ports, offenders


def main():
    parser = argparse.ArgumentParser(description="Check that every rtm_sync data input comes straight from a flip-flop.")
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "sync_sources",
                        help="folder for the yosys scripts, logs and netlists")
    parser.add_argument("--yosys", default="yosys")
    parser.add_argument("--platform", type=Path, default=Path("/opt/orfs/flow/platforms/asap7"),
                        help="ASAP7 platform folder of the flow, for the Liberty views of kit cells and macros")
    args = parser.parse_args()

    yosys = shutil.which(args.yosys)
    if yosys is None:
        log(f"SYNC SOURCES FAIL: {args.yosys} not found")
        return 1

    offenders = []
    instances = {}
    from_ports = {}
    try:
        for level_file, ports_allowed in LEVELS:
            top, found, ported, failed = check_level(level_file, ports_allowed, args.work, yosys, args.platform)
            instances[top] = found
            from_ports[top] = ported
            offenders += [f"{top}: {line}" for line in failed]
    except (RuntimeError, OSError, ValueError, KeyError) as error:
        log(f"SYNC SOURCES FAIL: {error}")
        return 1

    # A partition port is only followed if the top's pass holds that instance.
    for instance in from_ports.get("rtm_channel", []):
        if not any(path.endswith("u_channel." + instance) for path in instances.get("rtm_top", ())):
            offenders.append(f"rtm_channel: {instance} is fed from a port and missing from the rtm_top pass")

    for name in RESET_EXCEPTIONS:
        if not any(name in found for found in instances.values()):
            offenders.append(f"listed exception {name} matches no rtm_sync instance")

    if offenders:
        log(f"SYNC SOURCES FAIL: {len(offenders)} findings")
        for line in offenders:
            log(f"  {line}")
        return 1
    log("SYNC SOURCES PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
