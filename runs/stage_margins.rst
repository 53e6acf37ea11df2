Sign-off capacitance and stage margins
======================================

Sign-off reads the kit's nominal extraction rules and scales capacitance by
1.12 at the slow corner and 0.88 at the fast corner. Up to partition run 5 the
finish stage timed the nominal SPEF, so its final slack was better than
sign-off's. In a rerun of partition run 5 (5b) the flow's final worst slack was
+0.574 ns against +0.491 ns at sign-off. The same rerun lost 0.135 ns between
the repaired global route (+0.626 ns) and sign-off.

Fix
---

Partition run 6 made two changes:

- The finish stage writes a copy of the SPEF per corner with the capacitance
  scaled as sign-off scales it, and times each corner with its own copy. The
  abstract timing views use the matching copy.
- The stage margins grew to cover the 12%. They are the setup slack kept in
  hand beyond the sign-off uncertainty at each stage.

We tried scaling the layer values of the estimates per corner first. The
global-route estimate then rose by more than the factor (median estimate over
extraction 1.048 instead of about 0.95, 40.7% of long nets within 10%, mean
endpoint shift +0.29 ns). The estimates therefore stay nominal, and the
correlation is held to the nominal extraction.

.. list-table::
   :header-rows: 1

   * - setup margin (ns)
     - before
     - partition from run 6
     - top, unchanged
   * - synthesis
     - 0.30
     - 0.35
     - 0.30
   * - placement
     - 0.20
     - 0.25
     - 0.20
   * - clock tree
     - 0.15
     - 0.20
     - 0.15
   * - global route
     - 0.10
     - 0.20
     - 0.10
   * - hold, every stage
     - 0.10
     - 0.10
     - 0.10

Detailed routing repairs nothing, so it works at the sign-off uncertainty
alone.

.. list-table::
   :header-rows: 1

   * - worst setup slack, slow (ns)
     - partition run 5b
     - partition run 6
     - partition run 7
   * - global route, repaired
     - +0.626
     - +0.571
     - +0.614
   * - flow final
     - +0.574 (nominal)
     - +0.402 (x1.12)
     - +0.512 (x1.12)
   * - sign-off
     - +0.491
     - +0.480
     - not run

In partition run 6 the flow's final figure was 78 ps below sign-off's, so the
flow no longer reports better slack than sign-off. The loss from global route
to the flow's final timing was 0.169 ns in run 6 and 0.102 ns in run 7, both
within the 0.20 ns margin of the global-route stage.

Not checked
-----------

We compared worst slacks only. No endpoint-by-endpoint check that every
endpoint positive with its margin at global routing stays positive at
sign-off has been run, and sign-off was not run on partition run 7. The top
keeps the old margins. In top run 11 it lost 0.071 ns from the repaired
global route (+0.323 ns) to the final timing (+0.252 ns), within its 0.10 ns
margin, but this was not compared with sign-off.

Endpoint check at both levels
-----------------------------

The worst-slack comparison above could not show whether a single endpoint
that met its margin at global routing failed at sign-off. ``make
stage-margins`` now checks every endpoint. A layout session times the route
database on its global routes, and the sign-off slacks come from the sign-off
command's own per-endpoint figures of a timing run (``signoff run ... --only
slack``), the worst over both modes. Setup is taken at the slow corner and
hold at the fast corner.

We ran it on the partition as copied from the main build folder, and on the
top rebuilt from synthesis with the partition's merged timing views
(Spitfire-SVT integration notes, section Hand-off views) at 3 threads. Both
levels pass:

.. code-block:: text

   setup slow margin 0.200 ns
     positive with margin 20169, timed at sign-off 13684, failing at sign-off 0
     worst sign-off slack of those 0.4707 ns at u_seed_queue.stored[2]$_DFF_PN0_/D (global routing 0.5341)
   stage margins wedge: PASS

   setup slow margin 0.100 ns
     positive with margin 15181, timed at sign-off 10495, failing at sign-off 0
     worst sign-off slack of those 0.3114 ns at u_seed_split.wedge_data[172]$_DFFE_PP_/D (global routing 1.1566)
   stage margins spitfire: PASS

.. list-table::
   :header-rows: 1

   * - figure (ns)
     - partition
     - top
   * - worst setup slack, global route (endpoints timed at sign-off)
     - +0.519
     - +0.391
   * - worst setup slack, sign-off
     - +0.471
     - +0.311
   * - worst hold slack, global route / sign-off
     - +0.101 / +0.058
     - +0.101 / +0.087
   * - largest setup loss of the 200 worst endpoints at global route
     - 0.195
     - 0.447
   * - global-route setup margin
     - 0.20
     - 0.10
   * - endpoints failing the rule
     - 0
     - 0

The first rebuild of the top with the merged views missed setup by 0.51 ns
in the flow, on the ``scan_en`` pins of the four partitions. The top's flow
constraints gave ``scan_en`` 5.0 ns at the chip pin within one core cycle,
on top of the partition's own 5.0 ns. Since ``scan_en`` changes only while
the clocks are stopped, those paths now get 5 core cycles for setup, and the
rebuilt top's final worst setup slack is +0.313 ns.

The rule holds, but the top's margin does not cover its measured loss. One of
the top's 200 worst endpoints at global routing, ``u_strip_route.wedge_data[46]``,
fell from +1.037 ns at global routing to +0.588 ns in the flow's own extracted
timing and +0.590 ns at sign-off. The specification (Spitfire-SVT
specification, section Stage margins) derives every stage's margin from these
losses. It gives 0.45 ns at the top's global route and 0.35 ns at the
partition's placement, against 0.10 and 0.25 ns in the flow settings, which
this record does not change.

The top's correlation report does not show this loss. Of its 200 worst
endpoints at global routing, most are scan-enable pins, which sign-off holds
constant, and the largest change to extraction among them is 0.097 ns.

The check fails as it should on eight damaged inputs (``make
stage-margins-selftest``), among them an endpoint made to fail setup at
sign-off by 10 ps and one made to fail hold in shift mode alone.

Not checked
~~~~~~~~~~~

- The route database holds the antenna diodes and fill cells placed after
  the global-route repair, so its global-route timing differs slightly from
  the stage's own report: +0.519 against +0.516 ns on the partition, and
  +0.391 against +0.403 ns on the top.
- The top was rebuilt at 3 threads. The flow's results repeat exactly only at
  the same thread count, so an 8-thread build will give other figures.
- No whole sign-off run was made on these layouts. Only the slack check of
  the sign-off command ran, at both levels.
