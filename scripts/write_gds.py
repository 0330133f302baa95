"""Streams the final DEF to GDS with the kit's cell layouts.

Run as: python3 scripts/write_gds.py DEF GDS
The platform's KLayout technology gives the layer map. Its LEF list is replaced by absolute
paths, because KLayout counts relative LEF paths from the DEF's folder and a DEF read from
elsewhere would lose its vias with only a warning. The SRAM has no layout in the kit and stays
an empty cell (a black box); any other cell without a layout is an error.
"""
import os
import re
import sys

import klayout.db as db

ALLOW_EMPTY = re.compile(r"fakeram_\w+$")


def main(def_path, gds_path):
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    tech = db.Technology()
    tech.load(os.path.join(platform, "KLayout", "asap7.lyt"))
    options = tech.load_layout_options
    lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
    lefs += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
    lefs.append(os.path.join(platform, "lef", "fakeram_256x64.lef"))
    options.lefdef_config.lef_files = lefs
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(def_path, options)
    top_name = "berounka_tmux"
    top_index = layout.cell(top_name).cell_index()
    for cell in layout.each_cell():
        if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
            cell.clear()
    for vt in ("R", "L", "SL"):
        layout.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds"))

    out = db.Layout()
    out.dbu = layout.dbu
    top = out.create_cell(top_name)
    top.copy_tree(layout.cell(top_name))

    errors = 0
    for cell in out.each_cell():
        if cell.is_empty():
            if ALLOW_EMPTY.match(cell.name):
                print(f"black box without layout: {cell.name}")
            else:
                print(f"error: cell {cell.name} has no layout")
                errors += 1
        if cell.name != top_name and cell.parent_cells() == 0:
            print(f"error: orphan cell {cell.name}")
            errors += 1
    vias = sum(1 for cell in out.each_cell() if cell.name.startswith("VIA_"))
    print(f"cells {out.cells()}, via cells {vias}")
    if vias == 0:
        print("error: no via cells, the LEF vias were not read")
        errors += 1
    if errors:
        sys.exit(f"{errors} errors, no GDS written")
    out.write(gds_path)
    print(f"wrote {gds_path}")


if __name__ == "__main__":
    main(*sys.argv[1:3])
