Power recovery: register-bank clock gating
==========================================

Release 1.2 puts clock gates in front of the slice's register banks (design
plan, section Release 1.2). The slice was laid out anew by the release's own
stages from synthesis, on release 1.0's outline, pins and power grid, and the
top's own layout was copied as released. The figures below come from the build
of commit b3981b1 (its build inputs are unchanged at 6ac6a4f) and from its
whole sign-off runs ``hpt_slice-lp`` and
``hpt_top-lp`` with ``--record``. Release 1.1's figures are those of the clean
run of d001c6a (run record Release 1.1).

Power
-----

The breakdown is ``scripts/power_breakdown.py`` on each slice run, at the
typical corner and at the activity of the bench's peak window (``make
power-breakdown-NAME``; its outputs, kept in ``runs/power/``, are generated
files). Its totals equal the sign-off's ``power_mw``.

.. list-table::
   :header-rows: 1

   * - group, mW
     - release 1.1
     - release 1.2
     - change
   * - clock network (buffers, gates and their copies)
     - 3.200
     - 2.071
     - -1.129
   * - register clock pins
     - 7.402
     - 1.915
     - -5.487
   * - other sequential
     - 0.217
     - 0.219
     - +0.002
   * - combinational
     - 1.855
     - 1.804
     - -0.051
   * - memories, Liberty
     - 9.765
     - 9.743
     - -0.022
   * - memories, the specification's fixed estimate
     - 7.000
     - 7.000
     - 0
   * - slice, sign-off ``power_mw``
     - 29.440
     - 22.753
     - -6.687 (-22.7%)
   * - top, sign-off ``power_mw``
     - 291.6
     - 238.1
     - -53.5 (-18.4%)

The plan expected 21.9 mW and planned on 22 to 23 mW. The register clock pins
fell by 5.49 mW, exactly as estimated from the gate rates. The clock network
fell by 1.13 mW against the 2.06 mW estimated: the 258 gate copies stand on
the free part of the tree and toggle every cycle at their clock pins, which
the estimate left out (review G5). The slice target of 25.0 mW is met with
2.2 mW to spare, and the top's of 260 mW with 21.9 mW to spare. By rail the block draws
182.0 mW on VDD_HP (eight slices, 235.5 before) and 56.1 mW on VDD.

Banks
-----

47 gates stand in front of 4,562 of the slice's 5,533 flops. Their open rates
in the peak window, from ``scripts/gate_enables.py`` on the bench's workload
test (``runs/power/gate_rates.txt``):

.. list-table::
   :header-rows: 1

   * - bank
     - gates
     - flops
     - rate
   * - valid bits, 16 sets a gate
     - 16
     - 1,024
     - 0 to 0.043
   * - sampling buffer, 5 entries a gate
     - 8
     - 1,880
     - 0.019 to 0.143
   * - write-back queue entries, shadow slots
     - 8, 6
     - 448, 336
     - 0.033, 0 to 0.127
   * - forward queue
     - 1
     - 184
     - 0.018
   * - completion and lookup holding queues
     - 2, 2
     - 112, 80
     - 0.25, 0
   * - pipeline stages
     - 4
     - 498
     - 0.5

Left ungated: the write-back queue's output register (56 flops), whose load
follows ``mwr_ready`` and whose path from the top's pin has the top's least
margin; the sampling buffer's pending and hot bits (80), whose enable would
need the threshold register's changes; and 835 flops that load every cycle or
belong to small banks (port registers, search registers, status, control,
scrub and BIST).

