031 Router memory: where the 40 to 48 GB of detailed routing go
================================================================

The routing stage's router that made release 1.1's routed database (run
025's, kept by runs 027 and 030) peaked at 40.9 GB in iteration 0 and
44.6 GB in iteration 1 on 13 threads, and the ECO's router at 45 to 48 GB
in runs 025, 027 and 030. The machine has 47 GB. This run looks for the
cause and for a setting that lowers the peak without changing the routed
result. Every router here ran ``tests/probes/route_memory.tcl``, which is
the routing stage's ``detailed_route`` with the same arguments, on a copy
of run 025's ``5_1_2_grt.odb`` from release 1.1's build folder. No
database was written and no stage of the flow was run. Memory is given as
the router prints it (its MB divided by 1,000).

Cause
-----

Iteration 0 cuts the die into tiles and routes them in four groups, a
checkerboard of tiles that do not touch, so that the tiles of a group can
run side by side. Each group is a single batch. The router keeps every
tile's worker until the whole group has been routed, and only then writes
the results into the design and frees the workers. The violation count in
the progress lines moves only at those four points (run 025):

.. code-block:: text

   Completing 20% with 0 violations.
   Completing 30% with 7774 violations.
   Completing 50% with 7774 violations.
   Completing 60% with 14749 violations.
   Completing 80% with 19988 violations.
   Completing 100% with 24756 violations.

So the first quarter of the iteration builds up about 20 GB that is all
live at once, whatever the thread count. That is why run 018 read the
same memory on 4 and 13 threads. Later groups hold more (up to 37 GB in
the jemalloc run below), probably because their tiles also read the wires
of the groups before them.

glibc's malloc then keeps what the group frees. The workers are filled by
the routing threads, each in its own arena, and freed by the main thread.
A glibc arena gives memory back only from its top, and the long-lived
objects that the same threads allocated lie between the freed blocks.
``malloc_stats()``, called through ``gdb`` on the unchanged router on 8
threads, shows both parts in the arenas of the seven routing threads:

.. list-table:: Routing threads' glibc arenas, unchanged router, 8 threads
   :header-rows: 1

   * - Point in iteration 0
     - Held (GB)
     - In use (GB)
     - Resident (GB)
   * - 20%, first group open
     - 18.1
     - 18.1
     - 24.4
   * - 30%, first group written back
     - 20.8
     - 4.1
     - 27.8

At 30% about 17 GB of the 27.8 GB resident are free memory that glibc
holds. The later groups reuse it thread by thread and add to it, so the
resident size only climbs, to 38.3 GB at 100% and 40.9 GB at the peak,
and iteration 1 starts from 37.9 GB. The ECO's router runs the same
iteration 0 over the whole die (run 018), so it follows the same curve.
The counters of ``malloc_stats()`` are 32 bits wide. Those of the routing
threads' arenas, with the main arena's corrected by 4 GiB, add up to the
resident size.

Allocator settings
------------------

Two arenas (``GLIBC_TUNABLES=glibc.malloc.arena_max=2``, 8 threads) made
the threads queue for the arena locks. Pin access had finished 10,000 of
its 63,618 groups when the probe was stopped after 17.7 minutes, with 37%
of its CPU time in the kernel and 24 million context switches. Unchanged,
pin access took 5.8 minutes on the same threads.

A fixed mmap threshold of 128 KiB and a trim threshold of 16 MiB
(``glibc.malloc.mmap_threshold=131072:glibc.malloc.trim_threshold=16777216``)
moved up to 3.2 GB of large blocks into their own mappings, but the
routing threads' arenas still held 19.3 GB with 4.1 GB in use at 30%. The
workers' data are small objects, which these thresholds do not reach.

.. list-table:: glibc settings, iteration 0, 8 threads, memory (GB) and elapsed time
   :header-rows: 1

   * - Point
     - Unchanged
     - Two arenas
     - mmap and trim thresholds
   * - Pin access
     - 5 min 45 s
     - stopped after 17 min 40 s
     - 6 min 54 s
   * - 10%
     - 13.4, 1 min 26 s
     - 
     - 13.5, 1 min 21 s
   * - 20%
     - 24.4, 2 min 58 s
     - 
     - 24.4, 2 min 51 s
   * - 30%
     - 27.8, 4 min 31 s
     - 
     - 26.0, 4 min 31 s
   * - Violations at 30%
     - 7,774
     - 
     - 7,774

jemalloc (``LD_PRELOAD=libjemalloc.so.2``, the Debian library on the
machine) returns free pages to the kernel from anywhere in its arenas
after a few seconds. It ran iteration 0 to its end on 13 threads with
``-droute_end_iter 1``, against run 025's routing stage on the same
input and thread count:

.. list-table:: Iteration 0, 13 threads, memory (GB) by the router's count
   :header-rows: 1

   * - Progress
     - 10%
     - 20%
     - 30%
     - 40%
     - 50%
     - 60%
     - 70%
     - 80%
     - 90%
     - 100%
   * - Run 025, glibc
     - 14.7
     - 25.4
     - 29.0
     - 28.6
     - 30.1
     - 32.7
     - 35.0
     - 37.9
     - 37.6
     - 38.3
   * - jemalloc
     - 14.0
     - 24.2
     - 9.6
     - 21.9
     - 28.3
     - 18.7
     - 31.4
     - 12.4
     - 27.7
     - 7.5

.. list-table:: Iteration 0, 13 threads
   :header-rows: 1

   * - Figure
     - Run 025, glibc
     - jemalloc
   * - Pin access, elapsed (CPU)
     - 4 min 20 s (55 min 54 s)
     - 3 min 16 s (34 min 31 s)
   * - Iteration 0, elapsed (CPU)
     - 24 min 09 s (4 h 51 min)
     - 21 min 54 s (3 h 49 min)
   * - Peak by the router's count
     - 40.9 GB
     - 37.2 GB
   * - Resident after iteration 0
     - 37.9 GB
     - 6.0 GB
   * - Violations at 30%
     - 7,774
     - 7,821
   * - Violations after iteration 0
     - 38,014
     - 37,450
   * - Wire, vias after iteration 0
     - 861,715 um, 1,442,933
     - 861,547 um, 1,442,610

jemalloc gives every group's memory back when the group ends, so the
resident size follows the live data, and routing runs about 10% faster.
In iteration 0 the peak falls only by the 3.7 GB that glibc held on top
of the last group's live data, since the largest group is live all at
once in both cases. The gain is larger in iteration 1, which on glibc
starts from what iteration 0 left. The jemalloc router was stopped at 30%
of iteration 1, with a high-water mark of 37.3 GB by then:

.. list-table:: Iteration 1, 13 threads, memory (GB) and elapsed time
   :header-rows: 1

   * - Progress
     - Run 025, glibc
     - jemalloc
   * - 10%
     - 41.3, 3 min 26 s
     - 20.3, 2 min 50 s
   * - 20%
     - 40.7, 7 min 30 s
     - 33.3, 6 min 37 s
   * - 30%
     - 42.6, 9 min 47 s
     - 12.2, 8 min 34 s
   * - Violations at 30%
     - 28,342
     - 27,887

The routed result is not the same. The count at 30% already differs
(7,821 against 7,774, where glibc gave 7,774 on both 8 and 13 threads),
and iteration 0 ends with 37,450 violations against 38,014, with 168 um
less wire and 323 fewer vias. The router's order of work evidently
depends on where objects lie in memory, so a different allocator routes
differently. For that reason the flow keeps glibc. ``mk/flow.mk`` has
``FLOW_ROUTER_MALLOC``, empty by default, which puts an allocator in
front of the routing and ECO stages and enters their hashes, so a
database routed with it is never taken for the flow's own.

A second jemalloc start on the same database and 13 threads
(``tests/probes/route_memory.tcl`` with ``LD_PRELOAD=libjemalloc.so.2``)
read 7,774 violations at 30% of iteration 0, at 14.0, 24.2 and 9.6 GB,
against 7,821 in the first start. jemalloc routing therefore does not even
repeat itself, while glibc gave 7,774 in every start. A release database
could not be rebuilt from the committed files with it, which settles the
question for now. The start was stopped at 30%.

Peak line
---------

The routing and ECO stages now print the router's peak once
``detailed_route`` returns (``FLW-0050``), read from the session's
resident high-water mark (``VmHWM`` in ``/proc/self/status``). That is the
kernel figure behind the router's own ``peak =`` lines. Neither stage runs
anything before the router that comes near its size.

What failed or went unchecked
-----------------------------

- The two-arena probe was stopped in pin access, so its memory in
  iteration 0 is not known.
- The probes on 8 threads shared the machine with synthesis, global
  placement and simulation jobs, so their times are rough.
- ``-droute_end_iter 1`` went on into iteration 1. The jemalloc router was
  stopped at 30% of it, so ``FLW-0050`` was not printed in a routing run.
  It was tried in a short session of its own.
- Whether the whole routing with jemalloc converges as run 025's did (six
  iterations, no violation), the rest of its iteration 1 and the ECO's
  router with it were not measured.
- No allocator brings the peak under the live data of the largest group.
  That needs a change in the router, such as smaller batches or workers
  that drop their data once their tile is routed.
