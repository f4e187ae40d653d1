import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "worst_paths"


def run(case):
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "worst_paths.py"), str(CASES / case)],
                            capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def test_paths_are_listed_worst_first():
    status, output = run("good")
    assert status == 0, output
    lines = output.splitlines()
    assert lines[0] == "setup at SS:"
    assert "+10.0 ps" in lines[1] and "c_reg -> d_reg" in lines[1]


def test_a_path_without_its_endpoint_fails():
    status, output = run("garbled")
    assert status == 1
    assert "1 slack lines but 0 paths read" in output


def test_a_run_without_timing_fails():
    status, output = run("missing")
    assert status == 1
    assert "no timing reports" in output
