Closure of both levels on one commit
====================================

We took the top's open misses of the second sign-off (build of 7a85e12) one
class at a time to their cause, then ran ``make -k signoff THREADS=8
SIGNOFF_JOBS=6`` with ``build/`` emptied. The flow ran from nothing on 8642186,
and every sign-off run and own check on d7865c1, whose flow inputs are the
same (the two commits between them change the bench and the pending list
only, and the stamps of every layout stage agree). The top's layout of that
run is byte for byte the trial build on which the IR figures below were first
measured.

Before and after
----------------

Sign-off verdicts of the run: ``SIGNOFF PASS hpt_slice: 29 passed``, and at
the top ``SIGNOFF FAIL hpt_top: 27 passed; failed: record; open: mutants,
ir``. The ``record`` check failed because ``runs/signoff.csv`` still held
figures of 7a85e12 (32 exceptions and 21,416 excepted endpoints against 36 and
28,729 now, 35,093 synthesized cells against 36,220, 314,740 um of wire
against 323,100). Those figures moved with the changes recorded here, so they
were renewed with ``signoff run signoff/hpt_top.toml --only
size,exceptions,routing,record --record`` on the same build; see Failed or
unchecked.

.. list-table::
   :header-rows: 1

   * - class
     - 7a85e12 (split runs)
     - d7865c1 (whole run)
   * - lock
     - fails on the new die-area goals
     - pass
   * - gate-level simulation
     - 0 of 20
     - 20 of 20
   * - static IR, VDD / VSS / VDD_HP
     - 7.79% / 5.87% / 1.87%
     - 1.41% / 1.82% (open) / 1.42%
   * - IR over both levels at 1.25 times peak (own script, 3%)
     - 9.73% / 7.60% / 2.59%
     - 1.76% / 2.54% / 2.03%
   * - mutants, all / control
     - 80.0% / 70%
     - 83.3% (open) / 70%
   * - global-route overflow
     - one gcell edge, 21 of 20
     - none
   * - exceptions
     - 32, 21,416 excepted endpoints, clock-wide crossing bounds
     - 36, 28,729; bounds from the named registers only
   * - top size against plan
     - 51,383 against 30,000 (open)
     - 51,034 against 51,400 within 1,000
   * - setup / hold at the top, slow corner
     - +30.0 / +4.1 ps
     - +30.5 / +10.2 ps
   * - drc, lvs, crossings, bench, coverage, power
     - pass (drc and lvs on ef4436d)
     - pass, 281 of 1,404 windows; coverage 99.0% lines, 96.0% branches; 290.5 mW
   * - own clamp trace
     - pass
     - pass, with the reset pin in every enable


Power-on state of the sequencer (review B7)
-------------------------------------------

Every gate-level run of the top stopped at time 0. The top's flops start with
any value, so the sequencer's ``slice_rst_n`` read released before the core
reset had passed its synchronizer, and the slice model's own assertions fired
on state that was never reset. ``hp_switch_en`` and ``iso_en`` were undefined
the same way until a clock had run.

- The core reset pin now forces ``hp_switch_en``, ``ch_cpl_enable`` and
  ``ch_wlk_enable`` low, ``iso_en`` high and every slice reset low through gates
  after the sequencer's registers. The registers stay scanned with their
  synchronous reset, and they still hold their reset values when the pin
  rises, so the release follows the sequencer's steps.
- The channel enables joined in after a gate-level run: with the switch open
  and the enables still registered, ``a_iso_release`` fired for 3 cycles.
- The reset check gained a power-on case with every clock stopped and the pin
  low from time 0. It failed on the RTL of 5a5d9b6 (``hp_switch_en``, the
  clamped outputs and every slice reset read X) and passes now. It also asserts
  at every release that none of the forced outputs changes, which is the proof
  behind the false paths from the pin through these gates.
- The crossings check then listed 870 paths from ``core_rst_n`` to the
  registers behind the clamps and to the slice reset pins. They have a
  ``[[crossing]]`` entry of scheme ``other``: a register behind a clamp may
  take the change at any point, and the synchronized reset clears it 2 to 3
  cycles later.

Static IR drop at the top
-------------------------

The analysis feeds each rail at its bumps and puts each macro's current into
one point of its supply pins. On 7a85e12 the worst points were the heap's
register files at the west edge:

::

    drop/VDD     7.79 % (at most 1.8), 54.5 mV at u_heap.u_rf_l7_2.u_ram (3.04, 92.16)
    drop/VSS     5.87 % (at most 1.8), 41.1 mV at u_heap.u_rf_l7_2.u_ram (3.04, 91.39)
    drop/VDD_HP  1.87 % (at most 1.8), 13.1 mV at u_slice_3 (461.376, 232.969)

