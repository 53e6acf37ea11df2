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

Review of the plan for release 1.3
----------------------------------

Release 1.3 gates registers and isolates shared buses to take power out of
release 1.2 at the same function. Its section of the plan was reviewed by a
reviewer who had no part in it, against the requirements, the plan's sections
Release 1.3, the pipelines, Throughput and latency, Memories, Test and Clocks
and modes, the run record *Where release 1.2's power goes* and the RTL changes
since release 1.2 (commit ``ec4efa1``). Each case was worked through the RTL
register by register. Open cases were settled by runs: every run of both
locked benches on the RTL of both releases, the four-state check, synthesis
of both levels, and the release-to-release proof at both levels.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 34
     - The release-to-release proof cannot pass at the partition, yet the
       section Release 1.3 (Cost and ports) names it as the check that every
       gated register keeps release 1.2's value. ``make LEVEL=wedge
       equiv-release`` on the release's synthesis netlist (1,182,100 um2,
       6,088 registers) ends NOT-EQUIVALENT after 38 s at
       ``u_hit_store.u_sram_hit0.u_macro.A_ADDR[2]`` in frame 2, just after
       the two reset cycles. The SRAMs are boxes compared at their pins, so
       ``write_address`` and ``write_data``, which the plan lets differ while
       port A's enable is low, are compare points. By then release 1.2's
       ``write_address`` has taken the store stage's address, while the new
       one still holds its power-up value. The proof stops at that point and decides nothing
       about the partition's other gated registers. At the top the same proof
       passes (EQUIVALENT after 60 s).
     - medium
     - Prove the partition against release 1.2's RTL with the plan's five
       differences applied as a patch kept with the equivalence cases, so
       that every other register is still held to release 1.2, and let the
       locked benches stand for the patch. With such a patch (``commit_event``
       loaded on a commit, port A's address and data on a store, the masks
       cleared at the last product or in reset, the squarer's parts on a
       residual row) the proof found no difference but gave no answer, with
       a budget of 600 s (exit 2) or 1,500 s (exit 2 after 1,193 s). Both
       runs name the hit store's ``commit_event`` and ``buffer_event[1]`` as
       registers that they could not relate. The changed units are small, so
       each can be proved on its own against its patched release 1.2
       version. The plan should cite the proof for the partition only once
       it passes in one of these forms.
     - ``make LEVEL=wedge equiv-release`` (exit 1) and the same proof against
       the patched RTL (exit 2); the locked benches meanwhile
   * - 35
     - The section Release 1.3 (Cost and ports, Timing) says that the
       enables come from registers or from shallow logic on them, and names
       three partition enables for layout. Thirteen of the 21 new partition
       gates also take ``!rst_n`` (the hit store's commit gate and both event
       gates, the road reader's count gate and both mask gates, the seed
       queue head, the combiner start, the start and tag gates of both
       lanes, and the fit port), and the fit port's enable takes
       ``fit_ready`` through ``port_load``. Both are partition ports with
       5.0 ns of the 7.8125 ns cycle given to the top and no register at the
       edge, and a gate's clock arrives ahead of its flops. In release 1.2's
       sign-off timing (func, slow corner) the partition's five worst setup
       endpoints are already gates fed by these ports:
       ``u_cluster.u_clock_gate`` (+0.528 ns) and the two lane gates
       (+0.542 and +0.609 ns) on ``rst_n``, and ``u_fit_merge.g_queue[3]``
       and ``g_queue[1]`` (+0.576 and +0.606 ns) on ``fit_ready``.
     - low
     - Name the port-fed enables in the Timing bullet beside the three, and
       report their slack, the fit port's first, from the release run. The
       reset term stays, because the simulator takes a reset that is low
       from the first cycle only on a clock edge.
     - sign-off timing of the release run, func mode at the slow corner
   * - 36
     - The plan says that masks are cleared when a road starts filling and
       that only a ready road entry reaches the combiner. An empty-road or
       end entry is never filled. It is ready from its reservation, and it
       now keeps the masks of the road that held the entry before it, where
       release 1.2 cleared them on the reservation. For example, if entry 0
       held a road with mask 0x01 in layer 0 and the next word reserved into
       entry 0 is an end word, ``head_masks`` shows 0x01 while that word is
       the head, not zero. The combiner decodes these masks
       (``head_empty_count``, ``head_first``) but uses them only under
       ``head_kind == ENTRY_ROAD`` and loads ``road_masks`` only on
       ``load``, so no port changes. A probe on the road reader counted
       465 such cycles in the ``events`` run and 235 in ``limits``, against
       none on release 1.2's RTL.
     - low
     - No RTL change. The plan's list of registers that differ on purpose
       includes the masks of empty-road and end entries, and so does the
       patch of row 34.
     - ``wedge_tb`` runs ``events``, ``limits``, ``random`` (seeds 1 and 2)
       and ``spitfire_tb`` run ``uneven``, all with output equal to release
       1.2's

