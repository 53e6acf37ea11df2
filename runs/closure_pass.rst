Closure pass
============

After the first full pass both levels gave SIGNOFF PASS, but the top's port
registers, its global-route overflow, the die area and the correlation items
were open, and ``make signoff`` had not run from a clean checkout. This pass
changed the design and the flow as follows, each at a cause that a report
showed.

- Port registers (``e6ee872`` to ``ef1a1e5``, and the pin script). Each link
  receiver takes its own registered copy of the core reset, the receiver's
  data register loads on its ready register, and the track port's stage
  behind ``track_ready`` is a port register with a skid, so that
  ``track_ready`` loads only that stage and a clock gate. The pin script holds
  the new registers and the gate by name. The floorplan check went from 13
  pairs beyond 100 um (farthest 246.4 um) to none (farthest 83.3 um). The
  window in which a port may still take a word after ``core_rst_n`` falls
  grew from three link edges to four (specification, Resets).
- Global-route overflow of the top (``a56e24a``, ``02c46ed``). The run record
  *Top global-route overflow* gives the cause and the steps.
- Area (``02c46ed``). Three attempts are in the run record *Area of the
  frozen netlist*. The partition synthesizes at high effort, and the margins
  and channels are narrower. The die went from 8.771 to 8.594 mm2.
- Design-rule repair keeps 15% of each capacitance limit in hand, and 15% of
  each slew limit at placement (``f982563``, ``407b8ca``). The top's sign-off
  timing had found one net at 308.2 fF against 300 fF and one edge at 2.739
  ns against 2.507 ns.
- Stage margins (``f969832``). The flow takes the margins that the
  specification derives from each stage's loss to sign-off: 0.80, 0.80, 0.70
  and 0.45 ns at the top, and 0.35 ns at the partition's placement.
- Correlation (``3846622``). Estimates on global routes come from the kit's
  extraction rules, and repair on global routes holds data edges to 0.5 ns
  in the partition and 0.8 ns in the top. The run record *RC correlation and
  calibration* gives the diagnosis and the attempts.

Each step was judged on a build at eight threads before the next one. The
figures below come from the build of the main checkout at commit ``23bd1a7``,
whose layouts a clean build at the same thread count gives again.

.. list-table::
   :header-rows: 1

   * - figure
     - first full pass
     - this pass
   * - top port-register pairs beyond 100 um
     - 13 (246.4 um)
     - 0 (83.3 um)
   * - top global-route overflow after repair (tracks)
     - 7,129
     - 6
   * - partition global-route overflow (tracks)
     - 0
     - 0
   * - die (mm2)
     - 8.771
     - 8.594
   * - partition routed cell area (um2)
     - 751,896
     - 748,490
   * - partition sign-off setup / hold (ns)
     - +0.471 / +0.058
     - +0.417 / +0.052
   * - top sign-off setup / hold (ns), partition views
     - +0.490 / +0.082
     - +0.516 / +0.093
   * - long nets within 10%, partition / top
     - 54% / not recorded
     - 53.7% / 61.7%
   * - worst endpoint change, partition / top (ns)
     - 0.13 to 0.36 / 0.46
     - 0.227 / 0.026
   * - power, partition / top (mW)
     - 31.5 / 142.8
     - 30.3 / 138.4

The top's endpoint figure compares 181 endpoints, the ones of its 200 worst
at global routing that the extracted timing also reports, and its largest
change is on a scan-enable pin that sign-off holds constant.

Clean-checkout sign-off
-----------------------

