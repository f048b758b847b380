#!/usr/bin/env python3
# ============================================================================
# repair_listing.py    Straps, vias and clock-buffer moves between two DEFs
# ============================================================================

import argparse
import collections
import hashlib
import pathlib
import re
import sys

DEFAULT_BUFFERS = r"(?i)(^|_)(clk|ck)?(buf|inv)"


class Failed(Exception):
    """A bad or missing input, which fails the listing."""


# ----------------------------------------------------------------------------
# Technology LEF
# ----------------------------------------------------------------------------

def read_lef(paths):
    """Layer types and each fixed via's cut layer and cut count."""
    types, vias = {}, {}
    for path in paths:
        text = pathlib.Path(path).read_text()
        for match in re.finditer(r"^\s*LAYER\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
            kind = re.search(r"\bTYPE\s+(\w+)\s*;", match.group(2))
            if kind:
                types[match.group(1)] = kind.group(1)
        for match in re.finditer(r"^\s*VIA\s+(\S+)[^\n]*$(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
            cuts = collections.Counter()
            layer = None
            for line in match.group(2).splitlines():
                words = line.replace(";", " ").split()
                if words[:1] == ["LAYER"]:
                    layer = words[1]
                elif words[:1] in (["RECT"], ["POLYGON"]) and layer is not None:
                    cuts[layer] += 1
            vias[match.group(1)] = cuts
    if not any(kind == "CUT" for kind in types.values()):
        raise Failed(f"no CUT layer in {', '.join(paths)}")
    fixed = {}
    for name, cuts in vias.items():
        layers = [layer for layer in cuts if types.get(layer) == "CUT"]
        if len(layers) == 1:
            fixed[name] = (layers[0], cuts[layers[0]])
    return types, fixed

# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------

SECTIONS = ("VIAS", "COMPONENTS", "SPECIALNETS", "NETS")
ORIENTS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")


def statements(lines, section):
    """Token lists of the statements of one section, up to its END."""
    tokens = []
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "END" and words[1:2] == [section] and not tokens:
            return
        # Routing of a signal net is not needed, and is most of a routed DEF
        if section == "NETS" and words[0] == "NEW" and words[-1] != ";":
            continue
        for word in words:
            if word == ";":
                yield tokens
                tokens = []
            elif word.endswith(";"):
                tokens.append(word[:-1])
                yield tokens
                tokens = []
            else:
                tokens.append(word)
    raise Failed(f"the {section} section has no END")


def read_vias(tokens, types, fixed):
    """Cut layer and cut count of one via of the VIAS section."""
    name = tokens[1]
    options = " ".join(tokens[2:])
    layers = re.search(r"\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", options)
    if layers:
        rowcol = re.search(r"\+\s*ROWCOL\s+(\d+)\s+(\d+)", options)
        cuts = int(rowcol.group(1)) * int(rowcol.group(2)) if rowcol else 1
        return name, (layers.group(2), cuts)
    counts = collections.Counter(re.findall(r"\+\s*(?:RECT|POLYGON)\s+(\S+)", options))
    cut_layers = [layer for layer in counts if types.get(layer) == "CUT"]
    if len(cut_layers) != 1:
        raise Failed(f"via {name} of the VIAS section has no single cut layer that the LEF knows")
    return name, (cut_layers[0], counts[cut_layers[0]])


def point(tokens, index, last):
    """A DEF point ( x y [extension] ), with * for the last value."""
    if tokens[index] != "(":
        raise Failed(f"expected a point at {' '.join(tokens[index:index + 4])}")
    end = tokens.index(")", index)
    values = tokens[index + 1:end]
    if len(values) not in (2, 3):
        raise Failed(f"unreadable point {' '.join(tokens[index:end + 1])}")
    x = last[0] if values[0] == "*" else int(values[0])
    y = last[1] if values[1] == "*" else int(values[1])
    return (x, y), end + 1


def read_special_net(tokens, via_cuts, wires, vias):
    """Adds one special net's wires and via instances."""
    net = tokens[1]
    index = 2
    while index < len(tokens) and tokens[index] != "+":
        index += 1
    while index < len(tokens):
        if tokens[index] != "+":
            raise Failed(f"{net}: unread token {tokens[index]!r}")
        key = tokens[index + 1]
        index += 2
        if key in ("ROUTED", "FIXED", "COVER", "SHIELD"):
            if key == "SHIELD":
                index += 1
            index = read_wiring(net, tokens, index, via_cuts, wires, vias)
        elif key == "RECT":
            layer = tokens[index]
            low, index = point(tokens, index + 1, (0, 0))
            high, index = point(tokens, index, low)
            wires[(layer, net)][("rect",) + low + high] += 1
        elif key in ("POLYGON", "VIA"):
            raise Failed(f"{net}: + {key} in SPECIALNETS is not read by this script")
        else:
            while index < len(tokens) and tokens[index] != "+":
                index += 1


def read_wiring(net, tokens, index, via_cuts, wires, vias):
    """One wiring statement (ROUTED and its NEW parts), to the next net option."""
    while index < len(tokens):
        layer = tokens[index]
        width = int(tokens[index + 1])
        index += 2
        while index < len(tokens) and tokens[index] == "+" and tokens[index + 1] in ("SHAPE", "MASK", "STYLE"):
            index += 3
        last = None
        while index < len(tokens) and tokens[index] not in ("NEW", "+"):
            if tokens[index] == "(":
                here, index = point(tokens, index, last or (0, 0))
                if last is not None and width > 0:
                    ends = sorted([last, here])
                    wires[(layer, net)][("path", width) + ends[0] + ends[1]] += 1
                last = here
                continue
            name = tokens[index]
            if name not in via_cuts:
                raise Failed(f"{net}: via {name} is in neither the VIAS section nor the LEF")
            count = 1
            index += 1
            if index < len(tokens) and tokens[index] in ORIENTS:
                index += 1
            if index + 7 <= len(tokens) and tokens[index] == "DO" and tokens[index + 2] == "BY":
                count = int(tokens[index + 1]) * int(tokens[index + 3])
                index += 7
            cut, cuts = via_cuts[name]
            vias[(cut, net)]["instances"] += count
            vias[(cut, net)]["cuts"] += count * cuts
        if index < len(tokens) and tokens[index] == "NEW":
            index += 1
            continue
        return index
    return index


def read_def(path, types, fixed):
    design, units = None, None
    via_cuts = dict(fixed)
    components = {}
    wires = collections.defaultdict(collections.Counter)
    vias = collections.defaultdict(collections.Counter)
    clock_instances = set()
    seen = set()

    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "DESIGN" and len(words) > 1:
                design = words[1]
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[0] in SECTIONS and (len(words) == 1 or words[1].isdigit()):
                section = words[0]
                seen.add(section)
                for tokens in statements(lines, section):
                    if not tokens or tokens[0] != "-":
                        raise Failed(f"{path}: unread statement in {section}: {' '.join(tokens[:6])}")
                    if section == "VIAS":
                        name, value = read_vias(tokens, types, fixed)
                        via_cuts[name] = value
                    elif section == "COMPONENTS":
                        components[tokens[1]] = read_component(tokens)
                    elif section == "SPECIALNETS":
                        read_special_net(tokens, via_cuts, wires, vias)
                    elif "CLOCK" in tokens and tokens[tokens.index("CLOCK") - 1] == "USE":
                        for k, token in enumerate(tokens):
                            if token == "+":
                                break
                            if token == "(" and tokens[k + 1] != "PIN":
                                clock_instances.add(tokens[k + 1])

    missing = [name for name in ("COMPONENTS", "SPECIALNETS", "NETS") if name not in seen]
    if design is None or units is None:
        missing.insert(0, "DESIGN" if design is None else "UNITS")
    if missing:
        raise Failed(f"{path}: no {', '.join(missing)} section")
    return {"design": design, "units": units, "components": components,
            "wires": wires, "vias": vias, "clock": clock_instances}


def read_component(tokens):
    master = tokens[2]
    for status in ("PLACED", "FIXED", "COVER"):
        if status in tokens:
            k = tokens.index(status)
            (x, y), after = point(tokens, k + 1, (0, 0))
            return master, (x, y, tokens[after])
    return master, None

# ----------------------------------------------------------------------------
# Listing
# ----------------------------------------------------------------------------

def table(header, rows):
    widths = [max(len(str(row[k])) for row in [header] + rows) for k in range(len(header))]
    lines = ["  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip()]
    lines.append("  ".join("-" * width for width in widths))
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines


def wire_rows(before, after, units, patch):
    """Long wires one a row, and short ones (via landings) grouped by size."""
    um = lambda value: f"{value / units:.3f}"
    rows, patches, totals = [], collections.defaultdict(list), []
    for key in sorted(set(before["wires"]) | set(after["wires"])):
        old, new = before["wires"].get(key, collections.Counter()), after["wires"].get(key, collections.Counter())
        added, removed = new - old, old - new
        totals.append([key[0], key[1], sum(old.values()), sum(new.values()),
                       sum(added.values()), sum(removed.values())])
        for change, wires in (("added", added), ("removed", removed)):
            for wire in sorted(wires):
                if wire[0] == "path":
                    _, width, x1, y1, x2, y2 = wire
                    length = max(x2 - x1, y2 - y1)
                else:
                    _, x1, y1, x2, y2 = wire
                    width, length = min(x2 - x1, y2 - y1), max(x2 - x1, y2 - y1)
                if length <= patch * units:
                    patches[(key[0], key[1], change, length, width)] += [((x1 + x2) / 2, (y1 + y2) / 2)] * wires[wire]
                    continue
                for _ in range(wires[wire]):
                    rows.append([key[0], key[1], change, um(x1), um(y1), um(x2), um(y2), um(width)])
    short = []
    for (layer, net, change, length, width), centres in sorted(patches.items()):
        columns = sorted({x for x, _ in centres})
        short.append([layer, net, change, len(centres), um(length), um(width), " ".join(um(x) for x in columns),
                      um(min(y for _, y in centres)), um(max(y for _, y in centres))])
    return rows, short, totals


def via_rows(before, after):
    rows = []
    for key in sorted(set(before["vias"]) | set(after["vias"])):
        old, new = before["vias"].get(key, collections.Counter()), after["vias"].get(key, collections.Counter())
        rows.append([key[0], key[1], old["instances"], new["instances"], f"{new['instances'] - old['instances']:+d}",
                     old["cuts"], new["cuts"], f"{new['cuts'] - old['cuts']:+d}"])
    return rows


def buffer_rows(before, after, pattern, units):
    def place(location):
        return "unplaced" if location is None else f"{location[0] / units:.3f} {location[1] / units:.3f} {location[2]}"

    buffers = re.compile(pattern)
    names = set()
    for design in (before, after):
        names |= {name for name in design["clock"]
                  if name in design["components"] and buffers.search(design["components"][name][0])}
    rows = []
    for name in sorted(names):
        old, new = before["components"].get(name), after["components"].get(name)
        if old is None:
            rows.append([name, new[0], "added", "", place(new[1])])
        elif new is None:
            rows.append([name, old[0], "removed", place(old[1]), ""])
        elif old != new:
            change = "moved" if old[0] == new[0] else f"moved, was {old[0]}"
            rows.append([name, new[0], change, place(old[1]), place(new[1])])
    others = collections.Counter()
    for name in set(before["components"]) | set(after["components"]):
        if name in names:
            continue
        old, new = before["components"].get(name), after["components"].get(name)
        if old is None:
            others["added"] += 1
        elif new is None:
            others["removed"] += 1
        elif old != new:
            others["changed"] += 1
    return rows, others


def listing(args, before, after):
    units = before["units"]
    digest = lambda path: hashlib.sha256(pathlib.Path(path).read_bytes()).hexdigest()
    lines = [f"# {args.title}" if args.title else "# Repair listing",
             "# Generated by scripts/repair_listing.py from the two DEFs below; edit the generator, not this file.",
             f"# before  {args.before}  sha256 {digest(args.before)}",
             f"# after   {args.after}  sha256 {digest(args.after)}",
             f"# design  {before['design']}, positions and widths in um (wire centre lines), "
             f"supply wiring of SPECIALNETS only",
             ""]

    rows, short, totals = wire_rows(before, after, units, args.patch)
    lines += ["Supply wires by layer and net", "=============================", ""]
    lines += table(["layer", "net", "before", "after", "added", "removed"], totals)
    lines += ["", "Supply wires added and removed", "==============================", ""]
    if rows:
        lines += table(["layer", "net", "change", "x1", "y1", "x2", "y2", "width"], rows)
    else:
        lines.append("none")
    lines += ["", f"Supply wires of {args.patch:g} um or less added and removed, by size",
              "=" * len(f"Supply wires of {args.patch:g} um or less added and removed, by size"), ""]
    if short:
        lines += table(["layer", "net", "change", "wires", "length", "width", "x of centres", "y from", "y to"], short)
    else:
        lines.append("none")

    lines += ["", "Supply vias by cut layer and net", "================================", ""]
    lines += table(["cut", "net", "before", "after", "change", "cuts before", "cuts after", "cuts change"],
                   via_rows(before, after))

    rows, others = buffer_rows(before, after, args.buffers, units)
    lines += ["", "Clock buffers added, removed or moved", "=====================================", ""]
    lines.append(f"Clock buffers are instances of masters matching {args.buffers} on nets of USE CLOCK.")
    changes = collections.Counter(row[2].split(",")[0] for row in rows)
    resized = sum(1 for row in rows if row[2].startswith("moved, was"))
    lines.append(f"{changes['moved']} moved or resized ({resized} resized), {changes['added']} added, "
                 f"{changes['removed']} removed.")
    lines.append("")
    if rows:
        lines += table(["instance", "master", "change", "before (x y orient)", "after (x y orient)"], rows)
    else:
        lines.append("none")
    lines += ["", f"Other instances: {others['changed']} moved or changed, {others['added']} added, "
              f"{others['removed']} removed."]
    return "\n".join(lines) + "\n", len(rows)


def main():
    parser = argparse.ArgumentParser(
        description="List the supply straps and vias and the clock buffers that differ between two DEFs of one design.")
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--lef", action="append", required=True, help="technology LEF, for cut layers and fixed vias")
    parser.add_argument("--buffers", default=DEFAULT_BUFFERS, help="regular expression for clock buffer masters")
    parser.add_argument("--patch", type=float, default=1.0,
                        help="supply wires up to this length in um, such as via landings, are grouped by size")
    parser.add_argument("--title", help="first line of the listing")
    target = parser.add_mutually_exclusive_group()
    target.add_argument("--out")
    target.add_argument("--check", help="fail unless this committed listing is what the inputs give")
    args = parser.parse_args()

    try:
        types, fixed = read_lef(args.lef)
        before = read_def(args.before, types, fixed)
        after = read_def(args.after, types, fixed)
        if before["design"] != after["design"]:
            raise Failed(f"the DEFs are of two designs, {before['design']} and {after['design']}")
        if before["units"] != after["units"]:
            raise Failed(f"the DEFs have {before['units']} and {after['units']} units per um")
        text, moved = listing(args, before, after)
        summary = f"{moved} clock buffers added, removed or moved"
        if args.check:
            committed = pathlib.Path(args.check)
            if not committed.is_file():
                raise Failed(f"{committed} does not exist")
            if committed.read_text() != text:
                raise Failed(f"{committed} differs from what the two DEFs give")
            print(f"repair_listing: {committed} is up to date, {summary}")
        elif args.out:
            pathlib.Path(args.out).write_text(text)
            print(f"repair_listing: {args.out} written, {summary}")
        else:
            sys.stdout.write(text)
    except (Failed, OSError, ValueError, IndexError, re.error) as error:
        print(f"repair_listing: FAIL, {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
