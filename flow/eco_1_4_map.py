"""Map the release 1.4 change of function onto release 1.3's spare cells.

Reads the routed netlist of release 1.3 and writes the connections of the
patch as Tcl for eco_1_4_patch.tcl. Nets of the base are found by their
function (a truth table over the register-file flops that feed them), so that
nothing rests on the names that synthesis gave to its gates.
"""
import collections
import itertools
import sys

from eco_netlist import SEQUENTIAL, connections, read_functions, read_netlist

NETLIST, LIBERTY, UPPER, PLACES, EDITS = sys.argv[1:6]


def fail(message):
    sys.exit(f"eco_1_4_map: {message}")


cells = read_netlist(NETLIST)
driver, loads = connections(cells)
# Nets routed on Metal5 keep their wires, so the patch takes no pin of them.
upper = {line.strip().replace("\\", "") for line in open(UPPER) if line.strip()}
places = {}
for line in open(PLACES):
    name, x, y = line.rsplit(" ", 2)
    places[name.replace("\\", "")] = (float(x), float(y))
functions = read_functions(LIBERTY)


def distance(a, b):
    return abs(places[a][0] - places[b][0]) + abs(places[a][1] - places[b][1])


# TRUTH TABLES
# Every net whose cone reaches only the given register outputs gets a bit
# mask with one bit for each assignment of those outputs.
def truth_tables(sources):
    count = len(sources)
    full = (1 << (1 << count)) - 1
    values = {}
    for index, net in enumerate(sources):
        values[net] = sum(1 << pattern for pattern in range(1 << count) if (pattern >> index) & 1)
    queue = collections.deque(values)
    while queue:
        net = queue.popleft()
        for name, _ in loads.get(net, []):
            master, pins = cells[name]
            if master.startswith(SEQUENTIAL):
                continue
            for output, expression in functions.get(master, {}).items():
                target = pins.get(output)
                inputs = {pin: pins[pin] for pin in pins if pin not in functions[master]}
                if target is None or target in values or not all(n in values for n in inputs.values()):
                    continue
                values[target] = eval(expression, {}, {p: values[n] for p, n in inputs.items()}) & full
                queue.append(target)
    return values, full


def register_output(name):
    matches = [pins["Q"] for cell, (master, pins) in cells.items() if cell.startswith(name + "$")]
    if len(matches) != 1:
        fail(f"register {name} matches {len(matches)} cells")
    return matches[0]


def find_net(values, function, label):
    nets = sorted(net for net, value in values.items() if value == function)
    if not nets:
        fail(f"no net of the base computes {label}")
    # the gate output itself, ahead of any buffer copy
    gates = [net for net in nets if not cells[driver[net][0]][0].startswith("sg13g2_buf")]
    return (gates or nets)[0]


# REGISTER-FILE DECODE
mapped = register_output("u_ahb_regs.write_mapped")
word = [register_output(f"u_ahb_regs.write_word[{bit}]") for bit in range(4)]
pending = register_output("u_ahb_regs.write_pending")
ready = register_output("u_ahb_regs.ahb_hreadyout")
values, full = truth_tables([mapped, *word, pending, ready])
var = {}
for index, net in enumerate([mapped, *word, pending, ready]):
    var[net] = sum(1 << pattern for pattern in range(1 << 7) if (pattern >> index) & 1)
m, w0, w1, w2, w3, p, r = (var[n] for n in [mapped, *word, pending, ready])
n = lambda x: full ^ x


def select(number):
    result = m
    for bit, wire in enumerate([w0, w1, w2, w3]):
        result &= wire if (number >> bit) & 1 else n(wire)
    return result


write_ctrl = find_net(values, select(1) & p & r, "the CTRL write strobe")
select_id = find_net(values, select(0), "the ID read select")
# The CTRL read select has no net of its own, so it is the NOR of two
# complemented decode terms that the base has.
candidates = sorted(net for net, value in values.items() if n(value) & select(1) == select(1))
pairs = [(a, b) for a, b in itertools.combinations(candidates, 2) if n(values[a] | values[b]) == select(1)]
if not pairs:
    fail("no pair of base nets gives the CTRL read select by a NOR")
