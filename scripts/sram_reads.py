#!/usr/bin/env python3
# SRAM reads per cycle

import re
import sys
from collections import defaultdict

LINE = re.compile(r"^SRAM (\S+) (idle|stream) reads=(\d+) repeats=(\d+) writes=(\d+) cycles=(\d+)\s*$")
PHASES = ("idle", "stream")


def fail(message):
    print(f"FAIL sram_reads: {message}")
    sys.exit(1)


def main():
    arguments = sys.argv[1:]
    limit = None
    if len(arguments) == 3 and arguments[0] == "--stream-limit":
        limit = float(arguments[1])
        arguments = arguments[2:]
    if len(arguments) != 1:
        print("usage: sram_reads.py [--stream-limit READS_PER_CYCLE] SIMULATION_LOG")
        sys.exit(2)
    path = arguments[0]
    try:
        with open(path) as source:
            lines = source.read().splitlines()
    except OSError as error:
        fail(str(error))

    # The run must have passed before its counts are used
    if "BENCH PASS" not in lines or any("BENCH FAIL" in line for line in lines):
        fail(f"{path} has no BENCH PASS")
    counts = defaultdict(dict)
    for line in lines:
        if not line.startswith("SRAM "):
            continue
        match = LINE.match(line)
        if not match:
            fail(f"cannot read '{line}'")
        instance = re.sub(r"^[^.]+\.dut\.|\.u_sram_monitor$", "", match.group(1))
        counts[instance][match.group(2)] = [int(value) for value in match.groups()[2:]]
    if not counts:
        fail(f"{path} has no SRAM line; is the monitor bound?")
    for instance, phases in counts.items():
        if set(phases) != set(PHASES):
            fail(f"{instance} lacks a phase")

    # Table per macro and phase
    width = max(len(instance) for instance in counts) + 2
    print(f"{'':<{width}}" + "".join(f"{phase:>36}" for phase in PHASES))
    print(f"{'macro':<{width}}" + f"{'reads':>9}{'per cycle':>11}{'repeated':>9}{'writes':>7}" * len(PHASES))
    totals = {phase: [0, 0, 0, 0] for phase in PHASES}
    for instance in sorted(counts):
        line = f"{instance:<{width}}"
        for phase in PHASES:
            reads, repeats, writes, cycles = counts[instance][phase]
            totals[phase] = [total + value for total, value in zip(totals[phase], (reads, repeats, writes, cycles))]
            repeat_share = f"{repeats / reads:.1%}" if reads else "-"
            line += f"{reads:>9}{reads / cycles:>11.3f}{repeat_share:>9}{writes:>7}"
        print(line)
    line = f"{'all':<{width}}"
    for phase in PHASES:
        reads, repeats, writes, cycles = totals[phase]
        cycles //= len(counts)
        repeat_share = f"{repeats / reads:.1%}" if reads else "-"
        line += f"{reads:>9}{reads / cycles:>11.3f}{repeat_share:>9}{writes:>7}"
    print(line)
    print()
    print(f"sram_reads: {len(counts)} macros, " + ", ".join(
        f"{phase} {totals[phase][3] // len(counts)} cycles" for phase in PHASES))

    # Hold the curve banks' and exposure tables' streaming reads to a limit, where asked
    if limit is not None:
        over = []
        for instance in sorted(counts):
            if not re.search(r"u_bank_\d\d$|u_exposure_ram$", instance):
                continue
            reads, _, _, cycles = counts[instance]["stream"]
            if reads / cycles > limit:
                over.append(f"{instance} {reads / cycles:.3f}")
        if over:
            fail(f"streaming reads over {limit} per cycle: " + ", ".join(over))
        print(f"PASS sram_reads: every curve bank and exposure table reads at most {limit} per streaming cycle")


if __name__ == "__main__":
    main()
