#!/usr/bin/env python3
"""Worst paths of one level by capture clock and endpoint kind, as reStructuredText.

    endpoint_paths.py NAME [--output FILE]

NAME is a sign-off configuration (signoff/NAME.toml) whose sign-off run has
written build/signoff/NAME.
"""
import argparse
import concurrent.futures
import json
import os
import pathlib
import re
import subprocess
import sys
import time
import tomllib

ROOT = pathlib.Path(__file__).resolve().parents[2]
TCL = ROOT / "scripts" / "report" / "endpoint_paths.tcl"
KIT_CORNERS = [("SS", "slow"), ("TT", "typical"), ("FF", "fast")]
CHECKS = ("setup", "hold")
KINDS = {"flop": "flip-flop", "output": "output port", "latch": "latch",
         "macro": "macro pin", "gate": "clock gate", "other": "other"}
TOLERANCE_PS = 1.0
SIGNOFF_SLACK = re.compile(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)")


class Failure(Exception):
    pass


def merge(into, data):
    for key, value in data.items():
        if isinstance(value, list) and isinstance(into.get(key), list):
            into[key] = into[key] + value
        elif isinstance(value, dict) and isinstance(into.get(key), dict):
            merge(into[key], value)
        else:
            into[key] = value
    return into


def load_configuration(path):
    if not path.is_file():
        raise Failure(f"{path} not found")
    with path.open("rb") as stream:
        data = tomllib.load(stream)
    includes = data.pop("include", [])
    if isinstance(includes, str):
        includes = [includes]
    merged = {}
    for include in includes:
        merge(merged, load_configuration(ROOT / include))
    return merge(merged, data)


def expand(text, variables):
    def replace(match):
        name = match.group(1)
        if name in variables:
            return str(variables[name])
        if name in os.environ:
            return os.environ[name]
        raise Failure(f"${name} in '{text}' is not set")
    return ROOT / re.sub(r"\$(\w+)", replace, text)


def need(path):
    if not path.is_file():
        raise Failure(f"{path} not found")
    return path


def tcl_list(items):
    return " ".join("{" + str(item) + "}" for item in items)


def setup_runs(name, signoff, flop_limit):
    configuration = load_configuration(ROOT / "signoff" / f"{name}.toml")
    variables = configuration.get("vars", {})

    with need(expand(configuration["design"], variables)).open() as stream:
        design = json.load(stream)["top"]
    # The final netlist lies beside the layout that sign-off times.
    odb = expand(configuration["files"]["odb"], variables)
    netlist = need(odb.with_suffix(".v"))

    corners = [(corner["name"], corner["role"]) for corner in configuration.get("corner", [])]
    corners = corners or KIT_CORNERS

    macros = []
    for macro in configuration.get("macro", []):
        if "lib" not in macro:
            raise Failure(f"macro {macro['name']} has no lib")
        macros.append(macro)

    modes = configuration.get("mode")
    if not modes:
        raise Failure(f"signoff/{name}.toml lists no [[mode]]")

    runs = []
    for mode in modes:
        timed = signoff / "timing" / mode["name"]
        if not timed.is_dir():
            raise Failure(f"{timed} not found")
        wanted = [(corner, role) for corner, role in corners
                  if corner in mode.get("corners", [corner for corner, _ in corners])]
        extra = sorted({path.name for path in timed.iterdir() if path.is_dir()} -
                       {corner for corner, _ in wanted})
        if extra:
            raise Failure(f"{timed} holds corners {', '.join(extra)} that the configuration does not list")
        for corner, role in wanted:
            liberty = []
            for macro in macros:
                lib = macro["lib"]
                if isinstance(lib, dict):
                    if role in lib:
                        lib = lib[role]
                    elif corner in lib:
                        lib = lib[corner]
                    else:
                        raise Failure(f"macro {macro['name']} has no lib for {corner} ({role})")
                liberty.append(need(expand(lib, variables)))
            runs.append({
                "mode": mode["name"],
                "corner": corner,
                "role": role,
                "signoff": {check: signoff_worst(timed / corner / f"{check}.rpt") for check in CHECKS},
                "env": {
                    "DESIGN": design,
                    "MODE": mode["name"],
                    "CORNER": corner,
                    "ROLE": role,
                    "NETLIST": str(netlist),
                    "SPEF": str(need(signoff / "parasitics" / f"{corner}.spef")),
                    "SDC_FILES": tcl_list(need(expand(sdc, variables)) for sdc in mode["sdc"]),
                    "MODE_VARS": tcl_list(item for pair in mode.get("vars", {}).items() for item in pair),
                    "MACRO_LIBERTY": tcl_list(liberty),
                    "MACRO_CELLS": tcl_list(macro["name"] for macro in macros),
                    "FLOP_LIMIT_PS": str(flop_limit),
                },
            })
    return netlist, runs


