Fortore-HPT interface specification
===================================

Fortore-HPT counts how often each 64-byte line and each 4 KB page of a CXL
pooled-memory device is read, so that an outside migration engine can move hot
pages to a faster tier. The top level ``hpt_top`` holds eight channel slices
``hpt_slice`` (one per DDR5 subchannel, on the switched rail VDD_HP) and the
always-on logic on VDD: the merge spine, the candidate heap, the migration port,
the register ring, the epoch timer, the supply sequencer, the TAP and the memory
BIST controller.

This document says what is seen at the ports and registers of both levels. We
verify the design against it. The sizes named here (``STOP_LATENCY`` and the
like) are those of the package ``hpt_pkg``.

.. contents::
   :local:
   :depth: 1


Conventions
-----------

- A cycle is a ``core_clk`` cycle (892.857 ps) unless another clock is named.
  Edge *n* ends cycle *n*. A transfer at edge 0 is seen in cycle 1.
- Every valid/ready port follows the same rules. A transfer happens at a rising
  edge where valid and ready are both high. Once valid is high, it and the
  payload stay unchanged until the transfer. Valid never waits for ready. Ready
  may be high without valid, and no ready output of the design depends on the
  valid input of the same cycle.
- Only a reset may withdraw a presented transfer. Where a reset of the side that
  presents it takes effect, valid falls without a transfer and the receiver must
  discard the payload.
- Budgets are given as in the locked limits. An input budget is the time after
  the core clock edge, taken at the mean arrival of the top's registers, at which
  the input settles at the pin. An output budget is the time before the next edge
  that the receiver outside needs.
- Top channel ports are flat vectors. Channel *i* uses bit *i* of one-bit ports
  and bits ``[W*i+W-1 : W*i]`` of wider ones (W is 40 for addresses and 16 for
  fields). Channel *i* is served by slice *i* alone.


Formats
-------

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - item
     - bits
     - contents
   * - line address
     - 40
     - device address bits 45:6. Set index line[7:0], tag line[39:8].
   * - page number
     - 34
     - line[39:6], the 4 KB page.
   * - metadata field
     - 16
     - field[15:12] epoch of the last touch, field[11:0] count (saturating).
   * - ring packet
     - 48
     - see `Register ring`_.
   * - heap candidate
     - 46
     - page 34 and count 12. A count of zero marks an empty slot.

Update of a field
~~~~~~~~~~~~~~~~~

Every completion of a line updates the newest field of that line with the
current epoch *E*:

1. elapsed = (*E* - field epoch) mod 16
2. count = count >> elapsed, which is zero when elapsed is 12 or more
3. count = count + 1, held at 4095
4. field epoch = *E*

For example the field (epoch 3, count 400) updated in epoch 5 becomes (epoch 5,
count 101). The field (epoch 14, count 4095) updated in epoch 14 stays (epoch 14,
count 4095).

**Epoch-wrap bound.** The epoch has four bits, so a line untouched for 16 or
more epochs decays by elapsed mod 16 and not by the true age. A line last
touched in epoch 2 and read again 17 epochs later is decayed by one epoch. This
follows from the format and is not an error. With the shortest epoch (65,536
cycles, 58.5 us) aliasing starts after 0.94 ms without a read of the line.

Which epoch a completion uses near a tick is given in `Epoch`_.


Top ports
---------

.. list-table:: Clocks, resets and supply control
   :header-rows: 1
   :widths: 18 6 6 10 60

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 1.12 GHz, and 100 MHz in scan shift.
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low, synchronized into ``core_clk``. ``core_clk``
       must run while it is low, for at least 8 cycles.
   * - ``ring_clk``
     - in
     - 1
     -
     - register ring clock, 200 MHz, and 100 MHz in scan shift.
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring transport reset, active low, synchronized into ``ring_clk``, at
       least 4 ``ring_clk`` cycles.
   * - ``tck``
     - in
     - 1
     -
     - TAP clock, 50 MHz, and 100 MHz in scan shift.
   * - ``trst_n``
     - in
     - 1
     - async
     - TAP reset, active low, acts without ``tck``.
   * - ``hp_switch_en``
     - out
     - 1
     - core
     - turns the external VDD_HP load switch on. Static, no budget. Forced
       high while ``test_mode`` is high.
   * - ``hp_power_good``
     - in
     - 1
     - async
     - VDD_HP is up. Two-flop synchronizer. ``iso_en`` rises at most 4
       cycles after the pin falls. The handshake, event and status clamps
       settle within the next cycle and the data clamps within two, so
       power-good must fall at least 6 cycles (5.4 ns) before VDD_HP leaves
       its operating range.

.. list-table:: Channel ports, per channel (core clock)
   :header-rows: 1
   :widths: 22 6 6 12 54

   * - port
     - dir
     - width
     - in / out ps
     - meaning
   * - ``ch_cpl_valid``
     - in
     - 1
     - 400
     - a read completion is presented.
   * - ``ch_cpl_ready``
     - out
     - 1
     - 400
     - the slice takes it at this edge.
   * - ``ch_cpl_addr``
     - in
     - 40
     - 400
     - line address of the completion.
   * - ``ch_cpl_field``
     - in
     - 16
     - 400
     - the line's field as the controller read it (rule C1 applies).
   * - ``ch_cpl_enable``
     - out
     - 1
     - 400
     - the controller may present completions. See rule C4.
   * - ``ch_mwr_valid``
     - out
     - 1
     - 400
     - a metadata write is presented.
   * - ``ch_mwr_ready``
     - in
     - 1
     - 400
     - the controller takes it at this edge.
   * - ``ch_mwr_addr``
     - out
     - 40
     - 400
     - line address to write.
   * - ``ch_mwr_field``
     - out
     - 16
     - 400
     - field that replaces the line's field.
   * - ``ch_wlk_req_valid``
     - in
     - 1
     - 360
     - a write lookup is presented.
   * - ``ch_wlk_req_ready``
     - out
     - 1
     - 450
     - the slice takes it at this edge.
   * - ``ch_wlk_req_addr``
     - in
     - 40
     - 360
     - line address of the host write.
   * - ``ch_wlk_rsp_valid``
     - out
     - 1
     - 450
     - one-cycle pulse carrying the answer to the oldest unanswered lookup.
       There is no ready.
   * - ``ch_wlk_rsp_hit``
     - out
     - 1
     - 450
     - the slice holds a newer field than memory. Meaningful only with
       ``ch_wlk_rsp_valid``, and holds the last answer otherwise.
   * - ``ch_wlk_rsp_field``
     - out
     - 16
     - 450
     - that field on a hit, zero on a miss. Held like ``ch_wlk_rsp_hit``.
   * - ``ch_wlk_enable``
     - out
     - 1
     - 450
     - the controller may present lookups. See rule C4.

