Flatworm-SFA specification
==========================

Flatworm-SFA is the beamspace acquisition engine of the terminal ASIC. It takes
one snapshot of the 16 x 16 element panel per beacon symbol, forms the 1,024
beams of a 32 x 32 grid with a row FFT and a column FFT, keeps the last 31
samples of every beam, and correlates each beam's 32-symbol window against the
start-of-frame pattern under ``N_HYP`` residual-frequency hypotheses. A beam
whose best metric reaches the threshold is reported on a 64-bit stream.

The block is hardened flat on ASAP7 as the level ``sfa``. Its core clock
``core_clk`` runs at 1.125 GHz (889 ps) and its register ring runs on
``ring_clk`` at 100 MHz, asynchronous to the core. The ports, the ring
protocol, the register map and the resets are given in the interface
specification. This page gives the function, the
arithmetic, the units and the physical plan.

Throughput
----------

A snapshot arrives once per 1,000 ns (1,125 cycles). The engine sustains one
snapshot per 1,024 cycles when input is always offered, because the column pass
runs every cycle and the row pass needs about 580 cycles per snapshot. The
workload run of the testbench measures this as ``FIGURE snapshot_cycles``, the
mean interval in cycles between the first beams of consecutive snapshots.

With ``THRESHOLD`` at 0 and ``rpt_ready`` held high, beam 0 of a snapshot is
first sampled on ``rpt_valid`` 136 to 167 cycles after the edge that takes the
snapshot's element 255, or exactly 1,024 cycles after beam 0 of the previous
snapshot where that snapshot's column pass holds it back, whichever is later.
The spread of 31 cycles is the column pass's wait for frame phase 0. A
snapshot that a flag ends after ``k`` elements counts from the edge that
takes the flag instead, plus ``495 - 32 * (k / 16) - k % 16`` cycles for its
zeros. Where ``k`` is 16 or more and ``k % 16`` is below 3, the count starts
``17 + k % 16`` cycles after the edge that takes element ``16 * (k / 16) - 1``
(the last element of the last full row) if that is later, because the zeros
cannot enter the row pass before that row's padding has passed. For example,
with ``k`` = 34 and the elements and the flag back to back, element 31 is
taken 3 cycles before the flag, so the count starts 16 cycles after the flag
and beam 0 comes 581 to 612 cycles after it. At ``N_HYP`` = 2, 3 and 5 the 136
and 167 cycles grow by 2, 3 and 4 cycles.

Data flow
---------

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - work per snapshot
     - storage
   * - ingress
     - ``sfa_ingress``
     - 256 elements, framed by ``snap_sos``
     - capture registers, 4-entry FIFO
   * - row feed
     - ``sfa_row_feed``
     - zero padding, settings sample, snapshot start
     - tag register
   * - row pass
     - ``sfa_fft32`` (``u_row_fft``)
     - 16 rows of 32 points
     - delay lines in flops
   * - corner turn
     - ``sfa_corner_turn``
     - 256 writes, 512 reads, column pass sequencing
     - two 256x64 macros
   * - column pass
     - ``sfa_fft32`` (``u_col_fft``)
     - 32 columns of 32 points in 1,024 cycles
     - delay lines in flops
   * - beam history
     - ``sfa_history``
     - 1,024 read-modify-writes
     - four 256x256 macros
   * - correlator
     - ``sfa_correlator``
     - 1,024 beams, one a cycle
     - pipeline registers
   * - report
     - ``sfa_report``
     - detections only
     - 16 x 64 FIFO in flops
   * - core registers
     - ``sfa_core_regs``
     - settings copy, counters, history count
     - registers on core_clk
   * - register ring
     - ``sfa_ring``
     - ring node, registers, counter copies
     - registers on ring_clk

Snapshot framing
~~~~~~~~~~~~~~~~

A snapshot is the element flagged by ``snap_sos`` and the 255 elements after
it, in row order: element ``e`` is panel row ``e / 16`` and panel column
``e % 16``. The ingress frames the stream as follows.

* Between snapshots, an element without a flag is dropped. It is counted as a
  framing error only if the engine has taken a snapshot since it was last
  enabled or the core was last reset.
