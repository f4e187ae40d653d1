Release 1.0
===========

Release 1.0 is the build of commit f1d74a9. One ``make signoff`` with
``build/`` emptied built both levels from RTL to GDS, ran the whole sign-off of
each level (the top's run whole, not split), every own check and the hand-off
views. Both levels are signed off. The commits after f1d74a9 up to the release
commit named in the README hold records, pictures and documents only, and
``make handoff`` ran again on the same build with the release commit checked
out, so that its manifest names a clean tree.

Commands
--------

::

    rm -rf build/*                      # build/ links to a build area
    make -k signoff THREADS=8 SIGNOFF_JOBS=8
    make handoff                        # at the release commit, on the same build

The first command ended with exit status 0 after about 100 minutes.

Sign-off
--------

::

    SIGNOFF PASS hpt_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS hpt_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

    hpt_top figures: bench_cpl_per_kcycle=500 bench_cycles=1.471e+05 synth_cells=36220
        die_area_um2=1.3627e+05 cell_area_um2=6162 wire_length_um=3.231e+05 power_mw=290.49
        period_ns=0.89286 setup_slack_ns=0.030505 hold_slack_ns=0.010175 timed_endpoints=71546
        exceptions=36 excepted_endpoints=28729 max_delays_ns=35.893 multicycles=3
    PASS  ir       drop/VSS: 1.7131 % (at most 1.8), 12 mV at u_heap.u_rf_l7_2.u_ram (3.04, 91.392)
    PASS  mutants  all: 86.667 % (at least 85), 26 of 30 caught
    PASS  record   20 of 20 items passed

    hpt_slice figures: setup_slack_ns=0.051866 hold_slack_ns=0.009108 power_mw=29.305
        synth_cells=31296 die_area_um2=12519 timed_endpoints=34494 mutants 96.7% / 75%

The ``record`` check compared every figure of both runs with
``runs/signoff.csv`` and passed, so the file was not written again.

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
     - pass, 1,120 clamps on 1,120 slice output bits, all placed outside the
       slices, with the reset pin in every enable
   * - scan shift
     - pass, 2 slice chains of 2,763 flops, 22 chains at the top
   * - flat timing, slow and fast
     - setup +38.1 / +219.3 ps, hold +21.8 / +9.3 ps
   * - MBIST through the TAP on the final netlists
     - pass: all 30 SRAMs, 3,475 cycles from the run bit to the status read,
       every slice done 2,557 cycles after the run bit; then a stuck cell in
       ``u_slice_0`` SRAM A, ``u_slice_3`` SRAM S, heap 64x64 bank 1 and heap
       32x46 bank 2, and exactly those four flagged (status 0x48002007), 9,522
       core cycles in all
   * - IR over both levels at 1.25 times peak
     - pass: VDD 1.775%, VDD_HP 2.028%, VSS 2.404% (at most 3%)
   * - UPF against the final netlist
     - pass, 1,120 slice output bits isolated by their named clamps
   * - views against the netlists
     - pass, 43 slice ports and 44 top ports against their LEF and three
       Liberty views
   * - exception coverage by mode
     - every exception matched its objects

Hand-off views
--------------

``build/handoff/MANIFEST.txt`` of the ``make handoff`` run at the release
commit, in part:

::

    Sign-off runs
      hpt_slice: signed off, build/signoff/hpt_slice/report.json says PASS for this 6_final.gds 6_final.def
      hpt_top: signed off, build/signoff/hpt_top/report.json says PASS for this 6_final.gds 6_final.def

    Corners, at the nominal conditions of the Liberty views
      slow: 0.63 V, 100.0 C, hpt_slice/hpt_slice_slow.lib hpt_top/hpt_top_slow.lib
      typical: 0.70 V, 25.0 C, hpt_slice/hpt_slice_typical.lib hpt_top/hpt_top_typical.lib
      fast: 0.77 V, 0.0 C, hpt_slice/hpt_slice_fast.lib hpt_top/hpt_top_fast.lib

    UPF: upf/hpt_top.upf
    Checks: upf pass, views_hpt_slice pass, views_hpt_top pass

Each level's folder holds its GDS (the top's with the eight slices merged),
LEF, Liberty at the three corners, netlist, SPEF and the SDC of every mode with
the constraints they source, and ``MANIFEST.sha256`` the checksum of every
file. The constraints also source the sign-off command's ``sdc.tcl``, which is
not part of the hand-off. The ``make signoff`` run wrote the manifest too, but
then the working tree held the records being written, which it listed.

Misses that remain
------------------

No target is missed and ``signoff/pending`` is empty. Weaknesses stay listed
in the integration notes: lookups above a subchannel's line rate hold a
power-down in draining (review B6, excluded by rule C8), and four mutant
survivors of the top rest on our reading of the RTL rather than a proof.

Continuous integration
----------------------

``.ci/run`` passed on a clean clone of e1eda4b with an empty HOME in about
25 minutes (exit status 0). The commits after it change records and documents
only.
