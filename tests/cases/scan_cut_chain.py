#!/usr/bin/env python3
"""Cut one scan chain in a copy of a netlist"""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

# Tie the scan input of the 100th scan flop low, which cuts its chain there
flops = [match.start() for match in re.finditer(r"\bsg13g2_sdfrbpq?_\d ", text)]
start = flops[99]
end = text.index(";", start)
cell = text[start:end]
cut = re.sub(r"\.SCD\([^)]*\)", ".SCD(1'b0)", cell, count=1)
print(f"scan case: cut the chain at {cell.split()[1]}")
open(target, "w").write(text[:start] + cut + text[end:])
