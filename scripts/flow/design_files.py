#!/usr/bin/env python3
# Design file lists
import json
import sys
from pathlib import Path


def main():
    arguments = sys.argv[1:]
    synth = "--synth" in arguments
    arguments = [a for a in arguments if a != "--synth"]
    if len(arguments) != 1:
        sys.exit("usage: design_files.py [--synth] LEVEL")
    level = arguments[0]
    path = Path("designs") / f"{level}.json"
    if not path.exists():
        sys.exit(f"design_files: {path} does not exist")
    design = json.loads(path.read_text())
    files = design.get("files") or []
    if not files:
        sys.exit(f"design_files: {path} lists no files")
    for name in files:
        if not Path(name).exists():
            sys.exit(f"design_files: {name} from {path} does not exist")
        # Leave macro models out of synthesis, which takes the macros from Liberty
        if synth and Path(name).parts[0] == "sim":
            continue
        print(name)


if __name__ == "__main__":
    main()
