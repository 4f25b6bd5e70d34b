Design review
=============

The plan was reviewed against the requirements before any design work, by
working concrete cases through it. A second reading of the plan added R5-1 to
R5-4, and the cases that we found while writing the specification are listed
as SR-1 and on. Each row gives the failing case, its severity, the fix that is
now in the specification, and the test or run that covers it. The bench runs
are described in the verification plan.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 30 21

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - A registered ``rpt_ready`` shows a report again after it was taken, or
       halves the egress rate, so the threshold-zero run loses about 496
       reports a snapshot.
     - blocking
     - ``rpt_ready`` drives the egress register's load enable and the FIFO pop
       directly (489 ps inside the block).
     - runs ``workload`` and ``threshold_zero`` (every beam exactly once);
       egress paths in func-mode timing
   * - DR-2
     - With ready set at two free entries and the capture register not
       counted, input that is always offered overflows the 4-entry FIFO at the
       row's zero padding.
     - blocking
     - The capture register counts as an entry.
     - run ``workload`` (input always offered, every beam checked)
   * - DR-3
     - Framing that starts after the flagged element drops one element of
       every snapshot.
     - minor
     - A snapshot is the flagged element and the 255 after it.
     - run ``framing``
   * - DR-4
     - A row pass that moves only on input never pushes the last row out, and
       a column pass strands its last beams into the next pass under the next
       snapshot's settings.
     - serious
     - Both pipelines drain on zeros marked invalid, and a tag travels with
       each snapshot.
     - runs ``isolated`` and ``settings``
   * - DR-5
     - Clocking the macros later than the registers that feed them makes every
       macro input miss its 50 ps hold at FF.
     - blocking
     - The macros are clocked about 25 ps before their feeding registers.
     - hold at FF in sign-off timing (open until the clock tree is built)
   * - DR-6
     - "Above the threshold" gives no report for a metric of 0, so the
       threshold-zero run fails in the first snapshots.
     - minor
     - A metric at or above the threshold is reported.
     - runs ``threshold_zero`` and ``isolated``
   * - DR-7
     - A synchronous reset never reaches a register behind a closed clock gate,
       so a stalled row pass keeps its position through a reset.
     - blocking
     - The domain reset also opens every gate whose bank has a reset value.
     - run ``resets`` and the reset sweeps
   * - DR-8
     - With a plain toggle, a lone reset of either domain can leave the core
       and the ring holding different settings.
     - blocking
     - The ring sends a copy when it leaves reset, and the core asks for one
       when it leaves reset.
     - run ``resets`` and the reset sweeps
   * - DR-9
     - A counter read cannot cross to ``core_clk`` and back within the node's
       two-cycle latency.
     - serious
     - Ring-domain copies of the counters, refreshed continuously. A read
       returns a value that was current in the 100 ns before its header
       flit.
     - runs ``detect``, ``framing`` and ``resets`` (counter reads)
   * - DR-10
     - A node that counts flits alone loses frame alignment for good after a
       ring reset in the middle of a frame.
     - serious
     - The flit count restarts at every idle cycle.
     - ring reset sweep, then a frame at the first edge after reset
   * - DR-11
     - A reset that lands just before an edge clears the logic while
       ``snap_ready`` is still 1, so an element is taken and lost.
     - serious
     - Three-flop synchronizers whose second stage already clears the
       handshake registers, released with the rest.
     - bench assertion that no transfer completes in reset, in every run
   * - DR-12
     - The outline was sized before the scan swap and the taps, giving 56% at
       placement instead of 54%.
     - minor
     - The outline is sized from the swapped netlist and the taps.
     - floorplan check in CI
   * - R5-1
     - The first element of a partly arrived next snapshot is taken, the row
       pass stalls on its second, and the finished snapshot stays trapped in
       the row FFT until the channelizer resumes.
     - serious
     - A snapshot starts only when the row FFT holds nothing of the previous
       one. Until then the row pass drains on invalid zeros.
     - run ``partial``
   * - R5-2
     - Two rules of the plan gave a snapshot the row schedule of one setting
       and the column schedule of the next.
     - serious
     - Every setting is sampled once, when the row pass starts the snapshot,
       and travels in its tag.
     - run ``settings``
   * - R5-3
     - Disabling and re-enabling between two snapshot starts never shows
       enable = 0 at a pass start, so the old history stays live.
     - serious
     - A sticky restart flag is set by any settings copy with the enable at 0
       and taken by the next snapshot.
     - run ``settings``
   * - R5-4
     - The fate of elements offered while the engine is disabled, and just
       after a core reset, was open.
     - serious
     - ``snap_ready`` stays low after a core reset until a settings copy has
       arrived. While disabled, elements are taken and dropped without
       counting, and after enable the engine starts at the next flag.
     - runs ``framing`` and ``resets``
   * - SR-1
     - A disable and re-enable written within one settings round trip can be
       merged into one copy with the enable at 1, so the core never sees the
       enable at 0 and the history is not restarted.
     - serious
     - The ring keeps a restart request that is set when the enable is
       written 0 or the ring is reset, and sends it with the next copy.
     - run ``settings`` covers a disable and re-enable; at the specified
       clocks two write frames are always sent as separate copies, so the
       merged case itself is not reached at the ports
   * - SR-2
     - A ring reset during a settings transfer could change the held bus while
       the core captures it, giving a mix of old and reset values.
     - serious
     - The held bus is written only when the handshake is idle and is not
       reset, so a reset never changes it under a capture.
     - ring reset sweep over a settings copy
   * - SR-3
     - At power-up, with both resets at minimum length and the core released
       first, the core leaves reset while the ring's request toggle is still
       undefined, takes a copy of a held bus that was never written, and
       raises ``snap_ready`` with undefined settings. Waiting for the ring's
       pin alone is not enough, because a pin released within one core cycle
       after the ring edge at which the ring's reset toggles the request can
       pass its synchronizer at the same core edge as that toggle. In the
       other direction the ring can take the toggle that a core reset makes,
       together with a counter bus that the core did not load since the
       reset.
     - serious
     - Each domain takes no copy from the other while the other's pin reads
       low. The core also waits for a two-flop copy of the last flop of the
       ring's reset synchronizer, which falls one ring edge before the
       ring's reset toggle and rises before the ring's first send. The ring
       also waits for a two-flop copy of the core's counter-open flag, which
       falls with the core's reset toggle and rises with the first load
       after it, and takes the request through three flops. The core's first
       toggle after its own reset is sent empty unless the acknowledge has
       just changed. The pins may be released in either order and at any
       phase.
     - four-state netlist simulation (``make check-xprop``): power-up in
       both orders at the minimum lengths with counter reads across the
       release, and eight runs with the ring pin released 30 to 870 ps after
       its fourth sampling edge; the release 1.3 netlist fails five of those

