Release 1.1 repairs
===================

Three defects of release 1.1's top were mended together, so that the top was
laid out once more (design review, findings B8 to B10). The slice of release
1.1 (release 1.0's slice with ECO 1) is unchanged. The top is made again from
its RTL by the base flow, and releases 1.1 and 1.2 take its layout as before.
No ECO script of earlier releases was dropped, since ECO 1 still patches the
slice.

Causes and fixes
----------------

- TDO after ``trst_n`` without TCK. The TDO register of ``top_tap`` reset only
  on the TCK-domain reset behind its two-flop synchronizer, so with TCK stopped
  ``tdo`` kept its value (X at power-up in four-state simulation). It now
  resets asynchronously on ``trst_n`` like the TAP state. It was the only TCK
  register that drives a port. The four-state power-cycle check now holds TCK
  still and requires ``tdo`` 0.
- Heap inserts between migration drains. The heap takes no candidate while a
  drain runs and one every 4 cycles otherwise, and ``mig_req_ready`` rose one
  cycle after the end marker was taken, so an engine that asks at once got one
  candidate a drain. In a power-down the slices' drained status waited for
  them, so draining lasted as long as the engine kept draining. The migration
  port now holds ``mig_req_ready`` low from 2 to 18 cycles after an epoch
  tick, and while a candidate sits in a slice's forward queue, the spine or the
  insert queue. The power-down bound is derived again with the one drain that
  can hold the inserts: 31,530 cycles.
- Isolation after a late epoch tick. The sequencer read the drained status
  only before the lookup stop, so a tick from 2 cycles before to 7 after the
  stop made the slices forward while ``iso_en`` rose. In the lookup stop a tick
  or a slice that is not drained now starts the 8 settle cycles again. The
  clamps of the handshake, event and status bits are timed in one cycle, and
  only those of the data bits read with a valid keep two. The power-good lead
  is 6 cycles, counting to the settled data clamps.

Tests
-----

Release 1.1's bench (the ECO bench patch) has two runs more in its two drain
runs, within the twelve runs that the sign-off allows a bench. A run may chain
tests. Each new test was run on the RTL before the fixes and after them, with
the simulator, from the sources of commit 27baf1f:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - test, in its run
     - before the fixes
     - after them
   * - ``tap_reset`` (run ``tap_reset,drain,mig_back_to_back``)
     - fails: ``tdo`` reads x after power-up and 1 after ``trst_n`` in
       Shift-DR, TCK stopped
     - passes, ``tdo`` 0 throughout
   * - ``mig_back_to_back`` (same run)
     - fails 12 checks: the drains after the tick return 1 candidate each
     - passes: the first drain after the tick returns 255 (the heap's size)
       of 311 inserted, then none
   * - ``drain_engine``, back-to-back drains from 8 cycles after a tick
       28,025 cycles into the drain (run ``drain_events,drain_engine,late_tick``)
     - fails: not off 31,530 cycles after the request, ``ch_wlk_enable``
       still high; the drains after the tick return 0, then 1 each
     - passes, off after 29,579 cycles
   * - ``drain_engine``, one drain 8 cycles after a tick 29,222 cycles into
       the drain (same run)
     - passes, off after 31,167 cycles (the drain is taken at once and
       holds the inserts); it guards the new bound only
     - passes, off after 30,655 cycles; the drain waits 1,096 cycles for the
       candidates
   * - ``late_tick``, ticks 2 cycles before to 7 after the lookup stop, two
       bins of 5 offsets (same run)
     - fails: 33 pages of 320 forwarded, HEAP_INSERTS plus HEAP_DROPS off the
       FWD sum
     - passes, 320 forwarded at ticks 5, 3 and 1 cycles after the stop, sums
       equal
   * - four-state power-cycle check, TCK still
     - fails, ``tdo`` x
     - passes

Every run of the bench passed on the final RTL, and the existing tests kept
their checks. The simulator's runs above were made on this machine; the
sign-off runs its own simulator on the same bench.

Layout
------

The top was made again from synthesis by the base flow, with 8 threads, on
the sources of commit 5467b7c; no later commit changes the RTL, constraints or
flow. With every clamp enable path timed in one cycle, the layout's worst path
(-54 ps) ran from ``test_mode`` through the isolation gate to the channel
ports. Every timed mode holds ``test_mode`` and ``scan_en`` by case analysis,
so the layout no longer times setup from them, and the flow then closed:

::

    pass flow_hpt_top_router_violations 0
    pass flow_hpt_top_overflow 0
    pass flow_hpt_top_setup_slack_ps 29.75
    pass flow_hpt_top_hold_slack_ps 11.14

The worst functional paths now end at the slices' ``mwr_ready`` inputs
(+29.8 ps in the layout's timer). The sign-off's timer finds +33.4 ps in the
functional mode at SS, where the worst path runs from a heap register file to
the pair write data. The layout picture ``doc/layout_top.png`` is drawn from
this layout. The bump feed points drawn again from it (``make bumps``) equal
the committed ones.

Sign-off
--------

The levels were signed off in one build, with these commands (each started
once the level below it had its report, except the first top run)::

    signoff run signoff/hpt_slice.toml --release -j 4 --out build/signoff/hpt_slice            # 736e248
    signoff run signoff/hpt_top.toml --record -j 6 --out build/signoff/hpt_top                 # 736e248
    signoff run signoff/hpt_top.toml --record --only power,levels,crossings -j 4 \
      --out build/signoff/hpt_top.rerun                                                        # f6b0115
    signoff run signoff/hpt_top.toml --record --only ir -j 4 --out build/signoff/hpt_top.ir    # f6b0115
    signoff run signoff/hpt_slice_eco1.toml --release -j 3 --out build/signoff/hpt_slice-eco1  # 27baf1f
    signoff run signoff/hpt_top_eco1.toml --record -j 10 --out build/signoff/hpt_top-eco1      # f6b0115
    signoff run signoff/hpt_slice_lp.toml --release -j 3 --out build/signoff/hpt_slice-lp      # f6b0115

The top's whole run started beside the slice's, before the slice had a
report. Its ``levels`` check therefore failed, and its ``power`` and ``ir``
checks ran without the slice's power: 56.0 mW and a VDD_HP drop of 0%. Its
``crossings`` check found the migration port's forward wait register unlisted
behind the clamps, which the core reset's ``other`` waiver now names. Those
four checks were run again once the slice's report existed, and passed::

    FAIL  crossings    16 of 18 items passed            (first run)
    FAIL  levels       0 of 1 items passed              (first run: no slice report yet)
    PASS  crossings    18 of 18 items passed            (run again)
    PASS  power        5 of 5 items passed              power_mw=290.48
    PASS  levels       1 of 1 items passed
    PASS  ir           drop/VDD 1.4133 %, drop/VDD_HP 1.4204 %, drop/VSS 1.7131 % (at most 1.8)

Every other check of the top passed in the first run (27 passed), among them
slack (+33.4 ps setup, +10.9 ps hold at SS), gatesim 20 of 20, mutants 86.7%
and 75% (26 of 30, 15 of 20), coverage, drc in 281 sampled windows and lvs.
So ``hpt_top`` has passed every check on this layout, but in three runs, not
in one. The slices::

    SIGNOFF PASS hpt_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS hpt_slice-eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

``hpt_slice-eco1`` began on 27baf1f. The bench patch changed to f6b0115
while it ran, in a test that the slice's bench does not run; its record
check compared all 20 figures and passed.

IR budget over both levels of the base build (``scripts/ir_budget.py`` on the
slice's report and the top's IR run)::

    pass VDD: (top VDD 1.413%) x 1.25 = 1.767% (at most 3%)
    pass VDD_HP: (slice VDD 0.202% + top VDD_HP 1.420%) x 1.25 = 2.028% (at most 3%)
    pass VSS: (slice VSS 0.210% + top VSS 1.713%) x 1.25 = 2.404% (at most 3%)

Own checks of release 1.1's build, on the final netlists (``make eco-top-layout
eco-flow-check eco-routed eco-netlist-sims eco-clamps eco-scan eco-flat``):
the top's files are the base flow's, the router and layout targets pass (0
misses at each level; SLVT 2.3% in the slice, 5.6% in the top), MBIST through
the TAP, the four-state reset and power cycle (TCK still), the clamp trace,
scan shift through every chain, and flat timing at both corners::

    pass flat_timing_setup slow worst 4.17 ps, total 0 ps, 0 endpoints
    pass flat_timing_hold slow worst 25.91 ps, total 0 ps, 0 endpoints
    pass flat_timing_setup fast worst 217.01 ps, total 0 ps, 0 endpoints
    pass flat_timing_hold fast worst 9.3 ps, total 0 ps, 0 endpoints

The slow corner's worst flat path runs from the ``core_rst_n`` pin through
the forced slice reset into a slice's write-back queue, 4.2 ps inside its
one-period bound (31.6 ps before the repairs, on the old top layout).

CI (``.ci/run``) passed on a clean clone of f6b0115 with an empty HOME in
2,310 s, with the sign-off runs above sharing the machine.

Release 1.1's top
-----------------

The whole run of ``hpt_top-eco1`` started once ``hpt_slice-eco1`` had its
report::

    SIGNOFF FAIL hpt_top-eco1 (not signed off): 29 passed; failed: gatesim; not applicable: antenna, rebuilt, faults, record
    fail final/test=tap_reset,drain,mig_back_to_back,tck_still: fails from seed1, ones:
      BENCH FAIL ring response 0x6544276b64e0 with no request travelling (cycle 15)

The bench's trst_n pulse for a run with TCK still delayed ``start()`` by 21 ns,
so the ring monitor saw the netlist's unreset ring output from a random start
as a response. The pulse now comes from an initial block of its own (commit
6f2c53c). ``gatesim`` alone on the mended bench, in a build folder that links
the same layouts::

    signoff run signoff/hpt_top_eco1.toml -D build=/var/cache/fortore-hpt/b3 --only gatesim -j 3 ...
    PASS  gatesim      24 of 24 items passed, 1285 s

Its other figures: setup +30.2 ps and hold +10.9 ps (SS and FF, the worst
setup from ``ch_mwr_ready[5]`` into slice 5), power 291.57 mW, IR drop VDD
1.4133%, VDD_HP 1.4269%, VSS 1.7134% (at most 1.8), mutants 86.7% and 80% (26
of 30, 16 of 20), drc in 281 sampled windows, lvs, crossings and frozen (the
top's netlist is the base flow's). Its bench figure for the power-down is
30,444 cycles, from the drain run; the one-drain case of ``drain_engine``
reached off after 30,655. The whole run wrote 20 figures to
``runs/signoff.csv`` (``--record``). IR budget over both levels of release
1.1::

    pass VDD: (top VDD 1.413%) x 1.25 = 1.767% (at most 3%)
    pass VDD_HP: (slice VDD 0.202% + top VDD_HP 1.427%) x 1.25 = 2.036% (at most 3%)
    pass VSS: (slice VSS 0.226% + top VSS 1.713%) x 1.25 = 2.424% (at most 3%)

Release 1.2
-----------

Release 1.2's build applies the same patches and takes the repaired top's
layout. Its slice, unchanged, was signed off again::

    SIGNOFF FAIL hpt_slice-lp (not signed off): 29 passed; failed: mutants; not applicable: antenna, rebuilt, levels, faults
    fail control: 65 % (at least 70), 13 of 20 caught (4 others proved equivalent) [open: ...]

The one failure is the listed control-mutant row of ``signoff/pending``; the
record check compared all 20 figures and passed. ``hpt_top-lp`` and release
1.2's own checks were not run on the repaired top's layout.

On the mended bench, with the figures just recorded, the whole release run of
release 1.1's top (commit e80c931, bench of 6f2c53c, 04:33 to 05:25 UTC)
printed ``SIGNOFF PASS hpt_top-eco1: 31 passed``.

Every level in one build
------------------------

Five levels were then signed off again in the same build, each in one whole
run with ``--release`` started once the level below it had its report, and
the hand-offs of releases 1.0 and 1.1 were written from those runs and the
slice's run above. Sources:
commit 588f4fb (the layouts are still those of 5467b7c's sources; later
commits change the bench, documents and build rules only).

A GDS merged again. This checkout was new, so every committed file was newer
than the build. The GDS merges and ECO 1's patch script were rules on dates,
and the first hand-off make merged release 1.1's slice GDS again from the same
DEF. The merged file carries the time of its writing: against a merge of the
same DEF three hours earlier, 1,356 bytes differed, all in the time stamps of
its records, and no sign-off run had read the new file. That make was
stopped before it wrote the top's GDS. Commit 588f4fb makes those rules
follow their inputs' content through stamps, like every other stage. The
stamps of the base and release 1.2 merges were written for their existing
files, which are newer than every input and whose hashes equal those that
their sign-off runs list; release 1.1's top GDS was merged again from the new
slice GDS, and both levels of release 1.1 were signed off again.

Commands, in this order, with the start of each::

    signoff run signoff/hpt_top.toml --release -j 14 --out build/signoff/hpt_top               # 07:00
    signoff run signoff/hpt_slice_eco1.toml --release -j 5 --out build/signoff/hpt_slice-eco1  # 07:09
    signoff run signoff/hpt_slice_lp.toml --release -j 5 --out build/signoff/hpt_slice-lp      # 07:50
    make handoff THREADS=8                                                                     # 07:50
    signoff run signoff/hpt_top_eco1.toml --release -j 10 --out build/signoff/hpt_top-eco1     # 08:00
    make -k lp-top-layout lp-flow-check lp-routed lp-netlist-sims lp-clamps lp-scan lp-flat THREADS=8
    signoff run signoff/hpt_top_lp.toml --release -j 12 --out build/signoff/hpt_top-lp         # 08:57
    make eco-handoff eco-ir-budget THREADS=8                                                   # 08:57
    make -k check check-routed flow-check own-checks exceptions check-flat netlist-sims \
      eco-checks survivor-proofs check-slice-gaps THREADS=8                                    # 09:03
    make -k lp-ir-budget lp-handoff THREADS=8                                                 # 10:47

``hpt_slice`` keeps its run on 736e248 (above): its report lists 48 inputs,
every one unchanged. Each report's listed inputs were compared with the files
in the build after these runs, and every hash was equal.

Sign-off lines::

    SIGNOFF PASS hpt_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS hpt_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS hpt_slice-eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS hpt_top-eco1: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF FAIL hpt_slice-lp (not signed off): 29 passed; failed: mutants; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF FAIL hpt_top-lp (not signed off): 29 passed; failed: levels, record; not applicable: antenna, rebuilt, faults

``hpt_top-lp`` failed ``record`` because its recorded figures were those of
the top before its repairs (wire length 323,101 um against 314,567, excepted
endpoints 28,729 against 28,259), and ``levels`` because the slice's report
says FAIL. Its whole run with ``--record`` (09:50 to 10:46) renewed its rows
in ``runs/signoff.csv`` and failed only ``levels``::

    signoff run signoff/hpt_top_lp.toml --record -j 14 --out build/signoff/hpt_top-lp
    SIGNOFF FAIL hpt_top-lp (not signed off): 29 passed; failed: levels; not applicable: antenna, rebuilt, faults, record

Its figures, equal in both runs: setup +43.4 ps and hold +10.9 ps, 238.06 mW
(260 allowed; 291.57 mW for release 1.1), IR drop VDD 1.413%, VDD_HP 1.103%,
VSS 1.699%, gatesim 24 of 24, mutants 86.7% and 85%, drc and lvs clean.

``hpt_top`` is now signed off in one whole run (40 minutes, record 20 of 20
equal): setup +33.4 ps and hold +10.9 ps at SS and FF, 290.48 mW, IR drop
VDD 1.413%, VDD_HP 1.420%, VSS 1.713%, mutants 86.7% and 75%, gatesim 20 of
20, drc in its sampled windows. ``hpt_slice-eco1`` and ``hpt_top-eco1`` gave
the figures of their earlier runs (record 20 of 20 and 22 of 22 equal): the
slice +49.8 / +9.1 ps and 29.44 mW, the top +30.2 / +10.9 ps, 291.57 mW,
mutants 86.7% and 80%, and a power-down of 30,449 cycles in the drain run
(30,655 with one drain after a late tick). ``hpt_slice-lp`` fails only the
listed control-mutant row (13 of 20, 65%), record 20 of 20 equal.

Hand-offs. ``make handoff`` (release 1.0) and ``make eco-handoff`` (release
1.1) wrote their folders from these runs; each manifest names commit 588f4fb
with a clean tree, finds each level's report PASS for the GDS and DEF handed
off, and its UPF, views and SDC read-back checks pass (each SDC within 1 ps of
the sign-off's slack). ``make lp-handoff`` wrote release 1.2's
views and SDCs and their checks passed, and its manifest refused the hand-off,
as it must, since neither level's report says PASS.

Own checks on the final netlists, all passed: layout targets before and after
routing (0 misses at each level of each release), the flow's router, overflow
and slack checks, four-state reset and power cycle (TCK still), the clamp
trace, scan shift through every chain, MBIST through the TAP, exception
coverage, the survivor proofs (each proof and counterexample as expected) and
the slice tests of the observable survivors. Flat timing, worst slack:

=========== ================ ================ ================
build       setup slow, ps   hold fast, ps    setup fast, ps
=========== ================ ================ ================
release 1.0 +10.9            +9.3             +218.3
release 1.1 +4.2             +9.3             +217.0
release 1.2 +2.4             +9.4             +217.9
=========== ================ ================ ================

IR budgets over both levels (at most 3%)::

    release 1.0: VDD 1.767%, VDD_HP 2.028%, VSS 2.404%
    release 1.1: VDD 1.767%, VDD_HP 2.036%, VSS 2.424%
    release 1.2: VDD 1.767%, VDD_HP 1.701%, VSS 2.553%

CI (``.ci/run``) passed on a clean clone of d699348, with the stamped GDS
rules, with an empty HOME in 2,494 s.

Not done: a ``make -k signoff`` from a clean clone of the repaired design. The
runs above took the existing build's layouts and ran one level or check at a
time.
