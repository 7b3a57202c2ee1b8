#!/usr/bin/env python3
# =============================================================================
# check_scan_shift.py: scan chain trace and shift simulation
# =============================================================================

import argparse
import fnmatch
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
KIT_MODELS = [
    KIT / "verilog" / "stdcell" / name
    for name in (
        "asap7sc7p5t_SEQ_RVT_TT_220101.v",
        "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
        "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
        "asap7sc7p5t_AO_RVT_TT_201020.v",
        "asap7sc7p5t_OA_RVT_TT_201020.v",
    )
]
OWN_MODELS = sorted((ROOT / "rtl" / "models").glob("*.sv"))
TESTBENCH = ROOT / "flow" / "check_scan_shift_tb.sv"

CHAIN_COUNT = 16
EXTRA_BITS = 32
SEED = 0x1ECC5CA9

SPARE = "spare_*"

# Flops that stay out of the chains, each group with its reason.
UNSCANNED = [
    ("clock mux select, in ck_hi and ck_lo",
     ["u_clk_ctrl/sel_armed_q*", "u_clk_ctrl/sel_q*", "u_clk_ctrl/en_hi_q*", "u_clk_ctrl/en_lo_q*"]),
    ("rate-change handshake, in ck_lo",
     ["u_clk_ctrl/fc_state_q*", "u_clk_ctrl/fc_ack_q*"]),
    ("reset synchronizer",
     ["u_clk_ctrl/u_rst_sync_lo/*", "u_clk_ctrl/u_rst_sync_ctl/*"]),
    ("clock-domain synchronizer",
     ["u_clk_ctrl/u_*_sync_lo/*", "u_clk_ctrl/u_*_sync_hi/*", "u_clk_ctrl/u_*_sync_ctl/*"]),
    ("spare flop for metal-only changes, inputs tied",
     [SPARE]),
]

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL)")
SCAN_FLOP = re.compile(r"^SDF")
PASSING = re.compile(r"^(BUF|HB\d|CKBUF)")
INVERTING = re.compile(r"^(INV|CKINV)")
SCAN_GATE = re.compile(r"^AND2x")
TIE = re.compile(r"^TIE(HI|LO)")


class Fault(Exception):
    pass


# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


