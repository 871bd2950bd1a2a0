import os
import sys

import klayout.db as db


def main():
    design, def_file, out_file = sys.argv[1], sys.argv[2], sys.argv[3]
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
    memories = sys.argv[4:]
    cells = os.path.join(kit, "libs.ref", "sg13g2_stdcell")
    srams = os.path.join(kit, "libs.ref", "sg13g2_sram")
    lefs = [os.path.join(cells, "lef", "sg13g2_tech.lef"), os.path.join(cells, "lef", "sg13g2_stdcell.lef")]
    lefs += [os.path.join(srams, "lef", name + ".lef") for name in memories]
    gds = [os.path.join(cells, "gds", "sg13g2_stdcell.gds")]
    gds += [os.path.join(srams, "gds", name + ".gds") for name in memories]

    # DEF
    # The LEF paths are given whole, so that the DEF's folder does not matter.
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = os.path.join(kit, "libs.tech", "klayout", "tech", "sg13g2.map")
    config.read_lef_with_def = False
    config.lef_files = lefs
    config.produce_lef_pins = True
    config.produce_pins = True
    config.produce_labels = True
    layout = db.Layout()
    layout.read(def_file, options)
    top = layout.cell(design)

    # CELL LAYOUTS
    # Each library is read on its own and copied in by tree. The memories share leaf cells of one name whose
    # content would add up if the files were read into one layout.
    libraries = []
    for path in gds:
        library = db.Layout()
        library.read(path)
        libraries.append(library)

    errors = 0
    for cell in list(layout.each_cell()):
        if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA"):
            continue
        source = None
        for library in libraries:
            if library.has_cell(cell.name):
                source = library.cell(cell.name)
                break
        if source is None or source.is_empty():
            print(f"ERROR: cell {cell.name} has no layout")
            errors += 1
            continue
        cell.clear()
        cell.copy_tree(source)

    # Only what the top cell uses is written.
    result = db.Layout()
    result.dbu = layout.dbu
    result.create_cell(design).copy_tree(top)
    result.write(out_file)
    print(f"wrote {out_file} with {result.cells()} cells")
    sys.exit(1 if errors else 0)


if __name__ == "__main__":
    main()
