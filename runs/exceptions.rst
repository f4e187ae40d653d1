Timing exception coverage
=========================

The last sign-off of the top (``exceptions`` check) reported 32 exceptions and
21,416 excepted endpoints against 71,552 timed endpoints. We counted what each
exception in the constraints covers, mode by mode, and narrowed the ones that
covered more than their written reason.

Method
------

``make exceptions`` runs ``scripts/exception_coverage.tcl`` in the open timer
(``sta``) for every ``[[mode]]`` of ``signoff/hpt_top.toml`` and
``signoff/hpt_slice.toml``, on each level's routed netlist (``6_final.v``) with
the slow Liberty of the cells, the memories and, at the top, the slice's view.
Reports go to ``$(B)/checks/exceptions/LEVEL/MODE.rpt``, and the endpoint and
startpoint names of each exception to ``MODE.endpoints`` beside them.

* The path exceptions are held back while the constraints load, so each one is
  matched against the paths it would change, whatever the others do.
* Endpoints are the distinct pins at the end of the matching paths (timed or
  not), for setup, hold or both as the exception states.
* Startpoints are counted among the ``-from`` objects, or ahead of the
  ``-through`` pins.
* The script fails when any pattern of an object query in the constraints
  matches nothing, when an exception gets an empty list, or when it meets a
  command that it does not count (``set_clock_groups``, ``set_disable_timing``).
  ``tests/test_exception_coverage.py`` runs each of these on a small netlist.

On the constraints of the last sign-off, the script gives the sign-off's own
per-exception figures in all 86 rows (22 exceptions in three modes, 20 in
``scan_shift``), and their sum of 21,416.

The sign-off's figures count differently from what the names suggest:

* The 32 exceptions are the 22 path exception lines of the top and its 10
  ``set_case_analysis`` lines.
* The 21,416 is a sum over modes and exception lines. Each bound comes as a
  ``set_max_delay`` and a ``set_false_path -hold`` pair, so most endpoints are
  counted twice. The distinct excepted endpoints were 2,237, 754, 5,427 and
  2,237 in the four modes.
* The 71,552 is the sum of the distinct timed endpoints of each mode.

Top level
---------

Endpoints per mode in ``constraints/hpt_top/top.sdc``, before and after the
narrowing.

.. list-table::
   :header-rows: 1

   * - exception
     - reason
     - func
     - slices_off
     - scan_shift
     - mbist
   * - ``set_max_delay -to hp_switch_en``
     - load switch enable, asynchronous
     - 1
     - 1
     - 0
     - 1
   * - ``set_false_path -hold -to hp_switch_en``
     - asynchronous, no hold
     - 1
     - 1
     - 0
     - 1
   * - ``set_false_path -from scan_in[*]``
     - scan inputs held outside shift
     - 22
     - 22
     - not set
     - 22
   * - ``set_false_path -to scan_out[*]``
     - scan outputs not read outside shift
     - 22
     - 6
     - not set
     - 22
   * - ``set_multicycle_path -setup 2 -through`` clamp enables
     - ``iso_en`` settles two cycles before any read
     - 1,483
     - 0
     - 0
     - 1,483
   * - ``set_multicycle_path -hold 1 -through`` clamp enables
     - hold stays at the launching edge
     - 1,483
     - 0
     - 0
     - 1,483
   * - ``set_max_delay -from core_rst_n``
     - into the core reset synchronizer
     - 3
     - 3
     - 3,819
     - 3
   * - ``set_false_path -hold -from core_rst_n``
     - asynchronous, no hold
     - 3
     - 3
     - 3,819
     - 3
   * - ``hp_power_good`` bound and hold cut
     - into its synchronizer
     - 1
     - 1
     - 1
     - 1
   * - ``ring_rst_n`` bound and hold cut, now ``-to`` the synchronizer
     - into the ring reset synchronizer
     - 2 → 1
     - 2 → 1
     - 964 → 1
     - 2 → 1
   * - ``trst_n`` bound and hold cut, now ``-to`` the TAP reset registers
     - TAP reset and its synchronizer
     - 17 → 15
     - 17 → 15
     - 20 → 15
     - 17 → 15
   * - core to ring, now ``-from`` the acknowledge, ready and response registers
     - four-phase handshake, held data
     - 315
     - 315
     - 315
     - 315
   * - ring to core, now ``-from`` the request registers and held request
     - four-phase handshake, held data
     - 354
     - 354
     - 354
     - 354
   * - core to TAP, now ``-from`` the MBIST status registers
     - status held while done is high
     - 32
     - 32
     - 32
     - 32
   * - TAP to core, now ``-from`` the MBIST run request registers
     - run request into the core
     - 1
     - 1
     - 1
     - 1

