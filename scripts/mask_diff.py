#!/usr/bin/env python3
"""Layers whose shapes differ between two layouts of one block.

    mask_diff.py --before OLD.gds --after NEW.gds --top TOP [--before-def OLD.def --after-def NEW.def] [--rst OUT.rst]
    mask_diff.py --before OLD.gds --after NEW.gds --top TOP --taps OLD.toml NEW.toml [--layer NAME].. [--reach UM]

Compares, layer by layer, the shapes drawn in the top cell itself (the
routing), the placements of every cell and macro, and every other cell's
own shapes. With both DEF files it also compares their supply nets
(SPECIALNETS of USE POWER or GROUND) and the cells' places, and lists the
signal nets whose special wires differ. Prints one line per layer and exits 1
if a placement, a cell's layout or a supply shape differs.

With --taps, only the supply taps ([power] sources) of two sign-off
configurations are compared, and at each tap the metal of the named layers
that touches it, within the reach, in the two layouts; two layouts of
different placements compare there too. The reach is the tap's own 10 um
square, where the chip's TopVia2 array lands.
"""

import argparse
import hashlib
import re
import sys
import tomllib
from pathlib import Path

import klayout.db as kdb

# IHP SG13G2 layer numbers of the layers a metal change can touch
LAYER_NAMES = {
    (8, 0): "Metal1", (8, 2): "Metal1 pin", (8, 25): "Metal1 text",
    (10, 0): "Metal2", (10, 2): "Metal2 pin", (10, 25): "Metal2 text",
    (30, 0): "Metal3", (30, 2): "Metal3 pin", (30, 25): "Metal3 text",
    (50, 0): "Metal4", (50, 2): "Metal4 pin", (50, 25): "Metal4 text",
    (67, 0): "Metal5", (67, 2): "Metal5 pin", (67, 25): "Metal5 text",
    (126, 0): "TopMetal1", (126, 2): "TopMetal1 pin", (126, 25): "TopMetal1 text",
    (134, 0): "TopMetal2",
    (6, 0): "Cont", (19, 0): "Via1", (29, 0): "Via2", (49, 0): "Via3", (66, 0): "Via4", (125, 0): "TopVia1",
    (133, 0): "TopVia2", (1, 0): "Activ", (5, 0): "GatPoly", (189, 0): "prBoundary",
}


def shapes_of(cell, layout):
    """The cell's own shapes, layer by layer, as sorted polygon strings."""
    result = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        items = []
        for shape in cell.shapes(index).each():
            if shape.is_text():
                items.append(f"text {shape.text_string} {shape.text_trans}")
            elif shape.is_polygon() or shape.is_box() or shape.is_path() or shape.is_simple_polygon():
                items.append(str(shape.polygon))
        if items:
            result[(info.layer, info.datatype)] = sorted(items)
    return result


def instances_of(cell, layout):
    return sorted(f"{layout.cell(inst.cell_index).name} {inst.trans} {inst.cplx_trans}" for inst in cell.each_inst())


def digest(items):
    return hashlib.sha256("\n".join(items).encode()).hexdigest()


def def_section(path, name):
    text = Path(path).read_text()
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.S | re.M)
    return match.group(1) if match else None


def special_nets(path):
    """Each net of SPECIALNETS with its USE and its statement."""
    section = def_section(path, "SPECIALNETS") or ""
    nets = {}
    for match in re.finditer(r"^\s*- (\S+)(.*?);\s*$", section, re.S | re.M):
        use = re.search(r"\+ USE (\S+)", match.group(2))
        nets[match.group(1)] = (use.group(1) if use else "SIGNAL", match.group(0).strip())
    return nets


def tap_sources(path):
    with open(path, "rb") as handle:
        return tomllib.load(handle).get("power", {}).get("sources", {})


def metal_at(layout, cell, key, x, y, reach):
    """The merged shapes of one layer within the reach of a point that touch it."""
    index = layout.find_layer(*key)
    if index is None:
        return kdb.Region()
    scale = layout.dbu
    window = kdb.Box(round((x - reach) / scale), round((y - reach) / scale), round((x + reach) / scale), round((y + reach) / scale))
    point = kdb.Box(round(x / scale) - 1, round(y / scale) - 1, round(x / scale) + 1, round(y / scale) + 1)
    region = kdb.Region(cell.begin_shapes_rec_touching(index, window)) & kdb.Region(window)
    region.merge()
    return region.interacting(kdb.Region(point))


