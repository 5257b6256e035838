#!/usr/bin/env python3
"""Read the hand-off views back with the tools that use them.

Usage: $PYTHON_EXE scripts/views_check.py [--work DIR] [--database ODB] [--edit CASE] VIEWS
The Python must have the klayout module. Exits 1 on any failed check.
"""
import argparse
import fnmatch
import json
import os
import re
import shutil
import subprocess
import sys
import tomllib

import klayout.db

DESIGN = "knifefish"
CORNERS = ["slow", "typ", "fast"]
MODES = ["func", "shift", "capture", "bist"]
# the grades by the names of their sign-off configurations, each with limits of its own
GRADES = ["knifefish", "knifefish-133"]
SESSION_SECONDS = 1800
LIMITS = "signoff/knifefish.limits.toml"

# the kit's fill layers (Activ, GatPoly, Metal1 to Metal5, TopMetal1, TopMetal2) on datatype 22,
# and the seal ring's layer
FILL_LAYERS = [1, 5, 8, 10, 30, 50, 67, 126, 134]
FILL_DATATYPE = 22
SEALRING_LAYER = (39, 0)

results = []


def record(name, passed, detail):
    results.append((name, passed))
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}", flush=True)


def expected_views():
    names = [f"{DESIGN}.gds", f"{DESIGN}.lef", f"{DESIGN}.v", f"{DESIGN}.synth.v"]
    names += [f"{DESIGN}.{corner}.lib" for corner in CORNERS]
    names += [f"{DESIGN}.{corner}.spef" for corner in CORNERS]
    names += [f"sdc/{grade}.{mode}.sdc" for grade in GRADES for mode in MODES]
    return names


def copy_with_edit(views, work, case):
    # Files are linked, not copied, because the SPEF and GDS views take hundreds of MB. A
    # case must therefore replace a file (sed -i, mv, rm), never append to it in place.
    copy = os.path.join(work, "views")
    shutil.rmtree(copy, ignore_errors=True)
    shutil.copytree(views, copy, copy_function=os.link)
    subprocess.run(["sh", case], cwd=copy, check=True)
    return copy


def run(name, command, log, env=None, cwd=None):
    """Runs one tool session; a crash, time-out or missing tool is a failure."""
    try:
        with open(log, "w") as handle:
            completed = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=env, cwd=cwd,
                                       timeout=SESSION_SECONDS)
    except FileNotFoundError as error:
        record(name, False, f"cannot start {command[0]}: {error}")
        return None
    except subprocess.TimeoutExpired:
        record(name, False, f"no result within {SESSION_SECONDS} s, log {log}")
        return None
    with open(log) as handle:
        text = handle.read()
    return completed.returncode, text


def openroad_session(name, step, views, work, database, **settings):
    env = dict(os.environ, VIEWS=views, VIEWS_STEP=step, VIEWS_WORK=work, VIEWS_DATABASE=database)
    env.update(settings)
    log = os.path.join(work, f"{name}.log")
    outcome = run(name, ["openroad", "-threads", "1", "-exit", "-no_init", "scripts/views_check.tcl"], log, env)
    if outcome is None:
        return None
    returncode, text = outcome
    for line in text.splitlines():
        if line.startswith("RESULT "):
            verdict, rest = line[len("RESULT "):].split(" ", 1)
            check, detail = rest.split(": ", 1)
            record(f"{name} {check}", verdict == "PASS", detail)
    warnings = [line for line in text.splitlines() if re.search(r"\[(WARNING|ERROR)|^Error", line)]
    finished = re.search(r"^DONE ", text, re.M) is not None
    record(f"{name} session", returncode == 0 and finished and not warnings,
           f"exit {returncode}, {'finished' if finished else 'did not finish'}, "
           f"{len(warnings)} warnings and errors{': ' + warnings[0] if warnings else ''} (log {log})")
    return text


def figures(text, key):
    found = []
    for line in (text or "").splitlines():
        fields = line.split()
        if len(fields) >= 3 and fields[0] == "FIGURE" and fields[1] == key:
            found.append(fields[2:])
    return found


def pins(text, source):
    for line in (text or "").splitlines():
        if line.startswith(f"PINS {source} "):
            return line.split()[2:]
    return None