Timing, area and cells
----------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - slice setup / hold, sign-off (SS / FF)
     - +49.8 / +9.1 ps
     - +53.2 / +9.5 ps
   * - top setup / hold, sign-off
     - +27.3 / +10.2 ps
     - +40.5 / +10.2 ps
   * - flat timing over both levels, setup slow / hold fast
     - +31.6 / +9.3 ps
     - +39.9 / +9.4 ps
   * - latency at the slice clock pin, slow view, latest arrival
     - 155.6 to 181.8 ps
     - 167.4 to 195.5 ps
   * - earliest arrival (at the clock gates in release 1.2)
     - 133.4 to 160.0 ps
     - 137.1 to 165.3 ps
   * - clock pin load, slow view
     - 10.8 fF
     - 9.7 fF
   * - clock cells: buffers (3 of them the memories'), gates, gate copies
     - 145, 0, 0
     - 77, 47, 258
   * - synthesized cells / placed cells without taps
     - 31,353 / 34,316
     - 31,492 / 34,649
   * - cell area, utilization
     - 5,008 um2, 65.6%
     - 5,089 um2, 66.3%
   * - SLVT share
     - 2.3%
     - 3.3%
   * - signal wire
     - 243,969 um
     - 229,495 um
   * - static IR drop at peak, slice
     - 0.23% (1.58 mV)
     - 0.34% (2.40 mV)
   * - static IR drop over both levels at 1.25 times peak
     - 2.42%
     - 2.55%

The gates cost 81 um2 of cells (1.6%) and 333 instances, and the setup slack
of the slice rose by 3.4 ps. The clock arrives 12 to 14 ps later at the slow
corner, above the 10 ps that the release allows, and the top closes with the
new views in its sign-off and in flat timing. The first tree, one subtree
behind each gate, had put the arrival 40 to 64 ps later (design plan, section
Clock tree). The slice's IR drop rose although its power fell. Its worst node
moved from (48, 81) to (63, 80) um, beside the pipeline; we did not analyse
the cause further, and the drop stays within the slice's 0.6%.

Flow changes
------------

Three changes to the layout scripts serve the gated slice, each switched on
by make only for release 1.2: the floorplan takes the released outline
(``SLICE_OUTLINE``), the grid stage copies the released pins from release
1.0's DEF (``SLICE_PINS``, 267 signal pins), and the tree stage lets the tree
builder use, copy and size clock gates (``CLOCK_GATE_COPIES``). With these
scripts release 1.0's slice and top and release 1.1's slice were built again,
and their DEF and netlists were byte for byte those of the clean build of
d001c6a.

Checks
------

Both levels ran whole:

::

    SIGNOFF OPEN hpt_slice-lp (not signed off): 28 passed; open: mutants; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN hpt_top-lp (not signed off): 29 passed; open: levels; not applicable: antenna, rebuilt, faults, record

The own checks on the 1.2 netlists (``make lp-checks``) passed: the top's
database, DEF, netlist and parasitics equal release 1.0's, the flow gate, the
layout targets of both levels (utilization 66.3%), MBIST through the TAP on
all 30 SRAMs, the four-state reset and power-cycle runs, the clamp trace
(1,120 clamps), scan shift through every chain (slice chains of 2,767 and
2,766 flops), flat timing at both corners and the IR budget over both levels.
The slice tests of the observable survivors pass on the gated RTL and catch
each of their eight mutants there (``make check-slice-gaps``). ``make
lp-handoff`` wrote the views of both levels, and their checks passed (UPF
against the netlists, views against the netlists, the hand-off SDC read-back
within 1 ps after one change to the read-back, below). Its manifest then
refused the hand-off, as it must, since neither level is signed off PASS.

Failed or unchecked
-------------------

- Mutants of the slice, control draw: 13 of 20 caught (65%, bar 70%), listed
  in ``signoff/pending``. The locked bench misses the four write-back queue
  survivors that it missed in release 1.1 and the BIST down-element start.
  Two survivors are new: the update stage's valid stuck at 1 as its hold
  condition, which shows only at outputs held invalid while a reset opens the
  gate, and a valid-bit group's write condition stuck at 1, which the proof
  left undecided. The bench is locked for this release, so no test was added;
  the slice is signed off OPEN. The draw over all modules passed (27 of 30).
- The slice clock latency exceeds release 1.1's by more than 10 ps at the slow
  corner; the top's timing with the new views is the evidence in its place.
- Scan capture cannot see a gate's enable, since every gate is open with
  ``test_mode`` high (review G2).
- Function is the same as release 1.1's by the bench, the gate-level runs and
  the own tests, and each gated register keeps release 1.1's next-state logic.
  No sequential equivalence between the two releases' RTL was run.
- The expected power was estimated with leaf clock power shared by unit, which
  overstated the network's saving by 0.9 mW.
- The hand-off SDC read-back first failed for the slice's scan shift mode: the
  open timer passes no clock through a clock gate whose test enable is held at
  1, so it left the gated registers untimed and read 1.4 and 2.5 ps more setup
  slack than the sign-off (slow and typical). The read-back now holds the
  gates' test enables at 0, which leaves their enables free, and reads 0.7 and
  0.9 ps more. An integrator who times the scan shift constraints with that
  timer meets the same limit (integration notes).
- The top is signed off OPEN only through its ``levels`` check, which follows
  the slice's OPEN verdict. Its own checks all pass: setup +40.5 ps (the
  slower slice clock gives ``ch_mwr_ready`` 13 ps more), mutants 86.7% / 80%,
  IR 1.42% / 1.10% / 1.70% on VDD, VDD_HP and VSS.
- The release run of all six levels from a clean checkout has not been made.
