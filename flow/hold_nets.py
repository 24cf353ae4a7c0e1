#!/usr/bin/env python3
"""Held nets of a routed DEF as special nets"""

import argparse
import re
import sys
from pathlib import Path

ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
KEPT_OPTIONS = {"USE", "SOURCE", "WEIGHT"}

# The detailed router extends both ends of a special wire by half its width unless the wire has
# a shape type, so every held wire gets one to keep its ends where they are
SHAPE = "COREWIRE"


def tech_layers(tech_lef):
    # Read each routing layer's default width and each via's layers
    widths = {}
    vias = {}
    layer = via = None
    routing = False
    dbu = 1000
    for line in Path(tech_lef).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        key = words[0].upper()
        if key == "DATABASE" and len(words) > 2:
            dbu = int(words[2])
        elif key == "LAYER" and len(words) == 2 and via is None:
            layer = words[1]
            routing = False
        elif key == "VIA" and len(words) >= 2:
            via = words[1]
            vias[via] = []
        elif key == "END" and len(words) == 2:
            if words[1] == layer:
                layer = None
            elif words[1] == via:
                via = None
        elif key == "TYPE" and layer is not None:
            routing = words[1].upper() == "ROUTING"
        elif key == "WIDTH" and routing and layer is not None and len(words) == 3 and layer not in widths:
            widths[layer] = round(float(words[1]) * dbu)
        elif key == "LAYER" and via is not None:
            vias[via].append(words[1])
    return widths, vias


def design_vias(lines):
    # Read the metal layers of the vias that the DEF defines
    vias = {}
    for line in lines:
        found = re.match(r"\s*- (\S+) .*\+ LAYERS (\S+) \S+ (\S+)", line)
        if found:
            vias[found.group(1)] = [found.group(2), found.group(3)]
    return vias


def parse_point(tokens, index, last):
    # Read ( x y [ext] ) with * for a repeated coordinate
    end = tokens.index(")", index)
    values = tokens[index + 1:end]
    x = last[0] if values[0] == "*" else int(values[0])
    y = last[1] if values[1] == "*" else int(values[1])
    ext = int(values[2]) if len(values) > 2 else None
    return (x, y, ext), end + 1


class Converter:
    def __init__(self, widths, vias):
        self.widths = widths
        self.vias = vias
        self.shapes = 0

    def other_layer(self, via, layer):
        metals = [name for name in self.vias[via] if name in self.widths]
        if layer not in metals:
            raise ValueError(f"via {via} does not touch {layer}")
        return metals[1] if metals[0] == layer else metals[0]

    def wiring(self, tokens, net):
        # Turn regular wiring into special statements of one segment, via or patch each, with
        # every extension written out
        statements = []
        status = None
        index = 0
        while index < len(tokens):
            word = tokens[index]
            if word in ("+", "NEW"):
                if word == "+":
                    status = tokens[index + 1]
                    index += 1
                layer = tokens[index + 1]
                index += 2
                last = None
                while index < len(tokens) and tokens[index] not in ("NEW", "+"):
                    word = tokens[index]
                    if word == "(":
                        point, index = parse_point(tokens, index, last or (0, 0))
                        if last is not None:
                            statements.append((status, self.segment(layer, last, point)))
                        last = point
                    elif word == "RECT":
                        dx1, dy1, dx2, dy2 = (int(value) for value in tokens[index + 2:index + 6])
                        statements.append((status, self.patch(layer, net, last[0] + dx1, last[1] + dy1,
                                                              last[0] + dx2, last[1] + dy2)))
                        index += 7
                    elif word == "VIRTUAL":
                        point, index = parse_point(tokens, index + 1, last)
                        last = point
                    elif word in ("MASK", "TAPER", "TAPERRULE", "STYLE"):
                        raise ValueError(f"net {net}: {word} in its wiring is not handled")
                    elif word in self.vias:
                        orient = ""
                        if index + 1 < len(tokens) and tokens[index + 1] in ORIENTS:
                            orient = " " + tokens[index + 1]
                            index += 1
                        via = f"{layer} {self.widths[layer]} ( {last[0]} {last[1]} ) {word}{orient}"
                        statements.append((status, via))
                        layer = self.other_layer(word, layer)
                        last = (last[0], last[1], None)
                        index += 1
                    else:
                        raise ValueError(f"net {net}: unknown word {word} in its wiring")
            else:
                raise ValueError(f"net {net}: unknown word {word} in its wiring")
        self.shapes += len(statements)
        return statements

    def segment(self, layer, start, end):
        width = self.widths[layer]
        ends = []
        for x, y, ext in (start, end):
            ends.append(f"( {x} {y} {width // 2 if ext is None else ext} )")
        return f"{layer} {width} + SHAPE {SHAPE} {ends[0]} {ends[1]}"

    def patch(self, layer, net, x1, y1, x2, y2):
        # Write a patch as a path without extensions along its side of even length, because the
        # router splits a special rectangle on its centre line
        if (x2 - x1) % 2 == 0 and ((x2 - x1) <= (y2 - y1) or (y2 - y1) % 2):
            centre = (x1 + x2) // 2
            return f"{layer} {x2 - x1} + SHAPE {SHAPE} ( {centre} {y1} 0 ) ( {centre} {y2} 0 )"
        if (y2 - y1) % 2 == 0:
            centre = (y1 + y2) // 2
            return f"{layer} {y2 - y1} + SHAPE {SHAPE} ( {x1} {centre} 0 ) ( {x2} {centre} 0 )"
        raise ValueError(f"net {net}: patch {x1} {y1} {x2} {y2} is odd on both sides")


