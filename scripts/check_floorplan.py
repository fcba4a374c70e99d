#!/usr/bin/env python3
"""Hold a placed DEF and the flow settings to the floorplan and scan targets."""

import argparse
import glob
import os
import re
import sys

# Outline of each flow setting file, um: die, core and, where the outline was sized from it, the area of the first
# synthesis's cells and SRAMs by their LEF sizes.
OUTLINES = {
    "config.mk": {"die": (152.801, 190.501), "core": (150.768, 188.19), "first": None},
    "config_lanes3.mk": {"die": (163.386, 204.002), "core": (161.352, 201.69), "first": 17249.8},
}
FIRST_UTILIZATION = 0.53
MAX_UTILIZATION = 0.60
ASPECT = 1.25
HALO_UM = 2.0
CHANNEL_UM = 20.0
TOP_SIGNAL_LAYER = "M7"
SIDES = [
    (r"^(smp|chn|llr)_", "west", "M6"),
    (r"^res_", "east", "M6"),
    (r"^(clk|hclk|rst_n|hresetn|h[a-z]+|test_mode|scan_[a-z]+)(\[\d+\])?$", "north", "M5"),
]
MEMORIES = [
    # name, master, column, side its pins must face
    ("chn_ram0", "fakeram_256x128", "A", "east"),
    ("chn_ram1", "fakeram_256x128", "A", "east"),
    ("chn_ram2", "fakeram_256x128", "B", "west"),
    ("smp_ram_lo", "fakeram_256x64", "B", "west"),
    ("smp_ram_hi", "fakeram7_256x32", "B", "west"),
    ("soft_ram", "fakeram_256x128", "C", "east"),
]


def read_lef(paths):
    macros = {}
    sites = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "SITE" and len(words) == 2:
                    site = words[1]
                    sites.setdefault(site, None)
                elif words[0] == "MACRO":
                    name = words[1]
                    macros[name] = {"size": None, "pins": {}, "class": None}
                elif name and words[0] == "SIZE":
                    size = (float(words[1]), float(words[3]))
                    macros[name]["size"] = size
                elif name and words[0] == "CLASS" and macros[name]["class"] is None:
                    macros[name]["class"] = words[1]
                elif name and words[0] == "PIN":
                    pin = words[1]
                    macros[name]["pins"][pin] = {"direction": None, "x": []}
                elif name and pin and words[0] == "DIRECTION":
                    macros[name]["pins"][pin]["direction"] = words[1]
                elif name and pin and words[0] == "RECT":
                    macros[name]["pins"][pin]["x"] += [float(words[1]), float(words[3])]
                elif words[0] == "END" and len(words) == 2:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        name = None
                if words[0] == "SIZE" and name is None:
                    sites[site] = (float(words[1]), float(words[3]))
    return macros, sites


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "rows": []}
    section = None
    record = ""
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design["scale"] = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                design["die"] = numbers[:4]
            elif words[0] == "ROW":
                design["rows"].append(words)
            elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                section = words[0]
            elif words[0] == "END" and len(words) == 2 and words[1] == section:
                section = None
            elif section:
                record += " " + line.strip()
                if record.rstrip().endswith(";"):
                    store(design, section, record.strip())
                    record = ""
    return design


def store(design, section, record):
    if not record.startswith("-"):
        return
    words = record.split()
    name = words[1].replace("\\", "")
    if section == "COMPONENTS":
        placed = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", record)
        halo = re.search(r"\+ HALO (\d+) (\d+) (\d+) (\d+)", record)
        design["components"][name] = {
            "master": words[2],
            "place": (int(placed.group(2)), int(placed.group(3)), placed.group(4)) if placed else None,
            "halo": tuple(int(value) for value in halo.groups()) if halo else None,
        }
    elif section == "PINS":
        layer = re.search(r"\+ LAYER (\w+)", record)
        placed = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", record)
        use = re.search(r"\+ USE (\w+)", record)
        design["pins"][name] = {
            "layer": layer.group(1) if layer else None,
            "place": (int(placed.group(2)), int(placed.group(3))) if placed else None,
            "use": use.group(1) if use else "SIGNAL",
        }
    elif section == "NETS":
        # Connections come before the first property. The wiring of a routed DEF holds points in parentheses too.
        connections = record.split(" + ")[0]
        design["nets"][name] = [(owner.replace("\\", ""), pin) for owner, pin in re.findall(r"\( (\S+) (\S+) \)", connections)]


