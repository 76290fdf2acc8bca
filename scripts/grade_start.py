#!/usr/bin/env python3
"""Summary of the 1.15 GHz grade's starting timing."""

import argparse
import os
import re
import sys

LEVELS = ("bkr_tile", "bkr_top")
SESSIONS = [(mode, corner) for mode in ("func", "shift") for corner in ("SS", "FF")]

# Classes in the order of the tables, with their names
CLASSES = {
    "bkr_tile": ["update", "broadcast", "credit", "drain", "config", "scan", "other"],
    "bkr_top": ["ports", "broadcast", "credit", "drain", "config", "normalizer", "scan", "other"],
}
CLASS_NAMES = {
    "update": "update loop",
    "ports": "tap and pixel ports",
    "broadcast": "broadcast",
    "credit": "credit return",
    "drain": "drain bus",
    "config": "configuration",
    "normalizer": "normalizer",
    "scan": "scan",
    "other": "other",
}
CELL_KINDS = ("SLVT", "LVT", "RVT", "other", "physical", "block")

# Setup is judged at SS and hold at FF
SIDE_OF_CORNER = {"SS": "max", "FF": "min"}
SIDE_NAMES = {"max": "setup", "min": "hold"}

# Fields of each record of a session's table
FIELDS = {"session": 4, "input": 3, "cells": 3, "end": 8, "worst": 3, "tns": 3, "done": 2}


class Broken(Exception):
    pass


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise Broken("%s: '%s' is not a number" % (where, text))


def read_session(path, level, mode, corner):
    """Read one session's table and check it against its own totals."""
    if not os.path.isfile(path):
        raise Broken("%s: missing, the session did not finish" % path)
    session = {"inputs": {}, "cells": {}, "ends": {"max": [], "min": []}, "worst": {}, "tns": {}}
    done = False
    with open(path) as stream:
        lines = stream.read().split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    for line_number, line in enumerate(lines, 1):
        where = "%s:%d" % (path, line_number)
        fields = line.split("\t")
        kind = fields[0]
        if kind not in FIELDS or len(fields) != FIELDS[kind]:
            raise Broken("%s: unparsed line '%s'" % (where, line))
        if done:
            raise Broken("%s: line after the end of the session" % where)
        if line_number == 1 and kind != "session":
            raise Broken("%s: the table does not begin with its session" % where)
        if kind == "session":
            if line_number != 1 or fields[1:] != [level, mode, corner]:
                raise Broken("%s: session %s, expected %s %s %s" % (where, " ".join(fields[1:]), level, mode, corner))
        elif kind == "input":
            session["inputs"][fields[1]] = fields[2]
        elif kind == "cells":
            if fields[1] not in CELL_KINDS:
                raise Broken("%s: unknown kind of cell '%s'" % (where, fields[1]))
            session["cells"][fields[1]] = int(number(fields[2], where))
        elif kind == "end":
            side, name = fields[1], fields[2]
            if side not in ("max", "min") or name not in CLASSES[level]:
                raise Broken("%s: unknown side or class in '%s'" % (where, line))
            session["ends"][side].append((name, number(fields[3], where), fields[4], fields[5], fields[6], fields[7]))
        elif kind in ("worst", "tns"):
            if fields[1] not in ("max", "min") or fields[1] in session[kind]:
                raise Broken("%s: unexpected '%s'" % (where, line))
            session[kind][fields[1]] = number(fields[2], where)
        elif kind == "done":
            done = True
    if not done:
        raise Broken("%s: the session ends early" % path)
    for side in ("max", "min"):
        ends = session["ends"][side]
        if side not in session["worst"] or side not in session["tns"]:
            raise Broken("%s: no worst slack or TNS of %s" % (path, SIDE_NAMES[side]))
        if not ends:
            raise Broken("%s: no timed end of %s" % (path, SIDE_NAMES[side]))
        least = min(end[1] for end in ends)
        total = sum(min(end[1], 0.0) for end in ends)
        if abs(least - session["worst"][side]) > 0.01:
            raise Broken("%s: worst %s slack %.3f ps, but the ends give %.3f ps" % (path, SIDE_NAMES[side], session["worst"][side], least))
        # Each slack is written to 0.001 ps
        if abs(total - session["tns"][side]) > 0.0005 * len(ends) + 0.01:
            raise Broken("%s: TNS of %s %.3f ps, but the ends give %.3f ps" % (path, SIDE_NAMES[side], session["tns"][side], total))
    if sorted(session["cells"]) != sorted(CELL_KINDS):
        raise Broken("%s: cell counts incomplete" % path)
    return session


