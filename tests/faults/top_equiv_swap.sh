#!/bin/sh
# deliberate test bug: two frame number bits of demodulator A cross in the layout
# Usage: sh tests/faults/top_equiv_swap.sh NETLIST, on a copy of a top's layout netlist
set -eu
file=$1

# Swap the D nets of frame_q[0] and frame_q[1]
python3 - "$file" <<'PY'
import re, sys
path = sys.argv[1]
text = open(path).read()
spans = []
for bit in (0, 1):
    pattern = r"\\u_dem_a\.frame_q\[%d\]\S*\s*\([^;]*?\.D\((\w+)\)" % bit
    found = list(re.finditer(pattern, text))
    if len(found) != 1:
        sys.exit(f"top_equiv_swap: {len(found)} registers u_dem_a.frame_q[{bit}] in {path}")
    spans.append((found[0].start(1), found[0].end(1), found[0].group(1)))
(start0, end0, net0), (start1, end1, net1) = sorted(spans)
text = text[:start0] + net1 + text[end0:start1] + net0 + text[end1:]
open(path, "w").write(text)
print(f"top_equiv_swap: u_dem_a.frame_q[0] and [1] swap their D nets {spans[0][2]} and {spans[1][2]} in {path}")
PY
