013 Power-grid probe on the placed database
===========================================

Run 012 dropped 20.1% on VDD and 20.7% on VSS at sign-off, against 3%.
This probe (``tests/probes/grid_drop.tcl``, on 4 threads each) compares,
on run 012's ``3_place.odb``, the stage's own grid with two candidate
grids, using OpenROAD's static drop analysis with the sign-off
configuration's feed points (1.6 um squares on M9) and the same cell power
for all three: OpenROAD's power report at SS with its default activity,
7.75 mW. That power is about a fifteenth of the workload's 113 mW at
sign-off, and spread otherwise, so only the ratios between the grids mean
something. Nothing in the flow changed.

==============  ==========================================  ==========  ==========
Grid            Straps above M6                             VDD worst   VSS worst
==============  ==========================================  ==========  ==========
stage (012)     none on M7; M8 1.0 um and M9 1.6 um at      6.19 mV     6.36 mV
                21.6 um; M5 joins M8 by via stacks
candidate       M7 0.544 um, M8 2.0 um and M9 1.6 um, all   2.33 mV     2.11 mV
                at 10.8 um; each layer joined to the next
candidate2      M7 1.0 um and M8 2.0 um at 5.4 um, M9 1.6   1.68 mV     1.46 mV
                um at 10.8 um; each layer joined to the next
==============  ==========================================  ==========  ==========

M1, M2, M5 and M6 and the macro grid are the same in all three, and the M9
straps keep their centres, so the feed points still lie on them. M8 cannot
be wider than 2.0 um (PDN-0107, the layer's maximum width).

Worst VDD drop by 20 um bin (mV), stage grid and candidate2:

.. code-block:: text

   stage (012)                                      candidate2
   140 6.07 5.11 5.11 3.31 3.21 3.14 ... 4.19 5.07  0.66 0.49 0.49 0.43 0.39 0.41 ... 0.59 0.72
   100 3.46 3.27 3.23 3.17 3.07 3.05 ... 4.20 4.38  0.52 0.52 0.50 0.47 0.53 0.65 ... 0.88 0.91
    60 2.33 2.22 2.16 2.10 2.12 2.91 ... 2.61 2.88  0.59 0.56 0.57 0.54 0.63 1.68 ... 0.65 0.78
     0 5.41 5.26 4.45 3.50 3.12 3.33 ... 4.33 4.33  0.87 0.79 0.74 0.66 0.65 0.70 ... 0.66 0.66

With candidate2 the drop over most of the die is a third to a tenth of the
stage grid's, and the worst is set by two local spots near x 100 and 160
um, y 60 um, which the lower layers feed. Scaled by the worst-case ratio
(0.27), run 012's 20% would come to about 5.5%; by the ratio away from
those spots, to 2 to 3%. Neither scaling is a sign-off figure: the drop at
sign-off, with the workload's activity, decides.

What this gives the next floorplan: M7 straps and a denser M8, each layer
joined to the next (which also removes the M6 pieces behind the 129
M6.W.2 markers), and a look at the two local spots. The candidate grids
were not routed, so their cost in signal tracks on M7 (18% for
candidate2) and their DRC are not known.
