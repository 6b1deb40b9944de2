"""GDS of the routed top: the DEF's wiring with the kit's cells and the slice's own layout."""

import argparse
import os
import re
import sys

import klayout.db as db

PLATFORM = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--slice-lef", required=True)
    parser.add_argument("--slice-gds", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # The technology's LEF paths count from the DEF's folder, so we give every LEF by its full path.
    technology = db.Technology()
    technology.load(os.path.join(PLATFORM, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    lefs = [os.path.join(PLATFORM, "lef", "asap7_tech_1x_201209.lef")]
    lefs += [os.path.join(PLATFORM, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
    lefs += [os.path.join(PLATFORM, "lef", f"{macro}.lef") for macro in ("fakeram_256x128", "fakeram_256x64")]
    lefs.append(os.path.abspath(args.slice_lef))
    options.lefdef_config.lef_files = lefs
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()

    gds_files = [os.path.join(PLATFORM, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in ("R", "L", "SL")]
    # The kit ships no layout of its memories, which stay black boxes. Until the slice is routed it has
    # no GDS, and its cell stays empty too.
    empty_allowed = re.compile(r"fake(ram|regfile)_.*")
    if os.path.exists(args.slice_gds):
        gds_files.append(args.slice_gds)
    else:
        print(f"no slice GDS at {args.slice_gds}: rate_slice stays empty")
        empty_allowed = re.compile(r"fake(ram|regfile)_.*|rate_slice")
    for gds in gds_files:
        print(f"reading {gds}")
        layout.read(gds)

    merged = db.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(top.name).copy_tree(layout.cell(top.name))

    errors = 0
    for cell in merged.each_cell():
        if cell.is_empty():
            if empty_allowed.fullmatch(cell.name):
                print(f"empty cell {cell.name}, allowed")
            else:
                print(f"error: cell {cell.name} has no layout")
                errors += 1
        if cell.name != top.name and cell.parent_cells() == 0:
            print(f"error: orphan cell {cell.name}")
            errors += 1
    merged.write(args.out)
    print(f"wrote {args.out} with {merged.cells()} cells, {errors} errors")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
