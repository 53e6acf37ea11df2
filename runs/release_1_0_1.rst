Release 1.0.1
=============

Release 1.0.1 is commit ``3a6a4e9``. ``make signoff`` ran from a fresh clone
of it with an empty build folder at eight threads, from 15:18 to 16:46 on
this machine (88 minutes; a CI run of the same flow at ``99d60b8`` shared the
machine until 15:43). Then ``signoff run --release`` ran at each level on that
build, the partition first, and ``make handoff`` after them. The commits after
``3a6a4e9`` hold records, the README and the layout picture only.

By the specification's definition the release is not signed off. The
sign-off command gives SIGNOFF PASS at both levels, but three targets that
the project's own checks judge are missed and listed in ``signoff/pending``:
the die allocation, the long-net RC correlation and the partition's aspect.

Changes since release 1.0
-------------------------

- ``make signoff`` runs a targets check (``scripts/check_targets.py``) on the
  targets that the command does not judge, and its last line gives the status
  by the specification's definition, with each open item. The plan lists every
  such target and its check (Spitfire-SVT specification, section Targets and
  their checks).
- The aspect check holds the specification's 1.3:1 and 1.6:1 within the 5%
  that the plan derives (section Floorplan, Aspect). The partition at 1.405:1
  falls outside and is open as ``floorplan_wedge_aspect``.
- The correlation report compares output ports among the 200 worst
  endpoints. The top's figure now covers all 200, with a largest change of
  0.155 ns at ``scan_out[1]`` (release 1.0 compared 184 and gave 0.096 ns).
- The top's grid has no Metal5 straps (*Top grid without Metal5*).
- Every GDS is written without timestamps.
- The scan bench loads, captures and unloads every chain under the tester's
  ``scan_en`` protocol, with an assertion that guards the top's ``scan_en``
  multicycle (*Bench work*, section Scan capture and the scan_en multicycle).

Verdicts
--------

``make signoff``:

.. code-block:: text

   SIGNOFF PASS wedge: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS spitfire: 31 passed; not applicable: frozen, rebuilt, faults
   make signoff: SIGNOFF PASS at every level; not signed off: open die_area, rc_correlation_nets, floorplan_wedge_aspect

``signoff run signoff/<level>.toml --release --out build/release/<level>``,
from 16:46 to 17:25, each with exit status 0:

.. code-block:: text

   SIGNOFF PASS wedge: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS spitfire: 31 passed; not applicable: frozen, rebuilt, faults

The report lines of both whole runs and both release runs are in *Sign-off
report excerpts*. The command does not judge the three open targets, so they
do not change its verdict.

Own checks of the ``make signoff`` run
--------------------------------------

.. code-block:: text

   OPEN die_area: die 3698.88 x 2324.70 um, 8.599 mm2 (at most 7.000 mm2); listed in signoff/pending
   OPEN rc_correlation_nets: wedge 55.6% of 4217, spitfire 56.7% of 3875 nets over 100 um have their
        global-route capacitance within 10% of extraction (at least 90%); listed in signoff/pending
   PASS rc_correlation_endpoints: wedge 200 of 200 endpoints compared, largest change +0.076 ns,
        spitfire 200 of 200 endpoints compared, largest change +0.155 ns
   PASS ir_drop_split: VDD 0.046 + 0.236 = 0.282%, VSS 0.049 + 0.158 = 0.207%
   PASS latency: 46 core cycles from seed pins to track pins (at most 66.8: 48 plus 6 core and 8 link cycles of the crossings)
   PASS fit_lanes: 2 fit lanes in the partition's layout (numbered [0, 1]; 1 to 3 accepted)
   PASS clock_gating: wedge 403 clock gates over 6 units, spitfire 71 clock gates over 10 units, every unit gated
   PASS dont_use_reasons: 0 of 47 don't-use entries without a reason of 3 words or more
   FAIL aspect: die 1614.24 x 1149.12 um, 1.405:1 width to height (1.235 to 1.365)   (wedge, place and final; listed)
   PASS spitfire place: 0 failed       PASS spitfire final: 0 failed
   PASS port registers: 257 registers behind 252 link ports, 0 pairs beyond 100 um, farthest 83.6 um
   flow check wedge: clean             flow check spitfire: clean
   XPROP PASS 349 cycles checked
   SCAN SHIFT PASS: 4 chains, 3106 shift cycles, longest chain 1521
   SCAN CAPTURE PASS: 32 captures of 6082 flops, 57538 clocked, 137086 gated off, 0 with an unknown clock, 172 X bits
   SCAN PROTOCOL PASS: 64 changes of scan_en at 1 pin, at least 40.0000 ns before the next core_clk edge
   SCAN SHIFT PASS: 20 chains, 4244 shift cycles, longest chain 2090
   SCAN CAPTURE PASS: 32 captures of 28946 flops, 306159 clocked, 620113 gated off, 0 with an unknown clock, 408 X bits
   SCAN PROTOCOL PASS: 64 changes of scan_en at 4 pins, at least 40.0000 ns before the next core_clk edge
   flat timing: clean
   equivalence wedge layout: exit 0   equivalence spitfire layout: exit 0
   stage margins wedge: PASS          stage margins spitfire: PASS
   view arcs wedge: 264 signal pins, 0 faults
   view arcs spitfire: 298 signal pins, 0 faults

