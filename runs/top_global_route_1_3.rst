Top global route after release 1.2
==================================

Release 1.2's top ended both global routes of its route stage one track over
the adjusted capacity, while a global route of the same clock-tree database
in a session of its own ended with none (see the record Release 1.2 floorplan,
section Top). We took the clock-tree databases, technology set-up and
partition views of the release 1.2 build (``ec4efa1``, whose route stage
differs from today's only in the report removal described below) and ran the
route stage again with
``make LEVEL=spitfire THREADS=4 route`` in a build folder of our own, and the
finish stage behind it where a routed figure was needed. The flow's run at
four threads gave the release build's congestion reports byte for byte, so
the thread count plays no part.

The two routes that overflowed:

::

   first global route
   violation type: Vertical congestion
     comment: capacity:24 usage:25 congestion:1
     bbox = (1864.8000, 1317.6000) - (1872.0000, 1324.8000)

   after repair
   violation type: Horizontal congestion
     comment: capacity:20 usage:21 congestion:1
     bbox = (1728.0000, 986.4000) - (1735.2000, 993.6000)

The first edge is on Metal2, in the 48 um gap between the table SRAM and the
upper FIFO SRAM, 15 um west of the SRAM column's halo. Its 25 nets are the
spine's north-south words: the upper FIFO SRAM's read data on its way south to
the output registers, configuration words to the east partitions, beam
correction's table and output words, strip words and the inverter pairs that
repeat them. The second is on Metal3 at mid-height in the spine.

Cause of the difference
-----------------------

The route stage reads the extraction rules for its estimates before the
first global route. The session of its own did not. Everything else between
loading the database and routing is the same in both: technology set-up,
layers and adjustments, constraints and propagated clocks.

The router gives every net a weight from its setup slack, and before the
first route that slack comes from estimates of the placed wires. With the
rules read, those estimates give a worst slack of +0.212 ns and different
nets near the worst, against +0.158 ns on the layer values of the technology
set-up. The nets are then routed in another order, and the first routes come
out 11,953 tracks over instead of 11,913. After six extra rounds one Metal2
track is left over, where the session of its own was clean after five:

::

   Layer    Resource  Demand  Usage (%)  Max H / Max V / Total Congestion
   rules read before the route
   Metal2     169164   63818    37.73%      0 /  1 /  1
   layer values only
   Metal2     169164   64151    37.92%      0 /  0 /  0

We changed one thing at a time, on ``cts.odb``, in a session of our own
unless the row says otherwise:

.. list-table::
   :header-rows: 1

   * - session
     - overflow at the end (tracks)
   * - session of its own, 4 threads
     - 0
   * - the same at 1 and at 8 threads, and without verbose output
     - 0
   * - extraction rules read before the route, 1, 4 and 8 threads
     - 1, with the flow's congestion report byte for byte
   * - rules read, 50 and 100 congestion iterations
     - 1 (the route still ends after six extra rounds)
   * - no timing weights (``-critical_nets_percentage 0``), with or without
       the rules
     - 3, the same route both ways
   * - the flow's route stage with the rules read after the first route
     - 0

Without timing weights the rules make no difference, so they act only through
the weights. Neither order is wrong in itself. Without weights the route is
worse still.

The repaired route
------------------

The overflow after repair does not follow the rules. With the rules read
after the first route, the first route ends clean, but the route after repair
still ends one track over, now on Metal4 at (1857.6, 705.6) um. We took the
repair apart step by step, with the rules read after the first route:

.. list-table::
   :header-rows: 1

   * - repair on global routes
     - overflow after repair (tracks)
   * - design repair alone
     - 0
   * - design and hold repair
     - 0
   * - design and setup repair
     - 1
   * - setup and hold repair
     - 1
   * - all three (the flow)
     - 1
   * - all three, with the setup repair's cell moves turned off
     - 0
   * - all three, with no extraction rules at all
     - 1
   * - all three, with design repair closed in an incremental route of its own
     - 1, at (2030.4, 2008.8) um
   * - a fresh global route of the flow's repaired database, on layer values
       and with the rules
     - 3 and 5

Setup repair misses the top's 0.45 ns stage margin (+0.387 ns left, at the
partitions' scan outputs), so it runs to its end. It resized 930 cells, moved
1,410, and took repeaters up to 1.5 mm away. The incremental route after it
starts 50 tracks over and ends one track over. A fresh route of the same
repaired database ends three to five tracks over, so the incremental route is
not the cause. The repaired layout itself has less margin.

Each change lands between zero and three tracks, at a different edge every
time. In all 19 routes that reported it, the router's tightest area lay at
x = 1857.6 to 1886.4 um and y = 677 to 720 um, with the demand at 112% to
115% of what detailed routing can fill. That area lies against the lower FIFO
SRAM's pin edge, along which the 254 tie cells of the SRAM's test pins stand
(x = 1874 to 1885 um).
The 233 partition-input diodes that stand at the column's west halo, because
their pins lie behind the column, are not the cause. A route without them
ended one track over (three with the rules).

Rules after the first route
---------------------------

We ran both levels through routing and extraction with the rules read after
the first global route:

.. list-table::
   :header-rows: 1

   * - level and order
     - overflow, first route / after repair
     - setup after first route (ns)
     - setup after repair (ns)
     - setup routed (ns)
     - long nets within 10%
   * - partition, rules before the route (release 1.2)
     - 0 / 0
     - +0.390
     - +0.544
     - +0.539
     - 53.3%
   * - partition, rules after the route
     - 0 / 0
     - +0.363
     - +0.482
     - +0.367
     - 54.9%
   * - top, rules before the route (release 1.2)
     - 1 / 1
     - +0.235
     - +0.386
     - +0.465
     - 59.6%
   * - top, rules after the route
     - 0 / 1
     - +0.240
     - +0.387
     - +0.485
     - 59.7%

Setup figures are at the slow corner. Routed figures are on extracted
parasitics from the finish stage. The top's runs used release 1.2's partition
views in both rows.

We did not keep this order. It makes the flow's first route agree with the
session of its own, but the route after repair still ends one track over,
and that is the route on which the target of no overflow before detailed
routing is judged. It also costs the partition 0.17 ns of routed slack. The route stage now removes both congestion reports before it
routes, because the router writes none when it ends clean, and a report from
an earlier run had stayed in the folder and read as overflow.

Release 1.3's netlist and the wiring strips
-------------------------------------------

The first layout of release 1.3's top (the gated netlist, with release 1.3's
partition views, eight threads) ended both global routes 3 tracks over, on
3 edges each:

