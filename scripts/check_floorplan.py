#!/usr/bin/env python3
# Floorplan, scan and layer check

import argparse
import re
import sys
from fnmatch import fnmatch
from pathlib import Path

ORIENT_PINS_LEFT = {"N", "FS"}
ORIENT_PINS_RIGHT = {"S", "FN"}
ORIENT_FLIPPED = {"S", "FS"}
LAYERS = [f"M{index}" for index in range(1, 10)]
PLAIN_FLOPS = re.compile(r"^DFF[HL]Q")
SCAN_FLOPS = re.compile(r"^SDF[HL]")
BUFFERS = re.compile(r"^(BUF|HB)")
PHYSICAL = re.compile(r"^(FILLER|DECAP)")


class Check:
    def __init__(self):
        self.failures = 0

    def result(self, passed, name, detail):
        print(f"check: {'ok  ' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.failures += 1


def read_lefs(paths):
    # Read each macro's size and class
    macros = {}
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
                macros[name] = {"size": (0.0, 0.0), "class": ""}
            elif name and words[:1] == ["CLASS"]:
                macros[name]["class"] = words[1]
            elif name and words[:1] == ["SIZE"]:
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[:2] == ["END", name]:
                name = None
    return macros


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    # Read the outline, rows, components, pins and nets
    text = Path(path).read_text()
    design = {"rows": [], "components": {}, "pins": {}, "nets": {}, "special_layers": set()}
    design["units"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    scale = design["units"]
    design["die"] = tuple(int(value) / scale for value in die.groups())
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups())
        design["rows"].append((x / scale, y / scale, count_x * step_x / scale, count_y))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", section.group(1) if section else "", re.M | re.S):
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", match.group(3))
        design["components"][unescape(match.group(1))] = {
            "master": match.group(2),
            "origin": (int(place.group(2)) / scale, int(place.group(3)) / scale) if place else None,
            "orient": place.group(4) if place else None,
        }
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    for match in re.finditer(r"^\s*- (\S+) \+ NET (\S+)(.*?);", section.group(1) if section else "", re.M | re.S):
        body = match.group(3)
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", body)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", body)
        use = re.search(r"\+ USE (\S+)", body)
        direction = re.search(r"\+ DIRECTION (\S+)", body)
        pin = {"net": unescape(match.group(2)), "layer": None, "box": None,
               "use": use.group(1) if use else "SIGNAL", "direction": direction.group(1) if direction else ""}
        if layer and place:
            x, y = int(place.group(2)), int(place.group(3))
            corners = [int(value) for value in layer.groups()[1:]]
            pin["layer"] = layer.group(1)
            pin["box"] = ((x + corners[0]) / scale, (y + corners[1]) / scale,
                          (x + corners[2]) / scale, (y + corners[3]) / scale)
        design["pins"][unescape(match.group(1))] = pin
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    for match in re.finditer(r"^\s*- (\S+)(.*?);", section.group(1) if section else "", re.M | re.S):
        # Routed wires follow the first '+', and their points look like pin terms
        terms = re.findall(r"\( (\S+) (\S+) \)", match.group(2).split("+", 1)[0])
        design["nets"][unescape(match.group(1))] = [(unescape(inst), pin) for inst, pin in terms]
        for layer in re.findall(r"(?:ROUTED|NEW) (M\d)", match.group(2)):
            design.setdefault("signal_layers", set()).add(layer)
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    for layer in re.findall(r"(?:ROUTED|NEW) (M\d)", section.group(1) if section else ""):
        design["special_layers"].add(layer)
    return design


