"""Antenna check of a GDS with a stricter copy of the kit's antenna deck

The kit's deck treats a net as protected once a diode of more than 0.16 um2 joins it anywhere,
even where only a higher metal joins that diode or the driver. The copy made here, at run time in
the work folder, counts a diode (a driver's diffusion included) for a layer only where the metal
up to that layer joins it, and reads the metal and gates inside the macros from the GDS. Every
marker that the copy writes is a gate whose cumulative metal ratio reaches the deck's limit, and
fails the check. A missing tool, deck, report or log line fails it too.
"""

import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

# The three edits of the kit's deck: no net counts as protected as a whole, each layer's ratio
# evaluation also reads the diodes joined so far, and a layer's ratio is zero where one is joined
EDITS = [
    ("area(d) > 0.16 ? 1 : 0", "0"),
    ("{ var =>", '{ "d" => diode, var =>'),
    ("area(#{var})", "area(d) > 0.16 ? 0 : area(#{var})"),
]


def fail(message):
    sys.exit(f"antenna_strict: FAIL  {message}")


def strict_deck(kit_deck, out):
    text = kit_deck.read_text()
    for old, new in EDITS:
        if text.count(old) != 1:
            fail(f"{kit_deck} holds '{old}' {text.count(old)} times, not once: the edit cannot be made")
        text = text.replace(old, new)
    text, count = re.subn(r"^( *)script_dir = .*$", lambda m: f"{m.group(1)}script_dir = '{kit_deck.parent}'",
                          text, flags=re.M)
    if count != 1:
        fail(f"{kit_deck} sets script_dir {count} times, not once")
    out.write_text(text)


def macro_boxes(def_file, lef_files):
    """Outlines of the blocks placed in a DEF, in um"""
    sizes = {}
    for lef in lef_files:
        name = None
        for line in Path(lef).read_text().splitlines():
            fields = line.split()
            if line.startswith("MACRO "):
                name = fields[1]
            elif name and fields[:1] == ["SIZE"]:
                sizes[name] = (float(fields[1]), float(fields[3]))
    text = Path(def_file).read_text()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    boxes = []
    for match in re.finditer(r"^\s*- (\S+) (\S+) .*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", text, re.M):
        name, master, x, y, orient = match.groups()
        if master not in sizes:
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = int(x) / dbu, int(y) / dbu
        boxes.append((name.replace("\\", ""), x, y, x + width, y + height))
    return boxes


def markers(report):
    """Each marker of a KLayout report: category, centre in um and the properties' values"""
    try:
        root = ElementTree.parse(report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"cannot read {report}: {error}")
    items = root.find("items")
    if items is None:
        fail(f"{report} has no items section")
    found = []
    for item in items.findall("item"):
        category = (item.findtext("category") or "").strip("'")
        points = []
        values = {}
        for value in item.iter("value"):
            text = (value.text or "").strip()
            kind, _, body = text.partition(":")
            prop = re.fullmatch(r"\[#(\w+)\] float: (\S+)", text)
            if prop:
                values[prop.group(1)] = float(prop.group(2))
            elif kind.strip() in ("polygon", "box", "edge-pair", "edge", "path"):
                numbers = [float(number) for number in re.findall(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", body)]
                points += list(zip(numbers[0::2], numbers[1::2]))
            else:
                fail(f"{report}: a value of a {category} marker is not read: {text[:80]}")
        if not points:
            fail(f"{report}: a {category} marker has no shape")
        centre = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
        found.append((category, centre, values))
    return found


# The cumulative ratio that each metal's rule judges, as the deck names it
CUMULATIVE = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
              "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--def", dest="def_file", help="the layout's DEF, to name the macro that holds a marker")
    parser.add_argument("--lef", nargs="*", default=[], help="LEF of the macros")
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--kit-deck", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                        "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc"))
    parser.add_argument("--klayout", default="klayout")
    args = parser.parse_args()
    sys.stdout.reconfigure(line_buffering=True)

    # KLayout reads the report's path from the layout's folder, so every path is made absolute
    gds = Path(args.gds).resolve()
    if not gds.is_file():
        fail(f"{gds} is missing")
    kit_deck = Path(args.kit_deck)
    if not kit_deck.is_file():
        fail(f"the kit's deck {kit_deck} is missing")
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    deck = work / "strict.drc"
    strict_deck(kit_deck, deck)
    report = work / "antenna.lyrdb"
    log = work / "antenna.log"
    report.unlink(missing_ok=True)

    command = [args.klayout, "-b", "-r", str(deck), "-rd", f"input={gds}", "-rd", f"topcell={args.top}",
               "-rd", f"report={report}", "-rd", f"threads={args.threads}"]
    print(f"antenna_strict: {' '.join(command)}")
    with log.open("w") as out:
        result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        fail(f"klayout exited with {result.returncode} (see {log})")
    if not report.is_file():
        fail(f"klayout wrote no report {report} (see {log})")
    if "Ant.b_TopMetal2" not in log.read_text():
        fail(f"the deck's log {log} does not reach rule Ant.b_TopMetal2")

    # One line a gate shape: the rules that it breaks, from the lowest layer up, with the ratio there
    boxes = macro_boxes(args.def_file, args.lef) if args.def_file else []
    found = markers(report)
    gates = {}
    for category, centre, values in found:
        key = (round(centre[0], 1), round(centre[1], 1))
        layer = category.split("_", 1)[1] if "_" in category else ""
        ratio = values.get(CUMULATIVE.get(layer, ""))
        gates.setdefault(key, []).append((category, ratio))
    order = list(CUMULATIVE)
    for (x, y), broken in sorted(gates.items(), key=lambda entry: -max((r or 0) for _, r in entry[1])):
        broken.sort(key=lambda entry: order.index(entry[0].split("_", 1)[1]) if "_" in entry[0]
                    and entry[0].split("_", 1)[1] in order else -1)
        inside = [(name, x0) for name, x0, y0, x1, y1 in boxes if x0 <= x <= x1 and y0 <= y <= y1]
        where = f"inside {inside[0][0]} (frame x {x - inside[0][1]:.1f})" if inside else "outside the macros"
        rules = ", ".join(f"{category}" + (f" {ratio:.1f}" if ratio is not None else "") for category, ratio in broken)
        print(f"antenna_strict: gate at ({x:.1f}, {y:.1f}) {where}: {rules}")
    print(f"antenna_strict: {len(found)} markers on {len(gates)} gate shapes in {gds}")
    if found:
        print(f"antenna_strict: FAIL  {len(gates)} gate shapes over the deck's limits")
        sys.exit(1)
    print(f"antenna_strict: PASS  no marker in {gds}")


if __name__ == "__main__":
    main()
