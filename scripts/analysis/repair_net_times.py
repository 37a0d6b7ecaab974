"""Time per repaired net from a timestamped repair_design debug log.

Each line starts with a Unix time; a net's time runs to the next line.
With two more names, it writes the register outputs over 0.5 s to the first
and 300 of those under 0.05 s to the second (for repair_register_changes.tcl).
    python3 scripts/analysis/repair_net_times.py <log> [<slow list> <fast list>]
"""
import re
import sys

rows = []
previous = None
for line in open(sys.argv[1]):
    stamp, _, text = line.partition(" ")
    try:
        stamp = float(stamp)
    except ValueError:
        continue
    if previous is not None:
        rows.append((stamp - previous[0], previous[1]))
    previous = (stamp, text.strip())

nets = [(seconds, text.split("repair net ", 1)[1]) for seconds, text in rows if "repair net " in text]
if not nets:
    sys.exit("no 'repair net' lines in " + sys.argv[1])

# DRIVER KINDS
register = re.compile(r"\$_(S?DFF|DLATCH)\w*/Q$")
groups = {"register output": [], "other driver": []}
for seconds, pin in nets:
    groups["register output" if register.search(pin) else "other driver"].append(seconds)
total = sum(seconds for seconds, _ in nets)
print("nets %d, %.0f s" % (len(nets), total))
for name, times in groups.items():
    slow = [t for t in times if t >= 0.5]
    print("%-16s %6d nets %7.0f s (%4.1f%%), %5d over 0.5 s (%.0f s)" % (
        name, len(times), sum(times), 100.0 * sum(times) / total, len(slow), sum(slow)))
print("slowest:")
for seconds, pin in sorted(nets, reverse=True)[:10]:
    print("  %5.1f s  %s" % (seconds, pin))

# REGISTER LISTS
if len(sys.argv) == 4:
    slow = [pin for seconds, pin in nets if seconds >= 0.5 and register.search(pin)]
    fast = [pin for seconds, pin in nets if seconds < 0.05 and register.search(pin)][:300]
    for name, pins in ((sys.argv[2], slow), (sys.argv[3], fast)):
        with open(name, "w") as out:
            out.write("".join(pin + "\n" for pin in pins))