def footprint(component, macros):
    width, height = macros[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["origin"]
    return (x, y, x + width, y + height)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def top_layer(setting):
    # Return the highest layer of a min-max layer range such as M2-M5
    return setting.split("-")[-1]


def check_layers(check, design, settings, limit):
    ceiling = LAYERS.index(limit)
    for setting in settings:
        check.result(LAYERS.index(top_layer(setting)) <= ceiling, "flow routing layers",
                     f"{setting} within {limit}")
    pins = {pin["layer"] for pin in design["pins"].values() if pin["use"] == "SIGNAL" and pin["layer"]}
    high = sorted(layer for layer in pins | design.get("signal_layers", set()) if LAYERS.index(layer) > ceiling)
    check.result(not high, "signal layers", f"pins and wires on {', '.join(sorted(pins)) or 'no layer'}"
                 + (f"; above {limit}: {', '.join(high)}" if high else ""))


def check_scan(check, design, chains, excluded):
    components = design["components"]
    kept = sorted(name for name, part in components.items()
                  if PLAIN_FLOPS.match(part["master"]) and any(fnmatch(name, pattern) for pattern in excluded))
    plain = [name for name, part in components.items() if PLAIN_FLOPS.match(part["master"]) and name not in kept]
    scan = {name for name, part in components.items() if SCAN_FLOPS.match(part["master"])}
    check.result(bool(scan) and not plain, "scan flops",
                 f"{len(scan)} scan flops, {len(plain)} plain" + (f" (first {plain[0]})" if plain else "")
                 + (f", {len(kept)} kept out of scan by {' '.join(excluded)}" if kept else ""))

    # Index every instance pin by net
    net_of = {}
    for net, terms in design["nets"].items():
        for term in terms:
            net_of[term] = net

    def following(net, pin_name):
        # Follow a net through buffers to the pins of one name and to the scan output ports
        found, seen, queue = [], set(), [net]
        while queue:
            current = queue.pop()
            if current is None or current in seen:
                continue
            seen.add(current)
            for inst, pin in design["nets"].get(current, []):
                if inst == "PIN":
                    if pin.startswith("scan_out") and pin_name == "SI":
                        found.append(pin)
                    continue
                master = components[inst]["master"]
                if BUFFERS.match(master) and pin == "A":
                    queue.append(net_of.get((inst, "Y")))
                elif pin == pin_name or (pin == "scan_in" and pin_name == "SI"):
                    found.append(inst)
        return found

    # Check every scan enable reaches scan_en
    enabled = set(following(design["pins"]["scan_en"]["net"], "SE")) if "scan_en" in design["pins"] else set()
    loose = sorted(scan - enabled)
    check.result(not loose, "scan enable", f"{len(enabled & scan)} of {len(scan)} scan flops on scan_en"
                 + (f" (first loose {loose[0]})" if loose else ""))

    # Walk each chain from its scan input to its scan output
    # A partition is passed from its scan_in pin to its scan_out pin.
    chained = set()
    for name, scan_in, scan_out, partition in chains:
        flops, partitions = [], []
        net = design["pins"].get(scan_in, {}).get("net")
        ending = f"no {scan_in} port"
        while net:
            found = following(net, "SI")
            if found == [scan_out]:
                ending = scan_out
                break
            last = (flops + partitions)[-1] if flops or partitions else scan_in
            if len(found) != 1 or found[0].startswith("scan_out"):
                ending = f"{', '.join(found) or 'no scan input'} after {last}"
                break
            element = found[0]
            if element in chained:
                ending = f"{element} reached twice after {last}"
                break
            chained.add(element)
            if element in scan:
                flops.append(element)
                net = net_of.get((element, "QN")) or net_of.get((element, "Q"))
            elif (element, "scan_out") in net_of:
                partitions.append(element)
                net = net_of.get((element, "scan_out"))
            else:
                ending = f"{element} is not a scan flop"
                break
        expected = [partition] if partition else []
        through = f"{len(flops)} scan flops" + (f" and {', '.join(partitions)}" if partitions else "")
        check.result(ending == scan_out and partitions == expected, name,
                     f"{scan_in} to {ending} through {through}"
                     + (f", expected {partition}" if partitions != expected else ""))
    unchained = sorted(scan - chained)
    check.result(not unchained, "scan coverage", f"{len(scan) - len(unchained)} of {len(scan)} scan flops on "
                 f"{len(chains)} chain{'s' if len(chains) > 1 else ''}"
                 + (f" (first unchained {unchained[0]})" if unchained else ""))


def check_bank(check, design, macros, args):
    components = design["components"]
    x0, y0, x1, y1 = design["die"]
    rows = design["rows"]
    core = (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[0] + r[2] for r in rows), max(r[1] + 0.27 * r[3] for r in rows))
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    # Utilization of cells, taps and macros over the core
    used = sum(macros[part["master"]]["size"][0] * macros[part["master"]]["size"][1]
               for part in components.values() if not PHYSICAL.match(part["master"]))
    utilization = 100 * used / core_area
    check.result(abs(utilization - args.utilization) <= args.tolerance, "utilization",
                 f"{utilization:.2f}% against {args.utilization} +- {args.tolerance}%")

    # SRAMs along the south edge in facing pairs, read pins toward the port band
    srams = {name: part for name, part in components.items() if macros[part["master"]]["class"] == "BLOCK"}
    ways = {}
    for name, part in srams.items():
        match = re.match(r"u_way(\d)\.", name)
        if match:
            ways[int(match.group(1))] = part
    check.result(sorted(ways) == [0, 1, 2, 3] and len(srams) == 4, "SRAM names",
                 f"{len(srams)} macros, ways {sorted(ways)}")
    if sorted(ways) == [0, 1, 2, 3]:
        boxes = {way: footprint(part, macros) for way, part in ways.items()}
        south = all(box[1] - y0 <= args.edge for box in boxes.values())
        check.result(south, "SRAM edge", "all four on the south edge" if south else
                     ", ".join(f"way {way} at y {box[1]:.2f}" for way, box in boxes.items()))
        for left, right in ((0, 1), (2, 3)):
            facing = (ways[left]["orient"] in ORIENT_PINS_RIGHT and ways[right]["orient"] in ORIENT_PINS_LEFT
                      and boxes[left][2] < boxes[right][0])
            check.result(facing, f"SRAM pair {left}-{right} orientation",
                         f"way {left} {ways[left]['orient']} faces way {right} {ways[right]['orient']}" if facing
                         else f"way {left} {ways[left]['orient']} and way {right} {ways[right]['orient']} do not face")
        flipped = [way for way, part in ways.items() if part["orient"] not in ORIENT_FLIPPED]
        check.result(not flipped, "SRAM read pins", "read pins toward the port band" if not flipped
                     else f"ways {flipped} have their read pins at the south edge")

        # Keep-outs: no row and no cell within the halo of an SRAM
        halo = args.halo - 0.01
        for way, box in boxes.items():
            grown = (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)
            inside = [name for name, part in components.items()
                      if name not in srams and part["origin"] and overlaps(grown, footprint(part, macros))]
            crossing = [row for row in rows if overlaps(grown, (row[0], row[1], row[0] + row[2], row[1] + 0.27))]
            check.result(not inside and not crossing, f"keep-out way {way}",
                         f"{args.halo} um clear" if not inside and not crossing
                         else f"{len(inside)} cells and {len(crossing)} rows inside {args.halo} um")

    # Pins on M5 along the north edge, core_clk at its center
    signal = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    astray = [name for name, pin in signal.items() if not pin["box"] or abs(pin["box"][3] - y1) > 0.01]
    check.result(not astray, "pin side", f"{len(signal) - len(astray)} of {len(signal)} pins on the north edge"
                 + (f" (first astray {astray[0]})" if astray else ""))
    clock = signal.get("core_clk")
    middle = (x0 + x1) / 2
    centered = clock is not None and clock["box"] and abs((clock["box"][0] + clock["box"][2]) / 2 - middle) < 1.0
    check.result(bool(centered), "clock pin", "core_clk at the middle of the north edge" if centered
                 else "core_clk is not within 1 um of the middle of the north edge")
    check_layers(check, design, args.layers, "M5")
    supply_high = sorted(layer for layer in design["special_layers"] if LAYERS.index(layer) > LAYERS.index("M5"))
    check.result(not supply_high, "supply layers", f"{', '.join(sorted(design['special_layers']))}"
                 + (f"; above M5: {', '.join(supply_high)}" if supply_high else ""))
    check_scan(check, design, [("scan chain", "scan_in", "scan_out", None)], args.scan_exclude)


