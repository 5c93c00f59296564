# GDS of a routed block from its DEF and the cells' GDS, in KLayout
# Run as: klayout -zz -rd def_file=DEF -rd out_file=GDS -rd platform_dir=DIR -rd top=NAME
#         -rd lefs="LEF ..." -rd gds_files="GDS ..." -rd black_boxes=REGEX -r merge_gds.py

import os
import re
import sys

import pya


def absolute(paths):
    return [os.path.abspath(path) for path in paths.split()]


def main():
    def_file = os.path.abspath(def_file_name)
    out_file = os.path.abspath(out_file_name)
    lef_files = absolute(lef_names)
    gds_files = absolute(gds_names)

    # The technology's LEF paths count from the DEF's folder, so the layout is read from there, with
    # every LEF named by its full path.
    technology = pya.Technology()
    technology.load(os.path.join(os.path.abspath(platform_name), "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    options.lefdef_config.lef_files = lef_files
    options.lefdef_config.read_lef_with_def = False
    os.chdir(os.path.dirname(def_file))

    layout = pya.Layout()
    layout.read(def_file, options)
    top = layout.cell(top_name)
    if top is None:
        sys.exit(f"merge_gds: {def_file} has no cell {top_name}")

    # Cells that the GDS files define lose the abstract drawn from their LEF, and take the layout.
    drawn = set()
    for gds_file in gds_files:
        library = pya.Layout()
        library.read(gds_file)
        drawn.update(cell.name for cell in library.each_cell())
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and cell.name in drawn:
            cell.clear()
    for gds_file in gds_files:
        layout.read(gds_file)

    # Only the design's own tree goes out, without the libraries' unused cells.
    result = pya.Layout()
    result.dbu = layout.dbu
    result_top = result.create_cell(top_name)
    result_top.copy_tree(top)

    # Only a macro without drawn layout may stay empty.
    allowed = re.compile(black_box_pattern)
    missing = []
    for cell in result.each_cell():
        if cell.cell_index() == result_top.cell_index() or not cell.is_empty():
            continue
        if allowed.fullmatch(cell.name):
            print(f"merge_gds: {cell.name} stays a black box")
        else:
            missing.append(cell.name)
    if missing:
        sys.exit("merge_gds: no layout for " + " ".join(sorted(missing)))

    # No time stamps: the same layout then gives the same file, and its checksum repeats from build to build.
    save_options = pya.SaveLayoutOptions()
    save_options.format = "GDS2"
    save_options.gds2_write_timestamps = False
    result.write(out_file, save_options)
    print(f"merge_gds: wrote {out_file} with {result.cells()} cells")


def_file_name = globals().get("def_file")
out_file_name = globals().get("out_file")
lef_names = globals().get("lefs", "")
gds_names = globals().get("gds_files", "")
platform_name = globals().get("platform_dir")
top_name = globals().get("top", "rxe")
black_box_pattern = globals().get("black_boxes", "")
if not def_file_name or not out_file_name or not platform_name or not lef_names or not gds_names:
    sys.exit("merge_gds: def_file, out_file, platform_dir, lefs and gds_files are needed")
main()
