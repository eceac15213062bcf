#!/usr/bin/env python3
"""Floorplan and scan check of a placed level against the flow's settings."""

import os
import re
import sys

import odb

UTILIZATION = 56.0
UTILIZATION_TOLERANCE = 2.0
LANE_LAYERS = ("M1", "M5")
TOP_LAYERS = ("M1", "M7")
LANE_PIN_LAYERS = ("M3", "M5")
CHANNEL_MAX = 8.0
RATIO_TOLERANCE = 0.005
# The rst_n synchronizer's two flops have an asynchronous reset, which no scan flop has
NON_SCAN_ALLOWED = {"kuusamo": 2, "kuusamo_lane": 0}

results = []
summary = ""


def check(name, passed, detail=""):
    results.append(passed)
    print(f"{name:<44} {'PASS' if passed else 'FAIL'}  {detail}", flush=True)


def setting(name):
    value = os.environ.get(name)
    if value is None:
        sys.exit(f"setting {name} is missing: run this through the flow's make target")
    return value


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box_of(block, shape):
    return [microns(block, v) for v in (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())]


def is_physical(master):
    return master.getType() in ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP", "CORE_ANTENNACELL") or \
        master.getName().startswith(("TAPCELL", "FILLER", "DECAP"))


def check_routing_layers(block, layers, supply_layer):
    low, high = layers
    check("routing layers in the settings",
          setting("MIN_ROUTING_LAYER") in ("M1", "M2") and setting("MAX_ROUTING_LAYER") == high,
          f"{setting('MIN_ROUTING_LAYER')} to {setting('MAX_ROUTING_LAYER')}, target {low} to {high}")
    tech = block.getDataBase().getTech()
    above = set()
    for bterm in block.getBTerms():
        supply = bterm.getSigType() in ("POWER", "GROUND")
        limit = tech.findLayer(supply_layer if supply else high).getRoutingLevel()
        for pin in bterm.getBPins():
            for shape in pin.getBoxes():
                if shape.getTechLayer().getRoutingLevel() > limit:
                    above.add(f"{bterm.getName()} {shape.getTechLayer().getName()}")
    limit = tech.findLayer(supply_layer).getRoutingLevel()
    for net in block.getNets():
        for swire in net.getSWires():
            for shape in swire.getWires():
                layer = shape.getTechLayer()
                if layer is not None and layer.getRoutingLevel() > limit:
                    above.add(f"{net.getName()} {layer.getName()}")
    check(f"pins on {high} at most, supplies on {supply_layer}", not above, ", ".join(sorted(above)[:5]))


def chain_driver(net):
    # Look through the buffers and inverters that port and hold repair put after the flop
    for _ in range(64):
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not drivers:
            return None
        inst = drivers[0].getInst()
        if not re.match(r"(BUF|INV|HB)", inst.getMaster().getName()):
            return inst
        inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
        if len(inputs) != 1 or inputs[0].getNet() is None:
            return inst
        net = inputs[0].getNet()
    return None


def check_scan(block, level):
    plain = []
    scan = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or not master.isSequential() or master.getName().startswith("ICG"):
            continue
        if master.getName().startswith("SDF"):
            scan += 1
        else:
            plain.append(inst.getName())
    allowed = NON_SCAN_ALLOWED[level]
    check("every flop a scan flop", len(plain) <= allowed,
          f"{scan} scan flops, {len(plain)} others ({allowed} allowed) {' '.join(plain[:5])}")
    expected = os.environ.get("CHECK_CHAINS")
    if not expected:
        print(f"{'scan chains':<44} NOT RUN  set CHECK_CHAINS once the flow stitches chains", flush=True)
        return
    chains = 0
    for bterm in block.getBTerms():
        if not bterm.getName().startswith("scan_out") or bterm.getNet() is None:
            continue
        driver = chain_driver(bterm.getNet())
        if driver is not None and driver.getMaster().getName().startswith("SDF"):
            chains += 1
    check("scan chains stitched", chains == int(expected), f"{chains} of {expected}")


