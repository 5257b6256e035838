#!/usr/bin/env python3
import argparse
import hashlib
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import scan_shift  # noqa: E402

HEADER = "chain,position,kind,instance,cell,clock,edge,segment,inverted"


def fail(message):
    print(f"FAIL {message}")
    print("0 passed, 1 failed")
    sys.exit(1)


def read_map(path):
    lines = path.read_text().splitlines()
    comments = [line for line in lines if line.startswith("#")]
    rows = [line for line in lines if line and not line.startswith("#")]
    if not rows or rows[0] != HEADER:
        fail(f"{path} does not start with the header {HEADER}")
    chains = {}
    for number, line in enumerate(rows[1:], 2):
        fields = line.split(",")
        if len(fields) != 9 or not fields[0].isdigit() or fields[8] not in ("0", "1"):
            fail(f"{path}: cannot read row {number}: {line}")
        chains.setdefault(int(fields[0]), []).append(fields)
    return comments, chains


def database_hash(path):
    digest = hashlib.sha256()
    with open(path, "rb") as database_file:
        for block in iter(lambda: database_file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="Chain map against the scan shift script's own chain trace")
    parser.add_argument("database", help="final OpenROAD database")
    parser.add_argument("map", nargs="?", default="doc/scan_chains.csv", help="chain map")
    parser.add_argument("--edit", help="sed script applied to a copy of the map first")
    parser.add_argument("--work", default="build/knifefish/chain_map_compare", help="scratch directory")
    parser.add_argument("--budget", type=float, default=300.0, help="seconds for the whole run")
    arguments = parser.parse_args()
    deadline = time.monotonic() + arguments.budget

    database = Path(arguments.database).resolve()
    map_path = Path(arguments.map).resolve()
    for path in (database, map_path):
        if not path.is_file():
            fail(f"{path} is missing")
    work = Path(arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    if arguments.edit:
        edited = work / "scan_chains_edited.csv"
        with open(edited, "w") as edited_file:
            if subprocess.run(["sed", "-f", arguments.edit, str(map_path)], stdout=edited_file).returncode != 0:
                fail(f"sed could not apply {arguments.edit}")
        if edited.read_bytes() == map_path.read_bytes():
            fail(f"{arguments.edit} changed nothing in the map")
        map_path = edited

    passed = 0
    failed = 0

    # the map must come from this database
    comments, chains = read_map(map_path)
    digest = database_hash(database)
    if any(digest in line for line in comments):
        print(f"PASS source: the map names the database's sha256 {digest[:12]}")
        passed += 1
    else:
        print(f"FAIL source: the map does not name the database's sha256 {digest[:12]}, so it is from another one")
        failed += 1

    # the scan shift script's trace: SCD sources through buffers, delay cells, inverters and lockup latches
    missing = [chain for chain in range(scan_shift.CHAINS) if chain not in chains]
    if missing:
        fail(f"the map has no chain {', '.join(map(str, missing))}")
    lengths = {chain: sum(1 for row in chains[chain] if row[2] != "lockup") for chain in range(scan_shift.CHAINS)}
    scan_paths = work / "scan_paths.txt"
    script = work / "scan_paths.tcl"
    script.write_text(f"read_db {{{database}}}\n" + scan_shift.scan_paths_tcl(scan_paths, [], work))
    scan_shift.run_logged(["openroad", "-exit", "-no_init", "-threads", "1", str(script)],
                          work / "scan_paths.log", deadline)
    if not scan_paths.is_file():
        fail("openroad wrote no scan paths")
    traced = scan_shift.chain_order(scan_paths, lengths)

    for chain in range(scan_shift.CHAINS):
        rows = [row for row in chains[chain] if row[2] != "lockup"]
        problems = []
        for index, row in enumerate(rows):
            if row[1] != str(index):
                problems.append(f"row {index} gives position {row[1]}")
                break
        for index, (row, (name, inverted)) in enumerate(zip(rows, traced[chain])):
            if row[3] != name:
                problems.append(f"position {index} is {row[3]} in the map and {name} in the trace")
                break
            if row[8] != str(int(inverted)):
                problems.append(f"position {index} is inverted {row[8]} in the map and {int(inverted)} in the trace")
                break
        if problems:
            print(f"FAIL chain {chain}: {'; '.join(problems)}")
            failed += 1
        else:
            lockups = len(chains[chain]) - len(rows)
            print(f"PASS chain {chain}: {len(rows)} positions in the same order, head included, "
                  f"{lockups} lockup {'latch' if lockups == 1 else 'latches'} beside them")
            passed += 1

    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
