"""Print a level's RTL files, as its design JSON lists them, with absolute paths."""

import json
import pathlib
import sys


def main():
    root = pathlib.Path(sys.argv[1])
    name = sys.argv[2]
    # Partitions have designs/NAME.json, the top level design.json
    design = root / "designs" / f"{name}.json"
    if not design.exists():
        design = root / "design.json"
    files = json.loads(design.read_text())
    if files["top"] != name:
        sys.exit(f"sources.py: no design description of {name}")
    files = files["files"]
    print(" ".join(str(root / path) for path in files))


main()
