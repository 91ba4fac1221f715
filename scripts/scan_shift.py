#!/usr/bin/env python3
"""Zero-delay scan shift simulation of every chain in the stitched netlist."""

import argparse
import glob
import os
import pathlib
import random
import re
import shutil
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[1]
CLOCK_GATE_MODEL = ROOT / "tests" / "models" / "ICGx1_ASAP7_75t_R.v"
MACRO_MODELS = sorted((ROOT / "tb" / "models").glob("*.v"))
LIBERTY_GROUPS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
VT_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
KEYWORDS = {"input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri",
            "wand", "wor", "parameter", "localparam", "defparam", "specify", "timescale"}
EXTRA_CYCLES = 128
SIMULATION_LIMIT = 3600


class ScanError(Exception):
    pass


def run_tool(command, log_path, cwd, timeout=SIMULATION_LIMIT):
    if shutil.which(command[0]) is None:
        raise ScanError(f"{command[0]} is not installed")
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, cwd=cwd, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=timeout)
        except subprocess.TimeoutExpired:
            raise ScanError(f"{command[0]} did not finish in {timeout} s (log {log_path})")
    if result.returncode != 0:
        tail = pathlib.Path(log_path).read_text(errors="replace").splitlines()[-15:]
        raise ScanError(f"{command[0]} exited with {result.returncode} (log {log_path}):\n"
                        + "\n".join(tail))


# Netlist from the database

def write_netlist(odb, out_dir, threads):
    script = out_dir / "write_netlist.tcl"
    netlist = out_dir / "netlist.v"
    script.write_text(f"read_db {{{odb.resolve()}}}\nwrite_verilog {{{netlist}}}\n")
    run_tool(["openroad", "-exit", "-no_init", "-threads", str(threads), str(script)],
             out_dir / "write_netlist.log", out_dir)
    if not netlist.is_file() or netlist.stat().st_size == 0:
        raise ScanError("openroad wrote no netlist")
    return netlist


# Netlist reading

def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def read_netlist(path):
    text = strip_comments(pathlib.Path(path).read_text())
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\\\S+|\w+)\s*(.*?)\bendmodule\b", text, flags=re.S):
        name = match.group(1)
        body = match.group(2)
        header, _, statements = body.partition(";")
        ports = {}
        instances = []
        for statement in statements.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            words = statement.split(None, 2)
            if words[0] in ("input", "output", "inout"):
                declaration = re.match(r"(input|output|inout)\s+(?:wire\s+|reg\s+|logic\s+)?"
                                       r"(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?(.*)", statement, re.S)
                width = 1
                if declaration.group(2) is not None:
                    width = abs(int(declaration.group(2)) - int(declaration.group(3))) + 1
                for port in declaration.group(4).split(","):
                    ports[port.strip()] = (declaration.group(1), width)
                continue
            if words[0] in KEYWORDS or words[0].startswith("`") or len(words) < 2:
                continue
            instance = re.match(r"(\\\S+|[\w$]+)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[\w$\[\]]+)\s*\((.*)\)\s*$",
                                statement, re.S)
            if instance is None:
                raise ScanError(f"{path}: cannot read statement in module {name}: "
                                f"{statement[:120]}")
            instances.append((instance.group(1), instance.group(2), instance.group(3).strip()))
        modules[name] = {"ports": ports, "instances": instances}
    if not modules:
        raise ScanError(f"{path} holds no module")
    return modules


def find_top(modules):
    used = {cell for module in modules.values() for cell, _, _ in module["instances"]}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise ScanError(f"netlist has {len(tops)} top modules: {' '.join(tops)}")
    return tops[0]


# Chain report

def read_chains(path):
    chains = {}
    pattern = re.compile(r"chain (\d+) (\S+) (\d+) (\S+) (\S+)")
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        if not line.strip():
            continue
        match = pattern.fullmatch(line.strip())
        if match is None:
            raise ScanError(f"{path}:{number}: cannot read chain line: {line}")
        index = int(match.group(1))
        if index in chains:
            raise ScanError(f"{path}:{number}: chain {index} is listed twice")
        chains[index] = {"clock": match.group(2), "length": int(match.group(3)),
                         "first": match.group(4).replace("\\", ""),
                         "last": match.group(5).replace("\\", "")}
    if not chains:
        raise ScanError(f"{path} lists no chain")
    return chains


