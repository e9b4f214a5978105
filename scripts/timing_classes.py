#!/usr/bin/env python3

import argparse
import json
import math
import re
import sys

GROUPS = ["registers", "macro_read", "macro_write", "ports", "resets", "crossings"]
KIT_SUFFIX = re.compile(r"_ASAP7_75t_")


class Unreadable(Exception):
    pass


def number(value, where):
    if not isinstance(value, (int, float)) or not math.isfinite(value):
        raise Unreadable(f"{where}: '{value}' is no number")
    return float(value)


def text(value, where):
    if not isinstance(value, str) or not value:
        raise Unreadable(f"{where}: no name")
    return value


def read_session(path):
    try:
        with open(path) as handle:
            session = json.load(handle)
    except (OSError, ValueError) as error:
        raise Unreadable(f"{path}: {error}")
    try:
        mode = text(session["mode"], path)
        corner = text(session["corner"], path)
        where = f"{path} ({mode} {corner})"
        for key in ("netlist", "spef", "sdc"):
            text(session[key], where)
        number(session["worst_setup"], where)
        number(session["worst_hold"], where)
        classes = session["classes"]
        if not classes:
            raise Unreadable(f"{where}: no classes")
        for entry in classes:
            label = f"{where}: {entry['group']} {entry['name']} {entry['check']}"
            if entry["group"] not in GROUPS or entry["check"] not in ("setup", "hold"):
                raise Unreadable(f"{label}: unknown group or check")
            if entry["outside"] is not None:
                number(entry["outside"], label)
            path_found = entry["path"]
            if path_found is None:
                raise Unreadable(f"{label}: no path")
            text(path_found["start"], label)
            text(path_found["end"], label)
            number(path_found["slack"], label)
            number(path_found["delay"], label)
            if not path_found["stages"]:
                raise Unreadable(f"{label}: no stages")
            for stage in path_found["stages"]:
                text(stage["name"], label)
                text(stage["cell"], label)
                number(stage["delay"], label)
        for lead in session["leads"]:
            for key in ("macro", "cell", "pin", "clock"):
                text(lead[key], where)
            for key in ("arrival", "mean", "lead"):
                number(lead[key], where)
    except (KeyError, TypeError) as error:
        raise Unreadable(f"{path}: missing or malformed field {error}")
    return session


