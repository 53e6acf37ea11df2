Release 1.1
===========

Release 1.1 is commit ``2a97da0``: release 1.0.1's partition and top,
unchanged, and the ECO of the top that changes the track word's chi-square
field to min(chi2 >> 4, 255) (*Release 1.1 ECO*). ``make signoff`` ran from a
fresh clone of ``2a97da0`` with an empty build folder at eight threads, from
23:50 on 24 December to 02:12 on 25 December (142 minutes). It built the
partition and the top of release 1.0.1 to GDS with fill, ran the ECO on the
top's routed database, ran the sign-off command on the partition, the top and
the ECO's configuration, and ran the project's own checks of both releases.
Then ``signoff run --release`` ran on the ECO's configuration and on the
partition, in that order, and ``make handoff`` after them. The commits after
``2a97da0`` hold records, the README and the excerpt script only.

By the specification's definition release 1.1 is not signed off, for the
same reason as release 1.0.1. The sign-off command gives SIGNOFF PASS on all
three configurations, but three targets that the project's own checks judge
are missed and listed in ``signoff/pending``: the die allocation, the long-net
RC correlation and the partition's aspect. The ECO changes none of them.

For the first 18 minutes a KLayout antenna probe on the main build's ECO
GDS shared the machine at six threads (see Antenna probe below).

Verdicts
--------

``make signoff``:

.. code-block:: text

   SIGNOFF PASS wedge: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS spitfire: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS spitfire_eco: 32 passed; not applicable: rebuilt, faults
   make signoff: SIGNOFF PASS at every level; not signed off: open die_area, rc_correlation_nets, floorplan_wedge_aspect

``signoff run signoff/<configuration>.toml --release --out
build/release/<configuration>`` on that build, from 02:12 to 02:47, each with
exit status 0:

.. code-block:: text

   SIGNOFF PASS spitfire_eco: 32 passed; not applicable: rebuilt, faults
   SIGNOFF PASS wedge: 30 passed; not applicable: frozen, rebuilt, levels, faults

The report lines of the three whole runs and of both release runs are in
*Sign-off report excerpts, release 1.1*. The command does not judge the three
open targets, so they do not change its verdict. ``signoff --version`` gave
``signoff 1.6d``.

The same layouts
----------------

The release build wrote the same files as the main build, whose ECO is
recorded in *Release 1.1 ECO*, and release 1.0.1's files as its release build
did (*Release 1.0.1*, section Repeatable GDS).

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256, release 1.1 build and main build
   * - ``wedge/final.gds``
     - ``81dc20f52bc22d9f54a252e85c597526bd807f00db947a904f81d700b1736b83``
   * - ``wedge/merged.gds``
     - ``419c2a1620655127597df130b22f8dfef659fb4fe694765881896d7938d92607``
   * - ``spitfire/final.gds`` (release 1.0.1)
     - ``969d8ea04787ed68c6bbb9ba052edd2a387dad5d4186a01a1d31daff7bd85307``
   * - ``spitfire/final.def`` (release 1.0.1)
     - ``4cd20bcdad7b2777f181c566c47fa6729d66c802e4419a474dc727264f32eb19``
   * - ``eco/spitfire/final.def`` (release 1.1)
     - ``99dbbed490fea71476400546a844153dc4a78b1fce0208db8f0c49260b7f1bd4``
   * - ``eco/spitfire/final.gds`` (release 1.1)
     - ``f739ac78326ba4d8ba9c76464af4f50bc2634a28aee8fd7e885f82dca2bb9cad``

The ECO's build links the partition's folder of the release build, so the
partition's DEF, netlists, SPEF, timing views and GDS in release 1.1 are
release 1.0.1's files themselves.

Own checks of the ``make signoff`` run
--------------------------------------

