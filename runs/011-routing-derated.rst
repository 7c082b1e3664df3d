011 Detailed routing of the derated global routes
=================================================

This run routed in detail the global routes of run 010, which the flow of
commit 3405c75 rebuilt on 8 threads from the ``4_cts.odb`` of run 008
(the same database as the probe, bit for bit). Detailed routing ran on 8
threads with up to 64 iterations.

===============================  ==============  ==============
Figure                           Run 008         This run
===============================  ==============  ==============
M2 demand at global route        360,705         228,558
M3 demand at global route        472,120         376,481
Violations after iteration 0     36,155          22,234
Time of iteration 0              83 min          77 min
Peak memory                      34.5 GB         34.8 GB
===============================  ==============  ==============

The derated global routes left 39% fewer violations after the first
iteration, but its time barely changed. The eight threads were busy
throughout in both runs (9 h 48 min of CPU time in 77 minutes here), so
the first iteration is bound by the number of nets, not by M2. Later
iterations only reroute around violations, and fewer violations should
shorten them. The second iteration had started when this record was made, so
there is no routed database yet. The finish stage, the full sign-off run
and the target scripts are set to follow it, from the routed database
without the ECO.