def signoff_figures(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise Unreadable(f"{path}: {error}")
    figures = report.get("figures")
    if not isinstance(figures, dict):
        raise Unreadable(f"{path}: no figures")
    return figures


def short_cell(cell):
    return KIT_SUFFIX.sub("_", cell)


def main_stages(path_found, count):
    ranked = sorted(path_found["stages"], key=lambda stage: -stage["delay"])[:count]
    return ", ".join(f"``{stage['name']}`` ({short_cell(stage['cell'])}) {stage['delay']:.0f}" for stage in ranked)


def ps(value):
    return f"{value:+.1f}"


def list_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        for index, cell in enumerate(row):
            marker = "   * -" if index == 0 else "     -"
            lines.append(f"{marker} {cell}" if cell else marker)
    lines.append("")
    return lines


def class_label(entry):
    if entry["group"] == "macro_read":
        return f"{entry['name']} read"
    if entry["group"] == "macro_write":
        return f"{entry['name']} write"
    return entry["name"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="the run that built the layout")
    parser.add_argument("--setup-corner", default="SS")
    parser.add_argument("--hold-corner", default="FF")
    parser.add_argument("--signoff", help="report.json of the sign-off run on the same parasitics")
    parser.add_argument("--stages", type=int, default=3)
    parser.add_argument("sessions", nargs="+", help="one report a mode and corner")
    args = parser.parse_args()

    if not args.run.strip():
        print("timing_classes: name the run (CLASS_RUN)", file=sys.stderr)
        return 2
    try:
        sessions = [read_session(path) for path in args.sessions]
        figures = signoff_figures(args.signoff) if args.signoff else None
    except Unreadable as error:
        print(f"timing_classes: {error}", file=sys.stderr)
        return 1

    keyed = {}
    for session in sessions:
        key = (session["mode"], session["corner"])
        if key in keyed:
            print(f"timing_classes: two reports for {key[0]} {key[1]}", file=sys.stderr)
            return 1
        keyed[key] = session
    modes = list(dict.fromkeys(session["mode"] for session in sessions))
    corners = list(dict.fromkeys(session["corner"] for session in sessions))
    for mode in modes:
        for corner in corners:
            if (mode, corner) not in keyed:
                print(f"timing_classes: no report for {mode} {corner}", file=sys.stderr)
                return 1
    # Every session's worst path must lie in some class.
    for session in sessions:
        for check in ("setup", "hold"):
            slacks = [entry["path"]["slack"] for entry in session["classes"] if entry["check"] == check]
            worst = session[f"worst_{check}"]
            if not slacks or min(slacks) > worst + 0.005:
                print(f"timing_classes: the worst {check} path of {session['mode']} {session['corner']} "
                      f"({worst:+.3f} ps) lies in no class", file=sys.stderr)
                return 1
    for mode in modes:
        names = [sorted((entry["group"], entry["name"], entry["check"]) for entry in keyed[(mode, corner)]["classes"])
                 for corner in corners]
        if any(other != names[0] for other in names):
            print(f"timing_classes: the {mode} reports do not hold the same classes", file=sys.stderr)
            return 1

    # Macro table from the functional mode
    main_mode = modes[0]
    setup_session = keyed.get((main_mode, args.setup_corner))
    hold_session = keyed.get((main_mode, args.hold_corner))
    if setup_session is None or hold_session is None:
        print(f"timing_classes: {main_mode} needs reports at {args.setup_corner} and {args.hold_corner}", file=sys.stderr)
        return 1
    macros = {}
    for session in (setup_session, hold_session):
        for lead in session["leads"]:
            entry = macros.setdefault(lead["macro"], {"cell": lead["cell"], "leads": {}})
            entry["leads"][(session["corner"], lead["pin"])] = lead["lead"]
    if not macros:
        print("timing_classes: no macro clock lead was reported", file=sys.stderr)
        return 1

    def macro_slack(session, group, macro, check):
        for entry in session["classes"]:
            if entry["group"] == group and entry["name"] == macro and entry["check"] == check:
                return entry["path"]["slack"]
        raise Unreadable(f"no {group} {check} class for {macro} at {session['mode']} {session['corner']}")

    macro_rows = []
    pin_spread = 0.0
    try:
        for macro in sorted(macros):
            leads = macros[macro]["leads"]
            for corner in (args.setup_corner, args.hold_corner):
                if (corner, "rclk") not in leads or (corner, "wclk") not in leads:
                    raise Unreadable(f"no lead at both clock pins of {macro} at {corner}")
                pin_spread = max(pin_spread, abs(leads[(corner, "rclk")] - leads[(corner, "wclk")]))
            macro_rows.append([
                f"``{macro}``", macros[macro]["cell"],
                f"{leads[(args.setup_corner, 'rclk')]:.1f}", f"{leads[(args.hold_corner, 'rclk')]:.1f}",
                ps(macro_slack(setup_session, "macro_read", macro, "setup")),
                ps(macro_slack(setup_session, "macro_write", macro, "setup")),
                ps(macro_slack(hold_session, "macro_read", macro, "hold")),
                ps(macro_slack(hold_session, "macro_write", macro, "hold")),
            ])
    except Unreadable as error:
        print(f"timing_classes: {error}", file=sys.stderr)
        return 1

    out = []
    first = sessions[0]
    spefs = ", ".join(f"{corner} ``{keyed[(main_mode, corner)]['spef']}``" for corner in corners)
    sdcs = ", ".join(f"``{keyed[(mode, corners[0])]['sdc']}``" for mode in modes)
    out += [
        ".. Generated by make timing-classes (scripts/timing_classes.tcl and scripts/timing_classes.py).",
        "",
        f"Worst paths by class on {args.run}. OpenSTA timed the netlist ``{first['netlist']}`` "
        f"with the parasitics {spefs} and the constraints {sdcs}, in one timer session a corner. "
        "Slacks and delays are in ps. A path's delay runs from the clock pin that launches it, or from its "
        "input port, to its end point, and the largest stages are its cells with the nets that they drive. "
        "Outside is the external delay of a port group as the timer holds it.",
        "",
    ]

    header = ["mode", "corner", "worst setup", "worst hold"]
    if figures is not None:
        header += ["sign-off setup", "sign-off hold"]
    rows = []
    for mode in modes:
        for corner in corners:
            session = keyed[(mode, corner)]
            row = [mode, corner, ps(session["worst_setup"]), ps(session["worst_hold"])]
            if figures is not None:
                for check in ("setup", "hold"):
                    key = f"{check}_slack_{mode}_{corner}_ns"
                    if key not in figures:
                        print(f"timing_classes: the sign-off report has no {key}", file=sys.stderr)
                        return 1
                    row.append(ps(number(figures[key], key) * 1000.0))
            rows.append(row)
    row = ["all", "all", ps(min(session["worst_setup"] for session in sessions)),
           ps(min(session["worst_hold"] for session in sessions))]
    if figures is not None:
        for check in ("setup", "hold"):
            key = f"{check}_slack_ns"
            if key not in figures:
                print(f"timing_classes: the sign-off report has no {key}", file=sys.stderr)
                return 1
            row.append(ps(number(figures[key], key) * 1000.0))
    rows.append(row)
    out += list_table("Worst slack of each session", header, rows)
    if figures is not None:
        out += [
            "The sign-off columns are the sign-off's own figures on the same parasitics. Its last row also "
            "covers the modes and corners that are not timed here.",
            "",
        ]

    out += [
        f"The lead is the mean late rise arrival at the registers of the macro's clock less the arrival at its "
        f"read clock pin. The write clock pin of every macro lies within {pin_spread:.1f} ps of its read clock pin. "
        "Read paths start at the read clock pin, and write paths end at any address, enable, data or mask pin.",
        "",
    ]
    out += list_table(
        f"Register-file macros, {main_mode}",
        ["macro", "cell", f"lead {args.setup_corner}", f"lead {args.hold_corner}",
         f"read setup {args.setup_corner}", f"write setup {args.setup_corner}",
         f"read hold {args.hold_corner}", f"write hold {args.hold_corner}"],
        macro_rows)

    for mode in modes:
        for corner in corners:
            session = keyed[(mode, corner)]
            for check in ("setup", "hold"):
                rows = []
                for group in GROUPS:
                    for entry in session["classes"]:
                        if entry["group"] != group or entry["check"] != check:
                            continue
                        path_found = entry["path"]
                        outside = "" if entry["outside"] is None else f"{entry['outside']:.0f}"
                        rows.append([class_label(entry), ps(path_found["slack"]), f"{path_found['delay']:.1f}",
                                     outside, f"``{path_found['start']}``", f"``{path_found['end']}``",
                                     main_stages(path_found, args.stages)])
                if rows:
                    out += list_table(f"{check.capitalize()}, {mode}, {corner}",
                                      ["class", "slack", "delay", "outside", "start", "end", "largest stages"],
                                      rows)
    print("\n".join(out).rstrip())
    return 0


if __name__ == "__main__":
    sys.exit(main())
