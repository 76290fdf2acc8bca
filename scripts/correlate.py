#!/usr/bin/env python3
"""Flow and sign-off setup slack at the worst ends."""

import argparse
import os
import re
import subprocess
import sys


class Failure(Exception):
    pass


def read_signoff(path):
    """Read the setup ends, clocks, reference pins and cells of a sign-off run's timing facts."""
    if not os.path.isfile(path):
        raise Failure("missing sign-off timing facts %s" % path)
    facts = {"ends": {}, "worst": None, "clocks": {}, "references": {}, "cells": {}, "finished": False}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            try:
                if not re.fullmatch(r"[a-z_]+", kind):
                    raise ValueError
                if kind == "slack":
                    side, role, port, slack, end, start = fields[1:]
                    if side not in ("max", "min") or port not in ("0", "1") or not role or not end:
                        raise ValueError
                    if side == "max":
                        slack_ps = float(slack) * 1000.0
                        known = facts["ends"].get(end)
                        if known is None or slack_ps < known["signoff"]:
                            facts["ends"][end] = {"signoff": slack_ps, "start": start, "role": role, "port": port == "1"}
                elif kind == "worst":
                    side, slack = fields[1:]
                    if side == "max":
                        facts["worst"] = float(slack) * 1000.0
                elif kind == "clock":
                    facts["clocks"][fields[1]] = float(fields[2]) * 1000.0
                elif kind == "reference":
                    clock, pin, latency = fields[1:]
                    facts["references"][clock] = (pin, float(latency) * 1000.0)
                elif kind == "cell":
                    float(fields[2])
                    for instance in fields[3:]:
                        facts["cells"][instance] = fields[1]
                elif kind == "end":
                    facts["finished"] = True
            except (ValueError, IndexError):
                raise Failure("%s:%d: unparsed line: %s" % (path, number, line.rstrip("\n")[:160]))
    if not facts["finished"]:
        raise Failure("%s has no end row, so the sign-off's timing did not finish" % path)
    if not facts["ends"] or facts["worst"] is None:
        raise Failure("%s holds no setup slack" % path)
    least = min(end["signoff"] for end in facts["ends"].values())
    if abs(least - facts["worst"]) > 0.001:
        raise Failure("%s: worst setup slack %.3f ps, but its least end reads %.3f ps" % (path, facts["worst"], least))
    return facts


def read_flow(path, ends):
    """Read the flow session's slack at each end, its clocks, reference pins and cells."""
    if not os.path.isfile(path):
        raise Failure("the flow's session wrote no %s" % path)
    flow = {"ends": {}, "clocks": {}, "references": {}, "cells": {}}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            try:
                if fields[0] == "slack":
                    end, slack, start = fields[1:]
                    flow["ends"][end] = {"flow": float(slack), "start": start}
                elif fields[0] == "clock":
                    flow["clocks"][fields[1]] = float(fields[2])
                elif fields[0] == "reference":
                    flow["references"][fields[1]] = fields[2]
                elif fields[0] == "cell":
                    flow["cells"][fields[1]] = fields[2]
                else:
                    raise ValueError
            except (ValueError, IndexError):
                raise Failure("%s:%d: unparsed line: %s" % (path, number, line.rstrip("\n")[:160]))
    for end in ends:
        if end not in flow["ends"]:
            raise Failure("the flow's session gave no slack at %s" % end)
    return flow


def check_same_layout(facts, flow):
    """Fail unless the sign-off timed the flow's cells with the same masters and the same clocks."""
    for clock, period in facts["clocks"].items():
        if clock not in flow["clocks"]:
            raise Failure("the flow's constraints have no clock %s" % clock)
        if abs(flow["clocks"][clock] - period) > 0.001:
            raise Failure("clock %s: %.1f ps in the flow's constraints, %.1f ps at sign-off"
                          % (clock, flow["clocks"][clock], period))
    masters = set(facts["cells"].values())
    differ = []
    for instance, master in facts["cells"].items():
        if flow["cells"].get(instance) != master:
            differ.append("%s (%s at sign-off, %s in the flow)" % (instance, master, flow["cells"].get(instance, "none")))
    for instance, master in flow["cells"].items():
        if master in masters and instance not in facts["cells"]:
            differ.append("%s (none at sign-off, %s in the flow)" % (instance, master))
    if differ:
        raise Failure("the sign-off timed another layout: %d cells differ, among them %s"
                      % (len(differ), "; ".join(differ[:3])))
    print("correlate: the sign-off timed the same %d cells with the same masters" % len(facts["cells"]))


