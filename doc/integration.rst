Fortore-HPT integration notes
=============================

Fortore-HPT is delivered as one hard block, ``hpt_top``, with its eight channel
slices (``hpt_slice``) already placed and routed inside it. The top runs on the
always-on rail VDD. The slices share the switched rail VDD_HP, which an external
load switch turns on and off under the control of the top's supply sequencer.
The chip sees the top's ports only. The slice's own views are delivered as well,
for timing and for checks that look inside the top.

These notes give what a chip integrator needs around the block: pins, clocks and
resets, the supply sequence, the rules the channel controller must keep, the port
budgets, test access and the delivered views. The behaviour at the ports is
specified in the Fortore-HPT interface specification, and the inside in the
Fortore-HPT design plan. Two releases exist. Release 1.0 is the build of
commit f1d74a9, whose sign-off runs are recorded in the run record Closure of
both levels on one commit. Release 1.1 is release 1.0's slice with ECO 1, the
drain turn, patched into its routed layout (run record ECO 1), inside a top
made again with three repairs (design review, findings B8 to B10, and run
record Release 1.1 repairs), and it is the one handed off now. Figures said to come from the build are those of release 1.0
unless release 1.1 is named.

What changes for the chip in release 1.1:

- A power-down ends within 31,530 cycles of the request whatever the lookup
  rate, with a migration engine that takes every beat at once (interface
  specification, section Drain). In release 1.0 a controller that presents
  lookups above its line rate held it in draining for as long as it did so.
- While a drain runs, a lookup can wait one frame for a drain turn, so it is
  answered within 9 cycles with no lookup ahead and 13 with one or more ahead,
  against 7 and 11 outside a drain. A controller that keeps rule C8 never meets
  a drain turn and keeps 7 and 11.
- Rule C8 no longer bounds a power-down. It bounds the scrub pass and the
  lookup latency during a drain.
- Each slice has 7 more flops (the turn counter), so its scan chains hold 2,767
  and 2,766 flops.
- ``tdo`` reads 0 from the cycle in which ``trst_n`` is low, with TCK
  stopped.
- ``mig_req_ready`` also stays low after an epoch tick until the candidates
  that it releases are in the heap, so the next drain holds them all
  (interface specification, section Migration drain).
- A power-down isolates the slices only after they have forwarded the pages
  of an epoch tick that comes late in the drain.
- ``hp_power_good`` must fall at least 6 cycles before VDD_HP leaves its
  range, against 4 in release 1.0.
- Pins, outline, port budgets, clocks and power grid are unchanged. The top's
  own layout is made again from its RTL with these changes.

What changes for the chip in release 1.2, whose release run is still to be
made (run record Power recovery):

- Each slice gates the clocks of its register banks (design plan, section
  Release 1.2). Function, ports, pins, outline, power grid and the top's own
  layout are those of release 1.1.
- The slice reads ``test_mode``: with it high, every clock gate of the slice
  is open, in capture as well as in shift. Its pin load rises from 0.01 to
  5.2 fF. ``scan_en`` opens the gates too. The chains hold the same flops.
