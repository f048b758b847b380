#!/usr/bin/env python3
# ============================================================================
# check_spares.py    Spare cell clusters of a final layout
# ============================================================================

import argparse
import bisect
import collections
import fnmatch
import json
import pathlib
import re
import sys
import traceback

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from check_final import Missing, block_files, kit_cells, read_rows, setting, site_sizes  # noqa: E402
from check_floorplan import placed_box, read_lefs, settings  # noqa: E402

CLOCK_PATH = re.compile(r"(BUF|INV|CKINV|HB)")
ENABLE_PATH = re.compile(r"(BUF|HB)")
SCAN_PATH = re.compile(r"(BUF|INV|HB)")
SPARE_NAME = re.compile(r"spare_(\d+)_(.+)")


# ----------------------------------------------------------------------------
# Final DEF
# ----------------------------------------------------------------------------

# Sections of more than one line that the check does not read
SKIPPED = {"VIAS", "NONDEFAULTRULES", "REGIONS", "GROUPS", "SPECIALNETS", "PROPERTYDEFINITIONS",
           "SCANCHAINS", "FILLS", "STYLES", "SLOTS", "PINPROPERTIES"}
SINGLE = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW", "TRACKS",
          "GCELLGRID", "TECHNOLOGY", "HISTORY"}


class Layout:
    def __init__(self, path):
        self.path = path
        self.units = None
        self.components = {}
        self.pin_directions = {}
        self.nets = {}
        self.blockages = []
        self.declared = {}
        self.read()
        self.pin_nets = {}
        for net, members in self.nets.items():
            for member in members:
                self.pin_nets[member] = net

    def fault(self, number, text):
        raise Missing(f"{self.path}:{number}: {text}")

    def read(self):
        section, words, first = None, [], 0
        routing = False
        ended = False
        with open(self.path, buffering=1 << 20) as handle:
            for number, line in enumerate(handle, 1):
                if section == "NETS":
                    if routing:
                        if line.rstrip().endswith(";"):
                            routing = False
                        continue
                    tokens = line.split()
                    if not tokens:
                        continue
                    if tokens[0] == "END":
                        if words:
                            self.fault(first, "net statement without its end")
                        section = None
                        continue
                    if tokens[0] == "-":
                        if words:
                            self.fault(first, "net statement without its end")
                        words, first = tokens, number
                    elif words:
                        words.extend(tokens)
                    else:
                        self.fault(number, f"cannot read {line.strip()[:80]!r}")
                    if self.net(words, first):
                        routing = words[-1] != ";"
                        words = []
                    continue

                tokens = line.split()
                if not tokens:
                    continue
                if section in SKIPPED:
                    if tokens[:2] == ["END", section]:
                        section = None
                    continue
                if section:
                    if tokens[:2] == ["END", section]:
                        if words:
                            self.fault(first, f"statement without its end in {section}")
                        section = None
                        continue
                    if not words:
                        first = number
                    words.extend(tokens)
                    if words[-1] == ";":
                        if words[0] != "-":
                            self.fault(first, f"cannot read {' '.join(words)[:80]!r}")
                        {"COMPONENTS": self.component, "PINS": self.pin,
                         "BLOCKAGES": self.blockage}[section](words[:-1], first)
                        words = []
                    continue

                head = tokens[0]
                if head in ("COMPONENTS", "PINS", "NETS", "BLOCKAGES"):
                    section = head
                    self.declared[head] = int(tokens[1])
                elif head in SKIPPED:
                    section = head
                elif head == "UNITS":
                    self.units = int(tokens[3])
                elif head == "END" and tokens[1:2] == ["DESIGN"]:
                    ended = True
                    break
                elif head not in SINGLE:
                    self.fault(number, f"cannot read {line.strip()[:80]!r}")
        if section or not ended:
            raise Missing(f"{self.path} ends before END DESIGN")
        if self.units is None:
            raise Missing(f"{self.path} has no UNITS")
        for name in ("COMPONENTS", "NETS"):
            if name not in self.declared:
                raise Missing(f"{self.path} has no {name} section")

    def component(self, words, number):
        if len(words) < 3:
            self.fault(number, f"cannot read the component {' '.join(words)[:80]!r}")
        name, master = words[1], words[2]
        status, place, halo = "UNPLACED", None, None
        k = 3
        try:
            while k < len(words):
                if words[k] != "+":
                    raise ValueError
                key = words[k + 1]
                if key in ("PLACED", "FIXED", "COVER"):
                    if words[k + 2] != "(" or words[k + 5] != ")":
                        raise ValueError
                    status = key
                    place = (int(words[k + 3]), int(words[k + 4]), words[k + 6])
                    k += 7
                elif key == "HALO":
                    k += 3 if words[k + 2] == "SOFT" else 2
                    halo = tuple(int(w) for w in words[k:k + 4])
                    k += 4
                else:
                    k += 2
                    while k < len(words) and words[k] != "+":
                        k += 1
        except (ValueError, IndexError):
            self.fault(number, f"cannot read the component {' '.join(words)[:80]!r}")
        self.components[name] = (master, status, place, halo)

    def pin(self, words, number):
        direction = None
        if "DIRECTION" in words:
            direction = words[words.index("DIRECTION") + 1]
        self.pin_directions[words[1]] = direction

    def blockage(self, words, number):
        if words[1] != "PLACEMENT":
            return
        if "POLYGON" in words:
            self.fault(number, "placement blockage drawn as a polygon, which the check does not take")
        boxes = 0
        for k, word in enumerate(words):
            if word == "RECT":
                try:
                    x0, y0, x1, y1 = (int(words[k + n]) for n in (2, 3, 6, 7))
                except (ValueError, IndexError):
                    self.fault(number, f"cannot read the blockage {' '.join(words)[:80]!r}")
                self.blockages.append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
                boxes += 1
        if not boxes:
            self.fault(number, f"placement blockage without a rectangle: {' '.join(words)[:80]!r}")

    def net(self, words, number):
        """Connections of a net statement, or False while its list goes on
        past the words read so far."""
        if len(words) < 2:
            return False
        members = []
        k = 2
        while k < len(words) and words[k] == "(":
            if k + 3 >= len(words):
                return False
            inst, pin = words[k + 1], words[k + 2]
            k += 3
            if words[k] == "+":
                if k + 2 >= len(words):
                    return False
                if words[k + 1] != "SYNTHESIZED":
                    self.fault(number, f"cannot read the connections of net {words[1]}")
                k += 2
            if words[k] != ")" or inst == "*":
                self.fault(number, f"cannot read the connections of net {words[1]}")
            members.append((inst, pin))
            k += 1
        if k == len(words):
            return False
        if words[k] not in ("+", ";"):
            self.fault(number, f"cannot read the connections of net {words[1]}")
        self.nets[words[1]] = members
        return True


# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

def pairs(values, name):
    """A Tcl list of name and value pairs, flat or as two-element lists."""
    items = settings.tcl_list(setting(values, name))
    split = [settings.tcl_list(item) for item in items]
    if split and all(len(pair) == 2 for pair in split):
        found = [tuple(pair) for pair in split]
    elif len(items) % 2 == 0 and all(len(item) == 1 for item in split):
        found = list(zip(items[0::2], items[1::2]))
    else:
        raise Missing(f"the setting {name} is no list of pairs")
    names = [first for first, _ in found]
    if len(set(names)) != len(names):
        raise Missing(f"the setting {name} names one entry twice")
    return found


def number_setting(values, name):
    try:
        return float(setting(values, name))
    except ValueError:
        raise Missing(f"the setting {name} is no number: {values[name]!r}")


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

class Report:
    def __init__(self):
        self.faults = []

    def line(self, text=""):
        print(text)

    def judge(self, what, ok, text):
        print(f"{'PASS' if ok else 'FAIL'}  {what:<22} {text}")
        if not ok and what not in self.faults:
            self.faults.append(what)

    def aside(self, what, text):
        print(f"----  {what:<22} {text}")

    def close(self):
        if self.faults:
            clusters = [f for f in self.faults if f.startswith("cluster ")]
            others = [f for f in self.faults if f not in clusters]
            if len(clusters) > 4:
                others.insert(0, f"{len(clusters)} clusters")
            else:
                others = clusters + others
            print(f"failed: {', '.join(others)}")
            print("spares: FAIL")
            return 1
        print("spares: PASS")
        return 0


def um(value, units):
    return value / units


# ----------------------------------------------------------------------------
# Netlist walks
# ----------------------------------------------------------------------------

