Flatworm-SFA interface specification
====================================

This page gives what is seen at the ports of ``sfa`` and in its registers, in
enough detail to verify the block from outside. The function behind it is in
the Flatworm-SFA specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - description
   * - ``snap_data``
     - in
     - 24
     - core_clk
     - west
     - element I in 23:12, Q in 11:0, 12-bit two's complement
   * - ``snap_sos``
     - in
     - 1
     - core_clk
     - west
     - first element of a snapshot
   * - ``snap_valid``
     - in
     - 1
     - core_clk
     - west
     - element offered
   * - ``snap_ready``
     - out
     - 1
     - core_clk
     - west
     - element taken where valid and ready are both high
   * - ``rpt_data``
     - out
     - 64
     - core_clk
     - east
     - detection report
   * - ``rpt_valid``
     - out
     - 1
     - core_clk
     - east
     - report shown
   * - ``rpt_ready``
     - in
     - 1
     - core_clk
     - east
     - report taken where valid and ready are both high
   * - ``ring_in_data``
     - in
     - 16
     - ring_clk
     - east
     - register ring flit in
   * - ``ring_in_valid``
     - in
     - 1
     - ring_clk
     - east
     - flit present
   * - ``ring_out_data``
     - out
     - 16
     - ring_clk
     - east
     - register ring flit out
   * - ``ring_out_valid``
     - out
     - 1
     - ring_clk
     - east
     - flit present
   * - ``core_clk``
     - in
     - 1
     -
     - south
     - 1.125 GHz core clock
   * - ``ring_clk``
     - in
     - 1
     -
     - south
     - 100 MHz ring clock, asynchronous to core_clk
   * - ``core_rst_n``
     - in
     - 1
     - async
     - south
     - core domain reset, active low
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - south
     - ring domain reset, active low
   * - ``scan_en``
     - in
     - 1
     - both
     - south
     - scan shift enable, also the clock gates' test enable
   * - ``scan_in``
     - in
     - 16
     - both
     - south
     - chain inputs; chain 15 is on ring_clk
   * - ``scan_out``
     - out
     - 16
     - both
     - south
     - chain outputs

Every output comes straight from a register. Two inputs pass through logic
before their registers. ``rpt_ready`` drives the load enable of the egress
register and the FIFO pop directly, because a registered ready would either
repeat a report or halve the egress rate. ``ring_in_valid`` feeds the node's
flit count and its first-stage valid through a few gates.

Timing
------

.. list-table::
   :header-rows: 1

   * - interface
     - clock
     - input delay
     - output delay
     - left inside the block
   * - snapshot ingress
     - core_clk, 889 ps
     - 578 ps
     - 578 ps
     - 311 ps
   * - report egress
     - core_clk
     - 400 ps
     - 400 ps
     - 489 ps
   * - register ring
     - ring_clk, 10 ns
     - 4.5 ns
     - 4.5 ns
     - 5.5 ns
   * - scan
     - 5 ns in shift mode
     - 40%
     - 40%
     - 3 ns

Delays count from the mean clock arrival at the block's registers. Inputs are
driven by BUFx4_ASAP7_75t_R. Outputs see 10 fF on the ingress and 4 fF
elsewhere. In shift mode both clocks run at 5 ns.

Snapshot ingress
----------------

A transfer happens at a rising ``core_clk`` edge where ``snap_valid`` and
``snap_ready`` are both high. ``snap_ready`` may fall while an element is
offered. The block takes elements at one a cycle while it has room, and
``snap_ready`` is low

* while a core reset is in force,
* after a core reset, until the block holds a settings copy from the ring
  (within 100 ns of the reset ending, or of the ring reset ending if that is
  later), and
* while the ingress buffer is full, which it is once it holds three
  elements that the row pass cannot start yet.

With the row pass free and elements offered back to back, the ingress takes
one element a cycle while a row is read in, so a snapshot's 256 elements are
taken within 496 cycles of its first element.

While the engine is disabled, elements are taken and dropped. Framing (start
flags, early flags and dropped elements) is given in the specification.

