026 ECO readback probe: the router on its own routed database
=============================================================

Runs 022 and 023 found that an ECO which keeps the untouched wires reads
about 2,100 violations in the router's first iteration, where the routing
stage had left none, nearly all on clock nets with a non-default rule, and
stops with DRT-1231 (a pin without an access point) on pins of untouched
flops. Both runs had changed the database first, so it was open whether the
edits or the reading of the wires caused it. Run 026 opened run 025's
routed database (``5_route.odb``, commit 9e6fc10), changed nothing, and ran
the router's first iteration (``-droute_end_iter 1``) on 12 threads, twice:

- A: as the database stands, with the non-default rules on the 541 clock
  nets that carry them (the trunk rule of the tree stage and the tree
  builder's own rule).
- B: with the rule taken off those 541 nets, every wire kept.

The probe is ``tests/probes/eco_readback.tcl``. It writes no database.

Results
-------

.. list-table:: Router's iteration 0 on an unchanged routed database, 12 threads
   :header-rows: 1

   * - Share of the die
     - A: violations
     - A: time (min)
     - B: violations
     - B: time (min)
   * - 10%
     - 0
     - 1.7
     - 0
     - 0.8
   * - 30%
     - 797
     - 5.7
     - 0
     - 2.5
   * - 60%
     - 1,113
     - 13.0
     - 0
     - 5.0
   * - 80%
     - 1,524
     - 17.4
     - 0
     - 6.7
   * - 90%
     - 1,524
     - 20.8
     - 0
     - 7.8

Both stopped at the end of the iteration with the same error, so neither
wrote its list of violations:

.. code-block:: text

   [ERROR DRT-1231] Pin u_hazard.g_bank\[5\].u_bank.waiting\[240\]$_DFF_P_/SE does not have access point
   Error: eco_readback.tcl, 36 DRT-1231

Pin access itself (586 unique instances) took 4.4 minutes in A and 5.9
in B, which shared the machine with the project's scripts of run 025 and a
pin-access session, as A did with the scripts only. A separate session that ran ``pin_access`` on the same database and
then read every signal pin's access points found one at that pin (on net
``net8311``) and none missing anywhere, so the router has an access point
in the database and loses it only inside its routing workers, with the
wires around it kept. Why was not traced.

What it shows
-------------

- The faults of runs 022 and 023 come from reading the kept wires of the
  nets with a non-default rule, not from the ECO's edits: the unchanged
  database reads them, and without the rules it reads none. The sign-off's
  DRC deck and routing check pass the same wires (run 025).
- The pin without an access point also comes without any edit, and does
  not depend on the rules.
- Without the faults the iteration is much shorter: 7.8 against 20.8
  minutes to 90% of the die, at about 39 against 42 GB.

What followed
-------------

Commit 1bb6bc8 makes the ECO stage keep every wire that it does not touch:
it destroys only the wires of nets whose pins changed or whose cells moved
or were resized, takes the rule off the kept nets for the router's run and
puts it back after. A start that stops with DRT-1231 lists the pin's net,
as the stage did before, and make starts the stage again, three times at
most, so the next start routes that net anew as well. New wires beside a
kept clock wire then keep the LEF's spacing from it, not the rule's.
Run 027 is the first run of that stage.
