#!/usr/bin/env python3
import argparse
import collections
import re
import sys

SCAN_FLOP = re.compile(r"^SDF\w*_ASAP7_75t_\w+$")
REPEATER = re.compile(r"^(BUF|HB|INV|CKINV)\w*_ASAP7_75t_\w+$")
INVERTING = re.compile(r"^(INV|CKINV)")
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
DECLARATION = re.compile(rf"^(input|output|inout|wire)\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", re.S)
INSTANCE = re.compile(rf"^({IDENTIFIER})\s+({IDENTIFIER})\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(rf"\.({IDENTIFIER})\s*\(\s*((?:[^()]|\([^()]*\))*?)\s*\)", re.S)


class Broken(Exception):
    pass


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}        # name -> direction
        self.widths = {}       # bus name -> (msb, lsb)
        self.instances = []    # (master, name, {pin: [bits]})

    def bits(self, expression):
        """The single-bit nets of a connection, most significant first."""
        expression = expression.strip()
        if not expression:
            return []
        if expression.startswith("{"):
            inner = expression[1:-1]
            return [bit for part in split_top(inner) for bit in self.bits(part)]
        if re.match(r"^\d+'[bBhHdD]", expression):
            size = int(expression.split("'")[0])
            return ["<constant>"] * size
        match = re.match(rf"^({IDENTIFIER})\s*(?:\[\s*(\d+)\s*(?::\s*(\d+)\s*)?\])?$", expression)
        if match is None:
            raise Broken(f"{self.name}: connection {expression[:60]!r} is not understood")
        name = clean(match[1])
        if match[2] is None:
            if name in self.widths:
                msb, lsb = self.widths[name]
                step = -1 if msb >= lsb else 1
                return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
            return [name]
        if match[3] is None:
            return [f"{name}[{match[2]}]"]
        msb, lsb = int(match[2]), int(match[3])
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def split_top(text):
    parts, depth, start = [], 0, 0
    for index, char in enumerate(text):
        depth += char == "{"
        depth -= char == "}"
        if char == "," and depth == 0:
            parts.append(text[start:index])
            start = index + 1
    parts.append(text[start:])
    return [part for part in parts if part.strip()]


def read_netlists(paths):
    modules = {}
    for path in paths:
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
        for match in re.finditer(rf"\bmodule\s+({IDENTIFIER})(.*?)\bendmodule\b", text, re.S):
            module = Module(clean(match[1]))
            statements = match[2].split(";")[1:]
            for statement in statements:
                statement = statement.strip()
                if not statement:
                    continue
                declaration = DECLARATION.match(statement)
                if declaration:
                    for name in declaration[4].split(","):
                        name = clean(name)
                        if declaration[2] is not None:
                            module.widths[name] = (int(declaration[2]), int(declaration[3]))
                        if declaration[1] != "wire":
                            module.ports[name] = declaration[1]
                    continue
                if statement.startswith("assign"):
                    left, right = statement[len("assign"):].split("=", 1)
                    module.instances.append(("<assign>", f"assign {left.strip()}", {"A": right, "Y": left}))
                    continue
                instance = INSTANCE.match(statement)
                if instance is None:
                    raise Broken(f"module {module.name}: statement {statement[:80]!r} is not understood")
                pins = {clean(pin): value for pin, value in CONNECTION.findall(instance[3])}
                module.instances.append((clean(instance[1]), clean(instance[2]), pins))
            modules[module.name] = module
    # Connections become bit lists once every module's widths are known.
    for module in modules.values():
        module.instances = [(master, name, {pin: module.bits(value) for pin, value in pins.items()})
                            for master, name, pins in module.instances]
    return modules