def compare_taps(args, layouts, tops):
    failed = False
    before, after = (tap_sources(path) for path in args.taps)
    if not before:
        print(f"mask_diff: FAIL, no [power] sources in {args.taps[0]}")
        failed = True
    for net in sorted(set(before) | set(after)):
        equal = before.get(net) == after.get(net)
        print(f"mask_diff: taps of {net}: {len(before.get(net, []))} in {args.taps[0]}, {len(after.get(net, []))} in "
              f"{args.taps[1]}: {'equal' if equal else 'DIFFER'}")
        failed |= not equal

    if layouts[0].dbu != layouts[1].dbu:
        print(f"mask_diff: FAIL, database units {layouts[0].dbu} and {layouts[1].dbu} differ")
        return 1
    keys = {name: key for key, name in LAYER_NAMES.items()}
    unknown = [name for name in args.layer or [] if name not in keys]
    if unknown:
        print(f"mask_diff: FAIL, no layer {', '.join(unknown)}")
        return 1
    area = layouts[0].dbu ** 2
    compared = 0
    for net, taps in sorted(before.items()):
        for tap_layer, x, y in taps:
            for name in args.layer or [tap_layer]:
                old, new = (metal_at(layout, top, keys[name], x, y, args.reach) for layout, top in zip(layouts, tops))
                differ = old ^ new
                if old.is_empty():
                    state = "FAIL, no metal under the tap"
                elif differ.is_empty():
                    state = "equal"
                else:
                    state = f"DIFFER by {differ.area() * area:.3f} um2"
                print(f"mask_diff: {net} tap ({x}, {y}) {name}: {old.area() * area:.3f} um2 before, "
                      f"{new.area() * area:.3f} um2 after within {args.reach:g} um: {state}")
                failed |= state != "equal"
                compared += 1
    print(f"mask_diff: supply metal at {compared} taps {'DIFFERS' if failed else 'equal'}")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--before-def")
    parser.add_argument("--after-def")
    parser.add_argument("--rst")
    parser.add_argument("--taps", nargs=2, metavar=("BEFORE.toml", "AFTER.toml"),
                        help="compare only the supply taps of two sign-off configurations and the metal under them")
    parser.add_argument("--layer", action="append", help="with --taps, a layer compared at each tap (default the tap's own)")
    parser.add_argument("--reach", type=float, default=5.0,
                        help="with --taps, um around each tap that are compared, by default the tap's 10 um square")
    args = parser.parse_args()

    layouts = []
    for path in (args.before, args.after):
        layout = kdb.Layout()
        layout.read(path)
        if not layout.has_cell(args.top):
            print(f"mask_diff: FAIL, no cell {args.top} in {path}")
            sys.exit(1)
        layouts.append(layout)
    before, after = layouts
    top_before, top_after = before.cell(args.top), after.cell(args.top)
    if args.taps:
        sys.exit(compare_taps(args, layouts, [top_before, top_after]))

    failed = False
    rows = []

    # vias are drawn as instances of via cells; every other instance is a cell or macro
    kinds = {}

    def is_via(layout, name):
        if (id(layout), name) not in kinds:
            layers = set(shapes_of(layout.cell(name), layout))
            kinds[(id(layout), name)] = bool(layers) and not name.startswith(("sg13g2_", "RM_")) and all(
                LAYER_NAMES.get(key, "").startswith(("Metal", "Via", "TopVia", "TopMetal", "Cont")) for key in layers)
        return kinds[(id(layout), name)]

    def split(cell, layout):
        vias, others = {}, []
        for inst in cell.each_inst():
            name = layout.cell(inst.cell_index).name
            entry = f"{name} {inst.trans} {inst.cplx_trans} {inst.na} {inst.nb} {inst.a} {inst.b}"
            if is_via(layout, name):
                vias.setdefault(name, []).append(entry)
            else:
                others.append(entry)
        return vias, sorted(others)

    vias_before, cells_before = split(top_before, before)
    vias_after, cells_after = split(top_after, after)
    if cells_before != cells_after:
        print("mask_diff: FAIL, the cells' placements differ")
        failed = True
    else:
        print(f"mask_diff: {len(cells_before)} placements of cells and macros are equal")
    via_layers = {}
    for name in sorted(set(vias_before) | set(vias_after)):
        old, new = set(vias_before.get(name, [])), set(vias_after.get(name, []))
        layout = after if name in vias_after else before
        for key in shapes_of(layout.cell(name), layout):
            entry = via_layers.setdefault(key, [0, 0, 0, 0])
            entry[0] += len(old)
            entry[1] += len(new)
            entry[2] += len(old - new)
            entry[3] += len(new - old)

    # every cell below the top: its own layout is unchanged
    names = {cell.name for cell in before.each_cell()} | {cell.name for cell in after.each_cell()}
    changed_cells = []
    for name in sorted(names - {args.top}):
        if not before.has_cell(name) or not after.has_cell(name):
            changed_cells.append(name)
            continue
        if shapes_of(before.cell(name), before) != shapes_of(after.cell(name), after):
            changed_cells.append(name)
    if changed_cells:
        print(f"mask_diff: FAIL, the layouts of {len(changed_cells)} cells differ: {', '.join(changed_cells[:8])}")
        failed = True
    else:
        print(f"mask_diff: the own layouts of {len(names) - 1} cells are equal")

    # the top cell's own shapes, layer by layer
    shapes_before, shapes_after = shapes_of(top_before, before), shapes_of(top_after, after)
    for key in sorted(set(shapes_before) | set(shapes_after)):
        old, new = set(shapes_before.get(key, [])), set(shapes_after.get(key, []))
        removed, added = len(old - new), len(new - old)
        name = LAYER_NAMES.get(key, f"layer {key[0]}/{key[1]}")
        state = "changed" if removed or added else "unchanged"
        rows.append((name, f"{key[0]}/{key[1]}", len(old), len(new), removed, added, state))
        print(f"mask_diff: {name:16s} {key[0]:>3}/{key[1]:<3} {len(old):>8} -> {len(new):>8} shapes, "
              f"{removed} removed, {added} added: {state}")

    for key in sorted(via_layers):
        count_before, count_after, removed, added = via_layers[key]
        name = LAYER_NAMES.get(key, f"layer {key[0]}/{key[1]}")
        state = "changed" if removed or added else "unchanged"
        rows.append((f"{name} (vias)", f"{key[0]}/{key[1]}", count_before, count_after, removed, added, state))
        print(f"mask_diff: {name + ' (vias)':16s} {key[0]:>3}/{key[1]:<3} {count_before:>8} -> {count_after:>8} via shapes, "
              f"{removed} removed, {added} added: {state}")

    if args.before_def and args.after_def:
        # supply nets must be equal; a signal net's special wires (a clock
        # trunk's cover at its port) are routing like any other wire
        supplies = [special_nets(path) for path in (args.before_def, args.after_def)]
        for kind in ("supply", "signal"):
            first, second = ({name: text for name, (use, text) in nets.items() if (use in ("POWER", "GROUND")) == (kind == "supply")}
                             for nets in supplies)
            differ = sorted(name for name in set(first) | set(second) if first.get(name) != second.get(name))
            print(f"mask_diff: DEF SPECIALNETS, {kind} nets {', '.join(differ) + ' DIFFER' if differ else 'equal'}")
            if kind == "supply" and (differ or not first):
                failed = True
        for section in ("COMPONENTS", "PINS", "DIEAREA"):
            if section == "DIEAREA":
                first = re.search(r"^DIEAREA.*$", Path(args.before_def).read_text(), re.M)
                second = re.search(r"^DIEAREA.*$", Path(args.after_def).read_text(), re.M)
                equal = first and second and first.group(0) == second.group(0)
            else:
                first, second = def_section(args.before_def, section), def_section(args.after_def, section)
                equal = first is not None and first == second
            print(f"mask_diff: DEF {section} {'equal' if equal else 'DIFFER'}")
            if not equal:
                failed = True

    changed = sorted({row[0].replace(" (vias)", "") for row in rows if row[-1] == "changed"})
    print(f"mask_diff: layers with changed shapes: {', '.join(changed) if changed else 'none'}")
    if args.rst:
        header = ("Layer", "GDS", "Shapes before", "Shapes after", "Removed", "Added", "")
        widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
        rule = "  ".join("=" * width for width in widths)
        lines = [f".. generated by scripts/mask_diff.py from {Path(args.before).name} and {Path(args.after).name}", "",
                 rule, "  ".join(str(c).ljust(w) for c, w in zip(header, widths)).rstrip(), rule]
        lines += ["  ".join(str(c).ljust(w) for c, w in zip(row, widths)).rstrip() for row in rows]
        lines.append(rule)
        Path(args.rst).write_text("\n".join(lines) + "\n")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
