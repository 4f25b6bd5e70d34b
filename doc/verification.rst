Flatworm-SFA verification
=========================

The testbench ``sfa_tb`` checks the block ``sfa`` through its ports alone. It
was written from the Flatworm-SFA specification and the interface
specification, without reference to the RTL below the top's port list, so a
misreading of the specification in the RTL shows up as a failing run rather
than being copied into the bench.

Most runs replay a test case from the reference model. A case is a list of
operations (ring writes and reads, elements, idle cycles, waits and resets) and
the reports that the model expects, in delivery order. The format and the
meaning of each operation are given in the description of the test cases. The
bench performs the operations in order and compares every report it takes with
the next one in the list, so a report that is lost, repeated, reordered or
wrong in any bit fails the run. The reset runs reuse the workload case as
their reference traffic.

Testbench
---------

.. list-table::
   :header-rows: 1

   * - module
     - contents
   * - ``sfa_tb``
     - clocks, resets, the design as ``dut``, the case sequencer, the
       snapshot and ring drivers, and the core-side checks
   * - ``sfa_tb_ring_monitor``
     - the ring pass-through check and the capture of read responses

``core_clk`` runs at the period given by ``+period_ns`` (0.889 ns in every
run) and ``ring_clk`` at 10 ns, with a phase between them drawn from
``+seed``. Inputs on ``core_clk`` change at its falling edge, ring inputs at
the falling edge of ``ring_clk``, and both monitors sample at the rising edge.
``scan_en`` and ``scan_in`` are held at 0.

The bench follows each reset pin through its own model of the three-flop
synchronizer. The logic of a domain is taken to be in reset at an edge when the
pin was sampled low three edges before, and its port handshake registers are
cleared one edge earlier. For example, when the pin is first sampled high at
edge E0, the domain is out of reset from E3 on, and a ring flit or element
offered at E3 is the first that may be taken. No output is judged until the
bench has seen each domain through one reset, because the design's registers
start unknown.

A run ends with ``BENCH PASS`` only if no check failed. Every failure prints a
``BENCH FAIL`` line with the core cycle, and for a report the expected and the
received word. Only the first 30 failures are printed. Every wait has a limit
of 20,000 core cycles without progress, and a watchdog ends a run after
400,000 core cycles (100,000 for the workload and 600,000 for the reset
sweep).

Checks in every run
-------------------

.. list-table::
   :header-rows: 1

   * - check
     - rule (interface specification unless noted)
   * - ``snap_ready`` is low at every edge at which the core is in reset, so
       no element is taken there
     - Resets, Snapshot ingress
   * - ``rpt_valid`` is low at every edge at which the core is in reset
     - Resets
   * - ``rpt_data`` and ``rpt_valid`` hold while ``rpt_valid`` is high and
       ``rpt_ready`` low, unless the port register is cleared by a core reset
     - Report egress
   * - no X or Z on ``snap_ready``, ``rpt_valid`` and ``ring_out_valid`` once
       their domain has been reset
     - Resets
   * - every flit taken by the ring node leaves exactly two ``ring_clk``
       cycles later, unchanged unless it is a data flit of a read frame for
       node 0x01, and no other flit leaves
     - Register ring
   * - reports of a snapshot come in strictly rising beam order, and the
       snapshot index only moves forward (by 1 to 63), so no report is
       repeated or reordered (the order starts again after a core reset)
     - Report (Flatworm-SFA specification)
   * - after a core reset, when the ring has been out of reset for 200 ns,
       ``snap_ready`` rises within 100 ns of the first edge out of reset (114
       cycles at 0.889 ns)
     - Snapshot ingress

