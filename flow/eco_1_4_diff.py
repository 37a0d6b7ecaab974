"""Registers whose next state differs between two synthesized netlists.

Both netlists are evaluated on the same random values of every register
output, input port and macro output, matched by name, and each register's D,
each clock gate's enable, each macro input and each output port is compared.
"""
import collections
import random
import sys

from eco_netlist import SEQUENTIAL, connections, read_functions, read_netlist

GOLD, GATE, LIBERTY = sys.argv[1:4]
ROUNDS = 8
WIDTH = 256

functions = read_functions(LIBERTY)
compiled = {master: {pin: compile(expression, master, "eval") for pin, expression in pins.items()}
            for master, pins in functions.items()}


def ports(path):
    text = open(path).read()
    header = text[:text.index(");")]
    found = {"input": set(), "output": set()}
    for direction, width, name in __import__("re").findall(r"\b(input|output)\s+(\[\d+:\d+\]\s+)?(\\?\S+?)\s*[;,]", text):
        if width:
            high, low = (int(v) for v in width.strip()[1:-1].split(":"))
            found[direction] |= {f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)}
        else:
            found[direction].add(name.lstrip("\\"))
    return found


def evaluate(path, seed, alias):
    cells = read_netlist(path)
    driver, loads = connections(cells)
    io = ports(path)
    mask = (1 << WIDTH) - 1
    values = {"1'b0": 0, "1'b1": mask, "1'h0": 0, "1'h1": mask}

    def source(key):
        return random.Random(f"{seed}:{key}").getrandbits(WIDTH)

    for port in io["input"]:
        values[port] = source(port)
    combinational = []
    for name, (master, pins) in cells.items():
        if master.startswith(SEQUENTIAL):
            for pin, net in pins.items():
                if pin in ("Q", "Q_N") or pin.startswith(("A_DOUT", "B_DOUT")):
                    key = alias.get(name, name)
                    values[net] = source(f"{key}/{pin}") if pin != "Q_N" else mask ^ source(f"{key}/Q")
        else:
            combinational.append(name)

    # LEVELIZE
    waiting = {}
    ready = collections.deque()
    for name in combinational:
        master, pins = cells[name]
        inputs = [net for pin, net in pins.items() if pin not in functions.get(master, {})]
        waiting[name] = sum(1 for net in inputs if net not in values)
        if waiting[name] == 0:
            ready.append(name)
    while ready:
        name = ready.popleft()
        master, pins = cells[name]
        env = {pin: values[net] for pin, net in pins.items() if pin not in functions[master]}
        for pin, code in compiled[master].items():
            if pin in pins:
                net = pins[pin]
                values[net] = eval(code, {}, env) & mask
                for load, _ in loads.get(net, []):
                    if load in waiting:
                        waiting[load] -= 1
                        if waiting[load] == 0:
                            ready.append(load)
    unresolved = [name for name, count in waiting.items() if count > 0]
    if unresolved:
        sys.exit(f"eco_1_4_diff: {len(unresolved)} gates of {path} were not evaluated (first {unresolved[0]})")

    points = {}
    for name, (master, pins) in cells.items():
        if master.startswith(SEQUENTIAL):
            for pin, net in pins.items():
                if pin in ("D", "RESET_B", "GATE") or pin.startswith(("A_DIN", "A_ADDR", "A_WEN", "A_MEN", "A_REN",
                                                                       "B_DIN", "B_ADDR", "B_WEN", "B_MEN", "B_REN")):
                    points[f"{name}/{pin}"] = values.get(net)
    for port in io["output"]:
        points[port] = values.get(port)
    return points


# Synthesis keeps either name of two equal registers (the top bits of a
# binary and a Gray count), so a register found on one side only takes the
# random values of its twin on the other, the one with the same next state.
def register(point):
    return point.rsplit("/", 1)[0]


def only_registers(gold, gate):
    return (sorted({register(p) for p in set(gold) - set(gate) if p.endswith("/D")}),
            sorted({register(p) for p in set(gate) - set(gold) if p.endswith("/D")}))


alias = {}
gold = evaluate(GOLD, 0, {})
gate = evaluate(GATE, 0, {})
gold_only, gate_only = only_registers(gold, gate)
if len(gold_only) * len(gate_only) > 20:
    sys.exit(f"eco_1_4_diff: {len(gold_only)} and {len(gate_only)} registers on one side only, too many to pair")
for base_name in gold_only:
    for patched_name in gate_only:
        trial = evaluate(GATE, 0, {**alias, patched_name: base_name})
        if trial[f"{patched_name}/D"] == gold[f"{base_name}/D"]:
            alias[patched_name] = base_name
            break

differing = collections.Counter()
for round_index in range(ROUNDS):
    gold = evaluate(GOLD, round_index, {})
    gate = evaluate(GATE, round_index, alias)
    only = {"gold": sorted(set(gold) - set(gate)), "gate": sorted(set(gate) - set(gold))}
    for point in set(gold) & set(gate):
        if not point.startswith("_") and gold[point] != gate[point]:
            differing[point] += 1

print(f"compared {len(set(gold) & set(gate))} points on {ROUNDS * WIDTH} random states, "
      "gates named by synthesis aside")
for gate_only, gold_only in sorted(alias.items()):
    print(f"same register: {gold_only} (base) and {gate_only} (patched)")
for side in ("gold", "gate"):
    for point in only[side]:
        if not point.startswith("_") and register(point) not in alias and register(point) not in alias.values():
            print(f"only in {'base' if side == 'gold' else 'patched'}: {point}")
for point in sorted(differing):
    print(f"differs: {point} ({differing[point]} of {ROUNDS} rounds)")
