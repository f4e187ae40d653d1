Release 1.1
===========

Release 1.1 is release 1.0 (the build of f1d74a9) with ECO 1, the drain turn,
patched into the routed slice (run record ECO 1). The top's own layout is
release 1.0's, byte for byte, and takes the ECO's slice views and GDS. The ECO
build was made from the stage of commit 407eda6.

Commands
--------

The ECO was built and signed off on the release 1.0 build already in the build
area, whose stages the content stamps left as they were::

    make eco THREADS=8
    signoff run signoff/hpt_slice_eco1.toml --record -j 8 --out build/signoff/hpt_slice-eco1
    signoff run signoff/hpt_top_eco1.toml --record -j 9 --out build/signoff/hpt_top-eco1
    make eco-checks
    make eco-handoff
    signoff run signoff/hpt_slice.toml --release -j 4 --out build/signoff/hpt_slice.release

The slice's ECO run took 46 minutes and the top's 70, beside other runs.

``make signoff`` now runs release 1.0's two levels and the ECO's two with
``--release``, every own check of both builds and both hand-offs. It was not
run from a clean checkout for this release: the four sign-off runs alone take
about three and a half hours one after another. The ECO's runs used
``--record``, which the command refuses together with ``--release``, so that
the next ``--release`` run compares their figures with ``runs/signoff.csv``.
Release 1.0's slice ran again with ``--release`` on its build and passed.
Release 1.0's top was not run again with ``--release``.

Sign-off
--------

::

    SIGNOFF PASS hpt_slice: 29 passed                  release 1.0, whole run on f1d74a9
    SIGNOFF PASS hpt_top: 30 passed                    release 1.0, whole run on f1d74a9
    SIGNOFF PASS hpt_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
                                                       release 1.0's slice again, with --release
    SIGNOFF PASS hpt_slice-eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS hpt_top-eco1: 30 passed; not applicable: antenna, rebuilt, faults, record

    hpt_top-eco1 figures: setup_slack_ns=0.027315 hold_slack_ns=0.010175 power_mw=291.57
        bench_drain_power_down_cycles=30449 bench_drain_lookup_latency_max=9
    PASS  goals    4 of 4 items passed       drain power-down at most 31,000, lookup latency at most 13
    PASS  levels   1 of 1 items passed       hpt_slice-eco1 on this GDS and RTL

``signoff/pending`` is empty. ``record`` wrote the ECO levels' figures into
``runs/signoff.csv`` and compared nothing.

Own checks on the ECO's final netlists
--------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - check
     - result
   * - the top's own layout (``make eco-top-layout``)
     - database, DEF, netlist and parasitics equal release 1.0's
   * - flow gate and layout targets
     - pass; slice 35,999 instances, chains 2,767 and 2,766
   * - four-state reset and power cycle, final netlists
     - pass
   * - MBIST through the TAP, final netlists
     - pass: all 30 SRAMs, then exactly the four with a stuck cell (0x48002007)
   * - clamp trace
     - pass, 1,120 clamps
   * - scan shift through every chain
     - pass, 2 slice chains and 22 top chains
   * - flat timing, slow and fast
     - setup +31.6 / +214.7 ps, hold +21.8 / +9.3 ps, every net annotated
   * - IR over both levels at 1.25 times peak
     - pass: VDD 1.775%, VDD_HP 2.036%, VSS 2.424% (at most 3%)
   * - UPF, views and hand-off constraints read back
     - pass: UPF, views of both levels, and 21 hand-off SDCs read back within 1 ps

Hand-off
--------

``make eco-handoff`` wrote ``build/eco1/handoff`` and ran its checks, all
passing. The first manifest step refused, because the slice's ECO report also
lists its frozen start, release 1.0's ``6_final.def``, under the same level and
file name. The manifest now counts the input at the handed-off path first, and
the manifest step alone ran again on the same hand-off, with a working tree
that held this record uncommitted::

    Sign-off runs
      hpt_slice: signed off, build/signoff/hpt_slice-eco1/report.json says PASS for this 6_final.gds 6_final.def
      hpt_top: signed off, build/signoff/hpt_top-eco1/report.json says PASS for this 6_final.gds 6_final.def
    Checks: upf pass, views_hpt_slice pass, sdc_hpt_slice pass, views_hpt_top pass, sdc_hpt_top pass

Continuous integration
----------------------

``.ci/run`` passed on a clean clone of 92429c9 with an empty HOME, in 50
minutes on a machine that ran two sign-off runs beside it (release 1.0's CI
took 25 minutes alone). It runs the ECO stage through detailed routing and the
top's bench on the patched RTL. The commits after 92429c9 change the top's
frozen table, an own check of the ECO, the tools README and the records.