def func_budgets():
    """The specification's func clocks, port budgets and board load, for the model's session."""
    with open(LIMITS, "rb") as handle:
        limits = tomllib.load(handle)
    periods = []
    for clock in limits["timing"]["clock"]:
        if "func" in clock["modes"]:
            periods += [item for name in clock["name"] if name in ("pix_clk", "link_clk", "tck")
                        for item in (name, str(clock["period_ns"]))]
    settings = {"VIEWS_PERIODS_NS": " ".join(periods)}
    for port in limits["timing"]["port"]:
        if "func" not in port["modes"]:
            continue
        if "pix_data*" in port["name"]:
            settings["VIEWS_PIXEL_INPUT_NS"] = " ".join(str(value) for value in port["input_ns"])
        elif "link_in_data*" in port["name"]:
            settings["VIEWS_LINK_INPUT_NS"] = " ".join(str(value) for value in port["input_ns"])
        elif "link_out_data*" in port["name"]:
            settings["VIEWS_LOAD_PF"] = str(port["load_ff"] / 1000.0)
    return settings


def check_abstract(views, work, database):
    lef_pins = None
    lef_size = None
    link_output = {}
    settings = func_budgets()
    for corner in CORNERS:
        text = openroad_session(f"abstract_{corner}", "abstract", views, work, database, VIEW_CORNER=corner,
                                **settings)
        if text is None:
            continue
        lef_pins = pins(text, "lef")
        size = figures(text, "lef_size_um")
        lef_size = tuple(float(value) for value in size[0]) if size else None
        delay = figures(text, "output_link_outputs_max")
        if delay:
            link_output[corner] = float(delay[0][0])
        found = {key: figures(text, key) for key in ["output_link_outputs_max", "output_link_outputs_min",
                                                      "output_link_out_clk_max", "output_link_out_clk_min",
                                                      "output_tdo_max", "budget_pixel_inputs",
                                                      "budget_link_inputs"]}
        if all(found.values()):
            print(f"  {corner}: link_clk to link outputs {found['output_link_outputs_min'][0][0]} to "
                  f"{found['output_link_outputs_max'][0][0]} ns, to link_out_clk "
                  f"{found['output_link_out_clk_min'][0][0]} to {found['output_link_out_clk_max'][0][0]} ns, "
                  f"tck to tdo {found['output_tdo_max'][0][0]} ns, at {settings['VIEWS_LOAD_PF']} pF")
            for key in ["budget_pixel_inputs", "budget_link_inputs"]:
                setup, setup_pin, hold, hold_pin = found[key][0]
                print(f"  {corner}: {key[len('budget_'):]} at the func budget, setup slack {setup} ns ({setup_pin}), "
                      f"hold slack {hold} ns ({hold_pin})")
        else:
            record(f"abstract_{corner} figures", False, "missing: " + ", ".join(key for key in found if not found[key]))

    # Each corner's model must be its own: the fast view once carried slow delays.
    ordered = all(corner in link_output for corner in CORNERS) and \
        link_output["slow"] > link_output["typ"] > link_output["fast"]
    record("liberty corners", ordered, "link output delay slow > typical > fast: "
           + ", ".join(f"{corner} {link_output.get(corner, 'none')}" for corner in CORNERS))
    return lef_pins, lef_size


def check_design(views, work, database):
    for corner in CORNERS:
        text = openroad_session(f"design_{corner}", "design", views, work, database, VIEW_CORNER=corner)
        for key, label in [("func_setup_ns", "func setup"), ("func_hold_ns", "func hold")]:
            for value in figures(text, key):
                print(f"  {corner}: {label} slack {value[0]} ns ({value[1]}) on the view's SPEF and "
                      f"sdc/{DESIGN}.func.sdc")
        for name in ["pixel_inputs", "link_inputs", "link_outputs"]:
            for setup, setup_pin, hold, hold_pin in figures(text, f"ports_{name}"):
                print(f"  {corner}: {name} setup slack {setup} ns ({setup_pin}), hold slack {hold} ns ({hold_pin})")
        for value in figures(text, "unrouted_nets"):
            print(f"  {corner}: nets without wires, so without parasitics: {' '.join(value)}")


