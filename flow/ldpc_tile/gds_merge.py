"""GDS of the routed tile: the DEF's wiring with the cells' own layouts.

    $PYTHON_EXE flow/ldpc_tile/gds_merge.py build/layout/ldpc_tile_final.def build/layout/ldpc_tile_final.gds
"""

import json
import os
import sys
from pathlib import Path

import klayout.db as db

platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
def_file, gds_file = sys.argv[1:3]
design = "ldpc_tile"

# The kit's memories that the design places, as design.json lists them
MEMORIES = tuple(json.loads((Path(__file__).resolve().parents[2] / "design.json").read_text())["macros"])

# LEF paths are given whole, because the technology file counts its own
# from the folder of the DEF and would lose the vias without an error.
technology = db.Technology()
technology.load(str(platform / "KLayout" / "asap7.lyt"))
options = technology.load_layout_options
lef_dir = platform / "lef"
options.lefdef_config.lef_files = [str(lef_dir / name) for name in [
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
]] + [str(lef_dir / f"{name}.lef") for name in MEMORIES]
options.lefdef_config.macro_resolution_mode = 1

layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    sys.exit(f"gds_merge: no cell {design} in {def_file}")

# Cell layouts
# The LEF views of the cells that a GDS provides are emptied and filled from
# it. The memories have no GDS in the kit: they stay in the GDS as empty
# cells at their places, as the stock flow leaves them, and sign-off reads
# them as black boxes from their LEF views. Their abstract's shapes are not
# a layout: its 24 nm pins stand 24 nm from its own M4 supply stripes, which
# a deck reads as spacing and width faults inside the memory.
gds_files = sorted((platform / "gds").glob("asap7sc7p5t_28_*.gds"))
if not gds_files:
    sys.exit(f"gds_merge: no cell GDS in {platform / 'gds'}")
provided = set()
for gds in gds_files:
    library = db.Layout()
    library.read(str(gds))
    provided.update(cell.name for cell in library.each_cell())

used = set()
for index in top.called_cells():
    used.add(layout.cell(index).name)
for name in used & (provided | set(MEMORIES)):
    layout.cell(name).clear()
for gds in gds_files:
    layout.read(str(gds))

# Only the tile's own tree is written.
merged = db.Layout()
merged.dbu = layout.dbu
merged.create_cell(design).copy_tree(layout.cell(design))

empty = sorted(cell.name for cell in merged.each_cell()
               if cell.is_empty() and cell.name != design and cell.name not in MEMORIES)
if empty:
    sys.exit(f"gds_merge: cells without layout: {' '.join(empty[:10])}")
lef_only = sorted(name for name in used - provided if not name.startswith("VIA") and "_VIA" not in name)
unknown = sorted(set(lef_only) - set(MEMORIES))
if unknown:
    sys.exit(f"gds_merge: cells with neither GDS nor a memory's place: {' '.join(unknown[:10])}")
print(f"gds_merge: {len(used & provided)} cells from GDS, memories as empty cells: {' '.join(lef_only) or 'none'}")

merged.write(gds_file)
print(f"gds_merge: wrote {gds_file}")