def read_report(path, classes):
    """Take the start, end and slack of each class's worst path from a session's report."""
    if not os.path.isfile(path):
        raise Broken("%s: missing" % path)
    with open(path) as stream:
        text = stream.read()
    sections = re.split(r"^=== class (\w+), (\S+) ps$", text, flags=re.MULTILINE)
    found = {}
    for at in range(1, len(sections), 3):
        name, body = sections[at], sections[at + 2]
        start = re.search(r"^Startpoint: (.*)$", body, re.MULTILINE)
        end = re.search(r"^Endpoint: (.*)$", body, re.MULTILINE)
        slack = re.search(r"^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)$", body, re.MULTILINE)
        if not (start and end and slack):
            raise Broken("%s: the path of class %s has no startpoint, endpoint or slack" % (path, name))
        found[name] = (start.group(1), end.group(1), float(slack.group(1)))
    missing = [name for name in classes if name not in found]
    if missing:
        raise Broken("%s: no path of %s" % (path, ", ".join(missing)))
    return found


def class_figures(ends):
    """Worst slack, TNS and failing ends of each class."""
    figures = {}
    for end in ends:
        worst, total, failing = figures.get(end[0], (None, 0.0, 0))
        slack = end[1]
        figures[end[0]] = (slack if worst is None else min(worst, slack), total + min(slack, 0.0), failing + (slack < 0))
    return figures


