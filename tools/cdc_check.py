#!/usr/bin/env python3
# Structural clock crossing check on the synthesized netlist

import argparse
import collections
import itertools
import json
import os
import re
import subprocess
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cdc_rules  # noqa: E402

# cell ports by role
COMBINATIONAL = {
    "LUT4": (("A", "B", "C", "D"), ("Z",)),
    "LUT2": (("A", "B"), ("Z",)),
    "PFUMX": (("ALUT", "BLUT", "C0"), ("Z",)),
    "L6MUX21": (("D0", "D1", "SD"), ("Z",)),
    "CCU2C": (("A0", "B0", "C0", "D0", "A1", "B1", "C1", "D1", "CIN"), ("S0", "S1", "COUT")),
    "$_TBUF_": (("A", "E"), ("Y",)),
    "DELAYF": (("A",), ("Z",)),
    "DELAYG": (("A",), ("Z",)),
}
CLOCK_CELLS = {"EHXPLLL", "ECLKSYNCB", "CLKDIVF", "DCCA", "DCSC", "ECLKBRIDGECS", "OSCG"}
ARITHMETIC = {"MULT18X18D", "ALU54B"}
ARITHMETIC_CONTROL = ("CLK", "CE", "RST")

# Yosys leaves these when it flattens a module, to keep its attributes;
# they have no connections.
ANNOTATIONS = {"$scopeinfo"}


def memory_width(cell, side):
    """Data width of one port of a block RAM, from its binary or decimal parameter"""
    value = str(cell["parameters"].get(f"DATA_WIDTH_{side}", "18")).strip()
    return int(value, 2) if set(value) <= {"0", "1"} and len(value) > 2 else int(value)


def registered_multiplier(cell):
    """Clock port of a multiplier block that registers its inputs or output"""
    clocks = {value.strip() for key, value in cell["parameters"].items()
              if key.startswith("REG_") and key.endswith("_CLK") and value.strip() != "NONE"}
    if len(clocks) > 1:
        sys.exit(f"cdc_check: multiplier with registers on several clocks ({sorted(clocks)})")
    return clocks.pop() if clocks else None


def base_name(label):
    """Register path of a bit label, without its trailing index"""
    return re.sub(r"(\[\d+\])+$", "", label)


class Netlist:
    def __init__(self, path, top):
        try:
            data = json.load(open(path))
        except (OSError, ValueError) as error:
            sys.exit(f"cdc_check: cannot read {path}: {error}")
        modules = data.get("modules", {})
        if top is None:
            tops = [name for name, module in modules.items()
                    if module.get("attributes", {}).get("top")]
            if len(tops) != 1:
                sys.exit(f"cdc_check: cannot tell the top module from {sorted(modules)[:5]}")
            top = tops[0]
        if top not in modules:
            sys.exit(f"cdc_check: no module {top} in {path}")
        module = modules[top]
        self.top = top
        self.cells = module["cells"]
        self.ports = module["ports"]
        self.driver = {}
        self.sinks = {}

        # drivers and sinks of every bit
        for name, port in self.ports.items():
            for index, bit in enumerate(port["bits"]):
                if port["direction"] == "input":
                    self.driver[bit] = ("port", name, index)
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for port, bits in cell["connections"].items():
                for index, bit in enumerate(bits):
                    if isinstance(bit, str):
                        continue
                    if directions.get(port) == "output":
                        self.driver[bit] = ("cell", name, port)
                    else:
                        self.sinks.setdefault(bit, []).append((name, port))

        # every public name of a bit, the deepest (the register itself) first
        aliases = {}
        for name, net in module["netnames"].items():
            if net.get("hide_name", 0):
                continue
            path = net.get("attributes", {}).get("hdlname", "")
            instance = ".".join(path.split(" ")[:-1]) if path else name.rsplit(".", 1)[0] if "." in name else ""
            depth = len(path.split(" ")) if path else name.count(".") + 1
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, str):
                    continue
                label = name if len(net["bits"]) == 1 else f"{name}[{index}]"
                aliases.setdefault(bit, []).append((-depth, len(label), label, instance))
        self.aliases = {bit: sorted(entries) for bit, entries in aliases.items()}

        self.registers = {}
        self.instance_file = {}

    def add_hierarchy(self, registers):
        """Take register path -> source file from the elaborated design"""
        self.registers = registers
        for path, source in registers.items():
            self.instance_file.setdefault(path.rsplit(".", 1)[0] if "." in path else "", source)

    def name(self, bit):
        if isinstance(bit, str):
            return f"constant {bit}"
        entries = self.aliases.get(bit)
        if not entries:
            return f"bit {bit}"
        for entry in entries:
            if base_name(entry[2]) in self.registers:
                return entry[2]
        return entries[0][2]

    def top_name(self, bit):
        entries = self.aliases.get(bit)
        return max(entries)[2] if entries else f"bit {bit}"

    def labels(self, bit):
        return [entry[2] for entry in self.aliases.get(bit, [])]

    def instance(self, bit):
        entries = self.aliases.get(bit, [])
        for entry in entries:
            base = base_name(entry[2])
            if base in self.registers:
                return base.rsplit(".", 1)[0] if "." in base else ""
        return entries[0][3] if entries else None

    def file_of(self, instance):
        return self.instance_file.get(instance)

    def owner_of_cell(self, cell_name):
        """Deepest known instance whose path prefixes a cell name"""
        best = None
        for instance in self.instance_file:
            if cell_name.startswith(instance + ".") and (best is None or len(instance) > len(best)):
                best = instance
        return best

    def source_file(self, cell_name):
        source = self.cells[cell_name].get("attributes", {}).get("src", "")
        return source.split("|")[0].split(":")[0]


