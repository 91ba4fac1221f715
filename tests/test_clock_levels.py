"""The clock level script must read its own records exactly and stop on anything else."""

import json
import os
import pathlib
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "clock_levels.py"
sys.path.insert(0, str(ROOT / "scripts"))
import clock_levels  # noqa: E402

RESULTS = ROOT / "build" / "flow" / "results" / "asap7" / "gusset_llr" / "base"
TREE = pathlib.Path(os.environ.get("GUSSET_TREE_ODB", RESULTS / "4_cts.odb"))

# Arrivals in ns, as the timer gives them with ASAP7's units scaled to ps by the PS_PER_UNIT record
GOOD = "\n".join("\t".join(fields) for fields in [
    ["DBU", "1000"],
    ["PS_PER_UNIT", "1.0"],
    ["GCELL", "570", "570"],
    ["REGISTER", "u_a/CLK", "SDFHx1_ASAP7_75t_L", "0", "100.0", "101.0"],
    ["REGISTER", "u_b/CLK", "SDFHx1_ASAP7_75t_L", "0", "120.0", "121.0"],
    ["REGISTER", "u_m/clk", "fakeram_256x64", "1", "80.0", "81.0"],
    ["SINK", "0", "u_b/CLK", "SDFHx1_ASAP7_75t_L", "0", "121.0", "20.0"],
    ["STAGE", "0", "0", "clk_core", "port", "0.1", "66.4", "-", "-", "0", "0", "clk_core", "rise", "0.0", "130.0",
     "clk_core", "1", "105.7", "hpwl", "2.0e-14", "1.8e-14"],
    ["STAGE", "0", "1", "trunk", "BUFx24_ASAP7_75t_L", "106.4", "66.3", "trunk/A", "rise", "68.0", "140.0", "trunk/Y",
     "rise", "120.0", "30.0", "root", "4", "80.0", "routed", "3.0e-14", "2.2e-14"],
    ["NET", "clk_core", "1", "0", "0", "0", "105.7", "wire", "M5=100000,M6=7000", "4", "0"],
    ["NET", "root", "0", "4", "1", "0", "80.0", "wire", "M2=30000,M3=60000", "12", "0"],
    ["END"],
]) + "\n"


def test_good_records_give_stage_delays():
    found = clock_levels.parse_levels(GOOD)
    stages = found["sinks"][0]["stages"]
    assert stages[0]["cell_ps"] is None
    assert stages[0]["wire_ps"] == pytest.approx(68.0)
    assert stages[1]["cell_ps"] == pytest.approx(52.0)
    assert stages[1]["wire_ps"] == pytest.approx(1.0)
    assert stages[1]["wire_ff"] == pytest.approx(22.0)
    table = clock_levels.wiring(found)
    assert table["source"] == "wire"
    assert table["classes"]["upper"]["layers_um"] == {"M5": 100.0, "M6": 7.0}
    assert table["classes"]["all"]["layers_um"]["M3"] == pytest.approx(60.0)
    summary = clock_levels.register_summary(found)
    assert summary["registers"] == 2 and summary["srams"] == 1
    assert summary["skew_ps"] == pytest.approx(21.0)


@pytest.mark.parametrize("broken, message", [
    (GOOD.replace("END\n", ""), "ends early"),
    (GOOD.replace("GCELL", "GCEL"), "unparsed line 3"),
    (GOOD.replace("\t4\t80.0\trouted", "\t80.0\trouted"), "unparsed line 9"),
    (GOOD.replace("\tport\t", "\tBUFx2_ASAP7_75t_L\t"), "does not start at the port"),
    (GOOD.replace("\t121.0\t20.0", "\t1e30\t20.0"), "no arrival"),
])
def test_broken_records_stop(broken, message):
    with pytest.raises(clock_levels.MeasureError, match=message):
        clock_levels.parse_levels(broken)


def test_no_wiring_is_said_not_zero():
    found = clock_levels.parse_levels(GOOD.replace("\twire\t", "\tnone\t"))
    found |= {"clock": "clk_core", "label": "case", "odb": "case.odb", "sdc": "case.sdc", "spef": None,
              "clock_layers": ["M5"]}
    text = clock_levels.result_text(found)
    assert "neither routed wires nor global-route guides" in text
    assert "M5 " not in text.split("Clock wire length")[1]


def test_compared_result_must_hold_the_sinks(tmp_path):
    found = clock_levels.parse_levels(GOOD)
    found |= {"clock": "clk_core", "label": "one", "odb": "a.odb", "sdc": "a.sdc", "spef": None, "clock_layers": None}
    other = json.loads(json.dumps(found)) | {"label": "two"}
    other["sinks"][0]["pin"] = "u_a/CLK"
    with pytest.raises(clock_levels.MeasureError, match="not traced"):
        clock_levels.comparison_text(other, found)
    (tmp_path / "broken.json").write_text('{"sinks": []}')
    run = subprocess.run([sys.executable, str(SCRIPT), "--result", str(tmp_path / "broken.json")],
                         capture_output=True, text=True, cwd=ROOT)
    assert run.returncode == 2 and "not a result" in run.stderr


# About half a minute on the tree database at two threads
@pytest.mark.skipif(not TREE.exists(), reason=f"needs a tree database at {TREE}")
def test_unknown_sink_fails_on_database():
    run = subprocess.run([sys.executable, str(SCRIPT), "--odb", str(TREE), "--clock-rc", "M5", "--threads", "2",
                          "--sink", "u_est.no_such_register/CLK"], capture_output=True, text=True, cwd=ROOT, timeout=600)
    assert run.returncode == 2, run.stdout + run.stderr
    assert "sink u_est.no_such_register/CLK not found" in run.stderr