* A flagged element in the middle of a snapshot ends that snapshot early. The
  missing elements are replaced by zeros, one framing error is counted, and the
  flagged element starts the next snapshot. The framing error is counted also
  when the engine has been disabled since the snapshot started. A flag on
  element 255 therefore gives a snapshot whose last element is zero.
* While the engine is disabled, every element is accepted and dropped without
  counting, and a flagged element that has not yet been taken by the row pass
  is dropped too. A snapshot that the row pass has started always completes,
  even if the engine is disabled in the meantime.

A snapshot starts when the row pass takes its first element. At that cycle the
row feed samples the settings, the history count and the snapshot index into
the snapshot's tag, which travels with the snapshot through every later unit.
No unit samples settings on its own, so a snapshot is processed entirely with
the settings that were in force when it started.

Row pass
~~~~~~~~

Each panel row is extended from 16 to 32 points with 16 zeros, so the row pass
processes 16 frames of 32 samples per snapshot. The row feed advances the row
FFT by one sample whenever the next sample is available: a padding zero is
always available, and an element stalls the pass until it arrives. Element I
and Q are sign-extended from 12 to 16 bits.

A new snapshot is started only when the row FFT holds no data of the previous
one and the corner-turn buffer for the new snapshot is free. Until then the row
feed advances the pipeline on zeros marked invalid, so the last rows of a
snapshot always leave the row FFT, even when the next snapshot has only partly
arrived. New frames begin at frame phase 0 of the FFT, so the drain also runs on
to the next frame boundary.

Corner turn
~~~~~~~~~~~

The two 256x64 macros ``CT0`` and ``CT1`` alternate by snapshot: snapshot ``n``
uses buffer ``n % 2`` (counted from the first snapshot after a core reset).
The row FFT's outputs come in bit-reversed order, so each even output (bin
``b`` < 16) is followed by bin ``b + 16``. The pair is written as one word.

.. list-table::
   :header-rows: 1

   * - word bits
     - content
   * - 63:48
     - I of bin ``b + 16``
   * - 47:32
     - Q of bin ``b + 16``
   * - 31:16
     - I of bin ``b``
   * - 15:0
     - Q of bin ``b``

The address is ``row * 16 + b``. A buffer is full once all 256 words of its
snapshot are written. The column pass of snapshot ``n`` starts when buffer
``n % 2`` is full and the column pass of ``n - 1`` has ended. Its first sample
must enter the column FFT at frame phase 0, so a pass that follows a draining
FFT can start up to 31 cycles after its buffer is full. Passes that run back
to back are not delayed. A buffer is free
again after the column pass has made its last read there, so the row pass of
snapshot ``n + 2`` may then start.

Column pass
~~~~~~~~~~~

The column pass takes the 32 row-pass bins ``c = 0 .. 31`` in order. For column
``c`` it reads word ``row * 16 + (c % 16)`` for ``row = 0 .. 15`` and uses the
half that holds bin ``c``, then adds 16 zeros. A pass therefore takes exactly
1,024 cycles, and the column FFT advances every cycle of it. When no further
pass follows, the column FFT advances on zeros marked invalid until the last
beam of the pass is out.

Beam ``p`` (0 to 1023) is the ``p``-th output of the pass:
``p = c * 32 + m``, where ``m`` is the output position within the column's
frame. The column FFT's outputs are in bit-reversed order, so beam ``p`` has

* grid column ``c = p / 32`` (the row-pass bin), and
* grid row ``r = bitrev5(p % 32)`` (the column-pass bin).

Beam history
~~~~~~~~~~~~

Each beam's column-FFT output (16-bit I and Q) is quantized with the beam shift
``B`` (0 to 15) of its snapshot::

    q = sat4((x + (B > 0 ? 2**(B-1) : 0)) >> B)

where ``>>`` is an arithmetic shift (floor) and ``sat4`` clamps to -8 .. 7.
The sample is the byte ``{qI[3:0], qQ[3:0]}``.

Beam ``p`` lives in bank ``p % 4`` (macro ``H0`` to ``H3``) at address
``p / 4``. A word holds the beam's last 31 samples: bits ``8a+7 : 8a`` hold the
sample of age ``a + 1`` (``a`` = 0 .. 30, age 1 being the previous snapshot),
and bits 255:248 are zero. The bank is read in cycle ``t``, the word is
registered in ``t + 1``, and the new word, the old one shifted up by eight bits
with the new sample in bits 7:0, is written back in ``t + 2``. The bank's next
read comes in ``t + 4``.