def core_clock(grade, mode):
    """The specification's core_clk period and setup uncertainty in one mode at one grade."""
    with open(f"signoff/{grade}.limits.toml", "rb") as handle:
        limits = tomllib.load(handle)
    found = [(clock["period_ns"], clock["uncertainty_ns"][1]) for clock in limits["timing"]["clock"]
             if mode in clock["modes"] and any(fnmatch.fnmatchcase("core_clk", name) for name in clock["name"])]
    return found[0] if len(found) == 1 else None


def check_constraints(views, work, database):
    for grade in GRADES:
        period = core_clock(grade, "func")
        core_period = f"{period[0]:g}" if period else "none"
        for mode in MODES:
            fingerprints = {}
            for source in ["view", "flow"]:
                text = openroad_session(f"sdc_{grade}.{mode}_{source}", "sdc", views, work, database,
                                        VIEW_MODE=mode, VIEW_NAME=grade, VIEWS_SDC=source, CORE_PERIOD=core_period)
                fingerprints[source] = [line for line in (text or "").splitlines() if line.startswith("FIGURE ")]
            same = fingerprints["view"] == fingerprints["flow"] and len(fingerprints["view"]) > 0
            record(f"sdc {grade}.{mode}", same, f"clocks and worst setup and hold paths (no parasitics) as with the "
                   f"flow's constraints at CORE_PERIOD={core_period}: "
                   f"{'; '.join(line[len('FIGURE '):] for line in fingerprints['view'])}")

            # The comparison holds the view to the flow's SDC only, so its core clock is also held
            # to the grade's own limits.
            specified = core_clock(grade, mode)
            found = figures("\n".join(fingerprints["view"]), "core_clk")
            written = tuple(float(value) for value in found[0]) if len(found) == 1 else None
            matches = specified is not None and written is not None and \
                all(abs(value - limit) < 0.0005 for value, limit in zip(written, specified))
            record(f"grade {grade}.{mode}", matches,
                   f"core_clk period and setup uncertainty {written or 'not found'} ns in the view, "
                   f"{specified or 'no single core_clk entry'} ns in signoff/{grade}.limits.toml")


def kit_liberty():
    ref = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    return [os.path.join(ref, "sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"),
            os.path.join(ref, "sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"),
            os.path.join(ref, "sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib")]


def check_netlist(name, path, work):
    """Reads a netlist against the kit's cells and returns its ports as bit names."""
    ports_file = os.path.join(work, f"{name}_ports.json")
    stat_file = os.path.join(work, f"{name}_stat.txt")
    for stale in [ports_file, stat_file]:
        if os.path.exists(stale):
            os.remove(stale)
    script = "; ".join([
        "read_liberty -lib " + " ".join(kit_liberty()),
        f"read_verilog {path}",
        f"hierarchy -check -top {DESIGN}",
        f"tee -q -o {stat_file} stat",
        "delete c:*",
        "opt_clean -purge",
        f"write_json {ports_file}",
    ])
    log = os.path.join(work, f"{name}.log")
    outcome = run(name, ["yosys", "-p", script], log, env=dict(os.environ, TMPDIR="/tmp"))
    if outcome is None:
        return None
    returncode, text = outcome
    warnings = [line for line in text.splitlines() if re.match(r"(Warning|ERROR)", line)]
    readable = returncode == 0 and os.path.exists(ports_file) and os.path.exists(stat_file)
    record(f"{name} read", readable and not warnings,
           f"exit {returncode}, {len(warnings)} warnings and errors{': ' + warnings[0] if warnings else ''} (log {log})")
    if not readable:
        return None
    with open(stat_file) as handle:
        stat = handle.read()
    cells = re.search(r"^\s+(\d+) cells$", stat, re.M)
    macros = re.search(r"^\s+(\d+)\s+RM_IHPSG13_1P_512x64_c2_bm_bist$", stat, re.M)
    pads = sum(int(count) for count in re.findall(r"^\s+(\d+)\s+sg13g2_IOPad\w+$", stat, re.M))
    macro_count = int(macros.group(1)) if macros else 0
    record(f"{name} content", macro_count == 12 and pads > 0,
           f"{cells.group(1) if cells else 'no'} cells, {macro_count} SRAM macros, {pads} pad cells")
    with open(ports_file) as handle:
        module = json.load(handle)["modules"].get(DESIGN, {})
    bits = []
    for port, data in module.get("ports", {}).items():
        width = len(data["bits"])
        if width == 1:
            bits.append(port)
        else:
            bits += [f"{port}[{index}]" for index in range(width)]
    return sorted(bits)


