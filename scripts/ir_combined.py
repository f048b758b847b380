#!/usr/bin/env python3
# ============================================================================
# ir_combined.py    Slice fed at the top's M7 vias, combined drop
# ============================================================================

import argparse
import difflib
import hashlib
import json
import pathlib
import re
import sys
import textwrap
import tomllib

NETS = ("VDD", "VSS")
BLOCK = "psb_slice"
SLICE_CONFIG = "signoff/psb_slice.toml"
SLICE_RUN_NAME = "psb_slice-m7feed"
TOP_RUN_NAME = "kiskadee_psb"


class Failed(Exception):
    """An input that is missing, unreadable or wrong, which fails the check."""


# ----------------------------------------------------------------------------
# Top grid and slice abstract
# ----------------------------------------------------------------------------

def def_section(lines, name):
    inside = False
    for line in lines:
        words = line.split()
        if not words:
            continue
        if not inside:
            inside = words[0] == name
            continue
        if words[:2] == ["END", name]:
            return
        yield line
    if not inside:
        raise Failed(f"the grid has no {name} section")


def m6_m7_vias(lines):
    names = set()
    for line in def_section(lines, "VIAS"):
        match = re.match(r"\s*-\s+(\S+)", line)
        if not match:
            continue
        layers = set(re.findall(r"\bM\d+\b", line))
        if {"M6", "M7"} <= layers:
            names.add(match.group(1))
    return names


def grid_vias(path):
    """Places of the M6 to M7 vias of each supply net, in um."""
    lines = pathlib.Path(path).read_text().splitlines()
    units = next((int(line.split()[3]) for line in lines if line.startswith("UNITS DISTANCE MICRONS")), None)
    if units is None:
        raise Failed(f"{path}: no UNITS line")
    names = m6_m7_vias(lines)
    if not names:
        raise Failed(f"{path}: no via between M6 and M7 is defined")

    places = {net: [] for net in NETS}
    net = None
    for line in def_section(lines, "SPECIALNETS"):
        start = re.match(r"\s*-\s+(\S+)", line)
        if start:
            net = start.group(1)
            continue
        if not names.intersection(line.replace(";", " ").split()):
            continue
        via = re.search(r"\+ SHAPE \S+ \( (-?\d+) (-?\d+) \) (\S+)( ;)?$", line.strip())
        if not via or via.group(3) not in names:
            raise Failed(f"{path}: via line not understood: {line.strip()}")
        if net in places:
            places[net].append((int(via.group(1)) / units, int(via.group(2)) / units))
    for net in NETS:
        if not places[net]:
            raise Failed(f"{path}: net {net} has no via from M7 to M6")
    return places


def abstract_pins(path):
    """M6 rectangles of the supply pins of the slice's abstract."""
    pins = {net: [] for net in NETS}
    pin = layer = None
    for line in pathlib.Path(path).read_text().splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "PIN":
            pin, layer = words[1], None
        elif words[0] == "LAYER" and pin:
            layer = words[1]
        elif words[0] == "RECT" and pin in pins and layer == "M6":
            pins[pin].append(tuple(float(w) for w in words[1:5]))
        elif words[:2] == ["END", pin]:
            pin = None
    for net in NETS:
        if not pins[net]:
            raise Failed(f"{path}: pin {net} has no M6 shape")
    return pins


def slice_places(path):
    plan = json.loads(pathlib.Path(path).read_text())
    slices = [m for m in plan.get("macros", []) if m.get("master") == BLOCK]
    if not slices:
        raise Failed(f"{path}: no {BLOCK} instance")
    for block in slices:
        if block.get("orient") != "R0":
            raise Failed(f"{path}: {block['name']} is placed {block.get('orient')}, and only R0 is handled")
    return slices


