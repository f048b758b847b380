#!/usr/bin/env python3
# ============================================================================
# eco_chains.py    Chain record of the ECO layout
# ============================================================================
"""Usage: eco_chains.py --chains RELEASE.json --chain N --after FLOP --before FLOP
                     --patch PATCH.tcl --out ECO.json

Writes the release's chain record with the ECO's registers put on chain N
between the two flops that the layout stage joined them to, in the patch
file's order, which is the order of the stitch. The record's names are the
layout's, with escaped brackets.
"""

import argparse
import json
import re
import sys
from pathlib import Path


def layout_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", required=True)
    parser.add_argument("--chain", type=int, required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--before", required=True)
    parser.add_argument("--patch", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    chains = json.loads(Path(args.chains).read_text())
    chain = next((c for c in chains if c["index"] == args.chain), None)
    if chain is None:
        sys.exit(f"eco chains: no chain {args.chain} in {args.chains}")
    after = layout_name(args.after)
    before = layout_name(args.before)
    text = Path(args.patch).read_text()
    if "set eco_patch_registers {" not in text:
        sys.exit(f"eco chains: {args.patch} has no register list")
    block = text.split("set eco_patch_registers {", 1)[1].split("\n}", 1)[0]
    new = [layout_name(name) for name in re.findall(r"^\s*\{\{([^}]+)\}", block, re.M)]
    if not new:
        sys.exit(f"eco chains: no registers in {args.patch}")
    for part in ("flops", "after"):
        flops = chain[part]
        if after not in flops:
            sys.exit(f"eco chains: {args.after} is not in the {part} list of chain {args.chain}")
        at = flops.index(after) + 1
        if at >= len(flops) or flops[at] != before:
            sys.exit(f"eco chains: {args.before} does not follow {args.after} on chain {args.chain}")
        chain[part] = flops[:at] + new + flops[at:]
    Path(args.out).write_text(json.dumps(chains, indent=1) + "\n")
    print(f"eco chains: chain {args.chain} takes {len(new)} registers after {args.after},"
          f" {len(chain['flops'])} own flops")


if __name__ == "__main__":
    main()
