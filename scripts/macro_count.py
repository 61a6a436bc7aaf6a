"""Fails unless a synthesized netlist holds the expected number of macros.

Usage: macro_count.py NETLIST COUNT MASTER...

Counts the instances of the given macro masters in a structural Verilog netlist and exits
with status 1, naming each master's count, when the total differs from COUNT. A netlist
that cannot be read, or that holds no module, fails too.
"""
import re
import sys
from pathlib import Path


def count_macros(text, masters):
    counts = {master: 0 for master in masters}
    pattern = re.compile(r"^\s*(" + "|".join(re.escape(master) for master in masters) + r")\s+\S+\s*\(", re.MULTILINE)
    for match in pattern.finditer(text):
        counts[match.group(1)] += 1
    return counts


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: macro_count.py NETLIST COUNT MASTER...")
    netlist, expected, masters = Path(sys.argv[1]), int(sys.argv[2]), sys.argv[3:]
    try:
        text = netlist.read_text()
    except OSError as error:
        sys.exit(f"FAIL macro count: {error}")
    if not re.search(r"^\s*module\s", text, re.MULTILINE):
        sys.exit(f"FAIL macro count: {netlist} holds no module")
    counts = count_macros(text, masters)
    found = sum(counts.values())
    detail = ", ".join(f"{master} {count}" for master, count in counts.items())
    if found != expected:
        print(f"FAIL macro count: {netlist} holds {found} macros, {expected} expected ({detail})")
        sys.exit(1)
    print(f"PASS macro count: {found} macros ({detail})")


if __name__ == "__main__":
    main()
