Top global-route overflow
=========================

In the first full pass the top's global route overflowed by 7,525 tracks on
4,521 gcell edges, and by 7,129 tracks on 4,325 edges after the repair on
global routes. The detailed router cleared it with no violation, but the
plan wants no overflow before detailed routing starts. The router reported
every overflowing edge as having free tracks, so the overflow lay against the
capacity that the layer adjustments keep back, not against the tracks.

We rebuilt the top from commit ``09da10c`` (the committed flow of the first
full pass) and read the congestion before changing anything.

Cause
-----

A global route of the top's clock-tree database in a session of its own gave
the overflow by layer. All of it was upright (Metal2, Metal4, TopMetal1) but
26 tracks:

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - capacity after adjustment
     - demand
     - overflow (tracks)
   * - Metal2
     - upright
     - 74,426
     - 53,139
     - 5,948
   * - Metal3
     - across
     - 154,951
     - 64,852
     - 22
   * - Metal4
     - upright
     - 188,823
     - 112,290
     - 1,470
   * - Metal5
     - across
     - 244,858
     - 44,260
     - 4
   * - TopMetal1
     - upright
     - 10,403
     - 4,916
     - 40

The overflowing edges covered the free part of the spine beside the SRAM
column, from x = 1625 to 1925 um, between y = 400 and 1100 um, with the most
at y = 900 to 1000 um. Only the spine carries the top's north-south wiring,
since the partitions block every signal layer. Counted from the placed
database, 617 to 687 nets cross each horizontal line of the spine between
y = 500 and 1100 um. Tracing them back through buffers to their registers
gave the main streams at y = 950 um: the configuration words to all four
partitions (74 nets from ``u_cfg_decode``), the seed input words on their way
to the seed FIFO (48), the selected tracks of the south partitions on their
way north to beam correction (58 from ``u_best_select0`` and
``u_best_select2``), the track FIFO's upper half (26) and beam correction's
words (38).

Three things cut the upright capacity there:

- The kit-wide layer adjustments keep back 65% of Metal2 for the pin access
  of dense partitions. The top's detailed routes of the same build used about
  a third of the Metal2 tracks beside the SRAM column.
- Each 4 um TopMetal1 strap of the top's grid is joined to every Metal1 rail
  below it by a stack of vias, which closes the Metal2 and Metal4 tracks under
  it. In the gcells under a strap the router saw 7 to 9 upright tracks,
  against 12 to 25 in the gcells beside them.
- The table SRAM stood at the north end of the column, so beam correction sat
  north of the partitions' track pins, and the south partitions' tracks ran
  north to it and back south to the FIFO.

Fix
---

All three went into one run: the top keeps back 30% of Metal2 and 10% of
Metal4 and TopMetal1 (the partition keeps its own values), the top's
TopMetal1 straps are 2 um wide, and the table SRAM stands between the two FIFO
SRAMs. With those, the rest of the overflow lay under the corner of the SRAM
column's halo, which overlapped the top of the port register boxes. The pin
band under the column went from 80 to 96 um and the column's gaps from 20 to
12 um, so that the column's top end stays where it was.

.. list-table::
   :header-rows: 1

   * - build
     - overflow, first global route
     - overflow after repair
   * - committed flow (``09da10c``)
     - 7,525
     - 7,129
   * - layer adjustments of the top
     - 79
     - 78
   * - and 2 um TopMetal1 straps
     - 4
     - 4
   * - and the table between the FIFO SRAMs (``a56e24a``)
     - 7
     - 2
   * - and the pin band and gaps, with the area changes (``02c46ed``)
     - 3
     - 2

These runs reached global routing only, apart from the last two, which were
routed in detail with no violation. The figure of the run that sign-off
judges is in the runs table.

The last six tracks
-------------------

The clean sign-off run of ``23bd1a7`` left 5 tracks of overflow at the first
global route and 6 after repair, on single cell edges at most 2 tracks over.
A global route of that run's clock-tree database in a session of its own
(``global_route -verbose``) put them all on the upright layers:

.. list-table::
   :header-rows: 1

   * - layer
     - capacity, ``23bd1a7``
     - overflow, ``23bd1a7``
     - capacity, ``6a7f238``
     - overflow, ``6a7f238``
   * - Metal2
     - 150,481
     - 2
     - 164,955
     - 0
   * - Metal3
     - 138,952
     - 0
     - 139,530
     - 0
   * - Metal4
     - 194,091
     - 3
     - 212,846
     - 0
   * - Metal5
     - 264,008
     - 0
     - 275,303
     - 0
   * - TopMetal1
     - 12,280
     - 0
     - 15,706
     - 0

Every overflowing cell of the sign-off run lay in one of two places. Four
were in the columns of cells just west of the SRAM column's halo (x = 1886 to
1915 um), and each of those columns holds a TopMetal1 strap at x = 1893.84 or
1913.84 um, whose stacked vias to every Metal1 rail close the upright tracks
of Metal2 and Metal4 under it. The others lay at the mouths of the 12 um gaps
in the column (y = 792 um below the gap over the lower FIFO SRAM, y = 1252 um
above the gap under the upper one), where wires to the east partitions that
pass the column below Metal5 turn into the gap.

Three changes went in one at a time, each built from the floorplan to
detailed routing at eight threads:

.. list-table::
   :header-rows: 1

   * - change
     - overflow, first global route
     - overflow after repair
   * - sign-off run of ``23bd1a7``
     - 5
     - 6
   * - one TopMetal1 strap of each net every 80 um instead of 40
     - 1 (a gap mouth)
     - 1 (above a port register box)
   * - and via stacks of at most two columns of cuts
     - 1 (a gap mouth)
     - 1 (a gap mouth)
   * - and 24 um gaps in the SRAM column instead of 12 (``6a7f238``)
     - 0
     - 0

The wider gaps raise the column's top end by 24 um, to 1977.64 um, which
still leaves 343 um of core above it; the die does not change. Setup slack
after repair was +0.364 ns (slow corner, flow estimate), against +0.362 ns
in the sign-off run of ``23bd1a7``. The detailed router finished with no
violation.

Two later commits changed the layouts again: the scan outputs' former nets
were renamed (``abaccb7``), which changed the partition's layout and, through
its timing views, the top's synthesis (16,159 cells against 16,208). The top
built from them at eight threads had no overflow at either global route
either, with setup slack +0.236 ns after repair (flow estimate). The supply
drop and every other figure of that layout are those of its sign-off run in
the runs table.