def tokens_of(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def name_of(token):
    return token[1:] if token.startswith("\\") else token


class Netlist:
    def __init__(self, path):
        self.path = path
        self.ports = {}
        self.cells = {}
        self.aliases = {}
        tokens = tokens_of(Path(path).read_text())
        modules = [i for i, token in enumerate(tokens) if token == "module"]
        if len(modules) != 1:
            raise Fault(f"{path}: {len(modules)} modules, expected one flat module")
        self.parse(tokens, modules[0] + 1)

    def parse(self, tokens, at):
        self.name = name_of(tokens[at])
        while tokens[at] != ";":
            at += 1
        at += 1
        while tokens[at] != "endmodule":
            word = tokens[at]
            if word in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                at = self.declaration(tokens, at)
            elif word == "assign":
                lhs, at = self.expression(tokens, at + 1)
                if tokens[at] != "=":
                    raise Fault(f"{self.path}: unparsed assign near {' '.join(tokens[at:at + 8])}")
                rhs, at = self.expression(tokens, at + 1)
                for left, right in zip(self.bits(lhs), self.bits(rhs)):
                    self.aliases[left] = right
                at += 1
            else:
                at = self.instance(tokens, at)

    def declaration(self, tokens, at):
        direction = tokens[at]
        at += 1
        width = None
        if tokens[at] == "[":
            high, low = int(tokens[at + 1]), int(tokens[at + 3])
            width = (high, low)
            at += 5
        while True:
            if direction in ("input", "output", "inout"):
                self.ports[name_of(tokens[at])] = (direction, width)
            at += 1
            if tokens[at] == ";":
                return at + 1
            at += 1

    def expression(self, tokens, at):
        if tokens[at] == "{":
            parts = []
            at += 1
            while tokens[at] != "}":
                part, at = self.expression(tokens, at)
                parts.append(part)
                if tokens[at] == ",":
                    at += 1
            return parts, at + 1
        if tokens[at] == ")":
            return None, at
        name = name_of(tokens[at])
        at += 1
        if tokens[at] == "[" and re.fullmatch(r"\d+", tokens[at + 1]) and tokens[at + 2] == "]":
            name = f"{name}[{tokens[at + 1]}]"
            at += 3
        return name, at

    def bits(self, expression):
        if isinstance(expression, list):
            return [bit for part in expression for bit in self.bits(part)]
        if expression in self.ports and self.ports[expression][1]:
            high, low = self.ports[expression][1]
            step = -1 if high >= low else 1
            return [f"{expression}[{index}]" for index in range(high, low + step, step)]
        return [expression]

    def instance(self, tokens, at):
        cell = name_of(tokens[at])
        name = name_of(tokens[at + 1])
        if tokens[at + 2] != "(":
            raise Fault(f"{self.path}: unparsed statement near {' '.join(tokens[at:at + 8])}")
        at += 3
        pins = {}
        while tokens[at] != ")":
            if tokens[at] != "." or tokens[at + 2] != "(":
                raise Fault(f"{self.path}: unparsed connection of {name} near {' '.join(tokens[at:at + 6])}")
            pin = tokens[at + 1]
            value, at = self.expression(tokens, at + 3)
            if tokens[at] != ")":
                raise Fault(f"{self.path}: unparsed connection {name}/{pin}")
            pins[pin] = value
            at += 1
            if tokens[at] == ",":
                at += 1
        if tokens[at + 1] != ";":
            raise Fault(f"{self.path}: missing ';' after instance {name}")
        self.cells[name] = (cell, pins)
        return at + 2

    def net(self, value):
        seen = set()
        while isinstance(value, str) and value in self.aliases and value not in seen:
            seen.add(value)
            value = self.aliases[value]
        return value


# -----------------------------------------------------------------------------
# Cell models
# -----------------------------------------------------------------------------

def module_headers(paths):
    """Name to (port order, output pins) of every module in the files."""
    found = {}
    for path in paths:
        text = re.sub(r"//[^\n]*", " ", Path(path).read_text())
        for match in re.finditer(r"\bmodule\s+(\w+)\s*(\((.*?)\))?\s*;(.*?)\bendmodule\b", text, re.S):
            name, header, body = match.group(1), match.group(3) or "", match.group(4)
            declared = {}
            for part in re.finditer(r"\b(input|output|inout)\b\s*(?:wire|logic|reg)?\s*(?:\[[^\]]*\])?\s*"
                                    r"([\w\s,]*?)(?=[;)]|,\s*(?:input|output|inout)\b|$)", header + ";" + body):
                for pin in re.split(r"[\s,]+", part.group(2).strip()):
                    if pin:
                        declared[pin] = part.group(1)
            order = [pin for pin in re.split(r"[\s,]+", re.sub(r"\b(input|output|inout|wire|logic|reg)\b|\[[^\]]*\]", " ", header)) if pin]
            found[name] = (order, {pin for pin, kind in declared.items() if kind == "output"})
    return found


def rvt_twin(cell):
    return re.sub(r"_ASAP7_75t_(L|SL)$", "_ASAP7_75t_R", cell)


def wrapper(name, order, out, inner, delay=None):
    lines = [f"module {name} ({', '.join(order)});"]
    for pin in order:
        lines.append(f"  {'output' if pin in out else 'input'} {pin};")
    if delay:
        lines += [f"  wire {pin}_undelayed;" for pin in order if pin in out]
        lines += [f"  assign #{delay} {pin} = {pin}_undelayed;" for pin in order if pin in out]
    connections = ", ".join(f".{pin}({pin}_undelayed)" if delay and pin in out else f".{pin}({pin})" for pin in order)
    lines.append(f"  {inner} u_cell ({connections});")
    lines.append("endmodule\n")
    return lines


def write_models(netlist, work):
    """Own and kit models cover RVT; other flavours get an RVT wrapper made here."""
    defined = module_headers(KIT_MODELS + OWN_MODELS)
    lines = []
    missing = []
    outputs = {}
    for cell in sorted({cell for cell, _ in netlist.cells.values()}):
        twin = rvt_twin(cell)
        if cell in defined:
            order, out = defined[cell]
        elif twin != cell and twin in defined:
            order, out = defined[twin]
            lines += wrapper(cell, order, out, twin)
        elif any(pins for other, pins in netlist.cells.values() if other == cell):
            missing.append(cell)
            continue
        else:
            order, out = [], set()
            lines.append(f"module {cell};\nendmodule\n")
        outputs[cell] = out
        # The kit's flops switch in zero time, so a flop behind more clock
        # buffers than its neighbour would take the neighbour's new value.
        # Their outputs are delayed by 100 ps to avoid that race.
        if SEQUENTIAL.match(cell):
            lines += wrapper(f"{cell}_delayed", order, out, cell, delay="0.1")
    if missing:
        raise Fault(f"no simulation model for {', '.join(missing)}")
    path = work / "cell_flavours.v"
    path.write_text("\n".join(lines))
    return path, outputs


def write_simulation_netlist(netlist, work):
    text = Path(netlist.path).read_text()
    text = re.sub(r"(?m)^(\s*)((?:DFF|SDF|DHL|DLL)\w*_ASAP7_75t_\w+)(\s)", r"\1\2_delayed\3", text)
    path = work / "simulation_netlist.v"
    path.write_text(text)
    return path


# -----------------------------------------------------------------------------
# Chains
# -----------------------------------------------------------------------------

def trace_chains(netlist, outputs):
    faults = []
    drivers = {}
    for name, (cell, pins) in netlist.cells.items():
        for pin, value in pins.items():
            if pin in outputs.get(cell, ()) and isinstance(value, str):
                drivers[netlist.net(value)] = (name, pin)

    def back(net):
        """(element, inversions) that drives a net, past buffers and inverters."""
        inversions = 0
        for _ in range(64):
            net = netlist.net(net)
            if net is None or re.fullmatch(r"\d+'[bB][01]", str(net)):
                return ("constant", inversions)
            if net in drivers:
                name, pin = drivers[net]
                cell, pins = netlist.cells[name]
                if PASSING.match(cell) or INVERTING.match(cell):
                    inversions += 1 if INVERTING.match(cell) else 0
                    net = pins.get("A")
                    continue
                return ((name, pin), inversions)
            base = net.split("[")[0]
            if base in netlist.ports and netlist.ports[base][0] == "input":
                return (("port", net), inversions)
            return ("undriven", inversions)
        return ("loop", inversions)

    scan_flops = [name for name, (cell, _) in netlist.cells.items() if SCAN_FLOP.match(cell)]
    previous = {}
    following = {}
    for name in scan_flops:
        cell, pins = netlist.cells[name]
        source, inversions = back(pins.get("SI"))
        if fnmatch.fnmatchcase(name, SPARE):
            tied = source == "constant" or (isinstance(source, tuple) and source[0] in netlist.cells
                                            and TIE.match(netlist.cells[source[0]][0]))
            if not tied:
                faults.append(f"SI of spare flop {name} is not tied")
            continue
        if isinstance(source, str):
            faults.append(f"SI of {name} is {source}")
            continue
        if source[0] == "port":
            if not re.fullmatch(r"scan_in\[\d+\]", source[1]):
                faults.append(f"SI of {name} comes from port {source[1]}")
                continue
        else:
            driver, pin = source
            if not SCAN_FLOP.match(netlist.cells[driver][0]):
                faults.append(f"SI of {name} comes from {driver}/{pin} ({netlist.cells[driver][0]})")
                continue
            inversions += 1 if pin == "QN" else 0
            source = ("flop", driver)
        previous[name] = (source, inversions)
        following.setdefault(source, []).append(name)

    for source, names in following.items():
        if len(names) > 1:
            faults.append(f"{source[1]} feeds {len(names)} scan inputs: {', '.join(sorted(names)[:4])}")

    def chain_end(index):
        """(last flop, inversions) seen at scan_out[index] with scan_mode high."""
        source, inversions = back(f"scan_out[{index}]")
        if isinstance(source, str):
            raise Fault(f"scan_out[{index}] is {source}")
        if source[0] == "port":
            return (("port", source[1]), inversions)
        name, pin = source
        cell, pins = netlist.cells[name]
        if SCAN_GATE.match(cell):
            sides = [(other, back(pins.get(other))) for other in ("A", "B")]
            data = [(other, found) for other, found in sides
                    if not (isinstance(found[0], tuple) and found[0] == ("port", "scan_mode"))]
            if len(data) != 1:
                raise Fault(f"scan_out[{index}] gate {name} is not gated by scan_mode")
            source, more = data[0][1]
            inversions += more
            if isinstance(source, str):
                raise Fault(f"scan_out[{index}] gate {name} input is {source}")
            if source[0] == "port":
                return (("port", source[1]), inversions)
            name, pin = source
            cell = netlist.cells[name][0]
        if not SCAN_FLOP.match(cell):
            raise Fault(f"scan_out[{index}] comes from {name}/{pin} ({cell})")
        return (("flop", name), inversions + (1 if pin == "QN" else 0))

    chains = []
    in_chain = set()
    for index in range(CHAIN_COUNT):
        start = ("port", f"scan_in[{index}]")
        if f"scan_in[{index}]" not in netlist.bits("scan_in") or f"scan_out[{index}]" not in netlist.bits("scan_out"):
            faults.append(f"chain {index}: no scan_in[{index}] or scan_out[{index}] port")
            chains.append(None)
            continue
        order = []
        inversions = 0
        current = start
        while True:
            names = following.get(current, [])
            if not names:
                break
            name = sorted(names)[0]
            if name in in_chain:
                faults.append(f"chain {index}: {name} is reached twice")
                break
            in_chain.add(name)
            order.append(name)
            inversions += previous[name][1]
            current = ("flop", name)
        try:
            end, more = chain_end(index)
        except Fault as fault:
            faults.append(f"chain {index}: {fault}")
            chains.append(None)
            continue
        if not order:
            faults.append(f"chain {index}: no flop between scan_in[{index}] and scan_out[{index}]")
            chains.append(None)
            continue
        if end != current:
            faults.append(f"chain {index}: ends at {current[1]}, but scan_out[{index}] shows {end[1]}")
            chains.append(None)
            continue
        chains.append({"index": index, "flops": order, "invert": (inversions + more) % 2})

    for name in scan_flops:
        if name not in in_chain and name in previous:
            faults.append(f"{name} is stitched, but on no chain from a scan_in port")
    return chains, in_chain, faults


def unscanned_flops(netlist, in_chain):
    accepted = []
    faults = []
    for name, (cell, _) in sorted(netlist.cells.items()):
        if not SEQUENTIAL.match(cell) or name in in_chain:
            continue
        reason = next((reason for reason, patterns in UNSCANNED
                       if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)), None)
        if reason:
            accepted.append((name, cell, reason))
        else:
            faults.append(f"{name} ({cell}) is on no chain")
    return accepted, faults