def check_learner(check, design, macros, args):
    components = design["components"]
    x0, y0, x1, y1 = design["die"]

    # Partitions in two rows of four, port edges facing the center channel
    banks = {}
    for name, part in components.items():
        match = re.fullmatch(r"u_bank(\d)", name)
        if match:
            banks[int(match.group(1))] = part
    check.result(len(banks) == 8, "partitions", f"{len(banks)} of 8 u_bank instances")
    if len(banks) != 8:
        return
    boxes = {index: footprint(part, macros) for index, part in banks.items()}
    # Split the rows at the die's middle by each partition's center, since the strips differ in height
    middle_y = (y0 + y1) / 2
    south = sorted((index for index, box in boxes.items() if (box[1] + box[3]) / 2 < middle_y),
                   key=lambda index: boxes[index][0])
    north = sorted((index for index, box in boxes.items() if (box[1] + box[3]) / 2 > middle_y),
                   key=lambda index: boxes[index][0])
    check.result(len(south) == 4 and len(north) == 4, "partition rows",
                 f"{len(south)} south, {len(north)} north")
    wrong = [f"u_bank{index} {banks[index]['orient']}" for index in south if banks[index]["orient"] != "N"]
    wrong += [f"u_bank{index} {banks[index]['orient']}" for index in north if banks[index]["orient"] != "FS"]
    check.result(not wrong, "partition orientation", "south row R0, north row MX" if not wrong
                 else ", ".join(wrong))

    # Channels between partitions, between the rows and to the strips
    gaps = []
    for row in (south, north):
        for left, right in zip(row, row[1:]):
            gaps.append((f"u_bank{left}-u_bank{right}", boxes[right][0] - boxes[left][2]))
    if south and north:
        gaps.append(("center channel", min(boxes[index][1] for index in north) - max(boxes[index][3] for index in south)))
        gaps.append(("south strip", min(boxes[index][1] for index in south) - y0))
        gaps.append(("north strip", y1 - max(boxes[index][3] for index in north)))
    for name, gap in gaps:
        check.result(0 < gap <= args.channel + 0.01, f"channel {name}", f"{gap:.2f} um, limit {args.channel} um")

    # Metadata stages in the north row's first and third vertical channels
    if len(north) == 4:
        for stage, (left, right) in (("u_md_stage1", (north[0], north[1])), ("u_md_stage2", (north[2], north[3]))):
            flops = [part for name, part in components.items() if name.startswith(stage + "/") and part["origin"]]
            low, high = boxes[left][2], boxes[right][0]
            astray = [part for part in flops if not (low - 1 <= part["origin"][0] <= high + 1)]
            check.result(bool(flops) and not astray, f"{stage} placement",
                         f"{len(flops) - len(astray)} of {len(flops)} cells between x {low:.1f} and {high:.1f}")

    # Pins on the edges the plan gives
    sides = [("desc_*", "south"), ("res_*", "south"), ("ntf_*", "south"), ("reg_*", "north"),
             ("scan_*", "north"), ("core_clk", "north"), ("cfg_clk", "north"), ("md_in*", "west"), ("md_out*", "east")]
    for pattern, side in sides:
        regex = re.compile("^" + pattern.replace("*", ".*") + "$")
        pins = [pin for name, pin in design["pins"].items() if regex.match(name)]
        edge = {"south": lambda box: abs(box[1] - y0) < 0.01, "north": lambda box: abs(box[3] - y1) < 0.01,
                "west": lambda box: abs(box[0] - x0) < 0.01, "east": lambda box: abs(box[2] - x1) < 0.01}[side]
        astray = [pin for pin in pins if not pin["box"] or not edge(pin["box"])]
        check.result(bool(pins) and not astray, f"pins {pattern}", f"{len(pins) - len(astray)} of {len(pins)} on the {side} edge")
    clock = design["pins"].get("core_clk")
    centered = clock and clock["box"] and abs((clock["box"][0] + clock["box"][2]) / 2 - (x0 + x1) / 2) < 2.0
    check.result(bool(centered), "clock pin", "core_clk at the middle of the north edge" if centered
                 else "core_clk is not within 2 um of the middle of the north edge")
    check_layers(check, design, args.layers, "M7")
    chains = [(f"scan chain {index}", f"scan_in[{index}]", f"scan_out[{index}]", f"u_bank{index}") for index in range(8)]
    check_scan(check, design, chains, args.scan_exclude)