class Netlist:
    def __init__(self, layout, cells):
        self.layout = layout
        self.cells = cells

    def master(self, inst):
        return self.layout.components[inst][0]

    def pins(self, inst, direction):
        cell = self.cells[self.master(inst)]
        return [pin for pin, facts in cell["pins"].items()
                if facts["direction"] == direction and facts["use"] in ("SIGNAL", "CLOCK")]

    def drivers(self, net):
        found = []
        for inst, pin in self.layout.nets.get(net, []):
            if inst == "PIN":
                direction = self.layout.pin_directions.get(pin)
                if direction is None:
                    raise Missing(f"port {pin} has no direction in the DEF")
                if direction in ("INPUT", "INOUT"):
                    found.append((inst, pin))
            elif inst not in self.layout.components:
                raise Missing(f"net {net} names {inst}, which is no component")
            else:
                pin_facts = self.cells[self.master(inst)]["pins"].get(pin)
                if pin_facts is None:
                    raise Missing(f"{self.master(inst)} has no pin {pin} ({inst}, net {net})")
                if pin_facts["direction"] in ("OUTPUT", "INOUT"):
                    found.append((inst, pin))
        return found

    def source(self, net, path):
        """First driver behind net that is not a cell whose master matches
        path, and the cells passed: (kind, name, passed), kind being port,
        cell, open, several or loop."""
        passed, seen = [], set()
        while True:
            if net is None:
                return "open", None, passed
            if net in seen:
                return "loop", net, passed
            seen.add(net)
            drivers = self.drivers(net)
            if not drivers:
                return "open", net, passed
            if len(drivers) > 1:
                return "several", net, passed
            inst, pin = drivers[0]
            if inst == "PIN":
                return "port", pin, passed
            inputs = self.pins(inst, "INPUT")
            if path.match(self.master(inst)) and len(inputs) == 1:
                passed.append(inst)
                net = self.layout.pin_nets.get((inst, inputs[0]))
                continue
            return "cell", inst, passed


def other_pins(count):
    return f"{count} other pin" + ("s" if count != 1 else "")


def plain(name):
    return name.replace("\\", "")


def clock_of(netlist, net, clock_ports, roots, cache):
    """Clock port behind a flop's clock net, the root mux passed if any, and
    what is wrong."""
    kind, name, passed = netlist.source(net, CLOCK_PATH)
    if kind == "port":
        if name in clock_ports:
            return name, "port", None
        return None, None, f"reaches port {name}, which is no clock port"
    if kind == "open":
        return None, None, f"net {name} has no driver" if name else "is on no net"
    if kind == "several":
        return None, None, f"net {name} has several drivers"
    if kind == "loop":
        return None, None, f"loops at net {name}"
    master = netlist.master(name)
    if master.startswith("ICG"):
        return None, None, f"is gated by {name} ({master})"
    named = any(fnmatch.fnmatchcase(plain(name), root) for root in roots)
    if name not in cache:
        cache[name] = root_mux_ports(netlist, name, clock_ports)
    if cache[name]:
        return "+".join(cache[name]), name, None
    if named:
        return None, None, f"root mux {name} has no input from a clock port"
    return None, None, f"passes {name} ({master}), neither buffer nor root mux"


def root_mux_ports(netlist, name, clock_ports):
    """Clock ports of which the cell is the root mux: ports that reach one
    of its inputs through buffers and reach no other cell. An empty list
    where it is none."""
    if netlist.cells[netlist.master(name)].get("sequential"):
        return []
    ports = []
    for pin in netlist.pins(name, "INPUT"):
        kind, port, passed = netlist.source(netlist.layout.pin_nets.get((name, pin)), CLOCK_PATH)
        if kind != "port" or port not in clock_ports:
            continue
        # Every load of the port and of the buffers behind it is this cell
        # or one of those buffers
        loads = set()
        for net, members in netlist.layout.nets.items():
            if any(member == ("PIN", port) for member in members) or any(
                    netlist.layout.pin_nets.get((buffer, "Y")) == net for buffer in passed):
                loads.update(inst for inst, _ in members if inst != "PIN")
        if loads <= set(passed) | {name}:
            ports.append(port)
    return sorted(set(ports))


# ----------------------------------------------------------------------------
# Clusters
# ----------------------------------------------------------------------------

class Cluster:
    def __init__(self, index):
        self.index = index
        self.cells = {}
        self.faults = []
        self.complete = False
        self.box = None
        self.clock = "-"
        self.root = "-"
        self.chain = "-"


