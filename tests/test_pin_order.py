"""The pin-order check passes a good abstract and fails one with two pins swapped."""

import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"
SCRIPT = ROOT / "scripts" / "check_pin_order.py"


def run_case(name):
    case = CASES / name
    return subprocess.run([sys.executable, str(SCRIPT), "--lef", str(case / "block.lef"),
                           "--doc", str(case / "pins.rst")], capture_output=True, text=True)


def test_good_order_passes():
    run = run_case("pin_order_good")
    assert run.returncode == 0, run.stdout + run.stderr
    assert run.stdout.startswith("PASS")


def test_swapped_pins_fail():
    run = run_case("pin_order_swapped")
    assert run.returncode == 1, run.stdout + run.stderr
    assert "FAIL West edge: place 2 holds clk, the table lists a[1]" in run.stdout.splitlines()


def test_integration_notes_list_every_port_once():
    sys.path.insert(0, str(ROOT / "scripts"))
    import check_pin_order

    tables = check_pin_order.read_tables(ROOT / "doc" / "integration.rst")
    listed = [pin for _, pins in tables.values() for pin in pins]
    assert len(listed) == len(set(listed))

    header = (ROOT / "rtl" / "gusset_llr.sv").read_text().split(");", 1)[0]
    ports = []
    for msb, name in re.findall(r"^\s*(?:input|output)\s+logic\s+(?:\[(\d+):0\])?\s*(\w+)", header, re.M):
        ports += [f"{name}[{bit}]" for bit in range(int(msb) + 1)] if msb else [name]
    assert len(ports) == 262
    assert sorted(listed) == sorted(ports)
