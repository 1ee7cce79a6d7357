#!/usr/bin/env python3
"""Hand-off Liberty views against flat timing of the routed netlists."""

import argparse
import concurrent.futures
import os
import re
import shutil
import subprocess
import sys
import threading
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parent.parent
CORNERS = ("slow", "typical", "fast")


def say(message):
    print(message, flush=True)


# representative arcs of each level, as group, kind, port, edge and clock port
def channel_arcs():
    arcs = []
    for wire in (0, 68, 135):
        for edge in ("rise", "fall"):
            arcs.append(("stitch TX", "out", f"stitch_tx_data[{wire}]", edge, "core_clk"))
    arcs.append(("stitch TX", "fwd", "tx_fwd_clk", "fall", "core_clk"))
    for wire, edge in ((0, "rise"), (135, "fall")):
        for kind in ("setup", "hold"):
            arcs.append(("stitch RX", kind, f"stitch_rx_data[{wire}]", edge, "rx_fwd_clk"))
    arcs += [("inner edge", "setup", "tx_slice_data[0]", "rise", "core_clk"),
             ("inner edge", "hold", "tx_slice_data[0]", "rise", "core_clk"),
             ("inner edge", "setup", "tx_slice_data[127]", "fall", "core_clk"),
             ("inner edge", "out", "rx_slice_data[0]", "rise", "core_clk"),
             ("inner edge", "out", "rx_slice_data[127]", "fall", "core_clk"),
             ("inner edge", "out", "fifo_level[0]", "rise", "core_clk")]
    return arcs


def top_arcs():
    arcs = []
    for channel, wire in ((0, 0), (1, 68), (2, 67), (3, 135)):
        for edge in ("rise", "fall"):
            arcs.append(("stitch TX", "out", f"stitch_tx{channel}_data[{wire}]", edge, "core_clk"))
        arcs.append(("stitch TX", "fwd", f"tx_fwd_clk[{channel}]", "fall", "core_clk"))
    for channel, wire, edge in ((0, 0, "rise"), (3, 135, "fall")):
        for kind in ("setup", "hold"):
            arcs.append(("stitch RX", kind, f"stitch_rx{channel}_data[{wire}]", edge, f"rx_fwd_clk[{channel}]"))
    arcs += [("router", "setup", "flit_in_data[0]", "rise", "core_clk"),
             ("router", "hold", "flit_in_data[0]", "rise", "core_clk"),
             ("router", "setup", "flit_in_data[479]", "fall", "core_clk"),
             ("router", "setup", "flit_in_valid", "rise", "core_clk"),
             ("router", "hold", "flit_in_valid", "rise", "core_clk"),
             ("router", "setup", "flit_out_credit", "rise", "core_clk"),
             ("router", "out", "flit_out_data[0]", "rise", "core_clk"),
             ("router", "out", "flit_out_data[479]", "fall", "core_clk"),
             ("router", "out", "flit_out_valid", "rise", "core_clk"),
             ("router", "out", "flit_in_credit", "rise", "core_clk"),
             ("AHB", "setup", "ahb_haddr[2]", "rise", "fabric_clk"),
             ("AHB", "hold", "ahb_haddr[2]", "rise", "fabric_clk"),
             ("AHB", "setup", "ahb_hwdata[0]", "rise", "fabric_clk"),
             ("AHB", "hold", "ahb_hwdata[0]", "rise", "fabric_clk"),
             ("AHB", "setup", "ahb_hwrite", "fall", "fabric_clk"),
             ("AHB", "setup", "ahb_hsel", "rise", "fabric_clk"),
             ("AHB", "out", "ahb_hrdata[0]", "rise", "fabric_clk"),
             ("AHB", "out", "ahb_hrdata[31]", "fall", "fabric_clk"),
             ("AHB", "out", "ahb_hreadyout", "rise", "fabric_clk"),
             ("AHB", "out", "ahb_irq", "rise", "fabric_clk")]
    return arcs


LEVEL_ARCS = {"rtm_channel": channel_arcs, "rtm_top": top_arcs}


class LibertyError(Exception):
    pass


# Liberty reading
TOKEN = re.compile(r'\s*(?:/\*.*?\*/|"((?:[^"\\]|\\.)*)"|([{}();:,])|([^\s{}();:,"]+))', re.S)


