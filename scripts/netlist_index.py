#!/usr/bin/env python3
# ======================================================================
# netlist_index.py -- netlist tracing for the netlist simulations
# ======================================================================

import argparse
import re
import sys
from collections import defaultdict

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "H", "L", "CON", "SN", "rd_out"}
BUFFER_CELL = re.compile(r"^(BUF|HB)")
INVERTER_CELL = re.compile(r"^INV")
SCAN_CELL = re.compile(r"^SDF")
FLOP_CELL = re.compile(r"^(DFF|SDF)")
MACRO_CELL = re.compile(r"^fakeram")
CLAMP_CELL = re.compile(r"u_clamp\.g_bit\[(\d+)\]\.u_clamp\.u_and$")
# The VDD_SW scan chains end in a clamp that the flow adds at stitching.
SCAN_CLAMP_CELL = re.compile(r"u_clamp\.scan_out_\d+\.u_and$")
CHAINS = 16


class NetlistError(Exception):
    pass


# ----------------------------------------------------------------------
# Parsing
# ----------------------------------------------------------------------

TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+ | \d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}:;,.=#])
  | (?P<other>\S)
""", re.VERBOSE)


def tokenize(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        value = match.group(kind)
        if kind == "other":
            raise NetlistError(f"unexpected character {value!r}")
        if kind == "escaped":
            yield ("name", value[1:])
        else:
            yield (kind, value)


class Module:
    def __init__(self, name):
        self.name = name
        self.ranges = {}
        self.instances = []
        self.assigns = []


class Parser:
    def __init__(self, text):
        self.tokens = list(tokenize(text))
        self.position = 0

    def peek(self):
        if self.position >= len(self.tokens):
            return (None, None)
        return self.tokens[self.position]

    def take(self, expected=None):
        if self.position >= len(self.tokens):
            raise NetlistError("unexpected end of file")
        token = self.tokens[self.position]
        self.position += 1
        if expected is not None and token[1] != expected:
            raise NetlistError(f"expected {expected!r}, found {token[1]!r} at token {self.position}")
        return token

    def modules(self):
        found = {}
        while self.peek()[0] is not None:
            kind, value = self.take()
            if value != "module":
                raise NetlistError(f"expected 'module', found {value!r}")
            module = self.module()
            found[module.name] = module
        return found

    def module(self):
        module = Module(self.take()[1])
        self.take("(")
        while self.peek()[1] != ")":
            self.take()
        self.take(")")
        self.take(";")
        while True:
            kind, value = self.take()
            if value == "endmodule":
                return module
            if value in ("input", "output", "inout", "wire", "reg", "supply0", "supply1"):
                self.declaration(module)
            elif value == "assign":
                left = self.expression()
                self.take("=")
                right = self.expression()
                self.take(";")
                module.assigns.append((left, right))
            elif kind == "name":
                self.instance(module, value)
            else:
                raise NetlistError(f"unexpected {value!r} in module {module.name}")

    def declaration(self, module):
        bits = None
        if self.peek()[1] == "[":
            self.take("[")
            msb = int(self.take()[1])
            self.take(":")
            lsb = int(self.take()[1])
            self.take("]")
            bits = (msb, lsb)
        while True:
            name = self.take()[1]
            if bits is not None:
                module.ranges[name] = bits
            if self.take()[1] == ";":
                return

    def instance(self, module, cell):
        if self.peek()[1] == "#":
            raise NetlistError(f"parameterized instance of {cell} is not supported")
        name = self.take()[1]
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take()[1]
            self.take("(")
            pins[pin] = self.expression() if self.peek()[1] != ")" else []
            self.take(")")
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, pins))

    # An expression is kept as a list of terms, each expanded to bits later
    def expression(self):
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            terms = []
            while True:
                terms.extend(self.expression())
                if self.take()[1] == "}":
                    return terms
        if kind == "number":
            self.take()
            return [("const", value)]
        name = self.take()[1]
        if self.peek()[1] == "[":
            self.take("[")
            msb = int(self.take()[1])
            lsb = msb
            if self.peek()[1] == ":":
                self.take(":")
                lsb = int(self.take()[1])
            self.take("]")
            return [("slice", name, msb, lsb)]
        return [("net", name)]


def constant_bits(text):
    match = re.match(r"(\d*)'[sS]?([bBoOdDhH])(.+)", text)
    if not match:
        return [str(int(text) & 1)]
    width = int(match.group(1) or 32)
    base = match.group(2).lower()
    digits = match.group(3).replace("_", "").lower()
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join("xxxx" if d == "x" else "zzzz" if d == "z" else format(int(d, 16), "04b") for d in digits)
    elif base == "o":
        bits = "".join("xxx" if d == "x" else format(int(d, 8), "03b") for d in digits)
    else:
        bits = format(int(digits), "b")
    bits = bits.rjust(width, "0")[-width:]
    return list(bits)


def expand(module, terms):
    bits = []
    for term in terms:
        if term[0] == "const":
            bits.extend("const" + bit for bit in constant_bits(term[1]))
        elif term[0] == "slice":
            _, name, msb, lsb = term
            step = -1 if msb >= lsb else 1
            bits.extend(f"{name}[{index}]" for index in range(msb, lsb + step, step))
        else:
            name = term[1]
            if name in module.ranges:
                msb, lsb = module.ranges[name]
                step = -1 if msb >= lsb else 1
                bits.extend(f"{name}[{index}]" for index in range(msb, lsb + step, step))
            else:
                bits.append(name)
    return bits


# ----------------------------------------------------------------------
# Flattening
# ----------------------------------------------------------------------

class Design:
    def __init__(self, modules, top):
        self.modules = modules
        self.parent = {}
        self.cells = []
        self.top = modules[top]
        self.flatten(self.top, (), {})
        self.loads = defaultdict(list)
        self.driver = {}
        for cell in self.cells:
            for pin, nets in cell["pins"].items():
                for bit, net in enumerate(nets):
                    net = self.find(net)
                    nets[bit] = net
                    if pin in OUTPUT_PINS:
                        self.driver[net] = (cell, pin, bit)
                    else:
                        self.loads[net].append((cell, pin, bit))

    def find(self, net):
        path = []
        while self.parent.get(net, net) != net:
            path.append(net)
            net = self.parent[net]
        for step in path:
            self.parent[step] = net
        return net

    def join(self, first, second):
        first = self.find(first)
        second = self.find(second)
        if first == second:
            return
        # a constant stays the representative
        if second.startswith("const"):
            first, second = second, first
        self.parent[second] = first

    def flatten(self, module, path, port_map):
        prefix = "/".join(path) + "/" if path else ""

        def local(net):
            if net.startswith("const"):
                return net
            return port_map.get(net, prefix + net)

        for left, right in module.assigns:
            for a, b in zip(expand(module, left), expand(module, right)):
                self.join(local(a), local(b))

        for cell, name, pins in module.instances:
            if cell in self.modules:
                child = self.modules[cell]
                child_map = {}
                for pin, terms in pins.items():
                    outer = [local(net) for net in expand(module, terms)]
                    if pin in child.ranges:
                        msb, lsb = child.ranges[pin]
                        step = -1 if msb >= lsb else 1
                        inner = [f"{pin}[{index}]" for index in range(msb, lsb + step, step)]
                    else:
                        inner = [pin]
                    if len(inner) != len(outer):
                        raise NetlistError(f"width of {name}.{pin} is {len(outer)}, port has {len(inner)}")
                    for inner_net, outer_net in zip(inner, outer):
                        child_map[inner_net] = outer_net
                self.flatten(child, path + (name,), child_map)
            else:
                self.cells.append({
                    "type": cell,
                    "path": path + (name,),
                    "pins": {pin: [local(net) for net in expand(module, terms)] for pin, terms in pins.items()},
                })


def is_switched(cell):
    first = cell["path"][0]
    return first == "u_switched" or first.startswith("u_switched/")


def reference(cell, pin=None):
    parts = ["dut"]
    for name in cell["path"]:
        parts.append(name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name) else "\\" + name + " ")
    if pin:
        parts.append(pin)
    return ".".join(parts)


# First driver behind buffers and inverters, with the cells passed on the way
def source_of(design, net):
    passed = []
    for _ in range(16):
        driver = design.driver.get(net)
        if driver is None:
            return net, passed
        cell = driver[0]
        if not (BUFFER_CELL.match(cell["type"]) or INVERTER_CELL.match(cell["type"])):
            return cell["path"], passed
        passed.append(cell)
        net = cell["pins"]["A"][0]
    raise NetlistError(f"buffer chain longer than 16 cells at {net}")


# The resizer may swap the two inputs of a clamp and clone the enable's
# gate, so the enable is the input whose source, behind buffers and
# inverters, lies outside the switched domain.
def clamp_cells(design):
    clamps = []
    for cell in design.cells:
        match = CLAMP_CELL.search(cell["path"][-1])
        if match:
            clamps.append((int(match.group(1)), cell))
    if not clamps:
        raise NetlistError("no clamp cells found")
    for _, cell in clamps:
        enable = []
        for pin in ("A", "B"):
            source = source_of(design, cell["pins"][pin][0])[0]
            if not isinstance(source, tuple):
                raise NetlistError(f"clamp {cell['path'][-1]}: input {pin} has no driver")
            if not (source[0] == "u_switched" or source[0].startswith("u_switched/")):
                enable.append(pin)
        if len(enable) != 1:
            raise NetlistError(f"clamp {cell['path'][-1]}: {len(enable)} inputs from the clamp enable")
        cell["enable"] = enable[0]
        cell["raw"] = "B" if enable[0] == "A" else "A"
        cell["enable_passes"] = [step["path"][-1] for step in source_of(design, cell["pins"][cell["enable"]][0])[1]
                                 if is_switched(step)]
    return sorted(clamps, key=lambda entry: entry[0])


def load_design(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise NetlistError(f"cannot read {path}: {error}")
    modules = Parser(text).modules()
    if "normalizer" not in modules:
        raise NetlistError("no module normalizer in the netlist")
    return Design(modules, "normalizer")


# ----------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------

# Follows one chain from its scan_in port through buffers and inverters,
# each SI pin and the flop's QN, to its scan_out port.
def trace_chain(design, index, scan_out_nets):
    net = design.find(f"scan_in[{index}]")
    flops = []
    inversions = 0
    seen = set()
    while True:
        endpoints = []
        stack = [(net, 0, 0)]
        while stack:
            current, parity, depth = stack.pop()
            if current in scan_out_nets:
                endpoints.append(("port", scan_out_nets[current], parity))
            for cell, pin, _ in design.loads.get(current, []):
                kind = cell["type"]
                if pin == "SI" and SCAN_CELL.match(kind):
                    endpoints.append(("flop", cell, parity))
                elif pin in ("A", "B") and SCAN_CLAMP_CELL.search(cell["path"][-1]):
                    output = cell["pins"].get("Y", [None])[0]
                    if output is not None:
                        stack.append((output, parity, depth + 1))
                elif pin == "A" and (BUFFER_CELL.match(kind) or INVERTER_CELL.match(kind)):
                    if depth > 32:
                        raise NetlistError(f"chain {index}: buffer path deeper than 32 cells")
                    output = cell["pins"].get("Y", [None])[0]
                    if output is not None:
                        stack.append((output, parity ^ bool(INVERTER_CELL.match(kind)), depth + 1))
        if len(endpoints) != 1:
            names = [e[1]["path"][-1] if e[0] == "flop" else f"scan_out[{e[1]}]" for e in endpoints]
            where = flops[-1]["path"][-1] if flops else f"scan_in[{index}]"
            raise NetlistError(f"chain {index}: {len(endpoints)} successors after {where}: {names[:4]}")
        kind, target, parity = endpoints[0]
        inversions += parity
        if kind == "port":
            if target != index:
                raise NetlistError(f"chain {index} ends at scan_out[{target}]")
            return flops, inversions % 2
        if id(target) in seen:
            raise NetlistError(f"chain {index} loops at {target['path'][-1]}")
        seen.add(id(target))
        flops.append(target)
        inversions += 1
        net = target["pins"].get("QN", [None])[0]
        if net is None:
            raise NetlistError(f"chain {index}: {target['path'][-1]} has no QN net")


def write_scan(design, report_path, include_path):
    scan_out_nets = {design.find(f"scan_out[{index}]"): index for index in range(CHAINS)}
    chains = [trace_chain(design, index, scan_out_nets) for index in range(CHAINS)]

    scan_flops = [cell for cell in design.cells if SCAN_CELL.match(cell["type"])]
    on_chains = {id(flop) for flops, _ in chains for flop in flops}
    left_out = [flop for flop in scan_flops if id(flop) not in on_chains]

    clamp_flop = [cell for cell in design.cells if FLOP_CELL.match(cell["type"])
                  and "u_power.clamp_enable_q" in cell["path"][-1]]
    if len(clamp_flop) != 1:
        raise NetlistError(f"{len(clamp_flop)} clamp-enable flops found, expected 1")
    clamp_flop = clamp_flop[0]
    clamp_chain = clamp_position = -1
    for index, (flops, _) in enumerate(chains):
        for position, flop in enumerate(flops):
            if flop is clamp_flop:
                clamp_chain, clamp_position = index, position
    if clamp_chain < 0:
        raise NetlistError(f"clamp-enable flop {clamp_flop['path'][-1]} is on no chain")

    clamps = clamp_cells(design)

    with open(report_path, "w") as report:
        report.write(f"{'chain':<6} {'flops':>6} {'inverts':>8} {'domain':<8} first flop\n")
        for index, (flops, parity) in enumerate(chains):
            domains = {"VDD_SW" if is_switched(flop) else "VDD" for flop in flops}
            domain = domains.pop() if len(domains) == 1 else "mixed"
            first = flops[0]["path"][-1] if flops else "-"
            report.write(f"{index:<6} {len(flops):>6} {parity:>8} {domain:<8} {first}\n")
        report.write(f"scan flops {len(scan_flops)}, on chains {len(on_chains)}, left out {len(left_out)}\n")
        report.write(f"clamp-enable flop {clamp_flop['path'][-1]} on chain {clamp_chain} at position {clamp_position}\n")
        for flop in left_out[:10]:
            report.write(f"left out: {flop['path'][-1]}\n")

    middle = chains[12][0][len(chains[12][0]) // 2]
    before = chains[12][0][len(chains[12][0]) // 2 - 1]
    with open(include_path, "w") as include:
        include.write("// Generated by scripts/netlist_index.py from the netlist under test\n\n")
        # Icarus takes no unpacked array parameters, so the figures are functions
        for name, values in (("chain_length", [len(flops) for flops, _ in chains]),
                             ("chain_invert", [parity for _, parity in chains]),
                             ("chain_switched", [int(bool(flops) and all(is_switched(f) for f in flops))
                                                 for flops, _ in chains])):
            include.write(f"function automatic int {name}(input int chain);\n  case (chain)\n")
            for index, value in enumerate(values):
                include.write(f"    {index:<2}: return {value};\n")
            include.write("    default: return 0;\n  endcase\nendfunction\n\n")
        include.write(f"localparam int CLAMP_CHAIN    = {clamp_chain};\n")
        include.write(f"localparam int CLAMP_POSITION = {clamp_position};\n")
        include.write(f"localparam int LEFT_OUT       = {len(left_out)};\n\n")
        include.write(f"`define CLAMP_FLOP_QN {reference(clamp_flop, 'QN')}\n")
        include.write(f"localparam int CLAMPS         = {len(clamps)};\n\n")
        include.write("task automatic read_clamp_enables(output logic [CLAMPS-1:0] state);\n")
        for index, cell in clamps:
            include.write(f"  state[{index}] = {reference(cell, cell['enable'])};\n")
        include.write("endtask\n\n")
        include.write(f"`define BREAK_SI {reference(middle, 'SI')}\n")
        include.write(f"`define BREAK_SOURCE {reference(before, 'SI')}\n")
    broken = [index for index, (flops, _) in enumerate(chains)
              if len({is_switched(flop) for flop in flops}) > 1]
    return left_out, broken


# ----------------------------------------------------------------------
# Power cycle
# ----------------------------------------------------------------------

def write_power(design, report_path, include_path):
    switched_cells = [cell for cell in design.cells if is_switched(cell)]
    switched_flops = [cell for cell in switched_cells if FLOP_CELL.match(cell["type"])]
    switched_macros = [cell for cell in switched_cells if MACRO_CELL.match(cell["type"])]
    always_on_flops = [cell for cell in design.cells if FLOP_CELL.match(cell["type"]) and not is_switched(cell)]
    clamps = clamp_cells(design)
    latches = sorted({cell["type"] for cell in switched_cells if cell["type"].startswith(("DHL", "DLL", "ICG"))})

    if not switched_flops or not switched_macros:
        raise NetlistError(f"switched flops {len(switched_flops)}, macros {len(switched_macros)}: "
                           "the domain is missing")
    if latches:
        raise NetlistError(f"latches or clock gates in u_switched ({', '.join(latches)}) have no X model here")
    if [index for index, _ in clamps] != list(range(len(clamps))):
        raise NetlistError("clamp indices are not contiguous")

    for cell in switched_flops + always_on_flops:
        cell["output"] = "QN" if "QN" in cell["pins"] else "Q"
    crossing = [(index, cell) for index, cell in clamps if cell["enable_passes"]]
    clamp_ids = {id(cell) for _, cell in clamps}
    leaving = []
    for cell in switched_cells:
        loads = [load for pin in cell["pins"] if pin in OUTPUT_PINS for net in cell["pins"][pin]
                 for load, _, _ in design.loads.get(net, []) if not is_switched(load) and id(load) not in clamp_ids]
        if loads:
            leaving.append((cell, loads[0]))

    with open(report_path, "w") as report:
        report.write(f"switched cells   {len(switched_cells)}\n")
        report.write(f"switched flops   {len(switched_flops)}\n")
        report.write(f"switched macros  {len(switched_macros)}\n")
        report.write(f"always-on flops  {len(always_on_flops)}\n")
        report.write(f"clamps           {len(clamps)}\n")
        report.write(f"clamp enables through u_switched cells: {len(crossing)}\n")
        for index, cell in crossing:
            report.write(f"  clamp {index} enable passes {', '.join(cell['enable_passes'])}\n")
        report.write(f"u_switched cells driving always-on cells other than clamps: {len(leaving)}\n")
        leaving.sort(key=lambda entry: "clk" not in entry[0]["path"][-1])
        for cell, load in leaving[:5]:
            report.write(f"  {cell['path'][-1]} drives {load['path'][-1]}\n")
        for index, cell in enumerate(always_on_flops):
            report.write(f"flop {index} {cell['path'][-1]}\n")

    with open(include_path, "w") as include:
        include.write("// Generated by scripts/netlist_index.py from the netlist under test\n\n")
        include.write(f"localparam int SWITCHED_CELLS  = {len(switched_cells)};\n")
        include.write(f"localparam int ALWAYS_ON_FLOPS = {len(always_on_flops)};\n")
        include.write(f"localparam int CLAMPS          = {len(clamps)};\n\n")

        # Sampled in tasks, because a concatenation of every flop would be
        # evaluated again on each flop change
        include.write("task automatic read_always_on(output logic [ALWAYS_ON_FLOPS-1:0] state);\n")
        for index, cell in enumerate(always_on_flops):
            include.write(f"  state[{index}] = {reference(cell, cell['output'])};\n")
        include.write("endtask\n\n")
        include.write("task automatic read_clamps(output logic [CLAMPS-1:0] state);\n")
        for index, cell in clamps:
            include.write(f"  state[{index}] = {reference(cell, 'Y')};\n")
        include.write("endtask\n\n")

        # Rail off: every cell output of the domain reads X, and so does
        # every clamp input from it
        forced = []
        for cell in switched_cells:
            forced += [reference(cell, pin) for pin in cell["pins"] if pin in OUTPUT_PINS]
        forced += [reference(cell, cell["raw"]) for _, cell in clamps]
        include.write("task automatic rail_off();\n")
        for name in forced:
            include.write(f"  force {name} = 'x;\n")
        include.write("endtask\n\n")

        # Rail on: the forces go, but flops and memories come back unknown
        include.write("task automatic rail_on();\n")
        for cell in switched_flops:
            include.write(f"  {reference(cell, 'notifier')} = 1'b0;\n")
            include.write(f"  {reference(cell, 'notifier')} = 1'b1;\n")
        for cell in switched_macros:
            include.write(f"  for (int word = 0; word < {macro_words(cell)}; word++) "
                          f"{reference(cell, 'mem')}[word] = 'x;\n")
        include.write("  #0.1;\n")
        for name in forced:
            include.write(f"  release {name};\n")
        include.write("endtask\n\n")

        # Torn capture at a fault
        include.write("task automatic read_clamp_inputs(output logic [CLAMPS-1:0] state);\n")
        for index, cell in clamps:
            include.write(f"  state[{index}] = {reference(cell, cell['raw'])};\n")
        include.write("endtask\n\n")
        include.write("task automatic tear_clamps(input logic [CLAMPS-1:0] torn);\n")
        for index, cell in clamps:
            include.write(f"  if (torn[{index}]) force {reference(cell, 'Y')} = 1'bx;\n")
        include.write("endtask\n\n")
        include.write("task automatic mend_clamps(input logic [CLAMPS-1:0] torn);\n")
        for index, cell in clamps:
            include.write(f"  if (torn[{index}]) release {reference(cell, 'Y')};\n")
        include.write("endtask\n\n")

        include.write(f"`define CLAMP_ENABLE_N {reference(clamps[0][1], clamps[0][1]['enable'])}\n")
        include.write(f"`define BROKEN_CLAMP {reference(clamps[-1][1], 'Y')}\n")
        include.write(f"`define PWR_GOOD_FIRST {reference(power_good_flop(design, 'u_first'), 'QN')}\n")
        include.write(f"`define PWR_GOOD_SYNC {reference(power_good_flop(design, 'u_second'), 'QN')}\n")
    return crossing


# Flops of the power-good synchronizer, by their names in sync_2ff
def power_good_flop(design, name):
    found = [cell for cell in design.cells if FLOP_CELL.match(cell["type"])
             and ".".join(cell["path"]).endswith(f"u_pwr_good_sync.{name}")]
    if len(found) != 1 or "QN" not in found[0]["pins"]:
        raise NetlistError(f"{len(found)} power-good synchronizer flops {name} with QN found, expected 1")
    return found[0]


def macro_words(cell):
    match = re.match(r"fakeram7?_(\d+)x", cell["type"])
    if not match:
        raise NetlistError(f"unknown macro {cell['type']}")
    return int(match.group(1))


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Netlist tracing for the netlist simulations")
    parser.add_argument("netlist")
    parser.add_argument("--scan", nargs=2, metavar=("REPORT", "INCLUDE"))
    parser.add_argument("--power", nargs=2, metavar=("REPORT", "INCLUDE"))
    arguments = parser.parse_args()

    try:
        design = load_design(arguments.netlist)
        print(f"netlist: {len(design.cells)} cells")
        status = 0
        if arguments.scan:
            left_out, broken = write_scan(design, *arguments.scan)
            with open(arguments.scan[0]) as report:
                sys.stdout.write(report.read())
            if left_out:
                print(f"FAIL {len(left_out)} scan flops are on no chain")
                status = 1
            if broken:
                print(f"FAIL chains {broken} mix VDD and VDD_SW flops")
                status = 1
        if arguments.power:
            write_power(design, *arguments.power)
            with open(arguments.power[0]) as report:
                for line in report:
                    if not line.startswith("flop "):
                        sys.stdout.write(line)
    except (NetlistError, ValueError, KeyError, IndexError) as error:
        print(f"FAIL netlist: {error}")
        return 1
    return status


if __name__ == "__main__":
    sys.exit(main())
