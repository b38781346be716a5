#!/usr/bin/env python3
"""Fails on negative slack or router markers in the last flow stage of each
level, unless signoff/pending lists them under the project's own keys."""
import pathlib
import re
import sys

STAGES = ["eco", "route", "groute", "cts", "place"]
SLACK = re.compile(r"^(\w+): (\S+) (hold )?at (\w+) wns (-?[0-9.]+) ps tns (-?[0-9.]+) ps, (\d+) failing endpoints$")
MARKERS = re.compile(r"^(?:route|eco): (?:round \d+, )?call \d+ leaves (\d+) markers$")


def pending_keys(path):
    if not path.exists():
        return set()
    keys = set()
    for line in path.read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            keys.add(line.split()[0])
    return keys


def check_level(level, build, listed):
    for stage in STAGES:
        log = build / level / stage / "log.txt"
        if log.exists():
            break
    else:
        print(f"{level}: no flow stage has finished")
        return False
    lines = log.read_text().splitlines()
    found = [m for m in (SLACK.match(text) for text in lines) if m and m.group(1) == stage]
    if not found:
        print(f"{level}: no slack lines in {log}")
        return False
    good = True
    for match in found:
        kind = "hold" if match.group(3) else "setup"
        worst = float(match.group(5))
        key = f"flow_{kind}_{level}"
        verdict = "ok"
        if worst < 0:
            verdict = "listed in signoff/pending" if key in listed else "FAIL"
            good = good and key in listed
        print(f"{level} {stage} {match.group(2)} {kind} at {match.group(4)}: wns {worst:.1f} ps, "
              f"tns {float(match.group(6)):.1f} ps, {match.group(7)} failing endpoints: {verdict}")
    if stage in ("route", "eco"):
        markers = [int(m.group(1)) for m in (MARKERS.match(text) for text in lines) if m]
        if not markers:
            print(f"{level}: no marker count in {log}")
            return False
        key = f"router_markers_{level}"
        verdict = "ok"
        if markers[-1] > 0:
            verdict = "listed in signoff/pending" if key in listed else "FAIL"
            good = good and key in listed
        print(f"{level} {stage}: {markers[-1]} router markers: {verdict}")
    return good


def main(arguments):
    build = pathlib.Path("build")
    if arguments[:1] == ["--build"]:
        build = pathlib.Path(arguments[1])
        arguments = arguments[2:]
    listed = pending_keys(pathlib.Path("signoff") / "pending")
    results = [check_level(level, build, listed) for level in arguments]
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
