#!/usr/bin/env python3
"""Compare the two heavy loads that sign-off measured and check that the heavier one is
the workload of the main run's IR check.

Usage: power_loads.py BIST_REPORT READOUT_REPORT
Each report is a report.json written by 'signoff run --only power,ir', the first with the
configuration's own workload (BIST), the second with the readout's. BIST must be the
heavier load, and the IR drop at either load must be within the specification's limit.
"""
import json
import sys

LIMIT_PCT = 1.6


def figures(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        print(f"FAIL cannot read {path}: {error}")
        sys.exit(1)
    values = report.get("figures", {})
    missing = [name for name in ("power_mw", "ir_drop_pct") if name not in values]
    if missing:
        print(f"FAIL {path} has no {', '.join(missing)}")
        sys.exit(1)
    return float(values["power_mw"]), float(values["ir_drop_pct"])


def main():
    if len(sys.argv) != 3:
        print(__doc__)
        sys.exit(2)
    bist_power, bist_drop = figures(sys.argv[1])
    readout_power, readout_drop = figures(sys.argv[2])
    print(f"BIST on all macros: {bist_power:.1f} mW, static IR drop {bist_drop:.2f} %")
    print(f"full readout at link rate: {readout_power:.1f} mW, static IR drop {readout_drop:.2f} %")
    passed = 0
    failed = 0
    if bist_power >= readout_power:
        print("PASS BIST is the heavier load and is the main run's IR workload")
        passed += 1
    else:
        print("FAIL the readout is the heavier load, so the main run's IR workload is the wrong one")
        failed += 1
    for name, drop in (("BIST", bist_drop), ("readout", readout_drop)):
        if drop <= LIMIT_PCT:
            print(f"PASS IR drop at the {name} load {drop:.2f} % within {LIMIT_PCT} %")
            passed += 1
        else:
            print(f"FAIL IR drop at the {name} load {drop:.2f} % over {LIMIT_PCT} %")
            failed += 1
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