The beam order uses ``p = c * 32 + bitrev5(r)`` from the report's grid row
``r`` and column ``c``.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - drives
     - checks
     - covers
   * - ``+test=workload``
     - ring writes, then 36 snapshots with input always offered and
       threshold 0
     - all 36,864 reports, and prints ``FIGURE snapshot_cycles``
     - Throughput, and the whole data path
   * - ``+test=threshold_zero``
     - three snapshots, metric shift 3, schedules and beam shift away from
       their reset values
     - 3,072 reports
     - Row pass, Column pass, Beam history
   * - ``+test=isolated``
     - one snapshot, then 4,000 idle cycles; then a whole snapshot followed
       by five elements of the next and 6,000 idle cycles
     - all 1,024 beams come out with no input behind them; the whole
       snapshot's beams come out while the next one waits; the first
       snapshot's 256 elements are taken within 496 cycles
     - Column pass (drain), Row pass, Snapshot ingress
   * - ``+test=detect``
     - 16 snapshots with a realistic threshold and a strong beacon
     - the few reports per snapshot, with hypothesis and metric, and the
       four counters
     - Correlator, Registers
   * - ``+test=framing``
     - elements before the first flag, an early flag, a flag on element 255,
       unflagged elements between snapshots, a snapshot while disabled
     - zero fill in the beams, ``SNAPSHOTS`` and ``FRAMING_ERRORS``
     - Snapshot framing, Where requests meet
   * - ``+test=settings``
     - new settings written right after a snapshot's last element, then
       ``ENABLE`` cleared and set between two snapshots
     - the first snapshot keeps its settings and the history restarts
     - Beam history, Where requests meet
   * - ``+test=ring_regs``
     - writes and reads of every register, writes to counters and to an
       unlisted index
     - reset values, masked values, ignored writes, reads of 0
     - Registers
   * - ``+test=resets``
     - a core reset and a ring reset of 4 cycles each between snapshots,
       then re-enable
     - history restart, counters cleared, settings back to reset values,
       elements dropped while disabled
     - Resets
   * - ``+test=backpressure``
     - two snapshots with threshold 0, three times with a core reset
       between: ``rpt_ready`` random (high three cycles in four), low for 300
       of every 360 cycles, and low until 1,500 cycles after the first report
       and high after
     - The reports taken are an in-order subsequence of the list.
       ``REPORTS`` equals the reports taken and ``REPORTS + DROPPED`` is
       2,048. The last two patterns must drop reports. After the low period
       the first 16 reports are the first 16 of the list, and the rest arrive
       with no gap up to the last one.
     - Report egress, Report (16-entry FIFO)
   * - ``+test=reset_traffic +seed=1`` and ``+seed=3``
     - see below
     - see below
     - Resets, Where requests meet, Register ring, Snapshot framing
   * - ``+test=reset_sweep +seed=2``
     - see below
     - see below
     - Resets (any point of a transfer between the clocks)

Reset runs
----------

A reset in traffic can only be checked against the model if the traffic after
it starts from a known state. After a core reset the engine starts again from
snapshot index 0 with an empty history, so the reports of the snapshots sent
afterwards must equal the first reports of the workload case. After a ring
reset alone the snapshot counter carries on, and the bench adds the number of
snapshots it has sent since the last core reset to the expected snapshot
index. The correlator needs nine samples of history before a metric can be
nonzero, so every check after a reset in traffic sends ten snapshots, and a
history count that was not restarted shows up in the metrics of the last two.

``reset_traffic`` starts with both pins low for a random length (4 to 103
core cycles and 4 to 8 ring cycles), which also gives a random release order.
It then does the following.

#. While the third snapshot is coming in and the first reports leave, the
   core reset is asserted for 4 cycles. The reports taken before it must match
   the list. After it, the first element is offered at the first edge out of
   reset, ten snapshots are sent and checked, and the four counters are read.
#. ``ENABLE`` is cleared and set to restart the history. Right after the last
   element of the second snapshot the ring reset is asserted for 4 cycles. A
   write of 1 to ``ENABLE`` is sent with its flits at the last edge in reset
   and the first two edges after the release, all still in reset, so it must
   be dropped. A read of ``ENABLE`` follows with its header at the first edge
   out of reset and must return 0. Both snapshots must complete with their
   old settings. Forty elements offered while disabled must be dropped
   without counting. The case's writes are repeated, and five unflagged
   elements are offered before the first flag, which must not count. Ten
   snapshots are checked, and three unflagged elements after them must make
   ``FRAMING_ERRORS`` read 3.
#. ``ENABLE`` is cleared and set again, and then cleared by a ring write once
   100 elements of the next snapshot have been taken. That snapshot must
   still complete, so all 1,024 of its reports must arrive. Whether its last
   elements come from the stream or are zero is not given by the
   specification, so their values are not checked. After ``ENABLE`` is set
   again, five unflagged elements must leave ``FRAMING_ERRORS`` at 3, since
   no snapshot has been taken since the engine was enabled.
#. A write frame cut after two flits, a write and a read for node 0x02 and a
   read of four flits must change nothing. ``ENABLE`` must still read 1.
