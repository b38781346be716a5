#!/usr/bin/env python3
"""Compare the timing of a level under its committed constraints and under
its hand-off constraints, and set the sign-off run's slacks beside them."""

import argparse
import math
import sys

CHECKS = ("setup", "hold")
DIRECTIONS = ("input", "output")


class ReportError(Exception):
    pass


def slack_value(text, where):
    if text == "none":
        return None
    try:
        value = float(text)
    except ValueError:
        raise ReportError(f"{where}: slack '{text}' is no number")
    if not math.isfinite(value):
        raise ReportError(f"{where}: slack '{text}' is not finite")
    return value


def read_timing(path):
    """Groups, ports and endpoints of one timing session, in ps."""
    groups, ports, endpoints = {}, {}, {}
    counts = None
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise ReportError(f"cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        where = f"{path}:{number}"
        fields = line.split("\t")
        kind = fields[0]
        if kind == "group" and len(fields) == 4 and fields[2] in CHECKS:
            groups[(fields[1], fields[2])] = slack_value(fields[3], where)
        elif kind == "port" and len(fields) == 5 and fields[2] in DIRECTIONS and fields[3] in CHECKS:
            ports[(fields[1], fields[2], fields[3])] = slack_value(fields[4], where)
        elif kind == "endpoint" and len(fields) == 5 and fields[2] in CHECKS:
            key = (fields[1], fields[2])
            value = slack_value(fields[3], where)
            if value is not None:
                endpoints[key] = min(value, endpoints.get(key, value))
        elif kind == "end" and len(fields) == 4 and counts is None:
            counts = tuple(int(field) for field in fields[1:])
        else:
            raise ReportError(f"{where}: unread line '{line}'")
    if counts is None:
        raise ReportError(f"{path} has no closing line, so the session did not finish")
    if not groups or not ports:
        raise ReportError(f"{path} holds no path group or no port")
    return groups, ports, endpoints


def read_signoff(path):
    """Worst slacks, output ports and endpoints of a sign-off timing run, in ps."""
    worst, outputs, endpoints = {}, {}, {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise ReportError(f"cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        where = f"{path}:{number}"
        if fields[0] == "worst" and len(fields) == 3 and fields[1] in ("max", "min"):
            worst["setup" if fields[1] == "max" else "hold"] = 1000.0 * slack_value(fields[2], where)
        elif fields[0] == "slack":
            if len(fields) != 7:
                raise ReportError(f"{where}: unread slack line '{line}'")
            check = fields[2].split()[-1]
            if check not in CHECKS:
                continue
            value = 1000.0 * slack_value(fields[4], where)
            table = outputs if fields[2].startswith("output ") else endpoints
            key = (fields[5], check)
            table[key] = min(value, table.get(key, value))
    if set(worst) != set(CHECKS) or not endpoints or not outputs:
        raise ReportError(f"{path} lacks the worst slacks, the endpoints or the output ports")
    return worst, outputs, endpoints


def describe(value):
    return "unconstrained" if value is None else f"{value:+.4f} ps"


def compare(committed, handoff, what, limit, failures):
    """Largest difference over the keys of both sides; a key on one side only fails."""
    largest = 0.0
    for key in sorted(set(committed) | set(handoff)):
        name = " ".join(key)
        if key not in committed or key not in handoff:
            side = "hand-off" if key not in handoff else "committed"
            failures.append(f"{what} {name} is missing under the {side} constraints")
            continue
        before, after = committed[key], handoff[key]
        if (before is None) != (after is None):
            failures.append(f"{what} {name}: committed {describe(before)}, hand-off {describe(after)}")
            continue
        if before is None:
            continue
        difference = abs(after - before)
        largest = max(largest, difference)
        if difference > limit:
            failures.append(f"{what} {name}: committed {describe(before)}, hand-off {describe(after)}, "
                            f"{difference:.4f} ps apart")
    return largest


def against_signoff(label, groups, ports, endpoints, signoff_path):
    worst, outputs, signoff_endpoints = read_signoff(signoff_path)
    lines = []
    for check in CHECKS:
        values = [value for (name, kind), value in groups.items() if kind == check and value is not None]
        own = min(values) if values else None
        lines.append(f"worst {check} {describe(own)} here, {describe(worst[check])} in sign-off")
    for title, own, theirs in (("output ports", {(name, check): value for (name, direction, check), value
                                                 in ports.items() if direction == "output" and value is not None},
                                outputs),
                               ("endpoints", endpoints, signoff_endpoints)):
        matched = sorted(set(own) & set(theirs))
        if not matched:
            lines.append(f"no {title} matched")
            continue
        differences = [(own[key] - theirs[key], key) for key in matched]
        largest = max(differences, key=lambda item: abs(item[0]))
        mean = sum(difference for difference, key in differences) / len(differences)
        lines.append(f"{len(matched)} {title} matched of {len(own)} here and {len(theirs)} in sign-off, "
                     f"here minus sign-off {mean:+.2f} ps on average, at most {largest[0]:+.2f} ps "
                     f"({' '.join(largest[1])})")
    for line in lines:
        print(f"handoff-sdc: {label} against sign-off (not judged): {line}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--label", required=True, help="level, mode and corner, for the report")
    parser.add_argument("--limit", type=float, default=0.05, help="largest difference that passes, in ps")
    parser.add_argument("--signoff", help="the sign-off command's sta.tsv of the same mode and corner")
    parser.add_argument("committed", help="timing under the committed constraints")
    parser.add_argument("handoff", help="timing under the hand-off constraints")
    arguments = parser.parse_args()

    try:
        committed_groups, committed_ports, committed_endpoints = read_timing(arguments.committed)
        handoff_groups, handoff_ports, _ = read_timing(arguments.handoff)
        failures = []
        group_difference = compare(committed_groups, handoff_groups, "group", arguments.limit, failures)
        port_difference = compare(committed_ports, handoff_ports, "port", arguments.limit, failures)
        if arguments.signoff:
            against_signoff(arguments.label, committed_groups, committed_ports, committed_endpoints,
                            arguments.signoff)
    except ReportError as error:
        print(f"handoff-sdc: {arguments.label} FAIL, {error}")
        return 2

    for failure in failures[:20]:
        print(f"handoff-sdc: {arguments.label} FAIL {failure}")
    if len(failures) > 20:
        print(f"handoff-sdc: {arguments.label} FAIL and {len(failures) - 20} more")
    verdict = "FAIL" if failures else "pass"
    print(f"handoff-sdc: {arguments.label}: {len(committed_groups)} group slacks, {len(committed_ports) // 2} port "
          f"slacks of each check, largest difference {group_difference:.4f} ps on groups and "
          f"{port_difference:.4f} ps on ports, limit {arguments.limit} ps, {verdict}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
