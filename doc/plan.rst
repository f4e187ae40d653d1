Fortore-HPT design plan
=======================

Fortore-HPT is the hot-page tracker of a CXL pooled-memory controller, built in
ASAP7 for 1.12 GHz at the slow corner (SS, 0.63 V, 100 C). It keeps a 16-bit
count and epoch for every 64-byte line in the line's ECC spare bits and ranks
4 KB pages by how often they are read, so that an outside migration engine can
move the hottest pages to a faster tier.

The design has two levels. Eight copies of the hardened slice ``hpt_slice``,
one per DDR5 subchannel, sit on the switched rail VDD_HP. The top ``hpt_top``
is always on, on VDD, and holds the spine, the heap of migration candidates and
the control and test logic. The interface specification gives everything that
is seen at the ports and registers. This plan gives the inside.

.. contents::
   :local:
   :depth: 1


Levels
------

.. list-table::
   :header-rows: 1
   :widths: 14 14 8 18 46

   * - level
     - module
     - copies
     - planned instances
     - memories
   * - partition
     - ``hpt_slice``
     - 8
     - 36,000 each
     - 2 x ``fakeram_256x128`` (SRAM A and B), 1 x ``fakeram7_256x32`` (SRAM S)
   * - top
     - ``hpt_top``
     - 1
     - 51,400 of its own (first estimated at 30,000; see Top cells)
     - 2 x ``fakeregfile_64x64``, 4 x ``fakeregfile_32x46``

Instances are placed standard cells, buffers, clock tree and tap cells included
and fill excluded. The sizing parameter is ``SAMPLE_ENTRIES``, the number of
sampling-buffer entries: 40 planned, 8 to 44 accepted. We set it after the first
synthesis so that a placed slice comes nearest 36,000 instances.


Data formats
------------

The line address, page number, metadata field and its update are given in the
interface specification (section Formats). Inside the design:

.. list-table::
   :header-rows: 1
   :widths: 20 10 70

   * - item
     - bits
     - layout
   * - way entry
     - 64
     - [31:0] tag, [47:32] field, [48] field parity, [49] tag parity, [63:50]
       zero. SRAM A holds ways 0 (bits 63:0) and 1 (bits 127:64) of a set,
       SRAM B ways 2 and 3.
   * - set state (SRAM S)
     - 32
     - [3:0] dirty, bit *w* for way *w*. [19:4] dirty-since epochs, bits
       [4 *w* + 7 : 4 *w* + 4] for way *w*. [22:20] tree pseudo-LRU, [30:23]
       zero, [31] parity over bits 30:0.
   * - valid bits
     - 1,024
     - flops, 4 per set, cleared by the slice reset.
   * - write-back entry
     - 58
     - line 40, field 16, in use, live (not made stale by a later copy).
   * - sent shadow entry
     - 59
     - line 40, field 16, valid, count of completions still to search (3).
   * - sampling entry
     - 48
     - page 34, count 12, valid, forward-pending. Flops.
   * - heap entry
     - 46
     - page 34 and count 12, count 0 empty. Bits 63:46 of a 64x64 word are
       zero.

Parity bits are the exclusive OR of the bits they cover, so an all-zero word has
good parity.

Pseudo-LRU. Bit 20 points to the pair that holds the victim (0 ways 0 and 1,
1 ways 2 and 3), bit 21 to the victim within ways 0 and 1, bit 22 to the victim
within ways 2 and 3. A completion's access to a way turns the bits on its path
away from it, and lookups and walker frames leave the bits. A new entry goes to
the lowest invalid way, else to the way the bits point to.


Slice
-----

Units
~~~~~

One module per file, in the order of their difficulty:

1. ``slice_pipe``: slot arbiter, SRAM read, tag compare, field select, decay and
   increment, victim choice, SRAM write and the bypass between frames.
2. ``slice_sample``: the sampling buffer.
3. ``slice_wbq``: the 8-entry write-back queue, its credit counter and its sent
   shadow, behind the metadata-write port.
4. ``slice_scrub``: the scrub and drain walker.
5. ``slice_wlk``: the 2-entry lookup queue and the response register.
6. ``slice_cpl_in`` (completion input register and 2-entry holding queue),
   ``slice_fwd`` (4-entry forward queue), ``slice_valid`` (valid flops),
   ``slice_mbist`` (March C- engine for A, B and S), ``slice_ctrl``
   (configuration inputs, status and event outputs).
7. Wrappers: ``hpt_sram_256x128`` and ``hpt_sram_256x32`` with the BIST input
   multiplexer, ``hpt_clock_gate``, ``hpt_sync``, ``hpt_reset_sync``.

The top gates the slice clock, so the slice has no clock gate of its own.

Slot schedule
~~~~~~~~~~~~~

The SRAMs are single-port and every completion is a read-modify-write. The
pipeline therefore runs in frames of two cycles, a read slot and then a write
slot. An operation is chosen in the cycle before its read slot, compares tags in
the cycle after it, selects its field and victim in the next one, and writes in
the write slot after that.

- A completion reads A, B, S and the valid flops of its set in a read slot, and
  writes the SRAM that holds the changed way, and S, in the write slot of the
  next frame. It takes the epoch as it stands at its read slot.
- Every read slot, of a completion, a lookup or a walker frame, takes from the
  operation one frame ahead its whole set result (tags, fields, valid, dirty and
  LRU bits) and its victim by bypass, since that operation writes one cycle
  after the read. The operation two frames ahead has already written the SRAMs,
  the valid flops and the queue, so no other bypass is needed. A stream of
  completions to one line thus still runs at one per two cycles.
- A lookup takes a read slot and no write slot. It has priority over a waiting
  completion, but two lookup frames never follow each other while a completion
  waits.
- Scrub and drain frames take only frames that nothing else claims (see
  Credits), so they never cost a completion a slot.

Hit, miss and victims
~~~~~~~~~~~~~~~~~~~~~

On a hit, in the set as read or as bypassed from the operation ahead, the
buffered field is the newest and is updated in place. On a miss the field comes
from the victim of the operation ahead, the write-back queue or its sent shadow
when one of them holds the line, and otherwise from the completion. At most one
copy of a line outside the buffer is live, so these three are combined without
priority. A completion that takes a queued or sent copy installs the line and
makes that copy stale. A stale queue entry is still sent, in order, but is never
found again.

The new entry goes to a way as the pseudo-LRU section above says, and a dirty
victim enters the write-back queue in the write slot. Every updated entry is
dirty. A clean entry that becomes dirty takes the current epoch as its
dirty-since epoch, and a dirty one keeps its own.

Credits
~~~~~~~

A completion reserves a write-back entry when it is accepted. In its write slot
the entry is given back if the completion hit or its victim was clean or
invalid, and otherwise becomes the victim's queue entry, which is free again
when the controller accepts that write. Without reservation, three completions
accepted while the queue is nearly full would all find dirty victims and lose
fields, because a victim only reaches the queue in its write slot.

The reservation is made a cycle ahead. ``cpl_ready`` is a registered offer for
the next edge, and each offer holds an entry that comes back two edges later if
no completion was taken. An idle slice therefore shows 6 free entries of 8, and
``cpl_ready`` is low while none is free.

