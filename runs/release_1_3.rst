Release 1.3
===========

Release 1.3 is commit ``3e6b9f4``. It takes power out of release 1.2 at the
same function, core clock, outline and workload. Registers that held while
their clocks ran now sit behind clock gates, and three shared buses that
toggled the inputs of gated-off registers are held at zero outside their
writes. The plan, section Release 1.3, lists each change with its reason and
estimate, and *Where release 1.2's power goes* gives the breakdown they rest
on. The locked benches, reference model and design descriptions are those of
release 1.2.

Layout
------

Both levels were laid out again from synthesis at eight threads, the
partition first. Stage figures are the flow's own, setup at the slow corner
and hold at the fast one, in ns.

.. list-table::
   :header-rows: 1

   * - stage
     - partition 1.2
     - partition 1.3
     - top 1.2
     - top 1.3
   * - placement, setup / hold
     - +0.488 / -0.232
     - +0.482 / -0.234
     - +0.243 / -0.268
     - +0.476 / -0.238
   * - clock tree, setup
     - +0.439
     - +0.468
     - +0.149
     - +0.043
   * - first global route, setup
     - +0.390
     - +0.345
     - +0.235
     - -0.082
   * - after repair on global routes, setup
     - +0.544
     - +0.583
     - +0.386
     - +0.537
   * - routed and extracted, setup
     - +0.539
     - +0.470
     - +0.465
     - +0.612
   * - global-route overflow, first / after repair (tracks)
     - 0 / 0
     - 0 / 0
     - 1 / 1
     - 0 / 0
   * - routed utilization (floorplan check)
     - 62.6%
     - 62.4%
     - 61.3%
     - 60.6%

The partition routed at the first attempt. Its hold misses at placement are
the usual ones before the clock tree, which the tree stage repairs.

The top took three layouts:

- The first, with the gated netlist and release 1.3's partition views, ended
  both global routes 3 tracks over, at the gap between the table and upper
  FIFO SRAMs and in the strip below the SRAM column's north end. The placement
  now thins the cells to half density in a 40 um strip along the column's
  west halo and in a 40 um band above its north end, and the next layout
  routed without overflow (*Top global route after release 1.2*).
- The sign-off run of the second layout failed its crossing check. The new
  gate enables read the synchronized core reset, and synthesis had merged the
  reset synchronizer's test-mode bypass into their logic, so that the core
  reset pin reached 191 pins past the synchronizer. The bypass is now an
  instantiated kit multiplexer, and the reset tree is that cell and its
  buffers again. The partition's netlist does not change with it, byte for
  byte.
- The third layout is the release.

Release run
-----------

``make signoff`` ran once from a fresh clone of ``3e6b9f4`` with an empty
build folder at eight threads (13:57 to 15:13). It built the partition
and the top to GDS with fill, ran the sign-off command at both levels and the
project's own checks, and ended with

.. code-block:: text

   SIGNOFF PASS wedge: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS spitfire: 31 passed; not applicable: frozen, rebuilt, faults
   make signoff: not signed off: failed check-targets:rc_correlation_endpoints; open die_area, rc_correlation_nets

Both levels gave SIGNOFF PASS. One own check failed: the targets check
found one of the partition's 200 worst endpoints at global routing changed
by +0.285 ns to extraction, against 0.25 ns. It is a fit lane's row-sum
register (``g_fit_lane[1].u_fit_lane.sum_row[22]``, 0.695 ns at global
routing and 0.979 ns extracted), on a path that release 1.3 did not change.
Release 1.2's partition had 0.085 ns. The miss is now listed in
``signoff/pending`` as ``rc_correlation_endpoints``, and the targets check
then reads, on this run's build,

.. code-block:: text

   targets: 5 passed, 3 open (die_area, rc_correlation_nets, rc_correlation_endpoints), 0 failed, 0 not applicable

