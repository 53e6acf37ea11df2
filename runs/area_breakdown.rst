Area of the frozen netlist
==========================

The die of the first full pass is 8.77 mm2 against the 7.0 mm2 allocation.
We took the area of the frozen netlist apart by unit and by cell class at both
levels, as synthesized and as routed, together with the fixed areas of the
floorplan. The figures come from the build folder of commit ``09da10c``, whose
stage signatures all match that commit's files, with the RTL frozen at
``5f27339``. The partition is read after the finishing stage. The build folder
holds no finished top database, so the top is read after routing. Its routed
cells give 61.2% utilization, the figure of the top's finished layout.

Both levels were run as follows, with ``BUILD`` the build folder. The top's
run takes the top's SRAM views and ``--partition-lef $BUILD/wedge/wedge.lef``
in addition. Each run takes a few seconds.

.. code-block:: sh

   python3 scripts/area_breakdown.py --level partition --top wedge \
       --liberty $FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
       --lef $FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
             $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x16_c2_bm_bist.lef \
             $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
       --netlist $BUILD/wedge/synth.v --floorplan $BUILD/wedge/floorplan.def \
       --layout $BUILD/wedge/final.def

The script's totals agree with the flow's own reports: 35,325 cells with the
six SRAMs and 1,186,876 um2 in the partition's synthesis report, and the
routed utilization of 62.7% (partition) and 61.2% (top).

Die
---

.. list-table::
   :header-rows: 1

   * - part of the die
     - um2
     - share
   * - four partitions (1618.08 x 1156.68 um each)
     - 7,486,403
     - 85.3%
   * - spine: free core for the top's cells
     - 747,913
     - 8.5%
   * - spine: three SRAMs
     - 242,022
     - 2.8%
   * - spine: SRAM halos, stack gaps and the gap to the east partitions
     - 64,074
     - 0.7%
   * - spine: keep-outs along the partition edges
     - 14,072
     - 0.2%
   * - channels between the partition rows, and strips above the north row
     - 85,629
     - 1.0%
   * - die margin outside the core
     - 131,377
     - 1.5%
   * - die, 3712.80 x 2362.50 um
     - 8,771,490
     -

Partition by cell class
-----------------------

Synthesis maps plain flops, which the floorplan stage swaps for scan flops.
The kit has no adder or tap cells, and decap cells are on the don't-use list,
so arithmetic is counted as the xor and xnor cells and fill as the fill cells
alone. The netlist holds a single mux2 cell, so selection is built from and-or
cells, and a22oi and a221oi are counted as a class of their own.

.. list-table::
   :header-rows: 1

   * - class
     - synthesized cells
     - synthesized um2
     - routed cells
     - routed um2
     - share routed
   * - flops (scan flops when routed)
     - 6,082
     - 297,983
     - 6,082
     - 386,300
     - 51.4%
   * - clock gates
     - 403
     - 12,430
     - 403
     - 12,430
     - 1.7%
   * - arithmetic (xor, xnor)
     - 4,846
     - 70,341
     - 4,847
     - 70,355
     - 9.4%
   * - and-or select (a22oi, a221oi) and mux2
     - 5,570
     - 61,428
     - 5,560
     - 61,523
     - 8.2%
   * - other logic
     - 14,665
     - 126,881
     - 14,752
     - 127,507
     - 17.0%
   * - buffers and inverters of synthesis
     - 3,751
     - 25,289
     - 2,777
     - 16,689
     - 2.2%
   * - repair buffers and inverters
     -
     -
     - 5,267
     - 41,134
     - 5.5%
   * - port buffers
     -
     -
     - 248
     - 1,872
     - 0.2%
   * - hold delay cells
     -
     -
     - 43
     - 668
     - 0.1%
   * - clock tree buffers
     -
     -
     - 1,279
     - 25,864
     - 3.4%
   * - tie cells
     - 2
     - 15
     - 929
     - 6,742
     - 0.9%
   * - antenna diodes
     -
     -
     - 149
     - 811
     - 0.1%
   * - all cells
     - 35,319
     - 594,366
     - 42,336
     - 751,896
     - 100%
   * - fill
     -
     -
     - 48,399
     - 441,890
     -
   * - SRAMs (five 512x16 two-port, one 512x64)
     - 6
     - 592,510
     - 6
     - 592,510
     -
   * - SRAM halos and the channels between SRAMs
     -
     -
     -
     - 58,164
     -

