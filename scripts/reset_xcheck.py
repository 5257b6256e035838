#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
TESTBENCH = CASES / "reset_xcheck_tb.sv"
SIGNAL_LIST = CASES / "reset_xcheck_signals.txt"
HAND_MODELS = CASES / "clock_gate_model.v"
FAULT_PATCH = CASES / "reset_xcheck_fault.patch"
SUMMARY = re.compile(r"^(\d+) passed, (\d+) failed$")


def give_up(message):
    print(f"FAIL {message}")
    print("0 passed, 1 failed")
    sys.exit(1)


def kit_files():
    if "PDK_ROOT" not in os.environ:
        give_up("PDK_ROOT is not set")
    kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref"
    files = {
        "liberty": kit / "sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib",
        "pads": kit / "sg13g2_io/verilog/sg13g2_io.v",
        "sram": kit / "sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v",
        "sram_core": kit / "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    }
    for path in files.values():
        if not path.is_file():
            give_up(f"kit file {path} is missing")
    return files


def run_logged(command, log, deadline):
    # running past the budget counts as a failed run
    timeout = max(deadline - time.monotonic(), 1.0)
    with open(log, "w") as log_file:
        try:
            result = subprocess.run(command, stdout=log_file, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            give_up(f"{command[0]} ran past the time budget, see {log}")
    if result.returncode != 0:
        print(Path(log).read_text()[-3000:], end="")
        give_up(f"{command[0]} returned {result.returncode}, see {log}")


def expand_signals():
    names = []
    for line in SIGNAL_LIST.read_text().splitlines():
        line = line.split("#")[0].strip()
        if not line:
            continue
        pending = [line]
        while pending:
            name = pending.pop(0)
            match = re.search(r"\[(\d+):(\d+)\]", name)
            if not match:
                names.append(name)
                continue
            for index in range(int(match.group(1)), int(match.group(2)) + 1):
                pending.append(name[:match.start()] + f"[{index}]" + name[match.end():])
    return names


def sequential_cells(liberty):
    cells = set()
    cell = None
    with open(liberty) as liberty_file:
        for line in liberty_file:
            match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
            elif cell and re.match(r"\s*(ff|latch)\s*\(", line):
                cells.add(cell)
    return cells


def netlist_flops(netlist, sequential):
    # flops by register name, from instances named <name>_reg or <name>[i]_reg
    flops = {}
    instance = re.compile(r"^\s*(\w+)\s+(?:\\(\S+)|([A-Za-z_][\w$]*))\s*\(")
    with open(netlist) as netlist_file:
        for line in netlist_file:
            match = instance.match(line)
            if not match or match.group(1) not in sequential:
                continue
            name = match.group(2) or match.group(3)
            register = re.fullmatch(r"(.+?)(\[\d+\])?_reg", name)
            if register:
                flops.setdefault(register.group(1), []).append(name)
    return flops


def listed_checks(names, netlist, sequential, work):
    lines = []
    if netlist is None:
        references = [(name, f"dut.{name}") for name in names]
    else:
        flops = netlist_flops(netlist, sequential)
        references = []
        unmatched = []
        for name in names:
            if name not in flops:
                unmatched.append(name)
            for flop in sorted(flops.get(name, [])):
                references.append((flop, f"dut.\\{flop} .Q"))
        (work / "unmatched.txt").write_text("".join(f"{name}\n" for name in unmatched))
        print(f"netlist: {len(references)} flops for {len(names) - len(unmatched)} of {len(names)} "
              f"listed signals, the others are not flops there (unmatched.txt)")
        if not references:
            give_up(f"no listed register found as a flop in {netlist}")

    lines.append(f"localparam int LISTED_COUNT = {len(references)};")
    lines.append("bit listed_failed [LISTED_COUNT];")
    lines.append("")
    lines.append("task automatic check_listed;")
    for index, (name, reference) in enumerate(references):
        lines.append(f"  if ($isunknown({reference}))")
        lines.append(f"    report_unknown(listed_failed[{index}], \"{name}\", "
                     f"$sformatf(\"%b\", {reference}));")
    lines.append("endtask")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Four-state check of the outputs after reset")
    parser.add_argument("netlist", nargs="?", help="gate-level netlist; the RTL when left out")
    parser.add_argument("--fault", action="store_true",
                        help="run the RTL with the deliberate fault patch and expect a failure")
    parser.add_argument("--work", help="scratch directory, under build/ by default")
    parser.add_argument("--budget", type=float, default=120.0, help="seconds for the whole run")
    arguments = parser.parse_args()

    for tool in ("iverilog", "vvp", "yosys", "patch"):
        if shutil.which(tool) is None:
            give_up(f"{tool} is not on PATH")
    kit = kit_files()
    for path in (TESTBENCH, SIGNAL_LIST, HAND_MODELS, FAULT_PATCH):
        if not path.is_file():
            give_up(f"{path} is missing")

    if arguments.netlist and arguments.fault:
        give_up("the fault patch applies to the RTL only")
    netlist = None
    if arguments.netlist:
        netlist = Path(arguments.netlist).resolve()
        if not netlist.is_file() or netlist.stat().st_size == 0:
            give_up(f"netlist {arguments.netlist} is missing or empty")

    mode = "fault" if arguments.fault else ("netlist" if netlist else "rtl")
    work = Path(arguments.work) if arguments.work else ROOT / "build" / "knifefish" / "reset_xcheck"
    work = (work / mode).resolve()
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    started = time.monotonic()
    deadline = started + arguments.budget

    # cell models from the Liberty
    cell_models = work / "kit_cells.v"
    run_logged(["yosys", "-q", "-l", str(work / "yosys.log"), "-p",
                f"read_liberty -ignore_miss_func {kit['liberty']}; write_verilog -noattr {cell_models}"],
               work / "yosys_run.log", deadline)

    # design sources
    if netlist:
        design = [str(netlist)]
    else:
        rtl_root = ROOT
        if arguments.fault:
            shutil.copytree(ROOT / "rtl", work / "rtl")
            run_logged(["patch", "--batch", "-p1", "-d", str(work), "-i", str(FAULT_PATCH)],
                       work / "patch.log", deadline)
            rtl_root = work
        files = (ROOT / "rtl" / "files.f").read_text().split()
        design = [str(rtl_root / name) for name in files]

    names = expand_signals()
    (work / "reset_xcheck_listed.svh").write_text(
        listed_checks(names, netlist, sequential_cells(kit["liberty"]), work))

    # compile and run
    compiled = work / "reset_xcheck.vvp"
    run_logged(["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "reset_xcheck_tb", "-I", str(work),
                "-o", str(compiled), str(TESTBENCH), *design, str(cell_models), str(HAND_MODELS),
                str(kit["sram"]), str(kit["sram_core"]), str(kit["pads"])],
               work / "compile.log", deadline)
    compile_seconds = time.monotonic() - started

    simulation_log = work / "simulation.log"
    run_logged(["vvp", "-n", str(compiled)], simulation_log, deadline)
    total_seconds = time.monotonic() - started

    summary = None
    for line in simulation_log.read_text().splitlines():
        if line.startswith("FAIL "):
            print(line)
        match = SUMMARY.match(line)
        if match:
            summary = (int(match.group(1)), int(match.group(2)))
    if summary is None:
        give_up(f"no result line in {simulation_log}")

    passed, failed = summary
    print(f"{mode}: {compile_seconds:.1f} s to compile, {total_seconds:.1f} s in all")
    print(f"{passed} passed, {failed} failed")

    if arguments.fault:
        if failed == 0:
            print(f"{FAULT_PATCH.name}: passed the check but must fail")
            sys.exit(1)
        print(f"{FAULT_PATCH.name}: fails as it must")
        sys.exit(0)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
