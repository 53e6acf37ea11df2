Release 1.4
===========

Release 1.4 is commit ``b168561``, whose sources equal those of ``00036da``,
where its ``make signoff`` ran. It mends two faults on legal input at the
chip's ports, states the scan capture protocol, gives synthesis each clock's
own uncertainty, and restores three checks to the requirements: the size
limits, the latency's starting point and the strip FIFOs' crossing
declaration. Both levels were laid out again from synthesis with release
1.3's outlines, floorplans and settings. The plan's section Release 1.4 lists
the changes, and the design review's rows 37 and 38 give the two cases.

The mends
---------

A lane-map write stopped the chip for good when lane 1 filled wedge 1's two
hit buffers and began event 14 while lanes 0, 2 and 3 sent events 10 and 11.
Under release 1.3's rule the three lanes held event 11 at their boundary, and
wedge 0's road reader waited in begin(11) for it. Wedge 1's buffers were
freed only by the begin and end words of events 12 and 13, which stood on the
shared seed stream behind event 11's seeds. strip_route now switches after a
cycle that leaves every lane between events, and a lane between events holds
only while no lane inside an event is stalled by its wedge.

A link reset left the partitions' old seed words and stored strip events in
play. The abort words stood in band behind the queued words, and the road
reader reads nothing while it waits for a strip event. The abort words now
carry a link-reset flag. strip_route loads the flagged abort into every
wedge's strip register at once, the cluster unit catches it while it is
offered and drops a begin word that would wait for a buffer, the hit store
frees every stored strip event that the road reader has not taken (counted
as dropped), and the road reader drains the seed words queued before the
reset without pairing, closing their events with the aborted flag. The road
reader counts the flagged aborts of the two ports against each other, so the
two may come in either order and a second link reset may come before the
first one's seed abort.

Each case is a scenario of an existing run, because the sign-off command's
design check allows at most 12 runs a bench and both benches had 12. The
combined runs pass on this release and fail on release 1.3's sources:

.. list-table::
   :header-rows: 1

   * - run
     - scenarios added
     - on release 1.3's sources
   * - ``spitfire_tb`` ``lanemap``
     - the full seed queue and the configuration packet behind event 11
     - ``lanemap events 10 to 14 with the map pending: no word moved for 2000
       link cycles, 0/24/0/0 strip words and 0 seed words unsent``
   * - ``spitfire_tb`` ``reset_link``
     - case A with restarts at 100, 97 and 10, case B, an event cut in wedge 0
       alone, and random event numbers after every reset
     - ``watchdog: no transfer on any port for 30 us, 9 expected words
       outstanding``
   * - ``wedge_tb`` ``reset``
     - a waiting begin, stored events and queued seeds with the two aborts in
       either order and apart, and two link resets before the first seed abort
     - ``got end event 31 aborted 1 unpaired 0 strip drops 1 ..., expected end
       event 31 aborted 1 unpaired 1 strip drops 0``

Each scenario also failed on release 1.3's sources as a run of its own before
they were combined. The one-wedge scenario also fails on release 1.3's
mutant that the sign-off command's mutant check had left alive (the aborted
flag of wedges 0 to 2 stuck at 0 in the track arbiter), and the two-reset
scenario fails on an earlier form of the road reader that kept two marks in
place of the count.

Layout
------

Both levels were laid out from synthesis at eight threads, the partition
first, on the main build and again in the release run below, which gave the
same files. Stage figures are the flow's own, setup at the slow corner and
hold at the fast one, in ns.

.. list-table::
   :header-rows: 1

   * - stage
     - partition
     - top
   * - placement, setup / hold
     - +0.432 / -0.259
     - +0.284 / -0.237
   * - clock tree, setup / hold
     - +0.515 / 0.000
     - +0.169 / 0.000
   * - first global route, setup
     - +0.441
     - -0.154
   * - global route after repair, setup
     - +0.592
     - +0.459
   * - final, setup
     - +0.487
     - +0.502
   * - utilization after placement and at the end
     - 59.6%, 62.3%
     - 55.3%, 59.7%

