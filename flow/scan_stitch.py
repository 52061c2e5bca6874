"""Scan chains of harissa_idec, stitched by location after global placement.

Each clock domain gets its own chains, in proportion to its flops: the fabric
domain takes the last SCAN_FABRIC_CHAINS chains and the core the rest. The
flops of a domain are ordered by clock gate first and location second, and
the order is cut into chains of equal count. Two neighbours on different
gates can see their clocks 200 ps apart after the tree, which costs hold
buffers on the scan input, so a chain changes gate as seldom as it can.
SDFH has only QN, so every stage inverts, and the chain's last flop drives
scan_out in place of the tie cell. A core chain's first and last flops are
ungated ones, for the port skew (below).
"""
import gzip
import math
import os
import re
import sys

import odb

env = os.environ


def fail(message):
    print(f"scan_stitch: {message}", file=sys.stderr)
    sys.exit(1)


db = odb.dbDatabase.create()
odb.read_db(db, env["INPUT_ODB"])
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
chain_count = int(env["SCAN_CHAINS"])
fabric_chain_count = int(env["SCAN_FABRIC_CHAINS"])
core_chain_count = chain_count - fabric_chain_count
row_pitch = float(env["SCAN_SUBROW_UM"])


# clock domain of a flop: its clock pin traced through gates and buffers
def clock_port(iterm):
    net = iterm.getNet()
    for _ in range(64):
        if net is None:
            return None
        ports = net.getBTerms()
        if ports:
            return ports[0].getName()
        driver = net.getFirstOutput()
        if driver is None:
            return None
        inst = driver.getInst()
        inputs = [i for i in inst.getITerms() if i.isInputSignal() and i.getMTerm().getName() in ("CLK", "A")]
        if not inputs:
            return None
        net = inputs[0].getNet()
    return None


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu


domains = {"clk_core": [], "clk_fabric": []}
for inst in block.getInsts():
    if not inst.getMaster().getName().startswith("SDF"):
        continue
    port = clock_port(inst.findITerm("CLK"))
    if port not in domains:
        fail(f"{inst.getName()} is clocked from {port}")
    if inst.findITerm("SI").getNet() is not None:
        fail(f"{inst.getName()} is stitched already")
    domains[port].append(inst)


# The last flop drives scan_out in functional mode, so it must hold a value
# that reset defines, or the port reads X after reset. A flop qualifies when,
# with both domain resets asserted, scan_en low and every other flop and input
# unknown, its D input and the enables of the clock gates above it evaluate
# to constants. The core reset is the net rst. The fabric reset, whose net
# the placement's buffering renames, and every unit's reset copy settle
# through the flops from the reset pins (below). A synchroniser's first
# stage never ends a chain.
RESET_NETS = {"rst": 1}
first_stage = re.compile(r"stage1_q")

functions = {}
for path in env["LIB_FILES"].split():
    opener = gzip.open if path.endswith(".gz") else open
    cell = pin = None
    with opener(path, "rt") as handle:
        for line in handle:
            match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
            if match:
                cell = match.group(1)
                continue
            match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
            if match and cell and pin:
                terms = [[literal.strip() for literal in term.strip().strip("()").split("*")]
                         for term in match.group(1).split("+")]
                functions.setdefault(cell, {})[pin] = terms


def literal_value(literal, inputs):
    if literal in ("0", "1"):
        return int(literal)
    value = inputs.get(literal.lstrip("!"))
    if value is None:
        return None
    return 1 - value if literal.startswith("!") else value


def sum_of_products(terms, inputs):
    result = 0
    for term in terms:
        values = [literal_value(literal, inputs) for literal in term]
        product = 0 if 0 in values else (None if None in values else 1)
        if product == 1:
            return 1
        if product is None:
            result = None
    return result


for name, value in RESET_NETS.items():
    if block.findNet(name) is None:
        fail(f"no reset net {name}")
known = {name: value for name, value in RESET_NETS.items()}
# The reset pins themselves are low during reset, and flops whose inputs reset
# defines hold defined values from the next edge on (below).
for port in ("rst_core_n", "rst_fabric_n"):
    if block.findBTerm(port) is None:
        fail(f"no reset port {port}")
    known[block.findBTerm(port).getNet().getName()] = 0