class Tracer:
    def __init__(self, modules):
        self.modules = modules
        self.loads = {}
        self.by_name = {}

    def load_map(self, module):
        """For each net, the instance pins that read it."""
        if module.name not in self.loads:
            loads = collections.defaultdict(list)
            for master, name, pins in module.instances:
                sub = self.modules.get(master)
                for pin, bits in pins.items():
                    if sub is not None:
                        if sub.ports.get(pin) == "input":
                            for offset, bit in enumerate(bits):
                                loads[bit].append((master, name, pin, len(bits) - 1 - offset))
                    elif master == "<assign>" and pin == "A":
                        for offset, bit in enumerate(bits):
                            loads[bit].append((master, name, "A", offset))
                    elif pin in ("A", "SI") and bits:
                        loads[bits[0]].append((master, name, pin, 0))
            self.loads[module.name] = loads
        return self.loads[module.name]

    def pins_of(self, module, instance_name):
        if module.name not in self.by_name:
            self.by_name[module.name] = {name: (master, pins) for master, name, pins in module.instances}
        found = self.by_name[module.name].get(instance_name)
        if found is None:
            raise Broken(f"{module.name}: no instance {instance_name}")
        return found

    def next_stop(self, module, net):
        """The chain's next flop, block or port behind a net, through repeaters: (kind, load, inversions)."""
        stops = []
        queue = [(net, 0)]
        visited = set()
        while queue:
            current, parity = queue.pop()
            if current in visited:
                continue
            visited.add(current)
            if re.match(r"^scan_out(\[\d+\])?$", current) and module.ports.get("scan_out") == "output":
                stops.append(("port", current, parity))
            for load in self.load_map(module).get(current, []):
                master, name, pin, bit = load
                if master == "<assign>":
                    queue.append((self.pins_of(module, name)[1]["Y"][bit], parity))
                elif master in self.modules:
                    if pin.startswith("scan_in"):
                        stops.append(("block", load, parity))
                elif SCAN_FLOP.match(master):
                    if pin == "SI":
                        stops.append(("flop", load, parity))
                elif REPEATER.match(master):
                    output = self.pins_of(module, name)[1].get("Y")
                    if output:
                        queue.append((output[0], parity ^ bool(INVERTING.match(master))))
        return stops

    def trace(self, module, net, prefix=""):
        """Follows a chain from a net to a scan output port: returns (port bit, flops, inversions)."""
        flops = inversions = 0
        seen = set()
        while True:
            if net in seen:
                raise Broken(f"{module.name}: the chain loops at {net}")
            seen.add(net)
            stops = self.next_stop(module, net)
            if len(stops) != 1:
                names = " ".join(str(stop[1][1] if stop[0] != "port" else stop[1]) for stop in stops[:4])
                raise Broken(f"{module.name}: net {prefix}{net} reaches {len(stops)} chain stops ({names or 'none'}), not one")
            kind, load, parity = stops[0]
            inversions += parity
            if kind == "port":
                return load, flops, inversions
            master, name, pin, bit = load
            _, pins = self.pins_of(module, name)
            if kind == "block":
                sub = self.modules[master]
                inner = f"{pin}[{bit}]" if pin in sub.widths else pin
                out_net, inner_flops, inner_inversions = self.trace(sub, inner, f"{prefix}{name}/")
                flops += inner_flops
                inversions += inner_inversions
                out_port = re.sub(r"\[\d+\]$", "", out_net)
                out_bit = int(re.search(r"\[(\d+)\]$", out_net)[1]) if out_net != out_port else 0
                bits = pins.get(out_port)
                if not bits:
                    raise Broken(f"{module.name}: {prefix}{name}/{out_port} is unconnected")
                net = bits[len(bits) - 1 - out_bit]
            else:
                flops += 1
                output = pins.get("QN")
                inversions += output is not None
                output = output or pins.get("Q")
                if not output:
                    raise Broken(f"{module.name}: scan flop {prefix}{name} drives nothing")
                net = output[0]


def scan_flops(modules, name):
    total = 0
    for master, _, _ in modules[name].instances:
        if master in modules:
            total += scan_flops(modules, master)
        elif SCAN_FLOP.match(master):
            total += 1
    return total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlists", nargs="+", help="the stitched netlist, and those of its hardened blocks")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", help="chain table to write: chain, length, inverted")
    args = parser.parse_args()

    try:
        modules = read_netlists(args.netlists)
        if args.top not in modules:
            raise Broken(f"no module {args.top} in {' '.join(args.netlists)}")
        top = modules[args.top]
        if "scan_in" not in top.widths and "scan_in" not in top.ports:
            raise Broken(f"{args.top} has no scan_in port")
        msb, lsb = top.widths.get("scan_in", (0, 0))
        chains = []
        tracer = Tracer(modules)
        for chain in range(min(msb, lsb), max(msb, lsb) + 1):
            start = f"scan_in[{chain}]" if "scan_in" in top.widths else "scan_in"
            end, length, inversions = tracer.trace(top, start)
            wanted = f"scan_out[{chain}]" if "scan_out" in top.widths else "scan_out"
            if end != wanted:
                raise Broken(f"{start} ends at {end}, not at {wanted}")
            chains.append((chain, length, inversions % 2))
    except (OSError, Broken) as error:
        print(f"FAIL  scan_chains: {error}")
        return 1

    counted = sum(length for _, length, _ in chains)
    flops = scan_flops(modules, args.top)
    for chain, length, inverted in chains:
        print(f"chain {chain}: {length} flops, {'inverted' if inverted else 'same polarity'}")
    if args.out:
        with open(args.out, "w") as out:
            for chain, length, inverted in chains:
                out.write(f"{chain} {length} {inverted}\n")
    ok = all(length > 0 for _, length, _ in chains) and counted == flops
    print(f"{'PASS' if ok else 'FAIL'}  scan_chains: {len(chains)} chains hold {counted} of the {flops} scan flops below {args.top}")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
