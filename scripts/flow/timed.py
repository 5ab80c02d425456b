#!/usr/bin/env python3
"""Run one build step and log its times and memory.

    timed.py LOG STEP [--slot NAME:COUNT] -- COMMAND [ARGUMENT ...]

Appends a line to LOG (tab-separated: step, start, end, seconds, peak
resident memory of the step's largest process in GB, exit status) and exits
with the command's status. With --slot, the step first waits for one of
COUNT slots of that name, so that no more than COUNT such steps run at once
under make -j.
"""
import datetime
import fcntl
import os
import pathlib
import resource
import subprocess
import sys
import time


def take_slot(log, spec):
    name, count = spec.split(":")
    folder = log.parent / "slots"
    folder.mkdir(parents=True, exist_ok=True)
    while True:
        for index in range(int(count)):
            handle = open(folder / f"{name}.{index}", "w")
            try:
                fcntl.flock(handle, fcntl.LOCK_EX | fcntl.LOCK_NB)
                return handle
            except BlockingIOError:
                handle.close()
        time.sleep(10)


def main():
    arguments = sys.argv[1:]
    if "--" not in arguments or arguments.index("--") < 2:
        sys.exit("usage: timed.py LOG STEP [--slot NAME:COUNT] -- COMMAND [ARGUMENT ...]")
    split = arguments.index("--")
    options, command = arguments[:split], arguments[split + 1:]
    if not command:
        sys.exit("timed.py: no command")
    log = pathlib.Path(options[0])
    step = options[1]
    log.parent.mkdir(parents=True, exist_ok=True)

    slot = None
    if len(options) == 4 and options[2] == "--slot":
        slot = take_slot(log, options[3])
    elif len(options) != 2:
        sys.exit(f"timed.py: unknown options {options[2:]}")

    start = datetime.datetime.now(datetime.timezone.utc)
    begin = time.monotonic()
    try:
        status = subprocess.call(command)
    except OSError as error:
        print(f"timed.py: {error}", file=sys.stderr)
        status = 127
    seconds = time.monotonic() - begin
    end = datetime.datetime.now(datetime.timezone.utc)
    # ru_maxrss is in kB on Linux, the largest of the waited-for children
    peak_gb = resource.getrusage(resource.RUSAGE_CHILDREN).ru_maxrss / 1024 / 1024

    line = "\t".join([
        step,
        start.strftime("%Y-%m-%dT%H:%M:%SZ"),
        end.strftime("%Y-%m-%dT%H:%M:%SZ"),
        f"{seconds:.0f}",
        f"{peak_gb:.1f}",
        str(status),
    ])
    with open(log, "a") as stream:
        fcntl.flock(stream, fcntl.LOCK_EX)
        if stream.tell() == 0:
            stream.write("step\tstart\tend\tseconds\tpeak_gb\tstatus\n")
        stream.write(line + "\n")
    if slot is not None:
        slot.close()
    sys.exit(status if status >= 0 else 128 - status)


if __name__ == "__main__":
    main()
