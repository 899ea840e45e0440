#!/usr/bin/env python3
# ==============================================================================
# scan_flush.py : gate-level scan shift through every chain
# ==============================================================================

import argparse
import os
import random
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).absolute().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
STDCELL = FLOW_HOME / "platforms/asap7/verilog/stdcell"
SRAM_MODELS = [ROOT / "tb/models/fakeram_256x64.v", ROOT / "tb/models/fakeram7_128x64.v"]
FLAVOURS = ["R", "L", "SL"]

ENGINE_BASE = ROOT / "build/engine"
TOP_BASE = ROOT / "build/top"
ENGINE_CHAINS = 4
ENGINES = 8
TOP_CHAINS = (32, 33, 34)

PERIOD = 10
CLOCK_TO_OUTPUT = 0.1
CHECKED_BITS = 300
SEED = 2718


class ScanError(Exception):
    pass


# ==============================================================================
# Inputs
# ==============================================================================
def newest_database(base, design):
    results = base / "results/asap7" / design / "base"
    for stage in ["6_final.odb", "3_place.odb"]:
        if (results / stage).is_file():
            return results / stage
    raise ScanError(f"no 6_final.odb or 3_place.odb in {results}")


# The chains are stitched after global placement and put in clock-arrival
# order after the clock tree, which writes a second listing.
def chain_listing(base, design, database):
    names = ["scan_chains.txt"]
    if not Path(database).name.startswith(("1_", "2_", "3_")):
        names.insert(0, "scan_chains_cts.txt")
    for name in names:
        for folder in ["reports", "results"]:
            path = base / folder / "asap7" / design / "base" / name
            if path.is_file():
                return path
    raise ScanError(f"no scan_chains.txt for {design} under {base}")


def plain_name(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\[", "[").replace("\\]", "]")


def read_listing(path):
    """Either one line per flop (chain index instance) or one per chain (chain count first .. last)."""
    chains = {}
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) == 3 and fields[0].isdigit() and fields[1].isdigit():
                chain, index = int(fields[0]), int(fields[1])
                flops = chains.setdefault(chain, {"flops": []})["flops"]
                if index != len(flops):
                    raise ScanError(f"{path}:{number}: index {index} out of order")
                flops.append(plain_name(fields[2]))
            elif len(fields) == 5 and fields[3] == "..":
                chains[int(fields[0])] = {
                    "count": int(fields[1]),
                    "first": plain_name(fields[2]),
                    "last": plain_name(fields[4]),
                }
            else:
                raise ScanError(f"{path}:{number}: unreadable line '{line.strip()}'")
    for entry in chains.values():
        if "flops" in entry:
            entry["count"] = len(entry["flops"])
            entry["first"] = entry["flops"][0]
            entry["last"] = entry["flops"][-1]
    return chains


def write_netlist(database, netlist, work):
    script = work / "write_netlist.tcl"
    script.write_text(f"read_db {database}\nwrite_verilog {netlist}\n")
    log = work / f"{netlist.stem}.log"
    with open(log, "w") as output:
        result = subprocess.run(
            ["openroad", "-exit", "-no_init", "-no_splash", "-threads", "1", str(script)],
            stdout=output, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not netlist.is_file():
        raise ScanError(f"openroad could not write {netlist} from {database} (see {log})")


# ==============================================================================
# Netlist reading
# ==============================================================================
IDENTIFIER = r"(?:\\\S+\s|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(" + IDENTIFIER + r")\s*\((.*?)\);\s*$", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)", re.S)
ASSIGN = re.compile(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;", re.M)
MODULE = re.compile(r"^module\s+(\w+)\s*\((.*?)^endmodule", re.M | re.S)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}


def expand(pin, value):
    """Pin bits and their nets; a bus pin may take a concatenation or a part select."""
    value = value.strip()
    if not value:
        return []
    if value.startswith("{"):
        nets = [plain_name(net) for net in value.strip("{}").split(",")]
        return [(f"{pin}[{len(nets) - 1 - index}]", net) for index, net in enumerate(nets)]
    part = re.fullmatch(r"([A-Za-z_][\w$]*)\[(\d+):(\d+)\]", value)
    if part:
        bus, high, low = part.group(1), int(part.group(2)), int(part.group(3))
        if high >= low:
            return [(f"{pin}[{bit - low}]", f"{bus}[{bit}]") for bit in range(low, high + 1)]
    return [(pin, plain_name(value))]


