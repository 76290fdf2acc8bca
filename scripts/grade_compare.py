#!/usr/bin/env python3
"""Grade against release 1.1, per level"""

import argparse
import json
import re
import sys
from pathlib import Path


def fail(message):
    print(f"grade compare: ERROR {message}")
    sys.exit(1)


def figures(path):
    report = Path(path)
    if not report.is_file():
        fail(f"{report} is missing, run the level's sign-off first")
    data = json.loads(report.read_text())
    if data.get("verdict") is None:
        fail(f"{report} has no verdict")
    return data["verdict"], data["figures"]


def slvt_share(path):
    log = Path(path)
    if not log.is_file():
        fail(f"{log} is missing")
    for line in log.read_text().splitlines():
        match = re.search(r"threshold\s+SLVT ([\d,]+) of ([\d,]+) logic cells \(([\d.]+)%", line)
        if match:
            return int(match.group(1).replace(",", "")), int(match.group(2).replace(",", "")), float(match.group(3))
    fail(f"no SLVT line in {log}")


def value(table, name, scale=1.0, digits=1):
    if name not in table:
        fail(f"figure {name} is missing")
    return f"{table[name] * scale:,.{digits}f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", nargs=5, action="append", required=True,
                        metavar=("NAME", "PART_REPORT", "GRADE_REPORT", "PART_FLOORPLAN", "GRADE_FLOORPLAN"))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    rows = [("Figure", "Release 1.1", "1.15 GHz grade")]
    for name, part_report, grade_report, part_floorplan, grade_floorplan in args.level:
        print(f"grade compare: reading {name}")
        part_verdict, part = figures(part_report)
        grade_verdict, grade = figures(grade_report)
        part_slvt = slvt_share(part_floorplan)
        grade_slvt = slvt_share(grade_floorplan)
        rows.append((f"**{name}**", "", ""))
        rows.append(("Sign-off verdict", part_verdict, grade_verdict))
        rows.append(("Period (ps)", value(part, "period_ns", 1000, 0), value(grade, "period_ns", 1000, 0)))
        rows.append(("Setup at SS (ps)", value(part, "setup_slack_ns", 1000), value(grade, "setup_slack_ns", 1000)))
        rows.append(("Hold at FF (ps)", value(part, "hold_slack_ns", 1000), value(grade, "hold_slack_ns", 1000)))
        rows.append(("SLVT share of logic cells", f"{part_slvt[2]:.1f}% ({part_slvt[0]:,} of {part_slvt[1]:,})",
                     f"{grade_slvt[2]:.1f}% ({grade_slvt[0]:,} of {grade_slvt[1]:,})"))
        rows.append(("Leakage at TT, workload (mW)", value(part, "leakage_power_mw", 1, 4), value(grade, "leakage_power_mw", 1, 4)))
        rows.append(("Power at TT, workload (mW)", value(part, "power_mw", 1, 2), value(grade, "power_mw", 1, 2)))
        rows.append(("Static IR drop (%)", value(part, "ir_drop_pct", 1, 2), value(grade, "ir_drop_pct", 1, 2)))
        rows.append(("Placed cells", value(part, "placed_cells", 1, 0), value(grade, "placed_cells", 1, 0)))
        rows.append(("Cell area (um2)", value(part, "cell_area_um2", 1, 0), value(grade, "cell_area_um2", 1, 0)))
        rows.append(("Die area (um2)", value(part, "die_area_um2", 1, 0), value(grade, "die_area_um2", 1, 0)))

    widths = [max(len(row[column]) for row in rows) for column in range(3)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(rows[0], widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows[1:]]
    lines.append(rule)
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
