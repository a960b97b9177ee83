# ----------------------------------------------------------------------
# scan.py  Scan swap, stitching by location, restitching by leaf
# ----------------------------------------------------------------------

import bisect
import re
import sys

import odb

# ----------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------

# Chains of each clock domain, numbered as the scan_in and scan_out bits.
CHAINS = {"clk": [0, 1, 2, 3, 4, 5, 6, 7], "pclk": [8]}

# Inputs that arrive with no clock. A flip-flop that samples one of them,
# or a flip-flop of another domain, is a synchronizer's first stage.
ASYNC_INPUTS = ("rst_n", "presetn")

# Rows of a chain's serpentine (um).
BAND = 5.4

FLOP = re.compile(r"DFFHQNx([123])_ASAP7_75t_(L|R|SL)$")
SCAN_FLOP = re.compile(r"SDFHx[1-4]_ASAP7_75t_(L|R|SL)$")
SEQUENTIAL = re.compile(r"(DFF|SDF|DHL|DLL|ASYNC)")


def port_name(bterm):
    return bterm.getName().replace("\\", "")


def find_port(block, name):
    for bterm in block.getBTerms():
        if port_name(bterm) == name:
            return bterm
    sys.exit(f"port {name} not found")


def port_net(block, bterm):
    net = bterm.getNet()
    if net is None:
        net = odb.dbNet_create(block, port_name(bterm).replace("[", "_").replace("]", ""))
        bterm.connect(net)
    return net


# ----------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------

def swap(block, database):
    swapped = 0
    for inst in list(block.getInsts()):
        master_name = inst.getMaster().getName()
        match = FLOP.match(master_name)
        if match is None:
            if SEQUENTIAL.match(master_name) and not SCAN_FLOP.match(master_name):
                sys.exit(f"{inst.getName()} ({master_name}) has no scan equivalent")
            continue
        scan_master = database.findMaster(f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}")
        if scan_master is None:
            sys.exit(f"no scan master for {master_name}")

        # odb swaps only between masters with the same pins, so the
        # flip-flop is rebuilt under its own name.
        name = inst.getName()
        nets = {iterm.getMTerm().getName(): iterm.getNet() for iterm in inst.getITerms()}
        odb.dbInst_destroy(inst)
        scan_inst = odb.dbInst_create(block, scan_master, name)
        for pin, net in nets.items():
            if net is not None:
                scan_inst.findITerm(pin).connect(net)
        swapped += 1
    print(f"swapped {swapped} flip-flops for scan flip-flops")


# ----------------------------------------------------------------------
# Domains and synchronizers
# ----------------------------------------------------------------------

def driver(net):
    # The instance pin or port that drives a net.
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm
    return None


def single_input(inst):
    inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
    return inputs[0] if len(inputs) == 1 else None


def clock_domain(flop):
    # Back from the clock pin through buffers and clock gates to a port.
    net = flop.findITerm("CLK").getNet()
    for _ in range(64):
        if net is None:
            return None
        source = driver(net)
        if source is None:
            return None
        if isinstance(source, odb.dbBTerm):
            return port_name(source)
        inst = source.getInst()
        upstream = inst.findITerm("CLK") if inst.getMaster().getName().startswith("ICG") else single_input(inst)
        if upstream is None:
            return None
        net = upstream.getNet()
    return None


def source_of(net, domains):
    # Back through buffers and inverters to a flip-flop or a port.
    for _ in range(16):
        if net is None:
            return None
        source = driver(net)
        if source is None or isinstance(source, odb.dbBTerm):
            return source
        inst = source.getInst()
        if inst in domains:
            return inst
        upstream = single_input(inst)
        if upstream is None:
            return None
        net = upstream.getNet()
    return None


def flop_loads(net, domains):
    # Flip-flop data pins behind a net, through buffers and inverters;
    # None when anything else is driven.
    loads = []
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        if inst in domains and iterm.getMTerm().getName() == "SI":
            continue
        if inst in domains and iterm.getMTerm().getName() == "D":
            loads.append(inst)
        elif single_input(inst) is not None and inst.getMaster().getName().startswith(("BUF", "INV")):
            output = next(pin for pin in inst.getITerms() if pin.isOutputSignal())
            if output.getNet() is None:
                continue
            deeper = flop_loads(output.getNet(), domains)
            if deeper is None:
                return None
            loads += deeper
        else:
            return None
    if net.getBTerms():
        return None
    return loads


