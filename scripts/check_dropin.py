#!/usr/bin/env python3
# ============================================================================
# check_dropin.py    Top abstract and clock insertion against a release
# ============================================================================

import argparse
import decimal
import math
import pathlib
import re
import sys

TREE_ARCS = ("min", "max")
EDGES = ("rise", "fall")
MISSES_LISTED = 20


class Failed(Exception):
    """A missing or unreadable input, which fails the check."""


class NotCompared(Exception):
    """A part of the check that the run leaves out on purpose."""


def read_text(path):
    try:
        return pathlib.Path(path).read_text()
    except FileNotFoundError:
        raise Failed(f"{path} does not exist") from None
    except OSError as error:
        raise Failed(f"{path}: {error.strerror}") from None


# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

class Words:
    """LEF words with ';' apart, comments dropped."""

    def __init__(self, path):
        self.path = path
        text = "\n".join(line.split("#", 1)[0] for line in read_text(path).splitlines())
        self.words = re.findall(r";|[^\s;]+", text)
        self.at = 0

    def next(self, what="a word"):
        if self.at >= len(self.words):
            raise Failed(f"{self.path}: the file ends where {what} is due")
        self.at += 1
        return self.words[self.at - 1]

    def peek(self):
        return self.words[self.at] if self.at < len(self.words) else None

    def statement(self):
        """Words up to the next ';', which is dropped."""
        words = []
        while (word := self.next("';'")) != ";":
            words.append(word)
        return words

    def skip_to(self, *ending):
        while tuple(self.words[self.at:self.at + len(ending)]) != ending:
            self.next(" ".join(ending))
        self.at += len(ending)

    def number(self, word, where):
        """The value in one spelling, so that 0.50 and 0.5 compare equal."""
        try:
            value = decimal.Decimal(word)
        except decimal.InvalidOperation:
            raise Failed(f"{self.path}: {where}: value {word!r} is not a number") from None
        if not value.is_finite():
            raise Failed(f"{self.path}: {where}: value {word!r} is not a number")
        return "0" if value == 0 else format(value.normalize(), "f")


def read_port(words, pin):
    shapes = []
    layer = width = None
    where = f"pin {pin}"
    while True:
        keyword = words.next("END of a PORT")
        if keyword == "END":
            return shapes
        body = words.statement()
        mask = ()
        if body[:1] == ["MASK"]:
            mask, body = ("MASK", body[1]), body[2:]
        if keyword == "LAYER":
            if not body:
                raise Failed(f"{words.path}: {where}: LAYER without a name")
            layer, width = body[0], None
        elif keyword == "WIDTH" and len(body) == 1:
            width = words.number(body[0], where)
        elif keyword == "CLASS":
            continue
        elif keyword == "VIA":
            if len(body) < 3:
                raise Failed(f"{words.path}: {where}: VIA not understood: {' '.join(body)}")
            place = tuple(words.number(word, where) for word in body[:2])
            shapes.append(("VIA", body[2], *mask, *place))
        elif keyword in ("RECT", "POLYGON", "PATH"):
            if layer is None:
                raise Failed(f"{words.path}: {where}: {keyword} before any LAYER")
            points = [words.number(word, where) for word in body]
            if len(points) % 2 or len(points) < 4 or (keyword == "RECT" and len(points) != 4):
                raise Failed(f"{words.path}: {where}: {keyword} not understood: {' '.join(body)}")
            if keyword == "RECT":
                xs = sorted(points[0::2], key=decimal.Decimal)
                ys = sorted(points[1::2], key=decimal.Decimal)
                points = [xs[0], ys[0], xs[1], ys[1]]
            extra = ("WIDTH", width) if keyword == "PATH" else ()
            shapes.append((layer, keyword, *mask, *extra, *points))
        else:
            raise Failed(f"{words.path}: {where}: statement not understood: {keyword} {' '.join(body)}")


