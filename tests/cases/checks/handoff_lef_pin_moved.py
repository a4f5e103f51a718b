"""Bad input for the hand-off check: cull_grid_valid moved 0.432 um west in the LEF"""

import os
import re
import sys

path = os.path.join(sys.argv[1], "nara_occ.lef")
text = open(path).read()
pin = re.search(r"  PIN cull_grid_valid\n.*?  END cull_grid_valid\n", text, re.S)
rect = re.search(r"RECT\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)", pin.group(0))
x1, y1, x2, y2 = (float(value) for value in rect.groups())
moved = pin.group(0).replace(rect.group(0), f"RECT  {x1 - 0.432:.3f} {y1} {x2 - 0.432:.3f} {y2}")
os.remove(path)
open(path, "w").write(text.replace(pin.group(0), moved))
print(f"moved cull_grid_valid from x {x1} to {x1 - 0.432:.3f} um in a copy of the LEF")
