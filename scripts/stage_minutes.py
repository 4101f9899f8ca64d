#!/usr/bin/env python3
# ============================================================================
# stage_minutes.py
# Minutes of each flow stage from ORFS logs
# ============================================================================
# Usage: scripts/stage_minutes.py LOG_FOLDER
#        (for example build/flow/logs/asap7/gyula_scu/base)

import pathlib
import re
import sys

# ORFS names each stage's log after the stage (2_1_floorplan.log). Other logs
# in the folder come from the project's own sessions and are not stages.
STAGE_LOG = re.compile(r"^\d+_\w+\.log$")
ELAPSED = re.compile(r"Elapsed time: ([0-9:.]+)\[h:\]min:sec")


def minutes(text):
    fields = text.split(":")
    if len(fields) == 3:
        hours, mins, secs = fields
    elif len(fields) == 2:
        hours, mins, secs = "0", *fields
    else:
        raise ValueError(text)
    return int(hours) * 60 + int(mins) + float(secs) / 60


def main():
    if len(sys.argv) != 2:
        print("usage: stage_minutes.py LOG_FOLDER")
        print("STAGE MINUTES FAIL")
        return 2
    folder = pathlib.Path(sys.argv[1])
    if not folder.is_dir():
        print(f"no log folder {folder}")
        print("STAGE MINUTES FAIL")
        return 1

    stages = sorted(path for path in folder.iterdir() if STAGE_LOG.match(path.name))
    others = sorted(path.name for path in folder.glob("*.log") if not STAGE_LOG.match(path.name))
    if not stages:
        print(f"no stage log in {folder}")
        print("STAGE MINUTES FAIL")
        return 1

    # Table
    problems = []
    total = 0.0
    print(f"Stage minutes in {folder}")
    print(f"{'stage':<28} {'minutes':>8}")
    for path in stages:
        found = ELAPSED.findall(path.read_text(errors="replace"))
        if not found:
            print(f"{path.stem:<28} {'none':>8}")
            problems.append(f"{path.name} has no elapsed-time line")
            continue
        try:
            value = minutes(found[-1])
        except ValueError:
            print(f"{path.stem:<28} {'?':>8}")
            problems.append(f"{path.name}: elapsed time '{found[-1]}' not understood")
            continue
        total += value
        print(f"{path.stem:<28} {value:8.1f}")
    print(f"{'total':<28} {total:8.1f}")
    if others:
        print(f"not stage logs, not counted: {' '.join(others)}")

    # Verdict
    for problem in problems:
        print(problem)
    if problems:
        print("STAGE MINUTES FAIL")
        return 1
    print("STAGE MINUTES PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
