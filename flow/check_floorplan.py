# PSEQ floorplan and scan check

import re
import sys

import odb

CORE_SITES = 2987
CORE_ROWS = 796
MARGIN_SITES = 20
MARGIN_ROWS = 4
DIE_AREA_MAX_UM2 = 35484
DIE_ASPECT = (1.32, 1.345)
HALO_UM = 2.0
FRAME_SHARE = 0.15
SLVT_SHARE = 0.32
CHAIN_COUNT = 8
CHAIN_BALANCE = 0.10
SIGNAL_TOP_LEVEL = 7
SUPPLY_LAYERS = {"M8", "M9"}
FRAME_PATTERN = re.compile(r"^(u_frame_rf|u_pulse_issue[01]|u_phase_update)/")

ORIENTATIONS = {
    "u_wgt_store0": "R0",
    "u_wgt_store1": "R0",
    "u_cmd_table0": "MY",
    "u_cmd_table1": "MY",
    "u_env_store0": "MY",
    "u_env_store1": "MY",
    "u_env_store2": "MY",
    "u_env_store3": "MY",
}

failures = []


def check(passed, what):
    print(("pass  " if passed else "FAIL  ") + what)
    if not passed:
        failures.append(what)


def load(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box_area(box):
    return (box.xMax() - box.xMin()) * (box.yMax() - box.yMin())


def is_tap(inst):
    return inst.getMaster().getType() in ("CORE_WELLTAP", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST")


def macros(block):
    found = {}
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            found[inst.getName().split("/")[0]] = inst
    return found


# Fixed outline at the floorplan
def check_outline(block):
    core = block.getCoreArea()
    die = block.getDieArea()
    site = block.getRows()[0].getSite()
    site_width = site.getWidth()
    row_height = site.getHeight()
    cells = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in block.getInsts() if not is_tap(inst))
    print(f"info  starting utilization {100 * cells / box_area(core):.2f}%")
    width = core.xMax() - core.xMin()
    height = core.yMax() - core.yMin()
    check(width == CORE_SITES * site_width and height == CORE_ROWS * row_height,
          f"core {microns(block, width):.3f} x {microns(block, height):.3f} um is "
          f"{CORE_SITES} sites by {CORE_ROWS} rows")
    check(core.xMin() - die.xMin() == MARGIN_SITES * site_width and die.xMax() - core.xMax() == MARGIN_SITES * site_width,
          f"east and west pin margins are {MARGIN_SITES} sites")
    check(core.yMin() - die.yMin() == MARGIN_ROWS * row_height and die.yMax() - core.yMax() == MARGIN_ROWS * row_height,
          f"north and south pin margins are {MARGIN_ROWS} rows")
    die_width = microns(block, die.xMax() - die.xMin())
    die_height = microns(block, die.yMax() - die.yMin())
    check(die_width * die_height <= DIE_AREA_MAX_UM2,
          f"die {die_width:.3f} x {die_height:.3f} um, {die_width * die_height:.1f} um2, is at most {DIE_AREA_MAX_UM2} um2")
    check(DIE_ASPECT[0] <= die_height / die_width <= DIE_ASPECT[1],
          f"die height over width {die_height / die_width:.4f} is {DIE_ASPECT[0]} to {DIE_ASPECT[1]}")


# Macros: orientation, bands and keep-outs
def check_macros(block):
    found = macros(block)
    check(sorted(found) == sorted(ORIENTATIONS), f"macros are {', '.join(sorted(found))}")
    for name, orientation in ORIENTATIONS.items():
        if name in found:
            check(found[name].getOrient() == orientation,
                  f"{name} is {found[name].getOrient()}, planned {orientation}")
    if sorted(found) != sorted(ORIENTATIONS):
        return

    def x(name):
        return found[name].getBBox().xMin()

    def y(name):
        return found[name].getBBox().yMin()

    check(x("u_wgt_store0") < x("u_cmd_table0") < x("u_env_store0") < x("u_env_store1"),
          "weight stores, command tables and the two envelope columns stand west to east")
    check(x("u_env_store0") == x("u_env_store2") and x("u_env_store1") == x("u_env_store3"),
          "envelope stores form two columns")
    for north, south in (("u_wgt_store0", "u_wgt_store1"), ("u_cmd_table0", "u_cmd_table1"),
                         ("u_env_store0", "u_env_store2"), ("u_env_store1", "u_env_store3")):
        check(y(north) > y(south), f"{north} is north of {south}")

    halo = HALO_UM * block.getDbUnitsPerMicron()
    keepouts = []
    for name, inst in sorted(found.items()):
        box = inst.getHalo()
        sides = [box.xMin(), box.yMin(), box.xMax(), box.yMax()] if box else [0, 0, 0, 0]
        check(min(sides) >= halo, f"{name} has a halo of {HALO_UM} um on every side")
        outline = inst.getBBox()
        keepouts.append((name, outline.xMin() - halo, outline.yMin() - halo,
                         outline.xMax() + halo, outline.yMax() + halo))

    def inside(box, keepout):
        _, x0, y0, x1, y1 = keepout
        return box.xMin() < x1 and box.xMax() > x0 and box.yMin() < y1 and box.yMax() > y0

    rows = [row.getBBox() for row in block.getRows()]
    crowded = [name for name, *rest in keepouts if any(inside(row, (name, *rest)) for row in rows)]
    check(not crowded, "no row enters a macro keep-out" + (f" ({', '.join(crowded)})" if crowded else ""))
    return keepouts


def check_keepouts_empty(block, keepouts):
    intruders = 0
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        box = inst.getBBox()
        for name, x0, y0, x1, y1 in keepouts:
            if box.xMin() < x1 and box.xMax() > x0 and box.yMin() < y1 and box.yMax() > y0:
                intruders += 1
                break
    check(intruders == 0, f"{intruders} placed cells inside macro keep-outs")


# Macros: inside the core and apart
def check_macro_legal(block):
    found = macros(block)
    core = block.getCoreArea()
    outside = [name for name, inst in found.items() if not (
        core.xMin() <= inst.getBBox().xMin() and inst.getBBox().xMax() <= core.xMax()
        and core.yMin() <= inst.getBBox().yMin() and inst.getBBox().yMax() <= core.yMax())]
    check(not outside, "macros lie inside the core" + (f" ({', '.join(outside)})" if outside else ""))
    unplaced = [name for name, inst in found.items() if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER")]
    check(not unplaced, "macros are fixed" + (f" ({', '.join(unplaced)})" if unplaced else ""))
    names = sorted(found)
    overlaps = []
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            a = found[first].getBBox()
            b = found[second].getBBox()
            if a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax():
                overlaps.append(f"{first} and {second}")
    check(not overlaps, "no two macros overlap" + (f" ({', '.join(overlaps)})" if overlaps else ""))


# Supplies: every power and ground pin on its supply net
def check_supplies(block):
    loose = []
    for inst in block.getInsts():
        for iterm in inst.getITerms():
            kind = iterm.getSigType()
            if kind not in ("POWER", "GROUND"):
                continue
            net = iterm.getNet()
            if net is None or not net.isSpecial() or net.getSigType() != kind:
                loose.append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
    check(not loose, f"{len(loose)} supply pins off their supply net" + (f" ({', '.join(loose[:3])})" if loose else ""))


# Pins: each prefix on its own edge, lanes and channels in their eighth
def check_pins(block):
    die = block.getDieArea()
    sides = {"ddc_": "west", "duc_": "east", "nbr_": "north", "ring_": "south", "scan_": "south",
             "core_": "south"}
    eighth = (die.yMax() - die.yMin()) / 8
    wrong = []
    misplaced = []
    for port in block.getBTerms():
        if port.getSigType() in ("POWER", "GROUND"):
            continue
        name = port.getName()
        box = port.getBBox()
        if box.xMin() <= die.xMin():
            side = "west"
        elif box.xMax() >= die.xMax():
            side = "east"
        elif box.yMax() >= die.yMax():
            side = "north"
        elif box.yMin() <= die.yMin():
            side = "south"
        else:
            side = "inside"
        prefix = next((p for p in sides if name.startswith(p)), None)
        if prefix is None or sides[prefix] != side:
            wrong.append(f"{name} on {side}")
        group = None
        bus = re.match(r"(\w+)\[(\d+)\]$", name)
        if bus and bus.group(1) == "ddc_sample":
            group = int(bus.group(2)) // 24
        elif bus and bus.group(1) in ("ddc_strobe", "duc_valid"):
            group = int(bus.group(2))
        elif bus and bus.group(1) in ("duc_sample", "duc_phase", "duc_amp"):
            group = int(bus.group(2)) // {"duc_sample": 64, "duc_phase": 24, "duc_amp": 12}[bus.group(1)]
        if group is not None:
            top = die.yMax() - group * eighth
            if not (top - eighth <= box.yCenter() <= top):
                misplaced.append(name)
        layer = max(pin_box.getTechLayer().getRoutingLevel() for pin in port.getBPins() for pin_box in pin.getBoxes())
        if layer > SIGNAL_TOP_LEVEL:
            wrong.append(f"{name} on routing level {layer}")
    check(not wrong, "pins on their edges and on signal layers" + (f" ({', '.join(wrong[:5])})" if wrong else ""))
    check(not misplaced, "each lane's and channel's pins in its eighth of the edge, lane 0 north"
          + (f" ({', '.join(misplaced[:5])})" if misplaced else ""))


# Routing layers: signals to M7, M8 and M9 for supplies alone
def check_layers(block):
    tech = block.getDataBase().getTech()
    top = tech.findRoutingLayer(block.getMaxRoutingLayer())
    check(block.getMaxRoutingLayer() == SIGNAL_TOP_LEVEL, f"signal routing stops at {top.getName()}")
    supply_layers = set()
    misused = set()
    for net in block.getNets():
        layers = {box.getTechLayer().getName() for wire in net.getSWires() for box in wire.getWires()
                  if box.getTechLayer() is not None}
        if net.getSigType() in ("POWER", "GROUND"):
            supply_layers |= layers
        elif layers & SUPPLY_LAYERS:
            misused.add(net.getName())
    check(SUPPLY_LAYERS <= supply_layers, f"supply straps on {', '.join(sorted(supply_layers & SUPPLY_LAYERS))}")
    check(not misused, "no signal net on M8 or M9" + (f" ({', '.join(sorted(misused))})" if misused else ""))


# Frame region: size and contents
def check_region(block):
    regions = [region for region in block.getRegions() if region.getName() == "frame_region"]
    check(len(regions) == 1 and regions[0].getBoundaries(), "frame region present")
    if len(regions) != 1 or not regions[0].getBoundaries():
        return
    boxes = regions[0].getBoundaries()
    share = sum(box_area(box) for box in boxes) / box_area(block.getCoreArea())
    check(share <= FRAME_SHARE, f"frame region is {100 * share:.1f}% of the core, at most {100 * FRAME_SHARE:.0f}%")
    check(regions[0].getRegionType() == "EXCLUSIVE", "frame region is a fence")
    members = [inst for inst in block.getInsts() if FRAME_PATTERN.match(inst.getName())]
    outside = [inst.getName() for inst in members if inst.isPlaced() and not any(
        box.xMin() <= inst.getBBox().xMin() and inst.getBBox().xMax() <= box.xMax()
        and box.yMin() <= inst.getBBox().yMin() and inst.getBBox().yMax() <= box.yMax() for box in boxes)]
    check(members and not outside, f"{len(members)} frame cells, {len(outside)} outside the region"
          + (f" ({', '.join(outside[:3])})" if outside else ""))


def check_vt(block):
    # Fill and decap cells (CORE SPACER) are left out, or a filled database dilutes the share
    cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock() and not is_tap(inst)
             and inst.getMaster().getType() != "CORE_SPACER"]
    slvt = sum(1 for inst in cells if inst.getMaster().getName().endswith("_SL"))
    check(slvt <= SLVT_SHARE * len(cells), f"SLVT {slvt} of {len(cells)} cells ({100 * slvt / len(cells):.1f}%), "
          f"at most {100 * SLVT_SHARE:.0f}%")


# Scan: follow each chain through buffers from its input to its output
def driver_port(net):
    while net is not None:
        ports = net.getBTerms()
        if ports:
            return ports[0].getName()
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not drivers:
            return None
        inst = drivers[0].getInst()
        name = inst.getMaster().getName()
        if name.startswith("ICG"):
            net = inst.findITerm("CLK").getNet()
        elif re.match(r"(BUF|INV|CKINV|HB)", name):
            net = inst.findITerm("A").getNet()
        else:
            return None
    return None


def next_scan(net):
    # Loads of a net that take scan data, looking through buffers and inverters
    found = []
    ports = []
    pending = [net]
    seen = set()
    while pending:
        current = pending.pop()
        if current is None or current.getName() in seen:
            continue
        seen.add(current.getName())
        ports += [port.getName() for port in current.getBTerms() if port.getIoType() == "OUTPUT"]
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            pin = iterm.getMTerm().getName()
            if master.startswith("SDFH") and pin == "SI":
                found.append(inst)
            elif master.startswith("DLL") and pin == "D":
                found.append(inst)
            elif re.match(r"(BUF|INV|HB)", master):
                pending.append(inst.findITerm("Y").getNet())
    return found, ports


def first_stage(flop):
    net = flop.findITerm("QN").getNet()
    for _ in range(2):
        if net is None or net.getBTerms():
            return False
        loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()
                 and not (iterm.getMTerm().getName() == "SI")]
        if len(loads) != 1:
            return False
        master = loads[0].getInst().getMaster().getName()
        if master.startswith("SDFH"):
            return loads[0].getMTerm().getName() == "D"
        if not re.match(r"(BUF|INV)", master):
            return False
        net = loads[0].getInst().findITerm("Y").getNet()
    return False