def write_table(arguments, facts, flow, ends):
    """Write the table of both slacks at each end, with the largest and the mean difference."""
    rows = []
    for index, end in enumerate(ends, 1):
        signoff = facts["ends"][end]
        measured = flow["ends"][end]
        port = signoff["port"] or "/" not in signoff["start"]
        rows.append((str(index), end + (" *" if port else ""), signoff["start"], "%.1f" % signoff["signoff"],
                     "%.1f" % measured["flow"], "%+.1f" % (measured["flow"] - signoff["signoff"])))
    header = ("#", "Endpoint", "Startpoint", "Sign-off (ps)", "Flow (ps)", "Difference (ps)")
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    layout = "  ".join("%%%s%ds" % ("-" if column in (1, 2) else "", width) for column, width in enumerate(widths))

    differences = [flow["ends"][end]["flow"] - facts["ends"][end]["signoff"] for end in ends]
    largest = max(range(len(ends)), key=lambda index: abs(differences[index]))
    lines = [
        "Setup slack at SS of %s, the flow's extraction against the sign-off's" % arguments.level,
        "",
        "Sign-off facts: %s" % arguments.facts,
        "Database: %s" % arguments.db,
        "Parasitics: %s" % arguments.spef,
        "Constraints: %s" % arguments.sdc,
    ]
    if arguments.lib:
        lines.append("Block models: %s" % " ".join(arguments.lib))
    lines += ["", layout % header, layout % tuple("-" * width for width in widths)]
    lines += [layout % row for row in rows]
    lines += [
        "",
        "Difference is the flow's slack less the sign-off's, over the %d worst distinct setup ends of the sign-off."
        % len(ends),
        "Largest difference: %+.1f ps at %s" % (differences[largest], ends[largest]),
        "Mean difference: %+.1f ps (mean of the absolute differences %.1f ps)"
        % (sum(differences) / len(ends), sum(abs(value) for value in differences) / len(ends)),
    ]
    if any(row[1].endswith(" *") for row in rows):
        lines.append("* The path starts or ends at a port, whose budget counts from the constraints' reference pin.")
    for clock in sorted(set(facts["references"]) | set(flow["references"])):
        signoff = facts["references"].get(clock)
        lines.append("Reference pin of %s: sign-off %s, flow %s" % (
            clock, "%s (%.1f ps)" % signoff if signoff else "none", flow["references"].get(clock, "none")))
    for end in ends:
        if flow["ends"][end]["start"] != facts["ends"][end]["start"]:
            lines.append("The flow's worst path to %s starts at %s" % (end, flow["ends"][end]["start"]))
    text = "\n".join(lines) + "\n"
    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    with open(arguments.out, "w") as stream:
        stream.write(text)
    print(text, end="")
    print("correlate: wrote %s" % arguments.out)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, help="design name, for the title")
    parser.add_argument("--facts", required=True, help="sign-off timing facts, timing/func/SS/sta.tsv of a run")
    parser.add_argument("--db", required=True, help="the flow's routed database")
    parser.add_argument("--spef", required=True, help="the flow's extraction of that database")
    parser.add_argument("--sdc", required=True, help="functional constraints of the level")
    parser.add_argument("--lib", action="append", default=[], help="slow Liberty model of a block")
    parser.add_argument("--count", type=int, default=20, help="number of ends")
    parser.add_argument("--work", required=True, help="prefix of the session's files")
    parser.add_argument("--command", required=True, help="shell command that runs scripts/correlate.tcl in the router")
    parser.add_argument("--out", required=True, help="table to write")
    arguments = parser.parse_args()

    try:
        for path in [arguments.db, arguments.spef, arguments.sdc] + arguments.lib:
            if not os.path.isfile(path):
                raise Failure("missing %s" % path)
        facts = read_signoff(arguments.facts)

        # A layout or model written after the sign-off run is one that it never timed
        for path in [arguments.db, arguments.spef] + arguments.lib:
            if os.path.getmtime(path) > os.path.getmtime(arguments.facts):
                raise Failure("%s is newer than the sign-off run %s, which cannot have timed it" % (path, arguments.facts))

        # Pick the worst distinct ends
        ranked = sorted(facts["ends"], key=lambda end: (facts["ends"][end]["signoff"], end))
        ends = ranked[:arguments.count]
        if len(ends) < arguments.count:
            raise Failure("%s has only %d setup ends" % (arguments.facts, len(ends)))
        print("correlate: %d setup ends at sign-off, worst %.1f ps; timing the %d worst"
              % (len(facts["ends"]), facts["worst"], len(ends)))

        # Time the ends in the router on the flow's extraction
        os.makedirs(os.path.dirname(os.path.abspath(arguments.work)), exist_ok=True)
        ends_file = arguments.work + ".ends"
        result_file = arguments.work + ".flow.tsv"
        with open(ends_file, "w") as stream:
            stream.write("\n".join(ends) + "\n")
        if os.path.exists(result_file):
            os.remove(result_file)
        environment = dict(os.environ, CORRELATE_DB=arguments.db, CORRELATE_SPEF=arguments.spef,
                           CORRELATE_SDC=arguments.sdc, CORRELATE_LIBS=" ".join(arguments.lib),
                           CORRELATE_ENDS=ends_file, CORRELATE_RESULT=result_file)
        status = subprocess.run(["bash", "-o", "pipefail", "-c", arguments.command], env=environment).returncode
        if status != 0:
            raise Failure("the flow's session exited with %d" % status)

        flow = read_flow(result_file, ends)
        check_same_layout(facts, flow)
        write_table(arguments, facts, flow, ends)
    except Failure as failure:
        print("correlate: ERROR %s" % failure)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
