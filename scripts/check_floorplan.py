#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py    Placed design against floorplan and scan rules
# ============================================================================

import argparse
import glob
import json
import pathlib
import re
import sys
import tomllib

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "flow"))
import settings  # noqa: E402

TAP_CLASSES = {"WELLTAP", "ENDCAP"}


# ----------------------------------------------------------------------------
# LEF and DEF reading
# ----------------------------------------------------------------------------

def read_lefs(paths):
    """Size, class, pin directions and signal pin boxes of each macro."""
    cells = {}
    for path in paths:
        cell = pin = None
        for line in open(path):
            words = line.replace(";", " ;").split()
            if not words:
                continue
            if words[0] == "MACRO":
                cell = cells.setdefault(words[1], {"pins": {}, "boxes": [], "class": ""})
            elif cell is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                cell["class"] = " ".join(words[1:-1])
            elif words[0] == "SIZE":
                cell["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                cell["pins"][pin] = {"direction": "INPUT", "use": "SIGNAL"}
            elif words[0] == "DIRECTION" and pin:
                cell["pins"][pin]["direction"] = words[1]
            elif words[0] == "USE" and pin:
                cell["pins"][pin]["use"] = words[1]
            elif words[0] == "RECT" and pin and cell["pins"][pin]["use"] in ("SIGNAL", "CLOCK"):
                cell["boxes"].append([float(w) for w in words[1:5]])
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] in cells and cells[words[1]] is cell:
                cell = None
    return cells


def def_statements(path, section):
    """Statements ('- ... ;') of one DEF section, as lists of words."""
    inside, words = False, []
    for line in open(path):
        stripped = line.split()
        if not stripped:
            continue
        if not inside:
            inside = stripped[0] == section
            continue
        if stripped[0] == "END" and len(stripped) > 1 and stripped[1] == section:
            return
        words.extend(stripped)
        if words[-1] == ";":
            yield words[:-1]
            words = []


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "blockages": [], "special_layers": set()}
    for line in open(path):
        words = line.split()
        if words[:1] == ["UNITS"]:
            design["units"] = int(words[3])
        elif words[:1] == ["DIEAREA"]:
            numbers = [int(w) for w in words if re.fullmatch(r"-?\d+", w)]
            points = list(zip(numbers[0::2], numbers[1::2]))
            if len(points) == 2:
                (x0, y0), (x1, y1) = points
                points = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
            design["die"] = points
        elif words[:1] == ["COMPONENTS"]:
            break
    units = design["units"]
    design["die"] = [(x / units, y / units) for x, y in design["die"]]

    for words in def_statements(path, "COMPONENTS"):
        name, master = words[1], words[2]
        status = next((w for w in words if w in ("PLACED", "FIXED", "COVER", "UNPLACED")), "UNPLACED")
        place = None
        if status != "UNPLACED":
            k = words.index(status)
            place = (int(words[k + 2]) / units, int(words[k + 3]) / units, words[k + 5])
        design["components"][name] = {"master": master, "status": status, "place": place}

    for words in def_statements(path, "PINS"):
        pin = {"layer": None, "place": None, "use": "SIGNAL"}
        if "USE" in words:
            pin["use"] = words[words.index("USE") + 1]
        if "LAYER" in words:
            k = words.index("LAYER")
            pin["layer"] = words[k + 1]
            rect = [int(words[k + n]) / units for n in (3, 4, 7, 8)]
        for status in ("PLACED", "FIXED"):
            if status in words and pin["layer"]:
                k = words.index(status)
                x, y = int(words[k + 2]) / units, int(words[k + 3]) / units
                pin["place"] = (x, y)
                pin["box"] = [x + rect[0], y + rect[1], x + rect[2], y + rect[3]]
        design["pins"][words[1]] = pin

    for words in def_statements(path, "NETS"):
        members = []
        k = 2
        while k < len(words) and words[k] == "(":
            members.append((words[k + 1], words[k + 2]))
            k += 4
        design["nets"][words[1]] = members

    for words in def_statements(path, "SPECIALNETS"):
        for k, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD") and k + 1 < len(words):
                design["special_layers"].add(words[k + 1])

    for words in def_statements(path, "BLOCKAGES"):
        numbers = [int(w) for w in words if re.fullmatch(r"-?\d+", w)]
        layer = words[words.index("LAYER") + 1] if "LAYER" in words else None
        design["blockages"].append((layer, [n / units for n in numbers[-4:]]))
    return design


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------

def placed_box(component, cells):
    x, y, orient = component["place"]
    width, height = cells[component["master"]]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return [x, y, x + width, y + height]


