Second sign-off runs at both levels
===================================

Builds: ``make flow THREADS=8`` on each commit named below. The RTL is that of
5a5d9b6 throughout, the last RTL change (``sts_idle`` no longer counts lookups).

What changed since the first sign-off
-------------------------------------

The first runs on f78907e left four misses at the top. Each was traced to its
cause and mended in the flow or the configuration, not waived:

.. list-table::
   :header-rows: 1

   * - miss on f78907e
     - cause
     - fix (commit)
     - result
   * - 4,080 unlisted crossings
     - no ``[[crossing]]`` entries at the top
     - entries for the resets, power-good, ring and MBIST handshakes and their
       held data (6910690)
     - crossings 17 of 17
   * - 98 M4.S.2 markers
     - a slice M5 strap over the west end of an SRAM's supply bars got a
       clipped via 39 nm from the SRAM pin beside it
     - straps 0.1 um east (beb2c62); every M4 to M5 via over the SRAMs is now
       a full two-cut via (14,783 of them)
     - drc clean in the top's 281 sampled windows
   * - ports without buffers
     - setup repair took the port buffer out again (``core_rst_n`` here)
     - the flow buffers every bare data input after each repair (9c6afda)
     - electrical 25 of 25
   * - the two-cycle clamp paths
     - reason wrong; ``sts_drained`` changes when ``iso_en`` rises
     - that clamp timed in one cycle, the reason rewritten, bench assertions
       (bcbba1f, 26502a6, eb30f3d)
     - slack 84 of 84

Two faults appeared on the way. The scan stitcher's match for a synchronizer's
first stage missed escaped brackets, so the ring chain ended on the ring reset
synchronizer (crossings failed; fixed in ef4436d). The timer reads no escaped
brackets in pin patterns, so the first version of the clamp selection matched
no spine clamp at sign-off while the router's timer matched them all (setup
-138 ps at sign-off, +28 ps in the flow; fixed in 26502a6 by selecting the pins
by name).

Slice (``hpt_slice``), whole run on 7a85e12
-------------------------------------------

::

    SIGNOFF PASS hpt_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: bench_cpl_per_kcycle=500 synth_cells=31296 die_area_um2=12519 cell_area_um2=4989.4
             power_mw=29.305 setup_slack_ns=0.051866 hold_slack_ns=0.009108 timed_endpoints=34494
    coverage: lines 100%, branches 99.6%; mutants 96.7% caught, control 70%
    ir: 0.21% (1.47 mV), static, over the 63 M6 pin shapes of each supply
    drc: 36 of the die's 144 windows; 20,534 markers in 12 rules that stock blocks break too

Top (``hpt_top``), split runs
-----------------------------

The top's drc alone takes 71 minutes, so its checks ran in parts. The layout
checks ran on the build of ef4436d, the bench and timing checks on 7a85e12;
the commits between them changed no layout (the rebuild gave the same slack and
routing figures).

::

    ef4436d: PASS lock size structure design equiv placement rtl grid crossings lvs
             parasitics corners macros routing clocks constrained
             PASS drc (281 of 1,404 windows; 251,086 markers in 17 stock rules)
    7a85e12: PASS bench (15 of 15) coverage parasitics electrical (25 of 25) slack (84 of 84)
             corners power clocks exceptions constrained sdc (40 of 40) levels goals
             FAIL gatesim 0 of 20: slice_wbq.sv:360 assertion at time 0 in every run
             FAIL ir: VDD 7.79% (54.5 mV) and VSS 5.87% at u_heap.u_rf_l7_2 (3.04, 92.16),
                  VDD_HP 1.87% at u_slice_3 (461.4, 233.0), against 1.8%
             OPEN mutants: 80% caught (24 of 30, at least 85%)
    timing:  setup +30.0 ps (func, SS), hold +4.1 ps (scan_shift, FF); power 290 mW

This was the first IR run of the top. The worst drop stands at a heap register
file at the die's west edge, which the VDD and VSS meshes feed from far off;
the cause was not traced further in this session. The gate-level failure and
the IR misses are listed in ``signoff/pending``. The top's flops start
at random or all ones, so the slice reset register reads released at time 0,
before the core reset has passed its synchronizer, and the slice's RTL model
checks state that was never reset.

Not run on the top: a whole run on one commit.
