#!/usr/bin/env python3

import argparse
import re
import sys

FIGURES = [
    "setup_wns",
    "hold_wns",
    "input_setup_wns",
    "input_hold_wns",
    "output_setup_wns",
    "output_hold_wns",
]
COUNTS = ["sdc_messages", "check_setup_findings"]
NOTES = ["unloaded_inputs"]

# Words that tie constraints to the flow or to a helper outside the file
FLOW_WORDS = [
    (re.compile(r"^\s*source\s", re.M), "sources another file"),
    (re.compile(r"/opt/signoff"), "names the sign-off install"),
    (re.compile(r"\bat_mean_arrival\b|\bmean_clock_arrival\b"), "calls the budget helper"),
    (re.compile(r"clock_tree_built"), "depends on a flow variable"),
    (re.compile(r"::env\b"), "reads the environment"),
    (re.compile(r"\{\*\}\$"), "expands a variable into budget words"),
]


class Failure(Exception):
    pass


def read_report(path):
    try:
        with open(path, errors="replace") as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error}")
    if not lines:
        raise Failure(f"{path} is empty")
    head = re.match(r"sdc_timing mode (\S+) corner (\S+) sdc (\S+)$", lines[0])
    if not head:
        raise Failure(f"{path}: unparsed first line: {lines[0]!r}")
    report = {"mode": head.group(1), "corner": head.group(2), "sdc": head.group(3), "messages": []}
    ended = False
    for line in lines[1:]:
        if ended:
            raise Failure(f"{path}: text after the end line: {line!r}")
        if line == "end":
            ended = True
            continue
        if line.startswith("message "):
            report["messages"].append(line[len("message "):])
            continue
        key, _, value = line.partition(" ")
        if key in report:
            raise Failure(f"{path}: {key} given twice")
        if key in COUNTS or key in NOTES:
            if not re.fullmatch(r"\d+", value):
                raise Failure(f"{path}: unparsed count: {line!r}")
            report[key] = int(value)
        elif key in FIGURES:
            if value == "none":
                raise Failure(f"{path}: no constrained path for {key}")
            if not re.fullmatch(r"-?\d+(\.\d+)?", value):
                raise Failure(f"{path}: unparsed slack: {line!r}")
            report[key] = float(value)
        else:
            raise Failure(f"{path}: unparsed line: {line!r}")
    if not ended:
        raise Failure(f"{path}: no end line, so the session did not finish")
    missing = [key for key in COUNTS + NOTES + FIGURES if key not in report]
    if missing:
        raise Failure(f"{path}: missing {', '.join(missing)}")
    return report


def check_standalone(path):
    try:
        with open(path, errors="replace") as handle:
            text = handle.read()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error}")
    if "set_input_delay" not in text or "create_clock" not in text:
        raise Failure(f"{path} holds no clocks or no input budgets")
    misses = [f"{path} {meaning}" for pattern, meaning in FLOW_WORDS if pattern.search(text)]
    return misses


def compare(source_path, handoff_path, tolerance):
    source = read_report(source_path)
    handoff = read_report(handoff_path)
    if (source["mode"], source["corner"]) != (handoff["mode"], handoff["corner"]):
        raise Failure(f"{source_path} and {handoff_path} time different modes or corners")
    if source["sdc"] == handoff["sdc"]:
        raise Failure(f"{source_path} and {handoff_path} read the same constraints")
    misses = []
    for name, report in (("source", source), ("hand-off", handoff)):
        for key in COUNTS:
            if report[key]:
                misses.append(f"{report['mode']} {report['corner']}: the {name} constraints give {report[key]} {key}")
        for message in report["messages"]:
            print(f"  {report['mode']} {report['corner']} {name}: {message}")
    rows = []
    notes = [report["unloaded_inputs"] for report in (source, handoff)]
    for key in FIGURES:
        difference = handoff[key] - source[key]
        verdict = "ok" if abs(difference) <= tolerance else "MISS"
        if verdict != "ok":
            misses.append(f"{source['mode']} {source['corner']}: {key} differs by {difference:+.4f} ps")
        rows.append((source["mode"], source["corner"], key, source[key], handoff[key], difference, verdict))
    return rows, notes, misses


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tolerance", type=float, required=True, help="ps")
    parser.add_argument("--standalone", nargs="*", default=[], help="hand-off SDC files")
    parser.add_argument("--pair", nargs=2, action="append", default=[], metavar=("SOURCE", "HANDOFF"))
    args = parser.parse_args()
    if not args.pair:
        sys.exit("check_handoff_sdc: no reports to compare")

    misses = []
    rows = []
    notes = []
    for path in args.standalone:
        try:
            misses.extend(check_standalone(path))
        except Failure as failure:
            misses.append(str(failure))
    for source_path, handoff_path in args.pair:
        try:
            pair_rows, pair_notes, pair_misses = compare(source_path, handoff_path, args.tolerance)
        except Failure as failure:
            misses.append(str(failure))
            continue
        rows.extend(pair_rows)
        notes.extend(pair_notes)
        misses.extend(pair_misses)

    if rows:
        print(f"{'mode':6} {'corner':6} {'figure':17} {'source':>10} {'hand-off':>10} {'diff':>8}")
        for mode, corner, key, source, handoff, difference, verdict in rows:
            print(f"{mode:6} {corner:6} {key:17} {source:10.4f} {handoff:10.4f} {difference:+8.4f} {verdict}")
    if any(notes):
        counts = "/".join(str(count) for count in sorted(set(notes)))
        print(f"note: the timer listed {counts} input ports that drive nothing as unconstrained endpoints;"
              " they were set aside")
    for miss in misses:
        print(f"check_handoff_sdc: {miss}")
    if misses:
        plural = "" if len(misses) == 1 else "s"
        print(f"check_handoff_sdc: FAIL with {len(misses)} finding{plural}")
        return 1
    print(f"check_handoff_sdc: {len(args.pair)} pairs of sessions within {args.tolerance} ps, hand-off files stand alone")
    return 0


if __name__ == "__main__":
    sys.exit(main())