.. list-table:: Migration, ring, TAP and scan ports
   :header-rows: 1
   :widths: 22 6 6 10 12 44

   * - port
     - dir
     - width
     - clock
     - in / out
     - meaning
   * - ``mig_req_valid``
     - in
     - 1
     - core
     - 360 ps
     - drain request.
   * - ``mig_req_ready``
     - out
     - 1
     - core
     - 360 ps
     - a drain can start.
   * - ``mig_rsp_valid``
     - out
     - 1
     - core
     - 360 ps
     - a drain beat is presented.
   * - ``mig_rsp_ready``
     - in
     - 1
     - core
     - 360 ps
     - the engine takes it.
   * - ``mig_rsp_page``
     - out
     - 34
     - core
     - 360 ps
     - page of the candidate.
   * - ``mig_rsp_count``
     - out
     - 12
     - core
     - 360 ps
     - its count, zero on the end marker.
   * - ``mig_rsp_last``
     - out
     - 1
     - core
     - 360 ps
     - end marker of the drain.
   * - ``ring_in_valid``, ``ring_in_ready``, ``ring_in_data[47:0]``
     - in, out, in
     -
     - ring
     - 2.5 ns
     - packets into the ring.
   * - ``ring_out_valid``, ``ring_out_ready``, ``ring_out_data[47:0]``
     - out, in, out
     -
     - ring
     - 2.5 ns
     - packets out of the ring.
   * - ``tms``, ``tdi``
     - in
     - 1
     - TCK
     - 8 ns
     - sampled on the rising edge of ``tck``.
   * - ``tdo``
     - out
     - 1
     - TCK
     - 8 ns
     - changes on the falling edge of ``tck``. Defined in Shift-IR and
       Shift-DR, zero elsewhere.
   * - ``scan_en``
     - in
     - 1
     - shift
     -
     - scan shift enable.
   * - ``test_mode``
     - in
     - 1
     - static
     -
     - test mode, see `Scan and test mode`_.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 22
     - shift
     -
     - scan chains, see `Scan and test mode`_.

Every channel input goes straight into a flop of its slice, and every channel
output comes straight from a slice flop through a clamp and a port buffer. The
one exception is ``ch_mwr_ready``, which also selects which of two queue entries
the slice loads into its metadata-write output register, so that writes can
leave at one per cycle. The top adds no pipeline stage on a channel port.


Slice ports
-----------

The slice ports carry one channel and the slice's links to the spine. Budgets
are taken against the mean clock arrival at the slice's own registers, which
the top's clock tree places at the mean of the top's registers (see the design
plan, section Clocking).

.. list-table::
   :header-rows: 1
   :widths: 26 6 6 14 48

   * - port
     - dir
     - width
     - budget (ps)
     - meaning
   * - ``core_clk``
     - in
     - 1
     - latency 150
     - gated core clock from the top.
   * - ``rst_n``
     - in
     - 1
     - in 446
     - synchronous slice reset from the sequencer.
   * - ``cpl_valid``, ``cpl_addr``, ``cpl_field``
     - in
     - 1, 40, 16
     - in 440
     - completion, as at the top.
   * - ``cpl_ready``
     - out
     - 1
     - out 440
     - as at the top.
   * - ``mwr_valid``, ``mwr_addr``, ``mwr_field``
     - out
     - 1, 40, 16
     - out 440
     - metadata write, as at the top.
   * - ``mwr_ready``
     - in
     - 1
     - in 440
     - as at the top.
   * - ``wlk_req_valid``, ``wlk_req_addr``
     - in
     - 1, 40
     - in 400
     - write lookup, as at the top.
   * - ``wlk_req_ready``, ``wlk_rsp_valid``, ``wlk_rsp_hit``, ``wlk_rsp_field``
     - out
     - 1, 1, 1, 16
     - out 490
     - as at the top.
   * - ``fwd_valid``, ``fwd_page``, ``fwd_count``
     - out
     - 1, 34, 12
     - out 446
     - hot page to the spine.
   * - ``fwd_ready``
     - in
     - 1
     - in 446
     - the spine takes it.
   * - ``cfg_enable``
     - in
     - 1
     - in 446
     - tracking is on. From the second cycle after it falls, ``cpl_ready`` and
       ``wlk_req_ready`` are low and the walker is idle. The top keeps it high
       from ``ch_cpl_enable`` falling until ``iso_en`` rises, so that requests
       presented during the stop latencies are taken and the drain can run.
   * - ``cfg_hot_threshold``
     - in
     - 12
     - in 446
     - forwarding threshold of the sampling buffer.
   * - ``cfg_drain_req``
     - in
     - 1
     - in 446
     - write back every dirty entry, see `Drain`_.
   * - ``epoch``, ``epoch_tick``
     - in
     - 4, 1
     - in 446
     - current epoch and its one-cycle tick.
   * - ``sts_idle``
     - out
     - 1
     - out 446
     - no completion in the pipeline, the write-back queue empty and no
       completion or walker frame in flight. Lookups do not count.
   * - ``sts_drained``
     - out
     - 1
     - out 446
     - high while ``cfg_drain_req`` is high and the drain has finished, see
       `Drain`_.
   * - ``sts_wlk_idle``
     - out
     - 1
     - out 446
     - no lookup queued, in flight or waiting for its response.
   * - ``evt_cpl_hit``, ``evt_cpl_miss``, ``evt_mwr``, ``evt_wlk``, ``evt_fwd``,
       ``evt_sample_drop``, ``evt_parity``
     - out
     - 1 each
     - out 446
     - one-cycle event pulses, see `Slice registers`_.
   * - ``mbist_en``, ``mbist_start``
     - in
     - 1, 1
     - in 446
     - BIST select and start, see `Memory BIST`_.
   * - ``mbist_done``, ``mbist_fail``
     - out
     - 1, 3
     - out 446
     - BIST result, fail[0] SRAM A, [1] SRAM B, [2] SRAM S.
   * - ``scan_en``, ``test_mode``, ``scan_in[1:0]``, ``scan_out[1:0]``
     - in, in, in, out
     -
     - shift
     - the slice's two chains.