def net_value(net, depth=0):
    if net is None:
        return None
    name = net.getName()
    if name in known:
        return known[name]
    value = None
    if net.getBTerms():
        value = 0 if net.getBTerms()[0].getName() == "scan_en" else None
    elif depth < 80:
        driver = net.getFirstOutput()
        if driver is not None:
            inst = driver.getInst()
            terms = functions.get(inst.getMaster().getName(), {}).get(driver.getMTerm().getName())
            if terms is not None and not inst.getMaster().getName().startswith(("SDF", "DFF", "ICG")):
                inputs = {iterm.getMTerm().getName(): net_value(iterm.getNet(), depth + 1)
                          for iterm in inst.getITerms() if iterm.isInputSignal()}
                value = sum_of_products(terms, inputs)
    known[name] = value
    return value


def clocked_in_reset(inst):
    net = inst.findITerm("CLK").getNet()
    for _ in range(64):
        if net is None or net.getBTerms():
            return net is not None
        gate = net.getFirstOutput().getInst()
        if gate.getMaster().getName().startswith("ICG"):
            enables = [net_value(gate.findITerm(pin).getNet()) for pin in ("ENA", "SE")]
            if 1 not in enables:
                return False
        net = gate.findITerm("CLK" if gate.getMaster().getName().startswith("ICG") else "A").getNet()
    return False


# Flops settle in reset one edge after another: a flop whose D input and
# clock-gate enables are constant in reset holds that constant from the next
# edge on, and its output is then known to the flops it feeds. The ungated
# flops of the stream unit's crossings and reset handshake settle so, through
# their synchronisers. RESET_SETTLE_EDGES edges of each clock are taken:
# eight fabric cycles (16 ns) and eight core cycles come within the sixteen
# core cycles (20 ns) for which the four-state check holds both resets before
# it begins to judge the outputs, scan_out among them.
RESET_SETTLE_EDGES = 8
flops_all = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith(("SDF", "DFF"))]
settled = dict(known)
for edge in range(RESET_SETTLE_EDGES):
    known = dict(settled)
    added = 0
    for inst in flops_all:
        value = None
        for pin, inverts in (("QN", 1), ("Q", 0)):
            out = inst.findITerm(pin)
            if out is None or out.getNet() is None or out.getNet().getName() in settled:
                continue
            if value is None:
                value = net_value(inst.findITerm("D").getNet())
                if value is None or not clocked_in_reset(inst):
                    break
            settled[out.getNet().getName()] = value ^ inverts
            added += 1
    if added == 0:
        break
known = dict(settled)
print(f"reset: {len(settled)} nets constant after {edge + 1} edges")


def can_end(inst):
    net = inst.findITerm("QN").getNet()
    return (not first_stage.search(inst.getName()) and net is not None and not net.getBTerms()
            and net_value(inst.findITerm("D").getNet()) is not None and clocked_in_reset(inst))


