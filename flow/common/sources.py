"""Print a level's RTL files, as its design JSON lists them, with absolute paths."""

import json
import pathlib
import sys


def main():
    root = pathlib.Path(sys.argv[1])
    name = sys.argv[2]
    design = root / "designs" / f"{name}.json"
    if not design.exists():
        sys.exit(f"sources.py: {design} not found")
    files = json.loads(design.read_text())["files"]
    print(" ".join(str(root / path) for path in files))


main()