def synchronizers(domains):
    # Flip-flops that sample an asynchronous input or another domain. Those
    # that feed one flip-flop alone are first stages, paired with it.
    pairs = {}
    foreign = set()
    for flop, domain in domains.items():
        source = source_of(flop.findITerm("D").getNet(), domains)
        if isinstance(source, odb.dbBTerm):
            sampled = port_name(source) in ASYNC_INPUTS
        elif source is not None:
            sampled = domains[source] != domain
        else:
            sampled = False
        if not sampled:
            continue
        foreign.add(flop)
        output = flop.findITerm("QN").getNet()
        loads = flop_loads(output, domains) if output is not None else None
        if loads and len(loads) == 1 and domains[loads[0]] == domain:
            pairs[flop] = loads[0]
    return pairs, foreign


# ----------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------

def serpentine(units, upward):
    # Rows of BAND um, alternating in x, bottom up or top down.
    rows = {}
    for unit in units:
        rows.setdefault(int(unit[1] // BAND), []).append(unit)
    ordered = []
    for index, row in enumerate(sorted(rows, reverse=not upward)):
        ordered += sorted(rows[row], key=lambda unit: unit[0], reverse=index % 2 == 1)
    return ordered


def order_chain(units, foreign):
    # Up the west half and down the east half, so that both ends of the
    # chain lie near the south edge where its pins are.
    units = sorted(units, key=lambda unit: unit[0])
    half = len(units) // 2
    ordered = serpentine(units[:half], True) + serpentine(units[half:], False)

    # Neither end of a chain may be a flip-flop that samples another domain:
    # at the start it would also sample the scan input, at the end it would
    # drive the scan output as well as its second stage.
    def plain(unit):
        return len(unit[2]) == 1 and unit[2][0] not in foreign

    for position in (0, -1):
        if not plain(ordered[position]):
            index = next((index for index, unit in enumerate(ordered) if plain(unit) and index not in (0, len(ordered) - 1)), None)
            if index is None:
                sys.exit("a chain needs plain flip-flops at both ends")
            ordered[position], ordered[index] = ordered[index], ordered[position]
    return [flop for unit in ordered for flop in unit[2]]


def split(units, count, key=lambda unit: unit[0]):
    # West to east slices of equal flip-flop count.
    units = sorted(units, key=key)
    total = sum(len(unit[2]) for unit in units)
    slices = [[] for _ in range(count)]
    taken = 0
    for unit in units:
        index = min(count - 1, taken * count // total)
        slices[index].append(unit)
        taken += len(unit[2])
    return slices


def stitch(block, chains_file):
    dbu = block.getDbUnitsPerMicron()
    flops = [inst for inst in block.getInsts() if SCAN_FLOP.match(inst.getMaster().getName())]
    unswapped = [inst.getName() for inst in block.getInsts() if FLOP.match(inst.getMaster().getName())]
    if unswapped:
        sys.exit(f"{len(unswapped)} flip-flops were not swapped, for example {unswapped[0]}")
    if any(not inst.isPlaced() for inst in flops):
        sys.exit("flip-flops must be placed before stitching")

    domains = {}
    for flop in flops:
        domain = clock_domain(flop)
        if domain not in CHAINS:
            sys.exit(f"{flop.getName()} is clocked from {domain}, which has no chain")
        domains[flop] = domain
    pairs, foreign = synchronizers(domains)
    second_stages = set(pairs.values())

    # The enable joins only now, so that global placement does not buffer
    # a net of several thousand loads on every timing pass.
    scan_enable = port_net(block, find_port(block, "scan_en"))
    for flop in flops:
        flop.findITerm("SE").connect(scan_enable)

    lines = [
        "# Generated by flow/scan.py after global placement. Do not edit.",
        "# Each flip-flop's QN drives the next one's SI, so data inverts at every stage.",
        "# chain  domain  scan_in  scan_out  length, then the flip-flops from scan_in.",
    ]
    for domain, numbers in CHAINS.items():
        units = []
        for flop, flop_domain in domains.items():
            if flop_domain != domain or flop in second_stages:
                continue
            members = [flop, pairs[flop]] if flop in pairs else [flop]
            location = flop.getLocation()
            units.append((location[0] / dbu, location[1] / dbu, members))
        if len(units) < len(numbers):
            sys.exit(f"domain {domain} has too few flip-flops for {len(numbers)} chains")

        for number, part in zip(numbers, split(units, len(numbers))):
            chain = order_chain(part, foreign)
            scan_in = find_port(block, f"scan_in[{number}]")
            scan_out = find_port(block, f"scan_out[{number}]")

            previous = port_net(block, scan_in)
            for flop in chain:
                flop.findITerm("SI").connect(previous)
                previous = flop.findITerm("QN").getNet()
                if previous is None:
                    previous = odb.dbNet_create(block, f"scan_{number}_{flop.getName()}")
                    flop.findITerm("QN").connect(previous)

            # The port was tied low in the RTL. Its tie cell goes once
            # nothing else uses it.
            tie = scan_out.getNet()
            scan_out.disconnect()
            scan_out.connect(previous)
            if tie is not None and not tie.getBTerms():
                loads = [iterm for iterm in tie.getITerms() if iterm.isInputSignal()]
                if not loads:
                    for iterm in list(tie.getITerms()):
                        odb.dbInst_destroy(iterm.getInst())
                    odb.dbNet_destroy(tie)

            lines.append(f"chain {number} {domain} scan_in[{number}] scan_out[{number}] {len(chain)}")
            lines += [f"  {flop.getName()}" for flop in chain]
            print(f"chain {number:2d} {domain:5s} {len(chain):6d} flip-flops")

    for flop in sorted(foreign, key=lambda inst: inst.getName()):
        second = pairs[flop].getName() if flop in pairs else "several loads"
        print(f"samples another domain: {flop.getName()} -> {second}")

    with open(chains_file, "w") as output:
        output.write("\n".join(lines) + "\n")


# ----------------------------------------------------------------------
# Restitching after the clock tree
# ----------------------------------------------------------------------

REPEATER = ("BUF", "INV", "HB", "CKINV")


def is_repeater(inst):
    return inst.getMaster().getName().startswith(REPEATER) and single_input(inst) is not None


def output_pin(inst):
    return next((iterm for iterm in inst.getITerms() if iterm.isOutputSignal()), None)


def clock_path(net, paths):
    # Port and tree cells from the clock root down to the leaf's driver.
    name = net.getName()
    if name not in paths:
        source = driver(net)
        if source is None:
            sys.exit(f"clock net {name} has no driver")
        if isinstance(source, odb.dbBTerm):
            paths[name] = (port_name(source),)
        else:
            inst = source.getInst()
            upstream = inst.findITerm("CLK") if inst.getMaster().getName().startswith("ICG") else single_input(inst)
            if upstream is None or upstream.getNet() is None:
                sys.exit(f"clock net {name} is driven by {inst.getName()}, which is no buffer or clock gate")
            paths[name] = clock_path(upstream.getNet(), paths) + (inst.getName(),)
    return paths[name]


def loads_of(net):
    return [iterm for iterm in net.getITerms() if iterm.isInputSignal()] + \
           [bterm for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT"]


def scan_head(block, number):
    # The scan_in port's net, or the last net of the buffers behind it.
    net = find_port(block, f"scan_in[{number}]").getNet()
    for _ in range(16):
        loads = loads_of(net) if net is not None else []
        if len(loads) == 1 and isinstance(loads[0], odb.dbITerm) and loads[0].getMTerm().getName() == "SI":
            return net
        if len(loads) != 1 or isinstance(loads[0], odb.dbBTerm) or not is_repeater(loads[0].getInst()):
            break
        net = output_pin(loads[0].getInst()).getNet()
    sys.exit(f"scan_in[{number}] does not reach exactly one scan input through buffers")


def scan_tail(block, number):
    # The pin that takes the last flip-flop's output: the input of the
    # buffer nearest that flip-flop which serves scan_out alone, or the
    # port itself.
    pin = find_port(block, f"scan_out[{number}]")
    for _ in range(16):
        net = pin.getNet()
        source = driver(net) if net is not None else None
        if source is None or isinstance(source, odb.dbBTerm):
            sys.exit(f"scan_out[{number}] is not driven by a flip-flop")
        inst = source.getInst()
        if not is_repeater(inst) or len(loads_of(net)) != 1:
            return pin
        pin = single_input(inst)
    sys.exit(f"scan_out[{number}] lies behind more than 16 buffers")


def scan_loads(net, domains):
    # Scan flip-flops whose SI is on a net or behind buffers on it.
    found = []
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        if inst in domains and iterm.getMTerm().getName() == "SI":
            found.append(inst)
        elif is_repeater(inst) and output_pin(inst).getNet() is not None:
            found += scan_loads(output_pin(inst).getNet(), domains)
    return found


def trace_chain(head, tail, domains):
    # Flip-flops from the head net to the tail pin, following SI pins.
    chain = []
    net = head
    while net is not None and len(chain) <= len(domains):
        found = scan_loads(net, domains)
        if len(found) != 1:
            break
        chain.append(found[0])
        net = found[0].findITerm("QN").getNet()
    if not chain or source_of(tail.getNet(), domains) != chain[-1]:
        return None
    return chain


def centre(inst, dbu):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu)


def pin_point(pin, dbu):
    if isinstance(pin, odb.dbBTerm):
        box = pin.getBBox()
        return ((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu)
    found, x, y = pin.getAvgXY()
    return (x / dbu, y / dbu) if found else centre(pin.getInst(), dbu)


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def short_path(items, start, end):
    # Nearest neighbour from the entry point, then 2-opt with both ends fixed.
    left = list(items)
    path = []
    here = start
    while left:
        here = left.pop(min(range(len(left)), key=lambda i: distance(left[i], here)))
        path.append(here)

    improved = True
    while improved:
        improved = False
        for first in range(len(path) - 1):
            before = start if first == 0 else path[first - 1]
            for last in range(first + 1, len(path)):
                after = path[last + 1] if last + 1 < len(path) else end
                old = distance(before, path[first]) + distance(path[last], after)
                new = distance(before, path[last]) + distance(path[first], after)
                if new < old - 1e-6:
                    path[first:last + 1] = path[first:last + 1][::-1]
                    improved = True
    return path


def tree_order(units, start, end, paths, depth=0):
    # Depth first through the clock tree from start to end, subtrees in a
    # short path between their centroids.
    groups = {}
    for unit in units:
        path = paths[unit[2][0]]
        groups.setdefault(path[depth] if depth < len(path) else None, []).append(unit)
    if len(groups) == 1:
        key = next(iter(groups))
        return short_path(units, start, end) if key is None else tree_order(units, start, end, paths, depth + 1)

    centroids = [(sum(unit[0] for unit in group) / len(group), sum(unit[1] for unit in group) / len(group), key, group)
                 for key, group in groups.items()]
    sequence = short_path(centroids, start, end)
    ordered = []
    here = start
    for index, (_, _, key, group) in enumerate(sequence):
        goal = sequence[index + 1] if index + 1 < len(sequence) else end
        part = short_path(group, here, goal) if key is None else tree_order(group, here, goal, paths, depth + 1)
        ordered += part
        here = part[-1]
    return ordered


# A leaf change is charged as wire (um), by how far up the tree the leaves
# meet (same leaf, same parent, same grandparent, further), because the
# skew and its derate grow with the unshared part of the tree. Links over
# LONG_LINK cost quadratically more, since each one loads a functional
# QN net, and the last one is also timed to scan_out in functional mode.
LEAF_CHANGE = (0.0, 4.0, 10.0, 25.0)
LONG_LINK   = 8.0
LONG_WEIGHT = 0.2
BARRED      = 1.0e6
NEIGHBOURS  = 10
WINDOW      = 20.0


def link_cost(first, second):
    # Nodes are (x, y, leaf, parent, grandparent, unit, plain). The chain
    # ends carry no leaf and accept only plain units.
    length = abs(first[0] - second[0]) + abs(first[1] - second[1])
    cost = length + LONG_WEIGHT * max(0.0, length - LONG_LINK) ** 2
    if first[2] is None or second[2] is None:
        return cost if first[6] and second[6] else cost + BARRED
    for level in range(3):
        if first[2 + level] == second[2 + level]:
            return cost + LEAF_CHANGE[level]
    return cost + LEAF_CHANGE[3]


def nearest(nodes, point, count):
    return sorted(nodes, key=lambda node: distance(node, point))[:count]


def improve(path, start, end, paths, foreign):
    # 2-opt and or-opt moves between near units, on the cost above.
    def node(unit):
        tree = paths[unit[2][0]]
        plain = len(unit[2]) == 1 and unit[2][0] not in foreign
        return (unit[0], unit[1], tree[-1], tree[-2], tree[-3] if len(tree) > 2 else tree[0], unit, plain)

    nodes = [(start[0], start[1], None, None, None, None, True)] + [node(unit) for unit in path] + \
            [(end[0], end[1], None, None, None, None, True)]
    last = len(nodes) - 2
    inner = nodes[1:-1]

    # Neighbours from a window of the list sorted by x
    by_x = sorted(inner, key=lambda node: node[0])
    xs = [node[0] for node in by_x]
    neighbours = {}
    for item in inner:
        window = by_x[bisect.bisect_left(xs, item[0] - WINDOW):bisect.bisect_right(xs, item[0] + WINDOW)]
        if len(window) <= NEIGHBOURS:
            window = inner
        neighbours[id(item)] = [other for other in nearest(window, item, NEIGHBOURS + 1) if other is not item]
    start_near = nearest(inner, start, NEIGHBOURS)
    end_near = nearest(inner, end, NEIGHBOURS)

    def positions():
        return {id(item): index for index, item in enumerate(nodes)}

    def reverse(first, second):
        nodes[first:second + 1] = nodes[first:second + 1][::-1]
        for index in range(first, second + 1):
            position[id(nodes[index])] = index

    position = positions()
    for _ in range(100):
        improved = False

        # 2-opt
        for index in range(last):
            candidates = neighbours[id(nodes[index])] if index > 0 else start_near
            for item in candidates + [nodes[last]]:
                other = position[id(item)]
                if other <= index + 1:
                    continue
                gain = link_cost(nodes[index], nodes[index + 1]) + link_cost(nodes[other], nodes[other + 1]) \
                    - link_cost(nodes[index], nodes[other]) - link_cost(nodes[index + 1], nodes[other + 1])
                if gain > 1e-6:
                    reverse(index + 1, other)
                    improved = True
        for item in end_near:
            other = position[id(item)]
            if other < last:
                gain = link_cost(nodes[other - 1], nodes[other]) + link_cost(nodes[last], nodes[last + 1]) \
                    - link_cost(nodes[other - 1], nodes[last]) - link_cost(nodes[other], nodes[last + 1])
                if gain > 1e-6:
                    reverse(other, last)
                    improved = True

        # Or-opt, segments of one to three units
        for length in (1, 2, 3):
            first = 1
            while first + length <= last + 1:
                final = first + length - 1
                removal = link_cost(nodes[first - 1], nodes[first]) + link_cost(nodes[final], nodes[final + 1]) \
                    - link_cost(nodes[first - 1], nodes[final + 1])
                best = None
                for item in neighbours[id(nodes[first])] + neighbours[id(nodes[final])]:
                    other = position[id(item)]
                    for before, after in ((other - 1, other), (other, other + 1)):
                        if before < 0 or after > last + 1 or first - 1 <= before <= final or first <= after <= final + 1:
                            continue
                        for flipped in (False, True):
                            head, tail = (nodes[final], nodes[first]) if flipped else (nodes[first], nodes[final])
                            gain = removal - link_cost(nodes[before], head) - link_cost(tail, nodes[after]) \
                                + link_cost(nodes[before], nodes[after])
                            if gain > 1e-6 and (best is None or gain > best[0]):
                                best = (gain, nodes[before], flipped)
                if best is not None:
                    _, anchor, flipped = best
                    segment = nodes[first:final + 1]
                    rest = nodes[:first] + nodes[final + 1:]
                    split_at = next(index for index, item in enumerate(rest) if item is anchor) + 1
                    nodes[:] = rest[:split_at] + (segment[::-1] if flipped else segment) + rest[split_at:]
                    position = positions()
                    improved = True
                first += 1

        if not improved:
            break
    return [item[5] for item in nodes[1:-1]]


def clear_ends(ordered, foreign):
    # No chain may start or end on a synchronizer's first stage (see
    # order_chain). The nearest plain unit takes the end instead.
    def plain(unit):
        return len(unit[2]) == 1 and unit[2][0] not in foreign

    if not plain(ordered[0]):
        index = next((index for index, unit in enumerate(ordered) if plain(unit)), None)
        if index is None:
            sys.exit("a chain needs plain flip-flops at both ends")
        ordered.insert(0, ordered.pop(index))
    if not plain(ordered[-1]):
        index = next((index for index in reversed(range(1, len(ordered))) if plain(ordered[index])), None)
        if index is None:
            sys.exit("a chain needs plain flip-flops at both ends")
        ordered.append(ordered.pop(index))
    return [flop for unit in ordered for flop in unit[2]]


def connections(block):
    pins = {}
    for inst in block.getInsts():
        for iterm in inst.getITerms():
            net = iterm.getNet()
            pins[(inst.getName(), iterm.getMTerm().getName())] = net.getName() if net is not None else None
    for bterm in block.getBTerms():
        net = bterm.getNet()
        pins[("port", bterm.getName())] = net.getName() if net is not None else None
    return pins


def pin_key(pin):
    if isinstance(pin, odb.dbBTerm):
        return ("port", pin.getName())
    return (pin.getInst().getName(), pin.getMTerm().getName())


def remove_unloaded(block, net_name, removed):
    # Buffers that fed old scan links alone, back to the first cell that
    # still has a load.
    net = block.findNet(net_name)
    while net is not None and not loads_of(net):
        source = driver(net)
        if source is None or isinstance(source, odb.dbBTerm) or not is_repeater(source.getInst()):
            return
        inst = source.getInst()
        upstream = single_input(inst).getNet()
        removed.add(inst.getName())
        odb.dbInst_destroy(inst)
        odb.dbNet_destroy(net)
        net = upstream


def chain_figures(chain, head, tail, leaves, dbu):
    # Leaf changes, and the QN to SI distance summed over the chain.
    sources = [driver(head)] + [flop.findITerm("QN") for flop in chain]
    sinks = [flop.findITerm("SI") for flop in chain] + [tail]
    wire = sum(distance(pin_point(source, dbu), pin_point(sink, dbu)) for source, sink in zip(sources, sinks))
    changes = sum(leaves[first] != leaves[second] for first, second in zip(chain, chain[1:]))
    return changes, wire


def restitch(block, chains_file):
    dbu = block.getDbUnitsPerMicron()
    flops = [inst for inst in block.getInsts() if SCAN_FLOP.match(inst.getMaster().getName())]
    domains = {}
    for flop in flops:
        domain = clock_domain(flop)
        if domain not in CHAINS:
            sys.exit(f"{flop.getName()} is clocked from {domain}, which has no chain")
        domains[flop] = domain
    pairs, foreign = synchronizers(domains)
    second_stages = set(pairs.values())

    net_paths = {}
    paths = {flop: clock_path(flop.findITerm("CLK").getNet(), net_paths) for flop in flops}
    leaves = {flop: paths[flop][-1] for flop in flops}
    if any(len(path) < 2 for path in paths.values()):
        sys.exit("restitching needs a built clock tree")

    # Old chains, read from the database
    heads = {}
    tails = {}
    old_chains = {}
    for numbers in CHAINS.values():
        for number in numbers:
            heads[number] = scan_head(block, number)
            tails[number] = scan_tail(block, number)
            old_chains[number] = trace_chain(heads[number], tails[number], domains)
            if old_chains[number] is None:
                sys.exit(f"chain {number} cannot be traced from scan_in[{number}] to scan_out[{number}]")
    before = connections(block)

    # Slices are cut by the centroid of the tree cell two levels above
    # each leaf, so that a subtree of a few leaves stays in one chain.
    def subtree(unit):
        path = paths[unit[2][0]]
        return path[max(0, len(path) - 3)]

    # Units of one or two flip-flops, in chains of equal length
    new_chains = {}
    for domain, numbers in CHAINS.items():
        units = []
        for flop, flop_domain in domains.items():
            if flop_domain != domain or flop in second_stages:
                continue
            members = [flop, pairs[flop]] if flop in pairs else [flop]
            x, y = centre(flop, dbu)
            units.append((x, y, members))

        subtrees = {}
        for unit in units:
            subtrees.setdefault(subtree(unit), []).append(unit[0])
        centroid = {name: sum(xs) / len(xs) for name, xs in subtrees.items()}
        parts = split(units, len(numbers), key=lambda unit: (centroid[subtree(unit)], unit[0]))

        # Each chain runs from its scan_in buffer to its scan_out buffer,
        # first down the clock tree and then on the cost of link_cost.
        for number, part in zip(numbers, parts):
            start = pin_point(driver(heads[number]), dbu)
            end = pin_point(tails[number], dbu)
            ordered = improve(tree_order(part, start, end, paths), start, end, paths, foreign)
            new_chains[number] = clear_ends(ordered, foreign)
    if sum(len(chain) for chain in new_chains.values()) != len(flops):
        sys.exit("the new chains do not hold every scan flip-flop once")

    # Rewiring
    old_nets = set()
    rewired = {(flop.getName(), "SI") for flop in flops}
    for number, chain in new_chains.items():
        previous = heads[number]
        for flop in chain:
            scan_input = flop.findITerm("SI")
            if scan_input.getNet() is not None:
                old_nets.add(scan_input.getNet().getName())
            scan_input.disconnect()
            scan_input.connect(previous)
            previous = flop.findITerm("QN").getNet()
            if previous is None:
                previous = odb.dbNet_create(block, f"scan_{number}_{flop.getName()}")
                flop.findITerm("QN").connect(previous)
                rewired.add((flop.getName(), "QN"))
        tail = tails[number]
        rewired.add(pin_key(tail))
        old_nets.add(tail.getNet().getName())
        tail.disconnect()
        tail.connect(previous)

    removed = set()
    for name in sorted(old_nets):
        remove_unloaded(block, name, removed)

    # Functional connections must be exactly as before
    after = connections(block)
    changed = [key for key, net in before.items()
               if key not in rewired and key[0] not in removed and after.get(key, "none") != net]
    added = [key for key in after if key not in before]
    if changed or added:
        for key in (changed + added)[:10]:
            print(f"changed: {key[0]}/{key[1]} {before.get(key)} -> {after.get(key)}")
        sys.exit(f"restitching changed {len(changed)} functional connections and added {len(added)} pins")
    compared = sum(1 for key in before if key not in rewired and key[0] not in removed)
    print(f"functional connections unchanged: {compared} pins compared")
    print(f"buffers removed: {len(removed)}" + (f" ({' '.join(sorted(removed))})" if removed else ""))

    for number, chain in new_chains.items():
        if trace_chain(heads[number], tails[number], domains) != chain:
            sys.exit(f"chain {number} does not trace back as it was wired")

    # Chains file and figures
    lines = [
        "# Generated by flow/scan.py after the clock tree. Do not edit.",
        "# Each flip-flop's QN drives the next one's SI, so data inverts at every stage.",
        "# chain  domain  scan_in  scan_out  length, then the flip-flops from scan_in.",
    ]
    print("chain  domain  length    leaf changes    scan wire (um)")
    print("                         before  after   before   after")
    totals = [0, 0, 0.0, 0.0]
    for domain, numbers in CHAINS.items():
        for number in numbers:
            chain = new_chains[number]
            lines.append(f"chain {number} {domain} scan_in[{number}] scan_out[{number}] {len(chain)}")
            lines += [f"  {flop.getName()}" for flop in chain]
            old_changes, old_wire = chain_figures(old_chains[number], heads[number], tails[number], leaves, dbu)
            changes, wire = chain_figures(chain, heads[number], tails[number], leaves, dbu)
            totals = [total + figure for total, figure in zip(totals, (old_changes, changes, old_wire, wire))]
            print(f"{number:5d}  {domain:6s} {len(chain):6d}    {old_changes:6d} {changes:6d}  {old_wire:7.0f} {wire:7.0f}")
    print(f"total                     {totals[0]:6d} {totals[1]:6d}  {totals[2]:7.0f} {totals[3]:7.0f}")

    with open(chains_file, "w") as output:
        output.write("\n".join(lines) + "\n")


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

step, in_db, out_db = sys.argv[1:4]
database = odb.dbDatabase.create()
odb.read_db(database, in_db)
block = database.getChip().getBlock()

if step == "swap":
    swap(block, database)
elif step == "stitch":
    stitch(block, sys.argv[4])
elif step == "restitch":
    restitch(block, sys.argv[4])
else:
    sys.exit(f"unknown step {step}")

odb.write_db(database, out_db)