def gather(layout, roles):
    clusters, strays = {}, []
    for name, (master, status, place, halo) in layout.components.items():
        if not plain(name).startswith("spare_"):
            continue
        found = SPARE_NAME.fullmatch(plain(name))
        if not found:
            strays.append(name)
            continue
        index, role = found.groups()
        cluster = clusters.setdefault(index, Cluster(index))
        if role in roles:
            cluster.cells[role] = name
        else:
            cluster.faults.append(f"{name} fits no role")
    width = 3 if len(clusters) >= 100 else 2
    for index, cluster in clusters.items():
        if len(index) != width:
            cluster.faults.append(f"index {index} is not {width} digits")
    return clusters, strays


def special_roles(roles, cells):
    """Roles of the tie cell and the scan flop, found by their masters."""
    ties = [role for role, master in roles.items() if "TIE" in cells[master]["class"]]
    flops = [role for role, master in roles.items() if {"CLK", "D", "SE", "SI"} <= set(cells[master]["pins"])]
    if len(ties) != 1 or len(flops) != 1:
        raise Missing(f"spare_cells must hold one tie cell and one scan flop, not {ties} and {flops}")
    return ties[0], flops[0]


def check_set(cluster, layout, roles, cells):
    for role, master in roles.items():
        name = cluster.cells.get(role)
        if name is None:
            cluster.faults.append(f"{role} missing")
            continue
        placed_master, status, place, _ = layout.components[name]
        if placed_master != master:
            cluster.faults.append(f"{role} is {placed_master}, not {master}")
        if status != "FIXED":
            cluster.faults.append(f"{role} is {status}, not FIXED")
    if any(role not in cluster.cells or layout.components[cluster.cells[role]][0] != master
           or layout.components[cluster.cells[role]][2] is None for role, master in roles.items()):
        return
    cluster.complete = True
    boxes = []
    for name in cluster.cells.values():
        master, _, (x, y, orient), _ = layout.components[name]
        box = placed_box({"master": master, "place": (x / layout.units, y / layout.units, orient)}, cells)
        boxes.append([round(v * layout.units) for v in box])
    cluster.box = (min(b[0] for b in boxes), min(b[1] for b in boxes),
                   max(b[2] for b in boxes), max(b[3] for b in boxes))


def check_wiring(cluster, netlist, roles, context):
    layout = netlist.layout
    tie_role, flop_role = context["tie_role"], context["flop_role"]
    tie_name = cluster.cells.get(tie_role)
    tie_net = f"spare_{cluster.index}_tie"
    allowed = set()
    if tie_name and layout.components[tie_name][0] == roles[tie_role]:
        outputs = netlist.pins(tie_name, "OUTPUT")
        if len(outputs) != 1:
            cluster.faults.append(f"tie {tie_name} has {len(outputs)} outputs")
        else:
            on = layout.pin_nets.get((tie_name, outputs[0]))
            if on != tie_net:
                cluster.faults.append(f"tie output {outputs[0]} is on {on or 'no net'}, not {tie_net}")
            allowed.add((tie_name, outputs[0]))
    if tie_net not in layout.nets:
        cluster.faults.append(f"no net {tie_net}")

    for role, name in sorted(cluster.cells.items()):
        if role in (tie_role, flop_role) or layout.components[name][0] != roles[role]:
            continue
        for pin in netlist.pins(name, "INPUT"):
            allowed.add((name, pin))
            on = layout.pin_nets.get((name, pin))
            if on != tie_net:
                cluster.faults.append(f"{role} input {pin} is on {on or 'no net'}, not {tie_net}")
        for pin in netlist.pins(name, "OUTPUT"):
            on = layout.pin_nets.get((name, pin))
            others = [m for m in layout.nets.get(on, []) if m != (name, pin)] if on else []
            if others:
                cluster.faults.append(f"{role} output {pin} is on net {on} with {other_pins(len(others))},"
                                      f" such as {'/'.join(others[0])}")

    flop = cluster.cells.get(flop_role)
    if flop and layout.components[flop][0] == roles[flop_role]:
        check_flop(cluster, flop, netlist, tie_net, context)
        allowed.add((flop, "D"))
    strangers = [m for m in layout.nets.get(tie_net, []) if m not in allowed]
    if strangers:
        cluster.faults.append(f"{tie_net} also reaches {other_pins(len(strangers))}, such as {'/'.join(strangers[0])}")


