#!/usr/bin/env python3
# =============================================================================
# chain_files.py        Scan chain files from the routed layout
# =============================================================================

import argparse
import contextlib
import glob
import gzip
import io
import os
import re
import sys

from gate_netlist import SPARE
from prepare_netlists import PHYSICAL_ONLY, drop_idle_spares

PIPES = ["u_pipe0", "u_pipe1", "u_pipe2", "u_pipe3"]
PIPE_CHAINS = 16
TOP_CHAINS = 8
SCAN_INPUT = "SI"
SCAN_ENABLE = "SE"
LOCKUP_PREFIX = "scan_lockup_"


def plain(name):
    """A name without Verilog or DEF escapes."""
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return re.sub(r"\\(.)", r"\1", name)


# -----------------------------------------------------------------------------
# Cell library
# -----------------------------------------------------------------------------

def evaluate(expression, values):
    """Value of a Liberty function for the given pin values; KeyError for a
    pin without a value."""
    text = re.sub(r"[A-Za-z_]\w*", lambda match: " %d " % values[match.group(0)], expression)
    text = text.replace("!", " not ").replace("*", " and ").replace("&", " and ")
    text = text.replace("+", " or ").replace("|", " or ")
    if re.search(r"[^\d\s()a-z]", text):
        raise KeyError(expression)
    return int(bool(eval(text, {"__builtins__": {}})))


class Library:
    """Pin directions from the LEF views, and the scan behaviour of the
    sequential, buffer and inverter cells from their Liberty functions."""

    def __init__(self, lef_paths, liberty_paths):
        self.directions = {}
        for path in lef_paths:
            self.read_lef(path)
        self.kinds = {}
        for path in liberty_paths:
            self.read_liberty(path)

    def read_lef(self, path):
        cell = None
        pin = None
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if len(fields) >= 2 and fields[0] == "MACRO":
                    cell = fields[1]
                    self.directions.setdefault(cell, {})
                elif len(fields) >= 2 and fields[0] == "PIN" and cell:
                    pin = fields[1]
                elif len(fields) >= 2 and fields[0] == "DIRECTION" and pin:
                    self.directions[cell][pin] = fields[1].lower()
                elif len(fields) >= 2 and fields[0] == "END" and fields[1] == pin:
                    pin = None

    def read_liberty(self, path):
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for chunk in re.split(r"\n\s*cell\s*\(", text)[1:]:
            name = re.match(r'\s*"?([^")\s]+)', chunk).group(1)
            outputs = {}
            inputs = []
            state = None
            for group in re.split(r"\n\s*(?=(?:pin|ff|latch|bus|pg_pin)\s*\()", chunk)[1:]:
                head = re.match(r'(\w+)\s*\(\s*"?([^")]*)"?\s*\)', group)
                if not head:
                    continue
                kind, argument = head.groups()
                if kind == "pin":
                    direction = re.search(r"\bdirection\s*:\s*(\w+)", group)
                    function = re.search(r'\bfunction\s*:\s*"([^"]*)"', group)
                    if direction and direction.group(1) == "output" and function:
                        outputs[argument] = function.group(1)
                    elif direction and direction.group(1) == "input":
                        inputs.append(argument)
                elif kind in ("ff", "latch"):
                    variables = [item.strip() for item in argument.split(",")]
                    key = "next_state" if kind == "ff" else "data_in"
                    found = re.search(r"\b%s\s*:\s*\"([^\"]*)\"" % key, group)
                    if found:
                        state = (kind, variables, found.group(1))
            self.kinds[name] = self.classify(inputs, outputs, state)

    @staticmethod
    def classify(inputs, outputs, state):
        """The cell's part in a chain: ('flop' or 'latch', {output: inverts}),
        ('link', {output: inverts}, input) for a buffer or inverter, or None.
        Inversion counts from a flop's scan input and a latch's data input."""
        if state:
            kind, variables, expression = state
            data = SCAN_INPUT if kind == "ff" else "D"
            if data not in inputs:
                return None
            result = {}
            for pin, function in outputs.items():
                values = {}
                for bit in (0, 1):
                    seen = set()
                    for others in (0, 1):
                        pins = {name: others for name in inputs}
                        pins[data] = bit
                        pins[SCAN_ENABLE] = 1
                        try:
                            stored = evaluate(expression, pins)
                            levels = dict(pins)
                            levels.update({variables[0]: stored, variables[1]: 1 - stored})
                            seen.add(evaluate(function, levels))
                        except KeyError:
                            seen.add(None)
                    if len(seen) != 1 or None in seen:
                        break
                    values[bit] = seen.pop()
                if len(values) == 2 and values[0] != values[1]:
                    result[pin] = values[1] == 0
            return ("flop" if kind == "ff" else "latch", result) if result else None
        if len(inputs) == 1 and len(outputs) == 1:
            pin, function = next(iter(outputs.items()))
            try:
                low = evaluate(function, {inputs[0]: 0})
                high = evaluate(function, {inputs[0]: 1})
            except KeyError:
                return None
            if low != high:
                return ("link", {pin: high == 0}, inputs[0])
        return None

    def kind(self, cell):
        return self.kinds.get(cell)

    def is_output(self, cell, pin):
        pins = self.directions.get(cell)
        if pins is None:
            raise SystemExit("chain files: no LEF view of cell %s" % cell)
        direction = pins.get(pin)
        if direction is None:
            raise SystemExit("chain files: cell %s has no pin %s" % (cell, pin))
        return direction == "output"


