import sys

import pya

# one GatPoly fill stripe of the top cell moves 0.5 um to the right
source, target = sys.argv[1:3]
layout = pya.Layout()
layout.read(source)
top = layout.top_cells()[0]
fill = layout.cell("knifefish_gatpoly_fill")
if fill is None:
    sys.exit(f"{source} has no cell knifefish_gatpoly_fill")
for instance in top.each_inst():
    if instance.cell_index == fill.cell_index() and not instance.is_regular_array():
        instance.transform(pya.Trans(int(round(0.5 / layout.dbu)), 0))
        print(f"moved the GatPoly fill stripe at {instance.bbox().left * layout.dbu:.3f} "
              f"{instance.bbox().bottom * layout.dbu:.3f} um by 0.5 um")
        break
else:
    sys.exit(f"{source} places no GatPoly fill stripe in its top cell")
options = pya.SaveLayoutOptions()
options.write_context_info = False
layout.write(target, options)
