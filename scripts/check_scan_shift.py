#!/usr/bin/env python3
"""Traces and shifts every scan chain of a harissa_idec netlist or database."""
import glob
import json
import os
import random
import re
import shutil
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
WORK = os.path.join(ROOT, "build", "checks", "scan")
BENCH = os.path.join(ROOT, "tb", "scan_shift_tb.sv")
TOP = "harissa_idec"
CHAINS = 16

# cycles shifted beyond the longest chain
EXTRA_CYCLES = 96

# names of a synchroniser's first stage in the flattened netlist
SYNC_FIRST_STAGE = re.compile(r"u_sync[^ ]*stage1")
RESET_PORTS = ("rst_core_n", "rst_fabric_n")

failures = []


def stop(message):
    print(f"SCAN FAIL: {message}")
    sys.exit(1)


def fail(message):
    failures.append(message)
    print(f"FAIL  {message}")


def run(command, log, timeout):
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout, cwd=ROOT)
    except subprocess.TimeoutExpired:
        stop(f"{command[0]} timed out after {timeout} s (log {log})")
    except OSError as error:
        stop(f"cannot run {command[0]}: {error}")
    if result.returncode != 0:
        with open(log) as handle:
            print("".join(handle.readlines()[-15:]), end="")
        stop(f"{command[0]} exited with status {result.returncode} (log {log})")


# inputs
source = sys.argv[1] if len(sys.argv) > 1 else "build/flow/6_final.odb"
source = os.path.join(ROOT, source) if not os.path.isabs(source) else source
if not os.path.isfile(source) or os.path.getsize(source) == 0:
    stop(f"no netlist or database at {source}")
for tool in ("yosys", "iverilog", "vvp"):
    if not shutil.which(tool):
        stop(f"{tool} is not on PATH")
flow_home = os.environ.get("FLOW_HOME")
if not flow_home:
    stop("FLOW_HOME is not set")
cell_dir = os.path.join(flow_home, "platforms", "asap7", "verilog", "stdcell")
kit_models = sorted(glob.glob(os.path.join(cell_dir, "asap7sc7p5t_*.v"))) + [os.path.join(cell_dir, "empty.v")]
macro_models = sorted(glob.glob(os.path.join(ROOT, "rtl", "macro_models", "*.sv")))
for path in kit_models + [BENCH]:
    if not os.path.isfile(path):
        stop(f"missing {path}")
if not macro_models:
    stop("no macro models in rtl/macro_models")

shutil.rmtree(WORK, ignore_errors=True)
os.makedirs(WORK)

# A database is written out as Verilog first.
netlist = source
if source.endswith(".odb"):
    if not shutil.which("openroad"):
        stop("openroad is not on PATH")
    netlist = os.path.join(WORK, "netlist.v")
    script = os.path.join(WORK, "write_netlist.tcl")
    with open(script, "w") as handle:
        handle.write(f"read_db {{{source}}}\nwrite_verilog {{{netlist}}}\n")
    run(["openroad", "-no_init", "-no_splash", "-threads", "2", "-exit", script],
        os.path.join(WORK, "write_netlist.log"), 600)
    if not os.path.isfile(netlist):
        stop(f"openroad wrote no netlist from {source}")
print(f"netlist {os.path.relpath(netlist, ROOT)}")

# cell models
# The kit ships RVT models only, so the LVT and SLVT cells get copies renamed
# by suffix. The same files give the pin directions for the structural pass.
# The models have no delays, and the netlist's clock tree is buffers, so
# without one a flop whose clock passes more cells than its predecessor's
# samples the value that the predecessor took at the same edge: a race of
# the simulation, not of the design (run 14's chains 7 and 8, where the last
# flop sat six clock-path cells deeper). Every flip-flop's output buffer is
# given CLOCK_TO_Q_PS, so that all flops of a zero-delay tree sample before
# any output moves. Hold in shift mode is left to sign-off's timing.
CLOCK_TO_Q_PS = 1
FLOP_MODULE = re.compile(r"^(module\s+(?:DFF|SDF)\w*_R\b.*?^endmodule)", re.S | re.M)
FLOP_OUTPUT = re.compile(r"^(\s*)buf \((QN?), ", re.M)