Release 1.0.1's own checks gave the same lines as in *Release 1.0.1*: the
targets check with die area and long-net correlation open and six targets
passing, the floorplan check of both levels at placement and after routing
(the partition's failing on its aspect alone), the flow check, the four-state
check, scan shift, capture and protocol at both levels, flat timing,
equivalence of both routed netlists, stage margins and view arcs. The ECO's
own checks, on its database in ``build/eco``:

.. code-block:: text

   PASS eco-bench: unit bench and 12 chip runs on build/eco/src
        (unit: 33 chi-square codes checked; limits: 10 chi-square codes checked)
   PASS eco-bench-faults: 2 faults, each caught by unit limits
   eco-changes: cells added 219, removed 174, resized 0, moved 0;
        nets changed 486, removed 174, moved by the router 207;
        the [frozen] table equals signoff/spitfire_eco.frozen.toml
   XPROP PASS 349 cycles checked
   PASS spitfire final: 0 failed          (floorplan and scan, on the ECO's final DEF)
   SCAN SHIFT PASS: 20 chains, 4244 shift cycles, longest chain 2090
   SCAN CAPTURE PASS: 32 captures of 28946 flops, 306159 clocked, 620113 gated off, 0 with an unknown clock, 408 X bits
   SCAN PROTOCOL PASS: 64 changes of scan_en at 4 pins, at least 40.0000 ns before the next core_clk edge
   flat timing: clean
   view arcs spitfire: 298 signal pins, 0 faults
   equivalence spitfire synthesis: exit 0    equivalence spitfire layout: exit 0   (patched RTL)
   OPEN die_area: die 3698.88 x 2324.70 um, 8.599 mm2 (at most 7.000 mm2); listed in signoff/pending
   N/A rc_correlation_nets, rc_correlation_endpoints: the ECO has no global-route stage
   PASS ir_drop_split: VDD 0.046 + 0.236 = 0.282%, VSS 0.049 + 0.156 = 0.206%
   PASS latency: 46 core cycles from seed pins to track pins (at most 66.8)
   PASS fit_lanes, clock_gating, dont_use_reasons
   targets: 5 passed, 1 open (die_area), 0 failed, 2 not applicable

The equivalence lines are quoted as the make include prints them from
release 1.2 on, while the run printed them in the older wording.

The floorplan check on the ECO's final DEF found 257 port registers behind
252 link ports, 0 pairs beyond 100 um and the farthest at 83.6 um, as in
release 1.0.1. The stage-margin, flow and placement-stage floorplan checks do
not apply to the ECO, which has no such stages (*Release 1.1 ECO*, section Not
run or not applicable).

Flat timing of the ECO's die, worst slack (ns), from every level's netlist
and SPEF:

.. code-block:: text

   session      setup WNS      TNS  fail  hold WNS      TNS  fail
   func_slow        0.052    0.000     0     0.208    0.000     0
   func_fast        1.278    0.000     0     0.055    0.000     0
   shift_slow       2.823    0.000     0     0.208    0.000     0
   shift_fast       5.859    0.000     0     0.055    0.000     0

Release 1.0.1's die in the same run gave 0.048 / 0.055 ns in the functional
mode and 2.822 / 0.055 ns in shift.

Figures
-------

From the three whole sign-off runs of ``make signoff``. Both tops rest on the
partition's timing views.

.. list-table::
   :header-rows: 1

   * - figure
     - partition
     - top, release 1.0.1
     - top, release 1.1
   * - sign-off setup slack, slow corner (ns)
     - +0.524
     - +0.476
     - +0.229
   * - sign-off hold slack, fast corner (ns)
     - +0.058
     - +0.081
     - +0.083
   * - shift setup / hold (ns)
     - +11.243 / +0.058
     - +2.872 / +0.081
     - +2.839 / +0.083
   * - power (mW)
     - 30.6
     - 139.0
     - 139.0
   * - static drop, worst rail
     - 0.049%
     - 0.236%
     - 0.236%
   * - cells of the level's synthesis
     - 34,996
     - 16,159
     - 16,161
   * - routed cell area (um2)
     - 751,918
     - 462,630
     - 462,964
   * - wire length (mm)
     - 2,111.9
     - 1,913.8
     - 1,928.8
   * - line / branch coverage
     - 99.9% / 98.0%
     - 99.8% / 98.3%
     - 99.8% / 98.3%
   * - mutants killed, all / control
     - 29 of 30, 19 of 20
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - ECO: cells added, removed, resized, moved
     -
     -
     - 219, 174, 0, 0 (at most 240, 200, 0, 0)
   * - ECO: nets rerouted
     -
     -
     - 867 (at most 950)

Antenna probe
-------------

The sign-off command's antenna check passed on every configuration. The
kit's antenna deck counts a gate as protected by a diode even where only a
higher metal joins them, so a net that crosses a partition's edge can pass
it while its lower metal is still too long. A stricter copy of the deck, which counts no
diode and gives a gate with a diode of more than 0.16 um2 on its net a ratio
of 0, was run as a probe on the ECO's merged GDS of the main build, which holds
the partitions' layouts and equals the release build's (SHA-256
``bab996d2...``) (``klayout -b -r`` with six threads, 17.7
minutes, 3.2 GB). It wrote no marker in any of its rules. The probe is
not a check of the project: it is not in ``make signoff`` and was not run on
a bad input, and it was not run on release 1.0.1's top.

Hand-off
--------

``make handoff`` then ran on the release build (02:47 to 02:49) and exited 0
with 77 files in ``build/handoff``: 27 for the partition and 27 for release
1.0.1's top, as in release 1.0.1, and 23 in ``build/handoff/spitfire_eco``
for release 1.1's top: its GDS, LEF, Liberty at three corners, routed and
scan netlists, the chain list, SPEF at three corners, the functional and
shift constraints, the technology set-up, the view check (298 signal pins,
0 faults) and the change list. The manifests give the final GDS sums of the
table above: ``81dc20f5...`` for the partition, ``969d8ea0...`` for release
1.0.1's top and ``f739ac78...`` for release 1.1's.

Open
----

- Die area: 8.599 mm2 against the 7.0 mm2 allocation, for both releases
  (*Release 1.0.1*, section Open).
- Long-net RC correlation: 55.6% in the partition and 56.7% at release
  1.0.1's top against 90%. It does not apply to the ECO, which has no global
  route of its own.
- Partition aspect: 1.405:1 against about 1.3:1.

Not checked
-----------

- The kit's extra DRC rules were not run on any of the three configurations,
  as their runs note (over 10,000 cells). They ran once on the filled
  partition of ``d36b9e5`` with no marker (*DRC with the kit's extra rules*).
