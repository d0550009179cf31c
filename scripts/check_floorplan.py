import argparse
import re
import sys

import odb

UTILIZATION_TARGET = 56.0
UTILIZATION_TOLERANCE = 3.0
# The specification's 56% is the routed partition's, which
# scripts/check_physical.py reads on the final database. Global placement
# comes before the scan enable tree, the repair, the clock tree and the hold
# buffers, which took run 27 from 10,759.5 um2 of cells, taps and macros at
# global placement to 11,594.2 um2 routed, 7.76% more. So the placed figure
# is projected to the routed one by that growth before it is held to 56%.
ROUTED_GROWTH = 0.0776
ASPECT_LOW = 1.4
ASPECT_HIGH = 1.6
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
TOP_SIGNAL_LAYER = "M6"
SUPPLY_PIN_LAYER = "M6"
PLAIN_FLOP = re.compile(r"^(DFF|DHL|DLL)")
SCAN_FLOP = re.compile(r"^SDF[HL]x\d_ASAP7_75t_(L|R|SL)$")

failures = []


def report(ok, name, detail):
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
    if not ok:
        failures.append(name)


def read_settings(path):
    """Read the assignments of a flow config.mk, expanding $(NAME) references."""
    settings = {}
    with open(path) as config:
        text = config.read().replace("\\\n", " ")
    pattern = re.compile(r"^\s*(?:export\s+)?([A-Z_][A-Z0-9_]*)\s*(\?=|:=|\+=|=)\s*(.*)$")
    for line in text.splitlines():
        line = line.split("#", 1)[0].rstrip()
        match = pattern.match(line)
        if not match:
            continue
        name, operator, value = match.groups()
        value = re.sub(
            r"\$\(([A-Z_][A-Z0-9_]*)\)",
            lambda ref: settings.get(ref.group(1), ref.group(0)),
            value.strip(),
        )
        if operator == "+=":
            value = (settings.get(name, "") + " " + value).strip()
        if operator == "?=" and name in settings:
            continue
        settings[name] = " ".join(value.split())
    return settings


def layer_index(name):
    return LAYERS.index(name) if name in LAYERS else None


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def box_of(rect):
    return (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())


def check_settings(settings):
    # ROUTING LAYERS
    top = settings.get("MAX_ROUTING_LAYER")
    report(top == TOP_SIGNAL_LAYER, "settings.max_routing_layer",
           f"MAX_ROUTING_LAYER is {top}, the partition routes signals up to {TOP_SIGNAL_LAYER}")
    for name in ["MIN_ROUTING_LAYER", "IO_PLACER_H", "IO_PLACER_V"]:
        value = settings.get(name)
        index = layer_index(value)
        ok = index is not None and index <= layer_index(TOP_SIGNAL_LAYER)
        report(ok, f"settings.{name.lower()}", f"{name} is {value}")

    # KEEP-OUTS
    try:
        halo = float(settings["MACRO_HALO"])
        rows_x = float(settings["MACRO_ROWS_HALO_X"])
        rows_y = float(settings["MACRO_ROWS_HALO_Y"])
        ok = halo > 0 and rows_x >= halo and rows_y >= halo
        report(ok, "settings.halo", f"macro halo {halo} um, rows cut at {rows_x} by {rows_y} um")
    except (KeyError, ValueError) as error:
        report(False, "settings.halo", f"halo settings unreadable ({error})")
        halo = None

    # SCAN SWAP
    hook = settings.get("POST_FLOORPLAN_TCL", "")
    report(hook.endswith("scan_swap.tcl"), "settings.scan_swap",
           f"POST_FLOORPLAN_TCL is '{hook}'")

    # OUTLINE
    try:
        die = [float(value) for value in settings["DIE_AREA"].split()]
        core = [float(value) for value in settings["CORE_AREA"].split()]
        assert len(die) == 4 and len(core) == 4
        aspect = (core[2] - core[0]) / (core[3] - core[1])
        report(ASPECT_LOW <= aspect <= ASPECT_HIGH, "settings.outline",
               f"core {core[2] - core[0]:.2f} by {core[3] - core[1]:.2f} um, aspect {aspect:.3f}")
    except (KeyError, ValueError, AssertionError) as error:
        report(False, "settings.outline", f"DIE_AREA or CORE_AREA unreadable ({error})")
        die = core = None
    return halo, die, core


def check_outline(block, die, core):
    die_box = block.getDieArea()
    core_box = block.getCoreArea()
    placed_die = [microns(block, value) for value in box_of(die_box)]
    placed_core = [microns(block, value) for value in box_of(core_box)]
    if die is not None:
        same = all(abs(a - b) < 0.001 for a, b in zip(die + core, placed_die + placed_core))
        report(same, "outline.settings", f"placed die {placed_die} and core {placed_core}")
    width = placed_core[2] - placed_core[0]
    height = placed_core[3] - placed_core[1]
    aspect = width / height
    report(ASPECT_LOW <= aspect <= ASPECT_HIGH, "outline.aspect",
           f"core {width:.2f} by {height:.2f} um, aspect {aspect:.3f} (about 3:2)")