Of the 70,355 um2 of xor and xnor cells, 60,470 um2 sit in the fit lanes.

Partition by unit
-----------------

A register, clock gate or SRAM belongs to the unit that its instance name
gives. The netlist is flat, so logic between registers has no unit of its own.
The script charges it to the units whose registers, clock gates and SRAMs lie
in its fan-out cone, in proportion to their number, and a cell that feeds only
ports by its fan-in cone in the same way. Clock-tree and repair buffers are
charged by the same rule. ``sram_const`` is the constant SRAM's wrapper with
its read register.

.. list-table::
   :header-rows: 1

   * - unit
     - synthesized um2
     - routed cells
     - routed um2
     - share routed
     - flops routed
     - repair and tree routed
     - SRAM um2
   * - hit_store
     - 94,279
     - 5,696
     - 136,317
     - 18.1%
     - 91,005
     - 17,246
     - 442,408
   * - fit_lane 1
     - 119,307
     - 10,779
     - 129,039
     - 17.2%
     - 25,737
     - 6,567
     -
   * - fit_lane 0
     - 118,640
     - 10,587
     - 128,028
     - 17.0%
     - 25,755
     - 5,674
     -
   * - const_loader
     - 84,924
     - 3,457
     - 125,433
     - 16.7%
     - 105,545
     - 16,006
     -
   * - road_reader
     - 73,358
     - 5,228
     - 91,849
     - 12.2%
     - 47,252
     - 8,412
     -
   * - fit_merge
     - 44,191
     - 2,715
     - 58,557
     - 7.8%
     - 37,152
     - 6,255
     -
   * - seed_queue
     - 20,591
     - 1,100
     - 28,779
     - 3.8%
     - 21,020
     - 3,174
     -
   * - cluster_unit
     - 21,671
     - 1,332
     - 28,371
     - 3.8%
     - 18,291
     - 2,625
     -
   * - combiner
     - 14,062
     - 962
     - 17,751
     - 2.4%
     - 10,478
     - 1,545
     -
   * - sram_const
     - 3,313
     - 474
     - 7,697
     - 1.0%
     - 4,064
     - 1,959
     - 150,102
   * - ports only
     - 29
     - 5
     - 74
     - 0.0%
     -
     - 74
     -

The routed figures of the hit store and the constant SRAM wrapper include
about 5,200 um2 and 1,500 um2 of tie cells, one for each tied pin of their
SRAMs.

Partition layout additions
--------------------------

.. list-table::
   :header-rows: 1

   * - added or changed by the layout
     - cells
     - um2
   * - scan flops in place of plain flops
     - 6,082
     - 88,318
   * - timing repair (rebuffer)
     - 4,713
     - 36,736
   * - clock tree, leaf buffers
     - 756
     - 17,117
   * - clock tree, upper buffers and SRAM clock taps
     - 523
     - 8,748
   * - tie cells, one for each tied pin
     - 927
     - 6,728
   * - design-rule repair (fanout, load_slew)
     - 418
     - 3,524
   * - timing repair (remap)
     - 322
     - 2,892
   * - port buffers
     - 248
     - 1,872
   * - hold repair
     - 113
     - 1,154
   * - antenna diodes at the inputs
     - 149
     - 811
   * - resizing of synthesized cells
     -
     - -1,178

Partition floorplan
-------------------

.. list-table::
   :header-rows: 1

   * - area
     - um2
   * - die, 1618.08 x 1156.68 um
     - 1,871,601
   * - margin outside the core (pins and grid)
     - 21,058
   * - core, 1610.40 x 1149.12 um
     - 1,850,543
   * - SRAM outlines
     - 592,510
   * - SRAM halos (12 um) and the 20 um channels between SRAMs
     - 58,164
   * - free for cells
     - 1,199,868
   * - routed cells (62.7%)
     - 751,896

