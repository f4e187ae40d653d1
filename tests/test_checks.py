import json
import os
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"


def run(script, *arguments, work=None):
    environment = dict(os.environ)
    if work is not None:
        environment["CHECKS_WORK"] = str(work)
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / script), *map(str, arguments)], cwd=ROOT,
                            capture_output=True, text=True, env=environment, timeout=300)
    return result.returncode, result.stdout + result.stderr


# FOUR-STATE RESET

def test_reset_passes_on_the_rtl(tmp_path):
    status, output = run("check_reset_x.py", work=tmp_path)
    assert status == 0, output


def test_reset_fails_when_a_clock_gate_stays_closed_through_reset(tmp_path):
    status, output = run("check_reset_x.py", "--override", CASES / "reset_gate_closed", work=tmp_path)
    assert status == 1
    assert "so its clock gate stayed closed" in output
    assert "u_slice_0 control outputs is unknown" in output


def test_reset_fails_when_the_heap_clear_never_reaches_the_memories(tmp_path):
    status, output = run("check_reset_x.py", "--override", CASES / "reset_heap_unwritten", work=tmp_path)
    assert status == 1
    assert "used words are unknown after the clear" in output


def test_reset_fails_when_the_pin_forces_nothing_at_power_on(tmp_path):
    status, output = run("check_reset_x.py", "--override", CASES / "reset_power_on_unforced", work=tmp_path)
    assert status == 1
    assert "power-on: hp_switch_en is x with the core reset low" in output
    assert "power-on: u_slice_0 reset input is x" in output


def test_reset_fails_when_the_release_changes_a_forced_output(tmp_path):
    status, output = run("check_reset_x.py", "--override", CASES / "reset_release_changes", work=tmp_path)
    assert status == 1
    assert "the core reset's release changed" in output


# FOUR-STATE POWER CYCLE

def test_power_cycle_passes_on_the_rtl(tmp_path):
    status, output = run("check_power_x.py", work=tmp_path)
    assert status == 0, output


def test_power_cycle_fails_when_tdo_waits_for_tck(tmp_path):
    status, output = run("check_power_x.py", "--override", CASES / "power_tdo_unreset", work=tmp_path)
    assert status == 1
    assert "expected 0 in Test-Logic-Reset" in output


def test_power_cycle_fails_when_the_clamps_pass_unknowns(tmp_path):
    status, output = run("check_power_x.py", "--override", CASES / "power_clamp_open", work=tmp_path)
    assert status == 1
    assert "ch_cpl_ready is unknown" in output
    assert "slices off" in output


# MEMORY BIST THROUGH THE TAP

def test_mbist_passes_on_the_rtl(tmp_path):
    status, output = run("check_mbist_netlist.py", "--work", tmp_path, work=tmp_path)
    assert status == 0, output
    assert "all 30 SRAMs done and passing" in output


def test_mbist_fails_on_a_stuck_cell(tmp_path):
    status, output = run("check_mbist_netlist.py", "--override", CASES / "mbist_netlist", "--work", tmp_path,
                         work=tmp_path)
    assert status == 1
    assert "u_slice_3 SRAM S fails" in output


def test_mbist_fails_when_the_compare_never_fails(tmp_path):
    status, output = run("check_mbist_netlist.py", "--override", CASES / "mbist_compare_stuck", "--work", tmp_path,
                         work=tmp_path)
    assert status == 1
    assert "flagged u_slice_3 SRAM S, heap fakeregfile_64x64 bank 1" in output


# CLAMP TRACE

def trace(netlist, *arguments):
    return run("check_clamps.py", CASES / "clamp_trace" / netlist, "--slice-rtl",
               CASES / "clamp_trace" / "hpt_slice_ports.sv", *arguments)


def test_clamp_trace_passes_on_clamped_outputs():
    status, output = trace("good.v")
    assert status == 0, output
    assert "2 slices, 4 output bits, 4 clamps" in output


def test_clamp_trace_fails_on_an_output_that_bypasses_its_clamp():
    status, output = trace("unclamped.v")
    assert status == 1
    assert "u_slice_1/sts_idle reaches port sts_idle[1] without a clamp" in output


def test_clamp_trace_fails_on_a_clamp_enable_of_the_wrong_polarity():
    status, output = trace("wrong_enable.v")
    assert status == 1
    assert "u_clamp_status_0.g_bit[0].g_high.u_clamp_bit: enable B is 1 with iso_q 0" in output


