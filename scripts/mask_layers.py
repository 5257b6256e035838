#!/usr/bin/env python3
import argparse
import hashlib
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from pathlib import Path

import pya

# the metal and via masks, every datatype of each (drawing, pin, fill, text)
METAL_LAYERS = {
    8: "Metal1", 19: "Via1", 10: "Metal2", 29: "Via2", 30: "Metal3", 49: "Via3", 50: "Metal4",
    66: "Via4", 67: "Metal5", 125: "TopVia1", 126: "TopMetal1", 133: "TopVia2", 134: "TopMetal2",
}
# layers that must carry shapes in both files, or the comparison is taken to have read nothing
REQUIRED = [(1, 0), (5, 0), (6, 0), (8, 0)]


def give_up(message, report=None):
    print(f"FAIL {message}")
    if report:
        report.parent.mkdir(parents=True, exist_ok=True)
        report.write_text(f"FAIL {message}\n")
    sys.exit(1)


def layer_names(path):
    names = {}
    for properties in ElementTree.parse(path).getroot().iter("properties"):
        name = properties.findtext("name")
        source = properties.findtext("source") or ""
        match = re.match(r"^\s*(\d+)/(\d+)", source)
        if name and match:
            names.setdefault((int(match.group(1)), int(match.group(2))), name)
    return names


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as gds_file:
        for block in iter(lambda: gds_file.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()[:12]


def read_layout(path):
    layout = pya.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        return layout, None, f"cannot read {path}: {error}"
    tops = layout.top_cells()
    if len(tops) != 1:
        return layout, None, f"{path} has {len(tops)} top cells"
    return layout, tops[0], None


def multiplicities(layout, top):
    # flat placements of every cell below the top, arrays counted member by member
    count = {top.cell_index(): 1}
    for index in layout.each_cell_top_down():
        placements = count.get(index, 0)
        if placements == 0:
            continue
        for instance in layout.cell(index).each_inst():
            members = instance.na * instance.nb if instance.is_regular_array() else 1
            child = instance.cell_index
            count[child] = count.get(child, 0) + placements * members
    return count


def flat_counts(layout, top, layer, placements):
    shapes = 0
    texts = 0
    for index, times in placements.items():
        cell_shapes = layout.cell(index).shapes(layer)
        if cell_shapes.is_empty():
            continue
        local_texts = sum(1 for _ in cell_shapes.each(pya.Shapes.STexts))
        shapes += times * (cell_shapes.size() - local_texts)
        texts += times * local_texts
    return shapes, texts


def main():
    parser = argparse.ArgumentParser(description="GDS XOR by layer, base layers against metal layers")
    parser.add_argument("old", help="GDS of the earlier release")
    parser.add_argument("new", help="GDS of the later release")
    parser.add_argument("--old-name", default="old", help="column name of the earlier release")
    parser.add_argument("--new-name", default="new", help="column name of the later release")
    parser.add_argument("--report", help="text report, written beside the printed table")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tile", type=float, default=200.0, help="tile size in um")
    parser.add_argument("--layer-properties", help="KLayout layer properties file with the kit's layer names")
    arguments = parser.parse_args()
    started = time.monotonic()
    report = Path(arguments.report) if arguments.report else None

    old_path = Path(arguments.old)
    new_path = Path(arguments.new)
    for path in (old_path, new_path):
        if not path.is_file():
            give_up(f"GDS {path} is missing", report)

    properties = arguments.layer_properties
    if not properties:
        if not os.environ.get("PDK_ROOT"):
            give_up("PDK_ROOT is not set, so the kit's layer names cannot be read", report)
        properties = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"
    if not Path(properties).is_file():
        give_up(f"layer properties {properties} are missing", report)
    names = layer_names(properties)

    # the metal set against the kit's own names, so that a renumbered layer is not taken for metal
    for number, metal in METAL_LAYERS.items():
        if not names.get((number, 0), "").startswith(f"{metal}."):
            give_up(f"layer {number}/0 is {names.get((number, 0), 'unnamed')} in {properties}, expected {metal}", report)

    old_layout, old_top, problem = read_layout(old_path)
    if problem:
        give_up(problem, report)
    new_layout, new_top, problem = read_layout(new_path)
    if problem:
        give_up(problem, report)
    if old_top.name != new_top.name:
        give_up(f"top cells differ: {old_top.name} and {new_top.name}", report)
    if abs(old_layout.dbu - new_layout.dbu) > 1e-12:
        give_up(f"database units differ: {old_layout.dbu} and {new_layout.dbu} um", report)
    read_done = time.monotonic()

    # every layer of either file, empty ones included
    layers = sorted({(info.layer, info.datatype) for layout in (old_layout, new_layout)
                     for info in (layout.get_info(index) for index in layout.layer_indexes())})
    old_placements = multiplicities(old_layout, old_top)
    new_placements = multiplicities(new_layout, new_top)
    rows = []
    for layer, datatype in layers:
        info = pya.LayerInfo(layer, datatype)
        old_index = old_layout.layer(info)
        new_index = new_layout.layer(info)
        rows.append({
            "layer": layer, "datatype": datatype,
            "name": names.get((layer, datatype), "-"),
            "group": "metal" if layer in METAL_LAYERS else "base",
            "old_index": old_index, "new_index": new_index,
            "old": flat_counts(old_layout, old_top, old_index, old_placements),
            "new": flat_counts(new_layout, new_top, new_index, new_placements),
        })
    for required in REQUIRED:
        row = next((row for row in rows if (row["layer"], row["datatype"]) == required), None)
        if row is None or row["old"][0] == 0 or row["new"][0] == 0:
            give_up(f"layer {required[0]}/{required[1]} is empty in one of the files", report)
    counted = time.monotonic()

    # tiled flat XOR, polygons by area and texts by position
    # Texts become 2 x 2 dbu markers, so a moved label shows and a changed string does not.
    processor = pya.TilingProcessor()
    processor.dbu = old_layout.dbu
    processor.tile_size(arguments.tile, arguments.tile)
    processor.threads = arguments.threads
    # the processor keeps no reference of its own to a Texts input, so they are held here
    text_inputs = []
    script = []
    for number, row in enumerate(rows):
        processor.input(f"a{number}", old_top.begin_shapes_rec(row["old_index"]))
        processor.input(f"b{number}", new_top.begin_shapes_rec(row["new_index"]))
        row["xor"] = pya.Region()
        processor.output(f"x{number}", row["xor"])
        script.append(f"_output(x{number}, a{number} ^ b{number}, true)")
        if row["old"][1] or row["new"][1]:
            old_texts = pya.Texts(old_top.begin_shapes_rec(row["old_index"]))
            new_texts = pya.Texts(new_top.begin_shapes_rec(row["new_index"]))
            text_inputs += [old_texts, new_texts]
            processor.input(f"ta{number}", old_texts)
            processor.input(f"tb{number}", new_texts)
            row["text_xor"] = pya.Region()
            processor.output(f"t{number}", row["text_xor"])
            script.append(f"_output(t{number}, ta{number}.polygons(1) ^ tb{number}.polygons(1), true)")
    processor.queue("; ".join(script))
    processor.execute("mask layer XOR")
    compared = time.monotonic()

    # table
    dbu_area = old_layout.dbu ** 2
    heading = ["layer", "name", "group", f"shapes {arguments.old_name}", f"shapes {arguments.new_name}",
               "xor polygons", "xor area um2", f"texts {arguments.old_name}", f"texts {arguments.new_name}",
               "texts moved", "state"]
    table = []
    differing = {"base": [], "metal": []}
    for row in rows:
        pieces = row["xor"].merged()
        text_pieces = row["text_xor"].merged().count() if "text_xor" in row else 0
        changed = pieces.count() > 0 or text_pieces > 0 or row["old"] != row["new"]
        if changed:
            differing[row["group"]].append(f"{row['layer']}/{row['datatype']} {row['name']}")
        table.append([f"{row['layer']}/{row['datatype']}", row["name"], row["group"],
                      str(row["old"][0]), str(row["new"][0]), str(pieces.count()),
                      f"{pieces.area() * dbu_area:.3f}", str(row["old"][1]), str(row["new"][1]),
                      str(text_pieces), "differs" if changed else "same"])
    widths = [max(len(line[column]) for line in table + [heading]) for column in range(len(heading))]
    lines = [f"{arguments.old_name}: {old_path} (sha256 {digest(old_path)})",
             f"{arguments.new_name}: {new_path} (sha256 {digest(new_path)})",
             f"top cell {old_top.name}, flat XOR in {arguments.tile:g} um tiles on {arguments.threads} threads", ""]
    lines.append("  ".join(text.ljust(width) for text, width in zip(heading, widths)).rstrip())
    for line in table:
        lines.append("  ".join(text.rjust(width) if column in (3, 4, 5, 6, 7, 8, 9) else text.ljust(width)
                               for column, (text, width) in enumerate(zip(line, widths))).rstrip())
    lines.append("")
    lines.append(f"read {read_done - started:.0f} s, counted {counted - read_done:.0f} s, "
                 f"compared {compared - counted:.0f} s")
    lines.append(f"metal layers that differ: {', '.join(differing['metal']) or 'none'}")
    if differing["base"]:
        lines.append(f"FAIL base layers differ: {', '.join(differing['base'])}")
    else:
        lines.append(f"PASS base layers: all {sum(1 for row in rows if row['group'] == 'base')} the same")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if report:
        report.parent.mkdir(parents=True, exist_ok=True)
        report.write_text(text)
    sys.exit(1 if differing["base"] else 0)


if __name__ == "__main__":
    main()
