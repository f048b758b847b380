#!/usr/bin/env python3
# ============================================================================
# pins.py    Pin places by interface, on tracks
# ============================================================================

import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import settings  # noqa: E402

BIT = re.compile(r"^(.*)\[(\d+)\]$")

# Long enough for the least metal area of M4 to M7
PIN_LENGTH = 0.096


def read_def_header(path):
    """Units, die box, tracks and port names of a DEF, read up to its components."""
    units, die, tracks, ports = 1000, None, {}, []
    in_pins = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(w) for w in words if w.lstrip("-").isdigit()]
                xs, ys = numbers[0::2], numbers[1::2]
                die = [min(xs) / units, min(ys) / units, max(xs) / units, max(ys) / units]
            elif words[0] == "TRACKS":
                axis, start, count, step, layer = words[1], int(words[2]), int(words[4]), int(words[6]), words[8]
                tracks[(layer, axis)] = (start / units, step / units, count)
            elif words[0] == "PINS":
                in_pins = True
            elif in_pins and words[0] == "-":
                ports.append(words[1])
            elif words[0] == "END" and in_pins:
                break
    return die, tracks, ports


def bit_of(name):
    found = BIT.match(name)
    return (found.group(1), int(found.group(2))) if found else (name, None)


# ----------------------------------------------------------------------------
# Placing a row of pins along one edge
# ----------------------------------------------------------------------------

class Edge:
    """Free tracks of the pin layers along one edge of the die."""

    def __init__(self, side, layers, tracks, min_tracks, die):
        self.side = side
        self.axis = "X" if side in ("south", "north") else "Y"
        self.layers = layers
        self.tracks = {layer: tracks[(layer, self.axis)] for layer in layers}
        self.min_tracks = min_tracks
        self.used = {layer: set() for layer in layers}
        self.die = die
        self.inset = 0.0

    def take(self, layer, position, lo, hi):
        start, step, count = self.tracks[layer]
        index = round((position - start) / step)
        for offset in range(0, 4 * self.min_tracks * 50):
            for candidate in (index + offset, index - offset):
                value = start + candidate * step
                if not (0 <= candidate < count and lo <= value <= hi):
                    continue
                if not any(abs(candidate - other) < self.min_tracks for other in self.used[layer]):
                    self.used[layer].add(candidate)
                    return value
        raise SystemExit(f"pins: no free {layer} track near {position:.3f} on the {self.side} edge")

    def point(self, value):
        """Centre of a pin shape that starts on the edge and reaches inward."""
        x0, y0, x1, y1 = self.die
        inward = self.inset + PIN_LENGTH / 2
        return {"south": (value, y0 + inward), "north": (value, y1 - inward),
                "west": (x0 + inward, value), "east": (x1 - inward, value)}[self.side]

    def size(self, layer):
        width = self.tracks[layer][1] / 2
        return (width, PIN_LENGTH) if self.axis == "X" else (PIN_LENGTH, width)


def spread(edge, names, lo, hi, places):
    """Spread names evenly over [lo, hi], sharing them among the edge's layers
    by the number of pins that each layer's tracks can take."""
    if not names:
        return
    capacity = {layer: 1.0 / (edge.tracks[layer][1] * edge.min_tracks) for layer in edge.layers}
    total = sum(capacity.values())
    given = {layer: 0.0 for layer in edge.layers}
    step = (hi - lo) / len(names)
    for k, name in enumerate(names):
        layer = min(edge.layers, key=lambda item: given[item] - (k + 1) * capacity[item] / total)
        given[layer] += 1
        value = edge.take(layer, lo + (k + 0.5) * step, lo, hi)
        places.append((name, layer, edge.point(value), edge.size(layer)))


# ----------------------------------------------------------------------------
# Slice
# ----------------------------------------------------------------------------

def slice_order(values, ports):
    buses = settings.tcl_list(values["data_buses"])
    column_bits = int(values["column_bits"])
    bus_ports = {bit_of(p) for p in ports}
    taken = set()
    order = []
    for group in settings.tcl_list(values["pin_groups"]):
        words = group.split()
        if words[0] == "columns":
            for column in range(int(words[1]), int(words[2]) + 1):
                for bit in range(column * column_bits, (column + 1) * column_bits):
                    for bus in buses:
                        if (bus, bit) in bus_ports:
                            name = f"{bus}[{bit}]"
                            order.append(name)
                            taken.add(name)
        else:
            order.append(None)
    control = sorted((p for p in ports if p not in taken), key=lambda p: (bit_of(p)[0], bit_of(p)[1] or 0))
    filled = []
    for item in order:
        if item is None:
            filled.extend(control)
        else:
            filled.append(item)
    return filled


