#!/usr/bin/env python3
# ==============================================================================
# check_views.py : hand-off views agree on pins and corners
# ==============================================================================

import argparse
import os
import re
import subprocess
import sys


class CannotRun(Exception):
    pass


def read_text(path):
    try:
        with open(path, encoding="ascii", errors="replace") as stream:
            return stream.read()
    except OSError as error:
        raise CannotRun(f"{path}: {error.strerror}")


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

def netlist_pins(path, design):
    text = read_text(path)
    found = re.search(r"^\s*module\s+" + re.escape(design) + r"\b(.*?)^\s*endmodule",
                      text, re.S | re.M)
    if not found:
        raise CannotRun(f"{path} has no module {design}")
    pins = {}
    declaration = r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);"
    for direction, high, low, names in re.findall(declaration, found.group(1), re.M):
        for name in names.split(","):
            name = name.strip()
            if high == "":
                pins[name] = direction
                continue
            step = 1 if int(low) >= int(high) else -1
            for bit in range(int(high), int(low) + step, step):
                pins[f"{name}[{bit}]"] = direction
    if not pins:
        raise CannotRun(f"{path}: module {design} declares no port")
    return pins


# ------------------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------------------

def lef_pins(path, design):
    text = read_text(path)
    found = re.search(r"^\s*MACRO\s+" + re.escape(design) + r"\s*$(.*?)^\s*END\s+"
                      + re.escape(design) + r"\s*$", text, re.S | re.M)
    if not found:
        raise CannotRun(f"{path} has no macro {design}")
    signals = {}
    supplies = {}
    for name, body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$",
                                 found.group(1), re.S | re.M):
        direction = re.search(r"\bDIRECTION\s+(\w+)", body)
        use = re.search(r"\bUSE\s+(\w+)", body)
        use = use.group(1).lower() if use else "signal"
        if use in ("power", "ground"):
            supplies[name] = (use, set(re.findall(r"\bLAYER\s+(\S+)\s*;", body)))
        else:
            signals[name] = direction.group(1).lower() if direction else "none"
    return signals, supplies


# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


def liberty_groups(path):
    """Nested groups as (kind, arguments, attributes, children)."""
    text = read_text(path)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    position = 0
    stack = [("file", [], {}, [])]
    try:
        while position < len(tokens):
            token = tokens[position]
            if token == "}":
                group = stack.pop()
                stack[-1][3].append(group)
                position += 1
                continue
            if tokens[position + 1] == ":":
                end = tokens.index(";", position)
                stack[-1][2][token] = " ".join(tokens[position + 2:end]).strip('"')
                position = end + 1
                continue
            if tokens[position + 1] != "(":
                raise CannotRun(f"{path}: unexpected '{token}'")
            end = tokens.index(")", position)
            arguments = [word.strip('"') for word in tokens[position + 2:end] if word != ","]
            position = end + 1
            if position < len(tokens) and tokens[position] == "{":
                stack.append((token, arguments, {}, []))
                position += 1
            else:
                stack[-1][2].setdefault(token, arguments)
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
    except (IndexError, ValueError):
        raise CannotRun(f"{path}: Liberty ends early")
    if len(stack) != 1:
        raise CannotRun(f"{path}: unbalanced braces")
    return stack[0][3]


def children(group, kind):
    return [child for child in group[3] if child[0] == kind]


def clock_to_output(path, design):
    """{output pin: (least, greatest)} of the intrinsic clock-to-output delay,
    the first entry of every edge-triggered cell_rise and cell_fall table."""
    libraries = liberty_groups(path)
    if len(libraries) != 1 or libraries[0][0] != "library":
        raise CannotRun(f"{path} does not hold one library")
    cells = [cell for cell in children(libraries[0], "cell") if cell[1] == [design]]
    if len(cells) != 1:
        raise CannotRun(f"{path} has no cell {design}")
    pins = children(cells[0], "pin")
    for bus in children(cells[0], "bus"):
        pins += children(bus, "pin")
    delays = {}
    for pin in pins:
        values = []
        for timing in children(pin, "timing"):
            if timing[2].get("timing_type") not in ("rising_edge", "falling_edge"):
                continue
            for table in children(timing, "cell_rise") + children(timing, "cell_fall"):
                first = re.search(r"-?[\d.]+(?:e-?\d+)?", " ".join(table[2].get("values", [])))
                if first:
                    values.append(float(first.group(0)))
        if values:
            delays[pin[1][0]] = (min(values), max(values))
    if not delays:
        raise CannotRun(f"{path}: no clock-to-output arc")
    return delays


def timer_pins(command, script, design, views):
    environment = dict(os.environ, VIEWS_CELL=design,
                       VIEWS_LIBERTY=" ".join(f"{view} {path}" for view, path in views))
    try:
        result = subprocess.run(command.split() + ["-exit", script], env=environment,
                                capture_output=True, text=True, timeout=300)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise CannotRun(f"timer: {error}")
    pins = {view: {} for view, _ in views}
    libraries = {}
    for line in result.stdout.splitlines():
        words = line.split()
        if len(words) == 4 and words[0] == "PIN":
            pins[words[1]][words[2]] = words[3]
        elif len(words) == 3 and words[0] == "LIBRARY":
            libraries[words[1]] = words[2]
    if result.returncode != 0 or len(libraries) != len(views):
        lines = (result.stdout + result.stderr).strip().splitlines()
        raise CannotRun("timer failed:\n  " + "\n  ".join(lines[-10:]))
    return libraries, pins


# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------

def bus_names(bits):
    """Pin bits folded into NAME[HIGH:LOW] for the report."""
    ranges = {}
    for bit in bits:
        found = re.fullmatch(r"(.+)\[(\d+)\]", bit)
        if found:
            ranges.setdefault(found.group(1), []).append(int(found.group(2)))
        else:
            ranges[bit] = None
    names = []
    for name, indices in sorted(ranges.items()):
        if indices is None:
            names.append(name)
        elif len(indices) == 1:
            names.append(f"{name}[{indices[0]}]")
        else:
            names.append(f"{name}[{max(indices)}:{min(indices)}]")
    return ", ".join(names)


def compare_pins(reference, other, label, failures):
    missing = sorted(set(reference) - set(other))
    extra = sorted(set(other) - set(reference))
    turned = sorted(name for name in set(reference) & set(other)
                    if reference[name] != other[name])
    if missing:
        failures.append(f"{label} lacks {bus_names(missing)}")
    if extra:
        failures.append(f"{label} has pins the netlist lacks: {bus_names(extra)}")
    for name in turned:
        failures.append(f"{label} has {name} as {other[name]}, the netlist as {reference[name]}")


def main():
    parser = argparse.ArgumentParser(description="Check that the hand-off views agree.")
    parser.add_argument("--design", default="tororo_cpt")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--ss", required=True, help="Liberty view at SS")
    parser.add_argument("--ff", required=True, help="Liberty view at FF")
    parser.add_argument("--supply-layer", default="M9")
    parser.add_argument("--timer", default=os.environ.get("STA", "sta -no_splash"))
    parser.add_argument("--timer-script",
                        default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                             "check_views.tcl"))
    arguments = parser.parse_args()

    failures = []
    try:
        netlist = netlist_pins(arguments.netlist, arguments.design)
        lef_signals, lef_supplies = lef_pins(arguments.lef, arguments.design)
        views = [("ss", arguments.ss), ("ff", arguments.ff)]
        libraries, liberty = timer_pins(arguments.timer, arguments.timer_script,
                                        arguments.design, views)
        delays = {view: clock_to_output(path, arguments.design) for view, path in views}
    except CannotRun as error:
        print(f"ERROR {error}")
        return 2

    # Pins
    compare_pins(netlist, lef_signals, "LEF", failures)
    for view, _ in views:
        signals = {name: direction.replace("bidirect", "inout")
                   for name, direction in liberty[view].items()
                   if direction not in ("power", "ground")}
        compare_pins(netlist, signals, f"{view.upper()} Liberty", failures)

    # Supplies
    for name, use in (("VDD", "power"), ("VSS", "ground")):
        if name not in lef_supplies:
            failures.append(f"LEF has no supply pin {name}")
        else:
            lef_use, layers = lef_supplies[name]
            if lef_use != use or layers != {arguments.supply_layer}:
                failures.append(f"LEF pin {name} is {lef_use} on {' '.join(sorted(layers))}, "
                                f"expected {use} on {arguments.supply_layer}")
        for view, _ in views:
            if liberty[view].get(name) != use:
                failures.append(f"{view.upper()} Liberty has no {use} pin {name}")

    # Corners
    if libraries["ss"] == libraries["ff"]:
        failures.append(f"both Liberty views are library {libraries['ss']}")
    slower = []
    for pin in sorted(set(delays["ss"]) | set(delays["ff"])):
        if pin not in delays["ss"] or pin not in delays["ff"]:
            failures.append(f"clock-to-output of {pin} is in one Liberty view only")
            continue
        if not all(fast < slow for fast, slow in zip(delays["ff"][pin], delays["ss"][pin])):
            slower.append(pin)
    if slower:
        failures.append(f"FF clock-to-output is not below SS at {len(slower)} of "
                        f"{len(delays['ss'])} outputs: {bus_names(slower)}")

    print(f"Views of {arguments.design}")
    print(f"  {'view':<12} {'signal pins':>11}")
    print(f"  {'netlist':<12} {len(netlist):>11}")
    print(f"  {'LEF':<12} {len(lef_signals):>11}")
    for view, _ in views:
        count = sum(1 for direction in liberty[view].values()
                    if direction not in ("power", "ground"))
        print(f"  {libraries[view]:<12} {count:>11}")
    print(f"  {'view':<12} {'clock-to-output, ps':>24}")
    for view, _ in views:
        least = min(low for low, _ in delays[view].values())
        greatest = max(high for _, high in delays[view].values())
        print(f"  {libraries[view]:<12} {least:>11.1f} to {greatest:>7.1f}")
    for failure in failures:
        print(f"FAIL {failure}")
    print("Views disagree" if failures else "Views agree")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