def test_clamp_trace_fails_on_an_enable_that_test_mode_does_not_open():
    status, output = trace("no_test_mode.v")
    assert status == 1
    assert "enable B ignores test_mode" in output


def test_clamp_trace_fails_on_an_enable_that_the_core_reset_does_not_close():
    status, output = trace("good.v", "--core-reset", "core_rst_n")
    assert status == 1
    assert "ignores core_rst_n" in output


def test_clamp_placement_passes_outside_the_slices():
    status, output = trace("good.v", "--def", CASES / "clamp_trace" / "placed.def", "--lef",
                           CASES / "clamp_trace" / "hpt_slice.lef")
    assert status == 0, output
    assert "4 clamps placed, checked against 2 slice outlines" in output


def test_clamp_placement_fails_over_a_slice():
    status, output = trace("good.v", "--def", CASES / "clamp_trace" / "clamp_over_slice.def", "--lef",
                           CASES / "clamp_trace" / "hpt_slice.lef")
    assert status == 1
    assert "u_clamp_status_1.g_bit[0].g_high.u_clamp_bit is placed over u_slice_1" in output


# SCAN SHIFT

def test_scan_shift_passes_on_chains_of_the_stated_lengths(tmp_path):
    status, output = run("check_scan_shift.py", CASES / "scan_shift" / "chains.json", "--files",
                         CASES / "scan_shift" / "netlist.f", "--work", tmp_path)
    assert status == 0, output
    assert "chain 0: 3 flops, pass" in output
    assert "chain 1: 4 flops, pass" in output


def test_scan_shift_fails_on_a_chain_shorter_than_stated(tmp_path):
    status, output = run("check_scan_shift.py", CASES / "scan_shift" / "chains_wrong_length.json", "--files",
                         CASES / "scan_shift" / "netlist.f", "--work", tmp_path)
    assert status == 1
    assert "chain 1:" in output and "bits wrong" in output


# SCAN CHAIN TRACE
# A small layout stands in for the slice's final one and goes through the make rule of the chain description

def trace_chains(layout, work):
    environment = {name: value for name, value in os.environ.items() if not name.startswith("MAKE")}
    result = subprocess.run(["make", "-s", f"{work}/hpt_slice/scan_chains.json", f"CHECKS_WORK={work}",
                             f"SCAN_DB_hpt_slice={CASES / 'scan_shift' / 'slice_layout' / layout}", "THREADS=1"],
                            cwd=ROOT, capture_output=True, text=True, env=environment, timeout=120)
    log = work / "hpt_slice" / "logs" / "scan_chains.log"
    return result.returncode, (log.read_text() if log.exists() else "") + result.stdout + result.stderr


def test_scan_trace_describes_chains_that_shift(tmp_path):
    status, output = trace_chains("6_final.def", tmp_path)
    assert status == 0, output
    description = json.loads((tmp_path / "hpt_slice" / "scan_chains.json").read_text())
    assert description["clocks"] == ["core_clk"] and description["shift_period_ns"] == 10.0
    assert description["hold"] == {"rst_n": 1, "scan_en": 1, "test_mode": 1}
    chains = [(chain["flops"], chain["length"], chain["inverting"]) for chain in description["chains"]]
    assert chains == [(3, 3, False), (3, 2, True)]

    status, output = run("check_scan_shift.py", tmp_path / "hpt_slice" / "scan_chains.json", "--files",
                         tmp_path / "hpt_slice" / "scan_netlist.f", "--work", tmp_path / "shift")
    assert status == 0, output
    assert "chain 0: 3 flops, pass" in output and "chain 1: 3 flops, pass" in output


def test_scan_trace_fails_on_a_cut_link(tmp_path):
    status, output = trace_chains("cut_link.def", tmp_path)
    assert status != 0
    assert "scan_in[1] stops at b0 (flop 1 of the chain)" in output
    assert not (tmp_path / "hpt_slice" / "scan_chains.json").exists()


def test_scan_trace_fails_on_crossed_outputs(tmp_path):
    status, output = trace_chains("crossed_outputs.def", tmp_path)
    assert status != 0
    assert "scan_in[0] ends at scan_out[1] instead of scan_out[0]" in output


def test_scan_trace_fails_on_a_flop_left_off(tmp_path):
    status, output = trace_chains("flop_left_off.def", tmp_path)
    assert status != 0
    assert "left off the chains: 1, such as c0" in output
