#!/usr/bin/env python3
# ============================================================================
# worst_paths.py    Worst setup and hold paths of a sign-off run
# ============================================================================

import argparse
import json
import pathlib
import re
import sys
import textwrap

SETUP_CORNER = "SS"
HOLD_CORNER = "FF"
STAGES_LISTED = 3

# The path reports give 4 decimals in ns and report.json 6, so the two
# figures of one path can differ by half the last reported digit.
FIGURE_TOLERANCE_NS = 0.000051


class Failed(Exception):
    """A missing or unreadable report, which fails the listing."""


# ----------------------------------------------------------------------------
# Path report lines
# ----------------------------------------------------------------------------

NUMBER = r"-?\d+\.\d+"
HEADER = re.compile(r"^(Startpoint|Endpoint|Path Group|Path Type): (.+)$")
NOTE = re.compile(r"^\s+\((.+)\)$")
COLUMNS = re.compile(r"^Fanout\s+Cap\s+Slew\s+Delay\s+Time\s+Description$")
RULE = re.compile(r"^-{20,}$")
DRIVER = re.compile(rf"^\s*(\d+)\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER}) ([\^v]) (\S+) \((\S+)\)$")
LOAD = re.compile(rf"^\s+({NUMBER})\s+({NUMBER})\s+({NUMBER}) ([\^v]) (\S+) \((\S+)\)$")
EDGE = re.compile(rf"^\s+({NUMBER})\s+({NUMBER})\s+clock (\S+) \((rise|fall) edge\)$")
ADJUST = re.compile(rf"^\s+({NUMBER})\s+({NUMBER})(?: [\^v])?\s+"
                    r"(clock source latency|clock network delay \(\w+\)|input external delay"
                    r"|output external delay|max_delay|min_delay|clock uncertainty"
                    r"|clock reconvergence pessimism|library (?:setup|hold|recovery|removal) time)$")
TOTAL = re.compile(rf"^\s+({NUMBER})\s+(data arrival time|data required time|slack \((?:MET|VIOLATED)\))$")

# The timer's warning ahead of the paths when two asynchronous clocks have no
# common period within its search, as 0.909 ns and 1.25 ns have. Their
# crossings are bounded by set_max_delay alone, so no path depends on it.
PREAMBLE = re.compile(r"^\[WARNING STA-1010\] No common period was found between clocks \S+ and \S+\.$")
preamble_seen = set()


def read_paths(path):
    """Every path of one report, as headers, notes and lines in order."""
    if not path.is_file():
        raise Failed(f"{path}: report missing")
    paths = []
    current = None
    for number, text in enumerate(path.read_text().splitlines(), 1):
        where = f"{path}:{number}"
        if not text.strip():
            continue

        header = HEADER.match(text)
        if header and header.group(1) == "Startpoint":
            if current is not None:
                raise Failed(f"{where}: new path before the slack of the path at line {current['line']}")
            current = {"line": number, "where": where, "headers": {}, "notes": {}, "lines": []}
            paths.append(current)
        if current is None and PREAMBLE.match(text.strip()):
            preamble_seen.add(text.strip())
            continue
        if current is None:
            raise Failed(f"{where}: line outside any path: {text.strip()}")
        if header:
            current["headers"][header.group(1)] = header.group(2).strip()
            current["last_header"] = header.group(1)
            continue
        note = NOTE.match(text)
        if note and not current["lines"]:
            current["notes"][current["last_header"]] = note.group(1)
            continue
        if COLUMNS.match(text) or RULE.match(text):
            continue

        for kind, pattern in (("driver", DRIVER), ("load", LOAD), ("edge", EDGE),
                              ("adjust", ADJUST), ("total", TOTAL)):
            match = pattern.match(text)
            if match:
                current["lines"].append((kind, match.groups(), where))
                break
        else:
            raise Failed(f"{where}: unparsed line: {text.strip()}")
        if kind == "total" and match.group(2).startswith("slack"):
            current = None

    if current is not None:
        raise Failed(f"{path}: the path at line {current['line']} ends before its slack line")
    if not paths:
        raise Failed(f"{path}: no path found")
    return paths

# ----------------------------------------------------------------------------
# One path
# ----------------------------------------------------------------------------