def check_lane(block):
    core = block.getCoreArea()
    core_area = microns(block, core.dx()) * microns(block, core.dy())
    cells = 0.0
    macro_area = 0.0
    macros = []
    for inst in block.getInsts():
        master = inst.getMaster()
        area = microns(block, master.getWidth()) * microns(block, master.getHeight())
        if master.isBlock():
            macro_area += area
            macros.append(inst)
        elif master.getType() not in ("CORE_SPACER",) and not master.getName().startswith("FILLER"):
            cells += area
    utilization = 100 * (cells + macro_area) / core_area
    global summary
    summary = f", utilization {utilization:.1f}%"
    check("utilization", abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
          f"{utilization:.1f}% of {core_area:.0f} um2, target {UTILIZATION}% +/- {UTILIZATION_TOLERANCE}")

    # Macros: pins facing the middle, halos on the other sides, no cell inside a halo
    die = block.getDieArea()
    middle = microns(block, (die.xMin() + die.xMax()) / 2)
    halo = float(setting("MACRO_HALO"))
    tile = sorted((m for m in macros if m.getMaster().getName() == "fakeram_256x128"),
                  key=lambda m: m.getBBox().xMin())
    check("two tile macros and one metadata macro",
          len(tile) == 2 and len(macros) == 3, f"{len(tile)} tile, {len(macros)} in all")
    for inst, orient in zip(tile, ("MY", "R0")):
        check(f"orientation of {inst.getName()}", inst.getOrient() == orient,
              f"{inst.getOrient()}, target {orient}")
    for inst in macros:
        x0, y0, x1, y1 = box_of(block, inst.getBBox())
        pin = box_of(block, inst.findITerm("clk").getBBox())
        pin_side = "west" if pin[0] - x0 < x1 - pin[2] else "east"
        facing = "east" if (x0 + x1) / 2 < middle else "west"
        check(f"pins of {inst.getName()} face the middle", pin_side == facing,
              f"pins {pin_side}, middle to the {facing}")
        box = inst.getTransformedHalo() if inst.getHalo() else None
        sides = {}
        if box is not None:
            sides = {"west": microns(block, box.xMin()), "south": microns(block, box.yMin()),
                     "east": microns(block, box.xMax()), "north": microns(block, box.yMax())}
        kept = all(abs(sides.get(side, 0) - (0 if side == pin_side else halo)) < 1e-3
                   for side in ("west", "east", "south"))
        check(f"halo of {inst.getName()}", kept, f"{sides}, {halo} um but none on the pin side")
        keep_out = [x0 - sides.get("west", 0), y0 - sides.get("south", 0),
                    x1 + sides.get("east", 0), y1 + sides.get("north", 0)]
        inside = []
        for other in block.getInsts():
            master = other.getMaster()
            if master.isBlock() or not other.isPlaced():
                continue
            ox0, oy0, ox1, oy1 = box_of(block, other.getBBox())
            if ox0 < keep_out[2] and ox1 > keep_out[0] and oy0 < keep_out[3] and oy1 > keep_out[1]:
                inside.append(other.getName())
        check(f"no cell in the keep-out of {inst.getName()}", not inside, " ".join(inside[:5]))

    # Pins: every signal pin on the spine edge on M3 or M5, clk at the centre on M5
    width = microns(block, die.xMax())
    height = microns(block, die.yMax())
    astray = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in bterm.getBPins():
            for shape in pin.getBoxes():
                layer = shape.getTechLayer().getName()
                x0, y0, x1, y1 = box_of(block, shape)
                if bterm.getName() == "clk":
                    centred = abs((x0 + x1) / 2 - width / 2) < 1 and abs((y0 + y1) / 2 - height / 2) < 1
                    check("clk pin at the lane centre on M5", centred and layer == "M5",
                          f"{layer} at ({(x0 + x1) / 2:.2f}, {(y0 + y1) / 2:.2f})")
                elif y0 > 1e-3 or layer not in LANE_PIN_LAYERS:
                    astray.append(f"{bterm.getName()} {layer} y={y0:.2f}")
    check("every other pin on the south edge on M3 or M5", not astray, ", ".join(astray[:5]))
    check_routing_layers(block, LANE_LAYERS, "M5")


