#!/usr/bin/env python3
"""Floorplan and scan check of a placed level."""

import argparse
import fnmatch
import os
import re
import sys
from collections import defaultdict
from fnmatch import fnmatchcase

PROJECT_DIR = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")

PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")
LIFTED_FENCE_SHARE = 0.005
BUFFER_LIKE = re.compile(r"^(BUF|INV|HB\d)")
CLOCK_GATE = re.compile(r"^ICG")
FLOP = re.compile(r"^(DFF|ASYNC_DFF|SDF|DHL|DLL)")
SCAN_FLOP = re.compile(r"^SDF")

# Pin sides of the top, from the interface description. The chains of tiles
# 0 to 7 (seven a tile) have their scan pins on the west edge.
WEST_SCAN_CHAINS = range(0, 8 * 7)
TOP_PIN_SIDES = [
    ("core_clk", "west"), ("ring_clk", "west"), ("core_rst_n", "west"), ("ring_rst_n", "west"),
    ("tap_*", "west"), ("ring_*", "west"),
] + [(f"scan_{way}[[]{chain}]", "west") for way in ("in", "out") for chain in WEST_SCAN_CHAINS] + [
    ("pix_*", "east"), ("scan_*", "east"),
]

LEVELS = {
    "bkr_tile": {"top_layer": "M5", "pin_layers": {"M3", "M5"}},
    "bkr_top": {"top_layer": "M7", "pin_layers": None},
}

MAX_CHAIN = 800
MAX_SLVT = 0.28
MAX_CHANNEL_UM = 12.0


# Make settings

def read_config(path):
    """Variables of a flow config.mk, with $(NAME) expanded where known."""
    values = {"PROJECT_DIR": PROJECT_DIR, "FLOW_HOME": FLOW_HOME,
              "DESIGN_CONFIG": os.path.abspath(path)}
    read_make_file(path, values)
    return values


def read_make_file(path, values):
    pattern = re.compile(r"^(?:export\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*([?:+]?=)\s*(.*)$")
    active = []
    with open(path) as config:
        for line in config:
            line = line.split("#", 1)[0].strip()

            # Follow ifeq, ifneq, ifdef and ifndef blocks
            compare = re.match(r"^(ifeq|ifneq)\s*\(([^,]*),([^,]*)\)$", line)
            defined = re.match(r"^(ifdef|ifndef)\s+(\w+)$", line)
            if compare:
                same = resolved(compare.group(2), values) == resolved(compare.group(3), values)
                active.append(same == (compare.group(1) == "ifeq"))
                continue
            if defined:
                known = bool(resolved(f"$({defined.group(2)})", values))
                active.append(known == (defined.group(1) == "ifdef"))
                continue
            if line == "else" and active:
                active[-1] = not active[-1]
                continue
            if line == "endif" and active:
                active.pop()
                continue
            if re.match(r"^(if\w*|else|endif)\b", line):
                sys.exit(f"check_floorplan: cannot read '{line}' in {path}")
            if not all(active):
                continue

            included = re.match(r"^-?include\s+(\S+)$", line)
            if included:
                read_make_file(expand(included.group(1), values), values)
                continue
            match = pattern.match(line)
            if not match:
                continue
            name, operator, value = match.groups()
            value = expand(value, values)
            if operator == "?=" and name in os.environ and name not in values:
                values[name] = os.environ[name]
            if operator == "?=" and name in values:
                continue
            if operator == "+=" and name in values:
                values[name] = values[name] + " " + value
            else:
                values[name] = value
    if active:
        sys.exit(f"check_floorplan: {path} ends inside a conditional")


def expand(text, values):
    """Make's expansion, with the environment for names the files leave unset."""
    for _ in range(5):
        new = re.sub(r"\$\((\w+)\)", lambda m: values.get(m.group(1), os.environ.get(m.group(1), m.group(0))), text)
        new = re.sub(r"\$\(abspath ([^()]*)\)", lambda m: os.path.abspath(m.group(1).strip()), new)
        new = re.sub(r"\$\(dir ([^()]*)\)", lambda m: os.path.dirname(m.group(1).strip()) + "/", new)
        if new == text:
            break
        text = new
    return text


