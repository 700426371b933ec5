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


def bus(name, high):
    return [f"{name}[{bit}]" for bit in range(high, -1, -1)]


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
        # west to east, every bus from its highest bit
        "north_pins": ["sr_valid", "sr_ready", "sr_last"] + bus("sr_data", 95)
                      + ["pl_valid", "pl_ready", "pl_last"] + bus("pl_status", 7) + bus("pl_data", 31),
        "edge_pin_layer": "M7",
        "engines": ("ldpc_engine", 4, 2),
        # designed width and margin, then the limit (um)
        "channel": (10.0, 0.5, 12.0),
        "aspect": (2.0, 0.01),
        # These stages have an asynchronous reset, and no ASAP7 scan flop has one.
        "unscanned": r"u_(apb|core)_reset\.stage_[12](\$.*)?",
        "engine_chains": 16,
        "chain_clocks": {16: "clk", 17: "apb_clk"},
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


def passes_through(master):
    return master.getName().startswith(("BUF", "HB", "INV"))


def scan_stops(net, depth=0):
    """Scan inputs and scan_out ports that a net reaches through buffers and inverters."""
    stops = [("port", b.getName(), None) for b in net.getBTerms()
             if b.getIoType() == "OUTPUT" and b.getName().startswith("scan_out")]
    for it in net.getITerms():
        if not it.isInputSignal():
            continue
        inst = it.getInst()
        pin = it.getMTerm().getName()
        if pin == "SI" or (inst.getMaster().isBlock() and pin.startswith("scan_in")):
            stops.append(("inst", inst.getName(), pin))
        elif passes_through(inst.getMaster()) and depth < 16:
            for output in inst.getITerms():
                if output.isOutputSignal() and output.getNet() is not None:
                    stops += scan_stops(output.getNet(), depth + 1)
    return stops


def trace_chain(block, index):
    """The flops and macro scan pins from scan_in[index] on, and where the chain ends."""
    port = block.findBTerm(f"scan_in[{index}]")
    net = port.getNet() if port else None
    hops = []
    while net is not None:
        stops = scan_stops(net)
        if len(stops) != 1:
            return hops, f"{len(stops)} scan loads after {hops[-1] if hops else 'the port'}"
        kind, name, pin = stops[0]
        if kind == "port":
            return hops, name
        inst = block.findInst(name)
        if inst.getMaster().isBlock():
            hop = f"{name}/{pin}"
            output = inst.findITerm(pin.replace("scan_in", "scan_out"))
        else:
            hop = name
            output = inst.findITerm("QN") or inst.findITerm("Q")
        if hop in hops:
            return hops, f"a loop at {hop}"
        hops.append(hop)
        net = output.getNet() if output else None
    return hops, "an open net"


