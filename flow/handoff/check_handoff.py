#!/usr/bin/env python3
"""Read the hand-off views back in sta."""

import argparse
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
LEVELS = ("bkr_tile", "bkr_top")
CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")


def run_sta(folder, **settings):
    env = dict(os.environ, CHECK_FOLDER=folder, **{f"CHECK_{key.upper()}": value for key, value in settings.items()})
    env.setdefault("FLOW_HOME", "/opt/orfs/flow")
    done = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", os.path.join(HERE, "check_views.tcl")],
                          env=env, capture_output=True, text=True)
    return done.returncode, done.stdout + done.stderr


def check_liberty(folder, name):
    code, text = run_sta(folder, task="liberty", lib=os.path.join(folder, name))
    said = [line for line in text.splitlines() if line.startswith("check:")]
    print("\n".join(said) or text)
    return code == 0 and not any("FAIL" in line for line in said)


def check_sdc(folder, level, mode):
    name = f"{level}.{mode}.sdc"
    with open(os.path.join(folder, name)) as handle:
        text = handle.read()
    body = "\n".join(line for line in text.splitlines() if not line.lstrip().startswith("#"))
    problems = []
    if re.search(r"^\s*source\b", body, re.MULTILINE):
        problems.append("sources another file")
    if "$" in body.replace("$_", ""):
        problems.append("uses a variable")
    if "-reference_pin" in body and not re.search(r"^# \w+: \S+, against a mean", text, re.MULTILINE):
        problems.append("does not state the reference of its port delays")
    code, output = run_sta(folder, task="sdc", level=level, mode=mode, corner="SS")
    reading = output.split("check: reading", 1)[-1].split("check: SDC read", 1)[0]
    if code != 0 or "check: done" not in output:
        problems.append("does not time in sta: " + " ".join(line for line in output.splitlines() if "FAIL" in line or "Error" in line))
    problems += [f"sta says: {line.strip()}" for line in reading.splitlines() if re.match(r"\s*(Warning|Error)", line)]
    for line in output.splitlines():
        if line.startswith("worst slack") or "Found" in line or "unclocked" in line or "unconstrained" in line:
            print(f"check: {name}: {line.strip()}")
    if problems:
        print(f"check: FAIL {name} " + "; ".join(problems))
        return False
    print(f"check: {name} reads alone with {level}.v and {level}_SS.spef")
    return True


def clock_to_output(path, pin, clock):
    """The smallest rise delay from the clock to an output pin, in the library's unit."""
    with open(path) as handle:
        text = handle.read()
    start = re.search(r"\bpin\s*\(\s*\"?" + re.escape(pin) + r"\"?\s*\)", text)
    if not start:
        sys.exit(f"check: {path} has no pin {pin}")
    block = text[start.end():]
    timing = re.search(r"related_pin\s*:\s*\"?" + re.escape(clock) + r"\"?\s*;(.*?)cell_rise\s*\([^)]*\)\s*\{(.*?)\}", block, re.S)
    if not timing:
        sys.exit(f"check: {path} has no arc from {clock} to {pin}")
    values = re.search(r"values\s*\((.*?)\)\s*;", timing.group(2), re.S).group(1)
    return min(float(number) for number in re.findall(r"-?\d+\.?\d*(?:e-?\d+)?", values))


def check_fast_model(folder, level, pin, clock):
    slow = clock_to_output(os.path.join(folder, f"{level}_SS.lib"), pin, clock)
    fast = clock_to_output(os.path.join(folder, f"{level}_FF.lib"), pin, clock)
    print(f"check: {level} {clock} to {pin}: SS {slow:.1f}, FF {fast:.1f}")
    if not fast < 0.9 * slow:
        print(f"check: FAIL {level}_FF.lib has the slow clock-to-output at {pin}")
        return False
    return True


def cell_leakage(path):
    """The cell_leakage_power of a view in the library's unit, or None."""
    with open(path) as handle:
        found = re.findall(r"\bcell_leakage_power\s*:\s*([-\d.eE+]+)\s*;", handle.read())
    return float(found[0]) if len(found) == 1 else None


def check_leakage(folder, tiles):
    """Each view carries one positive leakage, more at SS than at TT, and the
    top's takes in its tiles'."""
    values = {}
    ok = True
    for level in LEVELS:
        for corner in CORNERS:
            value = cell_leakage(os.path.join(folder, f"{level}_{corner}.lib"))
            if value is None or value <= 0:
                print(f"check: FAIL {level}_{corner}.lib has no single positive cell_leakage_power")
                ok = False
                continue
            values[level, corner] = value
            print(f"check: {level}_{corner}.lib leaks {value * 1e-9:.4f} mW")
    for level in LEVELS:
        if (level, "SS") in values and (level, "TT") in values and not values[level, "SS"] > values[level, "TT"]:
            print(f"check: FAIL {level}_SS.lib leaks no more than {level}_TT.lib")
            ok = False
    for corner in CORNERS:
        if ("bkr_top", corner) in values and ("bkr_tile", corner) in values \
                and not values["bkr_top", corner] > tiles * values["bkr_tile", corner]:
            print(f"check: FAIL bkr_top_{corner}.lib leaks less than its {tiles} tiles")
            ok = False
    return ok


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--folder", default="build/handoff")
    parser.add_argument("--tiles", type=int, default=16, help="tiles in the top")
    args = parser.parse_args()

    results = []
    for level in LEVELS:
        for corner in CORNERS:
            results.append(check_liberty(args.folder, f"{level}_{corner}.lib"))
    for level in LEVELS:
        for mode in MODES:
            results.append(check_sdc(args.folder, level, mode))
    results.append(check_fast_model(args.folder, "bkr_tile", "bcast_credit", "core_clk"))
    results.append(check_fast_model(args.folder, "bkr_top", "pix_valid", "core_clk"))
    results.append(check_leakage(args.folder, args.tiles))

    failed = results.count(False)
    print(f"check-handoff: {len(results) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
