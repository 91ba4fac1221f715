#!/usr/bin/env python3
"""Check each mode's constraints and the supply grids on a placed database."""

import argparse
import os
import pathlib
import re
import subprocess
import sys

MODES = ("func", "shift", "mbist")

SESSION = r"""
foreach lib {{{libs}}} {{ read_liberty $lib }}
read_db {odb}
read_sdc {sdc}
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
# check_setup also lists endpoints reached only from an unclocked port under set_max_delay
# (the reset pins); those are timed, so each listed endpoint is looked up before it counts
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set findings [sta::redirect_string_end]
puts "CHECK_SETUP_BEGIN"
foreach line [split $findings "\n"] {{
    set pin_name [string trim $line]
    if {{$pin_name eq ""}} continue
    set pattern [string map {{[ \\[ ] \\]}} $pin_name]
    if {{![string match "Warning:*" $pin_name] && [llength [get_pins -quiet $pattern]]}} {{
        set bounded 0
        foreach path_end [find_timing_paths -to [get_pins $pattern] -path_delay max] {{
            if {{[$path_end is_path_delay]}} {{ set bounded 1 }}
        }}
        if {{$bounded}} {{ puts "BOUNDED $pin_name"; continue }}
    }}
    puts $line
}}
puts "CHECK_SETUP_END"

if {{$::env(GUSSET_GRID_CHECK)}} {{
    # A globally placed database has its cells off the rows, where no rail reaches them, so it
    # is legalized in the session (and not written) before the grid is judged
    if {{$::env(GUSSET_LEGALIZE)}} {{ detailed_placement }}
    foreach net {{VDD VSS}} {{
        if {{[catch {{check_power_grid -net $net}} message]}} {{ puts "SUPPLY_FAULT $net: $message" }}
    }}
}}
puts "SESSION_DONE"
"""


def library_files(flow_home, build):
    run = subprocess.run(["make", "--no-print-directory", "-C", flow_home,
                          f"DESIGN_CONFIG={pathlib.Path('flow/config.mk').resolve()}",
                          f"WORK_HOME={pathlib.Path(build).resolve()}", f"GUSSET_BUILD={pathlib.Path(build).resolve()}",
                          "print-LIB_FILES"], capture_output=True, text=True)
    match = re.search(r"^LIB_FILES:\s*(.*)$", run.stdout, re.M)
    if run.returncode != 0 or not match:
        sys.exit(f"could not read LIB_FILES from the flow:\n{run.stdout}{run.stderr}")
    return match.group(1).split()


def judge(mode, log):
    faults = []
    setup = re.search(r"CHECK_SETUP_BEGIN\n(.*?)CHECK_SETUP_END", log, re.S)
    if not setup or "SESSION_DONE" not in log:
        return [f"{mode}: the session did not finish"]
    findings = [line for line in setup.group(1).splitlines() if line.strip()]
    bounded = [line for line in findings if line.startswith("BOUNDED ")]
    findings = [line for line in findings if not line.startswith("BOUNDED ")]
    # A count line with every listed endpoint bounded is no finding
    if findings and all(re.match(r"Warning: There (are|is) \d+ unconstrained endpoints?\.", line) for line in findings):
        count = int(re.search(r"(\d+)", findings[0]).group(1))
        if count == len(bounded):
            findings = []
    if findings:
        faults.append(f"{mode}: check_setup reports:\n    " + "\n    ".join(findings[:20]))
    for line in log.splitlines():
        if re.search(r"not found|matches nothing|no register matches|^Error", line):
            faults.append(f"{mode}: {line.strip()}")
        if line.startswith("SUPPLY_FAULT") or "PSM-0069" in line:
            faults.append(f"{mode}: {line.strip()}")
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--flow-home", default="/opt/orfs/flow")
    parser.add_argument("--threads", default="4")
    parser.add_argument("--sdc-dir", default="constraints", help="folder with MODE.sdc")
    parser.add_argument("--modes", nargs="+", default=list(MODES))
    parser.add_argument("--out", help="folder for the sessions and logs")
    parser.add_argument("--global-placement", action="store_true",
                        help="the database is globally placed: legalize it in the session before the grid check")
    args = parser.parse_args()

    libs = library_files(args.flow_home, args.build)
    out = pathlib.Path(args.out) if args.out else pathlib.Path(args.build) / "reports" / "constraints"
    out.mkdir(parents=True, exist_ok=True)
    # The modes run side by side, one session each, sharing the thread budget
    threads = str(max(1, int(args.threads) // len(args.modes)))
    sessions = {}
    for mode in args.modes:
        script = out / f"{mode}.tcl"
        script.write_text(SESSION.format(libs=" ".join(libs), odb=pathlib.Path(args.odb).resolve(),
                                         sdc=(pathlib.Path(args.sdc_dir) / f"{mode}.sdc").resolve()))
        env = dict(os.environ, FLOW_HOME=args.flow_home, GUSSET_GRID_CHECK="1" if mode == args.modes[0] else "0",
                   GUSSET_LEGALIZE="1" if args.global_placement else "0")
        log = open(out / f"{mode}.log", "w")
        sessions[mode] = (subprocess.Popen(["openroad", "-no_init", "-exit", "-threads", threads, str(script)],
                                           stdout=log, stderr=subprocess.STDOUT, env=env), log)
    faults = []
    for mode, (session, log) in sessions.items():
        code = session.wait()
        log.close()
        found = judge(mode, (out / f"{mode}.log").read_text())
        if code != 0:
            found.append(f"{mode}: openroad exited with {code}")
        print(f"{mode}: {len(found)} faults, log in {out / (mode + '.log')}")
        faults += found
    for fault in faults:
        print("FAIL", fault)
    print(f"{len(faults)} constraint or supply faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