def check_utilization(block):
    core = block.getCoreArea()
    core_area = (core.xMax() - core.xMin()) * (core.yMax() - core.yMin())
    used = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        kind = master.getType()
        if kind in ("CORE_SPACER", "CORE_ANTENNACELL") or master.getName().startswith(("FILLER", "DECAP")):
            continue
        used += master.getWidth() * master.getHeight()
    utilization = 100.0 * used / core_area
    projected = utilization * (1.0 + ROUTED_GROWTH)
    ok = abs(projected - UTILIZATION_TARGET) <= UTILIZATION_TOLERANCE
    report(ok, "utilization",
           f"{utilization:.1f}% of the core (cells, taps and macros) as placed, {projected:.1f}% routed at run 27's"
           f" growth of {100 * ROUTED_GROWTH:.2f}%, target {UTILIZATION_TARGET:.0f}% within"
           f" {UTILIZATION_TOLERANCE:.0f} points")


def signal_pin_side(inst):
    """Return 'east' or 'west' for the side of the placed macro that holds its signal pins."""
    box = inst.getBBox()
    middle = (box.xMin() + box.xMax()) / 2
    transform = inst.getTransform()
    east = west = 0
    for mterm in inst.getMaster().getMTerms():
        if mterm.getSigType() != "SIGNAL":
            continue
        for mpin in mterm.getMPins():
            for shape in mpin.getGeometry():
                centre = odb.Point((shape.xMin() + shape.xMax()) // 2, (shape.yMin() + shape.yMax()) // 2)
                transform.apply(centre)
                if centre.x() > middle:
                    east += 1
                else:
                    west += 1
    return "east" if east > west else "west"


def check_macros(block, halo):
    core = block.getCoreArea()
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    plan = [
        ("u_stage1_delay", "west", "east"),
        ("u_stage2_delay", "east", "west"),
    ]
    for key, wall, facing in plan:
        found = [inst for inst in macros if key in inst.getName()]
        if len(found) != 1:
            report(False, f"macro.{key}", f"{len(found)} macros match {key}")
            continue
        inst = found[0]
        box = inst.getBBox()
        flush = box.xMin() == core.xMin() if wall == "west" else box.xMax() == core.xMax()
        report(flush, f"macro.{key}.flush",
               f"{inst.getName()} spans x {microns(block, box.xMin()):.3f} to {microns(block, box.xMax()):.3f},"
               f" core x {microns(block, core.xMin()):.3f} to {microns(block, core.xMax()):.3f}, wanted flush {wall}")
        side = signal_pin_side(inst)
        report(side == facing, f"macro.{key}.pins",
               f"{inst.getName()} in {inst.getOrient()} has its pins facing {side}, wanted {facing}")
        fixed = inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER")
        report(fixed, f"macro.{key}.fixed", f"{inst.getName()} is {inst.getPlacementStatus()}")

    if halo is None:
        report(False, "keepout", "no halo setting to check against")
        return
    margin = int(round(halo * block.getDbUnitsPerMicron()))
    inside = 1
    row_bottoms = {row.getBBox().yMin() for row in block.getRows()}
    cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()]
    legal = all(inst.getBBox().yMin() in row_bottoms for inst in cells)
    if not legal:
        print("NOTE keepout: cells are not legalized yet, so the keep-out is held by the cut rows alone")
    for inst in macros:
        box = inst.getBBox()
        keepout = (box.xMin() - margin + inside, box.yMin() - margin + inside,
                   box.xMax() + margin - inside, box.yMax() + margin - inside)
        if legal:
            intruders = [other.getName() for other in cells if overlap(keepout, box_of(other.getBBox()))]
            report(not intruders, f"keepout.{inst.getName()}",
                   f"{len(intruders)} cells within {halo} um of the macro"
                   + (f", first {intruders[0]}" if intruders else ""))
        rows = [row.getName() for row in block.getRows() if overlap(keepout, box_of(row.getBBox()))]
        report(not rows, f"keepout.rows.{inst.getName()}", f"{len(rows)} rows reach into the keep-out")


def pin_edge(block, bterm):
    die = block.getDieArea()
    for bpin in bterm.getBPins():
        for shape in bpin.getBoxes():
            if shape.xMin() <= die.xMin():
                return "west", shape.getTechLayer().getName()
            if shape.xMax() >= die.xMax():
                return "east", shape.getTechLayer().getName()
            if shape.yMin() <= die.yMin():
                return "south", shape.getTechLayer().getName()
            if shape.yMax() >= die.yMax():
                return "north", shape.getTechLayer().getName()
    return None, None


