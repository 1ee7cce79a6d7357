#!/usr/bin/env python3
"""Manifest of the hand-off views."""

import argparse
import datetime
import hashlib
import json
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
CORNERS = ["slow", "typical", "fast"]
MODES = ["func", "shift"]


def views(run, channel_run):
    """Every view, as its path in the hand-off folder, level, corners and how it was made."""
    runs = {"rtm_top": f"rtm_top/{run} with rtm_channel/{channel_run}", "rtm_channel": f"rtm_channel/{channel_run}"}
    found = [("gds/rtm_top.gds", "rtm_top", [], f"6_final.gds of {runs['rtm_top']}, partitions merged"),
             ("gds/rtm_channel.gds", "rtm_channel", [], f"6_final.gds of {runs['rtm_channel']}")]
    for level in ("rtm_channel", "rtm_top"):
        found.append((f"lef/{level}.lef", level, [],
                      f"write_abstract_lef -bloat_occupied_layers on 6_final.odb of {runs[level]}"))
        for corner in CORNERS:
            found.append((f"lib/{level}_{corner}.lib", level, [corner],
                          f"write_timing_model on 6_final.odb and 6_final.spef of {runs[level]}, "
                          f"sdc/{level}/views.sdc, {corner} corner alone"))
        found.append((f"netlist/{level}.v", level, [], f"6_final.v of {runs[level]}"))
        found.append((f"spef/{level}.spef", level, CORNERS,
                      f"6_final.spef of {runs[level]}; one extraction rule set serves every corner"))
        for mode in MODES:
            found.append((f"sdc/{level}_{mode}.sdc", level, [],
                          f"sdc/{level}/{mode}.sdc resolved by write_sdc on {runs[level]} at the slow corner"))
    return found


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*arguments):
    result = subprocess.run(["git", *arguments], cwd=ROOT, capture_output=True, text=True)
    if result.returncode != 0:
        raise SystemExit(f"FAIL: git {' '.join(arguments)}: {result.stderr.strip()}")
    return result.stdout


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", type=Path, required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--channel-run", required=True)
    args = parser.parse_args()

    # describe the checkout
    commit = git("rev-parse", "HEAD").strip()
    changes = [line for line in git("status", "--porcelain").splitlines() if line.strip()]
    print(f"manifest: commit {commit}, {'dirty, ' + str(len(changes)) + ' paths changed' if changes else 'clean'}",
          flush=True)

    # list every view, and fail on any that is missing or empty
    entries = []
    missing = []
    for relative, level, corners, made in views(args.run, args.channel_run):
        path = args.dir / relative
        if not path.is_file() or path.stat().st_size == 0:
            missing.append(relative)
            continue
        entries.append({"path": relative, "level": level, "corners": corners, "bytes": path.stat().st_size,
                        "sha256": sha256(path), "made_from": made})
        print(f"manifest: {relative:32} {path.stat().st_size:>12,d} bytes  {entries[-1]['sha256'][:16]}", flush=True)
    if missing:
        for relative in missing:
            print(f"FAIL: manifest: {relative} is missing or empty", flush=True)
        return 1

    # list the checks' reports beside the views
    reports = []
    for path in sorted((args.dir / "reports").glob("*")):
        if path.is_file():
            reports.append({"path": str(path.relative_to(args.dir)), "bytes": path.stat().st_size,
                            "sha256": sha256(path)})

    manifest = {"design": "rtm_top", "partition": "rtm_channel", "run": args.run, "channel_run": args.channel_run,
                "commit": commit, "dirty": bool(changes), "changes": changes,
                "written": datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%dT%H:%M:%SZ"),
                "views": entries, "reports": reports}
    target = args.dir / "manifest.json"
    target.write_text(json.dumps(manifest, indent=2) + "\n")
    print(f"manifest: PASS, {len(entries)} views and {len(reports)} reports in {target}", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
