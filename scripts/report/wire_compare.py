#!/usr/bin/env python3
"""Nets whose wires differ between two DEFs of one design.

    wire_compare.py BEFORE.def AFTER.def [--expect NAMES.txt] [--list N]

Reads the NETS section of each DEF and compares, net by net, the routing
(every ROUTED, FIXED, COVER and NEW statement, as written) and the pin list.
Prints the counts and the names of the nets that changed. With --expect, a
file with one net name a line (the nets that a change rewires), the changed
nets are split into those expected and the others, which are listed in full.
Exits 1 when a DEF has no NETS section or a statement can't be read, and 2
on a usage error.
"""
import argparse
import hashlib
import re
import sys

ROUTING = re.compile(r"\+\s*(ROUTED|FIXED|COVER|NOSHIELD)\b")


def fail(message):
    print(f"FAIL wire_compare: {message}", file=sys.stderr)
    sys.exit(1)


def read_nets(path):
    """net name -> (hash of pins, hash of routing)"""
    nets = {}
    state = "before"
    statement = []
    declared = None
    with open(path) as stream:
        for line in stream:
            stripped = line.strip()
            if state == "before":
                match = re.match(r"NETS\s+(\d+)\s*;", stripped)
                if match:
                    declared = int(match.group(1))
                    state = "in"
                continue
            if state == "after":
                break
            if stripped.startswith("END NETS"):
                state = "after"
                continue
            if not stripped:
                continue
            statement.append(stripped)
            if stripped.endswith(";"):
                text = " ".join(statement)
                statement = []
                if not text.startswith("- "):
                    fail(f"{path}: a net statement that does not start with '-': {text[:80]}")
                name = text[2:].split(None, 1)[0]
                cut = ROUTING.search(text)
                pins = text[:cut.start()] if cut else text
                routing = text[cut.start():] if cut else ""
                # the pin list also holds + USE and similar, compared as written
                nets[name] = (hashlib.sha1(pins.encode()).hexdigest(),
                              hashlib.sha1(routing.encode()).hexdigest())
    if state == "before":
        fail(f"{path}: no NETS section")
    if state == "in":
        fail(f"{path}: NETS section not ended")
    if statement:
        fail(f"{path}: unfinished net statement")
    if declared != len(nets):
        fail(f"{path}: NETS {declared} declared, {len(nets)} read")
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--expect")
    parser.add_argument("--list", type=int, default=50)
    arguments = parser.parse_args()

    before = read_nets(arguments.before)
    after = read_nets(arguments.after)
    expected = set()
    if arguments.expect:
        with open(arguments.expect) as stream:
            expected = {line.strip() for line in stream if line.strip() and not line.startswith("#")}

    only_before = sorted(set(before) - set(after))
    only_after = sorted(set(after) - set(before))
    pins_changed = []
    wires_changed = []
    for name in sorted(set(before) & set(after)):
        if before[name][0] != after[name][0]:
            pins_changed.append(name)
        if before[name][1] != after[name][1]:
            wires_changed.append(name)

    print(f"nets: {len(before)} before, {len(after)} after")
    print(f"only before: {len(only_before)}")
    print(f"only after: {len(only_after)}")
    print(f"pins changed: {len(pins_changed)}")
    print(f"wires changed: {len(wires_changed)}")
    for label, names in (("only before", only_before), ("only after", only_after),
                         ("pins changed", pins_changed)):
        for name in names[:arguments.list]:
            print(f"  {label}: {name}")
    if arguments.expect:
        touched = set(wires_changed) | set(pins_changed) | set(only_after) | set(only_before)
        inside = sorted(touched & expected)
        outside = sorted(touched - expected)
        print(f"changed and expected: {len(inside)} of {len(expected)} expected")
        print(f"changed and not expected: {len(outside)}")
        for name in outside:
            print(f"  not expected: {name}")
        for name in sorted(expected - touched):
            print(f"  expected, unchanged: {name}")
    else:
        for name in wires_changed[:arguments.list]:
            print(f"  wires changed: {name}")


if __name__ == "__main__":
    main()
