# =============================================================================
# gate_netlist.py       Structural netlist reader shared by the gate scripts
# =============================================================================

import re

INSTANCE = re.compile(r"^[ \t]*([A-Za-z_][\w$]*)[ \t]+(\\\S+[ \t]|[A-Za-z_][\w$]*)[ \t]*\((.*?)\);",
                      re.M | re.S)
PIN = re.compile(r"\.([A-Za-z_]\w*)\(\s*(.*?)\s*\)(?=\s*,|\s*$)", re.S)
DECLARATION = re.compile(r"^[ \t]*(input|output|inout|wire)[ \t]+(?:\[(\d+):(\d+)\][ \t]+)?(.*?);", re.M)
MODULE = re.compile(r"^module[ \t]+(\w+).*?^endmodule", re.M | re.S)
MODEL_PORTS = re.compile(r"^module[ \t]+(\w+)[ \t]*\((.*?)\);(.*?)^endmodule", re.M | re.S)

BUFFERS = re.compile(r"^(BUF|HB)")
INVERTERS = re.compile(r"^(INV|CKINV)")

# Spare cells stand outside the chains by design, so they are left out of
# the scan flops by name
SPARE = re.compile(r"^\\?spare_g\d+_")


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return "\\" + text[1:].strip()
    return re.sub(r"\s+", "", text)


def split_list(text):
    return [part for part in (item.strip() for item in text.split(",")) if part]


# -----------------------------------------------------------------------------
# Netlist module
# -----------------------------------------------------------------------------

class Module:
    def __init__(self, name, text):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = []
        for match in DECLARATION.finditer(text):
            kind, high, low, names = match.groups()
            for item in split_list(names):
                name = net_name(item)
                if high is not None:
                    self.widths[name] = (int(high), int(low))
                if kind != "wire":
                    self.ports[name] = kind
        for match in INSTANCE.finditer(text):
            cell, instance, body = match.groups()
            if cell in ("module", "input", "output", "inout", "wire", "assign"):
                continue
            pins = {}
            for pin in PIN.finditer(body):
                pins[pin.group(1)] = pin.group(2)
            self.instances.append((cell, net_name(instance), pins))

    def bits(self, expression):
        """Nets of a connection, most significant first."""
        expression = expression.strip()
        if not expression:
            return []
        if expression.startswith("{"):
            result = []
            for item in split_list(expression[1:-1]):
                result.extend(self.bits(item))
            return result
        name = net_name(expression)
        if name in self.widths:
            high, low = self.widths[name]
            step = -1 if high >= low else 1
            return ["%s[%d]" % (name, index) for index in range(high, low + step, step)]
        return [name]


def read_modules(path):
    with open(path) as handle:
        text = handle.read()
    return {match.group(1): Module(match.group(1), match.group(0)) for match in MODULE.finditer(text)}


# -----------------------------------------------------------------------------
# Cell pin directions
# -----------------------------------------------------------------------------

def read_model_outputs(paths):
    """Output pins of every model module, by module name."""
    outputs = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in MODEL_PORTS.finditer(text):
            name, header, body = match.groups()
            found = set()
            for line in re.finditer(r"^\s*output\s+(?:logic\s+|reg\s+|wire\s+)?(?:\[[^\]]*\]\s*)?([^;]*);",
                                    body, re.M):
                found.update(net_name(item) for item in split_list(line.group(1)))
            for line in re.finditer(r"output\s+(?:logic\s+|reg\s+|wire\s+)?(?:\[[^\]]*\]\s*)?(\w+)", header):
                found.add(line.group(1))
            outputs[name] = found
    return outputs


def with_threshold_copies(outputs):
    """The kit models RVT only; LVT and SLVT cells share their pins."""
    result = dict(outputs)
    for name, pins in outputs.items():
        if name.endswith("_ASAP7_75t_R"):
            for threshold in ("L", "SL"):
                result[name[:-1] + threshold] = pins
    return result


# -----------------------------------------------------------------------------
# Scan chain tracing
# -----------------------------------------------------------------------------