The history count ``K`` (0 to 31) of a snapshot is the number of snapshots
taken since the engine was last restarted, saturating at 31. A sample of age
``a`` counts only if ``a <= K``. Older samples read as zero and are written back
as zero, so the macros need no clearing. The engine is restarted by a core
reset and by any settings copy in which the enable is 0 or the restart request
is set: that sets a restart flag, and the next snapshot to start takes
``K = 0`` and clears the flag. The ring sets its restart request when the
enable is written 0 and when the ring is reset, and clears it when a copy
carries it. At the rated clocks every write frame goes out in a copy of its
own, so the core always holds a copy with the enable at 0 between a disable
and a re-enable. The restart request guards other clock ratios, at which
both writes could reach the core in one copy. Disabling and re-enabling
between two snapshot starts therefore always restarts the history.

Note that a window needs samples in two adjacent segments to give a nonzero
``D``, so the first eight snapshots after a restart always give a metric of
0.

Correlator
~~~~~~~~~~

The window of beam ``p`` is ``s_0 .. s_31``: ``s_31`` is the new sample and
``s_(31-a)`` is the stored sample of age ``a``, after masking. Symbol ``i`` of
the start-of-frame pattern is ``s_i``, and its sign is ``-1`` where pattern bit
``i`` is 1, else ``+1``. The pattern has four segments of eight symbols:
segment ``j`` holds symbols ``8j .. 8j + 7``.

Hypothesis ``h`` removes a residual frequency ``f_h``:

.. list-table::
   :header-rows: 1

   * - h
     - f_h (cycles per symbol)
   * - 0
     - 0
   * - 1
     - +1/16
   * - 2
     - -1/16
   * - 3
     - +2/16
   * - 4
     - -2/16

Only hypotheses ``0 .. N_HYP - 1`` are built. For sample ``s_i`` with
position ``m = i % 8`` in its segment, let ``theta = 2 * pi * f_h * m`` and

* ``C = rhu(64 * cos(theta))``, ``S = rhu(64 * sin(theta))``, where
  ``rhu(v) = floor(v + 0.5)``. No value lies on a half, so ``-theta`` has the
  same ``C`` as ``theta`` and the negated ``S``;
* ``a``, ``b`` = the sample's I and Q, each multiplied by its sign (-8 .. 8);
* the rotated sample ``(a*C + b*S) + j(b*C - a*S)``, at most 720 in magnitude
  (11 bits).

The four constant products (24, 45, 59 and 64 times a 5-bit value) are shared
by a hypothesis pair ``+f`` and ``-f``. Then, for each hypothesis:

.. list-table::
   :header-rows: 1

   * - quantity
     - definition
     - range
   * - segment sum ``T_j``
     - sum of the eight rotated samples of segment ``j``
     - 14 bits (at most 5,760)
   * - narrowed sum ``U_j``
     - ``(T_j + 2) >> 2``, I and Q alike
     - 12 bits (at most 1,440)
   * - ``D``
     - ``U_1 conj(U_0) + U_2 conj(U_1) + U_3 conj(U_2)``
     - 25 bits (at most 12,441,600)
   * - ``E``
     - ``(D + 256) >> 9``, I and Q alike
     - 16 bits (at most 24,300)
   * - full metric ``M``
     - ``E_I**2 + E_Q**2``
     - 31 bits, unsigned

Written out, ``D_I = sum(U_j.I * U_(j-1).I + U_j.Q * U_(j-1).Q)`` and
``D_Q = sum(U_j.Q * U_(j-1).I - U_j.I * U_(j-1).Q)``, so each differential
product is 12 x 12 bits. The ranges are bounds taken from the largest signed
sample (8 in I and Q), so no step needs saturation.

The hypothesis with the largest ``M`` wins, and the lowest-numbered one wins a
tie. With the metric shift ``R`` (0 to 7) of the snapshot, the reported metric
is ``min(M >> R, 2**24 - 1)``, and the beam is reported when this metric is at
or above the 24-bit threshold, so a threshold of zero reports every beam. The
report carries ``F = (E + 32) >> 6`` of the winning hypothesis, I and Q alike
(10 bits, at most 380 in magnitude).

