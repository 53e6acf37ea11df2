Release 1.0
===========

Release 1.0 is commit ``2074a68``. ``make signoff`` ran from a fresh clone of
it with an empty build folder at eight threads, from 05:15 to 06:42 on this
machine (87 minutes, most of them in fill and in the top's DRC; a CI run of
the same commit shared the machine for its first half). Then ``signoff run
--release`` ran at each level on that build, the partition first. The routed
DEF and netlist of both levels were byte for byte those of the main build of
``580a017`` whose whole runs wrote ``runs/signoff.csv`` (*Closure pass*,
section Second pass).

Verdicts
--------

``make signoff``:

.. code-block:: text

   SIGNOFF PASS wedge: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS spitfire: 31 passed; not applicable: frozen, rebuilt, faults
   make signoff: every level signed off and every own check passed

``signoff run signoff/<level>.toml --release --out build/release/<level>``:

.. code-block:: text

   SIGNOFF PASS wedge: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS spitfire: 31 passed; not applicable: frozen, rebuilt, faults

They ran from 06:40 to 07:15, the first minutes beside the own checks of
``make signoff``; the top's levels check read the partition's release report.
They ran the same checks as the whole runs of ``make signoff``; a release
run allows nothing open. Both note that the kit's extra DRC rules were not
run on a design of over 10,000 cells, as in every whole run; those rules ran
once on the filled partition of ``d36b9e5`` with no marker (*DRC with the
kit's extra rules*).
The command does not judge the two targets of the specification that stay
open below, so they do not change its verdict.

Own checks of the ``make signoff`` run
--------------------------------------

.. code-block:: text

   PASS wedge place: 0 failed          PASS wedge final: 0 failed
   PASS spitfire place: 0 failed       PASS spitfire final: 0 failed
   PASS port registers: 257 registers behind 252 link ports, 0 pairs beyond 100 um, farthest 84.0 um
   flow check wedge: clean             flow check spitfire: clean
   XPROP PASS 349 cycles checked
   SCAN SHIFT PASS: 4 chains, 3106 shift cycles, longest chain 1521
   SCAN SHIFT PASS: 20 chains, 4244 shift cycles, longest chain 2090
   flat timing: clean
   equivalence wedge layout: exit 0   equivalence spitfire layout: exit 0
   stage margins wedge: PASS          stage margins spitfire: PASS
   view arcs wedge: 264 signal pins, 0 faults
   view arcs spitfire: 298 signal pins, 0 faults

The equivalence lines are quoted as the make include prints them from
release 1.2 on, while the run printed them in the older wording.

Flat timing of the whole die, worst slack (ns):

.. code-block:: text

   session      setup WNS      TNS  fail  hold WNS      TNS  fail
   func_slow        0.187    0.000     0     0.208    0.000     0
   func_fast        1.239    0.000     0     0.055    0.000     0
   shift_slow       2.931    0.000     0     0.199    0.000     0
   shift_fast       5.908    0.000     0     0.055    0.000     0

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - partition
     - top
   * - sign-off setup slack, slow corner (ns)
     - +0.524
     - +0.425
   * - sign-off hold slack, fast corner (ns)
     - +0.058
     - +0.080
   * - power (mW)
     - 30.6
     - 139.0
   * - static drop
     - 0.05%
     - 0.30%
   * - routed cell area (um2), utilization by the plan's definition
     - 751,918, 62.7%
     - 463,066, 61.9%
   * - die (um)
     - 1614.24 x 1149.12
     - 3698.88 x 2324.70 (8.599 mm2)
   * - global-route overflow, first / after repair (tracks)
     - 0 / 0
     - 0 / 0
   * - long nets within 10% of extraction
     - 55.6% of 4,217
     - 58.8% of 3,873
   * - worst endpoint change, global route to extraction (ns)
     - 0.076 (200 endpoints)
     - 0.096 (184 endpoints)
   * - stage margins: endpoints timed at sign-off, failing
     - 13,684 setup and 13,656 hold, 0
     - 10,497 setup and 10,443 hold, 0
   * - mutants killed, all / control
     - 29 of 30, 19 of 20
     - 29 of 30, 20 of 20
   * - line / branch coverage
     - 99.9% / 98.0%
     - 99.8% / 98.3%

The correlation figures are those of the flow's reports in the release build
(``build/<level>/reports/correlation.txt``); the stage margins come from the
release build's whole sign-off runs, as ``make signoff`` takes them. The
overflow is read from the route logs of that build, which hold no overflow
report line.

Hand-off
--------

``make handoff`` then ran on the release build (07:15 to 07:17) and exited
0. ``build/handoff`` holds, for each level, the filled GDS, the LEF, Liberty
at slow, typical and fast, the routed and the scan netlist, SPEF for each
corner, SDC for each mode, the scan chains, the technology set-up (corners,
don't-use list with reasons, layer settings, RC and tracks), the stage
margins, the correlation, stage-margin and view-arc reports, and a SHA-256
manifest: 54 files.

Open
----

Two targets of the specification stay open and are listed in
``signoff/pending``:

- Die area: 8.599 mm2 against the 7.0 mm2 allocation. The partition
  synthesizes to about 35,000 cells against the 28,000 planned, and its scan
  flops alone take 81% of what 7.0 mm2 leaves a partition (*Area of the
  frozen netlist*). The locked goal of at most 8,771,490 um2 is met.
- Long-net RC correlation: 55.6% in the partition and 58.8% at the top
  against 90%. Neighbour coupling that detailed routing decides sets the
  spread; a spacing rule for long nets reached 82% in the partition but
  overflowed its global route (*RC correlation and calibration*).
