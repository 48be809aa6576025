#!/usr/bin/env python3
import argparse
import glob
import re
import sys

SCAN_FLOP = re.compile(r"^SDFHx\d+_ASAP7_75t_")
BUFFER = re.compile(r"^(BUFx|HB\d+xp)\w*_ASAP7_75t_")
INVERTER = re.compile(r"^(INVx|CKINVDCx)\w*_ASAP7_75t_")
CLOCK_GATE = re.compile(r"^ICGx\d+_ASAP7_75t_")
NON_SCAN = re.compile(r"^(DFF|DHL|DLL|SDFL)\w*_ASAP7_75t_")
PARTITION = "lds_partition"


class ScanError(Exception):
    pass


# VERILOG READING
def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def net_name(token):
    token = token.strip()
    if token.startswith("\\"):
        token = token[1:]
    return token.strip()


def split_top(text):
    parts = []
    depth = 0
    start = 0
    for index, char in enumerate(text):
        if char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        elif char == "," and depth == 0:
            parts.append(text[start:index])
            start = index + 1
    parts.append(text[start:])
    return [part for part in parts if part.strip()]


def output_pins(paths):
    outputs = {}
    ranges = {}
    for path in paths:
        text = strip_comments(open(path).read())
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, flags=re.S):
            name, body = match.group(1), match.group(2)
            pins = set()
            for declaration in re.finditer(r"\b(input|output|inout)\b\s*(?:wire|reg)?\s*(\[\s*\d+\s*:\s*\d+\s*\])?\s*([\w\s,]+?)(?=;|\)|\b(?:input|output|inout)\b)", body):
                direction, bus, names = declaration.groups()
                for pin in re.findall(r"\w+", names):
                    if pin in ("wire", "reg"):
                        continue
                    if direction == "output":
                        pins.add(pin)
                    if bus:
                        msb, lsb = re.findall(r"\d+", bus)
                        ranges.setdefault(name, {})[pin] = (int(msb), int(lsb))
            outputs[name] = pins
    return outputs, ranges