Report egress
-------------

A report is taken at a rising ``core_clk`` edge where ``rpt_valid`` and
``rpt_ready`` are both high. ``rpt_data`` holds still while ``rpt_valid`` is
high and ``rpt_ready`` low. With ``rpt_ready`` held high, reports leave at one
a cycle, so a threshold of zero delivers every beam of sustained traffic.
``rpt_data`` is undefined while ``rpt_valid`` is low.

Register ring
-------------

The ring runs on ``ring_clk``. A frame is three consecutive flits with
``ring_in_valid`` high: a header, the data's high half and its low half. Frames
are separated by at least one cycle with ``ring_in_valid`` low. The node counts
flits from each idle cycle, so it finds the next frame after a reset or a
broken frame. A run whose first flit came before the domain left reset is
ignored up to its next idle cycle. Flits after the third of a run pass
unchanged and are ignored.

.. list-table::
   :header-rows: 1

   * - header bits
     - field
   * - 15
     - 1 for a write, 0 for a read
   * - 14:8
     - node address; this block is node 0x01
   * - 7:0
     - register index

Every flit leaves on ``ring_out_*`` exactly two ``ring_clk`` cycles after it
arrived (the next node samples it two edges after this node did), so the
ring's timing does not depend on what the node does. A frame
for another node passes unchanged. A read frame for this node leaves with its
data flits replaced by the register's value, high half first. A write frame for
this node writes the register when its third flit arrives, and passes
unchanged. A frame that ends before its third flit writes nothing. A read
frame for this node that ends after its second flit leaves with that flit
replaced by the high half. A read of an
unlisted index returns 0, and a write to it or to a counter is ignored.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - index
     - name
     - bits
     - access
     - reset
     - use
   * - 0x00
     - ``ENABLE``
     - 0
     - RW
     - 0
     - engine enable
   * - 0x01
     - ``PATTERN``
     - 31:0
     - RW
     - 0
     - start-of-frame signs, bit ``i`` for symbol ``i``, 1 = negative
   * - 0x02
     - ``THRESHOLD``
     - 23:0
     - RW
     - 0xFFFFFF
     - report threshold
   * - 0x03
     - ``BEAM_SHIFT``
     - 3:0
     - RW
     - 12
     - history quantizer shift
   * - 0x04
     - ``METRIC_SHIFT``
     - 2:0
     - RW
     - 0
     - reported metric shift
   * - 0x05
     - ``ROW_SCHEDULE``
     - 4:0
     - RW
     - 0x03
     - row pass halving, bit ``s - 1`` for butterfly ``s``
   * - 0x06
     - ``COL_SCHEDULE``
     - 4:0
     - RW
     - 0x1F
     - column pass halving
   * - 0x10
     - ``SNAPSHOTS``
     - 31:0
     - RO
     - 0
     - snapshots started
   * - 0x11
     - ``REPORTS``
     - 31:0
     - RO
     - 0
     - detections put in the FIFO
   * - 0x12
     - ``DROPPED``
     - 31:0
     - RO
     - 0
     - detections dropped at a full FIFO
   * - 0x13
     - ``FRAMING_ERRORS``
     - 31:0
     - RO
     - 0
     - snapshots ended early and elements dropped for a missing flag

Unused bits read 0. The counters wrap at 2^32 and are cleared only by a core
reset. Their values are kept on ``core_clk`` and copied continuously into the
ring domain by a handshake, so a read returns a counter value that was current
at some time in the 100 ns before the header flit arrived. After a core reset the
copies read 0 within 100 ns. Each synchronizer that resolves a change one edge
late adds one cycle of its clock to these figures.

Settings cross to ``core_clk`` as a held bus behind a synchronized toggle. A
write marks the settings for copying, and a copy is sent whenever the previous
one has been acknowledged, so the core takes a new value within 100 ns of the
write. A snapshot uses the settings that the core held when it started.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - effect
   * - ``core_rst_n``
     - 4 ``core_clk`` cycles
     - empties the ingress, both passes, the history count, the correlator
       and the FIFO; clears the counters and the snapshot index; sets the
       restart flag; asks the ring for a fresh settings copy. The ring's
       registers keep their values.
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles
     - returns the ring's registers to their reset values and sends them to
       the core, which holds them within 100 ns of the ring domain leaving
       reset and takes them up at the next snapshot, so the engine stops
       after the snapshot in flight. The ring's counter copies read 0 until the
       next copy arrives.

