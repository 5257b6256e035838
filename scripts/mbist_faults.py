#!/usr/bin/env python3
import argparse
import hashlib
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FAULT_LIST = ROOT / "tests" / "cases" / "mbist_faults.txt"
TESTBENCH = ROOT / "tb" / "mbist_fault_tb.sv"
MACRO_MODEL = ROOT / "tb" / "sram_macro_model.sv"
CLOCK_GATE_MODEL = ROOT / "tests" / "cases" / "clock_gate_model.v"

WORDS = 512
BANKS = 12
FILLS = (0, 1)

# March SS from "March SS: A Test for All Static Simple RAM Faults" (section 4.2); mbist
# applies the two elements of free order (w0 and the final r0) with the address rising
MARCH_SS = [
    (+1, ["w0"]),
    (+1, ["r0", "r0", "w0", "r0", "w1"]),
    (+1, ["r1", "r1", "w1", "r1", "w0"]),
    (-1, ["r0", "r0", "w0", "r0", "w1"]),
    (-1, ["r1", "r1", "w1", "r1", "w0"]),
    (+1, ["r0"]),
]

STATUS = re.compile(r"^BIST status ([0-9a-f]{8}) ")


def give_up(message):
    print(f"FAIL {message}")
    sys.exit(1)


class ListError(Exception):
    pass


# S of a primitive on one cell: a state, a read or a write
def parse_action(text):
    if text in ("0", "1"):
        return ("state", int(text), None)
    if re.fullmatch(r"r[01]", text):
        return ("read", int(text[1]), None)
    if re.fullmatch(r"[01]w[01]", text):
        return ("write", int(text[0]), int(text[2]))
    raise ListError(f"'{text}' is not 0, 1, r0, r1 or xwy")


def parse_cell(text):
    match = re.fullmatch(r"(\d+)\.(\d+)", text)
    if not match:
        raise ListError(f"'{text}' is not WORD.BIT")
    word, bit = int(match.group(1)), int(match.group(2))
    if word >= WORDS or bit >= 64:
        raise ListError(f"'{text}' is outside the macro")
    return word, bit


def parse_primitive(text, two_cell):
    parts = text.split("/")
    if len(parts) != 3:
        raise ListError(f"'{text}' is not S/F/R")
    cells = parts[0].split("_")
    if len(cells) != (2 if two_cell else 1):
        raise ListError(f"'{text}' does not match its aggressor column")
    victim = parse_action(cells[-1])
    aggressor = parse_action(cells[0]) if two_cell else None
    if aggressor and aggressor[0] != "state" and victim[0] != "state":
        raise ListError(f"'{text}' has operations on both cells")
    if parts[1] not in ("0", "1", "u", "d"):
        raise ListError(f"'{text}' has no F of 0, 1, u or d")
    if (victim[0] == "read") != (parts[2] in ("0", "1")) or parts[2] not in ("0", "1", "-"):
        raise ListError(f"'{text}' has an R that does not fit its S")
    value = 1 if parts[1] in ("1", "u") else 0
    read = int(parts[2]) if parts[2] != "-" else None
    return {"victim_action": victim, "aggressor_action": aggressor, "value": value, "read": read}


def read_list(path):
    runs = {}
    order = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        line = line.split("#")[0].strip()
        if not line:
            continue
        fields = line.split()
        try:
            if len(fields) != 7:
                raise ListError("needs 7 columns")
            name, fault_class, primitive, bank, victim, aggressor, expect = fields
            if not bank.isdigit() or int(bank) >= BANKS:
                raise ListError(f"bank '{bank}'")
            fault = parse_primitive(primitive, aggressor != "-")
            fault.update(fault_class=fault_class, text=primitive, bank=int(bank), victim=parse_cell(victim),
                         aggressor=parse_cell(aggressor) if aggressor != "-" else None)
            if fault["aggressor"] == fault["victim"]:
                raise ListError("aggressor and victim are one cell")
            # the expectation takes each fault alone, so faults of one run share no cell
            cells = {(fault["bank"], cell) for cell in (fault["victim"], fault["aggressor"]) if cell}
            for other in runs.get(name, {}).get("faults", []):
                if cells & {(other["bank"], cell) for cell in (other["victim"], other["aggressor"]) if cell}:
                    raise ListError("shares a cell with another fault of its run, which makes them linked")
            if name not in runs:
                if order and order[-1] != name and name in order:
                    raise ListError(f"rows of run {name} are apart")
                runs[name] = {"name": name, "faults": [], "expect": None}
                order.append(name)
            elif name != order[-1]:
                raise ListError(f"rows of run {name} are apart")
            runs[name]["faults"].append(fault)
            if expect != "-":
                match = re.fullmatch(r"(\d+)/(\d+)/(\d+)", expect)
                if not match or runs[name]["expect"]:
                    raise ListError(f"expect '{expect}'")
                runs[name]["expect"] = tuple(int(group) for group in match.groups())
        except ListError as error:
            give_up(f"{path}:{number}: {error}")
    if not order:
        give_up(f"{path} lists no run")
    return [runs[name] for name in order]