def overlaps(a, b, slack=1e-4):
    return a[0] < b[2] - slack and b[0] < a[2] - slack and a[1] < b[3] - slack and b[1] < a[3] - slack


def pin_edge(cell):
    """Edge of the drawn macro that holds its signal pins."""
    width, height = cell["size"]
    distance = {"W": 0.0, "E": 0.0, "S": 0.0, "N": 0.0}
    for x0, y0, x1, y1 in cell["boxes"]:
        distance["W"] += x0
        distance["E"] += width - x1
        distance["S"] += y0
        distance["N"] += height - y1
    return min(distance, key=distance.get)


# Side that a drawn edge faces after each DEF orientation
TURN = {
    "N": {"W": "W", "E": "E", "S": "S", "N": "N"},
    "FN": {"W": "E", "E": "W", "S": "S", "N": "N"},
    "S": {"W": "E", "E": "W", "S": "N", "N": "S"},
    "FS": {"W": "W", "E": "E", "S": "N", "N": "S"},
    "W": {"W": "S", "E": "N", "S": "E", "N": "W"},
    "FW": {"W": "N", "E": "S", "S": "E", "N": "W"},
    "E": {"W": "N", "E": "S", "S": "W", "N": "E"},
    "FE": {"W": "S", "E": "N", "S": "W", "N": "E"},
}


def front(box, side, depth):
    x0, y0, x1, y1 = box
    return {"W": [x0 - depth, y0, x0, y1], "E": [x1, y0, x1 + depth, y1],
            "S": [x0, y0 - depth, x1, y0], "N": [x0, y1, x1, y1 + depth]}[side]


def inside_polygon(x, y, points):
    inside = False
    for (xa, ya), (xb, yb) in zip(points, points[1:] + points[:1]):
        if (ya > y) != (yb > y) and x < xa + (y - ya) * (xb - xa) / (yb - ya):
            inside = not inside
    return inside


def edge_of(box, die, notch_inset=0.0):
    """Name of the die edge that a pin's shape touches: south, north, west,
    east, or notch for an inner edge of an L outline, which pins may keep
    clear of by notch_inset."""
    x0, y0, x1, y1 = box
    xs = [p[0] for p in die]
    ys = [p[1] for p in die]
    for (xa, ya), (xb, yb) in zip(die, die[1:] + die[:1]):
        inner = xa not in (min(xs), max(xs)) if xa == xb else ya not in (min(ys), max(ys))
        reach = notch_inset + 1e-3 if inner else 1e-3
        if xa == xb and (abs(x0 - xa) < reach or abs(x1 - xa) < reach) and min(ya, yb) <= y0 and y1 <= max(ya, yb):
            return "west" if xa == min(xs) else "east" if xa == max(xs) else "notch"
        if ya == yb and (abs(y0 - ya) < reach or abs(y1 - ya) < reach) and min(xa, xb) <= x0 and x1 <= max(xa, xb):
            return "south" if ya == min(ys) else "north" if ya == max(ys) else "notch"
    return "inside"


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

class Report:
    def __init__(self):
        self.faults = []

    def check(self, name, ok, text):
        print(f"{'PASS' if ok else 'FAIL'}  {name:<14} {text}")
        if not ok:
            self.faults.append(name)


def check_utilization(report, values, plan, design, cells):
    limit = float(values.get("utilization_max", "1"))
    synthesized = plan["utilization"]
    placed = sum(cells[c["master"]]["size"][0] * cells[c["master"]]["size"][1]
                 for c in design["components"].values()
                 if not any(k in cells[c["master"]]["class"] for k in TAP_CLASSES))
    report.check("utilization", synthesized <= limit + 1e-9,
                 f"{100 * synthesized:.1f}% synthesized cells and macros over the core"
                 + (f" (limit {100 * limit:.0f}%)" if "utilization_max" in values else " (no limit at this level)")
                 + f", {100 * placed / plan['core_area']:.1f}% placed")
    if plan.get("channels"):
        widths = [c[0] for c in plan["channels"]]
        wide = float(values["channel_max"])
        report.check("channels", max(widths) <= wide,
                     f"macro side to macro side {min(widths):.2f} to {max(widths):.2f} um (limit {wide:.0f} um)")