Report
~~~~~~

A report is one 64-bit word:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 63:59
     - grid row ``r``
   * - 58:54
     - grid column ``c``
   * - 53:47
     - snapshot index (low seven bits)
   * - 46:44
     - winning hypothesis ``h``
   * - 43:20
     - metric
   * - 19:10
     - ``F_I``
   * - 9:0
     - ``F_Q``

Reports of a snapshot leave in beam order. The FIFO holds 16 reports, counting
the one shown on ``rpt_data``. A detection that finds 16 reports held is
dropped and counted, even if a report leaves at the same edge. The FIFO never
stalls the pipeline.

The snapshot index is the value of the snapshot counter when the snapshot
started, so the first snapshot after a core reset has index 0.

FFT arithmetic
--------------

Both passes use the same 32-point radix-2^2 decimation-in-frequency FFT with a
single-path delay-feedback pipeline, one sample per advance. The input is in
natural order and the output in bit-reversed order: output position ``m`` of a
frame holds bin ``bitrev5(m)``. Data between stages is 16-bit I and Q.

Written on an array ``x[0 .. 31]`` of one frame, in pipeline order:

.. list-table::
   :header-rows: 1

   * - step
     - operation
   * - butterfly 1
     - span 16: for ``n`` = 0 .. 15,
       ``x[n], x[n+16] = S1(x[n] + x[n+16]), S1(x[n] - x[n+16])``
   * - butterfly 2
     - span 8, in each half at offset ``h`` (0 and 16): for ``n`` = 0 .. 7,
       with ``a = x[h+n]`` and ``b = x[h+n+8]``,
       ``x[h+n], x[h+n+8] = S2(a + b), S2(a - b)``. In the second half ``b``
       is first multiplied by ``-j``: ``(b_I, b_Q)`` becomes ``(b_Q, -b_I)``,
       exactly, in 17 bits
   * - twiddle A
     - ``W32^(n*r)`` on element ``n`` (0 .. 7) of each quarter, with
       ``r`` = 0, 2, 1, 3 for the quarters at offsets 0, 8, 16 and 24
   * - butterfly 3
     - span 4, in each eighth, scaled by ``S3``
   * - butterfly 4
     - span 2, in each half of each eighth, scaled by ``S4``, with ``b``
       multiplied by ``-j`` in the second half of the eighth (its elements 4
       to 7)
   * - twiddle B
     - ``W8^(n*r)`` on element ``n`` (0 or 1) of each pair of each eighth,
       with ``r`` = 0, 2, 1, 3 for the pairs at offsets 0, 2, 4 and 6
   * - butterfly 5
     - span 1: for even ``n``,
       ``x[n], x[n+1] = S5(x[n] + x[n+1]), S5(x[n] - x[n+1])``

Each butterfly output ``v`` is an exact 17-bit sum. Butterfly ``s`` scales it as
``Ss(v) = sat16((v + 1) >> 1)`` when bit ``s - 1`` of the pass's 5-bit schedule
is set, and as ``sat16(v)`` otherwise. ``sat16`` clamps to -32768 .. 32767.

``W32^k = exp(-j * 2 * pi * k / 32)`` and ``W8^k = W32^(4k)``. A twiddle equal
to 1 passes the sample unchanged, and one equal to ``-j`` gives
``(x_Q, sat16(-x_I))``. Every other twiddle is a 14-bit constant pair
``c_I = rhu(8192 * cos(2 * pi * k / 32))``, ``c_Q = rhu(-8192 * sin(2 * pi * k / 32))``,
and the product is rounded half up once per component::

    y_I = sat16((x_I * c_I - x_Q * c_Q + 4096) >> 13)
    y_Q = sat16((x_I * c_Q + x_Q * c_I + 4096) >> 13)

The exponents used are 0 to 21 for ``W32`` and 0 to 3 for ``W8``. The last
stage's one-word feedback holds the exact 17-bit difference and applies
``S5`` on the way out, so the loop is a 17-bit subtraction and a select.