class Domains:
    """Clock domain of every clock bit, traced back to its source"""

    def __init__(self, netlist):
        self.netlist = netlist
        self.cache = {}
        self.parent = {}
        self.problems = []

    def of(self, bit):
        if bit in self.cache:
            return self.cache[bit]
        netlist = self.netlist
        if isinstance(bit, str):
            domain = f"constant {bit}"
        else:
            driver = netlist.driver.get(bit)
            if driver is None:
                domain = f"undriven {netlist.name(bit)}"
                self.problems.append(f"clock {netlist.name(bit)} has no driver")
            elif driver[0] == "port":
                domain = driver[1]
            else:
                cell = netlist.cells[driver[1]]
                kind = cell["type"]
                if kind == "ECLKSYNCB":
                    domain = self.of(cell["connections"]["ECLKI"][0])
                elif kind == "DCCA":
                    domain = self.of(cell["connections"]["CLKI"][0])
                elif kind in ("CLKDIVF", "EHXPLLL"):
                    domain = netlist.top_name(bit)
                    if kind == "CLKDIVF":
                        self.parent[domain] = self.of(cell["connections"]["CLKI"][0])
                else:
                    domain = netlist.name(bit)
                    self.problems.append(f"clock {domain} is driven by {kind} {driver[1]}, not a clock cell")
        self.cache[bit] = domain
        return domain

    def related(self, first, second):
        return (first == second or self.parent.get(first) == second
                or self.parent.get(second) == first)


def sequential_ports(netlist, domains, name, cell):
    """Yield (input port, bit, domain, kind) for every clocked input and
    (output port, bit, domain) for every clocked output of a cell"""
    kind = cell["type"]
    connections = cell["connections"]
    inputs, outputs = [], []
    if kind == "TRELLIS_FF":
        domain = domains.of(connections["CLK"][0])
        asynchronous = cell["parameters"].get("SRMODE", "LSR_OVER_CE").strip() == "ASYNC"
        for port in ("DI", "CE", "LSR"):
            for bit in connections.get(port, []):
                role = "asynchronous reset" if port == "LSR" and asynchronous else "data"
                inputs.append((port, bit, domain, role))
        outputs = [("Q", bit, domain) for bit in connections.get("Q", [])]
    elif kind == "IDDRX2F":
        domain = domains.of(connections["SCLK"][0])
        for port in ("RST", "ALIGNWD"):
            for bit in connections.get(port, []):
                inputs.append((port, bit, domain, "data"))
        outputs = [(port, bit, domain) for port in ("Q0", "Q1", "Q2", "Q3")
                   for bit in connections.get(port, [])]
    elif kind == "ODDRX2F":
        domain = domains.of(connections["SCLK"][0])
        for port in ("D0", "D1", "D2", "D3", "RST"):
            for bit in connections.get(port, []):
                inputs.append((port, bit, domain, "data"))
    elif kind == "DP16KD" and memory_width(cell, "A") == 36:
        # At 36 bits the block RAM is one write port (A) and one read port
        # (B), and both halves of the data in and out belong to them.
        write_domain = domains.of(connections.get("CLKA", ["0"])[0])
        read_domain = domains.of(connections.get("CLKB", ["0"])[0])
        for port, bits in connections.items():
            if port.startswith(("DIA", "DIB", "ADA", "CEA", "OCEA", "WEA", "CSA", "RSTA")):
                inputs.extend((port, bit, write_domain, "data") for bit in bits)
            if port.startswith(("ADB", "CEB", "OCEB", "WEB", "CSB", "RSTB")):
                inputs.extend((port, bit, read_domain, "data") for bit in bits)
            if port.startswith(("DOA", "DOB")):
                outputs.extend((port, bit, read_domain) for bit in bits)
    elif kind == "DP16KD":
        for side in ("A", "B"):
            clock = connections.get(f"CLK{side}", ["0"])[0]
            domain = domains.of(clock)
            for port, bits in connections.items():
                if port.startswith(("DI" + side, "AD" + side, "CE" + side, "OCE" + side,
                                    "WE" + side, "CS" + side, "RST" + side)):
                    for bit in bits:
                        inputs.append((port, bit, domain, "data"))
                if port.startswith("DO" + side):
                    for bit in bits:
                        outputs.append((port, bit, domain))
    elif kind == "MULT18X18D" and registered_multiplier(cell):
        # A multiplier block with its registers in use samples every operand
        # and drives its product on the clock of those registers.
        domain = domains.of(connections[registered_multiplier(cell)][0])
        for port, bits in connections.items():
            if cell.get("port_directions", {}).get(port) == "input" and not port.startswith(ARITHMETIC_CONTROL):
                for bit in bits:
                    inputs.append((port, bit, domain, "data"))
            elif cell.get("port_directions", {}).get(port) == "output":
                for bit in bits:
                    outputs.append((port, bit, domain))
    elif kind == "TRELLIS_DPR16X4":
        domain = domains.of(connections["WCK"][0])
        for port in ("DI", "WAD", "WRE"):
            for bit in connections.get(port, []):
                inputs.append((port, bit, domain, "data"))
    elif kind in ("DELAYF", "DELAYG"):
        # The delay line sits in the I/O logic, whose word clock samples its
        # controls, so they belong to the domain of the gearing cell it feeds.
        domain = None
        for load, load_port in netlist.sinks.get(connections["Z"][0], []):
            if netlist.cells[load]["type"] == "IDDRX2F" and load_port == "D":
                domain = domains.of(netlist.cells[load]["connections"]["SCLK"][0])
        for port in ("LOADN", "MOVE", "DIRECTION"):
            for bit in connections.get(port, []):
                if domain is None and not isinstance(bit, str):
                    domains.problems.append(f"delay control {name}.{port} feeds no gearing cell")
                    continue
                inputs.append((port, bit, domain, "data"))
    return inputs, outputs