``scripts/ir_map.py`` draws each rail's map from the run's node voltages
(``doc/ir_top_vdd_before.png`` and the others named below; blue is no drop,
red the 1.8% limit or more, white dots the bumps' feed points).

Answers to the questions the map raised:

- The register files' M4 supply bars met the core grid's M5 straps, at a
  5.4 um pitch, so each bar had two VDD and two VSS vias of 0.12 um straps. The
  register-file grid had connections only. With each bank's 7 mW (6.2 from its
  Liberty at the bench's activity and the 0.8 of the specification) fed into
  one point, the local drop at a bank was 17 of the 54.5 mV.
- The M8 and M9 meshes had 1.6 um straps on a 10.8 um pitch, 30% of each layer.
  The 36 um west column held three VDD straps on M9.
- The bump array (10 by 5, centred) had its first column at x = 33.6 um, on the
  column's east edge. The level-7 banks were 30 um east of it and 40 to 60 um
  from the nearest VDD bump in y, and the six banks draw 42 of the rail's 56 mW.
- VDD_HP: the analysis puts each slice's 29.3 mW at one point, 55.7 um from its
  west edge and 24 um from its outer edge. Slice 3's point was 28 um from a
  VDD_HP bump at the die's east end, where the mesh reaches it from one side.
  We did not separate these two effects.

The changes, each measured by a sign-off IR run on a trial build (the ones
without the slices' current are marked; the slices' power comes from the
slice's own sign-off run of the same build):

.. list-table::
   :header-rows: 1

   * - change
     - VDD
     - VSS
     - VDD_HP
   * - 7a85e12
     - 7.79%
     - 5.87%
     - 1.87%
   * - M8 and M9 at their widest (2 um, the deck's maximum) on a 6 um pitch, and
       an 11 by 5 array whose first column (x = 8.55 um) stands over the stack
     - 4.20%
     - 2.93% (no slice current)
     - not measured
   * - register-file grid with its own M5 and M7 straps, core M7 at 2.7 um
     - 3.04%
     - 1.53% (no slice current)
     - not measured
   * - the west column's supply bumps on rows 1 and 3, beside the level-7 banks;
       M6 straps over the banks; core M7 at its densest (2.176 um)
     - 1.41%
     - 1.92%
     - 0.94%
   * - the slice column beside the west column grounds its rows 1 and 3
     - 1.41%
     - 1.82%
     - 1.42%

The grids stay in their regions: VDD over the spine, the west column, the edge
strips and the channels, VDD_HP over the slice rows, VSS everywhere, and the
bumps keep their 50 um pitch (``scripts/bump_map.py``). VSS stays 0.02 points
over its limit and is listed as open. Its worst points are the level-7 banks,
whose ground bumps stand 40 to 60 um away in the one bump column that the west
column has.

The run's report lines:

::

    drop/VDD     1.4079 % (at most 1.8), 9.85 mV at u_heap.u_rf_l56_0.u_ram (4.18, 146.688)
    drop/VDD_HP  1.42 % (at most 1.8), 9.94 mV at u_slice_0 (92.016, 232.969)
    drop/VSS     1.8227 % (at most 1.8), 12.8 mV at u_heap.u_rf_l7_3.u_ram (3.04, 72.432)

    pass VDD: (top VDD 1.408%) x 1.25 = 1.760% (at most 3%)
    pass VDD_HP: (slice VDD 0.202% + top VDD_HP 1.420%) x 1.25 = 2.028% (at most 3%)
    pass VSS: (slice VSS 0.210% + top VSS 1.823%) x 1.25 = 2.541% (at most 3%)

The last three lines are ``scripts/ir_budget.py`` on the two whole runs. Each
rail meets the requirements' 3% at 1.25 times peak; only the locked split of
1.8% for the top's VSS is missed. Maps: ``doc/ir_top_vdd.png`` and
``doc/ir_top_vss.png`` for this run, ``doc/ir_top_vdd_before.png`` and
``doc/ir_top_vss_before.png`` for 7a85e12, and ``doc/ir_slice_vdd.png`` and
``doc/ir_slice_vss.png`` for the slice (blue none, red at its 0.6%). VDD_HP has
one node a slice in the analysis, so its map is the eight values: 9.94, 5.95,
5.36, 4.07 mV for slices 0 to 3 and 9.47, 5.71, 5.32, 3.99 mV for slices 4
to 7.


Global-route overflow
---------------------

On 7a85e12 one gcell edge at (35.9, 144.2) um, beside slice 0's south-west
corner, carried 21 tracks against 20. Its 17 nets ran from cells along the
spine's north edge under slice 0 (x 45 to 130 um) to the heap and TAP logic in
the west column above the spine (x 30 to 35 um, y 145 to 194 um), with a branch
of the core clock tree and one of the TCK tree. The corner of the slice is
their only way round. Once the power grid changed, the overflow moved to the
register-file stack: 30 nets at (9.1, 114.0) um, the level-7 banks' read data
and the shared write data of the stacked banks, all running north and south
along the banks' pin edge, where cells sat against the pins.

The stack now has a 2.5 um strip beside its pin edge that no cell may take, so
its buses have room. Global routing ends with no overflow on the trial builds
and on the final one, and the tightest area of the final build is at
(11.4, 140.2) um, at 112% of what detailed routing can fill in its 2 um window, beside the heap logic east of the strip. The flow gate still fails on any overflow.

Exceptions at the top
---------------------

See the run record Timing exception coverage. The ring and TAP reset bounds now
end at their synchronizers and the TAP registers, and the clock-crossing bounds
start at the handshake registers and their held data. The core reset pin's
direct paths to the outputs that it forces are false paths. Before the change
a one-period bound covered them, and they missed it by 5 ps in the flow.

Size of the top
---------------

The design plan, section Top cells, gives the top unit by unit from the
synthesized and routed netlists (``scripts/cell_count.py``). The estimate of
30,000 was low, and the plan now takes 51,400 placed instances within 1,000,
taps and end caps counted at both levels.

Mutants at the top
------------------

The bench gained directed tests (a near-tie in the sampling buffer's search
group, which catches the search-key survivor, and more), and the whole run
catches 25 of 30 (83.3%). A first version placed stuck cells in the memory
models from the bench and caught 26, but the ``design`` check rejects a bench
that reaches inside the design, so that part moved to the own MBIST check.
Survivors, with what we found for each:

- ``slice_mbist.sv:117``, the compare stuck at "pass": only a fault inside a
  memory shows it. The own MBIST check on the final netlists gives one memory of
  each kind a stuck cell and must see exactly those four flagged; it fails with
  this mutant (case ``mbist_compare_stuck``).
- ``top_heap.sv:135``, the insert event without its reset: the register can
  read 1 only at the first reset edge, and its reader is reset at that edge. The
  interface asks for at least 8 cycles of reset, so we found no observation.
- ``top_mbist.sv:133``, the element order inverted while idle: it reaches only
  write data and an expected value while the enables are low.
- ``slice_ctrl.sv:61``, ``bist_start`` reset to 1: the start meets
  ``bist_en``, which is reset low, and the first real start comes two cycles
  later.
- ``hpt_regfile_64x64.sv:24``, the read enable stuck at 1: the extra reads
  give data that nothing uses.

These four are our reading of the RTL, not proofs. They stay open in
``signoff/pending`` with the compare.


Worst paths
-----------

``scripts/worst_paths.py`` over the modes of each whole run. A path that
several modes share is listed once.

Top, setup at SS: five channel ``ch_mwr_ready`` inputs into their slice's
``mwr_ready`` pin, +30.5 to +37.6 ps. The input has a 400 ps budget and the
slice's own input delay takes the rest, so the path is the port buffer, the
edge strip's wire and the slice's pin. Next would be a stronger port buffer
placed at the pin, or a budget split that the interface agrees to.

Top, hold at SS: +21.8 ps from ``u_supply_seq.wlk_enable_q`` to a counter's
scan input, then counter to counter scan paths at +28.9 to +29.7 ps. At FF:
+10.2 to +10.9 ps, all between merge-node entries on their scan paths (and the
same enable to counter path at +10.5 ps). These are short scan hops between
neighbouring flops; the flow's hold margin of 10 ps sets them. A larger margin
would trade area for them.

Top, setup at FF: the same ``ch_mwr_ready`` paths, +215.8 ps and up.

Slice, setup at SS: ``fwd_ready`` and ``mwr_ready`` inputs into the forward
queue and write-back queue, +51.9 to +56.5 ps, set by the ports' budgets. At
FF: ``rst_n`` into the write-back queue, +207.7 ps and up.

Slice, hold at SS: +25.9 ps (``u_sample.threshold_q`` to a count register),
then +32.1 to +38.1 ps. At FF: +9.1 ps on the same path, then +11.5 to
+12.9 ps between write-back queue entries. Flat timing across the hierarchy
reads +9.3 ps at FF, so the slice's own margin is what the top sees.


Failed or unchecked
-------------------

- The top's whole run printed SIGNOFF FAIL on the ``record`` check alone, as
  above. The six figures were written by a ``--record`` run of the checks
  that make them (size, exceptions and routing passed again in it), and a
  following ``--only size,record`` run compared ``synth_cells`` and passed. The
  other recorded figures were not compared again, and no whole top run was
  repeated, because it takes 75 minutes.
- VSS at the top: 1.82% against 1.8%, open after the changes in the table.
  Further steps not tried: moving the level-7 banks nearer the ground bumps, or
  a bump plan with more ground sites in the west column at the cost of VDD.
- Top mutants: 83.3% against 85%, open as above.
- The trial builds' VSS and VDD_HP figures before the last two rows of the IR
  table had no slice current, because the slices' power comes from the
  slice's own run of the same build; those rows say so.
- While the top's run went on, ``tb/hpt_tb_pkg.sv`` gained unused declarations
  for the own MBIST check (f44405b). The top's bench was built before that.