Status timing. A completion or lookup presented at edge *c*, whether taken or
not, makes ``sts_idle`` or ``sts_wlk_idle`` low in cycle *c* + 2 and keeps it
low until the operation is done. The status thus lags the pins by 2 cycles.
``sts_drained`` falls within 2 cycles of ``cfg_drain_req`` falling.

At the slice pins an edge at which ``rst_n`` is low accepts nothing, whatever
the ready outputs show. The top asserts the slice reset only while the channel
ports are clamped or ``cfg_enable`` has been low for at least 2 cycles, so the
channel never sees a ready that is not honoured.


Channel interface
-----------------

The slice buffers the metadata fields of recently read lines and writes them back
later. It is a write-back cache of metadata whose copy in memory is updated by
the channel controller.

Completions
~~~~~~~~~~~

- The pipeline takes one completion per two-cycle frame. A 2-entry holding
  queue behind the port lets two completions be accepted in consecutive cycles,
  and ``cpl_ready`` falls when the queue could not take another.
- At full offered load with no lookups and ``mwr_ready`` high, a slice accepts
  exactly one completion every two cycles, across epoch ticks and scrub passes.
- ``cpl_ready`` is also low while ``cfg_enable`` is low, while no write-back
  entry is free of reservations, and while lookups take the read slots (see
  Lookups).
- Each accepted completion updates the newest field of its line (see `Update of
  a field`_) and leaves its entry dirty in the buffer. Its page also merges into
  the sampling buffer. Completions never wait for forwarding.
- Each set replaces by tree pseudo-LRU (design plan, section Data formats).
  Completions update it, and lookups and walker frames do not.

Metadata writes
~~~~~~~~~~~~~~~

- A metadata write carries a line and the field that replaces its field in
  memory. It leaves when an entry is evicted dirty, when the scrub finds an entry
  dirty since before the previous epoch, and when a drain finds any dirty entry.
- Metadata writes leave in the order in which they entered the write-back queue,
  at up to one per cycle. A line can have several writes in the queue. The last
  one carries the newest field.
- ``mwr_valid`` may stay low with entries queued while the sent shadow has no
  room (see the design plan, section Sent shadow). It rises again once the
  completions that the shadow waits for have been searched.
- The walker starts a scrub or drain frame only when no completion is held in
  the slice and none was presented at the last edge. A controller that presents
  completions in every cycle therefore holds back the scrub's write-backs until
  it pauses. The completions themselves are never delayed by the walker.
- A scrub frame also waits for a frame that no lookup claims. A drain frame
  takes its turn ahead of a waiting lookup (see `Drain`_).

Lookups
~~~~~~~

A host write asks its slice for the line's field before the controller
re-encodes the line's ECC.

- ``wlk_req_ready`` is registered. It is high when ``cfg_enable`` is high, the
  slice is out of reset, and the 2-entry lookup queue has a place for a lookup
  at this edge even if one was taken at the edge before. It can therefore be
  low for a cycle with one place free.
- Each accepted lookup gets exactly one ``wlk_rsp_valid`` pulse. Responses come in
  the order of the requests.
- **Lookup bound.** With no other lookup ahead, ``wlk_rsp_valid`` is high at
  most 7 cycles after the acceptance edge (edge 0, response in cycle 7 at the
  latest), whatever completions or scrub frames are in flight. With one lookup
  ahead the bound is 11 cycles. Every lookup is answered within 11 cycles of its
  acceptance edge, however many are ahead. A lookup ahead is one accepted and
  not yet issued.
- **Lookup bound during a drain.** While ``cfg_drain_req`` is high the bounds
  are 9 cycles with no lookup ahead and 13 with one ahead, because a drain turn
  can take one frame ahead of a waiting lookup. Every lookup accepted while
  ``cfg_drain_req`` is high is answered within 13 cycles of its acceptance
  edge, however many are ahead. A controller that keeps rule C8 never meets a
  drain turn, so for it the bounds of 7 and 11 cycles hold throughout.
- Hit: the response carries the newest field of the line, from the buffer, the
  victim of the operation ahead or the write-back queue. Miss: the slice holds
  no field newer than the one memory will hold after every metadata write
  accepted up to the response (C2).
- Without a lookup ahead the design answers within 6 cycles, and within 9 with
  one ahead. During a drain it answers within 8 and 11.
- A lookup changes no state. It takes a read slot ahead of a waiting completion,
  but two lookup frames never run back to back while a completion waits, so a
  completion is accepted at least once every 4 cycles under any lookup load.

Drain
~~~~~

- On ``cfg_drain_req`` the walker makes one pass over all 256 sets and writes
  back every dirty entry, whatever its age. It runs only while ``cfg_enable`` is
  high, and lookups are served throughout.
- A completion written into the buffer during the pass starts the pass again, so
  a drained slice holds no dirty entry.
- ``sts_drained`` rises once a pass has ended with no completion written during
  it, no completion held or presented at the last edge, the write-back and
  forward queues empty and no sampling entry waiting to be forwarded.
- **Drain turn.** A drain frame waits for a frame that no lookup claims, but
  after 56 lookup frames in a row while a drain frame is requested, the walker
  has the turn. The next frame in which it has four free write-back entries and
  one to spare, with no completion held or presented, goes to the walker ahead
  of a waiting lookup. A frame that goes to anything but a lookup, and every
  frame while no drain frame is requested, starts the count again.
- **Drain bound.** With no completion presented after the drain request and
  every metadata write accepted within 25 cycles, the pass ends within 29,248
  cycles of ``cfg_drain_req`` rising, whatever the lookup rate. A power-down
  from tracking then reaches state off within 31,530 cycles of the request,
  with power-good falling within 48 cycles of ``hp_switch_en``, an epoch tick
  during the drain included. The bound assumes a migration engine that holds
  ``mig_rsp_ready`` high whenever a beat is presented, and holds for any rate
  of drain requests, back to back included. An engine that stalls its beats
  adds its stalls during the drain accepted last before the tick.

