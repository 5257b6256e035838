#!/usr/bin/env python3
import argparse
import os
import random
import re
import shutil
import signal
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
TESTBENCH = CASES / "scan_shift_tb.sv"
HAND_MODELS = CASES / "scan_shift_cells.v"
CHAINS = 8
MARGIN = 512
MIN_WINDOW = 64
REPORT_LINE = re.compile(r"^(\d+)\s+(\S+)\s+(\S+)\s+(\d+)\s+(\d+)\s+(.+)$")
INSTANCE_LINE = re.compile(r"^\s*(\w+)\s+(?:\\(\S+)|([A-Za-z_][\w$]*))\s*\(")
TEST_CLOCK_PAD = "u_pad_tck"


def give_up(message):
    print(f"FAIL {message}")
    print("0 passed, 1 failed")
    sys.exit(1)


def kit_files():
    if not os.environ.get("PDK_ROOT"):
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


def run_logged(command, log, deadline, cwd=None):
    # running past the budget counts as a failed run; the whole process group goes, since
    # verilator leaves its compiler and make behind otherwise
    timeout = max(deadline - time.monotonic(), 1.0)
    with open(log, "w") as log_file:
        process = subprocess.Popen(command, stdout=log_file, stderr=subprocess.STDOUT, cwd=cwd,
                                   start_new_session=True)
        try:
            returncode = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            give_up(f"{Path(command[0]).name} ran past the time budget, see {log}")
    if returncode != 0:
        print(Path(log).read_text()[-3000:], end="")
        give_up(f"{Path(command[0]).name} returned {returncode}, see {log}")


def chain_lengths(report):
    lengths = {}
    for line in report.read_text().splitlines():
        match = REPORT_LINE.match(line.strip())
        if match:
            lengths[int(match.group(1))] = int(match.group(4))
    missing = [chain for chain in range(CHAINS) if chain not in lengths]
    if missing:
        give_up(f"{report} has no line for chain {', '.join(map(str, missing))}")
    return lengths


def flip_flops(liberty, clock_roots):
    # Liberty ff cells outside the test clock domain, split by whether they have a scan input
    scan_cells = set()
    plain_cells = set()
    cell = None
    pins = set()
    is_flop = False

    def close_cell():
        if cell and is_flop:
            (scan_cells if "SCD" in pins else plain_cells).add(cell)

    with open(liberty) as liberty_file:
        for line in liberty_file:
            match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                close_cell()
                cell = match.group(1)
                pins = set()
                is_flop = False
                continue
            match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                pins.add(match.group(1))
            elif re.match(r"\s*ff\s*\(", line):
                is_flop = True
    close_cell()

    scan = 0
    plain = []
    test_clock = 0
    for line in clock_roots.read_text().splitlines():
        master, root, name = line.split(" ", 2)
        if master not in scan_cells and master not in plain_cells:
            continue
        if root == TEST_CLOCK_PAD:
            test_clock += 1
        elif master in scan_cells:
            scan += 1
        else:
            plain.append(name)
    return scan, plain, test_clock


def write_netlist(database, netlist, clock_roots, work, deadline):
    # bond pads, pad fillers, corners and core fill have no function
    script = work / "write_netlist.tcl"
    script.write_text(f"""read_db {{{database}}}
set removed {{}}
foreach lib [[ord::get_db] getLibs] {{
  foreach master [$lib getMasters] {{
    set type [$master getType]
    if {{[string match COVER* $type] || [string match *SPACER $type] || [string match ENDCAP* $type] ||
        $type eq "CORE_WELLTAP" || $type eq "CORE_ANTENNACELL"}} {{
      lappend removed [$master getName]
    }}
  }}
}}
write_verilog -remove_cells $removed {{{netlist}}}

# clock root of every register, through the clock tree and clock gates
set roots [open {{{clock_roots}}} w]
foreach inst [[ord::get_db_block] getInsts] {{
  set clock [$inst findITerm CLK]
  if {{$clock eq "NULL" || [$clock getNet] eq "NULL"}} {{
    continue
  }}
  set net [$clock getNet]
  set visited {{}}
  set root ""
  while {{$root eq ""}} {{
    if {{[info exists root_of($net)]}} {{
      set root $root_of($net)
      break
    }}
    lappend visited $net
    set driver ""
    foreach iterm [$net getITerms] {{
      if {{[$iterm isOutputSignal]}} {{
        set driver [$iterm getInst]
        break
      }}
    }}
    if {{$driver eq ""}} {{
      set root [$net getName]
    }} elseif {{[string match sg13g2_IOPad* [[$driver getMaster] getName]]}} {{
      set root [$driver getName]
    }} elseif {{[regexp {{^sg13g2_(buf|inv)_}} [[$driver getMaster] getName]]}} {{
      set net [[$driver findITerm A] getNet]
    }} elseif {{[string match sg13g2_*lgcp_* [[$driver getMaster] getName]]}} {{
      set net [[$driver findITerm CLK] getNet]
    }} else {{
      set root [$driver getName]
    }}
  }}
  foreach net $visited {{
    set root_of($net) $root
  }}
  puts $roots "[[$inst getMaster] getName] $root [$inst getName]"
}}
close $roots
""")
    run_logged(["openroad", "-exit", "-no_init", "-threads", "1", str(script)],
               work / "write_netlist.log", deadline)
    if not netlist.is_file() or netlist.stat().st_size == 0 or not clock_roots.is_file():
        give_up(f"openroad wrote no netlist from {database}")


