"""Holds the placed harissa_idec database to its floorplan: utilisation, keep-outs, pin sides, macro orientation, scan chains and layers.

Run as: openroad -python -exit scripts/check_floorplan.py build/flow/4_place.odb
"""
import os
import re
import sys

import odb

SETTINGS = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "settings.mk")
PENDING = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "signoff", "pending")

# A utilisation miss listed under this key in signoff/pending is reported as
# a listed miss and does not fail the check; the other items have no such key.
UTILISATION_KEY = "floorplan_utilisation"

# orientation of each SRAM by the name it carries
ORIENTATIONS = {
    "lb_y_lo": "MY",
    "lb_y_hi": "R0",
    "lb_c_hi": "MY",
    "lb_c_lo": "R0",
    "intra_row": "MY",
    "prob_lo": "MY",
    "prob_hi": "MY",
    "above_ctx": "R0",
    "alpha_row": "R0",
    "tile_store": "R0",
}
MASTER_ROLES = {
    "fakeram7_256x32": "above_ctx",
    "fakeram_256x64": "alpha_row",
    "fakeram7_64x256": "tile_store",
}

# Chain lengths may differ by this share of the longest: the core and fabric
# flops don't split into equal chains.
CHAIN_SPREAD_PCT = 10

# edge of each port group
PIN_SIDES = [
    (r"^s_axis_cmp_", "south"),
    (r"^s_axis_alpha_", "south"),
    (r"^m_axis_pix_", "north"),
    (r"^(clk_core|clk_fabric|rst_core_n|rst_fabric_n|scan_en|scan_in|scan_out)", "west"),
]

failures = []
listed = []


def fail(message):
    failures.append(message)
    print(f"FAIL  {message}")


def passed(message):
    print(f"ok    {message}")


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^([A-Z_0-9]+)\s*=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


settings = read_settings(SETTINGS)
db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()
die = block.getDieArea()


def area(box):
    return (box.xMax() - box.xMin()) * (box.yMax() - box.yMin()) / dbu / dbu


# utilisation: standard cells and taps over the core less the macros
macros = []
cell_area = 0.0
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        macros.append(inst)
    elif master.getType() not in ("CORE_SPACER", "CORE_ANTENNACELL") and not master.getName().startswith(("DECAP", "FILLER")):
        cell_area += master.getWidth() * master.getHeight() / dbu / dbu
macro_area = sum(area(inst.getBBox()) for inst in macros)
utilisation = 100.0 * cell_area / (area(core) - macro_area)
target = float(settings["CORE_UTILISATION"])
tolerance = float(settings["UTILISATION_TOLERANCE"])
figure = f"utilisation {utilisation:.1f}% ({cell_area:.0f} um2 of cells over {area(core) - macro_area:.0f} um2), target {target:g} +- {tolerance:g}"
with open(PENDING) as handle:
    utilisation_listed = any(line.split(maxsplit=1)[:1] == [UTILISATION_KEY] for line in handle)
if abs(utilisation - target) <= tolerance:
    passed(figure)
    if utilisation_listed:
        fail(f"{UTILISATION_KEY} is listed in signoff/pending but utilisation meets its target")
elif utilisation_listed:
    listed.append(figure)
    print(f"MISS  {figure}, listed in signoff/pending as {UTILISATION_KEY}")
else:
    fail(figure)
print(f"      die {area(die):.0f} um2, core {area(core):.0f} um2, macros {macro_area:.0f} um2")


# macros: masters, orientations, pin edges
def role_of(inst):
    name = re.sub(r"(^|_)u_", r"\1", re.sub(r"[./]", "_", inst.getName()))
    master = inst.getMaster().getName()
    if master in MASTER_ROLES:
        return MASTER_ROLES[master]
    for role in ORIENTATIONS:
        if role in name:
            return role
    return None


def pin_edge(inst):
    """Edge of the macro that holds its signal pins, in placed coordinates."""
    box = inst.getBBox()
    edges = set()
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        shape = iterm.getBBox()
        if shape.xMin() <= box.xMin():
            edges.add("west")
        elif shape.xMax() >= box.xMax():
            edges.add("east")
        elif shape.yMin() <= box.yMin():
            edges.add("south")
        elif shape.yMax() >= box.yMax():
            edges.add("north")
        else:
            edges.add("inside")
    return edges