A walker frame can write back all four ways of a set. It starts only with at
least five free entries (four for its write-backs and one that the port may
reserve in the same cycle), with no completion in the holding queue or the port
register, none presented at the last edge and no lookup waiting. It returns the
unused entries in its write slot. The protocol models showed why the condition
on completions is needed. Without it the walker can take the entry that a sent
write freed for a waiting completion. At the message level the channel then
hangs with the shadow full, and at the cycle level the frame and a completion
accepted on the registered ``cpl_ready`` take the same entry, so a later victim
finds the queue full.

Sent shadow
~~~~~~~~~~~

A metadata write leaves the queue when the controller accepts it, but stays
searchable in a shadow until every completion that may carry the field memory
held before the write has been searched. Without the shadow such a completion
would miss the queue and use that stale field. This includes a completion held
at the port by ``cpl_ready`` low, which the write's acceptance itself can free.

- The queue learns of a transfer from the registered ``mwr_ready`` a cycle
  later, and the entry stays searchable in the queue until then.
- A shadow entry is loaded with the number of completions still to be searched:
  those in the port register and the holding queue, the one in its read slot,
  and one presented at the acceptance edge but not taken. An entry that would
  load zero, or a stale write, is not kept.
- A completion is searched against the queue and the shadow in the cycle after
  its read slot. Each search counts every live entry down, and an entry is
  freed at zero or when the search finds its line.
- ``mwr_valid`` rises only while the shadow has room for the write beside one
  still being entered, so it can stay low with entries queued.
- Lookups do not search the shadow. A sent write was accepted before the
  lookup's answer, so the controller performs it before the host write (rule
  C2 of the interface specification) and a miss is correct.

The shadow has six entries. The protocol models found a single entry free of
deadlock once the walker start rule above holds, so the depth only sets how
many write-backs can leave while completions are in flight.

Write lookups
~~~~~~~~~~~~~

A lookup reads the set in a read slot and searches it (with the bypass), the
victim of the operation ahead and the write-back queue. It answers hit with the
newest field or miss, changes no state and needs no write slot. The 7-cycle
bound fixes the depth of the tag path. The schedule, from the acceptance edge:

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - cycle
     - step
   * - edge 0
     - the request is taken into the port register
   * - 1 or 2
     - the next issue cycle: the lookup is chosen and its line registered
   * - 2 or 3
     - read slot: SRAM address and enable, valid flops
   * - 3 or 4
     - 4-way tag compare on the SRAM output, queue search and the bypass from
       the operation ahead
   * - 4 or 5
     - field select into the response register
   * - 5 or 6
     - ``wlk_rsp_valid`` high

The response comes in cycle 6 at the latest, one cycle inside the bound, and in
cycle 9 with one lookup ahead. The tag compare works on the SRAM output
directly, so SRAM clock-to-output (218 ps typical, with a 10% derate for a
typical-only view, an estimate) stands in the compare path. A register there
would take the one spare cycle of the bound.

The answer must reach the controller at most 8 cycles after the lookup's read
slot, which the protocol models found. A later answer can arrive after a scrub
has written back a newer field of the line and marked it clean. The host write
would then store the older answered field over it, and the newer one would be
lost at eviction. The design answers 3 cycles after the read slot.

Scrub
~~~~~

After each epoch tick the walker makes a pass of 256 frames, one a set, in free
frames. Every valid way that has been dirty since before the previous epoch
(dirty-since age of 2 or more, mod 16) is written back and marked clean. A pass
starts wherever the set pointer stands, and a tick during a pass starts a full
pass again from there, so no set is skipped when passes run late. A completion
is never delayed by the walker, so a bench that offers completions above line
rate delays the pass but never the completions. The bound on a pass at line
rate is derived below.

Drain
~~~~~

The drain pass and the conditions for ``sts_drained`` are given in the
interface specification (section Drain). The walker runs it with the scrub's
set pointer and frames, writing back every dirty way whatever its age. Ticks do
not restart a drain pass.

Parity
~~~~~~

A way whose tag or field parity is wrong is treated as invalid, its dirty data
is dropped, and ``evt_parity`` pulses, once for an operation however many errors
it found. A wrong set state word with any valid way makes all ways of the set
invalid. The set state of a set with no valid way is taken as zero and not
checked, because power-up and MBIST leave S undefined. Words taken by bypass
were built by the write slot and are not checked.

Protocol with the channel controller
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The buffer is a write-back cache of metadata whose copy in memory the channel
controller updates. The rules assumed of the controller are given in the
interface specification. Two Murphi models check the credits, shadow and
bypasses above under those rules: one of the messages between a slice and its
controller, and one of ``slice_pipe`` cycle by cycle on the planned slot
schedule. The RTL's own slot timing (the registered completion port with its
two-entry holding queue, the queue search one cycle after the read slot,
credits returned in the write slot) is not modelled and is covered by the bench
alone. The document Protocol models gives their sizes, results and what they
leave out. The walker start
rule, the shadow count, the lookup answer deadline and the order of a host write
against a metadata write accepted in the cycle of its answer came from them.

Sampling buffer
~~~~~~~~~~~~~~~

The sampling buffer is the wire-bound cluster of the design: a 34-bit match over
all entries, a saturating merge and a least-count search, all at 66%
utilization. We spread it over the two cycles of a frame, match in the first
and merge or replace in the second, with a bypass so that an update two cycles
later to the same page merges into the same entry. The replacement candidate is
kept in a register. Groups of five entries are searched a cycle ahead on the
state they will have, and the entries that change in between are searched again
from their next state, so that no cycle holds both the full compare tree and the
merge and the choice is still exact. Halving on the tick and the
forward-pending marks follow the interface specification.

An update from the compare stage is merged at the end of the second cycle after
it arrives. A tick takes effect one cycle after it arrives, or two when an
update arrived with it, because the victim search of that update's merge could
not see the halving. Updates that arrive in the tick's cycle or the cycle
before are therefore merged after the halving. The threshold is held from the
tick until the marks are made. A walker hands the lowest pending entry to the
forward queue, at most one per cycle, while the queue has room, and never in the
cycle after an update. The count handed over is the count at the start of that
cycle.


Top
---

Merge spine
~~~~~~~~~~~

One ``top_fwd_merge`` node stands in the spine at each slice column. Node *c*
(0 to 3) merges slice *c* (north), slice *c* + 4 (south) and the output of node
*c* + 1 from the east, round robin with the north input first after reset.
Each input has a two-entry buffer whose ready comes from a flop, so one input
alone still moves at one beat per cycle. Node 3 has no east input. Node 0 feeds
the heap's 4-entry insert queue. The spine therefore carries one 48-bit
forward bus (page, count, valid, ready) and not eight.

Heap
~~~~

``top_heap`` is a 255-entry min-heap of eight levels. Levels 0 to 4 (31
entries) are flops. Levels 5 to 7 are in the two-port register files:

.. list-table::
   :header-rows: 1
   :widths: 12 12 30 46

   * - level
     - entries
     - memory
     - word of entry *j* of the level
   * - 5
     - 32
     - ``fakeregfile_64x64`` banks 0 and 1
     - bank *j* mod 2, word 32 + *j* / 2
   * - 6
     - 64
     - ``fakeregfile_64x64`` banks 0 and 1
     - bank *j* mod 2, word *j* / 2
   * - 7
     - 128
     - ``fakeregfile_32x46`` banks 0 to 3
     - bank *j* mod 4, word *j* / 4