def run_sta(run, scratch, timeout):
    stem = f"{run['mode']}_{run['corner']}"
    results = scratch / f"{stem}.txt"
    env = dict(os.environ, **run["env"], RESULTS=str(results))
    env.setdefault("KIT_LIB_DIR", "build/kit/lib")
    start = time.monotonic()
    with (scratch / f"{stem}.log").open("w") as log:
        try:
            status = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", str(TCL)],
                                    cwd=ROOT, env=env, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            status = "time-out"
        except FileNotFoundError:
            status = "no sta"
    run["seconds"] = time.monotonic() - start
    run["status"] = status
    run["results"] = results
    run["log"] = scratch / f"{stem}.log"
    return run


def parse_results(run):
    where = f"{run['mode']} {run['corner']}"
    if run["status"] != 0:
        reasons = [line for line in run["log"].read_text(errors="replace").splitlines()
                   if line.startswith(("FAIL", "Error"))]
        raise Failure(f"{where}: sta ended with {run['status']} ({'; '.join(reasons) or 'no reason given'}), "
                      f"see {run['log']}")
    if not run["results"].is_file():
        raise Failure(f"{where}: {run['results']} not written, see {run['log']}")
    lines = run["results"].read_text().splitlines()
    header = ["design", run["env"]["DESIGN"], run["mode"], run["corner"]]
    if not lines or lines[0].split("\t") != header:
        raise Failure(f"{run['results']}: the first line is not '{' '.join(header)}'")
    if lines[-1] != "end":
        raise Failure(f"{run['results']}: no end line")
    found = {"worst": {}, "group": [], "path": [], "flop_to_flop": [], "none": []}
    for number, line in enumerate(lines[1:-1], start=2):
        fields = line.split("\t")
        label = fields[0]
        try:
            if label == "worst" and len(fields) == 3 and fields[1] in CHECKS:
                found["worst"][fields[1]] = float(fields[2])
            elif label in ("group", "path", "flop_to_flop") and len(fields) == 7 \
                    and fields[1] in CHECKS and fields[3] in KINDS:
                found[label].append({"check": fields[1], "group": fields[2], "kind": fields[3],
                                     "slack": float(fields[4]), "start": fields[5], "end": fields[6]})
            elif label == "none" and len(fields) == 4 and fields[1] in CHECKS:
                found["none"].append(f"{fields[1]} {fields[2]} {fields[3]}")
            else:
                raise ValueError
        except ValueError:
            raise Failure(f"{run['results']}:{number}: unparsed line '{line}'") from None
    for check in CHECKS:
        if check not in found["worst"]:
            raise Failure(f"{run['results']}: no worst {check} slack")
    if found["none"]:
        raise Failure(f"{where}: no path for {', '.join(found['none'])}")
    clocks = {row["group"] for row in found["path"]}
    for clock in sorted(clocks):
        for check in CHECKS:
            for kind in ("flop", "output"):
                if not any(row["group"] == clock and row["check"] == check and row["kind"] == kind
                           for row in found["path"]):
                    raise Failure(f"{where}: no {check} path to a {KINDS[kind]} in {clock}")
        if run["role"] == "slow" and not any(row["group"] == clock for row in found["flop_to_flop"]):
            raise Failure(f"{where}: no flop-to-flop path in {clock}")
    if not clocks:
        raise Failure(f"{where}: no clock group")
    run.update(found)


