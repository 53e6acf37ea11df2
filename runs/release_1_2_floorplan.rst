Release 1.2 floorplan
=====================

Release 1.2 lays both levels out again with the partition at 310 rows of
3290 sites (1583.04 x 1171.80 um, 1.351:1) in place of 304 rows of 3355
sites (1614.24 x 1149.12 um, 1.405:1). The plan, section Release 1.2, derives
the outlines. These runs decided the top's spine and SRAM column. Every run
used the committed flow at eight threads on the same synthesized netlists,
from the partition's floorplan through the top's clock tree, in the main
build folder. Overflow figures come from a global route of the clock-tree
database in a session of its own, which prints the overflow of the first
routes, after each extra iteration and by layer.

Partition
---------

The partition needed no change beyond its outline. Its first global route
ended with no overflow (1,256 tracks in the first routes, none after three
extra iterations), and the tightest area reached 89% of what detailed
routing can fill, at (1238, 187) um beside the east end of the constant
SRAM. The router finished with no violation. Setup slack at the slow
corner, on the flow's estimates, came out at +0.488 ns placed, +0.390 ns
after the first global route and +0.539 ns routed, against +0.486, +0.185
and +0.474 ns for release 1.1's partition.

Top
---

The top took its core height from the taller partitions (623 rows in place
of 611), and the spine's width followed from its cell area at 62%, which
narrowed it from 462.72 to 454.08 um. The free run beside the SRAM column
fell from 295.50 to 286.87 um.

.. list-table::
   :header-rows: 1

   * - run
     - spine (um)
     - free beside column (um)
     - column gaps (um)
     - overflow of first routes (tracks)
     - overflow at the end (tracks)
   * - release 1.1 (database of 2a97da0)
     - 462.72
     - 295.50
     - 24
     - 5,665
     - 0
   * - 1, spine at 62%
     - 454.08
     - 286.87
     - 24
     - 12,194
     - 10 (Metal2 6, Metal4 4)
   * - 2, free run of release 1.1
     - 462.72
     - 295.51
     - 24
     - 13,554
     - 5
   * - 3, spine at 62%, wider gaps
     - 457.44
     - 290.23
     - 48
     - 9,884
     - 3
   * - 4, both
     - 462.72
     - 295.51
     - 48
     - 11,913
     - 0

Run 1 left nine overflowing gcell edges, all upright:

::

   Vertical congestion  capacity:8  usage:9   bbox = (1886.4, 1267.2)
   Vertical congestion  capacity:24 usage:25  bbox = (1857.6, 1267.2)
   Vertical congestion  capacity:24 usage:25  bbox = (1864.8, 1274.4)
   Vertical congestion  capacity:8  usage:7   bbox = (1886.4, 792.0)
   Vertical congestion  capacity:24 usage:25  bbox = (2030.4, 1951.2)
   Vertical congestion  capacity:24 usage:24  bbox = (2030.4, 1972.8)

Six of them lie against the column's west halo (x = 1878.8 um) at the mouths
of its two gaps, at y = 810 to 834 um and 1251 to 1275 um. The others lie in
the 15 um strip between the column and the east partitions, at the column's
north end (1977.6 um), where the wires to the north-east partition's strip
and seed pins, which now reach up to 2,299 um, turn around the column. The
nets through them are the strip and configuration words to the partitions
and the beam correction's output words. None of these nets changes with the
outline, so the spine lost upright tracks where its demand stayed the same.

Run 2 gave the spine back its release 1.1 width, and the overflow fell to 5
tracks, now all at the gap mouths. Run 3 kept the spine at 62% but widened
the gaps to 48 um, using the taller core (the column's top stays 328 um
below the core's north edge), and the overflow fell to 3 tracks, now in the
middle of the spine and at the column's north end. Each cause alone left
overflow, and run 4, with both, ended with none. The floorplan keeps both
changes, as a floor of 295.5 um on the free run and a gap of 48 um. By the
plan's definition the top then stands at 60.9% rather than 62%, as the plan
records.

The flow's own route of run 4's database reported one overflowing gcell edge
at its first global route and one after repair, where the session of its
own reported none:

::

   Vertical congestion    capacity:24 usage:25  bbox = (1864.8, 1317.6)
   Horizontal congestion  capacity:20 usage:21  bbox = (1728.0, 986.4)

In both the router reported that the edge still had free tracks, so the
overflow lies against the capacity that the layer adjustments keep back.
Both read the same clock-tree database. The flow's script also sets the
extraction rules for its estimates before it routes, but we did not find
which difference moves one track. The
detailed router finished with no violation. Setup slack at the slow corner,
on the flow's estimates, was +0.243 ns placed, +0.149 ns after the clock
tree, +0.235 ns after the first global route and +0.386 ns after repair,
against +0.211, +0.078, +0.203 and +0.319 ns for release 1.1's top.

Unchecked
---------

- The probe runs 1 to 3 went only to the clock tree and a global route. Their
  timing was not read.
- The one track of overflow in the flow's global routes of the chosen
  floorplan stays unexplained.
