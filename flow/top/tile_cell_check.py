"""Check that the top's netlist and the tile views it is built with name one tile cell, with the same pins."""

import argparse
import re
import sys

import klayout.db as db

SUPPLIES = {"VDD", "VSS"}
TOKEN = re.compile(r"\\\S+(?:\s*\[\d+(?::\d+)?\])?"
                   r"|[A-Za-z_][\w$]*(?:\s*\[\d+(?::\d+)?\])?"
                   r"|\d+'[bhdoBHDO][0-9a-fA-FxXzZ_]+")


def base_counts(names):
    """Bits per port, from bit names such as tsum_i[17] and scalar names."""
    counts = {}
    for name in names:
        base = re.sub(r"\[\d+\]$", "", name)
        counts[base] = counts.get(base, 0) + 1
    return counts


def top_module(text, top):
    start = re.search(rf"^module\s+{re.escape(top)}\s*\(", text, re.MULTILINE)
    if not start:
        raise ValueError(f"no module {top} in the netlist")
    end = text.index("endmodule", start.end())
    return text[start.end():end]


def declared_widths(body):
    widths = {}
    for match in re.finditer(r"^\s*(?:input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);", body, re.MULTILINE):
        high, low, names = match.groups()
        width = abs(int(high) - int(low)) + 1 if high is not None else 1
        for name in names.split(","):
            widths[name.strip()] = width
    return widths


def expression_width(expression, widths):
    """Bits of a port connection: a net, a bit or range of one, a constant, or a concatenation of these."""
    expression = expression.strip()
    if not expression:
        return 0
    if expression.startswith("{"):
        return sum(expression_width(token, widths) for token in TOKEN.findall(expression[1:-1]))
    constant = re.fullmatch(r"(\d+)'[bhdoBHDO][0-9a-fA-FxXzZ_]+", expression)
    if constant:
        return int(constant.group(1))
    selected = re.fullmatch(r"(.+?)\s*\[(\d+)(?::(\d+))?\]", expression)
    if selected:
        name, high, low = selected.groups()
        if name.strip() in widths or low is not None:
            return abs(int(high) - int(low)) + 1 if low is not None else 1
    return widths.get(expression, 1)


def block_instances(netlist, top):
    """Every instance of the top that is not a standard cell of the kit, with the bits of each port it connects."""
    with open(netlist) as file:
        body = top_module(file.read(), top)
    widths = declared_widths(body)
    found = []
    for match in re.finditer(r"^[ \t]*(\S+)[ \t]+(\\\S+|\S+)\s*\((.*?)\);", body, re.MULTILINE | re.DOTALL):
        cell, name, connections = match.groups()
        if cell in ("module", "input", "output", "inout", "wire", "assign") or "_ASAP7_75t_" in cell:
            continue
        ports = {port: expression_width(expression, widths)
                 for port, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", connections)}
        found.append((name, cell, ports))
    return found


def lef_cells(path):
    with open(path) as file:
        text = file.read()
    cells = {}
    for match in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.MULTILINE | re.DOTALL):
        name, body = match.groups()
        pins = []
        for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.MULTILINE | re.DOTALL):
            if pin not in SUPPLIES and not re.search(r"USE\s+(POWER|GROUND)", pin_body):
                pins.append(pin)
        cells[name] = base_counts(pins)
    return cells


def liberty_cells(path):
    """Cells of a Liberty file with their signal pins, bus members counted by the bus type's width."""
    with open(path) as file:
        text = file.read()
    types = {}
    for name, body in re.findall(r"\btype\s*\(\s*\"?(\w+)\"?\s*\)\s*\{([^}]*)\}", text):
        width = re.search(r"bit_width\s*:\s*(\d+)", body)
        types[name] = int(width.group(1)) if width else 1
    cells = {}
    stack = []
    cell = None
    for match in re.finditer(r"(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{|\}|bus_type\s*:\s*\"?(\w+)\"?", text):
        group, argument, bus_type = match.groups()
        if match.group(0) == "}":
            if stack and stack.pop()[0] == "cell":
                cell = None
            continue
        if bus_type is not None:
            if stack and stack[-1][0] == "bus" and cell is not None:
                cells[cell][stack[-1][1]] = types.get(bus_type, 1)
            continue
        stack.append((group, argument))
        if group == "cell":
            cell = argument
            cells[cell] = {}
        elif cell is not None and group in ("pin", "bus") and not any(kind == "bus" for kind, _ in stack[:-1]):
            cells[cell].setdefault(argument, 1)
    return cells


