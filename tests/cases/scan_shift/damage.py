# ----------------------------------------------------------------------
# damage.py  Damaged copy of the scan-stitched netlist
# ----------------------------------------------------------------------

# Two faults are made by moving scan input connections alone, so that the
# functional logic stays as it was:
#   chain 3  flip-flops 100 and 200 exchange their scan inputs, which
#            leaves a chain of 532 and a closed loop of 100 flip-flops
#   chain 5  flip-flops 300 and 400 change places, so the length holds and
#            only the order differs from the chains file
# scripts/scan_shift.py must then fail chains 3 and 5 and pass the rest.

import re
import sys

netlist_in, netlist_out, chains_path = sys.argv[1:4]


def chain_flops(number):
    flops = []
    taking = False
    with open(chains_path) as chains:
        for line in chains:
            if line.startswith("chain "):
                taking = int(line.split()[1]) == number
            elif taking and line.startswith("  "):
                flops.append(line.strip().replace("\\", ""))
    return flops


with open(netlist_in) as source:
    text = source.read()

# Scan input of every instance, by name without escapes
scan_input = {}
for match in re.finditer(r"^ \S+ (\\\S+ |\S+) \((.*?)\);", text, re.M | re.S):
    pin = re.search(r"\.SI\(([^()]*)\)", match.group(2))
    if pin:
        start = match.start(2) + pin.start(1)
        scan_input[match.group(1).replace("\\", "").strip()] = (start, start + len(pin.group(1)))


def exchange(edits, first, second):
    edits[scan_input[first]] = text[slice(*scan_input[second])]
    edits[scan_input[second]] = text[slice(*scan_input[first])]


edits = {}

# Chain 3, loop cut out
flops = chain_flops(3)
exchange(edits, flops[99], flops[199])

# Chain 5, two flip-flops in each other's place
flops = chain_flops(5)
exchange(edits, flops[299], flops[399])
exchange(edits, flops[300], flops[400])

damaged = []
position = 0
for (start, end), net in sorted(edits.items()):
    damaged += [text[position:start], net]
    position = end
damaged.append(text[position:])

with open(netlist_out, "w") as target:
    target.write("// Damaged by tests/cases/scan_shift/damage.py\n" + "".join(damaged))
print(f"{len(edits)} scan inputs reconnected")
