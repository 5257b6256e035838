#!/usr/bin/env python3
import argparse
import hashlib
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
HAND_MODELS = CASES / "clock_gate_model.v"
CHAINS = 8
MARGIN = 512
MIN_WINDOW = 64
REPORT_LINE = re.compile(r"^(\d+)\s+(\S+)\s+(\S+)\s+(\d+)\s+(\d+)\s+(\d+)\s+(.+)$")
HEAD_NAME = re.compile(r"^scan_head_\d+$")
INSTANCE_LINE = re.compile(r"^\s*(\w+)\s+(?:\\(\S+)|([A-Za-z_][\w$]*))\s*\(")
TEST_CLOCK_PAD = "u_pad_tck"
# spare flops of the base layers, with their clock tied low until a change uses them; a used one
# is clocked from the tree and is a scan flop like any other
SPARE_NAME = re.compile(r"^spare_\d+_")
PATTERNS = 4
OBSERVE_REGISTER = "observe_register"
FAULT_LINE = re.compile(r"^(net|pin)\s+(\S+)\s+(\S+)\s+([01])$")
PLAIN_NAME = re.compile(r"^[A-Za-z_][\w$]*$")
BUS_PIN = re.compile(r"^(\w+)\[(\d+)\]$")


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
    # shift length of each chain (its head flop and scan flops), and the report's totals
    lengths = {}
    heads = 0
    scan_flops = 0
    for line in report.read_text().splitlines():
        match = REPORT_LINE.match(line.strip())
        if match:
            lengths[int(match.group(1))] = int(match.group(4)) + int(match.group(5))
            heads += int(match.group(4))
            scan_flops += int(match.group(5))
    missing = [chain for chain in range(CHAINS) if chain not in lengths]
    if missing:
        give_up(f"{report} has no line for chain {', '.join(map(str, missing))}")
    return lengths, heads, scan_flops


