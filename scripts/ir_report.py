#!/usr/bin/env python3
"""Worst IR drop of flow/ir_floorplan.tcl's two solutions, and the SRAMs' share as their difference."""

import argparse
import csv
import pathlib
import sys


def drops(path, supply):
    found = {}
    with open(path) as table:
        for row in csv.DictReader(table):
            volts = float(row["Voltage"])
            found[(row["Instance"], row["Terminal"])] = (supply - volts if supply else volts,
                                                        float(row["X location"]), float(row["Y location"]))
    if not found:
        sys.exit(f"{path} holds no nodes")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--vdd", type=float, default=0.63)
    parser.add_argument("--limit-pct", type=float, default=2.0)
    args = parser.parse_args()

    folder = pathlib.Path(args.folder)
    over = 0
    for net, supply in (("VDD", args.vdd), ("VSS", 0.0)):
        full = drops(folder / f"{net}.full.csv", supply)
        logic = drops(folder / f"{net}.logic.csv", supply)
        share = {node: (full[node][0] - logic[node][0],) + full[node][1:] for node in full if node in logic}
        for load, table in (("logic and SRAMs", full), ("logic alone", logic), ("SRAMs' share", share)):
            drop, x, y = max(table.values())
            percent = 100.0 * drop / args.vdd
            over += load == "logic and SRAMs" and percent > args.limit_pct
            print(f"{net} {load:16s} worst {1000 * drop:5.1f} mV = {percent:4.2f}% at ({x:.1f}, {y:.1f}) um")
    print(f"{over} rails over {args.limit_pct:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
