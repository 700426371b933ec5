#!/usr/bin/env python3
"""Holds the top's markers of one DRC rule to the supply pins of the ASAP7 kit macros inside the engines.

    python3 scripts/check_drc_macro_pins.py --violations build/signoff_top_base/drc/violations.txt \
        --top-def build/.../ldpc_decoder/base/6_final.def --engine-def build/.../ldpc_engine/base/6_final.def \
        --lef build/platform/asap7/lef/fakeram_256x64.lef --lef build/platform/asap7/lef/fakeregfile_64x64.lef

The kit macros have no layout, so at the top the power grid's via pads on their M4 supply pins
stand alone and are flagged. A marker passes only when it lies on such a pin.
"""
import argparse
import sys

TOLERANCE = 0.001
EPSILON = 1e-9
LISTED = 20

# mirror factors (x, y) of the orientations without rotation
MIRRORS = {"N": (1, 1), "S": (-1, -1), "FN": (-1, 1), "FS": (1, -1)}
ALIASES = {"R0": "N", "R180": "S", "MY": "FN", "MX": "FS"}


class InputError(Exception):
    pass


class Placement:
    def __init__(self, name, master, x, y, orientation, outline):
        self.name = name
        self.master = master
        self.orientation = orientation
        self.outline = outline
        self.mirror = MIRRORS[orientation]
        width = outline[2] - outline[0]
        height = outline[3] - outline[1]
        self.bounds = (x, y, x + width, y + height)

    def to_local(self, point):
        x, y = point[0] - self.bounds[0], point[1] - self.bounds[1]
        x0, y0, x1, y1 = self.outline
        return (x0 + x if self.mirror[0] > 0 else x1 - x,
                y0 + y if self.mirror[1] > 0 else y1 - y)


def inside(point, box):
    x, y = point
    limit = TOLERANCE + EPSILON
    return box[0] - limit <= x <= box[2] + limit and box[1] - limit <= y <= box[3] + limit


# The flagged edge is an end of a via pad and runs across the pin, so both of its
# end points are required to touch the pin outline.
def on_boundary(point, box):
    x, y = point
    gap = min(abs(x - box[0]), abs(x - box[2]), abs(y - box[1]), abs(y - box[3]))
    return inside(point, box) and gap <= TOLERANCE + EPSILON


def open_text(path, what):
    try:
        return open(path)
    except OSError as error:
        raise InputError(f"cannot read {what} {path}: {error.strerror}")


def number(text, path, where):
    try:
        return float(text)
    except ValueError:
        raise InputError(f"{path}:{where}: '{text}' is not a number")


# violations

def read_markers(path, rule):
    markers = []
    with open_text(path, "violations file") as violations:
        for line_number, line in enumerate(violations, 1):
            words = line.split()
            if not words:
                continue
            if len(words) != 5:
                raise InputError(f"{path}:{line_number}: expected 'RULE x1 y1 x2 y2', got '{line.strip()}'")
            coordinates = [number(word, path, line_number) for word in words[1:]]
            if words[0] == rule:
                markers.append(((coordinates[0], coordinates[1]), (coordinates[2], coordinates[3])))
    if not markers:
        raise InputError(f"no {rule} marker in {path}")
    return markers


# def

def read_def(path):
    design = None
    units = None
    die = None
    components = []
    section = None
    pending = ""
    with open_text(path, "DEF") as lines:
        for line_number, line in enumerate(lines, 1):
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "DESIGN" and len(words) > 1:
                    design = words[1]
                elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"] and len(words) > 3:
                    units = number(words[3], path, line_number)
                elif words[0] == "DIEAREA":
                    points = [number(word, path, line_number) for word in words[1:] if word not in ("(", ")", ";")]
                    if len(points) < 4 or len(points) % 2:
                        raise InputError(f"{path}:{line_number}: cannot read DIEAREA")
                    die = (min(points[0::2]), min(points[1::2]), max(points[0::2]), max(points[1::2]))
                elif words[0] == "COMPONENTS":
                    section = line_number
            elif words[:2] == ["END", "COMPONENTS"]:
                break
            else:
                pending += " " + line
                while ";" in pending:
                    statement, pending = pending.split(";", 1)
                    if statement.split():
                        components.append((line_number, statement.split()))
    if design is None or not units:
        raise InputError(f"{path}: no DESIGN or UNITS line")
    if section is None:
        raise InputError(f"{path}: no COMPONENTS section")
    if die is not None:
        die = tuple(value / units for value in die)
    return design, units, die, components


