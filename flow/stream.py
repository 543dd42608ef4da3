# ============================================================================
# stream.py : final DEF and kit cell layouts merged into GDS
# ============================================================================
#
# Run with the KLayout Python module: $PYTHON_EXE flow/stream.py DEF GDS

import os
import sys

def_file, gds_file = sys.argv[1:3]
platform = os.environ["PLATFORM_DIR"]
lef_dir = f"{platform}/lef"

# ----------------------------------------------------------------------------
# Layout from the DEF, with the kit's layer map
# ----------------------------------------------------------------------------

lef_files = [
    f"{lef_dir}/asap7_tech_1x_201209.lef",
    f"{lef_dir}/asap7sc7p5t_28_L_1x_220121a.lef",
    f"{lef_dir}/asap7sc7p5t_28_R_1x_220121a.lef",
    f"{lef_dir}/asap7sc7p5t_28_SL_1x_220121a.lef",
    f"{lef_dir}/fakeram_256x64.lef",
    f"{lef_dir}/fakeram7_64x256.lef",
]

# A DEF master that no LEF names becomes an empty dummy cell in KLayout, with only a warning, and
# its layout then lands off its place (r29's SLVT cells, run v30). Every master must be in a LEF.
lef_macros = set()
for lef in lef_files:
    with open(lef) as handle:
        lef_macros.update(line.split()[1] for line in handle if line.startswith("MACRO "))
def_masters = set()
with open(def_file) as handle:
    in_components = False
    for line in handle:
        if line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components and line.lstrip().startswith("- "):
            def_masters.add(line.split()[2])
unknown = sorted(def_masters - lef_macros)
if not def_masters or unknown:
    sys.exit(f"masters without LEF: {', '.join(unknown[:10]) or 'no COMPONENTS read'}")

# KLayout is imported only now, so that the check above runs wherever Python does.
import klayout.db as kdb  # noqa: E402

technology = kdb.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files

layout = kdb.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# ----------------------------------------------------------------------------
# Cell layouts
# ----------------------------------------------------------------------------

# Standard cells take their drawn layout from the kit. The SRAMs have no layout in the kit and
# keep their LEF abstract.
library = kdb.Layout()
for name in ("asap7sc7p5t_28_L_220121a.gds", "asap7sc7p5t_28_R_220121a.gds", "asap7sc7p5t_28_SL_220121a.gds"):
    library.read(f"{platform}/gds/{name}")

missing = []
for cell in list(layout.each_cell()):
    if cell.cell_index() == top.cell_index():
        continue
    source = library.cell(cell.name)
    if source is None:
        missing.append(cell.name)
        continue
    cell.clear()
    cell.copy_tree(source)

unexpected = [name for name in missing if not name.startswith(("fakeram", "VIA", "via"))]
if unexpected:
    sys.exit(f"cells without layout: {', '.join(sorted(set(unexpected))[:10])}")

layout.write(gds_file)
print(f"wrote {gds_file}, {len(missing)} cells kept as abstracts or vias")
