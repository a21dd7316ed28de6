#!/usr/bin/env python3
# =============================================================================
# scan_chains.py        Chain lengths from netlist, report and shift record
# =============================================================================

import argparse
import sys

import gate_netlist

PIPES = 4
PIPE_CHAINS = 16
TOP_CHAINS = 8
WINDOW = 64


def plain(name):
    return name.lstrip("\\").replace("\\[", "[").replace("\\]", "]")


def read_report(path):
    """Flop count and end flops of each chain."""
    chains = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) >= 5 and fields[0].isdigit():
                chains[int(fields[0])] = (int(fields[1]), plain(fields[3]), plain(fields[4]))
    return chains


def read_record(path):
    """Per-chain strings of scan_in and scan_out, one character a cycle."""
    inputs = []
    outputs = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 2:
                inputs.append(fields[0])
                outputs.append(fields[1])
    width = len(inputs[0]) if inputs else 0
    # Bit 0 is the last character of each row
    chains_in = ["".join(row[width - 1 - k] for row in inputs) for k in range(width)]
    chains_out = ["".join(row[width - 1 - k] for row in outputs) for k in range(width)]
    return chains_in, chains_out


def measure(stream_in, stream_out):
    """Smallest lag and polarity at which scan_out repeats scan_in to the end."""
    cycles = len(stream_in)
    flipped = {"0": "1", "1": "0"}
    for lag in range(0, cycles - WINDOW + 1):
        first = stream_out[lag]
        if first not in "01":
            continue
        inverted = first != stream_in[0]
        matched = True
        for m in range(lag, cycles):
            want = flipped[stream_in[m - lag]] if inverted else stream_in[m - lag]
            if stream_out[m] != want:
                matched = False
                break
        if matched:
            return lag, int(inverted)
    return None, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pipe", required=True)
    parser.add_argument("--engine", required=True)
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro models")
    parser.add_argument("--pipe-report", required=True)
    parser.add_argument("--engine-report", required=True)
    parser.add_argument("--record", required=True)
    options = parser.parse_args()

    outputs = gate_netlist.with_threshold_copies(gate_netlist.read_model_outputs(options.models))
    pipe = gate_netlist.Chains(gate_netlist.read_modules(options.pipe)["mup_pipe"], outputs)
    engine = gate_netlist.Chains(gate_netlist.read_modules(options.engine)["mup_engine"], outputs,
                                 {"mup_pipe": pipe})
    pipe_report = read_report(options.pipe_report)
    engine_report = read_report(options.engine_report)
    chains_in, chains_out = read_record(options.record)

    failures = []

    # Flops off the chains or without scan_en
    chained = set()
    for chain in range(PIPE_CHAINS):
        chained.update(pipe.trace("scan_in[%d]" % chain)["flops"])
    loose_pipe = len(set(pipe.scan_flops()) - chained)
    chained = set()
    for chain in range(PIPE_CHAINS, PIPE_CHAINS + TOP_CHAINS):
        chained.update(engine.trace("scan_in[%d]" % chain)["flops"])
    loose_top = len(set(engine.scan_flops()) - chained)
    enable_faults = len(pipe.enable_faults()) + len(engine.enable_faults())
    print("FIGURE scan_flops_pipe %d" % len(pipe.scan_flops()))
    print("FIGURE scan_flops_top %d" % len(engine.scan_flops()))
    print("FIGURE scan_flops_unchained %d" % (loose_pipe + loose_top))
    print("FIGURE scan_enable_faults %d" % enable_faults)
    if loose_pipe + loose_top:
        failures.append("%d scan flops on no chain" % (loose_pipe + loose_top))
    if enable_faults:
        failures.append("%d scan flops whose SE does not follow scan_en" % enable_faults)

    # Every engine chain
    print("%-6s %-8s %-8s %-8s %-9s %-9s %s" % ("chain", "netlist", "report", "measured", "inverts",
                                               "observed", "result"))
    for chain in range(PIPE_CHAINS + TOP_CHAINS):
        traced = engine.trace("scan_in[%d]" % chain)
        problems = []
        if chain < PIPE_CHAINS:
            level, level_chains = pipe, pipe_report
            reported = PIPES * pipe_report[chain][0] if chain in pipe_report else None
        else:
            level, level_chains = engine, engine_report
            reported = engine_report[chain][0] if chain in engine_report else None
        if chain in level_chains:
            flops = level.trace("scan_in[%d]" % chain)["flops"]
            if not flops or (plain(flops[0]), plain(flops[-1])) != level_chains[chain][1:]:
                problems.append("end flops differ from the report")
        if "error" in traced:
            problems.append("netlist trace: " + traced["error"])
        elif traced["end"] != "scan_out[%d]" % chain:
            problems.append("ends at " + traced["end"])
        if reported is None:
            problems.append("not in the stitching report")
        elif traced["length"] != reported:
            problems.append("netlist %d flops, report %d" % (traced["length"], reported))
        lag, inverted = (None, None)
        if chain < len(chains_in):
            lag, inverted = measure(chains_in[chain], chains_out[chain])
        if lag is None:
            unknown = chains_out[chain][traced["length"]:].count("x") if chain < len(chains_out) else 0
            problems.append("scan_out never follows scan_in (%d unknown bits after the chain filled)"
                            % unknown)
        else:
            if lag != traced["length"]:
                problems.append("measured %d cycles, netlist %d" % (lag, traced["length"]))
            if inverted != traced["parity"]:
                problems.append("polarity %s, netlist %s" % ("inverted" if inverted else "true",
                                                            "inverted" if traced["parity"] else "true"))
        print("%-6d %-8d %-8s %-8s %-9s %-9s %s" % (
            chain, traced["length"], reported if reported is not None else "-",
            lag if lag is not None else "-", "yes" if traced["parity"] else "no",
            "-" if inverted is None else ("yes" if inverted else "no"),
            "ok" if not problems else "; ".join(problems)))
        print("FIGURE scan_chain_%d_length %s" % (chain, lag if lag is not None else "none"))
        if problems:
            failures.append("chain %d: %s" % (chain, "; ".join(problems)))

    if failures:
        print("GATE scan FAIL %d problems, first: %s" % (len(failures), failures[0]))
        sys.exit(1)
    print("GATE scan PASS")


if __name__ == "__main__":
    main()
