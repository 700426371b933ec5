"""Holds a placed level and its flow settings to the floorplan and scan targets.

    scripts/check_layout_targets.py --level ldpc_engine \
        --odb build/.../3_place.odb --config flow/ldpc_engine/config.mk

Without --odb only the flow settings are checked.
"""
import argparse
import os
import re
import sys

try:
    import odb
except ImportError:
    # the database reader exists only in OpenROAD's own Python
    os.execvp("openroad", ["openroad", "-python", "-exit", "-no_init", os.path.abspath(__file__)] + sys.argv[1:])

LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]

TARGETS = {
    "ldpc_engine": {
        "utilization": (53.0, 3.0),
        "top_layer": "M6",
        "supply_pin_layer": "M6",
        "pin_sides": {"*": "north"},
        # macro master, position in name order, expected orientation and edge
        "macros": {
            "fakeram_256x64": [("MY", "west"), ("MY", "west"), ("R0", "east"), ("R0", "east")],
            "fakeregfile_64x64": [("R0", "north")],
        },
        "chains": 2,
    },
    "ldpc_decoder": {
        "utilization": None,
        "top_layer": "M7",
        "supply_pin_layer": None,
        "pin_sides": {"sr_*": "north", "pl_*": "north", "*": "south"},
        "macros": {},
        "chains": 18,
    },
}


