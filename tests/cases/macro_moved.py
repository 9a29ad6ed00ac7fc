#!/usr/bin/env python3
# final DEF with one SRAM moved by one site

import re
import sys

text = open(sys.argv[1]).read()
moved, count = re.subn(r"(- u_core\.u_lane_0\.u_exposure_ram\.u_macro \S+ \+ FIXED \( )(\d+)( \d+ \))",
                       lambda found: f"{found.group(1)}{int(found.group(2)) + 480}{found.group(3)}", text, count=1)
if count != 1:
    sys.exit("no lane 0 exposure table in the DEF")
open(sys.argv[2], "w").write(moved)
print(f"moved lane 0's exposure table east by 0.48 um in {sys.argv[2]}")