Cases worked through that held:

- Every gated register outside the five of the plan loads in exactly the
  cycles in which release 1.2's register could change: the seed queue head
  (dequeue, or accept into an open head), the road reader's counts
  (``sequence_start``, which implies no sequence running), the combiner's and
  the lanes' start fields, the lanes' tags, the hit store's ``buffer_event``,
  and the fit port. The fit port skips only loads in which the port is free,
  no word is written and the queue is empty. Such a load writes zero, and the
  register already holds zero, because ``port_valid`` falls only through a
  load with no word and an empty queue.
  At the top the release proof shows the same for all 28 gates.
- The five registers that differ on purpose are read only where the plan
  says: ``commit_event`` by the event gates under ``commit_pending``, one
  cycle after the commit that loads it; ``write_address`` and ``write_data``
  by port A under ``write_enable``, which is registered from the same store;
  the squarer's parts through ``sum`` into ``partial_sum`` and
  ``chi_square``, whose gates open only on ``square_valid``, the cycle after
  the residual row that loads them.
- No enable is a cycle late. A hit or constant read asserted in cycle c is
  taken by the macro at the edge that ends c, DOUT follows after about
  6.4 ns, ``read_issued`` is high in cycle c+1, and the gate passes the edge
  that ends c+1, where release 1.2 took DOUT too. Every gated register with an
  asynchronous reset has ``!rst_n`` in its enable, and the masks' synchronous
  clear acts in reset.
- No stage expects a reload of a read data register. The road reader's
  compare (r2 cycle), the lanes' hit operands (the cycle after the start) and
  the bank words (the ``tag2`` cycle) each take the data in the cycle after
  it loads. In both releases the register holds the last read's DOUT,
  because the kit's SRAM models change DOUT only on a read or a write-through,
  and a constant write has REN low. Port B never reads the filling buffer,
  so no write is followed by a read of the same word.
- Every new gate takes ``scan_en`` at SCE, the SRAM wrappers from the
  partition's own port. The link receivers' and the track FIFO skid's gates
  run on ``link_clk`` with enables from link-domain flops. The
  ``read_issued`` flops have no reset and are known after the second clock
  edge of a reset, while the data behind them is unknown until the first
  read in both releases. The four-state check passes (349 cycles).
- The cycle counts do not move. All 24 runs of the two locked benches pass on
  the release's RTL with output equal, line for line, to release 1.2's: 24
  cycles from seed to last fit, 12.00 cycles per road in changing sectors
  and 6.00 in held ones, 3,000 and 1,000 cycles per 1,000 fits and strips,
  46 core cycles of chip latency and 764 cycles per 1,000 fits for the chip.
  The sign-off command's bench check also passes on the release's RTL at both
  levels (15 and 16 items).
- Area is as the plan states. Synthesis gives the partition 1,182,100 um2
  against release 1.2's 1,182,157 um2 (``and2_1`` from 378 to 608 cells), and
  the top 14,495 um2 less than release 1.2 (7,712,897 against
  7,727,392 um2 with partitions and SRAMs).
- Isolation never hands a zero to a load. A bank word's gate and its half's
  data select decode the same ``tag2_valid``, ``tag2_bank`` and
  ``tag2_word``, so in the load order (words 6 to 11, then 0 to 5) and
  across back-to-back loads a word is written only with its half open.
  ``READY_WORD`` only marks the bank ready and writes nothing. The fit
  queue's data is the word whenever ``enqueue`` is asserted. A fill counter's gate opens only for a clear or a store of the
  same buffer, and with both in one cycle release 1.2 also wrote zero.