def placements(path, components, units, outlines):
    found = []
    for line_number, words in components:
        if len(words) < 3 or words[0] != "-" or words[2] not in outlines:
            continue
        name, master = words[1], words[2]
        status = next((k for k, word in enumerate(words) if word in ("PLACED", "FIXED", "COVER")), None)
        if status is None or len(words) < status + 6 or words[status + 1] != "(" or words[status + 4] != ")":
            raise InputError(f"{path}:{line_number}: {name} ({master}) is not placed")
        orientation = ALIASES.get(words[status + 5], words[status + 5])
        if orientation not in MIRRORS:
            raise InputError(f"{path}:{line_number}: {name} has orientation {words[status + 5]}, "
                             f"only N, S, FN and FS are handled")
        x = number(words[status + 2], path, line_number) / units
        y = number(words[status + 3], path, line_number) / units
        found.append(Placement(name, master, x, y, orientation, outlines[master]))
    return found


# lef

def read_lef(path, layer):
    macros = {}
    macro = None
    pin = None
    with open_text(path, "LEF") as lines:
        for line_number, line in enumerate(lines, 1):
            words = line.split("#", 1)[0].replace(";", " ").split()
            if not words:
                continue
            keyword = words[0]
            if keyword == "MACRO" and len(words) > 1:
                macro = {"name": words[1], "size": None, "pins": []}
            elif macro is None:
                continue
            elif keyword == "SIZE" and pin is None:
                if len(words) != 4 or words[2] != "BY":
                    raise InputError(f"{path}:{line_number}: cannot read SIZE")
                macro["size"] = (number(words[1], path, line_number), number(words[3], path, line_number))
            elif keyword == "ORIGIN" and pin is None:
                if any(number(word, path, line_number) for word in words[1:3]):
                    raise InputError(f"{path}:{line_number}: {macro['name']} has an ORIGIN offset")
            elif keyword == "PIN" and len(words) > 1:
                pin = {"name": words[1], "use": None, "layer": None, "rects": []}
            elif pin is None:
                if keyword == "END" and words[1:2] == [macro["name"]]:
                    if macro["size"] is None:
                        raise InputError(f"{path}: {macro['name']} has no SIZE")
                    macros[macro["name"]] = macro
                    macro = None
            elif keyword == "USE" and len(words) > 1:
                pin["use"] = words[1]
            elif keyword == "LAYER" and len(words) > 1:
                pin["layer"] = words[1]
            elif keyword == "RECT" and pin["layer"] == layer:
                values = words[3:] if words[1:2] == ["MASK"] else words[1:]
                if len(values) != 4:
                    raise InputError(f"{path}:{line_number}: cannot read RECT")
                x0, y0, x1, y1 = (number(value, path, line_number) for value in values)
                pin["rects"].append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
            elif keyword == "END" and words[1:2] == [pin["name"]]:
                if pin["use"] in ("POWER", "GROUND"):
                    macro["pins"] += [(pin["name"], rect) for rect in pin["rects"]]
                pin = None
    if not macros:
        raise InputError(f"{path}: no MACRO")
    for name, macro in macros.items():
        if not macro["pins"]:
            raise InputError(f"{path}: {name} has no {layer} POWER or GROUND pin")
    return macros


# classification

