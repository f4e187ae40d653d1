import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "ir_budget"


def run(top):
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "ir_budget.py"), str(CASES / "slice.json"),
                             str(CASES / top)], capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def test_budget_passes_within_three_percent():
    status, output = run("top_within.json")
    assert status == 0, output
    assert "pass VSS: (slice VSS 0.210% + top VSS 1.700%) x 1.25 = 2.387%" in output


def test_budget_fails_above_three_percent():
    status, output = run("top_over.json")
    assert status == 1
    assert "FAIL VSS" in output


def test_budget_fails_without_a_rail():
    status, output = run("top_no_vss.json")
    assert status == 1
    assert "no IR drop for VSS" in output


def test_budget_fails_on_an_unread_item():
    status, output = run("top_unread.json")
    assert status == 1
    assert "unreadable IR item drop/VSS" in output
