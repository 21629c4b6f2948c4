#!/usr/bin/env python3

import argparse
import itertools
import json
import os
import re
import subprocess
import sys
from collections import defaultdict

# GATES
# Yosys turns each Liberty function into these gates when it flattens the cells.
GATES = {
    "$_BUF_": (("A",), lambda a: a),
    "$_NOT_": (("A",), lambda a: 1 - a),
    "$_AND_": (("A", "B"), lambda a, b: a & b),
    "$_NAND_": (("A", "B"), lambda a, b: 1 - (a & b)),
    "$_OR_": (("A", "B"), lambda a, b: a | b),
    "$_NOR_": (("A", "B"), lambda a, b: 1 - (a | b)),
    "$_XOR_": (("A", "B"), lambda a, b: a ^ b),
    "$_XNOR_": (("A", "B"), lambda a, b: 1 - (a ^ b)),
    "$_ANDNOT_": (("A", "B"), lambda a, b: a & (1 - b)),
    "$_ORNOT_": (("A", "B"), lambda a, b: a | (1 - b)),
    "$_MUX_": (("A", "B", "S"), lambda a, b, s: b if s else a),
    "$_NMUX_": (("A", "B", "S"), lambda a, b, s: 1 - (b if s else a)),
    "$_AOI3_": (("A", "B", "C"), lambda a, b, c: 1 - ((a & b) | c)),
    "$_OAI3_": (("A", "B", "C"), lambda a, b, c: 1 - ((a | b) & c)),
    "$_AOI4_": (("A", "B", "C", "D"), lambda a, b, c, d: 1 - ((a & b) | (c & d))),
    "$_OAI4_": (("A", "B", "C", "D"), lambda a, b, c, d: 1 - ((a | b) & (c | d))),
}

FLOP = re.compile(r"DFFHQNx\d+_ASAP7")


def settle(function, values):
    """Output of a gate whose inputs are 0, 1 or None (unknown); None unless the known inputs decide it."""
    open_inputs = [index for index, value in enumerate(values) if value is None]
    outputs = set()
    for choice in itertools.product((0, 1), repeat=len(open_inputs)):
        trial = list(values)
        for index, bit in zip(open_inputs, choice):
            trial[index] = bit
        outputs.add(function(*trial))
        if len(outputs) > 1:
            return None
    return outputs.pop()


def matters(function, values, position):
    """Whether the input at position can change the output, given the known inputs."""
    open_inputs = [index for index, value in enumerate(values) if value is None and index != position]
    for choice in itertools.product((0, 1), repeat=len(open_inputs)):
        trial = list(values)
        for index, bit in zip(open_inputs, choice):
            trial[index] = bit
        trial[position] = 0
        low = function(*trial)
        trial[position] = 1
        if function(*trial) != low:
            return True
    return False


# NETLIST
def flatten(netlist, json_path):
    lib_dir = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lib/NLDM")
    commands = []
    for vt in ("L", "R", "SL"):
        for family in ("AO", "OA", "SIMPLE"):
            commands.append(f"read_liberty -ignore_miss_func {lib_dir}/asap7sc7p5t_{family}_{vt}VT_SS_nldm_211120.lib.gz")
        commands.append(f"read_liberty -ignore_miss_func {lib_dir}/asap7sc7p5t_INVBUF_{vt}VT_SS_nldm_220122.lib.gz")
        commands.append(f"read_liberty -lib {lib_dir}/asap7sc7p5t_SEQ_{vt}VT_SS_nldm_220123.lib")
    commands.append(f"read_liberty -lib {lib_dir}/fakeregfile_128x64.lib")
    commands.append(f"read_verilog {netlist}")
    commands.append("setattr -mod -unset keep_hierarchy")
    commands.append("hierarchy -top hollyhock_kf")
    commands.append("flatten")
    commands.append(f"write_json {json_path}")
    subprocess.run(["yosys", "-q", "-l", json_path + ".log", "-p", "; ".join(commands)], check=True)


def register_name(cell_name):
    """RTL name of a flop instance, with the Yosys cell type suffix taken off."""
    name = cell_name.replace("\\", "")
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