def cell(figure):
    if figure is None:
        return "."
    worst, total, failing = figure
    return "%.1f / %.1f / %d" % (worst, total, failing)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, help="folder of the sessions' tables and reports")
    parser.add_argument("--out", required=True, help="summary to write")
    arguments = parser.parse_args()

    sessions = {}
    reports = {}
    for level in LEVELS:
        for mode, corner in SESSIONS:
            stem = os.path.join(arguments.dir, "%s_%s_%s" % (level, mode, corner))
            print("summary: reading %s" % stem)
            session = read_session(stem + ".tsv", level, mode, corner)
            sessions[level, mode, corner] = session
            side = SIDE_OF_CORNER[corner]
            present = sorted(set(end[0] for end in session["ends"][side]))
            reports[level, mode, corner] = read_report(stem + ".rpt", present)

    lines = ["Starting timing of the 1.15 GHz grade", ""]
    lines.append("Inputs")
    for level in LEVELS:
        inputs = sessions[level, "func", "SS"]["inputs"]
        lines.append("  %-8s  layout %s" % (level, inputs.get("def", "?")))
        lines.append("  %-8s  parasitics %s" % ("", inputs.get("spef", "?")))
        for mode, corner in SESSIONS:
            spef = sessions[level, mode, corner]["inputs"].get("spef")
            if spef != inputs.get("spef"):
                raise Broken("%s %s %s read other parasitics: %s" % (level, mode, corner, spef))
        if level == "bkr_top":
            for corner in ("SS", "FF"):
                lines.append("  %-8s  tile view %s" % ("", sessions[level, "func", corner]["inputs"].get("tile_lib", "?")))
    lines.append("")

    lines.append("Sessions, in ps (failing ends have negative slack)")
    lines.append("  %-8s  %-5s  %-6s  %10s  %11s  %7s  %9s  %10s  %7s"
                 % ("level", "mode", "corner", "setup WNS", "setup TNS", "failing", "hold WNS", "hold TNS", "failing"))
    for level in LEVELS:
        for mode, corner in SESSIONS:
            session = sessions[level, mode, corner]
            failing = {side: sum(1 for end in session["ends"][side] if end[1] < 0) for side in ("max", "min")}
            lines.append("  %-8s  %-5s  %-6s  %10.1f  %11.1f  %7d  %9.1f  %10.1f  %7d"
                         % (level, mode, corner, session["worst"]["max"], session["tns"]["max"], failing["max"],
                            session["worst"]["min"], session["tns"]["min"], failing["min"]))
    lines.append("")

    lines.append("Path classes: worst slack / TNS in ps / failing ends, setup at SS and hold at FF")
    columns = [(mode, corner) for mode in ("func", "shift") for corner in ("SS", "FF")]
    for level in LEVELS:
        lines.append("  %s" % level)
        lines.append("    %-20s" % "class" + "".join("  %-24s" % ("%s %s %s" % (mode, corner, SIDE_NAMES[SIDE_OF_CORNER[corner]])) for mode, corner in columns))
        figures = {key: class_figures(sessions[level, key[0], key[1]]["ends"][SIDE_OF_CORNER[key[1]]]) for key in columns}
        for name in CLASSES[level]:
            lines.append("    %-20s" % CLASS_NAMES[name] + "".join("  %-24s" % cell(figures[key].get(name)) for key in columns))
    lines.append("")

    lines.append("Units of class other: ends, failing ends and worst slack in ps")
    for level in LEVELS:
        for mode, corner in columns:
            side = SIDE_OF_CORNER[corner]
            pairs = {}
            for end in sessions[level, mode, corner]["ends"][side]:
                if end[0] != "other":
                    continue
                count, failing, worst = pairs.get((end[4], end[5]), (0, 0, None))
                pairs[end[4], end[5]] = (count + 1, failing + (end[1] < 0), end[1] if worst is None else min(worst, end[1]))
            for (start, end), (count, failing, worst) in sorted(pairs.items(), key=lambda item: item[1][2])[:6]:
                lines.append("  %-8s  %-5s %s %-5s  %-18s -> %-18s  %6d  %6d  %8.1f"
                             % (level, mode, corner, SIDE_NAMES[side], start, end, count, failing, worst))
    lines.append("")

    lines.append("Worst path of each class")
    for level in LEVELS:
        for mode, corner in columns:
            side = SIDE_OF_CORNER[corner]
            for name in CLASSES[level]:
                if name not in reports[level, mode, corner]:
                    continue
                start, end, slack = reports[level, mode, corner][name]
                lines.append("  %-8s  %-5s %s %-5s  %-19s %8.1f  %s -> %s"
                             % (level, mode, corner, SIDE_NAMES[side], CLASS_NAMES[name], slack, start, end))
    lines.append("")

    lines.append("Logic cells by flavour, taps, fill, decap and tiles left out")
    lines.append("  %-8s  %7s  %7s  %7s  %7s  %7s  %10s" % ("level", "SLVT", "LVT", "RVT", "other", "logic", "SLVT share"))
    for level in LEVELS:
        counts = sessions[level, "func", "SS"]["cells"]
        logic = counts["SLVT"] + counts["LVT"] + counts["RVT"] + counts["other"]
        if logic == 0:
            raise Broken("%s: no logic cells counted" % level)
        lines.append("  %-8s  %7d  %7d  %7d  %7d  %7d  %9.1f%%"
                     % (level, counts["SLVT"], counts["LVT"], counts["RVT"], counts["other"], logic, 100.0 * counts["SLVT"] / logic))

    with open(arguments.out + ".part", "w") as stream:
        stream.write("\n".join(lines) + "\n")
    os.replace(arguments.out + ".part", arguments.out)
    print("\n".join(lines))
    print("summary: wrote %s" % arguments.out)


if __name__ == "__main__":
    try:
        main()
    except Broken as error:
        print("summary: ERROR %s" % error)
        sys.exit(1)
