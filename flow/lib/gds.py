"""Stream a routed DEF to GDS with the kit's cell and macro layouts."""

import argparse
import sys
from pathlib import Path

import klayout.db as kdb


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--map", required=True, help="the kit's LEF/DEF layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--gds", nargs="+", required=True, help="cell and macro layouts")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # print the flow library's version
    print(f"flow: library {Path(__file__).with_name('VERSION').read_text().strip()}")

    # Read the DEF with absolute LEF paths, so that no path counts from the
    # DEF's folder and no via is lost.
    options = kdb.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = args.map
    config.lef_files = args.lef
    config.read_lef_with_def = False
    config.dbu = 0.001
    layout = kdb.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: {args.def_file} has no cell {args.top}")
    print(f"gds: read {args.def_file}")

    # Empty the cells that the LEFs drew, keeping the DEF's own vias, and
    # fill them from the kit's layouts.
    masters = []
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
            masters.append(cell.name)
    for path in args.gds:
        layout.read(path)
        print(f"gds: merged {path}")

    # Keep only what the top instantiates.
    result = kdb.Layout()
    result.dbu = layout.dbu
    result.create_cell(args.top).copy_tree(top)
    errors = 0
    for name in masters:
        cell = result.cell(name)
        if cell is not None and cell.is_empty():
            print(f"gds: cell {name} has no layout")
            errors += 1

    # count the top cell's own shapes on each layer
    for index in result.layer_indexes():
        info = result.get_info(index)
        shapes = result.top_cell().shapes(index).size()
        if shapes:
            print(f"gds: layer {info.layer}/{info.datatype} {shapes} shapes in {args.top}")

    result.write(args.out)
    print(f"gds: wrote {args.out}, {len(masters)} cells from the LEFs, {errors} of them without layout")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