# -----------------------------------------------------------------------------
# Broken copy
# -----------------------------------------------------------------------------

def break_chain(chains, source, target):
    """Writes a copy in which the middle flop of a chain takes the SI of the flop before it."""
    chain = next(chain for chain in chains if chain and len(chain["flops"]) >= 2)
    flops = chain["flops"]
    victim = flops[len(flops) // 2]
    donor = flops[len(flops) // 2 - 1]
    text = Path(source).read_text()

    def body(name):
        token = name if re.fullmatch(r"[A-Za-z_]\w*", name) else "\\" + name
        return re.compile(r"(\s" + re.escape(token) + r"\s+\()([^;]*?)(\)\s*;)", re.S)

    donor_match = body(donor).search(text)
    si = re.search(r"\.SI\(([^()]*)\)", donor_match.group(2)) if donor_match else None
    victim_match = body(victim).search(text)
    if not si or not victim_match:
        raise Fault(f"could not rewire SI of {victim}")
    rewired = re.sub(r"\.SI\([^()]*\)", lambda _: f".SI({si.group(1)})", victim_match.group(2), count=1)
    copy = text[:victim_match.start(2)] + rewired + text[victim_match.end(2):]
    Path(target).write_text(copy)
    print(f"broken copy: SI of {victim} (chain {chain['index']}) now taken from {donor}'s SI")


# -----------------------------------------------------------------------------
# Simulation
# -----------------------------------------------------------------------------

def simulate(netlist, chains, models, work, threads):
    lengths = [len(chain["flops"]) if chain else 0 for chain in chains]
    inverts = [chain["invert"] if chain else 0 for chain in chains]
    cycles = 2 * max(lengths) + EXTRA_BITS + 1

    held = {"scan_clk", "scan_mode", "scan_en", "scan_in", "scan_out"}
    lines = [f"localparam int CHAINS = {CHAIN_COUNT};",
             f"localparam int CYCLES = {cycles};",
             f"localparam int SEED = 32'h{SEED:08x};",
             "localparam int LENGTH [CHAINS] = '{" + ", ".join(map(str, lengths)) + "};",
             "localparam bit INVERT [CHAINS] = '{" + ", ".join(map(str, inverts)) + "};"]
    (work / "chains.svh").write_text("\n".join(lines) + "\n")

    lines = []
    connections = []
    for port, (direction, width) in netlist.ports.items():
        if port in held:
            connections.append(f".{port}({port})")
            continue
        size = f"[{width[0]}:{width[1]}] " if width else ""
        if direction == "input":
            lines.append(f"logic {size}held_{port} = '0;")
        else:
            lines.append(f"wire {size}held_{port};")
        connections.append(f".{port}(held_{port})")
    lines.append(f"{netlist.name} u_dut (")
    lines.append("  " + ",\n  ".join(connections))
    lines.append(");")
    (work / "dut.svh").write_text("\n".join(lines) + "\n")

    # The testbench runs about a thousand cycles once, so an unoptimized
    # build saves half of the time.
    build = work / "obj"
    shutil.rmtree(build, ignore_errors=True)
    command = ["verilator", "--binary", "--timing", "-j", str(threads),
               "--timescale", "1ns/1ps", "--top-module", "check_scan_shift_tb",
               "--x-initial", "unique", "--x-assign", "unique",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-TIMESCALEMOD", "-Wno-MULTIDRIVEN",
               "--Mdir", str(build), "-I" + str(work),
               "-CFLAGS", "-O0",
               str(TESTBENCH), str(write_simulation_netlist(netlist, work)), str(models),
               *map(str, OWN_MODELS), *map(str, KIT_MODELS)]
    log = work / "verilator.log"
    with open(log, "w") as output:
        result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT)
    if result.returncode:
        tail = log.read_text().splitlines()[-15:]
        raise Fault("testbench did not build, see " + str(log) + "\n" + "\n".join(tail))

    run = subprocess.run([str(build / "Vcheck_scan_shift_tb"), "+verilator+rand+reset+2",
                          f"+verilator+seed+{SEED & 0xffff}"],
                         stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    (work / "simulation.log").write_text(run.stdout)
    results = {}
    for match in re.finditer(r"^chain (\d+) checked (\d+) mismatched (\d+) first (-?\d+)", run.stdout, re.M):
        results[int(match.group(1))] = tuple(int(value) for value in match.groups()[1:])
    return run.returncode, results, cycles


# -----------------------------------------------------------------------------
# Check
# -----------------------------------------------------------------------------

def write_netlist_from_def(def_path, work):
    netlist = work / "stitched.v"
    script = work / "write_netlist.tcl"
    lefs = [KIT / "lef" / "asap7_tech_1x_201209.lef"]
    lefs += [KIT / "lef" / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
    lefs += sorted((KIT / "lef").glob("fakeregfile_*.lef"))
    lines = [f"read_lef {lef}" for lef in lefs]
    lines += [f"read_def {Path(def_path).resolve()}", f"write_verilog {netlist}"]
    script.write_text("\n".join(lines) + "\n")
    with open(work / "write_netlist.log", "w") as output:
        result = subprocess.run(["openroad", "-exit", "-no_init", "-no_splash", "-threads", "1", str(script)],
                                stdout=output, stderr=subprocess.STDOUT)
    if result.returncode or not netlist.exists():
        raise Fault(f"openroad could not write a netlist from {def_path}, see {work / 'write_netlist.log'}")
    return netlist


def check(netlist_path, work, threads, broken):
    netlist = Netlist(netlist_path)
    models, outputs = write_models(netlist, work)
    chains, in_chain, faults = trace_chains(netlist, outputs)

    if broken:
        copy = work / "broken.v"
        break_chain(chains, netlist_path, copy)
        netlist = Netlist(copy)
        models, outputs = write_models(netlist, work)
        chains, in_chain, faults = trace_chains(netlist, outputs)

    accepted, strays = unscanned_flops(netlist, in_chain)
    faults += strays

    print(f"scan shift check of {netlist.path}")
    print(f"{len(in_chain)} flops on chains, {len(accepted)} unscanned by rule")
    print()
    print(f"{'unscanned flop':54} {'cell':26} reason")
    for name, cell, reason in accepted:
        print(f"{name:54} {cell:26} {reason}")
    print()

    traced = [chain for chain in chains if chain]
    code, results, cycles = simulate(netlist, chains, models, work, threads) if traced else (1, {}, 0)

    print(f"{'chain':>5} {'flops':>6} {'inverted':>8} {'bits checked':>12} {'mismatches':>10}  result")
    for index in range(CHAIN_COUNT):
        chain = chains[index] if index < len(chains) else None
        if not chain:
            print(f"{index:>5} {'-':>6} {'-':>8} {'-':>12} {'-':>10}  FAIL")
            continue
        length = len(chain["flops"])
        checked, mismatched, first = results.get(index, (0, -1, -1))
        good = index in results and mismatched == 0 and checked >= length + EXTRA_BITS
        if index not in results:
            faults.append(f"chain {index}: no result from the simulation")
        elif mismatched:
            faults.append(f"chain {index}: {mismatched} of {checked} bits wrong, the first at cycle {first}")
        elif checked < length + EXTRA_BITS:
            faults.append(f"chain {index}: only {checked} bits checked")
        print(f"{index:>5} {length:>6} {'yes' if chain['invert'] else 'no':>8} {checked:>12} "
              f"{mismatched if mismatched >= 0 else '-':>10}  {'pass' if good else 'FAIL'}")
    if traced and code and not any("simulation" in fault or "bits" in fault for fault in faults):
        faults.append(f"simulation exited with {code}, see {work / 'simulation.log'}")
    print(f"{cycles} shift cycles of scan_clk at 10 ns, scan_mode = 1, scan_en = 1")
    print()
    return faults


def main():
    parser = argparse.ArgumentParser(description="Trace every scan chain and shift a pattern through it.")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--netlist", help="stitched Verilog netlist")
    source.add_argument("--def", dest="def_path", help="stitched DEF, written to Verilog by openroad")
    parser.add_argument("--work", default="build/checks/scan", help="folder for the testbench build")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--break", dest="broken", action="store_true",
                        help="check a copy with one SI rewired, which must fail")
    arguments = parser.parse_args()

    work = Path(arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    try:
        netlist = arguments.netlist
        if arguments.def_path:
            netlist = write_netlist_from_def(arguments.def_path, work)
        if not Path(netlist).exists():
            raise Fault(f"no netlist {netlist}")
        faults = check(Path(netlist).resolve(), work, min(arguments.threads, 4), arguments.broken)
    except Fault as fault:
        print(f"FAIL  {fault}")
        return 1
    for fault in faults:
        print(f"FAIL  {fault}")
    if faults:
        print(f"FAIL  scan shift: {len(faults)} faults")
        return 1
    print(f"PASS  scan shift through {CHAIN_COUNT} chains")
    return 0


if __name__ == "__main__":
    sys.exit(main())
