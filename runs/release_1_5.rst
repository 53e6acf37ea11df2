Release 1.5
===========

Release 1.5 is commit ``8bc74c8``, whose sources differ from those of
``3d8187a``, where its ``make signoff`` ran, only in two scan self-test cases
that ``make signoff`` does not run. It mends the partitions' record of link
resets, which lost step when several link resets came while a wedge was busy,
and the top bench's latency run now measures the worst one-combination road.
Both levels were laid out again from synthesis with release 1.4's outlines,
floorplans and settings. The plan's section Release 1.5 lists the change, and
the design review's row 39 gives the case.

The mend
--------

Wedge 0 fitted 64-combination roads of an open event with its seed queue
full and seed_split's register for it loaded, and three link resets came 3 to
12 link cycles apart. seed_split kept one waiting abort per wedge, so the
second and third resets added no seed abort, while strip_route sent a strip
abort for each of them. The road reader's count of strip aborts against seed
aborts therefore ended at +1, and wedge 0 drained for good: it paired none of
the next events, closed each one aborted, and never took its stored strip
events, so lane 0 stopped. One seed abort for each reset alone would not
have served either: the road reader's three-bit count saturated at three
leading strip aborts, and on release 1.4's partition five such resets leave
the wedge waiting in begin for good once all five seed aborts are read (the
partition scenario below).

A link reset that comes while the wedge's seed abort of an earlier one still
waits in seed_split now adds no seed abort, and its strip abort carries a
join mark (bit 1 of the strip abort word). The joined abort drops the filling
strip event and frees the stored ones like any flagged abort, but the road
reader does not count it. So each counted strip abort has exactly one seed
abort, whatever the number and spacing of the resets. The count is five bits
without saturation: at most ten strip aborts can lead (the waiting abort, the
seed register and the eight queue words) and one can trail, since a strip
abort reaches the road reader within ten core cycles and link resets stand at
least 25 core cycles apart.

The tests fail on release 1.4's sources and pass on release 1.5's:

.. list-table::
   :header-rows: 1

   * - run
     - scenarios added
     - on release 1.4's sources
   * - ``spitfire_tb`` ``reset_link``
     - three, four and five link resets, 3 to 12 link cycles apart, while
       wedge 0 works through 64-combination roads with its seed pin stalled,
       then four events checked in full
     - ``got end event 36 aborted 1 ... unpaired 0001 ..., expected ...
       aborted 0 ... unpaired 0000``, then ``strip lane 0 took no word for
       1000 link cycles``, for three, four and five resets alike
   * - ``wedge_tb`` ``reset``
     - five and ten counted strip aborts ahead of seed aborts held behind a
       full seed queue and a held fit port, and one counted with three
       joined strip aborts and a single seed abort, each followed by four
       events that reuse the freed events' numbers
     - five and ten resets: a time-out with no new end word after every
       seed abort was taken; joined aborts: the new events return aborted
       and unpaired with empty roads
   * - ``make bench-probes``
     - the top's reset runs with probes inside the chip: the road readers'
       count within -1 to 10, and no flagged strip abort still waiting in
       strip_route at a link reset
     - not run on release 1.4's sources, whose count is three bits

Three planted faults in ``make bench-faults`` keep these runs honest: joined
flushes counted as resets, the count saturating at three, and strip_route
never marking a joined abort. The probes' selftest makes the count step by
eleven and sees the range check fail.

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
     - +0.454 / -0.217
     - +0.335 / -0.247
   * - clock tree, setup / hold
     - +0.506 / 0.000
     - +0.054 / 0.000
   * - first global route, setup
     - +0.354
     - +0.089
   * - global route after repair, setup
     - +0.307
     - +0.280
   * - final, setup
     - +0.279
     - +0.403
   * - utilization after placement and at the end
     - 59.5%, 62.4%
     - 55.9%, 59.1%

Both global routes were free of overflow, and the flow check reads both
levels as clean. The partition's worst path at the first global route and at
sign-off is a fit lane's row sum (``g_fit_lane[0].u_fit_lane.sum_row[20]`` from
``hit_operand[5]``), +0.354 ns at the first global route and +0.370 ns at
sign-off. The top's worst path at the first global route was a scan output's
budget (``scan_out[13]``, +0.089 ns), which repair at global routing took to
+0.280 ns.