def read_pin(words, name):
    pin = {"direction": None, "use": None, "shapes": []}
    while True:
        keyword = words.next(f"END {name}")
        if keyword == "END":
            if words.next() != name:
                raise Failed(f"{words.path}: pin {name} does not end with END {name}")
            if not pin["shapes"]:
                raise Failed(f"{words.path}: pin {name} has no shape")
            pin["shapes"].sort()
            return pin
        if keyword == "PORT":
            pin["shapes"] += read_port(words, name)
            continue
        body = words.statement()
        if keyword in ("DIRECTION", "USE"):
            pin[keyword.lower()] = " ".join(body)


def read_abstract(path, design):
    """Size, origin and pins of one macro of a LEF file."""
    words = Words(path)
    macro = None
    while (keyword := words.peek()) is not None:
        words.next()
        if keyword == "END" and words.peek() == "LIBRARY":
            break
        if keyword in ("UNITS", "PROPERTYDEFINITIONS"):
            words.skip_to("END", keyword)
        elif keyword == "MACRO":
            name = words.next("a macro name")
            found = read_macro(words, name)
            if name == design:
                macro = found
        else:
            words.statement()
    if macro is None:
        raise Failed(f"{path}: no MACRO {design}")
    if macro["size"] is None:
        raise Failed(f"{path}: MACRO {design} has no SIZE")
    if not macro["pins"]:
        raise Failed(f"{path}: MACRO {design} has no PIN")
    return macro


def read_macro(words, name):
    macro = {"size": None, "origin": ("0", "0"), "pins": {}}
    while True:
        keyword = words.next(f"END {name}")
        if keyword == "END":
            if words.next() != name:
                raise Failed(f"{words.path}: MACRO {name} does not end with END {name}")
            return macro
        if keyword == "PIN":
            pin = words.next("a pin name")
            if pin in macro["pins"]:
                raise Failed(f"{words.path}: pin {pin} is given twice")
            macro["pins"][pin] = read_pin(words, pin)
        elif keyword == "OBS":
            words.skip_to("END")
        elif keyword == "SIZE":
            body = words.statement()
            if len(body) != 3 or body[1] != "BY":
                raise Failed(f"{words.path}: SIZE not understood: {' '.join(body)}")
            macro["size"] = (words.number(body[0], "SIZE"), words.number(body[2], "SIZE"))
        elif keyword == "ORIGIN":
            body = words.statement()
            if len(body) != 2:
                raise Failed(f"{words.path}: ORIGIN not understood: {' '.join(body)}")
            macro["origin"] = tuple(words.number(word, "ORIGIN") for word in body)
        else:
            words.statement()


def shape_text(shape):
    return " ".join(str(item) for item in shape)


def pin_miss(name, grade, release):
    """Why a pin of both abstracts differs, or None."""
    if grade["direction"] != release["direction"] or grade["use"] != release["use"]:
        return (f"pin {name}: DIRECTION {grade['direction']} USE {grade['use']} in the grade, "
                f"DIRECTION {release['direction']} USE {release['use']} in the release")
    if grade["shapes"] == release["shapes"]:
        return None
    layers = sorted({shape[0] for shape in grade["shapes"]})
    release_layers = sorted({shape[0] for shape in release["shapes"]})
    only_grade = [shape for shape in grade["shapes"] if shape not in release["shapes"]]
    only_release = [shape for shape in release["shapes"] if shape not in grade["shapes"]]
    example = (f"grade {shape_text(only_grade[0]) if only_grade else 'nothing'}, "
               f"release {shape_text(only_release[0]) if only_release else 'nothing'}")
    if layers != release_layers:
        return (f"pin {name}: on another layer, {' '.join(layers)} in the grade, "
                f"{' '.join(release_layers)} in the release ({example})")
    if len(grade["shapes"]) == len(release["shapes"]):
        return f"pin {name}: moved, {example}"
    return (f"pin {name}: {len(grade['shapes'])} shapes in the grade, "
            f"{len(release['shapes'])} in the release ({example})")