select_ctrl_a, select_ctrl_b = pairs[0]

held = ["u_ahb_regs.held_value[0]", "u_ahb_regs.held_value[1]"]
for net in held:
    if net not in driver or len(loads[net]) != 1:
        fail(f"{net} is missing or has {len(loads.get(net, []))} loads")

# INPUTS AND NEIGHBOURS
port_loads = loads.get("ahb_hwdata[1]", [])
if len(port_loads) != 1:
    fail("ahb_hwdata[1] has no single input buffer")
write_data = cells[port_loads[0][0]][1]["X"]

pass_net = register_output("u_ordering_unit.np_pop_data[51]")


def scan_only(name):
    master, pins = cells[name]
    if not master.startswith("sg13g2_dlygate") and not master.startswith("sg13g2_buf"):
        return False
    return all(pin == "SCD" or scan_only(load) for load, pin in loads[pins["X"]])


pass_loads = [(name, pin) for name, pin in loads[pass_net] if pin != "SCD" and not scan_only(name)]
if not pass_loads:
    fail("np_pop_data[51] has no functional loads")

# SPARE GROUPS
FLOP_GROUP, READ_GROUP, PASS_GROUP = 42, 53, 37
flop = f"spare_{FLOP_GROUP}_flop_0"
if flop not in cells or "fclk" not in cells[flop][1]["CLK"]:
    fail(f"{flop} is missing or not on fclk's tree")
flop_clock = cells[flop][1]["CLK"]
# The flop joins the chain ahead of a flop on its own clock leaf, so that the
# new shift path has no skew, and takes the scan enable of the nearest chain
# flop whose enable net has room under the fanout limit of 8.
neighbours = sorted((distance(name, flop), name) for name, (master, pins) in cells.items()
                    if pins.get("CLK") == flop_clock and not name.startswith("spare_") and "SCD" in pins
                    and pins["SCD"] not in upper)
if not neighbours:
    fail(f"no chain flop shares {flop_clock} with {flop}")
next_flop = neighbours[0][1]
next_pins = cells[next_flop][1]


def from_scan_enable(net):
    while net != "scan_en":
        if net not in driver or not cells[driver[net][0]][0].startswith(("sg13g2_buf", "sg13g2_dlygate")):
            return False
        net = cells[driver[net][0]][1]["A"]
    return True


enables = sorted((distance(name, flop), pins["SCE"]) for name, (master, pins) in cells.items()
                 if "SCE" in pins and not name.startswith("spare_") and pins["SCE"] not in upper
                 and len(loads[pins["SCE"]]) < 8 and from_scan_enable(pins["SCE"]))
if not enables:
    fail(f"no scan enable net near {flop}")
scan_enable = enables[0][1]

# EDITS
edits = []


def connect(cell, pin, net, note=""):
    if cell not in cells:
        fail(f"{cell} is not in the base")
    master, pins = cells[cell]
    if pin not in pins and pin not in functions.get(master, {}) and pin != "Q":
        fail(f"{cell} has no pin {pin}")
    edits.append((cell, pin, net, note))


strict = "strict_order"

connect(f"spare_{FLOP_GROUP}_mux2", "S", write_ctrl, "CTRL write strobe")
connect(f"spare_{FLOP_GROUP}_mux2", "A0", strict, "hold")
connect(f"spare_{FLOP_GROUP}_mux2", "A1", write_data, "ahb_hwdata[1]")
connect(flop, "D", "eco_strict_order_next")
connect(f"spare_{FLOP_GROUP}_mux2", "X", "eco_strict_order_next")
connect(flop, "RESET_B", next_pins["RESET_B"], f"fclk domain reset, as {next_flop}")
connect(flop, "Q", strict, "STRICT_ORDER")

