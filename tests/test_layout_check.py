import importlib.util
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "layout_routed"
SIZE_CASES = ROOT / "tests" / "cases" / "layout_size"

spec = importlib.util.spec_from_file_location("check_layout", ROOT / "scripts" / "check_layout.py")
check_layout = importlib.util.module_from_spec(spec)
spec.loader.exec_module(check_layout)

MACROS = check_layout.lef_macros([CASES / "cells.lef"])


def layout(name):
    return check_layout.read_def(CASES / name)


# ROUTED DEF

def test_routed_nets_keep_their_terminals_only():
    routed = layout("slice_routed.def")
    assert routed["routed"]
    assert routed["nets"]["_00001_"] == [("u_wlk.rsp_field[0]$_SDFFE_PP0P_", "QN"), ("hold776", "A")]


def test_chain_passes_through_a_buffer_added_after_stitching(capsys):
    report = check_layout.Report()
    chains = dict(check_layout.trace_chains({}, layout("slice_routed.def"), MACROS, report, [0]))
    output = capsys.readouterr().out
    assert report.misses == 0, output
    assert len(chains[0]) == 2
    assert "through 2 flops to scan_out[0] (1 buffer stage)" in output


# INSTANCES AND SLVT SHARE

def size(name, capsys, pending=()):
    report = check_layout.Report(pending)
    check_layout.check_size("hpt_slice", layout(name), MACROS, report, planned=(4, 1))
    return report, capsys.readouterr().out


def test_size_passes_with_fill_left_out(capsys):
    report, output = size("slice_routed.def", capsys)
    assert report.misses == 0, output
    assert "ok   layout_hpt_slice_instances: 4 instances with taps and end caps (1 of them, 3 other cells; " \
           "2 fill cells and 0 macros not counted)" in output
    assert "ok   layout_hpt_slice_slvt: SLVT 1 of 4 instances, 25.0%" in output


def test_instances_above_the_plan_fail(capsys):
    report, output = size("slice_routed_grown.def", capsys)
    assert "MISS layout_hpt_slice_instances: 6 instances" in output
    assert report.misses == 2


def test_slvt_share_above_35_percent_fails(capsys):
    report, output = size("slice_routed_grown.def", capsys)
    assert "MISS layout_hpt_slice_slvt: SLVT 3 of 6 instances, 50.0%, at most 35%" in output


def test_both_levels_count_alike_with_taps_and_end_caps(capsys):
    macros = check_layout.lef_macros([SIZE_CASES / "cells.lef"])
    placed = check_layout.read_def(SIZE_CASES / "placed.def")
    for level in ("hpt_slice", "hpt_top"):
        report = check_layout.Report()
        check_layout.check_size(level, placed, macros, report, planned=(5, 0))
        output = capsys.readouterr().out
        assert report.misses == 0, output
        assert f"ok   layout_{level}_instances: 5 instances with taps and end caps (2 of them, 3 other cells; " \
               "2 fill cells and 2 macros not counted)" in output


def test_listed_miss_is_open(capsys):
    report, output = size("slice_routed_grown.def", capsys, pending={"layout_hpt_slice_instances"})
    assert "open layout_hpt_slice_instances: 6 instances" in output
    assert "MISS layout_hpt_slice_slvt" in output
    assert report.misses == 1


# OUTLINE AND CHANNELS

def outline(routed, capsys, pending=()):
    report = check_layout.Report(pending)
    check_layout.check_outline(routed, MACROS, report)
    return report, capsys.readouterr().out


def test_outline_and_channels_pass(capsys):
    report, output = outline(layout("top_routed.def"), capsys)
    assert report.misses == 0, output
    assert "ok   layout_hpt_top_outline: outline 120.0 x 60.0 um, 2.00 to 1" in output
    assert "ok   layout_hpt_top_channels: channels 10.000, 10.000, 10.000, 10.000, 10.000, 10.000 um" in output


def test_channel_over_12_um_fails(capsys):
    report, output = outline(layout("top_channel_wide.def"), capsys)
    assert "MISS layout_hpt_top_channels: channels 13.000, 13.000, 10.000, 13.000, 13.000, 10.000 um, " \
           "at most 12" in output
    assert report.misses == 1


def test_listed_channel_miss_is_open_and_no_other_key_covers_it(capsys):
    report, output = outline(layout("top_channel_wide.def"), capsys, pending={"layout_hpt_top_channels"})
    assert report.misses == 0, output
    report, output = outline(layout("top_channel_wide.def"), capsys, pending={"layout_hpt_top_outline"})
    assert report.misses == 1, output


def test_outline_of_three_to_two_fails(capsys):
    routed = layout("top_routed.def")
    routed["die"] = [0.0, 0.0, 120.0, 80.0]
    report, output = outline(routed, capsys)
    assert "MISS layout_hpt_top_outline: outline 120.0 x 80.0 um, 1.50 to 1" in output