The two children of a node always lie in two different banks and are read in
one cycle. An insert replaces the root and sifts down, top-down only. Each level
is a pipeline stage of two cycles: read the children, then compare and write the
parent. The root comparison for a drop is done on the flop root before the
insert enters the pipeline, so a drop takes one cycle and the next candidate can
follow at once.

One insert is taken every 4 cycles. Two inserts are then always two levels
apart, no bank port is used twice in a cycle, and levels 5 and 6, which share
banks, are never read together. Each level compares its read address with the
write of the insert ahead and takes the write data when they match. Without this,
an insert that reads a node in the cycle the insert ahead writes it would get
the old word and lose a page.

The register files have no reset. After core reset, and when MBIST gives the
memories back, a clear writes zero to words 0 to 47 of both 64x64 banks and
words 0 to 31 of the four 32x46 banks in parallel, in 48 cycles, and zeroes the
flop levels. Inserts and drains wait while MBIST holds the memories and during
the clear. A drain cut by MBIST goes on afterwards on the cleared heap.

The heap does not search for duplicates, because a search over 255 entries
would double the top. The interface specification states the resulting bound.

Migration port
~~~~~~~~~~~~~~

``top_mig`` starts a drain one cycle after the request is taken. The heap then
stops taking candidates, waits until its pipeline is empty, reads the slots in
index order at 2 cycles a slot, passes the non-empty ones on, writes zero behind
them and ends with the end marker. It takes candidates again once the end
marker has left it for the port. The port's outputs come from a two-entry
output register, so the port keeps full rate with its outputs straight from
flops. ``mig_req_ready`` stays low until the engine has taken the end marker.

Ring and registers
~~~~~~~~~~~~~~~~~~

Nine ``top_ring_node`` instances (one for the top, one for each slice) form the
ring on ``ring_clk``. The registers of ``top_regs`` live in the core domain.
Each node reaches them by a 4-phase request and acknowledge handshake. The
ring-side request registers have no reset and are stable while the request is
high. The slice counters are fed from the clamped event pulses.

Other units
~~~~~~~~~~~

- ``top_epoch``: epoch length register, 4-bit epoch and its one-cycle tick,
  broadcast to the slices through the spine.
- ``top_supply_seq``: the supply sequencer.
- ``hpt_clamp``: the isolation clamp, AND-type for outputs idle at 0 and
  OR-type for those idle at 1, one kit cell per bit, on every slice output.
- ``top_tap``: the IEEE 1149.1 TAP.
- ``top_mbist``: the controller of all 30 SRAMs and the engine for the six heap
  register files.
- Reset synchronizers for the three domains and one slice clock gate per slice.


Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 10 12 14 12 52

   * - clock
     - port
     - functional
     - scan shift
     - contents
   * - core
     - ``core_clk``
     - 0.892857 ns
     - 10 ns
     - slices, heap, spine, registers, sequencer, epoch, MBIST
   * - ring
     - ``ring_clk``
     - 5 ns
     - 10 ns
     - ring transport
   * - TCK
     - ``tck``
     - 20 ns
     - 10 ns
     - TAP

The three clocks are asynchronous to each other and none is divided. The ring
and TCK cross into the core domain by handshakes, ``hp_power_good`` by a
two-flop synchronizer, and each reset by a reset synchronizer. ASAP7 scan flops
have no asynchronous reset, so every flop has a synchronous one. The TAP
controller state, the instruction register, the MBIST run bit and the TDO
register are the exception: they are not scanned, use flops with an asynchronous reset on
``trst_n``, and so reset without TCK as the standard requires. The MBIST run request is gated by
Test-Logic-Reset before it is synchronized into the core domain. Every clock
gate is enabled while its domain's reset is asserted, so the synchronous reset
reaches the flops behind a closed gate.

What each reset does alone is given in the interface specification (section
Resets).


Modes
-----

.. list-table::
   :header-rows: 1
   :widths: 14 8 8 70

   * - mode
     - top
     - slice
     - held by case analysis
   * - ``func``
     - yes
     - yes
     - ``scan_en`` 0, ``test_mode`` 0
   * - ``slices_off``
     - yes
     - no
     - as ``func``, with ``iso_en`` 1
   * - ``scan_shift``
     - yes
     - yes
     - ``scan_en`` 1, ``test_mode`` 1, hence ``hp_switch_en`` 1 and ``iso_en`` 0
   * - ``mbist``
     - yes
     - yes
     - ``scan_en`` 0, ``test_mode`` 0, BIST select 1


Switched domain and sequencer
-----------------------------

- The top, the spine, the channels, the edge strips and the west column are on
  VDD and VSS. The eight slices are on VDD_HP and VSS. Both rails have the same
  voltage, so there are no level shifters.
- Every slice output reaches top logic or a top port through an ``hpt_clamp``
  placed in a VDD region and enabled by ``iso_en``. Ring nodes live in the top,
  and no scan chain crosses rails.
- The sequencer states, the order and cycle counts of the power-down and
  power-up steps and the error handling are given in the interface
  specification (section Supply sequencer). Power-down first stops and waits
  out the completions, then drains, then stops and waits out the lookups, and
  isolates only then. After each stop latency the sequencer waits for 8 cycles
  in a row without a request presented and only then reads the slice status,
  because a presented request reaches that status through the slice's port
  register, its status register, the clamp and the sequencer's input register.
  The drained status must read high for 8 cycles in a row.
- With ``test_mode`` high, gates after the sequencer's flops force
  ``hp_switch_en`` high and ``iso_en`` low, so the shifted bits in the
  sequencer can neither switch VDD_HP off nor clamp the slice chains.
- ``upf/hpt_top.upf`` states the domains, the supplies, the clamps as isolation
  with their clamp values and the power states. Sign-off does not read it. Our
  own checks cover it: a netlist trace that every slice output passes a clamp
  on VDD, and a four-state power-cycle simulation in which no top output is
  unknown while the slices are off.


Test
----

- Full scan, except the TAP controller and instruction register. Each slice has
  two chains with their own top ports. The top has four core-clock chains, one
  ring-clock chain and one TCK chain, 22 in all. Chains are stitched by location
  within one clock domain and one rail.
- Shift runs at 100 MHz on all three clocks. ``test_mode`` enables every clock
  gate and bypasses the reset synchronizers. Clock gates are
  ``ICGx1_ASAP7_75t_R`` behind ``hpt_clock_gate``.
- MBIST runs March C- (10 operations a word) on all 30 SRAMs at the core clock.
  Each slice has its own engine for A, B and S. ``top_mbist`` starts them,
  collects their results and runs the six heap register files itself. A run
  takes about 2,560 cycles, set by the 256-word SRAMs. It is accepted only in
  test hold, and leaving test hold stops it at once. Since it leaves the
  memories undefined, the slices are reset on leaving test hold and the heap
  clears after every run.


Floorplan
---------

The die is about 2:1. Its width is the west column, four slices and three
channels. Its height is two slice rows, the spine between them and an edge strip
outside each row.

