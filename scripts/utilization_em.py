#!/usr/bin/env python3
import argparse
import csv
import os
import re
import subprocess
import sys
from collections import Counter, defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
WORK = ROOT / "build" / "checks" / "utilization_em"
TECH_LEF = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef"
START_UTILIZATION_PCT = 53.0
BUCKET_UM = 20.0
PIN_LAYER = "Metal1"

# Areas and supply geometry, one line each, written by an OpenROAD session.
DUMP = r"""
read_db $::env(DUMP_DB)
set block [ord::get_db_block]
set scale [expr {1.0 / [$block getDbUnitsPerMicron]}]
set out [open $::env(DUMP_FILE) w]
proc box_um {box} {
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value * $::scale} }
}
puts $out [concat core [box_um [$block getCoreArea]]]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] * $scale * $scale}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ne "CORE_SPACER"} {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts $out "cells $cell_area"
puts $out "macros $macro_area"
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        puts $out [concat wire [$net getName] [[$box getTechLayer] getName] [box_um $box]]
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL"} {
        set via [$box getTechVia]
      }
      set cuts 0
      set cut_layer ""
      foreach shape [$via getBoxes] {
        if {[[$shape getTechLayer] getType] eq "CUT"} {
          incr cuts
          set cut_layer [[$shape getTechLayer] getName]
        }
      }
      puts $out [concat via [$net getName] [[$via getBottomLayer] getName] $cut_layer $cuts [box_um $box]]
    }
  }
}
close $out
"""


def dump(odb, name):
    WORK.mkdir(parents=True, exist_ok=True)
    script = WORK / "dump.tcl"
    script.write_text(DUMP)
    target = WORK / f"{name}.txt"
    environment = dict(os.environ, DUMP_DB=str(odb), DUMP_FILE=str(target))
    subprocess.run(["openroad", "-exit", "-no_splash", str(script)], env=environment, check=True,
                   stdout=subprocess.DEVNULL)
    return [line.split() for line in target.read_text().splitlines()]