def tokens(text):
    text = text.replace("\\\n", " ")
    found = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip():
                raise LibertyError(f"cannot read Liberty text at offset {position}")
            break
        position = match.end()
        if match.group(1) is not None:
            found.append(match.group(1))
        elif match.group(2) is not None:
            found.append(("mark", match.group(2)))
        elif match.group(3) is not None:
            found.append(match.group(3))
    return found


def is_mark(token, mark):
    return isinstance(token, tuple) and token[1] == mark


def parse_group(items, position, kind, args):
    """Read a group body from just after its brace, and return the group and the next position."""
    group = {"kind": kind, "args": args, "attrs": {}, "groups": []}
    while position < len(items):
        token = items[position]
        if is_mark(token, "}"):
            return group, position + 1
        if isinstance(token, tuple) or position + 1 >= len(items):
            raise LibertyError(f"unexpected {token!r} in {kind}")
        name, mark = token, items[position + 1]
        position += 2
        if is_mark(mark, ":"):
            words = []
            while position < len(items) and not is_mark(items[position], ";"):
                words.append(items[position])
                position += 1
            group["attrs"][name] = " ".join(str(word) for word in words)
            position += 1
        elif is_mark(mark, "("):
            values = []
            while position < len(items) and not is_mark(items[position], ")"):
                if not is_mark(items[position], ","):
                    values.append(items[position])
                position += 1
            position += 1
            if position < len(items) and is_mark(items[position], "{"):
                child, position = parse_group(items, position + 1, name, values)
                group["groups"].append(child)
            else:
                group["attrs"][name] = values
                if position < len(items) and is_mark(items[position], ";"):
                    position += 1
        else:
            raise LibertyError(f"unexpected {mark!r} after {name} in {kind}")
    raise LibertyError(f"{kind}({', '.join(args)}) is not closed")


def read_liberty(path):
    items = tokens(Path(path).read_text())
    if len(items) < 4 or items[0] != "library" or not is_mark(items[1], "("):
        raise LibertyError(f"{path} does not start with a library group")
    library, position = parse_group(items, 5, "library", [items[2]]) if is_mark(items[4], "{") \
        else (None, 0)
    if library is None:
        raise LibertyError(f"{path}: no library body")
    if position != len(items):
        raise LibertyError(f"{path}: text after the library group")
    return library


def numbers(text):
    return [float(value) for value in re.split(r"[,\s]+", " ".join(text).strip()) if value]


def table_value(library, table, load):
    template = table["args"][0] if table["args"] else ""
    values = numbers(table["attrs"].get("values", []))
    if template == "scalar":
        if len(values) != 1:
            raise LibertyError("a scalar table without one value")
        return values[0]
    templates = {group["args"][0]: group for group in library["groups"]
                 if group["kind"] == "lu_table_template" and group["args"]}
    if template not in templates:
        raise LibertyError(f"no template {template}")
    variables = [templates[template]["attrs"].get(f"variable_{n}") for n in (1, 2, 3)]
    if variables[0] != "total_output_net_capacitance" or variables[1] or variables[2]:
        raise LibertyError(f"template {template} is indexed by {variables}, not by the output load alone")
    index = numbers(table["attrs"].get("index_1") or templates[template]["attrs"].get("index_1", []))
    if len(index) != len(values) or len(index) < 2:
        raise LibertyError(f"table on {template} has {len(index)} indices and {len(values)} values")
    # interpolate, or extrapolate from the end segment, as the timer does
    segment = 0
    while segment < len(index) - 2 and load > index[segment + 1]:
        segment += 1
    x0, x1 = index[segment], index[segment + 1]
    y0, y1 = values[segment], values[segment + 1]
    return y0 + (y1 - y0) * (load - x0) / (x1 - x0)


def library_pins(group):
    for child in group["groups"]:
        if child["kind"] == "pin" and child["args"]:
            yield child["args"][0], child
        elif child["kind"] in ("cell", "bus", "bundle"):
            yield from library_pins(child)


