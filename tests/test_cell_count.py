import importlib.util
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "cell_count"

spec = importlib.util.spec_from_file_location("cell_count", ROOT / "scripts" / "cell_count.py")
cell_count = importlib.util.module_from_spec(spec)
spec.loader.exec_module(cell_count)

MACROS = cell_count.read_library([CASES / "cells.lef"])


def run(name):
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "cell_count.py"), str(CASES / name),
                             "--kit", str(CASES)], capture_output=True, text=True, timeout=60)
    return result.returncode, result.stdout + result.stderr


def row(output, title):
    """The figures of one table row, by its title."""
    for line in output.splitlines():
        if line.startswith(title + " "):
            return [word for word in line[len(title):].split()]
    raise AssertionError(f"no row {title!r} in\n{output}")


# UNITS FROM THE SYNTHESIZED NETLIST

def test_netlist_counts_by_unit():
    status, output = run("units.v")
    assert status == 0, output
    assert row(output, "u_alpha") == ["1", "2", "3", "5"]
    assert row(output, "u_beta") == ["1", "2", "3", "5"]
    assert row(output, "u_ring_*") == ["2", "2", "2", "4"]
    assert row(output, "units") == ["15"]
    assert "macros 1 x hpt_slice, 1 x regfile_8x2" in output


def test_unnamed_logic_goes_to_the_unit_that_most_of_its_nearest_loads_belong_to():
    cells = cell_count.classify(cell_count.read_design(CASES / "units.v"), MACROS)
    label, method = cell_count.attribute(cells)
    by_name = {cell["name"]: index for index, cell in enumerate(cells)}
    assert label[by_name["_003_"]] == "u_beta"
    assert label[by_name["_005_"]] == "u_beta"
    assert (label[by_name["_004_"]], method[by_name["_004_"]]) == ("u_beta", "fan-in")
    assert (label[by_name["_006_"]], method[by_name["_006_"]]) == ("u_alpha", "fan-in")
    assert by_name["_007_"] not in label


# THE SAME DESIGN PLACED

def test_def_keeps_taps_fill_clock_tree_and_buffers_apart():
    status, output = run("units.def")
    assert status == 0, output
    assert row(output, "units") == ["15"]
    assert row(output, "clock tree") == ["1"]
    assert row(output, "port buffers") == ["2"]
    assert row(output, "repair buffers") == ["1"]
    assert row(output, "own cells") == ["19"]
    assert row(output, "taps and end caps") == ["2"]
    assert row(output, "own cells with taps") == ["21"]
    assert "not counted: 2 fill and decap cells" in output


def test_remapped_logic_stays_with_its_unit():
    status, output = run("units.def")
    assert row(output, "u_ring_*") == ["2", "2", "2", "4"]


# FILES THAT CANNOT BE READ

@pytest.mark.parametrize("name, message", [
    ("components_miscounted.def", "COMPONENTS declares 3 and holds 5"),
    ("component_garbled.def", "component not understood: - _004_ ;"),
    ("truncated.def", "NETS has no END"),
    ("garbled.v", "netlist text not understood"),
    ("unknown_master.v", "masters not in the LEF files (1), such as NAND2x1_ASAP7_75t_R"),
    ("not_a_design.txt", "neither a DEF nor a Verilog netlist"),
    ("no_such_file.def", "no such file"),
])
def test_unreadable_file_fails(name, message):
    status, output = run(name)
    assert status == 1
    assert message in output
    assert "own cells" not in output
