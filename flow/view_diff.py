#!/usr/bin/env python3
# =============================================================================
# view_diff.py : LEF and Liberty of two top abstracts compared
# =============================================================================

import argparse
import math
import re
import sys
from pathlib import Path

CORNERS = ("slow", "typ", "fast")
DELAY_TABLES = ("cell_rise", "cell_fall")
SLEW_TABLES = ("rise_transition", "fall_transition")
CONSTRAINT_TABLES = ("rise_constraint", "fall_constraint")
PIN_FIGURES = ("capacitance", "rise_capacitance", "fall_capacitance", "max_transition", "max_capacitance")

# The timing model writes 5 significant digits, so a difference of one unit
# in the last digit of either number is rounding
SIGNIFICANT_DIGITS = 5


# =============================================================================
# LEF
# =============================================================================


def lef_shapes(path):
    """Macro size, pins and obstructions of a LEF, as comparable sets."""
    size = None
    pins = {}
    obstructions = set()
    section = None
    layer = None
    for raw in path.read_text().splitlines():
        words = raw.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            section = ("pin", words[1])
            pins[words[1]] = {"direction": None, "use": None, "shapes": set(), "antenna": set()}
        elif words[0] == "OBS":
            section = ("obs", None)
        elif words[0] == "END" and section and len(words) > 1 and section[0] == "pin" and words[1] == section[1]:
            section = None
        elif words[0] == "END" and section and section[0] == "obs" and len(words) == 1:
            section = None
        elif section and words[0] == "DIRECTION":
            pins[section[1]]["direction"] = words[1]
        elif section and words[0] == "USE":
            pins[section[1]]["use"] = words[1]
        elif section and section[0] == "pin" and words[0].startswith("ANTENNA"):
            pins[section[1]]["antenna"].add(" ".join(words))
        elif section and words[0] == "LAYER":
            layer = words[1]
        elif section and words[0] == "RECT":
            shape = (layer,) + tuple(round(float(value), 4) for value in words[-4:])
            if section[0] == "pin":
                pins[section[1]]["shapes"].add(shape)
            else:
                obstructions.add(shape)
    return size, pins, obstructions


def compare_lef(base, new):
    base_size, base_pins, base_obs = lef_shapes(base)
    new_size, new_pins, new_obs = lef_shapes(new)
    lines = [f"LEF {new.name}: {len(new_pins)} pins, {sum(len(pin['shapes']) for pin in new_pins.values())} pin shapes, "
             f"{len(new_obs)} obstruction shapes"]
    differences = 0
    if base_size != new_size:
        lines.append(f"  size {base_size} -> {new_size}")
        differences += 1
    for name in sorted(set(base_pins) ^ set(new_pins)):
        lines.append(f"  pin {name} only in {'base' if name in base_pins else 'new'}")
        differences += 1
    for name in sorted(set(base_pins) & set(new_pins)):
        old, now = base_pins[name], new_pins[name]
        if (old["direction"], old["use"]) != (now["direction"], now["use"]):
            lines.append(f"  pin {name}: {old['direction']} {old['use']} -> {now['direction']} {now['use']}")
            differences += 1
        if old["antenna"] != now["antenna"]:
            lines.append(f"  pin {name}: antenna figures " + ", ".join(sorted(old["antenna"] - now["antenna"]))
                         + " -> " + ", ".join(sorted(now["antenna"] - old["antenna"])))
            differences += 1
        if old["shapes"] != now["shapes"]:
            lines.append(f"  pin {name}: {len(old['shapes'] - now['shapes'])} shapes gone, "
                         f"{len(now['shapes'] - old['shapes'])} new")
            differences += 1
    if base_obs != new_obs:
        by_layer = {}
        for shape in base_obs ^ new_obs:
            by_layer[shape[0]] = by_layer.get(shape[0], 0) + 1
        lines.append(f"  obstructions: {len(base_obs - new_obs)} gone, {len(new_obs - base_obs)} new, "
                     + ", ".join(f"{layer} {count}" for layer, count in sorted(by_layer.items())))
        differences += 1
    lines.append(f"LEF {new.name}: {differences} differences")
    return lines, differences


