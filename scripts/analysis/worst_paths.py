"""The N worst paths of a sign-off timing report (setup.rpt or hold.rpt), as
start, end, group, arrival, required and slack, worst first."""
import re
import sys

report, count = sys.argv[1], int(sys.argv[2])
paths = []
for block in open(report).read().split("Startpoint: ")[1:]:
    start = block.split("\n", 1)[0].strip()
    end = re.search(r"Endpoint: (.*)", block).group(1).strip()
    group = re.search(r"Path Group: (.*)", block).group(1).strip()
    slack = re.search(r"^\s*(-?[\d.]+)\s+slack", block, re.M)
    arrival = re.search(r"^\s*(-?[\d.]+)\s+data arrival time", block, re.M)
    required = re.search(r"^\s*(-?[\d.]+)\s+data required time", block, re.M)
    if not (slack and arrival and required):
        sys.exit(f"worst_paths: a path to {end} in {report} has no slack, arrival or required time")
    paths.append((float(slack.group(1)), start, end, group, arrival.group(1), required.group(1)))
if len(paths) < count:
    sys.exit(f"worst_paths: {report} holds {len(paths)} paths, fewer than {count}")
for slack, start, end, group, arrival, required in sorted(paths)[:count]:
    print(f"{slack:+.4f}  {group:12s} {start}  ->  {end}  (arrival {arrival}, required {required})")