``signoff run --release`` then gave SIGNOFF PASS on the top (31 passed, exit
0) and on the partition (30 passed, exit 0), on that build. The release runs started once ``make signoff``
had written both sign-off runs, while its own checks were still going, so
that no two whole sign-off runs overlapped. ``make handoff`` then collected
54 files of both levels in ``build/handoff/``. *Sign-off report
excerpts, release 1.3* quotes the reports. The runs with ``--record`` that
wrote ``runs/signoff.csv`` ran before, on the main build of the same
sources (29 and 30 passed, the record check not applicable to a run that
writes it).

The layouts of this run equal those of the main build, byte for byte:

.. list-table::
   :header-rows: 1

   * - file
     - sha256 (first 16 digits)
   * - partition, final DEF
     - ``98874d221bcb7a91``
   * - partition, merged GDS
     - ``9849f906db632bb7``
   * - partition, final GDS with fill
     - ``912c057f9817929b``
   * - top, final DEF
     - ``35a854e596581834``
   * - top, merged GDS
     - ``70fd1452e85c0c90``
   * - top, final GDS with fill
     - ``e229e56d4d5e5444``

Release 1.2 against release 1.3
-------------------------------

Release 1.2's figures come from its own release run (``make signoff`` from a
fresh clone of ``ec4efa1``), and release 1.3's from this run. Power is at the
typical corner on each level's workload (the partition's full-rate fits, the
chip's workload run). At the top, ``power_mw`` counts each partition at its
own run's figure, and ``own_power_mw`` is the top's own share. Slack is the
sign-off command's, in ns. The loss rows give the largest loss of an endpoint
from global routing to sign-off, against the stage margin. The tables were
printed by

.. code-block:: sh

   python3 scripts/release_compare.py --before $REL12 --after $REL13 \
       --breakdown $POWER12/wedge/breakdown.rst build/power/wedge/breakdown.rst \
       --breakdown $POWER12/spitfire/breakdown.rst build/power/spitfire/breakdown.rst

with the breakdowns of ``make power-breakdown`` on release 1.2's release
build and on the main build of release 1.3, whose layouts and sign-off
figures equal this run's.

.. Generated by scripts/release_compare.py --before /var/cache/spitfire/build-rel12 --after /var/cache/spitfire/build-rel13

**wedge**

====================================  =====================  =====================
figure                                before                 after                
====================================  =====================  =====================
verdict                                                PASS                   PASS
power_mw                                             30.159                 25.626
clock_power_mw                                        5.828                  5.510
sequential_power_mw                                  11.705                  7.721
combinational_power_mw                                9.463                  9.235
macro_power_mw                                        3.163                  3.160
internal_power_mw                                    20.530                 16.531
switching_power_mw                                    9.618                  9.085
leakage_power_mw                                      0.011                  0.011
setup_slack_func_slow_1p08V_125C_ns                   0.528                  0.525
setup_slack_func_typ_1p20V_25C_ns                     1.303                  1.315
setup_slack_func_fast_1p32V_m40C_ns                   1.727                  1.746
setup_slack_shift_slow_1p08V_125C_ns                 11.150                 11.147
setup_slack_shift_typ_1p20V_25C_ns                   11.925                 11.937
setup_slack_shift_fast_1p32V_m40C_ns                 12.349                 12.368
hold_slack_func_slow_1p08V_125C_ns                    0.165                  0.297
hold_slack_func_typ_1p20V_25C_ns                      0.079                  0.153
hold_slack_func_fast_1p32V_m40C_ns                    0.022                  0.063
hold_slack_shift_slow_1p08V_125C_ns                   0.165                  0.297
hold_slack_shift_typ_1p20V_25C_ns                     0.079                  0.153
hold_slack_shift_fast_1p32V_m40C_ns                   0.022                  0.063
synth_cells                                          34,996                 34,963
placed_cells                                         42,370                 42,222
cell_area_um2                                       751,470                748,133
wire_length_um                                    2,130,113              2,152,732
clock_gates                                             403                    424
clock_tree_buffers                                    1,256                  1,287
overflow_tracks                                       0 / 0                  0 / 0
ir_drop_pct                                   0.047 / 0.044          0.051 / 0.043
rc_nets_pct                                            53.3                   53.1
rc_endpoints_ns                                      +0.085                 +0.285
setup_loss_ns                         0.6028 (margin 0.200)  0.4918 (margin 0.200)
hold_loss_ns                          0.1180 (margin 0.100)  0.1328 (margin 0.100)
stage_margins                                          PASS                   PASS
====================================  =====================  =====================

