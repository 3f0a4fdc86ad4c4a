#!/usr/bin/env python3
"""Hand-off SDC with a reference left as a call"""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

# Give the first core_clk input budget back to the sign-off helper
pattern = r"^set_input_delay [-0-9.]+ -clock \[get_clocks \{core_clk\}\] -max"
spoiled, count = re.subn(pattern, "set_input_delay 4.5000 {*}[at_mean_arrival core_clk] -max", text, count=1, flags=re.M)
if count != 1:
    sys.exit(f"{source}: no core_clk input budget to spoil")
open(target, "w").write(spoiled)
print(f"case: {target} calls at_mean_arrival for its first core_clk input budget")
