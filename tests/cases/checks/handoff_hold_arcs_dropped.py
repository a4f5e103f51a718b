"""Bad input for the hand-off check: the outputs' earliest clock-to-output groups removed from the Liberty views"""

import os
import re
import sys

views = sys.argv[1]
group = re.compile(r"\n      timing\(\) \{\n        related_pin : \"[^\"]+\";\n        timing_type : rising_edge;\n"
                   r"        sdf_cond : \"hold\";\n.*?\n      \}(?=\n)", re.S)
for name in sorted(os.listdir(views)):
    if not name.endswith(".lib"):
        continue
    path = os.path.join(views, name)
    text, count = group.subn("", open(path).read())
    if not count:
        sys.exit(f"no earliest clock-to-output group found in {name}")
    os.remove(path)
    open(path, "w").write(text)
    print(f"removed {count} earliest clock-to-output groups from a copy of {name}")
