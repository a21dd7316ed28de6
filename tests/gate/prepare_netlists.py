#!/usr/bin/env python3
# =============================================================================
# prepare_netlists.py   Simulation copies of the gate netlists and cell models
# =============================================================================

import argparse
import os
import re
import sys

import gate_netlist

PHYSICAL_ONLY = re.compile(r"^[ \t]*(TAPCELL|FILLER|FILLERxp5|DECAP\w*)_ASAP7_75t_\w+[ \t]+\S+[ \t]*\(\s*\);[ \t]*\n",
                           re.M)
CELL_FILES = ["AO_RVT_TT_201020", "INVBUF_RVT_TT_201020", "OA_RVT_TT_201020",
              "SEQ_RVT_TT_220101", "SIMPLE_RVT_TT_201020"]


def instance_pattern(name):
    """Start of an instance statement by its (possibly escaped) name."""
    if name.startswith("\\"):
        spelled = re.escape(name) + r"[ \t]"
    else:
        spelled = re.escape(name) + r"\b"
    return re.compile(r"^([ \t]*[A-Za-z_][\w$]*[ \t]+)" + spelled + r"[ \t]*\((.*?)\);", re.M | re.S)


def module_span(text, name):
    match = re.search(r"^module[ \t]+" + re.escape(name) + r"\b.*?^endmodule", text, re.M | re.S)
    if not match:
        sys.exit("prepare: module %s not found" % name)
    return match.start(), match.end()


def replace_pin(text, instance, pin, new):
    """Connection of one pin replaced, the old connection returned."""
    match = instance_pattern(instance).search(text)
    if not match:
        sys.exit("prepare: instance %s not found" % instance)
    body = match.group(2)
    found = re.search(r"\." + pin + r"\(\s*(.*?)\s*\)(?=\s*,|\s*$)", body, re.S)
    if not found:
        sys.exit("prepare: pin %s of %s not found" % (pin, instance))
    old = found.group(1)
    body = body[:found.start(1)] + new + body[found.end(1):]
    start, end = match.span(2)
    return text[:start] + body + text[end:], old


def spelled(net):
    return net + " " if net.startswith("\\") else net


# -----------------------------------------------------------------------------
# Faults for the negative runs
# -----------------------------------------------------------------------------

def swap_scan(text, module_name, chains, positions, outputs):
    """Scan inputs of two flops of different chains exchanged."""
    start, end = module_span(text, module_name)
    body = text[start:end]
    module = gate_netlist.Module(module_name, body)
    traced = gate_netlist.Chains(module, outputs)
    picked = []
    for chain, position in zip(chains, positions):
        flops = traced.chain_flops("scan_in[%d]" % chain)
        picked.append(flops[position])
    first, second = picked
    body, first_net = replace_pin(body, first, "SI", "GATE_SWAP_PLACEHOLDER")
    body, second_net = replace_pin(body, second, "SI", first_net)
    body, _ = replace_pin(body, first, "SI", second_net)
    print("prepare: scan inputs of %s and %s exchanged" % (first, second))
    return text[:start] + body + text[end:]


def stick_pin(text, module_name, instance, pin, bit, value):
    """One output bit of an instance disconnected and its net tied."""
    start, end = module_span(text, module_name)
    body = text[start:end]
    module = gate_netlist.Module(module_name, body)
    connection = None
    for cell, name, pins in module.instances:
        if name == instance:
            connection = pins.get(pin)
    if connection is None:
        sys.exit("prepare: %s.%s not found in %s" % (instance, pin, module_name))
    nets = module.bits(connection)
    index = 0 if bit is None else len(nets) - 1 - bit
    net = nets[index]
    nets[index] = "gate_stuck_open"
    rebuilt = "{" + ", ".join(spelled(item) for item in nets) + "}" if len(nets) > 1 else spelled(nets[0])
    body, _ = replace_pin(body, instance, pin, rebuilt)
    tie = "TIEHIx1_ASAP7_75t_R gate_stuck_tie (.H(%s));" % spelled(net) if value \
        else "TIELOx1_ASAP7_75t_R gate_stuck_tie (.L(%s));" % spelled(net)
    body = re.sub(r"^endmodule", " wire gate_stuck_open;\n %s\nendmodule" % tie, body, flags=re.M)
    print("prepare: %s.%s%s (net %s) stuck at %d" % (instance, pin, "" if bit is None else "[%d]" % bit,
                                                     net, value))
    return text[:start] + body + text[end:]


# -----------------------------------------------------------------------------
# Spare groups
# -----------------------------------------------------------------------------

# An idle spare group is left out of the copies: each of its cells has every
# pin on the group's tie net, so it cannot reach any other net. The simulator
# spends about 100 times as long on the tied flops without timing checks
# (4,692 shift cycles took 390 s, against 5 s without the groups). A group
# with any cell on another net, as after a metal-only change, stays whole.
SPARE_INSTANCE = re.compile(r"^[ \t]*[A-Za-z_]\w*[ \t]+(spare_g(\d+)_\w+)[ \t]*\((.*?)\);[ \t]*\n", re.M | re.S)