allowed = set(settings["MACRO_MASTERS"].split())
roles = {}
for inst in macros:
    master = inst.getMaster().getName()
    if master not in allowed:
        fail(f"{inst.getName()} is a {master}, which is not an allowed SRAM")
        continue
    role = role_of(inst)
    if role is None or role in roles:
        fail(f"{inst.getName()} has no role of its own")
        continue
    roles[role] = inst
    orient = inst.getOrient()
    if orient != ORIENTATIONS[role]:
        fail(f"{role} is {orient}, planned {ORIENTATIONS[role]}")
    else:
        passed(f"{role} {orient}")
for role in ORIENTATIONS:
    if role not in roles:
        fail(f"no SRAM found for {role}")

# keep-outs: a hard blockage on the pin edge, none on the other edges
halo = float(settings["PIN_EDGE_HALO_UM"]) * dbu
hard = [b.getBBox() for b in block.getBlockages() if not b.isSoft() and b.getMaxDensity() == 0]
for role, inst in sorted(roles.items()):
    box = inst.getBBox()
    edges = pin_edge(inst)
    if len(edges) != 1 or next(iter(edges)) not in ("west", "east"):
        fail(f"{role} has pins on {sorted(edges)}")
        continue
    edge = next(iter(edges))
    instance_halo = inst.getHalo()
    if instance_halo is not None and (instance_halo.xMin() or instance_halo.yMin() or instance_halo.xMax() or instance_halo.yMax()):
        fail(f"{role} has an instance halo on every edge")
    touching = {}
    for keepout in hard:
        if keepout.yMax() <= box.yMin() or keepout.yMin() >= box.yMax():
            side = "south" if keepout.yMax() == box.yMin() else "north" if keepout.yMin() == box.yMax() else None
        elif keepout.xMax() == box.xMin():
            side = "west"
        elif keepout.xMin() == box.xMax():
            side = "east"
        else:
            side = None
        if side in ("south", "north") and (keepout.xMax() <= box.xMin() or keepout.xMin() >= box.xMax()):
            side = None
        if side is not None:
            touching.setdefault(side, []).append(keepout)
    pin_keepouts = touching.pop(edge, [])
    covered = any(k.yMin() <= box.yMin() and k.yMax() >= box.yMax() and k.getDX() >= halo - 1 for k in pin_keepouts)
    if not covered:
        fail(f"{role} has no keep-out along its {edge} pin edge")
    elif touching:
        fail(f"{role} has keep-outs on {sorted(touching)} edges without pins")
    else:
        passed(f"{role} keep-out on the {edge} pin edge only")
    core_edge = box.xMin() == core.xMin() if edge == "west" else box.xMax() == core.xMax()
    if core_edge:
        fail(f"{role} turns its pins to the core edge")

# Every SRAM signal pin centre sits on a track of its layer, or the router
# finds no way into it.
for role, inst in sorted(roles.items()):
    off_track = 0
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is None or net.getSigType() in ("POWER", "GROUND"):
            continue
        for mpin in iterm.getMTerm().getMPins():
            layer = mpin.getGeometry()[0].getTechLayer()
            grid = block.findTrackGrid(layer)
            box = iterm.getBBox()
            if grid is None:
                fail(f"{role}: no track grid on {layer.getName()}")
                break
            if layer.getDirection() == "HORIZONTAL":
                centre, tracks = (box.yMin() + box.yMax()) // 2, grid.getGridY()
            else:
                centre, tracks = (box.xMin() + box.xMax()) // 2, grid.getGridX()
            if centre not in set(tracks):
                off_track += 1
            break
    if off_track:
        fail(f"{role} has {off_track} signal pins off the tracks")
    else:
        passed(f"{role} signal pins on the tracks")