def delay_flop_outputs(text):
    """The kit's model text with a clock-to-output delay on every flip-flop."""
    count = 0

    def one_module(match):
        nonlocal count
        body, changed = FLOP_OUTPUT.subn(lambda m: f"{m.group(1)}buf #({CLOCK_TO_Q_PS}) ({m.group(2)}, ", match.group(1))
        if changed == 0:
            stop(f"no output buffer found in flip-flop model {match.group(1).split()[1]}")
        count += 1
        return body

    return FLOP_MODULE.sub(one_module, text), count


simulation_models = []
stubs = []
flop_models = 0
module_pattern = re.compile(r"^module\s+(\w+)_R\s*(\([^)]*\))?\s*;(.*?)^endmodule", re.S | re.M)
for path in kit_models:
    with open(path) as handle:
        text = handle.read()
    text, count = delay_flop_outputs(text)
    flop_models += count
    copy = os.path.join(WORK, os.path.basename(path))
    with open(copy, "w") as handle:
        handle.write(text)
    simulation_models.append(copy)
    for flavour in ("L", "SL"):
        copy = os.path.join(WORK, os.path.basename(path)[:-2] + f"_{flavour}.v")
        with open(copy, "w") as handle:
            handle.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text))
        simulation_models.append(copy)
    for match in module_pattern.finditer(text):
        directions = {}
        for declaration in re.finditer(r"^\s*(input|output)\s+([^;]*);", match.group(3), re.M):
            for pin in declaration.group(2).split(","):
                directions[pin.strip()] = declaration.group(1)
        body = " ".join(f"{direction} {pin};" for pin, direction in directions.items())
        for flavour in ("R", "L", "SL"):
            stubs.append(f"(* blackbox *) module {match.group(1)}_{flavour} {match.group(2) or '()'}; {body} endmodule")
if flop_models == 0:
    stop("no flip-flop model found in the kit's cell models")
print(f"{flop_models} flip-flop models given a clock-to-output delay of {CLOCK_TO_Q_PS} ps")
stub_file = os.path.join(WORK, "cell_stubs.v")
with open(stub_file, "w") as handle:
    handle.write("\n".join(stubs) + "\n")

# flattened netlist
flat_json = os.path.join(WORK, "flat.json")
macro_list = " ".join(macro_models)
run(["yosys", "-q", "-p",
     f"read_verilog {stub_file}; read_verilog -sv -lib {macro_list}; read_verilog {netlist}; "
     f"hierarchy -top {TOP}; flatten; write_json {flat_json}"],
    os.path.join(WORK, "flatten.log"), 900)
with open(flat_json) as handle:
    design = json.load(handle)["modules"].get(TOP)
if design is None:
    stop(f"no module {TOP} in {netlist}")

# Synchroniser instances of a hierarchical netlist are named by their module.
sync_prefixes = []
with open(netlist) as handle:
    for line in handle:
        match = re.match(r"^module\s+\\?sync_2ff\$" + TOP + r"\.(\S+)", line)
        if match:
            sync_prefixes.append(match.group(1) + ".")

# net graph: each bit's driver and loads
ports = {}
driver = {}
loads = {}
for name, port in design["ports"].items():
    bus = re.fullmatch(r"(\w+)\[(\d+)\]", name)
    for index, bit in enumerate(port["bits"]):
        key = (bus.group(1), int(bus.group(2))) if bus else (name, index)
        ports[key] = bit
        if port["direction"] == "input":
            driver[bit] = ("port", key)
        else:
            loads.setdefault(bit, []).append(("port", key))
cells = design["cells"]
for name, cell in cells.items():
    directions = cell.get("port_directions", {})
    for pin, bits in cell["connections"].items():
        for bit in bits:
            if directions.get(pin) == "output":
                driver[bit] = (name, pin)
            else:
                loads.setdefault(bit, []).append((name, pin))


def kind(name):
    cell = cells[name]["type"]
    if "SI" in cells[name]["connections"] and cell.startswith("SDF"):
        return "scan"
    if cell.startswith(("DFF", "SDF")):
        return "flop"
    if cell.startswith("ICG"):
        return "gate"
    if cell.startswith(("INV", "CKINV")):
        return "inverter"
    if cell.startswith(("BUF", "HB", "CKBUF")):
        return "buffer"
    return "other"


