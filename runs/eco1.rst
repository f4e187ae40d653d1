ECO 1: drain turn
=================

Release 1.0 left one design weakness open, review finding B6: the walker starts
a drain frame only in a frame that no lookup claims, so a channel controller
that presents a lookup in every cycle holds a power-down in draining for as
long as it does so. ECO 1 gives a drain frame its turn after 56 lookup frames
in a row (design plan, section ECO 1: drain turn). It was made as a functional
ECO on release 1.0's routed slice, and the top's own layout stayed as released.

The figures below come from the ECO build on top of the release 1.0 build of
f1d74a9: the ECO stage at commit 407eda6 and its sign-off runs, the whole run
of ``hpt_slice-eco1`` and ``hpt_top-eco1`` with ``--record``.

Cause and change
----------------

- The bench's new run ``drain`` powers the slices down while every slice's
  controller presents a lookup in every cycle. On release 1.0's RTL (the bench
  patch alone) it failed at the bound::

      BENCH FAIL drain under lookups: not off 30000 cycles after the request
        (SEQ_STATUS 0x64, slice 0 STATUS 0x1, ch_wlk_enable still high, so the
        drain has not ended) (cycle 36697)

  The drain ended only once the bench stopped its lookups, about 33,100 cycles
  after the request. The protocol model gives the same case as trace 15.
- The change is 40 lines of ``slice_pipe`` in ``eco/rtl.patch``: a 6-bit
  counter of lookup frames in a row under a drain request, a turn register, and
  a gate on the lookup's valid that lets the walker take a frame it can start
  while the turn holds. The first form cleared a turn that the walker could not
  take; the ECO's review showed that a short write-back queue then costs 57
  frames a turn (review E1), and the turn now holds until the walker takes it.
- The bench patch ``eco/bench.patch`` adds the runs ``drain`` and
  ``drain_events``: the B6 case, the same with an epoch tick 29,000 cycles
  into the drain, with a core reset in the drain and an access in the first
  cycle after it, with MBIST requested in the drain, and a controller within
  rule C8 that must keep the 7 and 11-cycle lookup bounds through a drain.

The ECO stage
-------------

``make eco`` applies both patches to a copy of the sources, resynthesizes the
patched slice with the release's script, and runs four stages on release 1.0's
``6_final.odb`` of the slice (``flow/eco/patch.tcl``, then the release's own
detailed routing, finishing and view stages).

- ``scripts/eco_patch.py`` compares every register input of the routed netlist
  with the new synthesized netlist, over 16,384 random values at the registers
  and ports. A register input changes if its values differ, or if its new cone
  reads one of the new registers, since random values rarely reach a wide
  compare. The new netlist's cones of those inputs are copied in, and a net of
  the routed layout with the same values is taken instead of a copy where its
  cone reads no new register.
- Reuse by random values alone, in a first try, took old nets that differ only
  where a 9-bit count is 1, and equivalence found 21 registers wrong. Both
  rules above came from that run, and ``equiv`` and ``rtl`` then passed.
- New cells start at the mean of their placed neighbours and are legalized with
  every released cell held firm. Repair may size and buffer only new cells, and
  the stage fails if a released cell has moved.
- The new flops take the scan twin of their flop, join the shortest released
  chain ahead of its nearest flop, and take the clock leaf of the nearest
  released register on the same clock.
- Every net whose pins changed loses its wires and is routed again
  incrementally. Fill, GDS and the slice's views follow by the release's own
  scripts.

.. list-table:: Patch of the routed slice (``reports/eco_patch.rpt``, sign-off ``frozen``)
   :header-rows: 1

   * - item
     - figure
   * - register inputs whose cones changed
     - 269 (128 by value, 141 because they read a new register)
   * - new registers
     - 7 (``u_pipe.drain_wait[5:0]``, ``u_pipe.drain_turn``)
   * - cells added, repair included
     - 704 (525 from the cones, 7 flops, the rest repair buffers)
   * - released cells removed (drive nothing after the patch)
     - 500
   * - released cells resized, moved
     - 0, 0
   * - nets rerouted (sign-off ``frozen``)
     - 1,942 (1,177 with changed pins, the rest moved by the router)
   * - scan chains of the slice
     - 2,767 and 2,766 flops (2,763 each before)

Sign-off
--------

::

    SIGNOFF PASS hpt_slice-eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    PASS  frozen   5 of 5 items passed
            note: clock_tree: frozen.except allows 7 changes
            note: placement: frozen.except allows 500 changes
    PASS  equiv    6 of 6 items passed
    PASS  rtl      6 of 6 items passed
    PASS  goals    4 of 4 items passed
    figures: bench_drain_power_down_cycles=30449 bench_drain_lookup_latency_max=9
        setup_slack_ns=0.049764 hold_slack_ns=0.009092 power_mw=29.44