# columns: no two 84 um SRAMs share one, and the tile store stands clear of the south edge
tall = [(role, inst.getBBox()) for role, inst in roles.items() if inst.getBBox().getDY() >= 80 * dbu]
columns = tall + [("tile_store", roles["tile_store"].getBBox())] if "tile_store" in roles else tall
for index, (role, box) in enumerate(columns):
    for other, other_box in columns[index + 1:]:
        if box.xMin() < other_box.xMax() and other_box.xMin() < box.xMax():
            fail(f"{role} and {other} share a column")
if "tile_store" in roles:
    south = (roles["tile_store"].getBBox().yMin() - core.yMin()) / dbu
    limit = float(settings["TILE_STORE_SOUTH_UM"])
    if south < limit:
        fail(f"tile_store stands {south:.1f} um above the core edge, under {limit:g}")
    else:
        passed(f"tile_store stands {south:.1f} um above the core edge")


# pins
def side_of(box):
    if box.xMin() <= die.xMin():
        return "west"
    if box.xMax() >= die.xMax():
        return "east"
    if box.yMin() <= die.yMin():
        return "south"
    if box.yMax() >= die.yMax():
        return "north"
    return "inside"


signal_layers = []
for layer in db.getTech().getLayers():
    if layer.getType() == "ROUTING":
        signal_layers.append(layer.getName())
top_signal = signal_layers.index(settings["SIGNAL_LAYER_MAX"])
bottom_signal = signal_layers.index(settings["SIGNAL_LAYER_MIN"])
allowed_signal_layers = set(signal_layers[bottom_signal:top_signal + 1])
centre = (die.xMin() + die.xMax()) / 2
wrong_side = 0
wrong_layer = 0
unplaced = 0
for bterm in block.getBTerms():
    name = bterm.getName()
    net = bterm.getNet()
    if net is not None and net.getSigType() in ("POWER", "GROUND"):
        continue
    boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
    if not boxes:
        unplaced += 1
        fail(f"pin {name} is not placed")
        continue
    side = side_of(boxes[0])
    expected = next((edge for pattern, edge in PIN_SIDES if re.match(pattern, name)), None)
    if expected is None:
        fail(f"pin {name} belongs to no group")
        continue
    if side != expected:
        wrong_side += 1
        fail(f"pin {name} is on the {side} edge, planned {expected}")
    x = (boxes[0].xMin() + boxes[0].xMax()) / 2
    if name.startswith("s_axis_cmp_") and x >= centre:
        wrong_side += 1
        fail(f"pin {name} is east of centre")
    if name.startswith("s_axis_alpha_") and x <= centre:
        wrong_side += 1
        fail(f"pin {name} is west of centre")
    for box in boxes:
        if box.getTechLayer().getName() not in allowed_signal_layers:
            wrong_layer += 1
            fail(f"pin {name} is on {box.getTechLayer().getName()}")
if not (wrong_side or wrong_layer or unplaced):
    passed(f"{len(block.getBTerms())} pins on their planned edges and on {sorted(allowed_signal_layers)}")

# scan chains: each from scan_in[i] to scan_out[i], within one clock domain,
# balanced, and never ending on a synchroniser's first stage
def follow(net, parity, depth=0):
    """Scan inputs and scan_out ports that a net reaches through buffers and inverters."""
    found = []
    if depth > 32:
        return found
    for bterm in net.getBTerms():
        if bterm.getName().startswith("scan_out["):
            found.append(("port", bterm.getName(), parity))
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        master = inst.getMaster().getName()
        if master.startswith("SDF") and iterm.getMTerm().getName() == "SI":
            found.append(("flop", inst, parity))
        elif master.startswith(("BUF", "INV")):
            output = inst.getFirstOutput()
            if output is not None and output.getNet() is not None:
                found += follow(output.getNet(), parity ^ master.startswith("INV"), depth + 1)
    return found


def clock_domain(inst):
    net = inst.findITerm("CLK").getNet()
    for _ in range(64):
        if net is None:
            return None
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        driver = net.getFirstOutput()
        if driver is None:
            return None
        inputs = [i for i in driver.getInst().getITerms() if i.isInputSignal() and i.getMTerm().getName() in ("CLK", "A")]
        if not inputs:
            return None
        net = inputs[0].getNet()
    return None