def signoff_worst(report):
    """Worst slack in ps of a sign-off timing report; every path must end in a slack line."""
    if not report.is_file():
        raise Failure(f"{report} not found")
    slacks = []
    in_path = False
    for number, line in enumerate(report.read_text().splitlines(), start=1):
        if line.startswith("Startpoint:"):
            if in_path:
                raise Failure(f"{report}:{number}: a path without a slack line before it")
            in_path = True
            continue
        match = SIGNOFF_SLACK.match(line)
        if match:
            if not in_path:
                raise Failure(f"{report}:{number}: a slack line outside a path")
            slacks.append(float(match.group(1)) * 1000)
            in_path = False
    if in_path:
        raise Failure(f"{report}: the last path has no slack line")
    if not slacks:
        raise Failure(f"{report}: no path")
    return min(slacks)


def table(header, rows):
    rows = [header] + rows
    widths = [max(len(row[column]) for row in rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return "\n".join([rule, lines[0], rule] + lines[1:] + [rule]) + "\n"


def literal(name):
    return f"``{name}``"


def heading(text, mark):
    return f"{text}\n{mark * len(text)}\n"


def slack(value):
    return f"{value:+.1f}"


def write(name, title, signoff, netlist, runs, flop_limit):
    out = [f".. Generated by scripts/report/endpoint_paths.py from {netlist.relative_to(ROOT)} and\n"
           f"   the sign-off run folder {signoff}; not edited by hand.\n",
           heading(title, "="),
           f"The final netlist of {name} is timed in OpenSTA, one session per mode and corner, "
           f"with the parasitics that the sign-off run extracted, the constraints that "
           f"``signoff/{name}.toml`` lists for each mode, and propagated clocks. Slack is in ps. "
           f"A clock group holds the paths that its clock captures. Paths under a maximum delay "
           f"exception form the group ``path delay``, and paths that end at latches, clock gates "
           f"or macro pins appear only among the worst paths of every path group.\n"]

    rows = []
    for run in runs:
        for row in run["path"]:
            rows.append([run["mode"], run["corner"], row["check"], row["group"], KINDS[row["kind"]],
                         slack(row["slack"]), literal(row["start"]), literal(row["end"])])
    out.append(heading("Flip-flops and outputs by capture clock", "-"))
    out.append(table(["mode", "corner", "check", "clock group", "endpoint kind", "slack (ps)",
                      "startpoint", "endpoint"], rows))

    out.append(heading(f"Flop-to-flop setup under +{flop_limit:.0f} ps at the slow corner", "-"))
    for run in runs:
        if run["role"] != "slow":
            continue
        for clock in sorted({row["group"] for row in run["flop_to_flop"]}):
            paths = [row for row in run["flop_to_flop"] if row["group"] == clock]
            below = [row for row in paths if row["slack"] < flop_limit]
            if below:
                out.append(f"In {run['mode']} at {run['corner']}, {len(below)} flip-flops of "
                           f"{clock} have less than +{flop_limit:.0f} ps of setup slack from "
                           f"another flip-flop. The worst path to each is listed below.\n")
                out.append(table(["slack (ps)", "startpoint", "endpoint"],
                                 [[slack(row["slack"]), literal(row["start"]), literal(row["end"])] for row in below]))
            else:
                worst = paths[0]
                out.append(f"In {run['mode']} at {run['corner']}, no flop-to-flop path of {clock} "
                           f"has less than +{flop_limit:.0f} ps of setup slack. The worst has "
                           f"{slack(worst['slack'])} ps, from ``{worst['start']}`` to "
                           f"``{worst['end']}``.\n")

    rows = []
    for run in runs:
        for row in run["group"]:
            rows.append([run["mode"], run["corner"], row["check"], row["group"], KINDS[row["kind"]],
                         slack(row["slack"]), literal(row["start"]), literal(row["end"])])
    out.append(heading("Worst path of every path group", "-"))
    out.append(table(["mode", "corner", "check", "path group", "endpoint kind", "slack (ps)",
                      "startpoint", "endpoint"], rows))

    rows = []
    for run in runs:
        rows.append([run["mode"], run["corner"],
                     slack(run["worst"]["setup"]), slack(run["signoff"]["setup"]),
                     slack(run["worst"]["hold"]), slack(run["signoff"]["hold"])])
    out.append(heading("Worst slack against the sign-off run", "-"))
    out.append(f"Each session's worst setup and hold slack is compared with the worst path of the "
               f"sign-off run's ``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``, and the script "
               f"fails on a difference over {TOLERANCE_PS:.0f} ps.\n")
    out.append(table(["mode", "corner", "setup (ps)", "sign-off setup (ps)", "hold (ps)",
                      "sign-off hold (ps)"], rows))
    return "\n".join(out)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("name", help="sign-off configuration, e.g. rop_top")
    parser.add_argument("--output", type=pathlib.Path, help="reStructuredText file (default: standard output)")
    parser.add_argument("--signoff", type=pathlib.Path, help="sign-off run folder (default: build/signoff/NAME)")
    parser.add_argument("--scratch", type=pathlib.Path, help="folder for the sessions' results and logs "
                        "(default: build/endpoint_paths/NAME)")
    parser.add_argument("--title", help="heading of the excerpt")
    parser.add_argument("--flop-limit", type=float, default=10.0,
                        help="list flop-to-flop paths under this setup slack in ps (default: 10)")
    parser.add_argument("--jobs", type=int, default=2, help="sessions at once, one thread each")
    parser.add_argument("--timeout", type=int, default=7200, help="seconds for one session")
    arguments = parser.parse_args()

    shown = arguments.signoff or pathlib.Path("build") / "signoff" / arguments.name
    signoff = arguments.signoff.resolve() if arguments.signoff else ROOT / shown
    scratch = (arguments.scratch or ROOT / "build" / "endpoint_paths" / arguments.name).resolve()
    try:
        netlist, runs = setup_runs(arguments.name, signoff, arguments.flop_limit)
        scratch.mkdir(parents=True, exist_ok=True)
        with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
            runs = list(pool.map(lambda run: run_sta(run, scratch, arguments.timeout), runs))
        failures = []
        for run in runs:
            print(f"{arguments.name} {run['mode']} {run['corner']}: {run['seconds']:.0f} s", file=sys.stderr)
            try:
                parse_results(run)
                for check in CHECKS:
                    ours = run["worst"][check]
                    theirs = run["signoff"][check]
                    line = (f"{run['mode']} {run['corner']} {check}: {ours:+.2f} ps here, "
                            f"{theirs:+.2f} ps in sign-off")
                    if abs(ours - theirs) > TOLERANCE_PS:
                        failures.append(line)
                    print(("FAIL " if abs(ours - theirs) > TOLERANCE_PS else "ok ") + line, file=sys.stderr)
            except Failure as failure:
                failures.append(str(failure))
        if failures:
            raise Failure("; ".join(failures))
        text = write(arguments.name, arguments.title or f"Worst paths of {arguments.name} by endpoint",
                     shown, netlist, runs, arguments.flop_limit)
    except Failure as failure:
        print(f"FAIL endpoint_paths {arguments.name}: {failure}", file=sys.stderr)
        sys.exit(1)
    if arguments.output:
        arguments.output.write_text(text)
    else:
        sys.stdout.write(text)


if __name__ == "__main__":
    main()