def clock_source(inst):
    """The port that clocks a flop, through clock gates, buffers and inverters."""
    net = inst.findITerm("CLK").getNet()
    for _ in range(64):
        if net is None:
            break
        for bterm in net.getBTerms():
            return bterm.getName()
        drivers = [it.getInst() for it in net.getITerms() if it.isOutputSignal()]
        if not drivers:
            break
        master = drivers[0].getMaster()
        if master.getName().startswith("ICG"):
            net = drivers[0].findITerm("CLK").getNet()
        elif passes_through(master):
            net = [it for it in drivers[0].getITerms() if it.isInputSignal()][0].getNet()
        else:
            break
    return "none"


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
    edge_pins = {}
    pin_layers = {}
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
        edge_pins.setdefault(side, []).append(((x0 + x1) / 2, name))
        pin_layers.setdefault(side, set()).update(s.getTechLayer().getName() for pin in bterm.getBPins()
                                                  for s in pin.getBoxes())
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

    # engines
    if targets.get("engines"):
        master, columns, rows_wanted = targets["engines"]
        numbers = {i.getName(): int(re.sub(r"\D", "", i.getName()) or -1)
                   for i in insts if i.getMaster().getName() == master}
        engines = sorted((block.findInst(name) for name in numbers), key=lambda i: numbers[i.getName()])
        names = [i.getName() for i in engines]
        count = columns * rows_wanted
        check.report(names == [f"u_engine_{k}" for k in range(count)], f"{count} x {master}",
                     f"{len(names)} ({', '.join(names)})")
        bounds = {i.getName(): box(i.getBBox()) for i in engines}
        column_x = sorted({b[0] for b in bounds.values()})
        row_y = sorted({b[1] for b in bounds.values()})
        check.report(len(column_x) == columns and len(row_y) == rows_wanted,
                     f"engines aligned in {columns} columns and {rows_wanted} rows",
                     f"west edges at {[round(x / dbu, 3) for x in column_x]} um, "
                     f"south edges at {[round(y / dbu, 3) for y in row_y]} um")

        # Column and row are read from the engine centre against equal divisions of the die.
        column_width = (die[2] - die[0]) / columns
        row_height = (die[3] - die[1]) / rows_wanted
        for inst in engines:
            k = numbers[inst.getName()]
            x0, y0, x1, y1 = bounds[inst.getName()]
            column = int(((x0 + x1) / 2 - die[0]) // column_width)
            row = int(((y0 + y1) / 2 - die[1]) // row_height)
            orientation = "R0" if k % rows_wanted == 0 else "MX"
            check.report(column == k // rows_wanted and row == k % rows_wanted and inst.getOrient() == orientation,
                         f"{inst.getName()} in column {k // rows_wanted}, row {k % rows_wanted}, {orientation}",
                         f"column {column}, row {row}, {inst.getOrient()} at ({x0 / dbu:.3f}, {y0 / dbu:.3f}) um")

        # channels
        standard = [(i.getName(), box(i.getBBox())) for i in insts if not i.getMaster().isBlock()
                    and i.getPlacementStatus() not in ("NONE", "UNPLACED")]
        hard_blockages = [box(b.getBBox()) for b in block.getBlockages() if not b.isSoft()]
        channels = []
        for row in range(rows_wanted):
            in_row = sorted((b for b in bounds.values() if ((b[1] + b[3]) / 2 - die[1]) // row_height == row),
                            key=lambda b: b[0])
            for west, east in zip(in_row, in_row[1:]):
                channels.append((west[2], max(west[1], east[1]), east[0], min(west[3], east[3])))
        widths = [round((c[2] - c[0]) / dbu, 3) for c in channels]
        designed, margin, limit = targets["channel"]
        check.report(len(channels) == (columns - 1) * rows_wanted and widths and max(widths) <= limit,
                     f"{(columns - 1) * rows_wanted} channels at most {limit} um", f"{widths} um")
        check.report(widths and all(abs(w - designed) <= margin for w in widths),
                     f"channels {designed} um +-{margin} as designed", f"{widths} um")
        covered = sum(1 for c in channels if any(b[0] <= c[0] and b[1] <= c[1] and b[2] >= c[2] and b[3] >= c[3]
                                                 for b in hard_blockages))
        check.report(channels and covered == len(channels), "a placement blockage over every channel",
                     f"{covered} of {len(channels)} covered, {len(hard_blockages)} blockages")
        in_channels = [name for name, cell in standard for c in channels if overlaps(cell, c)]
        if args.global_placement:
            print(f"INFO  cells in the channels before legalization: {len(in_channels)}")
        else:
            check.report(not in_channels, "no cells in the channels", f"{len(in_channels)} {in_channels[:3]}")

        # spine
        south_top = max((b[3] for b in bounds.values() if b[1] < die[1] + row_height), default=die[1])
        north_bottom = min((b[1] for b in bounds.values() if b[1] >= die[1] + row_height), default=die[3])
        spine = (die[0], south_top, die[2], north_bottom)
        # the stream ports' strip between the north row and the north edge
        north_top = max((b[3] for b in bounds.values() if b[1] >= die[1] + row_height), default=die[3])
        strip = (die[0], north_top, die[2], die[3])

        def inside(cell, area):
            return area[0] <= cell[0] and area[1] <= cell[1] and cell[2] <= area[2] and cell[3] <= area[3]

        in_strip = [cell for name, cell in standard if strip[3] > strip[1] and inside(cell, strip)]
        outside = [name for name, cell in standard if not inside(cell, spine)
                   and not (strip[3] > strip[1] and inside(cell, strip))]
        first = next(iter(bounds.values()), (0, 0, 0, 0))
        planned = 2 * (first[2] - first[0] - (first[3] - first[1])) / dbu + 1.5 * (widths[0] if widths else 0)
        strip_span = (f", x {min(c[0] for c in in_strip) / dbu:.3f} to {max(c[2] for c in in_strip) / dbu:.3f} um"
                      if in_strip else "")
        measured = (f"spine {(spine[3] - spine[1]) / dbu:.3f} um high (2(w - h) + 1.5c = {planned:.3f} um), "
                    f"port strip {(strip[3] - strip[1]) / dbu:.3f} um deep with {len(in_strip)} cells{strip_span}, "
                    f"{len(standard) - len(outside) - len(in_strip)} cells in the spine, "
                    f"{len(outside)} elsewhere {outside[:3]}")
        if args.global_placement:
            print(f"INFO  spine before legalization: {measured}")
        else:
            check.report(standard and not outside, "the spine and the port strip hold every top cell", measured)

    # outline
    if targets.get("aspect"):
        goal, margin = targets["aspect"]
        aspect = (die[2] - die[0]) / (die[3] - die[1])
        check.report(abs(aspect / goal - 1) <= margin, f"die aspect {goal:g}:1 +-{100 * margin:g}%",
                     f"{(die[2] - die[0]) / dbu:.3f} x {(die[3] - die[1]) / dbu:.3f} um, {aspect:.4f}:1")

    # edge pins
    if targets.get("north_pins"):
        north = [name for _, name in sorted(edge_pins.get("north", []))]
        wanted = targets["north_pins"]
        first_wrong = next((k for k, (a, b) in enumerate(zip(north, wanted)) if a != b),
                           None if len(north) == len(wanted) else min(len(north), len(wanted)))
        where = ("" if first_wrong is None else
                 f", position {first_wrong} holds {north[first_wrong] if first_wrong < len(north) else 'nothing'}"
                 f" for {wanted[first_wrong] if first_wrong < len(wanted) else 'nothing'}")
        check.report(first_wrong is None, "north pins exactly the sr_* and pl_* ports in order",
                     f"{len(north)} pins, {north[0] if north else '-'} to {north[-1] if north else '-'} west to east"
                     f"{where}")
        layer = targets["edge_pin_layer"]
        for side in ("north", "south"):
            check.report(pin_layers.get(side) == {layer}, f"{side} pins on {layer}",
                         ", ".join(sorted(pin_layers.get(side, []))) or "none")

    # scan
    flops = [i for i in insts if re.match(r"(DFF|SDF)", i.getMaster().getName())]
    scan_flops = [i for i in flops if i.getMaster().getName().startswith("SDF")]
    unscanned = targets.get("unscanned")
    exempt = []
    plain = []
    for inst in flops:
        if inst.getMaster().getName().startswith("SDF"):
            continue
        if unscanned and re.fullmatch(unscanned, inst.getName()) and inst.getMaster().findMTerm("RESETN"):
            exempt.append(inst.getName().split("$")[0])
        else:
            plain.append(inst.getName())
    if unscanned:
        check.report(scan_flops and not plain, "every flop but the reset synchronizer stages is a scan flop",
                     f"{len(scan_flops)} scan, {len(exempt)} asynchronous reset stages exempt {exempt}, "
                     f"{len(plain)} other plain {plain[:3]}")
    else:
        check.report(flops and not plain, "every flop is a scan flop",
                     f"{len(flops) - len(plain)} scan, {len(plain)} plain {plain[:3]}")

    chains = [trace_chain(block, index) for index in range(targets["chains"])]
    lengths = [len(hops) for hops, _ in chains]
    stitched = sum(1 for index, (hops, end) in enumerate(chains) if hops and end == f"scan_out[{index}]")
    engine_chains = targets.get("engine_chains", 0)
    if stitched == 0:
        print(f"INFO  scan chains not stitched yet")
    elif not engine_chains:
        total = sum(lengths)
        check.report(stitched == targets["chains"] and total == len(flops),
                     f"{targets['chains']} chains through every scan flop",
                     f"{stitched} stitched, lengths {lengths}, {total} of {len(flops)} flops")
    else:
        # chain 2k + c runs through engine k and nothing else
        wrong = []
        for index in range(engine_chains):
            hops, end = chains[index]
            if hops != [f"u_engine_{index // 2}/scan_in[{index % 2}]"] or end != f"scan_out[{index}]":
                wrong.append(f"{index}: {' '.join(hops[:2]) or 'nothing'} to {end}")
        check.report(not wrong, f"chains 0 to {engine_chains - 1}: scan_in[2k+c], u_engine_k chain c, scan_out[2k+c]",
                     f"{engine_chains - len(wrong)} of {engine_chains} as planned; wrong: {wrong[:4]}")

        for index, clock in targets["chain_clocks"].items():
            hops, end = chains[index]
            sources = {}
            for hop in hops:
                inst = block.findInst(hop)
                source = clock_source(inst) if inst and not inst.getMaster().isBlock() else "an engine"
                sources[source] = sources.get(source, 0) + 1
            check.report(end == f"scan_out[{index}]" and list(sources) == [clock],
                         f"chain {index} from scan_in[{index}] to scan_out[{index}] on {clock} alone",
                         f"{len(hops)} flops ending at {end}, clocked by {sources}")

        chain_of = {}
        for index, (hops, _) in enumerate(chains):
            for hop in hops:
                chain_of.setdefault(hop, []).append(index)
        missing = [i.getName() for i in scan_flops if i.getName() not in chain_of]
        repeated = [hop for hop, found in chain_of.items() if len(found) > 1]
        check.report(scan_flops and not missing and not repeated, "every top scan flop on exactly one chain",
                     f"{len(scan_flops) - len(missing)} of {len(scan_flops)} on a chain, lengths {lengths[engine_chains:]}, "
                     f"{len(repeated)} on more than one {repeated[:2]}, missing {missing[:3]}")

    finish(check)


if __name__ == "__main__":
    main()