# -----------------------------------------------------------------------------
# Connectivity of one level, from its netlist or its DEF
# -----------------------------------------------------------------------------

class Level:
    """Cells, the net on each output pin, the loads of each net, and the
    nets of the level's ports."""

    def __init__(self, name):
        self.name = name
        self.cells = {}
        self.drives = {}
        self.loads = {}
        self.port_nets = {}
        self.output_ports = {}
        self.end_nets = None

    def ends(self):
        """The nets of the scan_out ports, by net."""
        if self.end_nets is None:
            self.end_nets = {net: port for port, net in self.output_ports.items() if port.startswith("scan_out[")}
        return self.end_nets

    def connect(self, library, instance, pin, net):
        if library.is_output(self.cells[instance], pin):
            self.drives[(instance, pin)] = net
        else:
            self.loads.setdefault(net, []).append((instance, pin))


INSTANCE = re.compile(r"^[ \t]*([A-Za-z_][\w$]*)[ \t]+(\\\S+|[A-Za-z_][\w$]*)[ \t]*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.([A-Za-z_]\w*)\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
DECLARATION = re.compile(r"^[ \t]*(input|output|inout|wire)[ \t]+(?:\[(\d+):(\d+)\][ \t]+)?(.*?);", re.M)


def read_netlist(path, module, library):
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^module[ \t]+%s\b.*?^endmodule" % module, text, re.M | re.S)
    if not match:
        raise SystemExit("chain files: no module %s in %s" % (module, path))
    body = match.group(0)
    level = Level(module)
    widths = {}
    for kind, high, low, names in DECLARATION.findall(body):
        for item in names.split(","):
            name = plain(item)
            if not name:
                continue
            if high:
                widths[name] = (int(high), int(low))
            if kind == "output":
                for bit in bits_of(name, widths):
                    level.output_ports[bit] = bit
            if kind in ("input", "output"):
                for bit in bits_of(name, widths):
                    level.port_nets[bit] = bit

    instances = []
    for cell, name, pins in INSTANCE.findall(body):
        if cell in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        name = plain(name)
        level.cells[name] = cell
        instances.append((name, cell, pins))
    for name, cell, pins in instances:
        for pin, connection in PIN.findall(pins):
            nets = expand(connection, widths)
            if len(nets) == 1 and pin in library.directions.get(cell, {}):
                pin_bits = [pin]
            else:
                pin_bits = bus_pins(library, cell, pin, len(nets))
            for pin_bit, net in zip(pin_bits, nets):
                if net is not None:
                    level.connect(library, name, pin_bit, net)
    return level


def bits_of(name, widths):
    if name not in widths:
        return [name]
    high, low = widths[name]
    step = -1 if high >= low else 1
    return ["%s[%d]" % (name, index) for index in range(high, low + step, step)]


def expand(connection, widths):
    """Bit nets of a connection, most significant first; None for a constant."""
    connection = connection.strip()
    if not connection:
        return []
    if connection.startswith("{"):
        result = []
        for item in split_concatenation(connection[1:-1]):
            result.extend(expand(item, widths))
        return result
    if re.match(r"\d*'[bh]", connection):
        size = int(connection.split("'")[0] or 1)
        return [None] * size
    part = re.fullmatch(r"([A-Za-z_][\w$]*)\[(\d+):(\d+)\]", connection)
    if part:
        name, high, low = part.group(1), int(part.group(2)), int(part.group(3))
        step = -1 if high >= low else 1
        return ["%s[%d]" % (name, index) for index in range(high, low + step, step)]
    return bits_of(plain(connection), widths)


def split_concatenation(text):
    items = []
    depth = 0
    current = ""
    for character in text:
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
        if character == "," and depth == 0:
            items.append(current)
            current = ""
        else:
            current += character
    items.append(current)
    return [item.strip() for item in items if item.strip()]


def bus_pins(library, cell, pin, count):
    """Bit pins of a bus pin, most significant first, from the cell's LEF."""
    pins = library.directions.get(cell, {})
    indices = sorted((int(name[len(pin) + 1:-1]) for name in pins
                      if name.startswith(pin + "[") and name.endswith("]")), reverse=True)
    if len(indices) != count:
        raise SystemExit("chain files: pin %s of %s has %d bits in the LEF, %d connected"
                         % (pin, cell, len(indices), count))
    return ["%s[%d]" % (pin, index) for index in indices]


def read_def(path, library):
    level = Level(os.path.basename(path))
    section = None
    net = None
    open_connections = False
    pending = []
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if not stripped:
                continue
            if section is None:
                head = stripped.split()
                if head[0] in ("COMPONENTS", "PINS", "NETS") and len(head) == 3:
                    section = head[0]
                continue
            if stripped.startswith("END ") and stripped.split()[1] == section:
                section = None
                continue
            if section == "COMPONENTS":
                if stripped.startswith("- "):
                    fields = stripped.split()
                    level.cells[plain(fields[1])] = fields[2]
            elif section == "PINS":
                if stripped.startswith("- "):
                    fields = stripped.split()
                    port = plain(fields[1])
                    level.port_nets[port] = plain(fields[fields.index("NET") + 1])
                    if "DIRECTION" in fields and fields[fields.index("DIRECTION") + 1] == "OUTPUT":
                        level.output_ports[port] = level.port_nets[port]
            elif section == "NETS":
                if stripped.startswith("- "):
                    net = plain(stripped.split()[1])
                    open_connections = True
                    stripped = stripped.split(None, 2)[2] if len(stripped.split(None, 2)) > 2 else ""
                if open_connections:
                    part, plus, _ = stripped.partition("+")
                    for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", part):
                        if instance != "PIN":
                            pending.append((plain(instance), plain(pin), net))
                    if plus or part.rstrip().endswith(";"):
                        open_connections = False
    for instance, pin, net in pending:
        if instance not in level.cells:
            raise SystemExit("chain files: net %s names unknown component %s" % (net, instance))
        level.connect(library, instance, pin, net)
    return level


# -----------------------------------------------------------------------------
# Tracing
# -----------------------------------------------------------------------------

class TraceError(Exception):
    pass


def successor(level, library, net, blocks):
    """The next chain element reached from a net through buffers and
    inverters: (kind, instance, input pin, inversion on the way)."""
    found = []
    pending = [(net, False)]
    seen = set()
    end_ports = level.ends()
    while pending:
        current, inverted = pending.pop()
        if current is None or current in seen:
            continue
        seen.add(current)
        if current in end_ports:
            found.append(("port", end_ports[current], None, inverted))
        for instance, pin in level.loads.get(current, []):
            cell = level.cells[instance]
            if cell in blocks:
                if pin.startswith("scan_in["):
                    found.append(("block", instance, pin, inverted))
                continue
            kind = library.kind(cell)
            if kind is None:
                continue
            if kind[0] == "link" and pin == kind[2]:
                output, inverts = next(iter(kind[1].items()))
                pending.append((level.drives.get((instance, output)), inverted != inverts))
            elif kind[0] == "flop" and pin == SCAN_INPUT:
                found.append(("flop", instance, pin, inverted))
            elif kind[0] == "latch" and pin == "D":
                found.append(("latch", instance, pin, inverted))
    if len(found) != 1:
        raise TraceError("%d chain elements reached from net %s" % (len(found), net))
    return found[0]


def trace(level, library, port, blocks, prefix=""):
    """Elements of the chain from one scan_in port to its scan_out port:
    dicts of instance, cell, input, output, inverts and kind."""
    elements = []
    net = level.port_nets.get(port)
    if net is None:
        raise TraceError("no port %s in %s" % (port, level.name))
    link_inversion = False
    while True:
        kind, instance, pin, inverted = successor(level, library, net, blocks)
        link_inversion = link_inversion != inverted
        if kind == "port":
            if link_inversion:
                raise TraceError("an odd number of inverters before %s" % instance)
            return elements, instance
        if link_inversion:
            raise TraceError("an odd number of inverters before %s" % instance)
        if kind == "block":
            inner, end = blocks[level.cells[instance]](pin)
            for element in inner:
                elements.append(dict(element, instance="%s%s/%s" % (prefix, instance, element["instance"])))
            net = level.drives.get((instance, end))
            if net is None:
                raise TraceError("%s/%s drives no net" % (instance, end))
            continue
        cell = level.cells[instance]
        outputs = library.kind(cell)[1]
        used = [output for output in outputs if level.drives.get((instance, output)) is not None]
        if len(used) != 1:
            raise TraceError("%s drives %d of its outputs" % (instance, len(used)))
        if kind == "latch" and not instance.startswith(LOCKUP_PREFIX):
            raise TraceError("latch %s on the chain is no lockup latch" % instance)
        elements.append({"instance": prefix + instance, "cell": cell, "input": pin, "output": used[0],
                         "inverts": outputs[used[0]], "kind": kind})
        net = level.drives[(instance, used[0])]


def trace_engine(engine, pipe, library):
    """Every engine chain through the pipes, by chain number."""
    pipe_cell = "mup_pipe"
    pipe_chains = {}

    def pipe_chain(pin):
        if pin not in pipe_chains:
            pipe_chains[pin] = trace(pipe, library, pin, {})
        elements, end = pipe_chains[pin]
        if end[len("scan_out"):] != pin[len("scan_in"):]:
            raise TraceError("pipe chain from %s ends at %s" % (pin, end))
        return elements, end

    chains = {}
    problems = []
    for chain in range(PIPE_CHAINS + TOP_CHAINS):
        try:
            elements, end = trace(engine, library, "scan_in[%d]" % chain, {pipe_cell: pipe_chain})
            if end != "scan_out[%d]" % chain:
                raise TraceError("ends at %s" % end)
            chains[chain] = elements
        except TraceError as error:
            problems.append("chain %d in %s: %s" % (chain, engine.name, error))
    return chains, pipe_chains, problems


def pipe_order(elements):
    order = []
    for element in elements:
        head = element["instance"].split("/")[0]
        if "/" in element["instance"] and (not order or order[-1] != head):
            order.append(head)
    return order


# -----------------------------------------------------------------------------
# Comparisons
# -----------------------------------------------------------------------------

def read_report(path):
    chains = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) >= 5 and fields[0].isdigit():
                chains[int(fields[0])] = (int(fields[1]), fields[2], plain(fields[3]), plain(fields[4]))
    if not chains:
        raise SystemExit("chain files: no chains in %s" % path)
    return chains


