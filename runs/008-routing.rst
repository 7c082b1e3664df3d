008 Routing of the mended netlist, in progress
==============================================

This run rebuilt the scan reorder and hold repair (``4_cts``) with the
mended walk of run 007, and went on through global routing into detailed
routing. Sign-off's equiv on the new ``4_cts.odb`` passed, 6 of 6 items.
Global routing met setup (+5.25 ps) and hold (+5.00 ps) on its estimates,
with no overflow and 15 pins left over their slew limit for the ECO.
Detailed routing on 8 threads had finished its first iteration and was at
80% of its second, with 17,095 violations and 37 GB of memory, after 96
minutes when the session ended, so there is no routed database, GDS or
sign-off run yet.

The target scripts on ``5_1_grt.odb``, placement wire estimates:

.. code-block:: text

   FIGURE skew_ps/core_clk/ss 69.96        FIGURE skew_ps/core_clk/ff 47.43
   FIGURE insertion_ps/core_clk/ss 456.80  FIGURE insertion_ps/core_clk/ff 275.05
   FAIL offset/.../g_bank[2]...rclk/ss: 1.6 ps early, planned 20 within 15
   FAIL offset/.../g_bank[5]...rclk/ss: 35.6 ps early
   FAIL offset at FF: g_bank[2] and g_bank[3] rclk and wclk, 0.2 to 5.0 ps early
   PASS hold_area: 2517 buffers named hold*, 183.5 um2, 1.12% of 16374.9 um2
   PASS slvt: 13684 of 105936 cells, 12.92% against 25%
   FIGURE utilization_outside_macros_pct 59.53

Second routing attempt
----------------------

Detailed routing was started again on the same ``5_1_grt.odb`` in the
next session, on 8 threads. The first iteration ended with 36,155
violations after 83 minutes, and the second had reached 60% with 27,827
after another 83 minutes, while two clock-tree probes (run 009) and a
global-route probe (run 010) shared the machine. At that rate the routing
would not have ended within the session, so it was stopped. Global routing
had put 52% of the M2 tracks and 47% of M3 to use, and less than 1% of M7.
Run 010 moves that demand upward.
