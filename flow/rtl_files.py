#!/usr/bin/env python3
"""Print the synthesis sources or include folders named in design.json."""

import argparse
import json
import pathlib
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", default=".")
    parser.add_argument("what", choices=("files", "include"))
    args = parser.parse_args()

    root = pathlib.Path(args.root).resolve()
    design = root / "design.json"
    if not design.exists():
        sys.exit(f"{design} is missing")
    data = json.loads(design.read_text())
    key = "files" if args.what == "files" else "inc"
    names = data.get(key) or []
    paths = [root / name for name in names]
    missing = [str(path) for path in paths if not path.exists()]
    if missing:
        sys.exit("missing sources: " + " ".join(missing))
    print(" ".join(str(path) for path in paths))


if __name__ == "__main__":
    main()