::

   first global route
     capacity:24 usage:24 congestion:1  (1857.6, 1346.4) - (1864.8, 1353.6)
     capacity:25 usage:26 congestion:1  (2037.6, 2008.8) - (2044.8, 2016.0)
     capacity:25 usage:25 congestion:1  (2037.6, 2016.0) - (2044.8, 2023.2)
   after repair
     capacity:18 usage:15 congestion:1  (1850.4, 1346.4) - (1857.6, 1353.6)
     capacity:24 usage:25 congestion:1  (1886.4, 1346.4) - (1893.6, 1353.6)
     capacity:13 usage:14 congestion:1  (1893.6, 1353.6) - (1900.8, 1360.8)

The first group sits beside the column's west halo at the gap between the
table SRAM and the upper FIFO SRAM, where the spine's north-south words bend
through the gap. The second lies in the strip between the column and the
north-east partition, just below the column's north end, and its nets are
the seed words of wedge 3 (``u_seed_split.g_wedge[3].word``) and the
configuration's wedge address. Both are the places named above, where the
margin of the spine is thinnest. The spine's cells stand right up to the
column's halo, and the wires that turn there compete with their pins.

The placement now thins the cells to half density (partial placement
blockages at 50%) in two bands of 40 um: along the column's west halo over
its whole height, and above its north end from the spine's west strip to the
partition keep-out (``flow/spitfire/macros.tcl``, ``wiring_strip`` in
``flow/spitfire/floorplan.tcl``). The outline, the macros, the pins and the
grid are unchanged, and the utilization figure and the floorplan check count
a partial blockage's area as free, as before.

.. list-table::
   :header-rows: 1

   * - top run (release 1.3 netlist, four threads)
     - overflow, first route / after repair (tracks)
     - setup after repair (ns)
     - setup routed (ns)
   * - no strips
     - 3 / 3
     - +0.378
     - +0.524
   * - strip along the west halo
     - 1 / 1, at (2037.6, 2016.0)
     - +0.667
     -
   * - strips along the west halo and above the north end
     - 0 / 0
     - +0.537
     - +0.626

The run without strips is the eight-thread flow run of the main build. The
other two ran in a build of their own from the same synthesis and partition
views. The floorplan check passed on the last one at placement (55.9%, band 54
to 66%) and after routing (61.0%, band 58 to 66%), with the spine's free run
unchanged at 295.51 um. The flow check now reads both congestion reports and
fails on any overflow that ``signoff/pending`` does not list, and it was clean
on that run.

Unchecked and open
------------------

- The wiring strips were judged on release 1.3's netlist alone. The
  margin beside the lower FIFO SRAM's tie cells, where release 1.2's repaired
  route overflowed, was not measured again with the strips.
- Sign-off was not run on these layouts. The partition's views were not
  rebuilt from the partition run with the rules after the route.
- The release 1.2 floorplan's overflow figures came from sessions that did not
  read the rules, so the flow's own route of each probe was not measured.