- The slice's clock pin loads 9.7 fF instead of 10.8 fF (slow view). The
  latest clock arrival inside the slice is 12 to 14 ps later at the slow
  corner (167 to 196 ps against 156 to 182 ps over the views' input slews),
  about 10 ps later at the typical corner and 8 to 9 ps later at the fast one;
  the earliest, at the clock gates, moves by 1 to 5 ps. The top's own layout,
  balanced to release 1.0's views, closes with the new ones.
- Power in the bench's peak window: 22.75 mW a slice (29.44 in release 1.1),
  so 182.0 mW on VDD_HP and 56.1 mW on VDD, 238.1 mW for the block (291.6).
- A timer of the OpenSTA family passes no clock through a clock gate whose
  test enable is held at 1, as the scan shift constraints hold it, and leaves
  the slice's gated registers untimed there. Hold the gates' test enables
  (pin SE of the ``ICG*`` cells) at 0 after reading those constraints; the
  sign-off times them so.


Outline and pins
----------------

The top is 517.104 x 263.520 um. Slices 0 to 3 stand along the north edge (R0)
and slices 4 to 7 along the south edge (MX), with slice *i* + 4 under slice *i*.
The spine runs east to west between the two rows, and the west column holds the
heap, the ring ends, the TAP, the MBIST controller and the sequencer. In the
build the west column is 36.3 um wide, the spine 25.9 um, each edge strip 6.5 um
and each channel between slices 11.66 um.

Top pins (the spans that the layout check reads from the routed DEF of the build):

.. list-table::
   :header-rows: 1
   :widths: 30 10 8 52

   * - group
     - edge
     - layer
     - position
   * - channel *i* = 0 to 3 (178 ports each: completions, metadata writes,
       lookups, both enables)
     - north
     - M5
     - over slice *i*: x 61.4 to 120.9 um (channel 0), 184.5 to 243.8,
       307.6 to 366.3, 430.8 to 489.4 um (channel 3)
   * - channel *i* = 4 to 7
     - south
     - M5
     - over slice *i*, the same x ranges as channel *i* - 4
   * - migration port ``mig_*``
     - west
     - M4
     - y 7.9 to 55.3 um
   * - supply control ``hp_switch_en``, ``hp_power_good``
     - west
     - M4
     - y 58.0 to 60.6 um
   * - ``core_clk``, ``core_rst_n``
     - west
     - M4
     - y 202.9 to 205.5 um
   * - ring ``ring_clk``, ``ring_rst_n``, ``ring_in_*``, ``ring_out_*``
     - west
     - M4
     - y 208.2 to 226.6 um
   * - TAP ``tck``, ``trst_n``, ``tms``, ``tdi``, ``tdo``
     - west
     - M4
     - y 229.3 to 234.5 um
   * - scan ``scan_en``, ``test_mode``, ``scan_in[21:0]``, ``scan_out[21:0]``
     - west
     - M4
     - y 237.2 to 258.2 um
   * - supplies VDD, VDD_HP, VSS
     - area
     - M9
     - mesh straps under the bumps, 2 um wide on a 6 um pitch (VDD_HP over
       the slice rows, VDD over the spine and the west column, VSS also on
       the west column's supply tracks beyond the register files), fed from an
       11 x 5 bump array at a 50 um pitch (9 VDD, 16 VDD_HP and 30 VSS bumps)

Signals of the top use M2 to M7. M8 and M9 carry power only. The bump feed
points used for the IR analysis are generated from the routed mesh and stand
in the top's sign-off configuration.

Slice pins (slice abstract of the build, 111.456 x 112.320 um, R0 view):

.. list-table::
   :header-rows: 1
   :widths: 40 12 8 40

   * - group
     - edge
     - layer
     - x range in the slice
   * - completions ``cpl_*``
     - north
     - M5
     - 28.1 to 35.1 um
   * - metadata writes ``mwr_*``
     - north
     - M5
     - 39.1 to 45.9 um
   * - lookups ``wlk_*``
     - north
     - M5
     - 76.5 to 83.6 um
   * - scan, ``test_mode``, MBIST
     - south (spine)
     - M5
     - 25.2 to 35.1 um
   * - reset, configuration, epoch
     - south
     - M5
     - 39.3 to 50.0 um
   * - ``core_clk``
     - south
     - M5
     - 56.7 um
   * - forward bus ``fwd_*``
     - south
     - M5
     - 60.3 to 78.0 um
   * - events and status ``evt_*``, ``sts_*``
     - south
     - M5
     - 79.2 to 80.1 um
   * - supplies VDD and VSS
     - area
     - M6
     - 63 straps each, with the M1 and M2 rails in the abstract (VSS also has
       14 shapes on M5)

The slice's routing stays at or below M6. Its supply pin VDD is connected to
VDD_HP in the top.


Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 14 18 18 50

   * - clock
     - functional period
     - scan shift period
     - drives
   * - ``core_clk``
     - 892.857 ps (1.12 GHz)
     - 10 ns
     - slices, heap, spine, registers, sequencer, epoch, MBIST
   * - ``ring_clk``
     - 5 ns (200 MHz)
     - 10 ns
     - ring transport in the nine ring nodes
   * - ``tck``
     - 20 ns (50 MHz)
     - 10 ns
     - TAP

The three clocks are asynchronous to each other and none is divided. The
constraints use 27 ps of setup and 8 ps of hold uncertainty and 5% derates on
cell and net delays. Each slice gets ``core_clk`` through its own clock gate in
the spine. The top's tree is balanced so that the slice's registers land at the
mean arrival of the top's registers, so the slice clock pin sees the clock 130 to
144 ps ahead of that mean at the slow corner and 80 to 96 ps ahead at the fast
corner (design plan, section Clocking).

Crossings:

.. list-table::
   :header-rows: 1
   :widths: 28 22 50

   * - from
     - to
     - scheme
   * - ``core_rst_n``, ``ring_rst_n``, ``trst_n``
     - own domain
     - asserted and released 2 to 3 cycles of its clock after the pin changes,
       through a two-flop synchronizer without asynchronous clear. It needs the
       clock running.
   * - ``trst_n``
     - TAP state, instruction register, MBIST run bit, TDO register
     - asynchronous reset, acts without ``tck``. Release it with ``tck``
       stopped.
   * - ``hp_power_good``
     - core
     - two-flop synchronizer
   * - ring nodes
     - core registers
     - four-phase request and acknowledge, data held while the request is high
   * - TAP MBIST run bit
     - core
     - two-flop synchronizer, the run request is the AND of two TCK flops on
       opposite edges and cannot glitch
   * - MBIST done and accepted
     - TCK
     - two-flop synchronizers, the fail bits are qualified by done

The top's constraints bound each handshake and its held data to one period of
the receiving clock. Any other path between the clocks is timed as synchronous.

Reset requirements:

- ``core_rst_n`` must be low for at least 8 ``core_clk`` cycles with the clock
  running. The TAP keeps its instruction and MBIST_CTRL through it.
- ``ring_rst_n`` must be low for at least 4 ``ring_clk`` cycles. It resets the
  ring transport only.
- ``trst_n`` resets the TAP at once. Release it with ``tck`` stopped.

Reset of the supply controls. ``core_rst_n`` low drives ``hp_switch_en``,
``ch_cpl_enable`` and ``ch_wlk_enable`` low, ``iso_en`` high and every slice
reset low asynchronously, combinationally from the port, so the switch opens
and the slices are clamped and held in reset without waiting for a clock. Their
release is synchronous. It follows the core reset synchronizer, and the
sequencer then starts in powering down with the switch off. The sequencer's
flops stay on the scan chains. In test mode ``test_mode`` forces
``hp_switch_en`` high and ``iso_en`` low, while the slice reset still follows
``core_rst_n``. The paths from the pin through these gates are not timed,
because the pin's release changes none of them (the reset check asserts it).

Each reset on its own, in mid-traffic, is specified in the interface
specification, section Resets.


Supply sequence
---------------

The sequencer's outputs are common to all eight slices. Software requests a
power-up or power-down through the CTRL register of ring node 8 (word 0x01,
bit 0 tiering_enable, bit 1 test_hold) and reads the progress in SEQ_STATUS
(word 0x04). The counts below are the ``hpt_pkg`` constants, in core cycles.

.. list-table::
   :header-rows: 1
   :widths: 14 12 74

   * - constant
     - value
     - use
   * - ``POWER_UP_TIMEOUT``
     - 4,096
     - longest wait for power-good after ``hp_switch_en`` rises, 3.66 us at
       1.12 GHz
   * - ``SLICE_RESET_CYCLES``
     - 16
     - slice reset held with the slice clocks running, at power-up and on
       leaving test hold
   * - ``ISO_RELEASE_CYCLES``
     - 2
     - from the slice reset release to ``iso_en`` falling
   * - ``MIN_OFF_CYCLES``
     - 256
     - power-good must read 0 this many cycles in a row (229 ns) before the
       sequencer reaches off
   * - ``STOP_LATENCY``
     - 16
     - longest time the controller may still present a new request after an
       enable falls (rule C4)

Power-up, from off:

1. ``hp_switch_en`` rises in the cycle after off saw the request.
2. The switch must raise ``hp_power_good`` within 4,096 cycles. Power-good is
   synchronized, so the sequencer sees it 2 to 3 cycles after the pin.
3. One cycle after power-good is seen, the slice clocks start with the slice
   reset still asserted.
4. 16 cycles later the slice reset is released.
5. 2 cycles later ``iso_en`` falls, and ``cfg_enable``, ``ch_cpl_enable`` and
   ``ch_wlk_enable`` rise in the same cycle (state tracking). With test_hold
   set the enables stay low and the state is test hold.

Without power-good in time, ``hp_switch_en`` falls, SEQ_ERROR bit 1 is set and
the sequencer waits out the off time as below. It retries only after software
clears SEQ_ERROR.

Power-down, from tracking:

1. ``ch_cpl_enable`` falls (state draining).
2. After 16 cycles, then 8 cycles in a row without a completion presented on any
   channel, and then with every slice idle, ``cfg_drain_req`` rises and the
   slices drain.
3. Once every slice reads drained for 8 cycles in a row, ``ch_wlk_enable``
   falls. Lookups are answered until then.
4. After 16 cycles, 8 quiet cycles with every slice drained and every slice's
   lookups idle, ``iso_en`` rises and ``cfg_enable`` falls (state powering
   down). An epoch tick just before step 3 or in this step delays step 4 until
   the slices have forwarded its pages.
5. One cycle later the slice clocks stop, one cycle after that the slice reset
   is asserted, and one cycle after that ``hp_switch_en`` falls.
6. The state becomes off once the synchronized power-good has read 0 for 256
   cycles in a row.

The drain's length depends on the dirty lines and on how fast the controller
takes metadata writes. Without lookups a slice's pass takes 1,538 to about
2,565 cycles with ``ch_mwr_ready`` high, and the bench measures 1,636 to 2,775
cycles from ``ch_cpl_enable`` falling to ``ch_wlk_enable`` falling (design
plan, section Other margins). In release 1.1 a
power-down under a lookup in every cycle at every slice reaches off within
31,530 cycles with a migration engine that takes every beat at once, whatever
its rate of drain requests (interface specification, section Drain). The
switch must keep these timings:

- ``hp_power_good`` high only while VDD_HP is within its operating range.
- ``hp_power_good`` low at least 6 cycles (5.4 ns) before VDD_HP leaves that
  range. ``iso_en`` rises at most 4 cycles after the pin falls, the clamps of
  the handshake, event and status outputs settle within the next cycle, and
  those of the data outputs, which are read only with their valid, within
  two.
- After ``hp_switch_en`` falls, ``hp_power_good`` must fall and stay low. The
  sequencer stays in powering down until it has read 0 for 256 cycles in a
  row, and a new power-up starts only from off.
- ``hp_switch_en`` is a static level. The constraints bound it to one core
  period from its register, with no hold check.

A power-good loss while the slices are meant to be on isolates them in the next
cycle and sets SEQ_ERROR bit 0. Dirty metadata is then lost. The full state
table, test hold and the error cases are in the interface specification,
section Supply sequencer. The UPF (``upf/hpt_top.upf``) gives the domains
PD_TOP and PD_SLICE, the clamps as isolation (clamp value 1 for ``sts_idle``
and ``sts_wlk_idle``, 0 for every other slice output), with the output of the
instantiated buffer ``u_iso_enable`` as the isolation signal, and the slice
supply's states, on only while ``hp_switch_en`` and ``hp_power_good`` are both
high. Both rails run at the same voltage, so there are no level shifters. There
is no retention, since every slice register is reset after power-up. An own
check reads the UPF beside the final netlist (``make check-upf``).


Channel controller rules
------------------------

The design is correct only with a channel controller that keeps rules C1 to C8
of the interface specification, section Rules assumed of the channel
controller. The table restates them briefly, and the specification's wording
governs.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - rule
     - the controller ...
   * - C1
     - forwards a metadata write that it accepted into later completions of the
       same line.
   * - C2
     - performs a line's metadata writes and host writes in the order in which
       the slice accepted the write and answered the lookup.
   * - C3
     - keeps the field in memory on a lookup miss and stores the returned field
       on a hit.
   * - C4
     - presents no new request later than 16 cycles after the matching enable
       falls, and holds a presented request until it is accepted.
   * - C5
     - accepts metadata writes without depending on completions.
   * - C6
     - performs each metadata write as a read-modify-write that replaces the
       field and re-encodes the ECC.
   * - C7
     - treats a host write without a lookup as a miss while ``ch_wlk_enable``
       is low.
   * - C8
     - presents completions and lookups together at no more than the
       subchannel's line rate of one line per 2.036 cycles over any window.

The protocol models lose a field or hang when C1, C2, C4 or C5 is dropped. C8
only bounds the scrub time, and in release 1.0 the drain time too. In release
1.1 a controller above it meets drain turns during a drain, which lengthen its
lookups by one frame.


Port budgets
------------

An input budget is the time after the clock edge at which the input settles at
the pin. An output budget is the time before the next edge that the receiver
needs. Both count from the mean clock arrival at the top's registers of that
clock, and the minimum is 0 in every case. The constraints drive every input
with ``BUFx4_ASAP7_75t_R`` and load every output with 8 fF.

.. list-table:: Top ports
   :header-rows: 1
   :widths: 40 12 16 16 16

   * - ports
     - clock
     - input
     - output
     - modes
   * - ``ch_cpl_*``, ``ch_mwr_*``
     - core
     - 400 ps
     - 400 ps
     - all
   * - ``ch_wlk_*``
     - core
     - 360 ps
     - 450 ps
     - all
   * - ``mig_*``
     - core
     - 360 ps
     - 360 ps
     - all
   * - ``ring_in_*``, ``ring_out_*``
     - ring
     - 2.5 ns
     - 2.5 ns
     - all
   * - ``tms``, ``tdi``, ``tdo``
     - TCK
     - 8 ns
     - 8 ns, 4 ns in shift
     - all
   * - ``scan_in``, ``scan_out``
     - own chain
     - 25% of the period
     - 50% of the period
     - shift only
   * - ``scan_en``, ``test_mode``
     - core
     - static
     -
     - all

``tdo`` changes on the falling edge of ``tck`` and is sampled at the next rising
edge. ``core_rst_n`` and ``hp_power_good`` are bounded to one core period into
their synchronizers, ``ring_rst_n`` to one ring period into its synchronizer and
``trst_n`` to one TCK period into the TAP registers, all without a hold check.
``hp_switch_en`` is bounded to one core period. The slice's own budgets, used
only inside the top, are in its constraints: 440 ps on the channel ports, 400 ps
in and 490 ps out on the lookup ports and half a period on the spine side.

The constraints take the mean register arrival from the SDC procedure
``at_mean_arrival`` of the sign-off installation, so a timer without it needs an
equivalent reference clock latency.


Test access
-----------

Modes:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - mode
     - held by case analysis
   * - ``func``
     - ``scan_en`` 0, ``test_mode`` 0
   * - ``slices_off``
     - as ``func``, with ``iso_en`` 1 (top only)
   * - ``scan_shift``
     - ``scan_en`` 1, ``test_mode`` 1, hence ``hp_switch_en`` 1 and ``iso_en`` 0
   * - ``mbist``
     - ``scan_en`` 0, ``test_mode`` 0, BIST select 1

Scan. Every flop is scanned except the TAP controller state, the instruction
register and the MBIST run bit. ``test_mode`` enables every clock gate and
bypasses the reset synchronizers. All chains shift at 100 MHz. No chain crosses
between VDD_HP and VDD, and the slice chains leave through clamps, which
``test_mode`` holds open.

.. list-table:: Scan chains (lengths traced by the layout check on the routed DEFs of the build)
   :header-rows: 1
   :widths: 22 18 20 40

   * - ``scan_in`` / ``scan_out``
     - clock
     - flops
     - contents
   * - 2 *i*, 2 *i* + 1
     - ``core_clk``
     - 2,767 and 2,766 (release 1.0: 2,763 each)
     - slice *i*, its two chains
   * - 16 to 19
     - ``core_clk``
     - 1,562, 1,562, 1,562, 1,560
     - top core logic
   * - 20
     - ``ring_clk``
     - 1,676
     - ring transport
   * - 21
     - ``tck``
     - 39
     - TAP data register, TDO register and the TCK synchronizers

The longest chain takes 27.6 us a load at 100 MHz.

TAP. IEEE 1149.1, 4-bit instruction register capturing 0001, data registers
shifted least significant bit first, no boundary-scan register.

.. list-table::
   :header-rows: 1
   :widths: 10 18 10 62

   * - code
     - instruction
     - length
     - data register
   * - 0x1
     - IDCODE
     - 32
     - 0x14850001, the instruction after reset
   * - 0x8
     - MBIST_CTRL
     - 2
     - bit 0 run, bit 1 reserved. Forced to 0 in Test-Logic-Reset.
   * - 0x9
     - MBIST_STATUS
     - 32
     - bit 0 done, bit 1 accepted, bits 31:2 fail bits 0 to 29, zero until done
   * - other
     - BYPASS
     - 1
     - captures 0

MBIST runs March C- on all 30 memories in parallel at the core clock. Fail bit
3 *i* is SRAM A of slice *i*, 3 *i* + 1 SRAM B and 3 *i* + 2 SRAM S. Fail bits 24
and 25 are the heap's 64x64 banks and 26 to 29 its 32x46 banks. We run it this
way:

1. Write CTRL.test_hold through the ring and wait until SEQ_STATUS reads state
   3 (test hold). A run request outside test hold is ignored.
2. Through the TAP, select MBIST_CTRL and shift in run = 1. Update-DR starts the
   run.
3. Select MBIST_STATUS and capture it until done reads 1. A run takes about
   2,560 core cycles and always ends within 8,192. Done crosses into TCK through a
   synchronizer, so a capture up to 3 TCK cycles after done rises may still read
   not done. Accepted must read 1, and every fail bit 0 for a pass.
4. Shift run = 0 into MBIST_CTRL. This clears done and accepted, and the heap
   runs its 48-cycle clear.
5. Clear CTRL.test_hold. The slices are reset for 16 cycles, because MBIST
   leaves the memories undefined, and the sequencer goes to tracking or
   powering down.

``trst_n`` or leaving test hold stops a running MBIST. The project's own MBIST
check drives these steps through the TAP in simulation, on the RTL or on the
final netlists of both levels. No run of it on the final netlists of the build
is recorded.


Hand-off views
--------------

``make handoff`` copies each level's views into one folder, after the UPF
check and a check that each level's LEF pins and Liberty ports match its
netlist, and writes a manifest naming the commit and the sign-off verdicts. The
release record gives the manifest of the released build.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - view
     - ``hpt_slice``
     - ``hpt_top``
   * - GDS
     - routed slice with the kit's cells
     - routed top with the kit's cells and the slice GDS merged
   * - LEF abstract
     - written with the slow view, pins notched in the obstructions
     - same rule
   * - Liberty
     - slow (SS), typical (TT) and fast (FF), one corner a session, from the
       routed database with extracted wires and propagated clocks
     - same rule
   * - netlist
     - routed netlist
     - routed netlist, slices as instances
   * - SPEF
     - from the routed slice
     - from the routed top
   * - SDC by mode
     - ``func``, ``scan_shift``, ``mbist``
     - ``func``, ``slices_off``, ``scan_shift``, ``mbist``
   * - power intent
     -
     - ``upf/hpt_top.upf``

The SDC mode files source their level's common constraints, which are copied
with them. ``views.sdc`` is the functional mode without driving cells, used to
write the timing views.

The kit's memories have a typical Liberty view only. Their arcs take a 10%
derate either way at every corner, so SRAM and register-file timing at the slow
and fast corners is an estimate.


Known weaknesses
----------------

Every item below is open. The figures are those of the whole sign-off runs on
the build of f1d74a9, on which both levels are signed off with no listed miss.
Finding B6 is that of the Fortore-HPT design review, section Findings of the
build.

- In release 1.0 only: lookups above the line rate hold a power-down in
  draining (review finding B6). The walker starts a drain frame only with no
  lookup waiting, so a controller that presents a lookup in every cycle keeps
  the slices in draining for as long as it does so. Nothing is lost, and rule
  C8 excludes the case. Release 1.1 closes it with ECO 1.
- In release 1.0 only: ``tdo`` keeps its value after ``trst_n`` until TCK
  runs, a migration engine that drains back to back gets one candidate a
  drain and can hold a power-down in draining, and an epoch tick at the
  lookup stop lets the clamp cut the slices' forwarding (review findings B8
  to B10). Its power-good lead of 4 cycles did not count to the settled
  clamp outputs.
- Four mutants of the top's draw survive the bench (86.7% caught, against 85%):
  the heap's insert event and a slice's ``bist_start`` without their reset
  values, which only a core reset shorter than the interface's 8 cycles could
  show, the top BIST engine's element order while idle, and a register-file
  read enable stuck at 1. Formal proofs show each unobservable wherever the
  chip reads it (``make survivor-proofs``).
- Four survivors of the top's control draw (75% caught, against 70%) are
  observable, and the sign-off bench has no test for them: a way parity error
  on a valid line, the sampling buffer refilled after a slice reset in
  mid-traffic, ``sts_wlk_idle`` while a lookup is in the compare slot, and the
  pseudo-LRU order over more than four lines of one set. The own slice tests
  (``make check-slice-gaps``) check all but the sampling buffer, whose mutant
  changes only which invalid entry a new page takes.
- The static IR drop of the top's VSS is 1.71% against its 1.8% share, at the
  level-7 heap register files, where the margin is smallest. A change of the
  west column's grid or bumps needs a new IR run.