def pin_line(kind, fields):
    """Time, pin and cell of a driver or load line."""
    if kind == "driver":
        return float(fields[4]), fields[6], fields[7], float(fields[3])
    return float(fields[2]), fields[4], fields[5], float(fields[1])


def point_kind(raw, header):
    """Name of a start or end point and what it is, such as a flip-flop on clk."""
    text = raw["headers"][header]
    name, _, inline = text.partition(" (")
    note = raw["notes"].get(header, inline.rstrip(")"))
    if not note:
        raise Failed(f"{raw['where']}: {header} {name} has no kind")
    kind = re.match(r"(?:rising|falling) edge-triggered (flip-flop) clocked by (\S+)$|"
                    r"(input port|output port) clocked by (\S+)$", note)
    if kind is None:
        return name, note
    what, clock = (kind.group(1), kind.group(2)) if kind.group(1) else (kind.group(3), kind.group(4))
    return name, f"{what} on ``{clock}``"


def summarize(raw):
    where = raw["where"]
    for name in ("Startpoint", "Endpoint", "Path Group", "Path Type"):
        if name not in raw["headers"]:
            raise Failed(f"{where}: no {name} line")
    start, start_note = point_kind(raw, "Startpoint")
    end, end_note = point_kind(raw, "Endpoint")

    totals = [(fields[1], index) for index, (kind, fields, _) in enumerate(raw["lines"]) if kind == "total"]
    labels = [label for label, _ in totals]
    if not labels or labels[0] != "data arrival time" or not labels[-1].startswith("slack"):
        raise Failed(f"{where}: no data arrival time ahead of the slack")
    arrival = raw["lines"][:totals[0][1]]
    required_end = next((index for label, index in totals if label == "data required time"), None)
    if required_end is None:
        raise Failed(f"{where}: no data required time")
    required = raw["lines"][totals[0][1] + 1:required_end]
    slack = float(raw["lines"][totals[-1][1]][1][0])

    # Launch side
    launch_edge = next((float(fields[1]) for kind, fields, _ in arrival if kind == "edge"), 0.0)
    pins = [(index, kind, fields) for index, (kind, fields, _) in enumerate(arrival) if kind in ("driver", "load")]
    if not pins:
        raise Failed(f"{where}: no pin on the data path")
    launch_pin, launch_time, first = None, None, None
    if "input port" not in start_note:
        for index, kind, fields in pins:
            time, pin, _, _ = pin_line(kind, fields)
            if pin.startswith(start + "/"):
                launch_pin, launch_time, first = pin, time - launch_edge, index + 1
                break
        if launch_pin is None:
            raise Failed(f"{where}: no clock pin of the startpoint {start}")
    else:
        first = next((index for index, kind, fields in pins if pin_line(kind, fields)[1] == start), None)
        if first is None:
            raise Failed(f"{where}: no line of the input port {start}")
        external = [float(fields[0]) for kind, fields, _ in arrival
                    if kind == "adjust" and fields[2] == "input external delay"]
    stages = []
    for kind, fields, _ in arrival[first:]:
        if kind == "driver":
            _, pin, cell, delay = pin_line(kind, fields)
            stages.append((delay, pin, cell))
    if not stages:
        raise Failed(f"{where}: no stage after the startpoint")
    end_kind, end_fields, _ = [line for line in arrival if line[0] in ("driver", "load")][-1]
    end_pin = pin_line(end_kind, end_fields)[1]

    # Capture side
    capture_edge = next((float(fields[1]) for kind, fields, _ in required if kind == "edge"), None)
    capture_pin, capture_time = None, None
    for kind, fields, _ in required:
        if kind in ("driver", "load"):
            time, pin, _, _ = pin_line(kind, fields)
            if pin.startswith(end + "/"):
                capture_pin, capture_time = pin, time - (capture_edge or 0.0)
    bounds = [(fields[2], float(fields[0])) for kind, fields, _ in required
              if kind == "adjust" and fields[2] in ("max_delay", "min_delay", "output external delay")]

    if launch_pin is not None:
        launch = f"{launch_time * 1000:.1f} ps at ``{launch_pin}``"
    else:
        launch = f"input port, external delay {external[0] * 1000:.1f} ps" if external else "input port"
    if capture_pin is not None:
        capture = f"{capture_time * 1000:.1f} ps at ``{capture_pin}``"
    elif bounds:
        capture = f"none, {bounds[0][0].replace('_', ' ')} {bounds[0][1] * 1000:.1f} ps"
    else:
        raise Failed(f"{where}: no clock pin of the endpoint {end} and no bound")

    return {
        "start": f"``{start}``, {start_note}",
        "end": f"``{end_pin}``, {end_note}",
        "group": raw["headers"]["Path Group"],
        "slack": slack,
        "launch": launch,
        "capture": capture,
        "stages": sorted(stages, key=lambda stage: -stage[0])[:STAGES_LISTED],
    }