class Cones:
    """Sources of every bit: register outputs, memories and pins"""

    def __init__(self, netlist, domains):
        self.netlist = netlist
        self.domains = domains
        self.source_domain = {}
        self.memory_domain = {}
        self.unknown = set()
        self.cache = {}
        self.interned = {}
        for name, cell in netlist.cells.items():
            kind = cell["type"]
            _, outputs = sequential_ports(netlist, domains, name, cell)
            for _, bit, domain in outputs:
                self.source_domain[bit] = domain
            if kind == "TRELLIS_DPR16X4":
                self.memory_domain[name] = domains.of(cell["connections"]["WCK"][0])
            if kind == "DP16KD":
                writers = set()
                for side in ("A", "B"):
                    enable = cell["connections"].get(f"WE{side}", ["0"])[0]
                    if enable != "0":
                        writers.add(domains.of(cell["connections"].get(f"CLK{side}", ["0"])[0]))
                self.memory_domain[name] = writers

    def inputs_of(self, bit):
        """Combinational inputs behind a bit, or None at a source"""
        netlist = self.netlist
        driver = netlist.driver.get(bit)
        if driver is None or driver[0] == "port":
            return None
        cell_name, port = driver[1], driver[2]
        cell = netlist.cells[cell_name]
        kind = cell["type"]
        connections = cell["connections"]
        if bit in self.source_domain:
            return None
        if kind in COMBINATIONAL:
            return [b for p in COMBINATIONAL[kind][0] for b in connections.get(p, [])]
        if kind == "TRELLIS_DPR16X4":
            return [b for b in connections.get("RAD", [])]
        if kind in ARITHMETIC:
            return [b for p, bits in connections.items()
                    if cell.get("port_directions", {}).get(p) == "input" and not p.startswith(ARITHMETIC_CONTROL)
                    for b in bits]
        return None

    def source_of(self, bit):
        """Describe a source bit as (domain, label)"""
        netlist = self.netlist
        driver = netlist.driver.get(bit)
        if isinstance(bit, str):
            return None
        if driver is None:
            return ("undriven", netlist.name(bit))
        if driver[0] == "port":
            return (f"pin {driver[1]}", driver[1])
        cell = netlist.cells[driver[1]]
        if bit in self.source_domain:
            return (self.source_domain[bit], netlist.name(bit))
        if cell["type"] in CLOCK_CELLS:
            return (f"asynchronous {cell['type']}.{driver[2]}", netlist.name(bit))
        if cell["type"] not in COMBINATIONAL and cell["type"] not in ARITHMETIC \
                and cell["type"] != "TRELLIS_DPR16X4":
            self.unknown.add(cell["type"])
            return ("unknown", netlist.name(bit))
        return None

    def domains_behind(self, bit):
        """Set of source domains in the cone of a bit, cached for every bit visited"""
        if bit in self.cache:
            return self.cache[bit]
        stack = [(bit, False)]
        while stack:
            current, expanded = stack.pop()
            if isinstance(current, str) or current in self.cache:
                continue
            source = self.source_of(current)
            if source is not None:
                self.cache[current] = self.intern({source[0]})
                continue
            inputs = [b for b in (self.inputs_of(current) or []) if not isinstance(b, str)]
            if not expanded:
                stack.append((current, True))
                stack.extend((b, False) for b in inputs if b not in self.cache)
                continue
            result = set()
            driver = self.netlist.driver[current]
            memory = self.memory_domain.get(driver[1])
            if memory is not None:
                result |= memory if isinstance(memory, set) else {memory}
            for b in inputs:
                result |= self.cache.get(b, frozenset())
            self.cache[current] = self.intern(result)
        return self.cache.get(bit, frozenset())

    def intern(self, domains):
        frozen = frozenset(domains)
        return self.interned.setdefault(frozen, frozen)

    def sources_with_bits(self, bit, wanted, memories=False):
        """List (domain, label, memory cell, source bit) behind a bit"""
        found = []
        stack = [bit]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen or isinstance(current, str):
                continue
            seen.add(current)
            source = self.source_of(current)
            if source is not None:
                if source[0] in wanted:
                    found.append((source[0], source[1], None, current))
                continue
            driver = self.netlist.driver[current]
            memory = self.memory_domain.get(driver[1]) if memories else None
            if memory is not None:
                for domain in (memory if isinstance(memory, set) else {memory}):
                    if domain in wanted:
                        found.append((domain, self.netlist.name(current), driver[1], current))
            stack.extend(self.inputs_of(current) or [])
        return found

    def sources_behind(self, bit, wanted=None):
        """List (domain, label, via memory) of the sources in the cone of a bit"""
        found = []
        stack = [bit]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen or isinstance(current, str):
                continue
            seen.add(current)
            source = self.source_of(current)
            if source is not None:
                if wanted is None or source[0] in wanted:
                    found.append((source[0], source[1], None))
                continue
            driver = self.netlist.driver[current]
            memory = self.memory_domain.get(driver[1])
            if memory is not None:
                for domain in (memory if isinstance(memory, set) else {memory}):
                    if wanted is None or domain in wanted:
                        found.append((domain, self.netlist.name(current), driver[1]))
            stack.extend(self.inputs_of(current) or [])
        return found


def elaborate(file_list, top, defines, work):
    """Register paths and their source files, from the design before synthesis"""
    try:
        sources = [line.strip() for line in open(file_list)
                   if line.strip() and not line.strip().startswith("#")]
    except OSError as error:
        sys.exit(f"cdc_check: cannot read {file_list}: {error}")
    blackboxes = "rtl/synth/ecp5_blackboxes.sv"
    output = os.path.join(work, "elaborated.json")
    options = " ".join(f"-D{define}" for define in defines)
    script = (f"read_slang --top {top} {options} {blackboxes} {' '.join(sources)}; "
              f"write_json {output}")
    print(f"cdc_check: elaborating {len(sources)} sources for the register hierarchy")
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"cdc_check: elaboration failed\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
    module = json.load(open(output))["modules"][top]
    names = {}
    for name, net in module["netnames"].items():
        for bit in net["bits"]:
            names.setdefault(bit, name)
    registers = {}
    for name, cell in module["cells"].items():
        source = cell.get("attributes", {}).get("src", "").split(":")[0]
        if cell["type"].endswith(("dff", "dffe", "dffsr", "dffsre", "dlatch")):
            if source.startswith("rtl/"):
                if name.startswith("$driver$"):
                    path = base_name(name[len("$driver$"):])
                else:
                    path = names.get(cell["connections"]["Q"][0])
                if path:
                    registers[path] = source
    return registers