A row that stands for a bound and its hold cut gives the count of each line. Totals, before and
after:

======================================= ========= ========== ========== =========
figure                                  func      slices_off scan_shift mbist
======================================= ========= ========== ========== =========
endpoints summed over the exceptions    4,462     1,480      11,012     4,462
  after                                 4,456     1,474      9,076      4,456
distinct excepted endpoints             2,237     754        5,427      2,237
  after                                 2,234     751        4,479      2,234
timed endpoints, this script            18,054    17,372     16,468     18,034
  after                                 18,051    17,369     16,468     18,031
timed endpoints, sign-off               18,054    17,372     18,092     18,034
======================================= ========= ========== ========== =========

The sum over all four modes goes from 21,416 to 19,462 (1,954 fewer), almost
all of it the ring reset in ``scan_shift``.

In ``scan_shift`` the script finds 1,624 fewer timed endpoints than the
sign-off. They are the channel ports and slice pins behind the slice clock
gates. The kit's sequential Liberty puts a ``when`` condition on the clock
gate's clock arc, and with it the timer here passes no clock to the slices in
shift. The sign-off reads its own copy of that Liberty without the condition,
and with that copy loaded the script counts 18,092 as well. No exception
reaches these endpoints.

What each exception covers
--------------------------

Clock crossings.
   The endpoints are the first stages of the request, acknowledge, ready, MBIST
   status and MBIST run synchronizers, and the registers that take held data:
   the ring side's ``response_data`` and ``response_error``, the core side's
   ``core_rsp_data`` and ``core_rsp_error``, 48 control register bits that
   ``u_ring_top`` writes from its held request (``epoch_len``,
   ``hot_threshold``, ``seq_error``, ``test_hold``, ``tiering_enable``), and 30
   bits of the TAP data register that capture the fail flags. The startpoints
   are the handshake registers and held data that the crossing list of the
   sign-off configuration names, and no others. So the coverage already matched
   the reason, but each bound was written from a whole clock. We wrote them from
   those registers instead. The endpoint lists are the same in every mode, so
   nothing changes in timing on this build. A new path between the clocks is now
   timed as a synchronous path instead of being bounded unnoticed.

Clamp multicycle.
   One startpoint (``u_supply_seq.iso_q``) and 1,483 endpoints: 616 channel and
   lookup output bits, the 16 slice scan outputs (also under the scan-output
   false path, which takes precedence), 752 bits of the four merge units, 56
   ``slice_event`` bits, the idle flags and 25 MBIST result bits. It is empty in
   ``slices_off``, where ``iso_en`` is held, and in ``scan_shift``, where
   ``test_mode`` holds it low. No change.

Scan ports.
   The 22 chain heads (16 slice scan inputs and the first flops of the top's six
   chains) and the 22 scan outputs, 6 in ``slices_off`` where the slice chains
   are clamped. No change.

Switch enable and power-good.
   The ``hp_switch_en`` port alone (none in ``scan_shift``, where ``test_mode``
   holds the switch on) and the first stage of the power-good synchronizer. No
   change.

Resets.
   Outside shift, each reset port reaches the first stage of its synchronizer
   and the input of the test-mode bypass gate beside it, which is an endpoint
   only because the bound stops there (``test_mode`` at 0 blocks the gate).
   ``trst_n`` also reaches the 14 reset and set pins of the TAP registers. In
   ``scan_shift`` the bypass passes the ports to the data inputs of their
   domain's registers as a synchronous reset, which no reason names:
   ``core_rst_n`` 3,819 endpoints (3,810 register data inputs, the 8 slice
   clock-gate enables and ``mig_req_ready``), ``ring_rst_n`` 964 (the ring
   nodes' head and skid registers, handshake state, request and ready
   registers, and the stages of their acknowledge and ready synchronizers),
   ``trst_n`` 20 (``tdo_q`` and the MBIST status synchronizer). We gave the ring and TAP bounds a ``-to``
   list of their synchronizer and the TAP registers. The core reset lines are
   unchanged.

Change in timing
----------------

* ``ring_rst_n`` and ``trst_n`` no longer bound the 963 and 5 paths through the
  test-mode bypass to register data inputs. These ports have no input delay, so
  the paths are now not timed at all in ``scan_shift``, nor in the flow's own
  mode, where ``test_mode`` is free. A shift takes the scan inputs of these
  registers, so no path that a shift uses loses a check. A capture that pulses
  a reset through the bypass would be untimed. That needs a shift-mode port
  budget on the reset ports, which this change does not add.