def compare_abstracts(grade, release):
    """Table rows and misses of the abstract."""
    rows, misses = [], []

    def size(macro):
        return f"{macro['size'][0]} x {macro['size'][1]}"

    same = grade["size"] == release["size"]
    rows.append(("macro size, um", size(grade), size(release), same))
    if not same:
        misses.append(f"macro size: {size(grade)} um in the grade, {size(release)} um in the release")

    origin = " ".join(str(value) for value in grade["origin"])
    release_origin = " ".join(str(value) for value in release["origin"])
    rows.append(("macro origin, um", origin, release_origin, origin == release_origin))
    if origin != release_origin:
        misses.append(f"macro origin: {origin} in the grade, {release_origin} in the release")

    names, release_names = set(grade["pins"]), set(release["pins"])
    rows.append(("pins", str(len(names)), str(len(release_names)), names == release_names))
    misses += [f"pin {name}: in the release only" for name in sorted(release_names - names)]
    misses += [f"pin {name}: in the grade only" for name in sorted(names - release_names)]

    common = sorted(names & release_names)
    moved = [miss for name in common if (miss := pin_miss(name, grade["pins"][name], release["pins"][name]))]
    rows.append(("pins alike in layers, shapes, direction and use",
                 f"{len(common) - len(moved)} of {len(common)}", f"{len(common)}", not moved))
    misses += moved
    return rows, misses


# ----------------------------------------------------------------------------
# Timing views
# ----------------------------------------------------------------------------

LIB_TOKEN = re.compile(r'\s+|"(?:[^"\\\n]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+|(.)')


class Group:
    def __init__(self, kind, args):
        self.kind, self.args = kind, args
        self.attributes, self.groups = {}, []

    def find(self, kind, name=None):
        return [group for group in self.groups
                if group.kind == kind and (name is None or group.args[:1] == [name])]


def lib_tokens(path):
    text = re.sub(r"/\*.*?\*/", " ", read_text(path), flags=re.S)
    text = re.sub(r"\\\r?\n", " ", text)
    tokens = []
    for match in LIB_TOKEN.finditer(text):
        if match.group(1) is not None:
            line = text.count("\n", 0, match.start()) + 1
            raise Failed(f"{path}: line {line}: {match.group(1)!r} not understood")
        if not match.group().isspace():
            tokens.append(match.group())
    return tokens


def read_library(path):
    """The group tree of a Liberty file."""
    tokens = lib_tokens(path)
    root = Group("file", [])
    stack = [root]
    at = 0

    def fail(text):
        raise Failed(f"{path}: {text}, near {' '.join(tokens[max(0, at - 3):at + 3])}")

    while at < len(tokens):
        token = tokens[at]
        if token == "}":
            if len(stack) == 1:
                fail("'}' closes no group")
            stack.pop()
            at += 1
            continue
        name = token
        if at + 1 >= len(tokens):
            fail("the file ends inside a statement")
        if tokens[at + 1] == ":":
            value = []
            at += 2
            while at < len(tokens) and tokens[at] != ";":
                value.append(tokens[at])
                at += 1
            if at >= len(tokens) or len(value) != 1:
                fail(f"attribute {name} not understood")
            stack[-1].attributes.setdefault(name, []).append(value[0].strip('"'))
            at += 1
        elif tokens[at + 1] == "(":
            args = []
            at += 2
            while at < len(tokens) and tokens[at] != ")":
                if tokens[at] != ",":
                    args.append(tokens[at].strip('"'))
                at += 1
            at += 1
            if at < len(tokens) and tokens[at] == "{":
                group = Group(name, args)
                stack[-1].groups.append(group)
                stack.append(group)
                at += 1
            else:
                stack[-1].attributes.setdefault(name, []).append(args)
                if at < len(tokens) and tokens[at] == ";":
                    at += 1
        else:
            fail(f"statement {name} not understood")
    if len(stack) != 1:
        raise Failed(f"{path}: the file ends inside group {stack[-1].kind}")
    libraries = root.find("library")
    if len(libraries) != 1:
        raise Failed(f"{path}: {len(libraries)} library groups, where one is expected")
    return libraries[0]


def numbers(text, path, where):
    values = []
    for word in text.split(","):
        try:
            value = float(word)
        except ValueError:
            raise Failed(f"{path}: {where}: value {word.strip()!r} is not a number") from None
        if not math.isfinite(value):
            raise Failed(f"{path}: {where}: value {word.strip()!r} is not a number")
        values.append(value)
    return values


