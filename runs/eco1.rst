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
     - 1,942 (713 new, 463 with changed pins, 504 removed, 262 moved by the
       router, see Rerouted nets)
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
- The router moved 262 nets that the patch did not touch (765 in a first
  reading, which counted the removed nets), and the slice's wire grew by 8.2%,
  almost all of it in the patch's own nets (see Rerouted nets). The frozen
  table does not hold the slice's wires, which the form of the ECO does not
  ask.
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

Rerouted nets
-------------

We read the clean build of d001c6a that signed off release 1.1: the ECO
stage's logs (``5_1_eco_patch.log``, ``5_2_detail_route.log``, ``6_final.log``)
and the reports beside them, release 1.0's logs of the same build, and both
``6_final.def``. A short script compared the two DEFs net by net (pins, and
wire and vias by layer), and another listed each net's wire and route guides
in the ECO's ``5_1_global_route.odb``. Neither script is in the repository.

The sign-off's 1,942 counts every net whose wiring differs between the two
DEFs, removed nets included. They are 713 new nets, 463 released nets whose
pins changed, 504 nets that went with the 500 removed cells, and 262 released
nets that the patch did not touch. The 765 first given for the router was
1,942 less 1,177 nets with changed pins, so it took the removed nets for moved
ones. The router moved 262 untouched nets. The wire did grow by 8.2%, but in
the patch's own nets, and most on the upper layers (M4 +10.8%, M6 +18.0%, M3
+3.9%). The untouched ones gained 29 um.

.. list-table:: Wire by kind of net, release 1.0 and ECO 1 final DEFs
   :header-rows: 1

   * - nets
     - count
     - release 1.0
     - ECO 1
   * - new (copied cones, repair buffers)
     - 713
     - 0 um
     - 14,422 um
   * - released, pins changed
     - 463
     - 5,826 um
     - 11,337 um
   * - removed with their cells
     - 504
     - 1,534 um
     - 0 um
   * - untouched, moved by the router
     - 262
     - 6,240 um
     - 6,269 um
   * - untouched, same wires
     - 33,495
     - 211,942 um
     - 211,942 um
   * - all
     -
     - 225,541 um
     - 243,969 um

The patch's nets are long because of where the stage starts the new cells.
A new net averages 20 um against 6.3 um in release 1.0, and 77 released nets
grew by more than 40 um. Each new cell starts at the mean of every placed pin
of its nets, so a select net of 33 to 40 pins outweighs the register that the
cell feeds. The 117 new cells that drive ``u_cpl_in``'s queue registers stand
at a median x of 25 um by their select nets, a median 33 um from their
registers (``eco1_cell_84`` drives ``u_cpl_in.queue_line[0][35]`` over 75 um),
and 94 of the 269 new drivers of a register input are over 20 um from it.
Repair then started far behind, and the incremental route found the rows along
the north edge full between x = 19 and 60 um::

    [WARNING DPL-9537] On the routed layout 103 cell(s) moved over 12 rows,
      eco1_cell_242 by 10.8 um, since no place was free nearer.
    worst slack max -988.07
    [INFO GRT-0752] Incremental routing of 1176 nets left an overflow of 600.
      Rerouting them with the nets around the congestion, in up to 3 passes.
    [INFO GRT-9010] 264 gcell edges exceed the adjusted capacity by 281 tracks;
      all have free tracks.

The incremental global route did not move the untouched nets. The 1,176 nets
that the stage stripped are the only routable nets without a wire in
``5_1_global_route.odb``, and each of the other 33,629 has exactly release
1.0's guides there. The detailed router keeps the wires that it finds but moves
them where a new wire needs the room. It began with 572 violations (release
1.0's full route began with 3,425). Each of 261 of the 262 untouched nets
changed beside a patch net's wire, in the same 0.57 um gcell, and 223 of them
within 1 um of a congested gcell of ``eco_congestion.rpt``. Half kept 86% or
more of their segments. Eight are clock-tree nets (seven of them leaf nets),
which the frozen table's clock-tree item does not see, since it compares cells.

A later ECO stage that is to keep untouched wires should start its new cells
from their nets, not from every pin. Each net counts once, at the mean of its
other placed pins, and a net of more than 8 pins counts only where the cell
has no smaller net. The rest of the stage stays as it is: ``detailed_placement``
with the released cells FIRM, repair on the new cells only, wires destroyed
(``odb::dbWire_destroy``) only on nets whose pins changed between
``global_route -start_incremental`` and ``-end_incremental``, and
``detailed_route``. A congestion report from ``-end_incremental`` then points
at the placement. The stage should also count the untouched nets whose wires
changed and write the count into ``eco_patch.rpt``, because the frozen table
holds cells and not wires.

We tried this on copies of the stage's databases. The stage itself was not
changed or rerun, and no trial was signed off:

.. list-table:: Trials of the patch and routing stages (same patch, same repair)
   :header-rows: 1

   * - figure
     - ECO 1 stage
     - new cells from their nets
   * - placed wire of the patch's start (HPWL)
     - 210,112 um
     - 198,330 um
   * - worst setup before repair
     - -988 ps
     - -199 ps
   * - cells added, repair included
     - 704
     - 625
   * - overflow of the incremental route
     - 600
     - 5, no congestion report
   * - first detailed-route iteration
     - 572 violations
     - 174 violations
   * - wire after detailed routing
     - 243,969 um (+8.2%)
     - 229,424 um (+1.7%)
   * - untouched nets moved by the router
     - 262
     - 31
   * - setup / hold at the flow's extraction
     - +32.0 / +9.3 ps
     - +47.0 / +9.3 ps

Counting each net once without leaving out the large nets gave 81 moved nets
and +3.4%. Holding the released wires instead did not help. With every
untouched net marked dont_touch the router moved the same 262. With every
released wire made FIXED it stopped (``DRT-0073``), because released wires
shut in seven pins of two new cells. With all but the 8,755 nets that pass
within 1 um of a cell with a pin to route made FIXED, it routed clean and
still moved 262, all among the free ones. The nets that the router moves are
those beside the patch, so only a smaller and better placed patch keeps more
of them.