The 20 um channels between neighbouring SRAMs lie almost wholly inside the
two 12 um halos, and only 131 um2 of them lies outside.

Top
---

.. list-table::
   :header-rows: 1

   * - class
     - synthesized um2
     - routed cells
     - routed um2
     - share routed
   * - flops (scan flops when routed)
     - 225,993
     - 4,613
     - 293,227
     - 64.0%
   * - clock gates
     - 2,128
     - 69
     - 2,128
     - 0.5%
   * - arithmetic (xor, xnor)
     - 8,245
     - 568
     - 8,245
     - 1.8%
   * - and-or select and mux2
     - 38,355
     - 3,462
     - 38,478
     - 8.4%
   * - other logic
     - 40,526
     - 4,456
     - 41,007
     - 9.0%
   * - buffers and inverters of synthesis
     - 19,351
     - 2,113
     - 12,360
     - 2.7%
   * - repair buffers, port buffers and hold delay cells
     -
     - 4,355
     - 37,781
     - 8.2%
   * - clock tree buffers
     -
     - 923
     - 16,767
     - 3.7%
   * - tie cells and antenna diodes
     - 15
     - 1,276
     - 8,071
     - 1.8%
   * - all cells
     - 334,612
     - 21,835
     - 458,063
     - 100%
   * - SRAMs (one 256x32, two 256x32 two-port)
     - 242,022
     - 3
     - 242,022
     -

.. list-table::
   :header-rows: 1

   * - unit
     - synthesized um2
     - routed um2
     - share routed
     - flops routed
     - SRAM um2
   * - cfg_decode
     - 62,829
     - 86,800
     - 18.9%
     - 59,311
     -
   * - beam_correct
     - 47,255
     - 60,093
     - 13.1%
     - 29,694
     - 49,488
   * - link_rx_seed
     - 28,914
     - 41,282
     - 9.0%
     - 32,625
     -
   * - link_rx_strip0 to 3 (each)
     - 20,080 to 20,117
     - 28,293 to 28,518
     - 6.2%
     - 22,417
     -
   * - track_fifo
     - 17,874
     - 31,378
     - 6.9%
     - 16,903
     - 192,533
   * - strip_route
     - 24,998
     - 29,742
     - 6.5%
     - 10,064
     -
   * - seed_split
     - 19,305
     - 25,676
     - 5.6%
     - 14,542
     -
   * - best_select0 to 3 (each)
     - 11,387 to 11,449
     - 14,439 to 14,815
     - 3.2%
     - 8,891 to 8,909
     -
   * - track_arb
     - 6,946
     - 8,300
     - 1.8%
     - 4,258
     -
   * - reset synchronizers and the top's own registers
     - 443
     - 701
     - 0.2%
     - 574
     -
   * - ports and partition pins only
     - 29
     - 1,678
     - 0.4%
     -
     -

The layout added 3,413 rebuffer cells (28,958 um2), 923 clock tree buffers
(16,767 um2), 619 tie cells (4,492 um2), 656 antenna diodes at the partition
inputs (3,571 um2) and 252 hold cells (3,126 um2). The scan swap added 67,234
um2.

Storage
-------

The largest register arrays, as routed, with what sets their size:

.. list-table::
   :header-rows: 1

   * - register array
     - bits
     - um2
     - size set by
   * - ``u_const_loader`` constant bank
     - 1,536
     - 97,542
     - 2 banks x 12 words x 64 bits, so that the next sector loads while a road is fitted
   * - ``u_hit_store`` fill counters
     - 1,280
     - 81,285
     - 2 buffers x 5 layers x 32 superstrips x 4 bits (0 to 8 hits)
   * - ``u_fit_merge`` queue
     - 364
     - 23,115
     - 4 words x 91 bits, the credits for fits in flight in the lanes
   * - ``u_seed_queue`` entries
     - 280
     - 17,781
     - 8 seeds deep
   * - ``u_road_reader`` road parameters
     - 240
     - 15,241
     - 15 x 16 bits
   * - fit lane row coefficients (both lanes)
     - 224
     - 14,230
     - 7 x 16 bits a lane, between the bank and the multipliers
   * - fit lane hit operands (both lanes)
     - 150
     - 9,555
     - 5 x 15 bits a lane, held for the six rows
   * - ``u_road_reader`` window centres
     - 140
     - 8,891
     - two-entry road buffer, 5 x 14 bits an entry
   * - ``u_cfg_decode`` payload (top)
     - 768
     - 48,773
     - 24 words x 32 bits, the longest packet
   * - ``u_link_rx_*`` crossing FIFOs (top)
     - 1,408
     - 89,415
     - 8 words of 32 bits (four lanes) and 48 bits (seeds)
   * - ``u_seed_split`` and ``u_strip_route`` partition port registers (top)
     - 320
     - 20,416
     - every partition port is registered
   * - ``u_beam_correct`` pipeline (top)
     - 315
     - 20,014
     - 5 stages x 63 bits of the track word