- Slices 0 to 3 stand along the north edge, placed R0 with their channel pins on
  their north edge. Slices 4 to 7 stand along the south edge, placed MX, with
  slice *i* + 4 under slice *i*. Slices 0 and 4 are at the west end.
- The edge strips (VDD) between each slice row and the die edge hold the channel
  input buffers, the output clamps and their port buffers. Each channel's ports
  stand on the north or south edge over their own slice, in slice order.
- The spine (VDD) holds the merge nodes, the ring nodes, the inner clamps and the
  slice clock gates, under a row of VDD and VSS bumps. Each slice's spine-side
  pins face it.
- The channels between slices are 12 um at most and hold only routing, VDD
  straps and repeaters.
- The west column holds the heap and its six register files, the migration
  port, the ring ends, the TAP, the MBIST controller, the sequencer and the epoch
  timer. Ring, TAP, supply-control, migration and scan ports stand on the west
  edge.
- Inside the slice, the two 256x128 SRAMs stand at the west and east sides with
  their pins facing the centre (the west one MY), the 256x32 beside the pipeline
  and the pipeline between the SRAMs. The sampling buffer is compact at the
  centre near the spine edge, and the channel logic is near the outer edge.
- Slice signals use M2 to M6, with the slice's power pins on M6. Top signals use
  M2 to M7. M8 and M9 carry power only.
- Power: M8 and M9 meshes, VDD_HP and VSS over the slices, VDD and VSS over the
  spine and the west column, each grid within its own region. Bumps stand at a
  50 um pitch, and the IR analysis is fed at the bumps.


Clocking
--------

The three clocks enter on the west edge. The core tree runs from the west
column along the spine to the top's registers, to the eight slice clock gates
and through them to the slice clock pins. Each slice has its own tree from its
pin. The top's tree is balanced against the slice's insertion delay from its
timing view, and the SRAMs sit on the register tree. The ring and TCK trees stay
in the west column and the spine.

The top's tree is balanced so that the slice's registers, behind the slice's
own insertion delay (133 ps at the slow corner, 83 ps at the fast one), land at
the mean of the top's registers. The slice clock pin therefore sees the clock
130 to 144 ps before that mean at the slow corner and 80 to 96 ps before it at
the fast one, and the slice's registers land within -13 to +3 ps of it. The
slice's port budgets count from the mean arrival at its own registers, so they
hold at every corner. The plan's first estimate, the pin 150 ps after the mean,
gave about 6,600 hold buffers in a trial and was dropped.

Every channel input goes straight into a flop and every channel output comes
straight from one. The exception is ``mwr_ready``, which also drives the 2:1
select between two entries read ahead for the metadata-write output register,
so that writes can leave at one per cycle. It has 426 ps inside the slice for
that multiplexer (see Derived budgets). Signals between the slice and the top
(forward bus, status, events, configuration, epoch, reset and MBIST) are
registered on both sides.


Derived sizes and margins
-------------------------

Slice area
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 12 26

   * - memory
     - width (um)
     - height (um)
     - count
     - area (um2)
   * - ``fakeram_256x128``
     - 16.72
     - 84.0
     - 2
     - 2,808.96
   * - ``fakeram7_256x32``
     - 8.36
     - 42.0
     - 1
     - 351.12
   * - slice total
     -
     -
     - 3
     - 3,160.08

With about 3,700 um2 of cells (below), the slice takes (3,160 + 3,700) / 0.66 =
10,394 um2 at 66% utilization, a square of 102 x 102 um. The two 84 um SRAMs
fit its height with 18 um to spare, and leave 68.6 um of width between them for
the pipeline.

Cell estimate
~~~~~~~~~~~~~

This is a first estimate, to be replaced after the first synthesis. The flops
of one slice at ``SAMPLE_ENTRIES`` = 40:

.. list-table::
   :header-rows: 1
   :widths: 50 20

   * - group
     - flops
   * - valid bits
     - 1,024
   * - sampling buffer, 40 x 48
     - 1,920
   * - write-back queue 8 x 58 and shadow 6 x 59
     - 818
   * - pipeline stage registers and bypass
     - 600
   * - forward queue, 4 x 46
     - 184
   * - lookup queue and response
     - 100
   * - walker, BIST engine, control, status and events
     - 200
   * - total
     - about 4,800

With their scan multiplexing, the 40 x 34-bit match and the least-count search,
the combinational cells, the clock tree and the taps, we keep the planned
36,000 instances at about 0.10 um2 each, which gives the 3,700 um2 above. Each
sampling entry costs about 300 instances (its flops, match, merge and share of
the least-count search), which is how ``SAMPLE_ENTRIES`` moves the size. The
top's own cells, sized below, and its six register files (876.8 um2) take a
small part of the west column and the spine.

Top cells
~~~~~~~~~

The top's 30,000 instances were an estimate, made without a breakdown by unit.
The build of 7a85e12 has 35,093 cells in the top's synthesized netlist and
42,578 own cells after routing, or 51,383 with its 8,805 taps and end caps. Both
levels count instances the same way, with taps and end caps as defined under
Levels, so the slice stands at 35,795 against 36,000 and the top at 51,383
against 30,000. The function is the one planned, and nothing was added or left
out to move the count. The estimate was low, so the plan now takes 51,400
placed instances for the top, within 1,000, as the sum of the units below with
the cells that layout adds. The layout check holds the top to that figure.

The table was produced by ``scripts/cell_count.py`` from the top's synthesized
netlist (``1_synth.v``) and routed DEF (``6_final.def``) of the build of
7a85e12, with its five synchronizer rows added up. Synthesis keeps the names of
registers and instantiated cells and leaves the other logic unnamed. The script
counts an unnamed cell with the unit whose registers it feeds, or with the unit
that drives it when it feeds none. Logic between two units therefore stands with
the receiving one. Part of the counter read multiplexers of ``top_regs``, for
example, is counted with the ring nodes whose response registers it loads.