def check_keepouts(report, values, plan, design, cells):
    halo_x, halo_y = plan["halo"]
    zones = []
    for name, component in design["components"].items():
        if "BLOCK" in cells[component["master"]]["class"]:
            x0, y0, x1, y1 = placed_box(component, cells)
            zones.append((name, [x0 - halo_x, y0 - halo_y, x1 + halo_x, y1 + halo_y]))
    zones += [(f"keep-out {k}", box) for k, box in enumerate(plan["keepouts"])]
    intruders = []
    for name, component in design["components"].items():
        cell = cells[component["master"]]
        if "BLOCK" in cell["class"] or component["place"] is None:
            continue
        box = placed_box(component, cells)
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        if not inside_polygon(*centre, plan.get("core_outline") or [
                (plan["core"][0], plan["core"][1]), (plan["core"][2], plan["core"][1]),
                (plan["core"][2], plan["core"][3]), (plan["core"][0], plan["core"][3])]):
            intruders.append(f"{name} outside the core")
        for zone, area in zones:
            if overlaps(box, area) and not any(k in cell["class"] for k in TAP_CLASSES):
                intruders.append(f"{name} in {zone}")
    report.check("keep-outs", not intruders, f"{len(zones)} zones, "
                 + (f"{len(intruders)} cells inside, such as {intruders[:3]}" if intruders else "no cell inside"))


def check_pins(report, values, plan, design):
    sides = settings.tcl_list(values["pin_sides"])
    wrong, unplaced = [], []
    signal_pins = {n: p for n, p in design["pins"].items() if p["use"] not in ("POWER", "GROUND")}
    for name, pin in signal_pins.items():
        if pin["place"] is None:
            unplaced.append(name)
            continue
        edge = edge_of(pin["box"], design["die"], float(values.get("pin_notch_inset", "0")))
        for rule in sides:
            pattern, side = rule.split()
            if re.match(pattern, name):
                if edge != side:
                    wrong.append(f"{name} on {edge}, wanted {side}")
                break
        else:
            wrong.append(f"{name} matches no pin side rule")
    report.check("pin sides", not wrong and not unplaced,
                 f"{len(signal_pins)} pins" + (f", {len(wrong)} misplaced, such as {wrong[:3]}" if wrong else "")
                 + (f", {len(unplaced)} unplaced" if unplaced else ""))
    if "clock_port" in values and values["clock_port"] in design["pins"]:
        x = design["pins"][values["clock_port"]]["place"][0]
        middle = (min(p[0] for p in design["die"]) + max(p[0] for p in design["die"])) / 2
        report.check("clock pin", abs(x - middle) <= float(values["clock_keepout"]),
                     f"{values['clock_port']} at x = {x:.3f} um, middle of the south edge at {middle:.3f} um")


def check_macros(report, values, plan, design, cells):
    macros = {n: c for n, c in design["components"].items() if "BLOCK" in cells[c["master"]]["class"]}
    boxes = {n: placed_box(c, cells) for n, c in macros.items()}
    depth = float(values["macro_front_depth"])
    faults = []
    for name, component in macros.items():
        cell = cells[component["master"]]
        if not cell["boxes"]:
            continue
        side = TURN[component["place"][2]][pin_edge(cell)]
        ahead = front(boxes[name], side, depth)
        for other, box in boxes.items():
            if other != name and overlaps(ahead, box):
                faults.append(f"{name} faces {other}")
        core = plan.get("core_outline") or [(plan["core"][0], plan["core"][1]), (plan["core"][2], plan["core"][1]),
                                            (plan["core"][2], plan["core"][3]), (plan["core"][0], plan["core"][3])]
        centre = ((ahead[0] + ahead[2]) / 2, (ahead[1] + ahead[3]) / 2)
        if not inside_polygon(*centre, core):
            faults.append(f"{name} faces the edge ({side})")
        pattern = values.get("macro_name_pattern")
        if pattern and plan["level"] == "slice":
            found = re.search(pattern, name.replace("\\", ""))
            wanted = {"0": "E", "1": "W"}.get(found.group(1)) if found else None
            if side != wanted:
                faults.append(f"{name} faces {side}, its bank faces {wanted}")
    report.check("macro facing", not faults and bool(macros),
                 f"{len(macros)} macros" + (f", {faults[:4]}" if faults else ", pins face the logic"))


def trace_roots(net, design, cells, drivers, cache, path=()):
    """Ports that reach a net through combinational cells; clock gates pass
    only their clock input, and registers stop the search."""
    if net in cache:
        return cache[net]
    if net is None or net in path:
        return set()
    roots = {pin for inst, pin in design["nets"].get(net, []) if inst == "PIN"}
    driver = drivers.get(net)
    if driver:
        component = design["components"][driver[0]]
        cell = cells[component["master"]]
        if component["master"].startswith("ICG"):
            inputs = [component["pin_nets"].get("CLK")]
        elif any(p in cell["pins"] for p in ("CLK", "QN")) or "BLOCK" in cell["class"]:
            inputs = []
        else:
            inputs = [n for p, n in component["pin_nets"].items()
                      if cell["pins"][p]["direction"] == "INPUT" and p not in ("SE", "SI")]
        for input_net in inputs:
            roots |= trace_roots(input_net, design, cells, drivers, cache, path + (net,))
    cache[net] = roots
    return roots


