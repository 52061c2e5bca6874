"""Clock gates are split by location when they drive more than CLONE_GATE_SINKS
sinks or their sinks span more than CLONE_GATE_SPAN_UM.

A unit gate with 3,000 flops over half the die gets five buffer levels below
it, while a small gate gets one, and the tree builder can only pad the
shallow branches. A gate whose flops lie far apart gets long leaf wires and
extra leaf buffers towards the far ones: on run 14's extraction the gates
whose sinks spanned under 100 um (half-perimeter of their box) had at most
17 ps between their first and last flop at SS, and seven of the eleven
gates of 100 um or more had 46 to 95 ps.

Each copy takes the gate's clock, enable and test enable, serves one group
of sinks cut by median, and stands at its group's centre.
"""
import math
import os
import sys

import odb

env = os.environ

db = odb.dbDatabase.create()
odb.read_db(db, env["INPUT_ODB"])
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
limit = int(env["CLONE_GATE_SINKS"])
span_limit = float(env["CLONE_GATE_SPAN_UM"]) * dbu


def fail(message):
    print(f"clone_gates: {message}", file=sys.stderr)
    sys.exit(1)


def centre(iterm):
    box = iterm.getInst().getBBox()
    return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2


# median cuts across the longer side, in proportion to the copies on each side
def split(sinks, count):
    if count == 1:
        return [sinks]
    xs = [centre(sink)[0] for sink in sinks]
    ys = [centre(sink)[1] for sink in sinks]
    axis = 0 if max(xs) - min(xs) >= max(ys) - min(ys) else 1
    sinks = sorted(sinks, key=lambda sink: centre(sink)[axis])
    left = count // 2
    cut = len(sinks) * left // count
    return split(sinks[:cut], left) + split(sinks[cut:], count - left)


def span(sinks):
    xs = [centre(sink)[0] for sink in sinks]
    ys = [centre(sink)[1] for sink in sinks]
    return max(xs) - min(xs) + max(ys) - min(ys)


# groups by count, then each group halved by median until it spans no more
# than the limit
def split_by_span(sinks):
    if len(sinks) < 2 or span(sinks) <= span_limit:
        return [sinks]
    return [part for half in split(sinks, 2) for part in split_by_span(half)]


gates = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("ICG")]
report = []
copies_made = 0
for gate in gates:
    net = gate.findITerm("GCLK").getNet()
    if net is None:
        fail(f"{gate.getName()} drives nothing")
    sinks = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
    if len(sinks) <= limit and span(sinks) <= span_limit:
        continue

    count = math.ceil(len(sinks) / limit)
    groups = [part for group in split(sinks, count) for part in split_by_span(group)]
    inputs = {pin: gate.findITerm(pin).getNet() for pin in ("CLK", "ENA", "SE")}
    for index, group in enumerate(groups):
        if index == 0:
            copy = gate
        else:
            name = f"{gate.getName()}_copy{index}"
            copy = odb.dbInst_create(block, gate.getMaster(), name)
            copy_net = odb.dbNet_create(block, f"{net.getName()}_copy{index}")
            copy_net.setSigType("CLOCK")
            for pin, input_net in inputs.items():
                copy.findITerm(pin).connect(input_net)
            copy.findITerm("GCLK").connect(copy_net)
            for sink in group:
                sink.disconnect()
                sink.connect(copy_net)
            copies_made += 1

        xs = [centre(sink)[0] for sink in group]
        ys = [centre(sink)[1] for sink in group]
        width = copy.getMaster().getWidth()
        height = copy.getMaster().getHeight()
        copy.setLocation(sum(xs) // len(xs) - width // 2, sum(ys) // len(ys) - height // 2)
        copy.setPlacementStatus("PLACED")

    sizes = ", ".join(str(len(group)) for group in groups)
    report.append(f"{gate.getName():60} {len(sinks):5d} sinks  {span(sinks) / dbu:5.0f} um  {len(groups)} gates  ({sizes})")

report.append(f"{len(gates)} clock gates, {copies_made} copies added, limits {limit} sinks and {span_limit / dbu:.0f} um a gate")
os.makedirs(env["REPORTS_DIR"], exist_ok=True)
with open(os.path.join(env["REPORTS_DIR"], "clone_gates.txt"), "w") as handle:
    handle.write("\n".join(report) + "\n")
print("\n".join(report))

odb.write_db(db, env["ODB"])
