"""The layout check must fail on recorded bad figures, on a sign-off run fed elsewhere and on a tightened goal."""

import json
import os
import pathlib
import re
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"
SCRIPT = ROOT / "scripts" / "check_layout.py"
RESULTS = ROOT / "build" / "flow" / "results" / "asap7" / "gusset_llr" / "base"
ODB = pathlib.Path(os.environ.get("GUSSET_LAYOUT_ODB", RESULTS / "6_final.odb"))
SPEF = pathlib.Path(os.environ.get("GUSSET_LAYOUT_SPEF", RESULTS / "6_final.spef"))


def check(*options, timeout=60):
    return subprocess.run([sys.executable, str(SCRIPT), *options], capture_output=True, text=True, timeout=timeout, cwd=ROOT)


def rows(output, status):
    return [line for line in output.splitlines() if line.startswith(status)]


def test_good_figures_pass():
    run = check("--figures", str(CASES / "layout_checks_good.json"))
    assert run.returncode == 0, run.stdout + run.stderr
    assert not rows(run.stdout, "FAIL")


def test_broken_figures_fail():
    run = check("--figures", str(CASES / "layout_checks_broken.json"))
    assert run.returncode == 1, run.stdout + run.stderr
    failed = rows(run.stdout, "FAIL")
    expected = ["SLVT share", "final utilization", "clk_core skew", "desc_ready last driver", "llr_data[10] last driver"]
    missing = [what for what in expected if not any(re.match(rf"FAIL\s+{re.escape(what)}\s", line) for line in failed)]
    assert not missing, "not reported: " + ", ".join(missing)
    assert any("not measured" in line for line in failed if "final utilization" in line)
    assert len(failed) == len(expected), "\n".join(failed)


def test_port_driver_rule():
    sys.path.insert(0, str(SCRIPT.parent))
    import check_layout
    assert [check_layout.strength_of(master) for master in
            ("NOR2x1_ASAP7_75t_R", "NAND2xp5_ASAP7_75t_L", "OAI21xp33_ASAP7_75t_R", "BUFx12f_ASAP7_75t_L",
             "BUFx4_ASAP7_75t_L", "INVx11_ASAP7_75t_SL", "fakeram_256x64")] == [1, 0.5, 0.33, 12, 4, 11, 0]
    with pytest.raises(check_layout.MeasureError):
        check_layout.parse_ports("PORT desc_ready output1172 BUFx2_ASAP7_75t_L _134123_ NOR2x1_ASAP7_75t_R 109.4\n")
    with pytest.raises(check_layout.MeasureError):
        check_layout.parse_ports("")


def test_figures_without_ports_fail(tmp_path):
    figures = json.loads((CASES / "layout_checks_good.json").read_text())
    del figures["ports"]
    (tmp_path / "figures.json").write_text(json.dumps(figures))
    run = check("--figures", str(tmp_path / "figures.json"))
    assert run.returncode == 1, run.stdout + run.stderr
    assert [line.split("  ")[1] for line in rows(run.stdout, "FAIL")] == ["output port drivers"]


def test_sources_off_the_bumps_fail():
    run = check("--figures", str(CASES / "layout_checks_good.json"),
                "--signoff-report", str(CASES / "layout_signoff_moved" / "report.json"))
    assert run.returncode == 1, run.stdout + run.stderr
    assert [line.split("  ")[1] for line in rows(run.stdout, "FAIL")] == ["VDD sources are the bump points"]
    assert any(re.match(r"PASS\s+VSS sources are the bump points", line) for line in rows(run.stdout, "PASS"))
    assert any(re.match(r"INFO\s+VDD IR drop\s+1\.32%", line) for line in rows(run.stdout, "INFO"))


# The check on the database with some goals tightened
def check_with_goals(tmp_path, **changes):
    goals = json.loads((ROOT / "scripts" / "layout_goals.json").read_text())
    goals.update(changes)
    (tmp_path / "goals.json").write_text(json.dumps(goals))
    options = ["--odb", str(ODB), "--goals", str(tmp_path / "goals.json"), "--threads", "4"]
    if SPEF.exists():
        options += ["--spef", str(SPEF)]
    return check(*options, timeout=300)


# About a minute on the routed database at four threads
@pytest.mark.skipif(not ODB.exists(), reason=f"needs a database with a clock tree at {ODB}")
def test_low_slvt_goal_fails_on_database(tmp_path):
    run = check_with_goals(tmp_path, slvt_share_pct_max=5.0)
    assert run.returncode == 1, run.stdout + run.stderr
    line = next((line for line in rows(run.stdout, "FAIL") if re.match(r"FAIL\s+SLVT share\s", line)), None)
    assert line, run.stdout + run.stderr
    assert float(re.search(r"([\d.]+)%", line).group(1)) > 5.0
    assert not any(line.startswith("FAIL  measurement") for line in run.stdout.splitlines()), run.stdout


# About a minute on the routed database at four threads
@pytest.mark.skipif(not ODB.exists(), reason=f"needs a database with a clock tree at {ODB}")
def test_tight_port_goal_fails_on_database(tmp_path):
    run = check_with_goals(tmp_path, port_driver_strength_min=100, port_driver_wire_um_max=0.0)
    assert run.returncode == 1, run.stdout + run.stderr
    ports = [line for line in run.stdout.splitlines() if re.match(r"\w+\s+\S+ last driver\s", line)]
    assert any(re.match(r"FAIL\s+desc_ready last driver\s", line) for line in ports), run.stdout
    assert ports and all(line.startswith("FAIL") for line in ports), "\n".join(ports)
    assert not any(line.startswith("FAIL  measurement") for line in run.stdout.splitlines()), run.stdout
