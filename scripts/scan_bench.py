#!/usr/bin/env python3
# ============================================================================
# scan_bench.py    Scan shift testbench from the chain order
# ============================================================================

import argparse
import csv
import fnmatch
import json
import pathlib
import re
import sys

SHIFT_PERIOD = 10.0
SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC_DFF)")
SCAN_FLOP = re.compile(r"^SDFH")
SIMPLE_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")


def fail(message):
    sys.exit(f"scan bench: {message}")


def verilog_name(odb_name):
    """The layout database escapes brackets with a backslash; the netlist
    writes such a name as an escaped identifier."""
    name = odb_name.replace("\\", "")
    return name if SIMPLE_NAME.match(name) else f"\\{name} "


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

def read_netlist(path, top):
    """Ports of the top module and the master of each of its instances."""
    ports = {}
    masters = {}
    inside = False
    instance = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([A-Za-z_][A-Za-z0-9_$]*)\s*;")
    with open(path) as handle:
        for line in handle:
            if not inside:
                if re.match(rf"^\s*module\s+{re.escape(top)}\b", line):
                    inside = True
                continue
            if line.startswith("endmodule"):
                break
            match = declaration.match(line)
            if match:
                direction, msb, lsb, name = match.groups()
                ports[name] = (direction, int(msb) - int(lsb) + 1 if msb else 0)
                continue
            match = instance.match(line)
            if match and match.group(1) not in ("module", "assign", "wire", "input", "output"):
                name = match.group(2)
                name = name[1:].rstrip() if name.startswith("\\") else name
                masters[name] = match.group(1)
    if not inside:
        fail(f"no module {top} in {path}")
    if not ports:
        fail(f"no ports read for {top} in {path}")
    return ports, masters


# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------

def apply_edits(chains, path):
    """Faults for the check's own test cases: two flops swapped, or one
    dropped, by position in a chain's flop list."""
    for edit in json.loads(pathlib.Path(path).read_text()):
        chain = next((c for c in chains if c["index"] == edit["chain"]), None)
        if chain is None:
            fail(f"edit names chain {edit['chain']}, which the record does not hold")
        split = len(chain["before"])
        flops = list(chain["flops"])
        if "swap" in edit:
            first, second = edit["swap"]
            flops[first], flops[second] = flops[second], flops[first]
        elif "drop" in edit:
            position = edit["drop"] % len(flops)
            del flops[position]
            if position < split:
                split -= 1
        else:
            fail(f"unknown edit {edit}")
        chain["flops"], chain["before"], chain["after"] = flops, flops[:split], flops[split:]
        print(f"scan bench: edit applied to chain {edit['chain']}: {edit}")


def scan_input(text, name):
    """Span of the net on the SI pin of one instance in the netlist text."""
    plain = name.replace("\\", "")
    label = re.escape(plain if SIMPLE_NAME.match(plain) else f"\\{plain}")
    header = re.search(rf"^\s*\S+\s+{label}\s*\(", text, re.M)
    if header is None:
        fail(f"netlist edit: no instance {plain}")
    pin = re.compile(r"\.SI\(\s*([^()]*?)\s*\)").search(text, header.end(), text.index(");", header.end()))
    if pin is None:
        fail(f"netlist edit: {plain} has no SI pin")
    return pin.span(1)


def edit_netlist(path, chains, edits):
    """Faults for the top's own test cases, made in the netlist copy that
    the simulator reads: a flop is bypassed when the flop after it takes
    its scan input net. Positions count the level's own flops of a chain."""
    text = pathlib.Path(path).read_text()
    for edit in json.loads(pathlib.Path(edits).read_text()):
        chain = next((c for c in chains if c["index"] == edit["chain"]), None)
        if chain is None or "bypass" not in edit:
            fail(f"netlist edit {edit} does not fit the chain record")
        position = edit["bypass"]
        split = len(chain["before"])
        neighbours = 0 <= position < len(chain["flops"]) - 1 and (position < split) == (position + 1 < split)
        if not neighbours:
            fail(f"netlist edit {edit}: positions {position} and {position + 1} are not neighbours")
        bypassed, follower = (name.replace("\\", "") for name in chain["flops"][position:position + 2])
        start, end = scan_input(text, bypassed)
        net = text[start:end]
        start, end = scan_input(text, follower)
        text = text[:start] + net + text[end:]
        print(f"scan bench: netlist edit in chain {edit['chain']}: {follower} takes its scan input"
              f" from {net}, bypassing {bypassed}")
    pathlib.Path(path).write_text(text)


def block_masters(ports_path):
    masters = {}
    if ports_path and pathlib.Path(ports_path).exists():
        with open(ports_path) as handle:
            for row in csv.DictReader(handle, delimiter="\t"):
                if row["block"] != "-":
                    masters[row["block"]] = row["master"]
    return masters


