"""Endpoints of two setup tables (setup_paths.tcl) side by side: the worst of
each, and the endpoints whose slack moved most, with the part of the move
that is launch clock, capture clock and data path.
    python3 scripts/analysis/setup_compare.py <before.tsv> <after.tsv> [count]
"""
import csv
import sys


def read(name):
    with open(name) as source:
        return {row["endpoint"]: row for row in csv.DictReader(source, delimiter="\t")}


before = read(sys.argv[1])
after = read(sys.argv[2])
count = int(sys.argv[3]) if len(sys.argv) > 3 else 10
if not before or not after:
    sys.exit("an empty table")


def number(row, key):
    return float(row[key])


def line(name):
    one = before.get(name)
    two = after.get(name)
    if one is None or two is None:
        return "%-60s %s" % (name, "only in " + ("after" if one is None else "before"))
    launch = number(two, "launch_arrival") - number(one, "launch_arrival")
    capture = number(two, "capture_latency") - number(one, "capture_latency")
    data = (number(two, "data_arrival") - number(two, "launch_arrival")) - (
        number(one, "data_arrival") - number(one, "launch_arrival"))
    return "%-60s %8.4f %8.4f %+8.4f   launch %+7.4f capture %+7.4f data %+7.4f   %s -> %s" % (
        name, number(one, "slack"), number(two, "slack"), number(two, "slack") - number(one, "slack"),
        launch, capture, data, one["startpoint"], two["startpoint"])


# WORST ENDPOINTS
print("%-60s %8s %8s %8s" % ("endpoint", "before", "after", "change"))
for title, table in (("worst before", before), ("worst after", after)):
    print(title)
    for name in sorted(table, key=lambda key: number(table[key], "slack"))[:count]:
        print("  " + line(name))

# LARGEST MOVES
moves = [(number(after[name], "slack") - number(before[name], "slack"), name)
         for name in before if name in after and min(number(before[name], "slack"), number(after[name], "slack")) < 1.0]
print("largest losses among endpoints under 1 ns")
for change, name in sorted(moves)[:count]:
    print("  " + line(name))