class Netlist:
    def __init__(self, path, module, outputs, ranges):
        text = strip_comments(open(path).read())
        match = re.search(r"\bmodule\s+" + module + r"\b(.*?)\bendmodule\b", text, flags=re.S)
        if not match:
            raise ScanError(f"{path} holds no module {module}")
        body = match.group(1)
        self.module = module
        self.cells = {}
        self.pins = {}
        self.drivers = {}
        self.inputs = set()

        for declaration in re.finditer(r"\binput\b\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]+);", body):
            _, msb, lsb, names = declaration.groups()
            for name in re.findall(r"[\w\\\[\]$.]+", names):
                if msb is None:
                    self.inputs.add(net_name(name))
                else:
                    for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                        self.inputs.add(f"{net_name(name)}[{bit}]")

        for assignment in re.finditer(r"\bassign\s+(\S+)\s*=\s*(\S+)\s*;", body):
            self.drivers[net_name(assignment.group(1))] = ("assign", net_name(assignment.group(2)))

        statements = re.finditer(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;\s*$", body, flags=re.S | re.M)
        for statement in statements:
            cell, instance, connections = statement.group(1), net_name(statement.group(2)), statement.group(3)
            if cell in ("input", "output", "inout", "wire", "assign", "module"):
                continue
            self.cells[instance] = cell
            pins = {}
            for pin in re.finditer(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", connections):
                name, value = pin.group(1), pin.group(2).strip()
                if not value:
                    continue
                if value.startswith("{"):
                    bits = [net_name(bit) for bit in split_top(value.strip()[1:-1])]
                    msb, lsb = ranges.get(cell, {}).get(name, (len(bits) - 1, 0))
                    step = -1 if msb >= lsb else 1
                    for offset, bit in enumerate(bits):
                        pins[f"{name}[{msb + step * offset}]"] = bit
                else:
                    pins[name] = net_name(value)
            self.pins[instance] = pins
            if cell not in outputs:
                raise ScanError(f"no model for cell {cell} (instance {instance})")
            for pin, net in pins.items():
                if pin.split("[")[0] in outputs[cell]:
                    self.drivers[net] = (instance, pin)

    def driver(self, net):
        if net in self.inputs:
            return ("port", net)
        if net not in self.drivers:
            raise ScanError(f"net {net} in {self.module} has no driver")
        return self.drivers[net]

    def clock_source(self, net):
        for _ in range(256):
            if net is None:
                return None
            source, through = self.driver(net)
            if source == "port":
                return through
            if source == "assign":
                net = through
                continue
            cell = self.cells[source]
            if CLOCK_GATE.match(cell):
                net = self.pins[source].get("CLK")
            elif BUFFER.match(cell) or INVERTER.match(cell):
                net = self.pins[source].get("A")
            else:
                return None
        return None


# CHAIN TRACING
def trace_back(netlist, net, lower=None):
    # Each net has one driver, so the chain is walked from its output back to the input port it starts from.
    flops = []
    inversions = 0
    seen = set()
    for _ in range(100000):
        source, through = netlist.driver(net)
        if source == "port":
            return list(reversed(flops)), inversions, through
        if source == "assign":
            net = through
            continue
        cell = netlist.cells[source]
        if SCAN_FLOP.match(cell):
            if source in seen:
                raise ScanError(f"{netlist.module}: scan path loops at {source}")
            seen.add(source)
            flops.append((netlist, source))
            inversions += 1
            net = netlist.pins[source].get("SI")
        elif BUFFER.match(cell):
            net = netlist.pins[source].get("A")
        elif INVERTER.match(cell):
            inversions += 1
            net = netlist.pins[source].get("A")
        elif cell == PARTITION and lower is not None:
            inner, inner_inversions, inner_input = trace_back(lower, through)
            if not re.fullmatch(r"scan_out\[\d+\]", through) or inner_input != through.replace("scan_out", "scan_in"):
                raise ScanError(f"{source}: scan path enters at {through} and leaves at {inner_input}")
            flops.extend((lower, flop, source) for _, flop in reversed(inner))
            inversions += inner_inversions
            net = netlist.pins[source].get(inner_input)
        else:
            raise ScanError(f"{netlist.module}: scan path passes through {cell} {source} at {net}")
        if net is None:
            raise ScanError(f"{netlist.module}: scan path ends on an unconnected pin of {source}")
    raise ScanError(f"{netlist.module}: scan path does not end")


def flop_domain(top, entry):
    netlist, flop = entry[0], entry[1]
    port = netlist.clock_source(netlist.pins[flop].get("CLK"))
    if len(entry) == 2 or port is None:
        return port
    return top.clock_source(top.pins[entry[2]].get(port))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=["partition", "top"], required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--partition-netlist")
    parser.add_argument("--cells", required=True)
    parser.add_argument("--models", required=True)
    parser.add_argument("--expected", required=True)
    arguments = parser.parse_args()

    model_files = glob.glob(f"{arguments.cells}/*.v") + glob.glob(f"{arguments.models}/*.v")
    module = "lds_top" if arguments.level == "top" else PARTITION
    try:
        if arguments.level == "top":
            model_files.append(arguments.partition_netlist)
        outputs, ranges = output_pins(model_files)

        # Cells of every threshold voltage share the models of the regular one.
        for name in list(outputs):
            for flavor in ("L", "SL"):
                outputs.setdefault(re.sub(r"_R$", "_" + flavor, name), outputs[name])

        lower = Netlist(arguments.partition_netlist, PARTITION, outputs, ranges) if arguments.level == "top" else None
        netlist = Netlist(arguments.netlist, module, outputs, ranges)

        chains = sorted(int(re.search(r"\d+", port).group()) for port in netlist.inputs if re.fullmatch(r"scan_in\[\d+\]", port))
        if not chains or chains != list(range(len(chains))):
            raise ScanError(f"{module} has scan_in bits {chains[:3]}..., not 0 upwards")

        rows = []
        chained = set()
        for chain in chains:
            flops, inversions, reached = trace_back(netlist, f"scan_out[{chain}]", lower)
            if reached != f"scan_in[{chain}]":
                raise ScanError(f"scan_out[{chain}] is fed from {reached}, not scan_in[{chain}]")
            if not flops:
                raise ScanError(f"chain {chain} holds no flops")
            domains = {flop_domain(netlist, entry) for entry in flops}
            if len(domains) != 1 or None in domains:
                raise ScanError(f"chain {chain} is clocked from {sorted(str(domain) for domain in domains)}")
            for entry in flops:
                key = (entry[0].module, entry[1], entry[2] if len(entry) == 3 else "")
                if key in chained:
                    raise ScanError(f"flop {entry[1]} is on two chains")
                chained.add(key)
            rows.append((chain, domains.pop(), len(flops), inversions % 2))

        # COVERAGE
        for level in (netlist, lower):
            plain = sorted(instance for instance, cell in (level.cells.items() if level else []) if NON_SCAN.match(cell))
            if plain:
                raise ScanError(f"{len(plain)} sequential cells of {level.module} have no scan input, such as {plain[0]}")
        flop_count = sum(1 for cell in netlist.cells.values() if SCAN_FLOP.match(cell))
        partitions = [instance for instance, cell in netlist.cells.items() if cell == PARTITION]
        if lower is not None:
            flop_count += len(partitions) * sum(1 for cell in lower.cells.values() if SCAN_FLOP.match(cell))
        if flop_count != len(chained):
            raise ScanError(f"{flop_count - len(chained)} of {flop_count} scan flops are on no chain")
    except (ScanError, OSError) as error:
        print(f"SCAN TRACE FAIL {error}")
        return 1

    with open(arguments.expected, "w") as expected:
        for chain, domain, length, polarity in rows:
            ring = 1 if domain == "ring_clk" else 0
            expected.write(f"{(ring << 17) | (polarity << 16) | length:08x}\n")
    print(f"{'chain':>5}  {'clock':<8}  {'length':>6}  polarity")
    for chain, domain, length, polarity in rows:
        print(f"{chain:>5}  {domain:<8}  {length:>6}  {'inverted' if polarity else 'true'}")
    print(f"traced {len(rows)} chains, {len(chained)} flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
