import os
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"


def run(script, *arguments):
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / script), *map(str, arguments)], cwd=ROOT,
                            capture_output=True, text=True, timeout=300)
    return result.returncode, result.stdout + result.stderr


# UPF AGAINST THE NETLIST AND THE RTL

def check_upf(upf):
    case = CASES / "handoff_upf"
    return run("check_upf.py", case / upf, "--netlist", case / "hpt_top.v", "--block-netlist", case / "hpt_slice.v",
               "--rtl", case / "hpt_top.sv")


def test_upf_passes_with_every_output_clamped_as_in_the_netlist():
    status, output = check_upf("good.upf")
    assert status == 0, output
    assert "2 partitions, 8 output bits, 8 isolated by named clamps" in output


def test_upf_fails_on_a_slice_output_without_isolation():
    status, output = check_upf("missing_output.upf")
    assert status == 1
    assert "u_slice_0/mwr_addr[1] has no isolation rule" in output
    assert "u_slice_1/mwr_addr[0] has no isolation rule" in output


def test_upf_fails_on_a_clamp_value_that_differs_from_the_cell_and_the_rtl():
    status, output = check_upf("wrong_clamp.upf")
    assert status == 1
    assert ("u_slice_1/sts_idle: ISO_SLICE_HIGH clamps to 0, but u_clamp_status_1.g_bit[0].g_high.u_clamp_bit "
            "is OR2x2_ASAP7_75t_R, which clamps to 1") in output
    assert "u_clamp_status_1 has IDLE 1 in the RTL" in output


def test_upf_fails_on_an_isolation_sense_that_opens_the_clamps():
    status, output = check_upf("wrong_sense.upf")
    assert status == 1
    assert "u_clamp_channel_0.g_bit[2].g_low.u_clamp_bit: enable is 1 while _0101_ is active" in output


def test_upf_fails_on_names_that_the_flat_netlist_lacks():
    status, output = check_upf("rtl_names.upf")
    assert status == 1
    assert "isolation signal iso_en is no net, port or pin of the netlist" in output
    assert "clamp cell u_clamp_channel_0/g_bit[0]/g_low/u_clamp_bit is no instance of the netlist" in output


def test_upf_fails_on_a_retention_rule():
    status, output = check_upf("retention.upf")
    assert status == 1
    assert "set_retention RET_SLICE: retention is not allowed" in output


def test_upf_fails_without_the_external_switch_states():
    status, output = check_upf("no_switch.upf")
    assert status == 1
    assert "SS_SLICE has no on state tied to hp_switch_en and hp_power_good" in output


# VIEWS AGAINST THE NETLIST

def check_views(lef, liberty):
    case = CASES / "handoff_views"
    return run("check_views.py", "hpt_slice", "--netlist", case / "hpt_slice.v", "--lef", case / lef, "--liberty",
               case / liberty)


def test_views_pass_when_they_match_the_netlist():
    status, output = check_views("good.lef", "good.lib")
    assert status == 0, output
    assert "5 netlist ports, 8 bits" in output


def test_views_fail_on_an_abstract_with_a_pin_missing_and_one_turned_round():
    status, output = check_views("bad.lef", "good.lib")
    assert status == 1
    assert "LEF bad.lef: cpl_ready is input, the netlist has output" in output
    assert "LEF bad.lef: mwr_addr has [0:0], the netlist has [1:0]" in output


def test_views_fail_on_a_liberty_bus_of_another_width_and_a_port_missing():
    status, output = check_views("good.lef", "bad.lib")
    assert status == 1
    assert "Liberty bad.lib: cfg_threshold has [3:0], the netlist has [2:0]" in output
    assert "Liberty bad.lib: port cpl_valid of the netlist is missing" in output


# MANIFEST
# A copied slice hand-off and the sign-off report of each case go through the manifest step alone

def manifest(tmp_path, build, *settings):
    case = CASES / "handoff_manifest"
    handoff = tmp_path / "handoff"
    shutil.copytree(case / "handoff", handoff)
    environment = {name: value for name, value in os.environ.items() if not name.startswith("MAKE")}
    result = subprocess.run(["make", "-s", "-f", "scripts/handoff.mk", "handoff-manifest", f"B={build}",
                             f"HANDOFF={handoff}", f"HANDOFF_LOGS={case / 'logs'}", "HANDOFF_LEVELS=hpt_slice",
                             *settings], cwd=ROOT, capture_output=True, text=True, env=environment, timeout=120)
    text = (handoff / "MANIFEST.txt").read_text() if (handoff / "MANIFEST.txt").exists() else ""
    return result.returncode, result.stdout + result.stderr, text, handoff


def test_manifest_names_the_commit_and_the_signed_off_run(tmp_path):
    status, output, text, handoff = manifest(tmp_path, CASES / "handoff_manifest" / "signed")
    assert status == 0, output
    assert "Commit: " in text and "Working tree: " in text
    assert "hpt_slice: signed off" in text and "says PASS for this 6_final.gds" in text
    assert "slow: 0.63 V, 100.0 C" in text
    assert "hpt_slice scan_shift: in hpt_slice/sdc, scan_shift_slow.sdc scan_shift_typical.sdc scan_shift_fast.sdc" in text
    assert "sources no file" in text
    assert "upf: UPF check: pass" in text
    assert "sdc_hpt_slice: SDC read-back hpt_slice: pass" in text
    assert "hpt_slice/hpt_slice.gds" in (handoff / "MANIFEST.sha256").read_text()


def test_manifest_fails_on_a_missing_report_unless_unsigned_is_allowed(tmp_path):
    status, output, text, handoff = manifest(tmp_path / "first", tmp_path / "empty")
    assert status != 0
    assert "hpt_slice: not signed off" in text and "report.json is missing" in text
    assert "Hand-off refused" in text
    assert not (handoff / "MANIFEST.sha256").exists()

    status, output, text, handoff = manifest(tmp_path / "second", tmp_path / "empty", "HANDOFF_ALLOW_UNSIGNED=1")
    assert status == 0, output
    assert "Handed off although not every level is signed off" in text


def test_manifest_fails_on_a_failed_run_and_on_a_run_of_another_gds(tmp_path):
    status, output, text, _ = manifest(tmp_path / "failed", CASES / "handoff_manifest" / "failed")
    assert status != 0
    assert "report.json says FAIL" in text

    status, output, text, _ = manifest(tmp_path / "other", CASES / "handoff_manifest" / "other_gds")
    assert status != 0
    assert "says PASS for another 6_final.gds" in text


def test_manifest_fails_on_a_handed_off_sdc_that_sources_a_file(tmp_path):
    case = CASES / "handoff_manifest"
    build = tmp_path / "build"
    shutil.copytree(case / "signed", build)
    handoff = tmp_path / "handoff"
    shutil.copytree(case / "handoff", handoff)
    with open(handoff / "hpt_slice" / "sdc" / "mbist_fast.sdc", "a") as sdc:
        sdc.write("source /opt/signoff/sdc.tcl\n")
    environment = {name: value for name, value in os.environ.items() if not name.startswith("MAKE")}
    result = subprocess.run(["make", "-s", "-f", "scripts/handoff.mk", "handoff-manifest", f"B={build}",
                             f"HANDOFF={handoff}", f"HANDOFF_LOGS={case / 'logs'}", "HANDOFF_LEVELS=hpt_slice"],
                            cwd=ROOT, capture_output=True, text=True, env=environment, timeout=120)
    assert result.returncode != 0
    assert "mbist_fast.sdc:7:source /opt/signoff/sdc.tcl" in result.stdout
    assert "hand-off: the SDCs above read other files" in result.stdout