The reset pins are asynchronous. Each domain samples its own pin with a
three-flop synchronizer and the other domain's pin with a two-flop
synchronizer, and its clock must run during the reset. While the other
domain's pin reads low, a domain takes no settings or counter copy from it.
A domain also takes a copy only after the sending domain has, since its own
reset, defined both its request toggle and its bus. The two directions do
this differently, because a ring reset spans 10 ns cycles and a core reset
spans less than one of them.

* The core takes settings only while a two-flop copy of the last flop of the
  ring's reset synchronizer is high. That flop falls one ``ring_clk`` edge
  before the ring's reset toggles the settings request, and rises at least
  one edge before the ring sends its reset values. The toggle that a ring
  reset makes therefore reaches the core while the core takes nothing, at any
  phase at which the pin is released.
* The ring takes counters only while a two-flop copy of the core's
  counter-open flag is high, and it takes the counter request through three
  flops. The flag falls at the core edge where the core's reset toggles the
  request and rises with the first load of the counter bus after the reset,
  so the ring sees the flag fall no later than the reset's toggle. The
  core's first toggle after its own reset carries no load unless the
  acknowledge has just changed, because a toggle made before the reset may
  still be crossing, and the bus is loaded at the next toggle. A copy sent
  just before the reset can still arrive after it, and every later copy
  holds a bus loaded since the reset.

A domain thus takes only buses that the other loaded outside a reset, and
never one while it changes. Either reset may be applied alone or together
with the other, in any order and released at any phase, at any point of a
transfer between the clocks, and at power-up. After power-up the
block's state is defined once both resets have been applied. The minimum
lengths cover the synchronizer flush, one edge of every clock-gated bank, and
the synchronizers of the crossing handshakes.

``snap_ready``, ``rpt_valid`` and ``ring_out_valid`` are cleared one edge before
the rest of their domain enters reset and are released with it, so no port
takes or offers a transfer at an edge where the logic behind it is in reset.
The domain leaves reset at the third edge of its clock after the first edge
that samples its pin high. A ring flit sampled at that edge or later is
processed; earlier ones are dropped. ``snap_ready`` first rises once a settings
copy has arrived, and ``rpt_valid`` when a report exists.

At power-up the synchronizers start undefined, so ``snap_ready``,
``rpt_valid`` and ``ring_out_valid`` can be high, and complete transfers,
until the third edge of their clock after the edge that first samples the
pin low. The channelizer, the acquisition controller and the next ring node
must ignore them until then.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - a ring write while a settings copy is in flight
     - the copy completes with the older values, and the write goes out in
       the next copy
   * - several writes before a copy
     - the core takes the latest values together
   * - a settings copy and a snapshot start at the same edge
     - the snapshot uses the settings held before that edge
   * - a copy with the enable at 0 and a snapshot start at the same edge
     - the snapshot starts with the history count as it was, and the next
       snapshot restarts the history
   * - a detection that meets a FIFO holding 16 reports, at the edge after
       which an empty FIFO would show it on ``rpt_data``
     - the detection is dropped and counted, even if a report leaves at the
       same edge
   * - a flag on element 255 of a snapshot
     - the snapshot ends with a zero element 255, one framing error is counted,
       and the flagged element starts the next snapshot
   * - a flagged element waiting for the row pass when the engine is disabled
     - the element is dropped without counting
   * - a write to a counter, or to an unlisted index
     - ignored; the frame passes unchanged
   * - a counter read during a core reset
     - returns the last copy; the copies read 0 once the reset has ended and
       a copy has arrived
   * - a core reset while snapshots are in the pipeline
     - their remaining beams are lost; a report already shown is withdrawn