.. list-table::
   :header-rows: 1
   :widths: 18 7 9 10 9 47

   * - unit
     - copies
     - registers
     - synthesized
     - routed
     - size follows from
   * - ``u_regs``
     - 1
     - 1,986
     - 10,445
     - 10,791
     - 58 saturating 32-bit counters (seven a slice, ``HEAP_INSERTS`` and
       ``HEAP_DROPS``), each with its incrementer and all-ones detect, hold
       1,856 of the flops. The writable words and the registered events and
       status hold the other 130.
   * - ``u_heap``
     - 1
     - 2,622
     - 10,439
     - 10,764
     - Levels 0 to 4 in flops (31 x 46 = 1,426), the value of each of the 7
       stages (322), both children of the four stages whose children are flops
       (368) and the insert queue (184). The logic selects children in the flop
       levels, compares counts in each stage, drives the register-file ports
       and reads the flop levels for a drain.
   * - ``u_ring_*``
     - 8
     - 1,784
     - 7,029
     - 6,995
     - 223 flops a node: head and skid stages of the 48-bit packet (98), the
       request (46), the response on each side of the crossing (66), the
       handshake and three synchronizers (13). Part of the counter read
       multiplexers is counted here.
   * - ``u_ring_top``
     - 1
     - 223
     - 890
     - 889
     - The same node, with the read multiplexer of the ten top words.
   * - ``u_merge_*``
     - 4
     - 1,050
     - 3,383
     - 3,389
     - A two-entry buffer of 46 bits on each input, three inputs at nodes 0 to
       2 (276 flops each) and two at node 3 (184), the round-robin grant and the
       output select.
   * - ``u_clamp_channel_*``
     - 8
     - 0
     - 620
     - 616
     - One kit gate for each of the 77 channel output bits.
   * - ``u_clamp_spine_*``
     - 8
     - 0
     - 490
     - 490
     - One gate for each of the 61 spine bits (forward bus, drained status,
       events, MBIST result and scan outputs).
   * - ``u_clamp_status_*``
     - 8
     - 0
     - 17
     - 16
     - The two idle bits.
   * - ``u_mbist``
     - 1
     - 62
     - 530
     - 533
     - March C- for the six register files, with a compare of 312 read bits
       (2 x 64 + 4 x 46), and the 30 fail bits.
   * - ``u_mig``
     - 1
     - 99
     - 388
     - 376
     - The two-entry output register of 47-bit beats (94 flops).
   * - ``u_supply_seq``
     - 1
     - 53
     - 309
     - 290
     - The step state, a 13-bit step counter that reaches
       ``POWER_UP_TIMEOUT``, and the registered channel valids (16) and slice
       status.
   * - ``u_epoch``
     - 1
     - 37
     - 300
     - 296
     - A 32-bit count against ``EPOCH_LEN``, the 4-bit epoch and the tick.
   * - ``u_tap``
     - 1
     - 47
     - 210
     - 208
     - Controller, instruction register, 32-bit data register and MBIST run
       bit.
   * - synchronizers
     - 5
     - 12
     - 27
     - 27
     - Reset synchronizers of the three clocks, MBIST run and status.
   * - ``u_slice_cg_*``
     - 8
     - 0
     - 9
     - 10
     - One clock gate a slice and their common enable.
   * - no unit reached
     -
     -
     - 7
     - 0
     - Ties of the top's scan outputs, which layout stitches.
   * - units
     -
     - 7,975
     - 35,093
     - 35,690
     -
   * - port buffers
     -
     -
     -
     - 1,611
     - One on nearly every one of the 1,632 port bits.
   * - repair buffers
     -
     -
     -
     - 4,890
     - Buffers and inverters of setup, slew and hold repair (1,293 for hold).
   * - clock tree
     -
     -
     -
     - 387
     -
   * - own cells
     -
     -
     - 35,093
     - 42,578
     -
   * - taps and end caps
     -
     -
     -
     - 8,805
     -
   * - placed instances
     -
     -
     -
     - 51,383
     - The corrected plan is 51,400 (first estimate 30,000).

The counters and the ring nodes make most of the difference. The interface
defines the slice counters as 32-bit and saturating and keeps them in the top, so
that they hold their values while the slices are off, and that gives 1,792
counter flops before any logic. Each of the nine ring nodes registers a packet
twice on the ring side and a request and a response on each side of its
crossing. Layout then adds 6,888 cells that synthesis does not see, and the
units grow by 597 cells, mostly the 312 tie cells of the heap's register-file
inputs and logic that timing repair restructured. Of the 8,805 taps and end
caps, 7,040 are end caps, two on each of the row pieces that the slices and
register files cut the top's rows into, and 1,765 are taps at the 25 um tap
distance. They follow from the floorplan, not from the logic.

The own cells and taps take 6,492 um2, which is the routed top's design area of
107,519 um2 (from its final report in the build) less the eight slices
(100,150 um2) and the register files (876.8 um2). That is 18% of the 36,117 um2
that the slices leave of the frozen outline, so the top still fits its west
column, spine, edge strips and channels.

Die outline
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - dimension
     - derivation
   * - width 480 um
     - west column 36 + 4 slices x 102 + 3 channels x 12
   * - height 238 um
     - 2 slices x 102 + spine 24 + 2 edge strips x 5
   * - ratio 2.02
     - 480 / 238
   * - area 114,240 um2
     - 480 x 238

Pins and tracks. A slice has 176 channel pins on its outer edge (0.58 um a pin
along 102 um) and 91 spine-side pins. The top has 178 ports per channel, with
the two enables. Along the spine run the forward bus (48), the ring (50), the
broadcast configuration and epoch (about 22), the slice status, event and BIST
returns (14 a slice, 112) and the slice scan chains (4 a slice, 32): about 265
tracks, against about 875 on the horizontal M4 and M6 layers (48 and 64 nm
pitch) across the 24 um of the spine.

Derived budgets
~~~~~~~~~~~~~~~

The core period is 892.857 ps with 27 ps of setup uncertainty and 5% on-chip
variation. A channel port at 400 ps leaves about 465 ps inside the die. The edge
strip's buffer, clamp and wire take about 40 ps of it.

The top's clock tree is balanced against the slice's insertion delay, which it
reads from the clock tree path of the slice's timing view. The slice clock pin
therefore sees the clock early, and the slice's registers land at the mean of
the top's own registers. On the routed top we measure the slice clock pin
130 to 144 ps before that mean at the slow corner and 80 to 96 ps before it at
the fast corner. The routed slice's own registers are on average 133 ps and
83 ps behind its pin, so they land between 13 ps before and 3 ps after the
top's mean. The top's port budgets count from the mean of its own registers, so
the slice's budgets count from the mean of the slice's registers, which is the
same point in time at every corner to within those few picoseconds.

.. list-table::
   :header-rows: 1
   :widths: 26 22 52

   * - slice pins
     - budget from the slice's mean
     - left inside the slice
   * - channel inputs
     - arrive 440 ps (400 + 40)
     - 892.857 - 440 - 27 = 426 ps to the first flop
   * - lookup inputs
     - arrive 400 ps (360 + 40)
     - 466 ps
   * - channel outputs
     - leave 440 ps before the edge
     - 892.857 - 440 - 27 = 426 ps for clock-to-output and wire
   * - lookup outputs
     - leave 490 ps before the edge (450 + 40)
     - 376 ps
   * - spine-side pins
     - half a period, 446 ps, each way
     - both sides registered, each side gets half less its skew
   * - every input, earliest
     - 20 ps before the mean
     - hold margin for the top's derates

The top times a slice input from its reference register, with 5% derates on
the separate branches of its tree to that register and to the slice pin. At the
fast corner that brings an input up to about 20 ps ahead of the slice's mean, so
the slice holds its inputs from 20 ps before it. Without that margin,
``mwr_ready`` missed hold at the top by 0.3 ps, and the top could not add delay
because the same input is its tightest setup path.

The lookup outputs are the tightest, so they come from flops next to their pins.

IR drop
~~~~~~~

Static IR is at most 3% at 1.25 times peak power, which is 2.4% at peak since
static drop scales with current. The drops of the two levels add, so we give
0.6% to the slice (from its M6 pins to its cells) and 1.8% to the top (from the
bumps to its cells and to the slice pins): 0.6% + 1.8% = 2.4% at peak, and
1.25 x 2.4% = 3.0%. At 0.63 V that is 3.8 mV for the slice and 11.3 mV for the
top. For the analysis the SRAMs count 3.0 mW per 256x128, 1.0 mW per 256x32 and
0.8 mW per register file: 7.0 mW a slice and 4.8 mW in the top. The peak
workload is a completion to every slice in every cycle, with no lookups, across
an epoch tick, because at full completion rate no read slot is spare.