def read_settings(path):
    settings = {}
    with open(path) as config:
        for line in config:
            match = re.match(r"\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def matches(pattern, name):
    return re.fullmatch(pattern.replace("*", ".*"), name) is not None


class Checker:
    def __init__(self):
        self.failures = 0

    def report(self, ok, what, measured):
        print(f"{'PASS' if ok else 'FAIL'}  {what}: {measured}")
        if not ok:
            self.failures += 1


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def box(shape):
    return (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())


def follow_buffers(net, port, seen, depth=0):
    """The next scan input reached from a net through buffers only, or "port"."""
    if any(b.getName() == port for b in net.getBTerms()):
        return "port"
    loads = [it for it in net.getITerms() if it.isInputSignal()]
    for it in loads:
        if it.getMTerm().getName() == "SI" and it.getInst().getName() not in seen:
            return it
    if depth >= 4:
        return None
    for it in loads:
        if it.getInst().getMaster().getName().startswith("BUF"):
            output = [o for o in it.getInst().getITerms() if o.isOutputSignal()][0].getNet()
            if output is not None:
                found = follow_buffers(output, port, seen, depth + 1)
                if found is not None:
                    return found
    return None


def finish(check):
    if check.failures:
        print(f"check_layout_targets: {check.failures} failed")
        sys.exit(1)
    print("check_layout_targets: all passed")
    sys.exit(0)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(TARGETS))
    parser.add_argument("--odb")
    parser.add_argument("--config", required=True)
    parser.add_argument("--global-placement", action="store_true",
                        help="cells are not legal yet, so cells inside a halo are not counted")
    args = parser.parse_args()

    targets = TARGETS[args.level]
    settings = read_settings(args.config)
    check = Checker()
    print(f"{args.level}: {args.odb or 'no layout'}, settings {args.config}")

    # routing layers in the flow settings
    top = targets["top_layer"]
    limit = LAYER_ORDER.index(top)
    configured = settings.get("MAX_ROUTING_LAYER", "")
    check.report(configured == top, f"MAX_ROUTING_LAYER {top}", configured or "unset")
    for name in ("IO_PLACER_H", "IO_PLACER_V"):
        layer = settings.get(name, "")
        if not layer:
            print(f"INFO  {name} unset, pins placed by script")
            continue
        check.report(layer in LAYER_ORDER and LAYER_ORDER.index(layer) <= limit,
                     f"{name} at or below {top}", layer)
    if not args.odb:
        finish(check)

    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = box(block.getDieArea())
    core = box(block.getCoreArea())

    # utilization
    insts = list(block.getInsts())
    cell_area = sum(i.getMaster().getWidth() * i.getMaster().getHeight()
                    for i in insts if not i.getMaster().isBlock() and not i.getMaster().isFiller())
    macro_area = sum(i.getMaster().getWidth() * i.getMaster().getHeight()
                     for i in insts if i.getMaster().isBlock())
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = 100.0 * (cell_area + macro_area) / core_area
    if targets["utilization"]:
        goal, margin = targets["utilization"]
        check.report(abs(utilization - goal) <= margin, f"utilization {goal}% +-{margin}",
                     f"{utilization:.1f}% ({cell_area / dbu ** 2:.0f} um2 cells, "
                     f"{macro_area / dbu ** 2:.0f} um2 macros, {core_area / dbu ** 2:.0f} um2 core)")
    else:
        print(f"INFO  utilization: {utilization:.1f}%")

    # routing layers in the layout
    high_signal = set()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        for bterm in net.getBTerms():
            for pin in bterm.getBPins():
                for shape in pin.getBoxes():
                    if LAYER_ORDER.index(shape.getTechLayer().getName()) > limit:
                        high_signal.add(bterm.getName())
    check.report(not high_signal, f"no signal pin above {top}",
                 f"{len(high_signal)} found {sorted(high_signal)[:5]}")
    supply_layer = targets["supply_pin_layer"]
    if supply_layer:
        layers = set()
        for bterm in block.getBTerms():
            if bterm.getSigType() in ("POWER", "GROUND"):
                for pin in bterm.getBPins():
                    layers.update(s.getTechLayer().getName() for s in pin.getBoxes())
        check.report(layers == {supply_layer}, f"supply pins on {supply_layer}",
                     ", ".join(sorted(layers)) or "none")

    # pin sides
    wrong = []
    sides = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        wanted = next(side for pattern, side in targets["pin_sides"].items() if matches(pattern, name))
        placed = [box(s) for pin in bterm.getBPins() for s in pin.getBoxes()]
        if not placed:
            wrong.append(f"{name} unplaced")
            continue
        x0, y0, x1, y1 = placed[0]
        side = ("north" if y1 == die[3] else "south" if y0 == die[1] else
                "west" if x0 == die[0] else "east" if x1 == die[2] else "inside")
        sides[side] = sides.get(side, 0) + 1
        if side != wanted:
            wrong.append(f"{name} on {side}")
    check.report(not wrong, "signal pins on their intended sides",
                 f"{sides}; wrong: {wrong[:5]}")

    # macros
    halo_x = float(settings.get("MACRO_ROWS_HALO_X", "0")) * dbu
    halo_y = float(settings.get("MACRO_ROWS_HALO_Y", "0")) * dbu
    rows = [box(r.getBBox()) for r in block.getRows()]
    blockages = [box(b.getBBox()) for b in block.getBlockages()]
    cells = [box(i.getBBox()) for i in insts if not i.getMaster().isBlock()
             and i.getPlacementStatus() not in ("NONE", "UNPLACED")]
    centre_x = (core[0] + core[2]) / 2
    for master, expected in targets["macros"].items():
        macros = sorted((i for i in insts if i.getMaster().getName() == master), key=lambda i: i.getName())
        check.report(len(macros) == len(expected), f"{len(expected)} x {master}", len(macros))
        for inst, (orientation, edge) in zip(macros, expected):
            bounds = box(inst.getBBox())
            measured_edge = ("west" if bounds[0] - core[0] < core[2] - bounds[2] else "east")
            if core[3] - bounds[3] < 3 * dbu and abs((bounds[0] + bounds[2]) / 2 - centre_x) < 10 * dbu:
                measured_edge = "north"
            check.report(inst.getOrient() == orientation and measured_edge == edge,
                         f"{inst.getName()} {orientation} at the {edge} edge",
                         f"{inst.getOrient()} at the {measured_edge} edge")
            keep_out = (bounds[0] - halo_x, bounds[1] - halo_y, bounds[2] + halo_x, bounds[3] + halo_y)
            row_hits = sum(1 for r in rows if overlaps(r, keep_out))
            cell_hits = 0 if args.global_placement else sum(1 for c in cells if overlaps(c, keep_out))
            side_strips = sum(1 for b in blockages if overlaps(b, (keep_out[0] - 2 * dbu, bounds[1],
                                                                   keep_out[2] + 2 * dbu, bounds[3])))
            check.report(row_hits == 0 and cell_hits == 0 and side_strips >= 1,
                         f"{inst.getName()} keep-out",
                         f"{halo_x / dbu:.2f} x {halo_y / dbu:.2f} um halo, {row_hits} rows and "
                         f"{cell_hits} cells inside it, {side_strips} buffer strip")

    # scan
    flops = [i for i in insts if re.match(r"(DFF|SDF)", i.getMaster().getName())]
    plain = [i.getName() for i in flops if not i.getMaster().getName().startswith("SDF")]
    check.report(flops and not plain, "every flop is a scan flop",
                 f"{len(flops) - len(plain)} scan, {len(plain)} plain {plain[:3]}")
    stitched = 0
    lengths = []
    for index in range(targets["chains"]):
        port = block.findBTerm(f"scan_in[{index}]")
        net = port.getNet() if port else None
        length = 0
        seen = set()
        ends_at_port = False
        while net is not None:
            found = follow_buffers(net, f"scan_out[{index}]", seen)
            if found == "port":
                ends_at_port = True
                break
            if found is None:
                break
            inst = found.getInst()
            seen.add(inst.getName())
            length += 1
            net = inst.findITerm("QN").getNet()
        lengths.append(length)
        if ends_at_port and length > 0:
            stitched += 1
    total = sum(lengths)
    if stitched == 0:
        print(f"INFO  scan chains not stitched yet")
    else:
        check.report(stitched == targets["chains"] and total == len(flops),
                     f"{targets['chains']} chains through every scan flop",
                     f"{stitched} stitched, lengths {lengths}, {total} of {len(flops)} flops")

    finish(check)


if __name__ == "__main__":
    main()