``make signoff`` ran from a fresh clone of commit ``23bd1a7`` with an empty
build folder at eight threads, from 00:16 to 01:33 on this machine (77
minutes, most of them in fill and in the top's DRC). The routed DEF and netlist of
both levels were byte for byte those of the main build above.

.. code-block:: text

   SIGNOFF PASS wedge: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS spitfire: 31 passed; not applicable: frozen, rebuilt, faults
   make signoff: every level signed off and every own check passed

The own checks of that run:

.. code-block:: text

   PASS wedge place: 0 failed          PASS wedge final: 0 failed
   PASS spitfire place: 0 failed       PASS spitfire final: 0 failed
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
   func_slow        0.287    0.000     0     0.202    0.000     0
   func_fast        1.292    0.000     0     0.048    0.000     0
   shift_slow       2.548    0.000     0     0.202    0.000     0
   shift_fast       5.786    0.000     0     0.048    0.000     0

Stage margins against that run's own endpoint slacks: of the endpoints
positive with the global-route margin, 13,684 in the partition and 10,499 at
the top are timed at sign-off, and none fails; the worst of them keeps
+0.417 ns in the partition and +0.679 ns at the top. The record check of both
runs passed against ``runs/signoff.csv``, which partial and whole runs with
``--record`` on the main build had written at that commit.

Second pass
-----------

The global route of the top still overflowed by 6 tracks after the first
clean run, so the pass went on. Each change below was judged on the main
build at eight threads.

- The top's grid and SRAM column (``6a7f238``): one TopMetal1 strap of each
  net every 80 um instead of 40, via stacks from the rails of at most two
  columns of cuts, and 24 um gaps in the SRAM column instead of 12. The top's
  global route then had no overflow at either route. The die grew with the
  gaps by 1.92 um of spine width, to 3698.88 x 2324.70 um (8.599 mm2), and the
  top's static drop rose from 0.06% to 0.30% of the supply, against 1.5%.
  See *Top global-route overflow*, section The last six tracks.
- A whole top sign-off run with ``--record`` on that build failed five
  checks: structure (two drivers on ``scan_out[17]``), crossings (17 unlisted
  paths, such as ``u_cfg_decode.wedge_data[9]`` to the lower FIFO SRAM's
  ``B_WEN``), equivalence and RTL comparison (108 SRAM inputs that differed)
  and gate-level simulation (``reset_both``, seed 7). The first four had one
  cause: after the scan stitch gave ``scan_out[17]`` to the chain's last flop,
  the net that the RTL's tie drove through a buffer onto that port kept the
  port's name, and repair then reused it in the tie's fanout tree. Sign-off
  read it as the port's bit. The stitch now renames that net (``abaccb7``).
  The rename changed the order in which repair visits nets, so both levels'
  layouts changed. The gate-level miss was the bench's (``e2bda9d``, see
  *Bench work*, section Gate-level runs of the ready checks).

On the main build of ``580a017`` (the flow of ``abaccb7``), at eight threads:

.. code-block:: text

   SIGNOFF PASS wedge: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS spitfire: 30 passed; not applicable: frozen, rebuilt, faults, record

Both runs wrote ``runs/signoff.csv`` (``--record``), so their record checks
were not applicable. The own checks on the same build all passed: the
floorplan check at placement and final at both levels (port registers 0
beyond 100 um, farthest 84.0 um), the flow check at both levels, equivalence
of both routed netlists, scan shift of all 24 chains, the four-state check,
flat timing (func slow +0.187 ns, fast hold +0.055 ns; shift +2.931 and
+0.055 ns), the stage margins against both runs (0 failing of 13,684 timed
endpoints in the partition and 10,497 at the top) and the view arcs (264 and
298 signal pins, 0 faults).

.. list-table::
   :header-rows: 1

   * - figure
     - clean run of ``23bd1a7``
     - main build of ``580a017``
   * - top global-route overflow, first / after repair (tracks)
     - 5 / 6
     - 0 / 0
   * - partition sign-off setup / hold (ns)
     - +0.417 / +0.052
     - +0.524 / +0.058
   * - top sign-off setup / hold (ns), partition views
     - +0.516 / +0.093
     - +0.425 / +0.080
   * - flat die setup / hold (ns)
     - +0.287 / +0.048
     - +0.187 / +0.055
   * - top static drop
     - 0.06%
     - 0.30%
   * - power, partition / top (mW)
     - 30.3 / 138.4
     - 30.6 / 139.0
   * - long nets within 10%, partition / top
     - 53.7% / 61.7%
     - 55.6% / 58.8%
   * - worst endpoint change, partition / top (ns)
     - 0.227 / 0.026
     - 0.076 / 0.096
   * - die (mm2)
     - 8.594
     - 8.599

``make signoff`` from a clean checkout of ``2074a68`` gave the same layouts
byte for byte, SIGNOFF PASS at both levels with every own check passing, and
``signoff run --release`` followed on that build; see *Release 1.0*.