def resolved(text, values):
    """An expanded condition operand, in which an unset name is empty as in make."""
    return re.sub(r"\$\(\w+\)", "", expand(text.strip(), values))


# LEF

def read_lef(paths):
    """Routing layers in order, and each macro's size, class and pin directions."""
    layers = []
    macros = {}
    for path in paths:
        with open(path) as lef:
            text = lef.read()
        for match in re.finditer(r"^LAYER (\S+)\s*\n(.*?)^END \1", text, re.M | re.S):
            if re.search(r"TYPE\s+ROUTING", match.group(2)):
                layers.append(match.group(1))
        for match in re.finditer(r"^MACRO (\S+)\s*\n(.*?)^END \1", text, re.M | re.S):
            body = match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+(\w+)", body)
            pins = {}
            for pin in re.finditer(r"PIN (\S+)\s*\n(.*?)END \1", body, re.S):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                pins[pin.group(1)] = direction.group(1) if direction else "INPUT"
            macros[match.group(1)] = {
                "width": float(size.group(1)) if size else 0.0,
                "height": float(size.group(2)) if size else 0.0,
                "class": kind.group(1) if kind else "CORE",
                "pins": pins,
            }
    return layers, macros


def lef_files(config):
    lef_dir = os.path.join(FLOW_HOME, "platforms", "asap7", "lef")
    files = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")]
    # Every flavour of the kit, since the leakage ECO swaps cells to RVT
    # after the flow, which placed only those of ASAP7_USE_VT
    for tag in ("L", "SL", "R"):
        files.append(os.path.join(lef_dir, f"asap7sc7p5t_28_{tag}_1x_220121a.lef"))
    files += config.get("ADDITIONAL_LEFS", "").split()
    return [path for path in files if os.path.exists(path)]


# DEF

def def_sections(text):
    sections = {}
    for match in re.finditer(r"^(\w+) (\d+) ;\s*\n(.*?)^END \1", text, re.M | re.S):
        sections[match.group(1)] = match.group(3)
    return sections


