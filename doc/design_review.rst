Fortore-HPT design review
=========================

The plan of Fortore-HPT was reviewed before any design work by reviewers who had
no part in it and worked only from the requirements and the plan. They worked
concrete cases through it, recomputed its budgets and reported the faults that
they could show. A second review of the plan later added five cases, S1 to S5.
The protocol models (see Protocol models) then found two more, M1 and M2, which
changed the design. Every case below held for the plan as it then stood, and
the plan was fixed.

The last column names the run of the top testbench that covers the case (its
test name: workload, lookup, resets, power, mbist, ring, heap, wbq or random),
the protocol models (``make model``), or the flow or sign-off run. Planned marks
a check that does not exist yet.

Checked and found to hold: slice and die area, channel pin and spine track
counts, the heap's bank-port schedule at one insert per 4 cycles, the 7-cycle
lookup bound, the IR split, and the hold repair at the SRAM inputs (about one
buffer per input pin).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix, and the rule it led to
     - covered by
   * - R1
     - The write-back queue holds 7 of 8 entries and ``mwr_ready`` is low.
       Completions accepted in cycles 0, 2 and 4 all miss with dirty victims.
       Ready falls only in cycle 6, when the first victim arrives, so two
       victims find no entry and their fields are lost. A scrub frame with four
       old ways fails the same way.
     - high
     - Credits. A completion reserves an entry when it is accepted and returns
       it on a hit or a clean victim. Scrub and drain frames start only with
       four free entries.
     - * ``wbq``, four dirty ways in 16 sets, then misses with ``mwr_ready``
         held low
       * pipeline protocol model
   * - R2
     - Memory holds count 100 for line X and the queue holds 180. The controller
       delivers a completion for X (read earlier, carrying 100) in cycle 10 and
       accepts X's metadata write in cycle 11. The completion's read slot in
       cycle 12 misses the buffer and the queue and updates 100, giving 26
       where 181 was due. The victim of the operation ahead opens the same gap,
       since it reaches the queue only in its write slot.
     - high
     - Sent shadow. An accepted write stays searchable until every completion
       accepted by then has passed its read slot. The victim of the operation
       ahead is searched by bypass.
     - * ``wbq``, completions of the line at the head of the queue carrying
         the stale field from memory, accepted just before its write is taken
       * message and pipeline protocol models
   * - R3
     - Inserts of counts 40 and 45 follow one path 4 cycles apart. The second
       reads a level-5 node in the cycle the first writes it and gets the old
       word. The page with count 40 is lost and one with 30 appears twice.
     - high
     - Every heap level forwards the write of the insert ahead to a read of the
       same word.
     - * ``heap``, back-to-back inserts after a tick, every returned page and
         count checked
       * a directed test down one path (planned)
   * - R4
     - Pages were forwarded on reaching the threshold T, so every candidate
       carried exactly T. After 255 forwards the root is T and every later
       candidate, however hot, is dropped.
     - high
     - The sampling buffer forwards on the epoch tick every entry at or above T,
       with its count, once per epoch. The heap ranks by count.
     - * ``heap``, pages of different rates, the hottest kept
   * - R5
     - The sequencer dropped ``ch_cpl_enable`` and raised the drain request in
       the same cycle. A completion already presented is accepted after the
       walker has passed its set, and the slice is switched off with that set
       dirty.
     - high
     - Wait for the controller's stop latency and ``sts_idle`` before the
       drain. Drop the lookup enable afterwards and wait until no lookup is in
       flight.
     - * ``power``, power-down in mid-traffic with every field checked in
         memory at switch-off
   * - R6
     - In scan shift the sequencer's flops hold shifted bits, so ``iso_en``
       clamps the slice chains at times and ``hp_switch_en`` drops VDD_HP under
       test.
     - high
     - ``test_mode`` forces ``hp_switch_en`` high and ``iso_en`` low after the
       sequencer's flops. The ``scan_shift`` mode holds both by case analysis.
     - * scan shift simulation through every chain of both levels' final
         netlists (``make check-scan``)
       * ``scan_shift`` timing: sign-off slack at both levels passed
   * - R7
     - Heap levels 5 to 7 are in register files with no reset. After power-on
       and a drain, slot 31 onward returns random pages, and in four-state
       simulation unknowns climb toward the root.
     - high
     - After core reset and after MBIST, a 48-cycle clear writes zero to every
       used word while inserts and drains wait.
     - * ``resets`` and ``heap``, a drain after reset returns only the end
         marker
       * four-state reset simulation (``make check-reset``), with a probe on
         the register files' words
   * - R8
     - MBIST was accepted only with the slices powered, drained and not
       tracking, a state the sequencer never rests in, so the 24 slice SRAMs
       could never be tested.
     - high
     - Test hold: slices powered, reset released, isolation off, channel enables
       low. MBIST runs there. Leaving it resets the slices, and the heap clears
       after the run.
     - * ``mbist``, refused while off and in tracking, all 30 SRAMs pass in
         test hold, then a stuck cell in every SRAM and in one of each kind
         fails exactly those
       * MBIST through the TAP on the final netlists, all 30 SRAMs
         (``make check-mbist-netlist``)
   * - R9
     - Disable and re-enable at once. Power-up sees the stale synchronized
       power-good, releases isolation 18 ns after the switch was told to open,
       and a sagging VDD_HP drives unknowns into the top.
     - high
     - Off only after power-good reads 0 and a minimum off time. Power-up waits
       for power-good. Isolation rises at once if power-good falls while on.
       Time-outs end in an error status.
     - * ``power``, back-to-back requests, a power-good drop and a power-up
         time-out
       * four-state power-cycle simulation (``make check-power``)
   * - R10
     - The slice output budget was counted from the slice clock pin. The top's
       clock reaches that pin about 150 ps after the top's registers at slice 3,
       so every channel output misses its 400 ps (lookup 450 ps) budget at the
       top by about 150 ps.
     - high
     - The top's tree is balanced against the slice's insertion delay from its
       timing view, so the slice's registers land at the top's mean, and the
       slice's budgets count from the mean arrival at its own registers. Every
       channel input and output is a flop (``mwr_ready`` selects between two
       registered entries ahead of its flop).
     - * top sign-off timing in ``func``: slack check passed
       * flat timing across the hierarchy (``make check-flat``): setup and hold
         met at both corners
   * - R11
     - The peak workload alternated completions and lookups, 250 completions per
       1,000 cycles, half the real peak activity, so IR would be signed off at
       half the logic load.
     - medium
     - The power and IR vector is a completion to every slice in every cycle
       across an epoch tick, with no lookups, since full rate leaves no read
       slot spare.
     - * ``workload``, power window across the second tick
       * IR at both levels (planned)
   * - R12
     - A scrub pass still running at the next tick took one frame in 16, and a
       4,000-cycle window showed 469 completions per 1,000 cycles against 500.
     - medium
     - The walker takes only free frames. At line rate a pass ends within
       28,672 cycles of the tick.
     - * ``workload``, ``FIGURE cpl_per_kcycle`` across two ticks
   * - R13
     - The TAP's data registers are scanned, but TCK was 20 ns in scan shift, so
       those chains were never timed at 100 MHz.
     - low
     - TCK is 10 ns in ``scan_shift``, in the locked limits.
     - * top sign-off timing in ``scan_shift``: slack check passed
   * - R14
     - Flops behind a closed clock gate miss a synchronous reset.
     - low
     - Every clock gate is enabled while its domain's reset is asserted.
     - * four-state reset simulation with the gates closed before reset
         (``make check-reset``)
   * - S1
     - Line X holds 3 in memory and 10 at the head of a full write-back queue.
       A completion for X carrying 3 is presented while ``cpl_ready`` is low.
       The controller accepts X's write, which frees a credit, and the
       completion is accepted a cycle or more later. The shadow covered only
       completions accepted by then, so it has expired. The slice stores 4
       where 11 was due, and later overwrites the 10 in memory.
     - high
     - The shadow keeps a sent write until every completion presented or
       accepted by its acceptance edge has passed its read slot.
       ``mwr_valid`` stays low while the shadow is full.
     - * ``wbq``, completions stalled with ``cpl_ready`` low across the
         write's acceptance
       * message protocol model
   * - S2
     - The slices are drained and no lookup is in flight. The sequencer drops
       ``ch_wlk_enable`` and isolates at once, but the controller's request,
       decided while the enable was high, appears a cycle later. Its response
       is clamped, or its ready is, and the host write waits forever.
     - high
     - A lookup stop latency of 16 cycles. After dropping ``ch_wlk_enable`` the
       sequencer waits that long with lookups served, then until none is
       presented, queued or in flight, before raising ``iso_en``.
     - * ``power``, with a controller that presents up to 16 cycles after each
         enable falls
       * message protocol model
   * - S3
     - All write-back entries are in use, so ``cpl_ready`` is low. The
       controller's write buffer is full, so ``mwr_ready`` is low. To free a
       place it must finish a read-modify-write whose read returns in order
       behind a host read, whose completion waits for ``cpl_ready``. Slice and
       controller wait for each other.
     - high
     - A controller rule: metadata writes are accepted and completed without
       depending on ``cpl_ready``.
     - * ``wbq``, completions blocked with the queue full while the controller
         accepts writes
       * message protocol model
   * - S4
     - With a synchronous TAP reset, a board that holds ``tck`` still and
       ``trst_n`` low leaves the TAP state, instruction and MBIST_CTRL at
       random power-up values, and ``trst_n`` does not stop a running MBIST
       while TCK is stopped.
     - medium
     - The TAP controller state, instruction register and MBIST run bit are
       non-scan flops with an asynchronous reset on ``trst_n``. The MBIST run
       request is gated by Test-Logic-Reset before it is synchronized into the
       core domain.
     - * ``mbist``, ``trst_n`` with TCK stopped during a run
       * ``resets``, ``trst_n`` in mid-shift and with TCK stopped
   * - S5
     - An empty heap returned no beat at all to a drain, because only non-empty
       slots were returned and the end flag needs a beat to carry it. An engine
       waiting for the end hangs after reset or after an epoch without hot
       pages.
     - high
     - Every drain ends with exactly one end marker beat (last 1, count 0, page
       0). An empty heap returns only that beat, which the engine must not take
       as a candidate.
     - * ``heap``, drains of an empty heap after reset and after a full drain
       * ``mbist``, a drain after leaving test hold
   * - M1
     - Line X is queued, completion D is in the port register and completion C
       is presented with ``cpl_ready`` low. The controller accepts X, so its
       shadow entry waits for both. A scrub frame starts in the next free slot
       and takes the entry that the sent write freed. Its write-back and D's
       victim fill the queue, C never gets an entry, the shadow stays full and
       ``mwr_valid`` stays low, so the channel hangs. Cycle by cycle, a scrub
       frame and a completion accepted on the registered ``cpl_ready`` take the
       same last free entry, and a later victim finds the queue full.
     - high
     - A walker frame starts only with five free entries, with no completion in
       the port register or the holding queue, none presented at the last edge
       and no lookup waiting.
     - * message and pipeline protocol models
       * a tick with old dirty entries, then misses with ``mwr_ready`` low
         (planned)
   * - M2
     - With ``cfg_enable`` low outside tracking, a completion that the
       controller presents within the 16-cycle stop latency after
       ``ch_cpl_enable`` falls is never taken, and the walker, idle while
       ``cfg_enable`` is low, never ends the drain. Power-down waits forever
       with dirty entries in the slices.
     - high
     - The top keeps ``cfg_enable`` high from ``ch_cpl_enable`` falling until
       ``iso_en`` rises, through both stop latencies and the drain.
     - * ``power``, power-down in mid-traffic with a controller that presents
         up to 16 cycles after each enable falls
       * message protocol model

