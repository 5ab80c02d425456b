#!/usr/bin/env python3
"""Scan shift simulation through every chain of one level.

    flush.py LEVEL [--database ODB] [--netlist V] [--slice-netlist V] [--chains TSV] [--out DIR]
"""
import argparse
import os
import pathlib
import random
import re
import subprocess
import sys

HEADER = ["chain", "clock", "scan_in", "scan_out", "flops", "latches", "inverting"]
CLOCKS = {"clk", "reg_clk"}
THREADS = "4"
HERE = pathlib.Path(__file__).resolve().parent
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
WIRE = re.compile(r"^\s*wire\s+(?:\[\d+:\d+\]\s+)?(\\\S+|[A-Za-z_][\w$]*)\s*;", re.M)
PORT = re.compile(r"\b(input|output)\s+\[(\d+):0\]\s+(scan_in|scan_out)\s*;")


class CheckError(Exception):
    pass


def run(command, log, env=None):
    with open(log, "w") as stream:
        result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, env=env)
    text = pathlib.Path(log).read_text(errors="replace")
    if result.returncode != 0 or re.search(r"^\[ERROR|^%Error|^ERROR:", text, re.M):
        tail = "\n".join(text.splitlines()[-15:])
        raise CheckError(f"{command[0]} failed (exit {result.returncode}), see {log}:\n{tail}")
    return text


def database_of(level):
    """The newest stage database, which must not be older than the chain list."""
    stages = ("final", "4_cts", "3_place")
    paths = [path for path in (pathlib.Path("build", level, f"{stage}.odb") for stage in stages) if path.exists()]
    if not paths:
        raise CheckError(f"no database for {level} ({', '.join(stages)})")
    newest = max(paths, key=lambda path: path.stat().st_mtime)
    chains = pathlib.Path("build", level, "reports", "scan_chains.tsv")
    if chains.exists() and newest.stat().st_mtime < chains.stat().st_mtime:
        raise CheckError(f"{newest} is older than {chains}")
    return newest


def write_netlist(database, netlist, out):
    if not pathlib.Path(database).exists():
        raise CheckError(f"database {database} not found")
    env = dict(os.environ, DATABASE=str(database), NETLIST=str(netlist))
    env.setdefault("FLOW_HOME", "/opt/orfs/flow")
    run(["openroad", "-no_init", "-exit", "-threads", THREADS, str(HERE / "write_netlist.tcl")],
        out / f"{netlist.stem}_netlist.log", env)
    print(f"netlist {netlist} from {database}")


def read_chains(path):
    if not path.exists():
        raise CheckError(f"chain list {path} not found")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != HEADER:
        raise CheckError(f"{path}: header is not {' '.join(HEADER)}")
    chains = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(HEADER):
            raise CheckError(f"{path}:{number}: {len(fields)} fields in '{line}'")
        try:
            index, flops, latches, inverting = (int(fields[i]) for i in (0, 4, 5, 6))
        except ValueError:
            raise CheckError(f"{path}:{number}: unparsed line '{line}'")
        clock, scan_in, scan_out = fields[1:4]
        if clock not in CLOCKS:
            raise CheckError(f"{path}:{number}: unknown clock {clock}")
        if scan_in != f"scan_in[{index}]" or scan_out != f"scan_out[{index}]":
            raise CheckError(f"{path}:{number}: chain {index} on ports {scan_in} and {scan_out}")
        if flops < 1 or latches < 0 or inverting < 0:
            raise CheckError(f"{path}:{number}: counts out of range in '{line}'")
        chains.append(dict(index=index, clock=clock, flops=flops, latches=latches, inverting=inverting))
    if not chains:
        raise CheckError(f"{path}: no chains")
    return chains


def name_clashes(netlist):
    """Instances named like a net, which Verilog does not allow, renamed in a copy."""
    text = pathlib.Path(netlist).read_text()
    nets = set(WIRE.findall(text))
    instances = (INSTANCE.match(line) for line in text.splitlines())
    clashes = sorted(match.group(2) for match in instances if match and match.group(2) in nets)
    if not clashes:
        return netlist, []
    renamed = set(clashes)
    lines = []
    for line in text.splitlines(keepends=True):
        match = INSTANCE.match(line)
        if match and match.group(2) in renamed:
            line = line[:match.start(2)] + match.group(2) + "_instance" + line[match.end(2):]
        lines.append(line)
    copy = netlist.with_name(netlist.stem + "_renamed.v")
    copy.write_text("".join(lines))
    return copy, clashes


