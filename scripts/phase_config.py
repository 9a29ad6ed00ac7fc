#!/usr/bin/env python3
# Phase window configuration

import re
import sys

WINDOWS = {
    "idle": 'to_ns = "stream_start_ns"',
    "stream": 'from_ns = "stream_start_ns"',
}


def main():
    if len(sys.argv) != 4 or sys.argv[2] not in WINDOWS:
        print("usage: phase_config.py CONFIG idle|stream OUT")
        sys.exit(2)
    config, phase, out = sys.argv[1:]

    # Find the power section and its workload line
    try:
        with open(config) as source:
            lines = source.read().splitlines(keepends=True)
    except OSError as error:
        print(f"FAIL phase_config: {error}")
        sys.exit(1)
    start = next((index for index, line in enumerate(lines) if line.strip() == "[power]"), None)
    if start is None:
        print(f"FAIL phase_config: {config} has no [power] section")
        sys.exit(1)
    end = next((index for index in range(start + 1, len(lines)) if re.match(r"\s*\[", lines[index])), len(lines))
    workload = None
    for index in range(start + 1, end):
        if re.match(r"\s*(from_ns|to_ns)\s*=", lines[index]):
            print(f"FAIL phase_config: {config} already sets a window: {lines[index].strip()}")
            sys.exit(1)
        if re.match(r"\s*workload\s*=", lines[index]):
            workload = index
    if workload is None:
        print(f"FAIL phase_config: the [power] section of {config} has no workload line")
        sys.exit(1)

    # Add the window under the workload line
    lines.insert(workload + 1, WINDOWS[phase] + "\n")
    with open(out, "w") as target:
        target.writelines(lines)
    print(f"phase_config: {out} is {config} with {WINDOWS[phase]}")


if __name__ == "__main__":
    main()