chain_count = int(settings["SCAN_CHAINS"])
fabric_chains = int(settings["SCAN_FABRIC_CHAINS"])
scan_flops = sum(1 for inst in block.getInsts() if inst.getMaster().getName().startswith("SDF"))
plain_flops = sum(1 for inst in block.getInsts() if inst.getMaster().getName().startswith(("DFF", "DHL", "DLL")))
if plain_flops:
    fail(f"{plain_flops} flops are not scan flops")
lengths = []
on_chains = 0
chain_failures = len(failures)
for index in range(chain_count):
    port = block.findBTerm(f"scan_in[{index}]")
    if port is None or port.getNet() is None:
        fail(f"chain {index}: no net on scan_in[{index}]")
        continue
    net = port.getNet()
    parity = 0
    members = []
    ending = None
    while ending is None:
        found = follow(net, parity)
        if len(found) != 1:
            ending = f"forks into {len(found)} after {len(members)} flops" if found else f"stops after {len(members)} flops"
            break
        kind, target, parity = found[0]
        if kind == "port":
            ending = "end" if target == f"scan_out[{index}]" else f"reaches {target}"
            break
        members.append(target)
        if len(members) > scan_flops:
            ending = "loops"
            break
        net = target.findITerm("QN").getNet()
        if net is None:
            ending = f"stops at {target.getName()}"
            break
    if ending != "end":
        fail(f"chain {index} {ending}")
        continue
    domains = {clock_domain(inst) for inst in members}
    expected = "clk_fabric" if index >= chain_count - fabric_chains else "clk_core"
    if domains != {expected}:
        fail(f"chain {index} is clocked by {sorted(str(d) for d in domains)}, planned {expected}")
    if members and "stage1_q" in members[-1].getName():
        fail(f"chain {index} ends on a synchroniser's first stage {members[-1].getName()}")
    lengths.append(len(members))
    on_chains += len(members)
if lengths and len(failures) == chain_failures:
    spread = 100.0 * (max(lengths) - min(lengths)) / max(lengths)
    figure = f"{len(lengths)} chains of {min(lengths)} to {max(lengths)} flops ({spread:.1f}% apart), {on_chains} of {scan_flops} scan flops"
    if spread > CHAIN_SPREAD_PCT or on_chains != scan_flops:
        fail(figure)
    else:
        passed(figure)

# layers: signals up to M7, power on M8 and M9 with the block's supply pins on M9
if settings["SIGNAL_LAYER_MAX"] != "M7" or settings["ROUTE_LAYER_MIN"] not in allowed_signal_layers:
    fail(f"flow settings route signals on {settings['ROUTE_LAYER_MIN']} to {settings['SIGNAL_LAYER_MAX']}")
power_layers = settings["POWER_LAYERS"].split()
supply_layer = settings["SUPPLY_PIN_LAYER"]
for net_name in ("VDD", "VSS"):
    net = block.findNet(net_name)
    if net is None or not net.isSpecial():
        fail(f"no supply net {net_name}")
        continue
    layers = set()
    for swire in net.getSWires():
        for shape in swire.getWires():
            if not shape.isVia():
                layers.add(shape.getTechLayer().getName())
    missing = [layer for layer in power_layers if layer not in layers]
    if missing:
        fail(f"{net_name} has no straps on {missing}")
    pin_layers = {box.getTechLayer().getName() for bterm in net.getBTerms() for bpin in bterm.getBPins() for box in bpin.getBoxes()}
    if pin_layers != {supply_layer}:
        fail(f"{net_name} block pins are on {sorted(pin_layers) or 'no layer'}, planned {supply_layer}")
    else:
        passed(f"{net_name} straps on {sorted(layers)}, block pins on {supply_layer}")
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    for swire in net.getSWires():
        for shape in swire.getWires():
            if not shape.isVia() and shape.getTechLayer().getName() not in allowed_signal_layers:
                fail(f"signal net {net.getName()} has a special wire on {shape.getTechLayer().getName()}")

if failures:
    print(f"check_floorplan: {len(failures)} failed")
    sys.exit(1)
if listed:
    print(f"check_floorplan: passed but for {len(listed)} listed miss")
else:
    print("check_floorplan: passed")
