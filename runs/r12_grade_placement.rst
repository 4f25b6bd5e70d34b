R12 The 1.25 GHz grade at placement
===================================

R12 is the first build of the grade ``sfa_1g25`` (``make detail-place
GRADE=sfa_1g25``), RTL of commit ``59b3c13``, 8 threads. The grade keeps
sfa's synthesis settings, so its ``synth.v`` equals sfa's, and its floorplan
reads sfa's outline, macros and pins from ``flow/sfa.pins``. The floorplan
summary equals sfa's line for line (54.02% at floorplan, the same six macro
places), and ``make check-pins`` passes on the grade's grid stage::

    PASS pins and macros: outline, 190 pin shapes and 6 macros equal sfa's (sfa.pins)

Starting point
--------------

Release 1.0's placed database timed at 800 ps with the grade's budgets gives
-77.5 ps and -2,965 ps over 121 endpoints (plan, 1.25 GHz grade). Placement
repair at 800 ps had not been run on it.

Scan enable
-----------

The first grade placement (commit ``9275195`` before the change below)
stopped at -24.5 ps, TNS -636 ps. The repair's own log shows why::

    [INFO RSZ-0094] Found 7826 endpoints with setup violations.
           0* | ... | -494.180 | ... | u_correlator.u_metric0.m_part_q\[23\]$_DFF_P_/SE
        final | ... |  -26.261 | ... | u_correlator.u_metric0.m_part_q\[53\]$_DFF_P_/SE

The flow leaves ``scan_en`` free so that the shift paths get hold repair.
At 800 ps the enable's input delay is 320 ps, and its tree to about 8,200
scan flops then misses by up to 494 ps at the ``SE`` pins. Those endpoints
took the repair's effort, and the real paths were left at -24.5 ps (the
correlator's metric partial products, the column FFT's first twiddle
multiplier and the history's read sum). The enable switches only in the
shift mode, which sign-off times at 5 ns with no exception. The grade
therefore sets ``SFA_SCAN_EN_CYCLES = 6``, and with the enable free the flow
gives its paths six core_clk cycles for setup and keeps their hold check at
the same edge. The repair then found 520 endpoints and met them::

    [INFO RSZ-0094] Found 520 endpoints with setup violations.
        final | ... |    1.316 | ... | u_correlator.u_metric0.d_re_part_q\[10\]$_DFF_P_/D

Registers stay RVT
------------------

That placement met timing with 34 launch registers swapped to SLVT by the
repair (28 of them the correlator's ``total_re_q`` and ``total_im_q``). The
clock tree stage returns every flop to RVT, as the plan requires, and after
the tree the same paths missed by up to 37.1 ps (``u_col_fft.u_stage2``'s
``rotate`` register into ``head_re[15]``, whose clock-to-output grew to
138.7 ps). The grade now keeps flops RVT from the start, by adding their LVT
and SLVT masters to its placement don't-use list, so the repair fixes those
paths in the logic.

.. list-table::
   :header-rows: 1

   * - placement (SS, ideal clocks)
     - WNS (ps)
     - TNS (ps)
     - placed cells
   * - sfa's placed database at 800 ps
     - -77.5
     - -2,965
     - 49,472
   * - grade, scan enable timed at 800 ps
     - -24.5
     - -636
     - 49,495
   * - grade, scan enable over six cycles
     - +0.8
     - 0
     - 49,476
   * - grade, flops kept RVT
     - +0.5
     - 0
     - 49,474

Placed cells are counted without the 4,161 tap cells. The worst paths of the
last row, by unit: correlator +0.5 (``total_im_q[23]`` to
``u_metric0.d_im_part_q[13]``), row FFT +2.8 and column FFT +3.9 (the first
twiddle multipliers), history +9.8, row feed +10.9 (the ingress read
pointer to ``in_flight``), ``snap_ready`` +21.6 ps.