Rules assumed of the channel controller
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The design is correct only with a controller that keeps these rules. The
protocol models check the design under them (see the document Protocol
models).

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - rule
     - the controller ...
   * - C1
     - forwards from its own write queue: a completion first presented after the
       edge at which a metadata write to the same line was accepted carries that
       write's field (or a later one).
   * - C2
     - performs a line's metadata writes and host writes in the order in which
       the slice accepted the metadata write and answered the lookup. A host
       write takes its place in the cycle of its ``wlk_rsp_valid``, ahead of a
       metadata write accepted at the edge that ends that cycle.
   * - C3
     - on a host write whose lookup missed, keeps the field stored in memory (its
       own read-modify-write). On a hit, stores the returned field.
   * - C4
     - presents no new completion later than ``STOP_LATENCY`` (16) cycles after
       the first cycle in which ``ch_cpl_enable`` is low, and no new lookup later
       than 16 cycles after the first cycle in which ``ch_wlk_enable`` is low.
       A transfer already presented stays presented until it is accepted.
   * - C5
     - accepts and completes metadata writes without depending on
       ``ch_cpl_ready`` or on any completion being accepted. Its read returns
       must not be able to block its metadata writes.
   * - C6
     - performs each metadata write as a read-modify-write that replaces the
       16-bit field and re-encodes the ECC.
   * - C7
     - while ``ch_wlk_enable`` is low, treats a host write for which it presents
       no lookup as a lookup miss (the slices are then drained or off, and
       memory holds the newest field). While ``ch_cpl_enable`` is low, the
       completions that it does not present go uncounted.
   * - C8
     - presents at most 1 + W / 2.036 completions and lookups together in any
       window of W cycles (the subchannel's line rate), so that at least one
       frame in any 57 in a row is left to the walker. Above that rate nothing
       is lost, but the scrub pass waits for free frames, and lookups during a
       drain meet drain turns.

The protocol models lose a field or hang when C1, C2, C4 or C5 is dropped, so
each of them is needed. C8 bounds only the time of a scrub pass, and with it
the lookup latency during a drain.


Where requests meet
-------------------

Wherever two requests can meet on one line, slot or resource, the table gives
the outcome, or says that the order is free and that either order is correct.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - outcome
   * - two completions of one line, back to back
     - Both are applied in acceptance order, the second to the field that the
       first produced (bypass). One per two cycles is sustained.
   * - completion and lookup of one line
     - The lookup reflects every completion of its line accepted at least 14
       cycles before the lookup was accepted, and none accepted after the lookup
       was answered. For a completion in between, the order is free. Either
       answer is correct: the buffer keeps the newer field dirty and writes it
       back later, and C2 orders that write after the host write.
   * - completion whose line is in the write-back queue
     - The completion misses the buffer and takes the queued field of the line,
       which is newer than the one it carries. The queued copy is then stale: it
       is still sent, in order, but no later search finds it, so the slice never
       holds two live copies of a line.
   * - completion whose line's write the controller has just accepted
     - A completion presented at or before the acceptance edge, whether already
       accepted or stalled with ``cpl_ready`` low, takes the field of the sent
       write (sent shadow). One presented later carries that field itself (C1).
       The field in memory is never used while the slice holds a newer one.
   * - completion whose line is the victim of the operation ahead
     - The victim's field is taken by bypass, before it reaches the queue.
   * - lookup whose line is queued or just sent
     - Queued: hit with the live queued field. Sent: lookups do not search the
       sent shadow, so the lookup hits with the same field or misses, depending
       on the cycle. Both are correct, because the write was accepted before the
       answer and C2 puts the host write after it.
   * - scrub or drain frame and completion on one set
     - Frames run one at a time, so the order is free. A completion after the
       write-back leaves the entry dirty again with the newer field, which a
       later write-back carries.
   * - drain and lookups
     - Lookups are served during the drain. A write-back leaves the entry valid
       and clean with the same field, so a lookup returns the same field before
       and after it. The order is free.
   * - completion during a drain
     - Processed normally, and the drain pass starts again (see `Drain`_). The
       top presents none in practice: it drops ``ch_cpl_enable`` and waits for
       ``sts_idle`` before the drain.
   * - metadata write and reset or isolation
     - A presented metadata write is withdrawn by a core reset or by isolation
       after a power-good loss. Its field is lost. Counts are statistics, so this
       is accepted.
   * - completion presented across a core reset or power-good loss
     - Taken after the next power-up with the field it carries, even where a
       host write has since stored a newer one, which its later write-back
       replaces. Accepted, like the metadata that the reset loses.
   * - two slices forwarding at once
     - The merge spine serves its inputs round robin. The order of candidates
       from different slices is free.
   * - heap insert against a drain
     - See `Migration drain`_.
   * - ring access against each reset
     - See `Resets`_.
   * - MBIST request during tracking
     - See `Memory BIST`_.
   * - CTRL written during a sequence
     - The sequence runs to its end. See `Supply sequencer`_.
   * - SEQ_ERROR cleared as an error is set
     - Setting wins.


Hot pages and the heap
----------------------

Sampling and forwarding
~~~~~~~~~~~~~~~~~~~~~~~

- Each accepted completion merges its page into the slice's sampling buffer of
  ``SAMPLE_ENTRIES`` (40) entries: a matching entry's count rises by one (held
  at 4095). Otherwise the page replaces an entry and starts at count 1. The
  replaced entry is the invalid entry with the lowest index if any, else the
  valid entry with the least count that is not forward-pending, else the
  forward-pending entry with the least count, which is dropped and counted
  (``evt_sample_drop``). Ties go to the lowest entry index. The choice is exact
  at the full completion rate.
- On every epoch tick, each valid entry whose count before the tick is at least
  ``cfg_hot_threshold`` becomes forward-pending (an entry already pending stays
  so), and then every count is halved. The threshold used is the one at the
  slice pins in the cycle before ``epoch_tick``. Which completions merge before
  the halving is given in `Epoch`_.