def gds_top_cells(path):
    layout = db.Layout()
    layout.read(path)
    return [cell.name for cell in layout.top_cells()]


def compare(label, expected, found, result):
    missing = sorted(set(expected) - set(found))
    extra = sorted(set(found) - set(expected))
    different = sorted(port for port in set(expected) & set(found) if expected[port] != found[port])
    if missing or extra or different:
        details = [f"{port} has {found[port]} bits, the netlist {expected[port]}" for port in different]
        details += [f"no pin {port}" for port in missing] + [f"pin {port} not in the netlist" for port in extra]
        result.append(("FAIL", f"{label} pins: " + "; ".join(details)))
    else:
        result.append(("PASS", f"{label} pins: {len(found)} ports, {sum(found.values())} bits as in the netlist"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="the top's synthesized netlist")
    parser.add_argument("--top", default="lugenda_cst", help="the top module")
    parser.add_argument("--cell", required=True, help="the tile's cell name")
    parser.add_argument("--count", type=int, required=True, help="tile instances that the top holds")
    parser.add_argument("--lef", required=True, help="the tile's abstract that the top is placed and routed with")
    parser.add_argument("--lib", action="append", required=True, help="the tile's timing views")
    parser.add_argument("--gds", required=True, help="the tile's layout that the top's GDS takes")
    args = parser.parse_args()
    result = []

    # NETLIST
    blocks = block_instances(args.netlist, args.top)
    wrong = [f"{name} ({cell})" for name, cell, _ in blocks if cell != args.cell]
    tiles = [(name, ports) for name, cell, ports in blocks if cell == args.cell]
    if wrong:
        result.append(("FAIL", f"netlist: instances of another cell than {args.cell}: {', '.join(wrong)}"))
    if len(tiles) != args.count:
        result.append(("FAIL", f"netlist: {len(tiles)} instances of {args.cell}, not {args.count}"))
    elif not wrong:
        result.append(("PASS", f"netlist: {len(tiles)} instances of {args.cell} "
                               f"({', '.join(sorted(name for name, _ in tiles))}) and no other block"))
    shapes = {tuple(sorted(ports.items())) for _, _, ports in blocks}
    if len(shapes) > 1:
        result.append(("FAIL", "netlist: the block instances connect different ports"))
    ports = dict(next(iter(shapes))) if shapes else {}

    # VIEWS
    # The pins of a view's one cell are compared with the netlist's whatever its name.
    views = [(f"abstract {args.lef}", lef_cells(args.lef))]
    views += [(f"timing view {lib}", liberty_cells(lib)) for lib in args.lib]
    for label, cells in views:
        if list(cells) != [args.cell]:
            result.append(("FAIL", f"{label}: cells {' '.join(cells) or 'none'}, not {args.cell}"))
        else:
            result.append(("PASS", f"{label}: cell {args.cell}"))
        if len(cells) == 1:
            compare(label, ports, next(iter(cells.values())), result)
    top_cells = gds_top_cells(args.gds)
    if top_cells != [args.cell]:
        result.append(("FAIL", f"layout {args.gds}: top cells {' '.join(top_cells) or 'none'}, not {args.cell}"))
    else:
        result.append(("PASS", f"layout {args.gds}: top cell {args.cell}"))

    for status, text in result:
        print(f"{status} {text}")
    failed = any(status == "FAIL" for status, _ in result)
    print(f"TILE CELL CHECK {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
