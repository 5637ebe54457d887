#!/usr/bin/env python3
"""Compare a block's Liberty timing model with flat timing of its layout."""

import argparse
import bisect
import re
import sys

RELATIVE = 0.05
ABSOLUTE = 0.020

CHECK_TYPES = {
    "setup_rising": ("setup", "^"), "setup_falling": ("setup", "v"),
    "hold_rising": ("hold", "^"), "hold_falling": ("hold", "v"),
}
EDGE_TYPES = {"rising_edge": "^", "falling_edge": "v"}
IGNORED_TYPES = {"min_clock_tree_path", "max_clock_tree_path"}

TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([{}();:,])|(\\\n)|([^\s{}();:,"]+))', re.S)


class LibertyError(Exception):
    pass


class Tokens:
    """Liberty tokens with one token of look-ahead."""

    def __init__(self, text):
        self.items = []
        position = 0
        while True:
            match = TOKEN.match(text, position)
            if not match or match.end() == position:
                if text[position:].strip():
                    raise LibertyError(f"cannot read Liberty at offset {position}: {text[position:position + 40]!r}")
                break
            position = match.end()
            comment, string, punct, _, word = match.groups()
            if string is not None:
                self.items.append(string[1:-1])
            elif punct is not None or word is not None:
                self.items.append(punct or word)
        self.at = 0

    def peek(self):
        return self.items[self.at] if self.at < len(self.items) else None

    def next(self, expected=None):
        token = self.peek()
        if token is None:
            raise LibertyError("file ends inside a group")
        if expected is not None and token != expected:
            raise LibertyError(f"expected '{expected}', found '{token}'")
        self.at += 1
        return token


def parse_group(stream, name, args):
    """A group as (name, args, attributes, children); attributes keep their order."""
    attributes, children = [], []
    while True:
        key = stream.next()
        if key == "}":
            return name, args, attributes, children
        token = stream.next()
        if token == ":":
            # A simple attribute is one token; the writer leaves out some ';'.
            attributes.append((key, stream.next()))
            if stream.peek() == ";":
                stream.next()
        elif token == "(":
            values = []
            while stream.peek() != ")":
                token = stream.next()
                if token != ",":
                    values.append(token)
            stream.next(")")
            if stream.peek() == "{":
                stream.next()
                children.append(parse_group(stream, key, values))
            else:
                stream.next(";")
                attributes.append((key, values))
        else:
            raise LibertyError(f"unexpected '{token}' after {key} in group {name}")


def read_liberty(path):
    with open(path) as handle:
        stream = Tokens(handle.read())
    stream.next("library")
    stream.next("(")
    args = [stream.next()]
    stream.next(")")
    stream.next("{")
    library = parse_group(stream, "library", args)
    if stream.peek() is not None:
        raise LibertyError(f"text after the library group: {stream.peek()}")
    return library


def attribute(group, key):
    for name, value in group[2]:
        if name == key:
            return value
    return None


def numbers(value):
    return [float(item) for text in value for item in text.replace(",", " ").split()]


def pins(group):
    for child in group[3]:
        if child[0] == "pin":
            yield child
        yield from pins(child)


def table_value(table, load, templates):
    values = numbers(attribute(table, "values"))
    index = attribute(table, "index_1")
    if attribute(table, "index_2") is not None or templates.get(table[1][0], "") not in ("", "total_output_net_capacitance"):
        raise LibertyError(f"{table[0]} ({table[1][0]}) is not a table of the output load alone")
    if index is None:
        if len(values) != 1:
            raise LibertyError(f"{table[0]} has {len(values)} values and no index")
        return values[0]
    axis = numbers(index)
    if len(axis) != len(values) or len(axis) < 2:
        raise LibertyError(f"{table[0]} has {len(axis)} index points for {len(values)} values")
    # Linear between the points and beyond the ends, as OpenSTA reads a table.
    at = min(max(bisect.bisect_right(axis, load) - 1, 0), len(axis) - 2)
    slope = (values[at + 1] - values[at]) / (axis[at + 1] - axis[at])
    return values[at] + slope * (load - axis[at])


def model_arcs(path, load):
    library = read_liberty(path)
    cells = [child for child in library[3] if child[0] == "cell"]
    if len(cells) != 1:
        raise LibertyError(f"{len(cells)} cells in the library, expected one")
    templates = {child[1][0]: attribute(child, "variable_1") for child in library[3] if child[0] == "lu_table_template"}
    arcs, skipped = {}, 0
    for pin in pins(cells[0]):
        name = pin[1][0]
        capacitance = attribute(pin, "capacitance")
        for timing in (child for child in pin[3] if child[0] == "timing"):
            kind = attribute(timing, "timing_type")
            related = attribute(timing, "related_pin")
            if kind in IGNORED_TYPES:
                skipped += 1
                continue
            tables = {child[0]: child for child in timing[3]}
            if kind in CHECK_TYPES:
                check, edge = CHECK_TYPES[kind]
                for table_name, rf in (("rise_constraint", "rise"), ("fall_constraint", "fall")):
                    if table_name in tables:
                        arcs[(check, name, related, edge, rf)] = table_value(tables[table_name], 0.0, templates)
            elif kind in EDGE_TYPES:
                # The chip's load on the pin comes on top of the pin's own capacitance.
                if capacitance is None:
                    raise LibertyError(f"output pin {name} has no capacitance")
                for table_name, rf in (("cell_rise", "rise"), ("cell_fall", "fall")):
                    if table_name in tables:
                        arcs[("clock_to_output", name, related, EDGE_TYPES[kind], rf)] = \
                            table_value(tables[table_name], float(capacitance) + load, templates)
            else:
                raise LibertyError(f"pin {name}: timing_type {kind} from {related} is not a port arc this check knows")
    return arcs, skipped


def flat_arcs(path):
    arcs, load = {}, None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) == 2 and fields[0] == "load":
                load = float(fields[1])
            elif len(fields) == 6 and fields[0] in ("setup", "hold", "clock_to_output"):
                arcs[tuple(fields[:5])] = float(fields[5])
            else:
                raise LibertyError(f"{path}:{number}: unparsed line: {line.strip()}")
    if load is None:
        raise LibertyError(f"{path}: no output load line")
    return arcs, load


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("liberty")
    parser.add_argument("flat")
    parser.add_argument("--label", default="model")
    parser.add_argument("--table", help="write every arc with both values here")
    options = parser.parse_args()

    try:
        flat, load = flat_arcs(options.flat)
        model, skipped = model_arcs(options.liberty, load)
    except (OSError, LibertyError, ValueError) as error:
        print(f"FAIL  {options.label}: cannot compare: {error}")
        print(f"{options.label}: FAIL")
        return 1

    lines, failures, worst = [], 0, {}
    for key in sorted(set(model) | set(flat)):
        kind, port, clock, edge, rf = key
        label = f"{kind:15s} {port:18s} {rf:4s} from {clock} {'rise' if edge == '^' else 'fall'}"
        if key not in flat:
            failures += 1
            lines.append(f"FAIL  {label}: model {model[key]:.3f} ns, no such path in flat timing")
            continue
        if key not in model:
            failures += 1
            lines.append(f"FAIL  {label}: flat {flat[key]:.3f} ns, no arc in the model")
            continue
        difference = model[key] - flat[key]
        allowed = max(RELATIVE * abs(flat[key]), ABSOLUTE)
        verdict = "FAIL" if abs(difference) > allowed else "ok"
        line = f"{verdict:4s}  {label}: model {model[key]:8.3f}  flat {flat[key]:8.3f}  difference {difference:+.3f}  allowed {allowed:.3f} ns"
        lines.append(line)
        if verdict == "FAIL":
            failures += 1
        if kind not in worst or abs(difference) > abs(worst[kind][0]):
            worst[kind] = (difference, port, rf)

    if options.table:
        with open(options.table, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    for line in lines:
        if line.startswith("FAIL"):
            print(line)
    for kind in ("setup", "hold", "clock_to_output"):
        count = sum(1 for key in model if key[0] == kind)
        if kind in worst:
            difference, port, rf = worst[kind]
            print(f"{options.label}: {kind:15s} {count:4d} arcs, largest difference {difference:+.3f} ns ({port} {rf})")
        else:
            print(f"{options.label}: {kind:15s} {count:4d} arcs")
    print(f"{options.label}: {skipped} clock tree arcs not compared, outputs at {load * 1000:.0f} fF")
    if not model or not flat:
        failures += 1
        print(f"FAIL  {options.label}: {len(model)} model arcs and {len(flat)} flat arcs")
    total = len(set(model) | set(flat))
    if failures:
        print(f"{options.label}: FAIL ({failures} of {total} arcs beyond 5% or 20 ps)")
        return 1
    print(f"{options.label}: PASS ({total} arcs within 5% or 20 ps)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
