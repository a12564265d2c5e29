import argparse
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)
DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1"}
# A chain may pass buffers, inverters and delay cells between its flops. Every SDFH flop inverts too (QN only).
PASSING = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTING = re.compile(r"^(INV|CKINV)")
# Setup repair can hang a scan input at the far end of a busy net's buffer tree, up to 30 cells deep in the
# 128-channel tile's pin strip, as the floorplan check also allows.
DEPTH_LIMIT = 64


class Module:
    def __init__(self, name):
        self.name = name
        self.widths = {}
        self.ports = []
        self.instances = []  # (cell, name, {pin bit: net})
        self.assigns = []  # (target net, source net)


def tokens(text):
    for token in TOKEN.findall(text):
        if not token.startswith(("//", "/*")):
            yield token


def parse_range(stream, position):
    """A [msb:lsb] range at position, as (msb, lsb, next position), or None."""
    if stream[position] != "[":
        return None
    close = stream.index("]", position)
    inside = stream[position + 1:close]
    if len(inside) == 3 and inside[1] == ":":
        return int(inside[0]), int(inside[2]), close + 1
    return int(inside[0]), int(inside[0]), close + 1


def bits(name, msb, lsb):
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def expression(module, stream, position):
    """The bits of a connection, most significant first, and the position after it."""
    token = stream[position]
    if token == "{":
        found = []
        position += 1
        while stream[position] != "}":
            part, position = expression(module, stream, position)
            found += part
            if stream[position] == ",":
                position += 1
        return found, position + 1
    if token == ")":
        return [], position
    if re.match(r"\d+'", token):
        width = int(token.split("'")[0])
        return ["constant"] * width, position + 1
    name = token
    position += 1
    selected = parse_range(stream, position)
    if selected:
        msb, lsb, position = selected
        return bits(name, msb, lsb), position
    if name in module.widths and module.widths[name] is not None:
        return bits(name, *module.widths[name]), position
    return [name], position


def parse(text, modules):
    stream = list(tokens(text))
    position = 0
    while position < len(stream):
        if stream[position] != "module":
            position += 1
            continue
        module = Module(stream[position + 1])
        position = stream.index(";", position) + 1
        while stream[position] != "endmodule":
            word = stream[position]
            if word in DECLARATIONS:
                position += 1
                selected = parse_range(stream, position)
                width = None
                if selected:
                    msb, lsb, position = selected
                    width = (msb, lsb)
                while stream[position] != ";":
                    if stream[position] != ",":
                        module.widths[stream[position]] = width
                        if word in {"input", "output", "inout"}:
                            module.ports.append((word, stream[position], width))
                    position += 1
                position += 1
            elif word == "assign":
                end = stream.index(";", position)
                equals = stream.index("=", position)
                target, _ = expression(module, stream, position + 1)
                source, _ = expression(module, stream, equals + 1)
                module.assigns += list(zip(target, source))
                position = end + 1
            else:
                cell = word
                position += 1
                if stream[position] == "#":
                    depth = 0
                    while True:
                        depth += {"(": 1, ")": -1}.get(stream[position], 0)
                        position += 1
                        if depth == 0 and stream[position - 1] == ")":
                            break
                name = stream[position]
                position += 2
                pins = {}
                while stream[position] != ")":
                    if stream[position] == ".":
                        pin = stream[position + 1]
                        connected, position = expression(module, stream, position + 3)
                        position += 1
                        pins[pin] = connected
                    else:
                        position += 1
                    if stream[position] == ",":
                        position += 1
                position = stream.index(";", position) + 1
                module.instances.append((cell, name, pins))
        modules[module.name] = module
        position += 1


