027 ECO that keeps the untouched wires, on run 025's routed database
===================================================================

Run 027 is ``make signoff WCT_THREADS=13 SIGNOFF_JOBS=10
SIGNOFF_ARGS=--record`` in a clean clone of commit 1bb6bc8, whose ECO
stage routes again only the nets that it touches (run 026 gives the
reason). Its build folder started as a copy of run 025's up to the routing
stage (``5_route``), whose inputs commit 1bb6bc8 does not change, so every
stage through ``5_route`` was kept by its hash and the run began at the
ECO. The stage's edits are run 025's to the cell.

ECO starts
----------

The first start touched 900 nets (run 025's edits), kept every other wire
and took the non-default rule off the 541 clock nets that carry one while
the router ran:

.. code-block:: text

   [INFO FLW-0030] ECO touched 900 nets; every other wire is kept, 541 kept nets leave their non-default rule during routing.
   [INFO FLW-0032] Routed database has 0 violations before the ECO.
   [ERROR FLW-0033] 1 nets lost pin access with their wires kept (net8311). ...

It stopped with DRT-1231 at the end of the router's first iteration, on
the pin that run 026 had named, and make started the stage again with
``net8311`` among the touched nets (901).
