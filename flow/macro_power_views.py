#!/usr/bin/env python3
import argparse
import os
import re
import sys

MACROS = ["fakeram_256x128", "fakeregfile_32x46"]

# The kit states about 1.3 pJ on every clock edge and 129 uW of leakage for each macro, and
# sign-off adds power.macro_mw on top of that. The copies keep timing, pins and areas as they
# are and state no power of their own, so each macro counts with the specification's figure.
POWER_GROUPS = ("internal_power", "leakage_power")


def group_end(text, start):
    """Index just past the brace that closes the group whose opening brace is at start."""
    depth = 0
    index = start
    while index < len(text):
        character = text[index]
        if character == '"':
            index = text.index('"', index + 1)
        elif text.startswith("/*", index):
            index = text.index("*/", index) + 1
        elif character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
            if depth == 0:
                return index + 1
        index += 1
    raise ValueError("unbalanced braces after offset %d" % start)


def strip_power(text):
    pattern = re.compile(r"[ \t]*\b(%s)\s*\([^)]*\)\s*\{" % "|".join(POWER_GROUPS))
    pieces = []
    position = 0
    removed = 0
    while True:
        match = pattern.search(text, position)
        if match is None:
            break
        end = group_end(text, match.end() - 1)
        if text.startswith("\n", end):
            end += 1
        pieces.append(text[position:match.start()])
        position = end
        removed += 1
    pieces.append(text[position:])
    text = "".join(pieces)
    text, leakages = re.subn(r"\bcell_leakage_power\s*:\s*[-+0-9.eE]+\s*;", "cell_leakage_power : 0;", text)
    return text, removed, leakages


def main():
    parser = argparse.ArgumentParser(description="Liberty copies of the kit's macros without their power")
    parser.add_argument("out", help="folder for the copies, outside the repository")
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                      "platforms", "asap7", "lib", "NLDM"))
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)

    for macro in MACROS:
        source = os.path.join(arguments.kit, macro + ".lib")
        with open(source) as handle:
            text = handle.read()
        stripped, removed, leakages = strip_power(text)

        # CHECKS
        if removed == 0 or leakages != 1:
            sys.exit("%s: expected power groups and one cell_leakage_power, found %d and %d"
                     % (source, removed, leakages))
        if re.search(r"\b(%s)\s*\(" % "|".join(POWER_GROUPS), stripped):
            sys.exit("%s: power groups left after stripping" % source)
        if stripped.count("{") != stripped.count("}"):
            sys.exit("%s: unbalanced braces after stripping" % source)

        target = os.path.join(arguments.out, macro + ".lib")
        with open(target, "w") as handle:
            handle.write(stripped)
        print("%s: %d power groups removed, leakage set to 0" % (target, removed))


if __name__ == "__main__":
    main()
