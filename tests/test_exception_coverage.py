import os
import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "exception_coverage"
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
LIBERTY = PLATFORM / "lib" / "NLDM" / "asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib"


def coverage(sdc, tmp_path):
    environment = dict(os.environ, NETLIST=str(CASES / "tiny.v"), TOP_MODULE="tiny", LIBERTY_FILES=str(LIBERTY),
                       SDC_FILE=str(CASES / sdc), MODE="func", REPORT_FILE=str(tmp_path / "report.txt"),
                       ENDPOINTS_FILE=str(tmp_path / "endpoints.txt"))
    result = subprocess.run(["sta", "-no_splash", "-threads", "1", "-exit", str(ROOT / "scripts" / "exception_coverage.tcl")],
                            cwd=ROOT, capture_output=True, text=True, env=environment, timeout=300)
    return result.returncode, result.stdout + result.stderr


def test_crossing_bound_covers_the_first_stage(tmp_path):
    status, output = coverage("good.sdc", tmp_path)
    assert status == 0, output
    rows = [line.split() for line in (tmp_path / "report.txt").read_text().splitlines() if "good.sdc:" in line]
    assert [row[1:5] for row in rows] == [["good.sdc:3", "set_max_delay", "1", "1"],
                                          ["good.sdc:4", "set_false_path", "1", "1"]]
    assert "func: 2 path exceptions, 2 endpoints summed over them, 1 distinct, 4 timed endpoints" in output
    assert "good.sdc:3\tendpoint\tfirst_stage/D" in (tmp_path / "endpoints.txt").read_text()


def test_fails_when_one_pattern_of_an_exception_matches_nothing(tmp_path):
    status, output = coverage("unmatched.sdc", tmp_path)
    assert status == 1
    assert "Error: unmatched.sdc:3 get_cells relaunch matches nothing" in output


def test_fails_when_an_exception_gets_an_empty_list(tmp_path):
    status, output = coverage("empty.sdc", tmp_path)
    assert status == 1
    assert "Error: empty.sdc:9 set_multicycle_path -through matches no object" in output


def test_fails_on_an_exception_that_it_does_not_count(tmp_path):
    status, output = coverage("groups.sdc", tmp_path)
    assert status == 1
    assert "Error: groups.sdc:3 set_clock_groups is not counted by this script" in output
