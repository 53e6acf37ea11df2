Where release 1.2's power goes
==============================

Release 1.2 (commit ``ec4efa1``) draws 30.16 mW per partition on the
partition's full-rate fit workload and 137.87 mW at the top on the chip's
workload run, at the typical corner. These are the sign-off command's power
figures, which release 1.3 has to lower at the same function, period,
outline and workload. We took both figures apart by cell class, unit, clock
gate, register and SRAM, and counted for every flop how often its clock ran
and how often the value held, so that each change of release 1.3 can be
given its reason and its expected saving.

Inputs and commands
-------------------

Everything is read from the release 1.2 build of ``make signoff`` at
``ec4efa1`` (called ``$REL12`` below), whose layouts equal the main
build's. The sign-off run's power check wrote, for each level,

- ``signoff/LEVEL/report.json`` with the figures of the first table below,
- ``signoff/LEVEL/power/instances.tsv`` with each instance's internal,
  switching and leakage power,
- ``signoff/LEVEL/activity/activity.tcl`` with every pin's toggles per second
  and probability of 1, from a simulation of the routed netlist.

The partition's workload is the bench's ``fit_rate`` run, which the
partition's sign-off configuration names in its ``[power]`` table. The top's
configuration has no ``[power]`` table, and the activity log shows the chip
bench's ``workload`` run (``+seed=2``). The per-cycle counts come from the
same runs on the RTL in the simulator, with a VCD of every signal. Both
simulations printed the input hash of the sign-off activity run
(``c10be0315aaff6d8`` and ``05eb4057f6c9fd26``), and the mean simulated duty
of every clock-gate group agrees with its GATE pins' probability in the
activity to within 0.0002.

.. code-block:: sh

   make LEVEL=wedge POWER_FROM=$REL12 power-breakdown
   make LEVEL=spitfire POWER_FROM=$REL12 power-breakdown
   make LEVEL=wedge POWER_FROM=$REL12 power-breakdown-selftest
   make LEVEL=spitfire POWER_FROM=$REL12 power-breakdown-selftest

