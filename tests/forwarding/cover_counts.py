#!/usr/bin/env python3
"""Count the forwarding cover properties in a Verilator coverage file."""

import re
import sys

PORTS = 4


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: cover_counts.py COVERAGE.dat")
    counts = {}
    scopes = set()
    with open(sys.argv[1], errors="replace") as handle:
        for line in handle:
            if not line.startswith("C "):
                continue
            fields = dict(part.split("\x02", 1) for part in line[3:].rsplit("'", 1)[0].split("\x01") if "\x02" in part)
            name = re.fullmatch(r"cover_forward_p(\d)_q(\d)", fields.get("o", ""))
            if not name:
                continue
            pair = (int(name.group(1)), int(name.group(2)))
            counts[pair] = counts.get(pair, 0) + int(line.rsplit("'", 1)[1])
            scopes.add(fields.get("h", "").rsplit(".", 1)[0])

    # Verilator merges the sixteen tiles' copies of a property into one count
    print(f"forwarding: counts over {', '.join(sorted(scopes)) or 'no scope'}")
    missed = 0
    for source in range(PORTS):
        for target in range(PORTS):
            hits = counts.get((source, target))
            if not hits:
                missed += 1
            print(f"forwarding: port {source} to port {target}  {hits if hits is not None else 'absent':>8}"
                  f"  {'covered' if hits else 'MISSED'}")
    if missed:
        print(f"forwarding: FAIL, {missed} of {PORTS * PORTS} pairs not covered")
        sys.exit(1)
    print(f"forwarding: all {PORTS * PORTS} pairs covered")


if __name__ == "__main__":
    main()