Findings of the build
---------------------

These cases were found after the RTL and the layout existed, by the bench, by
sign-off or while we wrote the constraints' reasons. Each held for the design
as it then stood. B1 to B5 and B7 were fixed in release 1.0, B6 by ECO 1
in release 1.1, and B8 to B10 in release 1.1's top.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix, and the rule it led to
     - covered by
   * - B1
     - The controller presents a lookup to every slice in every cycle while
       tiering is disabled. The slice's ``sts_idle`` counted lookups in the
       pipeline, so it never rose, and power-down stayed in draining for ever.
     - high
     - ``sts_idle`` follows the interface: no completion in the pipeline, an
       empty write-back queue and no scrub frame. Lookups count only in
       ``sts_wlk_idle``.
     - * ``lookup``, power-down under lookups in every cycle, then at line
         rate
   * - B6
     - The same power-down with a lookup in every cycle, which the slice takes
       at one per 2 cycles, just above the subchannel's line rate. The walker
       starts a frame only with no lookup waiting, so the drain gets no frame
       and power-down stays in draining as long as the lookups go on. Nothing
       is lost, and the drain ends once the rate falls.
     - medium
     - Release 1.0: no change, and controller rule C8 (completions and
       lookups together within line rate). Release 1.1: ECO 1, the drain turn
       (see the plan, section ECO 1: drain turn). After 56 lookup frames in a
       row the walker takes the next frame that it can, and a power-down ends
       within the bound of the interface specification (section Drain)
       whatever the lookup rate.
     - * ``lookup``, 4,000 cycles of lookups in every cycle while draining,
         then line rate
       * ``drain``, power-down under a lookup in every cycle at every slice
         (fails on release 1.0's RTL, passes with ECO 1)
       * protocol model, trace 15
   * - B2
     - The clamp enables had two cycles in the top's constraints on the
       grounds that the channel enables rise two cycles after ``iso_en``
       falls. They rise in the same cycle. The exception still holds, because
       every ready, valid and status output already shows its clamp value on
       both sides of each ``iso_en`` edge, except ``sts_drained``, which is
       high when ``iso_en`` rises at the end of a drain. Its two status copies
       could take a value that had not settled.
     - medium
     - The reason in the constraints was rewritten, and the ``sts_drained``
       clamps are timed in one cycle. A multicycle path needs a proof or a
       bench assertion.
     - * assertions ``a_iso_release``, ``a_iso_edge`` and ``a_iso_fall`` in
         every bench run
       * sign-off ``slack`` and ``exceptions``
   * - B3
     - The slice's M5 straps stood so that one crossed the west end of an
       SRAM's supply bars, and pdngen clipped its via there to 39 nm from the
       SRAM's read-data pin (M4 needs 40). Sign-off samples windows, so only
       a top run found it, in one of the eight copies.
     - medium
     - The straps moved 0.1 um east, and every M4 to M5 via over the SRAMs is
       now a full two-cut via.
     - * sign-off ``drc`` at the top
   * - B4
     - Setup repair took out the port buffer of ``core_rst_n`` (on an earlier
       build, of three ring inputs), so the port met logic directly.
     - low
     - After each repair the flow buffers every data input that is not
       driving a single buffer.
     - * sign-off ``electrical`` at the top
   * - B5
     - A scan chain of the ring clock ended on the first stage of the ring
       reset synchronizer, because the flow's name match for first stages did
       not allow for escaped brackets.
     - medium
     - The match allows them, and such a stage is moved to the front of its
       chain.
     - * sign-off ``crossings`` at the top
   * - B7
     - At power-on the top's flops hold any value until the core reset has
       passed its synchronizer, 2 to 3 core cycles after the clock starts. The
       sequencer's ``hp_switch_en`` and slice reset outputs are then undefined,
       so the switch may close and the slice may leave reset with state that
       was never reset. The gate-level runs of the top stop there at time 0 on
       the slice model's own assertions.
     - medium
     - The ``core_rst_n`` pin now forces ``hp_switch_en`` and both channel
       enables low, ``iso_en`` high and every slice reset low by gates after
       the sequencer's registers, with no clock needed. The registers stay scanned and
       synchronous, and they still hold their reset values when the pin
       rises, so the release follows the sequencer's steps. A chip need not
       hold its clock until the reset is in.
     - * reset check, power-on with every clock stopped (failed on the RTL
         of 5a5d9b6, passes now)
       * sign-off ``gatesim`` at the top, 20 of 20 on d7865c1 and on f1d74a9
   * - B8
     - ``trst_n`` with TCK stopped, in Shift-DR of BYPASS with ``tdo`` at 1,
       or at power-up with TCK never toggled. The TDO register reset only on
       the TCK-domain reset behind its synchronizer, so ``tdo`` kept its value
       (X in four-state simulation) until the first falling edge of TCK.
     - medium
     - The TDO register resets asynchronously on ``trst_n``, like the TAP
       state. It was the only TCK register that drives a port. The four-state
       power-cycle check holds TCK still, as a chip in service does.
     - * ``tap_reset``, both cases (fails before the fix)
       * power-cycle check, ``tdo`` 0 throughout with TCK still (fails
         before the fix)
   * - B9
     - A migration engine that asks for the next drain as soon as it has
       taken an end marker. The heap takes no insert during a drain and one
       every 4 cycles between them, so each later drain returned one of the
       tick's candidates. In a power-down the slices' drained status waits
       for their forward queues, so draining lasted as long as the engine
       kept draining (68,940 cycles seen). The plan's bound also left out the
       drain that holds the inserts.
     - high
     - ``mig_req_ready`` stays low from 2 cycles after an epoch tick, and
       while a candidate is in a slice's forward queue, the spine or the
       insert queue, so the next drain holds every candidate that waited. The
       power-down bound counts one drain: 31,530 cycles with an engine that
       takes every beat at once.
     - * ``mig_back_to_back`` (fails before the fix)
       * ``drain_engine``, back-to-back drains from 8 cycles after a late
         tick (fails before the fix), a single drain 8 cycles after it, and
         one accepted in the cycle of the tick
   * - B10
     - An epoch tick between 2 cycles before and 7 cycles after
       ``ch_wlk_enable`` falls in a power-down. The sequencer read the
       drained status only before the lookup stop, so the slices forwarded
       the tick's pages until ``iso_en`` rose, the clamp cut transfers in
       flight, and HEAP_INSERTS plus HEAP_DROPS no longer matched the FWD
       sum. The clamp multicycle path rested on the slices being idle, and
       after a power-good loss they are not.
     - high
     - Isolation waits until every slice has read drained for 8 cycles in a
       row with no tick, so a late tick's pages are forwarded first. Only the
       clamps of data bits read with a valid keep two cycles; every
       handshake, event and status clamp is timed in one cycle, and the
       power-good lead counts to the settled data clamps (6 cycles).
     - * ``late_tick``, ticks from 2 cycles before to 7 after the lookup stop
         (fails before the fix)
       * sign-off ``slack`` and ``exceptions`` at the top

Review of ECO 1
---------------

The ECO section of the plan was reviewed by a reviewer who had no part in it
and worked only from the requirements, the interface specification and that
section. The pipeline's protocol model and the bench's new drain runs found two
more cases. Each case held for the ECO as first written, which cleared a turn
in any frame that the walker did not take, and the ECO was fixed before its
layout.

Checked and found to hold: the arithmetic of the drain and power-down bounds,
an epoch tick that does not restart the pass, a core reset and an MBIST request
in the drain (the request is ignored while draining), a change of CTRL during a
power-down, and a lookup to the set that the walker's frame holds (bypass, same
field).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix, and the rule it led to
     - covered by
   * - E1
     - Every set holds four dirty ways and the controller accepts each
       metadata write 40 cycles after it is presented. A drain frame leaves two
       free entries, and five are free again only 123 cycles later, after the
       next turn at 114. That turn went to nothing and the count started again,
       so the pass took about 58,000 cycles against the 29,248 stated.
     - high
     - The turn holds until the walker takes a frame, and lookups keep every
       slot that the walker cannot take. The bounds state that metadata writes
       are accepted within 25 cycles.
     - * ``drain``, 1,024 dirty entries a slice
       * protocol model, trace 17
   * - E2
     - The plan's walker start rule names "no lookup waiting". Kept at the
       turn, the walker declines every turn under a lookup in every cycle, and
       the drain never ends.
     - high
     - The rule says that at its turn the walker ignores the waiting lookup.
     - * ``drain``
   * - E3
     - An epoch tick 29,000 cycles into the drain releases up to 320 hot
       pages, and ``sts_drained`` waits until the heap has taken them at one per
       4 cycles. The power-down ended after 30,475 cycles against the 30,000
       stated.
     - high
     - The bound adds 1,280 cycles of forwarding and states that the migration
       engine keeps taking its beats: 31,000 cycles.
     - * ``drain``, tick 29,000 cycles after the request
   * - E4
     - At exactly line rate, lookups issue in 56 frames in a row, so rule C8
       leaves one frame free in any 57, not 56. The scrub bound of 28,672
       cycles was one frame a set short.
     - medium
     - C8 is stated over any window, with one frame free in any 57, and the
       scrub bound is 29,184 cycles. N = 56 stays, with no margin at exactly
       line rate.
     - * ``drain_events``, a controller within C8 through a drain keeps the
         7 and 11-cycle bounds
   * - E5
     - "A lookup ahead" was not defined, and under a lookup in every cycle
       every lookup has two ahead, for which no bound was stated.
     - low
     - A lookup ahead is one accepted and not yet issued, and every lookup
       accepted during a drain is answered within 13 cycles.
     - * ``drain``, ``drain_events``, every lookup in a drain against 13
         cycles
   * - E6
     - ``sts_idle`` was described as "no frame in flight", and lookups run in
       frames, so under B6 it could be read never to rise.
     - low
     - The interface says no completion or walker frame, and that lookups do
       not count.
     - * ``lookup``
   * - E7
     - The ECO did not say that the counter and the turn are reset. A turn
       set at power-up would hold the first lookup back.
     - low
     - Both are cleared by the slice reset.
     - * ``resets``, an access in the first cycle after each reset
       * four-state reset check
   * - E8
     - A held turn that kept every lookup out while the walker lacked its
       credits starved the lookups for as long as the queue stayed full.
     - high
     - The turn takes only a slot that the walker takes (as E1).
     - * protocol model, trace 17
   * - E9
     - A held turn can come right after a completion frame that the
       alternation rule forced, so a lookup is passed over twice in a row,
       one read slot longer than without turns.
     - medium
     - The interface's bounds during a drain are 2 cycles longer (9 and 13),
       and the model's lookup-wait property allows one slot for a turn.
     - * protocol model, lookup-wait property
       * ``drain``, worst lookup latency 9 cycles