class Netlist:
    def __init__(self, text):
        self.instances = {}
        self.loads = {}
        self.alias = {}
        for match in INSTANCE.finditer(text):
            master, name, body = match.groups()
            if master in KEYWORDS:
                continue
            pins = {}
            for pin, value in PIN.findall(body):
                for bit, net in expand(pin, value):
                    pins[bit] = net
                    self.loads.setdefault(net, []).append((plain_name(name), bit))
            self.instances[plain_name(name)] = (master, pins)
        for target, source in ASSIGN.findall(text):
            self.alias.setdefault(plain_name(source), []).append(plain_name(target))

    def masters(self):
        return {master for master, _ in self.instances.values()}

    def followers(self, net):
        """Loads of a net, seen through buffers, inverters and assigns, with the inversion count."""
        found = []
        pending = [(net, 0)]
        visited = set()
        while pending:
            net, inversions = pending.pop()
            if net in visited:
                continue
            visited.add(net)
            found.append(("net", net, inversions))
            for target in self.alias.get(net, []):
                pending.append((target, inversions))
            for name, pin in self.loads.get(net, []):
                master, pins = self.instances[name]
                if re.match(r"(BUF|HB)", master) and pin == "A":
                    pending.append((pins.get("Y"), inversions))
                elif master.startswith("INV") and pin == "A":
                    pending.append((pins.get("Y"), inversions + 1))
                else:
                    found.append((name, pin, inversions))
        return found


def split_modules(text):
    return {match.group(1): match.group(0) for match in MODULE.finditer(text)}


# ==============================================================================
# Chain trace through the netlist
# ==============================================================================
def trace_chain(netlist, start, finish, blocks):
    """Follow SI links from port start to port finish, passing through the engine instances in blocks."""
    order = []
    inversions = 0
    net = start
    while True:
        hops = []
        for name, pin, inverted in netlist.followers(net):
            master = netlist.instances[name][0] if name in netlist.instances else ""
            if name == "net" and pin == finish:
                hops.append(("end", pin, inverted))
            elif master.startswith("SDFH") and pin == "SI":
                hops.append(("flop", name, inverted))
            elif name in blocks and pin.startswith("scan_in["):
                hops.append(("block", f"{name}/{pin}", inverted))
        if len(hops) != 1:
            where = order[-1] if order else start
            if not hops:
                raise ScanError(f"chain from {start} stops after {where}: no scan input or {finish} follows")
            names = ", ".join(hop[1] for hop in hops[:4])
            raise ScanError(f"chain from {start} forks after {where} into {names}")
        kind, name, inverted = hops[0]
        inversions += inverted
        if kind == "end":
            return order, inversions
        if len(order) > 200000:
            raise ScanError(f"chain from {start} does not end")
        if kind == "flop":
            order.append(name)
            net = netlist.instances[name][1].get("QN")
        else:
            instance, pin = name.split("/")
            order.append(name)
            net = netlist.instances[instance][1].get(pin.replace("scan_in", "scan_out"))
        if net is None:
            raise ScanError(f"{name} has no scan output connected")


def check_engine_trace(netlist, listing, chains):
    faults = []
    for chain in range(chains):
        try:
            order, inversions = trace_chain(netlist, f"scan_in[{chain}]", f"scan_out[{chain}]", {})
        except ScanError as fault:
            faults.append(f"chain {chain}: {fault}")
            continue
        listed = listing[chain]["flops"]
        if inversions:
            faults.append(f"chain {chain}: {inversions} inverters between flops")
        if order != listed:
            first = next((i for i, (a, b) in enumerate(zip(order, listed)) if a != b), min(len(order), len(listed)))
            faults.append(f"chain {chain}: netlist order leaves the listing at position {first} "
                          f"({order[first] if first < len(order) else 'end'} in the netlist, "
                          f"{listed[first] if first < len(listed) else 'end'} listed); "
                          f"{len(order)} flops traced, {len(listed)} listed")
    return faults


