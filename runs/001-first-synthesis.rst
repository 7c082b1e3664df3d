001 First synthesis and the outline
===================================

This run synthesized the full RTL for the first time and sized the floorplan
from it. Yosys mapped at the SS corner onto LVT, RVT and SLVT cells, with the
adder map left out and ABC run once with a delay script against 1,176 ps.

.. code-block:: text

   101442 1.95E+04 cells
    17918 5.22E+03   DFFHQNx1_ASAP7_75t_L
       12    4.549   DFFASRHQNx1_ASAP7_75t_L
      424  111.275   ICGx1_ASAP7_75t_R
   Chip area for module '\wct': 19525.656180
   [INFO FLW-0001] Swapped 17918 flops to scan flops.
   [INFO FLW-0002] Cells 15327.1 um2, macros 5617.9 um2, core 213.84 x 155.52 um.

The standard cells come to about twice the plan's count and area, and the
flops to about 1.8 times the 9,800 that the scan plan assumed. The outline
follows the rule that the cells, scan flops included, fill 56% of the core
outside the macros, so it grew from the planned 163 x 117 um to
213.84 x 155.52 um (ratio 1.375). The macro bands, channels and pin regions
are derived from the outline and the macro pin counts, so they moved with it
and needed no change.

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan
     - This run
   * - Standard cells after synthesis
     - about 50,000
     - 101,442
   * - Standard-cell area, scan flops in
     - about 7,500 um2
     - 15,327 um2
   * - Flops
     - about 9,800
     - 17,918, and 12 reset synchronizer flops
   * - Core
     - 163 x 117 um
     - 213.84 x 155.52 um
   * - SLVT share after synthesis
     - at most 25%
     - 14.2%

Synthesis took 9 minutes, 6 of them in ABC. Yosys also reported 256
conflicting drivers on loop variables (``u_issue.u_grants.slot``,
``u_issue.g_dimm[*].u_queue.slot``, ``u_issue.dimm``, ``u_issue.channel``
and ``u_hazard.u_replay.above_of.grant``), which the RTL owners should
check.

Two faults of the flow itself were found and fixed while it was brought up,
before this run. The pin constraints named the edges ``west`` and ``east``,
which ``set_io_pin_constraint`` accepted without a message and ignored, so
the pins of both sides landed on the south edge. The floorplan check caught
it, and the flow now uses ``left`` and ``right``. The power grid first tried
to join M6 to M8 directly, which pdngen cannot do between two horizontal
layers (``PDN-0179 Unable to repair all channels``), and then stacked vias
from M5 to M8 under 1.6 um M8 stripes failed on M8's wide-wire spacing. The
mesh now joins M5 to M8 under 1.0 um stripes placed between the M6 strap
pairs.

``HAZARD_BANKS`` stays at 8. The count was meant to choose between 6 and 8
banks to come nearest 50,000 placed cells, but at 8 banks the eight bank
pipelines are about 7,600 of the 101,442 cells, so no bank count comes near
50,000. Six or seven banks would also cut the hazard sets to 1,536 or 1,792
ways for up to 1,024 lines, which floods the 96-entry CAM, and the sustained
rate is promised at 8 banks only.
