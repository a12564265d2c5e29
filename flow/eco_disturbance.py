import argparse
import re
import sys

FILL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
REGISTER = re.compile(r"^(S?DFF|SDF|DHL|DLL|ICG)")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", re.S)
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def section(text, name):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}$", text, re.M | re.S)
    if match is None:
        raise SystemExit(f"FAIL no {name} section")
    return match.group(1)


def read_def(path):
    with open(path) as file:
        text = file.read()
    die = re.search(r"^DIEAREA (.*) ;$", text, re.M)
    if die is None:
        raise SystemExit(f"FAIL {path} has no DIEAREA")

    # COMPONENTS
    instances = {}
    for entry in section(text, "COMPONENTS").split(";\n"):
        match = COMPONENT.match(entry + ";")
        if match is None:
            continue
        name, master, rest = match.groups()
        if FILL.match(master):
            continue
        placement = PLACEMENT.search(rest)
        if placement is None:
            raise SystemExit(f"FAIL {path}: unplaced instance {name}")
        instances[name] = (master, placement.groups()[1:])

    # CLOCK NETS
    clock_cells = set()
    for entry in section(text, "NETS").split(";\n"):
        if "+ USE CLOCK" in entry:
            clock_cells.update(re.findall(r"\(\s*(\S+)\s+\S+\s*\)", entry))
    clock_cells.discard("PIN")

    # PINS
    pins = section(text, "PINS")
    return die.group(1), instances, pins, clock_cells


parser = argparse.ArgumentParser()
parser.add_argument("--start", required=True)
parser.add_argument("--final", required=True)
parser.add_argument("--edit-percent", type=float, default=4.0)
parser.add_argument("--move-percent", type=float, default=2.0)
arguments = parser.parse_args()

start_die, start, start_pins, start_clock = read_def(arguments.start)
final_die, final, final_pins, final_clock = read_def(arguments.final)

added = [name for name in final if name not in start]
removed = [name for name in start if name not in final]
resized = [name for name in start if name in final and final[name][0] != start[name][0]]
moved = [name for name in start if name in final and final[name][1] != start[name][1]]
edit_limit = int(arguments.edit_percent / 100 * len(start))
move_limit = int(arguments.move_percent / 100 * len(start))

status = 0


def judge(passed, item, text):
    global status
    print(f"{'PASS' if passed else 'FAIL'} {item:<10} {text}")
    if not passed:
        status = 1


print(f"instances at the start, without taps and fill: {len(start)}")
judge(len(added) + len(resized) <= edit_limit, "edits",
      f"{len(added)} added, {len(resized)} resized, {len(added) + len(resized)} of {edit_limit} allowed")
judge(len(moved) <= move_limit, "moves", f"{len(moved)} moved of {move_limit} allowed {moved[:3]}")
judge(not removed, "removed", f"{len(removed)} removed {removed[:3]}")
start_registers = {name for name, (master, _) in start.items() if REGISTER.match(master)}
final_registers = {name for name, (master, _) in final.items() if REGISTER.match(master)}
changed_registers = sorted((start_registers ^ final_registers) | (start_registers & (set(resized) | set(moved))))
judge(not changed_registers, "registers",
      f"{len(start_registers)} flops, latches and clock gates, {len(changed_registers)} changed {changed_registers[:3]}")
changed_clock = sorted(start_clock.intersection(set(removed) | set(resized) | set(moved)))
judge(start_clock == final_clock and not changed_clock, "clock tree",
      f"{len(start_clock)} cells on clock nets, {len(changed_clock)} changed {changed_clock[:3]}")
judge(start_pins == final_pins, "pins", "pin shapes and order equal" if start_pins == final_pins else "pins differ")
judge(start_die == final_die, "outline", final_die)
sys.exit(status)