Release run
-----------

``make signoff`` ran from a fresh clone of ``3d8187a`` with an empty build
folder at eight threads (05:57 to 07:32). It built both levels to GDS with
fill, ran the sign-off command at both levels and the project's own checks,
and ended with

.. code-block:: text

   SIGNOFF PASS wedge: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS spitfire: 31 passed; not applicable: frozen, rebuilt, faults
   make signoff: SIGNOFF PASS at every level; not signed off: open die_area, rc_correlation_nets

A first ``make signoff`` from a fresh clone of ``6a7a802`` was stopped after
the partition's sign-off run, which failed its record check: ``runs/signoff.csv``
still held release 1.4's setup slack (+0.539 ns against +0.370 ns, more than
0.156 ns apart). Whole runs with ``--record`` on the main build then passed
at both levels (29 and 30 passed, the record check not applicable to a run
that writes it), and ``3d8187a`` holds the record that they wrote.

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
     - ``40e06b75c111b941``
   * - partition, merged GDS
     - ``21f749474cbe4ef7``
   * - partition, final GDS with fill
     - ``27b625cb3943b193``
   * - top, final DEF
     - ``a4487175f7f5c1b9``
   * - top, merged GDS
     - ``6fc234eb01f9eaf9``
   * - top, final GDS with fill
     - ``bca5b9941ce18759``

``make handoff`` then collected both levels' views in the release run's
build (54 files). *Sign-off report excerpts, release 1.5* quotes the
reports. Release 1.5 is ``8bc74c8``, whose sources differ from ``3d8187a``
only in two scan self-test cases (below), which ``make signoff`` does not run,
and in the documents.

Release 1.4 against release 1.5
-------------------------------

Release 1.4's figures are those of its own release run.

.. list-table::
   :header-rows: 1

   * - figure
     - partition 1.4
     - partition 1.5
     - top 1.4
     - top 1.5
   * - synthesized cells
     - 35,083
     - 34,830
     - 14,663
     - 14,612
   * - registers
     - 6,099
     - 6,106
     - 4,615
     - 4,615
   * - cell area, um2
     - 747,399
     - 748,906
     - 453,988
     - 449,652
   * - setup slack, func slow, ns
     - +0.539
     - +0.370
     - +0.616
     - +0.560
   * - hold slack, func fast, ns
     - +0.044
     - +0.030
     - +0.103
     - +0.084
   * - power, mW
     - 25.48
     - 25.51
     - 10.01 own, 111.92 in all
     - 9.98 own, 112.00 in all
   * - static IR drop
     - 0.04%
     - 0.06%
     - 0.21%
     - 0.18%
   * - routed utilization
     - 62.3%
     - 62.4%
     - 59.7%
     - 59.1%
   * - flat die, setup / hold, ns
     - +0.218 / +0.044
     - +0.306 / +0.042
     -
     -
   * - latency, one-combination road, core cycles to the FIFO write / to
       ``track_valid``
     -
     -
     - 39 / 45 (one slot a layer)
     - 45 / 52 (eight slots a layer); 39 / 45 with one slot a layer

The partition's setup slack fell by 0.169 ns on the fit lane's row sum,
which the mend does not touch. The partition was synthesized again with the
new road reader, cluster unit and hit store, so every path was mapped and
placed anew. Why the row sum moved by that much was not traced. Its hold figure is the constant loader's
configuration word into the constant SRAM's write data, as in release 1.4.

Own checks
----------