def time_scale(library, path):
    units = library.attributes.get("time_unit")
    match = re.fullmatch(r"(\d+(?:\.\d+)?)\s*(ps|ns|us)", units[0]) if units else None
    if not match:
        raise Failed(f"{path}: time_unit {units[0] if units else 'absent'!r} not understood")
    return float(match.group(1)) * {"ps": 1.0, "ns": 1e3, "us": 1e6}[match.group(2)]


def tree_table(library, group, path, where, scale):
    """Slews and insertion of one edge of a clock tree path arc, in ps."""
    if len(group.args) != 1:
        raise Failed(f"{path}: {where}: no template named")
    template = group.args[0]
    values = group.attributes.get("values")
    if not values or len(values) != 1 or len(values[0]) != 1:
        raise Failed(f"{path}: {where}: one row of values expected")
    delays = [value * scale for value in numbers(values[0][0], path, where)]
    if template == "scalar":
        if len(delays) != 1:
            raise Failed(f"{path}: {where}: a scalar table with {len(delays)} values")
        return [None], delays
    templates = library.find("lu_table_template", template)
    if len(templates) != 1:
        raise Failed(f"{path}: {where}: template {template} is not defined once")
    variables = templates[0].attributes
    if variables.get("variable_1") != ["input_net_transition"] or "variable_2" in variables:
        raise Failed(f"{path}: {where}: template {template} is not a table by input slew alone")
    index = group.attributes.get("index_1") or templates[0].attributes.get("index_1")
    if not index or len(index) != 1 or len(index[0]) != 1:
        raise Failed(f"{path}: {where}: no slew index")
    slews = [slew * scale for slew in numbers(index[0][0], path, where)]
    if len(slews) != len(delays):
        raise Failed(f"{path}: {where}: {len(slews)} slews and {len(delays)} values")
    if any(low >= high for low, high in zip(slews, slews[1:])):
        raise Failed(f"{path}: {where}: the slew index does not rise")
    return slews, delays


def read_insertion(path, design, clocks):
    """Tables of the min and max clock tree path arcs of each clock pin."""
    library = read_library(path)
    scale = time_scale(library, path)
    cells = library.find("cell", design)
    if len(cells) != 1:
        raise Failed(f"{path}: no cell {design}")
    tables = {}
    for clock in clocks:
        pins = cells[0].find("pin", clock)
        if len(pins) != 1:
            raise Failed(f"{path}: cell {design} has no pin {clock}")
        for arc in TREE_ARCS:
            kind = f"{arc}_clock_tree_path"
            timings = [timing for timing in pins[0].find("timing") if timing.attributes.get("timing_type") == [kind]]
            if len(timings) != 1:
                raise Failed(f"{path}: {clock}: {len(timings) or 'no'} {kind} arc{'s' if timings else ''}, "
                             f"where one is expected")
            for edge in EDGES:
                groups = timings[0].find(f"cell_{edge}")
                if len(groups) != 1:
                    raise Failed(f"{path}: {clock}: {kind} has no cell_{edge} table")
                tables[clock, arc, edge] = tree_table(library, groups[0], path, f"{clock} {kind} cell_{edge}", scale)
    return tables


def value_at(slews, delays, slew):
    """Linear in the table, and along its end segments outside it."""
    if slews == [None]:
        return delays[0]
    for k in range(len(slews) - 1):
        if slew <= slews[k + 1] or k == len(slews) - 2:
            share = (slew - slews[k]) / (slews[k + 1] - slews[k])
            return delays[k] + share * (delays[k + 1] - delays[k])
    return delays[0]