class Tracer:
    def __init__(self, modules):
        self.modules = modules
        self.results = {}

    def pin_bits(self, cell, pin, connected):
        """{pin bit: net} of one connection. A hardened block's bus keeps its own indices."""
        widths = {name: width for _, name, width in self.modules[cell].ports} if cell in self.modules else {}
        if widths.get(pin):
            return dict(zip(bits(pin, *widths[pin]), connected))
        if len(connected) > 1:
            return dict(zip(bits(pin, len(connected) - 1, 0), connected))
        return {pin: connected[0]} if connected else {}

    def chains(self, name):
        """{scan_in bit: (scan_out bit, flops, inversions)} of a module, or an error."""
        if name in self.results:
            return self.results[name]
        module = self.modules[name]
        loads = defaultdict(list)
        flops = 0
        for cell, instance, pins in module.instances:
            flops += cell.startswith("SDFH")
            for pin, connected in pins.items():
                for bit, net in self.pin_bits(cell, pin, connected).items():
                    loads[net].append((cell, instance, bit, pins))
        for target, source in module.assigns:
            loads[source].append(("assign", target, "A", {"Y": [target]}))
        outputs = {bit for direction, port, width in module.ports if direction == "output" and port == "scan_out"
                   for bit in (bits(port, *width) if width else [port])}
        inputs = [bit for direction, port, width in module.ports if direction == "input" and port == "scan_in"
                  for bit in (bits(port, *width) if width else [port])]

        def next_elements(net, depth, inverted):
            found = [("port", net, None, inverted)] if net in outputs else []
            for cell, instance, bit, pins in loads.get(net, []):
                if cell.startswith("SDFH") and bit == "SI":
                    found.append(("flop", instance, pins, inverted))
                elif cell in self.modules and bit.startswith("scan_in"):
                    found.append(("block", instance, (cell, bit, pins), inverted))
                elif (cell == "assign" or PASSING.match(cell) and bit == "A") and depth < DEPTH_LIMIT:
                    flip = bool(INVERTING.match(cell))
                    for output in pins.get("Y", []):
                        found += next_elements(output, depth + 1, inverted ^ flip)
            return found

        table = {}
        seen = set()
        problems = []
        for start in inputs:
            net, length, inversions = start, 0, 0
            for _ in range(1000000):
                found = next_elements(net, 0, False)
                if len(found) != 1:
                    problems.append(f"{start}: {len(found)} scan loads after {length} flops")
                    break
                kind, instance, detail, inverted = found[0]
                inversions += inverted
                if kind == "port":
                    table[start] = (instance, length, inversions % 2)
                    break
                element = instance if kind == "flop" else (instance, detail[1])
                if element in seen:
                    problems.append(f"{start}: {instance} on two chains")
                    break
                seen.add(element)
                if kind == "flop":
                    length += 1
                    inversions += 1
                    net = detail.get("QN", [None])[0]
                else:
                    cell, bit, pins = detail
                    inner = self.chains(cell)
                    if isinstance(inner, str):
                        problems.append(f"{start}: block {instance}: {inner}")
                        break
                    out_bit, inner_length, inner_inversions = inner[bit]
                    length += inner_length
                    inversions += inner_inversions
                    net = self.pin_bits(cell, "scan_out", pins.get("scan_out", [])).get(out_bit)
                if net is None or net == "constant":
                    problems.append(f"{start}: open after {length} flops")
                    break
            else:
                problems.append(f"{start}: no end after {length} flops")
        flops_seen = sum(isinstance(one, str) for one in seen)
        if not problems and flops_seen != flops:
            problems.append(f"{flops_seen} of {flops} scan flops on a chain")
        if not problems and len({end for end, _, _ in table.values()}) != len(table):
            problems.append("two chains end at one scan_out bit")
        if not problems and not table:
            problems.append("no scan_in port")
        self.results[name] = "; ".join(problems[:3]) if problems else table
        return self.results[name]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--table", required=True, help="chain table for the bench")
    parser.add_argument("netlists", nargs="+")
    options = parser.parse_args()

    modules = {}
    for path in options.netlists:
        with open(path) as netlist:
            parse(netlist.read(), modules)
    if options.top not in modules:
        print(f"FAIL chains {options.top} is not in {', '.join(options.netlists)}")
        return 1
    result = Tracer(modules).chains(options.top)
    if isinstance(result, str):
        print(f"FAIL chains {options.top}: {result}")
        return 1

    index = lambda bit: int(re.search(r"\[(\d+)\]", bit).group(1)) if "[" in bit else 0
    with open(options.table, "w") as table:
        for start, (end, length, inverted) in sorted(result.items(), key=lambda item: index(item[0])):
            table.write(f"{index(start)} {index(end)} {length} {inverted}\n")
    lengths = [length for _, length, _ in result.values()]
    print(f"PASS chains {options.top}: {len(result)} chains of {min(lengths)} to {max(lengths)} flops, "
          f"{sum(lengths)} in all, {sum(inverted for _, _, inverted in result.values())} inverting")
    return 0


if __name__ == "__main__":
    sys.exit(main())