Review of release 1.2
---------------------

The plan's section on register-bank clock gating was reviewed by a reviewer
who had no part in it and worked only from the requirements, the interface
specification and that section. The reviewer worked through a reset alone in
mid-traffic, scan shift and capture, MBIST, a power cycle, the epoch tick, the
port-budget enables at the slow corner and the drain turn, and found these
cases. Each held for the plan as it then stood. MBIST, the tick (with a merge
in the same cycle and in a match cycle), the ``fwd_ready`` and ``mwr_ready``
enables, the drain turn and the power arithmetic were found to hold.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix, and the rule it led to
     - covered by
   * - G1
     - 23 gates (queue entries, shadow slots, the forward queue, the holding
       queues and the pipeline stages) had no reset in their enables. A reset
       alone with page P in the forward queue's slot 0 and ``fwd_ready`` low
       leaves P there after the reset, where release 1.1 clocked the slot
       through the reset. The interface asks every clock gate to be enabled
       while its domain's reset is asserted.
     - medium
     - Every gate's enable has ``!rst_n``. The interface now says which flops
       have no reset (those that hold only data under a valid bit), as in
       release 1.1.
     - * sign-off ``bench`` of ``hpt_slice-lp``, test ``resets`` (an access
         in the first cycle after each reset)
       * four-state reset and power-cycle checks on the 1.2 netlists
   * - G2
     - With the test enable at ``scan_en | test_mode``, every gate is open in
       capture, so a stuck-at-0 enable pin of a gate copy is never seen by a
       scan pattern, and in use that copy's registers never load.
     - medium
     - Not changed: the interface (section Scan) and the release ask every
       clock gate to be open with ``test_mode`` high. The enables are tested
       only functionally (bench, gate-level runs of the final netlist), and
       their stuck-at faults are a test gap of the release.
     - * none by scan; listed in the release record
   * - G3
     - The reset term of each enable is the ``rst_n`` input, with the spine's
       half-period budget, and the plan listed only ``fwd_ready`` and
       ``mwr_ready`` as enables from ports.
     - low
     - The plan lists ``rst_n`` with them. The gate's setup check is timed
       like any other.
     - * sign-off ``slack`` of ``hpt_slice-lp`` and ``hpt_top-lp``
   * - G4
     - The pending bits change at about 1% of cycles, so the plan's own rule
       (40 flops or more, rate at most 0.5) would gate them, while the plan
       listed them as loading every cycle.
     - low
     - The plan lists the pending and hot bits apart and says why they stay
       ungated (the hot bits follow the threshold register).
     - * the plan's bank table
   * - G5
     - The plan counted the gate copies as standing where leaf buffers stood,
       yet the tree keeps about as many buffers as before, so the copies'
       clock pins and wires add load on the free tree that the estimate left
       out.
     - low
     - The clock network of the gated slice is measured by the same breakdown
       on its own run, and the record gives it.
     - * power breakdown of ``hpt_slice-lp``
   * - G6
     - Eight slices at 22 mW take the chip to 232 mW, not 233.
     - low
     - Corrected to about 231 mW at 21.9 mW a slice.
     - * the plan's figure