def feed_points(grid, plan, abstract):
    """Via places over each slice in the slice's frame. Every slice must see
    the same points, since one run of the slice stands for all four."""
    vias = grid_vias(grid)
    pins = abstract_pins(abstract)
    slices = slice_places(plan)
    points = {}
    for net in NETS:
        seen = {}
        for block in slices:
            x0, y0 = block["x"], block["y"]
            inside = {(round(x - x0, 3), round(y - y0, 3)) for x, y in vias[net]
                      if x0 <= x <= x0 + block["width"] and y0 <= y <= y0 + block["height"]}
            if not inside:
                raise Failed(f"{block['name']}: no {net} via from M7 to M6 over it")
            seen[block["name"]] = inside
        first, *rest = slices
        for block in rest:
            if seen[block["name"]] != seen[first["name"]]:
                odd = sorted(seen[block["name"]] ^ seen[first["name"]])[:4]
                raise Failed(f"{net}: {block['name']} and {first['name']} are fed at different points, "
                             f"for example {odd}")
        for x, y in seen[first["name"]]:
            if not any(x1 <= x <= x2 and y1 <= y <= y2 for x1, y1, x2, y2 in pins[net]):
                raise Failed(f"{net}: the via at ({x}, {y}) lies on no M6 pin of {net} in the abstract")
        points[net] = sorted(seen[first["name"]], key=lambda p: (p[1], p[0]))
    return points, len(slices)


def sources_text(points, count, file_name, config, run_name, target):
    lines = [
        "# " + "=" * 76,
        f"# {file_name}    Slice fed at the top's M7 vias",
        "# " + "=" * 76,
        "",
        f"# Generated by scripts/ir_combined.py (make {target}) from the top's",
        "# grid stage and the slice's abstract. Edit the generator, not this file.",
        "",
        f'include = "{config}"',
        f'name    = "{run_name}"',
        "",
    ]
    note = ("The slice's own run takes its M6 pins as ideal. Here each supply is fed only where a via "
            f"of the top's M7 straps lands on an M6 pin of the same net, at the same points over each of "
            f"the {count} slices, so the drop along M6 between those vias is counted.")
    lines += ["# " + line for line in textwrap.wrap(note, 74)]
    lines.append("[power]")
    for net in NETS:
        rows = {}
        for x, y in points[net]:
            rows.setdefault(y, []).append(x)
        lines.append(f"sources.{net} = [")
        for y, xs in rows.items():
            cells = ", ".join(f'["M6", {x:.3f}, {y:.3f}]' for x in xs)
            lines.append(f"    {cells},")
        lines.append("]")
    return "\n".join(lines) + "\n"


def run_sources(args):
    points, count = feed_points(args.grid, args.plan, args.abstract)
    file_name = pathlib.Path(args.out or args.check).name
    text = sources_text(points, count, file_name, args.config, args.name, args.target)
    summary = ", ".join(f"{len(points[net])} on {net}" for net in NETS)
    if args.out:
        pathlib.Path(args.out).write_text(text)
        print(f"ir_combined: {args.out} written, feed points {summary}")
        return 0
    committed = pathlib.Path(args.check)
    if not committed.exists():
        raise Failed(f"{committed} does not exist")
    old = committed.read_text()
    if old == text:
        print(f"ir_combined: {committed} matches the grid ({summary})")
        return 0
    sys.stdout.writelines(difflib.unified_diff(old.splitlines(True), text.splitlines(True),
                                               str(committed), "generated", n=1))
    print(f"ir_combined: FAIL, {committed} differs from the grid; run make ir-feed-sources")
    return 1


# ----------------------------------------------------------------------------
# Combined drop
# ----------------------------------------------------------------------------

def read_report(path, name):
    report_path = pathlib.Path(path)
    if not report_path.exists():
        raise Failed(f"{path} does not exist: the {name} run that gives this figure has not been made")
    report = json.loads(report_path.read_text())
    if report.get("name") != name:
        raise Failed(f"{path} is a report of {report.get('name')!r}, not of {name!r}")
    check = report.get("checks", {}).get("ir")
    # An open check ran and failed on a listed item, which still gives figures
    if not check or check.get("status") not in ("pass", "fail", "open"):
        raise Failed(f"{path}: the ir check did not run ({check.get('status') if check else 'absent'})")
    drops = {}
    for item in check.get("items", []):
        match = re.fullmatch(r"drop/(\S+)", item.get("name", ""))
        if not match:
            continue
        value = re.match(r"\s*([0-9.eE+-]+) %", item.get("text", ""))
        if not value:
            raise Failed(f"{path}: drop item not understood: {item}")
        drops[match.group(1)] = float(value.group(1))
    missing = [net for net in NETS if net not in drops]
    if missing:
        raise Failed(f"{path}: no drop figure for {', '.join(missing)}")
    return report, drops


