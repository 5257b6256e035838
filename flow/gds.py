import os
import re
import sys

import pya

# run as: klayout -n sg13g2 -zz -r flow/gds.py -rd def_file=DEF -rd output=GDS
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
design = "knifefish"

lef_files = [
    os.path.join(kit, "libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef"),
    os.path.join(kit, "libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"),
    os.path.join(kit, "libs.ref/sg13g2_io/lef/sg13g2_io.lef"),
    os.path.join(kit, "libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef"),
    os.path.join(platform, "lef/bondpad_70x70.lef"),
]
gds_files = [
    os.path.join(kit, "libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds"),
    os.path.join(kit, "libs.ref/sg13g2_io/gds/sg13g2_io.gds"),
    os.path.join(kit, "libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds"),
    os.path.join(platform, "gds/bondpad_70x70.gds"),
]

# DEF with the kit's layer map
# The LEF files are given with absolute paths, because the technology file would look for
# them beside the DEF and stream every via empty, with warnings only.
technology = pya.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
options.lefdef_config.map_file = os.path.join(platform, "sg13g2.map")
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

routed = pya.Layout()
routed.read(def_file, options)
top_index = routed.cell(design).cell_index()
for cell in routed.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds_files:
    routed.read(path)

layout = pya.Layout()
layout.dbu = routed.dbu
top = layout.create_cell(design)
top.copy_tree(routed.cell(design))
del routed

# the SRAM's bit-cell frame cells are empty in the kit's own GDS
allowed_empty = re.compile(r"RM_IHPSG13_1P_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)$")
errors = 0
for cell in layout.each_cell():
    if cell.is_empty() and not allowed_empty.match(cell.name):
        print(f"ERROR: cell {cell.name} has no layout")
        errors += 1
    elif cell.cell_index() != top.cell_index() and cell.parent_cells() == 0:
        print(f"ERROR: orphan cell {cell.name}")
        errors += 1
if errors:
    sys.exit(1)
die = top.bbox()
print(f"die {die.width() * layout.dbu:.2f} x {die.height() * layout.dbu:.2f} um")

# seal ring on the die edge
# The PCell takes its length along x and its width along y, both without the edge box.
library = pya.Library.library_by_name("SG13_dev")
if library is None:
    print("ERROR: the kit's PCell library SG13_dev is not loaded (klayout -n sg13g2, KLAYOUT_PATH)")
    sys.exit(1)
declaration = library.layout().pcell_declaration("sealring")
defaults = declaration.params_as_hash(declaration.get_parameters())
edge_box = float(defaults["edgeBox"].default.rstrip("u"))
length = die.width() * layout.dbu - 2 * edge_box
width = die.height() * layout.dbu - 2 * edge_box
sealring = layout.add_pcell_variant(library, declaration.id(), {"l": f"{length}u", "w": f"{width}u"})
top.insert(pya.CellInstArray(sealring, pya.Trans(die.left, die.bottom)))

def um(value):
    return int(round(value / layout.dbu))

# fill area
# Fill stays inside the seal ring. Pad cells carry their own metal on every layer and the
# macros on Metal1 to Metal4, so those are kept whole, which also keeps their millions of
# shapes out of the flat operations below.
inside = pya.Region(top.begin_shapes_rec(layout.layer(39, 0))).merged().holes()
inside.size(-um(2.0))
blocks = [index for index in range(layout.cells())
          if layout.cell(index).name.startswith(("RM_IHPSG13", "sg13g2_IO", "sg13g2_Filler", "sg13g2_Corner", "bondpad"))]
macros = [index for index in blocks if layout.cell(index).name.startswith("RM_IHPSG13")]
outlines = pya.Region()
block_outlines = pya.Region()
pad_outlines = pya.Region()
for instance in top.each_inst():
    if instance.cell_index == sealring:
        continue
    outlines.insert(instance.bbox())
    if instance.cell_index in blocks:
        block_outlines.insert(instance.bbox())
        if instance.cell_index not in macros:
            pad_outlines.insert(instance.bbox())
outlines.merge()
block_outlines.merge()
pad_outlines.merge()

# the seal ring's own metal reaches 3 um into the ring's inner edge, so it counts too
def layer_shapes(layer, datatype):
    shapes = top.begin_shapes_rec(layout.layer(layer, datatype))
    shapes.unselect_cells(blocks)
    return pya.Region(shapes)

# Each fill raster is placed to suit each polygon of the area. The footprint is the box that
# must fit inside the area, the fill shapes themselves unless a cell brings its own margins.
# Footprints of one call never overlap, and a later call fills only what an earlier one left
# outside its footprints. Two polygons of an area can meet across a corner, where the
# keep-outs of two wires overlap diagonally, and their rasters are not aligned, so a fill
# shape keeps its spacing to other fill only as far as its footprint reaches beyond it.
def fill(name, area, boxes, step_x, step_y, remaining=None, margin=0.0, footprint=None):
    cell = layout.create_cell(name)
    for layer, box in boxes:
        cell.shapes(layout.layer(layer, 22)).insert(box)
    if footprint is None:
        footprint = cell.bbox()
    top.fill_region(area, cell.cell_index(), footprint, pya.Vector(um(step_x), 0), pya.Vector(0, um(step_y)),
                    None, remaining, pya.Vector(um(margin), um(margin)), None, pya.Box())
    print(f"{name}: {area.area() * layout.dbu ** 2 / 1e6:.3f} mm2 open")