def check_top_trace(netlist, top_listing):
    faults = []
    blocks = {name for name, (master, _) in netlist.instances.items() if master == "dtf_engine"}
    expected = {f"u_engine_{sector}" for sector in range(ENGINES)}
    if blocks != expected:
        faults.append(f"engine instances {sorted(blocks)} differ from {sorted(expected)}")
    for sector in range(ENGINES):
        for chain in range(ENGINE_CHAINS):
            port = ENGINE_CHAINS * sector + chain
            try:
                order, inversions = trace_chain(netlist, f"scan_in[{port}]", f"scan_out[{port}]", blocks)
            except ScanError as fault:
                faults.append(f"chain {port}: {fault}")
                continue
            wanted = [f"u_engine_{sector}/scan_in[{chain}]"]
            if order != wanted or inversions:
                faults.append(f"chain {port}: passes {order} with {inversions} inverters, not {wanted[0]} alone")
    for port in TOP_CHAINS:
        try:
            order, inversions = trace_chain(netlist, f"scan_in[{port}]", f"scan_out[{port}]", blocks)
        except ScanError as fault:
            faults.append(f"chain {port}: {fault}")
            continue
        listed = top_listing.get(port)
        if listed is None:
            faults.append(f"chain {port}: not in the listing")
            continue
        if inversions:
            faults.append(f"chain {port}: {inversions} inverters between flops")
        found = (len(order), order[0] if order else "", order[-1] if order else "")
        wanted = (listed["count"], listed["first"], listed["last"])
        if found != wanted:
            faults.append(f"chain {port}: netlist has {found[0]} flops {found[1]} .. {found[2]}, "
                          f"listing {wanted[0]} flops {wanted[1]} .. {wanted[2]}")
    extra = sorted(set(top_listing) - set(TOP_CHAINS))
    if extra:
        faults.append(f"listing holds chains {extra} that the top does not own")
    return faults


# ==============================================================================
# Cell models
# ==============================================================================
# The kit's models carry only the RVT names, so each cell is written once for
# every threshold flavour. The specify blocks are dropped and each delayed_
# net is tied to its pin, because Icarus leaves those nets open without them.
# Flop and latch outputs get a 100 ps delay so that a clock passed through
# zero-delay buffers and clock gates never sees the next stage's new data.
def write_cell_models(path):
    primitives = {}
    cells = {}
    for source in sorted(STDCELL.glob("asap7sc7p5t_*.v")):
        text = source.read_text()
        for match in re.finditer(r"^primitive (\w+).*?^endprimitive", text, re.M | re.S):
            primitives.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"^module (\w+)_ASAP7_75t_R\b(.*?)^endmodule", text, re.M | re.S):
            name, body = match.groups()
            function = body.split("// Timing")[0]
            header = function.split("// Function")[0]
            delayed = re.findall(r"\bdelayed_(\w+)\b", " ".join(re.findall(r"^\s*wire\s+(.*?);", header, re.M)))
            ties = "".join(f"\tassign delayed_{pin} = {pin};\n" for pin in dict.fromkeys(delayed))
            if re.search(r"altos_(dff|latch)", function):
                function = re.sub(r"^(\s*)buf \((QN?),", rf"\1buf #({CLOCK_TO_OUTPUT}) (\2,", function, flags=re.M)
            cells[name] = function + ties
    for name in ["TAPCELL", "FILLER", "FILLERxp5", "DECAPx1", "DECAPx2", "DECAPx4", "DECAPx6", "DECAPx10"]:
        cells.setdefault(name, ";\n")
    if not cells:
        raise ScanError(f"no ASAP7 cell models in {STDCELL}")

    with open(path, "w") as models:
        models.write("`timescale 1ns/10ps\n\n")
        for text in primitives.values():
            models.write(text + "\n\n")
        for name, body in cells.items():
            for flavour in FLAVOURS:
                models.write(f"module {name}_ASAP7_75t_{flavour}{body}endmodule\n\n")
    return {f"{name}_ASAP7_75t_{flavour}" for name in cells for flavour in FLAVOURS}