def place_slice(values, plan, die, tracks, ports):
    edge = Edge("south", settings.tcl_list(values["pin_layers"]), tracks, int(values["pin_min_tracks"]), die)
    lo, hi = plan["pin_span"]
    clock = values["clock_port"]
    keepout = float(values["clock_keepout"])
    middle = (die[0] + die[2]) / 2

    order = slice_order(values, ports)
    order.remove(clock)
    half = len(order) // 2
    places = []
    clock_layer = edge.layers[-1]
    value = edge.take(clock_layer, middle, middle - keepout, middle + keepout)
    places.append((clock, clock_layer, edge.point(value), edge.size(clock_layer)))
    spread(edge, order[:half], lo, middle - keepout, places)
    spread(edge, order[half:], middle + keepout, hi, places)
    return places


# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------

def place_top(values, plan, die, tracks, ports):
    layers_h = settings.tcl_list(values["pin_layers_horizontal"])
    layers_v = settings.tcl_list(values["pin_layers_vertical"])
    min_tracks = int(values["pin_min_tracks"])
    south = Edge("south", layers_v, tracks, min_tracks, die)
    west = Edge("west", layers_h, tracks, min_tracks, die)
    notch = Edge("east", layers_h, tracks, min_tracks, die)
    notch.die = [die[0], die[1], plan["notch_edge"][0], die[3]]
    notch.inset = float(values["pin_notch_inset"])
    places = []
    remaining = set(ports)

    def claim(pattern):
        chosen = sorted((p for p in remaining if re.match(pattern, bit_of(p)[0])),
                        key=lambda p: (bit_of(p)[0], bit_of(p)[1] or 0))
        remaining.difference_update(chosen)
        return chosen

    # Clock and reset at the spine's west end
    spine_lo = plan["spine"][0]
    spread(south, claim(r"^(clk|rst_n)$"), spine_lo, spine_lo + 4.0, places)

    # Update bits under their own slice
    slice_bits = int(values["slice_update_bits"])
    data = {bit_of(p)[1]: p for p in claim(r"^upd_data$")}
    block_master = settings.tcl_list(values["block_masters"])[0]
    for k, block in enumerate(sorted((m for m in plan["macros"] if m["master"] == block_master),
                                     key=lambda m: m["index"])):
        names = [data[bit] for bit in range(k * slice_bits, (k + 1) * slice_bits)]
        spread(south, names, block["x"] + 1.0, block["x"] + block["width"] - 1.0, places)
    spread(south, claim(r"^upd_"), spine_lo + 5.0, plan["macros"][0]["x"] - 1.0, places)

    # Fill, drain and the NoC clock on the edge that faces the notch
    notch_lo, notch_hi = plan["notch_edge"][1] + 1.0, plan["notch_edge"][3] - 1.0
    noc = claim(r"^(noc_clk|noc_rst_n)$")
    fill = claim(r"^fill_")
    drain = claim(r"^drain_")
    middle = (notch_lo + notch_hi) / 2
    spread(notch, fill, notch_lo, middle - 1.0, places)
    spread(notch, noc, middle - 1.0, middle + 1.0, places)
    spread(notch, drain, middle + 1.0, notch_hi, places)

    # Test pins on the west edge
    test = claim(r"^(scan_|mbist_)")
    west_lo = plan["west_leg"][1]
    spread(west, test, west_lo, west_lo + 0.2 * len(test) + 2.0, places)

    if remaining:
        raise SystemExit(f"pins: no edge for {sorted(remaining)}")
    return places


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    values = settings.load(args.settings)
    plan = settings.read_json(args.plan)
    die, tracks, ports = read_def_header(args.def_file)
    place = place_top if plan["level"] == "top" else place_slice
    places = place(values, plan, die, tracks, ports)
    if len(places) != len(ports):
        raise SystemExit(f"pins: placed {len(places)} of {len(ports)} ports")

    with open(args.out, "w") as tcl:
        tcl.write("# Generated by flow/pins.py\n")
        for name, layer, (x, y), (width, height) in places:
            tcl.write(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x:.4f} {y:.4f}}} "
                      f"-pin_size {{{width:.4f} {height:.4f}}}\n")
    print(f"pins: {len(places)} pins placed")


if __name__ == "__main__":
    main()