def check_chains(chains, modules, top):
    ports = modules[top]["ports"]
    for port in ("scan_in", "scan_out", "scan_en"):
        if port not in ports:
            raise ScanError(f"top {top} has no port {port}")
    count = ports["scan_in"][1]
    if ports["scan_out"][1] != count:
        raise ScanError(f"scan_in has {count} bits but scan_out has {ports['scan_out'][1]}")
    missing = [index for index in range(count) if index not in chains]
    extra = [index for index in chains if index >= count]
    if missing:
        raise ScanError(f"chain report misses chains {' '.join(map(str, missing))}")
    if extra:
        raise ScanError(f"chain report lists chains {' '.join(map(str, extra))} beyond scan_in")

    flops = {name.lstrip("\\") for cell, name, _ in modules[top]["instances"]
             if cell.startswith("SDFH")}
    total = sum(chain["length"] for chain in chains.values())
    if total != len(flops):
        raise ScanError(f"chain lengths add up to {total} but the netlist has {len(flops)} "
                        f"SDFH flops")
    for index, chain in sorted(chains.items()):
        if chain["clock"] not in ports or ports[chain["clock"]][0] != "input":
            raise ScanError(f"chain {index} clock {chain['clock']} is no input of {top}")
        if chain["length"] < 1:
            raise ScanError(f"chain {index} is empty")
        for end in ("first", "last"):
            if chain[end] not in flops:
                raise ScanError(f"chain {index} {end} flop {chain[end]} is no SDFH in the netlist")
    return count, len(flops)


# Cell models

def build_models(modules, out_dir):
    defined = set(modules)
    used = {}
    for module in modules.values():
        for cell, _, connections in module["instances"]:
            if cell not in defined:
                used.setdefault(cell, []).append(connections)

    # The layout may use another drive or Vt of the RTL's clock gate: the same model, renamed
    gate_files = [CLOCK_GATE_MODEL]
    gate_text = CLOCK_GATE_MODEL.read_text()
    for cell in sorted(used):
        if re.fullmatch(r"ICGx\d+_ASAP7_75t_(R|L|SL)", cell) and cell != CLOCK_GATE_MODEL.stem:
            path = out_dir / f"{cell}.v"
            path.write_text(gate_text.replace(f"module {CLOCK_GATE_MODEL.stem}", f"module {cell}", 1))
            gate_files.append(path)
    project_files = gate_files + MACRO_MODELS
    project_cells = set()
    for path in project_files:
        project_cells.update(re.findall(r"^\s*module\s+(\w+)", path.read_text(), flags=re.M))
    liberty_cells = sorted(cell for cell in used if cell not in project_cells
                           and re.search(r"_ASAP7_75t_(R|L|SL|SRAM)$", cell))

    library = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"
    liberty_files = []
    for vt in sorted({cell.rsplit("_", 1)[1] for cell in liberty_cells}):
        for group in LIBERTY_GROUPS:
            found = sorted(glob.glob(str(library / f"asap7sc7p5t_{group}_{VT_NAMES[vt]}_TT_nldm_*.lib*")))
            if len(found) != 1:
                raise ScanError(f"expected one {group} {VT_NAMES[vt]} TT Liberty file in {library}, "
                                f"found {len(found)}")
            liberty_files.append(found[0])

    # Cells without a Liberty function (the clock gates) are read as empty shells here and
    # replaced by project models, so every model used is checked for driven outputs below.
    models = out_dir / "cell_models.v"
    script = out_dir / "cell_models.ys"
    lines = [f"read_liberty -ignore_miss_func {path}" for path in liberty_files]
    lines.append("select " + " ".join(liberty_cells) if liberty_cells else "select -none")
    lines.append(f"write_verilog -selected -noattr {models}")
    script.write_text("\n".join(lines) + "\n")
    if liberty_cells:
        run_tool(["yosys", "-q", "-s", str(script)], out_dir / "cell_models.log", out_dir)
        model_text = models.read_text()
    else:
        model_text = ""

    written = {}
    for match in re.finditer(r"^module\s+(\w+)\((.*?)\);(.*?)^endmodule", model_text, flags=re.S | re.M):
        written[match.group(1)] = match.group(3)
    for cell in liberty_cells:
        if cell not in written:
            continue
        for port in re.findall(r"^\s*output\s+(?:\[[^\]]*\]\s*)?(\w+);", written[cell], flags=re.M):
            if not re.search(rf"^\s*assign\s+{port}\s*=", written[cell], flags=re.M):
                raise ScanError(f"Liberty model of {cell} leaves output {port} undriven")

    # Physical-only cells (taps, fill, decaps) have no Liberty view and no connections
    empty_cells = []
    for cell, connections in sorted(used.items()):
        if cell in project_cells or cell in written:
            continue
        if any(connection for connection in connections):
            raise ScanError(f"no model for cell {cell} ({len(connections)} instances)")
        empty_cells.append(cell)
    with open(models, "a") as handle:
        for cell in empty_cells:
            handle.write(f"\nmodule {cell}();\nendmodule\n")
    return [models] + project_files, len(written), empty_cells


