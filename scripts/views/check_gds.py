#!/usr/bin/env python3
import os
import re
import sys

import klayout.db as db

SRAM_GDS = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_sram/gds")
SRAM_LEF = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_sram/lef")
DESIGN = "issoire_iocb"


def lef_size(path, macro):
    text = open(path).read()
    block = text[text.index(f"MACRO {macro}"):]
    width, height = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", block).groups()
    return float(width), float(height)


def main():
    gds, abstract, netlist = sys.argv[1:4]
    failures = []
    layout = db.Layout()
    layout.read(gds)

    # TOP CELL
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [DESIGN]:
        failures.append(f"top cells {' '.join(tops)}")
    top = layout.cell(DESIGN)
    if top is None:
        print(f"GDS CHECK FAIL: no cell {DESIGN}")
        sys.exit(1)
    box = top.dbbox()
    width, height = lef_size(abstract, DESIGN)
    print(f"top {DESIGN}: {box.width():.2f} x {box.height():.2f} um, abstract {width:.2f} x {height:.2f} um")
    if abs(box.width() - width) > 0.005 or abs(box.height() - height) > 0.005 or box.left != 0 or box.bottom != 0:
        failures.append(f"the layout spans {box}, the abstract 0 0 {width} {height}")

    # PLACED MASTERS
    placed = {}
    for inst in top.each_inst():
        name = inst.cell.name
        placed[name] = placed.get(name, 0) + (inst.size() if inst.is_regular_array() else 1)
    for name in placed:
        cell = layout.cell(name)
        if all(cell.begin_shapes_rec(layer).at_end() for layer in layout.layer_indexes()):
            failures.append(f"cell {name} is placed {placed[name]} times and has no shapes")

    # SRAM MACROS
    expected = {}
    for master in re.findall(r"^\s*(RM_IHPSG13_\w+)\s+\S+", open(netlist).read(), re.M):
        expected[master] = expected.get(master, 0) + 1
    if not expected:
        failures.append("the netlist has no SRAM macro")
    for master, count in sorted(expected.items()):
        if placed.get(master, 0) != count:
            failures.append(f"{master}: {placed.get(master, 0)} placed in the layout, {count} in the netlist")
            continue
        cell = layout.cell(master)
        kit = db.Layout()
        kit.read(os.path.join(SRAM_GDS, master + ".gds"))
        kit_cell = kit.cell(master)
        macro_width, macro_height = lef_size(os.path.join(SRAM_LEF, master + ".lef"), master)
        if abs(cell.dbbox().width() - kit_cell.dbbox().width()) > 0.001 or \
                abs(cell.dbbox().height() - kit_cell.dbbox().height()) > 0.001:
            failures.append(f"{master} spans {cell.dbbox()}, the kit's {kit_cell.dbbox()}")
        # The kit's SRAM streams share cell names, which the merge joins into
        # one cell with the shapes of each, so shapes are compared as areas.
        differing = []
        layers = {(info.layer, info.datatype) for source in (kit, layout) for info in
                  (source.get_info(index) for index in source.layer_indexes())}
        for layer, datatype in sorted(layers):
            kit_index = kit.find_layer(layer, datatype)
            index = layout.find_layer(layer, datatype)
            kit_region = db.Region(kit_cell.begin_shapes_rec(kit_index)) if kit_index is not None else db.Region()
            region = db.Region(cell.begin_shapes_rec(index)) if index is not None else db.Region()
            if not (kit_region ^ region).is_empty():
                differing.append(f"{layer}/{datatype}")
        print(f"{master}: {count} placed, {cell.dbbox().width():.2f} x {cell.dbbox().height():.2f} um "
              f"(LEF {macro_width:.2f} x {macro_height:.2f}), {len(layers)} layers, "
              f"{len(differing)} differ from the kit's stream")
        if differing:
            failures.append(f"{master} differs from the kit's stream on layers {' '.join(differing)}")

    for failure in failures:
        print("FAIL", failure)
    if failures:
        print("GDS CHECK FAIL")
        sys.exit(1)
    print("GDS CHECK PASS")


if __name__ == "__main__":
    main()