ECO 1
-----

The plan for ECO 1 (release 1.2) was reviewed in the same way, against the
requirements, the locked limits and release 1.1's records and constraints,
with one OpenSTA case run on a four-buffer clock tree.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 30 21

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - ER-1
     - With ``scan_en`` free in the shift mode and timed on ``core_clk``
       with a 2 ns input delay, its paths into the 386 ``ring_clk``
       registers and the ring's clock gates fall under the one-period bound
       from ``core_clk`` to ``ring_clk``. That bound counts the input delay,
       so shift setup fails by over a nanosecond (-1,204 ps with one buffer
       in a test), and its ``set_false_path -hold`` drops their hold checks.
     - serious
     - The enable takes its 40% delay on both clocks, and the shift mode's
       crossing bound runs from one clock's registers to the other's.
     - shift setup and hold at SS and FF in the ECO's sign-off, and the
       enable's worst paths into both domains in the ECO's run records
   * - ER-2
     - Sign-off reads ``snap_ready`` from the reference register's late
       arrival (461.2 against a mean of 430.6 ps in R10, 444.4 against 415.0
       in R14), so its verdict would not show whether the ECO meets the
       budget, and an own check of the budget would copy a sign-off check.
     - serious
     - The ECO's constraints raise each output's ``-max`` delay by the
       late-minus-mean arrival and lower its ``-min`` delay by the
       mean-minus-early arrival, measured at each corner as they are read.
     - the ECO's sign-off slack on every output, and the table from the
       reference and from the mean in the ECO's run records
   * - ER-3
     - Each round of 1.1's repair on the routed database is a full detailed
       route (about 22 minutes and 24 GB), which moves the paths left at the
       5 ps floor and the clock insertion that the integration notes give.
     - minor
     - The ECO removes the wires of only the nets whose pins change. The
       router can still move wires that its new ones meet, clock trunks
       among them, which stays open (run records of R16 and R17).
     - sign-off's ``frozen`` figures, the list of rerouted nets, and the
       clock table measured again
   * - ER-4
     - The flow's extraction differed from sign-off's by up to 4.3 ps at FF
       (R09), and the repair on the routed database had no hold margin.
     - minor
     - The ECO repairs hold to 10 ps at FF and keeps the 5 ps setup floor.
     - a goal of 6 ps on hold slack in the ECO's sign-off configurations
   * - ER-5
     - The ECO's database becomes the delivered one.
     - minor
     - Its Vt shares, TT leakage, power and IR drop are recorded as the
       first closed and final databases of 1.1 were.
     - the ECO's run records and the README
