#!/usr/bin/env python3
"""Compare the two heavy loads that sign-off measured, check that the heavier one is
the workload of the main run's IR check, and hold the readout's core power to its cap.

Usage: power_loads.py BIST_REPORT READOUT_REPORT CORE_CAP_MW
Each report is a report.json written by 'signoff run --only power,ir', the first with the
configuration's own workload (BIST), the second with the readout's. BIST must be the
heavier load, the IR drop at either load must be within the specification's limit, and
the core power at full readout (all but the pads) must be at most CORE_CAP_MW, the
README's target for the grade: 28.0 mW at 120 MHz, 31.0 mW at 133.3 MHz.
"""
import json
import sys

LIMIT_PCT = 1.6


def figures(path, names=("power_mw", "ir_drop_pct")):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        print(f"FAIL cannot read {path}: {error}")
        sys.exit(1)
    values = report.get("figures", {})
    missing = [name for name in names if name not in values]
    if missing:
        print(f"FAIL {path} has no {', '.join(missing)}")
        sys.exit(1)
    return tuple(float(values[name]) for name in names)


def main():
    if len(sys.argv) != 4:
        print(__doc__)
        sys.exit(2)
    try:
        core_cap = float(sys.argv[3])
    except ValueError:
        print(f"FAIL core power cap '{sys.argv[3]}' is not a number")
        sys.exit(2)
    bist_power, bist_drop = figures(sys.argv[1])
    readout_power, readout_drop, readout_pads = figures(
        sys.argv[2], ("power_mw", "ir_drop_pct", "pad_power_mw"))
    readout_core = readout_power - readout_pads
    print(f"BIST on all macros: {bist_power:.1f} mW, static IR drop {bist_drop:.2f} %")
    print(f"full readout at link rate: {readout_power:.1f} mW, static IR drop {readout_drop:.2f} %")
    print(f"full readout, core without the pads: {readout_core:.2f} mW")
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
    if readout_core <= core_cap:
        print(f"PASS core power at full readout {readout_core:.2f} mW within {core_cap:.2f} mW")
        passed += 1
    else:
        print(f"FAIL core power at full readout {readout_core:.2f} mW over {core_cap:.2f} mW")
        failed += 1
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
