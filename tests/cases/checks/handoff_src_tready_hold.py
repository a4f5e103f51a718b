"""Bad input for the hand-off check: the register behind src_tready asks for 25 ps of hold at FF"""

import os
import sys

path = os.path.join(sys.argv[1], "nara_occ.func.FF.sdc")
line = "set_output_delay -clock clk_registers -min 0 [get_ports src_tready]\n"
text = open(path).read()
if text.count(line) != 1:
    sys.exit(f"no single minimum output delay of src_tready found in {path}")
os.remove(path)
open(path, "w").write(text.replace(line, line.replace("-min 0", "-min -25")))
print("gave src_tready a minimum output delay of -25 ps in a copy of nara_occ.func.FF.sdc")
