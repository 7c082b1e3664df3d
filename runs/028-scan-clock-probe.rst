028 Scan clock probe: the core root's scan side driven from the pin
==================================================================

Run 025 measured scan_clk's insertion in scan shift at 396.1 ps at SS
against the specification's 350 ps, with core_clk at 342.5 ps on the same
tree. The extra delay lies ahead of the tree: from the ``scan_clk`` pin the
clock passes the pin's ``BUFx4`` (31.1 ps), two ``BUFx6f`` repeaters
(27.7 and 24.3 ps) and the core root's scan select and mux (20.3 and
22.8 ps), 105.8 ps to the mux output at SS. The repeaters come from the
clock-tree stage's ``repair_clock_nets -max_wire_length 60`` on the
scan_clk port wire, which feeds all three roots; the core root lies about
75 um from the pin. core_clk reaches its own mux through one ``BUFx16f``
at its pin.

The probe changes the clock-tree stage (``flow/cts.tcl``): after that
repair, the pin's buffer becomes a ``BUFx16f`` and drives the core root's
scan select itself, and a repeater left without a load is removed. The
repeaters keep the ``dfi`` and ring roots. The scan delay chains of the
two short trees are set after this, as before. It ran the clock-tree
stages (``4_1_cts``, ``4_cts``) on run 025's placement on 4 threads, in a
build folder of its own, and ``scripts/measure_clocks.tcl`` on placement
wires at SS. Nothing was routed.

.. list-table:: Clock-tree stage on run 025's placement, placement wires, SS
   :header-rows: 1

   * - Figure
     - Run 025
     - Probe
   * - scan_clk insertion, shift
     - 391.8 ps
     - 343.1 ps
   * - scan_clk skew, shift
     - 50.5 ps
     - 50.5 ps
   * - core_clk insertion and skew
     - 343.7 and 50.5 ps
     - 343.7 and 50.5 ps
   * - scan delay buffers, ``dfi`` and ring
     - 3 and 11
     - 0 and 8
   * - Setup after the tree and hold repair
     - -5.68 ps
     - -1.98 ps
   * - Hold after it, hold buffers
     - +4.84 ps, 1,451
     - +5.01 ps, 1,496
   * - Design area
     - 23,663 um2
     - 23,668 um2

The ``dfi`` tree's mean arrival under scan_clk is now 5.6 ps before the
core tree's (311.0 against 316.6 ps at the first stage's estimate) with no
delay buffer left, so it cannot be brought later than that without one;
the hold repair covers the shift paths between the trees.

The routed insertion lay 4.3 ps over the placement figure in run 025
(396.1 ps) and 8.0 ps over it in run 027 (399.8 ps, the same trees with
the ECO that keeps the untouched wires). The same offsets would leave
scan_clk at 347 to 351 ps routed, about where core_clk stands (342.5 and
343.7 ps routed in runs 025 and 027), since scan_clk now reaches the core
tree as fast as core_clk does. Whether it meets 350 ps is for the next
routed run to show; more margin would have to come from the core tree
itself. The change went into ``flow/cts.tcl`` with commit 8c2587a. Run 029 took it through global
route, where setup read -41.91 ps against run 025's -9.10, and it was
taken back on main (runs/029).