def drop_idle_spares(text, level):
    members = {}
    for match in SPARE_INSTANCE.finditer(text):
        members.setdefault(match.group(2), []).append(match)
    dropped_groups = 0
    dropped_cells = 0
    kept = []
    spans = []
    for group, matches in sorted(members.items(), key=lambda item: int(item[0])):
        tie_net = "spare_g%s_tie_low" % group
        pin_count = 0
        idle = True
        for match in matches:
            connections = re.findall(r"\.(\w+)\(\s*(.*?)\s*\)", match.group(3), re.S)
            if not connections or any(net != tie_net for _, net in connections):
                idle = False
            pin_count += len(connections)
        references = len(re.findall(r"(?<![\w\\])" + tie_net + r"\b", text))
        # Each pin, and the one wire declaration
        if idle and references == pin_count + 1:
            spans.extend(match.span() for match in matches)
            dropped_groups += 1
            dropped_cells += len(matches)
        else:
            kept.append(group)
    for start, end in sorted(spans, reverse=True):
        text = text[:start] + text[end:]
    text = re.sub(r"^[ \t]*wire[ \t]+spare_g(\d+)_tie_low;[ \t]*\n",
                  lambda match: "" if match.group(1) not in kept else match.group(0), text, flags=re.M)
    print("prepare: %s, %d idle spare groups (%d cells) left out, %d kept%s"
          % (level, dropped_groups, dropped_cells, len(kept), (" (" + " ".join(kept) + ")") if kept else ""))
    return text


# Files are rewritten only when they change, so that a compiled model is not
# rebuilt for nothing
def write_if_changed(path, text):
    if os.path.exists(path):
        with open(path) as handle:
            if handle.read() == text:
                return
    with open(path, "w") as handle:
        handle.write(text)


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pipe", required=True)
    parser.add_argument("--engine", required=True)
    parser.add_argument("--cells", required=True, help="folder of the kit's RVT cell models")
    parser.add_argument("--models", nargs="*", default=[], help="macro models, for their pin directions")
    parser.add_argument("--out", required=True)
    parser.add_argument("--swap-scan", metavar="CHAIN:POS,CHAIN:POS",
                        help="pipe flops whose scan inputs are exchanged")
    parser.add_argument("--stuck-pin", metavar="MODULE/INSTANCE/PIN[BIT]=VALUE")
    parser.add_argument("--keep-spares", action="store_true", help="idle spare groups simulated too")
    parser.add_argument("--stuck-net", metavar="MODULE/NET=VALUE", help="the driver of a net stuck")
    options = parser.parse_args()

    os.makedirs(options.out, exist_ok=True)
    cell_paths = [os.path.join(options.cells, "asap7sc7p5t_%s.v" % name) for name in CELL_FILES]

    texts = {}
    for level, path in (("mup_pipe", options.pipe), ("mup_engine", options.engine)):
        with open(path) as handle:
            texts[level] = PHYSICAL_ONLY.sub("", handle.read())
        if not options.keep_spares:
            texts[level] = drop_idle_spares(texts[level], level)

    outputs = gate_netlist.read_model_outputs(cell_paths + options.models)
    outputs = gate_netlist.with_threshold_copies(outputs)
    outputs["mup_pipe"] = {gate_netlist.net_name(name) for line in
                           re.findall(r"^[ \t]*output[ \t]+(?:\[\d+:\d+\][ \t]+)?(.*?);", texts["mup_pipe"], re.M)
                           for name in gate_netlist.split_list(line)}

    if options.swap_scan:
        places = [item.split(":") for item in options.swap_scan.split(",")]
        texts["mup_pipe"] = swap_scan(texts["mup_pipe"], "mup_pipe", [int(c) for c, _ in places],
                                      [int(p) for _, p in places], outputs)

    if options.stuck_pin:
        target, value = options.stuck_pin.rsplit("=", 1)
        module_name, instance, pin = target.split("/")
        bit = None
        indexed = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
        if indexed:
            pin, bit = indexed.group(1), int(indexed.group(2))
        if not instance.startswith("\\") and "." in instance:
            instance = "\\" + instance
        texts[module_name] = stick_pin(texts[module_name], module_name, instance, pin, bit, int(value))

    if options.stuck_net:
        target, value = options.stuck_net.rsplit("=", 1)
        module_name, net = target.split("/", 1)
        start, end = module_span(texts[module_name], module_name)
        module = gate_netlist.Module(module_name, texts[module_name][start:end])
        chains = gate_netlist.Chains(module, outputs)
        drivers = [key for key, driven in chains.driven.items() if driven == net]
        if len(drivers) != 1:
            sys.exit("prepare: net %s has %d drivers" % (net, len(drivers)))
        instance, pin = drivers[0]
        indexed = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
        bit = None
        if indexed:
            pin, bit = indexed.group(1), int(indexed.group(2))
        texts[module_name] = stick_pin(texts[module_name], module_name, instance, pin, bit, int(value))

    # Cell models for every threshold the netlists use
    used = set()
    for text in texts.values():
        used.update(re.findall(r"_ASAP7_75t_(R|L|SL)\b", text))
    cells = []
    for threshold in sorted(used):
        for path in cell_paths:
            with open(path) as source:
                cells.append(source.read().replace("_ASAP7_75t_R", "_ASAP7_75t_" + threshold))
    write_if_changed(os.path.join(options.out, "cells.v"), "\n".join(cells))
    for level, text in texts.items():
        write_if_changed(os.path.join(options.out, level + ".v"), text)
    print("prepare: thresholds %s, netlists in %s" % (" ".join(sorted(used)), options.out))


if __name__ == "__main__":
    main()