def cell_counts(netlist):
    counts = {}
    for line in pathlib.Path(netlist).read_text().splitlines():
        match = INSTANCE.match(line)
        if match and match.group(1) not in ("module", "assign"):
            counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    return counts


def scan_width(netlist):
    widths = {name: int(msb) + 1 for _, msb, name in PORT.findall(pathlib.Path(netlist).read_text())}
    if widths.get("scan_in") is None or widths.get("scan_in") != widths.get("scan_out"):
        raise CheckError(f"{netlist}: no scan_in and scan_out ports of one width")
    return widths["scan_in"]


def count_cells(level, netlist, slice_netlist):
    """Scan flops, other flops and latches of the level, slices included."""
    def tally(counts):
        scan = sum(n for name, n in counts.items() if name.startswith("SDFH"))
        other = sum(n for name, n in counts.items() if re.match(r"(DFF|SDFL|DHL)", name))
        latches = sum(n for name, n in counts.items() if name.startswith("DLL"))
        return scan, other, latches

    counts = cell_counts(netlist)
    scan, other, latches = tally(counts)
    if level == "rop_top":
        copies = counts.get("rop_slice", 0)
        if copies == 0:
            raise CheckError(f"{netlist}: no rop_slice instance")
        slice_scan, slice_other, slice_latches = tally(cell_counts(slice_netlist))
        print(f"cells: top {scan} scan flops and {latches} latches, {copies} slices of {slice_scan} scan flops")
        scan += copies * slice_scan
        other += copies * slice_other
        latches += copies * slice_latches
    return scan, other, latches


def make_patterns(chains, length):
    """0011 repeated over 64 cycles, then a sequence of each chain's own."""
    patterns = {}
    for chain in chains:
        generator = random.Random(7919 * (chain["index"] + 1))
        bits = [(cycle >> 1) & 1 for cycle in range(64)]
        bits += [generator.getrandbits(1) for _ in range(length - 64)]
        patterns[chain["index"]] = bits
    return patterns


def write_patterns(path, patterns, width, cycles):
    with open(path, "w") as stream:
        for cycle in range(cycles):
            line = ""
            for index in reversed(range(width)):
                bits = patterns.get(index)
                line += str(bits[cycle]) if bits and cycle < len(bits) else "0"
            stream.write(line + "\n")


def fitting_delay(sent, seen, index, length, cycles):
    """The delay and polarity at which a chain's output fits its input, if any."""
    for delay in range(0, cycles - length + 1):
        for invert in (0, 1):
            if all(seen[cycle + delay][index] == str(sent[cycle] ^ invert) for cycle in range(length)):
                return delay, invert
    return None


