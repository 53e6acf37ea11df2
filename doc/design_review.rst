Spitfire-SVT design review
==========================

The plan was reviewed before design work by reviewers who had no part in it and
were given only the requirements and the plan. Each finding below came with a
concrete failing case. A second set of cases came later from a reading of the
plan and the requirements, and is listed after the first. The last column names
the bench run, assertion or flow run that covers the finding in this
repository. Bench runs are named by their plusargs (``+test=NAME``) in the
partition bench (``wedge_tb``) and the top bench (``spitfire_tb``).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Scan flops at 63.5 um2 for hit lists, constant bank and fill counters
       overrun the partition's cell budget, and the die exceeds 7.0 mm2 at 62%
       by the whole-core measure.
     - high
     - Utilization is counted over the core less macros, halos and channels.
       Hit lists are replaced by 8-bit window masks and the combiner reads the
       hits again through port B. Slices only where timing needs them.
     - cell and area counts of the first full-size synthesis and placement;
       the floorplan check's utilization figure
   * - 2
     - The spine cannot hold the three upright top SRAMs and the link-side
       flops in 300 um with 160 um free.
     - high
     - Spine widened to about 370 um, track-FIFO SRAMs stacked from the south
       edge beside the track pins, crossings on the west side, table north of
       the collection logic.
     - top placement run with its congestion map and picture; port budgets
       at sign-off
   * - 3
     - A reset of one domain alone leaves every wedge one event off for good,
       because nothing carries an event number.
     - high
     - Begin and end words carry an 8-bit event number, wedges pair strip and
       seed events by number, a link reset closes open events through abort
       words.
     - ``spitfire_tb`` runs ``reset_core``, ``reset_link`` and ``reset_both``;
       ``wedge_tb`` run ``events`` (all pass)
   * - 4
     - The lane map has no switch point, and a map that is not a permutation
       deadlocks the chip.
     - high
     - Only permutations are accepted, a refused map is reported, and all
       lanes switch together at the first common event boundary.
     - ``spitfire_tb`` run ``lanemap`` (passes)
   * - 5
     - A configuration packet reaches seeds already in flight.
     - medium
     - A packet is applied only after every earlier seed has left beam
       correction, and later words wait behind it.
     - ``spitfire_tb`` run ``config`` (passes)
   * - 6
     - The shared in-order seed stream starves the partitions.
     - medium
     - An 8-deep seed queue at each partition's seed port.
     - ``spitfire_tb`` run ``workload``: 764 core cycles per 1,000 fits for
       the chip, against 750 for four wedges at full rate
   * - 7
     - The constant load limits short roads to one fit every 12 cycles.
     - medium
     - The load is skipped when the sector repeats. The specification states
       the per-road floor and measures the fit rate on roads of four or more
       combinations.
     - ``wedge_tb`` runs ``fit_rate`` (3,000 cycles per 1,000 fits),
       ``short_road`` (12 cycles per road) and ``full_slots`` (the same
       figures with every slot row full), all passing
   * - 8
     - Metal5 straps cannot join an upright SRAM, whose supply stripes turn
       horizontal.
     - medium
     - Upright SRAMs are joined from TopMetal1 straps with stacked vias.
     - sign-off grid and macros checks at both levels, passed in the whole
       sign-off runs of round 2 (First full pass), and again at the
       partition (Bench work)
   * - 9
     - The top's IR share was too small for its own cells.
     - medium
     - 1.5% in the partition and 1.5% in the top, spine grid sized for it, fed
       at a 200 um grid on TopMetal2.
     - sign-off ir at both levels, passed in the whole sign-off runs of round
       2 (First full pass) with 0.05% in the partition and 0.04% in the top,
       and again at the partition with 0.05% (Bench work)
   * - 10
     - Tracks of two events interleave on the track stream.
     - medium
     - End words pass through each wedge, and the arbiter emits one end word
       per event after all four wedges have delivered theirs.
     - ``spitfire_tb`` run ``uneven`` (passes)
   * - 11
     - A core reset alone withdraws an offered track.
     - low
     - An offered track stays until taken.
     - ``spitfire_tb`` run ``reset_core`` (passes)
   * - 12
     - One workload cannot meet both partition throughput figures.
     - low
     - One saturating run per figure.
     - ``wedge_tb`` runs ``fit_rate`` and ``strip_rate``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 13
     - The hit store swaps events while the combiner still reads the old
       event, and the last clusters of a closed event are still in the divider.
     - high
     - There is no swap. A buffer is stored only when its end word has left
       the divider pipeline, and it is emptied only when the combiner has read
       the last hit of the paired event's last road.
     - ``wedge_tb`` run ``limits``: capped roads of event 30 followed at
       once by event 31 (passes)
   * - 14
     - A rewritten sector stays stale when the next seed uses the same sector.
     - high
     - Both constant banks are marked invalid on any constant write.
     - ``wedge_tb`` run ``const_rewrite``; ``spitfire_tb`` run ``config``
       (both pass)
   * - 15
     - An event dropped in one wedge leaves the track arbiter waiting forever.
     - high
     - Every seed-stream event returns exactly one end word from every wedge,
       paired or not.
     - ``wedge_tb`` run ``events``; ``spitfire_tb`` reset runs (all pass)
   * - 16
     - The seed event's number arrives after the seeds that it qualifies.
     - high
     - Every event starts with a begin word that carries its number, and
       pairing is decided before the first seed.
     - ``wedge_tb`` run ``events`` (passes)
   * - 17
     - Four-layer combinations have no defined fit input for the missing
       layer.
     - medium
     - The missing input is the centre of that layer's window.
     - ``wedge_tb`` run ``limits``, one road per empty layer (passes)
   * - 18
     - An asynchronous core reset can disturb SRAM contents that are kept.
     - medium
     - Both resets assert and release synchronously, so clearing the SRAM
       address, data and enable flops is a timed path.
     - sign-off slack of the reset paths at both levels; ``spitfire_tb`` run
       ``reset_link`` checks that configuration is kept; ``wedge_tb`` run
       ``reset`` sweeps a reset over constant writes and loads and hit writes
       and reads, and ``spitfire_tb`` run ``reset_core`` over table reads and
       writes, each then reading the words again (both pass)

