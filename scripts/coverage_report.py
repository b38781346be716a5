#!/usr/bin/env python3
"""Line and branch coverage of the RTL from the benches' merged coverage data."""

import argparse
import json
import math
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

ARMS = {
    "if": "if arm",
    "elsif": "if arm of an else-if chain",
    "else": "else arm",
    "case": "case item",
    "cond_then": "true arm of a conditional",
    "cond_else": "false arm of a conditional",
}
KINDS = {"line", "branch"}


class InputError(Exception):
    pass


def line_set(text):
    lines = set()
    for part in filter(None, text.split(",")):
        first, _, last = part.partition("-")
        lines.update(range(int(first), int(last or first) + 1))
    return lines


def read_points(paths, rtl):
    # Points of the same place in several copies of a module (one per
    # parameter set) are summed, so every module counts once.
    points = defaultdict(int)
    for path in paths:
        try:
            text = Path(path).read_text()
        except OSError as error:
            raise InputError(f"cannot read {path}: {error.strerror}")
        rows = text.split("\n")
        if not rows or not rows[0].startswith("#"):
            raise InputError(f"{path} is not coverage data")
        for number, row in enumerate(rows[1:], start=2):
            if not row.strip():
                continue
            if not row.startswith("C '"):
                raise InputError(f"{path}:{number}: unreadable record")
            try:
                record, count = row[3:].rsplit("' ", 1)
                fields = dict(item.split("\x02", 1) for item in record.split("\x01") if item)
                file = str(Path(fields["f"]))
                place = (file, int(fields["l"]), fields.get("n", ""), fields["t"], fields.get("o", ""), fields.get("S", ""))
                line_set(place[5])
                count = int(count)
            except (KeyError, ValueError):
                raise InputError(f"{path}:{number}: unreadable record")
            if file in rtl and place[3] in KINDS:
                points[place] += count
    if not points:
        raise InputError("the data holds no point of the RTL")
    return points


def read_exclusions(path):
    try:
        entries = tomllib.loads(Path(path).read_text()).get("exclude", [])
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    except tomllib.TOMLDecodeError as error:
        raise InputError(f"{path}: {error}")
    if not isinstance(entries, list):
        raise InputError(f"{path}: exclude is not a list of tables")
    exclusions = []
    for index, entry in enumerate(entries, start=1):
        if not isinstance(entry, dict) or set(entry) != {"file", "lines", "reason"} or not str(entry["reason"]).strip():
            raise InputError(f"{path}: exclusion {index} needs file, lines and reason, and nothing else")
        try:
            lines = line_set(str(entry["lines"]))
        except ValueError:
            raise InputError(f"{path}: exclusion {index} has unreadable lines {entry['lines']!r}")
        exclusions.append((index, str(Path(entry["file"])), entry["lines"], lines, entry["reason"]))
    return exclusions


def source_line(source, number):
    return source[number - 1].strip() if 0 < number <= len(source) else ""


def percent(hit, total):
    return math.floor(1000 * hit / total) / 10 if total else 100.0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("data", nargs="+", help="merged coverage data (several files are summed)")
    parser.add_argument("--design", required=True, help="design description, whose files are the RTL")
    parser.add_argument("--exclusions", help="TOML file of [[exclude]] entries: file, lines, reason")
    parser.add_argument("--limit", type=float, default=90.0, help="least share of lines and of branches, in percent")
    parser.add_argument("--out", help="folder for uncovered.txt")
    options = parser.parse_args()

    try:
        rtl = [str(Path(file)) for file in json.loads(Path(options.design).read_text())["files"]]
        points = read_points(options.data, set(rtl))
        exclusions = read_exclusions(options.exclusions) if options.exclusions else []
    except (OSError, ValueError, KeyError) as error:
        print(f"coverage: cannot read the design {options.design}: {error}")
        print("coverage: no figures FAIL")
        return 1
    except InputError as error:
        print(f"coverage: {error}")
        print("coverage: no figures FAIL")
        return 1

    # lines and arms of each file
    lines = defaultdict(dict)
    arms = defaultdict(dict)
    for (file, line, column, kind, arm, span), count in points.items():
        for number in line_set(span):
            lines[file][number] = lines[file].get(number, 0) + count
        if arm in ARMS:
            arms[file][(line, column, arm)] = arms[file].get((line, column, arm), 0) + count

    # written exclusions
    problems = []
    excluded_lines = excluded_arms = 0
    for index, file, written, numbers, reason in exclusions:
        print(f"coverage: excluded {file} lines {written}: {reason}")
        hit_lines = {number: lines[file].pop(number) for number in numbers if number in lines[file]}
        hit_arms = {key: arms[file].pop(key) for key in list(arms[file]) if key[0] in numbers}
        if not hit_lines and not hit_arms:
            problems.append(f"exclusion {index} ({file}) matches nothing")
        elif any(hit_lines.values()) or any(hit_arms.values()):
            problems.append(f"exclusion {index} ({file}) covers code that the runs reach")
        excluded_lines += len(hit_lines)
        excluded_arms += len(hit_arms)

    # figures by module, one module a file
    print(f"{'module':20} {'lines':20} branches")
    totals = [0, 0, 0, 0]
    for file in sorted(rtl, key=lambda name: Path(name).stem):
        line_counts = lines.get(file, {})
        arm_counts = arms.get(file, {})
        figures = [sum(1 for count in line_counts.values() if count), len(line_counts),
                   sum(1 for count in arm_counts.values() if count), len(arm_counts)]
        totals = [total + figure for total, figure in zip(totals, figures)]
        cells = []
        for hit, total in (figures[0:2], figures[2:4]):
            cells.append(f"{percent(hit, total):5.1f}% ({hit} of {total})" if total else "    -")
        print(f"{Path(file).stem:20} {cells[0]:20} {cells[1]}".rstrip())

    # uncovered lines and arms, with their source text
    missed = []
    for file in sorted(set(lines) | set(arms)):
        try:
            source = Path(file).read_text().splitlines()
        except OSError:
            source = []
        for number, count in sorted(lines[file].items()):
            if not count:
                missed.append(f"{file}:{number}: line: {source_line(source, number)}")
        for (number, column, arm), count in sorted(arms[file].items()):
            if not count:
                missed.append(f"{file}:{number}: {ARMS[arm]}: {source_line(source, number)}")
    if options.out:
        Path(options.out).mkdir(parents=True, exist_ok=True)
        Path(options.out, "uncovered.txt").write_text("".join(item + "\n" for item in missed))
    for item in missed:
        print(f"uncovered {item}")

    line_hit, line_total, arm_hit, arm_total = totals
    if exclusions:
        print(f"coverage: {len(exclusions)} exclusions take out {excluded_lines} lines and {excluded_arms} branches")
    if not line_total or not arm_total:
        problems.append("no line or no branch of the RTL was measured")
    for name, hit, total in (("lines", line_hit, line_total), ("branches", arm_hit, arm_total)):
        if total and hit * 100 < options.limit * total:
            problems.append(f"{name} below {options.limit:g}%")
    for problem in problems:
        print(f"coverage: {problem}")
    verdict = "FAIL" if problems else "PASS"
    print(f"coverage: lines {percent(line_hit, line_total):.1f}% ({line_hit} of {line_total}), "
          f"branches {percent(arm_hit, arm_total):.1f}% ({arm_hit} of {arm_total}) {verdict}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
