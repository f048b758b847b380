#!/usr/bin/env python3
# ============================================================================
# scan_order.py    Scan chain order by location
# ============================================================================

import argparse
import csv
import json
import math
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import settings  # noqa: E402

BAND = 2.16


def serpentine(flops, outward):
    """Band by band along the axis, across each band in turns."""
    rows = {}
    for flop in flops:
        rows.setdefault(int(flop["along"] // BAND), []).append(flop)
    order = []
    for rank, band in enumerate(sorted(rows, reverse=not outward)):
        order.extend(sorted(rows[band], key=lambda f: f["across"], reverse=bool(rank % 2)))
    return order


def strip_order(flops, origin, far):
    """Out from the scan pins toward the far end of the strip on one side of
    its axis and back on the other, in serpentine bands across the axis, so
    that a chain starts and ends near its pins."""
    if not flops:
        return [], []
    ax, ay = far[0] - origin[0], far[1] - origin[1]
    length = math.hypot(ax, ay) or 1.0
    ux, uy = ax / length, ay / length
    for flop in flops:
        dx, dy = flop["x"] - origin[0], flop["y"] - origin[1]
        flop["along"], flop["across"] = dx * ux + dy * uy, -dx * uy + dy * ux
    flops = sorted(flops, key=lambda f: f["across"])
    half = len(flops) // 2
    return serpentine(flops[:half], True), serpentine(flops[half:], False)


def project(point, corridor):
    """Distance along the corridor and signed offset across it of the
    nearest corridor point. The first and last legs run on without end."""
    best = None
    start = 0.0
    for k, (a, b) in enumerate(zip(corridor, corridor[1:])):
        ax, ay = b[0] - a[0], b[1] - a[1]
        length = math.hypot(ax, ay) or 1.0
        ux, uy = ax / length, ay / length
        dx, dy = point[0] - a[0], point[1] - a[1]
        along = dx * ux + dy * uy
        if k > 0:
            along = max(along, 0.0)
        if k < len(corridor) - 2:
            along = min(along, length)
        across = -dx * uy + dy * ux
        gap = math.hypot(dx - along * ux, dy - along * uy)
        if best is None or gap < best[0]:
            best = (gap, start + along, math.copysign(gap, across))
        start += length
    return best[1], best[2]


def corridor_order(members, chains, corridor):
    """Each chain leaves its last block chain along the corridor to the far
    end and comes back to the scan pins. In every band along the corridor
    the flops are dealt across it in lanes, one lane for each way of each
    chain, in proportion to what each chain still takes, so that no chain
    leaves the corridor for long. Between the pins and the block a chain
    passes once, so there it takes the flops of both its lanes on the way
    back."""
    for flop in members:
        flop["along"], flop["across"] = project((flop["x"], flop["y"]), corridor)
    lanes = [(chain, "out") for chain in chains] + [(chain, "back") for chain in reversed(chains)]
    for chain in chains:
        chain["reach"] = project(chain["blocks"][-1]["place"], corridor)[0]
        chain["out"], chain["back"] = [], []
    total = sum(c["quota"] for c in chains) or 1
    weight = {id(chain): chain["quota"] / total / 2 for chain in chains}

    rows = {}
    for flop in members:
        rows.setdefault(int(flop["along"] // BAND), []).append(flop)
    dealt = 0
    owed = [0.0] * len(lanes)
    for band in sorted(rows):
        row = sorted(rows[band], key=lambda f: f["across"])
        dealt += len(row)
        for k, (chain, way) in enumerate(lanes):
            owed[k] = weight[id(chain)] * dealt - len(chain[way])
        shares = [max(0, int(o)) for o in owed]
        spare = len(row) - sum(shares)
        for k in sorted(range(len(lanes)), key=lambda k: shares[k] - owed[k])[:max(0, spare)]:
            shares[k] += 1
        while sum(shares) > len(row):
            k = max((k for k in range(len(lanes)) if shares[k] > 0), key=lambda k: shares[k] - owed[k])
            shares[k] -= 1
        start = 0
        for (chain, way), share in zip(lanes, shares):
            chain[way].extend(row[start:start + share])
            start += share

    # A negative share would deal one flop to two lanes
    dealt_flops = [id(f) for chain in chains for way in ("out", "back") for f in chain[way]]
    if len(dealt_flops) != len(set(dealt_flops)) or len(dealt_flops) != len(members):
        sys.exit("scan order: the corridor dealt a flop twice or left one out")

    for chain in chains:
        beyond = [f for f in chain["out"] if f["along"] >= chain["reach"]]
        short = [f for f in chain["out"] if f["along"] < chain["reach"]]
        chain["before"] = []
        chain["after"] = serpentine(beyond, True) + serpentine(chain["back"] + short, False)


def hops(chain, pins_in, pins_out):
    """Lengths of every hop of a chain, ports and block pins included. A hop
    from a port or a block into a block is wired by the netlist, not by the
    stitch, and is marked so."""
    points = [("scan input", pins_in, "port")] + [(f["name"], (f["x"], f["y"]), "flop") for f in chain["before"]]
    for unit in chain["blocks"]:
        points.append((f"{unit['block']} {unit['in']}", unit["place"], "block"))
    points += [(f["name"], (f["x"], f["y"]), "flop") for f in chain["after"]] + [("scan output", pins_out, "port")]
    return [(abs(a[1][0] - b[1][0]) + abs(a[1][1] - b[1][1]), a[0], b[0], a[2] != "flop" and b[2] == "block")
            for a, b in zip(points, points[1:])]


def keep_off_unfit_end(chain):
    """A chain must not end on a synchronizer's first stage, nor on a flop
    whose output already reaches a port: swap the last flop with the
    nearest one before it that is neither."""
    def fit(flop):
        return not flop["first_stage"] and not flop["drives_port"]

    if chain and not fit(chain[-1]):
        for k in range(len(chain) - 2, -1, -1):
            if fit(chain[k]):
                chain[k], chain[-1] = chain[-1], chain[k]
                return
        raise SystemExit("scan order: no flop of a chain can end it")


def read_table(path):
    with open(path) as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def block_units(ports, level_dir):
    """Block chains in the order that the netlist wires them behind each top
    scan input, with their lengths from each block's own chain record."""
    units = {}
    for row in ports:
        if row["block"] == "-":
            continue
        master = row["master"]
        record = level_dir.parent / master / "chains.json"
        lengths = {c["index"]: len(c["flops"]) for c in json.loads(record.read_text())} if record.exists() else {}
        index = int(row["pin"].split("[")[1].rstrip("]"))
        units.setdefault(int(row["index"]), []).append(
            {"block": row["block"], "in": row["pin"], "out": row["pin"].replace("scan_in", "scan_out"),
             "length": lengths.get(index, 0), "place": (float(row["block_x"]), float(row["block_y"]))})
    return units


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", required=True)
    parser.add_argument("--flops", required=True)
    parser.add_argument("--ports", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    values = settings.load(args.settings)
    out = pathlib.Path(args.out)
    flops = [dict(row, x=float(row["x"]), y=float(row["y"]), first_stage=row["first_stage"] == "1",
                  drives_port=row["drives_port"] == "1") for row in read_table(args.flops)]
    ports = read_table(args.ports)
    units = block_units(ports, out)
    pins = {int(row["index"]): ((float(row["in_x"]) + float(row["out_x"])) / 2,
                                (float(row["in_y"]) + float(row["out_y"])) / 2) for row in ports}
    least = int(values["scan_min_flops"])
    escorts = int(values["scan_escort_flops"])
    bends = [tuple(float(v) for v in settings.tcl_list(point))
             for point in settings.tcl_list(values.get("scan_corridor", ""))]
    longest = float(values.get("scan_hop_max", "inf"))

    domains = {}
    for flop in flops:
        domains.setdefault(flop["domain"], []).append(flop)
    if "" in domains:
        names = [f["name"] for f in domains[""][:10]]
        raise SystemExit(f"scan order: {len(domains[''])} flip-flops have no clock, such as {names}")

    # Chains of each domain, and the block chains that the netlist puts on them
    plan = []
    block_domain = values["scan_block_domain"]
    for spec in settings.tcl_list(values["scan_chain_plan"]):
        domain, count, first = spec.split()
        for k in range(int(first), int(first) + int(count)):
            own = units.pop(k, [])
            if own and domain != block_domain:
                raise SystemExit(f"scan order: the netlist runs {domain} chain {k} into {own[0]['block']},"
                                 f" whose chains are on {block_domain}")
            plan.append({"index": k, "domain": domain, "blocks": own})
    if units:
        raise SystemExit(f"scan order: block chains behind scan inputs {sorted(units)}, which no chain plans")

    chains = []
    for domain in sorted({c["domain"] for c in plan}):
        members = domains.pop(domain, [])
        mine = [c for c in plan if c["domain"] == domain]

        # Escorts: the flops nearest the scan pins open and close each chain
        guards = {}
        if escorts:
            pins_at = [pins[c["index"]] for c in mine]
            centre = (sum(p[0] for p in pins_at) / len(pins_at), sum(p[1] for p in pins_at) / len(pins_at))
            members.sort(key=lambda f: math.dist((f["x"], f["y"]), centre))
            for k, chain in enumerate(mine):
                guards[chain["index"]] = members[k * escorts:(k + 1) * escorts]
            members = members[len(mine) * escorts:]
        members.sort(key=lambda f: (f["x"], f["y"]))

        # Top flops fill each chain up to an even length, blocks included
        total = len(members) + sum(u["length"] for c in mine for u in c["blocks"])
        target = math.ceil(total / len(mine))
        room = [max(least, target - sum(u["length"] for u in c["blocks"])) for c in mine]
        quotas = [len(members) * r // max(1, sum(room)) for r in room]
        for k in sorted(range(len(mine)), key=lambda k: -room[k])[:len(members) - sum(quotas)]:
            quotas[k] += 1
        along_corridor = bends and all(c["blocks"] for c in mine)
        if any(c["blocks"] for c in mine) and not along_corridor:
            raise SystemExit(f"scan order: {domain} chains run into blocks, which needs a scan_corridor"
                             f" and a block chain on every {domain} chain")
        if along_corridor:
            centre = (sum(pins[c["index"]][0] for c in mine) / len(mine),
                      sum(pins[c["index"]][1] for c in mine) / len(mine))
            for chain, quota in zip(mine, quotas):
                chain["quota"] = quota
            corridor_order(members, mine, [centre] + bends)
        start = 0
        for chain, quota in zip(mine, quotas):
            origin = pins[chain["index"]]
            if not along_corridor:
                part = members[start:start + quota]
                start += quota
                far = max(((f["x"], f["y"]) for f in part), key=lambda p: math.dist(p, origin), default=origin)
                chain["before"], chain["after"] = strip_order(part, origin, far)

            # A chain into blocks takes its top flops behind them, so its
            # escorts close it alone.
            guard = sorted(guards.get(chain["index"], []), key=lambda f: math.dist((f["x"], f["y"]), origin))
            if chain["blocks"]:
                chain["after"] = chain["after"] + guard[::-1]
            else:
                chain["before"] = guard[:len(guard) // 2] + chain["before"] + chain["after"] \
                    + guard[len(guard) // 2:][::-1]
                chain["after"] = []
            keep_off_unfit_end(chain["before"])
            keep_off_unfit_end(chain["after"])
            chains.append(chain)
    if domains:
        raise SystemExit(f"scan order: no chains planned for clock domains {sorted(domains)}")
    chains.sort(key=lambda c: c["index"])

    # Hop lengths at the first placement
    ends = {int(row["index"]): ((float(row["in_x"]), float(row["in_y"])), (float(row["out_x"]), float(row["out_y"])))
            for row in ports}
    every = [hop[:3] + (chain["index"], hop[3]) for chain in chains for hop in hops(chain, *ends[chain["index"]])]
    wired = max((hop for hop in every if hop[4]), default=None)
    if wired:
        print(f"scan order: longest netlist hop {wired[0]:.1f} um in chain {wired[3]}, {wired[1]} to {wired[2]}")
    worst = max((hop for hop in every if not hop[4]), default=(0.0, "-", "-", -1))
    print(f"scan order: longest hop {worst[0]:.1f} um in chain {worst[3]}, {worst[1]} to {worst[2]}")
    if worst[0] > longest:
        raise SystemExit(f"scan order: a hop of {worst[0]:.1f} um exceeds scan_hop_max of {longest:.1f} um")

    record = [{"index": c["index"], "domain": c["domain"],
               "flops": [f["name"] for f in c["before"] + c["after"]],
               "before": [f["name"] for f in c["before"]], "after": [f["name"] for f in c["after"]],
               "blocks": [{"block": u["block"], "in": u["in"], "out": u["out"], "length": u["length"]}
                          for u in c["blocks"]]} for c in chains]
    (out / "chains.json").write_text(json.dumps(record, indent=1))
    with open(out / "chains.plan.tcl", "w") as tcl:
        tcl.write("# Generated by flow/scan_order.py\n")
        for chain in record:
            names = " ".join("{" + name + "}" for name in chain["before"])
            tcl.write(f"stitch_flops {chain['index']} {{{names}}}\n")
            for unit in chain["blocks"]:
                tcl.write(f"follow_block {chain['index']} {{{unit['block']}}} {{{unit['in']}}} {{{unit['out']}}}\n")
            names = " ".join("{" + name + "}" for name in chain["after"])
            tcl.write(f"extend_chain {chain['index']} {{{names}}}\n")
            tcl.write(f"end_chain {chain['index']}\n")
    for chain in record:
        blocks = sum(u["length"] for u in chain["blocks"])
        print(f"scan order: chain {chain['index']} ({chain['domain']}) {len(chain['flops'])} flip-flops"
              + (f" and {len(chain['blocks'])} block chains of {blocks}" if chain["blocks"] else ""))


if __name__ == "__main__":
    main()
