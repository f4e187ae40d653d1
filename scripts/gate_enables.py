#!/usr/bin/env python3
"""Share of cycles in which each clock gate of one slice is open, over the bench's peak power window.

The top's bench runs its workload test on the RTL of a design file. Its clock gates are replaced by a copy of
the wrapper that also counts, in each gate, the rising clock edges inside the window and those at which the
enable or test enable was high. The window is the one that the bench prints for the sign-off's power run."""

import argparse
import json
import re
import sys
from pathlib import Path

import simulation

ROOT = simulation.ROOT

COUNTING_GATE = """// Clock gate wrapper that counts its open cycles inside a window of simulated time.
module hpt_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gclk
);

  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gclk)
  );

  real     from_ns;
  real     to_ns;
  longint  edges = 0;
  longint  open = 0;

  initial begin
    if (!$value$plusargs("gate_from_ns=%f", from_ns) || !$value$plusargs("gate_to_ns=%f", to_ns)) begin
      $fatal(1, "gate window not given");
    end
  end

  always @(posedge clk) begin
    if ($realtime >= from_ns && $realtime < to_ns) begin
      edges++;
      if (enable | test_enable) begin
        open++;
      end
    end
  end

  final $display("GATE %m %0d %0d", open, edges);

endmodule
"""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="design file whose RTL and bench run, such as the release's copy")
    parser.add_argument("--report", help="a sign-off report.json whose bench figures give the window")
    parser.add_argument("--window", nargs=2, type=float, metavar=("FROM_NS", "TO_NS"), help="window in ns")
    parser.add_argument("--slice", default="u_slice_0", help="slice instance whose gates are listed")
    parser.add_argument("--work", default=simulation.WORK / "gate_enables", help="folder for the run")
    parser.add_argument("--json", help="file for the rates")
    args = parser.parse_args()

    if args.window:
        start, end = args.window
    elif args.report:
        figures = json.loads(Path(args.report).read_text())["figures"]
        start, end = figures["bench_power_window_start_ns"], figures["bench_power_window_end_ns"]
    else:
        sys.exit("gate enables: give --report or --window")

    design = json.loads(Path(args.design).read_text())
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    override = work / "override"
    override.mkdir(exist_ok=True)
    (override / "hpt_clock_gate.sv").write_text(COUNTING_GATE)

    sources = [ROOT / name for name in design["files"]]
    sources = simulation.with_overrides(sources, override)
    sources = simulation.macro_models(sources) + sources + [ROOT / name for name in design["bench"]["files"]]
    passed, log = simulation.simulate(design["bench"]["top"], sources, simulation.cell_libraries(work), work / "sim",
                                      plusargs=["+test=workload", f"+gate_from_ns={start}", f"+gate_to_ns={end}"],
                                      timeout=1200)
    if not passed:
        simulation.report("gate enables: workload run", passed, log, work / "sim")
        sys.exit(1)

    rates = {}
    for line in log.splitlines():
        match = re.match(r"\s*GATE (\S+) (\d+) (\d+)\s*$", line)
        if match:
            name, open_edges, edges = match.group(1), int(match.group(2)), int(match.group(3))
            if edges == 0:
                sys.exit(f"gate enables: {name} saw no clock edge in the window")
            rates[name] = (open_edges, edges)
        elif line.startswith("GATE"):
            sys.exit(f"gate enables: line not understood: {line}")

    marker = f".{args.slice}."
    mine = {name.split(marker, 1)[1].removesuffix(".u_icg"): value for name, value in rates.items() if marker in name}
    if not mine:
        sys.exit(f"gate enables: no gate of {args.slice} reported")

    print(f"window {start:.1f} to {end:.1f} ns, {args.slice}, {len(mine)} gates")
    print(f"{'gate':52s} {'open':>8s} {'edges':>8s} {'rate':>7s}")
    for name, (open_edges, edges) in sorted(mine.items()):
        print(f"{name:52s} {open_edges:8d} {edges:8d} {open_edges / edges:7.4f}")
    if args.json:
        Path(args.json).write_text(json.dumps({"window_ns": [start, end], "slice": args.slice,
                                               "gates": {name: {"open": o, "edges": e, "rate": o / e}
                                                         for name, (o, e) in sorted(mine.items())}}, indent=2) + "\n")


if __name__ == "__main__":
    main()