# ----------------------------------------------------------------------------
# Run folder
# ----------------------------------------------------------------------------

def worst(folder, figures, mode, corner, check):
    report = folder / "timing" / mode / corner / f"{check}.rpt"
    paths = [summarize(raw) for raw in read_paths(report)]
    path = min(paths, key=lambda item: item["slack"])

    # The printed path must be the one behind sign-off's own figure
    name = f"{check}_slack_{mode}_{corner}_ns"
    if name not in figures:
        raise Failed(f"{folder / 'report.json'}: no figure {name}")
    if abs(figures[name] - path["slack"]) > FIGURE_TOLERANCE_NS:
        raise Failed(f"{report}: worst slack {path['slack']:.4f} ns, but {name} is {figures[name]:.6f} ns")
    path["count"] = len(paths)
    return path


def table(heading, path):
    rows = [
        ("start", path["start"]),
        ("end", path["end"]),
        ("path group", f"``{path['group']}``"),
        ("slack", f"{path['slack'] * 1000:+.1f} ps"),
        ("launch clock", path["launch"]),
        ("capture clock", path["capture"]),
    ]
    for number, (delay, pin, cell) in enumerate(path["stages"], 1):
        rows.append((f"stage {number}", f"{delay * 1000:.1f} ps, ``{pin}`` ({cell})"))
    width = max(len(value) for _, value in rows + [("", heading)])
    rule = "=" * 14 + "  " + "=" * width
    lines = [rule, f"{'':14}  {heading}", rule]
    lines += [f"{item:14}  {value}" for item, value in rows]
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser(description="Worst setup and hold paths of a sign-off run folder")
    parser.add_argument("folder", type=pathlib.Path, help="sign-off output folder, such as build/signoff/psb_slice")
    options = parser.parse_args()
    folder = options.folder

    try:
        summary = folder / "report.json"
        if not summary.is_file():
            raise Failed(f"{summary}: report missing")
        try:
            report = json.loads(summary.read_text())
        except json.JSONDecodeError as error:
            raise Failed(f"{summary}: unreadable: {error}")
        figures = report.get("figures")
        if not isinstance(figures, dict) or "name" not in report:
            raise Failed(f"{summary}: no name or figures")
        modes = sorted({match.group(1) for key in figures
                        for match in [re.match(rf"setup_slack_(\w+)_{SETUP_CORNER}_ns$", key)] if match})
        if not modes:
            raise Failed(f"{summary}: no setup slack figure at {SETUP_CORNER} for any mode")

        blocks = []
        for mode in modes:
            setup = worst(folder, figures, mode, SETUP_CORNER, "setup")
            hold = worst(folder, figures, mode, HOLD_CORNER, "hold")
            blocks += textwrap.wrap(f"Mode ``{mode}`` of ``{report['name']}``, the worst of the {setup['count']} "
                                    f"paths of the {SETUP_CORNER} setup report and of the {hold['count']} paths "
                                    f"of the {HOLD_CORNER} hold report:", 76)
            blocks.append("")
            blocks += table(f"setup, {SETUP_CORNER}", setup)
            blocks.append("")
            blocks += table(f"hold, {HOLD_CORNER}", hold)
            blocks.append("")
    except Failed as error:
        print(f"worst_paths: FAIL {error}", file=sys.stderr)
        return 1

    for warning in sorted(preamble_seen):
        blocks += textwrap.wrap(f"The reports open with the timer's warning {warning}", 76) + [""]
    print("\n".join(blocks).rstrip())
    return 0


if __name__ == "__main__":
    sys.exit(main())