def compare_tables(grade, release, limit):
    """Worst difference of the grade's table against the release's, read at
    the release's slews."""
    grade_slews, grade_delays = grade
    slews, delays = release
    if (grade_slews == [None]) != (slews == [None]):
        raise Failed("one view gives a scalar and the other a table")
    worst = None
    for slew, delay in zip(slews, delays):
        value = value_at(grade_slews, grade_delays, slew)
        if worst is None or abs(value - delay) > abs(worst[1] - worst[2]):
            worst = (slew, value, delay)
    slew, value, delay = worst
    return slew, value, delay, abs(value - delay) <= limit, grade_slews != slews


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="A grade's top against a release's as a drop-in for the die")
    parser.add_argument("--grade", required=True, help="folder of the grade's abstract and timing views")
    parser.add_argument("--release", required=True, help="folder of the release's abstract and timing views")
    parser.add_argument("--design", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--clocks", nargs="+", required=True)
    parser.add_argument("--limit-ps", type=float, required=True)
    parser.add_argument("--insertion-only", action="store_true",
                        help="compare the clock insertion alone, as before routing, where no abstract is written")
    args = parser.parse_args()

    grade_dir, release_dir = pathlib.Path(args.grade), pathlib.Path(args.release)
    print(f"Drop-in check of {args.design}: grade {grade_dir}, release {release_dir}")
    misses = []

    print()
    if args.insertion_only:
        print("abstract: not compared, insertion only")
    print(f"{'abstract':<52} {'grade':>20} {'release':>20}  verdict")
    try:
        if args.insertion_only:
            raise NotCompared
        grade = read_abstract(grade_dir / f"{args.design}.lef", args.design)
        release = read_abstract(release_dir / f"{args.design}.lef", args.design)
        rows, found = compare_abstracts(grade, release)
        for figure, grade_text, release_text, good in rows:
            print(f"{figure:<52} {grade_text:>20} {release_text:>20}  {'pass' if good else 'FAIL'}")
        misses += found
    except NotCompared:
        print(f"{'abstract':<52} {'-':>20} {'-':>20}  not compared")
    except Failed as error:
        print(f"{'abstract':<52} {'unread':>20} {'unread':>20}  FAIL")
        misses.append(str(error))

    print()
    print(f"Clock insertion in ps, each row at its worst slew of the release's index, limit {args.limit_ps:g} ps")
    print(f"{'clock':<9} {'corner':<6} {'arc':<4} {'edge':<5} {'slew':>7} {'grade':>9} {'release':>9} "
          f"{'diff':>7}  verdict")
    axes_differ = []
    for corner in args.corners:
        try:
            grade_tables = read_insertion(grade_dir / f"{args.design}_{corner}.lib", args.design, args.clocks)
            release_tables = read_insertion(release_dir / f"{args.design}_{corner}.lib", args.design, args.clocks)
        except Failed as error:
            for clock in args.clocks:
                print(f"{clock:<9} {corner:<6} {'both':<4} {'both':<5} {'':>7} {'unread':>9} {'unread':>9} "
                      f"{'':>7}  FAIL")
            misses.append(str(error))
            continue
        for clock in args.clocks:
            for arc in TREE_ARCS:
                for edge in EDGES:
                    key = (clock, arc, edge)
                    where = f"insertion {clock} {corner} {arc} {edge}"
                    try:
                        slew, value, delay, good, differ = compare_tables(grade_tables[key], release_tables[key],
                                                                          args.limit_ps)
                    except Failed as error:
                        misses.append(f"{where}: {error}")
                        continue
                    slew_text = "-" if slew is None else f"{slew:.1f}"
                    print(f"{clock:<9} {corner:<6} {arc:<4} {edge:<5} {slew_text:>7} {value:9.1f} {delay:9.1f} "
                          f"{value - delay:+7.1f}  {'pass' if good else 'FAIL'}")
                    if differ:
                        axes_differ.append(f"{clock} {corner} {arc} {edge}")
                    if not good:
                        misses.append(f"{where}: {value - delay:+.1f} ps against the release at slew {slew_text} ps, "
                                      f"limit {args.limit_ps:g} ps")
    if axes_differ:
        print(f"note: the slew index differs between the views in {len(axes_differ)} tables "
              f"({', '.join(axes_differ[:4])}{', ...' if len(axes_differ) > 4 else ''}); the grade's tables are read "
              "at the release's slews, linearly, and along their end segments beyond them")

    print()
    for miss in misses[:MISSES_LISTED]:
        print(f"FAIL  {miss}")
    if len(misses) > MISSES_LISTED:
        print(f"FAIL  and {len(misses) - MISSES_LISTED} more")
    if misses:
        print(f"dropin: FAIL, {len(misses)} {'miss' if len(misses) == 1 else 'misses'}")
        return 1
    print("dropin: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
