#!/usr/bin/env python3
"""Feed points of the supplies: where the M9 straps pass under the bump pads of flow/config.mk."""

import argparse
import json
import os
import pathlib
import re
import subprocess
import sys
import tempfile

POINT_STEP_UM = 4.0


def extract(odb_path, out_path):
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, odb_path)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    straps = {}
    for name in ("VDD", "VSS"):
        net = block.findNet(name)
        rects = []
        for swire in net.getSWires() if net else []:
            for wire in swire.getWires():
                if not wire.isVia() and wire.getTechLayer().getName() == "M9":
                    rects.append([wire.xMin() / dbu, wire.yMin() / dbu, wire.xMax() / dbu, wire.yMax() / dbu])
        straps[name] = rects
    facts = {"die": [die.xMin() / dbu, die.yMin() / dbu, die.xMax() / dbu, die.yMax() / dbu], "straps": straps}
    pathlib.Path(out_path).write_text(json.dumps(facts))


def read_straps(odb_path):
    with tempfile.TemporaryDirectory() as folder:
        out = pathlib.Path(folder) / "straps.json"
        env = dict(os.environ, GUSSET_STRAPS_ODB=str(pathlib.Path(odb_path).resolve()), GUSSET_STRAPS_OUT=str(out))
        run = subprocess.run(["openroad", "-python", "-exit", "-no_init", str(pathlib.Path(__file__).resolve())],
                             env=env, capture_output=True, text=True)
        if run.returncode != 0 or not out.exists():
            sys.exit(f"reading {odb_path} failed:\n{run.stdout}\n{run.stderr}")
        return json.loads(out.read_text())


def bump_model(config):
    settings = {}
    for line in pathlib.Path(config).read_text().splitlines():
        match = re.match(r"\s*(?:export\s+)?(GUSSET_BUMP_\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = [float(value) for value in match.group(2).split()]
    try:
        return (settings["GUSSET_BUMP_PITCH"][0], settings["GUSSET_BUMP_PAD"][0],
                {"VDD": settings["GUSSET_BUMP_VDD"], "VSS": settings["GUSSET_BUMP_VSS"]})
    except KeyError as missing:
        sys.exit(f"{config} does not set {missing}")


def feed_points(facts, pitch, pad, origins):
    x0, y0, x1, y1 = facts["die"]
    half = pad / 2.0
    points = {}
    for net, (origin_x, origin_y) in origins.items():
        found = []
        first_i = int((x0 - half - origin_x) // pitch)
        first_j = int((y0 - half - origin_y) // pitch)
        for i in range(first_i, first_i + int((x1 - x0 + pad) / pitch) + 3):
            for j in range(first_j, first_j + int((y1 - y0 + pad) / pitch) + 3):
                centre_x = origin_x + i * pitch
                centre_y = origin_y + j * pitch
                low_x, high_x = centre_x - half, centre_x + half
                low_y, high_y = max(centre_y - half, y0), min(centre_y + half, y1)
                if high_y <= low_y or high_x <= x0 or low_x >= x1:
                    continue
                for strap in facts["straps"][net]:
                    strap_x = (strap[0] + strap[2]) / 2.0
                    if not (low_x <= strap_x <= high_x):
                        continue
                    bottom, top = max(low_y, strap[1]), min(high_y, strap[3])
                    y = bottom + POINT_STEP_UM / 2.0
                    while y < top:
                        found.append((round(strap_x, 3), round(y, 3)))
                        y += POINT_STEP_UM
        points[net] = sorted(set(found))
    return points


def main():
    if os.environ.get("GUSSET_STRAPS_ODB"):
        extract(os.environ["GUSSET_STRAPS_ODB"], os.environ["GUSSET_STRAPS_OUT"])
        return 0

    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--format", choices=("toml", "vsrc"), default="toml")
    parser.add_argument("--out", help="folder for the vsrc files")
    parser.add_argument("--vdd", type=float, default=0.63, help="supply at the slow corner")
    args = parser.parse_args()

    pitch, pad, origins = bump_model(args.config)
    points = feed_points(read_straps(args.odb), pitch, pad, origins)
    for net, found in points.items():
        if not found:
            sys.exit(f"no M9 strap of {net} passes under a {net} bump pad")

    if args.format == "toml":
        print(f"# Feed points: M9 straps under {pad:g} um bump pads, each rail on a {pitch:g} um grid")
        for net, found in points.items():
            entries = ", ".join(f'["M9", {x:.3f}, {y:.3f}]' for x, y in found)
            print(f"sources.{net} = [{entries}]")
    else:
        out = pathlib.Path(args.out)
        out.mkdir(parents=True, exist_ok=True)
        for net, found in points.items():
            # analyze_power_grid reads x, y, square size and voltage
            volts = args.vdd if net == "VDD" else 0.0
            (out / f"{net}.vsrc").write_text("".join(f"{x:.3f}, {y:.3f}, {POINT_STEP_UM:g}, {volts:g}\n" for x, y in found))
            print(f"{net}: {len(found)} feed points in {out / (net + '.vsrc')}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