# Activ and GatPoly fill between the cells
# Fill keeps 1.5 um from every cell outline, which clears the cells' Activ, GatPoly, contacts
# and well edges by the kit's fill spacings. GatPoly stripes alone go where the Activ squares
# do not fit, since the global GatPoly density is the tighter of the two.
remaining = pya.Region()
fill("knifefish_feol_fill", inside - outlines.sized(um(1.5)), [
    (1, pya.Box(um(0.8), um(0.8), um(4.2), um(4.2))),
    (5, pya.Box(um(5.3), um(0.8), um(6.7), um(4.2))),
    (5, pya.Box(um(7.5), um(0.8), um(8.9), um(4.2)))], 10.0, 5.0, remaining, 1.1, pya.Box(0, 0, um(10.0), um(5.0)))
fill("knifefish_gatpoly_fill", remaining, [(5, pya.Box(0, 0, um(1.4), um(3.4)))], 2.5, 4.5,
     footprint=pya.Box(0, 0, um(2.5), um(4.5)))

# metal fill
# Squares of 4 um go into open ground, then 1 x 4 um bars along the routing direction into
# the gaps between wires and between the rails of rows that hold only fill cells, then 1 um
# squares. Each keeps 0.42 um from drawn metal of its layer and 0.45 um from other fill: its
# footprint reaches half of the 0.45 um beyond it on every side, and the open area keeps the
# other 0.195 um from metal. That holds between fill of different polygons and passes too.
# The logic between the macro rows has too little Metal2 routing for the 800 um windows and
# the global density without the bars. The macros hold no Metal5, so Metal5 fills over them.
# Metal4 and Metal5 squares stand 2 um apart with no bars between them, because at 1 um
# Metal5 rose over the global maximum of 60 % and Metal4 to within 1.5 % of it.
metal_layers = [("Metal1", 8, "x", 5.0, block_outlines), ("Metal2", 10, "y", 5.0, block_outlines),
                ("Metal3", 30, "x", 5.0, block_outlines), ("Metal4", 50, "y", 6.0, block_outlines),
                ("Metal5", 67, "x", 6.0, pad_outlines)]
half_space = 0.225
for name, layer, direction, square_step, keepout_cells in metal_layers:
    keepout = layer_shapes(layer, 0) + layer_shapes(layer, 2)
    keepout.size(um(0.42 - half_space))
    area = inside - keepout_cells.sized(um(0.42 - half_space)) - keepout
    square = pya.Box(0, 0, um(4.0), um(4.0))
    bar = pya.Box(0, 0, um(4.0), um(1.0)) if direction == "x" else pya.Box(0, 0, um(1.0), um(4.0))
    bar_step = (4.45, 1.45) if direction == "x" else (1.45, 4.45)
    small = pya.Box(0, 0, um(1.0), um(1.0))
    squares_left = pya.Region()
    fill(f"knifefish_{name.lower()}_fill", area, [(layer, square)], square_step, square_step, squares_left,
         (square_step - 4.0) / 2 - half_space, square.enlarged(um(half_space), um(half_space)))
    bars_left = pya.Region()
    fill(f"knifefish_{name.lower()}_fill_bar", squares_left, [(layer, bar)], *bar_step, bars_left,
         0.45 - half_space, bar.enlarged(um(half_space), um(half_space)))
    fill(f"knifefish_{name.lower()}_fill_small", bars_left, [(layer, small)], 1.45, 1.45,
         footprint=small.enlarged(um(half_space), um(half_space)))

# top metal fill, 5 x 10 um at 3.05 um as in the kit's filler, 3 um from top metal
for name, layer in [("TopMetal1", 126), ("TopMetal2", 134)]:
    keepout = layer_shapes(layer, 0) + layer_shapes(layer, 2)
    keepout.size(um(3.0))
    area = inside - block_outlines.sized(um(3.0)) - keepout
    fill(f"knifefish_{name.lower()}_fill", area, [(layer, pya.Box(0, 0, um(5.0), um(10.0)))], 8.05, 13.05,
         footprint=pya.Box(0, 0, um(8.05), um(13.05)))

write_options = pya.SaveLayoutOptions()
write_options.write_context_info = False
layout.write(output, write_options)


# layout picture
if "picture" in globals():
    view = pya.LayoutView()
    view.load_layout(output, False)
    view.load_layer_props(os.path.join(platform, "sg13g2.lyp"))
    view.set_config("text-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.max_hier()
    view.zoom_fit()
    view.save_image(picture, 1280, 330)