def liberty_figure(library, pins, kind, port, edge, clock_port, load):
    """One arc's delay or constraint in ps, or None where the view has no such arc."""
    pin = pins.get(port)
    if pin is None:
        return None
    wanted = {"out": ("rising_edge", "cell_rise" if edge == "rise" else "cell_fall"),
              "fwd": ("combinational", "cell_rise" if edge == "rise" else "cell_fall"),
              "setup": ("setup_rising", "rise_constraint" if edge == "rise" else "fall_constraint"),
              "hold": ("hold_rising", "rise_constraint" if edge == "rise" else "fall_constraint")}[kind]
    found = []
    for timing in pin["groups"]:
        if timing["kind"] != "timing" or timing["attrs"].get("related_pin") != clock_port:
            continue
        if timing["attrs"].get("timing_type", "combinational") != wanted[0]:
            continue
        for table in timing["groups"]:
            if table["kind"] == wanted[1]:
                found.append(table_value(library, table, load))
    if len(found) != 1:
        return None
    return found[0]


# flat sessions
def run_session(env, log_path, timeout):
    """Run flat_arcs.tcl in sta; return (exit code or None on time-out, seconds, lines)."""
    start = time.monotonic()
    lines = []
    expired = threading.Event()
    with open(log_path, "w") as log:
        process = subprocess.Popen(["sta", "-no_splash", "-exit", str(HERE / "flat_arcs.tcl")],
                                   env=env, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)

        def stop():
            expired.set()
            process.kill()

        timer = threading.Timer(timeout, stop)
        timer.start()
        for line in process.stdout:
            log.write(line)
            lines.append(line.rstrip("\n"))
        code = process.wait()
        timer.cancel()
    return (None if expired.is_set() else code), time.monotonic() - start, lines