def check_chains(report, values, level_dir, design, cells):
    chains_file = level_dir / "chains.json"
    if not chains_file.exists():
        report.check("scan chains", False, f"{chains_file} is missing")
        return
    planned = json.loads(chains_file.read_text())

    pin_nets, drivers = {}, {}
    for net, members in design["nets"].items():
        for inst, pin in members:
            pin_nets[(inst, pin)] = net
            if inst != "PIN" and cells[design["components"][inst]["master"]]["pins"].get(pin, {}).get(
                    "direction") == "OUTPUT":
                drivers[net] = (inst, pin)
    for component in design["components"].values():
        component["pin_nets"] = {}
    for (inst, pin), net in pin_nets.items():
        if inst != "PIN":
            design["components"][inst]["pin_nets"][pin] = net
    clock_ports = set(settings.tcl_list(values["clock_ports"]))
    cache = {}

    scan_flops = {n for n, c in design["components"].items() if "SI" in cells[c["master"]]["pins"]}

    def reach(net):
        """Scan inputs and ports that a net reaches, also through buffers and
        inverters that repair put on it."""
        found, queue, seen = [], [net], set()
        while queue:
            net = queue.pop()
            if net in seen or net is None:
                continue
            seen.add(net)
            for inst, pin in design["nets"].get(net, []):
                if inst == "PIN":
                    found.append((inst, pin))
                elif pin == "SI" and inst in scan_flops:
                    found.append((inst, pin))
                elif re.match(r"(BUF|INV|HB)", design["components"][inst]["master"]) and drivers.get(net) != (inst, pin):
                    out = [p for p, d in cells[design["components"][inst]["master"]]["pins"].items()
                           if d["direction"] == "OUTPUT"]
                    queue.extend(design["components"][inst]["pin_nets"].get(p) for p in out)
                elif "BLOCK" in cells[design["components"][inst]["master"]]["class"]:
                    found.append((inst, pin))
        return found

    found, faults, lengths = set(), [], []
    first_stage = values["sync_first_stage"].replace("*", ".*")
    for chain in planned:
        net = pin_nets.get(("PIN", f"{values['scan_in_port']}[{chain['index']}]"))
        walked, blocks, domains, end = [], [], set(), None
        while net and end is None:
            reached = reach(net)
            flops = [inst for inst, pin in reached if pin == "SI"]
            into = [(inst, pin) for inst, pin in reached if inst != "PIN" and pin.startswith(values["scan_in_port"])]
            if len(flops) == 1 and not into:
                if flops[0] in found:
                    faults.append(f"chain {chain['index']} loops at {flops[0]}")
                    break
                walked.append(flops[0])
                found.add(flops[0])
                clock_net = pin_nets.get((flops[0], "CLK"))
                domains.add(frozenset(trace_roots(clock_net, design, cells, drivers, cache) & clock_ports))
                net = pin_nets.get((flops[0], "QN"))
            elif len(into) == 1 and not flops:
                inst, pin = into[0]
                blocks.append(inst)
                net = pin_nets.get((inst, pin.replace(values["scan_in_port"], values["scan_out_port"])))
                if len(blocks) > len(planned):
                    break
            else:
                end = reached
        out_port = ("PIN", f"{values['scan_out_port']}[{chain['index']}]")
        if walked != chain["flops"]:
            faults.append(f"chain {chain['index']} is wired as {len(walked)} flops, planned {len(chain['flops'])}")
        if [b["block"] for b in chain.get("blocks", [])] != blocks:
            faults.append(f"chain {chain['index']} runs through blocks {blocks}")
        if not end or out_port not in end:
            faults.append(f"chain {chain['index']} does not end on {out_port[1]}")
        if walked and re.fullmatch(first_stage, walked[-1].replace("\\", "")):
            faults.append(f"chain {chain['index']} ends on synchronizer stage {walked[-1]}")
        if len(domains) > 1:
            faults.append(f"chain {chain['index']} mixes clock trees {sorted(map(sorted, domains))}")
        if blocks and domains - {frozenset({values["scan_block_domain"]})}:
            faults.append(f"chain {chain['index']} runs from another clock tree into a block")
        lengths.append(len(walked) + sum(b.get("length", 0) for b in chain.get("blocks", [])))
    missing = scan_flops - found
    if missing:
        faults.append(f"{len(missing)} scan flops on no chain, such as {sorted(missing)[:3]}")
    wanted = sum(int(spec.split()[1]) for spec in settings.tcl_list(values["scan_chain_plan"]))
    if len(planned) != wanted:
        faults.append(f"{len(planned)} chains, planned {wanted}")
    report.check("scan chains", not faults,
                 f"{len(planned)} chains of {min(lengths, default=0)} to {max(lengths, default=0)} flops"
                 + (f", {faults[:4]}" if faults else ""))

    enable = pin_nets.get(("PIN", values["scan_enable_port"]))
    buffer = values["scan_enable_buffer"]
    fanout = int(values["scan_enable_fanout"])
    tree_faults, queue, reached, seen = [], [enable], 0, set()
    while queue:
        net = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        loads = [(i, p) for i, p in design["nets"].get(net, []) if i != "PIN" and drivers.get(net) != (i, p)]
        if len(loads) > fanout:
            tree_faults.append(f"{net} drives {len(loads)}")
        for inst, pin in loads:
            master = design["components"][inst]["master"]
            if master == buffer:
                queue.append(pin_nets.get((inst, "Y")))
            elif pin == "SE" or (pin == values["scan_enable_port"]
                                 and "BLOCK" in cells[design["components"][inst]["master"]]["class"]):
                reached += 1
            else:
                tree_faults.append(f"{net} also drives {inst}/{pin}")
    report.check("scan enable", not tree_faults and reached >= len(scan_flops),
                 f"{reached} enable pins behind {len(seen)} nets"
                 + (f", {tree_faults[:3]}" if tree_faults else ""))