def statements(section):
    for statement in section.split(";"):
        statement = statement.strip()
        if statement.startswith("-"):
            yield statement[1:].strip()


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = re.search(r"^DESIGN (\S+) ;", text, re.M).group(1)
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    die = [int(v) for v in re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M).groups()]
    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\w+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, orient, count_x, count_y, step_x, step_y = match.groups()
        rows.append((int(x), int(y), orient, int(count_x) * int(step_x) if int(step_x) else 0))
    sections = def_sections(text)
    declared = re.search(r"^COMPONENTS (\d+) ;", text, re.M)

    components = {}
    for statement in statements(sections.get("COMPONENTS", "")):
        words = statement.split()
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        components[unescape(words[0])] = {
            "master": words[1],
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) if place else 0,
            "y": int(place.group(3)) if place else 0,
            "orient": place.group(4) if place else "N",
        }

    pins = {}
    for statement in statements(sections.get("PINS", "")):
        name = unescape(statement.split()[0])
        use = re.search(r"\+ USE (\w+)", statement)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        shapes = [(layer, int(a), int(b), int(c), int(d)) for layer, a, b, c, d in
                  re.findall(r"\+ LAYER (\S+)(?: [A-Z]+ \d+)* \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)]
        direction = re.search(r"\+ DIRECTION (\w+)", statement)
        pins[name] = {
            "use": use.group(1) if use else "SIGNAL",
            "direction": direction.group(1) if direction else "INPUT",
            "placed": place is not None,
            "x": int(place.group(2)) if place else 0,
            "y": int(place.group(3)) if place else 0,
            "orient": place.group(4) if place else "N",
            "shapes": shapes,
        }

    nets = {}
    for statement in statements(sections.get("NETS", "")):
        name = unescape(statement.split()[0])
        head = statement.split("+", 1)[0]
        nets[name] = [(unescape(a), unescape(b)) for a, b in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]

    special_layers = set(re.findall(r"(?:ROUTED|NEW|FIXED|COVER|SHIELD \S+) (M\d+)", sections.get("SPECIALNETS", "")))
    signal_layers = set(re.findall(r"(?:ROUTED|NEW) (M\d+)", sections.get("NETS", "")))

    regions = {}
    for statement in statements(sections.get("REGIONS", "")):
        name = unescape(statement.split()[0])
        boxes = [tuple(int(v) for v in box) for box in
                 re.findall(r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)]
        kind = re.search(r"\+ TYPE (\w+)", statement)
        regions[name] = {"boxes": boxes, "type": kind.group(1) if kind else "NONE"}

    groups = {}
    for statement in statements(sections.get("GROUPS", "")):
        words = statement.split()
        region = re.search(r"\+ REGION (\S+)", statement)
        members = [unescape(word) for word in statement.split("+", 1)[0].split()[1:]]
        groups[unescape(words[0])] = {"members": members, "region": unescape(region.group(1)) if region else None}

    return {"design": design, "units": units, "die": die, "rows": rows, "components": components,
            "declared_components": int(declared.group(1)) if declared else None,
            "pins": pins, "nets": nets, "regions": regions, "groups": groups,
            "special_layers": special_layers, "signal_layers": signal_layers}


# Geometry

def oriented(shape, orient):
    """A pin shape turned by the pin's orientation."""
    layer, x1, y1, x2, y2 = shape
    turn = {
        "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
        "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
        "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
        "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
    }[orient]
    (ax, ay), (bx, by) = turn(x1, y1), turn(x2, y2)
    return layer, min(ax, bx), min(ay, by), max(ax, bx), max(ay, by)


def pin_side(pin, die):
    """The die edge that a placed pin touches."""
    sides = set()
    for shape in pin["shapes"]:
        layer, x1, y1, x2, y2 = oriented(shape, pin["orient"])
        x1, x2 = x1 + pin["x"], x2 + pin["x"]
        y1, y2 = y1 + pin["y"], y2 + pin["y"]
        if y1 <= die[1]:
            sides.add("south")
        if y2 >= die[3]:
            sides.add("north")
        if x1 <= die[0]:
            sides.add("west")
        if x2 >= die[2]:
            sides.add("east")
    return sides


def area_um2(master, macros):
    cell = macros.get(master)
    return cell["width"] * cell["height"] if cell else 0.0


def inside(component, box, macros, units):
    cell = macros.get(component["master"], {"width": 0, "height": 0})
    x1, y1 = component["x"], component["y"]
    x2 = x1 + round(cell["width"] * units)
    y2 = y1 + round(cell["height"] * units)
    return box[0] <= x1 and box[1] <= y1 and x2 <= box[2] and y2 <= box[3]


# Checks

class Report:
    def __init__(self):
        self.failed = 0

    def item(self, name, passed, text):
        state = "PASS" if passed else "FAIL"
        if not passed:
            self.failed += 1
        print(f"{state:5} {name:16} {text}", flush=True)

    def info(self, name, text):
        print(f"{'INFO':5} {name:16} {text}", flush=True)


def check_outline(report, layout, config):
    units = layout["units"]
    die = layout["die"]
    width = (die[2] - die[0]) / units
    height = (die[3] - die[1]) / units
    wanted = config.get("DIE_AREA", "").split()
    text = f"die {width:.2f} x {height:.2f} um"
    if len(wanted) == 4:
        expected = [round(float(v) * units) for v in wanted]
        report.item("outline", expected == die, f"{text}, config.mk gives {' '.join(wanted)}")
    else:
        report.info("outline", text)


def check_utilization(report, layout, macros, config, level):
    """Cell area over the area of the rows, which leave out the macros."""
    units = layout["units"]
    height = max((cell["height"] for cell in macros.values() if cell["class"] == "CORE"), default=0.27)
    rows_um2 = sum(row[3] / units * height for row in layout["rows"])
    cells = sum(area_um2(component["master"], macros) for component in layout["components"].values()
                if macros.get(component["master"], {}).get("class", "BLOCK") != "BLOCK"
                and not component["master"].startswith(("FILLER", "DECAP")))
    share = cells / max(rows_um2, 1e-9)
    text = f"{100 * share:.1f}% of {rows_um2:.0f} um2 of rows ({cells:.0f} um2 of cells)"
    target = config.get("TILE_UTILIZATION_TARGET" if level == "bkr_tile" else "TOP_UTILIZATION_TARGET")
    if target:
        target = float(target)
        report.item("utilization", abs(share - target) <= 0.05, f"{text}, target {100 * target:.0f}% +- 5")
    else:
        report.info("utilization", text)


def check_fence(report, layout, macros, config):
    units = layout["units"]
    components = layout["components"]
    pattern = config.get("TILE_RF_INSTANCE", "") + ".*"
    rf_cells = {name for name in components if fnmatchcase(name, pattern)}
    if not rf_cells:
        report.item("fence", False, f"no instance matches {pattern}")
        return
    fenced = [(name, group) for name, group in layout["groups"].items() if rf_cells & set(group["members"])]
    if not fenced:
        return check_lifted_fence(report, layout, macros, config, rf_cells)
    if len(fenced) != 1:
        report.item("fence", False, f"register file cells sit in {len(fenced)} groups, not one")
        return
    group_name, group = fenced[0]
    region = layout["regions"].get(group["region"])
    missing = rf_cells - set(group["members"])
    if region is None or region["type"] != "FENCE":
        report.item("fence", False, f"group {group_name} has no fence region")
        return
    boxes = region["boxes"]
    if len(boxes) != 1:
        report.item("fence", False, f"fence {group['region']} has {len(boxes)} boxes, not one rectangle")
        return
    box = boxes[0]
    outside = [name for name in rf_cells if not inside(components[name], box, macros, units)]
    members = set(group["members"])
    strangers = [name for name, component in components.items()
                 if name not in members and not component["master"].startswith(PHYSICAL_ONLY)
                 and inside(component, box, macros, units)]
    size = f"{(box[2] - box[0]) / units:.1f} x {(box[3] - box[1]) / units:.1f} um at y {box[1] / units:.2f}"
    problems = []
    if missing:
        problems.append(f"{len(missing)} register file cells outside the group, such as {sorted(missing)[0]}")
    if outside:
        problems.append(f"{len(outside)} placed outside the fence, such as {sorted(outside)[0]}")
    if strangers:
        problems.append(f"{len(strangers)} other cells inside it, such as {sorted(strangers)[0]}")
    report.item("fence", not problems,
                f"{len(rf_cells)} register file cells in one fence of {size}" + ("; " + "; ".join(problems) if problems else ""))

    check_fence_side(report, components, config, box, units)
    return box


def check_lifted_fence(report, layout, macros, config, rf_cells):
    """After the flow lifts the fence, the register file's cells must still
    fill one rectangle that holds no cell of another unit. Cells that the
    flow adds (clock, repair and hold buffers) belong to no unit."""
    units = layout["units"]
    components = layout["components"]
    # Take the rectangle that holds all but the outermost 0.5% of the cells on
    # each side, since repair moves a few small cells across the old edge
    xs = sorted(components[name]["x"] for name in rf_cells)
    ys = sorted(components[name]["y"] for name in rf_cells)
    edge = int(LIFTED_FENCE_SHARE * len(xs))
    box = [xs[edge], ys[edge], xs[-1 - edge], ys[-1 - edge]]
    outside = [name for name in rf_cells
               if not (box[0] <= components[name]["x"] <= box[2] and box[1] <= components[name]["y"] <= box[3])]
    unit_patterns = [config.get("TILE_TAP_INSTANCES", "")] + config.get("TILE_PIN_SIDE_INSTANCES", "").split()
    strangers = [name for name, component in components.items()
                 if name not in rf_cells and not component["master"].startswith(PHYSICAL_ONLY)
                 and ("." not in name and FLOP.match(component["master"])
                      or any(pattern and fnmatchcase(name, pattern) for pattern in unit_patterns))
                 and box[0] <= component["x"] <= box[2] and box[1] <= component["y"] <= box[3]]
    size = f"{(box[2] - box[0]) / units:.1f} x {(box[3] - box[1]) / units:.1f} um at y {box[1] / units:.2f}"
    inside_count = len(rf_cells) - len(outside) + len(strangers)
    passed = len(outside) <= LIFTED_FENCE_SHARE * 4 * len(rf_cells) and len(strangers) <= LIFTED_FENCE_SHARE * inside_count
    report.item("fence", passed,
                f"no fence in the layout; {len(rf_cells) - len(outside)} of {len(rf_cells)} register file cells in one region of {size}, "
                f"{len(strangers)} cells of other units inside it"
                + (f", such as {sorted(strangers)[0]}" if strangers else "")
                + f" (at most {100 * LIFTED_FENCE_SHARE * 4:.0f}% outside and {100 * LIFTED_FENCE_SHARE:.1f}% foreign allowed)")
    check_fence_side(report, components, config, box, units)
    return box


def check_fence_side(report, components, config, box, units):
    """Tap units just south of the register file."""
    pattern = config.get("TILE_TAP_INSTANCES", "")
    taps = [component for name, component in components.items() if pattern and fnmatchcase(name, pattern)]
    if not taps:
        report.item("fence side", False, f"no tap unit instance matches '{pattern}'")
        return
    ys = sorted(component["y"] for component in taps)
    median = ys[len(ys) // 2]
    top = ys[int(0.98 * (len(ys) - 1))]
    gap = (box[1] - top) / units
    passed = median < box[1] and gap <= 5.0
    report.item("fence side", passed,
                f"{len(taps)} tap unit cells, median y {median / units:.1f} um, top {gap:.1f} um below the fence's south side")


def check_units(report, layout, config, rf_box):
    """Units from the pin edge northward, and the tap units side by side."""
    units = layout["units"]
    components = layout["components"]
    port_flops, pin_side, taps = [], [], defaultdict(list)
    pin_patterns = config.get("TILE_PIN_SIDE_INSTANCES", "").split()
    tap_pattern = config.get("TILE_TAP_INSTANCES", "")
    for name, component in components.items():
        y = component["y"] / units
        if "." not in name and FLOP.match(component["master"]):
            port_flops.append(y)
        elif any(fnmatchcase(name, pattern) for pattern in pin_patterns):
            pin_side.append(y)
        elif tap_pattern and fnmatchcase(name, tap_pattern):
            taps[name.split(".", 1)[0]].append((component["x"] / units, y))
    fence = [rf_box[1] / units] if rf_box else []
    if not (port_flops and pin_side and taps and fence):
        report.item("unit order", False, "port registers, slice buffers, tap units or the fence not found")
        return

    def median(values):
        return sorted(values)[len(values) // 2]

    order = [median(port_flops), median(pin_side), median([y for unit in taps.values() for _, y in unit]), min(fence)]
    columns = [(median([x for x, _ in taps[unit]]), median([y for _, y in taps[unit]]))
               for unit in sorted(taps, key=lambda name: int(re.sub(r"\D", "", name) or 0))]
    rising = all(a < b for a, b in zip(order, order[1:]))
    side_by_side = all(b[0] - a[0] >= 5.0 for a, b in zip(columns, columns[1:])) and \
        max(y for _, y in columns) - min(y for _, y in columns) <= 5.0
    report.item("unit order", rising and side_by_side,
                "median y of port registers {:.1f}, slice buffers and scheduler {:.1f}, tap units {:.1f}, fence from {:.1f} um; "
                "tap unit columns at x {}".format(*order, ", ".join(f"{x:.1f}" for x, _ in columns)))


def check_threshold(report, layout, macros):
    """SLVT share among logic cells, ties included as in the placed cell count."""
    components = layout["components"]
    declared = layout["declared_components"]
    if declared is None:
        report.item("threshold", False, "no COMPONENTS section in the DEF")
        return
    if not components or declared != len(components):
        report.item("threshold", False, f"{len(components)} components read, the DEF declares {declared}")
        return

    # Sort instances into logic cells by flavour, physical cells and tiles
    counts = defaultdict(int)
    physical = blocks = 0
    unknown = []
    for name, component in components.items():
        master = component["master"]
        flavour = re.search(r"_ASAP7_75t_(SL|L|R|SRAM)$", master)
        if master.startswith(PHYSICAL_ONLY):
            physical += 1
        elif flavour:
            counts[flavour.group(1)] += 1
        elif macros.get(master, {}).get("class") == "BLOCK":
            blocks += 1
        else:
            unknown.append(f"{name} ({master})")

    # Compare the share with the limit
    total = sum(counts.values())
    share = counts["SL"] / total if total else 1.0
    passed = total > 0 and not unknown and share <= MAX_SLVT
    flavours = f"LVT {counts['L']:,}, RVT {counts['R']:,}" + (f", SRAM {counts['SRAM']:,}" if counts["SRAM"] else "")
    left_out = f"{physical:,} taps, fill and decap" + (f" and {blocks} hardened tiles" if blocks else "")
    report.item("threshold", passed,
                f"SLVT {counts['SL']:,} of {total:,} logic cells ({100 * share:.1f}%, at most {100 * MAX_SLVT:.0f}%), "
                f"{flavours}; {left_out} left out"
                + (f"; {len(unknown)} instance(s) of unknown masters, such as {unknown[0]}" if unknown else ""))


def check_pins(report, layout, level):
    pins = layout["pins"]
    die = layout["die"]
    wrong = []
    for name, pin in sorted(pins.items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if not pin["placed"] or not pin["shapes"]:
            wrong.append(f"{name} unplaced")
            continue
        sides = pin_side(pin, die)
        layers = {shape[0] for shape in pin["shapes"]}
        if level == "bkr_tile":
            wanted = "south"
            allowed = LEVELS[level]["pin_layers"]
            if sides != {wanted} or not layers <= allowed:
                wrong.append(f"{name} on {'/'.join(sorted(sides)) or 'no edge'} {'/'.join(sorted(layers))}")
        else:
            wanted = next((side for pattern, side in TOP_PIN_SIDES if fnmatchcase(name, pattern)), None)
            if wanted and sides != {wanted}:
                wrong.append(f"{name} on {'/'.join(sorted(sides)) or 'no edge'}")
    signals = sum(1 for pin in pins.values() if pin["use"] not in ("POWER", "GROUND"))
    rule = "south edge on M3/M5" if level == "bkr_tile" else "west and east edges by port"
    report.item("pins", not wrong, f"{signals - len(wrong)} of {signals} signal pins on the {rule}"
                + (f"; {len(wrong)} not, such as {', '.join(wrong[:3])}" if wrong else ""))

    if level == "bkr_tile":
        supply = {shape[0] for pin in pins.values() if pin["use"] in ("POWER", "GROUND") for shape in pin["shapes"]}
        nets = {name for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND")}
        report.item("supply pins", supply == {"M5"} and {"VDD", "VSS"} <= nets,
                    f"{', '.join(sorted(nets))} on {', '.join(sorted(supply)) or 'nothing'}")


def check_orientation(report, layout, macros, level):
    units = layout["units"]
    row_orient = {row[1]: row[2] for row in layout["rows"]}
    legal = {"N": {"N", "FN"}, "FS": {"FS", "S"}, "S": {"S", "FS"}, "FN": {"FN", "N"}}
    wrong = []
    blocks = []
    for name, component in layout["components"].items():
        cell = macros.get(component["master"])
        if cell and cell["class"] == "BLOCK":
            blocks.append((name, component))
            continue
        orient = row_orient.get(component["y"])
        if component["status"] == "UNPLACED":
            wrong.append(f"{name} unplaced")
        elif orient is None or component["orient"] not in legal.get(orient, {orient}):
            wrong.append(f"{name} {component['orient']}")
    if level == "bkr_top":
        tiles = sorted(blocks, key=lambda item: int(re.sub(r"\D", "", item[0]) or 0))
        if not tiles:
            report.item("tiles", False, "no hardened tile is placed")
        else:
            middle = (layout["die"][1] + layout["die"][3]) / 2
            for name, component in tiles:
                column = int(re.sub(r"\D", "", name) or 0)
                north = component["y"] > middle
                want = "N" if column % 2 == 0 else "FS"
                if north != (column % 2 == 0) or component["orient"] != want:
                    wrong.append(f"{name} {component['orient']} in the {'north' if north else 'south'} row")
            by_column = {int(re.sub(r"\D", "", name) or 0): component for name, component in tiles}
            offsets = [abs(by_column[2 * k]["x"] - by_column[2 * k + 1]["x"]) / units
                       for k in range(len(by_column) // 2) if 2 * k + 1 in by_column and 2 * k in by_column]
            report.item("tile pairs", bool(offsets) and max(offsets) == 0,
                        f"{len(offsets)} pairs, largest x offset {max(offsets or [0]):.2f} um")
            check_channels(report, tiles, macros, units)
    report.item("orientation", not wrong,
                f"{len(layout['components']) - len(wrong)} instances in legal orientation"
                + (f"; {len(wrong)} not, such as {', '.join(wrong[:3])}" if wrong else ""))


def check_channels(report, tiles, macros, units):
    rows = defaultdict(list)
    for name, component in tiles:
        rows[component["y"]].append(component)
    gaps = []
    for members in rows.values():
        members.sort(key=lambda component: component["x"])
        for left, right in zip(members, members[1:]):
            width = macros[left["master"]]["width"]
            gaps.append((right["x"] - left["x"]) / units - width)
    report.item("channels", bool(gaps) and max(gaps) <= MAX_CHANNEL_UM and min(gaps) > 0,
                f"channels between tiles {min(gaps or [0]):.1f} to {max(gaps or [0]):.1f} um, at most {MAX_CHANNEL_UM:.0f}")


def check_layers(report, layout, layers, config, level):
    wanted = LEVELS[level]["top_layer"]
    given = config.get("MAX_ROUTING_LAYER", "")
    used = set(layout["signal_layers"])
    for pin in layout["pins"].values():
        if pin["use"] not in ("POWER", "GROUND"):
            used |= {shape[0] for shape in pin["shapes"]}
    # The tile's grid stays at or below its top layer too; the top's mesh may
    # use the layers above, which carry power only
    if level == "bkr_tile":
        used |= set(layout["special_layers"])
        for pin in layout["pins"].values():
            used |= {shape[0] for shape in pin["shapes"]}
    order = {name: index for index, name in enumerate(layers)}
    above = sorted(layer for layer in used if order.get(layer, 0) > order.get(wanted, 0))
    passed = given == wanted and not above
    report.item("routing layers", passed,
                f"MAX_ROUTING_LAYER {given or 'unset'}, wanted {wanted}; layers in use {', '.join(sorted(used)) or 'none'}"
                + (f"; above {wanted}: {', '.join(above)}" if above else ""))


def check_scan(report, layout, macros, config):
    components = layout["components"]
    nets = layout["nets"]
    pin_net = {}
    for net, pins in nets.items():
        for instance, pin in pins:
            pin_net[(instance, pin)] = net

    def direction(instance, pin):
        if instance == "PIN":
            return "PORT"
        master = components.get(instance, {}).get("master")
        return macros.get(master, {}).get("pins", {}).get(pin, "INPUT")

    def driver(net):
        for instance, pin in nets.get(net, []):
            if instance == "PIN":
                if layout["pins"].get(pin, {}).get("direction") == "INPUT":
                    return instance, pin
            elif direction(instance, pin) == "OUTPUT":
                return instance, pin
        return None

    def source(instance, pin, limit=64):
        """Follow a pin back through buffers, inverters and clock gates to a flop or a port."""
        for _ in range(limit):
            net = pin_net.get((instance, pin))
            if net is None:
                return None
            found = driver(net)
            if found is None:
                return None
            instance, pin = found
            if instance == "PIN":
                return ("PIN", pin)
            master = components[instance]["master"]
            if BUFFER_LIKE.match(master):
                pin = "A"
            elif CLOCK_GATE.match(master):
                pin = "CLK"
            else:
                return instance, master
        return None

    flops = {name: component for name, component in components.items() if FLOP.match(component["master"])}
    scan = {name for name, component in flops.items() if SCAN_FLOP.match(component["master"])}
    excluded_patterns = config.get("SCAN_EXCLUDE_INSTANCES", "").split()
    excluded = sorted(name for name in set(flops) - scan
                      if any(fnmatch.fnmatchcase(name, pattern) for pattern in excluded_patterns))
    plain = sorted(set(flops) - scan - set(excluded))
    domains = {}
    for name in flops:
        clock = source(name, "CLK")
        domains[name] = clock[1] if clock and clock[0] == "PIN" else "unknown"
    open_si = [name for name in scan if (name, "SI") not in pin_net]
    problems = []
    if plain:
        problems.append(f"{len(plain)} flops without scan, such as {plain[0]}")
    if not scan:
        report.item("scan chains", False, "no scan flops")
        return
    if open_si:
        problems.append(f"not stitched yet: {len(open_si)} of {len(scan)} scan flops have SI open")
        report.item("scan chains", False, "; ".join(problems))
        return

    # Walk each chain back from its scan output to a scan input. A hardened
    # block passes chain k from its scan_in[k] to its scan_out[k].
    lengths = []
    mixed = []
    broken = []
    through = 0
    on_chain = set()
    for port in sorted(pin for pin in layout["pins"] if pin.startswith("scan_out")):
        net = pin_net.get(("PIN", port))
        found = driver(net) if net else None
        members = []
        while found and found[0] != "PIN":
            instance, pin = found
            master = components[instance]["master"]
            chain = re.match(r"scan_out\[(\d+)\]$", pin)
            if BUFFER_LIKE.match(master):
                found = driver(pin_net.get((instance, "A")))
                continue
            if macros.get(master, {}).get("class") == "BLOCK" and chain:
                through += 1
                found = driver(pin_net.get((instance, f"scan_in[{chain.group(1)}]")))
                continue
            if instance in on_chain or instance not in scan:
                break
            on_chain.add(instance)
            members.append(instance)
            found = driver(pin_net.get((instance, "SI")))
        if not (found and found[0] == "PIN" and found[1].startswith("scan_in")):
            broken.append(port)
        lengths.append(len(members))
        if len({domains[name] for name in members}) > 1:
            mixed.append(port)
    off_chain = len(scan - on_chain)
    if lengths and max(lengths) > MAX_CHAIN:
        problems.append(f"longest chain {max(lengths)} flops, over {MAX_CHAIN}")
    if mixed:
        problems.append(f"{len(mixed)} chains cross clock domains, such as {mixed[0]}")
    if off_chain:
        problems.append(f"{off_chain} scan flops on no chain")
    if broken:
        problems.append(f"{len(broken)} chains do not reach a scan input, such as {broken[0]}")
    report.item("scan chains", not problems,
                f"{len(lengths)} chains of {min(lengths or [0])} to {max(lengths or [0])} flops"
                + (f", {through} passes through hardened blocks" if through else "")
                + (f", {len(excluded)} flops left out by SCAN_EXCLUDE_INSTANCES" if excluded else "")
                + ("; " + "; ".join(problems) if problems else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--config", required=True, help="the level's flow config.mk")
    args = parser.parse_args()

    print(f"check_floorplan: reading {args.config} and {args.def_file}", flush=True)
    config = read_config(args.config)
    layers, macros = read_lef(lef_files(config))
    layout = read_def(args.def_file)
    level = layout["design"]
    if level not in LEVELS:
        print(f"FAIL  level            unknown design {level}")
        return 1
    print(f"check_floorplan: {level}, {len(layout['components'])} instances, {len(layout['pins'])} pins", flush=True)

    report = Report()
    check_outline(report, layout, config)
    check_utilization(report, layout, macros, config, level)
    if level == "bkr_tile":
        rf_box = check_fence(report, layout, macros, config)
        check_units(report, layout, config, rf_box)
    check_threshold(report, layout, macros)
    check_pins(report, layout, level)
    check_orientation(report, layout, macros, level)
    check_layers(report, layout, layers, config, level)
    check_scan(report, layout, macros, config)

    print(f"check_floorplan: {report.failed} item(s) failed" if report.failed else "check_floorplan: all items passed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