The row pass uses the row schedule, the column pass the column schedule, each
taken from the snapshot's tag. The reset schedules (row ``00011``, column
``11111``) keep a full-scale input from saturating.

Units
-----

The units are joined as below. Every signal is on ``core_clk`` unless the unit
is ``sfa_ring``. ``rst`` is the domain's synchronous reset (active high), and
``ready_rst`` is the earlier reset that clears the port handshake registers.
``sfa_pkg`` defines the settings (``sfa_settings_t``) and the tag
(``sfa_tag_t``).

.. list-table::
   :header-rows: 1

   * - from
     - to
     - signals
   * - ``sfa_ingress``
     - ``sfa_row_feed``
     - ``elem_valid``, ``elem_first``, ``elem_data[23:0]``; ``elem_take`` back
   * - ``sfa_row_feed``
     - ``u_row_fft``
     - ``advance``, sample, ``in_valid``, row schedule
   * - ``u_row_fft``
     - ``sfa_corner_turn``
     - ``out_valid``, sample
   * - ``sfa_row_feed``
     - ``sfa_corner_turn``
     - ``ct_claim`` with the tag; ``ct_free`` back
   * - ``sfa_corner_turn``
     - ``u_col_fft``
     - ``advance``, sample, ``in_valid``, column schedule, side band
       (buffer, column)
   * - ``sfa_corner_turn``
     - ``sfa_history``, ``sfa_correlator``
     - the two buffers' tags, held from the start of a column pass until that
       buffer's next column pass starts
   * - ``u_col_fft``
     - ``sfa_history``
     - ``beam_valid``, ``beam_buffer``, ``beam_index[9:0]``, 16-bit I and Q
   * - ``sfa_history``
     - ``sfa_correlator``
     - ``win_valid``, ``win_buffer``, ``win_index[9:0]``,
       ``win_samples[255:0]`` (``s_i`` in bits ``8i+7 : 8i``)
   * - ``sfa_correlator``
     - ``sfa_report``
     - ``det_valid``, ``det_data[63:0]``
   * - ``sfa_core_regs``
     - units
     - current settings, ``settings_valid``, history count, snapshot index
   * - units
     - ``sfa_core_regs``
     - ``snapshot_start``, ``framing_error``, ``report_taken``,
       ``report_dropped`` pulses
   * - ``sfa_ring``
     - ``sfa_core_regs``
     - settings held bus and toggle; counter held bus and toggle, each with its
       acknowledge

``sfa_fft32`` keeps its frame phase in a counter of advances and reports the
phase that the next input takes, so that feeders start frames at phase 0. Its
side band and valid bit leave with the output sample that has the same frame
position as the input that they came with.

Size
----

``N_HYP`` is set to 1. The first synthesis of the whole design with
``N_HYP`` = 3 counted 94,387 cells. Each rotated hypothesis costs about 11,500
cells and hypothesis 0 about 6,400, most of them in the twelve 12 x 12
differential multipliers, so ``N_HYP`` = 1 places about 49,500 cells and
``N_HYP`` = 2 would place about 70,000. The planned size is 50,000 cells. The
block therefore searches the residual frequency 0 alone, and the RTL and the
model keep every value from 1 to 5 for a later choice.

Clocks, resets and test
-----------------------

``core_clk`` drives about 10,000 registers and the six macros through
integrated clock gates (``sfa_clock_gate``, around ICGx1_ASAP7_75t_R, with
``scan_en`` on the test enable). Every register bank with an enable is gated:
the row pass by its advance, the column pass and correlator by the pass, the
report FIFO by entry, and the settings by their write strobes. The domain
reset also opens every gate whose bank has a reset value, because the resets
are synchronous.

Each reset pin is sampled by a three-flop synchronizer (``sfa_reset_sync``) in
its own domain, whose output is the domain's synchronous reset, because
ASAP7's scan flops have no asynchronous reset. The port handshake registers
(``snap_ready``, ``rpt_valid``, ``ring_out_valid``) are already cleared by the
second stage and are released with the rest. Single-bit crossings go through
``sfa_sync``, a two-flop synchronizer. Each domain also samples the other
domain's reset pin through an ``sfa_sync`` and takes no settings or counter
copy from that domain while the pin reads low. The core also waits for a
copy of the ring's last reset flop (``u_ring_live_sync``), and the ring for a
copy of the core's counter-open flag (``u_counters_open_sync``), as the
interface specification describes under Resets.