def serpentine(flops):
    """Sub-rows, an even count, alternately east and west.

    A sub-row of height h among n flops spread over an area A costs about
    A / (n h) of wire a step along it and h / 3 across it, least at
    h = sqrt(3 A / n). Dense bands get SCAN_SUBROW_UM at the least.
    """
    xs = [centre(f)[0] for f in flops]
    ys = [centre(f)[1] for f in flops]
    width = max(xs) - min(xs)
    height = max(ys) - min(ys)
    pitch = max(row_pitch, math.sqrt(3 * width * height / len(flops)))
    rows = max(2, 2 * round(height / pitch / 2))
    flops = sorted(flops, key=lambda f: centre(f)[1])
    order = []
    for row in range(rows):
        part = flops[len(flops) * row // rows:len(flops) * (row + 1) // rows]
        order += sorted(part, key=lambda f: centre(f)[0], reverse=row % 2 == 1)
    return order


# clock gate of a flop, or the clock net for an ungated one
def gate_of(flop):
    net = flop.findITerm("CLK").getNet()
    driver = net.getFirstOutput()
    return driver.getInst().getName() if driver is not None else net.getName()


# Gates are visited in bands across the die, alternately east and west, each
# walked as a serpentine of its own flops.
def chains_of(flops, count):
    groups = {}
    for flop in flops:
        groups.setdefault(gate_of(flop), []).append(flop)
    centres = {}
    for gate, members in groups.items():
        points = [centre(flop) for flop in members]
        centres[gate] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
    gates = sorted(groups, key=lambda gate: centres[gate][1])
    bands = max(1, round(math.sqrt(len(gates) / 2)))
    order = []
    for band in range(bands):
        part = gates[len(gates) * band // bands:len(gates) * (band + 1) // bands]
        for gate in sorted(part, key=lambda gate: centres[gate][0], reverse=band % 2 == 1):
            order += serpentine(groups[gate])
    return [order[len(order) * k // count:len(order) * (k + 1) // count] for k in range(count)]


chains = chains_of(domains["clk_core"], core_chain_count) + chains_of(domains["clk_fabric"], fabric_chain_count)

# The last flop of a chain is its register of port scan_out, and sign-off
# holds each domain's port registers within 5% of the period of their mean
# clock arrival. The clock gates' branches do not arrive together: in run 13
# the core's gated flops arrived from 415 to 557 ps at SS by gate, and chain
# 11, which ended on a flop of the loop filter's gated tree, missed by 71.4
# ps, while the ungated core flops, all of the stream unit's crossing and
# reset logic, arrived within 464 to 532 ps. So each core chain ends on an
# ungated flop that reset defines, the nearest to its end that no other
# chain has taken; the fabric chain keeps the rule below.
# A flop whose output fans out widely (the core reset) is passed over, since
# scan_out would join that net and its buffer tree.
SCAN_END_MAX_LOADS = 8


def loads(net, depth=0):
    """Sink pins of a net, counted through buffers and inverters."""
    count = 0
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        if inst.getMaster().getName().startswith(("BUF", "INV")) and depth < 16:
            outputs = [o.getNet() for o in inst.getITerms() if o.isOutputSignal() and o.getNet() is not None]
            count += sum(loads(o, depth + 1) for o in outputs)
        else:
            count += 1
    return count


# Chain ends and starts come from the stream unit, whose ungated flops sit
# by the stream ports. The other ungated core flops (the units' reset
# copies, the tile store's request register) lie across the die, and as port
# registers they could not share the clock tree's leaf groups (run 26).
STREAM_UNIT = "u_stream/"


def stream_flop(flop):
    return (flop.getName().startswith(STREAM_UNIT)
            and len(flop.findITerm("CLK").getNet().getBTerms()) > 0)


def ungated(flop):
    return stream_flop(flop) and loads(flop.findITerm("QN").getNet()) <= SCAN_END_MAX_LOADS


ends = set()
core_pool = [flop for chain in chains[:core_chain_count] for flop in chain if ungated(flop) and can_end(flop)]
if len(core_pool) < core_chain_count:
    fail(f"{len(core_pool)} ungated core flops that reset defines, for {core_chain_count} chains")
for index in range(core_chain_count):
    chain = chains[index]
    x, y = centre(chain[-1])
    flop = min((f for f in core_pool if f.getName() not in ends),
               key=lambda f: abs(centre(f)[0] - x) + abs(centre(f)[1] - y))
    for other in chains[:core_chain_count]:
        other[:] = [f for f in other if f.getName() != flop.getName()]
    chain.append(flop)
    ends.add(flop.getName())

# The first flop of a chain, the register of port scan_in, is a port register
# as well: in run 14, whose chains ended on ungated flops, the core's port
# registers spread from 70.9 ps before their mean (the first flop of chain 8,
# on the parser's gated tree) to 68.8 ps after it (the end of chain 5). So
# each core chain also begins on an ungated flop, the nearest to its start
# that no chain ends on or begins on.
starts = set()
for index in range(core_chain_count):
    chain = chains[index]
    x, y = centre(chain[0])
    pool = [f for other in chains[:core_chain_count] for f in other[:-1]
            if stream_flop(f) and f.getName() not in starts]
    if not pool:
        fail(f"chain {index} finds no ungated core flop to begin on")
    flop = min(pool, key=lambda f: abs(centre(f)[0] - x) + abs(centre(f)[1] - y))
    for other in chains[:core_chain_count]:
        if other[-1].getName() == flop.getName():
            continue
        other[:] = [f for f in other if f.getName() != flop.getName()]
    chain.insert(0, flop)
    starts.add(flop.getName())

# Last flop of the fabric chain: the one nearest the end that reset defines.
# A chain without one takes the nearest such flop of its domain from another
# chain.
lacking = []
for index, chain in enumerate(chains):
    if index < core_chain_count:
        continue
    candidates = [position for position in range(len(chain) - 1, -1, -1) if can_end(chain[position])]
    if candidates:
        chain.append(chain.pop(candidates[0]))
        ends.add(chain[-1].getName())
    else:
        lacking.append(index)
for index in lacking:
    chain = chains[index]
    x, y = centre(chain[-1])
    domain = range(core_chain_count) if index < core_chain_count else range(core_chain_count, chain_count)
    pool = [(abs(centre(flop)[0] - x) + abs(centre(flop)[1] - y), other, flop)
            for other in domain if other != index for flop in chains[other]
            if flop.getName() not in ends and can_end(flop)]
    if not pool:
        fail(f"chain {index} finds no flop that reset defines in its domain")
    _, other, flop = min(pool, key=lambda entry: entry[0])
    chains[other].remove(flop)
    chain.append(flop)
    ends.add(flop.getName())

def remove_dead_driver(net):
    """Removes a net that feeds nothing, with the tie or buffer that drives it, and so on back."""
    if net is None or net.getBTerms() or any(iterm.isInputSignal() for iterm in net.getITerms()):
        return
    driver = net.getFirstOutput()
    if driver is not None:
        inst = driver.getInst()
        if not inst.getMaster().getName().startswith(("TIE", "BUF")):
            fail(f"{net.getName()} is driven by {inst.getName()}, not by a tie or buffer")
        inputs = [iterm.getNet() for iterm in inst.getITerms() if iterm.isInputSignal()]
        odb.dbInst_destroy(inst)
        for input_net in inputs:
            remove_dead_driver(input_net)
    odb.dbNet_destroy(net)


# stitching
report = []
total_length = 0.0
total_changes = 0
for index, chain in enumerate(chains):
    scan_in = block.findBTerm(f"scan_in[{index}]")
    scan_out = block.findBTerm(f"scan_out[{index}]")
    if scan_in is None or scan_out is None:
        fail(f"no port scan_in[{index}] or scan_out[{index}]")
    chain[0].findITerm("SI").connect(scan_in.getNet())
    for previous, flop in zip(chain, chain[1:]):
        flop.findITerm("SI").connect(previous.findITerm("QN").getNet())

    # The RTL ties scan_out low. The port joins the last flop's output net,
    # and the tie cell and its buffer go once they drive nothing.
    tie_net = scan_out.getNet()
    scan_out.disconnect()
    remove_dead_driver(tie_net)
    scan_out.connect(chain[-1].findITerm("QN").getNet())

    points = [centre(flop) for flop in chain]
    length = sum(abs(a[0] - b[0]) + abs(a[1] - b[1]) for a, b in zip(points, points[1:]))
    total_length += length
    domain = "clk_core" if index < core_chain_count else "clk_fabric"
    changes = sum(gate_of(a) != gate_of(b) for a, b in zip(chain, chain[1:]))
    total_changes += changes
    report.append(f"chain {index:2d}  {domain:10}  {len(chain):5d} flops  {length:7.0f} um  "
                  f"{changes:3d} gate changes  begins on {chain[0].getName()}  ends on {chain[-1].getName()}")

lengths = [len(chain) for chain in chains]
report.append(f"flops {sum(lengths)}, chains {min(lengths)} to {max(lengths)} long, "
              f"{total_length / 1000:.1f} mm of chain wire by Manhattan distance, {total_changes} gate changes")
os.makedirs(env["REPORTS_DIR"], exist_ok=True)
with open(os.path.join(env["REPORTS_DIR"], "scan_chains.txt"), "w") as handle:
    handle.write("\n".join(report) + "\n")
print("\n".join(report))

odb.write_db(db, env["ODB"])
