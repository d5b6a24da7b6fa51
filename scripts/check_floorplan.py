#!/usr/bin/env python3
# Run as: openroad -python -exit scripts/check_floorplan.py --config CONFIG --synth 1_synth.odb --placed PLACED.odb

import argparse
import re
import sys

import odb

UTILIZATION = 52.0
UTILIZATION_TOLERANCE = 1.0
WIDTH = 105.0
NORTH_BAND = 28.38
SOUTH_BAND = 11.0
MIDDLE = 60.0
CHAINS = 8
NORTH_BUSES = ("row_data", "row_valid", "row_ready", "row_req_valid", "row_req_ready", "row_req_data")
SIGNAL_LAYERS = ("M1", "M2", "M3", "M4", "M5")
SUPPLY_LAYER = "M6"

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def settings(path):
    found = {}
    with open(path) as stream:
        for line in stream:
            match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
            if match:
                found[match.group(1)] = match.group(2)
    return found


def load(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()
    return block, block.getDbUnitsPerMicron()


def area(master, dbu):
    return master.getWidth() * master.getHeight() / dbu / dbu


def bus(name):
    match = re.match(r"^(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, 0)


# settings
def check_settings(config):
    if float(config.get("CORE_UTILIZATION_TARGET", "nan")) != UTILIZATION:
        fail(f"CORE_UTILIZATION_TARGET is {config.get('CORE_UTILIZATION_TARGET')}, the specification's start is {UTILIZATION}")
    if config.get("MAX_ROUTING_LAYER") != SIGNAL_LAYERS[-1]:
        fail(f"MAX_ROUTING_LAYER is {config.get('MAX_ROUTING_LAYER')}, signals must stay on M1 to M5")
    if config.get("MIN_ROUTING_LAYER") not in SIGNAL_LAYERS:
        fail(f"MIN_ROUTING_LAYER {config.get('MIN_ROUTING_LAYER')} is outside M1 to M5")


# outline and utilization at the start
def check_outline(synth, synth_dbu, placed, dbu):
    cells = sum(area(inst.getMaster(), synth_dbu) for inst in synth.getInsts() if not inst.getMaster().isBlock())
    macros = sum(area(inst.getMaster(), synth_dbu) for inst in synth.getInsts() if inst.getMaster().isBlock())
    core = placed.getCoreArea()
    die = placed.getDieArea()
    core_area = core.dx() * core.dy() / dbu / dbu
    utilization = 100.0 * (cells + macros) / core_area
    print(f"die {die.dx() / dbu:.3f} x {die.dy() / dbu:.3f} um, starting utilization {utilization:.2f}%")
    if abs(utilization - UTILIZATION) > UTILIZATION_TOLERANCE:
        fail(f"starting utilization {utilization:.2f}% is not {UTILIZATION}%")
    if abs(die.dx() / dbu - WIDTH) > 0.5:
        fail(f"engine is {die.dx() / dbu:.3f} um wide, not {WIDTH}")
    if die.dx() >= die.dy():
        fail("engine is not narrower than tall")


# macros: orientation, columns, pairs, bands and channels
def check_macros(block, dbu):
    before = len(failures)
    core = block.getCoreArea()
    filters, contexts = [], []
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isBlock():
            continue
        orient = inst.getOrient()
        box = inst.getBBox()
        name = inst.getName()
        if orient not in ("R0", "MY"):
            fail(f"macro {name} is {orient}, only R0 and MY are allowed")
        if not inst.isFixed():
            fail(f"macro {name} is not fixed")
        if box.yMax() > core.yMax() - NORTH_BAND * dbu:
            fail(f"macro {name} reaches into the north band")
        if box.yMin() < core.yMin() + SOUTH_BAND * dbu:
            fail(f"macro {name} reaches into the south band")
        entry = (box.xMin(), box.yMin(), box.xMax(), box.yMax(), orient, name)
        if master.getName() == "fakeregfile_128x64":
            filters.append(entry)
        elif master.getName() == "fakeram7_128x64":
            contexts.append(entry)
        else:
            fail(f"macro {name} has unexpected master {master.getName()}")
    if len(filters) != 8 or len(contexts) != 8:
        fail(f"found {len(filters)} filter and {len(contexts)} context banks, expected 8 and 8")
        return

    west = [f for f in filters if f[0] == core.xMin()]
    east = [f for f in filters if f[2] == max(f[2] for f in filters)]
    if len(west) != 4 or any(f[4] != "MY" for f in west):
        fail("the west filter column is not four mirrored banks at the core's west edge")
    if len(east) != 4 or any(f[4] != "R0" for f in east):
        fail("the east filter column is not four R0 banks at the east edge")

    # context banks in a column under each filter column, pins facing in
    context_west = [c for c in contexts if c[0] == core.xMin()]
    context_east = [c for c in contexts if c[2] == max(c[2] for c in contexts)]
    if len(context_west) != 4 or any(c[4] != "MY" for c in context_west):
        fail("the west context column is not four mirrored banks at the core's west edge")
    if len(context_east) != 4 or any(c[4] != "R0" for c in context_east):
        fail("the east context column is not four R0 banks at the east edge")
    for label, column, filter_column in (("west", context_west, west), ("east", context_east, east)):
        if column and filter_column and max(c[3] for c in column) > min(f[1] for f in filter_column):
            fail(f"the {label} context column reaches above the bottom of its filter column")
    middle = min(c[0] for c in context_east) - max(c[2] for c in context_west) if context_west and context_east else 0
    if middle < MIDDLE * dbu:
        fail(f"the middle between the context columns is {middle / dbu:.2f} um, under {MIDDLE}")
    if len(failures) == before:
        print("macros: 8 filter banks and 8 context banks in one column each along the west and east edges, pins facing in, R0 and MY only")


# pins: sides, order, layers
def check_pins(block, dbu):
    die = block.getDieArea()
    sides = {}
    for bterm in block.getBTerms():
        name = bterm.getName()
        layers = {box.getTechLayer().getName() for bpin in bterm.getBPins() for box in bpin.getBoxes()}
        if bterm.getSigType() in ("POWER", "GROUND"):
            if layers != {SUPPLY_LAYER}:
                fail(f"supply pin {name} is on {sorted(layers)}, not {SUPPLY_LAYER}")
            continue
        if not layers:
            fail(f"pin {name} is not placed")
            continue
        if not layers <= set(SIGNAL_LAYERS):
            fail(f"pin {name} is on {sorted(layers)}, above M5")
        box = bterm.getBBox()
        if box.yMax() == die.yMax():
            side = "north"
        elif box.yMin() == die.yMin():
            side = "south"
        else:
            side = "west or east"
        base, bit = bus(name)
        sides.setdefault(side, []).append((box.xMin(), base, bit, name))

    for x, base, bit, name in sides.get("west or east", []):
        fail(f"pin {name} is on the west or east edge")
    for side, expected in (("north", True), ("south", False)):
        for x, base, bit, name in sides.get(side, []):
            if (base in NORTH_BUSES) != expected:
                fail(f"pin {name} is on the {side} edge")
    for side in ("north", "south"):
        positions = {}
        for x, base, bit, name in sides.get(side, []):
            positions.setdefault(base, []).append((bit, x))
        for base, bits in positions.items():
            ordered = [x for bit, x in sorted(bits)]
            if ordered != sorted(ordered):
                fail(f"{base} is not in bit order west to east")
    clock = [x for x, base, bit, name in sides.get("south", []) if name == "core_clk"]
    if not clock or abs(clock[0] - die.dx() / 2) > 1.0 * dbu:
        fail("core_clk is not at the middle of the south edge")
    print(f"pins: {len(sides.get('north', []))} north, {len(sides.get('south', []))} south, supplies on {SUPPLY_LAYER}")


# scan: every flop in one of eight balanced chains, enables on scan_enable
def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm
    return None


def is_scan_flop(inst):
    return inst.getMaster().getName().startswith("SDFH")


def through_buffers(iterm):
    # from an input pin back through buffers and inverters to a flop, a port or nothing
    net = iterm.getNet()
    while net is not None:
        source = driver(net)
        if source is None or isinstance(source, odb.dbBTerm):
            return source
        inst = source.getInst()
        if is_scan_flop(inst):
            return source
        inputs = [term for term in inst.getITerms() if term.isInputSignal() and term.getNet() is not None]
        if len(inputs) != 1:
            return source
        net = inputs[0].getNet()
    return None


def check_scan(block):
    flops = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()
             and re.match(r"^(DFF|SDF|DHL|DLL)", inst.getMaster().getName())]
    plain = [inst.getName() for inst in flops if not is_scan_flop(inst)]
    if plain:
        fail(f"{len(plain)} flip-flops are not scan flops, first {plain[:5]}")
    scan = [inst for inst in flops if is_scan_flop(inst)]

    previous = {}
    for inst in scan:
        source = through_buffers(inst.findITerm("SI"))
        if source is None:
            fail(f"SI of {inst.getName()} is unconnected")
        previous[inst.getName()] = source
        enable = through_buffers(inst.findITerm("SE"))
        if not isinstance(enable, odb.dbBTerm) or enable.getName() != "scan_enable":
            fail(f"SE of {inst.getName()} is not driven from scan_enable")

    lengths = []
    seen = set()
    for chain in range(CHAINS):
        out = block.findBTerm(f"scan_out[{chain}]")
        source = driver_of_output(out)
        length = 0
        while source is not None and not isinstance(source, odb.dbBTerm):
            inst = source.getInst()
            if inst.getName() in seen:
                fail(f"chain {chain} meets {inst.getName()} twice")
                break
            seen.add(inst.getName())
            length += 1
            source = previous.get(inst.getName())
        if not isinstance(source, odb.dbBTerm) or source.getName() != f"scan_in[{chain}]":
            fail(f"chain {chain} does not run from scan_in[{chain}] to scan_out[{chain}]")
        lengths.append(length)
    if len(seen) != len(scan):
        fail(f"{len(scan) - len(seen)} scan flops are in no chain")
    if lengths and max(lengths) - min(lengths) > 1:
        fail(f"chain lengths {lengths} are not balanced")
    print(f"scan: {len(scan)} flops in chains of {sorted(set(lengths))}")


def driver_of_output(bterm):
    if bterm is None or bterm.getNet() is None:
        return None
    source = driver(bterm.getNet())
    while source is not None and not isinstance(source, odb.dbBTerm) and not is_scan_flop(source.getInst()):
        inputs = [term for term in source.getInst().getITerms() if term.isInputSignal() and term.getNet() is not None]
        if len(inputs) != 1:
            return None
        source = driver(inputs[0].getNet())
    return source


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", required=True)
    parser.add_argument("--synth", required=True)
    parser.add_argument("--placed", required=True)
    args = parser.parse_args()

    config = settings(args.config)
    synth, synth_dbu = load(args.synth)
    placed, dbu = load(args.placed)
    check_settings(config)
    check_outline(synth, synth_dbu, placed, dbu)
    check_macros(placed, dbu)
    check_pins(placed, dbu)
    check_scan(placed)

    if failures:
        print(f"check_floorplan: {len(failures)} failures")
        sys.exit(1)
    print("check_floorplan: pass")


main()