def check_layers(report, values, plan, design, limits):
    order = [f"M{k}" for k in range(1, 10)]
    top = values["top_layer"]
    limit = limits.get("routing", {}).get("top_layer", top)
    signal_top = values["signal_layers"].split("-")[-1]
    signal_pins = [p for p in design["pins"].values() if p["layer"] and p["use"] not in ("POWER", "GROUND")]
    pins_above = [p for p in signal_pins if order.index(p["layer"]) > order.index(top)]
    report.check("signal layers", order.index(signal_top) <= order.index(limit) and top == limit and not pins_above,
                 f"signals up to {signal_top}, pins up to "
                 f"{max((p['layer'] for p in signal_pins), key=order.index)}, "
                 f"limit {limit}" + (f", {len(pins_above)} pins above it" if pins_above else ""))
    supply_limit = limits.get("routing", {}).get("top_supply_layer", values.get("top_supply_layer", "M9"))
    supply_top = max(design["special_layers"] & set(order), key=order.index, default="none")
    report.check("supply layers", supply_top != "none" and order.index(supply_top) <= order.index(supply_limit),
                 f"grid up to {supply_top}, limit {supply_limit}")
    if plan.get("reserves"):
        layer = plan["reserve_layer"]
        kept = [b for l, b in design["blockages"] if l == layer]
        report.check("kept straps", len(kept) == len(plan["reserves"]),
                     f"{len(kept)} of {len(plan['reserves'])} kept {layer} strap positions over the lanes")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", required=True)
    parser.add_argument("--level-dir", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--limits")
    args = parser.parse_args()

    values = settings.load(args.settings)
    level_dir = pathlib.Path(args.level_dir)
    plan = json.loads((level_dir / "plan.json").read_text())
    lefs = sorted(glob.glob(f"{args.platform}/lef/asap7sc7p5t_28_*_1x_220121a.lef"))
    lefs += [f"{args.platform}/lef/{m}.lef" for m in settings.tcl_list(values["macro_masters"])]
    lefs += [str(level_dir.parent / m / f"{m}.lef") for m in settings.tcl_list(values["block_masters"])]
    cells = read_lefs(lefs)
    design = read_def(args.def_file)
    limits_path = pathlib.Path(args.limits or f"signoff/{values['design_name']}.limits.toml")
    limits = tomllib.loads(limits_path.read_text())

    unknown = sorted({c["master"] for c in design["components"].values()} - set(cells))
    if unknown:
        raise SystemExit(f"check_floorplan: no LEF for {unknown[:5]}")

    report = Report()
    check_utilization(report, values, plan, design, cells)
    check_keepouts(report, values, plan, design, cells)
    check_pins(report, values, plan, design)
    check_macros(report, values, plan, design, cells)
    check_chains(report, values, level_dir, design, cells)
    check_layers(report, values, plan, design, limits)
    if report.faults:
        print(f"check_floorplan: FAIL ({', '.join(report.faults)})")
        sys.exit(1)
    print("check_floorplan: PASS")


if __name__ == "__main__":
    main()