def read_gate_results(path):
    results = {}
    passed = False
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) >= 7 and fields[0].isdigit():
                results[int(fields[0])] = (fields[3], fields[5], " ".join(fields[6:]))
            if line.strip() == "GATE scan PASS":
                passed = True
    return results, passed


def same_netlist(copy, path, level):
    """Whether the gate-level run's copy is the netlist less its physical-only
    cells, with or without its idle spare groups."""
    with open(copy) as handle:
        copied = handle.read()
    with open(path) as handle:
        original = PHYSICAL_ONLY.sub("", handle.read())
    if copied == original:
        return True
    with contextlib.redirect_stdout(io.StringIO()):
        return copied == drop_idle_spares(original, level)


def parity(elements):
    inverted = False
    for element in elements:
        inverted = inverted != element["inverts"]
    return inverted


def scan_flops(level, library):
    return [name for name, cell in level.cells.items()
            if (library.kind(cell) or ("",))[0] == "flop" and not SPARE.match(name)]


def compare(options, netlist_chains, layout_chains, pipe_netlist, pipe_chains, engine_netlist):
    problems = []

    # Netlist and layout trace the same cells, pins and order
    for chain in range(PIPE_CHAINS + TOP_CHAINS):
        ours, theirs = netlist_chains.get(chain), layout_chains.get(chain)
        if ours is None or theirs is None:
            continue
        if len(ours) != len(theirs):
            problems.append("chain %d: %d cells in the netlist, %d in the layout" % (chain, len(ours), len(theirs)))
            continue
        for position, (mine, other) in enumerate(zip(ours, theirs), 1):
            if mine != other:
                problems.append("chain %d: cell %d is %s in the netlist, %s in the layout"
                                % (chain, position, mine["instance"], other["instance"]))
                break

    # Pipe order, and every scan flop on exactly one chain
    for chain in range(PIPE_CHAINS):
        if chain in netlist_chains and pipe_order(netlist_chains[chain]) != PIPES:
            problems.append("chain %d passes the pipes in the order %s"
                            % (chain, " ".join(pipe_order(netlist_chains[chain]))))
    counted = {}
    for elements in netlist_chains.values():
        for element in elements:
            if element["kind"] == "flop":
                counted[element["instance"]] = counted.get(element["instance"], 0) + 1
    twice = [name for name, count in counted.items() if count > 1]
    expected = set(scan_flops(engine_netlist, options.library))
    expected.update("%s/%s" % (pipe, name) for pipe in PIPES for name in scan_flops(pipe_netlist, options.library))
    if twice:
        problems.append("%d scan flops on two chains, first %s" % (len(twice), twice[0]))
    if set(counted) != expected:
        problems.append("%d scan flops on no chain, first %s"
                        % (len(expected - set(counted)), sorted(expected - set(counted))[:1]))

    # Stitching reports: flop count, parity and end flops of each level's chains
    for report_path, chains, first, level in ((options.pipe_report, pipe_chains, 0, "pipe"),
                                              (options.engine_report, None, PIPE_CHAINS, "engine")):
        report = read_report(report_path)
        count = PIPE_CHAINS if level == "pipe" else TOP_CHAINS
        for chain in range(first, first + count):
            if level == "pipe":
                traced = chains.get("scan_in[%d]" % chain, ([], None))[0]
            else:
                traced = netlist_chains.get(chain, [])
            flops = [element for element in traced if element["kind"] == "flop"]
            if chain not in report:
                problems.append("%s chain %d is not in the stitching report" % (level, chain))
                continue
            reported, inverts, first_flop, last_flop = report[chain]
            names = [element["instance"].split("/")[-1] for element in flops]
            if len(flops) != reported:
                problems.append("%s chain %d: %d flops traced, %d reported" % (level, chain, len(flops), reported))
            elif (names[0], names[-1]) != (first_flop, last_flop):
                problems.append("%s chain %d: end flops %s and %s, reported %s and %s"
                                % (level, chain, names[0], names[-1], first_flop, last_flop))
            if ("yes" if parity(flops) else "no") != inverts:
                problems.append("%s chain %d: inversion %s, reported %s"
                                % (level, chain, "yes" if parity(flops) else "no", inverts))

    # Gate-level scan run on the same netlists: length and inversion measured
    # from the shift record
    for name, path in (("mup_engine.v", options.engine_netlist), ("mup_pipe.v", options.pipe_netlist)):
        copy = os.path.join(options.gate_dir, name)
        if not os.path.exists(copy):
            problems.append("no gate-level netlist %s" % copy)
        elif not same_netlist(copy, path, name[:-2]):
            problems.append("the gate-level scan run used another %s than %s" % (name, path))
    results_path = os.path.join(options.gate_dir, "scan_chains.txt")
    if not os.path.exists(results_path):
        problems.append("no gate-level scan results %s" % results_path)
        return problems
    results, passed = read_gate_results(results_path)
    if not passed:
        problems.append("the gate-level scan run did not pass")
    for chain, elements in sorted(netlist_chains.items()):
        if chain not in results:
            problems.append("chain %d is not in the gate-level scan results" % chain)
            continue
        measured, observed, _ = results[chain]
        length = sum(element["kind"] == "flop" for element in elements)
        if measured != str(length):
            problems.append("chain %d: %d flops traced, %s shift cycles measured" % (chain, length, measured))
        if observed != ("yes" if parity(elements) else "no"):
            problems.append("chain %d: inversion %s traced, %s observed"
                            % (chain, "yes" if parity(elements) else "no", observed))
    return problems