def matches(action, value, operation):
    kind, old, new = action
    if kind == "write":
        return operation[0] == "w" and value == old and int(operation[1]) == new
    if kind == "read":
        return operation[0] == "r" and value == old
    return False


# first failing read of one fault, from the two cells alone, as (operation, word) or None
def first_failure(fault, fill):
    victim_word = fault["victim"][0]
    aggressor_word = fault["aggressor"][0] if fault["aggressor"] else None
    victim_action = fault["victim_action"]
    aggressor_action = fault["aggressor_action"]
    cells = {"victim": fill, "aggressor": fill}

    def apply_states():
        if victim_action[0] != "state" or (aggressor_action and aggressor_action[0] != "state"):
            return
        if cells["victim"] == victim_action[1] and (not aggressor_action or cells["aggressor"] == aggressor_action[1]):
            cells["victim"] = fault["value"]

    # the run's first access is word 0, and state primitives act after every access
    words = sorted({victim_word} | ({aggressor_word} if aggressor_word is not None else set()))
    if words[0] != 0:
        apply_states()

    operation_index = 0
    for direction, operations in MARCH_SS:
        for word in (words if direction > 0 else list(reversed(words))):
            for step, operation in enumerate(operations):
                on_victim = word == victim_word
                on_aggressor = word == aggressor_word
                if not aggressor_action:
                    sensitized = on_victim and matches(victim_action, cells["victim"], operation)
                elif aggressor_action[0] == "state":
                    sensitized = (cells["aggressor"] == aggressor_action[1] and on_victim
                                  and matches(victim_action, cells["victim"], operation))
                else:
                    sensitized = (cells["victim"] == victim_action[1] and on_aggressor
                                  and matches(aggressor_action, cells["aggressor"], operation))

                read = cells["victim"]
                if operation[0] == "w":
                    if on_victim:
                        cells["victim"] = int(operation[1])
                    if on_aggressor:
                        cells["aggressor"] = int(operation[1])
                if sensitized:
                    cells["victim"] = fault["value"]
                    if fault["read"] is not None:
                        read = fault["read"]
                if operation[0] == "r" and on_victim and read != int(operation[1]):
                    return operation_index + step, word
                apply_states()
        operation_index += len(operations)
    return None


# core cycles from the start of the run to an operation on a word
def operation_time(operation, word):
    start = 0
    for direction, operations in MARCH_SS:
        if operation < start + len(operations):
            position = word if direction > 0 else WORDS - 1 - word
            return (start * WORDS) + position * len(operations) + operation - start
        start += len(operations)
    raise ValueError(operation)


# the status a run must give: the earliest failure, and the lowest bank within its cycle
def expected_result(run, fill):
    failures = []
    for fault in run["faults"]:
        failure = first_failure(fault, fill)
        if failure:
            failures.append((operation_time(*failure), fault["bank"], failure[1], failure[0]))
    if not failures:
        return None
    _, bank, word, operation = min(failures)
    return bank, word, operation


def kit_files():
    if "PDK_ROOT" not in os.environ:
        give_up("PDK_ROOT is not set")
    kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref"
    files = {
        "liberty": kit / "sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib",
        "pads": kit / "sg13g2_io/verilog/sg13g2_io.v",
    }
    for path in files.values():
        if not path.is_file():
            give_up(f"kit file {path} is missing")
    return files


def run_logged(command, log, timeout):
    with open(log, "w") as log_file:
        try:
            result = subprocess.run(command, stdout=log_file, stderr=subprocess.STDOUT, timeout=timeout, cwd=ROOT)
        except subprocess.TimeoutExpired:
            give_up(f"{command[0]} ran past {timeout:.0f} s, see {log}")
    if result.returncode != 0:
        print(Path(log).read_text()[-3000:], end="")
        give_up(f"{command[0]} returned {result.returncode}, see {log}")