def pin_bit(name, pin):
    bits = cells[name]["connections"].get(pin, [])
    return bits[0] if bits else None


def output_pin(name):
    return next(pin for pin, direction in cells[name]["port_directions"].items() if direction == "output")


def next_elements(bit, parity, depth=0):
    """Scan inputs and scan_out bits that a net reaches through buffers and inverters."""
    found = []
    if depth > 64:
        return found
    for load, pin in loads.get(bit, []):
        if load == "port":
            if pin[0] == "scan_out":
                found.append(("out", pin[1], parity))
        elif kind(load) == "scan" and pin == "SI":
            found.append(("flop", load, parity))
        elif kind(load) in ("buffer", "inverter"):
            output = pin_bit(load, output_pin(load))
            if output is not None:
                found += next_elements(output, parity ^ (kind(load) == "inverter"), depth + 1)
    return found


def clock_root(name):
    bit = pin_bit(name, "CLK")
    inverted = False
    for _ in range(256):
        source_of = driver.get(bit)
        if source_of is None:
            return "undriven"
        if source_of[0] == "port":
            return ("~" if inverted else "") + source_of[1][0]
        cell, pin = source_of
        if kind(cell) == "gate":
            bit = pin_bit(cell, "CLK")
        elif kind(cell) in ("buffer", "inverter"):
            inverted ^= kind(cell) == "inverter"
            bit = pin_bit(cell, "A")
        else:
            return f"{cells[cell]['type']} {cell}"
    return "too deep"


def d_source(name):
    """The flop or input port behind a flop's D pin through buffers and inverters only."""
    bit = pin_bit(name, "D")
    for _ in range(64):
        source_of = driver.get(bit)
        if source_of is None:
            return None
        if source_of[0] == "port":
            return source_of
        cell, pin = source_of
        if kind(cell) in ("buffer", "inverter"):
            bit = pin_bit(cell, "A")
        elif kind(cell) in ("scan", "flop"):
            return source_of
        else:
            return None
    return None


# A first stage is known by its name, by the module of a hierarchical netlist,
# or by a D pin fed from another clock domain or a reset pin.
def is_sync_first_stage(name):
    if SYNC_FIRST_STAGE.search(name):
        return True
    if "stage1" in name and any(name.startswith(prefix) for prefix in sync_prefixes):
        return True
    source_of = d_source(name)
    if source_of is None:
        return False
    if source_of[0] == "port":
        return source_of[1][0] in RESET_PORTS
    return clock_root(source_of[0]) != clock_root(name)


# structural trace of each chain
scan_flops = [name for name in cells if kind(name) == "scan"]
plain_flops = [name for name in cells if kind(name) == "flop"]
print(f"{len(scan_flops)} scan flops, {len(plain_flops)} flops without scan")
chains = {}
on_chain = set()
for index in range(CHAINS):
    start = ports.get(("scan_in", index))
    end = ports.get(("scan_out", index))
    if start is None or end is None:
        fail(f"chain {index}: no port scan_in[{index}] or scan_out[{index}]")
        continue
    members = []
    parity = 0
    bit = start
    outcome = None
    while outcome is None:
        found = next_elements(bit, parity)
        if len(found) != 1:
            where = f"after {members[-1]}" if members else f"at scan_in[{index}]"
            outcome = "no scan input or scan_out is reached" if not found else f"the path forks into {len(found)}"
            outcome = f"{outcome} {where}"
            break
        element, target, parity = found[0]
        if element == "out":
            outcome = "end" if target == index else f"reaches scan_out[{target}]"
            break
        if target in on_chain:
            outcome = f"reaches {target} a second time"
            break
        members.append(target)
        on_chain.add(target)
        parity ^= cells[target]["port_directions"].get("QN") == "output"
        bit = pin_bit(target, output_pin(target))
    chains[index] = {"members": members, "parity": parity, "outcome": outcome}

