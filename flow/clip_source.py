#!/usr/bin/env python3
"""Design description of the patched copy, with paths from the project's root."""

import argparse
import json
import pathlib
import sys

PATH_KEYS = ("files", "inc")
BENCH_PATH_KEYS = ("files", "inc", "data")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", type=pathlib.Path, help="patched copy, relative to the project's root")
    parser.add_argument("--out", type=pathlib.Path, required=True)
    args = parser.parse_args()

    prefix = args.source.as_posix().rstrip("/")
    design = json.loads((args.source / "design.json").read_text())
    for key in PATH_KEYS:
        design[key] = [f"{prefix}/{path}" for path in design.get(key) or []]
    bench = design["bench"]
    for key in BENCH_PATH_KEYS:
        bench[key] = [f"{prefix}/{path}" for path in bench.get(key) or []]
    bench["plusargs"] = [f"{plusargs} +cases={prefix}/tests/cases" for plusargs in bench["plusargs"]]
    if design.get("model"):
        design["model"] = f"{prefix}/{design['model']}"

    missing = [path for path in design["files"] + bench["files"] if not pathlib.Path(path).exists()]
    if missing:
        sys.exit("missing in the patched copy: " + " ".join(missing))
    args.out.write_text(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()