def check_top(block):
    die = block.getDieArea()
    width = microns(block, die.dx())
    height = microns(block, die.dy())
    check("die is 2:1", abs(width / height - 2) <= 2 * RATIO_TOLERANCE,
          f"{width:.2f} x {height:.2f} um, {width / height:.4f}")

    lanes = {}
    for inst in block.getInsts():
        if inst.getMaster().getName() == "kuusamo_lane":
            index = int(re.search(r"g_lane\\?\[(\d+)", inst.getName()).group(1))
            lanes[index] = inst
    count = len(lanes)
    check("lanes found", count > 0 and count % 2 == 0, f"{count}")
    columns = count // 2
    north = [lanes[i] for i in range(columns)]
    south = [lanes[count - 1 - i] for i in range(columns)]
    spine_low = max(microns(block, lane.getBBox().yMax()) for lane in south)
    spine_high = min(microns(block, lane.getBBox().yMin()) for lane in north)
    for row, orient, name in ((north, "R0", "north"), (south, "R180", "south")):
        xs = [microns(block, lane.getBBox().xMin()) for lane in row]
        check(f"{name} row west to east in ring order", xs == sorted(xs),
              " ".join(lane.getName() for lane in row))
        check(f"{name} row in {orient}", all(lane.getOrient() == orient for lane in row))
        gaps = [xs[i + 1] - microns(block, row[i].getBBox().xMax()) for i in range(len(row) - 1)]
        check(f"{name} row channels at most {CHANNEL_MAX} um", all(0 <= g <= CHANNEL_MAX + 1e-3 for g in gaps),
              " ".join(f"{g:.2f}" for g in gaps))
    south_west = min(microns(block, lane.getBBox().xMin()) for lane in south)
    north_west = min(microns(block, lane.getBBox().xMin()) for lane in north)

    # Top cells only in the spine and the west strip
    astray = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        x0, y0, x1, y1 = box_of(block, inst.getBBox())
        in_south = y0 < spine_low - 1e-3 and x1 > south_west + 1e-3
        in_north = y1 > spine_high + 1e-3 and x1 > north_west + 1e-3
        if in_south or in_north:
            astray.append(inst.getName())
    check("top cells only in the spine and the west strip", not astray,
          f"{len(astray)} astray {' '.join(astray[:5])}")

    # Pins: clk at the middle of the north edge, the rest on the west edge around the spine
    centre = (spine_low + spine_high) / 2
    astray = []
    spread = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in bterm.getBPins():
            x0, y0, x1, y1 = box_of(block, pin.getBBox())
            if bterm.getName() == "clk":
                check("clk pin at the middle of the north edge",
                      abs((x0 + x1) / 2 - width / 2) < 1 and y1 >= height - 1e-3, f"({(x0 + x1) / 2:.2f}, {y1:.2f})")
            elif x0 > 1e-3:
                astray.append(bterm.getName())
            else:
                spread.append((y0 + y1) / 2)
    check("every other pin on the west edge", not astray, " ".join(astray[:5]))
    if spread:
        middle = (min(spread) + max(spread)) / 2
        check("west pins centred on the spine", abs(middle - centre) < 2,
              f"{min(spread):.2f} to {max(spread):.2f} around {middle:.2f}, spine centre {centre:.2f}")

    supplies = set()
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for shape in swire.getWires():
                if shape.getTechLayer() is not None:
                    supplies.add(shape.getTechLayer().getName())
    check("supply mesh on M8 and M9", {"M8", "M9"} <= supplies, " ".join(sorted(supplies)))
    check_routing_layers(block, TOP_LAYERS, "M9")


def main():
    database = os.path.join(setting("RESULTS_DIR"), setting("CHECK_ODB"))
    level = setting("DESIGN_NAME")
    print(f"Checking {level} in {database}", flush=True)
    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    if level == "kuusamo_lane":
        check_lane(block)
    else:
        check_top(block)
    check_scan(block, level)
    failed = results.count(False)
    print(f"{len(results) - failed} passed, {failed} failed", flush=True)
    verdict = "FAIL" if failed else "PASS"
    print(f"RESULT {verdict} floorplan {level} {setting('CHECK_ODB')}: {len(results) - failed} passed, "
          f"{failed} failed{summary}", flush=True)
    sys.exit(1 if failed else 0)


main()