def analyse(netlist):
    domains = Domains(netlist)
    cones = Cones(netlist, domains)
    crossings = []
    problems = []

    # registers by instance for the synchronizer checks
    first_stages = {}

    for name, cell in sorted(netlist.cells.items()):
        kind = cell["type"]
        if kind in ANNOTATIONS and not cell["connections"]:
            continue
        if kind not in COMBINATIONAL and kind not in CLOCK_CELLS and kind not in ARITHMETIC \
                and kind not in ("TRELLIS_FF", "IDDRX2F", "ODDRX2F", "DP16KD", "TRELLIS_DPR16X4"):
            problems.append(f"unknown cell type {kind} ({name})")
            continue
        inputs, _ = sequential_ports(netlist, domains, name, cell)
        for port, bit, domain, role in inputs:
            if isinstance(bit, str):
                continue
            behind = cones.domains_behind(bit)
            foreign = {d for d in behind if not domains.related(d, domain)}
            if not foreign:
                continue
            sources = cones.sources_behind(bit, foreign)
            destination = netlist.name(cell["connections"]["Q"][0]) if kind == "TRELLIS_FF" \
                else f"{name}.{port}"
            source_cells = set()
            for _, _, memory, source_bit in cones.sources_with_bits(bit, foreign, memories=True):
                source_driver = netlist.driver.get(source_bit)
                if memory:
                    source_cells.add(memory)
                elif source_driver and source_driver[0] == "cell":
                    source_cells.add(source_driver[1])
                elif source_driver:
                    source_cells.add(f"pin {source_driver[1]}")
            crossing = {
                "routed_cell": io_cell_name(netlist, cell),
                "source_cells": sorted(source_cells),
                "cell": name,
                "port": port,
                "destination": destination,
                "to": domain,
                "from": sorted(foreign),
                "sources": sorted({label for _, label, _ in sources}),
                "role": role,
            }
            classify(netlist, cones, domains, cell, bit, crossing, sources, first_stages)
            crossings.append(crossing)

    # multi-bit synchronizers must carry Gray code or be listed
    for instance, members in sorted(first_stages.items()):
        if len(members) < 2:
            continue
        parent = instance.rsplit(".", 1)[0]
        gray = instance.endswith(cdc_rules.POINTER_SYNCHRONIZERS) and \
            netlist.file_of(parent) == cdc_rules.FIFO_SOURCE and all(
                any(cdc_rules.instance_of(label, cdc_rules.GRAY_REGISTERS) == parent
                    for label in netlist.labels(source_bit))
                for _, source_bit in members)
        for crossing, _ in members:
            if gray:
                crossing["method"] = "Gray pointer, two-flop synchronizer"
                crossing["bound"] = "gray"
                continue
            exception = find_exception(crossing)
            if exception:
                crossing["method"] = exception["method"]
                crossing["exception"] = exception["name"]
                crossing["bound_ns"] = exception["bound_ns"]
            else:
                crossing["violation"] = (f"{len(members)}-bit synchronizer {instance} "
                                         "without Gray-coded sources or a listed reason")

    problems += domains.problems
    if cones.unknown:
        problems.append(f"unknown source cell types {sorted(cones.unknown)}")
    return crossings, problems, domains, cones


def io_cell_name(netlist, cell):
    """Name nextpnr gives the I/O logic that takes a gearing cell, or None"""
    kind = cell["type"]
    if kind in ("DELAYF", "DELAYG"):
        driver = netlist.driver.get(cell["connections"]["A"][0])
        if driver and driver[0] == "port":
            return f"{port_bit_name(netlist, driver[1], driver[2])}$tr_io$IOL"
    if kind == "IDDRX2F":
        bit = cell["connections"]["D"][0]
        driver = netlist.driver.get(bit)
        if driver and driver[0] == "cell" and netlist.cells[driver[1]]["type"].startswith("DELAY"):
            bit = netlist.cells[driver[1]]["connections"]["A"][0]
            driver = netlist.driver.get(bit)
        if driver and driver[0] == "port":
            return f"{port_bit_name(netlist, driver[1], driver[2])}$tr_io$IOL"
    if kind == "ODDRX2F":
        bit = cell["connections"]["Q"][0]
        for name, port in netlist.ports.items():
            if bit in port["bits"]:
                return f"{port_bit_name(netlist, name, port['bits'].index(bit))}$tr_io$IOL"
    return None


def port_bit_name(netlist, name, index):
    return name if len(netlist.ports[name]["bits"]) == 1 else f"{name}[{index}]"


def find_exception(crossing):
    for exception in cdc_rules.EXCEPTIONS:
        if cdc_rules.match(crossing["destination"], [exception["destination"]]) and all(
                cdc_rules.match(source, exception["sources"]) for source in crossing["sources"]):
            return exception
    return None


def classify(netlist, cones, domains, cell, bit, crossing, sources, first_stages):
    register = cell["connections"].get("Q", [None])[0]
    instance = netlist.instance(register) if register is not None else netlist.owner_of_cell(crossing["cell"])
    module_file = netlist.file_of(instance) or netlist.source_file(crossing["cell"])
    driver = netlist.driver.get(bit)
    direct = driver is not None and (
        driver[0] == "port" or bit in cones.source_domain
        or netlist.cells[driver[1]]["type"] in CLOCK_CELLS)
    crossing["instance"] = instance

    # first stage of a synchronizer
    method = cdc_rules.SYNCHRONIZER_SOURCES.get(module_file)
    if method == "reset synchronizer" and crossing["role"] == "asynchronous reset":
        crossing["method"] = "reset synchronizer, asynchronous assertion"
        crossing["bound_periods"] = 1.0
        return
    if method == "two-flop synchronizer" and crossing["port"] == "DI":
        crossing["method"] = method
        if not direct:
            crossing["violation"] = "logic between the source register and the synchronizer"
            return
        if not second_stage_only(netlist, cell):
            crossing["violation"] = "first synchronizer stage drives more than its second stage"
            return
        crossing["bound_periods"] = 1.0
        first_stages.setdefault(instance, []).append((crossing, bit))
        return

    # listed crossings
    exception = find_exception(crossing)
    if exception:
        crossing["method"] = exception["method"]
        crossing["exception"] = exception["name"]
        crossing["bound_ns"] = exception["bound_ns"]
        if exception.get("two_stage") and not (direct and second_stage_only(netlist, cell)):
            crossing["violation"] = "listed as a two-flop synchronizer but is not one"
        return

    # data read through the memory of an asynchronous FIFO
    memories = {cell_name for _, _, cell_name in sources if cell_name}
    plain = [label for _, label, cell_name in sources if not cell_name]
    if memories and not plain and module_file == cdc_rules.FIFO_SOURCE and all(
            netlist.owner_of_cell(memory) == instance for memory in memories):
        crossing["method"] = f"asynchronous FIFO {instance}, memory read after the Gray pointer"
        crossing["bound_periods"] = 2.0
        return

    # data held by a toggle handshake and captured under its own request
    holders = set()
    for _, _, cell_name, source_bit in cones.sources_with_bits(bit, set(crossing["from"])):
        holder = None
        for label in netlist.labels(source_bit):
            candidate = cdc_rules.instance_of(label, cdc_rules.HANDSHAKE_HOLD_REGISTERS)
            if candidate is not None and netlist.file_of(candidate) == cdc_rules.HANDSHAKE_SOURCE:
                holder = candidate
        holders.add(holder)
    if None not in holders and len(holders) == 1:
        handshake = holders.pop()
        crossing["method"] = f"held by handshake {handshake}"
        # A synchronous reset that the request drives clears the register in
        # every other cycle, so it guards the capture as an enable does.
        guard_ports = ["CE", "DI"]
        if cell["type"] == "TRELLIS_FF" and cell["parameters"].get("SRMODE", "LSR_OVER_CE").strip() != "ASYNC":
            guard_ports.append("LSR")
        guards = set()
        for port in guard_ports:
            for guard_bit in cell["connections"].get(port, []):
                if isinstance(guard_bit, str):
                    continue
                for _, label, _, source_bit in cones.sources_with_bits(guard_bit, {crossing["to"]}):
                    if any(alias.startswith(handshake + ".") for alias in netlist.labels(source_bit)):
                        guards.add(label)
        if guards:
            crossing["guard"] = sorted(guards)[:3]
            crossing["bound_periods"] = 2.0
        else:
            crossing["violation"] = "captured without a register of its handshake in the enable"
        return

    crossing["method"] = "none"
    crossing["violation"] = "unsynchronized crossing"


