"""The hand-off model of a small block reads back within the bound, and a model that carries the clock driver does not."""

import os
import pathlib
import re
import shutil
import subprocess

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[1]
CASE = ROOT / "tests" / "cases" / "handoff_small"
FLOW_HOME = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PLATFORM = FLOW_HOME / "platforms" / "asap7"
LEFS = [PLATFORM / "lef" / "asap7_tech_1x_201209.lef", PLATFORM / "lef" / "asap7sc7p5t_28_L_1x_220121a.lef"]
BOUND_PS = 3

# Wire of each port net (total fF, kohm for each of three segments). clk_core carries a long one
# to its trunk buffer and clk_ring a shorter one, as in route-2, where the data ports' first and
# last cells stand next to their pins.
PORT_NETS = [
    ("clk_core", "I", "clk_core_trunk:A", 15.0, 0.35),
    ("clk_ring", "I", "clkbuf_ring_leaf:A", 7.0, 0.2),
    ("rx_start", "I", "input_rx:A", 0.6, 0.02),
    ("desc_valid", "I", "input_desc:A", 0.6, 0.02),
    ("dec_cw_strobe", "I", "input_dec:A", 0.6, 0.02),
    ("ring_in_valid", "I", "input_ring:A", 0.6, 0.02),
    ("desc_ready", "O", "output_desc:Y", 0.6, 0.02),
    ("llr_valid", "O", "output_llr:Y", 0.6, 0.02),
    ("ring_out_valid", "O", "output_ring:Y", 0.6, 0.02),
]


def corner_libs(corner):
    code = {"slow": "SS", "fast": "FF"}[corner]
    libs = []
    for group in ("INVBUF_LVT", "SEQ_LVT", "SIMPLE_LVT"):
        found = sorted((PLATFORM / "lib" / "NLDM").glob(f"asap7sc7p5t_{group}_{code}_nldm_*.lib*"))
        assert found, f"no {group} {code} Liberty under {PLATFORM}"
        libs.append(str(found[0]))
    return " ".join(libs)


def write_spef(path):
    lines = ['*SPEF "IEEE 1481-1998"', '*DESIGN "gusset_llr"', '*DATE "0"', '*VENDOR "none"',
             '*PROGRAM "tests/test_handoff.py"', '*VERSION "0"', '*DESIGN_FLOW "NETLIST_TYPE_VERILOG"',
             "*DIVIDER /", "*DELIMITER :", "*BUS_DELIMITER [ ]", "*T_UNIT 1 PS", "*C_UNIT 1 FF",
             "*R_UNIT 1 KOHM", "*L_UNIT 1 HENRY", "", "*PORTS"]
    lines += [f"{name} {direction}" for name, direction, *_ in PORT_NETS]
    lines.append("")
    for name, direction, pin, cap, res in PORT_NETS:
        lines += [f"*D_NET {name} {cap:g}", "*CONN", f"*P {name} {direction}", f"*I {pin} {direction}",
                  "*CAP", f"1 {name}:1 {cap / 2:g}", f"2 {name}:2 {cap / 2:g}", "*RES",
                  f"1 {name} {name}:1 {res:g}", f"2 {name}:1 {name}:2 {res:g}", f"3 {name}:2 {pin} {res:g}",
                  "*END", ""]
    path.write_text("\n".join(lines))


def run(tool, script, log, env):
    for name in ("openroad", "sta"):
        assert shutil.which(name), f"{name} is not in PATH"
    if tool == "openroad":
        command = ["openroad", "-threads", "1", "-no_init", "-no_splash", "-exit", "-log", str(log), str(script)]
    else:
        command = ["sta", "-threads", "1", "-no_splash", "-exit", str(script)]
    result = subprocess.run(command, env={**os.environ, **env}, capture_output=True, text=True, timeout=300)
    if tool == "sta":
        log.write_text(result.stdout + result.stderr)
    assert result.returncode == 0, f"{tool} {script.name} failed, see {log}:\n{log.read_text()[-3000:]}"
    return log.read_text()


