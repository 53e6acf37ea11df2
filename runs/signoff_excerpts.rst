Sign-off report excerpts
========================

These are the verdict lines and notes of the whole sign-off runs of the first
full pass, round 2 (see *First full pass*), with the configuration of commit
``f9b541d`` and the filled GDS of each level. The partition ran first, since
the top's levels check reads its report. Long lines are cut.

Partition
---------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 8 s
   PASS  placement    3 of 3 items passed, 11 s
   PASS  bench        15 of 15 items passed, 20 s
   PASS  structure    7 of 7 items passed, 24 s
           note: unread inputs that are listed: 15
   PASS  grid         7 of 7 items passed, 25 s
   PASS  antenna      1 of 1 items passed, 35 s
   PASS  crossings    2 of 2 items passed, 60 s
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
   PASS  parasitics   3 of 3 items passed, 66 s
   PASS  electrical   19 of 19 items passed, 67 s
   PASS  corners      12 of 12 items passed, 68 s
           note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
   PASS  slack        42 of 42 items passed, 70 s
   PASS  macros       11 of 11 items passed, 79 s
   PASS  equiv        6 of 6 items passed, 80 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3]
   PASS  coverage     3 of 3 items passed, 112 s
           note: 4 points in constant functions, or in code that constants switch off, are not counted
   PASS  exceptions   3 of 3 items passed, 142 s
   PASS  constrained  19 of 19 items passed, 142 s
   PASS  clocks       10 of 10 items passed, 142 s
   PASS  sdc          20 of 20 items passed, 145 s
   PASS  gatesim      24 of 24 items passed, 212 s
   PASS  mutants      2 of 2 items passed, 223 s
           note: survivor 13 (all): rtl/wedge/road_reader.sv:357: u_road_reader.reading is never reset
           note: survivor 108 (control): rtl/wedge/road_reader.sv:224: 'entry_granted[~read_pointer]' inverted in '~entry_granted[~read_pointer]', in the logic of u_road_reader.younger_waiting
   PASS  power        3 of 3 items passed, 291 s
           note: activity comes from a run without cell delays, so glitch power is left out
   PASS  routing      6 of 6 items passed, 310 s
           note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  ir           2 of 2 items passed, 363 s
           note: static, with ideal supplies: VDD over its 32 pin shapes on TopMetal1; VSS over its 32 pin shapes on TopMetal1
   PASS  rtl          7 of 7 items passed, 396 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3]
           note: not a full proof: 41 of 19536 compare points rest on 20000 random cycles (u_fit_merge.cross_product[10], u_fit_merge.cross_product[11], u_fit_merge.cross_product[12] and 38 more)
   PASS  lvs          11 of 11 items passed, 475 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_2P_512x16_c2_bm_bist (the kit's)
   PASS  drc          3 of 3 items passed, 508 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_2P_512x16_c2_bm_bist (the kit's)
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
           note: density was not checked
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_cycles_per_1000_fits=3000 bench_cycles_per_1000_strips=1000 synth_cells=35319 die_area_um2=1.8716e+06 core_area_um2=1.8505e+06 cell_area_um2=7.519e+05 wire_length_um=2.1157e+06 power...
   SIGNOFF PASS wedge: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Top
---

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 4 s
           note: cells inside wedge are not counted
   PASS  design       14 of 14 items passed, 5 s
   PASS  placement    3 of 3 items passed, 9 s
   PASS  structure    6 of 6 items passed, 19 s
   PASS  grid         7 of 7 items passed, 19 s
   PASS  antenna      1 of 1 items passed, 49 s
   PASS  parasitics   3 of 3 items passed, 102 s
   PASS  electrical   19 of 19 items passed, 106 s
   PASS  corners      12 of 12 items passed, 107 s
           note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
   PASS  slack        42 of 42 items passed, 113 s
           note: timed by the project's Liberty views as given, not flat: wedge
   PASS  crossings    6 of 6 items passed, 124 s
           note: crossings inside RM_IHPSG13_2P_256x32_c2_bm_bist, which takes unrelated clocks, are not seen
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  equiv        6 of 6 items passed, 131 s
           note: compared only with scan_en = 0, test_mode = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 15 more
   PASS  constrained  19 of 19 items passed, 264 s
           note: timed by set_max_delay alone, with no port budget: core_rst_n, link_rst_n
   PASS  clocks       16 of 16 items passed, 271 s
   PASS  exceptions   3 of 3 items passed, 272 s
   PASS  sdc          23 of 23 items passed, 273 s
   PASS  macros       15 of 15 items passed, 279 s
           note: RM_IHPSG13_2P_512x16_c2_bm_bist is not placed at this level, so its views were not compared
           note: RM_IHPSG13_1P_512x64_c2_bm_bist is not placed at this level, so its views were not compared
   PASS  bench        16 of 16 items passed, 322 s
   PASS  coverage     3 of 3 items passed, 337 s
           note: 4 points in constant functions, or in code that constants switch off, are not counted
   PASS  routing      6 of 6 items passed, 550 s
           note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  gatesim      24 of 24 items passed, 598 s
   PASS  power        4 of 4 items passed, 674 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: each wedge counts with the 31.47 mW of its own run
   PASS  rtl          7 of 7 items passed, 698 s
           note: compared only with scan_en = 0, test_mode = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 15 more
           note: not a full proof: 69 of 15339 compare points rest on 20000 random cycles (u_beam_correct.x_sin_high[10], u_beam_correct.x_sin_high[11], u_beam_correct.x_sin_high[12] and 66 more)
   PASS  ir           2 of 2 items passed, 713 s
           note: static, with ideal supplies: VDD at the 216 points of power.sources; VSS at the 216 points of power.sources
   PASS  lvs          12 of 12 items passed, 834 s
           note: black boxes, not checked inside: wedge (passed in build/signoff/wedge/report.json)
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
   PASS  mutants      2 of 2 items passed, 978 s
           note: all: set aside by rule, without proof, and redrawn: 25. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
           note: survivor 9 (all): rtl/top/track_arb.sv:62: 'in_fields[0][8] || in_fields[1][8] || in_fields[2][8]' stuck at 0 in 'in_fields[0][8] || in_fields[1][8] || in_fields[2][8] || in_fields[3]...
   PASS  drc          3 of 3 items passed, 1864 s
           note: black boxes, not checked inside: wedge (passed in build/signoff/wedge/report.json)
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   figures: bench_cycles=11644 bench_workload_start_ns=26017 bench_workload_end_ns=85636 bench_workload_fits=9984 bench_chip_cycles_per_1000_fits=764 bench_latency_core_cycles=46 bench_latency_bound_c...
   SIGNOFF PASS spitfire: 30 passed; not applicable: frozen, rebuilt, faults, record