# -----------------------------------------------------------------------------
# Chain files
# -----------------------------------------------------------------------------

def write_chain(path, chain, elements, run, generator):
    flops = sum(element["kind"] == "flop" for element in elements)
    latches = sum(element["kind"] == "latch" for element in elements)
    width = max(len(element["instance"]) for element in elements)
    cell_width = max(len(element["cell"]) for element in elements)
    with open(path, "w") as handle:
        handle.write("# chain      %d\n" % chain)
        handle.write("# scan_in    scan_in[%d]\n" % chain)
        handle.write("# scan_out   scan_out[%d]\n" % chain)
        handle.write("# length     %d cells (%d scan flops, %d lockup latch%s)\n"
                     % (len(elements), flops, latches, "" if latches == 1 else "es"))
        handle.write("# inverts    %s\n" % ("yes" if parity(elements) else "no"))
        handle.write("# generator  %s\n" % generator)
        handle.write("# generated from the routed layout of run %s; do not edit\n" % run)
        handle.write("#\n")
        handle.write("# %-*s  %-*s  %-5s  %-6s  %-7s  %s\n"
                     % (width - 2, "instance", cell_width, "cell", "input", "output", "inverts", "lockup"))
        for element in elements:
            handle.write("%-*s  %-*s  %-5s  %-6s  %-7s  %s\n"
                         % (width, element["instance"], cell_width, element["cell"], element["input"],
                            element["output"], "yes" if element["inverts"] else "no",
                            "lockup" if element["kind"] == "latch" else "-"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--engine-def", required=True)
    parser.add_argument("--pipe-def", required=True)
    parser.add_argument("--engine-netlist", required=True)
    parser.add_argument("--pipe-netlist", required=True)
    parser.add_argument("--engine-report", required=True)
    parser.add_argument("--pipe-report", required=True)
    parser.add_argument("--pipe-lef", required=True)
    parser.add_argument("--gate-dir", required=True, help="folder of the gate-level scan run")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--out", default="handoff/scan")
    options = parser.parse_args()

    lefs = sorted(glob.glob(os.path.join(options.platform, "lef", "asap7sc7p5t_28_*_1x_*.lef")))
    lefs += sorted(glob.glob(os.path.join(options.platform, "lef", "fakeram*.lef")))
    lefs.append(options.pipe_lef)
    libraries = sorted(glob.glob(os.path.join(options.platform, "lib", "NLDM", "asap7sc7p5t_SEQ_*VT_TT_*.lib")))
    libraries += sorted(glob.glob(os.path.join(options.platform, "lib", "NLDM", "asap7sc7p5t_INVBUF_*VT_TT_*.lib.gz")))
    if len(libraries) != 6 or len(lefs) < 4:
        raise SystemExit("chain files: cell views missing under %s" % options.platform)
    library = Library(lefs, libraries)
    options.library = library

    pipe_netlist = read_netlist(options.pipe_netlist, "mup_pipe", library)
    engine_netlist = read_netlist(options.engine_netlist, "mup_engine", library)
    pipe_layout = read_def(options.pipe_def, library)
    engine_layout = read_def(options.engine_def, library)

    netlist_chains, pipe_chains, problems = trace_engine(engine_netlist, pipe_netlist, library)
    layout_chains, _, layout_problems = trace_engine(engine_layout, pipe_layout, library)
    problems += layout_problems
    problems += compare(options, netlist_chains, layout_chains, pipe_netlist, pipe_chains, engine_netlist)

    if problems:
        for problem in problems[:30]:
            print("chain files: " + problem)
        print("chain files: FAIL %d problems" % len(problems))
        sys.exit(1)

    os.makedirs(options.out, exist_ok=True)
    generator = "tests/gate/chain_files.py"
    for chain, elements in sorted(netlist_chains.items()):
        write_chain(os.path.join(options.out, "chain_%02d.txt" % chain), chain, elements, options.run, generator)
    lengths = sorted({sum(element["kind"] == "flop" for element in elements)
                      for elements in netlist_chains.values()})
    print("chain files: %d chains written to %s, %s scan flops a chain; netlists, layouts, stitching reports "
          "and the gate-level scan run agree" % (len(netlist_chains), options.out,
                                                  " to ".join(str(value) for value in (lengths[0], lengths[-1]))))


if __name__ == "__main__":
    main()