The top's analysis is fed at the bumps, not over every M9 strap. The bump
array is 11 by 5 at a 50 um pitch, centred on the die, with supply and ground
bumps alternating. A supply bump takes the rail under it: VDD_HP over the slice
rows (16 bumps) and VDD over the spine and the west column (9), with 30 VSS
bumps. The column over the west column and the spine row take the opposite
phase, so that VDD bumps stand beside the heap's level-7 register files, and
the slice column next to the west column grounds rows 1 and 3. Beyond the ends
of the register-file stack the west column's M8 and M9 supply tracks carry VSS
too, which doubles the mesh on the end banks' ground path to the bumps of rows
0 and 4.
Each 16 um pad feeds the M9 straps of its net under it, at points 2 um apart
along each strap. ``scripts/bump_map.py`` writes these points from the routed
mesh into the top's sign-off configuration. The slice is fed over its M6
supply pins.

Scrub bound
~~~~~~~~~~~

A DDR5-8800 subchannel moves one 64-byte line every 2.036 core cycles.
Completions and lookups together therefore leave at least one frame idle in
any 57 in a row, and a pass of 256 sets ends within 256 x 57 x 2 = 29,184
cycles of the tick.
The shortest epoch is 65,536 cycles, so a pass at line rate ends in less than
half an epoch.

Other margins
~~~~~~~~~~~~~

- Lookup: 7 cycles is 6.25 ns, with one cycle spare in the schedule above.
- Heap: at most 8 x 40 = 320 candidates a tick, taken in 1,280 cycles at one
  per 4 cycles, against an epoch of at least 65,536.
- Drain at power-down: one pass of 256 frames. A walker frame starts only with
  five free write-back entries and holds four of them until its write slot,
  and an idle slice shows 6 free of 8 (see Credits). Only one walker frame is
  therefore in flight, and the next one starts in the third issue slot after
  it, 6 cycles later. An earlier form of this margin gave 512 cycles, a walker
  frame in every frame, which the credit rule does not allow. A frame that finds two or more dirty ways also waits
  until all but one of its write-backs have been accepted. With ``mwr_ready``
  high a set costs 6 cycles with at most one dirty way, 8 with two and 10
  with three or four, and the pass takes

  T = 6 x n01 + 8 x n2 + 10 x n34 + 2 cycles

  from ``cfg_drain_req`` to ``sts_drained``, where n01, n2 and n34 count the
  sets by their dirty ways. That is 1,538 cycles for a clean buffer and about
  2,565 with three or four dirty ways in every set. A controller that holds
  ``mwr_ready`` low adds its stalls, and the pass cannot end before all its
  write-backs have left: 1,024 write-backs taken one per 25 cycles need
  25,600 cycles, within the drain bound of the interface specification
  (section Drain). ``sts_drained`` also waits for the forward queue and the
  sampling buffer's pending pages. After a tick these are at most 320
  candidates, which the heap takes in 1,280 cycles, inside the pass, after
  at most one migration drain that holds its inserts (section ECO 1, Bounds
  at N = 56). With lookups at line rate the pass takes at most 256 x 57 x 2 = 29,184 cycles,
  29,248 with the first frame's credits and the pipeline (section ECO 1:
  drain turn).
- Power-down adds 34 cycles to the slowest slice's pass between the falls of
  ``ch_cpl_enable`` and ``ch_wlk_enable``: 25 up to the request (the stop
  latency, 8 quiet cycles and the status registers), 1 for the sequencer's
  input register and 8 for the drained status to hold. A completion
  presented late in the stop latency delays the request but does not restart
  the pass, because the request waits for every slice to be idle. The bench
  measures 1,636 to 2,775 cycles where no lookup comes during the drain
  (1,636 in the write-back test, with 240 clean sets and 16 of four dirty
  ways: 1,602 + 34), and up to 3,434 where its controllers go on presenting
  lookups until ``ch_wlk_enable`` falls. The time above the expression is
  time in which ``mwr_ready`` was low or a lookup took the frame. These figures
  came from a one-slice drain bench and a monitor bound into the top's bench,
  run on release 1.1's RTL and kept out of the repository.
- Heap drain: 255 slots at 2 cycles each, about 514 cycles from the request to
  the end marker without back-pressure.
- Epoch wrap: 16 shortest epochs are 0.94 ms.
- Scan: about 2,400 flops a slice chain, 24 us a load at 100 MHz.


ECO 1: drain turn
-----------------

Release 1.0 starts a drain frame only in a frame that no lookup or completion
claims. A controller that presents a lookup in every cycle therefore holds a
power-down in draining for as long as it does so (review finding B6), and only
rule C8 of the interface keeps it from doing that. ECO 1 gives the drain a
bounded share of the frames whatever the lookup rate. It changes only the issue
logic of ``slice_pipe``, as a functional ECO on the routed slice of release 1.0.

Rule
~~~~

- A counter in the issue slot counts the lookup frames issued in a row while
  the walker requests a drain frame (``scrub_req`` with the drain mode set). An
  issue slot that goes to anything but a lookup clears it, and so does every
  slot in which no drain frame is requested.
- When the count reaches ``N`` = 56, a turn register is set. While it is set,
  an issue slot in which the walker can take a frame (its five credits, no
  completion held or presented) is not offered to a lookup, and the walker
  takes it, ignoring the waiting lookup. A slot in which the walker cannot take
  a frame still goes to the lookup, so a turn that finds the write-back queue
  short of entries waits for its credits without costing the lookups a frame.
- The walker's frame clears the turn and the counter. So does the end of the
  drain request.
- Counter and turn are cleared by the slice reset, like every register of the
  pipeline.
- Completions keep their place ahead of the walker. Outside a drain, and so
  for the scrub pass, nothing changes.

Choice of N
~~~~~~~~~~~

- Lookup latency. A turn delays a waiting lookup by exactly one frame (2
  cycles). Turns are at least N + 1 frames apart and a lookup waits at most
  three frames from its acceptance to its issue, so for any N of 3 or more a
  lookup meets at most one turn. A lookup ahead means one accepted and not yet
  issued. During a drain the lookup bounds of the interface grow by 2 cycles:
  9 cycles with no lookup ahead (design 8) and 13 with one ahead (design 11).
  A turn counts as contention. Outside a drain the bounds stay 7 and 11.
- Drain time. Each of the 256 drain frames follows at most N lookup frames once
  its credits are there, so the pass ends within 256 x (N + 1) x 2 cycles of its
  start while every wait for credits is shorter than N frames.
- Rule C8, read over any window, leaves at least one frame free in every 57
  consecutive frames, so at most 56 lookup frames run in a row. With N = 56 a
  controller that keeps C8 never meets the turn, and its lookups see exactly
  the latency and throughput of release 1.0. The margin is zero at exactly line
  rate, where the 57th frame is the free one. A smaller N would shorten the
  worst drain but would throttle a controller at line rate. We take N = 56.
- Lookup throughput during a drain under a lookup in every cycle: 56 frames of
  57, which is 0.98 lookups a frame.

Bounds at N = 56
~~~~~~~~~~~~~~~~