def current_limits():
    limits = {}
    text = TECH_LEF.read_text()
    for name, body in re.findall(r"^LAYER\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
        kind = re.search(r"TYPE\s+(\w+)", body)
        density = re.search(r"DCCURRENTDENSITY\s+AVERAGE\s+([\d.eE+-]+)", body)
        if kind and density:
            limits[name] = (kind.group(1), float(density.group(1)))
    return limits


def buckets(low, high):
    return range(int(low // BUCKET_UM), int(high // BUCKET_UM) + 1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("placed", help="placed database")
    parser.add_argument("final", help="database that the sign-off run read")
    parser.add_argument("signoff_out", help="sign-off output folder with ir/NET.current.csv")
    parser.add_argument("--tolerance", type=float, default=3.0, help="utilization points either side of the start")
    arguments = parser.parse_args()
    failures = []

    # UTILIZATION
    placed = {row[0]: [float(value) for value in row[1:]] for row in dump(arguments.placed, "placed") if row[0] in ("core", "cells", "macros")}
    x0, y0, x1, y1 = placed["core"]
    core_area = (x1 - x0) * (y1 - y0)
    utilization = 100.0 * (placed["cells"][0] + placed["macros"][0]) / core_area
    print(f"core {core_area:.0f} um2, cells {placed['cells'][0]:.0f} um2, macros {placed['macros'][0]:.0f} um2")
    print(f"utilization {utilization:.1f}% against the start of {START_UTILIZATION_PCT:.0f}% "
          f"(within {arguments.tolerance:g} points)")
    if abs(utilization - START_UTILIZATION_PCT) > arguments.tolerance:
        failures.append(f"utilization {utilization:.1f}%")

    # SUPPLY GEOMETRY
    limits = current_limits()
    wires = defaultdict(list)
    vias = defaultdict(list)
    for row in dump(arguments.final, "final"):
        if row[0] == "wire":
            net, layer = row[1], row[2]
            xl, yl, xh, yh = map(float, row[3:7])
            horizontal = xh - xl >= yh - yl
            for bucket in (buckets(yl, yh) if horizontal else buckets(xl, xh)):
                wires[net, layer, horizontal, bucket].append((xl, yl, xh, yh))
        elif row[0] == "via":
            net, bottom, cut_layer, cuts = row[1], row[2], row[3], int(row[4])
            xl, yl, xh, yh = map(float, row[5:9])
            for bucket in buckets(xl, xh):
                vias[net, bottom, bucket].append((xl, yl, xh, yh, cuts, cut_layer))

    # CURRENT DENSITY
    # Wires are judged in mA per um of width across the current, vias in mA per
    # cut. A Metal1 segment off the rails joins a cell's own supply pin, which
    # belongs to the library and is counted but not judged.
    worst = {}
    over = []
    unmatched = Counter()
    cell_pins = 0
    cell_pin_current = 0.0
    epsilon = 0.01
    for net in ("VDD", "VSS"):
        path = Path(arguments.signoff_out) / "ir" / f"{net}.current.csv"
        if not path.exists():
            failures.append(f"{path} is missing")
            continue
        with path.open() as stream:
            rows = csv.reader(stream)
            next(rows)
            for layer0, xa, ya, layer1, xb, yb, amperes in rows:
                xa, ya, xb, yb = float(xa), float(ya), float(xb), float(yb)
                milliamps = abs(float(amperes)) * 1e3
                if layer0 == layer1:
                    horizontal = abs(ya - yb) <= abs(xa - xb)
                    along, across = ((min(xa, xb), max(xa, xb)), ya) if horizontal else ((min(ya, yb), max(ya, yb)), xa)
                    widths = []
                    for xl, yl, xh, yh in wires[net, layer0, horizontal, int(across // BUCKET_UM)]:
                        low, high, side_low, side_high = (xl, xh, yl, yh) if horizontal else (yl, yh, xl, xh)
                        if low - epsilon <= along[0] and along[1] <= high + epsilon and side_low - epsilon <= across <= side_high + epsilon:
                            widths.append(side_high - side_low)
                    if not widths and layer0 == PIN_LAYER:
                        cell_pins += 1
                        cell_pin_current = max(cell_pin_current, milliamps)
                        continue
                    if not widths or layer0 not in limits:
                        unmatched[layer0, layer1] += 1
                        continue
                    layer, density, unit = layer0, milliamps / max(widths), "mA/um"
                else:
                    found = [(cuts, cut_layer) for x, y in ((xa, ya), (xb, yb))
                             for xl, yl, xh, yh, cuts, cut_layer in vias[net, layer0, int(x // BUCKET_UM)]
                             if xl - epsilon <= x <= xh + epsilon and yl - epsilon <= y <= yh + epsilon]
                    found = list(dict.fromkeys(found))
                    if not found or found[0][1] not in limits:
                        unmatched[layer0, layer1] += 1
                        continue
                    layer, density, unit = found[0][1], milliamps / sum(cuts for cuts, _ in found), "mA/cut"
                limit = limits[layer][1]
                if density > worst.get(layer, (0.0,))[0]:
                    worst[layer] = (density, limit, unit, net, xb, yb)
                if density > limit:
                    over.append(f"{net} {layer} at ({xb:g}, {yb:g}) um: {density:.3g} {unit}, limit {limit:g}")

    print("| layer | worst density | limit | net | at (um) |")
    for layer, (density, limit, unit, net, x, y) in sorted(worst.items()):
        print(f"| {layer} | {density:.3g} {unit} | {limit:g} | {net} | ({x:g}, {y:g}) |")
    print(f"segments inside cell supply pins, not judged: {cell_pins}, largest {cell_pin_current:.3g} mA")
    for line in over[:20]:
        print(f"over: {line}")
    if over:
        failures.append(f"{len(over)} segments over their current limit")
    for (layer0, layer1), count in sorted(unmatched.items()):
        failures.append(f"{count} segments from {layer0} to {layer1} match no supply wire or via of {Path(arguments.final).name}")

    for failure in failures:
        print(failure)
    if failures:
        print("UTILIZATION EM FAIL")
        sys.exit(1)
    print("UTILIZATION EM PASS")


if __name__ == "__main__":
    main()
