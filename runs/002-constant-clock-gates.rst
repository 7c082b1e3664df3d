002 Clock gates with a constant enable
======================================

The first run of ``make ci-flow`` on the full RTL placed the design, and then
its checks failed on 36 unconstrained endpoints, all of them scan inputs:

.. code-block:: text

   FAIL check_setup: Warning: There are 36 unconstrained endpoints.
   FAIL check_setup:   u_idtab.g_table[0].u_buffer.entry[0][20]$_DFFE_PP_/SI
   FAIL check_setup:   u_issue.credit[0][0]$_SDFFCE_PN0P_/SI
   FAIL check_setup:   u_ring.u_regs.lim_wr_value[2]$_DFFE_PP_/SI
   ci checks: 37 failed

Each of these scan inputs follows, in its chain, a flop that no clock
reaches. That flop sits behind an ICGx1 whose ``ENA`` is tied high:

.. code-block:: text

   clock driver _182124_ ICGx1_ASAP7_75t_R
      _182124_/ENA net124        (TIEHIx1_ASAP7_75t_L/H)
      _182124_/CLK clk
      _182124_/GCLK _098681_

Yosys inserts the clock gates ahead of flop mapping, and ABC later reduces
some of their enables to a constant. OpenSTA passes no rising edge through
an ICG whose enable is held high, so every register behind such a gate is
left unclocked, and its scan successor has no constrained path.

The floorplan step now removes every clock gate whose enable is driven by a
tie-high cell and puts its registers back on the ungated clock. It logs the
count as ``FLW-0003``. The other timing checks of that run passed: every SDC
query matched, every exception covered a path, the 14 macros were legal and
both supplies were complete.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Unconstrained endpoints
     - 36
     - see run 003
   * - Clock gates with a constant enable
     - not counted
     - removed at the floorplan

The run took 62 minutes to global placement, most of it in the two
repair passes of timing-driven placement. The placer now does one pass.
