#!/usr/bin/env python3
import argparse
import os
import re
import sys

import klayout.db as db


def macro_masters(def_file):
    masters = set()
    with open(def_file) as stream:
        in_components = False
        for line in stream:
            if line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                match = re.match(r"\s*-\s+\S+\s+(\S+)", line)
                if match:
                    masters.add(match.group(1))
    return masters


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the kit's cell and SRAM layouts.")
    parser.add_argument("def_file")
    parser.add_argument("gds_file")
    parser.add_argument("--top", default="brioude_cal")
    arguments = parser.parse_args()

    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
    cells = os.path.join(kit, "libs.ref", "sg13g2_stdcell")
    srams = os.path.join(kit, "libs.ref", "sg13g2_sram")
    used = macro_masters(arguments.def_file)
    sram_masters = sorted(name for name in used if name.startswith("RM_IHPSG13_"))

    # the LEFs by absolute path, so that vias and pins never depend on the DEF's folder
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
    lef_files = [os.path.join(platform, "lef", "sg13g2_tech.lef"), os.path.join(cells, "lef", "sg13g2_stdcell.lef")]
    lef_files += [os.path.join(srams, "lef", master + ".lef") for master in sram_masters]
    gds_files = [os.path.join(cells, "gds", "sg13g2_stdcell.gds")]
    gds_files += [os.path.join(srams, "gds", master + ".gds") for master in sram_masters]
    for path in lef_files + gds_files:
        if not os.path.exists(path):
            sys.exit(f"merge_gds: {path} is missing")

    # each master's own layout stands in for its LEF abstract
    macro_layouts = []
    for path in gds_files:
        layout = db.Layout()
        layout.read(path)
        macro_layouts.append(layout)

    config = db.LEFDEFReaderConfiguration()
    config.map_file = os.path.join(kit, "libs.tech", "klayout", "tech", "sg13g2.map")
    config.lef_files = lef_files
    config.read_lef_with_def = False
    config.macro_resolution_mode = 2
    config.macro_layouts = macro_layouts
    config.produce_lef_pins = True
    config.produce_pins = True
    config.produce_labels = True
    config.dbu = 0.001
    options = db.LoadLayoutOptions()
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(arguments.def_file, options)
    top = layout.top_cells()
    if len(top) != 1:
        sys.exit(f"merge_gds: expected one top cell, found {[cell.name for cell in top]}")
    top[0].name = arguments.top

    # every placed master must come with drawn layout
    names = {layout.cell(index).name for index in top[0].each_child_cell()}
    empty = sorted(name for name in names if name in used and layout.cell(name).is_empty())
    if empty:
        sys.exit(f"merge_gds: no layout for {', '.join(empty[:10])}")

    layout.write(arguments.gds_file)
    print(f"merge_gds: {arguments.gds_file} with {len(names)} masters, top {arguments.top}")


if __name__ == "__main__":
    main()