def check_scan(block):
    flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
    plain = [inst.getName() for inst in block.getInsts() if re.match(r"DFF", inst.getMaster().getName())]
    check(not plain, f"{len(plain)} flops without scan" + (f" ({', '.join(plain[:3])})" if plain else ""))
    scan_enable = block.findBTerm("scan_en")
    unenabled = [inst.getName() for inst in flops if inst.findITerm("SE").getNet() is None]
    check(scan_enable is not None and not unenabled, f"{len(unenabled)} scan flops with SE open")
    stitched = [inst for inst in flops if inst.findITerm("SI").getNet() is not None]
    if not stitched:
        print("note  scan chains are not stitched in this database")
        return
    lengths = []
    visited = set()
    problems = []
    for chain in range(CHAIN_COUNT):
        port = block.findBTerm(f"scan_in[{chain}]")
        net = port.getNet() if port else None
        cells = []
        end = None
        clocks = []
        while net is not None:
            found, ports = next_scan(net)
            scan_outputs = [name for name in ports if name.startswith("scan_out")]
            if scan_outputs:
                end = scan_outputs[0]
            if len(found) != 1:
                if len(found) > 1:
                    problems.append(f"chain {chain} forks after {len(cells)} cells")
                break
            inst = found[0]
            if inst.getName() in visited:
                problems.append(f"chain {chain} loops at {inst.getName()}")
                break
            visited.add(inst.getName())
            cells.append(inst)
            clocks.append(driver_port(inst.findITerm("CLK").getNet()))
            output = "QN" if inst.getMaster().getName().startswith("SDFH") else "Q"
            net = inst.findITerm(output).getNet()
        if end != f"scan_out[{chain}]":
            problems.append(f"chain {chain} ends at {end}")
        if cells and cells[-1].getMaster().getName().startswith("SDFH") and first_stage(cells[-1]):
            problems.append(f"chain {chain} ends on the first stage {cells[-1].getName()}")
        # Ring clock flops come first, then one lockup latch, then core flops
        kinds = []
        for inst, clock in zip(cells, clocks):
            kind = "latch" if inst.getMaster().getName().startswith("DLL") else clock
            if not kinds or kinds[-1] != kind:
                kinds.append(kind)
        if "ring_clk" in kinds and kinds[:3] != ["ring_clk", "latch", "core_clk"][:len(kinds)]:
            problems.append(f"chain {chain} runs {' -> '.join(str(kind) for kind in kinds)}")
        lengths.append(sum(1 for inst in cells if inst.getMaster().getName().startswith("SDFH")))
    check(not problems, "chains run from scan_in to scan_out" + (f" ({'; '.join(problems)})" if problems else ""))
    missing = len(flops) - sum(lengths)
    check(missing == 0, f"{sum(lengths)} of {len(flops)} scan flops on the chains")
    if lengths and max(lengths) > 0:
        spread = (max(lengths) - min(lengths)) / max(lengths)
        check(len(lengths) == CHAIN_COUNT and spread <= CHAIN_BALANCE,
              f"{len(lengths)} chains of {min(lengths)} to {max(lengths)} flops, within {100 * CHAIN_BALANCE:.0f}%")
    else:
        check(False, "no chain holds a scan flop")


def main():
    if len(sys.argv) != 3:
        print("usage: openroad -python flow/check_floorplan.py FLOORPLAN.odb PLACED.odb")
        sys.exit(2)
    print(f"Floorplan {sys.argv[1]}")
    floorplan = load(sys.argv[1])
    check_outline(floorplan)
    print(f"Placement {sys.argv[2]}")
    placed = load(sys.argv[2])
    check_macro_legal(placed)
    check_supplies(placed)
    keepouts = check_macros(placed)
    if keepouts:
        check_keepouts_empty(placed, keepouts)
    check_pins(placed)
    check_layers(placed)
    check_region(placed)
    check_vt(placed)
    check_scan(placed)
    if failures:
        print(f"FAILED {len(failures)} checks")
        sys.exit(1)
    print("All floorplan and scan checks passed")


main()