def second_stage_only(netlist, cell):
    """The first stage must feed exactly one register of the same clock"""
    q = cell["connections"]["Q"][0]
    loads = netlist.sinks.get(q, [])
    if len(loads) != 1:
        return False
    load = netlist.cells[loads[0][0]]
    return load["type"] == "TRELLIS_FF" and loads[0][1] == "DI" and \
        load["connections"]["CLK"] == cell["connections"]["CLK"]


# reset ports of the cells that have one
RESET_PORTS = {
    "DP16KD": ("RSTA", "RSTB"),
    "IDDRX2F": ("RST",),
    "ODDRX2F": ("RST",),
    "MULT18X18D": ("RST0", "RST1", "RST2", "RST3"),
    "ALU54B": ("RST0", "RST1", "RST2", "RST3"),
}
MEMORY_PORT_KINDS = {
    "WRE": "write enable", "WAD": "write address", "DI": "write data", "WE": "write enable",
    "CE": "clock enable", "OCE": "output enable", "CS": "chip select", "AD": "address",
}
AUTOMATIC_NAME = re.compile(r"\$|_(LUT4|LUT2|PFUMX|L6MUX21|CCU2C|TRELLIS_FF|TRELLIS_DPR16X4|DP16KD|MULT18X18D)_|\.\d+\.\d+_")


def lut_output(cell, values):
    """Output of a LUT4 for inputs of 0, 1 or None (unknown), None if it depends on an unknown"""
    text = str(cell["parameters"]["INIT"]).strip()
    table = int(text, 2) if set(text) <= {"0", "1"} and len(text) == 16 else int(text)
    unknown = [index for index, value in enumerate(values) if value is None]
    outputs = set()
    for combination in itertools.product((0, 1), repeat=len(unknown)):
        filled = list(values)
        for index, value in zip(unknown, combination):
            filled[index] = value
        outputs.add((table >> sum(value << index for index, value in enumerate(filled))) & 1)
    return outputs.pop() if len(outputs) == 1 else None


def inverted(cell, mux, value):
    return 1 - value if value is not None and cell["parameters"].get(mux, "").strip() == "INV" else value


class Evaluation:
    """Constant values that fixed bits force through the logic behind other bits"""

    def __init__(self, netlist, cones, fixed, within):
        self.netlist = netlist
        self.cones = cones
        self.values = dict(fixed)
        self.within = within

    def inputs(self, bit):
        driver = self.netlist.driver.get(bit)
        if driver is None or driver[0] != "cell":
            return []
        cell = self.netlist.cells[driver[1]]
        if cell["type"] == "TRELLIS_FF":
            return cell["connections"].get("LSR", [])
        return self.cones.inputs_of(bit) or []

    def compute(self, bit):
        driver = self.netlist.driver.get(bit)
        if driver is None or driver[0] != "cell":
            return None
        cell = self.netlist.cells[driver[1]]
        connections = cell["connections"]

        def get(port):
            return self.value_now(connections.get(port, ["0"])[0])

        kind = cell["type"]
        if kind == "LUT4":
            return lut_output(cell, [get(port) for port in ("A", "B", "C", "D")])
        if kind in ("PFUMX", "L6MUX21"):
            select, high, low = (("C0", "ALUT", "BLUT") if kind == "PFUMX" else ("SD", "D1", "D0"))
            choice = get(select)
            if choice is not None:
                return get(high) if choice else get(low)
            return get(high) if get(high) is not None and get(high) == get(low) else None
        if kind == "TRELLIS_FF" and cell["parameters"].get("SRMODE", "").strip() == "ASYNC":
            # an asynchronous reset forces the output at once
            if inverted(cell, "LSRMUX", get("LSR")) == 1:
                return 1 if cell["parameters"].get("REGSET", "RESET").strip() == "SET" else 0
        return None

    def value_now(self, bit):
        if isinstance(bit, str):
            return int(bit) if bit in ("0", "1") else None
        return self.values.get(bit)

    def value(self, bit):
        if isinstance(bit, str) or bit in self.values or not self.within(bit):
            return self.value_now(bit)
        stack = [bit]
        pending = {bit}
        while stack:
            current = stack[-1]
            waiting = [b for b in self.inputs(current) if not isinstance(b, str) and b not in self.values
                       and b not in pending and self.within(b)]
            if waiting:
                stack.extend(waiting)
                pending.update(waiting)
                continue
            stack.pop()
            pending.discard(current)
            self.values[current] = self.compute(current)
        return self.values[bit]