def chain_members(chain, masters, block_chains, level_masters):
    """Hierarchical reference of each flop from scan_in to scan_out."""
    members = []

    def own(names):
        for name in names:
            plain = name.replace("\\", "")
            master = level_masters.get(plain)
            if master is None:
                fail(f"chain {chain['index']}: {plain} is not in the netlist")
            if not SCAN_FLOP.match(master):
                fail(f"chain {chain['index']}: {plain} is a {master}, not an SDFH scan flop")
            members.append((plain, f"dut.{verilog_name(name)}.QN"))

    own(chain["before"])
    for unit in chain["blocks"]:
        block = unit["block"]
        master = masters.get(block)
        if master not in block_chains:
            fail(f"chain {chain['index']}: no chain record given for block {block} ({master})")
        index = int(unit["in"].split("[")[1].rstrip("]"))
        inner = next((c for c in block_chains[master] if c["index"] == index), None)
        if inner is None:
            fail(f"chain {chain['index']}: {master} has no chain {index}")
        if inner["blocks"]:
            fail(f"chain {chain['index']}: {master} chain {index} holds blocks of its own")
        if len(inner["flops"]) != unit["length"]:
            fail(f"chain {chain['index']}: {block} chain {index} holds {len(inner['flops'])} flops, "
                 f"the record says {unit['length']}")
        for name in inner["flops"]:
            plain = name.replace("\\", "")
            members.append((f"{block}/{plain}", f"dut.{verilog_name(block)}.{verilog_name(name)}.QN"))
    own(chain["after"])
    return members


# ----------------------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------------------

