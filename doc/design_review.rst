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
