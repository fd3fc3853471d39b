#!/usr/bin/env python3
"""Stage wall time and peak memory"""

import re
import sys
from pathlib import Path

PATTERN = re.compile(r"Elapsed time: (?:(\d+):)?(\d+):([\d.]+)\[h:\]min:sec\. .*Peak memory: (\d+)KB")


def fail(message):
    print(f"stage_times: FAIL {message}")
    sys.exit(1)


def read_samples(path):
    """Per log: sample times, and the tools' memory at each time"""
    tools = {}
    writers = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) < 4 or not fields[0].isdigit() or not fields[2].isdigit():
            fail(f"{path}:{number} is not a sample line")
        time, rss, command = int(fields[0]), int(fields[2]), fields[3]
        if command.endswith("tee"):
            logs = [field for field in fields[4:] if field.endswith(".log")]
            for log in logs:
                writers.setdefault(Path(log).name, set()).add(time)
        elif re.search(r"(openroad\.bin|yosys\.bin)$", command):
            tools[time] = tools.get(time, 0) + rss
    return tools, writers


def main():
    args = sys.argv[1:]
    samples = None
    if len(args) == 3 and args[0] == "--samples":
        samples = read_samples(args[1])
        args = args[2:]
    if len(args) != 1:
        fail("usage: stage_times.py [--samples SAMPLES] LOG_FOLDER")
    folder = Path(args[0])
    logs = sorted(folder.glob("*.log"))
    if not logs:
        fail(f"no logs in {folder}")

    # Read each step's closing line
    total = 0.0
    print(f"{'step':<28} {'wall':>10} {'peak GB':>8}")
    for log in logs:
        if log.name.endswith(".tmp.log"):
            fail(f"{log.name} is a step that did not finish")
        matches = [PATTERN.search(line) for line in log.read_text(errors="replace").splitlines()]
        matches = [match for match in matches if match]
        if matches:
            hours, minutes, seconds, peak = matches[-1].groups()
            wall = int(hours or 0) * 3600 + int(minutes) * 60 + float(seconds)
            total += wall
            print(f"{log.stem:<28} {wall / 60:>8.1f} m {int(peak) / 1048576:>8.1f}")
            continue
        # A step without the closing line: from the memory samples, marked
        if samples is None:
            fail(f"{log.name} has no elapsed-time line")
        tools, writers = samples
        times = sorted(writers.get(log.name, ()))
        if not times:
            fail(f"{log.name} has no elapsed-time line and no samples")
        wall = times[-1] - times[0]
        peak = max(tools.get(time, 0) for time in times)
        total += wall
        print(f"{log.stem:<28} {wall / 60:>8.1f} m {peak / 1048576:>8.1f}  sampled")
    print(f"{'total':<28} {total / 60:>8.1f} m")
    if samples is not None:
        print("sampled: wall time between the first and last memory sample that saw the")
        print("step's log written, and the largest resident memory of the tools then")


if __name__ == "__main__":
    main()
