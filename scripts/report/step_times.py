#!/usr/bin/env python3
"""Times and memory of a make run's steps as a reStructuredText table.

    step_times.py STEPS.tsv [MEMORY.log]

STEPS.tsv is the log that scripts/flow/timed.py writes (build/steps.tsv),
MEMORY.log the machine's used memory that make signoff samples every 30 s
(build/memory.log). Prints each step with its start, wall time and the peak
of its largest process, then the run's first start, last end and the
machine's peak. Exits 1 on a line it can't read, an empty log or a step
that failed.
"""
import datetime
import sys


def fail(message):
    print(f"FAIL step_times: {message}", file=sys.stderr)
    sys.exit(1)


def parse_time(text):
    return datetime.datetime.strptime(text, "%Y-%m-%dT%H:%M:%SZ")


def duration(seconds):
    minutes = round(seconds / 60)
    return f"{minutes // 60} h {minutes % 60:02d} min" if minutes >= 60 else f"{max(minutes, 1)} min" \
        if seconds >= 30 else f"{seconds:.0f} s"


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit(__doc__)
    steps = []
    failed = []
    with open(sys.argv[1]) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            if number == 1 and fields[0] == "step":
                continue
            if len(fields) != 6:
                fail(f"{sys.argv[1]}:{number}: {len(fields)} fields, not 6")
            step, start, end, seconds, peak, status = fields
            steps.append((parse_time(start), parse_time(end), step, float(seconds), float(peak), int(status)))
            if int(status) != 0:
                failed.append(step)
    if not steps:
        fail(f"{sys.argv[1]}: no step")
    steps.sort()

    rows = [("step", "start (UTC)", "time", "peak GB")]
    for start, end, step, seconds, peak, status in steps:
        rows.append((step, start.strftime("%m-%d %H:%M"), duration(seconds), f"{peak:.1f}"))
    widths = [max(len(row[column]) for row in rows) for column in range(4)]
    rule = " ".join("=" * width for width in widths)
    print(rule)
    for index, row in enumerate(rows):
        print(" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
        if index == 0:
            print(rule)
    print(rule)
    first = steps[0][0]
    last = max(step[1] for step in steps)
    print()
    print(f"first step started {first:%Y-%m-%d %H:%M} UTC, last ended {last:%Y-%m-%d %H:%M} UTC, "
          f"{duration((last - first).total_seconds())}; largest process {max(step[4] for step in steps):.1f} GB")

    if len(sys.argv) == 3:
        samples = []
        with open(sys.argv[2]) as stream:
            for number, line in enumerate(stream, 1):
                fields = line.split()
                if len(fields) != 2 or not fields[1].isdigit():
                    fail(f"{sys.argv[2]}:{number}: unread line")
                samples.append((parse_time(fields[0]), int(fields[1])))
        if not samples:
            fail(f"{sys.argv[2]}: no sample")
        when, peak = max(samples, key=lambda sample: sample[1])
        print(f"machine memory in use at most {peak / 1024:.1f} GB ({when:%H:%M} UTC), "
              f"{len(samples)} samples every 30 s")
    if failed:
        fail(f"steps that failed: {', '.join(failed)}")


if __name__ == "__main__":
    main()