All on the release run's build.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - floorplan check, both levels after placement and at the end
     - 0 failed; routed utilization 62.4% and 59.1%; port registers 0 of 257 beyond 100 um, farthest 83.8 um; channels 10.00 um
   * - flow check, both levels
     - flow check wedge: clean; flow check spitfire: clean
   * - targets check
     - targets: 6 passed, 2 open (die_area, rc_correlation_nets), 0 failed; latency 45 core cycles to the FIFO write (at most 48) and 52 to the track pins (at most 58); IR drop VDD 0.062 + 0.183 = 0.245%, VSS 0.050 + 0.161 = 0.211%
   * - stage margins
     - 0 endpoints failing at sign-off at either level
   * - flat timing
     - clean; setup +0.306 ns and hold +0.042 ns over the die, shift +2.359 / +0.042 ns
   * - equivalence of each level's synthesis and layout
     - exit 0 at both levels, both steps
   * - top against release 1.4's RTL, spitfire, strip_route and seed_split from this release (equiv-release)
     - equivalence spitfire against b168561: exit 0 as expected
   * - scan shift, load, capture and unload
     - wedge and spitfire: SHIFT PASS, CAPTURE PASS, PROTOCOL PASS, each capture one clock pulse with the resets high
   * - four-state reset check
     - XPROP PASS 349 cycles checked
   * - view arcs
     - wedge 264 signal pins, spitfire 298, 0 faults
   * - planted bench faults
     - PASS bench-faults: 9 planted faults, each caught by every run that it names
   * - bench probes
     - PASS bench-probes: reset_link reset_both with the probes bound in

The CI script failed one step on a clean clone of ``2a3ad21`` (section
Failed or unchecked). With the two scan self-test cases mended it passed on
a clean clone of ``8bc74c8``, which holds this release's sources (28 passed,
0 failed).

Pictures
--------

.. figure:: ../doc/images/spitfire_final.png
   :alt: Routed top of release 1.5
   :width: 100%

   Routed top of release 1.5, from the main build's final DEF, equal to the
   release run's.

.. figure:: ../doc/images/wedge_final.png
   :alt: Routed partition of release 1.5
   :width: 100%

   Routed partition of release 1.5.

Kit decks
---------

The kit's extra DRC rules and the stricter antenna deck ran on release 1.5's
final GDS of the main build, whose sums equal the release run's, one core
each (``make decks-extra``):

.. code-block:: text

   extra rules, partition (3,145 s)
   PASS  drc          3 of 3 items passed, 3142 s
   extra-rules wedge: 0 markers on 0 nets or places, 862 rules in the report
   PASS extra-rules wedge: no markers

   strict antenna deck, partition (627 s)
   RULE Ant.b_Metal3: 45 nets or places, worst ratio 183.8 against 200, 0 at or over the limit, 0 allowed
   RULE Ant.b_Metal4: 205 nets or places, worst ratio 199.4 against 200, 0 at or over the limit, 0 allowed
   PASS antenna wedge: no marker at or over the limit, 205 nets or places below it

   strict antenna deck, top (1,083 s)
   RULE Ant.b_Metal4: 667 nets or places, worst ratio 199.9 against 200, 0 at or over the limit, 0 allowed
   PASS antenna spitfire: no marker at or over the limit, 690 nets or places below it

No marker stands at or over a limit, so the allowed list stays empty. The
worst ratios again sit just under the limit. The top's extra rules were not
run, for the memory and time that they took on release 1.2's GDS.

Failed or unchecked
-------------------

- Two targets stay open, each in ``signoff/pending`` with this run's figure:
  the die area (8.619 mm2 against 7.0 mm2) and the long-net RC correlation
  (51.3% and 60.5% against 90%).
- The first ``make signoff`` failed the partition's record check on release
  1.4's record and was stopped (section Release run).
- The release runs were made on the main build, not on the release run's
  build. The layouts are the same files.
- The CI script on a clean clone of ``2a3ad21`` failed one step,
  ``scan-shift-selftest-wedge``: its enable-high case tied the enable of the
  first scan flop in the netlist, which in release 1.5's partition is a fit
  lane's flag behind a clock gate that stays shut in capture, so the bad
  netlist passed. The enable-high and enable-lost cases now tie a named flop
  on the ungated core clock, and both levels' self-tests give every expected
  verdict (``8bc74c8``).
- The partition has no release-to-release proof, since its link-reset
  handling changes on purpose. The top's proof covers every module but
  spitfire, strip_route and seed_split.
- The top's extra DRC rules were not run (section Kit decks).
- The count's range of -1 to 10 rests on two arguments in the plan, and the
  bench probes check it on the top's reset runs; no tool proves it.
- The new scenarios run inside existing runs, so the per-run cycle and time
  figures of both reset runs include them.
- The ECO stage's scripts were not run at this commit.