def database_hash(database):
    digest = hashlib.sha256()
    with open(database, "rb") as database_file:
        for block in iter(lambda: database_file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def names_database(chain_map, digest):
    with open(chain_map) as map_file:
        return any(line.startswith("#") and digest in line for line in map_file)


def map_lengths(chain_map, database):
    # shift length of each chain from a chain map of this very database, lockup latches aside
    digest = database_hash(database)
    if not names_database(chain_map, digest):
        give_up(f"{chain_map} does not name the sha256 {digest[:12]} of {database.name}")
    lines = chain_map.read_text().splitlines()
    lengths = {}
    heads = 0
    scan_flops = 0
    for line in lines:
        if not line or line.startswith("#") or line.startswith("chain,"):
            continue
        fields = line.split(",")
        if len(fields) != 9 or not fields[0].isdigit() or fields[2] not in ("head", "flop", "lockup"):
            give_up(f"{chain_map}: cannot read '{line}'")
        if fields[2] == "lockup":
            continue
        lengths[int(fields[0])] = lengths.get(int(fields[0]), 0) + 1
        heads += fields[2] == "head"
        scan_flops += fields[2] == "flop"
    missing = [chain for chain in range(CHAINS) if chain not in lengths]
    if missing:
        give_up(f"{chain_map} has no row for chain {', '.join(map(str, missing))}")
    return lengths, heads, scan_flops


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
    heads = 0
    plain = []
    test_clock = 0
    spares = 0
    used_spares = 0
    for line in clock_roots.read_text().splitlines():
        master, root, name = line.split(" ", 2)
        if master not in scan_cells and master not in plain_cells:
            continue
        spare = SPARE_NAME.match(plain_name(name))
        if spare and SPARE_NAME.match(plain_name(root)):
            spares += 1
        elif root == TEST_CLOCK_PAD:
            test_clock += 1
        elif master in scan_cells:
            scan += 1
            used_spares += bool(spare)
        elif HEAD_NAME.match(plain_name(name)):
            heads += 1
        else:
            plain.append(name)
    return scan, heads, plain, test_clock, spares, used_spares


def write_netlist(database, netlist, clock_roots, work, deadline, extra=""):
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
# nets named like an instance, as the final stage renames them
foreach net [[ord::get_db_block] getNets] {{
  if {{[[ord::get_db_block] findInst [$net getName]] ne "NULL"}} {{
    $net rename "[$net getName]_net"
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
""" + extra)
    run_logged(["openroad", "-exit", "-no_init", "-threads", "1", str(script)],
               work / "write_netlist.log", deadline)
    if not netlist.is_file() or netlist.stat().st_size == 0 or not clock_roots.is_file():
        give_up(f"openroad wrote no netlist from {database}")


def edit_netlist(netlist, edit, work):
    edited = work / "knifefish_edited.v"
    with open(edited, "w") as edited_file:
        if subprocess.run(["sed", "-f", str(edit), str(netlist)], stdout=edited_file).returncode != 0:
            give_up(f"sed could not apply {edit.name}")
    if edited.read_bytes() == netlist.read_bytes():
        give_up(f"{edit.name} changed nothing in the netlist")
    return edited


def write_cell_models(kit, work, deadline):
    cell_models = work / "kit_cells.v"
    run_logged(["yosys", "-q", "-l", str(work / "yosys.log"), "-p",
                f"read_liberty -ignore_miss_func {kit['liberty']}; write_verilog -noattr {cell_models}"],
               work / "yosys_run.log", deadline)
    return cell_models


def plain_name(name):
    return name.replace("\\", "")


def verilog_name(name):
    name = plain_name(name)
    return name if PLAIN_NAME.match(name) else f"\\{name} "


def read_fault(path):
    faults = []
    for line in path.read_text().splitlines():
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        match = FAULT_LINE.match(line)
        if not match:
            give_up(f"{path.name}: cannot read '{line}', expected 'net|pin INSTANCE PIN 0|1'")
        faults.append({"scope": match.group(1), "instance": match.group(2), "pin": match.group(3),
                       "value": int(match.group(4))})
    if len(faults) != 1:
        give_up(f"{path.name} holds {len(faults)} faults, exactly one is simulated per run")
    return faults[0]


def scan_paths_tcl(scan_paths, faults, work):
    # scan path source of every flop and of each faulted net, traced back through buffers,
    # inverters, delay cells and lockup latches
    return f"""
proc driver_of {{net}} {{
  foreach iterm [$net getITerms] {{
    if {{[$iterm isOutputSignal]}} {{
      return $iterm
    }}
  }}
  return {{}}
}}

proc source_of {{net}} {{
  set inverted 0
  while {{1}} {{
    set driver [driver_of $net]
    if {{$driver eq ""}} {{
      return [list [$net getName] - - $inverted]
    }}
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {{[regexp {{^sg13g2_(buf|dlygate4sd\\d)_\\d+$}} $master]}} {{
      set net [[$inst findITerm A] getNet]
    }} elseif {{[regexp {{^sg13g2_inv_\\d+$}} $master]}} {{
      set inverted [expr {{!$inverted}}]
      set net [[$inst findITerm A] getNet]
    }} elseif {{[regexp {{^sg13g2_dllrq_\\d+$}} $master]}} {{
      set net [[$inst findITerm D] getNet]
    }} else {{
      return [list [$inst getName] $master [[$driver getMTerm] getName] $inverted]
    }}
  }}
}}

set block [ord::get_db_block]
set paths [open {{{scan_paths}}} w]
for {{set chain 0}} {{$chain < {CHAINS}}} {{incr chain}} {{
  set bterm [$block findBTerm "pix_data\\[$chain\\]"]
  foreach iterm [[$bterm getNet] getITerms] {{
    if {{[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]}} {{
      puts $paths "head\\t$chain\\t[[$iterm getInst] getName]"
    }}
  }}
}}
foreach inst [$block getInsts] {{
  set input [$inst findITerm SCD]
  if {{[regexp {{^scan_head_\d+$}} [$inst getName]]}} {{
    set input [$inst findITerm D]
  }}
  if {{$input eq "NULL" || [$input getNet] eq "NULL"}} {{
    continue
  }}
  puts $paths "flop\\t[$inst getName]\\t[join [source_of [$input getNet]] \\t]"
}}
close $paths

""" + "".join(fault_tcl(work / f"fault_net_{index}.txt", fault) for index, fault in enumerate(faults))


def fault_tcl(fault_file, fault):
    instance = fault["instance"].replace("[", "\\[").replace("]", "\\]")
    return f"""
set faulted [open {{{fault_file}}} w]
set inst [$block findInst {{{instance}}}]
if {{$inst ne "NULL" && [$inst findITerm {{{fault["pin"]}}}] ne "NULL" &&
    [[$inst findITerm {{{fault["pin"]}}}] getNet] ne "NULL"}} {{
  set net [[$inst findITerm {{{fault["pin"]}}}] getNet]
  puts $faulted "net\\t[$net getName]"
  set driver [driver_of $net]
  if {{$driver ne ""}} {{
    puts $faulted "driver\\t[[$driver getInst] getName]\\t[[$driver getMTerm] getName]"
  }}
  puts $faulted "source\\t[join [source_of $net] \\t]"
  foreach iterm [$net getITerms] {{
    if {{[$iterm isInputSignal]}} {{
      puts $faulted "load\\t[[$iterm getInst] getName]\\t[[$iterm getMTerm] getName]"
    }}
  }}
}}
close $faulted
"""


def chain_order(scan_paths, lengths):
    # chains walked from their scan input pads along the traced SCD sources
    heads = {}
    followers = {}
    for line in scan_paths.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "head":
            heads[int(fields[1])] = plain_name(fields[2])
        elif fields[0] == "flop" and len(fields) == 6:
            followers.setdefault(plain_name(fields[2]), []).append((plain_name(fields[1]), fields[5] == "1"))
    chains = {}
    for chain in range(CHAINS):
        if chain not in heads:
            give_up(f"no pad found for the scan input of chain {chain}")
        order = []
        inversion = False
        current = heads[chain]
        while current in followers and len(order) <= lengths[chain]:
            if len(followers[current]) != 1:
                give_up(f"{current} feeds the scan input of {len(followers[current])} flops")
            current, inverted = followers[current][0]
            inversion ^= inverted
            order.append((current, inversion))
        if len(order) != lengths[chain]:
            give_up(f"the SCD connections give chain {chain} {len(order)} flops, the report {lengths[chain]}")
        chains[chain] = order
    return chains


def read_fault_net(fault_file):
    net = {"driver": None, "source": None, "loads": []}
    for line in fault_file.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "net":
            net["name"] = fields[1]
        elif fields[0] == "driver":
            net["driver"] = (fields[1], fields[2])
        elif fields[0] == "source":
            net["source"] = (plain_name(fields[1]), fields[2], fields[3], fields[4] == "1")
        elif fields[0] == "load":
            net["loads"].append((plain_name(fields[1]), fields[2]))
    return net if "name" in net else None


def instance_lines(lines, name):
    for start, line in enumerate(lines):
        match = INSTANCE_LINE.match(line)
        if match and (match.group(2) or match.group(3)) == name:
            end = start
            while not lines[end].rstrip().endswith(");"):
                end += 1
            return start, end
    give_up(f"instance {name} is not in the netlist")


def connection(block, pin):
    match = re.search(r"\." + re.escape(pin) + r"\(([^()]*)\)", block)
    if not match:
        give_up(f"pin {pin} is not connected in the netlist")
    return match


def apply_fault(netlist, faulty, fault, net):
    lines = netlist.read_text().splitlines(keepends=True)
    stuck = f"1'b{fault['value']}"
    if fault["scope"] == "pin":
        # only this pin sees the stuck value, the net's other loads keep theirs
        start, end = instance_lines(lines, plain_name(fault["instance"]))
        block = "".join(lines[start:end + 1])
        bus = BUS_PIN.match(fault["pin"])
        match = connection(block, bus.group(1) if bus else fault["pin"])
        content = match.group(1).strip()
        if content.startswith("{"):
            if not bus:
                give_up(f"{fault['pin']} is a bus in the netlist")
            elements = [element.strip() for element in content[1:-1].split(",")]
            position = len(elements) - 1 - int(bus.group(2))
            if not 0 <= position < len(elements) or elements[position] != verilog_name(net["name"]).strip():
                give_up(f"{fault['pin']} is not connected to {plain_name(net['name'])} in the netlist")
            elements[position] = stuck
            replacement = "{" + ", ".join(elements) + "}"
        else:
            if content != verilog_name(net["name"]).strip():
                give_up(f"{fault['pin']} is not connected to {plain_name(net['name'])} in the netlist")
            replacement = stuck
        block = block[:match.start(1)] + replacement + block[match.end(1):]
        lines[start:end + 1] = [block]
    else:
        # the driver is cut off and every load of the net sees the stuck value
        if not net["driver"]:
            give_up(f"net {plain_name(net['name'])} has no driving cell to cut off")
        driver, pin = net["driver"]
        start, end = instance_lines(lines, plain_name(driver))
        block = "".join(lines[start:end + 1])
        match = connection(block, pin)
        if match.group(1).strip() != verilog_name(net["name"]).strip():
            give_up(f"{plain_name(driver)} pin {pin} does not drive {plain_name(net['name'])} in the netlist")
        block = block[:match.start(1)] + "fault_open" + block[match.end(1):]
        lines[start:end + 1] = [f" wire fault_open;\n assign {verilog_name(net['name'])} = {stuck};\n" + block]
    faulty.write_text("".join(lines))


def compile_netlist(netlist, cell_models, kit, binary_dir, jobs, log, deadline):
    # The pads' inout pin on a top-level input is an ASSIGNIN error, demoted here because the
    # testbench drives the port. Unoptimized C++ halves the build and the run stays short.
    run_logged(["verilator", "--binary", "--timing", "--top-module", "scan_shift_tb",
                "-DFUNCTIONAL", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
                "-Wno-UNOPTFLAT", "-Wno-ASSIGNIN", "-Wno-SPECIFYIGN", "-Wno-TIMESCALEMOD",
                "--output-split", "20000", "--output-split-cfuncs", "2000",
                "-j", str(jobs), "--Mdir", str(binary_dir), "-o", "scan_shift_sim",
                "-CFLAGS", "-O0",
                str(TESTBENCH), str(netlist), str(cell_models), str(HAND_MODELS),
                str(kit["pads"]), str(kit["sram"]), str(kit["sram_core"])],
               log, deadline)


def simulate(binary_dir, words, work, tag, deadline):
    stimulus = work / f"stimulus{tag}.mem"
    stimulus.write_text("".join(f"{word:03x}\n" for word in words))
    observed_path = work / f"observed{tag}.mem"
    simulation_log = work / f"simulation{tag}.log"
    run_logged([str(binary_dir / "scan_shift_sim"), f"+stimulus={stimulus}", f"+observed={observed_path}",
                f"+cycles={len(words)}"], simulation_log, deadline)
    log_text = simulation_log.read_text()
    if f"cycles {len(words)}" not in log_text or not observed_path.is_file():
        print(log_text[-3000:], end="")
        give_up(f"the simulation stopped early, see {simulation_log}")
    observed = [int(line, 16) for line in observed_path.read_text().split()]
    if len(observed) != len(words):
        give_up(f"{len(observed)} strobes for {len(words)} cycles")
    return observed, log_text


def capture_ir(log_text):
    match = re.search(r"^capture_ir ([01]{4})$", log_text, re.MULTILINE)
    return match.group(1) if match else "not read"


def broken_chains(words, observed, lengths, end):
    broken = []
    for chain in range(CHAINS):
        inputs = "".join(str((word >> chain) & 1) for word in words)
        outputs = "".join(str((word >> chain) & 1) for word in observed)
        if first_delay(inputs, outputs, 0, end) != lengths[chain]:
            broken.append(chain)
    return broken


def observe_words(lengths, excite):
    # PATTERNS loads, each followed by one capture, and a last unload
    shift_cycles = max(lengths.values()) + MARGIN
    streams = [random.Random(2000 + chain) for chain in range(CHAINS)]
    words = []
    captures = []
    for pattern in range(PATTERNS + 1):
        for _ in range(shift_cycles):
            bits = sum(streams[chain].getrandbits(1) << chain for chain in range(CHAINS))
            words.append((1 << CHAINS) | bits)
        if pattern < PATTERNS:
            captures.append(len(words))
            words.append(sum(streams[chain].getrandbits(1) << chain for chain in range(CHAINS)))
    if excite:
        chain, position, value = excite
        for capture in captures:
            index = capture - 1 - position
            words[index] = (words[index] & ~(1 << chain)) | (value << chain)
    return words, captures, shift_cycles


def excitation(fault, net, positions):
    # what sets the faulted net in capture: a scan flop through buffers, a tie cell or logic
    source, master, pin, inverted = net["source"]
    wanted = 1 - fault["value"]
    if source in positions and pin == "Q":
        chain, position, inversion = positions[source]
        bit = wanted ^ inverted ^ inversion
        return (chain, position, bit), (f"driven from {source} (chain {chain}, position {position}), "
                                        f"loaded so the good value is {wanted} in every capture")
    tie = re.match(r"^sg13g2_tie(hi|lo)", master)
    if tie:
        constant = 1 if tie.group(1) == "hi" else 0
        state = "excited in every capture" if constant == wanted else "never excited"
        return None, f"tied {'high' if constant else 'low'} by {source}, so the fault is {state}"
    return None, f"driven by {source} ({master}), excited only as the pseudo-random loads happen to set it"


def observe(arguments, database, lengths, netlist, work, kit, deadline, started):
    recipes = [Path(recipe).resolve() for recipe in arguments.fault]
    for recipe in recipes:
        if not recipe.is_file():
            give_up(f"fault recipe {recipe} is missing")
    faults = [read_fault(recipe) for recipe in recipes]
    scan_paths = work / "scan_paths.txt"
    write_netlist(database, netlist, work / "clock_roots.txt", work, deadline,
                  scan_paths_tcl(scan_paths, faults, work))
    if not scan_paths.is_file():
        give_up("openroad wrote no scan paths")
    chains = chain_order(scan_paths, lengths)
    positions = {name: (chain, position, inversion)
                 for chain, order in chains.items() for position, (name, inversion) in enumerate(order)}
    nets = []
    for index, fault in enumerate(faults):
        net = read_fault_net(work / f"fault_net_{index}.txt")
        if net is None:
            give_up(f"pin {fault['pin']} of {fault['instance']} is not in {database.name} or not connected")
        nets.append(net)
    if arguments.edit:
        netlist = edit_netlist(netlist, Path(arguments.edit).resolve(), work)
    cell_models = write_cell_models(kit, work, deadline)
    compile_netlist(netlist, cell_models, kit, work / "obj_good", arguments.jobs, work / "compile_good.log", deadline)

    passed = 0
    failed = 0
    for index, (recipe, fault, net) in enumerate(zip(recipes, faults, nets)):
        faulty = work / f"knifefish_faulty_{index}.v"
        apply_fault(netlist, faulty, fault, net)
        binary_dir = work / f"obj_faulty_{index}"
        compile_netlist(faulty, cell_models, kit, binary_dir, arguments.jobs, work / f"compile_faulty_{index}.log",
                        deadline)

        # same loads on both netlists
        excite, excite_text = excitation(fault, net, positions)
        words, captures, shift_cycles = observe_words(lengths, excite)
        good, good_log = simulate(work / "obj_good", words, work, f"_good_{index}", deadline)
        bad, _ = simulate(binary_dir, words, work, f"_faulty_{index}", deadline)

        name = recipe.name
        net_name = plain_name(net["name"])
        target = f"pin {fault['pin']} of {fault['instance']}"
        loads = ", ".join(f"{load} {pin}" for load, pin in net["loads"]
                          if fault["scope"] == "net" or (load, pin) != (plain_name(fault["instance"]), fault["pin"]))
        print(f"{name}: {len(captures)} loads of {shift_cycles} shift cycles, one capture each, "
              f"{time.monotonic() - started:.0f} s from the start")
        if fault["scope"] == "net":
            print(f"{name}: net {net_name} on {target} stuck at {fault['value']}, loads {loads}")
        else:
            print(f"{name}: {target} stuck at {fault['value']}, its net {net_name} keeps its other loads ({loads})")
        print(f"{name}: {excite_text}")

        # fault-free reference
        broken = broken_chains(words, good, lengths, captures[0] + 1)
        if capture_ir(good_log) == "0001" and not broken:
            print(f"PASS {name} fault-free: Capture-IR 0001, every chain shifts its reported length")
            passed += 1
        else:
            print(f"FAIL {name} fault-free: Capture-IR {capture_ir(good_log)}, chains not shifting their reported "
                  f"length: {', '.join(map(str, broken)) or 'none'}")
            failed += 1
        broken = broken_chains(words, bad, lengths, captures[0] + 1)
        if broken:
            print(f"{name}: with the fault, chain {', '.join(map(str, broken))} no longer shifts its length, so "
                  f"the chain test detects it too and every capture below is taken from a corrupted load")
        else:
            print(f"{name}: with the fault, every chain still shifts, so only a capture can detect it")

        # unloaded captures
        differing = []
        for pattern, capture in enumerate(captures, 1):
            found = []
            for chain in range(CHAINS):
                length = lengths[chain]
                for offset in range(length):
                    cycle = capture + 1 + offset
                    if (good[cycle] ^ bad[cycle]) >> chain & 1:
                        position = length - 1 - offset
                        found.append((chain, position, chains[chain][position][0]))
            differing.append(found)
            shown = "; ".join(f"chain {chain} position {position} {flop}" for chain, position, flop in found[:8])
            more = f"; {len(found) - 8} more" if len(found) > 8 else ""
            print(f"{name} pattern {pattern}: {len(found)} unloaded bits differ{': ' + shown if found else ''}{more}")
        total = sum(len(found) for found in differing)
        flops = sorted({flop for found in differing for _, _, flop in found})
        if total:
            print(f"PASS {name} detection: {total} unloaded bits differ in "
                  f"{sum(1 for found in differing if found)} of {len(captures)} patterns, {len(flops)} flops")
            passed += 1
        else:
            print(f"FAIL {name} detection: no unloaded bit differs in {len(captures)} patterns")
            failed += 1

        # observation flops of the faulted bank
        bank = plain_name(fault["instance"]).rsplit(".", 1)[0] + "." + OBSERVE_REGISTER
        observing = [flop for flop in flops if flop.startswith(bank)]
        if observing:
            counts = [sum(1 for found in differing if any(flop == item[2] for item in found)) for flop in observing]
            print(f"PASS {name} observation: " + ", ".join(f"{flop} in {count} patterns"
                                                          for flop, count in zip(observing, counts)))
            passed += 1
        else:
            print(f"FAIL {name} observation: no {bank} flop differs")
            failed += 1

    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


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
    parser.add_argument("--map", help="chain map of the database, taken for the chain lengths in place of the "
                                      "report; by default the one of doc/scan_chains*.csv that names the "
                                      "database, when no report lies beside it")
    parser.add_argument("--work", default="build/knifefish/scan_shift", help="scratch directory")
    parser.add_argument("--edit", help="sed script applied to a copy of the netlist before simulation")
    parser.add_argument("--fault", action="append",
                        help="fault recipe, compared in capture against the fault-free netlist (repeatable)")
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
    # A database whose chains were changed in metal has no chain report of its own, so its
    # lengths come from the committed chain map that names it.
    report = Path(arguments.report) if arguments.report else database.parent / "reports" / "scan_chains.txt"
    chain_map = Path(arguments.map) if arguments.map else None
    if chain_map is None and not arguments.report and not report.is_file():
        digest = database_hash(database)
        named = [path for path in sorted((ROOT / "doc").glob("scan_chains*.csv")) if names_database(path, digest)]
        if not named:
            give_up(f"no chain report {report} and no doc/scan_chains*.csv names the sha256 {digest[:12]} "
                    f"of {database.name}")
        chain_map = named[0]
    if chain_map:
        source = f"the chain map {chain_map.name}"
        if not chain_map.is_file():
            give_up(f"chain map {chain_map} is missing")
        lengths, report_heads, report_flops = map_lengths(chain_map, database)
    else:
        source = "the report"
        if not report.is_file():
            give_up(f"chain report {report} is missing")
        lengths, report_heads, report_flops = chain_lengths(report)
    edit = None
    if arguments.edit:
        edit = Path(arguments.edit).resolve()
        if not edit.is_file():
            give_up(f"edit script {arguments.edit} is missing")

    work = Path(arguments.work).resolve()
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)

    netlist = work / "knifefish.v"
    if arguments.fault:
        observe(arguments, database, lengths, netlist, work, kit, deadline, started)

    # netlist and cell models
    clock_roots = work / "clock_roots.txt"
    write_netlist(database, netlist, clock_roots, work, deadline)
    if edit:
        netlist = edit_netlist(netlist, edit, work)
    cell_models = write_cell_models(kit, work, deadline)
    prepared = time.monotonic()

    # compile
    binary_dir = work / "obj"
    compile_netlist(netlist, cell_models, kit, binary_dir, arguments.jobs, work / "compile.log", deadline)
    compiled = time.monotonic()

    # simulate
    words, shift_cycles = stimulus_words(lengths)
    observed, log_text = simulate(binary_dir, words, work, "", deadline)
    finished = time.monotonic()

    print(f"netlist {netlist.name}, {report_flops} scan flops and {report_heads} chain heads in {source}, "
          f"{shift_cycles} shift cycles each way, prepared {prepared - started:.0f} s, compiled {compiled - prepared:.0f} s, "
          f"simulated {finished - compiled:.0f} s")

    passed = 0
    failed = 0

    # every flop outside the tck domain on a chain
    scan_flops, head_flops, plain_flops, test_clock_flops, spare_flops, used_spares = flip_flops(kit["liberty"],
                                                                                              clock_roots)
    if plain_flops or scan_flops != report_flops or head_flops != report_heads:
        unscanned = f", {len(plain_flops)} without a scan input (first {plain_flops[0]})" if plain_flops else ""
        print(f"FAIL coverage: {scan_flops} scan flops and {head_flops} chain heads outside the tck domain, "
              f"{report_flops} and {report_heads} in {source}{unscanned}, {test_clock_flops} flops on tck, "
              f"{used_spares} used spare flops among the scan flops")
        failed += 1
    else:
        print(f"PASS coverage: {scan_flops} scan flops and {head_flops} chain heads outside the tck domain and "
              f"in {source}, no other flop outside it, {test_clock_flops} flops on tck, "
              f"{used_spares} used spare flops among the scan flops, {spare_flops} spare flops with a tied clock")
        passed += 1

    # TAP entry
    if capture_ir(log_text) == "0001":
        print("PASS tap: Capture-IR 0001")
        passed += 1
    else:
        print(f"FAIL tap: Capture-IR {capture_ir(log_text)}, 0001 expected")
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
            print(f"FAIL chain {chain}: {', '.join(problems)}, {source} gives {expected}")
            failed += 1
        else:
            print(f"PASS chain {chain}: measured {load} flops, {source} gives {expected}, "
                  f"{unload} after the capture, which differs from a shift in {changed} bits")
            passed += 1

    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