class Reset:
    """A reset and the logic that its assertion reaches"""

    def __init__(self, netlist, cones, name, clock, source_bit, flops, synchronous=False):
        self.netlist = netlist
        self.name = name
        self.clock = clock
        self.source_bit = source_bit
        self.flops = set(flops)
        self.synchronous = synchronous
        self.asserted_by = [] if synchronous else \
            sorted(source_label(netlist, bit) for bit in source_bits(netlist, cones, source_bit))
        seeds = {}
        for flop in flops:
            cell = netlist.cells[flop]
            asserted = synchronous or cell["parameters"].get("REGSET", "").strip() == "SET"
            seeds[cell["connections"]["Q"][0]] = 1 if asserted else 0
        self.seeds = seeds

        # every bit that the assertion reaches through logic, and where it stops
        self.parent = {}
        self.endpoints = []
        queue = collections.deque(seeds)
        reached = set(seeds)
        while queue:
            bit = queue.popleft()
            for cell_name, port in netlist.sinks.get(bit, []):
                cell = netlist.cells[cell_name]
                self.endpoints.append((cell_name, port, bit))
                for output in self.passes_to(cell, port):
                    if not isinstance(output, str) and output not in reached:
                        reached.add(output)
                        self.parent[output] = bit
                        queue.append(output)
        for name_, port in netlist.ports.items():
            if port["direction"] == "output":
                for bit in port["bits"]:
                    if bit in reached:
                        self.endpoints.append((None, name_, bit))
        self.reached = reached
        self.forced = Evaluation(netlist, cones, seeds, reached.__contains__)
        self.pure_cache = {bit: True for bit in seeds}

    def passes_to(self, cell, port):
        """Outputs that a cell input drives without a clock"""
        kind = cell["type"]
        connections = cell["connections"]
        if kind in COMBINATIONAL:
            if port in COMBINATIONAL[kind][0]:
                return [bit for output in COMBINATIONAL[kind][1] for bit in connections.get(output, [])]
            return []
        if kind == "TRELLIS_DPR16X4" and port == "RAD":
            return connections.get("DO", [])
        if kind in ARITHMETIC and not (kind == "MULT18X18D" and registered_multiplier(cell)) \
                and not port.startswith(ARITHMETIC_CONTROL):
            return [bit for output, bits in connections.items()
                    if cell.get("port_directions", {}).get(output) == "output" for bit in bits]
        if kind == "TRELLIS_FF" and port == "LSR" and cell["parameters"].get("SRMODE", "").strip() == "ASYNC":
            return connections.get("Q", [])
        return []

    def pure(self, bit):
        """True when a bit depends on nothing but this reset"""
        if bit in self.pure_cache:
            return self.pure_cache[bit]
        result = True
        stack = [bit]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen or isinstance(current, str):
                continue
            seen.add(current)
            if self.pure_cache.get(current) is True:
                continue
            if current not in self.reached:
                result = False
                break
            stack.extend(self.forced.inputs(current))
        self.pure_cache[bit] = result
        return result

    def next_value(self, cell_name):
        """Next state that the assertion forces on a flip-flop, through its
        reset or through logic in front of its data, or None"""
        cell = self.netlist.cells[cell_name]
        connections = cell["connections"]
        value = self.forced.value
        if inverted(cell, "LSRMUX", value(connections.get("LSR", ["0"])[0])) == 1:
            return 1 if cell["parameters"].get("REGSET", "").strip() == "SET" else 0
        enable = 1 if cell["parameters"].get("CEMUX", "").strip() == "1" or "CE" not in connections \
            else inverted(cell, "CEMUX", value(connections["CE"][0]))
        return value(connections["DI"][0]) if enable == 1 else None

    def takes(self, cell_name):
        return cell_name in self.flops or self.next_value(cell_name) is not None

    def path(self, bit, endpoint):
        """Named signals from the reset to an endpoint, the reset under its
        name nearest the endpoint"""
        chain = [bit]
        while chain[-1] in self.parent:
            chain.append(self.parent[chain[-1]])
        chain.reverse()

        def shared(label):
            depth = 0
            for first, second in zip(label.split("."), endpoint.split(".")):
                if first != second:
                    break
                depth += 1
            return -depth, len(label)

        register = self.netlist.name(chain[0])
        local = min((label for label in self.netlist.labels(chain[0]) if not AUTOMATIC_NAME.search(label)),
                    key=shared, default=register)
        labels = [register if local == register else f"{register} as {local}"]
        for step in chain[1:]:
            names = [label for label in self.netlist.labels(step) if not AUTOMATIC_NAME.search(label)]
            if names and names[0] != labels[-1]:
                labels.append(names[0])
        return labels + [endpoint]


def find_resets(netlist, domains, cones):
    """Group the flip-flops that another domain presets or clears asynchronously
    by their reset input and clock, one group for each reset synchronizer"""
    groups = {}
    for name, cell in sorted(netlist.cells.items()):
        if cell["type"] != "TRELLIS_FF" or cell["parameters"].get("SRMODE", "").strip() != "ASYNC":
            continue
        source_bit = cell["connections"]["LSR"][0]
        if isinstance(source_bit, str):
            continue
        clock = domains.of(cell["connections"]["CLK"][0])
        if any(not domains.related(domain, clock) for domain in cones.domains_behind(source_bit)):
            groups.setdefault((source_bit, clock), []).append(name)
    resets = []
    for (source_bit, clock), flops in sorted(groups.items(), key=lambda item: sorted(item[1])[0]):
        instances = collections.Counter(netlist.instance(netlist.cells[flop]["connections"]["Q"][0]) for flop in flops)
        name = instances.most_common(1)[0][0] or base_name(netlist.name(netlist.cells[flops[0]]["connections"]["Q"][0]))
        resets.append(Reset(netlist, cones, name, clock, source_bit, flops))

    # Resets asserted on their own clock are not traced, but the registers
    # that they force belong to them.
    registers = {}
    for name, cell in sorted(netlist.cells.items()):
        if cell["type"] == "TRELLIS_FF":
            instance = netlist.instance(cell["connections"]["Q"][0])
            if netlist.file_of(instance) == cdc_rules.SYNCHRONOUS_RESET_SOURCE:
                registers.setdefault(instance, []).append(name)
    for instance, flops in sorted(registers.items()):
        clock = domains.of(netlist.cells[flops[0]]["connections"]["CLK"][0])
        resets.append(Reset(netlist, cones, instance, clock, None, flops, synchronous=True))
    return resets


