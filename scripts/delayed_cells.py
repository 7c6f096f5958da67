#!/usr/bin/env python3
# usage: scripts/delayed_cells.py CELLS_IN CELLS_OUT
# flop and latch outputs get 100 ps, so that a flop behind more clock buffers than the flop that feeds it does
# not take that flop's new value in the same time step of a simulation without cell timing
import re
import sys

text = open(sys.argv[1]).read()
count = 0


def delay(match):
    global count
    body, changed = re.subn(r"\bbuf \((QN?|H|L),", r"buf #0.1 (\1,", match.group(0))
    count += changed
    return body


text = re.sub(r"^module (DFF|SDF|DLL|DHL)\w*.*?^endmodule", delay, text, flags=re.S | re.M)
if not count:
    sys.exit(f"no flop or latch outputs found in {sys.argv[1]}")
open(sys.argv[2], "w").write(text)
print(f"{count} flop and latch outputs delayed by 100 ps in {sys.argv[2]}")
