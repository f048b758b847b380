#!/usr/bin/env python3
# ============================================================================
# handoff_case.py    Faulty copies of hand-off files for the cases
# ============================================================================
"""Usage: handoff_case.py CASE_DIR SOURCE_DIR OUT_DIR

Copies each file that CASE_DIR/edit.json names from SOURCE_DIR into OUT_DIR
with its edit, and links every other file of SOURCE_DIR there unchanged.
An edit that changes nothing stops the script, so that a case can never
pass for want of its fault.

Edits:
  {"file": F, "delay": "input" or "output", "side": "max" or "min",
   "port": P, "add_ps": N}        one port delay of a written SDC
  {"file": F, "pin": P, "drop": TIMING_TYPE}
                                  one timing group of a pin in a Liberty view
  {"file": F, "cut_before": TEXT} a view cut short ahead of TEXT
"""

import json
import pathlib
import re
import sys


def port_delay(text, edit):
    pattern = re.compile(r"^(set_%s_delay )(-?[0-9.]+)( .*-%s .*\[get_ports \{%s\}\])$"
                         % (edit["delay"], edit["side"], re.escape(edit["port"])), re.M)
    found = pattern.findall(text)
    if len(found) != 1:
        sys.exit(f"handoff case: {len(found)} {edit['side']} {edit['delay']} delays of {edit['port']}, where 1 was expected")
    return pattern.sub(lambda match: f"{match.group(1)}{float(match.group(2)) + edit['add_ps']:.6f}{match.group(3)}", text)


def drop_timing(text, edit):
    start = text.find(f'pin("{edit["pin"]}") {{')
    if start < 0:
        sys.exit(f"handoff case: no pin {edit['pin']} in {edit['file']}")
    end = text.find("\n    pin(", start + 1)
    body = text[start:end]
    at = body.find(f"timing_type : {edit['drop']};")
    if at < 0:
        sys.exit(f"handoff case: pin {edit['pin']} has no {edit['drop']} group")
    group = body.rfind("timing() {", 0, at)
    depth = 0
    for index in range(group, len(body)):
        if body[index] == "{":
            depth += 1
        elif body[index] == "}":
            depth -= 1
            if depth == 0:
                break
    close = body.index("\n", index) + 1
    line = body.rfind("\n", 0, group) + 1
    return text[:start] + body[:line] + body[close:] + text[end:]


def cut_before(text, edit):
    at = text.find(edit["cut_before"])
    if at < 0:
        sys.exit(f"handoff case: {edit['cut_before']} is not in {edit['file']}")
    return text[:at]


def main(arguments):
    if len(arguments) != 3:
        sys.exit(__doc__)
    case, source, out = (pathlib.Path(name) for name in arguments)
    edits = json.loads((case / "edit.json").read_text())
    out.mkdir(parents=True, exist_ok=True)
    for old in out.iterdir():
        old.unlink()

    edited = {}
    for edit in edits:
        name = edit["file"]
        text = edited.get(name)
        if text is None:
            path = source / name
            if not path.is_file():
                sys.exit(f"handoff case: {path} is missing")
            text = path.read_text()
        if "delay" in edit:
            new = port_delay(text, edit)
        elif "drop" in edit:
            new = drop_timing(text, edit)
        elif "cut_before" in edit:
            new = cut_before(text, edit)
        else:
            sys.exit(f"handoff case: unknown edit {edit}")
        if new == text:
            sys.exit(f"handoff case: the edit of {name} changed nothing")
        edited[name] = new

    for path in sorted(source.iterdir()):
        target = out / path.name
        if path.name in edited:
            target.write_text(edited[path.name])
        else:
            target.symlink_to(path.resolve())
    print(f"handoff case: {case.name}, {len(edits)} edits in {', '.join(sorted(edited))}")


if __name__ == "__main__":
    main(sys.argv[1:])
