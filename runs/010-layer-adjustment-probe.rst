010 Global-route layer adjustment probe
=======================================

Detailed routing of run 008's global routes ended its first iteration
with 36,155 violations after 83 minutes on 8 threads, and its second
iteration was slower still. Global routing had put half of the M2 tracks
and 47% of M3 to use while M7 carried under 1%, and a crowded M2 is what
slows the router. This probe ran the global-route stage (``5_1_grt``) again
on run 008's ``4_cts.odb``, on 4 threads beside that routing, with the one
flat adjustment of 0.25 replaced by one a layer. Nothing else changed.

=========  ==========  ============  ===============  ============
Layer      Adjustment  Demand        Adjustment       Demand
           run 008     run 008       probe            probe
=========  ==========  ============  ===============  ============
M2         0.25        360,705       0.55             228,558
M3         0.25        472,120       0.45             376,481
M4         0.25        292,302       0.30             340,583
M5         0.25        122,008       0.15             231,928
M6         0.25        91,571        0.15             162,889
M7         0.25        5,892         0.15             27,699
=========  ==========  ============  ===============  ============

Neither has overflow. The probe moves 37% of the M2 demand and 20% of the
M3 demand up to M4 to M7, for 2% more wire (1,005,236 um against 986,677).
After the stage's repair, setup at SS is +6.09 ps and hold at FF +4.79 ps
on global-route estimates (run 008: +5.25 and +5.00), and 40 pins are
over their slew limit (run 008: 15), which the ECO repairs.

The probe was not routed in detail, so its gain in routing time is not
known. It is the next change to the global-route stage, where it reruns
only that stage and the ones after it.
