"""Netlist patch on a routed database"""

import argparse
import json
import os
import sys
from collections import Counter
from pathlib import Path

import odb
from openroad import Design, Tech

SUPPLY = {"POWER", "GROUND"}
MAX_FANOUT = 8
REGISTER_SIDE_PINS = {"CLK", "RESET_B", "SET_B", "SCD", "SCE"}


def log(message):
    print(f"patch_database: {message}", flush=True)


def fail(message):
    sys.exit(f"patch_database: FAIL  {message}")


def net_pins(net):
    pins = {f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}" for iterm in net.getITerms()}
    return frozenset(pins | {bterm.getName() for bterm in net.getBTerms()})


def centre(box):
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


def signal_loads(net, diode):
    return [iterm for iterm in net.getITerms()
            if iterm.isInputSignal() and iterm.getInst().getMaster().getName() != diode]


def sweepable(inst):
    """Return whether a cell is plain logic that a sweep may take out"""
    master = inst.getMaster()
    if master.isSequential() or master.isBlock() or inst.isDoNotTouch() or inst.getName().startswith("clock_"):
        return False
    for iterm in inst.getITerms():
        if iterm.isOutputSignal() and iterm.getNet() is not None and iterm.getNet().getSigType() == "CLOCK":
            return False
    return True


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--database", required=True)
    parser.add_argument("--patch", help="patch from patch_netlist.py make")
    parser.add_argument("--out", help="patched database")
    parser.add_argument("--def", dest="def_file", help="patched DEF")
    parser.add_argument("--netlist", help="netlist of the result, without fill cells and diodes")
    parser.add_argument("--routes", help="list of the nets to route")
    parser.add_argument("--summary", help="counts and changed cells, as JSON")
    parser.add_argument("--fill-cells", nargs="*", default=os.environ.get(
        "FILL_CELLS", "sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1").split())
    parser.add_argument("--diode", default=os.environ.get("ANTENNA_DIODE", "sg13g2_antennanp"))
    parser.add_argument("--buffer", default="sg13g2_buf_2", help="buffer for the new loads of a net at its fanout limit")
    parser.add_argument("--long-buffer", default="sg13g2_buf_8", help="buffer for a new cell that drives a long net")
    parser.add_argument("--long-net", type=float, default=200, help="um of half perimeter that counts as long")
    parser.add_argument("--move-diode", nargs="*", default=[],
                        help="input ports whose antenna diode goes beside the port's buffer")
    parser.add_argument("--prefix", default="eco_", help="start of the names of new cells, without a patch")
    parser.add_argument("--macro-diodes", action="store_true",
                        help="put an antenna diode beside each macro input and each gate that a macro drives")
    parser.add_argument("--macro-clock-pins", nargs="*", default=["A_CLK"],
                        help="macro clock pins, whose nets belong to the clock tree and get no diode")
    parser.add_argument("--macro-halo", type=float, default=float(os.environ.get("MACRO_HALO", "10")),
                        help="um kept free round each macro")
    parser.add_argument("--chains", help="the database's scan chain order, for an added register")
    parser.add_argument("--chains-out", help="the chain order with the added registers")
    args = parser.parse_args()

    tech = Tech()
    design = Design(tech)
    log(f"reading {args.database}")
    design.readDb(args.database)
    block = design.getBlock()
    db = block.getDb()

    # Take the fill out, so that the new cells find free sites
    fillers = 0
    for inst in list(block.getInsts()):
        if inst.getMaster().getName() in args.fill_cells:
            odb.dbInst_destroy(inst)
            fillers += 1
    log(f"{fillers} fill cells removed")

    if not args.patch and not args.macro_diodes:
        if args.netlist:
            write_netlist(design, args)
        return

    # Note every cell's master and place and every net's pins ahead of the edits
    cells_before = {inst.getName(): (inst.getMaster().getName(), tuple(inst.getLocation()), inst.getOrient())
                    for inst in block.getInsts()}
    pins_before = {net.getName(): net_pins(net) for net in block.getNets() if net.getSigType() not in SUPPLY}
    patch = json.loads(Path(args.patch).read_text()) if args.patch else {"cells": [], "reconnect": [],
                                                                          "prefix": args.prefix}
    log(f"patch {args.patch or 'none'}: {len(patch['cells'])} cells, {len(patch['reconnect'])} pins to reconnect")

    # Create the new cells and their output nets
    created = {}
    nets = {}
    for cell in patch["cells"]:
        master = db.findMaster(cell["master"])
        if master is None:
            fail(f"no master {cell['master']}")
        if block.findInst(cell["name"]) is not None or block.findNet(cell["net"]) is not None:
            fail(f"{cell['name']} is already in the database")
        inst = odb.dbInst_create(block, master, cell["name"])
        net = odb.dbNet_create(block, cell["net"])
        inst.findITerm(cell["output"]).connect(net)
        created[cell["name"]] = inst
        nets[cell["net"]] = net

    def resolve(reference):
        if "net" in reference:
            return nets[reference["net"]]
        if "peers" in reference:
            return None
        driver = reference["driver"]
        inst = block.findInst(driver["instance"])
        if inst is None or inst.findITerm(driver["pin"]) is None:
            fail(f"driver {driver['instance']}/{driver['pin']} is not in the database")
        net = inst.findITerm(driver["pin"]).getNet()
        if net is None:
            fail(f"driver {driver['instance']}/{driver['pin']} drives no net")
        return net

    # Create each added register as the scan flop of its master, with its output net
    added = patch.get("registers", [])
    for register in added:
        master = db.findMaster(register["master"].replace("sg13g2_", "sg13g2_s", 1))
        if master is None or master.findMTerm("SCD") is None:
            fail(f"no scan flop for {register['master']}")
        inst = odb.dbInst_create(block, master, register["name"])
        net = odb.dbNet_create(block, register["net"])
        inst.findITerm(register["output"]).connect(net)
        created[register["name"]] = inst
        nets[register["net"]] = net

    # Connect the new cells' inputs
    for cell in patch["cells"] + added:
        for pin, reference in cell["inputs"].items():
            net = resolve(reference)
            if net is not None:
                created[cell["name"]].findITerm(pin).connect(net)

    # Move each changed register pin to its new net. A scan flop keeps its scan pins.
    dropped = []
    for change in patch["reconnect"]:
        inst = block.findInst(change["instance"])
        if inst is None:
            fail(f"register {change['instance']} is not in the database")
        iterm = inst.findITerm(change["pin"])
        old = iterm.getNet()
        iterm.disconnect()
        iterm.connect(resolve(change["net"]))
        if old is not None:
            dropped.append(old.getName())
        log(f"{change['register']}/{change['pin']} moved from {old.getName() if old else 'nothing'} "
            f"to {iterm.getNet().getName()}")

    # Sweep the logic that drives nothing now, diodes and repair buffers included
    removed = Counter()
    removed_names = []
    pending = list(dropped)
    while pending:
        net = block.findNet(pending.pop())
        if net is None or signal_loads(net, args.diode) or net.getBTerms():
            continue
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if any(not sweepable(iterm.getInst()) for iterm in drivers):
            continue
        for iterm in list(net.getITerms()):
            inst = iterm.getInst()
            if inst.getMaster().getName() == args.diode or iterm in drivers:
                for other in inst.getITerms():
                    if other.isInputSignal() and other.getNet() is not None and other.getNet() != net:
                        pending.append(other.getNet().getName())
                removed[inst.getMaster().getName()] += 1
                removed_names.append(inst.getName())
                odb.dbInst_destroy(inst)
        odb.dbNet_destroy(net)
    log(f"swept {sum(removed.values())} cells: "
        + ", ".join(f"{count} {master}" for master, count in sorted(removed.items())))

    # Give the new loads of a database net that would pass the fanout limit a buffer of their own
    buffer_master = db.findMaster(args.buffer)
    buffers = 0
    for net in list(block.getNets()):
        if net.getName() in nets or net.getSigType() in SUPPLY:
            continue
        loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
        new_loads = [iterm for iterm in loads if iterm.getInst().getName() in created]
        if len(loads) <= MAX_FANOUT or not new_loads:
            continue
        buffers += 1
        name = f"{patch['prefix']}buffer_{buffers}"
        inst = odb.dbInst_create(block, buffer_master, name)
        output = odb.dbNet_create(block, f"{name}_net")
        inst.findITerm("A").connect(net)
        inst.findITerm("X").connect(output)
        # Move the new loads, and as many old ones as the net needs to keep the buffer within
        # the limit, nearest the new loads first
        moving = list(new_loads)
        old_loads = [iterm for iterm in loads if iterm not in new_loads]
        extra = len(old_loads) + 1 - MAX_FANOUT
        if extra > 0:
            sites = [centre(iterm.getInst().getBBox()) for iterm in new_loads if iterm.getInst().isPlaced()]
            if not sites:
                sites = [centre(old_loads[0].getInst().getBBox())]
            x0 = sum(x for x, _ in sites) // len(sites)
            y0 = sum(y for _, y in sites) // len(sites)
            old_loads.sort(key=lambda iterm: abs(centre(iterm.getInst().getBBox())[0] - x0)
                           + abs(centre(iterm.getInst().getBBox())[1] - y0))
            moving += old_loads[:extra]
        for iterm in moving:
            iterm.disconnect()
            iterm.connect(output)
        created[name] = inst
        nets[output.getName()] = output
        log(f"{net.getName()} had {len(loads)} loads: {len(new_loads)} new and {len(moving) - len(new_loads)} "
            f"old ones moved behind {name}")

    # Move the antenna diode of each named input port beside the port's buffer, where the port's
    # wire now ends, so that the net loses the stub towards the diode's old place
    moving = {}
    for port in args.move_diode:
        bterm = block.findBTerm(port)
        if bterm is None or bterm.getNet() is None:
            fail(f"no port {port}")
        net = bterm.getNet()
        diodes = [iterm.getInst() for iterm in net.getITerms() if iterm.getInst().getMaster().getName() == args.diode]
        buffers = [iterm.getInst() for iterm in net.getITerms() if iterm.getInst().getMaster().getName() != args.diode]
        if len(diodes) != 1 or len(buffers) != 1:
            fail(f"{port} has {len(diodes)} diodes and {len(buffers)} other loads, expected one of each")
        diode = diodes[0]
        x, y = buffers[0].getLocation()
        diode.setLocation(x + buffers[0].getMaster().getWidth(), y)
        diode.setPlacementStatus("PLACED")
        moving[diode.getName()] = diode
        log(f"antenna diode {diode.getName()} of {port} moved beside {buffers[0].getName()}")

    # Place each new cell at the centre of the placed cells that it connects
    unplaced = dict(created)
    while unplaced:
        placed_now = []
        for name, inst in unplaced.items():
            points = []
            for iterm in inst.getITerms():
                net = iterm.getNet()
                if net is None or net.getSigType() in SUPPLY or iterm.getMTerm().getName() in REGISTER_SIDE_PINS:
                    continue
                for other in net.getITerms():
                    if other.getInst() != inst and other.getInst().isPlaced():
                        points.append(centre(other.getInst().getBBox()))
                for bterm in net.getBTerms():
                    for bpin in bterm.getBPins():
                        points.append(centre(bpin.getBBox()))
            if not points:
                continue
            master = inst.getMaster()
            x = sum(point[0] for point in points) // len(points) - master.getWidth() // 2
            y = sum(point[1] for point in points) // len(points) - master.getHeight() // 2
            inst.setLocation(x, y)
            inst.setPlacementStatus("PLACED")
            placed_now.append(name)
        if not placed_now:
            fail(f"cannot place {', '.join(sorted(unplaced))}: no placed neighbour")
        for name in placed_now:
            del unplaced[name]

    # Drive each long net of a new logic cell through a strong buffer beside that cell, since the
    # copied cells are the weakest of their kind
    long_master = db.findMaster(args.long_buffer)
    dbu = block.getDbUnitsPerMicron()
    long_nets = 0
    for name, inst in list(created.items()):
        if inst.getMaster().isSequential() or inst.getMaster().getName() in (args.buffer, args.long_buffer):
            continue
        output = next((iterm for iterm in inst.getITerms() if iterm.isOutputSignal()), None)
        net = output.getNet() if output else None
        if net is None:
            continue
        points = [centre(iterm.getInst().getBBox()) for iterm in net.getITerms()]
        if len(points) < 2:
            continue
        span = (max(x for x, _ in points) - min(x for x, _ in points)
                + max(y for _, y in points) - min(y for _, y in points)) / dbu
        if span <= args.long_net:
            continue
        long_nets += 1
        buffer_name = f"{patch['prefix']}long_{long_nets}"
        buffer = odb.dbInst_create(block, long_master, buffer_name)
        driven = odb.dbNet_create(block, f"{buffer_name}_net")
        loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
        for iterm in loads:
            iterm.disconnect()
            iterm.connect(driven)
        buffer.findITerm("A").connect(net)
        buffer.findITerm("X").connect(driven)
        x, y = inst.getLocation()
        buffer.setLocation(x + inst.getMaster().getWidth(), y)
        buffer.setPlacementStatus("PLACED")
        created[buffer_name] = buffer
        nets[driven.getName()] = driven
        log(f"{name} drives {span:.0f} um through {buffer_name}")

    # Put an antenna diode beside each input pin of a macro and beside each gate input that a
    # macro output drives. The macro's abstract holds none of its own wire, so the router's check
    # passes a wire into a macro that the wire inside, which takes up to 41% of the ratio, puts
    # over the limit; a diode at every such pin keeps each later route of the net protected.
    # A net whose loads would then pass Liberty's fanout limit gets no more diodes, and the macros'
    # clock pins, on nets of the clock tree, get none.
    macro_diodes = []
    at_limit = []
    if args.macro_diodes:
        diode_master = db.findMaster(args.diode)
        halo = round(args.macro_halo * dbu)
        width, height = diode_master.getWidth(), diode_master.getHeight()

        def fanout(net):
            return len(signal_loads(net, None)) + sum(1 for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT")

        def add_diode(net, x, y, beside):
            if fanout(net) >= MAX_FANOUT:
                at_limit.append(f"{beside} ({net.getName()}, {fanout(net)} loads)")
                return
            name = f"{patch['prefix']}macro_diode_{len(macro_diodes) + 1}"
            inst = odb.dbInst_create(block, diode_master, name)
            inst.findITerm("A").connect(net)
            inst.setLocation(x, y)
            inst.setPlacementStatus("PLACED")
            created[name] = inst
            macro_diodes.append((name, beside, net.getName()))

        macros = sorted((inst for inst in block.getInsts() if inst.getMaster().isBlock()), key=lambda inst: inst.getName())
        for macro in macros:
            box = macro.getBBox()
            for iterm in sorted(macro.getITerms(), key=lambda iterm: iterm.getMTerm().getName()):
                net = iterm.getNet()
                if net is None or net.getSigType() != "SIGNAL" or iterm.getMTerm().getName() in args.macro_clock_pins:
                    continue
                pin = f"{macro.getName()}/{iterm.getMTerm().getName()}"
                pin_x, pin_y = centre(iterm.getBBox())
                x = pin_x - width // 2
                if iterm.isInputSignal():
                    # Just outside the halo on the pin's side of the macro
                    below = pin_y - box.yMin() < box.yMax() - pin_y
                    y = box.yMin() - halo - height if below else box.yMax() + halo
                    add_diode(net, x, y, pin)
                elif iterm.isOutputSignal():
                    for load in sorted(signal_loads(net, args.diode), key=lambda load: load.getInst().getName()):
                        gate = load.getInst()
                        if gate.getMaster().isBlock():
                            continue
                        gx, gy = gate.getLocation()
                        add_diode(net, gx + gate.getMaster().getWidth(), gy,
                                  f"{gate.getName()}/{load.getMTerm().getName()}")
        log(f"{len(macro_diodes)} antenna diodes beside the pins of {len(macros)} macros and the gates that "
            f"they drive; {len(at_limit)} pins on nets at the fanout limit of {MAX_FANOUT} get none")
        for entry in at_limit:
            log(f"no antenna diode beside {entry}")

    # Legalize the new cells with every other cell locked, so that only they move
    locked = []
    for inst in block.getInsts():
        if inst.getName() not in created and inst.getName() not in moving and inst.getPlacementStatus() == "PLACED":
            inst.setPlacementStatus("LOCKED")
            locked.append(inst)
    design.evalTclString("detailed_placement")
    for inst in locked:
        inst.setPlacementStatus("PLACED")
    design.evalTclString("global_connect")
    design.evalTclString("check_placement -verbose")

    # Clock each added register from the clock net of the nearest register of its tree, and put it
    # into that register's scan chain right after it, on its scan enable
    chains = Path(args.chains).read_text().splitlines() if args.chains else []
    for register in added:
        inst = created[register["name"]]
        x, y = centre(inst.getBBox())
        def nearest(candidates, pin):
            found = None
            for other in candidates:
                if other is None or other.findITerm(pin) is None or other.findITerm(pin).getNet() is None:
                    continue
                net = other.findITerm(pin).getNet()
                if sum(iterm.isInputSignal() for iterm in net.getITerms()) >= MAX_FANOUT:
                    continue
                ox, oy = centre(other.getBBox())
                distance = abs(ox - x) + abs(oy - y)
                if found is None or distance < found[0]:
                    found = (distance, other)
            return found[1] if found else None

        siblings = [block.findInst(name) for name in register["siblings"]]
        sibling = nearest([other for other in siblings if other and other.findITerm("SCD") is not None], "CLK")
        if sibling is None:
            fail(f"no scan flop of the database with room on its clock net shares the clock of {register['name']}")
        inst.findITerm(register["clock"]).connect(sibling.findITerm("CLK").getNet())
        enable = nearest([other for other in block.getInsts() if other.findITerm("SCE") is not None
                          and abs(centre(other.getBBox())[0] - x) + abs(centre(other.getBBox())[1] - y) < 200000], "SCE")
        if enable is None:
            fail(f"no scan enable net with room near {register['name']}")
        inst.findITerm("SCE").connect(enable.findITerm("SCE").getNet())
        for pin, reference in register["inputs"].items():
            if "peers" in reference:
                peer = nearest([block.findInst(name) for name in reference["peers"]], pin)
                if peer is None:
                    fail(f"no register of the database with room on its {pin} net for {register['name']}")
                inst.findITerm(pin).connect(peer.findITerm(pin).getNet())
        chain_net = sibling.findITerm("Q").getNet()
        own = inst.findITerm("Q").getNet()
        for iterm in list(chain_net.getITerms()):
            if iterm.getMTerm().getName() == "SCD":
                iterm.disconnect()
                iterm.connect(own)
        for bterm in list(chain_net.getBTerms()):
            if bterm.getName().startswith("scan_out"):
                bterm.disconnect()
                bterm.connect(own)
        inst.findITerm("SCD").connect(chain_net)
        entry = None
        for index, line in enumerate(chains):
            fields = line.split()
            if len(fields) == 3 and fields[2] == sibling.getName():
                entry = index
        if entry is None:
            fail(f"{sibling.getName()} is in no scan chain of {args.chains}")
        chain, position, _ = chains[entry].split()
        chains.insert(entry + 1, f"{chain} {int(position) + 1} {inst.getName()}")
        for index in range(entry + 2, len(chains)):
            fields = chains[index].split()
            if len(fields) == 3 and fields[0] == chain:
                chains[index] = f"{chain} {int(fields[1]) + 1} {fields[2]}"
        log(f"added register {inst.getName()} ({inst.getMaster().getName()}) clocked with "
            f"{sibling.getName()}, after it in scan chain {chain}")
    # The chain order goes out even when no register was added, so that every revision's
    # build folder has its own
    if args.chains_out and args.chains:
        Path(args.chains_out).write_text("\n".join(chains) + "\n")
        log(f"wrote {args.chains_out}")

    # Count the changes
    moved = []
    resized = []
    for inst in block.getInsts():
        name = inst.getName()
        if name in cells_before:
            master, location, orient = cells_before[name]
            if master != inst.getMaster().getName():
                resized.append(name)
            elif location != tuple(inst.getLocation()) or orient != inst.getOrient():
                moved.append(name)

    # Take the wires off the nets whose pins changed, and keep every other wire
    changed_nets = []
    unwired = 0
    moved_nets = {iterm.getNet().getName() for name in moved for iterm in block.findInst(name).getITerms()
                  if iterm.getNet() is not None and iterm.getNet().getSigType() not in SUPPLY}
    for net in block.getNets():
        if net.getSigType() in SUPPLY:
            continue
        name = net.getName()
        if name not in pins_before or pins_before[name] != net_pins(net) or name in moved_nets:
            changed_nets.append(name)
            if net.getWire() is not None:
                odb.dbWire_destroy(net.getWire())
                unwired += 1
    vanished = sorted(set(pins_before) - {net.getName() for net in block.getNets()})
    log(f"cells added {len(created)}, removed {len(removed_names)}, resized {len(resized)}, moved {len(moved)}")
    log(f"{len(changed_nets)} nets with changed pins ({unwired} of them unwired), {len(vanished)} nets removed")

    # Write the results
    if args.out:
        design.writeDb(args.out)
        log(f"wrote {args.out}")
    if args.def_file:
        design.evalTclString(f"write_def {args.def_file}")
        log(f"wrote {args.def_file}")
    if args.netlist:
        write_netlist(design, args)
    if args.routes:
        Path(args.routes).write_text("".join(f"{name}\n" for name in sorted(changed_nets)))
        log(f"wrote {args.routes}")
    if args.summary:
        summary = {
            "database": args.database, "patch": args.patch, "fill_removed": fillers,
            "counts": {"added": len(created), "removed": len(removed_names), "resized": len(resized),
                       "moved": len(moved), "nets_changed": len(changed_nets), "nets_removed": len(vanished)},
            "added": sorted(created), "removed": sorted(removed_names), "removed_masters": dict(removed),
            "resized": sorted(resized), "moved": sorted(moved), "nets_changed": sorted(changed_nets),
            "nets_removed": vanished,
            "macro_diodes": [{"name": name, "beside": beside, "net": net} for name, beside, net in macro_diodes],
            "macro_pins_at_fanout_limit": at_limit,
        }
        Path(args.summary).write_text(json.dumps(summary, indent=1) + "\n")
        log(f"wrote {args.summary}")


def write_netlist(design, args):
    cells = " ".join(args.fill_cells + [args.diode])
    design.evalTclString(f"write_verilog -remove_cells {{{cells}}} {args.netlist}")
    log(f"wrote {args.netlist}")


if __name__ == "__main__":
    main()
