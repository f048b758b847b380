#!/usr/bin/env python3
# ============================================================================
# eco_patch.py    New registers' fan-in cones from a resynthesized netlist
# ============================================================================
"""Usage: eco_patch.py --netlist SYNTH.v --register PATTERN.. --out PATCH.tcl

Reads the netlist that synthesis made of the patched RTL and writes, for
every register whose name matches a pattern, the gates of its fan-in cone
down to the outputs of other registers, macros and ports. Those leaves keep
their names in the routed layout, and the gates and nets between them are
renamed, so the layout stage can build the same cone from the file alone.
The file is Tcl: two lists, each leaf as {kind name pin}.
"""

import argparse
import fnmatch
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\);",
                      re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(([^()]*)\)")
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK"}
REGISTER = re.compile(r"^(DFF|SDF)")


def fail(message):
    sys.exit(f"eco patch: {message}")


def plain(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    text = Path(path).read_text()
    start = text.find("module ")
    if start < 0:
        fail(f"{path} holds no module")
    cells = {}
    drivers = {}
    for master, name, body in INSTANCE.findall(text[start:]):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in CONNECTION.findall(body)}
        name = plain(name)
        cells[name] = (master, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and net:
                if net in drivers:
                    fail(f"net {net} has two drivers")
                drivers[net] = (name, pin)
    if not cells:
        fail(f"no instances read from {path}")
    return cells, drivers


def tcl_leaf(leaf):
    if "instance" in leaf:
        return f"{{instance {{{leaf['instance']}}} {leaf['pin']}}}"
    if "net" in leaf:
        return f"{{net {leaf['net']} {{}}}}"
    if "port" in leaf:
        return f"{{port {{{leaf['port']}}} {{}}}}"
    return f"{{constant {leaf['constant']} {{}}}}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--register", action="append", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    cells, drivers = read_netlist(args.netlist)
    targets = sorted(name for name, (master, _) in cells.items()
                     if REGISTER.match(master) and any(fnmatch.fnmatchcase(name, p) for p in args.register))
    for pattern in args.register:
        if not any(fnmatch.fnmatchcase(name, pattern) for name in targets):
            fail(f"no register matches {pattern}")

    gates = {}
    nets = {}

    # A net is a leaf where a register, macro or port drives it, else the
    # output of a gate of the cone, which is copied once.
    def source(net):
        if net in ("1'b0", "1'b1"):
            return {"constant": int(net[-1])}
        if net not in drivers:
            return {"port": net}
        name, pin = drivers[net]
        master, pins = cells[name]
        if REGISTER.match(master) or name in targets or not master.endswith(tuple(("_L", "_R", "_SL"))):
            return {"instance": name, "pin": pin}
        if net not in nets:
            nets[net] = f"eco_net_{len(nets)}"
            inputs = {}
            for input_pin, input_net in sorted(pins.items()):
                if input_pin in OUTPUT_PINS:
                    continue
                inputs[input_pin] = source(input_net)
            gates[net] = {"name": f"eco_cell_{len(gates)}", "master": master, "output": pin,
                          "net": nets[net], "inputs": inputs}
        return {"net": nets[net]}

    registers = []
    for name in targets:
        master, pins = cells[name]
        if set(pins) - {"D", "CLK", "QN"}:
            fail(f"{name} ({master}) has pins {sorted(pins)}, only D, CLK and QN are handled")
        registers.append({"name": name, "master": master, "d": source(pins["D"])})

    order = sorted(gates.values(), key=lambda gate: int(gate["name"].rsplit("_", 1)[1]))
    lines = [f"# Made by flow/eco_patch.py from {args.netlist}", "", "set eco_patch_registers {"]
    for register in registers:
        lines.append(f"    {{{{{register['name']}}} {register['master']} {tcl_leaf(register['d'])}}}")
    lines += ["}", "", "set eco_patch_gates {"]
    for gate in order:
        inputs = " ".join(f"{pin} {tcl_leaf(leaf)}" for pin, leaf in gate["inputs"].items())
        lines.append(f"    {{{gate['name']} {gate['master']} {gate['output']} {gate['net']} {{{inputs}}}}}")
    lines += ["}", ""]
    Path(args.out).write_text("\n".join(lines))
    leaves = sorted({f"{leaf['instance']}/{leaf['pin']}" for gate in order for leaf in gate["inputs"].values()
                     if "instance" in leaf})
    print(f"eco patch: {len(registers)} registers, {len(order)} gates, {len(leaves)} leaf pins")
    for leaf in leaves:
        print(f"eco patch: leaf {leaf}")


if __name__ == "__main__":
    main()
