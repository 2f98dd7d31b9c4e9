#!/usr/bin/env python3
# =============================================================================
# scan_chains.py    Scan chain lengths and polarities of a placed netlist
# =============================================================================

import argparse
import collections
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[(){}\[\]:;,.=]")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_[RL]$")
INVERTER = re.compile(r"^INV\w*_ASAP7_75t_[RL]$")
SCAN_PORT = re.compile(r"^scan_(in|out)\[(\d+)\]$")


class Module:
    def __init__(self, name):
        self.name = name
        self.widths = {}
        self.directions = {}
        self.instances = {}
        self.sinks = collections.defaultdict(list)

    def bits(self, name):
        msb, lsb = self.widths.get(name, (None, None))
        if msb is None:
            return [name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


class Instance:
    def __init__(self, master, name):
        self.master = master
        self.name = name
        self.pins = {}


def plain(token):
    return token[1:] if token.startswith("\\") else token


# -----------------------------------------------------------------------------
# Netlist reader
# -----------------------------------------------------------------------------
def parse_expression(tokens, position, module):
    token = tokens[position]
    if token == "{":
        bits = []
        position += 1
        while tokens[position] != "}":
            part, position = parse_expression(tokens, position, module)
            bits += part
            if tokens[position] == ",":
                position += 1
        return bits, position + 1
    if "'" in token or token.isdigit():
        width = int(token.split("'")[0]) if "'" in token else 32
        return [f"const:{token}"] * width, position + 1
    name = plain(token)
    position += 1
    if position < len(tokens) and tokens[position] == "[" and not token.startswith("\\"):
        first = int(tokens[position + 1])
        if tokens[position + 2] == ":":
            last = int(tokens[position + 3])
            step = -1 if first >= last else 1
            return [f"{name}[{index}]" for index in range(first, last + step, step)], position + 5
        return [f"{name}[{first}]"], position + 3
    return module.bits(name), position


def read_netlist(path):
    with open(path) as handle:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", handle.read(), flags=re.DOTALL)
    tokens = TOKEN.findall(text)
    modules = {}
    module = None
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "module":
            module = Module(plain(tokens[position + 1]))
            modules[module.name] = module
            position = tokens.index(";", position) + 1
        elif token == "endmodule":
            module = None
            position += 1
        elif token in ("input", "output", "inout", "wire"):
            end = tokens.index(";", position)
            words = tokens[position + 1:end]
            width = (None, None)
            if words and words[0] == "[":
                width = (int(words[1]), int(words[3]))
                words = words[5:]
            for word in words:
                if word != ",":
                    module.widths[plain(word)] = width
                    if token != "wire":
                        module.directions[plain(word)] = token
            position = end + 1
        elif token == "assign":
            end = tokens.index(";", position)
            equal = tokens.index("=", position)
            left, _ = parse_expression(tokens, position + 1, module)
            right, _ = parse_expression(tokens, equal + 1, module)
            for target, source in zip(left, right):
                module.sinks[source].append(("assign", target))
            position = end + 1
        else:
            instance = Instance(token, plain(tokens[position + 1]))
            position += 3
            while tokens[position] != ")":
                if tokens[position] == ",":
                    position += 1
                    continue
                pin = tokens[position + 1]
                position += 3
                bits = []
                if tokens[position] != ")":
                    bits, position = parse_expression(tokens, position, module)
                position += 1
                instance.pins[pin] = bits
            position = tokens.index(";", position) + 1
            module.instances[instance.name] = instance
            for pin, bits in instance.pins.items():
                for index, bit in enumerate(bits):
                    module.sinks[bit].append((instance.name, pin, len(bits) - 1 - index if len(bits) > 1 else None))
    return modules


# -----------------------------------------------------------------------------
# Chain trace
# -----------------------------------------------------------------------------
def scan_flop(instance):
    return "SI" in instance.pins and ("QN" in instance.pins or "Q" in instance.pins)


def next_links(module, start, parity, blocks):
    """Every scan input, block scan input or scan output reached from a net
    through buffers and inverters alone."""
    found = []
    queue = collections.deque([(start, parity)])
    seen = set()
    while queue:
        net, phase = queue.popleft()
        if net in seen:
            continue
        seen.add(net)
        port = SCAN_PORT.match(net)
        if port and port.group(1) == "out" and module.directions.get("scan_out") == "output":
            found.append(("port", net, phase))
        for sink in module.sinks.get(net, []):
            if sink[0] == "assign":
                queue.append((sink[1], phase))
                continue
            instance = module.instances[sink[0]]
            pin, bit = sink[1], sink[2]
            if instance.master in blocks and pin == "scan_in":
                found.append(("block", (instance, bit), phase))
            elif scan_flop(instance) and pin == "SI":
                found.append(("flop", instance, phase))
            elif pin == "A" and (BUFFER.match(instance.master) or INVERTER.match(instance.master)):
                output = instance.pins.get("Y", [])
                if output:
                    queue.append((output[0], phase ^ bool(INVERTER.match(instance.master))))
    return found


def trace(module, start, blocks, block_chains):
    """Follow one chain from a scan input port to a scan output port."""
    net, parity = start, 0
    flops = 0
    inverting = 0
    crossings = []
    while True:
        links = next_links(module, net, parity, blocks)
        if len(links) != 1:
            what = "no scan input or output" if not links else f"{len(links)} scan inputs"
            raise ValueError(f"{module.name} chain from {start}: {what} after net {net} ({flops} flops)")
        kind, target, phase = links[0]
        inverting += phase ^ parity
        if kind == "port":
            return {"end": target, "flops": flops, "invert": phase, "inverting": inverting,
                    "crossings": crossings}
        if kind == "flop":
            flops += 1
            if "QN" in target.pins and target.pins["QN"]:
                net, parity = target.pins["QN"][0], phase ^ 1
                inverting += 1
            elif "Q" in target.pins and target.pins["Q"]:
                net, parity = target.pins["Q"][0], phase
            else:
                raise ValueError(f"{module.name} chain from {start}: flop {target.name} drives nothing")
        else:
            instance, bit = target
            inner = block_chains[instance.master][f"scan_in[{bit}]"]
            crossings.append((instance.name, bit, inner["flops"]))
            out_bit = int(SCAN_PORT.match(inner["end"]).group(2))
            outputs = instance.pins["scan_out"]
            net = outputs[len(outputs) - 1 - out_bit]
            parity = phase ^ inner["invert"]
            inverting += inner["inverting"]
        if flops > len(module.instances):
            raise ValueError(f"{module.name} chain from {start} loops")


def chain_report(path):
    flops = {}
    with open(path) as handle:
        header = handle.readline().split()
        if header[:5] != ["chain", "clock", "in", "out", "flops"]:
            raise ValueError(f"{path}: unexpected header {header}")
        for line in handle:
            words = line.split()
            if not words:
                continue
            if len(words) < 5 or not words[4].isdigit():
                raise ValueError(f"{path}: unreadable line '{line.strip()}'")
            flops[words[2]] = (words[3], int(words[4]))
    return flops


def trace_all(module, report, blocks, block_chains):
    chains = {}
    for bit in sorted(module.bits("scan_in"), key=lambda name: int(SCAN_PORT.match(name).group(2))):
        chain = trace(module, bit, blocks, block_chains)
        index = SCAN_PORT.match(bit).group(2)
        if chain["end"] != f"scan_out[{index}]":
            raise ValueError(f"{module.name}: {bit} ends at {chain['end']}")
        reported_out, reported = report.get(bit, (chain["end"], 0))
        if reported_out != chain["end"] or reported != chain["flops"]:
            raise ValueError(f"{module.name}: {bit} has {chain['flops']} flops of its own in the netlist, "
                             f"the chain report {reported} to {reported_out}")
        chains[bit] = chain
    missing = set(report) - set(chains)
    if missing:
        raise ValueError(f"{module.name}: reported chains not in the netlist: {sorted(missing)}")
    return chains


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist and write the "
                                                 "lengths and polarities for the shift simulation.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--report", required=True, help="chain report of the level")
    parser.add_argument("--block", action="append", default=[], metavar="MODULE=NETLIST=REPORT")
    parser.add_argument("--out", required=True, help="SystemVerilog include to write")
    arguments = parser.parse_args()

    try:
        block_chains = {}
        for item in arguments.block:
            name, netlist, report = item.split("=")
            block = read_netlist(netlist)[name]
            block_chains[name] = trace_all(block, chain_report(report), set(), {})
        modules = read_netlist(arguments.netlist)
        if arguments.top not in modules:
            raise ValueError(f"{arguments.netlist} has no module {arguments.top}")
        top = modules[arguments.top]
        chains = trace_all(top, chain_report(arguments.report), set(block_chains), block_chains)
    except (ValueError, KeyError, IndexError, OSError) as error:
        print(f"scan_chains: {error}")
        return 1

    print(f"{'chain':<14} {'out':<14} {'flops':>6} {'inverting':>10} {'polarity':>9}  through")
    lengths = []
    inverts = []
    for bit, chain in chains.items():
        total = chain["flops"] + sum(flops for _, _, flops in chain["crossings"])
        through = ", ".join(f"{name} chain {bit_index}" for name, bit_index, _ in chain["crossings"])
        print(f"{bit:<14} {chain['end']:<14} {total:>6} {chain['inverting']:>10} "
              f"{'inverted' if chain['invert'] else 'true':>9}  {through or '-'}")
        if chain["inverting"] % 2 != chain["invert"]:
            print(f"scan_chains: {bit}: inverting links and polarity disagree")
            return 1
        lengths.append(total)
        inverts.append(chain["invert"])

    with open(arguments.out, "w") as out:
        out.write(f"// Scan chains of {arguments.top}, written by scripts/scan_chains.py\n")
        out.write(f"localparam int CHAINS = {len(lengths)};\n")
        out.write(f"localparam int LENGTH [CHAINS] = '{{{', '.join(str(value) for value in lengths)}}};\n")
        out.write(f"localparam bit INVERT [CHAINS] = '{{{', '.join(str(value) for value in inverts)}}};\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