def stimulus_words(lengths):
    # independent pseudo-random bits for every chain, so a chain fed from another one fails
    shift_cycles = max(lengths.values()) + MARGIN
    streams = [random.Random(1000 + chain) for chain in range(CHAINS)]
    words = []
    for phase in ("load", "capture", "unload"):
        count = 1 if phase == "capture" else shift_cycles
        enable = 0 if phase == "capture" else 1
        for _ in range(count):
            bits = sum(streams[chain].getrandbits(1) << chain for chain in range(CHAINS))
            words.append((enable << CHAINS) | bits)
    return words, shift_cycles


def first_delay(inputs, outputs, start, end):
    # smallest d with outputs[m] == inputs[m - d] for every m in [start + d, end)
    for delay in range(0, end - start - MIN_WINDOW + 1):
        if outputs[start + delay:end] == inputs[start:end - delay]:
            return delay
    return None


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation through every chain")
    parser.add_argument("database", nargs="?", default="build/knifefish/3_place.odb",
                        help="placed or routed OpenROAD database")
    parser.add_argument("--report", help="chain report, reports/scan_chains.txt beside the database by default")
    parser.add_argument("--work", default="build/knifefish/scan_shift", help="scratch directory")
    parser.add_argument("--edit", help="sed script applied to a copy of the netlist before simulation")
    parser.add_argument("--jobs", type=int, default=2, help="compile jobs")
    parser.add_argument("--budget", type=float, default=600.0, help="seconds for the whole run")
    arguments = parser.parse_args()

    started = time.monotonic()
    deadline = started + arguments.budget
    for tool in ("openroad", "yosys", "verilator", "sed"):
        if shutil.which(tool) is None:
            give_up(f"{tool} is not on PATH")
    kit = kit_files()
    for path in (TESTBENCH, HAND_MODELS):
        if not path.is_file():
            give_up(f"{path} is missing")
    database = Path(arguments.database).resolve()
    if not database.is_file():
        give_up(f"database {arguments.database} is missing")
    report = Path(arguments.report) if arguments.report else database.parent / "reports" / "scan_chains.txt"
    if not report.is_file():
        give_up(f"chain report {report} is missing")
    lengths = chain_lengths(report)
    edit = None
    if arguments.edit:
        edit = Path(arguments.edit).resolve()
        if not edit.is_file():
            give_up(f"edit script {arguments.edit} is missing")

    work = Path(arguments.work).resolve()
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)

    # netlist and cell models
    netlist = work / "knifefish.v"
    clock_roots = work / "clock_roots.txt"
    write_netlist(database, netlist, clock_roots, work, deadline)
    if edit:
        edited = work / "knifefish_edited.v"
        with open(edited, "w") as edited_file:
            if subprocess.run(["sed", "-f", str(edit), str(netlist)], stdout=edited_file).returncode != 0:
                give_up(f"sed could not apply {edit.name}")
        if edited.read_bytes() == netlist.read_bytes():
            give_up(f"{edit.name} changed nothing in the netlist")
        netlist = edited
    cell_models = work / "kit_cells.v"
    run_logged(["yosys", "-q", "-l", str(work / "yosys.log"), "-p",
                f"read_liberty -ignore_miss_func {kit['liberty']}; write_verilog -noattr {cell_models}"],
               work / "yosys_run.log", deadline)
    prepared = time.monotonic()

    # compile
    binary_dir = work / "obj"
    # The pads' inout pin on a top-level input is an ASSIGNIN error, demoted here because the
    # testbench drives the port. Unoptimized C++ halves the build and the run stays short.
    run_logged(["verilator", "--binary", "--timing", "--top-module", "scan_shift_tb",
                "-DFUNCTIONAL", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
                "-Wno-UNOPTFLAT", "-Wno-ASSIGNIN", "-Wno-SPECIFYIGN", "-Wno-TIMESCALEMOD",
                "--output-split", "20000", "--output-split-cfuncs", "2000",
                "-j", str(arguments.jobs), "--Mdir", str(binary_dir), "-o", "scan_shift_sim",
                "-CFLAGS", "-O0",
                str(TESTBENCH), str(netlist), str(cell_models), str(HAND_MODELS),
                str(kit["pads"]), str(kit["sram"]), str(kit["sram_core"])],
               work / "compile.log", deadline)
    compiled = time.monotonic()

    # simulate
    words, shift_cycles = stimulus_words(lengths)
    stimulus = work / "stimulus.mem"
    stimulus.write_text("".join(f"{word:03x}\n" for word in words))
    observed_path = work / "observed.mem"
    simulation_log = work / "simulation.log"
    run_logged([str(binary_dir / "scan_shift_sim"), f"+stimulus={stimulus}", f"+observed={observed_path}",
                f"+cycles={len(words)}"], simulation_log, deadline)
    finished = time.monotonic()
    log_text = simulation_log.read_text()
    if f"cycles {len(words)}" not in log_text or not observed_path.is_file():
        print(log_text[-3000:], end="")
        give_up(f"the simulation stopped early, see {simulation_log}")
    observed = [int(line, 16) for line in observed_path.read_text().split()]
    if len(observed) != len(words):
        give_up(f"{len(observed)} strobes for {len(words)} cycles")

    print(f"netlist {netlist.name}, {sum(lengths.values())} flops in the report, {shift_cycles} shift "
          f"cycles each way, prepared {prepared - started:.0f} s, compiled {compiled - prepared:.0f} s, "
          f"simulated {finished - compiled:.0f} s")

    passed = 0
    failed = 0

    # every flop outside the tck domain on a chain
    scan_flops, plain_flops, test_clock_flops = flip_flops(kit["liberty"], clock_roots)
    listed = sum(lengths.values())
    if plain_flops or scan_flops != listed:
        unscanned = f", {len(plain_flops)} without a scan input (first {plain_flops[0]})" if plain_flops else ""
        print(f"FAIL coverage: {scan_flops} scan flops outside the tck domain, {listed} in the report"
              f"{unscanned}, {test_clock_flops} flops on tck")
        failed += 1
    else:
        print(f"PASS coverage: {scan_flops} scan flops outside the tck domain and in the report, "
              f"no other flop outside it, {test_clock_flops} flops on tck")
        passed += 1

    # TAP entry
    match = re.search(r"^capture_ir ([01]{4})$", log_text, re.MULTILINE)
    if match and match.group(1) == "0001":
        print("PASS tap: Capture-IR 0001")
        passed += 1
    else:
        print(f"FAIL tap: Capture-IR {match.group(1) if match else 'not read'}, 0001 expected")
        failed += 1

    # chains
    capture = shift_cycles
    total = len(words)
    for chain in range(CHAINS):
        inputs = "".join(str((word >> chain) & 1) for word in words)
        outputs = "".join(str((word >> chain) & 1) for word in observed)
        expected = lengths[chain]
        load = first_delay(inputs, outputs, 0, capture + 1)
        unload = first_delay(inputs, outputs, capture + 1, total)
        problems = []
        if load is None:
            held = set(outputs[:capture + 1])
            detail = f" (output held at {held.pop()})" if len(held) == 1 else ""
            problems.append(f"no shift delay up to {capture + 1 - MIN_WINDOW} cycles matches{detail}")
        elif load != expected:
            problems.append(f"measured {load} flops")
        if unload is None:
            problems.append("no delay matches after the capture")
        elif unload != expected:
            problems.append(f"measured {unload} flops after the capture")
        changed = None
        if load == expected:
            captured = outputs[capture + 1:capture + 1 + expected]
            shifted = inputs[capture + 1 - expected:capture + 1]
            changed = sum(a != b for a, b in zip(captured, shifted))
            if changed == 0:
                problems.append("the capture pulse shifted the chain")
        if problems:
            print(f"FAIL chain {chain}: {', '.join(problems)}, the report gives {expected}")
            failed += 1
        else:
            print(f"PASS chain {chain}: measured {load} flops, the report gives {expected}, "
                  f"{unload} after the capture, which differs from a shift in {changed} bits")
            passed += 1

    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
