#!/usr/bin/env python3
"""Replace text that must occur exactly once in a file, in place."""
import argparse
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("file")
parser.add_argument("old")
parser.add_argument("new")
args = parser.parse_args()

with open(args.file) as handle:
    text = handle.read()
count = text.count(args.old)
if count != 1:
    sys.exit(f"substitute: {args.file}: expected one match of {args.old!r}, found {count}")
with open(args.file, "w") as handle:
    handle.write(text.replace(args.old, args.new))
