Release 1.1
===========

Release 1.1 is release 1.0 (the build of f1d74a9) with ECO 1, the drain turn,
patched into the routed slice (run record ECO 1). The top's own layout is
release 1.0's, byte for byte, and takes the ECO's slice views and GDS. The
figures below come from one ``make signoff`` on a clean clone of commit
d001c6a, which built both releases.

Commands
--------

The release was built and signed off in one run from a clean clone of commit
d001c6a, with ``build/`` an empty folder::

    make -k signoff THREADS=8 SIGNOFF_JOBS=8

It took 3 h 23 min of wall clock (21:22 to 00:45 UTC, 17 GB peak) and exited
0. It built release 1.0's two levels from RTL to GDS, signed each off with
``--release``, ran every own check of release 1.0 and its hand-off, then the
ECO stage on the routed slice, the ECO's two sign-off runs with ``--release``,
the ECO's own checks and its hand-off. The ECO's figures first came from runs
with ``--record`` on the build of commit 407eda6 (ECO 1's run record). This
run compared every figure with ``runs/signoff.csv`` and found them equal.

Sign-off
--------

From the run's log::

    SIGNOFF PASS hpt_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS hpt_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS hpt_slice-eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS hpt_top-eco1: 31 passed; not applicable: antenna, rebuilt, faults

    hpt_top        PASS  record   20 of 20 items passed
    hpt_slice-eco1 PASS  frozen    5 of 5 items passed
                   PASS  goals     4 of 4 items passed
                   PASS  record   20 of 20 items passed
    hpt_top-eco1   PASS  frozen    3 of 3 items passed
                   PASS  goals     4 of 4 items passed
                   PASS  levels    1 of 1 items passed
                   PASS  record   22 of 22 items passed

    hpt_top-eco1 figures: setup_slack_ns=0.027315 hold_slack_ns=0.010175 power_mw=291.57
        bench_drain_power_down_cycles=30449 bench_drain_lookup_latency_max=9

The goals are a drain power-down of at most 31,000 cycles and a lookup latency
during a drain of at most 13. ``signoff/pending`` is empty.

Own checks on the ECO's final netlists
--------------------------------------

Each result below is from the run on d001c6a and equals that of the ECO's
first build on 407eda6.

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

Mutant survivors
----------------

The ECO's top draw on the patched RTL leaves the same nine survivors as
release 1.0's, at shifted lines of ``slice_pipe.sv``. ``make survivor-proofs``
proves the four of the draw over all modules and the BIST address step of the
control draw unobservable, and shows each proof failing on a bad case (12 jobs,
6 min 16 s at ``-j3`` on a clean clone of 3b6b1b0). The other four control
survivors are observable and the sign-off bench has no test for them (run record
Closure of both levels on one commit, section Mutants at the top). Their
modules are the same in both releases, except for ``slice_pipe``, whose two
survivors were shown on release 1.0's RTL only. The own slice tests
(``make check-slice-gaps``, on both RTLs) catch eight of the ten observable
survivors of the top's and the slice's draws.

Hand-off
--------

The same run wrote both hand-offs with a clean working tree at d001c6a:
release 1.0's in ``build/handoff`` and release 1.1's, which is handed off now,
in ``build/eco1/handoff``. Each manifest names the commit and its sign-off
runs, and every check passed::

    Commit: d001c6a567ab6ad3239a3dca37bb9fb54f5cac6e
    Working tree: clean
    Sign-off runs
      hpt_slice: signed off, build/signoff/hpt_slice-eco1/report.json says PASS for this 6_final.gds 6_final.def
      hpt_top: signed off, build/signoff/hpt_top-eco1/report.json says PASS for this 6_final.gds 6_final.def
    Checks: upf pass, views_hpt_slice pass, sdc_hpt_slice pass, views_hpt_top pass, sdc_hpt_top pass

Continuous integration
----------------------

``.ci/run`` passed on a clean clone of b498c16 with an empty HOME in 30
minutes (1,799 s), beside the proofs of mutant survivors. It runs the flow of
both levels and the ECO stage through detailed routing, the top's bench on the
patched RTL and the own slice tests with their mutants. The commits after
b498c16 add the parity slice test, run on a clean clone with the rest of
``make check-slice-gaps``, and change records.