def analyse(design):
    top = design["modules"]["hollyhock_kf"]
    gates = []
    flops = {}
    sinks = []
    driver = {}
    for name, cell in top["cells"].items():
        kind = cell["type"]
        pins = cell["connections"]
        if kind in GATES:
            inputs = [pins[port][0] for port in GATES[kind][0]]
            gates.append((GATES[kind][1], inputs, pins["Y"][0]))
            driver[pins["Y"][0]] = len(gates) - 1
        elif FLOP.match(kind):
            flops[register_name(name)] = (pins["D"][0], pins["QN"][0], pins["CLK"][0])
        elif kind.startswith("$scopeinfo"):
            continue
        else:
            directions = cell.get("port_directions", {})
            if not directions:
                sys.exit(f"idle_registers: no ports known for {kind} ({name})")
            sinks.extend(bit for port, bits in pins.items() if directions[port] != "output" for bit in bits)

    readers = defaultdict(list)
    for index, (_, inputs, _) in enumerate(gates):
        for bit in inputs:
            readers[bit].append(index)

    # CONSTANT PROPAGATION
    # A flop is taken as holding v when its D settles to v with every such flop at its value and its own
    # output at v. That covers a tied D as well as a reset or an enable that only ever loads v.
    value = {"0": 0, "1": 1}
    held = {}

    def propagate(start_bits):
        work = list(start_bits)
        while work:
            bit = work.pop()
            for index in readers[bit]:
                function, inputs, output = gates[index]
                if output in value:
                    continue
                result = settle(function, [value.get(item) for item in inputs])
                if result is not None:
                    value[output] = result
                    work.append(output)

    propagate([bit for bit in list(readers) if bit in value])

    def assume(bit, guess):
        """Constants that follow from the one bit at guess, on top of the current ones."""
        overlay = {bit: guess}
        work = [bit]
        while work:
            item = work.pop()
            for index in readers[item]:
                function, inputs, output = gates[index]
                if output in value or output in overlay:
                    continue
                known = [overlay[source] if source in overlay else value.get(source) for source in inputs]
                result = settle(function, known)
                if result is not None:
                    overlay[output] = result
                    work.append(output)
        return overlay

    changed = True
    while changed:
        changed = False
        for name, (d_bit, qn_bit, _) in flops.items():
            if name in held:
                continue
            d_value = value.get(d_bit)
            kind = "tied"
            if d_value is None:
                kind = "holds"
                guesses = [guess for guess in (0, 1) if assume(qn_bit, 1 - guess).get(d_bit) == guess]
                if not guesses:
                    continue
                d_value = guesses[0]
                if len(guesses) == 2:
                    kind = "never loads"
            held[name] = (d_value, kind)
            if kind != "never loads" and qn_bit not in value:
                value[qn_bit] = 1 - d_value
                propagate([qn_bit])
            changed = True

    # LOADS
    # A bit is live when it can change a port, an SRAM or clock gate input, or the D of a live flop that
    # does not hold one value.
    live = set()
    work = [bit for port in top["ports"].values() if port["direction"] != "input" for bit in port["bits"]]
    work.extend(sinks)
    flop_by_output = {qn_bit: name for name, (_, qn_bit, _) in flops.items()}
    while work:
        bit = work.pop()
        if bit in live or bit in ("0", "1", "x", "z"):
            continue
        live.add(bit)
        if bit in value:
            continue
        if bit in driver:
            function, inputs, _ = gates[driver[bit]]
            known = [value.get(item) for item in inputs]
            for position, source in enumerate(inputs):
                if known[position] is None and matters(function, known, position):
                    work.append(source)
        elif bit in flop_by_output:
            name = flop_by_output[bit]
            if name not in held:
                work.append(flops[name][0])
                work.append(flops[name][2])

    unloaded = sorted(name for name, (_, qn_bit, _) in flops.items() if qn_bit not in live and name not in held)
    return flops, held, unloaded


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--keep", required=True)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    json_path = os.path.join(args.work, "flat.json")
    flatten(os.path.abspath(args.netlist), json_path)
    with open(json_path) as handle:
        design = json.load(handle)
    flops, held, unloaded = analyse(design)

    keep = []
    with open(args.keep) as handle:
        for line in handle:
            line = line.strip()
            if line and not line.startswith("#"):
                pattern, reason = line.split(None, 1)
                # Only * is special, since register names hold brackets.
                expression = ".*".join(re.escape(part) for part in pattern.split("*"))
                keep.append((re.compile(expression + "$"), reason))

    found = [(name, held[name][1] if held[name][1] == "never loads" else f"{held[name][1]} {held[name][0]}")
             for name in sorted(held)]
    found += [(name, "unloaded") for name in unloaded]
    found.sort()
    failed = 0
    for name, finding in found:
        reason = next((why for pattern, why in keep if pattern.match(name)), None)
        if reason is None:
            failed += 1
            print(f"FAIL {name}: {finding}")
        else:
            print(f"KEEP {name}: {finding} ({reason})")

    tied = sum(1 for kind in held.values() if kind[1] == "tied")
    print(f"flops {len(flops)}, tied {tied}, holding {len(held) - tied}, unloaded {len(unloaded)}")
    print(f"idle registers {len(found)}, kept {len(found) - failed}, not on the keep list {failed}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
