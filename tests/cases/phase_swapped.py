#!/usr/bin/env python3
# Swap the window durations

import json
import os
import shutil
import sys

source, target = sys.argv[1:3]
reports = {}
for phase in ("idle", "stream", "whole"):
    with open(os.path.join(source, phase, "report.json")) as report:
        reports[phase] = json.load(report)

# Give each window the other's duration
idle_ns = reports["idle"]["figures"]["workload_ns"]
reports["idle"]["figures"]["workload_ns"] = reports["stream"]["figures"]["workload_ns"]
reports["stream"]["figures"]["workload_ns"] = idle_ns

shutil.rmtree(target, ignore_errors=True)
for phase, report in reports.items():
    os.makedirs(os.path.join(target, phase))
    with open(os.path.join(target, phase, "report.json"), "w") as output:
        json.dump(report, output, indent=2)
print(f"phase_swapped: {target} has the windows of {source} with their durations swapped")
