#!/usr/bin/env python3
"""Print the RTL files that a top module needs, in dependency order.

    rtl_files.py TOP [DIR]
"""
import pathlib
import re
import sys

MODULE = re.compile(r"^\s*(?:module|package|interface)\s+(\w+)", re.M)
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)


def main(argv):
    top = argv[1]
    folder = pathlib.Path(argv[2] if len(argv) > 2 else "rtl")
    owner = {}
    body = {}
    for path in sorted(folder.glob("*.sv")):
        text = COMMENT.sub("", path.read_text())
        for name in MODULE.findall(text):
            owner[name] = path
        body[path] = text

    if top not in owner:
        sys.exit(f"rtl_files.py: no module {top} under {folder}")

    order = []
    seen = set()

    def visit(name):
        path = owner[name]
        if path in seen:
            return
        seen.add(path)
        for other in owner:
            if other != name and owner[other] != path and re.search(
                    rf"^\s*{other}\b\s*(#|\w)|\b{other}::", body[path], re.M):
                visit(other)
        order.append(path)

    visit(top)
    print(" ".join(str(path) for path in order))


if __name__ == "__main__":
    main(sys.argv)