def required(name):
    value = os.environ.get(name, "").strip()
    if not value:
        raise SystemExit(f"FAIL: {name} is not set")
    return value


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lib-dir", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--levels", nargs="+", default=["rtm_channel", "rtm_top"])
    parser.add_argument("--corners", nargs="+", default=list(CORNERS))
    parser.add_argument("--load", type=float, default=4.0)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--timeout", type=float, default=1800)
    args = parser.parse_args()

    if shutil.which("sta") is None:
        say("FAIL: sta (OpenSTA) is not on PATH")
        return 1
    args.out.mkdir(parents=True, exist_ok=True)
    failures = []

    # read the views' arcs
    liberty = {}
    for level in args.levels:
        for corner in args.corners:
            path = args.lib_dir / f"{level}_{corner}.lib"
            say(f"compare: reading {path}")
            try:
                library = read_liberty(path)
                if library["attrs"].get("time_unit") != "1ps":
                    raise LibertyError(f"time unit {library['attrs'].get('time_unit')}, not 1ps")
                pins = dict(library_pins(library))
                figures = [liberty_figure(library, pins, kind, port, edge, clock, args.load)
                           for _, kind, port, edge, clock in LEVEL_ARCS[level]()]
            except (OSError, LibertyError) as error:
                failures.append(f"{path}: {error}")
                figures = [None] * len(LEVEL_ARCS[level]())
            liberty[(level, corner)] = figures

    # time the same arcs flat, one corner a session
    sessions = []
    for level in args.levels:
        arcs_path = args.out / f"arcs_{level}.txt"
        arcs_path.write_text("".join(f"{number} {kind} {port} {edge} {clock}\n"
                                     for number, (_, kind, port, edge, clock) in enumerate(LEVEL_ARCS[level]())))
        for corner in args.corners:
            env = dict(os.environ)
            env.update({"RTM_LEVEL": level, "RTM_CORNER": corner, "RTM_ARCS": str(arcs_path),
                        "RTM_SDC": str(ROOT / "sdc" / level / "views.sdc"), "RTM_LOAD": str(args.load),
                        "RTM_CHANNEL_VIEW": "",
                        "RTM_LIBS": " ".join(required(f"RTM_{corner.upper()}_LIBS").split()
                                             + os.environ.get("RTM_SRAM_LIBS", "").split())})
            sessions.append((level, corner, env))

    def one(session):
        level, corner, env = session
        log_path = args.out / f"flat_arcs_{level}_{corner}.log"
        say(f"compare: started flat {level} at the {corner} corner, log {log_path}")
        code, seconds, lines = run_session(env, log_path, args.timeout)
        say(f"compare: finished flat {level} at the {corner} corner in {seconds:.0f} s")
        return session, code, lines

    flat = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for (level, corner, _), code, lines in pool.map(one, sessions):
            label = f"flat {level} {corner}"
            for line in lines:
                if line.startswith("FAIL"):
                    failures.append(f"{label}: {line}")
            if code is None:
                failures.append(f"{label} timed out after {args.timeout:.0f} s")
            elif code != 0:
                failures.append(f"{label} ended with exit code {code}")
            elif not any(line.startswith("flat arcs: done") for line in lines):
                failures.append(f"{label} printed no end line")
            answers = {}
            for line in lines:
                match = re.match(r"^ARC (\d+) (\S+) (\S+)$", line)
                if match:
                    answers[int(match.group(1))] = (float(match.group(2)),
                                                    None if match.group(3) == "-" else float(match.group(3)))
            flat[(level, corner)] = answers

    # build the table
    rows = []
    for level in args.levels:
        arcs = LEVEL_ARCS[level]()
        for corner in args.corners:
            views = liberty[(level, corner)]
            answers = flat.get((level, corner), {})
            for number, (group, kind, port, edge, clock) in enumerate(arcs):
                mark = "^" if edge == "rise" else "v"
                label = {"out": f"{clock} ^ to {port} {mark}", "fwd": f"{clock} ^ to {port} {mark}",
                         "setup": f"{port} {mark} setup to {clock} ^",
                         "hold": f"{port} {mark} hold to {clock} ^"}[kind]
                late, early = answers.get(number, (None, None))
                rows.append([level, corner, group, label, views[number], late, early])

            # window: each data wire against its forwarded clock, at its later edge
            clocks = {port: number for number, (_, kind, port, _, _) in enumerate(arcs) if kind == "fwd"}
            for number, (group, kind, port, edge, clock) in enumerate(arcs):
                if kind != "out" or group != "stitch TX" or edge != "rise":
                    continue
                fall = next(n for n, arc in enumerate(arcs) if arc[2] == port and arc[3] == "fall")
                channel = re.match(r"stitch_tx(\d*)_data", port).group(1)
                clock_port = f"tx_fwd_clk[{channel}]" if channel else "tx_fwd_clk"
                forwarded = clocks[clock_port]

                def skew(values, pick):
                    data = [values(number), values(fall)]
                    if None in data or values(forwarded) is None:
                        return None
                    return pick(data) - values(forwarded)

                view_skew = skew(lambda n: views[n], max)
                late_skew = skew(lambda n: answers.get(n, (None, None))[0], max)
                early_skew = skew(lambda n: answers.get(n, (None, None))[1], min)
                rows.append([level, corner, "stitch TX", f"{port} less {clock_port}", view_skew, late_skew, early_skew])

    # print and keep the table
    header = f"{'level':12} {'corner':8} {'group':11} {'arc':44} {'Liberty':>9} {'flat late':>10} {'difference':>10} {'flat early':>10}"
    text = ["Liberty views against flat timing of the routed netlists with SPEF (ps, "
            f"{args.load:g} fF on every output, no driving cell)", header]
    missing = 0
    for level, corner, group, label, view, late, early in rows:
        if view is None or late is None:
            missing += 1
        fields = [f"{value:9.1f}" if value is not None else f"{'MISSING':>9}" for value in (view,)]
        fields.append(f"{late:10.1f}" if late is not None else f"{'MISSING':>10}")
        fields.append(f"{view - late:10.1f}" if view is not None and late is not None else f"{'-':>10}")
        fields.append(f"{early:10.1f}" if early is not None else f"{'-':>10}")
        text.append(f"{level:12} {corner:8} {group:11} {label:44} {' '.join(fields)}")
    summary = {}
    for level, corner, group, label, view, late, early in rows:
        if view is not None and late is not None:
            key = (level, corner, group)
            summary[key] = max(summary.get(key, 0.0), abs(view - late))
    text += ["", "Largest difference of each group (ps)",
             f"{'level':12} {'corner':8} {'group':11} {'largest':>8}"]
    for (level, corner, group), largest in summary.items():
        text.append(f"{level:12} {corner:8} {group:11} {largest:8.1f}")
    report = "\n".join(text) + "\n"
    (args.out / "liberty_compare.txt").write_text(report)
    print("")
    print(report, flush=True)

    if missing:
        failures.append(f"{missing} of {len(rows)} figures missing")
    for failure in failures:
        say(f"FAIL: {failure}")
    say("compare: " + ("FAIL" if failures else f"PASS, {len(rows)} arcs compared"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