Not checked
-----------

- The charging of logic to units follows the fan-out cone and not the RTL
  hierarchy, so logic of one unit that feeds only another unit's registers is
  charged to that unit. The flops, clock gates, SRAMs and tie cells of each
  unit are exact, since their names carry it.
- Every xor and xnor cell is counted as arithmetic, including those of
  counters and comparators.
- The top is read after routing and not after the finishing stage.
- Synthesis areas are Liberty areas and layout areas are LEF footprints, as
  the flow's reports count them. The two differ for sg13g2_sdfrbpq_2 (10%)
  and sg13g2_a22oi_1 (0.4%).
- No synthesis, layout or sign-off run was made for this record.

Recovery attempts
-----------------

We made three attempts at the area, each at a different cause that the
breakdown shows, and judged each at placement against the build of commit
``09da10c``. Each ran in a build folder of its own, from the same partition
and top databases.

.. list-table::
   :header-rows: 1

   * - attempt
     - figure
     - before
     - after
   * - 1, synthesis of the partition at high effort
     - placed cell area (um2)
     - 720,876
     - 713,099 (-1.1%)
   * -
     - worst setup slack at placement (ns)
     - +0.401
     - +0.486
   * - 2, setup repair on failing paths alone
     - placed cell area (um2)
     - 720,876
     - 717,726 (-0.4%)
   * -
     - cell and SRAM area after repair on global routes (um2)
     - 1,344,407
     - 1,335,458 (-0.7%)
   * -
     - worst setup slack after repair on global routes (ns)
     - +0.516
     - +0.295
   * - 3, fixed margins of both outlines
     - die (um)
     - 3712.80 x 2362.50
     - 3698.40 x 2324.70
   * -
     - die (mm2)
     - 8.771
     - 8.598 (-2.0%)
   * -
     - worst setup slack at the top's placement (ns)
     - +0.349
     - +0.257

- Attempt 1 synthesized 35,002 cells against 35,325. It also met placement
  with more slack, so we kept it. Carried through routing together with
  attempt 3, the partition's routed cell area fell from 751,896 to 740,549
  um2 (62.7% to 61.7%).
- Attempt 2 kept the cells of met paths at their sizes in the setup repairs
  at placement, after the clock tree and on global routes. Before, each of
  those repairs resized about 1,500 cells upward on paths that met. A pass of
  power recovery at placement was tried with it and changed nothing. The
  attempt saved 1.2% of the partition's cells but cost 0.22 ns of slack on
  global routes, and at the present outline it saves no die area, so we did
  not keep it.
- Attempt 3 keeps a partition margin only on the pin edge (the outline goes
  from 1618.08 x 1156.68 to 1614.24 x 1149.12 um), narrows the channels
  between the partition rows from 25 to 10 um, and keeps one row of die
  margin on the north and eight sites at the sides, with the south margin
  kept for the link pins. We kept it.

Smaller SRAM halos were not tried, since the floorplan check holds 10 um
round every SRAM and the partition's halos are 12 um. The storage that the
breakdown lists is what the function needs, as given above. The die of the
kept attempts is 8.597 mm2, 1.60 mm2 above the allocation, and the partition's
scan flops alone still take 81% of what a 7.0 mm2 die leaves a partition.