connect(flop, "SCE", scan_enable, "scan enable")
connect(flop, "SCD", next_pins["SCD"], f"scan chain, ahead of {next_flop}")
connect(next_flop, "SCD", strict, "scan chain")

connect(f"spare_{READ_GROUP}_nor2", "A", select_ctrl_a)
connect(f"spare_{READ_GROUP}_nor2", "B", select_ctrl_b)
connect(f"spare_{READ_GROUP}_nor2", "Y", "eco_select_ctrl", "CTRL read select")
connect(f"spare_{READ_GROUP}_a21o", "A1", "eco_select_ctrl")
connect(f"spare_{READ_GROUP}_a21o", "A2", strict)
connect(f"spare_{READ_GROUP}_a21o", "B1", held[1])
connect(f"spare_{READ_GROUP}_a21o", "X", "eco_held_ctrl_1")
connect(f"spare_{READ_GROUP}_mux2", "S", select_id)
connect(f"spare_{READ_GROUP}_mux2", "A0", "eco_held_ctrl_1")
connect(f"spare_{READ_GROUP}_mux2", "A1", select_id, "ID bit 1 reads 1")
connect(f"spare_{READ_GROUP}_mux2", "X", "eco_held_value_1")
connect(loads[held[1]][0][0], loads[held[1]][0][1], "eco_held_value_1")

connect(f"spare_{READ_GROUP}_inv_1", "A", select_id)
connect(f"spare_{READ_GROUP}_inv_1", "Y", "eco_select_id_n")
connect(f"spare_{READ_GROUP}_nand2", "A", held[0])
connect(f"spare_{READ_GROUP}_nand2", "B", "eco_select_id_n")
connect(f"spare_{READ_GROUP}_nand2", "Y", "eco_held_value_0_n")
connect(f"spare_{READ_GROUP}_inv_0", "A", "eco_held_value_0_n")
connect(f"spare_{READ_GROUP}_inv_0", "Y", "eco_held_value_0", "ID bit 0 reads 0")
connect(loads[held[0]][0][0], loads[held[0]][0][1], "eco_held_value_0")

# About 960 um to the ordering unit, which the group's buf_4 drives alone
connect(f"spare_{FLOP_GROUP}_buf", "A", strict)
connect(f"spare_{FLOP_GROUP}_buf", "X", "eco_strict_order_ordering")
connect(f"spare_{PASS_GROUP}_mux2", "S", "eco_strict_order_ordering")
connect(f"spare_{PASS_GROUP}_mux2", "A0", pass_net, "np_pop_data[51] (PassPW)")
connect(f"spare_{PASS_GROUP}_mux2", "X", "eco_pass_posted", "PassPW unless strict")
for name, pin in pass_loads:
    connect(name, pin, "eco_pass_posted")

upper_taken = sorted({net for cell, pin, net, note in edits if net in upper}
                     | {cells[cell][1][pin] for cell, pin, net, note in edits if cells[cell][1].get(pin) in upper})
if upper_taken:
    fail(f"the patch would reroute nets on Metal5: {', '.join(upper_taken)}")

with open(EDITS, "w") as out:
    out.write(f"# Generated by flow/eco_1_4_map.py from {NETLIST.split('/')[-1]}\n")
    for cell, pin, net, note in edits:
        out.write(f"eco_connect {{{cell}}} {pin} {{{net}}}" + (f"  ;# {note}\n" if note else "\n"))
print(f"eco_1_4_map: {len(edits)} connections; CTRL write {write_ctrl}, ID select {select_id}, "
      f"CTRL select from {select_ctrl_a} and {select_ctrl_b}, write data {write_data}, "
      f"scan after {next_pins['SCD']} into {flop} ahead of {next_flop}, scan enable {scan_enable}, "
      f"{len(pass_loads)} PassPW loads")
