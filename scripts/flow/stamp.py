#!/usr/bin/env python3
"""Write a sha256 of files and settings to a stamp, touching it only on a change.

Make rules depend on the stamp instead of the files, so a stage reruns when
the content of its inputs changes and not when a fresh checkout renews dates.

    stamp.py OUT.hash [FILE ...] [-- NAME=VALUE ...]
"""
import hashlib
import pathlib
import sys


def main(argv):
    if len(argv) < 2:
        sys.exit("usage: stamp.py OUT.hash [FILE ...] [-- NAME=VALUE ...]")
    out = pathlib.Path(argv[1])
    rest = argv[2:]
    settings = []
    if "--" in rest:
        cut = rest.index("--")
        rest, settings = rest[:cut], rest[cut + 1:]

    lines = []
    for name in sorted(set(rest)):
        path = pathlib.Path(name)
        if not path.is_file():
            sys.exit(f"stamp.py: missing input {name}")
        lines.append(f"{hashlib.sha256(path.read_bytes()).hexdigest()}  {name}")
    lines += [f"setting  {item}" for item in settings]
    text = "\n".join(lines) + "\n"

    if out.is_file() and out.read_text() == text:
        return
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(text)


if __name__ == "__main__":
    main(sys.argv)
