#!/usr/bin/env python3
"""Power that register-bank clock gates should save in the bench's peak window, from the ungated release's
breakdown by register and unit and from each gate's open rate."""

import argparse
import json
import re
import sys
from pathlib import Path

# Registers behind each gate of the slice, by name in the breakdown; a gate's name ends in its index
BANKS = {
    r"u_valid\.g_bank\[\d+\]": ["u_valid.bits"],
    r"u_sample\.g_bank\[\d+\]": ["u_sample.page_q", "u_sample.count_q", "u_sample.valid_q"],
    r"u_wbq\.g_entry\[\d+\]": ["u_wbq.entry_line", "u_wbq.entry_field"],
    r"u_wbq\.g_shadow\[\d+\]": ["u_wbq.shadow_line", "u_wbq.shadow_field"],
    r"u_fwd": ["u_fwd.page_q", "u_fwd.count_q"],
    r"u_cpl_in\.g_entry\[\d+\]": ["u_cpl_in.queue_line", "u_cpl_in.queue_field"],
    r"u_wlk\.g_entry\[\d+\]": ["u_wlk.queue_line"],
    r"u_pipe\.u_read": ["u_pipe.read_cpl", "u_pipe.read_wlk", "u_pipe.read_scrub", "u_pipe.read_drain",
                        "u_pipe.read_field", "u_pipe.read_line"],
    r"u_pipe\.u_compare": ["u_pipe.compare_cpl", "u_pipe.compare_wlk", "u_pipe.compare_scrub",
                           "u_pipe.compare_drain", "u_pipe.compare_line", "u_pipe.compare_field",
                           "u_pipe.compare_epoch", "u_pipe.compare_bypass"],
    r"u_pipe\.u_update": ["u_pipe.update_tag", "u_pipe.update_field", "u_pipe.update_tag_parity",
                          "u_pipe.update_field_parity", "u_pipe.update_elapsed", "u_pipe.update_live",
                          "u_pipe.update_hit", "u_pipe.update_dirty", "u_pipe.update_since", "u_pipe.update_lru",
                          "u_pipe.update_old", "u_pipe.update_parity", "u_pipe.update_wbq_hit",
                          "u_pipe.update_wbq_field", "u_pipe.update_wbq_elapsed", "u_pipe.update_cpl_elapsed"],
    r"u_pipe\.u_write": ["u_pipe.write_cpl", "u_pipe.write_scrub", "u_pipe.write_set", "u_pipe.write_tag",
                         "u_pipe.write_tag_parity", "u_pipe.write_epoch", "u_pipe.write_decayed",
                         "u_pipe.write_we_a", "u_pipe.write_we_b", "u_pipe.write_target", "u_pipe.write_valid_bits",
                         "u_pipe.write_dirty", "u_pipe.write_since", "u_pipe.write_lru", "u_pipe.write_push"],
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("breakdown", help="power_breakdown.json of the ungated release")
    parser.add_argument("rates", help="gate open rates from gate_enables.py")
    parser.add_argument("--gate-closed-uw", type=float, required=True, help="a closed gate's clock-pin power")
    parser.add_argument("--gate-open-uw", type=float, required=True, help="an open gate's power")
    parser.add_argument("--copies", type=int, default=0, help="gate copies that the tree adds")
    args = parser.parse_args()

    breakdown = json.loads(Path(args.breakdown).read_text())
    registers = {row["register"]: row for row in breakdown["registers"]}
    units = {row["unit"]: row for row in breakdown["units"]}
    gates = json.loads(Path(args.rates).read_text())["gates"]

    # Each bank's registers, split evenly over the bank's gates
    saved_pins = 0.0
    gated_flops = {}
    gate_count = 0
    leaf_saved = 0.0
    for pattern, names in BANKS.items():
        members = [(name, value["rate"]) for name, value in gates.items() if re.match(pattern, name)]
        if not members:
            sys.exit(f"gating estimate: no gate matches {pattern}")
        missing = [name for name in names if name not in registers]
        if missing:
            sys.exit(f"gating estimate: no register {', '.join(missing)} in the breakdown")
        pins = sum(registers[name]["clock_pin_mw"] for name in names)
        flops = sum(registers[name]["flops"] for name in names)
        unit = names[0].split(".")[0]
        for gate, rate in members:
            share = 1.0 / len(members)
            saved_pins += pins * share * (1.0 - rate)
            gated_flops[unit] = gated_flops.get(unit, 0) + flops * share
            # The unit's leaf clock network, in proportion to its registers, toggles only when the gate is open
            leaf_saved += units[unit]["clock_network_mw"] * flops * share / units[unit]["flops"] * (1.0 - rate)
            gate_count += 1
        print(f"{pattern:28s} {len(members):3d} gates {flops:5d} flops  clock pins {pins:6.3f} mW  "
              f"mean rate {sum(rate for _, rate in members) / len(members):.4f}")

    mean_rate = sum(value["rate"] for value in gates.values()) / len(gates)
    gate_cost = (gate_count + args.copies) * (args.gate_closed_uw * (1 - mean_rate) + args.gate_open_uw * mean_rate) / 1000
    total = breakdown["signoff_power_mw"]
    expected = total - saved_pins - leaf_saved + gate_cost
    floor = total - breakdown["groups_mw"]["register_clock_pins"] - sum(
        units[unit]["clock_network_mw"] for unit in units if unit != "shared" and not unit.startswith("u_sram"))
    print(f"gated flops {sum(gated_flops.values()):.0f} of {sum(row['flops'] for row in units.values())}")
    print(f"register clock pins saved {saved_pins:.3f} mW, leaf clock network saved {leaf_saved:.3f} mW, "
          f"gates and copies cost {gate_cost:.3f} mW")
    print(f"expected power {expected:.2f} mW from {total:.2f} mW; with every register and leaf net stopped "
          f"{floor:.2f} mW")


if __name__ == "__main__":
    main()