def asserts(netlist, cones, first, second):
    """True when every assertion of the first reset asserts the second one
    too, at once or, for a reset register, at the next edge"""
    if first is second:
        return True
    if first.synchronous:
        return False
    if second.synchronous:
        return all(first.next_value(flop) == 1 for flop in second.flops)
    sources = sorted(source_bits(netlist, cones, first.source_bit) | source_bits(netlist, cones, second.source_bit))
    if len(sources) > 12:
        return False
    for combination in itertools.product((0, 1), repeat=len(sources)):
        fixed = dict(zip(sources, combination))
        evaluation = Evaluation(netlist, cones, fixed, lambda bit: bit not in fixed)
        if evaluation.value(first.source_bit) == 1 and evaluation.value(second.source_bit) != 1:
            return False
    return True


def source_label(netlist, bit):
    driver = netlist.driver.get(bit)
    if driver is None:
        return netlist.name(bit)
    if driver[0] == "port":
        return f"pin {port_bit_name(netlist, driver[1], driver[2])}"
    if netlist.cells[driver[1]]["type"] != "TRELLIS_FF":
        return f"{driver[1]}.{driver[2]}"
    return netlist.name(bit)


def source_bits(netlist, cones, bit):
    """Register outputs, pins and clock cells behind a bit"""
    found = set()
    stack = [bit]
    seen = set()
    while stack:
        current = stack.pop()
        if current in seen or isinstance(current, str):
            continue
        seen.add(current)
        inputs = cones.inputs_of(current)
        if inputs is None:
            found.add(current)
        else:
            stack.extend(inputs)
    return found


def trace_resets(netlist, domains, cones):
    """Check every endpoint that each reset's assertion reaches"""
    resets = find_resets(netlist, domains, cones)

    # the flip-flops that each reset forces
    taken = {}
    for index, reset in enumerate(resets):
        for cell_name, port, _ in reset.endpoints:
            if cell_name is not None and netlist.cells[cell_name]["type"] == "TRELLIS_FF" \
                    and reset.takes(cell_name):
                taken.setdefault(cell_name, set()).add(index)
    implied = {(first, second): asserts(netlist, cones, resets[first], resets[second])
               for first in range(len(resets)) for second in range(len(resets))}

    def inside(index, cell_name):
        return any(implied[(index, other)] for other in taken.get(cell_name, ()))

    def names(indices):
        return ", ".join(sorted(resets[other].name for other in indices))

    findings = []
    summaries = []
    for index, reset in enumerate(resets):
        if reset.synchronous:
            continue
        counts = collections.Counter()
        seen = set()
        for cell_name, port, bit in reset.endpoints:
            if (cell_name, port, bit) in seen:
                continue
            seen.add((cell_name, port, bit))
            verdict, violation = reset_endpoint(netlist, cones, reset, index, cell_name, port, bit,
                                                taken, inside, names)
            counts[verdict] += 1
            if violation is None:
                continue
            if cell_name is None:
                endpoint, kind = f"pin {port}", "output"
            elif netlist.cells[cell_name]["type"] == "TRELLIS_FF":
                endpoint = netlist.name(netlist.cells[cell_name]["connections"]["Q"][0])
                kind = {"DI": "data", "CE": "clock enable", "LSR": "reset"}[port]
            else:
                endpoint = cell_name
                kind = MEMORY_PORT_KINDS.get(re.sub(r"[AB]?\d*$", "", port), port)
            findings.append({
                "reset": reset.name, "clock": reset.clock, "asserted_by": reset.asserted_by,
                "cell": cell_name, "port": port, "endpoint": endpoint, "kind": kind,
                "to": endpoint_clock(netlist, domains, cell_name, port),
                "violation": violation, "path": reset.path(bit, f"{endpoint} {port}"),
            })
        summaries.append({"reset": reset.name, "clock": reset.clock, "asserted_by": reset.asserted_by,
                          "counts": dict(counts)})
    return findings, summaries


def endpoint_clock(netlist, domains, cell_name, port):
    if cell_name is None:
        return "pin"
    cell = netlist.cells[cell_name]
    clocks = ["CLK", "WCK", "SCLK", "CLK0"]
    if cell["type"] == "DP16KD":
        clocks.insert(0, "CLK" + re.sub(r"\d+$", "", port)[-1])
    for clock in clocks:
        if clock in cell["connections"]:
            return domains.of(cell["connections"][clock][0])
    return "none"


def reset_endpoint(netlist, cones, reset, index, cell_name, port, bit, taken, inside, names):
    """Verdict on one input that a reset's assertion reaches, and the fault if any"""
    if cell_name is None:
        return "violation", "output pin driven from the reset"
    cell = netlist.cells[cell_name]
    kind = cell["type"]
    if kind != "TRELLIS_FF" and (reset.passes_to(cell, port)
                                 or (kind in COMBINATIONAL and port in COMBINATIONAL[kind][0])):
        return "logic", None
    if port in RESET_PORTS.get(kind, ()):
        return "inside", None

    if kind == "TRELLIS_FF":
        if port not in ("DI", "CE", "LSR"):
            return "violation", f"flip-flop {port} input"
        if cell_name in reset.flops:
            return "inside", None
        # Yosys names some registers after the net they feed, so only a
        # register of the elaborated design counts as a synchronizer stage.
        register = netlist.name(cell["connections"]["Q"][0])
        synchronizer = port == "DI" and base_name(register) in netlist.registers and \
            cdc_rules.SYNCHRONIZER_SOURCES.get(netlist.file_of(netlist.instance(cell["connections"]["Q"][0]))) \
            == "two-flop synchronizer"
        if synchronizer and reset.pure(bit):
            if not second_stage_only(netlist, cell):
                return "violation", "first synchronizer stage drives more than its second stage"
            return "synchronizer", None
        if inside(index, cell_name):
            return "inside", None
        if synchronizer:
            return "violation", "logic between the reset and the synchronizer"
        if taken.get(cell_name):
            return "violation", f"register of another reset ({names(taken[cell_name])})"
        return "unreset", None

    # A RAM has no reset of its own. Its port is judged by the registers
    # behind its address, because they decide which entries a reset discards.
    if kind in ("TRELLIS_DPR16X4", "DP16KD"):
        if kind == "TRELLIS_DPR16X4":
            address_ports = ["WAD"]
        else:
            side = re.sub(r"\d+$", "", port)[-1]
            address_ports = [name for name in cell["connections"] if re.fullmatch(f"AD{side}\\d+", name)]
        registers = set()
        for address_port in address_ports:
            for address_bit in cell["connections"].get(address_port, []):
                for source in source_bits(netlist, cones, address_bit):
                    driver = netlist.driver.get(source)
                    if driver and driver[0] == "cell" and netlist.cells[driver[1]]["type"] == "TRELLIS_FF" \
                            and driver[1] not in reset.flops:
                        registers.add(driver[1])
        others = set().union(*(taken[register] for register in registers
                               if taken.get(register) and not inside(index, register)))
        if others:
            return "violation", f"RAM port whose address registers take another reset ({names(others)})"
        return ("inside" if any(taken.get(register) for register in registers) else "unreset"), None

    return "violation", f"{kind} input outside the reset"


