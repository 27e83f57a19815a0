import argparse
import glob
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the cells' layouts.")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--gds", required=True)
parser.add_argument("--platform", required=True)
parser.add_argument("--lef", action="append", default=[], help="macro LEF, once each")
parser.add_argument("--macro-gds", action="append", default=[], help="a hardened partition's GDS, once each")
args = parser.parse_args()

# LAYER MAP AND READER SETTINGS
# The platform's technology gives the layer map. Its LEF paths count from the DEF's folder, so
# every LEF is named here by its full path instead, or the vias would be lost.
technology = db.Technology()
technology.load(os.path.join(args.platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.read_lef_with_def = False
lefdef.lef_files = [os.path.join(args.platform, "lef", "asap7_tech_1x_201209.lef")] \
    + sorted(glob.glob(os.path.join(args.platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef"))) \
    + [os.path.abspath(lef) for lef in args.lef]

# Cells stay instances, with their layout taken from the kit's GDS. The SRAMs have none and
# keep their LEF view, which sign-off reads as a black box.
lefdef.macro_layout_files = sorted(glob.glob(os.path.join(args.platform, "gds", "asap7sc7p5t_28_*_220121a.gds"))) \
    + [os.path.abspath(gds) for gds in args.macro_gds]

# MERGE
layout = db.Layout()
layout.read(args.def_file, options)
top = layout.top_cell()
empty = [cell.name for cell in layout.each_cell()
         if cell.cell_index() != top.cell_index() and cell.is_empty()
         and not cell.name.startswith("fakeram")]
if empty:
    print("cells without layout: " + " ".join(sorted(empty)[:20]))
    sys.exit(1)
# No time stamps, so that one DEF always streams to the same bytes
save_options = db.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(args.gds, save_options)
print(f"{top.name}: {layout.cells()} cells, {layout.layers()} layers, written to {args.gds}")