def level_limit(path):
    limits = tomllib.loads(pathlib.Path(path).read_text()).get("limits", {})
    if "ir_drop_pct" not in limits:
        raise Failed(f"{path} sets no ir_drop_pct")
    return float(limits["ir_drop_pct"])


def read_same_file(report, path, key, what):
    """The run must have read the file that stands at path now."""
    recorded = report.get("inputs", {}).get(key)
    if recorded is None:
        raise Failed(f"the {what} report does not list {key} among its inputs")
    if recorded != hashlib.sha256(pathlib.Path(path).read_bytes()).hexdigest():
        raise Failed(f"the {what} run read another {key} than {path} holds now")


def run_sum(args):
    # The two runs must rest on one slice layout: the slice run reads its
    # DEF and the top run its GDS, which the flow writes together.
    slice_report, slice_drops = read_report(args.slice, args.slice_name)
    read_same_file(slice_report, args.slice_def, args.slice_def_key, "slice")
    slice_share = level_limit(args.slice_limits)
    top_share = level_limit(args.top_limits)

    print(f"slice fed at the top's M7 vias ({args.slice}), against its own share of {slice_share}%")
    for net in NETS:
        verdict = "within" if slice_drops[net] <= slice_share else "over"
        print(f"  {net}  {slice_drops[net]:.3f}%  {verdict} its share")

    top_report, top_drops = read_report(args.top, args.top_name)
    read_same_file(top_report, args.slice_gds, args.slice_gds_key, "top")
    if abs(slice_share + top_share - args.limit) > 1e-9:
        print(f"note: the level limits add to {slice_share + top_share}%, not {args.limit}%")

    print(f"combined drop at the virus power, limit {args.limit}% per rail")
    print(f"  {'rail':<5} {'top':>8} {'slice':>8} {'sum':>8}")
    failed = False
    for net in NETS:
        total = top_drops[net] + slice_drops[net]
        failed |= total > args.limit
        mark = "FAIL" if total > args.limit else "pass"
        print(f"  {net:<5} {top_drops[net]:7.3f}% {slice_drops[net]:7.3f}% {total:7.3f}%  {mark}")
    print("ir_combined: FAIL" if failed else "ir_combined: PASS")
    return 1 if failed else 0


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Slice feed points at the top's M7 vias, and the combined drop")
    commands = parser.add_subparsers(dest="command", required=True)

    sources = commands.add_parser("sources")
    sources.add_argument("--grid", required=True)
    sources.add_argument("--plan", required=True)
    sources.add_argument("--abstract", required=True)
    target = sources.add_mutually_exclusive_group(required=True)
    target.add_argument("--out")
    target.add_argument("--check")
    sources.add_argument("--config", default=SLICE_CONFIG, help="the slice configuration that the file includes")
    sources.add_argument("--name", default=SLICE_RUN_NAME, help="sign-off name of the slice run fed at the vias")
    sources.add_argument("--target", default="ir-feed-sources", help="make target named in the file's header")

    total = commands.add_parser("sum")
    total.add_argument("--slice", required=True)
    total.add_argument("--top", required=True)
    total.add_argument("--top-name", default=TOP_RUN_NAME,
                       help="sign-off name of the top's run, another for a release built by ECO")
    total.add_argument("--slice-limits", required=True)
    total.add_argument("--top-limits", required=True)
    total.add_argument("--limit", type=float, required=True)
    total.add_argument("--slice-def", required=True)
    total.add_argument("--slice-gds", required=True)
    total.add_argument("--slice-name", default=SLICE_RUN_NAME,
                       help="sign-off name of the slice run fed at the vias, another for a speed grade")
    total.add_argument("--slice-def-key", default="build/psb_slice/final.def",
                       help="the slice DEF as the slice run lists it among its inputs")
    total.add_argument("--slice-gds-key", default="build/psb_slice/final.gds",
                       help="the slice GDS as the top run lists it among its inputs")

    args = parser.parse_args()
    try:
        return run_sources(args) if args.command == "sources" else run_sum(args)
    except (Failed, OSError, ValueError, KeyError) as error:
        print(f"ir_combined: FAIL, {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