The bounds hold with a lookup in every cycle at every slice, no completion
after the stop latency, metadata writes accepted within 25 cycles of being
presented (so that a frame's four write-backs leave the queue well within the
112 cycles of lookup frames before the next turn), and a migration engine that
holds ``mig_rsp_ready`` high whenever a beat is presented. The engine may
request drains at any rate.

- Drain pass, from ``cfg_drain_req`` to the end of the last drain frame: at most
  256 x 57 x 2 = 29,184 cycles, plus at most 64 cycles for the first frame's
  credits and the pipeline, 29,248 in all.
- Power-down from the request (the cycle in which tracking sees tiering
  cleared) to state off, with the bench's switch (power-good falls 48 cycles
  after the enable): steps 1 and 2 take at most 60 cycles, the drain pass
  29,248, ``sts_drained`` and its 8 cycles 40, step 4 at most 60, steps 5 to 7
  3, power-good 48 and its synchronizer 3, and the off time 256, 29,718 cycles
  in all.
- An epoch tick in the drain adds the forwarding of the pages it releases,
  which ``sts_drained`` waits for: at most 8 x 40 = 320 candidates, taken by the
  heap at one per 4 cycles, 1,280 cycles.
- A migration drain holds the heap's inserts. The port accepts no drain from
  the second cycle after a tick until the tick's candidates are all in the
  heap, so at most one drain holds them: one accepted at most 2 cycles after
  the tick. It ends 514 cycles after its acceptance, or up to 16 cycles later
  while an insert sifts down, 532 cycles after the tick at most.
- A tick just before the lookup stop, or during it, makes the slices forward
  after the sequencer has counted them drained. Isolation waits until they
  read drained again for 8 cycles. The forwarding then overlaps the 60 cycles
  of step 4 and replaces them, so this case is shorter than a tick just
  before the end of the pass.
- The bound on a power-down is therefore 29,718 + 1,280 + 532 = 31,530
  cycles.
- Worst lookup latency during a drain, from the acceptance edge to
  ``wlk_rsp_valid``: 13 cycles.

What stays
~~~~~~~~~~

- Ordinary operation, the scrub pass, the heap, the top and every port are
  unchanged, and so are the lookup bounds outside a drain.
- A completion during a drain still restarts the pass, and the drain still
  waits for its credits, so a controller above line rate with completions as
  well keeps the drain waiting as before. In a power-down the completions stop
  before the drain starts (steps 1 and 2), so the bound above holds there.
- Rule C8 keeps its rate limit, which still bounds the scrub pass, but it no
  longer bounds a power-down.

Form of the ECO
~~~~~~~~~~~~~~~

Release 1.0's RTL, constraints and layout scripts stay as they are. The RTL
change and the tests that go with it are patches in ``eco/``, which make applies
to copies in the build area. The ECO stage starts from the routed database of
the released slice. It resynthesizes the patched slice, copies the fan-in cones
of the registers whose next state changed into the database, removes the cells
that no longer drive anything, and places the new cells in free sites next to
their fan-in with every released cell locked. The new flops join the nearest
scan chain and the nearest leaf net of the existing clock tree. Only the
touched nets are routed again, incrementally, and fill, GDS and the slice's
views follow. The floorplan, the power grid and the clock tree stay. The top's
own layout stays as released and takes the new slice views and GDS.


Release 1.2: register-bank clock gating
---------------------------------------

In release 1.1 every one of the slice's 5,533 flops sees every edge of the
1.12 GHz clock, and most of them hold their value through a multiplexer in most
cycles. Release 1.2 puts a clock gate in front of each register bank whose
enable is low in most cycles. Function, ports, outline, pins, power grid and
the top's own layout stay those of release 1.1.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

The breakdown below is the timer's power report at the bench's activity in the
peak window (115.3 to 118.9 us of the workload test), on release 1.1's final
slice netlist with its parasitics (run ``hpt_slice-eco1``, read by
``scripts/power_breakdown.py``). Register clock pins are the flops' internal
power in a second pass where only the clock network toggles.

.. list-table::
   :header-rows: 1

   * - group
     - mW
     - share
   * - clock network (145 clock buffers)
     - 3.20
     - 10.9%
   * - register clock pins (5,533 flops)
     - 7.40
     - 25.1%
   * - other sequential
     - 0.22
     - 0.7%
   * - combinational
     - 1.86
     - 6.3%
   * - memories, their Liberty power
     - 9.76
     - 33.2%
   * - memories, the specification's fixed estimate
     - 7.00
     - 23.8%
   * - total
     - 29.44
     - 

The memories' Liberty power is mostly on their clock pins, and it comes on top
of the fixed 7.0 mW, so logic and clock are 12.7 mW of the slice, not 22 mW.
Almost all flop power is clock-pin power: a scan flop takes 1.21 fJ a cycle at
its clock pin with its data held, and its data toggles in few cycles.

Banks and enables
~~~~~~~~~~~~~~~~~

Rates are the share of cycles in the peak window in which the bank's enable is
high, from ``scripts/gate_enables.py`` on the bench's workload test. Each
enable is a function of release 1.1's registers and ports, and each also opens
for the slice reset (section Reset, scan and test).

.. list-table::
   :header-rows: 1
   :widths: 14 24 8 30 10 14

   * - unit
     - bank
     - flops
     - enable
     - rate
     - gate
   * - ``slice_valid``
     - valid bits, 16 groups of 16 sets
     - 1,024
     - a write into the group
     - 0 to 0.043
     - 16
   * - ``slice_sample``
     - page, count and valid bit, 8 groups of 5 entries
     - 1,880
     - the tick, or a merge into the group
     - 0.019 to 0.143
     - 8
   * - ``slice_wbq``
     - entry line and field
     - 448
     - a way pushed into the entry
     - 0.033
     - 8
   * - ``slice_wbq``
     - shadow line and field
     - 336
     - an insertion into the slot
     - 0 to 0.127
     - 6
   * - ``slice_fwd``
     - pages and counts of the four slots
     - 184
     - a push or a pop
     - 0.018
     - 1
   * - ``slice_cpl_in``, ``slice_wlk``
     - holding queue entries
     - 112, 80
     - a push into the entry
     - 0.25, 0
     - 2, 2
   * - ``slice_pipe``
     - read, compare, update and write stage registers
     - 498
     - issue slot, and each stage's valid
     - 0.5
     - 4
   * - ``slice_wbq``
     - output register
     - 56
     - a load, which follows ``mwr_ready``
     - 0.26
     - none, see below
   * - ``slice_sample``
     - pending and hot bits
     - 80
     - a hand-over, a replacement, the tick, or a change of the threshold
       register
     - about 0.01
     - none, see below
   * - all units
     - registers that load every cycle: port registers, the sampling
       buffer's search registers, the valid bits' read group, status,
       control, scrub and BIST
     - 835
     - none
     - 1
     - none

Rule
~~~~

