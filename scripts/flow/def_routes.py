#!/usr/bin/env python3
"""Routing of a DEF's regular nets as plain records, for flow/lib/hold_wires.tcl.

    def_routes.py IN.def NETS.txt OUT.txt [--only]

Nets named in NETS.txt (one a line, # comments) are left out, or with
--only are the only ones taken. For every net taken that has routing,
OUT.txt gets one line a net:
    NET_NAME P LAYER X Y EXT X Y EXT V VIA_NAME R DX1 DY1 DX2 DY2 P ...
where P starts a path on LAYER, each point has its extension (-1 for the
layer's default, half the width), V is a via at the last point and R a
rectangle about it. Net names keep the DEF's escapes. Exits 1 on a routing
word it doesn't know or a NETS section that doesn't add up.
"""
import re
import sys

KEYWORDS = {"ROUTED", "FIXED", "COVER", "NEW"}


def fail(message):
    print(f"FAIL def_routes: {message}", file=sys.stderr)
    sys.exit(1)


def routes(statement):
    """Records of one net statement's routing, from its first + ROUTED/FIXED/COVER on."""
    match = re.search(r"\+\s*(ROUTED|FIXED|COVER)\b", statement)
    if not match:
        return []
    tokens = statement[match.start() + 1:].replace("(", " ( ").replace(")", " ) ").split()
    records = []
    index = 0
    point = None
    expect_layer = False
    while index < len(tokens):
        token = tokens[index]
        if token in KEYWORDS:
            expect_layer = True
            point = None
            index += 1
            continue
        if token == "+":
            # another net attribute after the routing (+ USE, + WEIGHT ...)
            if tokens[index + 1] in ("ROUTED", "FIXED", "COVER"):
                index += 1
                continue
            break
        if token == ";":
            break
        if expect_layer:
            records += ["P", token]
            expect_layer = False
            index += 1
            if index < len(tokens) and tokens[index] in ("TAPER",):
                index += 1
            if index < len(tokens) and tokens[index] in ("TAPERRULE", "STYLE"):
                fail(f"unsupported {tokens[index]} in {statement[:80]}")
            continue
        if token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            if len(values) not in (2, 3):
                fail(f"point {values} in {statement[:80]}")
            x = point[0] if values[0] == "*" and point else values[0]
            y = point[1] if values[1] == "*" and point else values[1]
            if "*" in (x, y):
                fail(f"'*' without a point before it in {statement[:80]}")
            ext = values[2] if len(values) == 3 else "-1"
            point = (x, y)
            records += [x, y, ext]
            index = close + 1
            continue
        if token == "RECT":
            if tokens[index + 1] != "(" or tokens[index + 6] != ")":
                fail(f"RECT in {statement[:80]}")
            records += ["R"] + tokens[index + 2:index + 6]
            index += 7
            continue
        if token in ("MASK", "VIRTUAL"):
            fail(f"unsupported {token} in {statement[:80]}")
        # anything else is a via name at the last point
        records += ["V", token]
        index += 1
    return records


def main():
    if len(sys.argv) not in (4, 5) or (len(sys.argv) == 5 and sys.argv[4] != "--only"):
        sys.exit(__doc__)
    only = len(sys.argv) == 5
    with open(sys.argv[2]) as stream:
        listed = {line.strip() for line in stream if line.strip() and not line.startswith("#")}
    declared = None
    count = 0
    written = 0
    state = "before"
    statement = []
    with open(sys.argv[1]) as stream, open(sys.argv[3], "w") as out:
        for line in stream:
            stripped = line.strip()
            if state == "before":
                match = re.match(r"NETS\s+(\d+)\s*;", stripped)
                if match:
                    declared = int(match.group(1))
                    state = "in"
                continue
            if stripped.startswith("END NETS"):
                state = "after"
                break
            if not stripped:
                continue
            statement.append(stripped)
            if not stripped.endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            if not text.startswith("- "):
                fail(f"statement without '-': {text[:80]}")
            count += 1
            name = text[2:].split(None, 1)[0]
            if (name in listed) != only:
                continue
            records = routes(text)
            if records:
                out.write(name + " " + " ".join(records) + "\n")
                written += 1
    if state != "after":
        fail(f"{sys.argv[1]}: NETS section not found or not ended")
    if count != declared:
        fail(f"{sys.argv[1]}: NETS {declared} declared, {count} read")
    print(f"def_routes: {written} routed nets written, {count - written} left out or unrouted")


if __name__ == "__main__":
    main()