# Testbench

def write_testbench(path, top, ports, chains, seed, tied_high):
    lines = ["`timescale 1ns/1ps", "", "module scan_shift_tb;", ""]
    # The ring clock is given another period than the core clock, so a flop stitched into
    # a chain of the other clock shows up as a mismatch.
    half_periods = {"clk_core": 2.5, "clk_ring": 3.5}
    clocks = sorted({chain["clock"] for chain in chains.values()})
    for clock in clocks:
        lines.append(f"  reg {clock} = 1'b0;")
    for clock in clocks:
        lines.append(f"  always #{half_periods.get(clock, 4.5)} {clock} = ~{clock};")
    lines.append("")

    generator = random.Random(seed)
    count = ports["scan_in"][1]
    lines.append(f"  reg [{count - 1}:0] scan_in;")
    lines.append(f"  wire [{count - 1}:0] scan_out;")
    connections = []
    for name, (direction, width) in sorted(ports.items()):
        if name in clocks or name in ("scan_in", "scan_out"):
            connections.append(f".{name}({name})")
        elif direction == "input":
            value = 1 if name == "scan_en" or name in tied_high else 0
            connections.append(f".{name}({width}'d0)" if value == 0 else
                               f".{name}({{{width}{{1'b1}}}})")
        else:
            connections.append(f".{name}()")
    lines.append(f"  {top} dut (")
    lines.append(",\n".join(f"    {connection}" for connection in connections))
    lines.append("  );")
    lines.append("")

    # One pattern, cycle counter and checker per chain. Bit k enters at rising edge k and
    # must appear at scan_out after rising edge k + length - 1, inverted once per flop.
    lines.append("  integer finished = 0;")
    for index, chain in sorted(chains.items()):
        length = chain["length"]
        bits = length + EXTRA_CYCLES
        pattern = generator.getrandbits(bits)
        inverted = length % 2
        clock = chain["clock"]
        lines += [
            "",
            f"  localparam [{bits - 1}:0] PATTERN_{index} = {bits}'h{pattern:x};",
            f"  integer cycle_{index} = 0;",
            f"  integer checked_{index} = 0;",
            f"  integer mismatches_{index} = 0;",
            f"  initial scan_in[{index}] = PATTERN_{index}[0];",
            f"  always @(posedge {clock}) cycle_{index} <= cycle_{index} + 1;",
            f"  always @(negedge {clock}) begin",
            f"    if (cycle_{index} >= {length} && cycle_{index} < {bits}) begin",
            f"      checked_{index} = checked_{index} + 1;",
            f"      if (scan_out[{index}] !== (PATTERN_{index}[cycle_{index} - {length}] ^ 1'b{inverted})) begin",
            f"        mismatches_{index} = mismatches_{index} + 1;",
            f"        if (mismatches_{index} <= 10)",
            f"          $display(\"MISMATCH chain {index} cycle %0d expected %b seen %b\", cycle_{index},",
            f"                   PATTERN_{index}[cycle_{index} - {length}] ^ 1'b{inverted}, scan_out[{index}]);",
            "      end",
            "    end",
            f"    if (cycle_{index} < {bits}) scan_in[{index}] = PATTERN_{index}[cycle_{index}];",
            f"    if (cycle_{index} == {bits}) begin",
            f"      $display(\"RESULT chain {index} {clock} length {length} checked %0d mismatches %0d\","
            f" checked_{index}, mismatches_{index});",
            "      finished = finished + 1;",
            "    end",
            "  end",
        ]

    slowest = max(half_periods.get(clock, 4.5) for clock in clocks) * 2
    limit = (max(chain["length"] for chain in chains.values()) + EXTRA_CYCLES + 4) * slowest
    lines += [
        "",
        "  initial begin",
        f"    wait (finished == {len(chains)});",
        "    $display(\"SIMULATION DONE\");",
        "    $finish;",
        "  end",
        "",
        "  initial begin",
        f"    #{limit};",
        "    $display(\"SIMULATION TIMEOUT\");",
        "    $finish;",
        "  end",
        "",
        "endmodule",
        "",
    ]
    pathlib.Path(path).write_text("\n".join(lines))


