"""The floorplan check must fail on a deliberately broken placement and flow setting."""

import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"


def test_broken_floorplan_fails():
    run = subprocess.run([sys.executable, str(ROOT / "scripts" / "check_floorplan.py"),
                          "--facts", str(CASES / "floorplan_broken.json"),
                          "--start-facts", str(CASES / "floorplan_broken_start.json"),
                          "--config", str(CASES / "floorplan_broken.mk")],
                         capture_output=True, text=True)
    assert run.returncode == 1, run.stdout + run.stderr
    failed = [line for line in run.stdout.splitlines() if line.startswith("FAIL")]
    expected = [
        "signal routing starts at M2",
        "signal routing ends at M7",
        "macro row halo of at least 1 um",
        "u_coef_mem.u_macro orientation R0 or MY",
        "u_symbuf.g_bank\\[0\\].u_mem.u_macro orientation R0 or MY",
        "u_hist.g_lane\\[0\\].u_mem.u_macro fixed",
        "u_hist.g_lane\\[0\\].u_mem.u_macro pin channel",
        "macros overlap",
        "no cell inside a 0.5 um macro halo",
        "every pin on its edge and layer",
        "starting utilization",
        "every flop is a scan flop",
        "chain 0 holds only clk_core flops",
        "chain 0 does not end on a synchronizer first stage",
        "M8 and M9 carry only VDD and VSS",
        "VDD and VSS meshes reach M8 and M9",
        "no signal pin above M7",
    ]
    missing = [what for what in expected if not any(line.startswith(f"FAIL  {what}") for line in failed)]
    assert not missing, "not reported: " + ", ".join(missing)


def test_broken_rows_fail_at_global_placement():
    run = subprocess.run([sys.executable, str(ROOT / "scripts" / "check_floorplan.py"),
                          "--facts", str(CASES / "floorplan_broken.json"),
                          "--start-facts", str(CASES / "floorplan_broken_start.json"),
                          "--config", str(CASES / "floorplan_broken.mk"), "--global-placement"],
                         capture_output=True, text=True)
    assert run.returncode == 1, run.stdout + run.stderr
    assert any(line.startswith("FAIL  no row inside a 0.5 um macro halo: row [1.08, 94.0")
               for line in run.stdout.splitlines()), run.stdout
    assert not any("no cell inside" in line for line in run.stdout.splitlines()), run.stdout
