Closure of both levels on one commit
====================================

We took the top's open misses of the second sign-off (build of 7a85e12) one
class at a time to their cause, in two rounds. The first round ended with a
whole run on d7865c1 that left the top's VSS drop 0.02 points over its limit
and its mutants at 83.3%. The second round changed the top's M8 and M9 mesh in
the west column and gave the bench stuck cells in the memory models. Then we
emptied ``build/`` and ran ``make -k signoff THREADS=8 SIGNOFF_JOBS=8`` on
f1d74a9. That one command built both levels from RTL to GDS, ran the whole
sign-off of each level (the top's run whole, not split) and every own check.
The commits after f1d74a9 hold records, pictures and documents only.

Before and after
----------------

Sign-off verdicts of the whole run on f1d74a9:

::

    SIGNOFF PASS hpt_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS hpt_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The first round's whole run on d7865c1 had printed ``SIGNOFF FAIL hpt_top: 27
passed; failed: record; open: mutants, ir``. Its ``record`` check found
figures of 7a85e12 in ``runs/signoff.csv``, which were renewed then with
``--record`` (Failed or unchecked). On f1d74a9 the check compared all 20 of
the top's figures with that file and passed.

.. list-table::
   :header-rows: 1

   * - class
     - 7a85e12 (split runs)
     - d7865c1 (whole run)
     - f1d74a9 (whole run)
   * - lock
     - fails on the new die-area goals
     - pass
     - pass
   * - gate-level simulation
     - 0 of 20
     - 20 of 20
     - 20 of 20
   * - static IR, VDD / VSS / VDD_HP
     - 7.79% / 5.87% / 1.87%
     - 1.41% / 1.82% (open) / 1.42%
     - 1.42% / 1.71% / 1.42%
   * - IR over both levels at 1.25 times peak (own script, 3%)
     - 9.73% / 7.60% / 2.59%
     - 1.76% / 2.54% / 2.03%
     - 1.78% / 2.40% / 2.03%
   * - mutants, all / control
     - 80.0% / 70%
     - 83.3% (open) / 70%
     - 86.7% / 75%
   * - global-route overflow
     - one gcell edge, 21 of 20
     - none
     - none
   * - exceptions
     - 32, 21,416 excepted endpoints, clock-wide crossing bounds
     - 36, 28,729; bounds from the named registers only
     - 36, 28,729
   * - top size against plan
     - 51,383 against 30,000 (open)
     - 51,034 against 51,400 within 1,000
     - 51,034
   * - setup / hold at the top, slow corner
     - +30.0 / +4.1 ps
     - +30.5 / +10.2 ps
     - +30.5 / +10.2 ps
   * - drc, lvs, crossings, bench, coverage, power
     - pass (drc and lvs on ef4436d)
     - pass, 281 of 1,404 windows; coverage 99.0% lines, 96.0% branches; 290.5 mW
     - the same
   * - own clamp trace
     - pass
     - pass, with the reset pin in every enable
     - pass
   * - ``record``
     - not run
     - fail on the figures of 7a85e12
     - pass, 20 figures

The second round moved only the M8 and M9 mesh of the west column, so the
top's signal wiring, placement and timing are those of d7865c1, net for net.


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
   * - the west column's M8 and M9 supply tracks carry ground beyond the
       register-file stack's ends (second round)
     - 1.42%
     - 1.71%
     - 1.42%

After the first round VSS stood 0.02 points over its limit at the level-7
banks, whose ground bumps are 40 to 60 um away in the one bump column over the
west column. To see which metal held the drop we ran the sign-off IR script of
d7865c1 again in a scratch folder, each time with one layer group at half its
resistance. The worst VSS point fell from 12.8 mV by 2.1 mV with M8 halved and
by 2.1 mV with M9 halved, by 0.3 mV with the M8 to M9 vias, by 1.3 mV with M7
and its vias, and by 1.7 mV with M1 to M4 and their vias. The ground current of
the end banks runs north and south on M9 and spreads on M8, so the meshes carry
most of it.

Beyond the two ends of the stack the west column holds only a little logic, and
its VDD has bumps on rows 1 and 3 beside the banks. There the supply tracks of
M8 and M9 now carry VSS as well (``west_ground_layers`` in the top's settings).
The ground bumps of rows 0 and 4 land on these pieces too, with 688 ground
feed points against 656. A trial build showed the signal wiring unchanged, net
for net, and the sign-off IR check on it read VSS 1.65% and VDD 1.42% without
the slices' current. The whole run with it:

::

    drop/VDD     1.4203 % (at most 1.8), 9.94 mV at u_heap.u_rf_l56_0.u_ram (4.18, 146.688)
    drop/VDD_HP  1.4204 % (at most 1.8), 9.94 mV at u_slice_0 (92.016, 232.969)
    drop/VSS     1.7131 % (at most 1.8), 12 mV at u_heap.u_rf_l7_2.u_ram (3.04, 91.392)

    pass VDD: (top VDD 1.420%) x 1.25 = 1.775% (at most 3%)
    pass VDD_HP: (slice VDD 0.202% + top VDD_HP 1.420%) x 1.25 = 2.028% (at most 3%)
    pass VSS: (slice VSS 0.210% + top VSS 1.713%) x 1.25 = 2.404% (at most 3%)

The last three lines are ``scripts/ir_budget.py`` on the two whole runs. Each
rail meets the top's 1.8% and the requirements' 3% at 1.25 times peak. The
grids stay in their regions: VDD over the spine, the west column, the edge
strips and the channels, VDD_HP over the slice rows, VSS everywhere, and the
bumps keep their 50 um pitch (``scripts/bump_map.py``). Maps:
``doc/ir_top_vdd.png`` and ``doc/ir_top_vss.png`` for this run,
``doc/ir_top_vdd_before.png`` and ``doc/ir_top_vss_before.png`` for 7a85e12,
and ``doc/ir_slice_vdd.png`` and ``doc/ir_slice_vss.png`` for the slice (blue
none, red at its 0.6%). VDD_HP has one node a slice in the analysis, so its map
is the eight values, as in the first round: 9.94, 5.95, 5.36, 4.07 mV for
slices 0 to 3 and 9.47, 5.71, 5.32, 3.99 mV for slices 4 to 7.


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

In the first round the bench gained directed tests (a near-tie in the sampling
buffer's search group, which catches the search-key survivor, and more), and
the whole run on d7865c1 caught 25 of 30 (83.3%). A first try at stuck cells
had the bench reach into the memories, which the ``design`` check rejects.

In the second round the memory models themselves hold the stuck cells. Each
model looks its own instance path up in a table of the bench package at every
change of the table, and one fixed cell of a listed memory then reads as the
listed value. The bench names memories and values, and never reaches below the
design's ports. The own MBIST check uses the same models in place of the
modules it bound into them before. The bench's ``mbist`` run now has two more
MBIST passes in test hold: with a stuck cell in each of the 30 memories it must
read every fail bit set (0xffffffff), and with one memory of each kind stuck
(slice 2 SRAM A, slice 4 SRAM S, heap 64x64 bank 0 and 32x46 bank 3) exactly
those four (0x84010103). It also checks that MBIST is not done at its first
poll, 1,000 cycles after the run bit. The run takes 42,941 cycles, against
32,975 before, and all ten runs together 22.8 s.

The mutants drawn in the whole run are those of d7865c1. The whole run on
f1d74a9 catches 26 of 30 (86.7%) and 15 of 20 in control logic (75%):

::

    PASS  mutants      all: 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent, 1 set aside)
                       control: 75 % (at least 70), 15 of 20 caught (2 others proved equivalent)

Newly caught are the slice BIST compare stuck at "pass" (``slice_mbist.sv:117``
in slice 2) and the engine that never reads (``slice_mbist.sv:54`` in slice
4). Each was first applied by hand to a scratch copy, then rebuilt from the
sign-off run's own mutated netlist with the new bench. Only ``test=mbist``
failed, on the 30-memory pass (0xfffffeff and 0xfffe3fff). The four survivors
of the draw over all modules, with what we found for each:

- ``top_heap.sv:135``, the insert event without its reset: the first reset edge
  sets ``clear_active`` and empties the queue, so the event is 0 from the
  second edge on, and its counter is still in reset at that edge. Only a core
  reset of a single cycle during an admitted insert would show it, and the
  interface asks for at least 8 cycles.
- ``top_mbist.sv:133``, the element order inverted while idle: it reaches only
  the idle write data and an expected value that nothing compares, since the
  read and write enables are low.
- ``slice_ctrl.sv:61``, ``bist_start`` reset to 1: the slice reset is released
  in the same step of the sequencer that raises test hold, and the top's start
  comes at least 2 cycles later, so the slice engine's edge detector has
  reloaded 0 first. Here too only a one-cycle reset would show it.
- ``hpt_regfile_64x64.sv:24``, the read enable stuck at 1: the heap uses bank
  1's read data only in the cycle after it read that bank at that address, so
  the extra reads give data that nothing uses.

These were our reading of the RTL. The sign-off command's analysis did not
decide them. Each now has a proof (``make survivor-proofs``, the folder of
survivor proofs): a miter of the original and the mutated RTL from one power-on
state through a core reset of at least 8 cycles, with the outputs compared
wherever the chip reads them. The heap's two proofs close by induction and the
other two by PDR, and each proof has a run on a bad input that must give a
counterexample. One reading above was too narrow: the ``bist_start`` mutant is
shown by a core reset of 2 cycles as well, still below the interface's 8.

The control draw has five survivors. ``slice_mbist.sv:87`` in slice 7, stuck as
the condition of the address step, keeps the engine reading address 0xff after
its finish until ``mbist_en`` falls; done comes on time, and a proof of the same
kind shows that no port, register or memory sees it. The other four are
observable, and the sign-off bench lacks the test for each. Short
simulations of one slice, original and mutant, showed them. The sign-off bench
is unchanged in this release; the own slice tests (``make check-slice-gaps``)
catch the parity, walker-idle and LRU mutants, and the sampling-reset mutant
has no test.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - survivor
     - what shows it
   * - ``slice_pipe.sv:432``, way errors left out of ``update_parity``
     - a parity error on a valid way under traffic (a memory error, not port
       stimulus): the design counts PARITY, the mutant does not
   * - ``slice_sample.sv:153``, one entry's count kept through the slice reset
     - a refill of the sampling buffer after a reset in mid-traffic with a tie
       among equal counts: a different page is dropped and forwarded
   * - ``slice_pipe.sv:596``, compare and update slots left out of the walker's
       in-flight flag
     - ``sts_wlk_idle`` rises while a lookup is still in the compare slot
   * - ``slice_pipe.sv:518``, the LRU bits never loaded
     - more than four lines cycled through one set: other lines are written
       back and CPL_MISS differs


Worst paths
-----------

``scripts/worst_paths.py`` over the modes of the whole runs on f1d74a9, five
paths of each kind and corner, register suffixes left out. A path that several
modes share is listed once. Paths and slacks are those of d7865c1, since the
layout below M8 is the same.

The top:

::

    setup at SS:
      +30.5 ps  core_clk   ch_mwr_ready[1] -> u_slice_1
      +35.1 ps  core_clk   ch_mwr_ready[6] -> u_slice_6
      +35.4 ps  core_clk   ch_mwr_ready[5] -> u_slice_5
      +36.5 ps  core_clk   ch_mwr_ready[3] -> u_slice_3
      +37.6 ps  core_clk   ch_mwr_ready[7] -> u_slice_7
    setup at FF:
      +215.8 ps  core_clk   ch_mwr_ready[1] -> u_slice_1
      +218.7 ps  core_clk   ch_mwr_ready[5] -> u_slice_5
      +221.6 ps  core_clk   ch_mwr_ready[6] -> u_slice_6
      +223.5 ps  core_clk   ch_mwr_ready[2] -> u_slice_2
      +226.5 ps  core_clk   ch_mwr_ready[0] -> u_slice_0
    hold at SS:
      +21.8 ps  core_clk   u_supply_seq.wlk_enable_q -> u_regs.g_slice[3].count[6][20]
      +28.9 ps  core_clk   u_regs.g_slice[7].count[0][2] -> u_regs.g_slice[7].count[2][8]
      +29.3 ps  core_clk   u_regs.g_slice[3].count[5][2] -> u_regs.g_slice[3].count[4][2]
      +29.7 ps  core_clk   u_regs.g_slice[1].count[0][2] -> u_regs.g_slice[1].count[5][0]
      +29.7 ps  core_clk   u_regs.g_slice[4].count[5][3] -> u_ring_4.core_rsp_data[29]
    hold at FF:
      +10.2 ps  core_clk   u_merge_2.spare_entry[0][4] -> u_merge_2.head_entry[0][0]
      +10.3 ps  core_clk   u_merge_1.spare_entry[2][10] -> u_merge_1.spare_entry[2][6]
      +10.5 ps  core_clk   u_supply_seq.wlk_enable_q -> u_regs.g_slice[3].count[6][20]
      +10.6 ps  core_clk   u_merge_2.spare_entry[0][1] -> u_merge_2.spare_entry[0][0]
      +10.9 ps  core_clk   u_merge_2.spare_entry[1][2] -> u_merge_2.spare_entry[1][8]

The slice:

::

    setup at SS:
      +51.9 ps  core_clk   fwd_ready -> u_fwd.count_q[2][5]
      +56.0 ps  core_clk   mwr_ready -> u_wbq.out_line[39]
      +56.3 ps  core_clk   fwd_ready -> u_fwd.page_q[1][4]
      +56.3 ps  core_clk   mwr_ready -> u_wbq.out_line[29]
      +56.5 ps  core_clk   fwd_ready -> u_fwd.page_q[1][15]
    setup at FF:
      +207.7 ps  core_clk   rst_n -> u_wbq.port_ready
      +207.9 ps  core_clk   rst_n -> u_wbq.out_line[16]
      +208.3 ps  core_clk   rst_n -> u_wbq.out_line[9]
      +208.7 ps  core_clk   rst_n -> u_wbq.out_line[13]
      +208.7 ps  core_clk   rst_n -> u_wbq.out_line[22]
    hold at SS:
      +25.9 ps  core_clk   u_sample.threshold_q[8] -> u_sample.count_q[5][2]
      +32.1 ps  core_clk   u_sample.threshold_q[1] -> u_sample.count_q[8][2]
      +37.3 ps  core_clk   u_pipe.compare_line[15] -> u_pipe.compare_line[20]
      +38.1 ps  core_clk   u_pipe.compare_line[31] -> u_scrub.active
      +38.1 ps  core_clk   u_sample.group_key_q[5][1] -> u_sample.count_q[28][2]
    hold at FF:
      +9.1 ps  core_clk   u_sample.threshold_q[8] -> u_sample.count_q[5][2]
      +11.5 ps  core_clk   u_wbq.shadow_line[3][23] -> u_wbq.shadow_line[3][24]
      +11.9 ps  core_clk   u_wbq.shadow_line[2][23] -> u_wbq.shadow_line[1][23]
      +12.8 ps  core_clk   u_sample.changed_q[0] -> u_sample.group_key_q[0][7]
      +12.9 ps  core_clk   u_wbq.entry_line[6][3] -> u_wbq.entry_line[0][3]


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

- First round: the top's whole run on d7865c1 printed SIGNOFF FAIL on the
  ``record`` check alone. Six figures were renewed by a ``--record`` run of
  the checks that make them, and no whole top run was repeated then. The whole
  run on f1d74a9 compared every figure again and passed.
- The trial builds' VSS and VDD_HP figures before the last three rows of the IR
  table had no slice current, because the slices' power comes from the
  slice's own run of the same build; those rows say so. The layer-halving
  runs changed the scratch copy's resistances only and are no sign-off figure.
- Four survivors of the top's control draw are observable and have no test in
  the sign-off bench: the slice's parity event, the sampling buffer's reset,
  the walker-idle status and the LRU update. The own slice tests catch all
  but the sampling buffer's. The mutants check passes at 75%
  against 70% with them.
- DRC at the top ran on 281 of its 1,404 windows, as the sign-off command
  samples them.