# ==============================================================================
# Simulation
# ==============================================================================
def write_bench(path, level, width, cycles):
    if level == "engine":
        ports = """
    .clk_core    (clk),
    .rst_core_n  (1'b0),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .str_valid   (1'b0),
    .str_kind    (2'b0),
    .str_layer   (3'b0),
    .str_index   (6'b0),
    .str_data    (128'b0),
    .frm_open    (1'b0),
    .frm_slot    (2'b0),
    .frm_close   (1'b0),
    .frm_sector  (3'b0),
    .res_rd_en   (1'b0),
    .res_rd_addr (5'b0),
    .res_rd_data (),
    .res_rd_valid()"""
        design = "dtf_engine"
    else:
        ports = """
    .clk_core    (clk),
    .clk_link    (clk),
    .rst_core_n  (1'b0),
    .rst_link_n  (1'b0),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .lnk_valid   (2'b0),
    .lnk_data    (288'b0),
    .trk_data    (),
    .trk_valid   (),
    .trk_eoe     ()"""
        design = "dtf_top"
    path.write_text(f"""\
// ============================================================================
// scan_flush_tb.v : scan shift bench, written by scan_flush.py
// ============================================================================

`timescale 1ns/1ps

module scan_flush_tb;

  reg               clk = 1'b0;
  reg  [{width - 1}:0]      scan_in = {width}'b0;
  wire [{width - 1}:0]      scan_out;
  reg  [{width - 1}:0]      pattern [0:{cycles - 1}];
  integer           cycle;
  integer           samples;

  // Both clocks share one waveform in shift mode, and resets are held.
  {design} dut ({ports}
  );

  always #{PERIOD / 2} clk = ~clk;

  // Drive after the falling edge, sample just before the rising edge
  initial begin
    $readmemb("pattern.mem", pattern);
    samples = $fopen("scan_out.txt", "w");
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      #1 scan_in = pattern[cycle];
      #3 $fdisplay(samples, "%b", scan_out);
      #6;
    end
    $fclose(samples);
    $finish;
  end

endmodule
""")


def run(command, log, what):
    with open(log, "w") as output:
        result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, cwd=log.parent)
    if result.returncode != 0:
        tail = "".join(open(log).readlines()[-15:])
        raise ScanError(f"{what} failed (see {log}):\n{tail}")


def simulate(work, level, sources, width, cycles, patterns):
    with open(work / "pattern.mem", "w") as memory:
        for cycle in range(cycles):
            memory.write("".join(str(patterns[chain][cycle]) for chain in reversed(range(width))) + "\n")
    write_bench(work / "scan_flush_tb.v", level, width, cycles)

    started = time.time()
    run(["iverilog", "-g2005", "-o", str(work / "scan_flush.vvp"), "-s", "scan_flush_tb",
         str(work / "scan_flush_tb.v")] + [str(source) for source in sources],
        work / "iverilog.log", "iverilog")
    compiled = time.time()
    run(["vvp", "-n", str(work / "scan_flush.vvp")], work / "vvp.log", "vvp")
    finished = time.time()
    print(f"scan_flush: compile {compiled - started:.0f} s, {cycles} shift cycles {finished - compiled:.0f} s")

    samples = (work / "scan_out.txt").read_text().split()
    if len(samples) != cycles:
        raise ScanError(f"bench wrote {len(samples)} samples, expected {cycles}")
    return {chain: [line[width - 1 - chain] for line in samples] for chain in range(width)}


# ==============================================================================
# Comparison
# ==============================================================================
def as_integer(bits):
    value = 0
    for position, bit in enumerate(bits):
        if bit:
            value |= 1 << position
    return value


def best_fit(pattern, observed):
    """The delay and polarity that explain the known output bits, if any does."""
    cycles = len(pattern)
    sent = as_integer(pattern)
    known = as_integer([bit in "01" for bit in observed])
    ones = as_integer([bit == "1" for bit in observed])
    for delay in range(cycles):
        window = known >> delay
        if window.bit_count() < CHECKED_BITS // 4:
            break
        for inverted in (0, 1):
            expected = sent ^ (window if inverted else 0)
            if ((ones >> delay) ^ expected) & window == 0:
                return delay, inverted
    return None


