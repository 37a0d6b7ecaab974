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
BUCKET_UM = 5.0
EPSILON_UM = 0.01
CURRENT_HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                  "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]

# The IR solver merges grid nodes that lie closer than its node pitch, which
# it caps at 10 um, so a via's two nodes can sit up to 5 um away from the via.
NODE_MERGE_UM = 5.0

SHAPE_NAMES = {"wire": "supply wire", "enclosure": "via metal", "port": "supply port"}
LABEL_RANKS = {"macro pin": 3, "wire": 2, "port": 1, "cell pin": 0}
CATEGORIES = {"wire": "on supply wires", "macro pin": "in macro supply pins", "cell pin": "in cell supply pins",
              "via": "through vias"}

# Areas and supply geometry, one line each, written by an OpenROAD session.
# Supply pins are written once per master and placed per instance in Python.
DUMP = r"""
read_db $::env(DUMP_DB)
set block [ord::get_db_block]
set scale [expr {1.0 / [$block getDbUnitsPerMicron]}]
set out [open $::env(DUMP_FILE) w]
proc um {values} {
  lmap value $values { expr {$value * $::scale} }
}
proc box_um {box} {
  um [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# AREAS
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
if {!$::env(DUMP_SUPPLY)} {
  close $out
  exit
}

# SUPPLY WIRES, VIAS AND PORTS
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  puts $out "net [$net getName]"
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
      lassign [$box getViaXY] x y
      foreach shape [$via getBoxes] {
        set layer [$shape getTechLayer]
        if {[$layer getType] eq "CUT"} {
          incr cuts
          set cut_layer [$layer getName]
        } else {
          puts $out [concat enclosure [$net getName] [$layer getName] \
            [um [list [expr {$x + [$shape xMin]}] [expr {$y + [$shape yMin]}] [expr {$x + [$shape xMax]}] [expr {$y + [$shape yMax]}]]]]
        }
      }
      puts $out [concat via [$net getName] [[$via getBottomLayer] getName] $cut_layer $cuts [box_um $box]]
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        puts $out [concat port [$net getName] [[$box getTechLayer] getName] [box_um $box]]
      }
    }
  }
}

# SUPPLY PINS OF EVERY INSTANCE
set masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set terms {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    lappend terms "[[$iterm getMTerm] getName] [$net getName]"
  }
  if {$terms eq {}} continue
  if {![dict exists $masters [$master getName]]} {
    dict set masters [$master getName] 1
    puts $out [concat master [$master getName] [expr {[$master isBlock] ? "block" : "cell"}] \
      [um [list [$master getWidth] [$master getHeight]]]]
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} continue
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if {[$box isVia]} {
            puts $out [concat pinvia [$master getName] [$mterm getName]]
            continue
          }
          puts $out [concat shape [$master getName] [$mterm getName] [[$box getTechLayer] getName] [box_um $box]]
        }
      }
    }
  }
  puts $out [concat inst [$inst getName] [$master getName] [$inst getOrient] [um [$inst getOrigin]] \
    [box_um [$inst getBBox]] [join $terms " "]]
}
close $out
"""

# OpenDB orientations, applied to a master point before the offset
ORIENTATIONS = {
    "R0": lambda x, y: (x, y),
    "R90": lambda x, y: (-y, x),
    "R180": lambda x, y: (-x, -y),
    "R270": lambda x, y: (y, -x),
    "MY": lambda x, y: (-x, y),
    "MYR90": lambda x, y: (-y, -x),
    "MX": lambda x, y: (x, -y),
    "MXR90": lambda x, y: (y, x),
}


def dump(odb, name, supply):
    WORK.mkdir(parents=True, exist_ok=True)
    script = WORK / "dump.tcl"
    script.write_text(DUMP)
    target = WORK / f"{name}.txt"
    environment = dict(os.environ, DUMP_DB=str(odb), DUMP_FILE=str(target), DUMP_SUPPLY=str(int(supply)))
    subprocess.run(["openroad", "-exit", "-no_splash", str(script)], env=environment, check=True,
                   stdout=subprocess.DEVNULL)
    return [line.split() for line in target.read_text().splitlines()]


