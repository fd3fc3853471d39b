#!/usr/bin/env python3
"""Stage wall time and peak memory"""

import re
import sys
from pathlib import Path

PATTERN = re.compile(r"Elapsed time: (?:(\d+):)?(\d+):([\d.]+)\[h:\]min:sec\. .*Peak memory: (\d+)KB")


def fail(message):
    print(f"stage_times: FAIL {message}")
    sys.exit(1)


def main():
    if len(sys.argv) != 2:
        fail("usage: stage_times.py LOG_FOLDER")
    folder = Path(sys.argv[1])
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
        if not matches:
            fail(f"{log.name} has no elapsed-time line")
        hours, minutes, seconds, peak = matches[-1].groups()
        wall = int(hours or 0) * 3600 + int(minutes) * 60 + float(seconds)
        total += wall
        print(f"{log.stem:<28} {wall / 60:>8.1f} m {int(peak) / 1048576:>8.1f}")
    print(f"{'total':<28} {total / 60:>8.1f} m")


if __name__ == "__main__":
    main()