#. Both resets, at their minimum lengths and each started at a random time
   within 40 ns, hit the third snapshot. The ring domain's first edge carries
   a read of ``ENABLE`` and the core's first edge an unflagged element, which
   is dropped without counting whether or not the engine is enabled by then.
   The case's writes are repeated, ten snapshots are checked, and the counters
   are read.
#. The core reset is held for 450 cycles (400 ns). A read of ``REPORTS`` in
   the middle of it must return the last copy (the reports of the ten
   snapshots). Reads of ``REPORTS`` and ``SNAPSHOTS`` sent 100 ns after the
   first edge out of reset must return 0.

``reset_sweep`` repeats the last write of the case's settings, so that a
settings copy crosses to the core, and starts a 4-cycle core reset at each of
the 113 core edges after the write's third flit. That covers the 100 ns that
the interface allows for a copy. The first element is already offered while
the core is in reset and must not be taken before the settings copy arrives.
After each reset one snapshot is sent and its 1,024 reports are checked. The
sweep is then repeated with a 4-cycle ring reset started at each of the 10
ring edges after the write. Each is followed by the dropped write and the
read of ``ENABLE`` described above, the case's writes and one checked
snapshot. A last ring reset is followed by a lone flit sampled at the second
edge after the first edge that samples the pin high, which is still inside
the reset and must not come out. The run ends by reading ``SNAPSHOTS`` and
``FRAMING_ERRORS``.

Throughput figure
-----------------

The workload run prints ``FIGURE snapshot_cycles``, the mean number of core
cycles between the reports of beam 0 (row 0, column 0) of consecutive
snapshots. The first two snapshots are left out because the pipeline is still
filling. The specification's limit is 1,024 cycles.

Limits of the bench
-------------------

Verilator simulates two-state logic, so the X and Z checks only act in a
four-state simulator. Power-up from unknown registers, with the reset pins
released in either order at their minimum lengths and at several phases,
and counter reads across the release, is checked on the netlist by the
four-state reset simulation (``make check-xprop``). The counter copies' age
limit of 100 ns is checked only after a core reset, since every other counter
read waits 100 ring cycles first. The cases and the reset runs use threshold 0 or a threshold from the model, so detections that just
reach a threshold are covered only by the detect case. Scan shift is not
exercised.

Mutants that no test can catch
------------------------------

Earlier draws of the mutant check, on earlier RTL, left two survivors that
change nothing at the ports, so no bench run can catch them. The check draws
its mutants anew in every run, so the same changes can survive again:

.. list-table::
   :header-rows: 1

   * - mutant
     - why the ports cannot show it
   * - ``sfa_ingress``: ``!in_snapshot`` inverted where ``synced`` is set
     - ``synced`` is then set by element 1 of a snapshot instead of element 0.
       It is only read between snapshots, when both versions agree.
   * - ``sfa_core_regs``: ``refresh_req`` inverted where a settings copy is
       taken
     - the ring then keeps sending copies of unchanged settings. A copy
       without the enable cleared or a restart request changes no state that
       the ports can see.

Formal proof of the ``synced`` survivor
---------------------------------------

A draw of the mutant check on the frozen RTL left the first of these again, as
survivor 102. It inverts ``!in_snapshot`` in the branch of ``sfa_ingress`` that
sets ``synced``, which then reads ``if (in_snapshot && elem_take)``. The
register is read only by the second term of ``framing_error``, and only while
``in_snapshot`` is low. We checked every way in which the two versions could
leave a snapshot with different values:

.. list-table::
   :header-rows: 1

   * - case
     - RTL
     - mutant
   * - element 0 taken
     - ``synced`` set
     - ``synced`` kept (cleared if ``enable`` is low, which the row feed
       never allows, since a take between snapshots needs ``enable``)
   * - elements 1 to 255 taken
     - ``synced`` stays set
     - ``synced`` set by every take
   * - only element 0 taken, or zeros offered after an early flag
     - the snapshot stays open until its last take, so ``synced`` is not read
     - the same
   * - ``scan_en`` high during a snapshot
     - ``position`` counts without takes, but ``take_last`` still needs a take
     - the same, and that take sets ``synced``
   * - ``enable`` cleared or set during a snapshot
     - no effect on ``synced``
     - no effect on ``synced``
   * - ``enable`` low between snapshots
     - ``synced`` cleared
     - ``synced`` cleared
   * - core reset at any point
     - ``synced`` and ``in_snapshot`` cleared
     - the same

