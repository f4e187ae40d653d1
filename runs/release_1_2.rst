Release 1.2
===========

Release 1.2 is release 1.1 with register-bank clock gates in the slice (design
plan, section Release 1.2; run record Power recovery). The figures below come
from one ``make -k signoff`` on a clean clone of commit f84d273, with
``build/`` an empty folder, and from two sign-off runs made again by hand in
the same build after the kernel had stopped them in that make run.

Commands
--------

::

    make -k signoff THREADS=8 SIGNOFF_JOBS=5

It ran from 08:29 to 11:23 UTC (2 h 54 min) and exited 2. It built the three
releases, signed off the three slices side by side, then the two tops of
releases 1.0 and 1.1 side by side, then release 1.2's top alone. With the two
tops running beside release 1.2's slice, memory ran out (47 GB) and the kernel
stopped both tops' sign-off runs (09:33 and 09:35). Every other step ran. The
two tops were signed off again with the same commands, in the same build::

    signoff run signoff/hpt_top.toml --release -j 4 --out build/signoff/hpt_top            # 09:55 to 11:51
    signoff run signoff/hpt_top_eco1.toml --release -j 10 --out build/signoff/hpt_top-eco1  # 12:23 to 13:11

The steps that read the tops' reports (IR budgets and hand-offs of releases
1.0 and 1.1) were then started again with
``make -k ir-budget eco-ir-budget handoff eco-handoff THREADS=8``. Both IR
budgets passed (below). The hand-offs did not finish: a second make, started
in the same build at the same time for release 1.2's hand-off, ran the slice's
synthesis stage alongside it, the two collided on the stage's output, and both
makes were stopped for lack of session time. Neither hand-off of releases 1.0
and 1.1 was written again from this build, and release 1.2's hand-off was not
written with an allowance for unsigned levels.

Commit ded6e57 changes ``make signoff`` so that the three tops run one at a
time after the slices. That order has not yet run whole.

Sign-off
--------

From the make run's log and the two runs made again::

    SIGNOFF PASS hpt_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS hpt_slice-eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF FAIL hpt_slice-lp (not signed off): 29 passed; failed: mutants; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF FAIL hpt_top-lp (not signed off): 30 passed; failed: levels; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS hpt_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS hpt_top-eco1: 31 passed; not applicable: antenna, rebuilt, faults

Releases 1.0 and 1.1 sign off PASS with ``--release`` at all four levels, with
every figure equal to its record (``record`` passed at each level). Release
1.2's two levels fail with ``--release``, which allows nothing open:

- ``hpt_slice-lp``: mutants, control draw, 13 of 20 caught (65%, bar 70%),
  the item listed in ``signoff/pending`` (a limit of the locked bench; run
  record Power recovery, section Failed or unchecked). Every other check
  passed, and the figures equalled the ``--record`` run's: 22.753 mW, setup
  +53.2 ps, hold +9.5 ps.
- ``hpt_top-lp``: only ``levels``, since the slice's report says FAIL.
  Every other check passed, figures equal to the record: 238.07 mW, setup
  +40.5 ps, hold +10.2 ps.

Own checks
----------

In the make run, on the final netlists of each build: flow gate and layout
targets, four-state reset and power cycle, clamp trace, scan shift through
every chain, MBIST through the TAP on all 30 SRAMs, flat timing at both
corners, UPF and views checks, the slices' SDC read-back, the proofs of the
mutant survivors and the slice tests of the observable survivors (each of
their eight mutants caught on all three RTLs) all passed. Release 1.2's top
read back its hand-off SDCs within 1 ps, and its IR budget over both levels
passed (VDD 1.775%, VDD_HP 1.701%, VSS 2.553%, at most 3%). Flat timing:

=========== ================ ================ ================
build       setup slow, ps   hold fast, ps    setup fast, ps
=========== ================ ================ ================
release 1.0 +38.1            +9.3             +219.3
release 1.1 +31.6            +9.3             +214.7
release 1.2 +40.0            +9.4             +215.7
=========== ================ ================ ================

The IR budgets of releases 1.0 and 1.1 failed in the make run only because the
tops' reports were missing. Run again after the two tops, both passed: release
1.0 VDD 1.775%, VDD_HP 2.028%, VSS 2.404%; release 1.1 VDD 1.775%, VDD_HP
2.036%, VSS 2.424% (at most 3%). The tops' SDC read-back of releases 1.0 and
1.1 failed in the make run for the same reason and was not run again.

Hand-off
--------

``make lp-handoff`` in the make run wrote release 1.2's views of both levels
and passed its checks (UPF, views of both levels, hand-off SDC read-back of
both levels). Its manifest then refused the hand-off: "Hand-off refused: not
every level is signed off." Release 1.1 stays the release handed off (run
record Release 1.1).

Open after this run
-------------------

- Release 1.2 is not signed off: ``hpt_slice-lp`` fails on the control
  mutants, a limit of the locked bench listed in ``signoff/pending``, and
  ``hpt_top-lp`` follows it.
- The hand-offs of releases 1.0 and 1.1, and their tops' SDC read-back, were
  not written again in this build.
- ``make signoff`` with the tops one at a time (commit ded6e57) has not run
  whole.