* Outside shift the three bypass gate inputs drop out as endpoints, so each of
  ``func``, ``slices_off`` and ``mbist`` has 3 fewer timed endpoints. No
  register check changes.
* The crossing bounds cover the same paths as before.

Slice
-----

The slice's constraints hold no path exception. The sign-off counts its 7
``set_case_analysis`` lines as exceptions and finds 0 excepted endpoints, and
the script agrees, with 11,498 timed endpoints in each of ``func``,
``scan_shift`` and ``mbist`` (34,494 in all, as at sign-off). ``scan_en`` fans
out to 5,526 endpoints, ``mbist_en`` to 1, and ``test_mode`` to none, since the
slice has no test logic. Nothing was narrowed.

Sign-off
--------

We ran ``signoff run signoff/hpt_top.toml --only exceptions,sdc,constrained
-j 2`` once, on the routed top of the last sign-off with the narrowed
constraints::

    PASS  constrained  33 of 33 items passed, 3240 s
    FAIL  exceptions   1 of 3 items passed, 3241 s
            fail reasons: 3 of 32 exceptions have no reason (...): set_false_path at
              constraints/hpt_top/top.sdc:176, set_false_path at constraints/hpt_top/top.sdc:187,
              set_max_delay at constraints/hpt_top/top.sdc:199
            fail paths: 3 of 49 exceptions match no path in any mode: set_false_path at
              constraints/hpt_top/top.sdc:180, ...:181, ...:182
    PASS  sdc          40 of 40 items passed, 3243 s
    figures: timed_endpoints=71543 exceptions=32 excepted_endpoints=19462 max_delays_ns=35.893

Every timing session of the run read the narrowed constraints. Their coverage
rows agree with the table above row for row, and sum to 19,462. The 71,543
timed endpoints are the 71,552 of the last sign-off less the three bypass gate
inputs in each of ``func``, ``slices_off`` and ``mbist``.

The exceptions check failed because the constraints file changed while the run
was going: four core reset false paths were inserted above the ring reset
lines after the timing sessions had read the file. The check reads the reason
comments from the file when it reports, so for lines 176, 187 and 199 (the
power-good hold cut, the TAP reset hold cut and the first crossing bound) it
found the comment lines that had moved there. The ``exceptions`` figure of 49
counts the new lines at their new places too, and three of them match no path
in the routed netlist, which was built without the gate that they go through.
So the exceptions check has not been seen to pass on the narrowed constraints,
and it must run again once the file and the netlist agree. On the current file
this script fails as well, with ``top.sdc:180 get_pins u_iso_enable/A matches
nothing``.

Whole run on d7865c1
--------------------

With the core reset pin's false paths and the isolation buffer in the netlist,
the whole sign-off run of the top passed ``exceptions`` (3 of 3 items), with 36
exceptions and 28,729 excepted endpoints summed over modes and lines, of 71,546
timed endpoints. ``make exceptions`` on the same build counts 26 path
exceptions in ``func`` and ``mbist`` (9,012 endpoints summed, 2,267 distinct),
26 in ``slices_off`` (1,553, 776) and 24 in ``scan_shift`` (9,152, 4,505). The
rise over the figures above comes from the pin's new paths through the gates
that it forces: its bound and hold cut now reach 1,522 endpoints in ``func``
(3 before), and its false paths take 1,493 of them through the isolation
buffer, 16 channel enables, ``hp_switch_en`` and the 8 slice resets. The per-line reports are
in ``build/checks/exceptions/hpt_top/``.

Not checked
-----------

* The counts use the slow Liberty without parasitics. Matching depends only on
  the netlist, the constraints and the case analysis, and agreed with the
  sign-off row for row, but no other corner was counted.
* The narrowed constraints have not been through synthesis or layout. The
  synthesis tool finds every new pattern after reading the RTL (for example
  117 request header and 288 request data registers), and on the routed netlist
  every pattern matches.
* ``set_case_analysis`` lines are listed with the endpoints in the fanout of
  their pin, not with the endpoints that they stop.
* The core reset lines were left alone. In ``scan_shift`` they still cover
  3,819 endpoints through the bypass, more than their reason names.
* The exceptions check of the sign-off did not pass in its one run (see above).
* The four core reset false paths now in the file were not counted, because
  the routed netlist does not have the isolation enable gate that one of them
  names.
* Timing, crossings and the other sign-off checks were not rerun.