def main():
    parser = argparse.ArgumentParser(description="Hold a placed design to the floorplan and scan targets.")
    parser.add_argument("level", choices=["bank", "learner"])
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--layers", nargs="+", required=True, help="the flow's signal and clock layer ranges")
    parser.add_argument("--utilization", type=float, default=52.0)
    parser.add_argument("--tolerance", type=float, default=1.5)
    parser.add_argument("--halo", type=float, default=2.0)
    parser.add_argument("--channel", type=float, default=12.0)
    parser.add_argument("--scan-exclude", nargs="*", default=[],
                        help="name patterns of the plain flops that the flow keeps out of scan")
    parser.add_argument("--edge", type=float, default=2.0, help="largest distance of an SRAM from the south die edge")
    args = parser.parse_args()

    print(f"check: reading {args.def_file}")
    missing = [path for path in [args.def_file] + args.lef if not Path(path).is_file()]
    if missing:
        print(f"check: FAIL missing {', '.join(missing)}")
        sys.exit(1)
    macros = read_lefs(args.lef)
    design = read_def(args.def_file)
    missing = sorted({part["master"] for part in design["components"].values()} - set(macros))
    check = Check()
    check.result(not missing, "masters", "every master has a LEF" if not missing else f"no LEF for {', '.join(missing)}")
    if missing:
        sys.exit(1)
    if args.level == "bank":
        check_bank(check, design, macros, args)
    else:
        check_learner(check, design, macros, args)
    print(f"check: {check.failures} failed" if check.failures else "check: all passed")
    sys.exit(1 if check.failures else 0)


if __name__ == "__main__":
    main()
