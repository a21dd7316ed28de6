#!/usr/bin/env python3
# =============================================================================
# prepare_netlist.py    Pipe netlist and cell models for the ATPG trial
# =============================================================================

import argparse
import collections
import fnmatch
import glob
import os
import re
import sys

VT_SUFFIX = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL\w*|FILLER\w*|DECAP\w*)_ASAP7_75t_\w+$")
MACRO = re.compile(r"^fakeram\w*$")

# Sequential cells become pseudo-primary inputs and outputs: the scan flops,
# or the plain flops of a synthesized netlist (QN is the state seen by the
# logic), the lockup latches and the clock gates, whose enable is observed
# through the flops that they gate
CUT_CELLS = [
    ("SDFH*", "CLK", "D", "QN"),
    ("SDFL*", "CLK", "D", "QN"),
    ("DFFHQN*", "CLK", "D", "QN"),
    ("DFFLQN*", "CLK", "D", "QN"),
    ("DLL*", "CLK", "D", "Q"),
    ("ICG*", "CLK", "ENA", "GCLK"),
]
CUT_PATTERN = re.compile(r"^(SDFH|SDFL|DFFHQN|DFFLQN|DLL|ICG)\w*$")
CONTROLS = ("scan_en", "scan_mode", "mbist_mode")
CLOCK_TREE = re.compile(r"^(BUF|INV|HB|CKINV)\w*_ASAP7_75t_\w+$")

STATEMENT = re.compile(r"\s*(.*?);", re.S)
INSTANCE = re.compile(r"^([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*((?:\{[^}]*\})|[^()]*?)\s*\)", re.S)
DECLARATION = re.compile(r"^(input|output|wire)\s+(\[\s*\d+\s*:\s*\d+\s*\]\s*)?(.*)$", re.S)
IDENTIFIER = re.compile(r"\\\S+|[A-Za-z_][\w$]*")
BIT = re.compile(r"(?<!['\w$])[A-Za-z_][\w$]*(?:\s*\[\s*\d+\s*\])?")


def fail(message):
    sys.exit("prepare: " + message)


# -----------------------------------------------------------------------------
# Netlist reading
# -----------------------------------------------------------------------------

class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        self.renamed = {}
        taken = set(re.findall(r"(?<![\\\w$])[A-Za-z_][\w$]*", text))
        text = re.sub(r"\\(\S+)", lambda match: self.plain_name(match.group(1), taken), text)
        modules = re.findall(r"^\s*module\s+(\S+?)\s*\((.*?)\)\s*;(.*?)^\s*endmodule", text, re.M | re.S)
        if len(modules) != 1:
            fail("%s holds %d modules, a flat netlist has one" % (path, len(modules)))
        self.name, header, body = modules[0]
        self.ports = [port.strip() for port in header.split(",") if port.strip()]
        self.declarations = []
        self.instances = []
        self.assigns = []
        for statement in STATEMENT.findall(body):
            statement = statement.strip()
            if not statement:
                continue
            declaration = DECLARATION.match(statement)
            if declaration:
                kind, width, names = declaration.groups()
                for name in IDENTIFIER.findall(names):
                    self.declarations.append((kind, (width or "").strip(), name))
                continue
            if statement.startswith("assign "):
                self.assigns.append(statement)
                continue
            instance = INSTANCE.match(statement)
            if not instance:
                fail("unparsed statement: %s" % statement[:120])
            cell, name, pins = instance.groups()
            self.instances.append((cell, name, PIN.findall(pins)))

    def plain_name(self, escaped, taken):
        # The ATPG tool addresses every pin as uut.<instance>.<pin>, which an
        # escaped name breaks, so each escaped name gets a plain one
        if escaped in self.renamed:
            return self.renamed[escaped]
        base = re.sub(r"\W", "_", escaped)
        if not re.match(r"[A-Za-z_]", base):
            base = "n_" + base
        name = base
        index = 0
        while name in taken:
            index += 1
            name = "%s_%d" % (base, index)
        taken.add(name)
        self.renamed[escaped] = name
        return name

    def write(self, path, instances):
        with open(path, "w") as handle:
            handle.write("module %s (%s);\n" % (self.name, ",\n    ".join(self.ports)))
            for kind, width, name in self.declarations:
                handle.write(" %s %s%s;\n" % (kind, width + " " if width else "", name))
            for statement in self.assigns:
                handle.write(" %s;\n" % statement)
            for cell, name, pins in instances:
                hooks = ", ".join(".%s(%s)" % (pin, net) for pin, net in pins)
                handle.write(" %s %s (%s);\n" % (cell, name, hooks))
            handle.write("endmodule\n")