**spitfire**

====================================  =====================  =====================
figure                                before                 after                
====================================  =====================  =====================
verdict                                                PASS                   PASS
power_mw                                            137.872                112.401
clock_power_mw                                        5.585                  3.101
sequential_power_mw                                   9.459                  4.937
combinational_power_mw                                1.584                  1.248
macro_power_mw                                      121.244                103.115
internal_power_mw                                    13.144                  7.175
switching_power_mw                                    4.086                  2.715
leakage_power_mw                                      0.006                  0.006
own_power_mw                                         17.237                  9.896
setup_slack_func_slow_1p08V_125C_ns                   0.556                  0.778
setup_slack_func_typ_1p20V_25C_ns                     1.076                  1.200
setup_slack_func_fast_1p32V_m40C_ns                   1.377                  1.447
setup_slack_shift_slow_1p08V_125C_ns                  2.482                  2.805
setup_slack_shift_typ_1p20V_25C_ns                    4.543                  4.756
setup_slack_shift_fast_1p32V_m40C_ns                  5.715                  5.835
hold_slack_func_slow_1p08V_125C_ns                    0.286                  0.319
hold_slack_func_typ_1p20V_25C_ns                      0.130                  0.169
hold_slack_func_fast_1p32V_m40C_ns                    0.052                  0.083
hold_slack_shift_slow_1p08V_125C_ns                   0.286                  0.319
hold_slack_shift_typ_1p20V_25C_ns                     0.130                  0.169
hold_slack_shift_fast_1p32V_m40C_ns                   0.052                  0.083
synth_cells                                          16,292                 14,589
placed_cells                                         23,171                 22,105
cell_area_um2                                       466,170                460,798
wire_length_um                                    1,948,800              1,965,186
clock_gates                                              71                     99
clock_tree_buffers                                      871                    904
overflow_tracks                                       1 / 1                  0 / 0
ir_drop_pct                                   0.210 / 0.227          0.133 / 0.123
rc_nets_pct                                            59.6                   59.9
rc_endpoints_ns                                      +0.168                 +0.120
setup_loss_ns                         0.8438 (margin 0.450)  0.9422 (margin 0.450)
hold_loss_ns                          0.4249 (margin 0.100)  0.2925 (margin 0.100)
stage_margins                                          PASS                   PASS
====================================  =====================  =====================

**both levels**

=======================  =============  =============
figure                   before         after        
=======================  =============  =============
ir_drop_pct (VDD / VSS)  0.258 / 0.271  0.184 / 0.166
=======================  =============  =============

**Power by cell class, partition (mW)**

==================  ======  ======
figure              before  after 
==================  ======  ======
clock-tree buffers   5.015   4.618
clock gates          0.813   0.892
flops               11.705   7.721
SRAMs                3.163   3.160
repair buffers       3.045   2.610
port buffers         0.046   0.063
lane arithmetic      1.876   1.906
other logic          4.495   4.657
total               30.159  25.626
==================  ======  ======

**Power by unit, partition (mW)**

=============================  ======  ======
figure                         before  after 
=============================  ======  ======
fit_lane 1                      6.500   6.567
fit_lane 0                      6.275   6.195
hit_store                       5.894   4.478
fit_merge                       3.001   2.266
sram_const                      2.422   2.121
road_reader                     2.234   1.574
const_loader                    2.678   1.543
combiner                        0.565   0.559
seed_queue                      0.473   0.204
cluster_unit                    0.086   0.094
ports and partition pins only   0.032   0.026
total                          30.159  25.626
=============================  ======  ======