def main(argv):
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["rop_slice", "rop_top"])
    parser.add_argument("--database")
    parser.add_argument("--netlist")
    parser.add_argument("--slice-netlist")
    parser.add_argument("--chains")
    parser.add_argument("--out")
    options = parser.parse_args(argv[1:])
    level = options.level

    out = pathlib.Path(options.out or f"build/checks/scan_flush/{level}")
    out.mkdir(parents=True, exist_ok=True)
    chains = read_chains(pathlib.Path(options.chains or f"build/{level}/reports/scan_chains.tsv"))

    # netlists
    netlist = pathlib.Path(options.netlist) if options.netlist else out / f"{level}.v"
    if not options.netlist:
        write_netlist(options.database or database_of(level), netlist, out)
    slice_netlist = None
    if level == "rop_top":
        slice_netlist = pathlib.Path(options.slice_netlist) if options.slice_netlist else out / "rop_slice.v"
        if not options.slice_netlist:
            write_netlist(database_of("rop_slice"), slice_netlist, out)
    for path in (netlist, slice_netlist):
        if path is not None and not path.exists():
            raise CheckError(f"netlist {path} not found")

    # chains against the ports and the flops
    failures = []

    def fail(message):
        failures.append(message)
        print(f"FAIL {message}")

    width = scan_width(netlist)
    indices = sorted(chain["index"] for chain in chains)
    if indices != list(range(width)):
        fail(f"chains {indices} do not cover scan ports 0 to {width - 1} once each")
        chains = [chain for chain in chains if chain["index"] < width]
        if not chains:
            raise CheckError("no chain on the scan ports")
    scan, other, latches = count_cells(level, netlist, slice_netlist)
    listed = sum(chain["flops"] for chain in chains)
    listed_latches = sum(chain["latches"] for chain in chains)
    print(f"scan flops: {scan} in the netlist, {listed} on chains; lockup latches: {latches} and {listed_latches}")
    if scan != listed:
        fail(f"{scan} scan flops in the netlist, {listed} on the chains")
    if latches != listed_latches:
        fail(f"{latches} lockup latches in the netlist, {listed_latches} on the chains")
    if other:
        fail(f"{other} flops or latches without scan in the netlist")

    # An instance named like a net stops the simulator, so the simulation
    # runs on a renamed copy and the check still fails.
    simulated = {}
    for path in (netlist, slice_netlist):
        if path is None:
            continue
        simulated[path], clashes = name_clashes(path)
        if clashes:
            fail(f"{path}: {len(clashes)} instances named like a net ({', '.join(clashes[:3])} ...), "
                 f"simulated as {simulated[path]}")

    # cell models and the simulation
    models = out.parent / "cells.v"
    env = dict(os.environ, MODELS=str(models))
    env.setdefault("FLOW_HOME", "/opt/orfs/flow")
    env.setdefault("KIT_LIB_DIR", "build/kit/lib")
    run(["yosys", "-q", "-c", str(HERE / "cell_models.tcl")], out / "cell_models.log", env)

    longest = max(chain["flops"] for chain in chains)
    length = longest + 128
    cycles = length + longest + 4
    patterns = make_patterns(chains, length)
    write_patterns(out / "pattern.txt", patterns, width, cycles)

    sources = [str(models), str(HERE / "clock_gate.sv"), "tb/models/fakeregfile_128x64.sv"]
    if slice_netlist is not None:
        sources.append(str(simulated[slice_netlist]))
    sources += [str(simulated[netlist]), str(HERE / "flush_tb.sv")]
    command = ["verilator", "--binary", "-j", THREADS, "--top-module", "flush_tb",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--timescale", "1ns/1ps",
               f"-GCHAINS={width}", f"-GCYCLES={cycles}", "--Mdir", str(out / "obj"), "-o", "flush"]
    if level == "rop_top":
        command.append("+define+LEVEL_TOP")
    run(command + sources, out / "verilator.log")
    text = run([str(out / "obj" / "flush"), f"+pattern={out / 'pattern.txt'}", f"+output={out / 'output.txt'}"],
               out / "simulation.log")
    if "flush_tb:" not in text:
        raise CheckError(f"simulation ended early, see {out / 'simulation.log'}")

    seen = [line[::-1] for line in (out / "output.txt").read_text().split()]
    if len(seen) != cycles or any(len(line) != width for line in seen):
        raise CheckError(f"{out / 'output.txt'}: {len(seen)} samples, {cycles} expected")

    # every chain's output against its input
    for chain in sorted(chains, key=lambda item: item["index"]):
        index = chain["index"]
        # A lockup latch is open while its clock is low, so it passes the bit
        # in the half cycle after the flop ahead of it and adds no cycle.
        delay = chain["flops"]
        invert = chain["inverting"] % 2
        sent = patterns[index]
        wrong = [cycle for cycle in range(length) if seen[cycle + delay][index] != str(sent[cycle] ^ invert)]
        label = f"chain {index} ({chain['clock']}, {chain['flops']} flops, {chain['latches']} latches, " \
                f"{'inverting' if invert else 'not inverting'})"
        if not wrong:
            print(f"ok   {label}")
            continue
        fit = fitting_delay(sent, seen, index, length, cycles)
        found = "fits no delay" if fit is None else \
            f"fits {fit[0]} cycles, {'inverting' if fit[1] else 'not inverting'}"
        fail(f"{label}: {len(wrong)} of {length} bits wrong from cycle {wrong[0]}, output {found}")

    verdict = "FAIL" if failures else "pass"
    print(f"scan flush {level}: {len(chains)} chains, {cycles} shift cycles, {verdict}")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main(sys.argv))
    except CheckError as error:
        print(f"FAIL {error}")
        sys.exit(1)
