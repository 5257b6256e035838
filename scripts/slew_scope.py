#!/usr/bin/env python3
"""Hold the open slew rows of signoff/pending to the pads.

Usage: slew_scope.py TIMING_FOLDER [TIMING_FOLDER ...]

Each folder is the timing folder of a sign-off run (one MODE/CORNER/max_slew.rpt for each
mode and corner). The pending 'tool:' rows leave a slew item open for the 19 output bond
pad pins, and the item opens on any pin over, so every other pin over its limit is a miss
that the row would hide. A row over its limit passes only on a top-level port, an output
pad's pad pin or a bond pad pin.
"""
import pathlib
import re
import sys

ROW = re.compile(r"^(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+\(VIOLATED\)\s*$")
PAD_PIN = re.compile(r"^(u_pad_[^/]+|gen_pad_[^/]+\.u_pad|IO_BOND_.*)/pad$")


def main():
    if len(sys.argv) < 2:
        print(__doc__)
        sys.exit(2)
    reports = []
    for folder in sys.argv[1:]:
        found = sorted(pathlib.Path(folder).glob("*/*/max_slew.rpt"))
        if not found:
            print(f"FAIL {folder}: no MODE/CORNER/max_slew.rpt")
            sys.exit(1)
        reports += found
    failed = 0
    for report in reports:
        pads = set()
        misses = {}
        for line in report.read_text().splitlines():
            match = ROW.match(line)
            if not match:
                continue
            pin, limit, slew = match.group(1), match.group(2), match.group(3)
            if "/" not in pin or PAD_PIN.match(pin):
                pads.add(pin)
            else:
                misses[pin] = (float(slew), float(limit))
        name = "/".join(report.parts[-4:-1])
        if misses:
            failed += 1
            worst = sorted(misses.items(), key=lambda item: item[1][1] - item[1][0])
            listed = ", ".join(f"{pin} {slew:.3f} ns (at most {limit:.3f})" for pin, (slew, limit) in worst[:5])
            print(f"FAIL {name}: {len(misses)} pins over off the pads: {listed}")
        else:
            print(f"PASS {name}: {len(pads)} pad pins and ports over, no other pin")
    print(f"{len(reports) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
