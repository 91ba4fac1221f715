"""The four-state reset simulation passes on the design and fails on the broken case."""

import pathlib
import subprocess

ROOT = pathlib.Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "reset_xcheck.sh"


def run_xcheck(*arguments):
    return subprocess.run([str(SCRIPT), *arguments], cwd=ROOT, capture_output=True, text=True,
                          timeout=120)


def test_design_has_no_unknown_output():
    run = run_xcheck()
    assert run.returncode == 0, run.stdout + run.stderr
    assert "RESET XCHECK PASS" in run.stdout
    assert "unknown (" not in run.stdout


def test_broken_case_fails():
    run = run_xcheck(str(ROOT / "tests" / "cases" / "xcheck_broken"))
    assert run.returncode == 1, run.stdout + run.stderr
    assert "RESET XCHECK PASS" not in run.stdout
    assert "llr_onu_id unknown (X) at core cycle 301 " in run.stdout
    assert "ring_out_valid unknown (Z) at core cycle 401 " in run.stdout