traced = [index for index, chain in chains.items() if chain["outcome"] == "end" and chain["members"]]
if not traced and not any(chains[index]["members"] for index in chains):
    stop("no scan chains found")

print(f"{'chain':>5} {'length':>6} {'parity':>6}  {'clock':12} end")
for index, chain in chains.items():
    members = chain["members"]
    domains = sorted({clock_root(name) for name in members})
    last = members[-1] if members else "-"
    print(f"{index:5d} {len(members):6d} {chain['parity']:6d}  {','.join(domains) or '-':12} {last}")
    if chain["outcome"] != "end":
        fail(f"chain {index}: {chain['outcome']}")
    elif not members:
        fail(f"chain {index}: length 0, scan_in[{index}] reaches scan_out[{index}] through no flop")
    if len(domains) > 1:
        fail(f"chain {index} crosses clock domains: {', '.join(domains)}")
    elif domains and domains[0] not in ("clk_core", "clk_fabric"):
        fail(f"chain {index}: clock of its flops not traced to clk_core or clk_fabric ({domains[0]})")
    if members and is_sync_first_stage(last):
        fail(f"chain {index} ends on a synchroniser's first stage {last}")

lengths = [len(chains[index]["members"]) for index in traced]
off_chain = len(scan_flops) - len(on_chain)
if lengths:
    print(f"lengths {min(lengths)} to {max(lengths)}, {len(on_chain)} flops on chains")
if off_chain:
    print(f"note: {off_chain} scan flops are on no chain")

# shift simulation
# Each chain gets its own random bits. After rising edge j the last flop of a
# chain of length L holds word j - L, inverted when the chain's parity is odd.
longest = max(lengths) if lengths else 0
cycles = longest + EXTRA_CYCLES
generator = random.Random(2026)
pattern = [generator.getrandbits(CHAINS) for _ in range(cycles)]
pattern_file = os.path.join(WORK, "pattern.hex")
with open(pattern_file, "w") as handle:
    handle.write("".join(f"{word:04x}\n" for word in pattern))

simulation = os.path.join(WORK, "shift.vvp")
run(["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", simulation, BENCH, netlist] + macro_models + simulation_models,
    os.path.join(WORK, "build.log"), 900)
shift_log = os.path.join(WORK, "shift.log")
run(["vvp", "-n", simulation, f"+patterns={pattern_file}", f"+cycles={cycles}"], shift_log, 1800)

samples = {}
done = False
with open(shift_log) as handle:
    for line in handle:
        match = re.match(r"^SO (\d+) ([01xz]{16})$", line.strip())
        if match:
            samples[int(match.group(1))] = match.group(2)[::-1]
        elif line.startswith("SHIFT DONE"):
            done = True
        elif line.startswith("SHIFT FAIL"):
            stop(line.strip())
if not done or len(samples) != cycles:
    stop(f"the shift run printed {len(samples)} of {cycles} samples (log {shift_log})")


def measured_length(index):
    """The lag and polarity at which scan_out[index] repeats scan_in[index], if any."""
    for lag in range(0, cycles - 16):
        for polarity in (0, 1):
            if all(samples[j][index] == str(((pattern[j - lag] >> index) & 1) ^ polarity)
                   for j in range(max(lag, 1), cycles + 1)):
                return lag, polarity
    return None


for index in traced:
    length = len(chains[index]["members"])
    parity = chains[index]["parity"]
    wrong = [j for j in range(length, cycles + 1)
             if samples[j][index] != str(((pattern[j - length] >> index) & 1) ^ parity)]
    if wrong:
        measured = measured_length(index)
        seen = f"it shifts as length {measured[0]} parity {measured[1]}" if measured else "no length fits"
        fail(f"chain {index}: {len(wrong)} of {cycles + 1 - length} bits wrong after {length} cycles "
             f"(first at cycle {wrong[0]}); {seen}")
    else:
        print(f"ok    chain {index}: {cycles + 1 - length} bits out after {length} cycles, parity {parity}")

if failures:
    stop(f"{len(failures)} problems in {CHAINS} chains")
print(f"SCAN PASS: {CHAINS} chains of {min(lengths)} to {max(lengths)} flops shift with the traced length and polarity")
