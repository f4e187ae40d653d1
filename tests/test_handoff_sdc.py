import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASE = ROOT / "tests" / "cases" / "handoff_sdc"


# A two-register block with a hand-made Liberty, read back by the real timer in a fraction of a second
def read_back(tmp_path, sdc, report="good.json", *options, logs=None):
    command = [sys.executable, str(ROOT / "scripts" / "check_handoff_sdc.py"), "block",
               "--netlist", str(CASE / "block.v"), "--spef", str(CASE / "block.spef"),
               "--sdc", str(CASE / "sdc" / sdc), "--modes", "func", "scan_shift",
               "--corner", "slow", "SS", str(CASE / "cells.lib"), "--report", str(CASE / report),
               "--logs", str(logs or tmp_path / "logs"), *options]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=120)
    lines = result.stdout.strip().splitlines()
    return result.returncode, result.stdout + result.stderr, lines[-1] if lines else ""


def test_written_constraints_pass_within_a_picosecond_of_the_signoff(tmp_path):
    status, output, verdict = read_back(tmp_path, "good")
    assert status == 0, output
    assert verdict == "SDC read-back block: pass"
    assert "func         slow     setup         94.208       94.600    -0.392" in output
    assert "scan_shift   slow     hold           1.649        1.600     0.049" in output


def test_a_pin_that_the_netlist_lacks_fails(tmp_path):
    status, output, verdict = read_back(tmp_path, "missing_pin")
    assert status == 1
    assert verdict.startswith("SDC read-back block: fail")
    assert "func_slow: Warning 363: func_slow.sdc line 7, pin 'u_missing/CK' not found." in output


def test_constraints_that_source_a_file_fail(tmp_path):
    status, output, verdict = read_back(tmp_path, "sources")
    assert status == 1
    assert verdict.startswith("SDC read-back block: fail")
    assert "func_slow.sdc line 10 reads another file: source tests/cases/handoff_sdc/sdc/sources/budgets.sdc" in output
    assert "func_slow: the SDC sources tests/cases/handoff_sdc/sdc/sources/budgets.sdc" in output


def test_a_helper_command_of_the_signoff_fails_as_unknown(tmp_path):
    status, output, verdict = read_back(tmp_path, "unknown_command")
    assert status == 1
    assert 'invalid command name "at_mean_arrival"' in output


def test_a_slack_more_than_a_picosecond_from_the_signoff_fails(tmp_path):
    status, output, verdict = read_back(tmp_path, "good", "apart.json")
    assert status == 1
    assert verdict == "SDC read-back block: fail (1 problems)"
    assert "func slow setup: read back 94.208 ps, sign-off 92.700 ps, +1.508 ps apart" in output


def test_a_figure_missing_from_the_report_fails(tmp_path):
    status, output, verdict = read_back(tmp_path, "good", "missing.json")
    assert status == 1
    assert "scan_shift slow: the report has no hold_slack_scan_shift_SS_ns" in output


def test_recorded_sessions_with_a_slack_unparsed_and_one_cut_short_fail(tmp_path):
    status, output, verdict = read_back(tmp_path, "good", "good.json", "--no-run", logs=CASE / "logs" / "unparsed")
    assert status == 1
    assert "func_slow: setup slack 'nan' is no number" in output
    assert "scan_shift_slow: the session did not finish" in output
    assert "scan_shift_slow: the session gave no hold slack" in output