The equivalence lines are quoted as the make include prints them from
release 1.2 on, while the run printed them in the older wording.

The floorplan check of the partition fails on its aspect alone, at both
stages. Every other item of it passed. ``make check-targets-selftest`` then
ran on the same build: its 28 bad inputs each failed as expected.

Flat timing of the whole die, worst slack (ns):

.. code-block:: text

   session      setup WNS      TNS  fail  hold WNS      TNS  fail
   func_slow        0.048    0.000     0     0.208    0.000     0
   func_fast        1.279    0.000     0     0.055    0.000     0
   shift_slow       2.822    0.000     0     0.208    0.000     0
   shift_fast       5.858    0.000     0     0.055    0.000     0

The worst flat setup path lies at the top (0.048 ns, where release 1.0 gave
0.187 ns). It runs in the functional mode from ``u_cfg_decode.wedge_data[3]``
through two inverters and the port buffer to ``scan_out[17]``, a top core
chain's output, against the 5.6 ns output budget. The constraints refer
port budgets to a register at the mean clock arrival. In the flat die that
mean (2.35 ns over 26,903 core_clk sinks) falls among the partitions'
registers, and the reference pin is one in ``u_wedge0`` at 2.233 ns, while
the launching flop of the top sits at 2.745 ns. The top's own sign-off slack,
on the partitions' timing views, is +0.476 ns.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - partition
     - top
   * - sign-off setup slack, slow corner (ns)
     - +0.524
     - +0.476
   * - sign-off hold slack, fast corner (ns)
     - +0.058
     - +0.081
   * - power (mW)
     - 30.6
     - 139.0
   * - static drop, worst rail
     - 0.049%
     - 0.236%
   * - routed cell area (um2), utilization by the plan's definition
     - 751,918, 62.7%
     - 462,630, 61.9%
   * - die (um), aspect
     - 1614.24 x 1149.12, 1.405:1
     - 3698.88 x 2324.70 (8.599 mm2), 1.591:1
   * - global-route overflow
     - 0
     - 0
   * - long nets within 10% of extraction
     - 55.6% of 4,217
     - 56.7% of 3,875
   * - worst endpoint change, global route to extraction (ns)
     - 0.076 (200 endpoints)
     - 0.155 (200 endpoints)
   * - stage margins: endpoints timed at sign-off, failing
     - 13,684, 0
     - 10,507 setup and 10,445 hold, 0
   * - mutants killed, all / control
     - 29 of 30, 19 of 20
     - 29 of 30, 20 of 20
   * - line / branch coverage
     - 99.9% / 98.0%
     - 99.8% / 98.3%

The routed DEF of both levels is byte for byte that of the main build whose
whole runs with ``--record`` wrote ``runs/signoff.csv`` at ``99d60b8``.

Repeatable GDS
--------------

The GDS writers leave out timestamps since ``adbc0b7``. The same layout then
gave the same files in three builds: the main build, a second clone of
``adbc0b7`` with its own build folder that ran ``make LEVEL=wedge fill`` from
the routed database (12 minutes), and the release build.

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256, every build
   * - ``wedge/merged.gds``
     - ``419c2a1620655127597df130b22f8dfef659fb4fe694765881896d7938d92607``
   * - ``wedge/final.gds``
     - ``81dc20f52bc22d9f54a252e85c597526bd807f00db947a904f81d700b1736b83``
   * - ``spitfire/final.gds``
     - ``969d8ea04787ed68c6bbb9ba052edd2a387dad5d4186a01a1d31daff7bd85307``

The top's GDS was compared between the main build and the release build
only. Release 1.0 gave ``5993cc5a...`` for the partition's final GDS, of the
same layout but with timestamps.

Hand-off
--------

``make handoff`` then ran on the release build (17:25 to 17:27) and exited
0 with 54 files in ``build/handoff``, as in release 1.0. Its manifests give
the final GDS sums of the table above: ``81dc20f5...`` for the partition and
``969d8ea0...`` for the top.

Open
----

- Die area: 8.599 mm2 against the 7.0 mm2 allocation. The partition
  synthesizes to about 35,000 cells against the 28,000 planned, and its scan
  flops alone take 81% of what 7.0 mm2 leaves a partition (*Area of the
  frozen netlist*). The locked goal of at most 8,771,490 um2 is met.
- Long-net RC correlation: 55.6% in the partition and 56.7% at the top
  against 90%. The best figure reached was 82.0% in the partition with a
  spacing rule for long nets, which overflowed its global route by 176
  tracks and is not in the released flow (*RC correlation and calibration*).
- Partition aspect: 1.405:1 against about 1.3:1, outside the derived band of
  1.235 to 1.365. The floorplan was not changed.

Not checked
-----------

- The kit's extra DRC rules were not run on a design of over 10,000 cells,
  as both release runs note ("the kit's extra rules were not run: this is a
  release of over 10,000 cells"). They ran once on the filled partition of
  ``d36b9e5`` with no marker (*DRC with the kit's extra rules*).
