#!/usr/bin/env python3
"""Invert one gate in a copy of a netlist, a deliberate bad input"""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

# Turn the 100th NAND of synthesis into an AND, which inverts its output
gates = [match.start() for match in re.finditer(r"^ sg13g2_nand2_1 _\d+_ ", text, re.M)]
start = gates[99]
end = text.index(";", start)
cell = text[start:end]
inverted = cell.replace("sg13g2_nand2_1", "sg13g2_and2_1", 1).replace(".Y(", ".X(", 1)
print(f"equivalence case: {cell.split()[1]} is now an AND")
open(target, "w").write(text[:start] + inverted + text[end:])