Full scan uses 16 chains, 15 on ``core_clk`` and chain 15 on ``ring_clk``. The
flow swaps flops for scan flops after floorplanning and stitches the chains by
location after global placement. Synchronizer stages stay adjacent in their
chain, and no chain ends on a first stage. In shift mode ``scan_en`` is 1 and
both clocks run at 200 MHz.

The block has two speed grades of the same RTL, netlist, macros and pins.
``sfa`` runs ``core_clk`` at 1.125 GHz (889 ps) and ``sfa_1g25`` at 1.25 GHz
(800 ps), which carries beacons up to 1.22 Msym/s at one snapshot per 1,024
cycles. ``ring_clk`` and the shift mode are the same in both.

.. list-table::
   :header-rows: 1

   * - item
     - ``sfa``
     - ``sfa_1g25``
   * - ``core_clk`` period
     - 889 ps
     - 800 ps
   * - ``snap_*`` budget outside, each way (65%)
     - 578 ps
     - 520 ps
   * - ``rpt_*`` budget outside, each way (45%)
     - 400 ps
     - 360 ps
   * - scan ports on ``core_clk`` (40%)
     - 355.6 ps
     - 320 ps
   * - crossings and reset pins, bound
     - 889 ps
     - 800 ps
   * - macro power for IR drop (256x256, 256x64)
     - 2.5 and 1.0 mW
     - 2.8125 and 1.125 mW

Memories
--------

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - size (um)
     - use
   * - ``CT0``, ``CT1``
     - fakeram_256x64
     - 16.72 x 42
     - corner turn ping-pong
   * - ``H0`` to ``H3``
     - fakeram7_256x256
     - 33.25 x 84
     - beam history banks 0 to 3

The macros sit behind ``sfa_sram_256x64`` and ``sfa_sram_256x256``. Their pins
are on one long edge on M4. Their Liberty is typical only, so they take a 10%
derate, and figures that rest on them are estimates. The kit's behavioural
models OR a write into the old word, so the project keeps its own models, in
which a write replaces the word and the output is unknown after
a cycle without a read.

The macros need 50 ps of hold on every input. It is met by clocking them about
25 ps (at FF) before the registers that feed them, which their 218 ps
clock-to-output leaves room for, instead of by chains of hold buffers.

Floorplan
---------

The outline is a 2:1 rectangle with the long edges north and south. It is
sized so that the cells after the scan swap, the tap cells and the macros fill
54% of the core at the floorplan. The floorplan notes derive the figure. The
outline was fixed at RTL freeze from the synthesized netlist of the frozen RTL:

.. list-table::
   :header-rows: 1

   * - outline
     - width (um)
     - height (um)
     - area (um2)
   * - core
     - 270.54
     - 135.27
     - 36,596
   * - die
     - 272.70
     - 137.43
     - 37,477

The cells after the scan swap (7,070.9 um2), the 4,156 tap cells (121.2 um2)
and the six macros (12,576.5 um2) take 19,768.6 um2. Divided by 0.54 this is
36,608 um2, and a 2:1 core of that area is 135.29 um high, which rounds to 501
rows of 0.27 um. The core then fills to 54.02%. The die adds four rows
(1.08 um) on every side.

Data flows west to east in bands:

.. list-table::
   :header-rows: 1

   * - band
     - contents
   * - west edge
     - ingress registers and ``snap_*`` pins at mid-height
   * - west
     - row pass
   * - west of centre
     - CT0 and CT1 stacked against the north edge, pins facing the column pass
   * - centre
     - column pass and quantizer
   * - east of centre
     - H0 to H3 against the north edge as two mirrored pairs, each pair's pins
       facing its own channel: H0, channel A, H1, then H2, channel B, H3
   * - south of the history
     - correlator
   * - east edge
     - report FIFO, ring node, ``rpt_*`` and ``ring_*`` pins

Clock, reset and scan pins are on the south edge, away from the macros.
Signals route on M2 to M7. The supply grid is on M1 and M2 rails, M5 and M6
straps, and M8 and M9, whose straps are the block's supply pins.