class Chains:
    """Scan chains of one level, traced from each scan_in bit."""

    def __init__(self, module, outputs, blocks=None):
        self.module = module
        self.blocks = blocks or {}
        self.loads = {}
        self.driven = {}
        self.instances = {}
        for cell, name, pins in module.instances:
            self.instances[name] = (cell, pins)
            cell_outputs = self.block_outputs(cell) if cell in self.blocks else outputs.get(cell)
            if cell_outputs is None and not pins:
                continue
            if cell_outputs is None:
                raise SystemExit("chains: no model for cell %s" % cell)
            for pin, connection in pins.items():
                nets = module.bits(connection)
                for offset, net in enumerate(nets):
                    pin_bit = pin if len(nets) == 1 else "%s[%d]" % (pin, len(nets) - 1 - offset)
                    if pin in cell_outputs:
                        self.driven[(name, pin_bit)] = net
                    else:
                        self.loads.setdefault(net, []).append((name, pin_bit))

    def block_outputs(self, cell):
        block = self.blocks[cell].module
        return {name for name, kind in block.ports.items() if kind == "output"}

    def output_net(self, instance, pin):
        return self.driven.get((instance, pin))

    def stops(self, net):
        """Next chain elements reached from a net through buffers and inverters."""
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            current, parity = pending.pop()
            if current in seen or current is None:
                continue
            seen.add(current)
            if current.startswith("scan_out[") and self.module.ports.get(current.split("[")[0]) == "output":
                found.append(("port", current, None, parity))
            for instance, pin in self.loads.get(current, []):
                cell, _ = self.instances[instance]
                if BUFFERS.match(cell):
                    pending.append((self.output_net(instance, "Y"), parity))
                elif INVERTERS.match(cell):
                    pending.append((self.output_net(instance, "Y"), parity ^ 1))
                elif cell.startswith("SDF") and pin == "SI":
                    found.append(("flop", instance, "QN", parity ^ 1))
                elif cell.startswith("DLL") and pin == "D":
                    found.append(("latch", instance, "Q", parity))
                elif cell in self.blocks and pin.startswith("scan_in["):
                    found.append(("block", instance, pin, parity))
        return found

    def trace(self, start):
        """Flops, inversion and end port of the chain from one scan_in bit."""
        net = start
        flops = []
        parity = 0
        latches = 0
        while True:
            found = self.stops(net)
            if len(found) != 1:
                return {"error": "%d successors after %s" % (len(found), flops[-1] if flops else start),
                        "flops": flops, "length": len(flops), "parity": parity, "latches": latches}
            kind, instance, pin, step = found[0]
            parity ^= step
            if kind == "port":
                return {"end": instance, "flops": flops, "length": len(flops), "parity": parity,
                        "latches": latches}
            if kind == "flop":
                flops.append(instance)
                net = self.output_net(instance, pin)
            elif kind == "latch":
                latches += 1
                net = self.output_net(instance, pin)
            else:
                cell, _ = self.instances[instance]
                inner = self.blocks[cell].trace(pin)
                if "error" in inner:
                    return dict(inner, error="%s in %s" % (inner["error"], instance))
                flops.extend("%s/%s" % (instance, flop) for flop in inner["flops"])
                parity ^= inner["parity"]
                latches += inner["latches"]
                net = self.output_net(instance, inner["end"])
            if net is None:
                return {"error": "open output after %s" % instance, "flops": flops,
                        "length": len(flops), "parity": parity, "latches": latches}

    def chain_flops(self, start):
        return self.trace(start)["flops"]

    def scan_flops(self):
        return [name for name, (cell, _) in self.instances.items()
                if cell.startswith("SDF") and not SPARE.match(name)]

    def enable_faults(self, port="scan_en"):
        """Scan flops whose SE does not follow scan_en through buffers and inverter pairs."""
        parity = {}
        pending = [(port, 0)]
        while pending:
            net, inverted = pending.pop()
            if net is None or net in parity:
                continue
            parity[net] = inverted
            for instance, pin in self.loads.get(net, []):
                cell, _ = self.instances[instance]
                if BUFFERS.match(cell):
                    pending.append((self.output_net(instance, "Y"), inverted))
                elif INVERTERS.match(cell):
                    pending.append((self.output_net(instance, "Y"), inverted ^ 1))
        faults = []
        for name in self.scan_flops():
            _, pins = self.instances[name]
            nets = self.module.bits(pins.get("SE", ""))
            if len(nets) != 1 or parity.get(nets[0]) != 0:
                faults.append(name)
        return faults