**Power by cell class, partition (mW)**

==================  =======  =======
figure              before   after  
==================  =======  =======
clock-tree buffers    5.461    2.897
clock gates           0.125    0.204
flops                 9.459    4.937
SRAMs                 0.609    0.610
partitions          120.635  102.505
repair buffers        1.159    0.875
port buffers          0.020    0.010
other logic           0.405    0.363
total               137.872  112.401
==================  =======  =======

**Power by unit, partition (mW)**

=============================  =======  =======
figure                         before   after  
=============================  =======  =======
u_wedge0                        30.159   25.626
u_wedge1                        30.159   25.626
u_wedge2                        30.159   25.626
u_wedge3                        30.159   25.626
beam_correct                     1.980    1.914
track_fifo                       1.244    0.985
cfg_decode                       1.142    0.940
strip_route                      1.520    0.774
link_rx_seed                     1.008    0.661
link_rx_strip0                   0.736    0.619
link_rx_strip2                   0.782    0.612
link_rx_strip1                   0.739    0.595
link_rx_strip3                   0.752    0.586
best_select2                     1.251    0.430
best_select3                     1.107    0.369
best_select0                     1.288    0.368
best_select1                     1.108    0.364
seed_split                       1.876    0.342
track_arb                        0.556    0.181
reset_sync                       0.057    0.079
ports and partition pins only    0.084    0.069
top module                       0.009    0.010
total                          137.872  112.401
=============================  =======  =======

What changed
------------

The partition's power fell by 4.53 mW (15.0%), 0.40 mW more than the plan
estimated. Flops fell from 11.71 to 7.72 mW, clock-tree buffers from 5.02 to
4.62 mW and repair buffers from 3.05 to 2.61 mW, the last mostly the fan-out
trees of the three isolated buses. Clock gates rose from 0.81 to 0.89 mW for
the 21 new ones. The constant bank's isolation saved 1.06 mW against the
1.22 estimated, because a half bank still sees six reads of every load and
the bus's open and close. The SRAMs draw what they drew, since no enable
changed.

The top's own share fell by 7.34 mW (42.6%) against the 5.24 mW estimated.
Flops fell from 9.46 to 4.94 mW and clock-tree buffers from 5.46 to 2.90 mW,
because 1,442 of the 1,725 flops without a gate moved behind one, and the
main trees lost those leaves (283 flops stay ungated, 1.17 mW). The
estimate counted 1 uW a flop of main tree, which was too low.

Cell area fell at both levels, by 0.4% in the partition and 1.2% at the top,
because a gate takes the place of a multiplexer on every flop behind it. The
partition's setup slack fell from +0.528 to +0.525 ns and its hold slack rose
from +0.022 to +0.063 ns. The worst of the new gate enables that read a port
is the fit port's gate at +0.535 ns. The top's setup slack rose from +0.556
to +0.778 ns and its hold from +0.052 to +0.083 ns. Both global routes of the
top are now free of overflow.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - floorplan check, both levels after placement and routing
     - 0 failed at each level after placement and routing; routed utilization 62.4% and 60.6%, port registers 0 of 257 beyond 100 um, farthest 84.7 um
   * - flow check, both levels
     - flow check wedge: clean; flow check spitfire: clean
   * - targets check
     - targets: 5 passed, 2 open (die_area, rc_correlation_nets), 1 failed (rc_correlation_endpoints), 0 not applicable
   * - stage margins
     - 0 of 13,717 and 0 of 10,535 endpoints failing at sign-off
   * - flat timing
     - setup +0.450 ns and hold +0.060 ns over the die
   * - equivalence of each level's synthesis and layout
     - equivalence wedge synthesis: exit 0 after 7 s; equivalence wedge layout: exit 0 after 4 s; equivalence spitfire synthesis: exit 0 after 4 s; equivalence spitfire layout: exit 0 after 0 s
   * - top against release 1.2's RTL (equiv-release)
     - equivalence spitfire release: exit 0 after 36 s
   * - scan shift, load, capture and unload
     - wedge: SHIFT PASS, CAPTURE PASS, PROTOCOL PASS; spitfire: SHIFT PASS, CAPTURE PASS, PROTOCOL PASS
   * - four-state reset check
     - XPROP PASS 349 cycles checked
   * - view arcs
     - view arcs wedge: 264 signal pins, 0 faults; view arcs spitfire: 298 signal pins, 0 faults
   * - planted bench faults
     - PASS bench-faults: 6 planted faults, each caught by every run that it names