def locate(marker, engines, macros_by_engine, pins):
    engine = next((e for e in engines if all(inside(p, e.bounds) for p in marker)), None)
    if engine is None:
        return None, "outside every engine"
    in_engine = [engine.to_local(p) for p in marker]
    macro = next((m for m in macros_by_engine if all(inside(p, m.bounds) for p in in_engine)), None)
    if macro is None:
        return None, f"{engine.name}, on no kit macro"
    in_macro = [macro.to_local(p) for p in in_engine]
    for pin, rect in pins[macro.master]:
        if all(on_boundary(p, rect) for p in in_macro):
            return macro.master, f"{engine.name} {macro.name} {macro.master} {pin}"
    return None, f"{engine.name} {macro.name} {macro.master}, off its supply pins"


def check(args):
    lef_macros = {}
    for path in args.lef:
        macros = read_lef(path, args.layer)
        lef_macros.update(macros)
    outlines = {name: (0.0, 0.0) + macro["size"] for name, macro in lef_macros.items()}
    pins = {name: macro["pins"] for name, macro in lef_macros.items()}

    engine_design, engine_units, engine_die, engine_components = read_def(args.engine_def)
    if engine_die is None:
        raise InputError(f"{args.engine_def}: no DIEAREA")
    kit_macros = placements(args.engine_def, engine_components, engine_units, outlines)
    missing = sorted(set(lef_macros) - {m.master for m in kit_macros})
    if missing:
        raise InputError(f"{args.engine_def}: no placed instance of {', '.join(missing)}")

    _, top_units, _, top_components = read_def(args.top_def)
    engines = placements(args.top_def, top_components, top_units, {engine_design: engine_die})
    if not engines:
        raise InputError(f"{args.top_def}: no placed instance of {engine_design}")

    markers = read_markers(args.violations, args.rule)

    per_master = {}
    elsewhere = []
    rows = []
    for marker in markers:
        master, where = locate(marker, engines, kit_macros, pins)
        if master:
            per_master[master] = per_master.get(master, 0) + 1
        else:
            elsewhere.append((marker, where))
        coordinates = " ".join(f"{value:g}" for point in marker for value in point)
        rows.append(f"{'pin' if master else 'elsewhere'} {coordinates} {where}")

    if args.report:
        try:
            with open(args.report, "w") as report:
                report.write("\n".join(rows) + "\n")
        except OSError as error:
            raise InputError(f"cannot write {args.report}: {error.strerror}")

    # summary
    counts = ", ".join(f"{master} {sum(1 for m in kit_macros if m.master == master)}" for master in sorted(lef_macros))
    print(f"{len(engines)} x {engine_design} in {args.top_def}, each with {counts}")
    print(f"{args.rule} markers read: {len(markers)}")
    print(f"on kit macro supply pins: {sum(per_master.values())}")
    for master in sorted(lef_macros):
        print(f"  {master:<20} {per_master.get(master, 0)}")
    print(f"elsewhere: {len(elsewhere)}")
    for marker, where in elsewhere[:LISTED]:
        (x1, y1), (x2, y2) = marker
        print(f"  {args.rule} {x1:g} {y1:g} {x2:g} {y2:g}  {where}")
    if len(elsewhere) > LISTED:
        print(f"  ... {len(elsewhere) - LISTED} more")
    if args.report:
        print(f"every marker listed in {args.report}")
    return 1 if elsewhere else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--violations", required=True, help="sign-off list, one 'RULE x1 y1 x2 y2' a line (um)")
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--engine-def", required=True)
    parser.add_argument("--lef", action="append", required=True, help="LEF of a kit macro, repeatable")
    parser.add_argument("--rule", default="M4.W.3")
    parser.add_argument("--layer", default="M4", help="layer of the supply pins")
    parser.add_argument("--report", help="file for every marker and where it lies")
    args = parser.parse_args()

    try:
        status = check(args)
    except InputError as error:
        print(f"check_drc_macro_pins: {error}")
        status = 2
    print(f"DRC_MACRO_PINS {'PASS' if status == 0 else 'FAIL'}")
    sys.exit(status)


if __name__ == "__main__":
    main()
