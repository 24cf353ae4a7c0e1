"""ECO touched-cell count"""

import argparse
import sys
from pathlib import Path

import odb

SUPPLY = {"POWER", "GROUND"}


def physical_only(master):
    return master.getType() == "CORE_SPACER" or master.getName().startswith(("sg13g2_fill_", "sg13g2_decap_"))


def read_cells(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        sys.exit(f"eco_cells: FAIL  {path} holds no design")
    block = chip.getBlock()
    cells = {}
    left_out = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isCore():
            continue
        if physical_only(master):
            left_out += 1
            continue
        x, y = inst.getLocation()
        cells[inst.getName()] = (master.getName(), x, y, inst.getOrient())
    return block, cells, left_out


def read_connections(block):
    nets = {}
    for net in block.getNets():
        if net.getSigType() in SUPPLY:
            continue
        pins = {f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}" for iterm in net.getITerms()}
        pins |= {bterm.getName() for bterm in net.getBTerms()}
        nets[net.getName()] = pins
    return nets


def read_routes(path):
    routes = {}
    name = None
    in_nets = False
    with open(path) as lines:
        for line in lines:
            line = line.strip()
            if line.startswith("NETS "):
                in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            if not in_nets:
                continue
            if line.startswith("- "):
                name = line.split()[1]
                routes[name] = []
            elif name is not None and line.startswith(("+ ROUTED", "NEW ")):
                routes[name].append(line)
    return routes


def microns(value, dbu):
    return f"{value / dbu:.2f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", default="build/acq/6_final.odb")
    parser.add_argument("--eco", default="build/acq_eco/6_final.odb")
    parser.add_argument("--limit", type=int, default=600)
    parser.add_argument("--report", default="build/acq_eco/reports/eco_cells.txt")
    parser.add_argument("--base-def", help="also compare the wiring of every signal net")
    parser.add_argument("--eco-def")
    parser.add_argument("--allowed", nargs="*", default=[],
                        help="files of the nets that the ECO routes again on purpose, one a line")
    parser.add_argument("--macro-diodes", metavar="PREFIX",
                        help="added antenna diodes whose names start with PREFIX are counted apart from the "
                             "limit; each must be on a net that joins a macro pin")
    args = parser.parse_args()
    sys.stdout.reconfigure(line_buffering=True)

    for path in (args.base, args.eco):
        if not Path(path).is_file():
            sys.exit(f"eco_cells: FAIL  {path} is missing")

    # Read both databases
    print(f"eco_cells: reading {args.base}")
    base_block, base_cells, base_left_out = read_cells(args.base)
    print(f"eco_cells: reading {args.eco}")
    eco_block, eco_cells, eco_left_out = read_cells(args.eco)
    if base_block.getName() != eco_block.getName():
        sys.exit(f"eco_cells: FAIL  the databases hold {base_block.getName()} and {eco_block.getName()}")
    dbu = base_block.getDbUnitsPerMicron()
    if eco_block.getDbUnitsPerMicron() != dbu:
        sys.exit("eco_cells: FAIL  the databases use different database units")
    print(f"eco_cells: {len(base_cells)} standard cells in the base, {len(eco_cells)} in the ECO; "
          f"filler and decap cells are physical only and left out ({base_left_out} and {eco_left_out})")

    # Compare cells by instance name
    touched = {}
    for name in sorted(eco_cells.keys() - base_cells.keys()):
        master, x, y, orient = eco_cells[name]
        touched[name] = (master, ["added"], f"at ({microns(x, dbu)}, {microns(y, dbu)}) {orient}")
    for name in sorted(base_cells.keys() - eco_cells.keys()):
        master, x, y, orient = base_cells[name]
        touched[name] = (master, ["removed"], f"was at ({microns(x, dbu)}, {microns(y, dbu)}) {orient}")
    for name in sorted(base_cells.keys() & eco_cells.keys()):
        base_master, base_x, base_y, base_orient = base_cells[name]
        eco_master, eco_x, eco_y, eco_orient = eco_cells[name]
        changes = []
        details = []
        if base_master != eco_master:
            changes.append("resized")
            details.append(f"{base_master} -> {eco_master}")
        if (base_x, base_y, base_orient) != (eco_x, eco_y, eco_orient):
            changes.append("moved")
            details.append(f"({microns(base_x, dbu)}, {microns(base_y, dbu)}) {base_orient} -> "
                           f"({microns(eco_x, dbu)}, {microns(eco_y, dbu)}) {eco_orient}")
        if changes:
            touched[name] = (eco_master, changes, "; ".join(details))
    # Antenna diodes that the ECO puts at macro pins are counted apart, and each must be on a net
    # of a macro
    apart = set()
    misplaced = []
    if args.macro_diodes:
        for name, (master, changes, _) in touched.items():
            inst = eco_block.findInst(name)
            if changes != ["added"] or not name.startswith(args.macro_diodes) \
                    or inst.getMaster().getType() != "CORE_ANTENNACELL":
                continue
            apart.add(name)
            nets_of = [iterm.getNet() for iterm in inst.getITerms() if iterm.getNet() is not None
                       and iterm.getNet().getSigType() not in SUPPLY]
            if len(nets_of) != 1 or not any(iterm.getInst().getMaster().isBlock() for iterm in nets_of[0].getITerms()):
                misplaced.append(name)
    counted = {name: entry for name, entry in touched.items() if name not in apart}
    counts = {kind: sum(kind in changes for _, changes, _ in counted.values())
              for kind in ("added", "removed", "resized", "moved")}

    # Compare the connections of every signal net
    print("eco_cells: comparing net connections")
    base_nets = read_connections(base_block)
    eco_nets = read_connections(eco_block)
    nets = []
    for name in sorted(base_nets.keys() | eco_nets.keys()):
        before = base_nets.get(name)
        after = eco_nets.get(name)
        if before == after:
            continue
        if before is None:
            nets.append((name, "added", " ".join(sorted(after))))
        elif after is None:
            nets.append((name, "removed", " ".join(sorted(before))))
        else:
            gained = " ".join(f"+{pin}" for pin in sorted(after - before))
            lost = " ".join(f"-{pin}" for pin in sorted(before - after))
            nets.append((name, "reconnected", f"{gained} {lost}".strip()))

    # Compare the wiring of every signal net, where both DEFs are given
    rerouted = []
    stray = []
    if args.base_def:
        for path in (args.base_def, args.eco_def):
            if not path or not Path(path).is_file():
                sys.exit(f"eco_cells: FAIL  DEF {path} is missing")
        print("eco_cells: comparing the wiring of every signal net")
        base_routes = read_routes(args.base_def)
        eco_routes = read_routes(args.eco_def)
        if not base_routes or not eco_routes:
            sys.exit("eco_cells: FAIL  a DEF has no NETS section")
        changed_pins = {name for name, _, _ in nets}
        allowed = set()
        for path in args.allowed:
            if not Path(path).is_file():
                sys.exit(f"eco_cells: FAIL  list of rerouted nets {path} is missing")
            allowed |= set(Path(path).read_text().split())
        touching = set()
        for name, pins in eco_nets.items():
            if any(pin.split("/")[0] in touched for pin in pins):
                touching.add(name)
        for name in sorted(eco_routes):
            if name not in eco_nets or eco_routes[name] == base_routes.get(name):
                continue
            rerouted.append(name)
            if name not in changed_pins and name not in touching and name not in allowed:
                stray.append(name)

    # Write the report
    report = Path(args.report)
    report.parent.mkdir(parents=True, exist_ok=True)
    with report.open("w") as out:
        out.write(f"Touched standard cells, {args.eco} against {args.base}\n")
        out.write("Filler and decap cells are physical only and left out. A cell counts once, "
                  "whatever changed.\n\n")
        out.write(f"{'change':<16} {'cell':<60} {'master':<24} detail\n")
        for name in sorted(touched):
            master, changes, detail = touched[name]
            out.write(f"{','.join(changes):<16} {name:<60} {master:<24} {detail}\n")
        out.write(f"\nTouched signal nets (connections changed): {len(nets)}\n\n")
        for name, change, detail in nets:
            out.write(f"{change:<12} {name:<60} {detail}\n")
        if args.base_def:
            out.write(f"\nRerouted signal nets: {len(rerouted)}, of which {len(stray)} neither changed "
                      "their connections, nor touch a touched cell, nor are listed as routed again on "
                      "purpose\n\n")
            for name in rerouted:
                kind = "stray" if name in stray else "listed" if name in allowed else "rerouted"
                out.write(f"{kind:<12} {name}\n")
        if args.macro_diodes:
            out.write(f"\nAntenna diodes added at macro nets ({args.macro_diodes}*), counted apart: {len(apart)}, "
                      f"{len(misplaced)} of them on a net without a macro pin\n")
            for name in misplaced:
                out.write(f"misplaced    {name}\n")
        out.write(f"\ntouched {len(counted)} (added {counts['added']}, removed {counts['removed']}, "
                  f"resized {counts['resized']}, moved {counts['moved']}), limit {args.limit}\n")
    print(f"eco_cells: wrote {report}")

    # Print the totals
    for kind, count in counts.items():
        print(f"eco_cells: {kind:<8} {count}")
    print(f"eco_cells: nets with changed connections {len(nets)}")
    verdict = "PASS" if len(counted) <= args.limit else "FAIL"
    if args.macro_diodes:
        print(f"eco_cells: macro antenna diodes added {len(apart)}, counted apart; {len(misplaced)} on a net "
              "without a macro pin")
        if misplaced:
            verdict = "FAIL"
            print(f"eco_cells: first misplaced diodes: {' '.join(misplaced[:10])}")
    if args.base_def:
        listed = sum(name in allowed for name in rerouted)
        print(f"eco_cells: nets rerouted {len(rerouted)}, {listed} of them listed as routed again on purpose, "
              f"{len(stray)} with unchanged connections, no touched cell and not listed")
        if stray:
            verdict = "FAIL"
            print(f"eco_cells: first stray rerouted nets: {' '.join(stray[:10])}")
    print(f"eco_cells: {verdict}  {len(counted)} standard cells touched, each once, limit {args.limit}")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