A gate pays when the clock-pin energy that it stops is larger than its own.
A bank of ``n`` flops with enable rate ``e`` saves ``n x 1.21 x (1 - e)`` fJ a
cycle at the flops, plus the leaf wires of its clock in the same proportion.
A gate costs 0.34 fJ a cycle closed and about 1.2 fJ open (ICGx1 and ICGx2 at
the typical corner). The tree builder copies each gate to the sink clusters of
its bank (below), so a gate stands where a leaf buffer stood, and its copies
cost about what those buffers did. We therefore gate every bank of 40 flops or
more whose enable rate is at most 0.5 and whose enable meets the gate's setup
check. The smaller banks of status, control, scrub and BIST registers (75
flops, 0.10 mW of clock pins in all) stay as they are. So do the sampling
buffer's pending and hot bits: the hot bits follow the threshold register,
which may change in any cycle, so their enable would need a compare of their
own for at most 0.1 mW.

With the rates above, 4,562 flops are gated. The gates stop 5.49 mW of
register clock pins and about 2.2 mW of leaf clock network, and the gates and
their copies cost about 0.14 mW (``scripts/gating_estimate.py``). We expect
about 21.9 mW for the slice, and plan on 22 to 23 mW, since the leaf network's
share is estimated by unit. With every register clock pin and every leaf net
stopped the slice would draw 19.2 mW, which is the floor for gating alone. At
the top, eight slices at 21.9 mW take the chip from 291.6 to about 231 mW.
The copies that the tree builder adds (section Clock tree) toggle on the free
part of the tree, which this estimate leaves out, so the clock network of the
gated slice is measured by the same breakdown on its own run.

Enable timing
~~~~~~~~~~~~~

A gate latches its enable while the clock is low and passes the next rising
edge, so the enable must meet the gate's setup check, and the gate's clock
arrives ahead of its flops' by the gate's own delay. Every enable above comes
from registers inside the slice, or from the epoch tick through its register
``tick_now_q``, except three:

- The forward queue's pop follows ``fwd_ready``, a spine input with half a
  period of budget. The gate stays, since about 400 ps are left after the
  budget at the slow corner.
- Every gate opens for reset, which is the input ``rst_n`` itself with the
  spine's half-period budget, so that a reset takes effect at its first edge.
  Its path to the gates meets the same check as ``fwd_ready``.
- The write-back queue's output register loads on a transfer, which follows
  ``mwr_ready`` within the channel budget of 440 ps. Its path from the top's
  pin is the top's worst (+27.3 ps in release 1.1), and a gate's setup check
  ahead of the flops' clock would take more than that margin. The register
  keeps its multiplexer enable.

Reset, scan and test
~~~~~~~~~~~~~~~~~~~~

- The slice reset is synchronous, and every gate has ``!rst_n`` in its
  enable, as the interface asks of every clock gate (section Resets). A reset
  alone, in the middle of traffic and with a gate closed, opens the gate for
  the next edge and takes effect there, as in release 1.1. Registers that hold
  data only (pages, queue entries, stage registers) have no reset, as in
  release 1.1, and they see every edge of the reset as they did then, so a
  reset leaves them as release 1.1 did.
- Each gate's test enable is ``scan_en | test_mode``, so every gate is open in
  scan shift and capture, as the interface asks (section Scan), and every flop
  is on the chains as before. The slice now reads ``test_mode``, and its
  allowance for an unread input goes. A capture therefore never sees a gate's
  enable, and a stuck enable pin is not found by scan (review of release 1.2, G2).
- The memory BIST runs on the SRAMs and its own registers, which stay ungated;
  the gated banks keep their state through it, as before.
- After power-on the gates' latches are unknown until the first low clock
  phase. The slice's 16 reset cycles open every gate, so the power cycle ends
  with the same state as in release 1.1.
- The epoch tick opens all eight sampling-buffer gates in one cycle, since
  every count halves.
- The drain turn of ECO 1 (its counter and turn register) is in the issue
  logic, on the free clock, and is unchanged.

Clock tree
~~~~~~~~~~

Gates stand as inner nodes of the slice's tree, each beside its bank. Built as
placed, each gate drives a subtree of its own, and the tree builder then
balanced the free registers to those subtrees: 333 buffers and 40 to 64 ps
more latency at the clock pin. The tree builder instead copies each gate to
the sink clusters of its bank and sizes the copies, so that a gate drives its
flops as a leaf buffer would. With 258 copies and 74 buffers (release 1.1's
tree builder made 142, and the memories' own buffers add 3), the latency at
the clock pin in the slow view rises by 12 to 14 ps, against the 10 ps that
the release allows. Larger tree buffers, larger clusters and a smaller cluster
span each left it within 2 ps. The top's timing with the new views is
therefore judged by the top's own sign-off, whose layout is release 1.0's, and
by flat timing over both levels.

Form
~~~~

The gating is ``lp/rtl.patch``, which make applies after ECO 1's patches to a
copy of the sources in the build area. Each gate is an ``hpt_clock_gate``, and
each gated register keeps release 1.1's next-state logic, so that a closed gate
only withholds edges at which the register would have kept its value. The
slice is laid out anew by the release's own stages from synthesis, on release
1.0's outline, pins and power grid, and the top's own layout is copied as
released, with the new slice's views and GDS.


Status
------

The RTL is frozen at commit 5a5d9b6, the last change to ``rtl/``. From here an
RTL change needs a reason from a report, a review or a failing test. The die
outline is frozen with it:

.. list-table::
   :header-rows: 1

   * - level
     - width
     - height
     - area
   * - ``hpt_top``
     - 517.104 um
     - 263.520 um
     - 136,267 um2 (1.96:1)
   * - ``hpt_slice``
     - 111.456 um
     - 112.320 um
     - 12,519 um2

Four RTL changes followed the freeze, each with its reason:

- ``top_supply_seq`` and ``hpt_top``: the core reset pin forces the switch
  enable, the channel enables, the isolation enable and the slice resets
  without a clock (review finding B7, from the top's gate-level runs).
- ``hpt_top``: the isolation enable passes one instantiated buffer,
  ``u_iso_enable``, so that the power intent can name the signal in every
  netlist (the UPF check of the hand-off).
- ``top_supply_seq``: the channel enables joined the forced outputs after a
  gate-level run showed them high for 3 cycles with the switch already open.
- ``top_tap``, ``top_mig``, ``top_supply_seq`` and ``hpt_top``: the TDO
  register resets on ``trst_n``, no migration drain starts while candidates
  wait for the heap, and isolation waits for the slices to read drained again
  after an epoch tick in the lookup stop (review findings B8 to B10, from
  failing cases of the bench).

The outline is unchanged. Both levels are signed off on the build of commit
f1d74a9, with no listed miss, as the run records Closure of both levels on one
commit and Release 1.0 give.

Release 1.1 adds ECO 1 (section ECO 1: drain turn) as patches in ``eco/`` and a
stage on the routed slice. The sources of the slice in ``rtl/`` stay those of
release 1.0, and the outline, pins and power grid are unchanged. The top's
sources in ``rtl/`` carry the repairs of findings B8 to B10, and its layout
was made again from them for releases 1.1 and 1.2. On that layout the levels
of releases 1.0 and 1.1 are signed off and handed off again, and release
1.2's top fails only on its slice's level (run record Release 1.1 repairs).

Release 1.2 adds the register-bank clock gates (section Release 1.2) as
``lp/rtl.patch`` over ECO 1's patches, and lays the slice out anew on the same
outline, pins and power grid. Against the 21.9 mW expected, its slice drew
22.75 mW in the peak window and the block 238.1 mW (run record Power
recovery).