RESET_RULES = """\
Reset assertions are traced as well. A reset is the group of flip-flops of one
clock that one signal presets or clears asynchronously, where that signal comes
from another clock domain or a pin (a reset_sync chain preset by a control
register or by the board reset). Its assertion, and all logic derived from it
without a clock, may reach only these inputs:

  inside the reset  a flip-flop whose next state the assertion forces, through
                    LSR or through the logic in front of DI with CE held on, or
                    that a reset asserted with every assertion of this one, at
                    once or at the next edge, forces (the board reset presets
                    every reset_sync chain and sets every domain_reset_sync
                    register, so it stays inside every domain reset)
  synchronizer      the first stage of sync_bit, with nothing but the reset's
                    own logic in front of it
  RAM port          a port whose address registers are inside the reset

A flip-flop that only another reset forces fails, and so does a RAM port with
such a register behind its address or any other input (an output pin, I/O
logic or a delay control). The trace stops at every clocked input
except the asynchronous LSR, which passes the assertion on at once. A register
that takes the reset synchronously may take it one cycle late, but it holds
its reset value from the following edge, so its output is a signal of its own
clock and not derived from the reset. Flip-flops and RAM ports that no reset
forces hold data that a register with a reset qualifies. They are counted as
unreset and not reported. A reset that domain_reset_sync asserts on its own
clock is a register of that clock and is not traced, but the flip-flops that
it forces belong to it. Only the netlist's structure counts, so a reset that
the sequencer always asserts together with another is not inside the other.
"""


def main():
    parser = argparse.ArgumentParser(description="structural clock crossing and reset assertion check",
                                     epilog=RESET_RULES, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("netlist", help="Yosys JSON netlist after synth_ecp5")
    parser.add_argument("--top", help="top module (default: the one marked top)")
    parser.add_argument("--json", help="write the crossing list here for the routed report")
    parser.add_argument("--files", default="rtl/files.f", help="source list of the design")
    parser.add_argument("-D", dest="defines", action="append", default=[], help="define for elaboration")
    args = parser.parse_args()

    print(f"cdc_check: reading {args.netlist}")
    netlist = Netlist(args.netlist, args.top)
    with tempfile.TemporaryDirectory() as work:
        netlist.add_hierarchy(elaborate(args.files, netlist.top, args.defines, work))
    crossings, problems, domains, cones = analyse(netlist)
    findings, summaries = trace_resets(netlist, domains, cones)

    # Write the list before the report, so that no failure line precedes a crash.
    if args.json:
        with open(args.json, "w") as handle:
            json.dump({"crossings": crossings, "related": domains.parent,
                       "resets": summaries, "reset_findings": findings}, handle, indent=1)

    # list crossings grouped by method and instance
    groups = {}
    for crossing in crossings:
        instance = base_name(crossing["destination"])
        key = (crossing["from"][0] if len(crossing["from"]) == 1 else "+".join(crossing["from"]),
               crossing["to"], crossing["method"], instance, crossing.get("violation", ""))
        groups.setdefault(key, []).append(crossing)
    print(f"cdc_check: {len(crossings)} crossing inputs in {len(groups)} groups")
    print(f"{'from':24s} {'to':24s} {'bits':>4s}  destination / method")
    for key in sorted(groups):
        source, target, method, instance, violation = key
        mark = "FAIL " if violation else ""
        print(f"{source[:24]:24s} {target[:24]:24s} {len(groups[key]):4d}  {mark}{instance}")
        print(f"{'':55s}{method}{': ' + violation if violation else ''}")
        if violation:
            for crossing in groups[key][:2]:
                print(f"{'':55s}from {', '.join(crossing['sources'][:4])}")

    # list each reset, then the inputs that its assertion reaches outside it
    groups = {}
    for finding in findings:
        key = (finding["reset"], finding["to"], base_name(re.sub(r"(\.\d+)+$", "", finding["endpoint"])),
               finding["kind"], finding["violation"])
        groups.setdefault(key, []).append(finding)
    print(f"cdc_check: {len(summaries)} asynchronously asserted resets, "
          f"{len(findings)} inputs outside their resets in {len(groups)} groups")
    print(f"{'reset':32s} {'clock':16s} {'inside':>6s} {'sync':>4s} {'unreset':>7s} {'outside':>7s}  asserted by")
    for summary in summaries:
        counts = summary["counts"]
        print(f"{summary['reset'][:32]:32s} {summary['clock'][:16]:16s} {counts.get('inside', 0):6d} "
              f"{counts.get('synchronizer', 0):4d} {counts.get('unreset', 0):7d} {counts.get('violation', 0):7d}  "
              f"{', '.join(summary['asserted_by'])}")
    if groups:
        print(f"{'reset':29s} {'to':19s} {'bits':>4s}  destination / fault")
    for key in sorted(groups):
        reset, target, endpoint, kind, violation = key
        print(f"{reset[:29]:29s} {target[:19]:19s} {len(groups[key]):4d}  FAIL {endpoint}")
        print(f"{'':55s}reset assertion into {kind}: {violation}")
        print(f"{'':55s}path {' -> '.join(groups[key][0]['path'])}")

    violations = [c for c in crossings if "violation" in c]
    for problem in problems:
        print(f"cdc_check: ERROR {problem}")
    used = {c.get("exception") for c in crossings}
    for exception in cdc_rules.EXCEPTIONS:
        if exception["name"] not in used:
            print(f"cdc_check: warning: listed crossing '{exception['name']}' matched nothing")
    if violations or problems or findings:
        print(f"cdc_check: FAILED, {len(violations)} crossing inputs without a recognized method, "
              f"{len(findings)} reset inputs outside their resets, {len(problems)} netlist problems")
        return 1
    print("cdc_check: passed, every crossing is synchronized or listed and every reset stays in its domain")
    return 0


if __name__ == "__main__":
    sys.exit(main())
