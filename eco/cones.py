# ----------------------------------------------------------------------
# cones.py  Fan-in cones of the changed registers
# ----------------------------------------------------------------------

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("registers")
parser.add_argument("output")
parser.add_argument("--lef", nargs="+", required=True)
args = parser.parse_args()

# ----------------------------------------------------------------------
# Pin directions and macro classes
# ----------------------------------------------------------------------

outputs = {}
blocks = set()
for lef in args.lef:
    master = pin = None
    with open(lef) as stream:
        for line in stream:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
                outputs.setdefault(master, set())
            elif master and words[:2] == ["CLASS", "BLOCK"]:
                blocks.add(master)
            elif master and len(words) >= 2 and words[0] == "PIN":
                pin = words[1]
            elif master and pin and words[:2] == ["DIRECTION", "OUTPUT"]:
                outputs[master].add(pin)
            elif master and len(words) == 2 and words == ["END", master]:
                master = pin = None

# ----------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------

with open(args.netlist) as stream:
    text = stream.read()

modules = re.findall(r"^module\s", text, re.M)
if len(modules) != 1:
    sys.exit(f"cones: expected one flat module, found {len(modules)}")
if re.search(r"^\s*assign\s", text, re.M):
    sys.exit("cones: assign statements are not handled")

# An escaped identifier ends at white space, a plain one may carry a bit
# select.
TOKEN = r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\s*\[\d+\])?"


def net_name(token):
    token = token.strip()
    if token.startswith("\\"):
        return token[1:]
    return re.sub(r"\s+", "", token)


input_ports = set()
for direction, width, names in re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
    if direction != "input":
        continue
    for name in names.split(","):
        name = name.strip()
        if width:
            high, low = (int(value) for value in width[1:-1].split(":"))
            for bit in range(min(high, low), max(high, low) + 1):
                input_ports.add(f"{name}[{bit}]")
        else:
            input_ports.add(name)

instances = {}
driver = {}
body = text[text.index(");") + 2:]
for master, name, pins in re.findall(
        r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\);\s*$", body, re.M | re.S):
    if master in ("module", "input", "output", "inout", "wire", "assign"):
        continue
    if master not in outputs:
        sys.exit(f"cones: no LEF for {master}")
    name = net_name(name)
    connections = {}
    for pin, expression in re.findall(r"\.(\w+)\s*\((.*?)\)\s*(?:,|$)", pins, re.S):
        expression = expression.strip()
        if not expression:
            continue
        if re.search(r"\d+'[bhd]", expression):
            sys.exit(f"cones: constant on {name}/{pin}")
        if expression.startswith("{"):
            bits = [net_name(bit) for bit in re.findall(TOKEN, expression[1:-1])]
            width = len(bits)
            for index, bit in enumerate(bits):
                connections[f"{pin}[{width - 1 - index}]"] = bit
        else:
            connections[pin] = net_name(expression)
    instances[name] = (master, connections)
    for pin, net in connections.items():
        if re.sub(r"\[\d+\]$", "", pin) in outputs[master]:
            if net in driver:
                sys.exit(f"cones: net {net} has two drivers")
            driver[net] = (name, pin)


def is_register(master):
    return re.match(r"(DFF|SDF)", master) is not None


# ----------------------------------------------------------------------
# Registers of the patch
# ----------------------------------------------------------------------

patterns = []
with open(args.registers) as stream:
    for line in stream:
        line = line.split("#")[0].strip()
        if line:
            patterns.append(line)

registers = []
for pattern in patterns:
    expression = re.compile("^" + ".*".join(re.escape(part) for part in pattern.split("*")) + "$")
    matched = sorted(name for name, (master, _) in instances.items()
                     if is_register(master) and expression.match(name))
    if not matched:
        sys.exit(f"cones: {pattern} matches no register")
    registers.extend(matched)

# ----------------------------------------------------------------------
# Cones
# ----------------------------------------------------------------------

cells = []
leaves = {}
seen = set()
tokens = {}


def token(net):
    if net not in tokens:
        tokens[net] = "eco_net_" + re.sub(r"[^A-Za-z0-9]+", "_", net).strip("_")
    return tokens[net]


def trace(net):
    if net in leaves or net in seen:
        return
    if net in input_ports:
        leaves[net] = ("port", net)
        return
    if net not in driver:
        sys.exit(f"cones: net {net} has no driver")
    name, pin = driver[net]
    master, connections = instances[name]
    if is_register(master) or master in blocks:
        leaves[net] = ("register" if is_register(master) else "macro", name, pin)
        return
    if master.startswith("ICG"):
        sys.exit(f"cones: clock gate {name} in a data cone")
    seen.add(net)
    cells.append(name)
    for input_pin, input_net in connections.items():
        if input_pin not in outputs[master]:
            trace(input_net)


loads = []
for register in registers:
    master, connections = instances[register]
    net = connections.get("D")
    if net is None:
        sys.exit(f"cones: {register} has no D")
    trace(net)
    loads.append((register, "D", net))

cone_nets = {net for _, _, net in loads}
for name in cells:
    cone_nets.update(instances[name][1].values())
names = {token(net) for net in cone_nets}
if len(names) != len(cone_nets):
    sys.exit("cones: two nets map to one name")

with open(args.output, "w") as stream:
    for net in sorted(cone_nets):
        if net in leaves:
            stream.write(" ".join(["leaf", token(net)] + list(leaves[net])) + "\n")
        else:
            stream.write(f"net {token(net)}\n")
    for name in cells:
        master, connections = instances[name]
        cell = "eco_" + re.sub(r"[^A-Za-z0-9]+", "_", name).strip("_")
        pins = []
        for pin, net in sorted(connections.items()):
            pins += [pin, token(net)]
        stream.write(" ".join(["cell", cell, master] + pins) + "\n")
    for register, pin, net in loads:
        stream.write(f"load {register} {pin} {token(net)}\n")

kinds = {}
for leaf in leaves.values():
    kinds[leaf[0]] = kinds.get(leaf[0], 0) + 1
masters = {}
for name in cells:
    master = instances[name][0]
    masters[master] = masters.get(master, 0) + 1
print(f"cones: {len(registers)} registers, {len(cells)} cells, {len(cone_nets) - len(leaves)} nets, "
      f"leaves {', '.join(f'{count} {kind}' for kind, count in sorted(kinds.items()))}")
for master, count in sorted(masters.items(), key=lambda item: -item[1]):
    print(f"cones: {count:5d} {master}")
