import csv
import statistics
import sys

pins_path = sys.argv[1]
count = int(sys.argv[2]) if len(sys.argv) > 2 else 20

rows = [row for row in csv.DictReader(open(pins_path)) if row["kind"] == "register"]
if not rows:
    sys.exit(f"{pins_path}: no register clock pins")


def table(caption, header, lines):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *lines)]
    rule = " ".join("=" * width for width in widths)
    text = [caption, "", rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)), rule]
    text += [" ".join(str(cell).ljust(width) for cell, width in zip(line, widths)) for line in lines]
    return "\n".join(text + [rule, ""])


def path_cells(row):
    cells = row["path"].split(">")
    gates = sum("lgcp" in cell for cell in cells)
    delays = sum(cell.startswith("dly") for cell in cells)
    return f"{len(cells)} ({gates} gate, {delays} delay)"


for clock in ("fclk", "lclk"):
    sinks = sorted((row for row in rows if row["clock"] == clock), key=lambda row: float(row["arrival_ns"]))
    times = [float(row["arrival_ns"]) for row in sinks]
    mean = statistics.mean(times)
    print(f"{clock}: {len(sinks)} register clock pins, mean {mean:.3f} ns, "
          f"spread {times[-1] - times[0]:.3f} ns\n")

    # SPREAD BY LEVEL
    levels = {}
    for row in sinks:
        key = (int(row["level"]), int(row["gates"]))
        levels.setdefault(key, []).append(float(row["arrival_ns"]))
    lines = [(level, gates, len(values), f"{min(values):.3f}", f"{statistics.mean(values):.3f}", f"{max(values):.3f}")
             for (level, gates), values in sorted(levels.items())]
    print(table(f"{clock} arrivals by level", ("level", "gates", "pins", "earliest", "mean", "latest"), lines))

    # EARLIEST AND LATEST
    for caption, chosen in (("earliest", sinks[:count]), ("latest", sinks[-count:][::-1])):
        lines = [(row["pin"], f"{float(row['arrival_ns']):.3f}", row["level"], path_cells(row), row["driver"],
                  row["path"].split(">")[-1], row["net_um"], row["slew_ps"]) for row in chosen]
        print(table(f"{clock} {count} {caption} register clock pins",
                    ("pin", "arrival", "level", "cells", "leaf driver", "master", "net um", "slew ps"), lines))
