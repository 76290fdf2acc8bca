#!/usr/bin/env python3
"""SLVT fault of a routed tile."""

import argparse
import os
import re
import sys

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LEF_DIR = os.path.join(FLOW_HOME, "platforms", "asap7", "lef")
PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")
MAX_SLVT = 0.28


def cell_sizes(tag):
    with open(os.path.join(LEF_DIR, f"asap7sc7p5t_28_{tag}_1x_220121a.lef")) as lef:
        text = lef.read()
    return {name: size for name, size in
            re.findall(r"^MACRO (\S+)_ASAP7_75t_\w+\s*\n.*?SIZE\s+([\d.]+ BY [\d.]+)", text, re.M | re.S)}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the tile")
    parser.add_argument("--out", required=True, help="DEF to write")
    parser.add_argument("--share", type=float, default=0.35, help="SLVT share of logic cells to reach")
    args = parser.parse_args()

    # Read the components
    print(f"floorplan_fault: reading {args.def_file}", flush=True)
    with open(args.def_file) as handle:
        text = handle.read()
    section = re.search(r"^COMPONENTS (\d+) ;\s*\n(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        sys.exit("floorplan_fault: no COMPONENTS section")
    heads = list(re.finditer(r"^(\s*-\s+\S+\s+)(\S+)", section.group(2), re.M))
    if len(heads) != int(section.group(1)):
        sys.exit(f"floorplan_fault: read {len(heads)} components, the DEF declares {section.group(1)}")

    # Count logic cells and SLVT cells, as the floorplan check does
    masters = [head.group(2) for head in heads]
    logic = [master for master in masters
             if not master.startswith(PHYSICAL_ONLY) and re.search(r"_ASAP7_75t_(SL|L|R|SRAM)$", master)]
    flavoured = [master for master in masters if re.search(r"_ASAP7_75t_(SL|L|R|SRAM)$", master)]
    slvt_logic = sum(master.endswith("_SL") for master in logic)
    slvt_all = sum(master.endswith("_SL") for master in flavoured)
    wanted = max(0, round(args.share * len(logic)) - slvt_logic)
    print(f"floorplan_fault: {slvt_logic} SLVT of {len(logic)} logic cells, {wanted} LVT cells to swap", flush=True)

    # Pick LVT logic cells whose SLVT twin has the same footprint
    lvt, slvt = cell_sizes("L"), cell_sizes("SL")
    swap = set()
    for index, head in enumerate(heads):
        if len(swap) == wanted:
            break
        master = head.group(2)
        base = master[:-len("_ASAP7_75t_L")]
        if master.endswith("_ASAP7_75t_L") and not master.startswith(PHYSICAL_ONLY) \
                and base in lvt and lvt[base] == slvt.get(base):
            swap.add(index)
    if len(swap) < wanted:
        sys.exit(f"floorplan_fault: only {len(swap)} LVT logic cells can be swapped, {wanted} wanted")

    # Rename the picked masters and write the copy
    body = section.group(2)
    pieces = []
    last = 0
    for index in sorted(swap):
        head = heads[index]
        pieces.append(body[last:head.start(2)])
        pieces.append(head.group(2)[:-len("_L")] + "_SL")
        last = head.end(2)
    pieces.append(body[last:])
    faulty = text[:section.start(2)] + "".join(pieces) + text[section.end(2):]
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write(faulty)

    # Report both ways of counting
    share_logic = (slvt_logic + len(swap)) / len(logic)
    share_all = (slvt_all + len(swap)) / len(flavoured)
    print(f"floorplan_fault: wrote {args.out}", flush=True)
    print(f"floorplan_fault: SLVT {slvt_logic + len(swap)} of {len(logic)} logic cells ({100 * share_logic:.1f}%), "
          f"{slvt_all + len(swap)} of all {len(flavoured)} cells ({100 * share_all:.1f}%)", flush=True)
    if share_logic <= MAX_SLVT or share_all > MAX_SLVT:
        sys.exit(f"floorplan_fault: the copy must lie above {100 * MAX_SLVT:.0f}% of logic cells "
                 f"and at most {100 * MAX_SLVT:.0f}% of all cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