def check_gds(path, lef_size):
    layout = klayout.db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        record("gds read", False, str(error).splitlines()[0])
        return
    tops = [cell.name for cell in layout.top_cells()]
    record("gds read", tops == [DESIGN], f"top cells {tops}, {layout.cells()} cells")
    if tops != [DESIGN]:
        return
    top = layout.cell(DESIGN)
    box = top.bbox()
    size = (round(box.width() * layout.dbu, 3), round(box.height() * layout.dbu, 3))
    record("gds outline", lef_size is not None and size == lef_size and box.left == 0 and box.bottom == 0,
           f"{size[0]} x {size[1]} um from the origin, LEF {lef_size}")

    sealring = [instance for instance in top.each_inst() if instance.cell.name.startswith("sealring")]
    sealring_layer = layout.find_layer(*SEALRING_LAYER)
    sealring_shapes = 0
    if sealring and sealring_layer is not None:
        sealring_shapes = sum(1 for _ in layout.cell(sealring[0].cell_index).begin_shapes_rec(sealring_layer))
    ring_box = sealring[0].bbox() if sealring else None
    record("gds seal ring", len(sealring) == 1 and sealring_shapes > 0 and ring_box == box,
           f"{len(sealring)} instance, {sealring_shapes} shapes on {SEALRING_LAYER[0]}/{SEALRING_LAYER[1]}, "
           f"on the die edge: {ring_box == box}")

    unfilled = []
    counts = []
    for number in FILL_LAYERS:
        layer = layout.find_layer(number, FILL_DATATYPE)
        count = 0 if layer is None else sum(1 for _ in top.begin_shapes_rec(layer))
        counts.append(f"{number}/{FILL_DATATYPE} {count}")
        if count == 0:
            unfilled.append(number)
    record("gds fill", not unfilled, f"fill shapes {', '.join(counts)}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("views")
    parser.add_argument("--work", default="build/knifefish/views_check")
    parser.add_argument("--database", default="build/knifefish/6_final.odb")
    parser.add_argument("--edit", help="shell script run in a linked copy of the views before the check")
    arguments = parser.parse_args()

    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)
    views = os.path.abspath(arguments.views)
    database = os.path.abspath(arguments.database)
    if arguments.edit:
        views = copy_with_edit(views, work, os.path.abspath(arguments.edit))
    os.chdir(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
    print(f"views {views}, database {database}")

    present = True
    for name in expected_views():
        path = os.path.join(views, name)
        size = os.path.getsize(path) if os.path.isfile(path) else None
        if not size:
            present = False
            record(f"view {name}", False, "missing" if size is None else "empty")
    record("views present", present, f"{len(expected_views())} files expected")
    record("database present", os.path.isfile(database), database)

    lef_pins, lef_size = check_abstract(views, work, database)
    check_gds(os.path.join(views, f"{DESIGN}.gds"), lef_size)
    signal_pins = None if lef_pins is None else sorted(pin for pin in lef_pins
                                                       if pin not in ("VDD", "VSS", "IOVDD", "IOVSS"))
    for name, file in [("final_netlist", f"{DESIGN}.v"), ("synth_netlist", f"{DESIGN}.synth.v")]:
        ports = check_netlist(name, os.path.join(views, file), work)
        record(f"{name} ports", ports is not None and ports == signal_pins,
               f"{len(ports) if ports else 0} port bits against {len(signal_pins) if signal_pins else 0} "
               "LEF signal pins")
    check_design(views, work, database)
    check_constraints(views, work, database)

    failed = [name for name, passed in results if not passed]
    print(f"{len(results) - len(failed)} of {len(results)} checks passed")
    print("FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
