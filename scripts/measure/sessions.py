#!/usr/bin/env python3
"""OpenSTA sessions for the clock tree figures and the flat timing."""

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


def fail(message):
    print(f"FAIL: {message}", flush=True)


def required(name):
    value = os.environ.get(name, "").strip()
    if not value:
        fail(f"{name} is not set")
        sys.exit(1)
    return value


def run_session(script, env, log_path, timeout, echo):
    """Run one sta session; return (exit code or None on time-out, seconds, output lines)."""
    start = time.monotonic()
    lines = []
    expired = threading.Event()
    with open(log_path, "w") as log:
        process = subprocess.Popen(
            ["sta", "-no_splash", "-exit", str(script)],
            env=env, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)

        # Kill the session at its time-out, even while it prints nothing.
        def stop():
            expired.set()
            process.kill()

        timer = threading.Timer(timeout, stop)
        timer.start()
        for line in process.stdout:
            log.write(line)
            lines.append(line.rstrip("\n"))
            if echo:
                print(line, end="", flush=True)
        code = process.wait()
        timer.cancel()
    return (None if expired.is_set() else code), time.monotonic() - start, lines


def session_env(corner, extra):
    env = dict(os.environ)
    env["RTM_CORNER"] = corner
    env["RTM_LIBS"] = " ".join(
        required(f"RTM_{corner.upper()}_LIBS").split() + os.environ.get("RTM_SRAM_LIBS", "").split())
    env.update(extra)
    return env


def minutes(seconds):
    return f"{int(seconds // 60)}m{int(seconds % 60):02d}s"


def clocks(args):
    # Run the corners one after the other, each in a session of its own.
    status = 0
    for corner in ("slow", "fast"):
        log_path = args.out / f"clock_tree_{args.level}_{corner}.log"
        print(f"sessions: clock tree of {args.level} at the {corner} corner, log {log_path}", flush=True)
        env = session_env(corner, {"RTM_LEVEL": args.level,
                                   "RTM_SDC": str(ROOT / "sdc" / args.level / "func.sdc")})
        code, seconds, lines = run_session(HERE / "clock_tree.tcl", env, log_path,
                                           args.timeout, echo=True)
        if code is None:
            fail(f"clock tree at the {corner} corner timed out after {args.timeout} s")
            status = 1
        elif code != 0:
            if not any(line.startswith("FAIL") for line in lines):
                fail(f"clock tree at the {corner} corner ended with exit code {code}")
            status = 1
        elif not any(line.startswith("clock_tree: PASS") for line in lines):
            fail(f"clock tree at the {corner} corner printed no verdict")
            status = 1
        print(f"sessions: {corner} corner took {minutes(seconds)}", flush=True)
    print("sessions: clock tree " + ("FAIL" if status else "PASS"), flush=True)
    return status


RESULT = re.compile(r"^RESULT kind=(\S+) mode=(\S+) corner=(\S+) setup=(\S+) setup_tns=(\S+) "
                    r"setup_count=(\d+) hold=(\S+) hold_tns=(\S+) hold_count=(\d+)$")


def timing(args):
    sessions = []
    for corner in ("slow", "fast"):
        for mode in ("func", "shift"):
            for kind in ("flat", "views"):
                extra = {"RTM_LEVEL": "rtm_top", "RTM_MODE": mode,
                         "RTM_SDC": str(ROOT / "sdc" / "rtm_top" / f"{mode}.sdc"),
                         "RTM_CHANNEL_VIEW": ""}
                if kind == "views":
                    extra["RTM_CHANNEL_VIEW"] = required(f"RTM_CHANNEL_VIEW_{corner.upper()}")
                sessions.append((kind, mode, corner, session_env(corner, extra)))

    def one(session):
        kind, mode, corner, env = session
        log_path = args.out / f"timing_{kind}_{mode}_{corner}.log"
        print(f"sessions: started {kind} {mode} {corner}, log {log_path}", flush=True)
        code, seconds, lines = run_session(HERE / "flat_timing.tcl", env, log_path,
                                           args.timeout, echo=False)
        print(f"sessions: finished {kind} {mode} {corner} in {minutes(seconds)}", flush=True)
        return session, code, lines

    results = {}
    status = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for session, code, lines in pool.map(one, sessions):
            kind, mode, corner, _ = session
            label = f"{kind} {mode} {corner}"
            found = [RESULT.match(line) for line in lines]
            found = [match for match in found if match]
            for line in lines:
                if line.startswith("FAIL"):
                    print(f"{label}: {line}", flush=True)
            if code is None:
                fail(f"{label} timed out after {args.timeout} s")
                status = 1
                continue
            if len(found) != 1 or code not in (0, 1):
                fail(f"{label} ended with exit code {code} and {len(found)} result lines")
                status = 1
                continue
            if code == 1:
                status = 1
            match = found[0]
            results[(kind, mode, corner)] = {
                "setup": float(match.group(4)), "setup_count": int(match.group(6)),
                "hold": float(match.group(7)), "hold_count": int(match.group(9))}

    # compare flat with the views
    print("")
    print("Worst slack of rtm_top, flat with four rtm_channel netlists and through the partition's Liberty views (ps)")
    print(f"{'mode':6} {'corner':7} {'check':6} {'flat':>10} {'failing':>8} {'views':>10} {'failing':>8}  result")
    for mode in ("func", "shift"):
        for corner in ("slow", "fast"):
            for check in ("setup", "hold"):
                flat = results.get(("flat", mode, corner))
                views = results.get(("views", mode, corner))
                flat_text = f"{flat[check]:10.1f} {flat[check + '_count']:8d}" if flat else f"{'-':>10} {'-':>8}"
                views_text = f"{views[check]:10.1f} {views[check + '_count']:8d}" if views else f"{'-':>10} {'-':>8}"
                verdict = "ok" if flat and flat[check] >= 0.0 else "FAIL"
                print(f"{mode:6} {corner:7} {check:6} {flat_text} {views_text}  {verdict}")
    print("")
    print("sessions: flat timing " + ("FAIL" if status else "PASS"), flush=True)
    return status


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("task", choices=["clocks", "timing"])
    parser.add_argument("--level", default="rtm_top", choices=["rtm_top", "rtm_channel"])
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=float, default=1800)
    args = parser.parse_args()

    if shutil.which("sta") is None:
        fail("sta (OpenSTA) is not on PATH")
        return 1
    args.out.mkdir(parents=True, exist_ok=True)
    return clocks(args) if args.task == "clocks" else timing(args)


if __name__ == "__main__":
    sys.exit(main())