def compare(chain, length, pattern, observed):
    inverted = length % 2
    unknown = [cycle for cycle in range(length, len(pattern)) if observed[cycle] not in "01"]
    wrong = [cycle for cycle in range(length, len(pattern))
             if observed[cycle] in "01" and int(observed[cycle]) != pattern[cycle - length] ^ inverted]
    if not unknown and not wrong:
        return None

    problems = []
    if unknown:
        problems.append(f"{len(unknown)} unknown bits from cycle {unknown[0]}")
    if wrong:
        problems.append(f"{len(wrong)} wrong bits from cycle {wrong[0]}")
    fit = best_fit(pattern, observed)
    tail = set(observed[length:])
    if fit:
        delay, flipped = fit
        finding = f"output follows a chain of {delay} flops, {'inverting' if flipped else 'not inverting'}"
    elif len(tail) == 1:
        finding = f"output stays at {tail.pop()}"
    else:
        finding = "no chain length explains the output"
    return (f"chain {chain}: {', '.join(problems)} after the first {length} cycles; {finding}; "
            f"listing has {length} flops, {'inverting' if inverted else 'not inverting'}")


# ==============================================================================
# Engine shell for the top
# ==============================================================================
# The shell keeps the engine's ports and puts a short chain of scan cells on
# its own clk_core and scan_en pins between each scan_in and scan_out pin.
SHELL_LENGTHS = [5, 6, 7, 8]


def write_engine_shell(path, engine_module):
    header = engine_module.split(";", 1)[1]
    declarations = re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;", header, re.M)
    if not declarations:
        raise ScanError("no port declarations in the engine netlist")
    names = ", ".join(name for _, _, name in declarations)
    lines = [f"module dtf_engine ({names});"]
    lines += [f"  {direction} {width or ''}{name};" for direction, width, name in declarations]
    for chain, length in enumerate(SHELL_LENGTHS):
        lines.append(f"  wire [{length}:0] chain_{chain};")
        lines.append(f"  assign chain_{chain}[0] = scan_in[{chain}];")
        for stage in range(length):
            lines.append(f"  SDFHx1_ASAP7_75t_R stage_{chain}_{stage} (.CLK(clk_core), .D(1'b0), .SE(scan_en), "
                         f".SI(chain_{chain}[{stage}]), .QN(chain_{chain}[{stage + 1}]));")
        lines.append(f"  assign scan_out[{chain}] = chain_{chain}[{length}];")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


