"""Stream a routed DEF to GDS with the layouts of the kit's cells and SRAMs.

Run in KLayout: klayout -zz -r scripts/merge_gds.py -rd def_path=IN.def -rd gds_path=OUT.gds
  -rd layer_map=LAYERS.map -rd lef_files="TECH.lef CELLS.lef ..." -rd cell_gds="CELLS.gds SRAM.gds"
"""

import sys

import pya

def fail(message):
    print(f"merge_gds: {message}")
    sys.exit(1)


def main():
    options = pya.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = layer_map
    config.read_lef_with_def = False
    config.lef_files = lef_files.split()
    # Macros stay empty here and take their drawn layout from the cell GDS files
    config.macro_resolution_mode = 2

    layout = pya.Layout()
    layout.read(def_path, options)
    top = layout.top_cell()
    placed = {layout.cell(index).name for index in top.called_cells()}

    for path in cell_gds.split():
        layout.read(path)

    empty = sorted(name for name in placed if layout.cell(name).is_empty())
    if empty:
        fail(f"{len(empty)} cells have no layout: {', '.join(empty[:10])}")

    save = pya.SaveLayoutOptions()
    save.format = "GDS2"
    save.select_cell(top.cell_index())
    layout.write(gds_path, save)
    print(f"merge_gds: {gds_path} with top cell {top.name}, {len(placed)} cells")


main()
