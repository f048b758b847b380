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


def strip_order(flops, origin, far):
    """Out from the scan pins toward the far end of the strip on one side of
    its axis and back on the other, in serpentine bands across the axis, so
    that a chain starts and ends near its pins. A block chain is hung in at
    the far end, where the block's scan pins are."""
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

    def bands(part, outward):
        rows = {}
        for flop in part:
            rows.setdefault(int(flop["along"] // BAND), []).append(flop)
        order = []
        for rank, band in enumerate(sorted(rows, reverse=not outward)):
            order.extend(sorted(rows[band], key=lambda f: f["across"], reverse=bool(rank % 2)))
        return order

    return bands(flops[:half], True), bands(flops[half:], False)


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
    """Each chain runs out along the corridor to its far end and back, and
    its block chains hang in on the way back where the corridor passes the
    block. In every band along the corridor the flops are dealt across it in
    lanes, one lane for each way of each chain, in proportion to what each
    chain still takes, so that no chain leaves the corridor for long."""
    for flop in members:
        flop["along"], flop["across"] = project((flop["x"], flop["y"]), corridor)
    lanes = [(chain, "out") for chain in chains] + [(chain, "back") for chain in reversed(chains)]
    for chain in chains:
        chain["reach"] = project(chain["blocks"][0]["place"], corridor)[0]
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
        back = chain["back"][::-1]
        turn = next((k for k, f in enumerate(back) if f["along"] <= chain["reach"]), len(back))
        chain["before"] = chain["out"] + back[:turn]
        chain["after"] = back[turn:]


def hops(chain, pins_in, pins_out):
    """Lengths of every hop of a chain, ports and block pins included."""
    points = [("scan input", pins_in)] + [(f["name"], (f["x"], f["y"])) for f in chain["before"]]
    for unit in chain["blocks"]:
        points.append((unit["block"], unit["place"]))
    points += [(f["name"], (f["x"], f["y"])) for f in chain["after"]] + [("scan output", pins_out)]
    return [(abs(a[1][0] - b[1][0]) + abs(a[1][1] - b[1][1]), a[0], b[0]) for a, b in zip(points, points[1:])]


def keep_off_first_stage(chain):
    """A chain must not end on a synchronizer's first stage, nor hand over
    from one to a block: swap the last flop with the nearest one before it
    that is not a first stage."""
    if chain and chain[-1]["first_stage"]:
        for k in range(len(chain) - 2, -1, -1):
            if not chain[k]["first_stage"]:
                chain[k], chain[-1] = chain[-1], chain[k]
                return
        raise SystemExit("scan order: a chain holds only synchronizer first stages")


def read_table(path):
    with open(path) as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def block_units(ports, level_dir):
    """Chains of placed blocks, keyed by the top scan input that feeds them,
    with their lengths from each block's own chain record."""
    units = {}
    for row in ports:
        if row["block"] == "-":
            continue
        master = row["master"]
        record = level_dir.parent / master / "chains.json"
        lengths = {c["index"]: len(c["flops"]) for c in json.loads(record.read_text())} if record.exists() else {}
        index = int(row["pin"].split("[")[1].rstrip("]"))
        units[int(row["index"])] = {"block": row["block"], "in": row["pin"],
                                    "out": row["pin"].replace("scan_in", "scan_out"),
                                    "length": lengths.get(index, 0),
                                    "place": (float(row["block_x"]), float(row["block_y"]))}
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
    flops = [dict(row, x=float(row["x"]), y=float(row["y"]), first_stage=row["first_stage"] == "1")
             for row in read_table(args.flops)]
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

    # Chains of each domain, and the block chains that each one carries
    plan = []
    block_domain = values["scan_block_domain"]
    for spec in settings.tcl_list(values["scan_chain_plan"]):
        domain, count, first = spec.split()
        for k in range(int(first), int(first) + int(count)):
            own = [units.pop(k)] if k in units and domain == block_domain else []
            plan.append({"index": k, "domain": domain, "blocks": own})
    for index, unit in sorted(units.items()):
        hosts = [c for c in plan if c["domain"] == block_domain and c["blocks"]
                 and c["blocks"][0]["block"] == unit["block"]]
        if not hosts:
            raise SystemExit(f"scan order: no {block_domain} chain can carry the chain of {unit['block']}")
        min(hosts, key=lambda c: len(c["blocks"]))["blocks"].append(unit)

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
                if chain["blocks"]:
                    far = chain["blocks"][0]["place"]
                else:
                    far = max(((f["x"], f["y"]) for f in part), key=lambda p: math.dist(p, origin), default=origin)
                chain["before"], chain["after"] = strip_order(part, origin, far)
            guard = sorted(guards.get(chain["index"], []), key=lambda f: math.dist((f["x"], f["y"]), origin))
            chain["before"] = guard[:len(guard) // 2] + chain["before"]
            chain["after"] = chain["after"] + guard[len(guard) // 2:][::-1]
            if not chain["blocks"]:
                chain["before"], chain["after"] = chain["before"] + chain["after"], []
            keep_off_first_stage(chain["before"])
            keep_off_first_stage(chain["after"])
            chains.append(chain)
    if domains:
        raise SystemExit(f"scan order: no chains planned for clock domains {sorted(domains)}")
    chains.sort(key=lambda c: c["index"])

    # Hop lengths at the first placement
    ends = {int(row["index"]): ((float(row["in_x"]), float(row["in_y"])), (float(row["out_x"]), float(row["out_y"])))
            for row in ports}
    worst = max((hop + (chain["index"],) for chain in chains for hop in hops(chain, *ends[chain["index"]])),
                default=(0.0, "-", "-", -1))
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
                tcl.write(f"hang_block {chain['index']} {{{unit['block']}}} {{{unit['in']}}} {{{unit['out']}}}\n")
            names = " ".join("{" + name + "}" for name in chain["after"])
            tcl.write(f"extend_chain {chain['index']} {{{names}}}\n")
            tcl.write(f"end_chain {chain['index']}\n")
    for chain in record:
        blocks = sum(u["length"] for u in chain["blocks"])
        print(f"scan order: chain {chain['index']} ({chain['domain']}) {len(chain['flops'])} flip-flops"
              + (f" and {len(chain['blocks'])} block chains of {blocks}" if chain["blocks"] else ""))


if __name__ == "__main__":
    main()