- The targets add up. The partition's estimates sum to 4.13 mW, which gives
  26.03 mW, and the top's to 5.24 mW, which gives 12.00 mW. The own-share formula holds because
  the top counts each partition only in ``macro_power_mw``: in release 1.2
  13.144 + 4.086 + 0.006 = 17.236 mW = 137.872 - 4 x 30.159 mW, with the
  top's own SRAMs (0.609 mW) in both. The plan's 121.24 = 0.61 + 4 x 30.16
  should read 0.609 + 4 x 30.159 = 121.24, since the rounded terms give
  121.25.

Not run in this review: layout of either level, so the enables' setup and
hold against their gates' early clocks, the tree with the new gates, and the
port budgets of the link receivers' input registers, which now sit behind
gates while the budgets count from the mean clock arrival; the scan shift
check on routed netlists; and the sign-off power figures.

Lesser points: the plan's table gives the lanes' tags the start as their
enable, where the RTL opens the tag gate on the fourth product row
(``product_step`` 3), and the plan should say that gating the read data
registers rests on the macros holding DOUT between reads.

Cases found after release 1.3
-----------------------------

Two cases on legal input at the chip's ports stopped the chip or lost data in
release 1.3. Both follow from a specified mechanism, so the mechanism changed,
and they are listed here with the change. Each case is a run of the benches,
and each run failed on release 1.3's sources.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 37
     - A lane-map write while lane 1 fills wedge 1 with strip events 12 and
       13 and begins event 14, and lanes 0, 2 and 3 send events 10 and 11.
       Lanes 0, 2 and 3 held event 11 at their boundary under the old rule,
       lane 1 waited for wedge 1's hit buffers, those waited for begin and
       end of 12 and 13 on the seed stream, and the seed stream waited
       behind event 11's seeds for wedge 0, which needed lane 0's strip
       event 11. Every input word was taken, and only event 10 came out. A
       configuration packet behind event 11 closed the same loop without a
       full seed queue.
     - high
     - The map switches after a cycle that leaves every lane between events.
       A lane between events holds only while no lane inside an event is
       stalled by its wedge, so a hold never waits on the seed stream (plan,
       strip_route).
     - ``+test=lanemap`` in ``spitfire_tb``, with the full seed queue and
       with the packet
   * - 38
     - A link reset while every wedge waited in begin(100) for a strip event,
       or with strip events 100 and 101 stored. The abort words stood in
       band behind the queued seed words, and the road reader reads nothing
       while it waits, so the old begin(100) and its seeds paired with strip
       events sent after the reset, and the stored events paired with new
       seed events of the same numbers. Tracks of the new events were lost,
       and old seeds were fitted to new hits.
     - high
     - Abort words carry a link-reset flag. The strip port's flagged abort
       replaces a waiting lane word and frees the stored strip events, and
       the road reader drains the seed words queued before the reset without
       pairing, closing their events aborted (plan, Resets and Event
       protocol).
     - ``+test=reset_link`` in ``spitfire_tb`` (both cases, each restart, and
       an event cut in one wedge alone); ``+test=reset`` in ``wedge_tb``
       (waiting, stored and queued events with the two aborts in either
       order, and two link resets before the first seed abort)
   * - 39
     - Three link resets 3 to 12 link cycles apart while wedge 0 fitted
       64-combination roads with its seed queue full and seed_split's
       register for it loaded. seed_split merged the second and third resets
       into the first one's waiting seed abort, while strip_route sent a
       strip abort for each, so the road reader's count stayed at +1 and
       wedge 0 drained for good. It paired none of the next events and never
       freed its stored strip events, so lane 0 stopped. With a seed abort
       for each reset, four resets saturated the three-bit count and wedge 0
       waited in begin for good.
     - high
     - A link reset that finds the wedge's earlier seed abort still waiting
       adds no seed abort, and its strip abort carries a join mark that the
       road reader does not count. The count is five bits, with at most ten
       strip aborts leading by construction (plan, Resets and Event
       protocol).
     - ``+test=reset_link`` in ``spitfire_tb`` (three, four and five resets
       in that state); ``+test=reset`` in ``wedge_tb`` (five and ten counted
       aborts behind a full seed queue, and joined aborts with one seed
       abort); ``make bench-probes`` (the count's range inside the chip)