def read_settings(path):
    settings = {}
    with open(path) as config:
        for line in config:
            included = re.match(r"\s*include\s+(?:.*\))?(\S+)\s*$", line)
            if included:
                settings.update(read_settings(os.path.join(os.path.dirname(path), included.group(1))))
                continue
            match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def netlist_area(path, macros):
    area = 0.0
    count = 0
    with open(path) as netlist:
        for line in netlist:
            match = re.match(r"\s*([A-Za-z_]\w*)\s+(\\\S+|\S+)\s*\(\s*$", line)
            if match and match.group(1) in macros:
                width, height = macros[match.group(1)]["size"]
                area += width * height
                count += 1
    return area, count


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--netlist", default="build/flow/results/1_synth.v")
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
    arguments = parser.parse_args()

    failures = []

    def check(passed, text):
        print(("ok    " if passed else "FAIL  ") + text)
        if not passed:
            failures.append(text)

    lefs = sorted(glob.glob(os.path.join(arguments.platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
    lefs += [os.path.join(arguments.platform, "lef", master + ".lef") for _, master, _, _ in MEMORIES]
    macros, sites = read_lef(lefs)
    design = read_def(arguments.def_file)
    settings = read_settings(arguments.config)
    scale = design["scale"]
    components = design["components"]
    if not components or not design["pins"] or not design["rows"] or not design["nets"]:
        sys.exit("check_floorplan: the DEF has no components, pins, rows or nets")

    # CORE
    row_height = max(size[1] for size in sites.values() if size)
    left = min(int(row[3]) for row in design["rows"]) / scale
    bottom = min(int(row[4]) for row in design["rows"]) / scale
    right = max(int(row[3]) + int(row[7]) * int(row[11]) for row in design["rows"]) / scale
    top = max(int(row[4]) for row in design["rows"]) / scale + row_height
    width = right - left
    height = top - bottom
    die = [value / scale for value in design["die"]]
    synthesized, instances = netlist_area(arguments.netlist, macros)
    check(instances > 0, f"netlist {arguments.netlist}: {instances} instances, {synthesized:.0f} um2")
    utilization = synthesized / (width * height)
    outline = OUTLINES.get(os.path.basename(arguments.config))
    if outline is None:
        sys.exit(f"check_floorplan: no outline is planned for {arguments.config}")
    planned_die, planned_core = outline["die"], outline["core"]
    check(abs(die[2] - die[0] - planned_die[0]) < 0.002 and abs(die[3] - die[1] - planned_die[1]) < 0.002,
          f"die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um (frozen {planned_die[0]} x {planned_die[1]})")
    check(abs(width - planned_core[0]) < 0.002 and abs(height - planned_core[1]) < 0.002,
          f"core {width:.3f} x {height:.3f} um (frozen {planned_core[0]} x {planned_core[1]})")
    check(utilization <= MAX_UTILIZATION,
          f"the synthesized cells and macros fill {100 * utilization:.1f}% of the core (53% at the first synthesis, "
          f"at most {100 * MAX_UTILIZATION:.0f}%)")
    if outline["first"]:
        first = outline["first"] / (planned_core[0] * planned_core[1])
        check(abs(first - FIRST_UTILIZATION) <= 0.001,
              f"the first synthesis's {outline['first']:.1f} um2 of cells and macros fill {100 * first:.2f}% of the "
              f"planned core (target {100 * FIRST_UTILIZATION:.0f}%)")
    check(abs(height / width - ASPECT) <= 0.01, f"core aspect height/width {height / width:.3f} (target 1.25)")
    placed_area = sum(macros[item["master"]]["size"][0] * macros[item["master"]]["size"][1]
                      for item in components.values() if item["master"] in macros)
    print(f"      placed cells and macros fill {100 * placed_area / (width * height):.1f}% of the core")
    check(settings.get("DIE_AREA", "").split() == ["0", "0", str(planned_die[0]), str(planned_die[1])],
          f"flow setting DIE_AREA {settings.get('DIE_AREA')}")

    # MACROS
    boxes = {}
    for memory, master, column, facing in MEMORIES:
        found = [name for name, item in components.items()
                 if item["master"] == master and re.search(rf"(^|[^A-Za-z0-9_])u_{memory}([^A-Za-z0-9_]|$)", name)]
        check(len(found) == 1, f"{memory}: one {master} instance ({', '.join(found) or 'none'})")
        if len(found) != 1:
            continue
        item = components[found[0]]
        if item["place"] is None:
            check(False, f"{memory}: not placed")
            continue
        x, y, orientation = item["place"]
        size = macros[master]["size"]
        boxes[memory] = (x / scale, y / scale, x / scale + size[0], y / scale + size[1], column)
        pins_x = [value for pin in macros[master]["pins"].values() if pin["direction"] in ("INPUT", "OUTPUT") for value in pin["x"]]
        lef_side = "west" if max(pins_x) < size[0] / 2 else "east" if min(pins_x) > size[0] / 2 else "both"
        flipped = {"west": "east", "east": "west"}.get(lef_side, lef_side)
        faces = {"N": lef_side, "S": flipped, "FN": flipped, "FS": lef_side}.get(orientation, "turned")
        check(faces == facing, f"{memory}: {orientation} in column {column}, pins face {faces} (target {facing})")
        halo = item["halo"]
        check(halo is not None and all(abs(value / scale - HALO_UM) <= 0.5 for value in halo),
              f"{memory}: halo {[value / scale for value in halo] if halo else 'none'} um (target about 2)")
    macro_names = [name for name, item in components.items() if item["master"] in macros and macros[item["master"]]["class"] == "BLOCK"]
    check(len(macro_names) == len(MEMORIES), f"{len(macro_names)} macros in the layout")
    columns = {}
    for x0, y0, x1, y1, column in boxes.values():
        columns.setdefault(column, []).append((x0, x1))
    if set(columns) == {"A", "B", "C"}:
        a_left = min(x0 for x0, _ in columns["A"])
        a_right = max(x1 for _, x1 in columns["A"])
        b_left = min(x0 for x0, _ in columns["B"])
        b_right = max(x1 for _, x1 in columns["B"])
        c_left = min(x0 for x0, _ in columns["C"])
        check(abs(a_left - left) < 0.06, f"column A at {a_left:.3f} um, core edge {left:.3f} um")
        check(abs(b_left - a_right - CHANNEL_UM) <= 2.0, f"channel A-B {b_left - a_right:.2f} um (target about 20)")
        check(abs(c_left - b_right) < 0.06, f"column C at {c_left:.3f} um against column B at {b_right:.3f} um")
        check(max(x1 for _, x1 in columns["C"]) <= left + width / 2, "SRAM columns lie in the west half")
    else:
        check(False, "SRAM columns A, B and C are all present")
    for memory, (x0, y0, x1, y1, _) in boxes.items():
        check(left <= x0 and x1 <= right and bottom <= y0 and y1 <= top, f"{memory}: inside the core")

    # KEEP-OUTS
    keep_outs = [(x0 - HALO_UM + 0.01, y0 - HALO_UM + 0.01, x1 + HALO_UM - 0.01, y1 + HALO_UM - 0.01) for x0, y0, x1, y1, _ in boxes.values()]
    intruders = []
    for name, item in components.items():
        if item["master"] not in macros or macros[item["master"]]["class"] == "BLOCK" or item["place"] is None:
            continue
        x, y, _ = item["place"]
        size = macros[item["master"]]["size"]
        x0, y0 = x / scale, y / scale
        for box in keep_outs:
            if x0 < box[2] and box[0] < x0 + size[0] and y0 < box[3] and box[1] < y0 + size[1]:
                intruders.append(name)
    check(not intruders, f"no cell inside a macro keep-out ({len(intruders)} found{': ' + intruders[0] if intruders else ''})")
    rows_inside = 0
    for row in design["rows"]:
        x0, y0 = int(row[3]) / scale, int(row[4]) / scale
        x1 = x0 + int(row[7]) * int(row[11]) / scale
        for box in keep_outs:
            if x0 < box[2] and box[0] < x1 and y0 < box[3] and box[1] < y0 + row_height:
                rows_inside += 1
    check(rows_inside == 0, f"no row inside a macro keep-out ({rows_inside} found)")

    # PINS
    wrong = []
    signal_pins = 0
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            check(pin["layer"] == "M9", f"supply pin {name} on {pin['layer']} (target M9)")
            continue
        signal_pins += 1
        planned = [(side, layer) for pattern, side, layer in SIDES if re.search(pattern, name)]
        if not planned or pin["place"] is None:
            wrong.append(f"{name} unplanned or unplaced")
            continue
        side, layer = planned[0]
        x, y = pin["place"]
        at = {"west": x < design["die"][0] + 200, "east": x > design["die"][2] - 200, "north": y > design["die"][3] - 200}
        if not at[side] or pin["layer"] != layer:
            wrong.append(f"{name} on {pin['layer']} at {x / scale:.2f} {y / scale:.2f} um, planned {side} on {layer}")
    check(not wrong, f"{signal_pins} signal pins on their planned side and layer" + (f"; {len(wrong)} not, first {wrong[0]}" if wrong else ""))

    # ROUTING LAYERS
    check(settings.get("MAX_ROUTING_LAYER") == TOP_SIGNAL_LAYER and settings.get("MIN_ROUTING_LAYER") == "M2",
          f"signal routing M2-{settings.get('MAX_ROUTING_LAYER')} with M1 pins (target M1-M7)")
    high = [name for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")
            and pin["layer"] and int(pin["layer"][1:]) > int(TOP_SIGNAL_LAYER[1:])]
    check(not high, f"no signal pin above {TOP_SIGNAL_LAYER} ({len(high)} found)")

    # SCAN
    # Spare flops are plain flops by design, outside the chains.
    plain = [name for name, item in components.items()
             if item["master"].startswith("DFFHQN") and not name.startswith("spare_")]
    scan = [name for name, item in components.items() if item["master"].startswith("SDFH")]
    check(not plain and scan, f"scan swap: {len(scan)} SDFH flops, {len(plain)} DFFHQN left")
    drivers = {}
    loads = {}
    for net, pins in design["nets"].items():
        for owner, pin in pins:
            if owner == "PIN":
                if design["pins"].get(pin, {}).get("use", "SIGNAL") == "SIGNAL" and pin in design["pins"]:
                    direction = "OUTPUT" if re.search(r"^(smp_ready|chn_ready|llr_ready|res_valid|res_data|res_last|hreadyout|hrdata|hresp|scan_out)", pin) else "INPUT"
                    if direction == "INPUT":
                        drivers[net] = ("PIN", pin)
                continue
            master = components.get(owner, {}).get("master")
            if master in macros and macros[master]["pins"].get(pin, {}).get("direction") == "OUTPUT":
                drivers[net] = (owner, pin)
            loads[(owner, pin)] = net
    # The repair steps build the scan enable tree of buffers and inverter pairs, clock inverters included.
    off_enable = []
    for name in scan:
        net = loads.get((name, "SE"))
        inverted = False
        for _ in range(64):
            owner, pin = drivers.get(net, (None, None))
            master = components.get(owner, {}).get("master", "")
            if owner == "PIN" or not master.startswith(("BUF", "INV", "CKINV")):
                break
            inverted ^= master.startswith(("INV", "CKINV"))
            net = loads.get((owner, "A"))
        if (owner, pin) != ("PIN", "scan_en") or inverted:
            off_enable.append(name)
    check(scan and not off_enable, f"every scan flop takes SE from scan_en through buffers and inverter pairs ({len(off_enable)} do not)")
    stitched = sum(1 for name in scan if (name, "SI") in loads)
    print(f"      {stitched} of {len(scan)} scan inputs are stitched")

    print(f"check_floorplan: {len(failures)} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