@pytest.fixture(scope="module")
def views(tmp_path_factory):
    """Views of the small block as make handoff writes them, with the model SDC still to choose."""
    work = tmp_path_factory.mktemp("handoff")
    (work / "root" / "constraints").mkdir(parents=True)
    shutil.copy(CASE / "func.sdc", work / "root" / "constraints" / "func.sdc")
    write_spef(work / "gusset_llr.spef")

    database = work / "floorplan.tcl"
    database.write_text("\n".join([
        *(f"read_lef {lef}" for lef in LEFS),
        f"foreach lib {{{corner_libs('slow')}}} {{ read_liberty $lib }}",
        f"read_verilog {CASE / 'gusset_llr.v'}",
        "link_design gusset_llr",
        'initialize_floorplan -die_area "0 0 30 30" -core_area "2.16 2.16 27.84 27.84" -site asap7sc7p5t',
        f"source {PLATFORM / 'openRoad' / 'make_tracks.tcl'}",
        "place_pins -hor_layers M4 -ver_layers M5",
        f"write_db {work / 'gusset_llr.odb'}",
    ]) + "\n")
    run("openroad", database, work / "floorplan.log", {})

    out = work / "views"
    (out / "work").mkdir(parents=True)
    env = {"GUSSET_ROOT": str(work / "root"), "FLOW_HOME": str(FLOW_HOME), "GUSSET_ODB": str(work / "gusset_llr.odb"),
           "GUSSET_SPEF": str(work / "gusset_llr.spef"), "GUSSET_LIBS": corner_libs("slow"),
           "GUSSET_CORNER": "slow", "GUSSET_MODE": "func", "GUSSET_OUT": str(out),
           "GUSSET_MODEL_SDC": str(out / "work" / "model_func.sdc"), "GUSSET_WORK": str(out / "work")}
    run("openroad", ROOT / "flow" / "handoff.tcl", work / "func.log", env)
    for view in ("gusset_llr_func.sdc", "gusset_llr.lef", "gusset_llr.v", "gusset_llr.spef"):
        assert (out / view).stat().st_size > 0, f"no {view}"
    return work, env


def read_back(work, env, name, keep_clock_drivers):
    """Models written from the func SDC, then timed at a top against flat timing; returns the rows."""
    out = work / name
    shutil.copytree(work / "views", out)
    sdc = (out / "gusset_llr_func.sdc").read_text().splitlines()
    clock_driver = re.compile(r"^set_driving_cell .*\[get_ports \{(clk_core|clk_ring)\}\]$")
    assert sum(bool(clock_driver.match(line)) for line in sdc) == 2
    model_sdc = [line for line in sdc if keep_clock_drivers or not clock_driver.match(line)]
    (out / "work" / "model_func.sdc").write_text("\n".join(model_sdc) + "\n")

    rows = []
    for corner in ("slow", "fast"):
        session = {**env, "GUSSET_MODE": "model", "GUSSET_CORNER": corner, "GUSSET_LIBS": corner_libs(corner),
                   "GUSSET_OUT": str(out), "GUSSET_MODEL_SDC": str(out / "work" / "model_func.sdc"),
                   "GUSSET_WORK": str(out / "work")}
        log = run("openroad", ROOT / "flow" / "handoff.tcl", out / f"model_{corner}.log", session)
        driven = 6 if keep_clock_drivers else 4
        assert f"handoff: {driven} inputs with their driving cell's slew and without its delay" in log
        assert re.search(r"handoff: [1-9]\d* cells' timing checks left to the Liberty tables", log)
        assert re.search(r"handoff: [1-9]\d* setup and hold values with the block's derates", log)

        readback = {"GUSSET_CORNER": corner, "GUSSET_VIEWS": str(out), "GUSSET_OUT": str(out / "readback"),
                    "GUSSET_LIBS": corner_libs(corner), "GUSSET_LEFS": " ".join(map(str, LEFS)),
                    "GUSSET_READBACK_BOUND": str(BOUND_PS)}
        run("sta", ROOT / "flow" / "readback.tcl", out / f"flat_{corner}.log", {**readback, "GUSSET_READBACK_VIEW": "flat"})
        run("openroad", ROOT / "flow" / "readback.tcl", out / f"readback_{corner}.log",
            {**readback, "GUSSET_READBACK_VIEW": "model"})
        lines = (out / "readback" / f"compare_{corner}.tsv").read_text().splitlines()
        assert lines[0].split("\t") == ["corner", "group", "check", "flat_ps", "model_ps", "difference_ps", "verdict"]
        rows += [line.split("\t") for line in lines[1:]]
    assert len(rows) == 20, rows
    return rows


def test_model_reads_back_within_bound(views):
    rows = read_back(*views, "clean", keep_clock_drivers=False)
    for corner, group, check, flat, model, difference, verdict in rows:
        assert verdict == "PASS", f"{corner} {group} {check}: flat {flat}, model {model}"
        assert abs(float(difference)) <= 1.0, f"{corner} {group} {check}: {difference} ps"


def test_clock_driver_in_model_fails(views):
    rows = read_back(*views, "clock_driver", keep_clock_drivers=True)
    failed = {(corner, group, check) for corner, group, check, *_, verdict in rows if verdict == "FAIL"}
    for corner in ("slow", "fast"):
        for group in ("rx_", "desc_", "llr_", "dec_", "ring_"):
            assert (corner, group, "hold") in failed or (corner, group, "setup") in failed, (corner, group, rows)
