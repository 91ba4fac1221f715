#!/usr/bin/env python3
"""Add the SRAM and logic IR solutions of flow/ir_floorplan.tcl node by node and report the worst drop."""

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
        sram = drops(folder / f"{net}.sram.csv", supply)
        logic = drops(folder / f"{net}.logic.csv", supply)
        both = {node: (sram[node][0] + logic[node][0],) + sram[node][1:] for node in sram if node in logic}
        for load, table in (("SRAMs", sram), ("logic", logic), ("both", both)):
            drop, x, y = max(table.values())
            percent = 100.0 * drop / args.vdd
            over += percent > args.limit_pct
            print(f"{net} {load:5s} worst {1000 * drop:5.1f} mV = {percent:4.2f}% at ({x:.1f}, {y:.1f}) um")
    print(f"{over} figures over {args.limit_pct:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
