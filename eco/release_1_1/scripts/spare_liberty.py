#!/usr/bin/env python3
# ============================================================================
# spare_liberty.py  Liberty of the spare-cell kinds alone
# ============================================================================
"""Write a copy of a cell library's Liberty that holds only the spare kinds
of flow/spare_plan.tcl that map logic, so that the patch is built from
cells that the spare clusters hold."""

import re
import sys

LOGIC_KINDS_ONLY = {"dfrtp_1", "diode_2"}


def spare_kinds(plan_path):
    text = open(plan_path).read()
    match = re.search(r"set spare_kinds \{(.*?)\}", text, re.S)
    if not match:
        sys.exit(f"no spare_kinds in {plan_path}")
    words = match.group(1).split()
    kinds = set(words[0::2]) - LOGIC_KINDS_ONLY
    if not kinds:
        sys.exit(f"no logic kinds in {plan_path}")
    return kinds


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: spare_liberty.py SPARE_PLAN LIBERTY OUTPUT")
    plan_path, liberty_path, output_path = sys.argv[1:]
    kinds = spare_kinds(plan_path)
    text = open(liberty_path).read()
    starts = [match.start() for match in re.finditer(r"\n\s*cell\s*\(", text)]
    if not starts:
        sys.exit(f"no cell in {liberty_path}")
    starts.append(text.rfind("}"))
    parts = [text[:starts[0]]]
    found = set()
    for begin, end in zip(starts, starts[1:]):
        block = text[begin:end]
        name = re.search(r'cell\s*\(\s*"?\w+__(\w+)"?\s*\)', block)
        if name and name.group(1) in kinds:
            parts.append(block)
            found.add(name.group(1))
    missing = kinds - found
    if missing:
        sys.exit(f"spare kinds missing from {liberty_path}: {' '.join(sorted(missing))}")
    parts.append("\n}\n")
    with open(output_path, "w") as output:
        output.write("".join(parts))
    print(f"{output_path}: {len(found)} cells")


if __name__ == "__main__":
    main()
