029 Scan clock rule through global route, and why it was taken back
===================================================================

Run 029 is ``make global-route WCT_THREADS=13`` in a clean clone of commit
8c2587a, whose clock-tree stage drives the core root's scan side from a
``BUFx16f`` at the scan_clk pin (run 028). Its build folder held run 025's
stages up to placement, whose inputs that commit does not change, so they
were kept by their hashes. It ran from 17:19 to 18:12 beside the scripts of
run 027, and stopped, as planned, before detailed routing.

The clock-tree stages gave run 028's probe figures exactly on 13 threads
(the probe had 4): the same select gate, 0 and 8 scan delay buffers,
1,496 hold buffers, setup -1.98 ps and hold +5.01 ps after the tree.

Global route then read much worse than run 025's:

.. list-table:: Global route, run 029 against run 025
   :header-rows: 1

   * - Stage
     - Run 025
     - Run 029
   * - ``5_1_grt``: setup, hold
     - -18.36 ps, -6.66 ps
     - -45.60 ps, -13.40 ps
   * - ``5_1_2_grt``: setup
     - -9.10 ps
     - -41.91 ps (TNS -0.596 ns)
   * - ``5_1_2_grt``: hold
     - +1.55 ps
     - +9.82 ps
   * - ``5_1_2_grt``: electrical report
     - 32 pins over the slew limit, worst 496 ps
     - 46 violations, worst slew 597 ps
   * - overflow
     - 0
     - 0

The worst path at ``5_1_2_grt`` runs from the replay queue's select
logic to ``u_hazard.u_replay.path_above[0][27]``, a path of the same kind
as before, under ``core_clk`` alone, whose tree the change does not
touch; the core root's mux took 47.4 ps on it. Why the global route's
repair ended so much further off was not traced: the change moves only
scan-side cells, a BUFx16f's larger input on the scan_clk port net and the
removed scan delay buffers, but the repair of runs 021 and 025 had already
moved between +28.8 and -9.1 ps on small changes.

Since the idea was judged at global route and read 32.8 ps worse there,
the clock-tree change is taken back on main (the commit after 8c2587a),
and detailed routing was not started. The probe's code stays in the
history of commit 8c2587a. The build folder is kept, so the next session
can read run 029's global route against run 025's before it tries the
rule again.