def write_bench(out, top, ports, clock, holds, chains, faults, source):
    width = ports["scan_in"][1]
    lengths = [len(c["members"]) for c in chains]
    longest = max(lengths)
    flush = longest + 8
    markers = [flush + longest + 2 * k for k in range(len(chains))]
    totals = [m + length + 4 for m, length in zip(markers, lengths)]
    cycles = max(totals) + 4

    lines = [
        "`timescale 1ns/1ps",
        "",
        f"// Generated by scripts/scan_bench.py from {source}",
        "",
        "module scan_tb;",
        "",
        f"  localparam int RECORD_FAULTS = {len(faults)};",
        "",
        "  logic clock = 1'b0;",
        f"  always #{SHIFT_PERIOD / 2:g} clock = ~clock;",
        "",
        f"  logic [{width - 1}:0] scan_in;",
        f"  wire  [{width - 1}:0] scan_out;",
        f"  logic [{width - 1}:0] finished;",
        f"  int                errors [{width}];",
        "",
        f"  {top} dut (",
    ]
    connections = []
    for name, (direction, bits) in sorted(ports.items()):
        if name == clock:
            connections.append(f"    .{name} (clock)")
        elif name in ("scan_in", "scan_out"):
            connections.append(f"    .{name} ({name})")
        elif name in holds:
            connections.append(f"    .{name} ({holds.pop(name)})")
        elif direction == "input":
            connections.append(f"    .{name} ('x)")
    if holds:
        fail(f"held ports not on {top}: {sorted(holds)}")
    lines.append(",\n".join(connections))
    lines += ["  );", ""]

    for chain, marker, total in zip(chains, markers, totals):
        index = chain["index"]
        members = chain["members"]
        names = out / f"chain_{index}.names"
        names.write_text("".join(f"{name}\n" for name, _ in members))
        lines.append(f"  // Chain {index}, {len(members)} flip-flops from scan_in")
        lines.append(f"  wire [{len(members) - 1}:0] chain_{index};")
        for position, (_, reference) in enumerate(members):
            lines.append(f"  assign chain_{index}[{position}] = {reference};")
        lines += [
            "",
            "  scan_chain_check #(",
            f"    .INDEX        ({index}),",
            f"    .LENGTH       ({len(members)}),",
            f"    .FLUSH_CYCLES ({flush}),",
            f"    .MARKER_CYCLE ({marker}),",
            f"    .TOTAL_CYCLES ({total}),",
            f"    .NAMES_FILE   (\"{names.resolve()}\")",
            f"  ) u_chain_{index} (",
            "    .clk      (clock),",
            f"    .scan_in  (scan_in[{index}]),",
            f"    .scan_out (scan_out[{index}]),",
            f"    .state    (chain_{index}),",
            f"    .finished (finished[{index}]),",
            f"    .errors   (errors[{index}])",
            "  );",
            "",
        ]

    lines += [
        "  initial begin",
        "    int total;",
    ]
    for fault in faults:
        text = fault.replace("\\", "\\\\").replace('"', '\\"')
        lines.append(f"    $error(\"chain record: {text}\");")
    lines += [
        "    wait (&finished);",
        "    total = 0;",
        "    foreach (errors[k]) total += errors[k];",
        "    if (total != 0 || RECORD_FAULTS != 0) begin",
        f"      $error(\"SCAN FAIL: %0d errors in {len(chains)} chains, %0d faults in the chain record\",",
        "             total, RECORD_FAULTS);",
        "    end else begin",
        f"      $display(\"SCAN PASS: {len(chains)} chains, {sum(lengths)} flip-flops\");",
        "    end",
        "    $finish;",
        "  end",
        "",
        "  initial begin",
        f"    #({cycles} * {SHIFT_PERIOD:g});",
        "    $error(\"SCAN FAIL: time-out\");",
        "    $finish;",
        "  end",
        "",
        "endmodule",
        "",
    ]
    (out / "scan_tb.sv").write_text("\n".join(lines))
    return cycles


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--ports", help="scan port table of the stitch stage, for the blocks' masters")
    parser.add_argument("--block-chains", action="append", default=[], metavar="MASTER=FILE")
    parser.add_argument("--shift-clock", required=True)
    parser.add_argument("--hold", action="append", default=[], metavar="PORT=VALUE")
    parser.add_argument("--edit", help="fault case applied to the chain order")
    parser.add_argument("--netlist-edit", help="fault case applied to the netlist, which is rewritten")
    parser.add_argument("--exempt", action="append", default=[], metavar="PATTERN",
                        help="registers kept off the chains by design, as the layout settings name them")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    chains = json.loads(pathlib.Path(args.chains).read_text())
    if args.netlist_edit:
        edit_netlist(args.netlist, chains, args.netlist_edit)
    if args.edit:
        apply_edits(chains, args.edit)

    ports, level_masters = read_netlist(args.netlist, args.top)
    for name in ("scan_in", "scan_out", args.shift_clock):
        if name not in ports:
            fail(f"{args.top} has no port {name}")

    block_chains = {}
    for item in args.block_chains:
        master, path = item.split("=", 1)
        block_chains[master] = json.loads(pathlib.Path(path).read_text())
    masters = block_masters(args.ports or pathlib.Path(args.chains).with_name("scan_ports.tsv"))

    # Every scan port has its chain, and every register of the level is on one
    width = ports["scan_in"][1]
    indices = sorted(c["index"] for c in chains)
    if indices != list(range(width)):
        fail(f"chains {indices} in the record for {width} scan ports")
    for chain in chains:
        chain["members"] = chain_members(chain, masters, block_chains, level_masters)
        if len(chain["members"]) < 2:
            fail(f"chain {chain['index']} holds {len(chain['members'])} flops")

    # Faults of the record are reported and written into the bench, which
    # still runs, so that the log shows what the shift does with them.
    faults = []
    on_chains = {name for chain in chains for name, _ in chain["members"]}
    kept_off = sorted(name for name in level_masters
                      if any(fnmatch.fnmatchcase(name, pattern) for pattern in args.exempt))
    if args.exempt and not kept_off:
        fail(f"no register matches the exempt patterns {args.exempt}")
    loose = sorted(name for name, master in level_masters.items()
                   if SEQUENTIAL.match(master) and name not in on_chains and name not in kept_off)
    if loose:
        faults.append(f"{len(loose)} registers are on no chain, such as {loose[:5]}")
    seen = {}
    for chain in chains:
        for position, (name, _) in enumerate(chain["members"]):
            if name in seen:
                first, at = seen[name]
                faults.append(f"{name} is on chain {first} at position {at}"
                              f" and on chain {chain['index']} at position {position}")
            else:
                seen[name] = (chain["index"], position)
    for fault in faults:
        print(f"scan bench: {fault}")

    holds = dict(item.split("=", 1) for item in args.hold)
    holds = {name: f"1'b{value}" for name, value in holds.items()}
    cycles = write_bench(out, args.top, ports, args.shift_clock, holds, chains, faults, args.chains)
    for chain in chains:
        length = len(chain["members"])
        parts = [f"{len(chain['before']) + len(chain['after'])} own"]
        parts += [f"{unit['block']} {unit['in']} ({unit['length']})" for unit in chain["blocks"]]
        print(f"scan bench: chain {chain['index']} of {length} flip-flops, {', '.join(parts)},"
              f" {'inverting' if length % 2 else 'non-inverting'}")
    print(f"scan bench: {len(chains)} chains, {len(seen)} flip-flops, {cycles} shift cycles"
          + (f", {len(faults)} faults in the chain record" if faults else ""))


if __name__ == "__main__":
    main()