def split_net(text):
    # Split a NETS entry into its name, connections, options and wiring
    tokens = text.split()
    if tokens[-1] == ";":
        tokens = tokens[:-1]
    name = tokens[1]
    index = 2
    while index < len(tokens) and tokens[index] == "(":
        index = tokens.index(")", index) + 1
    connections = " ".join(tokens[2:index])
    options = []
    wiring = []
    while index < len(tokens):
        key = tokens[index + 1]
        if key in ("ROUTED", "FIXED", "COVER"):
            wiring = tokens[index:]
            break
        following = index + 2
        while following < len(tokens) and tokens[following] != "+":
            following += 1
        options.append((key, " ".join(tokens[index + 2:following])))
        index = following
    return name, connections, options, wiring


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--route", required=True, help="file of the nets to route, one a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    widths, vias = tech_layers(args.tech_lef)
    to_route = set(Path(args.route).read_text().split())
    lines = Path(args.def_file).read_text().splitlines()
    print(f"hold_nets: read {args.def_file}, {len(to_route)} nets to route", flush=True)

    # Find the sections
    starts = {}
    for number, line in enumerate(lines):
        found = re.match(r"(VIAS|SPECIALNETS|NETS) \d+ ;", line)
        if found:
            starts[found.group(1)] = number
        elif line.startswith("END ") and line[4:].strip() in starts:
            starts["END " + line[4:].strip()] = number
    if starts.get("END SPECIALNETS", -1) + 1 != starts.get("NETS"):
        sys.exit("hold_nets: the DEF must have SPECIALNETS followed at once by NETS")
    vias.update(design_vias(lines[starts.get("VIAS", 0):starts.get("END VIAS", 0)]))
    converter = Converter(widths, vias)

    # Sort the nets into held and routed ones
    entries = []
    current = []
    for line in lines[starts["NETS"] + 1:starts["END NETS"]]:
        if line.startswith("    - ") and current:
            entries.append(" ".join(current))
            current = []
        current.append(line)
    if current:
        entries.append(" ".join(current))
    regular = []
    special = []
    found = set()
    for text in entries:
        name, connections, options, wiring = split_net(text)
        kept = " ".join(f"+ {key} {value}" for key, value in options)
        if name in to_route or not wiring:
            found.update({name} & to_route)
            regular.append(f"    - {name} {connections} {kept} ;")
            continue
        for key, _ in options:
            if key not in KEPT_OPTIONS:
                sys.exit(f"hold_nets: net {name} has + {key}, which a special net cannot hold")
        try:
            statements = converter.wiring(wiring, name)
        except ValueError as error:
            sys.exit(f"hold_nets: {error}")
        body = [f"    - {name} {connections} {kept}"]
        previous = None
        for status, statement in statements:
            body.append(f"      {'NEW' if status == previous else '+ ' + status} {statement}")
            previous = status
        body[-1] += " ;"
        special.append("\n".join(body))
    missing = to_route - found
    if missing:
        sys.exit(f"hold_nets: {len(missing)} nets to route are not in the DEF, for example {sorted(missing)[0]}")

    # Write the held nets after the supply nets, and the rest as regular nets
    supply = lines[starts["SPECIALNETS"] + 1:starts["END SPECIALNETS"]]
    supply_count = int(lines[starts["SPECIALNETS"]].split()[1])
    with open(args.out, "w") as out:
        out.write("\n".join(lines[:starts["SPECIALNETS"]]) + "\n")
        out.write(f"SPECIALNETS {supply_count + len(special)} ;\n")
        out.write("\n".join(supply) + "\n")
        out.write("\n".join(special) + "\n")
        out.write("END SPECIALNETS\n")
        out.write(f"NETS {len(regular)} ;\n")
        out.write("\n".join(regular) + "\n")
        out.write("\n".join(lines[starts["END NETS"]:]) + "\n")
    print(f"hold_nets: {len(special)} nets held as special nets with {converter.shapes} shapes, "
          f"{len(regular)} regular nets, wrote {args.out}", flush=True)


if __name__ == "__main__":
    main()