Review of release 1.2's floorplan
---------------------------------

Release 1.2 changes the floorplan, so its section of the plan was reviewed
again, first when the change was planned and then, before its layout was
signed off, by a reviewer who had no part in it and was given the
requirements and the plan's sections Floorplan, Memories, Power grid and
Release 1.2. The reviewer recomputed the outlines, the macro and pin fit,
the port-register reach, the channel, the column and the die. The cases
that worked out are not listed.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 19
     - With the spine derived again at 62%, 311 partition rows leave the die
       at 1.521:1, 0.001 above the foot of its band, and 312 rows put it at
       1.511:1, outside. The plan's section Aspect allowed partitions of
       1.337:1 to 1.365:1 (up to 312 rows).
     - medium
     - Section Aspect gives the row counts that meet both bands (309 to 311),
       and the build takes 310 rows.
     - floorplan check, aspect item, on the release run (``make signoff`` at
       release 1.2's commit)
   * - 20
     - The floorplan check's self-test expected release 1.1's outline in the
       cases ``top_die_tall`` and ``wedge_square_die``, so CI would fail at
       every landing at a new outline.
     - medium
     - The two expectations match the aspect that their damage sets, with
       any die figures, and the moved-pin cases move a pin to the middle of
       the edge. Each case still fails on its damage.
     - CI at the new outline (``floorplan-selftest``)
   * - 21
     - Release 1.1's ECO at the newest commit would compare a top that
       already has the change with its own synthesis and find no changed
       register, or write into the folder of release 1.2's top.
     - high
     - The ECO's configuration and checks leave CI and ``make signoff``.
       Releases 1.0.1 and 1.1 are rebuilt from their own commits.
     - ``make signoff`` at release 1.2's commit, without the ECO
   * - 22
     - The top stands at 747,328 / 760,558 x 62% = 60.9% by the plan's
       definition, not 62%. The wiring bound that sets its width rested on
       runs that each differed from the build in more than one way, and no
       run was cited at the cell-area width with 48 um gaps.
     - high
     - Run 3 of the run record *Release 1.2 floorplan* is that case (457.44
       um, 48 um gaps), and it overflowed by 3 tracks. The spine keeps its
       wiring bound, the plan states the 60.9%, and the floorplan check's
       band of 58 to 66% after routing holds it.
     - floorplan check, utilization item, on the release run
   * - 23
     - The die (8,618,676 um2) is 1.62 mm2 over the 7.0 mm2 allocation.
     - high
     - None in release 1.2, which keeps the function and the partition's
       area. The miss stays in ``signoff/pending`` as ``die_area``.
     - targets check on the release run
   * - 24
     - The plan's section Die allocation rests on the first full pass's
       channels and margins, and its 7.0 mm2 partition (1419 x 1014 um)
       would lie outside the aspect band (1.399:1) with a pin edge shorter
       than the 1,039.5 um that the partition's pins take.
     - medium
     - The release 1.2 section says so. A new derivation belongs to the
       work on the allocation.
     - none; open with ``die_area``
   * - 25
     - The 48 um gaps raise the column's north end by 48 um over the
       north-east partition's seed pins, whose wires then turn south into
       the 15 um strip east of the column, where runs 1 and 3 overflowed.
       A wider spine only lengthens the free run west of the column.
     - medium
     - The plan names the cost. At the free run of 295.5 um the first
       global route of the session of its own ended without overflow, and
       the flow's own route with one track, in the middle of the spine and
       at the lower end of the north FIFO SRAM, not in the strip.
     - global-route overflow of the top in the release run
   * - 26
     - The floorplan check's floor of 160 um on the spine's free run would
       pass run 1 (286.9 um free), which overflowed.
     - medium
     - The check's floor is 295.5 um, the value the macro script stops at.
     - floorplan check on the release run; self-test case
       ``top_spine_crowded``
   * - 27
     - Section Aspect claimed at least 0.014 inside both bands for 310 rows,
       but with the spine at 62% the die is 1.532:1, 0.012 above the foot,
       and the table's 62% column used the 24 um gaps.
     - low
     - The table uses 48 um gaps and the text states 0.012.
     - floorplan check, aspect item, on the release run
   * - 28
     - The die height (2h + 26.46) was called the height before rounding,
       but 1.34 um of it is the rounding itself.
     - low
     - Reworded.
     - none needed
   * - 29
     - The column's coordinates were die coordinates beside distances
       measured from the core's edge.
     - low
     - Both frames are given (96.00 to 2,014.30 um above the core's edge).
     - none needed
   * - 30
     - The die area was given as 8,618,658 um2 (3,636.48 x 2,370.06 =
       8,618,676 um2), and the free run as 295.50 and 295.51 um for the same
       spine and column.
     - low
     - Corrected. Both tops have 295.5 um free.
     - none needed
   * - 31
     - The plan did not say how the bumps and the new TopMetal2 piece over
       the column fit the new die.
     - low
     - The release 1.2 section gives 216 bumps per net on 12 rows and 18
       columns and places the piece between two die straps, without a bump.
     - sign-off power grid and static IR drop on the release run
   * - 32
     - The ECO stage's scripts stay while no run exercises them, and the
       plan did not say how release 1.2 relates to the locked limits, which
       took the outline at RTL freeze.
     - low
     - The scripts stay as the flow's ECO stage for the next change, and the
       README says that no run exercises them. Release 1.2's configurations
       include the locked limits unchanged, and its die lies inside the
       locked area goal.
     - ``signoff lock`` in CI
   * - 33
     - The Floorplan section defined utilization on placed cell area, while
       the check's bands and the release 1.2 figures use routed area.
     - low
     - The section names the cell area that sized each outline and the
       check's band at each stage.
     - none needed