# The bench is rebuilt only when a source or the command changes, so that several lists can
# share one build.
def build_bench(work, kit, timeout):
    work.mkdir(parents=True, exist_ok=True)
    cell_models = work / "kit_cells.v"
    run_logged(["yosys", "-q", "-p",
                f"read_liberty -ignore_miss_func {kit['liberty']}; write_verilog -noattr {cell_models}"],
               work / "yosys.log", timeout)

    design = [str(ROOT / name) for name in (ROOT / "rtl" / "files.f").read_text().split()]
    sources = design + [str(cell_models), str(CLOCK_GATE_MODEL), str(kit["pads"]), str(MACRO_MODEL), str(TESTBENCH)]
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
               "-Wno-SPECIFYIGN", "-DFUNCTIONAL", "--x-initial", "unique", "--x-assign", "unique", "-j", "1",
               "--Mdir", str(work / "obj"), "--top-module", "mbist_fault_tb", "-o", "bench",
               f"-I{ROOT / 'tb'}", f"-I{ROOT / 'rtl'}", *sources]

    digest = hashlib.sha256(" ".join(command).encode())
    for source in sources:
        digest.update(Path(source).read_bytes())
    stamp = work / "bench.hash"
    bench = work / "obj" / "bench"
    if bench.is_file() and stamp.is_file() and stamp.read_text() == digest.hexdigest():
        print(f"bench: unchanged, {bench}")
        return bench
    if (work / "obj").exists():
        shutil.rmtree(work / "obj")
    stamp.unlink(missing_ok=True)
    started = time.monotonic()
    run_logged(command, work / "build.log", timeout)
    if not bench.is_file():
        give_up(f"verilator left no bench, see {work / 'build.log'}")
    stamp.write_text(digest.hexdigest())
    print(f"bench: built in {time.monotonic() - started:.0f} s")
    return bench


def plusargs(run, fill):
    entries = []
    for fault in run["faults"]:
        entry = f"{fault['bank']},{fault['victim'][0]},{fault['victim'][1]},{fault['text']}"
        if fault["aggressor"]:
            entry += f",{fault['aggressor'][0]},{fault['aggressor'][1]}"
        entries.append(entry)
    arguments = [f"+sram_fill={fill}"]
    if entries:
        arguments.append("+sram_primitive=" + ":".join(entries))
    return arguments


# one simulation; returns the status word, or a reason why the run gave none
def simulate(bench, run, fill, log, timeout):
    command = [str(bench), "+verilator+seed+1", *plusargs(run, fill)]
    with open(log, "w") as log_file:
        log_file.write(" ".join(command) + "\n")
        log_file.flush()
        try:
            result = subprocess.run(command, stdout=log_file, stderr=subprocess.STDOUT, timeout=timeout, cwd=ROOT)
        except subprocess.TimeoutExpired:
            return None, f"ran past {timeout:.0f} s"
    text = Path(log).read_text()
    status = [int(match.group(1), 16) for match in map(STATUS.match, text.splitlines()) if match]
    placed = len(re.findall(r"^bank \d+ macro: <", text, re.MULTILINE))
    if result.returncode != 0:
        return None, f"bench returned {result.returncode}"
    if "%Error" in text or "BENCH FAIL" in text or "BENCH PASS" not in text:
        return None, "bench did not pass"
    if len(status) != 1:
        return None, "no status line"
    if placed != len(run["faults"]):
        return None, f"{placed} of {len(run['faults'])} primitives placed"
    return status[0], None


def cell_text(fault):
    text = "{}.{}".format(*fault["victim"])
    if fault["aggressor"]:
        text += ",{}.{}".format(*fault["aggressor"])
    return text


def describe(result):
    return "pass" if result is None else "{}/{}/{}".format(*result)


def judge(run, fill, status):
    expected = expected_result(run, fill)
    done, passed, failed = status & 1, (status >> 1) & 1, (status >> 2) & 1
    reported = None if passed else ((status >> 3) & 0xF, (status >> 7) & 0x1FF, (status >> 16) & 0x1F)
    notes = []
    if not done or passed == failed or (status >> 21) & 1 or status >> 22:
        notes.append(f"status {status:08x}")
    if not run["faults"]:
        return expected, reported, "pass" if reported is None and not notes else "MISREPORT", "; ".join(notes)
    if expected is None:
        verdict = "ESCAPE" if reported is None else "MISREPORT"
        notes.append("not detected by the expected sequence")
    elif reported is None:
        verdict = "ESCAPE"
    elif reported != expected or (run["expect"] and reported != run["expect"]):
        verdict = "MISREPORT"
    else:
        verdict = "detected"
    if run["expect"] and run["expect"] != expected:
        notes.append(f"listed {describe(run['expect'])}")
    if notes and verdict == "detected":
        verdict = "MISREPORT"
    return expected, reported, verdict, "; ".join(notes)


