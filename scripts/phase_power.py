#!/usr/bin/env python3
# Phase power report

import json
import os
import sys

GROUPS = [
    ("clock", "clock_power_mw"),
    ("sequential", "sequential_power_mw"),
    ("combinational", "combinational_power_mw"),
    ("macro", "macro_power_mw"),
    ("total", "power_mw"),
]
CONSISTENCY_LIMIT = 0.02
DURATION_LIMIT = 0.001


def fail(message):
    print(f"FAIL phase_power: {message}")
    print("phase consistency: FAIL")
    sys.exit(1)


def read_figures(folder):
    path = os.path.join(folder, "report.json")
    try:
        with open(path) as source:
            report = json.load(source)
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    figures = report.get("figures", {})
    for key in [key for _, key in GROUPS] + ["workload_ns"]:
        value = figures.get(key)
        if not isinstance(value, (int, float)):
            fail(f"{path} has no figure {key}")
    if figures["workload_ns"] <= 0:
        fail(f"{path} gives a workload of {figures['workload_ns']} ns")
    return figures


def main():
    arguments = sys.argv[1:]
    without_macros = "--without-macros" in arguments
    arguments = [argument for argument in arguments if argument != "--without-macros"]
    if len(arguments) != 3:
        print("usage: phase_power.py [--without-macros] IDLE STREAM WHOLE")
        sys.exit(2)
    folders = dict(zip(("idle", "stream", "whole"), arguments))
    figures = {}
    for phase, folder in folders.items():
        print(f"phase_power: reading {phase} from {folder}")
        figures[phase] = read_figures(folder)

    # Durations of the windows against the whole run
    idle_ns = figures["idle"]["workload_ns"]
    stream_ns = figures["stream"]["workload_ns"]
    whole_ns = figures["whole"]["workload_ns"]
    print()
    print(f"{'phase':<10}{'ns':>14}{'share':>8}")
    for phase in folders:
        duration = figures[phase]["workload_ns"]
        print(f"{phase:<10}{duration:>14.1f}{duration / whole_ns:>8.1%}")
    duration_error = abs(idle_ns + stream_ns - whole_ns) / whole_ns
    if duration_error > DURATION_LIMIT:
        fail(f"the windows add up to {idle_ns + stream_ns:.1f} ns, {duration_error:.2%} off the whole run's "
             f"{whole_ns:.1f} ns")

    # Duration-weighted mean of the windows by group
    def weighted(key):
        return (figures["idle"][key] * idle_ns + figures["stream"][key] * stream_ns) / (idle_ns + stream_ns)

    print()
    print(f"{'group (mW)':<16}{'idle':>10}{'stream':>10}{'weighted':>10}{'whole':>10}{'diff':>9}")
    for group, key in GROUPS:
        mean = weighted(key)
        whole = figures["whole"][key]
        difference = f"{(mean - whole) / whole:+.1%}" if whole else "-"
        print(f"{group:<16}{figures['idle'][key]:>10.3f}{figures['stream'][key]:>10.3f}{mean:>10.3f}"
              f"{whole:>10.3f}{difference:>9}")

    # Without the macros
    # The SRAMs' clock-pin energies hold when conditions on A_MEN, A_WEN and A_REN together, which the
    # power check evaluates from each pin's duty over its window as if the pins were independent, so the
    # macro group of a window mean is not the mean of its windows. --without-macros judges the rest.
    def without_macro(phase):
        return figures[phase]["power_mw"] - figures[phase]["macro_power_mw"]

    idle = without_macro("idle")
    stream = without_macro("stream")
    mean = (idle * idle_ns + stream * stream_ns) / (idle_ns + stream_ns)
    whole = without_macro("whole")
    print(f"{'total - macro':<16}{idle:>10.3f}{stream:>10.3f}{mean:>10.3f}{whole:>10.3f}"
          f"{(mean - whole) / whole:>+9.1%}")
    print()

    # Consistency on the total, or on the total without the macros
    if without_macros:
        whole = without_macro("whole")
        label = "without the macros"
    else:
        mean = weighted("power_mw")
        whole = figures["whole"]["power_mw"]
        label = "in total"
    error = abs(mean - whole) / whole
    print(f"phase_power: weighted {mean:.3f} mW against the whole run's {whole:.3f} mW {label}, {error:.1%} apart "
          f"(at most {CONSISTENCY_LIMIT:.0%})")
    if error > CONSISTENCY_LIMIT:
        print("phase consistency: FAIL")
        sys.exit(1)
    print("phase consistency: PASS")


if __name__ == "__main__":
    main()