Pictures
--------

.. figure:: ../doc/images/spitfire_final.png
   :alt: Routed top of release 1.3
   :width: 100%

   Routed top of release 1.3, from the main build's final DEF, equal to this
   run's.

.. figure:: ../doc/images/wedge_final.png
   :alt: Routed partition of release 1.3
   :width: 100%

   Routed partition of release 1.3.

Kit decks
---------

The kit's extra DRC rules and the stricter antenna deck ran once on release
1.3's final GDS in a build of their own (``make decks-extra``, one core
each), with the GDS of the main build, whose sums equal the release run's
(partition ``912c057f9817929b``, top ``e229e56d4d5e5444``):

.. code-block:: text

   extra rules, partition (3,265 s)
   PASS  drc          3 of 3 items passed, 3264 s
   extra-rules wedge: 0 markers on 0 nets or places, 862 rules in the report
   PASS extra-rules wedge: no markers

   strict antenna deck, partition (at half the ratio limits, to list the nearest nets)
   antenna wedge: 1948 markers on 224 nets or places, 31 rules in the report
   RULE Ant.b_Metal4: 224 nets or places, worst ratio 199.9 against 200, 0 at or over the limit, 0 allowed
   PASS antenna wedge: no marker at or over the limit, 224 nets or places below it

   strict antenna deck, top
   antenna spitfire: 6374 markers on 729 nets or places, 31 rules in the report
   RULE Ant.b_Metal4: 711 nets or places, worst ratio 199.9 against 200, 0 at or over the limit, 0 allowed
   PASS antenna spitfire: no marker at or over the limit, 729 nets or places below it

No marker stands at or over a limit, so nothing was changed in the layout
and the allowed list stays empty. The worst ratios sit just under the limit:
199.9 on the constant SRAM's clock tap net inside the partition and on the
top's ``seed_data[14]`` input buffer. The flow repairs antennas with a 30%
margin at global routing and checks only after detailed routing, so a
reroute can push such a net over. The top's extra rules were not run on
release 1.3. On release 1.2's GDS they once ran out of memory at 25.5 GB and
once had not finished after 1 h 40 min of the extra deck (*Extra DRC rules
and strict antenna deck on release 1.2*), and the release runs of this
release needed the memory and cores at the same time.

Failed or unchecked
-------------------

- Three targets stay open, each in ``signoff/pending`` with this run's
  figure: the die area (8.619 mm2 against 7.0 mm2), the long-net RC
  correlation (53.1% and 59.9% against 90%) and the endpoint RC
  correlation (0.285 ns at one partition endpoint against 0.25 ns). The
  last was listed after the run, so ``make signoff`` at ``3e6b9f4`` ends
  with it as failed.
- The partition has no release-to-release proof. The proof finds the hit
  SRAMs' port A address, one of five registers that differ from release 1.2
  on purpose while unread, and a proof with those changes patched into
  release 1.2's RTL gave no answer in 1,500 s (design review, row 34). The
  locked benches stand for them.
- The top's extra DRC rules were not run on release 1.3 (section Kit decks).
- The savings were measured on one workload at each level.
- The estimate of the top's saving missed by 2.1 mW on the low side, so the
  top's goal of 12.00 mW leaves 2.1 mW unused.
- The ECO stage's scripts were not run at this commit. Its targets stop with
  "no change in eco/" while ``eco/`` holds no patch.