``power-breakdown`` runs the level's workload on the RTL (``power-trace``,
5 s for the top), counts clocked and held cycles of every flop and the SRAM
enables with ``scripts/register_hold.py`` (8 s for the partition, 33 s for
the top's 1.3 GB trace), and prints the tables with
``scripts/power_breakdown.py``. It writes only to ``build/power/LEVEL/``.
The tables under Partition and Top were printed by these commands, with the
simulator at four threads.

The breakdown script fails on a missing file, a line of the power table or
the activity that it cannot parse, a missing figure, a power table whose
instances differ from the routed DEF, and totals that miss report.json by
more than 0.1%. At both levels the instances add up to ``power_mw`` and to
the internal, switching and leakage figures, and the classes reproduce the
sign-off's four groups exactly. The selftest damages copies of each level's
sign-off folder, and all six cases failed with their messages, for example

.. code-block:: text

   PASS cut: FAIL power_breakdown: build/power-selftest/wedge/cut/power/instances.tsv: cut short, no newline after line 60002
   PASS total: FAIL power_breakdown: power_mw is 139.2503 mW, but the table's instances and the partitions add up to 137.8716 mW
   PASS power-breakdown-selftest: 6 bad inputs failed as expected

How the figures are counted
---------------------------

- Classes follow the cell classes of *Area of the frozen netlist*, and units
  are charged as that record charges area (``scripts/area_breakdown.py``, which
  the breakdown imports). Lane arithmetic is the xor and xnor cells charged
  wholly to the fit lanes, because the kit has no adder cells.
- A flop's clock source is found by tracing its CLK net back through buffers
  and inverters to a clock gate or a clock port.
- A clock edge "held" when the flop's value after its own (gated) clock edge
  equals the value before it. The bits of a register and its copies in
  generate loops are collapsed into one row, so the 320 fill counters of the
  hit store are one row.
- D toggles per cycle are the D pin's toggles in the activity divided by the
  cycles of the flop's own clock port.
- The sign-off's groups are clock (clock-tree buffers and gates), sequential
  (flops), macro (SRAMs, and at the top the partitions) and combinational
  (the rest).

Partition
---------

**Power check figures of the partition (mW)**

==========================  ========
figure                      sign-off
==========================  ========
``power_mw``                  30.159
``clock_power_mw``             5.828
``sequential_power_mw``       11.705
``combinational_power_mw``     9.463
``macro_power_mw``             3.163
``leakage_power_mw``           0.011
``internal_power_mw``         20.530
``switching_power_mw``         9.618
==========================  ========

**Power by cell class, partition**

==================  =====  ======  =====  ========  =========  =======
class               cells  mW      %      internal  switching  leakage
==================  =====  ======  =====  ========  =========  =======
clock-tree buffers   1256   5.015   16.6     2.314      2.700  0.6 uW
clock gates           403   0.813    2.7     0.803      0.010  0.2 uW
flops                6082  11.705   38.8    11.040      0.661  4.3 uW
SRAMs                   6   3.163   10.5     3.154      0.008  1.2 uW
repair buffers       8580   3.045   10.1     0.522      2.522  1.2 uW
port buffers          248   0.046    0.2     0.019      0.028  0.0 uW
lane arithmetic      3799   1.876    6.2     0.875      1.000  0.7 uW
other logic         70483   4.495   14.9     1.803      2.689  2.6 uW
total               90857  30.159  100.0    20.530      9.618  10.8 uW
==================  =====  ======  =====  ========  =========  =======

**Power by unit, partition (mW)**

=============================  ======  =====  =====  =====  ======  =====  ======  =====
unit                           mW      %      tree   gates  flops   SRAM   repair  logic
=============================  ======  =====  =====  =====  ======  =====  ======  =====
``fit_lane 1``                  6.500   21.6  0.582  0.024   1.988  0.000   1.170  2.736
``fit_lane 0``                  6.275   20.8  0.510  0.024   2.028  0.000   0.877  2.835
``hit_store``                   5.894   19.5  1.825  0.613   1.640  1.417   0.290  0.109
``fit_merge``                   3.001    9.9  0.429  0.017   1.941  0.000   0.213  0.400
``const_loader``                2.678    8.9  0.333  0.054   2.050  0.000   0.225  0.017
``sram_const``                  2.422    8.0  0.237  0.000   0.395  1.747   0.040  0.003
``road_reader``                 2.234    7.4  0.684  0.059   1.029  0.000   0.231  0.231
combiner                        0.565    1.9  0.170  0.002   0.323  0.000   0.037  0.032
``seed_queue``                  0.473    1.6  0.178  0.014   0.269  0.000   0.006  0.006
``cluster_unit``                0.086    0.3  0.036  0.006   0.042  0.000   0.001  0.001
ports and partition pins only   0.032    0.1  0.032  0.000   0.000  0.000   0.000  0.000
total                          30.159  100.0  5.015  0.813  11.705  3.163   3.091  6.371
=============================  ======  =====  =====  =====  ======  =====  ======  =====

5387 of 6082 flops (88.6%) are behind a clock gate, with 7.620 of 11.705 mW of flop power.

Clock gates and registers
~~~~~~~~~~~~~~~~~~~~~~~~~

**Clock gates by group (enable duty is the GATE pin's probability of 1)**

====================================================================  =====  ========  ======  ======  =========  =====  =======  =======  =======
gate group                                                            gates  duty min  mean    max     simulated  flops  flop mW  tree mW  gate mW
====================================================================  =====  ========  ======  ======  =========  =====  =======  =======  =======
``g_fit_lane[].u_fit_lane.u_clock_gate.u_cell``                           2    0.8282  0.8282  0.8282     0.8282    468    3.385    0.908    0.011
``u_const_loader.g_bank[].g_word[].u_clock_gate.u_cell``                 24    0.0155  0.0157  0.0159     0.0157   1536    1.716    0.092    0.051
``u_hit_store.g_buffer[].g_layer[].g_counter[].u_clock_gate.u_cell``    320    0.0000  0.0001  0.0007     0.0001   1280    0.821    0.000    0.613
``u_fit_merge.g_queue[].u_clock_gate.u_cell``                             4    0.0000  0.0000  0.0000     0.0000    364    0.483    0.000    0.008
``g_fit_lane[].u_fit_lane.g_output[].u_clock_gate.u_cell``                8    0.1373  0.2060  0.4120     0.2060    128    0.423    0.049    0.030
``g_fit_lane[].u_fit_lane.u_input_gate.u_cell``                           2    0.1373  0.1373  0.1373     0.1373    214    0.207    0.089    0.007
``u_fit_merge.u_partial_gate.u_cell``                                     1    0.8240  0.8240  0.8240     0.8240     32    0.202    0.048    0.004
``u_fit_merge.u_chi_square_gate.u_cell``                                  1    0.2747  0.2747  0.2747     0.2747     32    0.106    0.016    0.005
``u_const_loader.u_cfg_gate.u_cell``                                      1    0.0662  0.0662  0.0662     0.0662     74    0.060    0.012    0.003
``u_road_reader.g_parameter[].u_clock_gate.u_cell``                      15    0.0036  0.0036  0.0036     0.0036    240    0.049    0.002    0.029
``u_combiner.u_road_gate.u_cell``                                         1    0.0321  0.0321  0.0321     0.0321    119    0.036    0.010    0.002
``u_road_reader.u_product_gate.u_cell``                                   1    0.1605  0.1605  0.1605     0.1605     40    0.035    0.012    0.003
``u_road_reader.g_entry[].g_centre[].u_centre_gate.u_cell``              10    0.0160  0.0160  0.0160     0.0160    140    0.025    0.007    0.021
``u_cluster.u_clock_gate.u_cell``                                         1    0.0131  0.0131  0.0131     0.0131    237    0.023    0.008    0.002
``u_road_reader.g_entry[].u_seed_field_gate.u_cell``                      2    0.0160  0.0161  0.0162     0.0161    124    0.019    0.004    0.004
``u_seed_queue.g_entry[].u_clock_gate.u_cell``                            7    0.0045  0.0046  0.0047     0.0046    280    0.018    0.003    0.014
``u_road_reader.u_seed_gate.u_cell``                                      1    0.0321  0.0321  0.0321     0.0321     31    0.007    0.002    0.002
``u_cluster.g_port[].u_clock_gate.u_cell``                                2    0.0000  0.0045  0.0091     0.0045     48    0.003    0.001    0.004
``core_clk (no gate)``                                                                                              695    4.085    3.653
====================================================================  =====  ========  ======  ======  =========  =====  =======  =======  =======

**Register groups by power, the 20 largest of 198**

======================================================  =====  ======  =======  =========  =============  =====  ===============
register                                                flops  mW      uW/flop  gate duty  clocked/cycle  held   D toggles/cycle
======================================================  =====  ======  =======  =========  =============  =====  ===============
``g_fit_lane[].u_fit_lane.coefficient``                   224   1.780     7.95     0.8282          0.828  0.503            0.411
``u_const_loader.g_bank[].g_word[].value``               1536   1.716     1.12     0.0157          0.016  0.496            0.188
``u_hit_store.g_buffer[].g_layer[].g_counter[].value``   1280   0.821     0.64     0.0001          0.000  0.192            0.124
``u_fit_merge.port_word``                                  91   0.668     7.35  no gate            1.000  0.754            0.246
``g_fit_lane[].u_fit_lane.sum_row``                        70   0.494     7.06     0.8282          0.828  0.621            0.313
``u_fit_merge.g_queue[].value``                           364   0.483     1.33     0.0000          0.000                   0.246
``g_fit_lane[].u_fit_lane.carry_row``                      70   0.472     6.75     0.8282          0.828  0.712            0.239
``u_road_reader.entry_masks[]``                            80   0.418     5.23  no gate            1.000  0.993            0.007
``u_sram_const.read_data``                                 64   0.395     6.17  no gate            1.000  0.812            0.188
``g_fit_lane[].u_fit_lane.offset``                         32   0.254     7.94     0.8282          0.828  0.516            0.401
``u_fit_merge.partial_sum``                                32   0.202     6.32     0.8240          0.824  0.623            0.310
``u_seed_queue.head``                                      40   0.200     5.00  no gate            1.000  0.994            0.006
``g_fit_lane[].u_fit_lane.residual``                       32   0.152     4.75     0.4120          0.412  0.499            0.415
``g_fit_lane[].u_fit_lane.hit_operand``                   150   0.149     0.99     0.1373          0.137  0.908            0.037
``u_fit_merge.cross_product``                              17   0.135     7.97  no gate            1.000  0.610            0.390
``u_fit_merge.low_square``                                 16   0.124     7.77  no gate            1.000  0.645            0.355
``u_fit_merge.high_square``                                16   0.114     7.13  no gate            1.000  0.755            0.245
``u_fit_merge.chi_square``                                 32   0.106     3.30     0.2747          0.275  0.684            0.310
``u_road_reader.count``                                    20   0.099     4.93  no gate            1.000  0.992            0.008
``g_fit_lane[].u_fit_lane.impact``                         32   0.091     2.85     0.1373          0.137  0.797            0.415
other 178 groups                                         1884   2.829
all flops                                                6082  11.705     1.92
======================================================  =====  ======  =======  =========  =============  =====  ===============

**Registers that held their value in more than 90% of their clocked cycles, the 20 largest of 124**

==========================================  =====  =====  =======  =========  =============  =====
register                                    flops  mW     uW/flop  gate duty  clocked/cycle  held 
==========================================  =====  =====  =======  =========  =============  =====
``u_road_reader.entry_masks[]``                80  0.418     5.23  no gate            1.000  0.993
``u_seed_queue.head``                          40  0.200     5.00  no gate            1.000  0.994
``g_fit_lane[].u_fit_lane.hit_operand``       150  0.149     0.99     0.1373          0.137  0.908
``u_road_reader.count``                        20  0.099     4.93  no gate            1.000  0.992
``u_hit_store.buffer_event[]``                 16  0.087     5.46  no gate            1.000  1.000
``u_hit_store.write_data``                     16  0.085     5.32  no gate            1.000  0.997
``u_hit_store.u_sram_hit2.read_data``          16  0.085     5.31  no gate            1.000  0.969
``u_hit_store.u_sram_hit0.read_data``          16  0.084     5.23  no gate            1.000  0.950
``u_hit_store.u_sram_hit1.read_data``          16  0.083     5.18  no gate            1.000  0.964
``u_hit_store.u_sram_hit4.read_data``          16  0.082     5.15  no gate            1.000  0.969
``u_hit_store.u_sram_hit3.read_data``          16  0.082     5.14  no gate            1.000  0.975
``u_combiner.slot``                            15  0.082     5.45  no gate            1.000  0.968
``g_fit_lane[].u_fit_lane.tag``                18  0.072     4.02     0.8282          0.828  0.987
``g_fit_lane[].u_fit_lane.start_tag_held``     18  0.071     3.95     0.8282          0.828  0.987
``g_fit_lane[].u_fit_lane.seed_operand``       64  0.058     0.91     0.1373          0.137  0.962
``u_hit_store.write_address``                   9  0.053     5.86  no gate            1.000  0.920
``u_const_loader.bank_sector[]``               12  0.053     4.39  no gate            1.000  0.993
``u_road_reader.g_parameter[].value``         240  0.049     0.20     0.0036          0.004  0.998
``u_const_loader.load_address``                 9  0.049     5.40  no gate            1.000  0.904
``u_hit_store.hits_dropped[]``                  8  0.044     5.50  no gate            1.000  1.000
other 104 groups                              461  0.848
all groups above                             1256  2.833
==========================================  =====  =====  =======  =========  =============  =====

Of these, 448 flops in 74 groups (2.337 mW) have no clock gate.

**Registers behind gates open in less than 5% of cycles, the 20 largest of 71**

======================================================  =====  =====  =======  =========  ===============
register                                                flops  mW     uW/flop  gate duty  D toggles/cycle
======================================================  =====  =====  =======  =========  ===============
``u_const_loader.g_bank[].g_word[].value``               1536  1.716     1.12     0.0157            0.188
``u_hit_store.g_buffer[].g_layer[].g_counter[].value``   1280  0.821     0.64     0.0001            0.124
``u_fit_merge.g_queue[].value``                           364  0.483     1.33     0.0000            0.246
``u_road_reader.g_parameter[].value``                     240  0.049     0.20     0.0036            0.032
``u_road_reader.g_entry[].g_centre[].value``              140  0.025     0.18     0.0160            0.012
``u_seed_queue.g_entry[].value``                          280  0.018     0.06     0.0046            0.006
``u_combiner.road_superstrip``                             25  0.010     0.42     0.0321            0.016
``u_combiner.road_masks``                                  40  0.009     0.22     0.0321            0.003
``u_combiner.road_number``                                  6  0.005     0.87     0.0321            0.011
``u_road_reader.g_entry[].azimuth``                        32  0.005     0.16     0.0161            0.010
``u_combiner.road_azimuth``                                16  0.004     0.27     0.0321            0.010
``u_road_reader.front_azimuth``                            14  0.004     0.28     0.0321            0.012
``u_road_reader.g_entry[].road``                           12  0.004     0.31     0.0161            0.011
``u_combiner.road_curvature``                              16  0.003     0.20     0.0321            0.000
``u_road_reader.g_entry[].curvature``                      32  0.003     0.09     0.0161            0.000
``u_road_reader.front_curvature``                          16  0.003     0.18     0.0321            0.000
``u_cluster.port_word``                                    48  0.003     0.06     0.0045            0.004
``u_combiner.road_skipped_centre``                         14  0.003     0.18     0.0321            0.000
``u_road_reader.g_entry[].sector``                         12  0.002     0.19     0.0161            0.016
``u_road_reader.g_entry[].event_number``                   16  0.002     0.13     0.0161            0.000
all groups above                                         4399  3.200
======================================================  =====  =====  =======  =========  ===============

**Flops by unit: share of clocked cycles in which the value held**

================  =====  =====  =======  =====  ==========  ========  ==========  ========
unit              flops  gated  flop mW  held   held > 50%  their mW  held > 90%  their mW
================  =====  =====  =======  =====  ==========  ========  ==========  ========
``const_loader``   1662   1610    2.050  0.777         793     1.082          48     0.208
``fit_lane 0``      405    405    2.028  0.624         321     1.358          99     0.225
``fit_lane 1``      405    405    1.988  0.623         318     1.314          96     0.217
``fit_merge``       585    428    1.941  0.724         213     1.411          36     0.179
``hit_store``      1433   1280    1.640  0.972         193     0.828         144     0.762
``road_reader``     744    575    1.029  0.965         694     0.992         536     0.953
``sram_const``       64      0    0.395  0.812          64     0.395           0     0.000
combiner            165    119    0.323  0.837         137     0.242          94     0.163
``seed_queue``      331    280    0.269  0.985         286     0.264         192     0.255
``cluster_unit``    288    285    0.042  0.916         253     0.040         150     0.028
total              6082   5387   11.705  0.779        3272     7.926        1395     2.990
================  =====  =====  =======  =====  ==========  ========  ==========  ========

SRAMs
~~~~~

The wrappers tie REN (or WEN) to MEN, so an SRAM's energy per cycle is the
access energy of its Liberty view times its access rate. Static timing
instead multiplies the three enables' probabilities as if they were
independent. Our own product of the activity's probabilities with the kit's
clock-pin energies (column "STA clock mW") comes within 3% of each of the six
macros' internal power in the sign-off table, the rest being their other
pins. The same energies at the simulated access rates give the column "joint
clock mW". Both columns are estimates from the typical Liberty tables.

**SRAM ports: enable duty and clock-pin power**

=====================================  =====  ======  ======  ======  ===========  ============  ============  ==============
SRAM port                              mW     MEN     WEN     REN     reads/cycle  writes/cycle  STA clock mW  joint clock mW
=====================================  =====  ======  ======  ======  ===========  ============  ============  ==============
``u_sram_const.u_macro A``             1.747  0.4413  0.0642  0.3771       0.3771        0.0642         1.693           3.983
``u_hit_store.u_sram_hit0.u_macro A``  0.309  0.0023  0.0023  0.0000       0.0000        0.0023         0.000           0.007
``u_hit_store.u_sram_hit0.u_macro B``         0.3426  0.0000  0.3426       0.3426        0.0000         0.303           0.858
``u_hit_store.u_sram_hit1.u_macro A``  0.288  0.0019  0.0019  0.0000       0.0000        0.0019         0.000           0.006
``u_hit_store.u_sram_hit1.u_macro B``         0.3304  0.0000  0.3304       0.3304        0.0000         0.282           0.828
``u_hit_store.u_sram_hit4.u_macro A``  0.284  0.0019  0.0019  0.0000       0.0000        0.0019         0.000           0.006
``u_hit_store.u_sram_hit4.u_macro B``         0.3286  0.0000  0.3286       0.3286        0.0000         0.279           0.823
``u_hit_store.u_sram_hit2.u_macro A``  0.270  0.0015  0.0015  0.0000       0.0000        0.0015         0.000           0.004
``u_hit_store.u_sram_hit2.u_macro B``         0.3199  0.0000  0.3199       0.3199        0.0000         0.265           0.801
``u_hit_store.u_sram_hit3.u_macro A``  0.265  0.0013  0.0013  0.0000       0.0000        0.0013         0.000           0.004
``u_hit_store.u_sram_hit3.u_macro B``         0.3169  0.0000  0.3169       0.3169        0.0000         0.260           0.794
=====================================  =====  ======  ======  ======  ===========  ============  ============  ==============

**SRAM accesses of the workload against those that the function needs**

===============================  =====  ======  =============  ===============
SRAMs and access                 done   needed  per road done  per road needed
===============================  =====  ======  =============  ===============
hit port A writes                   66      66           0.28             0.28
hit port B reads                 12252    5912          51.05            24.63
constant reads                    2820    2820          11.75            11.75
constant writes (configuration)    480     480           2.00             2.00
===============================  =====  ======  =============  ===============

Each hit SRAM is written once per stored hit, and the constant SRAM is read
12 times for each of the 235 loads that the 240 roads needed (5 roads found
their sector in a bank). The 480 constant writes are the bench's
configuration of all 40 sectors, 6.4% of the run's cycles. Port B is read
12,252 times where 5,912 reads would do. The combiner reads all five layers
at every step, while the odometer changes layer 0 at each step and the
others far less often, so 6,340 of its 10,270 reads return the layer's
previous address in the same road. The "needed" figure assumes that the
combiner keeps each layer's hit until its slot changes, and counts the road
reader's early slot-0 reads (5 here) as needed.

Top
---

**Power check figures of the top (mW)**

==========================  ========  ==========  ======
figure                      sign-off  partitions  own   
==========================  ========  ==========  ======
``power_mw``                 137.872     120.635  17.237
``clock_power_mw``             5.585       0.000   5.585
``sequential_power_mw``        9.459       0.000   9.459
``combinational_power_mw``     1.584       0.000   1.584
``macro_power_mw``           121.244     120.635   0.609
``leakage_power_mw``           0.006       0.000   0.006
``internal_power_mw``         13.144       0.000  13.144
``switching_power_mw``         4.086       0.000   4.086
==========================  ========  ==========  ======

The top counts each of its 4 partitions at the partition run's power_mw (30.159 mW) inside
macro_power_mw, and its power table gives them none. Its own share is 137.872 - 4 x 30.159
= 17.237 mW.

**Power by cell class, top**

==================  =====  =======  =====  =====  ========  =========  =======
class               cells  mW       %      % own  internal  switching  leakage
==================  =====  =======  =====  =====  ========  =========  =======
clock-tree buffers    871    5.461    4.0   31.7     2.824      2.636  0.6 uW
clock gates            71    0.125    0.1    0.7     0.121      0.004  0.0 uW
flops                4618    9.459    6.9   54.9     9.267      0.189  3.2 uW
SRAMs                   3    0.609    0.4    3.5     0.603      0.006  0.4 uW
partitions              4  120.635   87.5            0.000      0.000  0.0 uW
repair buffers       7532    1.159    0.8    6.7     0.164      0.995  0.9 uW
port buffers          287    0.020    0.0    0.1     0.009      0.011  0.0 uW
other logic         39429    0.405    0.3    2.3     0.158      0.246  1.1 uW
total               52815  137.872  100.0           13.144      4.086  6.3 uW
==================  =====  =======  =====  =====  ========  =========  =======

**Power by unit, top (mW)**

=============================  =======  =====  =====  =====  =====  =====  =======  ======  =====
unit                           mW       %      % own  tree   gates  flops  SRAM     repair  logic
=============================  =======  =====  =====  =====  =====  =====  =======  ======  =====
``u_wedge0``                    30.159   21.9         0.000  0.000  0.000   30.159   0.000  0.000
``u_wedge1``                    30.159   21.9         0.000  0.000  0.000   30.159   0.000  0.000
``u_wedge2``                    30.159   21.9         0.000  0.000  0.000   30.159   0.000  0.000
``u_wedge3``                    30.159   21.9         0.000  0.000  0.000   30.159   0.000  0.000
``beam_correct``                 1.980    1.4   11.5  0.482  0.004  0.955    0.407   0.044  0.088
``seed_split``                   1.876    1.4   10.9  0.727  0.000  1.090    0.000   0.044  0.016
``strip_route``                  1.520    1.1    8.8  0.401  0.004  0.777    0.000   0.227  0.112
``best_select0``                 1.288    0.9    7.5  0.407  0.000  0.652    0.000   0.209  0.020
``best_select2``                 1.251    0.9    7.3  0.420  0.000  0.654    0.000   0.159  0.018
``track_fifo``                   1.244    0.9    7.2  0.347  0.004  0.565    0.202   0.114  0.012
``cfg_decode``                   1.142    0.8    6.6  0.318  0.051  0.629    0.000   0.117  0.026
``best_select1``                 1.108    0.8    6.4  0.392  0.000  0.661    0.000   0.036  0.019
``best_select3``                 1.107    0.8    6.4  0.410  0.000  0.653    0.000   0.024  0.020
``link_rx_seed``                 1.008    0.7    5.8  0.330  0.012  0.573    0.000   0.080  0.014
``link_rx_strip2``               0.782    0.6    4.5  0.253  0.013  0.470    0.000   0.036  0.010
``link_rx_strip3``               0.752    0.5    4.4  0.226  0.013  0.476    0.000   0.027  0.011
``link_rx_strip1``               0.739    0.5    4.3  0.226  0.013  0.470    0.000   0.020  0.011
``link_rx_strip0``               0.736    0.5    4.3  0.222  0.013  0.467    0.000   0.024  0.010
``track_arb``                    0.556    0.4    3.2  0.193  0.000  0.325    0.000   0.019  0.018
ports and partition pins only    0.084    0.1    0.5  0.084  0.000  0.000    0.000   0.000  0.000
``reset_sync``                   0.057    0.0    0.3  0.020  0.000  0.037    0.000   0.000  0.000
top module                       0.009    0.0    0.0  0.003  0.000  0.006    0.000   0.000  0.000
total                          137.872  100.0         5.461  0.125  9.459  121.244   1.179  0.405
=============================  =======  =====  =====  =====  =====  =====  =======  ======  =====

2893 of 4618 flops (62.6%) are behind a clock gate, with 1.993 of 9.459 mW of flop power.

**Clock gates by group (enable duty is the GATE pin's probability of 1)**

=======================================================  =====  ========  ======  ======  =========  =====  =======  =======  =======
gate group                                               gates  duty min  mean    max     simulated  flops  flop mW  tree mW  gate mW
=======================================================  =====  ========  ======  ======  =========  =====  =======  =======  =======
``u_beam_correct.u_pipe_gate.u_cell``                        1    0.3775  0.3775  0.3775     0.3774    467    0.955    0.469    0.004
``u_cfg_decode.g_payload[].u_payload_gate.u_cell``          24    0.0022  0.0025  0.0027     0.0025    768    0.283    0.006    0.047
``u_link_rx_seed.u_fifo.g_word[].u_word_gate.u_cell``        8    0.0307  0.0307  0.0308     0.0307    384    0.142    0.023    0.012
``u_link_rx_strip2.u_fifo.g_word[].u_word_gate.u_cell``      8    0.0466  0.0466  0.0467     0.0466    256    0.122    0.023    0.013
``u_link_rx_strip3.u_fifo.g_word[].u_word_gate.u_cell``      8    0.0459  0.0459  0.0461     0.0459    256    0.121    0.023    0.013
``u_link_rx_strip0.u_fifo.g_word[].u_word_gate.u_cell``      8    0.0462  0.0463  0.0463     0.0463    256    0.121    0.023    0.013
``u_link_rx_strip1.u_fifo.g_word[].u_word_gate.u_cell``      8    0.0456  0.0457  0.0458     0.0457    256    0.119    0.023    0.013
``u_track_fifo.u_dout_gate.u_cell``                          1    0.1430  0.1430  0.1430     0.1430     64    0.054    0.013    0.002
``u_track_fifo.u_track_gate.u_cell``                         1    0.1430  0.1430  0.1430     0.1430     64    0.049    0.009    0.002
``u_cfg_decode.u_out_gate.u_cell``                           1    0.0437  0.0437  0.0437     0.0437     74    0.027    0.009    0.002
``u_cfg_decode.u_beam_gate.u_cell``                          1    0.0024  0.0024  0.0024     0.0023     32    0.001    0.000    0.002
``u_strip_route.u_pending_map_gate.u_cell``                  1    0.0000  0.0000  0.0000     0.0000      8    0.000    0.000    0.002
``u_strip_route.u_map_gate.u_cell``                          1    0.0024  0.0024  0.0024     0.0022      8    0.000    0.000    0.002
``core_clk (no gate)``                                                                                1171    5.675    3.647
``link_clk (no gate)``                                                                                 554    1.790    1.069
=======================================================  =====  ========  ======  ======  =========  =====  =======  =======  =======

**Register groups by power, the 20 largest of 186**

=======================================  =====  =====  =======  =========  =============  =====  ===============
register                                 flops  mW     uW/flop  gate duty  clocked/cycle  held   D toggles/cycle
=======================================  =====  =====  =======  =========  =============  =====  ===============
``u_seed_split.wedge_data``                192  0.905     4.71  no gate            1.000  0.992            0.008
``u_strip_route.wedge_data``               128  0.697     5.44  no gate            1.000  0.943            0.056
``u_track_arb.out_word``                    63  0.303     4.81  no gate            1.000  0.963            0.037
``u_cfg_decode.g_payload[].word``          768  0.283     0.37     0.0025          0.003  0.555            0.068
``u_best_select1.out_fields``               60  0.275     4.58  no gate            1.000  0.990            0.010
``u_best_select2.out_fields``               60  0.273     4.55  no gate            1.000  0.990            0.010
``u_best_select0.out_fields``               60  0.272     4.53  no gate            1.000  0.990            0.009
``u_best_select3.out_fields``               60  0.272     4.53  no gate            1.000  0.990            0.010
``u_track_fifo.skid_data``                  64  0.197     3.07  no gate            1.000  0.946            0.054
``u_best_select1.best_chi2``                32  0.168     5.25  no gate            1.000  0.987            0.012
``u_best_select0.best_chi2``                32  0.167     5.22  no gate            1.000  0.990            0.010
``u_best_select2.best_chi2``                32  0.167     5.21  no gate            1.000  0.989            0.011
``u_best_select3.best_chi2``                32  0.166     5.20  no gate            1.000  0.988            0.012
``u_link_rx_seed.input_data``               48  0.159     3.31  no gate            1.000  0.922            0.078
``u_link_rx_seed.skid_data``                48  0.142     2.97  no gate            1.000  0.975            0.025
``u_link_rx_seed.u_fifo.g_word[].word``    384  0.142     0.37     0.0307          0.031  0.667            0.078
``u_seed_split.in_flight``                  28  0.139     4.98  no gate            1.000  0.991            0.008
``u_beam_correct.out_word``                 63  0.132     2.09     0.3775          0.377  0.909            0.034
``u_beam_correct.sum_word``                 63  0.131     2.07     0.3775          0.377  0.903            0.037
``u_beam_correct.product_word``             63  0.128     2.04     0.3775          0.377  0.903            0.037
other 166 groups                          2338  4.343
all flops                                 4618  9.459     2.05
=======================================  =====  =====  =======  =========  =============  =====  ===============

**Registers that held their value in more than 90% of their clocked cycles, the 20 largest of 152**

===============================  =====  =====  =======  =========  =============  =====
register                         flops  mW     uW/flop  gate duty  clocked/cycle  held 
===============================  =====  =====  =======  =========  =============  =====
``u_seed_split.wedge_data``        192  0.905     4.71  no gate            1.000  0.992
``u_strip_route.wedge_data``       128  0.697     5.44  no gate            1.000  0.943
``u_track_arb.out_word``            63  0.303     4.81  no gate            1.000  0.963
``u_best_select1.out_fields``       60  0.275     4.58  no gate            1.000  0.990
``u_best_select2.out_fields``       60  0.273     4.55  no gate            1.000  0.990
``u_best_select0.out_fields``       60  0.272     4.53  no gate            1.000  0.990
``u_best_select3.out_fields``       60  0.272     4.53  no gate            1.000  0.990
``u_track_fifo.skid_data``          64  0.197     3.07  no gate            1.000  0.946
``u_best_select1.best_chi2``        32  0.168     5.25  no gate            1.000  0.987
``u_best_select0.best_chi2``        32  0.167     5.22  no gate            1.000  0.990
``u_best_select2.best_chi2``        32  0.167     5.21  no gate            1.000  0.989
``u_best_select3.best_chi2``        32  0.166     5.20  no gate            1.000  0.988
``u_link_rx_seed.input_data``       48  0.159     3.31  no gate            1.000  0.922
``u_link_rx_seed.skid_data``        48  0.142     2.97  no gate            1.000  0.975
``u_seed_split.in_flight``          28  0.139     4.98  no gate            1.000  0.991
``u_beam_correct.out_word``         63  0.132     2.09     0.3775          0.377  0.909
``u_beam_correct.sum_word``         63  0.131     2.07     0.3775          0.377  0.903
``u_beam_correct.product_word``     63  0.128     2.04     0.3775          0.377  0.903
``u_beam_correct.sine_word``        63  0.128     2.04     0.3775          0.377  0.903
``u_beam_correct.read_word``        63  0.128     2.04     0.3775          0.377  0.903
other 132 groups                   917  3.210
all groups above                  2171  8.158
===============================  =====  =====  =======  =========  =============  =====

Of these, 1669 flops in 139 groups (7.219 mW) have no clock gate.

**Registers behind gates open in less than 5% of cycles, all 11**

=========================================  =====  =====  =======  =========  ===============
register                                   flops  mW     uW/flop  gate duty  D toggles/cycle
=========================================  =====  =====  =======  =========  ===============
``u_cfg_decode.g_payload[].word``            768  0.283     0.37     0.0025            0.068
``u_link_rx_seed.u_fifo.g_word[].word``      384  0.142     0.37     0.0307            0.078
``u_link_rx_strip2.u_fifo.g_word[].word``    256  0.122     0.48     0.0466            0.091
``u_link_rx_strip3.u_fifo.g_word[].word``    256  0.121     0.47     0.0459            0.091
``u_link_rx_strip0.u_fifo.g_word[].word``    256  0.121     0.47     0.0463            0.090
``u_link_rx_strip1.u_fifo.g_word[].word``    256  0.119     0.47     0.0457            0.089
``u_cfg_decode.wedge_data``                   64  0.024     0.38     0.0437            0.014
``u_cfg_decode.wedge_addr``                   10  0.003     0.27     0.0437            0.009
``u_cfg_decode.beam_position``                32  0.001     0.03     0.0024            0.001
``u_strip_route.pending_map``                  8  0.000     0.06     0.0000            0.001
``u_strip_route.lane_map``                     8  0.000     0.02     0.0024            0.000
all groups above                            2298  0.935
=========================================  =====  =====  =======  =========  ===============

**Flops by unit: share of clocked cycles in which the value held**

==================  =====  =====  =======  =====  ==========  ========  ==========  ========
unit                flops  gated  flop mW  held   held > 50%  their mW  held > 90%  their mW
==================  =====  =====  =======  =====  ==========  ========  ==========  ========
``seed_split``        229      0    1.090  0.991         229     1.090         229     1.090
``beam_correct``      467    467    0.955  0.907         467     0.955         148     0.283
``strip_route``       157     16    0.777  0.941         149     0.776          96     0.476
``best_select1``      140      0    0.661  0.988         140     0.661         140     0.661
``best_select2``      140      0    0.654  0.989         140     0.654         140     0.654
``best_select3``      140      0    0.653  0.988         140     0.653         140     0.653
``best_select0``      140      0    0.652  0.989         140     0.652         140     0.652
``cfg_decode``        933    874    0.629  0.966         642     0.519         100     0.322
``link_rx_seed``      514    384    0.573  0.924         451     0.542         200     0.331
``track_fifo``        266    128    0.565  0.929         214     0.516         155     0.454
``link_rx_strip3``    354    256    0.476  0.915         287     0.429         169     0.264
``link_rx_strip2``    354    256    0.470  0.914         286     0.424         169     0.262
``link_rx_strip1``    354    256    0.470  0.916         288     0.425         169     0.261
``link_rx_strip0``    354    256    0.467  0.915         274     0.415         169     0.262
``track_arb``          67      0    0.325  0.961          67     0.325          66     0.318
``reset_sync``          8      0    0.037  1.000           8     0.037           8     0.037
top module              1      0    0.006  1.000           1     0.006           1     0.006
total                4618   2893    9.459  0.955        3923     9.080        2239     6.983
==================  =====  =====  =======  =====  ==========  ========  ==========  ========

**SRAM ports: enable duty and clock-pin power**

=========================================  =====  ======  ======  ======  ===========  ============  ============  ==============
SRAM port                                  mW     MEN     WEN     REN     reads/cycle  writes/cycle  STA clock mW  joint clock mW
=========================================  =====  ======  ======  ======  ===========  ============  ============  ==============
``u_beam_correct.u_sram_table.u_macro A``  0.407  0.1099  0.0220  0.9780       0.0879        0.0220         0.397           0.421
``u_track_fifo.u_sram_fifo_lo.u_macro A``  0.104  0.0893  0.0893  0.0000       0.0000        0.0893         0.039           0.382
``u_track_fifo.u_sram_fifo_lo.u_macro B``         0.1430  0.0000  0.1430       0.1430        0.0000         0.045           0.297
``u_track_fifo.u_sram_fifo_hi.u_macro A``  0.098  0.0893  0.0893  0.0000       0.0000        0.0893         0.039           0.382
``u_track_fifo.u_sram_fifo_hi.u_macro B``         0.1430  0.0000  0.1430       0.1430        0.0000         0.045           0.297
=========================================  =====  ======  ======  ======  ===========  ============  ============  ==============

**SRAM accesses of the workload against those that the function needs**

============================  ====  ======  =============  ===============
SRAMs and access              done  needed  per road done  per road needed
============================  ====  ======  =============  ===============
table reads                   1024    1024
table writes (configuration)   256     256
track FIFO writes, each half  1040    1040
track FIFO reads, each half   1040    1040
============================  ====  ======  =============  ===============

The table SRAM is read once per track (1,024) and written 256 times by the
configuration, and each track-FIFO half is written and read once per track or
end word (1,040). The top's SRAMs do no access that the function could do
without. The clock-pin product of static timing comes within 2% of the
table SRAM's internal power and 13 to 17% below the FIFO halves', whose
other pins carry the rest.

Findings for power recovery
---------------------------

The partition counts four times at the top, so a milliwatt saved in the
partition saves four in ``power_mw``. The top's own share is 17.24 mW. The
savings are estimates from the tables, not runs, and the items overlap where
a register appears under two of them.

.. list-table::
   :header-rows: 1

   * - item
     - level
     - mW now
     - estimated saving, mW
   * - ungated registers that hold in more than 90% of their cycles
     - top
     - 7.22
     - 6.5
   * - gated-off registers whose D bus toggles (bank, fill counters, fit queue)
     - partition
     - 3.02
     - 1.8
   * - ungated registers that hold in more than 90% of their cycles
     - partition
     - 2.34
     - 2.0
   * - hit SRAM port B re-reads, as the sign-off figure counts them
     - partition
     - 1.39
     - 1.1
   * - the hit store's 320 counter gates
     - partition
     - 0.61
     - 0.5
   * - beam correction's single pipeline gate
     - top
     - 0.96
     - 0.6


- **Ungated registers that hold, top (7.2 mW of 17.24).** 1,669 flops in 139
  register groups have no clock gate and held in more than 90% of their
  cycles. The largest are the wedge streams of ``u_seed_split`` (192 flops,
  0.905 mW, held 99.2%) and ``u_strip_route`` (128 flops, 0.697 mW), the four
  ``best_select`` output and chi-square registers (368 flops, 1.760 mW),
  ``u_track_arb.out_word`` (0.303 mW), and the seed receiver's input and
  skid registers (0.301 mW). Such a flop costs 3 to 5.5 uW clocked and 0.3
  to 0.5 uW behind a closed gate (the link FIFO words), so gating these
  groups on their transfers would save about 6.5 mW, several times a tenth
  of the own share (1.72 mW).
- **Flops behind closed gates with a busy D bus, partition (3.0 mW).** The
  constant bank (1,536 flops, 1.716 mW), the hit store's fill counters
  (1,280 flops, 0.821 mW) and the fit merge's queue (364 flops, 0.483 mW)
  are clocked in 1.6%, 0.01% and 0% of cycles, but their shared D buses
  toggle 0.188, 0.124 and 0.246 times per cycle, and they cost 1.12, 0.64 and
  1.33 uW per flop. Gated-off registers with a quiet D cost 0.06 to 0.2 uW
  (the seed queue's entries and the road parameters). The counters' D
  (``fill_data``) follows the fill-count multiplexer even when nothing is
  stored, and the queue's D is the fit word being assembled while the
  queue stays empty, so holding those two buses still would save about 0.7
  and 0.4 mW. The bank's bus carries real load data, so only fewer flops per bus (one
  bus per bank halves them) would save, about 0.7 mW. The three together
  come to about 1.8 mW.
- **The hit store's 320 counter gates (0.613 mW).** Each gate's clock pin
  toggles every cycle for counters that are written 66 times in the run. A
  gate per buffer and layer ahead of them would stop most of it, about
  0.5 mW.
- **Ungated registers that hold, partition (2.3 mW).** 448 flops in 74 groups
  hold in more than 90% of their cycles without a gate, led by the road
  reader's window masks (80 flops, 0.418 mW, held 99.3%), the seed queue's
  head (0.200 mW), the five SRAM read-data registers (0.416 mW, held 95 to
  97.5%) and the road reader's counts (0.099 mW). Gating them would save
  about 2 mW. The fit port register ``u_fit_merge.port_word`` (91 flops,
  0.668 mW, held 75%) and the constant SRAM's read register (0.395 mW,
  held 81%) are the largest ungated ones below 90%.
- **Hit SRAM re-reads (1.1 mW in the sign-off figure).** Reading only the
  layers whose slot changed would cut port B reads from 12,252 to 5,912.
  Because static timing squares the duty of a port with MEN tied to REN,
  the five B ports would fall from 1.389 to about 0.32 mW in the sign-off
  figure, and from 4.10 to about 2.0 mW at the simulated access rates. The
  combiner would then need each layer's hit in a register of its own, which
  costs up to 80 gated flops.
- **Fit lanes (12.8 mW, 42%).** The lanes' gates are open 82.8% of cycles,
  which is what 2,054 fits of six rows on two lanes need (12,324 of 14,956
  lane cycles). The coefficient registers reload every row and hold in half
  their cycles only because half their bits repeat. The lanes' logic and
  repair buffers (5.6 and 2.0 mW) fall only with fewer cells or fewer
  toggles in the adder trees, not with gating.
- **Beam correction's pipeline gate, top (0.955 mW of flops).** One gate
  clocks all 467 pipeline flops whenever any stage holds a word, 37.8% of
  cycles, while tracks pass in 8.8% of them. The stages held 90% of their
  clocked cycles, so a gate per stage would save about 0.6 mW.
- **Clock tree.** The partition's tree takes 5.02 mW (16.6%), 3.65 mW of it
  in the ungated trunk to the gates and the 695 ungated flops. The top's
  tree takes 5.46 mW (31.7% of its own share), 3.65 mW of it in the
  ``core_clk`` trunk to gates and ungated flops and 1.07 mW in the
  ``link_clk`` one. New gates take the leaf buffers behind them off
  the clock, but not the trunk.

Not checked
-----------

- The SRAM figures in the sign-off power understate the macros. At the
  simulated access rates the partition's SRAM clock pins draw about 8.1 mW
  against 3.1 mW in the sign-off figure, which would put the partition near
  35 mW, and the two track-FIFO halves about 1.36 mW against 0.17 mW. These
  are estimates from the Liberty tables, not sign-off figures. A change that
  lowers an SRAM's duty will show in the sign-off figure about as the square
  of the duty.
- Held and clocked counts come from the RTL, the power and activity from the
  sign-off's simulation of the routed netlist. The two runs share their
  input hash and their gate duties, but a register that synthesis merged or
  retimed would have been missed. Every flop of both netlists was found in
  the RTL, so none was.
- The partitions' registers were not counted under the chip workload,
  because the top counts each partition at its own run's power.
- The savings above are arithmetic on these tables. Each change of release
  1.3 is judged by its own sign-off run.
- The targets are not part of CI or ``make signoff``.