def current_limits():
    limits = {}
    text = TECH_LEF.read_text()
    for name, body in re.findall(r"^LAYER\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
        kind = re.search(r"TYPE\s+(\w+)", body)
        density = re.search(r"DCCURRENTDENSITY\s+AVERAGE\s+([\d.eE+-]+)\s*;", body)
        if kind and density:
            limits[name] = (kind.group(1), float(density.group(1)))
    return limits


def place(orient, origin, box):
    turn = ORIENTATIONS[orient]
    xa, ya = turn(box[0], box[1])
    xb, yb = turn(box[2], box[3])
    return (min(xa, xb) + origin[0], min(ya, yb) + origin[1], max(xa, xb) + origin[0], max(ya, yb) + origin[1])


def cells(low, high):
    return range(int(low // BUCKET_UM), int(high // BUCKET_UM) + 1)


class ShapeIndex:
    def __init__(self):
        self.buckets = defaultdict(list)

    def add(self, key, box, item):
        for i in cells(box[0], box[2]):
            for j in cells(box[1], box[3]):
                self.buckets[key, i, j].append((box, item))

    def near(self, key, xl, yl, xh, yh):
        found = {}
        for i in cells(xl, xh):
            for j in cells(yl, yh):
                for box, item in self.buckets.get((key, i, j), ()):
                    found[id(item)] = (box, item)
        return found.values()


def clip(box, a, b):
    # Part of the segment a-b, as a fraction of its length, that lies in box
    start, end = 0.0, 1.0
    for axis in (0, 1):
        low, high = box[axis] - EPSILON_UM, box[axis + 2] + EPSILON_UM
        delta = b[axis] - a[axis]
        if delta == 0.0:
            if not low <= a[axis] <= high:
                return None
            continue
        enter, leave = sorted(((low - a[axis]) / delta, (high - a[axis]) / delta))
        start, end = max(start, enter), min(end, leave)
        if start > end:
            return None
    return start, end


def crossing(box, dx, dy):
    # Width across the current, taken along the longer side of the segment
    # as the IR solver does for its own resistance
    width, height = box[2] - box[0], box[3] - box[1]
    if dx > dy:
        return height
    if dy > dx:
        return width
    return min(width, height)


# Narrowest point along the segment, where each point takes the widest piece
# that holds it, or None when part of the segment lies outside every piece
def narrowest(pieces):
    marks = sorted({0.0, 1.0} | {mark for piece in pieces for mark in piece[:2]})
    found = None
    for low, high in zip(marks, marks[1:]):
        middle = (low + high) / 2
        holding = [piece for piece in pieces if piece[0] <= middle <= piece[1]]
        if not holding:
            return None
        widest = max(holding, key=lambda piece: (piece[2], LABEL_RANKS[piece[3]["kind"]]))
        if found is None or widest[2] < found[2]:
            found = widest
    return found


def segment_width(shapes, net, layer, a, b):
    dx, dy = abs(a[0] - b[0]), abs(a[1] - b[1])
    pieces = []
    for box, owner in shapes.near((net, layer), min(a[0], b[0]), min(a[1], b[1]), max(a[0], b[0]), max(a[1], b[1])):
        span = clip(box, a, b)
        if span:
            pieces.append((span[0], span[1], crossing(box, dx, dy), owner))
    found = narrowest(pieces)
    if found is None:
        return None
    if any(piece[3]["kind"] == "macro pin" for piece in pieces):
        category = "macro pin"
    elif narrowest([piece for piece in pieces if not piece[3]["kind"].endswith("pin")]):
        category = "wire"
    else:
        category = "cell pin"
    return found[2], found[3], category


def distance(box, point):
    return max(box[0] - point[0], point[0] - box[2], box[1] - point[1], point[1] - box[3], 0.0)


# Nearest via within the merge distance of both nodes, and of equally near
# ones the via with the fewest cuts
def segment_via(vias, net, layer, a, b):
    margin = NODE_MERGE_UM
    candidates = []
    for box, via in vias.near((net, layer), min(a[0], b[0]) - margin, min(a[1], b[1]) - margin,
                              max(a[0], b[0]) + margin, max(a[1], b[1]) + margin):
        reach = max(distance(box, a), distance(box, b))
        if reach <= margin:
            candidates.append((reach, via))
    if not candidates:
        return None
    nearest = min(reach for reach, _ in candidates)
    return min((via for reach, via in candidates if reach <= nearest + EPSILON_UM), key=lambda via: via[1])


def read_supply(rows):
    nets = []
    shapes = ShapeIndex()
    vias = ShapeIndex()
    masters = {}
    pins = defaultdict(list)
    problems = []
    for row in rows:
        kind = row[0]
        if kind == "net":
            nets.append(row[1])
        elif kind in ("wire", "enclosure", "port"):
            box = tuple(map(float, row[3:7]))
            owner = {"kind": "port" if kind == "port" else "wire", "name": SHAPE_NAMES[kind]}
            shapes.add((row[1], row[2]), box, owner)
        elif kind == "via":
            box = tuple(map(float, row[5:9]))
            vias.add((row[1], row[2]), box, (row[3], int(row[4]), box))
        elif kind == "master":
            masters[row[1]] = (row[2], float(row[3]), float(row[4]))
        elif kind == "shape":
            pins[row[1], row[2]].append((row[3], tuple(map(float, row[4:8]))))
        elif kind == "pinvia":
            problems.append(f"supply pin {row[2]} of {row[1]} holds a via, which is not read")
        elif kind == "inst":
            name, master, orient = row[1], row[2], row[3]
            origin = (float(row[4]), float(row[5]))
            bounds = tuple(map(float, row[6:10]))
            category, width, height = masters[master]
            placed = place(orient, origin, (0.0, 0.0, width, height))
            if max(abs(p - q) for p, q in zip(placed, bounds)) > EPSILON_UM:
                problems.append(f"{name} ({master} {orient}) places its master at {placed}, the database at {bounds}")
                continue
            for term, net in zip(row[10::2], row[11::2]):
                if not pins[master, term]:
                    problems.append(f"{name} {term} has no supply pin shape")
                for layer, box in pins[master, term]:
                    owner = {"kind": "macro pin" if category == "block" else "cell pin", "name": f"{name} {term}"}
                    shapes.add((net, layer), place(orient, origin, box), owner)
    return nets, shapes, vias, problems


def read_currents(path, failures):
    with path.open() as stream:
        rows = csv.reader(stream)
        header = next(rows, None)
        if header != CURRENT_HEADER:
            failures.append(f"{path} does not start with the IR solver's current header")
            return
        count = 0
        for number, row in enumerate(rows, start=2):
            try:
                layer0, xa, ya, layer1, xb, yb, amperes = row
                segment = (layer0, (float(xa), float(ya)), layer1, (float(xb), float(yb)), abs(float(amperes)) * 1e3)
            except ValueError:
                failures.append(f"{path} line {number} cannot be read: {','.join(row)}")
                continue
            count += 1
            yield segment
        if not count:
            failures.append(f"{path} holds no segments")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("placed", help="database of the floorplan, with the synthesized netlist")
    parser.add_argument("final", help="database that the sign-off run read")
    parser.add_argument("signoff_out", help="sign-off output folder with ir/NET.current.csv")
    parser.add_argument("--tolerance", type=float, default=3.0, help="utilization points either side of the start")
    arguments = parser.parse_args()
    failures = []

    # UTILIZATION
    placed = {row[0]: [float(value) for value in row[1:]] for row in dump(arguments.placed, "placed", False)}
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
    database = Path(arguments.final).name
    nets, shapes, vias, problems = read_supply(dump(arguments.final, "final", True))
    failures.extend(problems)
    if not nets:
        failures.append(f"{database} has no supply net")

    # CURRENT DENSITY
    # Wires and pins are judged in mA per um of width across the current, vias
    # in mA per cut, every segment against its own layer's DC limit.
    worst = {}
    over = []
    unmatched = Counter()
    judged = Counter()
    total = 0
    for net in nets:
        path = Path(arguments.signoff_out) / "ir" / f"{net}.current.csv"
        if not path.exists():
            failures.append(f"{path} is missing")
            continue
        for layer0, a, layer1, b, milliamps in read_currents(path, failures):
            total += 1
            if layer0 == layer1:
                found = segment_width(shapes, net, layer0, a, b)
                if found is None:
                    unmatched[layer0, layer1, f"no supply wire or pin of {database} holds them"] += 1
                    continue
                width, owner, kind = found
                layer, density, unit, shape = layer0, milliamps / width, "mA/um", owner["name"]
            else:
                found = segment_via(vias, net, layer0, a, b)
                if found is None:
                    unmatched[layer0, layer1, f"no via of {database} lies within {NODE_MERGE_UM:g} um of both nodes"] += 1
                    continue
                cut_layer, cuts, box = found
                layer, density, unit, kind = cut_layer, milliamps / cuts, "mA/cut", "via"
                shape = f"{cuts}-cut via at ({(box[0] + box[2]) / 2:g}, {(box[1] + box[3]) / 2:g})"
            if layer not in limits:
                unmatched[layer0, layer1, f"{layer} has no DC current limit in {TECH_LEF.name}"] += 1
                continue
            judged[layer, kind] += 1
            limit = limits[layer][1]
            if layer not in worst or density > worst[layer][0]:
                worst[layer] = (density, limit, unit, net, b, shape)
            if density > limit:
                over.append(f"{net} {layer} at ({b[0]:g}, {b[1]:g}) um in {shape}: {density:.3g} {unit}, limit {limit:g}")

    print("| layer | segments | worst density | limit | utilization | net | at (um) | in |")
    for layer in sorted(worst, key=lambda name: list(limits).index(name)):
        density, limit, unit, net, (x, y), shape = worst[layer]
        count = sum(number for (name, _), number in judged.items() if name == layer)
        print(f"| {layer} | {count} | {density:.3g} {unit} | {limit:g} | {100 * density / limit:.1f}% | {net} "
              f"| ({x:g}, {y:g}) | {shape} |")
    kinds = Counter()
    for (_, kind), number in judged.items():
        kinds[kind] += number
    print(f"segments judged: {sum(judged.values())} of {total}, "
          + ", ".join(f"{CATEGORIES[kind]} {kinds[kind]}" for kind in CATEGORIES if kinds[kind]))
    for line in over[:20]:
        print(f"over: {line}")
    if over:
        failures.append(f"{len(over)} segments over their current limit")
    for (layer0, layer1, reason), count in sorted(unmatched.items()):
        failures.append(f"{count} segments from {layer0} to {layer1} are not judged: {reason}")

    for failure in failures:
        print(failure)
    if failures:
        print("UTILIZATION EM FAIL")
        sys.exit(1)
    print("UTILIZATION EM PASS")


if __name__ == "__main__":
    main()