def main():
    parser = argparse.ArgumentParser(description="March SS fault primitives through the RTL MBIST")
    parser.add_argument("fault_list", nargs="?", default=str(FAULT_LIST))
    parser.add_argument("--work", default=str(ROOT / "build" / "mbist_faults"), help="build and run directory")
    parser.add_argument("--budget", type=float, default=1200.0, help="seconds for the whole check")
    arguments = parser.parse_args()

    started = time.monotonic()
    for tool in ("verilator", "yosys", "make"):
        if shutil.which(tool) is None:
            give_up(f"{tool} is not on PATH")
    fault_list = Path(arguments.fault_list).resolve()
    if not fault_list.is_file():
        give_up(f"{fault_list} is missing")
    for path in (TESTBENCH, MACRO_MODEL, CLOCK_GATE_MODEL):
        if not path.is_file():
            give_up(f"{path} is missing")
    runs = read_list(fault_list)
    kit = kit_files()

    work = Path(arguments.work).resolve()
    bench = build_bench(work, kit, arguments.budget)
    logs = work / fault_list.stem
    if logs.exists():
        shutil.rmtree(logs)
    logs.mkdir(parents=True)

    # a run without faults first, which must pass
    fault_free = {"name": "fault_free", "faults": [], "expect": None}
    rows = []
    for run in [fault_free] + runs:
        for fill in FILLS:
            remaining = arguments.budget - (time.monotonic() - started)
            if remaining < 1.0:
                give_up(f"the check ran past its budget of {arguments.budget:.0f} s")
            log = logs / f"{run['name']}.fill{fill}.log"
            status, problem = simulate(bench, run, fill, log, min(remaining, 120.0))
            classes = sorted({fault["fault_class"] for fault in run["faults"]}) or ["none"]
            primitives = " ".join(f"{fault['bank']}:<{fault['text']}>@{cell_text(fault)}" for fault in run["faults"]) or "-"
            if problem:
                rows.append((run, fill, classes, primitives, "-", "-", "ERROR", f"{problem}, see {log}"))
                continue
            expected, reported, verdict, note = judge(run, fill, status)
            rows.append((run, fill, classes, primitives, describe(expected), describe(reported), verdict, note))

    # table of every run
    header = ("run", "fill", "faults (bank:<primitive>@victim,aggressor)", "expected", "reported", "verdict")
    lines = [header] + [(row[0]["name"], str(row[1]), row[3], row[4], row[5], row[6] + (f" ({row[7]})" if row[7] else ""))
                        for row in rows]
    widths = [max(len(line[column]) for line in lines) for column in range(len(header) - 1)]
    table = ["  ".join(value.ljust(width) for value, width in zip(line, widths)) + "  " + line[-1] for line in lines]

    # summary by class, single runs only; runs with several faults count under "several banks"
    summary = {}
    for run, fill, classes, primitives, expected, reported, verdict, note in rows:
        if not run["faults"]:
            continue
        if len(run["faults"]) > 1:
            key = "several faults"
        else:
            fault = run["faults"][0]
            key = fault["fault_class"]
        entry = summary.setdefault(key, {"primitives": set(), "runs": 0, "detected": 0, "escaped": 0,
                                         "misreported": 0, "errors": 0})
        for fault in run["faults"]:
            side = ""
            if fault["aggressor"]:
                side = " below" if fault["aggressor"][0] < fault["victim"][0] else " above"
            entry["primitives"].add(fault["text"] + side if len(run["faults"]) == 1 else run["name"])
        entry["runs"] += 1
        entry[{"detected": "detected", "ESCAPE": "escaped", "MISREPORT": "misreported"}.get(verdict, "errors")] += 1
    summary_lines = ["class           primitives  runs  detected  escaped  misreported  errors"]
    for key, entry in summary.items():
        summary_lines.append(f"{key:<15} {len(entry['primitives']):>10}  {entry['runs']:>4}  {entry['detected']:>8}  "
                             f"{entry['escaped']:>7}  {entry['misreported']:>11}  {entry['errors']:>6}")

    bad = [row for row in rows if row[6] not in ("detected", "pass")]
    elapsed = time.monotonic() - started
    report = [f"# generated by scripts/mbist_faults.py from {fault_list.relative_to(ROOT) if fault_list.is_relative_to(ROOT) else fault_list}",
              ""] + table + [""] + summary_lines + ["",
              f"{len(rows)} simulations, {len(bad)} escaped, misreported or failed, {elapsed:.0f} s"]
    table_path = work / f"{fault_list.stem}.txt"
    table_path.write_text("\n".join(report) + "\n")

    print("\n".join(summary_lines))
    for row in bad:
        print(f"FAIL {row[0]['name']} fill {row[1]}: {row[6]}, expected {row[4]}, reported {row[5]}"
              + (f" ({row[7]})" if row[7] else ""))
    print(f"{len(rows)} simulations, {len(bad)} escaped, misreported or failed, {elapsed:.0f} s; table in {table_path}")
    sys.exit(1 if bad else 0)


if __name__ == "__main__":
    main()
