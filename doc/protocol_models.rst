Protocol models
===============

The slice buffer is a write-back cache of metadata, and the channel controller
updates the copy in memory. Two Murphi models check that protocol.
``model/murphi/hpt_channel.m`` models the messages between a slice and its
controller. ``model/murphi/hpt_pipe.m`` models ``slice_pipe`` cycle by cycle
with its tables. Both are kept at the smallest size at which requests collide,
and a message that a state does not expect is an error. The models were written
and run ahead of the pipeline RTL. Their findings are written into the plan,
the interface specification and the design review table (M1 and M2).

What the models check
---------------------

A field is held as its age, the number of updates it is behind the newest
field of its line. Neither the slice nor the controller looks at a field's
value, so this abstraction loses nothing. Unlike a count modulo a small number,
an old field can never look new. It also cut the first message model run from
44 million states to under a million.

The models check these properties in every reachable state:

* Data. Every completion takes the newest field of its line ("stale field
  used"). The newest field of every line is in the buffer, in a pending victim,
  in the write-back queue, or in memory once the controller has written its
  queue ("no field lost"). A clean buffer entry matches the copy below it, so
  that evicting it loses nothing.
* Ownership. While the buffer holds a line, its entry is the newest copy. Below
  the buffer, at most one copy of a line is live (searchable), and a dirty
  buffer entry has none. A lookup that hits returns the newest field, and a
  lookup that misses leaves the newest field to the controller.
* Order. The slice sends the writes of a line oldest first, and the controller
  writes them in order. A write out of order shows up as a clean entry that is
  newer than memory.
* Credits. Queue entries plus reserved credits never exceed the queue depth,
  and the reserved credits equal those held by the completions and walker
  frames in flight. A victim never finds the queue full.
* Deadlock. From every state the channel can return to quiet, with no request
  presented and no queue holding an entry (liveness). In the pipeline model
  quiet also means that no drain frame is requested, and a drain request falls
  only when a walker frame is granted, so a drain frame can always be granted.
  The message model also checks that the slice can always be switched off.
* Drain progress (pipeline model). While a drain frame is requested and the
  walker may start, lookups take at most N frames in a row before the walker
  gets one. A lookup meets at most one drain turn, and it waits no more read
  slots than it could without turns.
* Power-down. No request reaches an isolated slice, and the slice is switched
  off only with no dirty entry, an empty queue and an empty pipeline.

Message model
-------------

``hpt_channel.m`` has two lines in one set of one way, a write-back queue of
two entries, a sent shadow of one entry, up to two completions accepted ahead
of their read slot and a controller queue of two entries. That queue holds
metadata writes and host writes in the order the controller took them. A
completion's read slot and write slot are one step here.

The controller presents completions that carry the field it would forward
(C1), presents lookups, accepts metadata writes whenever its queue has room
(C5), and writes memory in order for each line (C2, C3). The sequencer steps
through tracking, stopping completions, draining, stopping lookups and off.
Each stop latency is an event of unknown length (C4). The walker writes back a
dirty entry in any frame that the walker start rule allows.

Pipeline model
--------------

``hpt_pipe.m`` steps one clock edge at a time. Even cycles are read slots and
odd cycles are write slots. An operation read in cycle 2k writes SRAM, the set
state and the valid bits in cycle 2k+3, and its victims enter the queue in the
same cycle. The model has one set of two ways with one LRU bit, three lines, a
write-back queue of two, a sent shadow of one, the completion input register, a
lookup queue of one with its response register and a controller queue of two.
Each cycle chooses ``mwr_ready``. A walker request can rise in any state and,
as a drain request does, stays up until a walker frame is granted. A scrub
frame is the case of a request raised just before the frame that takes it. With
a separate scrub request chosen in each cycle the model reaches the same
number of states, only more slowly. A lookup goes ahead of a waiting
completion, but two lookup frames never run back to back while a completion
waits. The walker takes only a frame that no lookup or completion claims,
except at a drain turn (see the plan, section ECO 1: drain turn). A counter
counts the lookup frames in a row while a drain frame is requested, and after N
of them the turn holds until the walker takes a frame. While it holds, a read
slot in which the walker can start goes to the walker ahead of a waiting
lookup, and any other slot goes as before. The model uses N = 2 in
place of the design's 56, which keeps the state space small and still puts
lookup frames on both sides of a turn.

For the drain properties the model counts the frames in a row that a drain
frame has lost while the walker could start, which means no completion held or
presented and a free credit for each way. It also counts, for each lookup, the
read slots and the turns that pass from its presentation to its read slot. A
lookup held at the port behind the lookup queue stands in for the second entry
of the RTL's lookup queue.

The model follows the slot schedule of the plan as it stood before the RTL.
The RTL refines that schedule in ways that the model does not follow:

* The completion port is registered, ``cpl_ready`` is an offer made a cycle
  ahead that holds a credit, and up to two taken completions wait in a holding
  queue.
* A completion searches the queue and the shadow in the cycle after its read
  slot. That search also sees the victims that enter the queue in the same
  cycle.
* The queue learns of an accepted metadata write from the registered
  ``mwr_ready`` one cycle later, and the entry stays searchable until then.
* Credits come back in the write slot, not at the tag compare.
* A walker frame needs five free entries, and the shadow has six entries.

Rules found by the models
-------------------------

* Walker start (M1). A walker frame starts only with a free credit for each way
  it may write back. It also needs ``cpl_valid`` low and no completion waiting
  in the slice. It reserves its credits at its read slot and gives back the
  unused ones. Without this rule the channel can hang, and credits can go
  negative (traces 4 and 5).
* Slice enable (M2). ``cfg_enable`` stays high from the fall of
  ``ch_cpl_enable`` until ``iso_en`` rises, through both stop latencies and the
  drain. Otherwise a completion presented during the stop latency is never
  taken, and the walker never ends the drain.
* Shadow count. A shadow entry counts the completions still to do their search
  when the write is accepted, and that includes a completion presented with
  ``cpl_ready`` low (S1). Each completion search counts every entry down. An
  entry is freed at zero, or when a search finds its line. A write that would
  start at zero, or a stale write, keeps no entry. ``mwr_valid`` is low while
  the shadow is full.
* Shadow depth. One entry is free of deadlock once the walker start rule holds,
  so the depth only sets how many write-backs can leave while completions are
  in flight.
* Stale copies. A completion that finds a copy of its line below the buffer
  installs the line, and every copy below then goes stale. The search also
  does this when the completion hits the buffer. A stale queue entry is still
  sent, in order, but no search finds it, and a stale write keeps no shadow
  entry. The models check that at most one live copy of a line remains below
  the buffer, so the queue, the shadow and the victims ahead can be searched
  without priority.
* Bypass. Every read slot, whether of a completion, a lookup or a walker
  frame, takes the whole set result of the operation one frame ahead (tags,
  fields, valid bits, dirty bits and LRU) together with its victims. The
  operation two frames ahead has already written everything, so no other bypass
  is needed. A lookup without the bypass leaves memory correct, because a later
  write-back repairs it, but it can then miss or return an older field. The
  bypass stays so that a hit returns the newest field.
* Lookup search. A lookup searches the set, the victims of the operation ahead
  and the live queue entries. It does not search the shadow. A sent write was
  accepted before the lookup's answer, so the controller performs it before the
  host write (C2).
* Lookup answer. The controller orders a host write in the cycle of
  ``wlk_rsp_valid``, ahead of a metadata write that it accepts in the same
  cycle (C2). The answer must reach the controller within 8 cycles of the
  lookup's read slot. An answer 9 cycles late loses a field (trace 14).
* Controller rules. Forwarding of metadata writes (C1) is enough, and host
  writes need not be forwarded. Dropping C1, C2, C4 or C5 gives a
  counterexample.
* Drain turn. Without it, a lookup in every frame holds off the drain for as
  long as it lasts (trace 15, review finding B6). Completions keep their place
  ahead of the walker and the walker start rule (M1) still holds in the turn
  frame, or credits go negative as in trace 5 (trace 16). A turn that kept
  every lookup out while the walker could not start would starve the lookups
  for as long as the write-back queue stays full (trace 17), so the turn takes
  only a slot that the walker takes.
* Lookup wait during a drain. A held turn can follow a completion frame that
  the alternation rule forced, so a waiting lookup can be passed over in two
  frames in a row, once by the completion and once by the walker. The worst
  wait is then one read slot longer than without turns, and a lookup meets at
  most one turn, which is what the 2 cycles added to the lookup bounds during a
  drain in the interface specification allow for.

Counterexamples
---------------

Each variant drops one rule through the constant ``VARIANT``. The variant must
fail, and each failure becomes a directed bench test. In the traces, cycle 0 is
a read slot, and an operation read in cycle 2k writes in cycle 2k+3. The traces
come from runs with one way. With more ways the same sequences need a full set.
Counts are examples.

.. list-table::
   :header-rows: 1
   :widths: 5 22 25 24 24

   * - trace
     - variant (model)
     - rule dropped
     - failure
     - bench test
   * - 1
     - ``NO_SHADOW`` (both)
     - sent shadow (R2)
     - stale field used
     - completion of a line whose write is accepted between its acceptance and
       its search
   * - 2
     - ``SHADOW_ACCEPTED_ONLY`` (message)
     - the shadow counts a presented completion (S1)
     - stale field used
     - completion presented with ``cpl_ready`` low while its line's write is
       accepted
   * - 3
     - ``WRITES_WAIT_FOR_CPL_READY`` (message)
     - C5 (S3)
     - channel hangs
     - queue full and a completion held off, then ``mwr_ready`` alone
   * - 4
     - ``WALKER_BEFORE_COMPLETION`` (message)
     - walker start (M1)
     - channel hangs
     - scrub pass with a miss stream and ``mwr_ready`` low
   * - 5
     - ``WALKER_BEFORE_COMPLETION`` (pipeline)
     - walker start (M1), cycle level
     - credits negative, then a lost victim
     - as 4, with an assertion that no walker frame starts while
       ``cpl_valid`` is high
   * - 6
     - ``NO_LOOKUP_STOP_WAIT`` (message)
     - lookup stop latency before isolation (C4, S2)
     - lookup presented to an isolated slice
     - power-down while the controller presents lookups for 16 cycles after
       ``ch_wlk_enable`` falls
   * - 7
     - ``NO_FORWARDING`` (message)
     - C1
     - stale field used
     - bench controller with a slow memory write
   * - 8
     - ``UNORDERED_CONTROLLER`` (message)
     - C2
     - clean entry newer than memory
     - two write-backs of one line in flight at the controller
   * - 9
     - ``NO_CREDIT_RESERVATION`` (pipeline)
     - credit reserved at acceptance (R1)
     - write-back queue overflow
     - ``mwr_ready`` low under a miss stream with dirty victims
   * - 10
     - ``NO_SET_BYPASS`` (pipeline)
     - set bypass from the operation ahead
     - stale field used
     - completions of one line at full rate
   * - 11
     - ``NO_VICTIM_BYPASS`` (pipeline)
     - victim bypass from the operation ahead (R2)
     - stale field used
     - X, then a line that evicts X, then X again, back to back
   * - 12
     - ``LOOKUP_WITHOUT_BYPASS`` (pipeline)
     - bypass on lookup read slots
     - lookup misses a line being installed
     - lookup one frame behind a completion of the same line
   * - 13
     - ``WALKER_WITHOUT_BYPASS`` (pipeline)
     - bypass on walker read slots
     - field lost
     - scrub pass while completions hit one line
   * - 14
     - ``LATE_RESPONSE`` (pipeline)
     - lookup answer within 8 cycles of its read slot
     - clean entry newer than memory
     - lookup followed by a completion and a scrub write-back of its line
   * - 15
     - ``NO_DRAIN_TURN`` (pipeline)
     - drain turn
     - drain frame passed over by N + 1 lookup frames in a row
     - drain under a lookup in every cycle and no completion, ending within
       the drain bound
   * - 16
     - ``DRAIN_TURN_BEFORE_COMPLETION`` (pipeline)
     - completions ahead of the walker in a turn
     - credits negative
     - drain turn with a completion presented and exactly the walker's credits
       free
   * - 17
     - ``TURN_BLOCKS_LOOKUPS`` (pipeline)
     - the turn takes only a slot that the walker takes
     - lookup waits past its bound
     - drain turn while the write-back queue is short of entries, with
       lookups in every cycle

The traces, in short:

1. Memory holds X = 100. Completion X is accepted in cycle 0 and reads in cycle
   2 (X = 101, dirty). Completion Y is accepted in cycle 3 and reads in cycle 4,
   with X as its victim, which joins the queue in cycle 7. In cycle 8 the
   controller delivers X with 100 and the slice accepts it. In cycle 9 the
   controller accepts the write of X = 101. In cycle 10, X's read slot misses
   the set, the operation ahead and the queue, and stores 101. With the shadow
   (count 1) it finds 101 and stores 102.
2. The queue is full, its head is X = 180, and memory holds 100. Completion X
   (100) is presented with ``cpl_ready`` low. The controller accepts the write
   of X, ``cpl_ready`` rises a cycle later, and the completion is accepted. A
   shadow that counts only accepted completions frees the entry at once, and
   the slice stores 101 in place of 181.
3. The queue is full and no credit is free. Completion C is presented, and the
   controller holds ``mwr_ready`` low until C is taken. C needs a credit, and a
   credit needs an accepted write, so neither side moves.
4. The queue holds X, completion D is in the input register and C is
   presented. The controller accepts X, so the shadow holds X with count 2.
   After D's read slot the count is 1. A walker frame takes the credit that
   the accepted write freed, and its write-back and D's victim fill the queue.
   C gets no credit, the full shadow keeps ``mwr_valid`` low, and the channel
   hangs.
5. X is accepted in cycle 0 and Y in cycle 3, and Y evicts X. One credit is
   free. In cycle 6 a walker frame starts and reserves that credit, and in
   the same cycle the presented completion is accepted on the registered
   ``cpl_ready``. Three credits are now held for a queue of two, and a later
   victim is lost.
6. The slice is drained and no lookup is queued. The sequencer drops
   ``ch_wlk_enable`` and isolates the slice in the next cycle. A lookup that
   the controller decided while the enable was high arrives afterwards and is
   never answered.
7. X = 101 is written back while no completion is in flight, so no shadow
   entry is kept. Before the controller writes memory, it delivers completion
   X with memory's 100, which misses everywhere. The slice stores 101 in place
   of 102.
8. The walker writes back X = 101, a completion makes X = 102, and the walker
   writes back 102, leaving X clean. The controller writes 102 and then 101.
   Memory now holds 101 while the buffer holds 102 clean, and the eviction
   loses 102.
9. With a queue of two and ``mwr_ready`` low, X is accepted in cycle 0, Y in
   cycle 3 (victim X), X in cycle 5 (victim Y) and Y in cycle 7.
   ``cpl_ready`` followed the queue occupancy alone, which was 0 at the start
   of cycle 7. Victims join the queue in cycles 7, 9 and 11, and the third
   overflows. With credits, ``cpl_ready`` is low in cycle 7. At full size this
   is R1, with 7 of 8 entries in use and three misses.
10. X is accepted in cycles 0 and 3 and reads in cycles 2 and 4. The read in
    cycle 4 comes before the write in cycle 5, so it finds 100 again in place
    of 101.
11. X reads in cycle 2 and Y in cycle 4, with victim X = 101, which joins the
    queue only in cycle 7. X reads again in cycle 6. X is not in the set and
    not yet in the queue, so the read takes memory's 100.
12. Completion X reads in cycle 2 and writes in cycle 5. A lookup of X reads
    the SRAM in cycle 4 and misses, although the slice is installing X = 101.
13. X reads in cycle 2 (101) and again in cycle 4 (102, written in cycle 7). A
    walker frame reads the SRAM in cycle 6, so it sees X = 101 dirty. It
    queues 101 and writes X = 101 clean over 102 in cycle 9.
14. A lookup of X reads in cycle 4 and hits 101. A completion in cycle 6 makes
    X = 102, and a walker frame in cycle 8 queues 102 and leaves X clean. The
    controller accepts the write in cycle 12. The answer reaches the
    controller in cycle 13 with 101, and the host write stores it over 102.
15. No completion is in flight and the queue is empty, so the walker may start.
    Lookups are accepted in cycles 0, 2 and 5, and a drain frame is requested
    from cycle 1. The lookups read in cycles 2, 4 and 6, and the drain frame
    loses all three. With the turn, cycle 6 goes to the walker and the third
    lookup reads in cycle 8. A controller that goes on this way holds the drain
    off for good.
16. Completion X is accepted in cycle 0 and reads in cycle 2, and a drain frame
    is requested from cycle 0. Lookups read in cycles 4 and 6, so cycle 8 is a
    turn, and a completion is presented in cycle 8. The walker takes the turn
    ahead of it and reserves both free credits, and the completion is accepted
    on the registered ``cpl_ready`` in the same cycle. Three credits are now
    held for a queue of two.
17. A drain frame is requested, two lookups read and the count reaches the
    turn. A completion is then accepted and held, and ``mwr_ready`` stays low,
    so the walker cannot start. The next lookup is kept out of every read slot
    by the turn and passes its bound of three slots with no frame given to
    anyone. With the turn limited to slots that the walker takes, the lookup
    reads in the first slot after the completion.

What the models leave out
-------------------------

* Both models leave out decay and epochs, parity, the sampling buffer and the
  forward queue, more than one set, and the age of dirty entries. The walker
  may write back any dirty entry in any frame that it is allowed. They also
  leave out resets in mid-traffic and memory BIST.
* The pipeline model has two ways with one LRU bit, not four with the
  pseudo-LRU tree. It leaves out power-down, and the RTL refinements listed
  under `Pipeline model`_, which the testbench covers. It models host writes
  only to order lookup answers, and a lookup waits while an answer is pending,
  which matters only for answers later than two cycles.
* In the pipeline model a drain request falls only when it is granted. The
  pass over the sets, its restart after a completion and ``cfg_drain_req``
  falling in mid-pass are left out, and N is 2 in place of 56. The model has at
  most two lookups in flight, because its controller queue has two places. It
  therefore also passes with N = 1, and it cannot show the case of the plan in
  which a lookup with one ahead meets two turns when N is 1.
* The message model has one way, takes a completion's two slots as one step
  and treats each stop latency as an event of unknown length.

Running them
------------

The models need the Debian package ``rumur``. ``make model`` generates each
verifier (``rumur --threads 4 --output X.c X.m``), compiles it with
``cc -O2 -mcx16 -o X X.c -lpthread`` and runs it. Any error, a failed
invariant or a violated liveness property fails the target.
``make model-variants`` builds every variant with one thread and no symmetry
reduction, which gives the shortest traces, and fails if any variant finds no
counterexample. Output goes to ``build/model`` unless ``MODEL_BUILD`` says
otherwise. Neither target runs in CI. The models use symmetry reduction over
the lines and run on 4 threads, and the variants run on one.

.. list-table::
   :header-rows: 1

   * - run
     - states
     - time
   * - ``hpt_channel.m``
     - 381,871
     - 5 s
   * - ``hpt_pipe.m``
     - 6,337,870
     - 181 s
   * - 18 variants
     - 536 to 846,853 each
     - 261 s together

We also ran larger sizes once, outside ``make model``, and all of them pass.
The message model ran with three lines (32 s), a queue of three (43 s) and two
shadow entries (6 s). Before the drain turn was added, at 1,807,707 states,
the pipeline model ran with the lookup answer 3 cycles after its read slot as
the RTL gives it (82 s), 8 cycles after it (131 s), with two shadow entries
(80 s), and with one way, a queue of three and ages up to 2 (28 s). With the
drain turn, in the form that cleared the turn in any frame that the walker
did not take, it ran with N = 1 (152 s), and as release 1.0, without the turn
and without the drain invariant (156 s). Those two runs were not repeated with
the turn held until the walker takes a frame.