# Simulation

def simulate(simulator, sources, out_dir, threads):
    started = time.monotonic()
    if simulator == "icarus":
        image = out_dir / "scan_shift.vvp"
        run_tool(["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", str(image)]
                 + [str(source) for source in sources], out_dir / "build.log", out_dir)
        built = time.monotonic()
        run_tool(["vvp", "-n", str(image)], out_dir / "simulation.log", out_dir)
    else:
        build_dir = out_dir / "verilator"
        run_tool(["verilator", "--binary", "-j", str(threads), "--top-module", "scan_shift_tb",
                  "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "--Mdir", str(build_dir),
                  "-o", "scan_shift"] + [str(source) for source in sources],
                 out_dir / "build.log", out_dir)
        built = time.monotonic()
        run_tool([str(build_dir / "scan_shift")], out_dir / "simulation.log", out_dir)
    finished = time.monotonic()
    return (out_dir / "simulation.log").read_text(errors="replace"), built - started, finished - built


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--odb", type=pathlib.Path)
    source.add_argument("--netlist", type=pathlib.Path)
    parser.add_argument("--chains", type=pathlib.Path, required=True)
    parser.add_argument("--out", type=pathlib.Path, required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--simulator", choices=("icarus", "verilator"), default="icarus")
    parser.add_argument("--tie-high", action="append", default=[], metavar="PORT",
                        help="input held at 1 instead of 0 (for example a reset)")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    out_dir = arguments.out.resolve()
    out_dir.mkdir(parents=True, exist_ok=True)
    started = time.monotonic()
    try:
        if arguments.odb is not None:
            if not arguments.odb.is_file():
                raise ScanError(f"{arguments.odb} does not exist")
            netlist = write_netlist(arguments.odb, out_dir, arguments.threads)
        else:
            netlist = arguments.netlist.resolve()
        modules = read_netlist(netlist)
        top = find_top(modules)
        chains = read_chains(arguments.chains)
        count, flops = check_chains(chains, modules, top)
        for port in arguments.tie_high:
            if port not in modules[top]["ports"] or modules[top]["ports"][port][0] != "input":
                raise ScanError(f"--tie-high {port} is no input of {top}")
        print(f"netlist {netlist}: top {top}, {sum(len(m['instances']) for m in modules.values())} "
              f"instances, {flops} SDFH flops in {count} chains")

        models, model_count, empty_cells = build_models(modules, out_dir)
        print(f"cell models: {model_count} from Liberty, project clock gate and macro models"
              + (f", no function for {' '.join(empty_cells)}" if empty_cells else ""))

        testbench = out_dir / "scan_shift_tb.sv"
        write_testbench(testbench, top, modules[top]["ports"], chains, arguments.seed,
                        set(arguments.tie_high))
        log, build_time, run_time = simulate(arguments.simulator, [testbench, netlist] + models,
                                             out_dir, arguments.threads)
        print(f"{arguments.simulator}: build {build_time:.1f} s, simulation {run_time:.1f} s")
    except ScanError as error:
        print(f"ERROR: {error}")
        print("SCAN SHIFT FAIL")
        return 1

    for line in log.splitlines():
        if line.startswith("MISMATCH"):
            print(line)
    results = {}
    for match in re.finditer(r"^RESULT chain (\d+) (\S+) length (\d+) checked (\d+) mismatches (\d+)$",
                             log, flags=re.M):
        results[int(match.group(1))] = (int(match.group(4)), int(match.group(5)))
    failed = "SIMULATION DONE" not in log
    if failed:
        print("ERROR: simulation did not finish" + (" (timeout)" if "SIMULATION TIMEOUT" in log else ""))
    for index, chain in sorted(chains.items()):
        if index not in results:
            print(f"chain {index} {chain['clock']} length {chain['length']}: no result")
            failed = True
            continue
        checked, mismatches = results[index]
        verdict = "PASS" if mismatches == 0 and checked == EXTRA_CYCLES else "FAIL"
        failed = failed or verdict == "FAIL"
        print(f"chain {index} {chain['clock']} length {chain['length']}: checked {checked} bits, "
              f"{mismatches} mismatches, {verdict}")
    print(f"total run time {time.monotonic() - started:.1f} s")
    print("SCAN SHIFT FAIL" if failed else "SCAN SHIFT PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