def wanted_edge(name):
    if name.startswith("in_"):
        return "west"
    if name.startswith("out_"):
        return "east"
    return "south"


def check_pins(block):
    wrong = []
    unplaced = []
    high = []
    count = 0
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        count += 1
        edge, layer = pin_edge(block, bterm)
        name = bterm.getName()
        if edge is None:
            unplaced.append(name)
            continue
        if edge != wanted_edge(name):
            wrong.append(f"{name} on {edge}")
        if layer_index(layer) is None or layer_index(layer) > layer_index(TOP_SIGNAL_LAYER):
            high.append(f"{name} on {layer}")
    report(not unplaced, "pins.placed", f"{count - len(unplaced)} of {count} signal pins on an edge"
           + (f", first missing {unplaced[0]}" if unplaced else ""))
    report(not wrong, "pins.sides", f"{len(wrong)} pins on a wrong edge" + (f", first {wrong[0]}" if wrong else ""))
    report(not high, "pins.layers", f"{len(high)} pins above {TOP_SIGNAL_LAYER}" + (f", first {high[0]}" if high else ""))

    for net in ["VDD", "VSS"]:
        bterm = block.findBTerm(net)
        layers = set()
        if bterm is not None:
            for bpin in bterm.getBPins():
                for shape in bpin.getBoxes():
                    layers.add(shape.getTechLayer().getName())
        report(layers == {SUPPLY_PIN_LAYER}, f"pins.{net}",
               f"supply pins on {sorted(layers) or 'nothing'}, wanted {SUPPLY_PIN_LAYER}")


def check_wiring(block):
    high = set()
    wired = 0
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        wired += 1
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        while True:
            opcode = decoder.next()
            if opcode == odb.dbWireDecoder.END_DECODE:
                break
            layer = decoder.getLayer()
            if layer is not None and layer.getType() == "ROUTING":
                index = layer_index(layer.getName())
                if index is None or index > layer_index(TOP_SIGNAL_LAYER):
                    high.add(net.getName())
    if wired == 0:
        print("NOTE routing.layers: no signal net is routed yet, only the settings and pins are checked")
    report(not high, "routing.layers", f"{len(high)} signal nets above {TOP_SIGNAL_LAYER}")


def source_net(net):
    """Follow a net back through port and repair buffers to the net that feeds them."""
    for _ in range(32):
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1 or not drivers[0].getInst().getMaster().getName().startswith("BUF"):
            return net
        inputs = [iterm for iterm in drivers[0].getInst().getITerms()
                  if iterm.isInputSignal() and iterm.getNet() is not None]
        net = inputs[0].getNet()
    return net


def check_scan(block):
    scan_enable = block.findBTerm("scan_en")
    enable_net = scan_enable.getNet() if scan_enable is not None else None
    plain = []
    scan = 0
    unlinked = []
    sources = {}
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if PLAIN_FLOP.match(master):
            plain.append(f"{inst.getName()} ({master})")
        elif SCAN_FLOP.match(master):
            scan += 1
            enable = inst.findITerm("SE").getNet()
            data = inst.findITerm("SI").getNet()
            if enable is not None and enable.getId() not in sources:
                sources[enable.getId()] = source_net(enable).getId()
            if enable_net is None or enable is None or sources[enable.getId()] != enable_net.getId() or data is None:
                unlinked.append(inst.getName())
    report(scan > 0 and not plain, "scan.swap",
           f"{scan} scan flops, {len(plain)} plain flops or latches" + (f", first {plain[0]}" if plain else ""))
    report(enable_net is not None and not unlinked, "scan.enable",
           f"{len(unlinked)} scan flops with SE off scan_en or SI open"
           + (f", first {unlinked[0]}" if unlinked else ""))


def main():
    parser = argparse.ArgumentParser(description="Check the placed partition against its floorplan and scan targets.")
    parser.add_argument("--config", required=True)
    parser.add_argument("--odb", required=True)
    arguments = parser.parse_args()

    try:
        settings = read_settings(arguments.config)
    except OSError as error:
        report(False, "settings", f"cannot read {arguments.config} ({error})")
        settings = {}
    halo, die, core = check_settings(settings)

    database = odb.dbDatabase.create()
    try:
        database = odb.read_db(database, arguments.odb)
        block = database.getChip().getBlock()
    except Exception as error:  # odb raises plain exceptions from C++
        report(False, "database", f"cannot read {arguments.odb} ({error})")
        block = None

    if block is not None:
        print(f"NOTE database: {block.getName()} with {len(block.getInsts())} instances from {arguments.odb}")
        check_outline(block, die, core)
        check_utilization(block)
        check_macros(block, halo)
        check_pins(block)
        check_wiring(block)
        check_scan(block)

    if failures:
        print(f"FLOORPLAN CHECK FAILED: {len(failures)} findings")
        sys.exit(1)
    print("FLOORPLAN CHECK PASSED")


main()
