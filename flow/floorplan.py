#!/usr/bin/env python3
# ============================================================================
# floorplan.py    Outline, macro places and keep-outs of a level
# ============================================================================

import argparse
import functools
import json
import math
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import settings  # noqa: E402

# Orientation that turns a macro's pin edge (as drawn) toward a side, keeping
# its long edge upright.
FACING = {
    ("west", "west"): "R0", ("west", "east"): "MY",
    ("east", "east"): "R0", ("east", "west"): "MY",
    ("south", "south"): "R0", ("south", "north"): "MX",
    ("north", "north"): "R0", ("north", "south"): "MX",
}


def snap_up(value, step):
    return math.ceil(round(value / step, 6)) * step


def snap_down(value, step):
    return math.floor(round(value / step, 6)) * step


def number(values, name):
    return float(values[name])


# ----------------------------------------------------------------------------
# Slice
# ----------------------------------------------------------------------------

def plan_slice(values, facts):
    site_w = facts["site"]["width"]
    row_h = facts["site"]["height"]
    margin = number(values, "die_margin")
    halo_x, halo_y = (float(v) for v in settings.tcl_list(values["macro_halo"]))
    pattern = re.compile(values["macro_name_pattern"])

    macros = facts["macros"]
    if len(macros) != 8:
        raise SystemExit(f"floorplan: expected eight macros, found {len(macros)}")
    for macro in macros:
        found = pattern.search(macro["name"].replace("\\", ""))
        if not found:
            raise SystemExit(f"floorplan: macro {macro['name']} does not match {pattern.pattern}")
        macro["bank"], macro["index"] = int(found.group(1)), int(found.group(2))
    places = sorted((m["bank"], m["index"]) for m in macros)
    if places != [(b, j) for b in range(2) for j in range(4)]:
        raise SystemExit(f"floorplan: macro banks and positions are {places}")

    macro_w = max(m["width"] for m in macros)
    macro_h = max(m["height"] for m in macros)
    macro_area = sum(m["width"] * m["height"] for m in macros)

    # Macro origins sit on the tracks of their pin layer, so every pin is on a track.
    y_step = facts["macro_pin_pitch"]
    pitch = snap_up(macro_h + number(values, "macro_gap"), y_step)
    stack = 3 * pitch + macro_h
    macro_y0 = snap_up(margin + int(values["south_strip_rows"]) * row_h, y_step)
    south = macro_y0 - margin
    core_h = snap_up(south + stack + int(values["north_strip_rows"]) * row_h, row_h)

    utilization = number(values, "utilization_max")
    width_area = (facts["cell_area"] + macro_area) / utilization / core_h
    width_lanes = 2 * (macro_w + halo_x) + number(values, "lane_min_width")
    pins_per_um = sum(1.0 / (facts["track_pitch"][layer] * int(values["pin_min_tracks"]))
                      for layer in settings.tcl_list(values["pin_layers"]))
    width_pins = (2 * macro_w + 2 * number(values, "clock_keepout")
                  + len(facts["ports"]) / pins_per_um / number(values, "pin_fill_max"))
    widths = {"area": width_area, "lanes": width_lanes, "pins": width_pins}
    binding = max(widths, key=widths.get)
    core_w = snap_up(widths[binding], site_w)

    x0 = y0 = margin
    core = [x0, y0, x0 + core_w, y0 + core_h]
    die = [0.0, 0.0, core[2] + margin, core[3] + margin]

    placed = []
    for macro in sorted(macros, key=lambda m: (m["bank"], m["index"])):
        facing = "east" if macro["bank"] == 0 else "west"
        orient = FACING[(macro["pin_side"], facing)]
        x = x0 if macro["bank"] == 0 else snap_down(core[2] - macro["width"], site_w)
        y = macro_y0 + macro["index"] * pitch
        placed.append(dict(macro, x=round(x, 4), y=round(y, 4), orient=orient, facing=facing))

    lanes = [round(x0 + macro_w + halo_x, 4), round(y0 + south, 4),
             round(core[2] - macro_w - halo_x, 4), round(y0 + south + stack, 4)]

    # Kept strap positions: half a pitch from each strap pair over the lanes
    strap = {k: float(v) for k, v in settings.tcl_dict(values["strap_m5"]).items()}
    pair = 2 * strap["width"] + strap["spacing"]
    keep = number(values, "reserve_margin")
    reserves = []
    x = x0 + strap["offset"] + strap["pitch"] / 2
    while x + pair <= lanes[2]:
        if x >= lanes[0]:
            reserves.append([round(x - keep, 4), lanes[1], round(x + pair + keep, 4), lanes[3]])
        x += strap["pitch"]
    return {
        "level": "slice",
        "die": die, "core": core,
        "core_area": core_w * core_h,
        "cell_area": facts["cell_area"], "cell_count": facts["cell_count"],
        "macro_area": macro_area,
        "utilization": (facts["cell_area"] + macro_area) / (core_w * core_h),
        "widths": widths, "width_binding": binding,
        "macro_pitch": pitch, "south_strip": south,
        "macros": placed, "halo": [halo_x, halo_y],
        "lanes": lanes,
        "pin_span": [round(x0 + macro_w, 4), round(core[2] - macro_w, 4)],
        "reserve_layer": values["reserve_layer"], "reserves": reserves,
        "keepouts": [],
    }


# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------

def plan_top(values, facts, level_dir):
    site_w = facts["site"]["width"]
    row_h = facts["site"]["height"]
    margin = number(values, "die_margin")
    halo_x, halo_y = (float(v) for v in settings.tcl_list(values["macro_halo"]))
    block_master = settings.tcl_list(values["block_masters"])[0]

    blocks = sorted((m for m in facts["macros"] if m["master"] == block_master), key=lambda m: m["name"])
    fifos = sorted((m for m in facts["macros"] if m["master"] != block_master), key=lambda m: m["name"])
    if len(blocks) != 4:
        raise SystemExit(f"floorplan: expected four {block_master} instances, found {len(blocks)}")
    slice_w, slice_h = blocks[0]["width"], blocks[0]["height"]
    slice_plan = settings.read_json(level_dir.parent / block_master / "plan.json")
    inset = min(m["x"] for m in slice_plan["macros"]) - slice_plan["die"][0]

    # South leg: spine strip, then the slices in a row east of the west leg
    y_step = facts["macro_pin_pitch"]
    spine = snap_up(number(values, "spine_height"), row_h)
    channel = number(values, "slice_channel")
    gap = number(values, "leg_gap")
    leg_w = snap_up(number(values, "west_leg_width"), site_w)
    x0 = y0 = margin

    # The slices' pins lie on the slice's own tracks, so each slice stands
    # on a step common to the sites and the tracks of its pin layers. Off
    # that step the router finds no access to the pins (DRT-0073).
    nanometres = [round(site_w * 1000)] + [round(facts["track_pitch"][layer] * 1000)
                                           for layer in settings.tcl_list(values["pin_layers_vertical"])]
    block_step = functools.reduce(math.lcm, nanometres) / 1000.0
    slice_x0 = snap_up(x0 + leg_w + gap, block_step)
    slice_pitch = snap_up(slice_w + channel, block_step)
    slice_y = y0 + spine
    east = snap_up(slice_x0 + 3 * slice_pitch + slice_w + gap - x0, site_w)
    south_h = snap_up(spine + slice_h + gap, row_h)

    # West leg: tall enough for the fill and drain pins on its notch edge
    notch_pins = sum(1 for p in facts["ports"] if re.match(values["notch_port_pattern"], p["name"]))
    pins_per_um = sum(1.0 / (facts["track_pitch"][layer] * int(values["pin_min_tracks"]))
                      for layer in settings.tcl_list(values["pin_layers_horizontal"]))
    leg_from_pins = notch_pins / pins_per_um / number(values, "pin_fill_max") + 2.0
    fifo_w = min((min(m["width"], m["height"]) for m in fifos), default=0.0)
    fifo_h = max((max(m["width"], m["height"]) for m in fifos), default=0.0)
    fifo_pitch = snap_up(fifo_h + number(values, "fifo_stack_gap"), y_step)
    fifo_rows = math.ceil(len(fifos) / len(settings.tcl_list(values["fifo_order"])) / 2)
    leg_from_fifos = (fifo_rows - 1) * fifo_pitch + fifo_h + 2 * gap
    leg_h = snap_up(max(number(values, "west_leg_height"), leg_from_pins, leg_from_fifos), row_h)
    top_y = south_h + leg_h

    core_outline = [(x0, y0), (x0 + east, y0), (x0 + east, y0 + south_h), (x0 + leg_w, y0 + south_h),
                    (x0 + leg_w, y0 + top_y), (x0, y0 + top_y)]
    die_outline = [(0.0, 0.0), (east + 2 * margin, 0.0), (east + 2 * margin, south_h + 2 * margin),
                   (leg_w + 2 * margin, south_h + 2 * margin), (leg_w + 2 * margin, top_y + 2 * margin),
                   (0.0, top_y + 2 * margin)]
    core_outline = [(round(x, 4), round(y, 4)) for x, y in core_outline]
    die_outline = [(round(x, 4), round(y, 4)) for x, y in die_outline]

    placed = []
    for k, block in enumerate(blocks):
        x = slice_x0 + k * slice_pitch
        placed.append(dict(block, x=round(x, 4), y=round(slice_y, 4), orient="R0", facing="south",
                           bank=-1, index=k))

    # Each FIFO stands in two upright columns along the notch edge, with its
    # logic between them. Both columns face the logic, because the macros'
    # M4 pins are only reached along their own tracks on an upright edge.
    logic_w = number(values, "fifo_logic_width")
    column_gap = number(values, "fifo_column_gap")
    groups = {}
    for macro in fifos:
        groups.setdefault(macro["name"].split(".")[0], []).append(macro)
    order = settings.tcl_list(values["fifo_order"])
    edge = x0 + leg_w - gap
    bottom = snap_up(y0 + south_h + gap, y_step)
    for group in order:
        east_x = snap_down(edge - fifo_w, site_w)
        west_x = snap_down(east_x - logic_w - fifo_w, site_w)
        for n, macro in enumerate(sorted(groups.pop(group), key=lambda m: m["name"])):
            column, row = divmod(n, fifo_rows)
            x, facing = (west_x, "east") if column == 0 else (east_x, "west")
            y = bottom + row * fifo_pitch
            placed.append(dict(macro, x=round(x, 4), y=round(y, 4), orient=FACING[(macro["pin_side"], facing)],
                               facing=facing, bank=-1, index=n, width=fifo_w, height=fifo_h))
        edge = west_x - column_gap
    if edge < x0:
        raise SystemExit("floorplan: the FIFO columns do not fit in the west leg")
    if groups:
        raise SystemExit(f"floorplan: no column for {sorted(groups)}")

    channels = []
    for k in range(3):
        channels.append([round(placed[k]["x"] + slice_w, 4), round(slice_y, 4),
                         round(placed[k + 1]["x"], 4), round(slice_y + slice_h, 4)])

    core_area = east * south_h + leg_w * leg_h
    macro_area = sum(m["width"] * m["height"] for m in placed)
    return {
        "level": "top",
        "die": [0.0, 0.0, die_outline[1][0], die_outline[4][1]],
        "core": [x0, y0, x0 + east, y0 + top_y],
        "die_outline": die_outline, "core_outline": core_outline,
        "core_area": core_area,
        "cell_area": facts["cell_area"], "cell_count": facts["cell_count"],
        "macro_area": macro_area,
        "utilization": (facts["cell_area"] + macro_area) / core_area,
        "spine": [x0, y0, x0 + east, round(slice_y, 4)],
        "west_leg": [x0, y0 + south_h, x0 + leg_w, y0 + top_y],
        "west_leg_from": {"settings": number(values, "west_leg_height"), "pins": leg_from_pins,
                          "fifos": leg_from_fifos},
        "notch_edge": [leg_w + 2 * margin, south_h + 2 * margin, leg_w + 2 * margin, top_y + 2 * margin],
        "slice_macro_inset": inset,
        "channels": [[round(c[2] - c[0] + 2 * inset, 4)] for c in channels],
        "macros": placed, "halo": [halo_x, halo_y],
        "keepouts": channels,
    }


# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

def box(values):
    return " ".join(f"{v:.4f}" for v in values)


def write_plan(plan, site_name, out):
    with open(out / "floorplan.plan.tcl", "w") as tcl:
        tcl.write("# Generated by flow/floorplan.py\n")
        if "die_outline" in plan:
            die = " ".join(f"{x:.4f} {y:.4f}" for x, y in plan["die_outline"])
            core = " ".join(f"{x:.4f} {y:.4f}" for x, y in plan["core_outline"])
        else:
            die, core = box(plan["die"]), box(plan["core"])
        tcl.write(f"initialize_floorplan -site {site_name} -die_area {{{die}}} -core_area {{{core}}}\n")

    with open(out / "macros.plan.tcl", "w") as tcl:
        tcl.write("# Generated by flow/floorplan.py\n")
        for macro in plan["macros"]:
            tcl.write(f"place_macro -macro_name {{{macro['name']}}} -location {{{macro['x']:.4f} {macro['y']:.4f}}}"
                      f" -orientation {macro['orient']} -exact\n")
        for keepout in plan["keepouts"]:
            tcl.write(f"create_keepout {box(keepout)}\n")

    with open(out / "area.plan.tcl", "w") as tcl:
        tcl.write("# Generated by flow/floorplan.py\n")
        tcl.write(f"set plan_core_area {plan['core_area']:.3f}\n")

    with open(out / "reserve.plan.tcl", "w") as tcl:
        tcl.write("# Generated by flow/floorplan.py\n")
        for reserve in plan.get("reserves", []):
            tcl.write(f"keep_strap_position {plan['reserve_layer']} {box(reserve)}\n")

    (out / "plan.json").write_text(json.dumps(plan, indent=1))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", required=True)
    parser.add_argument("--facts", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    values = settings.load(args.settings)
    facts = settings.read_json(args.facts)
    if settings.tcl_list(values["block_masters"]):
        plan = plan_top(values, facts, pathlib.Path(args.out))
    else:
        plan = plan_slice(values, facts)
    write_plan(plan, values["site_name"], pathlib.Path(args.out))

    print(f"floorplan: core {plan['core'][2] - plan['core'][0]:.3f} x {plan['core'][3] - plan['core'][1]:.3f} um, "
          f"cells {plan['cell_area']:.1f} um2 ({plan['cell_count']}), macros {plan['macro_area']:.1f} um2, "
          f"utilization {100 * plan['utilization']:.1f}%")
    if plan["level"] == "slice":
        print("floorplan: width " + ", ".join(f"{value:.2f} um from {name}" for name, value in plan["widths"].items())
              + f"; {plan['width_binding']} binds")


if __name__ == "__main__":
    main()