def check_flop(cluster, flop, netlist, tie_net, context):
    layout = netlist.layout
    inputs = set(netlist.pins(flop, "INPUT"))
    if not {"CLK", "D", "SE", "SI"} <= inputs:
        cluster.faults.append(f"flop master lacks one of CLK D SE SI (has {sorted(inputs)})")
        return
    on = layout.pin_nets.get((flop, "D"))
    if on != tie_net:
        cluster.faults.append(f"flop D is on {on or 'no net'}, not {tie_net}")

    enable = layout.pin_nets.get((flop, "SE"))
    kind, name, passed = netlist.source(enable, ENABLE_PATH)
    if kind != "port" or name != context["enable_port"]:
        where = {"port": f"port {name}", "cell": f"{name} ({netlist.master(name) if name else ''})",
                 "open": "no driver", "several": "several drivers", "loop": "a loop"}[kind]
        cluster.faults.append(f"flop SE (net {enable or 'none'}) comes from {where},"
                              f" not port {context['enable_port']}")

    clock, root, wrong = clock_of(netlist, layout.pin_nets.get((flop, "CLK")), context["clock_ports"],
                                  context["roots"], context["root_cache"])
    if wrong:
        cluster.faults.append(f"flop CLK {wrong}")
    else:
        cluster.clock, cluster.root = clock, root

    chains = context["chains"].get(plain(flop), [])
    if len(chains) != 1:
        cluster.faults.append(f"flop is on {len(chains)} chains in the chain list")
    else:
        cluster.chain = str(chains[0])
    scan = layout.pin_nets.get((flop, "SI"))
    kind, name, passed = netlist.source(scan, SCAN_PATH)
    if kind == "open":
        cluster.faults.append(f"flop SI is open (net {scan or 'none'})")
    elif kind == "several":
        cluster.faults.append(f"flop SI net {name} has several drivers")
    elif kind == "cell" and "TIE" in netlist.cells[netlist.master(name)]["class"]:
        cluster.faults.append(f"flop SI is tied by {name}")


# ----------------------------------------------------------------------------
# Area reach
# ----------------------------------------------------------------------------

# Cells that may stand in an area kept free of logic
FREE_AREA_CELLS = ("TAPCELL", "FILLER", "DECAP")


def obstacles(layout, cells, blocks):
    found = []
    for name, (master, status, place, halo) in layout.components.items():
        if master not in blocks and not cells[master]["class"].startswith("BLOCK"):
            continue
        if place is None:
            raise Missing(f"macro or block {name} is not placed")
        box = placed_box({"master": master, "place": (place[0] / layout.units, place[1] / layout.units, place[2])},
                         cells)
        x0, y0, x1, y1 = (round(v * layout.units) for v in box)
        if halo:
            x0, y0, x1, y1 = x0 - halo[0], y0 - halo[1], x1 + halo[2], y1 + halo[3]
        found.append((x0, y0, x1, y1))
    return found, list(layout.blockages)


def envelope(centres, y2):
    """Lower envelope of the distance cones of the clusters along one row,
    as (x, dy) sorted by x, with the x where each meets the next."""
    stack = []
    for cx, cy in centres:
        dy = abs(y2 - cy)
        while stack and stack[-1][1] >= dy + cx - stack[-1][0]:
            stack.pop()
        if stack and dy >= stack[-1][1] + cx - stack[-1][0]:
            continue
        stack.append((cx, dy))
    meets = [(a[0] + b[0] + b[1] - a[1]) / 2 for a, b in zip(stack, stack[1:])]
    return stack, meets