- A walker hands each pending entry's page and its count at that moment (the
  halved count plus any merges since the tick) to the 4-entry forward queue,
  lowest entry index first, and clears its pending bit. A page is thus
  forwarded at most once per tick and per slice. An entry handed over in the
  cycle in which it is replaced is forwarded, not dropped.

Heap
~~~~

The heap holds 255 candidates, slots 0 to 254, as a min-heap on count with the
children of slot *k* at 2 *k* + 1 and 2 *k* + 2. After core reset and after
every MBIST run, finished or stopped, it is all zero (empty).

- A candidate whose count is not above the root's is dropped (``HEAP_DROPS``).
  Otherwise it replaces the root and sifts down (``HEAP_INSERTS``). At each level
  it is compared with the smaller child (the left one when the two are equal),
  and the two swap only when that child's count is strictly less.
- The heap's contents after any sequence of inserts equal those of performing
  them one at a time in the order in which the heap took them. One insert is
  taken every 4 cycles, and a dropped candidate takes one cycle. The 4-entry
  insert queue absorbs bursts.
- Every forwarded candidate is inserted or dropped, so ``HEAP_INSERTS`` plus
  ``HEAP_DROPS`` equals the sum of the slices' ``FWD`` counters once the spine
  is empty, except after a power-good loss, which can leave the last events of
  each slice uncounted. An insert into a full heap evicts the root, uncounted.

**Heap-duplicate bound.** The heap does not search for duplicates. A page can
stand in the heap once for each epoch tick since the last drain and for each
slice that forwarded it, since the lines of a page can lie in several channels.
With the migration engine draining once per epoch, a page stands at most once
per slice that saw it. The engine merges entries of one page.

Migration drain
~~~~~~~~~~~~~~~

- ``mig_req_ready`` is low during core reset, during the heap clear (48 cycles
  after reset and after every MBIST run), while MBIST has the heap's memories,
  and from the edge that accepts a drain until the engine has taken its end
  marker.
- ``mig_req_ready`` is also low while candidates are on their way into the
  heap. With ``epoch_tick`` high in cycle *t*, it is low from cycle *t* + 2
  to cycle *t* + 18. It is low from the second cycle after one in which a
  slice presents a forward, the spine holds a candidate or the heap's insert
  queue is not empty, to the second cycle after the last such cycle. The
  heap takes one candidate every 4 cycles, so after a tick this lasts at most
  1,280 cycles beyond any drain that holds the inserts.
- A drain accepted at ``mig_req_valid`` reads the slots in index order 0 to 254
  and presents each non-empty one as a beat (``mig_rsp_last`` 0), writing zero
  behind it. It ends with exactly one end marker beat: ``mig_rsp_last`` 1,
  count 0, page 0. The engine must not take the end marker as a candidate.
- An empty heap returns only the end marker. A slot takes 2 cycles. With every
  beat taken at once the end marker is taken 514 cycles after the edge that
  accepts the request, empty or full, and up to 16 cycles later while an insert
  taken up to the edge after that one sifts down.
- A drain that MBIST interrupts pauses while MBIST and the clear that follows
  it run. It then reads the rest of the cleared heap and ends with its end
  marker as usual.