Both global routes were free of overflow, and the flow check reads both
levels as clean. The top's first global route missed by 0.154 ns on the core
reset's recovery into the strip receivers, which repair at global routing
took to +0.459 ns, as in release 1.3. The largest change of any of the 200
worst endpoints from global routing to extraction is 0.167 ns in the
partition (a fit lane's row sum, ``sum_row[18]``) and 0.137 ns at the top,
so the endpoint correlation that release 1.3 missed is met.

Release run
-----------

``make signoff`` ran from a fresh clone of ``00036da`` with an empty build
folder at eight threads (00:42 to 02:24). It built both levels to GDS with
fill, ran the sign-off command at both levels and the project's own checks,
and ended with

.. code-block:: text

   SIGNOFF PASS wedge: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS spitfire: 31 passed; not applicable: frozen, rebuilt, faults
   make signoff: not signed off: failed check-targets:rc_correlation_endpoints; open die_area, rc_correlation_nets

The targets check failed the endpoint correlation because it was met while
``signoff/pending`` still listed it. Commit ``b168561`` removes that row and
gives the other rows this run's figures. ``make signoff SIGNOFF_REUSE=1`` on
the same build at ``b168561``, which repeats the own checks and the verdict
on the sign-off runs above, ended with

.. code-block:: text

   targets: 6 passed, 2 open (die_area, rc_correlation_nets), 0 failed, 0 not applicable
   make signoff: SIGNOFF PASS at every level; not signed off: open die_area, rc_correlation_nets

``signoff run --release`` gave SIGNOFF PASS on the partition (30 passed,
exit 0) and on the top (31 passed, exit 0). Those runs were made on the main
build of the same sources, between the release run's layout and its sign-off
runs, so that no two whole sign-off runs overlapped. Their layouts equal the
release run's byte for byte:

.. list-table::
   :header-rows: 1

   * - file
     - sha256 (first 16 digits)
   * - partition, final DEF
     - ``2197a51d64d3b222``
   * - partition, merged GDS
     - ``198a5e3dc2302276``
   * - partition, final GDS with fill
     - ``372e34a070631272``
   * - top, final DEF
     - ``4b97cfcb25b2b4aa``
   * - top, merged GDS
     - ``4b863f671810195b``
   * - top, final GDS with fill
     - ``e123e3e133902941``

The runs with ``--record`` that wrote ``runs/signoff.csv`` ran before on the
main build (29 and 30 passed, the record check not applicable to a run that
writes it). ``make handoff`` then collected both levels' views in the release
run's build. *Sign-off report excerpts, release 1.4* quotes the reports.

Release 1.3 against release 1.4
-------------------------------

Release 1.3's figures are those of its own release run.

.. list-table::
   :header-rows: 1

   * - figure
     - partition 1.3
     - partition 1.4
     - top 1.3
     - top 1.4
   * - synthesized cells
     - 34,963
     - 35,083
     - 14,589
     - 14,663
   * - registers
     - 6,088
     - 6,099
     -
     - 4,615
   * - cell area, um2
     - 748,133
     - 747,399
     - 460,798
     - 453,988
   * - setup slack, func slow, ns
     - +0.525
     - +0.539
     - +0.778
     - +0.616
   * - hold slack, func fast, ns
     - +0.063
     - +0.044
     - +0.083
     - +0.103
   * - power, mW
     - 25.63
     - 25.48
     - 9.90 own, 112.40 in all
     - 10.01 own, 111.92 in all
   * - static IR drop
     - 0.05%
     - 0.04%
     - 0.13%
     - 0.21%
   * - routed utilization
     - 62.4%
     - 62.3%
     - 60.6%
     - 59.7%
   * - flat die, setup / hold, ns
     - +0.450 / +0.060
     - +0.218 / +0.044
     -
     -

The top's worst setup path is the scan output of the first top core chain
(``scan_out[17]``, from the configuration decoder's wedge data) at +0.616 ns,
against its output budget. The flat die's worst setup path is a crossing path
timed by its maximum delay, from a word of the seed receiver's FIFO into the
configuration decoder. Neither path passes through the logic that the mends
changed. The partition's worst hold path runs from the constant loader's
configuration word into the constant SRAM's write data (+0.044 ns). Why these moved from
release 1.3's figures was not traced. Both levels were synthesized again with
the per-clock uncertainty, so every path was mapped and placed anew.

Own checks
----------

All on the release run's build.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - floorplan check, both levels after placement and at the end
     - 0 failed; routed utilization 62.3% and 59.7%; port registers 0 of 257 beyond 100 um, farthest 90.6 um
   * - flow check, both levels
     - flow check wedge: clean; flow check spitfire: clean
   * - targets check
     - targets: 6 passed, 2 open (die_area, rc_correlation_nets), 0 failed (at ``b168561``); latency 39 core cycles to the FIFO write (at most 48) and 45 to the track pins (at most 58); IR drop VDD 0.043 + 0.207 = 0.250%, VSS 0.035 + 0.155 = 0.190%
   * - stage margins
     - 0 endpoints failing at sign-off at either level
   * - flat timing
     - clean; setup +0.218 ns and hold +0.044 ns over the die
   * - equivalence of each level's synthesis and layout
     - exit 0 at both levels, both steps
   * - top against release 1.3's RTL, strip_route and seed_split from this release (equiv-release)
     - equivalence spitfire release: exit 0 after 2 s
   * - scan shift, load, capture and unload
     - wedge and spitfire: SHIFT PASS, CAPTURE PASS, PROTOCOL PASS, each capture one clock pulse with the resets high
   * - four-state reset check
     - XPROP PASS 349 cycles checked
   * - view arcs
     - wedge 264 signal pins, spitfire 298, 0 faults
   * - planted bench faults
     - PASS bench-faults: 6 planted faults, each caught by every run that it names

The CI script passed on a clean clone of ``b92d335``, which holds this
release's sources (26 passed, 0 failed).

Pictures
--------

.. figure:: ../doc/images/spitfire_final.png
   :alt: Routed top of release 1.4
   :width: 100%

   Routed top of release 1.4, from the main build's final DEF, equal to the
   release run's.

.. figure:: ../doc/images/wedge_final.png
   :alt: Routed partition of release 1.4
   :width: 100%

   Routed partition of release 1.4.

Kit decks
---------

The kit's extra DRC rules and the stricter antenna deck ran on release 1.4's
final GDS of the main build, whose sums equal the release run's, one core
each (``make decks-extra``):

.. code-block:: text

   extra rules, partition (3,573 s)
   PASS  drc          3 of 3 items passed, 3570 s
   extra-rules wedge: 0 markers on 0 nets or places, 862 rules in the report
   PASS extra-rules wedge: no markers

   strict antenna deck, partition (836 s)
   RULE Ant.b_Metal3: 34 nets or places, worst ratio 196.6 against 200, 0 at or over the limit, 0 allowed
   RULE Ant.b_Metal4: 177 nets or places, worst ratio 198.8 against 200, 0 at or over the limit, 0 allowed
   PASS antenna wedge: no marker at or over the limit, 177 nets or places below it

The stricter deck on the top (1,131 s) gave

.. code-block:: text

   antenna spitfire: 6015 markers on 677 nets or places, 31 rules in the report
   RULE Ant.b_Metal4: 659 nets or places, worst ratio 199.9 against 200, 0 at or over the limit, 0 allowed
   PASS antenna spitfire: no marker at or over the limit, 677 nets or places below it

No marker stands at or over a limit, so nothing was changed and the allowed
list stays empty. The worst ratios again sit just under the limit.

The first attempt at the antenna deck stopped without a report, because the
make target passed the deck a report path relative to the build folder, which
the deck resolves from the folder of the GDS that it reads. The target failed
as it should for a report that is missing, and it now gives the deck absolute
paths. The top's extra rules were not run: on release 1.2's GDS they ran out
of memory at 25.5 GB once and had not finished after 1 h 40 min another time.

Failed or unchecked
-------------------

- Two targets stay open, each in ``signoff/pending`` with this run's figure:
  the die area (8.619 mm2 against 7.0 mm2) and the long-net RC correlation
  (53.6% and 59.9% against 90%).
- ``make signoff`` at ``00036da`` ends with the endpoint correlation as
  failed, because its pending row was still there while the target was met.
  The verdict at ``b168561`` was repeated on the same build with
  ``SIGNOFF_REUSE=1``, not in a second run from scratch.
- The release runs were made on the main build, not on the release run's
  build. The layouts are the same files.
- The partition has no release-to-release proof, since its link-reset
  handling changes on purpose. The top's proof covers every module but
  strip_route and seed_split.
- The top's extra DRC rules were not run (section Kit decks).
- No timing tool judges scan capture. The integration notes' protocol makes
  ``func`` cover it, and the scan bench follows the protocol without delays.
- The new scenarios run inside existing runs, so the per-run cycle and time
  figures of the reset and lane-map runs include them.
- The ECO stage's scripts were not run at this commit.