def area_reach(layout, rows, sizes, walls, centres, reach2):
    """Sites counted, covered, and the farthest site (distance, x, y), all
    in half database units."""
    centres = sorted(centres)
    total = covered = 0
    farthest = None
    for x0, y, count_x, count_y, step_x, step_y, site in rows:
        if site not in sizes:
            raise Missing(f"rows of unknown site {site}")
        width, height = (round(v * layout.units) for v in sizes[site])
        if count_x > 1 and step_x <= 0:
            raise Missing(f"row at ({x0}, {y}) steps {step_x} along x")
        step_x = step_x if count_x > 1 else width
        for j in range(count_y):
            row_y = y + j * step_y

            # A site that a wall covers only in part is lost all the same
            cuts = []
            for bx0, by0, bx1, by1 in walls:
                if by0 < row_y + height and by1 > row_y:
                    low = max((bx0 - x0 - width) // step_x + 1, 0)
                    high = min(-((x0 - bx1) // step_x) - 1, count_x - 1)
                    if low <= high:
                        cuts.append((low, high))
            runs, start = [], 0
            for low, high in sorted(cuts):
                if low > start:
                    runs.append((start, low - 1))
                start = max(start, high + 1)
            if start <= count_x - 1:
                runs.append((start, count_x - 1))
            if not runs:
                continue

            # Distances in half units keep the centres exact
            y2 = 2 * row_y + height
            base, step2 = 2 * x0 + width, 2 * step_x
            cones, meets = envelope(centres, y2)
            spans = []
            for cx, dy in cones:
                if dy <= reach2:
                    spans.append((-((base - cx + reach2 - dy) // step2), (cx + reach2 - dy - base) // step2))
            spans.sort()

            for a, b in runs:
                total += b - a + 1
                covered += covered_in(spans, a, b)
                if not cones:
                    continue
                picks = {a, b}
                left = bisect.bisect_left(meets, base + a * step2)
                right = bisect.bisect_right(meets, base + b * step2)
                for meet in meets[left:right]:
                    i = int((meet - base) // step2)
                    picks.update(k for k in (i, i + 1) if a <= k <= b)
                for i in picks:
                    x2 = base + i * step2
                    cx, dy = cones[bisect.bisect_left(meets, x2)]
                    distance = abs(x2 - cx) + dy
                    if farthest is None or distance > farthest[0]:
                        farthest = (distance, x2, y2)
    return total, covered, farthest


def covered_in(spans, a, b):
    count, reached = 0, a - 1
    for low, high in spans:
        low, high = max(low, reached + 1), min(high, b)
        if low <= high:
            count += high - low + 1
            reached = high
    return count


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def read_chains(path):
    try:
        planned = json.loads(pathlib.Path(path).read_text())
    except (OSError, ValueError) as fault:
        raise Missing(f"cannot read the chain list {path}: {fault}")
    if not isinstance(planned, list) or not planned:
        raise Missing(f"{path} holds no chain")
    members = collections.defaultdict(list)
    for position, chain in enumerate(planned):
        if not isinstance(chain, dict) or not isinstance(chain.get("flops"), list):
            raise Missing(f"{path}: chain {position} has no list of flops")
        for flop in chain["flops"]:
            members[plain(flop)].append(chain.get("index", position))
    return members


def run(args, values, report):
    # Settings
    design = setting(values, "design_name")
    roles = dict(pairs(values, "spare_cells"))
    reach = number_setting(values, "spare_reach")
    groups = pairs(values, "spare_slack_groups") if values.get("spare_slack_groups", "").strip() else []
    slack_reach = number_setting(values, "spare_slack_reach") if groups else None
    roots = settings.tcl_list(values["spare_clock_roots"]) if "spare_clock_roots" in values else []
    root_note = "a cell that a clock port, directly or through buffers, feeds alone"
    context = {"clock_ports": set(settings.tcl_list(setting(values, "clock_ports"))),
               "enable_port": setting(values, "scan_enable_port"), "roots": roots, "root_cache": {}}

    # Views, chains and DEF, where every master must have a LEF
    cells = kit_cells(args.platform, values)
    blocks = block_files(args.block, values)
    for name, path in blocks.items():
        block = read_lefs([path])
        if name not in block or not block[name]["class"].startswith("BLOCK") or "size" not in block[name]:
            raise Missing(f"{path} has no block {name} with a size")
        cells[name] = block[name]
    for master in roles.values():
        cells[master]
    context["tie_role"], context["flop_role"] = special_roles(roles, cells)
    context["chains"] = read_chains(args.chains)
    layout = Layout(args.def_file)
    for master in {c[0] for c in layout.components.values()}:
        cells[master]
    netlist = Netlist(layout, cells)
    units = layout.units

    # Heading
    report.line(f"Spare cells of {design}: {args.def_file}")
    report.line(f"Settings {args.settings}, chain list {args.chains}"
                + "".join(f", {name} {path}" for name, path in blocks.items()))
    report.line()
    report.line("A cluster is complete when it holds every role of spare_cells with its master.")
    report.line("Reach is measured from the centre of a complete cluster's bounding box to the")
    report.line("centre of each standard-cell site of the rows, less the sites that macros,")
    report.line("blocks, their halos and placement blockages cover (Manhattan, exact per site).")
    report.line("A spare flop's clock is traced back through buffers and inverters to a clock")
    report.line(f"port ({' '.join(sorted(context['clock_ports']))}) or a root mux"
                f" ({root_note}{', or named ' + ' '.join(roots) if roots else ''}).")
    for name in ("COMPONENTS", "NETS"):
        count = len(layout.components) if name == "COMPONENTS" else len(layout.nets)
        if layout.declared[name] != count:
            report.line(f"Note: the DEF declares {layout.declared[name]} {name.lower()} and holds {count}.")
    report.line()

    # Set, places and wiring
    clusters, strays = gather(layout, roles)
    for index in sorted(clusters):
        check_set(clusters[index], layout, roles, cells)
        check_wiring(clusters[index], netlist, roles, context)
    complete = [c for c in clusters.values() if c.complete]

    report.line(f"{'cluster':<8} {'cells':>5} {'centre x':>9} {'centre y':>9} {'span um':>8}"
                f"  {'clock':<8} {'root':<24} {'chain':>5}  faults")
    for index in sorted(clusters):
        cluster = clusters[index]
        if cluster.box:
            x0, y0, x1, y1 = cluster.box
            place = (f"{um(x0 + x1, 2 * units):9.3f} {um(y0 + y1, 2 * units):9.3f}"
                     f" {um(x1 - x0 + y1 - y0, units):8.3f}")
        else:
            place = f"{'-':>9} {'-':>9} {'-':>8}"
        report.line(f"{index:<8} {len(cluster.cells):5d} {place}  {cluster.clock:<8} {cluster.root:<24}"
                    f" {cluster.chain:>5}  {len(cluster.faults)}")
    report.line()

    for name in strays:
        report.judge("spare names", False, f"{name} fits no cluster name spare_<NN>_<role>")
    for index in sorted(clusters):
        for fault in clusters[index].faults:
            report.judge(f"cluster {index}", False, fault)
    if not clusters:
        report.judge("clusters", False, f"{args.def_file} holds no spare_ instance")
        return
    faulty = sorted(i for i, c in clusters.items() if c.faults)
    report.judge("clusters", not faulty and not strays,
                 f"{len(clusters)} clusters of {len(roles)} roles, {len(complete)} complete"
                 + (f", faults in {' '.join(faulty)}" if faulty else ", fixed and wired as spares"))
    clocks = collections.Counter(c.clock for c in clusters.values() if c.clock != "-")
    chains = collections.Counter(c.chain for c in clusters.values() if c.chain != "-")
    report.judge("spare flops", all(c.clock != "-" and c.chain != "-" for c in clusters.values()),
                 "clocks " + (", ".join(f"{k} {n}" for k, n in sorted(clocks.items())) or "none")
                 + "; chains " + (", ".join(f"{k} {n}" for k, n in sorted(chains.items(), key=lambda i: int(i[0])))
                                  or "none"))
    direct = [c.index for c in clusters.values() if c.root == "port"]
    if roots and direct:
        report.aside("spare flops", f"the flops of clusters {' '.join(sorted(direct))} reach the clock port"
                                    f" without passing a root mux")
    report.line()

    # Area reach
    rows = read_rows(args.def_file)[1]
    sizes = site_sizes(args.platform)
    macros, blockages = obstacles(layout, cells, blocks)
    # An area kept free of logic is blocked in strips between the columns of
    # its fixed tap cells, whose sites no cell of a change can take either
    taps = []
    for name, (master, status, place, halo) in layout.components.items():
        if place is None or not master.startswith("TAPCELL"):
            continue
        box = placed_box({"master": master, "place": (place[0] / units, place[1] / units, place[2])}, cells)
        x0, y0, x1, y1 = (round(v * units) for v in box)
        if any(x0 <= b[2] and b[0] <= x1 and y0 < b[3] and b[1] < y1 for b in blockages):
            taps.append((x0, y0, x1, y1))
    centres = [(c.box[0] + c.box[2], c.box[1] + c.box[3]) for c in complete]
    reach2 = round(2 * reach * units)
    total, covered, farthest = area_reach(layout, rows, sizes, macros + blockages + taps, centres, reach2)
    in_rows = sum(r[2] * r[3] for r in rows)
    report.line(f"{'sites':<34} {'count':>10}")
    report.line(f"{'in the rows':<34} {in_rows:10,d}")
    report.line(f"{'under macros, blocks, blockages':<34} {in_rows - total:10,d}")
    report.line(f"{'counted':<34} {total:10,d}")
    report.line(f"{'within reach':<34} {covered:10,d}")
    report.line(f"{'out of reach':<34} {total - covered:10,d}")
    report.line(f"({len(macros)} macros and blocks, {len(blockages)} placement blockages,"
                f" {len(taps)} tap cells beside them)")
    report.line()
    if not total:
        raise Missing(f"{args.def_file} has no site outside macros and blockages")
    if not centres:
        report.judge("area reach", False, f"no complete cluster, so none of {total:,} sites is within reach")
    else:
        distance, x2, y2 = farthest
        share = f"{100 * covered / total:.2f}%"
        where = f"({um(x2, 2 * units):.3f}, {um(y2, 2 * units):.3f}) um"
        if covered < total:
            report.judge("area reach", False,
                         f"{share} of {total:,} sites within {reach:g} um of a complete cluster;"
                         f" farthest site out of reach at {where}, {um(distance, 2 * units):.3f} um"
                         f" from the nearest")
        else:
            report.judge("area reach", True, f"{share} of {total:,} sites within {reach:g} um of a complete cluster")
        report.line(f"      {'':<22} {len(centres)} complete clusters, worst distance {um(distance, 2 * units):.3f} um"
                    f" at {where}")

    # Sites under a placement blockage count as kept free of logic only
    # where no cell but taps and fill stands on them
    inside = []
    for name, (master, status, place, halo) in layout.components.items():
        if place is None or master in blocks or cells[master]["class"].startswith("BLOCK"):
            continue
        if master.startswith(FREE_AREA_CELLS):
            continue
        box = placed_box({"master": master, "place": (place[0] / units, place[1] / units, place[2])}, cells)
        x0, y0, x1, y1 = (round(v * units) for v in box)
        if any(x0 < b[2] and b[0] < x1 and y0 < b[3] and b[1] < y1 for b in blockages):
            inside.append(name)
    if blockages:
        report.judge("free areas", not inside,
                     f"{len(blockages)} placement blockages, " + (f"{len(inside)} cells on them, such as {plain(inside[0])}"
                                                                  if inside else "no cell but taps and fill on them"))
    report.line()

    # Slack reach
    if not groups:
        report.aside("slack reach", "no slack groups on this level")
        return
    registers = [(name, component) for name, component in layout.components.items()
                 if component[0].startswith(("SDF", "DFF")) and not plain(name).startswith("spare_")]
    limit2 = round(2 * slack_reach * units)
    report.line(f"{'group':<16} {'registers':>9} {'worst um':>9}  register")
    results = []
    for group, pattern in groups:
        try:
            expression = re.compile(pattern)
        except re.error as fault:
            raise Missing(f"slack group {group}: pattern {pattern!r} is no expression ({fault})")
        worst, count, unplaced = None, 0, []
        for name, (master, status, place, halo) in registers:
            if not expression.search(plain(name)):
                continue
            count += 1
            if place is None:
                unplaced.append(name)
                continue
            box = placed_box({"master": master, "place": (place[0] / units, place[1] / units, place[2])}, cells)
            rx2, ry2 = round((box[0] + box[2]) * units), round((box[1] + box[3]) * units)
            distance = min((abs(rx2 - cx) + abs(ry2 - cy) for cx, cy in centres), default=None)
            if distance is not None and (worst is None or distance > worst[0]):
                worst = (distance, name)
        results.append((group, pattern, count, worst, unplaced))
        shown = f"{um(worst[0], 2 * units):9.3f}  {worst[1]}" if worst else f"{'-':>9}"
        report.line(f"{group:<16} {count:9d} {shown}")
    report.line()
    for group, pattern, count, worst, unplaced in results:
        if not count:
            report.judge("slack reach", False, f"group {group} matches no register ({pattern})")
        elif unplaced:
            report.judge("slack reach", False, f"group {group}: {len(unplaced)} registers not placed")
        elif worst is None:
            report.judge("slack reach", False, f"group {group}: no complete cluster")
        else:
            report.judge("slack reach", worst[0] <= limit2,
                         f"group {group}: {count} registers, worst {um(worst[0], 2 * units):.3f} um"
                         f" (limit {slack_reach:g} um) at {worst[1]}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--block", action="append", help="NAME=LEF, a hardened block placed in the level")
    args = parser.parse_args()

    report = Report()
    try:
        values = settings.load(args.settings)
        run(args, values, report)
    except (Missing, OSError) as fault:
        report.judge("readable inputs", False, str(fault))
    except SystemExit as fault:
        report.judge("readable inputs", False, str(fault.code))
    except Exception:
        traceback.print_exc(file=sys.stdout)
        report.judge("check ran", False, "the check stopped on an error")
    sys.exit(report.close())


if __name__ == "__main__":
    main()