- **Insert against a drain.** Candidates that the heap takes up to the edge
  after the one that accepts the drain request complete first and are in this
  drain. Later candidates wait in the insert queue (then in the spine and the
  slices' forward queues). The heap takes them again once the end marker has
  left it for the port's output register, which can be before the engine takes
  the marker. They are never in this drain, and every one of them is in the
  next, since no drain is accepted until they have all entered the heap.


Epoch
-----

The epoch counter runs on ``core_clk`` and starts at epoch 0 at the end of core
reset. Every ``EPOCH_LEN`` cycles the epoch increments mod 16 and every slice
sees a one-cycle ``epoch_tick``. The new epoch appears at the slice pins and in
the ``EPOCH`` register in the cycle in which ``epoch_tick`` is high. The length
is taken in reset and at each tick, so a write of ``EPOCH_LEN`` applies from the
next epoch, and the first epoch after core reset has the reset value of 65,536
cycles. The first ``epoch_tick`` is high at the slice pins in cycle 65,538,
counting as edge 0 the first ``core_clk`` edge at which ``core_rst_n`` is high.

Completions near a tick. Let cycle *t* be the cycle in which ``epoch_tick`` is
high at the slice pins. A completion accepted at an edge more than 16 cycles
before cycle *t* is updated with the old epoch and merges into the sampling
buffer before the halving. One accepted at the edge that starts cycle *t*, or
later, is updated with the new epoch and merges after the halving. For one in
between, either may happen, and the two outcomes need not agree.


Register ring
-------------

The ring runs on ``ring_clk``. Nine nodes stand in the ring in this order from
``ring_in``: node 8 (the top), then nodes 0 to 7 (slice *i*). ``ring_out``
comes from node 7. Registers are 32-bit words in the core domain, reached from
each node by a request and acknowledge handshake.

.. list-table:: Ring packet
   :header-rows: 1
   :widths: 14 86

   * - bits
     - contents
   * - [47]
     - response (0 in a request)
   * - [46]
     - write
   * - [45]
     - error (0 in a request)
   * - [44:41]
     - node: 0 to 7 slice *i*, 8 top
   * - [40]
     - zero, ignored
   * - [39:32]
     - register word address
   * - [31:0]
     - write data, or read data in a response

- The addressed node turns a request into its response in place: response 1,
  data the read data (or the write data echoed).
- Error 1 for an unknown address at that node, and while the core domain is in
  reset. A request for a node above 8 leaves node 7 as a response with error 1.
  An error response echoes the data of a write and carries zero for a read.
- A write to a read-only register changes nothing and is answered with error 1.
  Every slice register is read-only. Reads have no side effects, so a read can
  be repeated.
- Responses and foreign packets (bit 47 set) pass each node with one register
  stage. A node holds ``ring_in_ready`` low toward the ring while its handshake
  runs. Packets leave in the order in which they entered.

Top registers (node 8)
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 8 16 8 12 56

   * - word
     - name
     - access
     - reset
     - contents
   * - 0x00
     - ID
     - RO
     - 0x48505401
     - design identifier.
   * - 0x01
     - CTRL
     - RW
     - 0
     - bit 0 tiering_enable, bit 1 test_hold (wins over tiering_enable).
   * - 0x02
     - EPOCH_LEN
     - RW
     - 65536
     - epoch length in cycles. A write below 65,536 stores 65,536.
   * - 0x03
     - HOT_THRESHOLD
     - RW
     - 64
     - bits 11:0, forwarding threshold of every slice.
   * - 0x04
     - SEQ_STATUS
     - RO
     - 0x15
     - [2:0] state (0 off, 1 powering up, 2 tracking, 3 test hold, 4 draining,
       5 powering down), bit 4 ``iso_en``, bit 5 ``hp_switch_en``, bit 6
       synchronized power-good.
   * - 0x05
     - SEQ_ERROR
     - RW1C
     - 0
     - bit 0 power-good lost while on, bit 1 power-up time-out.
   * - 0x06
     - EPOCH
     - RO
     - 0
     - [3:0] current epoch.
   * - 0x07
     - HEAP_STATUS
     - RO
     - 0x1
     - bit 0 clear busy (during core reset, while MBIST holds the heap's
       memories and for the 48 cycles of the clear after either), bit 1 drain
       busy (from the start of a drain until its end marker has left the heap),
       [15:8] insert queue level.
   * - 0x08
     - HEAP_INSERTS
     - RO
     - 0
     - candidates inserted, 32 bits, saturating.
   * - 0x09
     - HEAP_DROPS
     - RO
     - 0
     - candidates not above the root, 32 bits, saturating.

Unused bits read zero. Every other word answers with error.

Slice registers
~~~~~~~~~~~~~~~

Node *i* reads the counters of slice *i*, kept in the top from the clamped event
pulses. They are 32-bit, saturating and reset by core reset only, so they hold
their values while the slices are off.

.. list-table::
   :header-rows: 1
   :widths: 8 16 76

   * - word
     - name
     - counts
   * - 0x00
     - CPL_HIT
     - completions that hit the buffer.
   * - 0x01
     - CPL_MISS
     - completions that missed it (queue and shadow hits included).
   * - 0x02
     - MWR
     - metadata writes accepted by the controller.
   * - 0x03
     - WLK
     - lookups answered.
   * - 0x04
     - FWD
     - pages handed to the spine.
   * - 0x05
     - SAMPLE_DROP
     - pending sampling entries dropped by replacement.
   * - 0x06
     - PARITY
     - operations (completion, lookup or walker frame) that found at least one
       parity error on their read. The entries concerned are treated as
       invalid.
   * - 0x07
     - STATUS
     - bit 0 ``sts_idle``, bit 1 ``sts_drained``, bit 2 ``sts_wlk_idle``, after
       the clamp. It reads 0x5 while the slices are off.

Every other word answers with error. ``CPL_HIT`` plus ``CPL_MISS`` equals the
completions accepted once the pipeline is empty, except after a power-good loss,
which can leave the last events of each slice uncounted.


Supply sequencer
----------------

The sequencer switches VDD_HP and brings the slices in and out of service. Its
outputs are common to all eight slices. The slice status that it watches is the
AND over the eight clamped slices, and it registers that status and the channel
valids before it uses them.

.. list-table:: States
   :header-rows: 1
   :widths: 6 16 78

   * - code
     - state
     - slices
   * - 0
     - off
     - isolated, clocks stopped, reset asserted, switch off.
   * - 1
     - powering up
     - see the power-up steps.
   * - 2
     - tracking
     - powered and in service, ``cfg_enable`` and both channel enables high.
   * - 3
     - test hold
     - powered, reset released, ``iso_en`` low, ``cfg_enable`` and both channel
       enables low. MBIST and scan run here.
   * - 4
     - draining
     - see the power-down steps.
   * - 5
     - powering down
     - see the power-down steps. Core reset also starts here.

Transitions. CTRL is acted on in off, tracking and test hold. From off, either
CTRL bit starts powering up, provided that SEQ_ERROR is zero. While any
SEQ_ERROR bit is set the sequencer stays in off, and software clears it to
retry. In tracking, test_hold set leads through draining to test hold, and
tiering_enable cleared leads through draining and powering down to off. In test
hold, test_hold cleared pulses the slice reset and then leads to tracking if
tiering_enable is set, else to powering down.

.. list-table:: Power-up (from off)
   :header-rows: 1
   :widths: 6 44 50

   * - step
     - action
     - when
   * - 1
     - ``hp_switch_en`` rises, state powering up
     - in the cycle after off saw the request
   * - 2
     - wait for the synchronized ``hp_power_good`` to read 1
     - at most ``POWER_UP_TIMEOUT`` (4,096) cycles after step 1
   * - 3
     - slice clocks start, slice reset still asserted
     - 1 cycle after power-good is seen
   * - 4
     - slice reset released
     - ``SLICE_RESET_CYCLES`` (16) cycles after step 3
   * - 5
     - ``iso_en`` falls. In the same cycle ``cfg_enable``, ``ch_cpl_enable`` and
       ``ch_wlk_enable`` rise and the state is tracking, or, if CTRL.test_hold
       is set at that time, they stay low and the state is test hold.
     - ``ISO_RELEASE_CYCLES`` (2) cycles after step 4

.. list-table:: Power-down (from tracking)
   :header-rows: 1
   :widths: 6 44 50

   * - step
     - action
     - when
   * - 1
     - ``ch_cpl_enable`` falls, state draining
     - in the cycle after tracking saw the request
   * - 2
     - ``cfg_drain_req`` rises
     - after ``STOP_LATENCY`` (16) cycles, then 8 cycles in a row with no
       ``ch_cpl_valid`` high, then the first cycle in which every ``sts_idle``
       is high, so at least 24 cycles after step 1
   * - 3
     - ``ch_wlk_enable`` falls, lookups served until then
     - after every ``sts_drained`` has been high for 8 cycles in a row
   * - 4
     - ``iso_en`` rises, ``cfg_enable`` and ``cfg_drain_req`` fall, state
       powering down. Toward test hold, ``cfg_enable`` and ``cfg_drain_req``
       fall, ``iso_en`` stays low and the state is test hold.
     - after 16 cycles, then 8 cycles in a row with no ``ch_wlk_req_valid``
       high, no ``epoch_tick`` and every ``sts_drained`` high, then the first
       cycle in which every ``sts_wlk_idle`` is high, so at least 24 cycles
       after step 3
   * - 5
     - slice clocks stop
     - 1 cycle after step 4
   * - 6
     - slice reset asserted
     - 1 cycle after step 5
   * - 7
     - ``hp_switch_en`` falls
     - 1 cycle after step 6
   * - 8
     - state off
     - once the synchronized power-good has read 0 for ``MIN_OFF_CYCLES`` (256)
       cycles in a row

Between steps 1 and 4 every completion already presented is taken and every
lookup gets its response. An epoch tick in the last cycles before step 3, or
between steps 3 and 4, makes the slices forward again. Their ``sts_drained``
falls within 6 cycles of the tick, and step 4 waits until they have forwarded
its pages and read drained for 8 cycles. Every slice is therefore drained and
idle when ``iso_en`` rises. ``iso_en`` therefore never clamps an accepted lookup's
response or a queued metadata write, except after a power-good loss or a core
reset. The 8 quiet cycles cover the registers between a presented request and
the slice status that it clears, and ``cfg_enable`` stays high throughout, so
that requests presented late in the stop latency are still taken.

Leaving test hold. Clearing CTRL.test_hold stops a running MBIST at once (see
`Memory BIST`_). If a run was accepted, the sequencer then waits until
MBIST_CTRL.run is low. It then asserts the slice reset for 16 cycles with the
clocks running. At the end, with CTRL as it then stands, it
returns to test hold if test_hold is set again. Otherwise, toward tracking it
releases the reset and raises ``cfg_enable`` and both channel enables in the same
cycle, and toward off it goes on with power-down steps 4 to 8. The state reads
test hold until then.

Core reset. The sequencer starts in powering down with the switch off, and
reaches off only after the synchronized power-good has read 0 for 256 cycles, so
a stale power-good after a reset can never start a power-up.

A change of CTRL never interrupts a sequence. Power-down goes to the destination
chosen when it started. Power-up and the reset pulse on leaving test hold take
theirs from CTRL when they end.

Errors.

- Power-good lost: when the synchronized ``hp_power_good`` reads 0 in tracking,
  draining or test hold, or in powering up after step 2, ``iso_en`` rises in the
  next cycle, and ``cfg_enable``, the drain request and both channel enables
  fall with it. SEQ_ERROR bit 0 is set one cycle later. Power-down steps 5 to 8
  follow. Dirty metadata is lost.
- Time-out: without power-good within 4,096 cycles of step 1, ``hp_switch_en``
  falls and SEQ_ERROR bit 1 is set one cycle later. Off follows as in step 8.

While the slices are off every slice output is clamped. The top's ports then
show:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - port or status
     - value while the slices are off
   * - ``ch_cpl_ready``, ``ch_wlk_req_ready``, ``ch_mwr_valid``, ``ch_wlk_rsp_valid``,
       ``ch_wlk_rsp_hit``
     - 0
   * - ``ch_mwr_addr``, ``ch_mwr_field``, ``ch_wlk_rsp_field``
     - 0
   * - ``ch_cpl_enable``, ``ch_wlk_enable``
     - 0 (top driven)
   * - slice ``sts_idle``, ``sts_wlk_idle``, ``sts_drained``
     - 1, 1, 0
   * - slice forward, event and MBIST outputs, slice ``scan_out``
     - 0

No top output is unknown while the slices are off, in four-state simulation.


Resets
------

Every flop that holds state has a synchronous reset except the TAP
controller state, the instruction register, the MBIST run bit and the TDO
register, which reset asynchronously on ``trst_n``. Flops that hold only data under a valid bit
(queue entries, pipeline stage registers, the sampling buffer's pages) have no
reset. Each reset input
passes a two-flop synchronizer of its domain, so it takes effect 2 to 3 cycles
of that domain's clock after it changes. Every clock gate is enabled while its
domain's reset is asserted. No port accepts a transfer while the logic behind
it is in reset or powered off. The core reset must be held for at least 8 cycles of the running core clock.

Five sequencer outputs do not wait for the synchronizer. While ``core_rst_n``
is low, ``hp_switch_en``, ``ch_cpl_enable`` and ``ch_wlk_enable`` are low,
``iso_en`` is high and every slice ``rst_n`` is low, directly from the pin and
with the clocks stopped, so the switch stays
open and the slices stay isolated and in reset from power-on. The sequencer's
registers behind these outputs still hold their reset values when the pin
rises, so the outputs change only as the sequencer moves on, synchronously to
``core_clk``. The registers stay on the scan chains. With ``test_mode`` high,
``hp_switch_en`` is held high and ``iso_en`` low as before, while the slice
resets follow the registers gated by ``core_rst_n``, which the tester holds
high outside a reset. The reset check holds ``core_rst_n`` low from time 0 with
every clock stopped and reads the switch enable, the channel enables, the
clamped channel outputs and each slice's reset input, and it checks at every
release that none of them changes.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - reset alone
     - effect
     - ports during and after it
   * - ``core_rst_n``
     - Resets all core state, the slices' included. The sequencer isolates the
       slices, stops their clocks, opens the switch and reaches off after 256
       cycles without power-good (see `Supply sequencer`_). The epoch, the
       registers, the counters and the heap's flops take their reset values.
       Dirty metadata and the sampling buffers are lost. A running MBIST
       stops. The TAP keeps its instruction and MBIST_CTRL, and a run bit still
       high does not restart MBIST. After release, the heap clear runs for 48
       cycles. A migration drain in flight ends with no further beat and no end
       marker.
     - Channel ports are clamped from the first cycle in which the reset takes
       effect and stay so until software powers the slices up. Presented
       metadata writes are withdrawn. ``mig_req_ready`` stays low until the
       clear ends. Ring requests to any node get error 1 while the reset holds
       and for up to 4 ``ring_clk`` cycles after its release. A handshake in
       flight when the reset takes effect is answered with error 1, unless the
       core side had already acknowledged it, in which case it is answered
       normally.
   * - ``ring_rst_n``
     - Resets the ring transport only. Packets in the ring are lost. Core
       registers keep their values. A handshake in flight either completes or is
       dropped whole, so a write in flight has taken effect fully or not at all.
     - ``ring_in_ready`` and ``ring_out_valid`` are low during the reset. The
       ring master repeats the requests whose responses it lost. After release
       a node may hold ``ring_in_ready`` low until an old handshake's
       acknowledge has fallen, then serves normally.
   * - ``trst_n``
     - Resets the TAP at once, without ``tck``: Test-Logic-Reset, instruction
       IDCODE, MBIST run request low, ``tdo`` low. A running MBIST stops within 4 core cycles
       and MBIST_STATUS reads not done. Core state is unchanged.
     - The first TCK edge after release is taken normally.
   * - slice ``rst_n``
     - Sent by the sequencer (off, power-up, leaving test hold). Clears the
       slice's valid bits, queues, walker, sampling buffer and BIST engine. SRAM
       contents are kept but no longer valid. It acts only with the slice clock
       running: for 16 cycles in power-up and on leaving test hold, and during
       core reset. In powering down and off it is asserted with the clock
       stopped, and the rail is switched off.
     - The channel is clamped or ``cfg_enable`` is low around it.

The set state word of a set with no valid way is taken as zero and not
parity-checked, so the undefined contents that power-up and MBIST leave in the
SRAMs raise no parity event.


Memory BIST
-----------

MBIST runs March C- on all 30 SRAMs at the core clock, in parallel. It is
started and read through the TAP and is accepted only in test hold.

- MBIST_CTRL.run rising while the sequencer is in test hold is accepted
  (MBIST_STATUS.accepted 1). Every slice gets ``mbist_en`` high and one
  ``mbist_start`` pulse, and the heap's memories are switched to the top's
  engine. Done rises when all 30 have finished, about 2,560 cycles after the
  start and always within 8,192 cycles.
- **MBIST during tracking.** A rising run outside test hold is ignored: accepted
  stays 0 and tracking goes on undisturbed. Entering test hold with run already
  high does not start MBIST. Run must fall and rise again in test hold.
- Run falling or ``trst_n`` stops a run and clears done and accepted. The heap
  then runs its 48-cycle clear.
- Leaving test hold, by clearing CTRL.test_hold or by a power-good loss, takes
  the memories back from the engines at once and stops a run. Done then stays
  low unless it had already risen, in which case it and the fail bits hold, and
  accepted stays high until run falls.
- MBIST leaves the memories undefined. Leaving test hold resets the slices, and
  the heap clears after every run, so tracking restarts from empty memories. A
  test hold without an MBIST run leaves the heap's contents.

Slice level: ``mbist_en`` high selects the BIST inputs of the three SRAMs. A
rising ``mbist_start`` while ``mbist_en`` is high runs March C- on A, B and S.
The top raises ``mbist_start`` for one cycle, one cycle after ``mbist_en``.
``mbist_done`` rises when it finishes and stays high until ``mbist_en`` falls.
``mbist_fail`` is valid while ``mbist_done`` is high. ``mbist_en`` falling
aborts the run and clears the result.

.. list-table:: MBIST fail bits (MBIST_STATUS bit = fail bit + 2)
   :header-rows: 1
   :widths: 30 70

   * - fail bit
     - SRAM
   * - 3 *i*, 3 *i* + 1, 3 *i* + 2 (*i* = 0 to 7)
     - slice *i*: SRAM A (``fakeram_256x128``, ways 0 and 1), SRAM B (ways 2 and
       3), SRAM S (``fakeram7_256x32``, set state)
   * - 24, 25
     - heap ``fakeregfile_64x64`` banks 0 and 1 (levels 5 and 6)
   * - 26 to 29
     - heap ``fakeregfile_32x46`` banks 0 to 3 (level 7)


TAP
---

IEEE 1149.1 TAP, 4-bit instruction register, capture value 0001. Data registers
shift least significant bit first. There is no boundary-scan register.

.. list-table::
   :header-rows: 1
   :widths: 12 18 10 60

   * - code
     - instruction
     - length
     - data register
   * - 0x1
     - IDCODE
     - 32
     - captures 0x14850001. Instruction after reset.
   * - 0x8
     - MBIST_CTRL
     - 2
     - bit 0 run, bit 1 reserved (shifts through, captures 0, not stored).
       Captures the run bit, which is updated at Update-DR and forced to zero in
       Test-Logic-Reset.
   * - 0x9
     - MBIST_STATUS
     - 32
     - capture only: bit 0 done, bit 1 accepted, bits 31:2 fail bits 0 to 29,
       which read zero until done.
   * - 0xF and every other code
     - BYPASS
     - 1
     - captures 0.

Status crosses from the core clock with done and accepted synchronized into
``tck``, so a capture up to 3 TCK cycles after done rises may still read not
done.


Scan and test mode
------------------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - ``scan_in`` / ``scan_out`` bits
     - chain
   * - [2 *i* + 1 : 2 *i*]
     - slice *i*, its two chains (through a clamp on the way out)
   * - 16 to 19
     - top, core clock
   * - 20
     - top, ring clock
   * - 21
     - top, TCK (the TAP controller and instruction register are not scanned)

With ``test_mode`` high, every clock gate is enabled, the reset synchronizers
are bypassed, ``hp_switch_en`` is forced high and ``iso_en`` forced low, so scan
shift can neither switch VDD_HP off nor clamp the slice chains. Chains shift at
100 MHz on all three clocks. No chain crosses between VDD_HP and VDD.


Throughput and its measurement
------------------------------

A slice sustains one completion per two cycles (500 per 1,000 cycles), above a
DDR5-8800 subchannel's line rate of one line per 2.036 cycles.

The workload run of the top and slice benches offers a completion to every
slice in every cycle, with no lookups and ``ch_mwr_ready`` high, in a window of
at least 4,000 cycles that spans an epoch tick and the scrub that follows it. It
prints::

   FIGURE cpl_per_kcycle N

where N is the number of completions accepted per 1,000 cycles by the slowest
slice in the window. The requirement is 500. The same full load across an epoch
tick is the peak workload for power and IR.
