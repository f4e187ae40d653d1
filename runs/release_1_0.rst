Release 1.0
===========

Release 1.0 is the build of commit d7865c1. Its flow ran from an empty
``build/`` on 8642186, whose layout inputs are those of d7865c1, and every
sign-off run ran on d7865c1. The commits after it up to the release commit
named in the README change only the own checks, their cases, the pending list
and documents, and the own checks and the hand-off below ran with them on the
same build. The slice signs off. The top does not, with the two misses listed
below.

Commands
--------

::

    rm -rf build/*                      # build/ links to a build area
    make -k signoff THREADS=8 SIGNOFF_JOBS=6
    make check-clamps check-upf         # after the two fixes named below
    signoff run signoff/hpt_top.toml --only size,exceptions,routing,record --record -j 8 \
        --out build/signoff/hpt_top.record
    make handoff HANDOFF_ALLOW_UNSIGNED=1

Sign-off
--------

::

    SIGNOFF PASS hpt_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL hpt_top (not signed off): 27 passed; failed: record; open: mutants, ir;
        not applicable: frozen, antenna, rebuilt, faults

    hpt_top figures: setup_slack_ns=0.030505 hold_slack_ns=0.010175 power_mw=290.49
        synth_cells=36220 die_area_um2=1.3627e+05 timed_endpoints=71546 exceptions=36
        excepted_endpoints=28729
    OPEN  ir       fail drop/VSS: 1.8227 % (at most 1.8), 12.8 mV at u_heap.u_rf_l7_3.u_ram (3.04, 72.432)
    OPEN  mutants  fail all: 83.333 % (at least 85), 25 of 30 caught

The ``record`` check compared the run with ``runs/signoff.csv``, which held the
figures of 7a85e12 for four of them (32 exceptions, 21,416 excepted endpoints,
35,093 synthesized cells and 314,737 um of wire, against 36, 28,729, 36,220 and
323,101). The ``--record`` run above passed size, exceptions and routing again
and wrote those figures; a later ``--only size,record`` run passed its compare
of ``synth_cells``. The whole top run was not repeated.

Own checks
----------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - check
     - result on the build
   * - layout targets, both levels (``make check check-routed``)
     - 0 misses at each level; top 51,034 instances against 51,400 within 1,000
   * - flow gate (``make flow-check``)
     - pass; slice +47.1 / +9.3 ps, top +34.4 / +10.3 ps, no overflow
   * - four-state reset and power cycle, RTL and final netlists
     - pass
   * - clamp trace
     - pass with the reset pin in every enable. The ``make signoff`` run used
       the version before 4a43cd9 and failed on all 1,120 clamps, because the
       pin had joined their enables; it passed once the check knew the pin.
   * - scan shift
     - pass, 2 slice chains of 2,763 flops, 22 chains at the top
   * - flat timing, slow and fast
     - setup +38.1 / +219.3 ps, hold +21.8 / +9.3 ps
   * - MBIST through the TAP on the final netlists
     - pass: all 30 SRAMs, 3,475 cycles from the run bit to the status read;
       then a stuck cell in ``u_slice_0`` SRAM A, ``u_slice_3`` SRAM S,
       heap 64x64 bank 1 and heap 32x46 bank 2, and exactly those four flagged
       (status 0x48002007), 9,522 core cycles in all
   * - IR over both levels at 1.25 times peak
     - pass: VDD 1.760%, VDD_HP 2.028%, VSS 2.541% (at most 3%)
   * - UPF against the final netlist
     - pass, 1,120 slice output bits isolated by their named clamps. The
       ``make signoff`` run failed 13 clamps whose enable tree holds a clock
       inverter; it passed once the check counted those (5ad1948).
   * - views against the netlists
     - pass at both levels
   * - exception coverage by mode
     - every exception matched its objects

Hand-off views
--------------

``build/handoff/MANIFEST.txt`` of the run, in part:

::

    Sign-off runs
      hpt_slice: signed off, build/signoff/hpt_slice/report.json says PASS for this 6_final.gds 6_final.def
      hpt_top: not signed off, build/signoff/hpt_top/report.json says FAIL

    Corners, at the nominal conditions of the Liberty views
      slow: 0.63 V, 100.0 C, hpt_slice/hpt_slice_slow.lib hpt_top/hpt_top_slow.lib
      typical: 0.70 V, 25.0 C, hpt_slice/hpt_slice_typical.lib hpt_top/hpt_top_typical.lib
      fast: 0.77 V, 0.0 C, hpt_slice/hpt_slice_fast.lib hpt_top/hpt_top_fast.lib

    UPF: upf/hpt_top.upf
    Checks: upf pass, views_hpt_slice pass, views_hpt_top pass
    Handed off although not every level is signed off (HANDOFF_ALLOW_UNSIGNED=1).

Each level's folder holds its GDS (the top's with the eight slices merged),
LEF, Liberty at the three corners, netlist, SPEF and the SDC of every mode with
the constraints they source, and ``MANIFEST.sha256`` the checksum of every
file. The constraints also source the sign-off command's ``sdc.tcl``, which is
not part of the hand-off.

Misses that remain
------------------

- Top VSS static IR drop: 1.82% against the top's 1.8%, at the level-7 heap
  register files in the west column, whose ground bumps stand 40 to 60 um away.
  Over both levels at 1.25 times peak the rail is at 2.54% against 3%.
- Top mutants: 83.3% against 85%. The slice BIST compare needs a fault inside a
  memory, which only the own MBIST check places; four other survivors have no
  test.

Continuous integration
----------------------

``.ci/run`` passed on a clean clone of b8b5a42 with an empty HOME in about 30
minutes. The commits after it change records and the recorded figures only.
