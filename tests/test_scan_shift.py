"""The scan shift simulation passes on the small case and fails on the broken link."""

import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "scan_shift.py"
CASES = ROOT / "tests" / "cases"


def run_shift(netlist, chains, out_dir):
    command = [sys.executable, str(SCRIPT), "--netlist", str(netlist), "--chains", str(chains),
               "--out", str(out_dir), "--threads", "1"]
    return subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=120)


def test_small_case_passes(tmp_path):
    case = CASES / "scan_small"
    run = run_shift(case / "netlist.v", case / "scan_chains.txt", tmp_path)
    assert run.returncode == 0, run.stdout + run.stderr
    assert "chain 0 clk_core length 3: checked 128 bits, 0 mismatches, PASS" in run.stdout
    assert "chain 1 clk_ring length 4: checked 128 bits, 0 mismatches, PASS" in run.stdout
    assert "MISMATCH" not in run.stdout
    assert run.stdout.rstrip().endswith("SCAN SHIFT PASS")


def test_broken_link_fails(tmp_path):
    case = CASES / "scan_broken"
    run = run_shift(case / "netlist.v", case / "scan_chains.txt", tmp_path)
    assert run.returncode == 1, run.stdout + run.stderr
    assert "MISMATCH chain 1 cycle " in run.stdout
    assert "MISMATCH chain 0" not in run.stdout
    assert "chain 0 clk_core length 3: checked 128 bits, 0 mismatches, PASS" in run.stdout
    assert "chain 1 clk_ring length 4: checked 128 bits" in run.stdout
    assert "mismatches, FAIL" in run.stdout
    assert "SCAN SHIFT PASS" not in run.stdout


def report_case(tmp_path, text):
    report = tmp_path / "scan_chains.txt"
    report.write_text(text)
    return run_shift(CASES / "scan_small" / "netlist.v", report, tmp_path / "run")


def test_missing_chain_fails(tmp_path):
    run = report_case(tmp_path, "chain 0 clk_core 7 core_reg\\[0\\] core_reg\\[2\\]\n")
    assert run.returncode == 1, run.stdout + run.stderr
    assert "chain report misses chains 1" in run.stdout


def test_length_sum_fails(tmp_path):
    run = report_case(tmp_path, "chain 0 clk_core 3 core_reg\\[0\\] core_reg\\[2\\]\n"
                                "chain 1 clk_ring 3 ring_reg\\[0\\] ring_reg\\[3\\]\n")
    assert run.returncode == 1, run.stdout + run.stderr
    assert "chain lengths add up to 6 but the netlist has 7 SDFH flops" in run.stdout


def test_wrong_lengths_fail(tmp_path):
    run = report_case(tmp_path, "chain 0 clk_core 4 core_reg\\[0\\] core_reg\\[2\\]\n"
                                "chain 1 clk_ring 3 ring_reg\\[0\\] ring_reg\\[3\\]\n")
    assert run.returncode == 1, run.stdout + run.stderr
    assert "MISMATCH chain 0 cycle " in run.stdout
    assert "MISMATCH chain 1 cycle " in run.stdout
    assert "SCAN SHIFT PASS" not in run.stdout


def test_unreadable_line_fails(tmp_path):
    run = report_case(tmp_path, "chain 0 clk_core 3 core_reg\\[0\\] core_reg\\[2\\]\n"
                                "chain 1 clk_ring four ring_reg\\[0\\] ring_reg\\[3\\]\n")
    assert run.returncode == 1, run.stdout + run.stderr
    assert "cannot read chain line" in run.stdout