# ==============================================================================
# Main
# ==============================================================================
def netlist_of(options, level, work):
    base, design = (ENGINE_BASE, "dtf_engine") if level == "engine" else (TOP_BASE, "dtf_top")
    given = getattr(options, f"{level}_netlist")
    database = Path(getattr(options, f"{level}_odb") or newest_database(base, design)).absolute()
    if given:
        path = given.absolute()
        print(f"scan_flush: {level} netlist {path}")
    else:
        path = work / f"{design}.v"
        print(f"scan_flush: {level} database {database}")
        write_netlist(database, path, work)
    if not path.is_file():
        raise ScanError(f"no {level} netlist {path}")
    module = split_modules(path.read_text()).get(design)
    if module is None:
        raise ScanError(f"{path} holds no module {design}")
    return path, module, database


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of one level.")
    parser.add_argument("level", choices=["engine", "top"])
    parser.add_argument("--work", type=Path, help="output folder (default build/scan/LEVEL)")
    parser.add_argument("--engine-odb", type=Path, help="engine database (default 6_final, else 3_place)")
    parser.add_argument("--engine-netlist", type=Path, help="engine netlist instead of a database")
    parser.add_argument("--engine-listing", type=Path, help="engine scan_chains.txt")
    parser.add_argument("--top-odb", type=Path, help="top database (default 6_final, else 3_place)")
    parser.add_argument("--top-netlist", type=Path, help="top netlist instead of a database")
    parser.add_argument("--top-listing", type=Path, help="top scan_chains.txt")
    parser.add_argument("--engine-shell", action="store_true",
                        help="top only: short chains in place of each engine's netlist")
    parser.add_argument("--trace-only", action="store_true", help="check the netlist trace, skip the simulation")
    options = parser.parse_args()

    work = (options.work or ROOT / "build/scan" / options.level).absolute()
    work.mkdir(parents=True, exist_ok=True)
    started = time.time()

    # Engine netlist, listing and trace
    engine_path, engine_module, engine_database = netlist_of(options, "engine", work)
    engine_listing_path = options.engine_listing or chain_listing(ENGINE_BASE, "dtf_engine", engine_database)
    engine_listing = read_listing(engine_listing_path)
    print(f"scan_flush: engine listing {engine_listing_path}")
    if sorted(engine_listing) != list(range(ENGINE_CHAINS)):
        raise ScanError(f"{engine_listing_path} lists chains {sorted(engine_listing)}, not 0 to {ENGINE_CHAINS - 1}")
    faults = []
    masters = set()
    engine_lengths = [engine_listing[chain]["count"] for chain in range(ENGINE_CHAINS)]
    if options.level == "engine" or not options.engine_shell:
        engine = Netlist(engine_module)
        masters |= engine.masters()
        faults += check_engine_trace(engine, engine_listing, ENGINE_CHAINS)
        sources = [engine_path]
    else:
        shell = work / "dtf_engine_shell.v"
        write_engine_shell(shell, engine_module)
        engine_lengths = SHELL_LENGTHS
        sources = [shell]
        print(f"scan_flush: engines replaced by a shell with chains of {SHELL_LENGTHS} flops")

    # Top netlist, listing and trace
    if options.level == "engine":
        lengths = dict(enumerate(engine_lengths))
    else:
        top_path, top_module, top_database = netlist_of(options, "top", work)
        top_listing_path = options.top_listing or chain_listing(TOP_BASE, "dtf_top", top_database)
        top_listing = read_listing(top_listing_path)
        print(f"scan_flush: top listing {top_listing_path}")
        top = Netlist(top_module)
        masters |= top.masters()
        faults += check_top_trace(top, top_listing)
        lengths = {ENGINE_CHAINS * sector + chain: engine_lengths[chain]
                   for sector in range(ENGINES) for chain in range(ENGINE_CHAINS)}
        lengths.update({chain: top_listing[chain]["count"] for chain in TOP_CHAINS if chain in top_listing})
        sources.append(top_path)
    for fault in faults:
        print(f"scan_flush: FAIL trace {fault}")
    print(f"scan_flush: netlist trace of {len(lengths)} chains, {len(faults)} faults")

    if options.trace_only:
        print(f"scan_flush: {'FAIL' if faults else 'PASS'} {options.level} trace only, no simulation")
        return 1 if faults else 0

    # Models
    models = work / "asap7_cells.v"
    known = write_cell_models(models) | {"dtf_engine", "fakeram_256x64", "fakeram7_128x64"}
    missing = sorted(masters - known)
    if missing:
        raise ScanError(f"no simulation model for {', '.join(missing[:10])}")
    for model in SRAM_MODELS:
        if not model.is_file():
            raise ScanError(f"missing SRAM model {model}")
    sources = [models] + SRAM_MODELS + sources

    # Shift
    width = max(lengths) + 1
    if sorted(lengths) != list(range(width)):
        raise ScanError(f"chains {sorted(set(range(width)) - set(lengths))} have no listed length")
    cycles = max(lengths.values()) + CHECKED_BITS
    generator = random.Random(SEED)
    patterns = {chain: [generator.getrandbits(1) for _ in range(cycles)] for chain in range(width)}
    observed = simulate(work, options.level, sources, width, cycles, patterns)

    # Results
    shift_faults = []
    print(f"{'chain':>5} {'flops':>6} {'inverting':>9} {'checked':>7}  result")
    for chain in range(width):
        fault = compare(chain, lengths[chain], patterns[chain], observed[chain])
        print(f"{chain:>5} {lengths[chain]:>6} {'yes' if lengths[chain] % 2 else 'no':>9} "
              f"{cycles - lengths[chain]:>7}  {'FAIL' if fault else 'pass'}")
        if fault:
            shift_faults.append(fault)
    for fault in shift_faults:
        print(f"scan_flush: FAIL shift {fault}")
    faults += shift_faults
    verdict = "FAIL" if faults else "PASS"
    print(f"scan_flush: {verdict} {options.level}, {width} chains, {len(faults)} faults, {time.time() - started:.0f} s")
    return 1 if faults else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except ScanError as error:
        print(f"scan_flush: FAIL {error}")
        sys.exit(1)
