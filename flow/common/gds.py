import os
import sys

import klayout.db as db


def main():
    definition, output = sys.argv[1], sys.argv[2]
    platform = os.environ["PLATFORM_DIR"]
    lefs = [os.environ["TECH_LEF"]] + os.environ["SC_LEFS"].split() + os.environ.get("BLOCK_LEFS", "").split()
    layouts = os.environ["CELL_GDS"].split() + os.environ.get("BLOCK_GDS", "").split()

    # The layer map and the settings of the kit's technology file, with the LEF files named here
    # by their full paths: the file's own paths count from the DEF's folder.
    technology = db.Technology()
    technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = lefs
    config.read_lef_with_def = False
    config.paths_relative_to_cwd = True

    layout = db.Layout()
    layout.read(definition, options)
    top = layout.top_cell()

    # Cell layouts replace the LEF abstracts of the same name.
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.OverwriteCell
    for path in layouts:
        layout.read(path, merge)

    # Every cell that the design places must now have a layout.
    empty = sorted(cell.name for cell in layout.each_cell()
                   if cell.cell_index() != top.cell_index() and cell.is_empty() and cell.parent_cells() > 0)
    if empty:
        sys.exit(f"gds: {len(empty)} placed cells have no layout, such as {', '.join(empty[:5])}")

    # A die that is not a rectangle: the notch (x, y of its lower-left corner to the die's upper
    # right) is cut out of the outline.
    notch = os.environ.get("NOTCH_UM", "").split()
    if notch:
        outline = layout.layer(235, 0)
        die = top.bbox_per_layer(outline)
        cut = db.Box(round(float(notch[0]) / layout.dbu), round(float(notch[1]) / layout.dbu), die.right, die.top)
        shape = db.Region(die) - db.Region(cut)
        top.shapes(outline).clear()
        top.shapes(outline).insert(shape)

    for cell in list(layout.each_cell()):
        if cell.cell_index() != top.cell_index() and cell.parent_cells() == 0:
            cell.delete()
    layout.write(output)
    print(f"gds: {output}, top cell {top.name}, {layout.cells()} cells")


if __name__ == "__main__":
    main()