A snapshot ends only at a take, so both versions hold ``synced`` high when
``in_snapshot`` falls. After every reset, ``synced`` is therefore high in the
RTL while ``in_snapshot`` is high, and the two versions agree whenever it is
low. The mutant changes no output of ``u_ingress``, so the ports of ``sfa``
cannot show it and no bench run can catch it.

The formal check proves this on the RTL. The miter ``sfa_ingress_miter`` drives
``sfa_ingress`` and a mutated copy from the same inputs, including ``rst``,
``ready_rst``, ``scan_en`` and ``elem_take``, which are free in every step.
It asserts that the five outputs are equal in every step. The mutated copy is
written into ``build/formal`` from ``rtl/sfa_ingress.sv`` by ``sed`` at every
run, and the run fails unless the condition is the only line that differs
apart from the module name. Every register starts at zero, which is the reset
state, so the data registers without a reset also start equal in both copies.
The clock is a register that toggles in every solver step, and the kit's clock
gate is replaced by a model of its function (a latch open while the clock is
low), because Yosys cannot read the kit's own model. SBY runs ABC's ``scorr`` and then ``pdr``, which gives an
unbounded proof. Note that k-induction on the outputs alone does not close,
because the copies can differ in states that no reset reaches. A result other
than a proof, or a run longer than 240 s, fails the check.

To show that the miter can fail, ``make check-formal-fault`` plants a second
mutant that inverts ``elem_take`` in the same condition
(``if (!in_snapshot && !elem_take)``). It sets ``synced`` between snapshots in
any cycle without a take, so after a reset an unflagged element at the head
while ``enable`` is high raises ``framing_error``, which the RTL does only once
a snapshot has been taken since the engine was enabled. The target passes only
if SBY fails with a counterexample.

.. list-table::
   :header-rows: 1

   * - command
     - mutant
     - result
   * - ``make check-formal``
     - survivor 102, ``if (in_snapshot && elem_take)``
     - proved, 8 to 13 s
   * - ``make check-formal-fault``
     - ``if (!in_snapshot && !elem_take)``
     - counterexample at step 13 (half a clock period per step), about 1 s

Draws of the recorded runs
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - run
     - mutants caught
     - left over
   * - R10 (sfa, ``--record``)
     - 30 of 30, 20 of 20 on control
     - one that the check proved equivalent itself
   * - R11 (sfa, release)
     - 30 of 30, 20 of 20 on control
     - one that the check proved equivalent itself
   * - ``make signoff`` of ``00c6537`` in a clean checkout
     - the check passed
     - survivor 102, the ``synced`` mutant above, proved invisible by
       ``make check-formal``
   * - R13 (sfa, release rebuild)
     - 30 of 30, 20 of 20 on control
     - one that the check proved equivalent itself
   * - R14 (sfa_1g25, ``--record`` and release)
     - 30 of 30, 20 of 20 on control
     - one that the check proved equivalent itself
   * - R15 (both grades, release 1.1 from clean checkouts)
     - 30 of 30, 20 of 20 on control, in each grade
     - one that the check proved equivalent itself, in each grade
   * - R16 (sfa_1g25 ECO 1, ``--record``)
     - 30 of 30, 20 of 20 on control
     - one that the check proved equivalent itself
   * - R17 (sfa ECO 1, ``--record``)
     - 30 of 30, 20 of 20 on control
     - one that the check proved equivalent itself
   * - R18 (sfa_1g25 ECO 1, release build of ``33c0dfe``)
     - 30 of 30, 20 of 20 on control
     - one that the check proved equivalent itself
   * - R19 (both grades' ECO 1, release 1.2 from clean checkouts)
     - 30 of 30, 20 of 20 on control, in each grade
     - one that the check proved equivalent itself, in each grade
   * - R20 (both grades laid out anew with the power-up fix, release 1.3)
     - 30 of 30, 20 of 20 on control, in each grade
     - one that the check proved equivalent itself, in each grade
   * - R21 (both grades laid out anew with the reset crossings mended, release 1.4)
     - 30 of 30, 19 of 20 on control, in each grade
     - one that the check proved equivalent itself, and survivor 102, the ``synced`` mutant above, left undecided, in each grade
   * - R22 (both grades, release 1.4 from clean checkouts)
     - 30 of 30 in each grade, 20 of 20 on control in ``sfa`` and 19 of 20 in ``sfa_1g25``
     - one that the check proved equivalent itself in each grade, and in the grade survivor 102 left undecided
