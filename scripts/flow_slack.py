#!/usr/bin/env python3
"""Fails on negative slack or router markers in the last flow stage of each
level, unless signoff/pending lists them under the project's own keys with
a figure that they do not exceed.

The ECO stage is gated on its slack against the committed constraints; its
figures against the flow's own port budgets are printed beside them. A
project row reads `flow_<setup|hold>_<level>  wns <ps> ps, <n> failing
endpoints: reason` or `router_markers_<level>  <n> markers: reason`. A row
whose figure cannot be read, a miss worse than its row, and a row under
which nothing fails all fail the check."""
import pathlib
import re
import sys

STAGES = ["eco", "route", "groute", "cts", "place"]
SLACK = re.compile(r"^(\w+(?: against the constraints)?): (\S+) (hold )?at (\w+) wns (-?[0-9.]+) ps "
                   r"tns (-?[0-9.]+) ps, (\d+) failing endpoints$")
MARKERS = re.compile(r"^(?:route|eco): (?:round \d+, )?call \d+ leaves (\d+) markers$")
COMMITTED = " against the constraints"
ROW_SLACK = re.compile(r"^wns (-?[0-9.]+) ps, (\d+) failing endpoints:")
ROW_MARKERS = re.compile(r"^(\d+) markers:")


class RowError(Exception):
    pass


def pending_rows(path):
    """{key: rest of the row} of the project's own rows."""
    if not path.exists():
        return {}
    rows = {}
    for line in path.read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            key, _, rest = line.strip().partition(" ")
            rows[key] = rest.strip()
    return rows


def row_figure(key, text):
    """(wns, failing ends) of a slack row, or (markers,) of a marker row."""
    pattern = ROW_MARKERS if key.startswith("router_markers_") else ROW_SLACK
    match = pattern.match(text)
    if not match:
        raise RowError(f"signoff/pending row {key}: no figure in the form the check reads: {text[:60]}")
    if key.startswith("router_markers_"):
        return (int(match.group(1)),)
    return (float(match.group(1)), int(match.group(2)))


def judge_slack(key, worst, failing, rows, used):
    """Verdict of a line with a negative slack, and whether it passes."""
    if key not in rows:
        return "FAIL", False
    try:
        listed_worst, listed_failing = row_figure(key, rows[key])
    except RowError as error:
        return f"FAIL: {error}", False
    used.add(key)
    if worst < listed_worst or failing > listed_failing:
        return (f"FAIL: worse than listed in signoff/pending (wns {listed_worst:.1f} ps, "
                f"{listed_failing} failing endpoints)"), False
    return f"listed in signoff/pending (wns {listed_worst:.1f} ps, {listed_failing} failing endpoints)", True


def check_level(level, build, rows, used):
    for stage in STAGES:
        log = build / level / stage / "log.txt"
        if log.exists():
            break
    else:
        print(f"{level}: no flow stage has finished")
        return False
    lines = log.read_text().splitlines()
    matches = [m for m in (SLACK.match(text) for text in lines) if m]
    gated = [m for m in matches if m.group(1) == stage]
    beside = {}
    if stage == "eco":
        # gate on the committed constraints, with the flow's figures beside
        beside = {(m.group(2), bool(m.group(3)), m.group(4)): m for m in gated}
        gated = [m for m in matches if m.group(1) == stage + COMMITTED]
        if not gated:
            print(f"{level}: no slack lines against the committed constraints in {log}")
            return False
    if not gated:
        print(f"{level}: no slack lines in {log}")
        return False
    good = True
    for match in gated:
        kind = "hold" if match.group(3) else "setup"
        worst = float(match.group(5))
        failing = int(match.group(7))
        key = f"flow_{kind}_{level}"
        verdict = "ok"
        if worst < 0:
            verdict, passed = judge_slack(key, worst, failing, rows, used)
            good = good and passed
        against = ""
        if stage == "eco":
            against = " against the constraints"
            flow = beside.get((match.group(2), bool(match.group(3)), match.group(4)))
            if flow:
                against += (f" (against the flow's own budgets: wns {float(flow.group(5)):.1f} ps, "
                            f"{flow.group(7)} failing endpoints)")
        print(f"{level} {stage} {match.group(2)} {kind} at {match.group(4)}: wns {worst:.1f} ps, "
              f"tns {float(match.group(6)):.1f} ps, {failing} failing endpoints{against}: {verdict}")
    if stage in ("route", "eco"):
        markers = [int(m.group(1)) for m in (MARKERS.match(text) for text in lines) if m]
        if not markers:
            print(f"{level}: no marker count in {log}")
            return False
        key = f"router_markers_{level}"
        verdict = "ok"
        if markers[-1] > 0:
            if key not in rows:
                verdict = "FAIL"
                good = False
            else:
                try:
                    (listed,) = row_figure(key, rows[key])
                    used.add(key)
                    if markers[-1] > listed:
                        verdict = f"FAIL: worse than listed in signoff/pending ({listed} markers)"
                        good = False
                    else:
                        verdict = f"listed in signoff/pending ({listed} markers)"
                except RowError as error:
                    verdict = f"FAIL: {error}"
                    good = False
        print(f"{level} {stage}: {markers[-1]} router markers: {verdict}")
    return good


def main(arguments):
    build = pathlib.Path("build")
    pending = pathlib.Path("signoff") / "pending"
    while arguments[:1] in (["--build"], ["--pending"]):
        if arguments[0] == "--build":
            build = pathlib.Path(arguments[1])
        else:
            pending = pathlib.Path(arguments[1])
        arguments = arguments[2:]
    if not arguments:
        print("usage: flow_slack.py [--build FOLDER] [--pending FILE] LEVEL ...")
        return 2
    rows = pending_rows(pending)
    used = set()
    results = [check_level(level, build, rows, used) for level in arguments]
    # a row of these levels' keys under which nothing fails must go
    for key in sorted(rows):
        for level in arguments:
            if key in (f"flow_setup_{level}", f"flow_hold_{level}", f"router_markers_{level}") and key not in used:
                print(f"{level}: FAIL: signoff/pending lists {key}, but nothing fails under it; remove the row")
                results.append(False)
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