::

    SIGNOFF PASS hpt_top-eco1: 30 passed; not applicable: antenna, rebuilt, faults, record
    PASS  frozen   3 of 3 items passed          (ports, netlist and clock tree from the released netlist)
    PASS  levels   1 of 1 items passed          (the slice's run hpt_slice-eco1 on this GDS and RTL)
    PASS  goals    4 of 4 items passed
    figures: setup_slack_ns=0.027315 hold_slack_ns=0.010175 power_mw=291.57
        bench_drain_power_down_cycles=30449 bench_drain_lookup_latency_max=9

.. list-table:: Before and after, slice
   :header-rows: 1

   * - figure
     - release 1.0
     - ECO 1
   * - setup slack, SS func
     - +51.9 ps
     - +49.8 ps
   * - hold slack, FF
     - +9.1 ps
     - +9.1 ps
   * - power in the peak window
     - 29.30 mW
     - 29.44 mW
   * - static IR drop (VDD_HP and VSS of the slice)
     - 0.210%
     - 0.226%
   * - wire length
     - 225,541 um
     - 243,969 um
   * - placed cells (taps aside)
     - 34,112
     - 34,316
   * - mutants caught, all / control
     - 96.7% / 75%
     - 96.7% / 75%
   * - power-down under a lookup in every cycle
     - not off after 30,000 cycles
     - 30,449 cycles (bound 31,000)
   * - worst lookup latency during a drain
     - not measured
     - 9 cycles (bound 13)

.. list-table:: Before and after, top (its own layout unchanged)
   :header-rows: 1

   * - figure
     - release 1.0
     - ECO 1
   * - setup slack, SS func, by the slice's Liberty view
     - +30.5 ps
     - +27.3 ps
   * - hold slack, FF
     - +10.2 ps
     - +10.2 ps
   * - power in the peak window (each slice by its own run)
     - 290.5 mW
     - 291.6 mW
   * - static IR drop, VSS (worst rail)
     - 1.713%
     - 1.713%
   * - mutants caught, all / control
     - 86.7% / 75%
     - 86.7% / 75%

The top loses 3.2 ps of setup on paths into the slice, whose Liberty view now
has the ECO's arcs. Pins, outline and the slice's abstract are unchanged (the
ECO's LEF equals release 1.0's), so no pin or budget moved.

Own checks on the ECO's netlists
--------------------------------

``make eco-checks`` on the ECO build, every one passing:

- flow gate: no router violation, no wiring fault, no overflow, setup +32.0 ps
  and hold +9.3 ps at the flow's extraction;
- layout targets: 35,999 slice instances against 36,000 within 500, chains
  balanced at 2,767 and 2,766, the top unchanged;
- four-state reset and power cycle, MBIST through the TAP on all 30 SRAMs and
  then exactly the four with a stuck cell (0x48002007), on the final netlists;
- clamp trace, and scan shift through all 22 top chains and both slice chains;
- flat timing: setup +31.6 / +214.7 ps and hold +21.8 / +9.3 ps at the slow and
  fast corners, every net annotated;
- IR budget over both levels at 1.25 times peak: VDD 1.775%, VDD_HP 2.036%,
  VSS 2.424%, against 3%;
- the top's database, DEF, netlist and parasitics equal release 1.0's byte for
  byte.

Failed or unchecked
-------------------

- The first patch stage left 21 registers wrong (above), and a first stage
  named new nets with brackets, which left 48 nets of the flat timing without
  parasitics, and put all seven new flops into one chain. Each was fixed in the
  stage and rerun.
- The router rerouted 765 nets that the patch did not touch, and the slice's
  wire grew by 8%. The frozen table does not hold the slice's wires, which the
  issue's form of the ECO does not ask.
- The bench cannot see ``cfg_drain_req`` or the sequencer's request cycle at the
  ports, so it takes the drain from 22 cycles after ``ch_cpl_enable`` falls and
  the request as the cycle before it, which makes the measured figures a
  little long, never short.
- Two runs of the protocol model with the first form of the turn (N = 1 and
  release 1.0 without the drain invariant) were not repeated with the held
  turn.
- The ECO's draws leave the survivors of release 1.0's at shifted lines, and
  the slice's draw two more in the write-back queue's shadow count, which
  short simulations show observable. The sign-off slice bench has no test
  for them; the own slice tests (``make check-slice-gaps``) catch both on the
  patched RTL (the folder of survivor proofs, section Survivors of the slice's
  own draws).