# =============================================================================
# Liberty
# =============================================================================

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|/\*.*?\*/|\\\n|[{}();:,]|[^\s{}();:,"]+', re.S)


class Group:
    def __init__(self, kind, arguments):
        self.kind, self.arguments = kind, arguments
        self.attributes = {}
        self.children = []


def parse_liberty(text):
    """Groups and attributes of a Liberty file, as a tree of Group."""
    tokens = [token for token in TOKEN.findall(text) if not token.startswith("/*") and token != "\\\n"]
    root = Group("root", [])
    stack = [root]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            stack.pop()
            position += 1
            continue
        if token == ";":
            position += 1
            continue
        name = token
        following = tokens[position + 1] if position + 1 < len(tokens) else ""
        if following == ":":
            stack[-1].attributes[name] = tokens[position + 2].strip('"')
            position += 3
            continue
        if following != "(":
            raise ValueError(f"unparsed Liberty at token {position}: {name} {following}")
        arguments = []
        position += 2
        while tokens[position] != ")":
            if tokens[position] != ",":
                arguments.append(tokens[position].strip('"'))
            position += 1
        position += 1
        if position < len(tokens) and tokens[position] == "{":
            group = Group(name, arguments)
            stack[-1].children.append(group)
            stack.append(group)
            position += 1
        else:
            stack[-1].attributes[name] = arguments
    return root


def numbers(argument):
    return [float(value) for value in argument.split(",") if value.strip()]


def timing_arcs(path):
    """Pin figures and timing tables of the one cell, keyed by pin and arc."""
    library = parse_liberty(path.read_text()).children[0]
    templates = {}
    for group in library.children:
        if group.kind == "lu_table_template":
            templates[group.arguments[0]] = {key: group.attributes[key] for key in ("index_1", "index_2")
                                             if key in group.attributes}
    cell = next(group for group in library.children if group.kind == "cell")

    pins = {}
    arcs = {}

    def visit(pin):
        name = pin.arguments[0]
        pins[name] = {key: pin.attributes.get(key) for key in PIN_FIGURES + ("direction",)}
        seen = {}
        for timing in (group for group in pin.children if group.kind == "timing"):
            # An early and a late group share pin, type and sense; sdf_cond marks the early one
            key = (name, timing.attributes.get("related_pin"), timing.attributes.get("timing_type", "combinational"),
                   timing.attributes.get("timing_sense", ""), "early" if "sdf_cond" in timing.attributes else "late")
            seen[key] = seen.get(key, 0) + 1
            key += (seen[key],)
            tables = {}
            for table in timing.children:
                index = dict(templates.get(table.arguments[0], {}) if table.arguments else {})
                index.update({key: table.attributes[key] for key in ("index_1", "index_2") if key in table.attributes})
                values = [numbers(row) for row in table.attributes["values"]]
                tables[table.kind] = ({key: numbers(value[0]) for key, value in index.items()}, values)
            arcs[key] = tables

    for group in cell.children:
        if group.kind == "pin":
            visit(group)
        elif group.kind == "bus":
            for member in group.children:
                if member.kind == "pin":
                    visit(member)
    return pins, arcs


def last_digit(value):
    return 10.0 ** (math.floor(math.log10(abs(value))) - SIGNIFICANT_DIGITS + 1) if value else 0.0


def port_of(pin):
    return re.sub(r"\[\d+\]$", "", pin)


def compare_liberty(base, new):
    base_pins, base_arcs = timing_arcs(base)
    new_pins, new_arcs = timing_arcs(new)
    lines = [f"Liberty {new.name}: {len(new_pins)} pins, {len(new_arcs)} timing groups"]
    differences = 0

    for name in sorted(set(base_pins) ^ set(new_pins)):
        lines.append(f"  pin {name} only in {'base' if name in base_pins else 'new'}")
        differences += 1
    for key in sorted(set(base_arcs) ^ set(new_arcs), key=str):
        lines.append(f"  arc {' '.join(map(str, key))} only in {'base' if key in base_arcs else 'new'}")
        differences += 1

    # Pin figures
    moved_figures = {}
    for name in sorted(set(base_pins) & set(new_pins)):
        for figure in PIN_FIGURES:
            old, now = base_pins[name][figure], new_pins[name][figure]
            if old != now:
                delta = float(now) - float(old) if old is not None and now is not None else None
                moved_figures.setdefault(figure, []).append((name, old, now, delta))
    for figure, moved in sorted(moved_figures.items()):
        lines.append(f"  {figure}: " + ", ".join(f"{name} {old} -> {now}" for name, old, now, _ in moved))
        differences += len(moved)

    # Tables, per port: worst change of each kind and the arcs that carry it
    ports = {}
    reindexed = 0
    for key in sorted(set(base_arcs) & set(new_arcs), key=str):
        for kind in sorted(set(base_arcs[key]) | set(new_arcs[key])):
            if kind not in base_arcs[key] or kind not in new_arcs[key]:
                lines.append(f"  {kind} of {' '.join(map(str, key))} only in {'base' if kind in base_arcs[key] else 'new'}")
                differences += 1
                continue
            (old_index, old_values), (new_index, new_values) = base_arcs[key][kind], new_arcs[key][kind]
            if old_index != new_index:
                reindexed += 1
            if [len(row) for row in old_values] != [len(row) for row in new_values]:
                lines.append(f"  {kind} of {' '.join(map(str, key))}: table shape differs")
                differences += 1
                continue
            pairs = [(old, now) for old_row, new_row in zip(old_values, new_values) for old, now in zip(old_row, new_row)]
            deltas = [now - old for old, now in pairs]
            moved = [abs(now - old) > max(last_digit(old), last_digit(now)) * 1.001 for old, now in pairs]
            if not any(moved):
                continue
            worst = max(deltas, key=abs)
            group = "delay" if kind in DELAY_TABLES else "slew" if kind in SLEW_TABLES else "constraint"
            entry = ports.setdefault((port_of(key[0]), key[1], key[2], group),
                                     {"arcs": set(), "worst": 0.0, "first": [], "pins": set()})
            entry["arcs"].add(key)
            entry["pins"].add(key[0])
            entry["first"].append(deltas[0])
            if abs(worst) > abs(entry["worst"]):
                entry["worst"] = worst

    lines.append(f"  tables with another index (breakpoints only): {reindexed}")
    header = f"  {'port':22s} {'related':12s} {'type':18s} {'kind':10s} {'pins':>4s} {'groups':>6s} " \
             f"{'first point ns':>22s} {'largest ns':>10s}"
    if ports:
        lines.append(header)
    for (port, related, timing_type, group), entry in sorted(ports.items(), key=lambda item: tuple(map(str, item[0]))):
        low, high = min(entry["first"]), max(entry["first"])
        lines.append(f"  {port:22s} {str(related):12s} {timing_type:18s} {group:10s} {len(entry['pins']):4d} "
                     f"{len(entry['arcs']):6d} {low:+10.5f} to {high:+9.5f} {entry['worst']:+10.5f}")
        differences += 1
    lines.append(f"Liberty {new.name}: {differences} differences beyond the last written digit")
    return lines, differences


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base", type=Path, help="abstract folder of the base")
    parser.add_argument("new", type=Path, help="abstract folder of the revision")
    parser.add_argument("--name", default="solano_iqc")
    arguments = parser.parse_args()

    status = 0
    pairs = [(arguments.base / f"{arguments.name}.lef", arguments.new / f"{arguments.name}.lef", compare_lef)]
    pairs += [(arguments.base / f"{arguments.name}_{corner}.lib", arguments.new / f"{arguments.name}_{corner}.lib",
               compare_liberty) for corner in CORNERS]
    for base, new, compare in pairs:
        for path in (base, new):
            if not path.is_file():
                print(f"FAIL  no view {path}")
                status = 1
        if status:
            continue
        lines, _ = compare(base, new)
        print("\n".join(lines))
    return status


if __name__ == "__main__":
    sys.exit(main())