# -----------------------------------------------------------------------------
# Cell models
# -----------------------------------------------------------------------------

def kit_modules(cells_dir):
    modules = {}
    files = sorted(glob.glob(os.path.join(cells_dir, "asap7sc7p5t_*_RVT_*.v")))
    if not files:
        fail("no RVT cell models in %s" % cells_dir)
    for path in files:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^module\s+(\w+)\s*\(.*?^endmodule", text, re.M | re.S):
            modules[match.group(1)] = match.group(0)
    return modules


def kit_source(modules, cell):
    match = VT_SUFFIX.match(cell)
    if not match:
        fail("cell %s has no ASAP7 threshold suffix" % cell)
    source = modules.get(match.group(1) + "_ASAP7_75t_R")
    if source is None:
        fail("no model for %s in the kit" % cell)
    return source


def cell_model(source, name):
    # Timing arcs are dropped: the trial simulates zero-delay logic only
    body = re.sub(r"^\s*specify\b.*?^\s*endspecify\s*$", "", source, flags=re.M | re.S)
    body = re.sub(r"^\s*//[^\n]*\n", "", body, flags=re.M)
    first = re.match(r"module\s+\w+", body)
    return "module " + name + body[first.end():] + "\n"


def output_pins(source):
    pins = set()
    for names in re.findall(r"^\s*output\s+([^;]*);", source, re.M):
        pins.update(name.strip() for name in names.split(","))
    return pins


# -----------------------------------------------------------------------------
# Macro black boxes
# -----------------------------------------------------------------------------

def liberty_group(text, start):
    """Body of the group whose opening brace follows start."""
    opening = text.index("{", start)
    depth = 0
    for position in range(opening, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[opening + 1:position]
    fail("unbalanced braces in a Liberty group")


def liberty_pins(path):
    with open(path) as handle:
        text = handle.read()
    widths = {name: int(width) for name, width in
              re.findall(r"type\s*\(\s*(\w+)\s*\)\s*\{[^}]*?bit_width\s*:\s*(\d+)", text, re.S)}
    pins = []
    for match in re.finditer(r"\b(pin|bus)\s*\(\s*(\w+)\s*\)", text):
        kind, name = match.groups()
        group = liberty_group(text, match.end())
        direction = re.search(r"direction\s*:\s*(\w+)", group).group(1)
        clock = re.search(r"^\s*clock\s*:\s*true", group, re.M) is not None
        width = 1
        if kind == "bus":
            width = widths[re.search(r"bus_type\s*:\s*(\w+)", group).group(1)]
        pins.append((name, direction, width, clock))
    return pins


def macro_pins(macro_types, lib_dir):
    pins = {}
    for macro in macro_types:
        lib = os.path.join(lib_dir, macro + ".lib")
        if not os.path.exists(lib):
            fail("no Liberty view for macro %s" % macro)
        pins[macro] = liberty_pins(lib)
        if not pins[macro]:
            fail("no pins read from %s" % lib)
    return pins


def write_macro_models(path, pins):
    with open(path, "w") as handle:
        for macro in sorted(pins):
            data = [(name, direction, width) for name, direction, width, clock in pins[macro] if not clock]
            handle.write("module %s (%s);\n" % (macro, ", ".join(name for name, _, _ in data)))
            for name, direction, width in data:
                bits = "[%d:0] " % (width - 1) if width > 1 else ""
                handle.write("  %s %s%s;\n" % (direction, bits, name))
            handle.write("endmodule\n")


# -----------------------------------------------------------------------------
# Clock cone
# -----------------------------------------------------------------------------

def bits(net):
    return [re.sub(r"\s+", "", bit) for bit in BIT.findall(net)]


def clock_cone(instances, outputs, clock):
    """Cells that the clock reaches past its tree, and the nets it drives."""
    clock_pins = {data[1] for data in CUT_CELLS}
    loads = collections.defaultdict(list)
    for cell, name, pins in instances:
        for pin, net in pins:
            if pin not in outputs[cell]:
                for bit in bits(net):
                    loads[bit].append((cell, name, pin, pins))
    reached = set()
    escapes = set()
    nets = [clock]
    while nets:
        net = nets.pop()
        if net in reached:
            continue
        reached.add(net)
        for cell, name, pin, pins in loads[net]:
            if CUT_PATTERN.match(cell) and pin in clock_pins:
                continue
            if not CLOCK_TREE.match(cell):
                escapes.add("%s.%s" % (name, pin))
                continue
            for output, driven in pins:
                if output in outputs[cell]:
                    nets.extend(bits(driven))
    return sorted(escapes), reached


# -----------------------------------------------------------------------------
# Sub-block
# -----------------------------------------------------------------------------

def in_block(name, block):
    # A block is a hierarchical name, or a list of register patterns in
    # which a pattern led by "!" takes registers out again
    terms = [term for term in block.split(",") if term]
    if not any(char in block for char in "*?!,"):
        return name.startswith(block + ".")
    chosen = False
    for term in terms:
        if term.startswith("!"):
            if fnmatch.fnmatchcase(name, term[1:]):
                chosen = False
        elif fnmatch.fnmatchcase(name, term):
            chosen = True
    return chosen


def block_cone(netlist, block, logic, cut, macros, outputs):
    """Registers of the block and the logic that feeds them."""
    original = {plain: escaped for escaped, plain in netlist.renamed.items()}
    registers = [instance for instance in cut if in_block(original.get(instance[1], instance[1]), block)]
    if not registers:
        fail("no registers in block %s" % block)
    if netlist.assigns:
        fail("%d assign statements, which a block cone does not follow" % len(netlist.assigns))
    inside = {name for _, name, _ in registers}
    gates = {name for _, name, _ in logic}
    drivers = {}
    for instance in logic + cut + macros:
        cell, name, pins = instance
        for pin, net in pins:
            if pin in outputs[cell]:
                for bit in bits(net):
                    drivers[bit] = instance
    data_pins = {data for _, _, data, _ in CUT_CELLS}
    pending = [bit for _, _, pins in registers for pin, net in pins if pin in data_pins for bit in bits(net)]
    cone = {}
    boundary = set()
    seen = set()
    while pending:
        bit = pending.pop()
        if bit in seen:
            continue
        seen.add(bit)
        driver = drivers.get(bit)
        if driver is None or driver[1] not in gates:
            if driver is None or driver[1] not in inside:
                boundary.add(bit)
            continue
        cell, name, pins = driver
        cone[name] = driver
        pending.extend(bit for pin, net in pins if pin not in outputs[cell] for bit in bits(net))
    return registers, list(cone.values()), sorted(boundary)


def make_block(netlist, registers, cone, boundary, keep_ports):
    # Every signal entering the block becomes a scalar input of its own, so
    # unused bits of a bus add no fault sites
    taken = {name for _, _, name in netlist.declarations}
    inputs = {}
    for bit in boundary:
        if bit in keep_ports:
            inputs[bit] = bit
            continue
        name = re.sub(r"\W", "_", bit)
        while name in taken:
            name += "_"
        taken.add(name)
        inputs[bit] = name

    def rewire(net):
        return BIT.sub(lambda match: inputs.get(re.sub(r"\s+", "", match.group(0)), match.group(0)), net)

    instances = [(cell, name, [(pin, rewire(net)) for pin, net in pins]) for cell, name, pins in cone + registers]
    ports = list(keep_ports) + [name for bit, name in inputs.items() if name not in keep_ports]
    used = {bit.split("[")[0] for _, _, pins in instances for _, net in pins for bit in bits(net)}

    # Only the nets that the block uses are declared, which keeps the tool's
    # parse of a block in seconds
    declarations = [("input", "", name) for name in ports]
    declarations += [("wire", width, name) for _, width, name in netlist.declarations
                     if name not in ports and name in used]
    netlist.ports = ports
    netlist.declarations = declarations
    return instances


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--cells-dir", required=True)
    parser.add_argument("--lib-dir", required=True)
    parser.add_argument("--clock", default="core_clk")
    parser.add_argument("--block", help="hierarchical name of one sub-block, or register patterns")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    netlist = Netlist(args.netlist)
    counts = collections.Counter()
    logic = []
    cut = []
    macros = []
    for cell, name, pins in netlist.instances:
        if PHYSICAL_ONLY.match(cell):
            counts["physical"] += 1
        elif MACRO.match(cell):
            counts["macro"] += 1
            macros.append((cell, name, pins))
        elif CUT_PATTERN.match(cell):
            counts[cell.split("x")[0]] += 1
            cut.append((cell, name, pins))
        else:
            counts["logic"] += 1
            logic.append((cell, name, pins))

    modules = kit_modules(args.cells_dir)
    logic_types = sorted({cell for cell, _, _ in logic})
    sources = {cell: kit_source(modules, cell) for cell in logic_types}
    outputs = {cell: output_pins(source) for cell, source in sources.items()}

    # The macros' clock pins are left off the black boxes. Otherwise the tool
    # observes the clock tree, which it toggles in the faulty copy alone.
    pins = macro_pins({cell for cell, _, _ in macros}, args.lib_dir)
    clock_pins = {macro: {name for name, _, _, clock in pins[macro] if clock} for macro in pins}
    macros = [(cell, name, [(pin, net) for pin, net in hooks if pin not in clock_pins[cell]])
              for cell, name, hooks in macros]

    if args.clock not in {name for _, _, name in netlist.declarations}:
        fail("clock %s is not declared in the netlist" % args.clock)
    for cell, _, _ in cut:
        outputs[cell] = {state for pattern, _, _, state in CUT_CELLS if fnmatch.fnmatch(cell, pattern)}
    for macro in pins:
        outputs[macro] = {name for name, direction, _, _ in pins[macro] if direction == "output"}

    if args.block:
        registers, cone, boundary = block_cone(netlist, args.block, logic, cut, macros, outputs)
        keep_ports = [port for port in (args.clock,) + CONTROLS if port in netlist.ports]
        instances = make_block(netlist, registers, cone, boundary, keep_ports)
        print("prepare: block %s, %d registers, %d logic cells, %d inputs"
              % (args.block, len(registers), len(cone), len(netlist.ports)))
        cut = [instance for instance in instances if CUT_PATTERN.match(instance[0])]
        logic = [instance for instance in instances if not CUT_PATTERN.match(instance[0])]
        macros = []
        pins = {}
        logic_types = sorted({cell for cell, _, _ in logic})

    escapes, clock_nets = clock_cone(logic + cut + macros, outputs, args.clock)
    if escapes:
        fail("clock %s reaches %d pins past its tree, such as %s" % (args.clock, len(escapes), ", ".join(escapes[:5])))
    ports = {name for kind, _, name in netlist.declarations if kind == "output"}
    reached_ports = sorted(net for net in clock_nets if net.split("[")[0] in ports)
    if reached_ports:
        fail("clock %s reaches output ports %s" % (args.clock, ", ".join(reached_ports[:5])))

    os.makedirs(args.out, exist_ok=True)
    netlist.write(os.path.join(args.out, "netlist.v"), logic + cut + macros)
    with open(os.path.join(args.out, "cells.v"), "w") as handle:
        for cell in logic_types:
            handle.write(cell_model(sources[cell], cell))
    write_macro_models(os.path.join(args.out, "macros.v"), pins)

    with open(os.path.join(args.out, "scl.yml"), "w") as handle:
        handle.write("dffMatches:\n")
        for pattern, clock, data, state in CUT_CELLS:
            handle.write("  - name: \"%s\"\n    clk: %s\n    d: %s\n    q: %s\n" % (pattern, clock, data, state))

    with open(os.path.join(args.out, "names.txt"), "w") as handle:
        for escaped, name in sorted(netlist.renamed.items(), key=lambda item: item[1]):
            handle.write("%s \\%s\n" % (name, escaped))

    with open(os.path.join(args.out, "macros.txt"), "w") as handle:
        handle.write("".join(macro + "\n" for macro in sorted(pins)))

    print("prepare: module %s, %d instances" % (netlist.name, len(netlist.instances)))
    for kind in sorted(counts):
        print("prepare: %-10s %6d" % (kind, counts[kind]))
    print("prepare: %d logic cell types modelled, %d macro types as black boxes, %d names made plain"
          % (len(logic_types), len(pins), len(netlist.renamed)))
    print("prepare: clock %s drives %d nets, all inside its tree" % (args.clock, len(clock_nets)))


if __name__ == "__main__":
    main()
