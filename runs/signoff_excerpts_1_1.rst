Sign-off report excerpts, release 1.1
=====================================

Written by ``scripts/signoff_excerpts.py`` from the logs of the whole sign-off
runs that ``make signoff`` made from a clean checkout of commit
``2a97da0``, with an empty build folder, at eight threads (see
*Release 1.1*). The partition ran first, since the top's levels check reads
its report.
Every line of the logs that starts with a verdict word, a note, the figures or
the final verdict is kept; lines are cut at 160 characters, and build paths
point into that run's build folder.

Partition
---------

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 8 s
   PASS  placement    3 of 3 items passed, 12 s
   PASS  bench        15 of 15 items passed, 23 s
   PASS  grid         7 of 7 items passed, 27 s
   PASS  structure    7 of 7 items passed, 30 s
           note: unread inputs that are listed: 15
   PASS  antenna      1 of 1 items passed, 47 s
   PASS  crossings    2 of 2 items passed, 70 s
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
   PASS  parasitics   3 of 3 items passed, 78 s
   PASS  electrical   19 of 19 items passed, 78 s
   PASS  macros       11 of 11 items passed, 79 s
   PASS  corners      12 of 12 items passed, 79 s
           note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
   PASS  slack        42 of 42 items passed, 81 s
   PASS  equiv        6 of 6 items passed, 91 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3]
   PASS  coverage     3 of 3 items passed, 122 s
           note: 4 points in constant functions, or in code that constants switch off, are not counted
   PASS  exceptions   3 of 3 items passed, 159 s
   PASS  constrained  19 of 19 items passed, 159 s
   PASS  clocks       10 of 10 items passed, 159 s
   PASS  sdc          20 of 20 items passed, 160 s
   PASS  mutants      2 of 2 items passed, 173 s
           note: survivor 13 (all): rtl/wedge/road_reader.sv:357: u_road_reader.reading is never reset
           note: survivor 108 (control): rtl/wedge/road_reader.sv:224: 'entry_granted[~read_pointer]' inverted in '~entry_granted[~read_pointer]', in the logic ...
   PASS  gatesim      24 of 24 items passed, 208 s
   PASS  power        3 of 3 items passed, 302 s
           note: activity comes from a run without cell delays, so glitch power is left out
   PASS  routing      6 of 6 items passed, 340 s
           note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  ir           2 of 2 items passed, 383 s
           note: static, with ideal supplies: VDD over its 32 pin shapes on TopMetal1; VSS over its 32 pin shapes on TopMetal1
   PASS  rtl          7 of 7 items passed, 438 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3]
           note: not a full proof: 41 of 19536 compare points rest on 20000 random cycles (u_fit_merge.cross_product[10], u_fit_merge.cross_product[11], u_fit_m...
   PASS  lvs          11 of 11 items passed, 517 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_2P_512x16_c2_bm_bist (the kit's)
   PASS  drc          3 of 3 items passed, 572 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_2P_512x16_c2_bm_bist (the kit's)
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
           note: density was not checked
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_cycles_per_1000_fits=3000 bench_cycles_per_1000_strips=1000 synth_cells=34996 die_area_um2=1.855e+06 core_area_um2=1.8505e+06 cell_area_um2=7....
   SIGNOFF PASS wedge: 30 passed; not applicable: frozen, rebuilt, levels, faults

Top
---

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed, 3 s
           note: cells inside wedge are not counted
   PASS  design       14 of 14 items passed, 5 s
   PASS  placement    3 of 3 items passed, 12 s
   PASS  structure    6 of 6 items passed, 15 s
   PASS  grid         7 of 7 items passed, 36 s
   PASS  antenna      1 of 1 items passed, 40 s
   PASS  parasitics   3 of 3 items passed, 74 s
   PASS  corners      12 of 12 items passed, 77 s
           note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
   PASS  electrical   19 of 19 items passed, 78 s
   PASS  slack        42 of 42 items passed, 78 s
           note: timed by the project's Liberty views as given, not flat: wedge
   PASS  crossings    6 of 6 items passed, 85 s
           note: crossings inside RM_IHPSG13_2P_256x32_c2_bm_bist, which takes unrelated clocks, are not seen
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  equiv        6 of 6 items passed, 91 s
           note: compared only with scan_en = 0, test_mode = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 15 more
   PASS  bench        16 of 16 items passed, 187 s
   PASS  constrained  19 of 19 items passed, 192 s
           note: timed by set_max_delay alone, with no port budget: core_rst_n, link_rst_n
   PASS  clocks       16 of 16 items passed, 192 s
   PASS  exceptions   3 of 3 items passed, 193 s
   PASS  sdc          23 of 23 items passed, 194 s
   PASS  macros       15 of 15 items passed, 221 s
           note: RM_IHPSG13_2P_512x16_c2_bm_bist is not placed at this level, so its views were not compared
           note: RM_IHPSG13_1P_512x64_c2_bm_bist is not placed at this level, so its views were not compared
   PASS  coverage     3 of 3 items passed, 233 s
           note: 4 points in constant functions, or in code that constants switch off, are not counted
   PASS  gatesim      24 of 24 items passed, 439 s
   PASS  routing      6 of 6 items passed, 451 s
           note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  power        4 of 4 items passed, 519 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: each wedge counts with the 30.64 mW of its own run
   PASS  rtl          7 of 7 items passed, 541 s
           note: compared only with scan_en = 0, test_mode = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 15 more
           note: not a full proof: 68 of 15354 compare points rest on 20000 random cycles (u_beam_correct.x_sin_high[10], u_beam_correct.x_sin_high[11], u_beam_...
   PASS  ir           2 of 2 items passed, 561 s
           note: static, with ideal supplies: VDD at the 216 points of power.sources; VSS at the 216 points of power.sources
   PASS  lvs          12 of 12 items passed, 653 s
           note: black boxes, not checked inside: wedge (passed in build/signoff/wedge/report.json)
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
   PASS  mutants      2 of 2 items passed, 692 s
           note: all: set aside by rule, without proof, and redrawn: 25. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
           note: survivor 9 (all): rtl/top/track_arb.sv:62: 'in_fields[0][8] || in_fields[1][8] || in_fields[2][8]' stuck at 0 in 'in_fields[0][8] || in_fields[...
   PASS  drc          3 of 3 items passed, 1577 s
           note: black boxes, not checked inside: wedge (passed in build/signoff/wedge/report.json)
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       22 of 22 items passed, 0 s
   figures: bench_cycles=11644 bench_workload_start_ns=26017 bench_workload_end_ns=85636 bench_workload_fits=9984 bench_chip_cycles_per_1000_fits=764 bench_late...
   SIGNOFF PASS spitfire: 31 passed; not applicable: frozen, rebuilt, faults

ECO of the top
--------------

``signoff run signoff/spitfire_eco.toml``, after the top.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         1 of 1 items passed, 0 s
   PASS  size         2 of 2 items passed, 3 s
           note: cells inside wedge are not counted
   PASS  design       14 of 14 items passed, 3 s
   PASS  placement    3 of 3 items passed, 11 s
   PASS  structure    6 of 6 items passed, 18 s
   PASS  grid         7 of 7 items passed, 19 s
   PASS  antenna      1 of 1 items passed, 39 s
   PASS  parasitics   3 of 3 items passed, 62 s
   PASS  electrical   19 of 19 items passed, 66 s
   PASS  corners      12 of 12 items passed, 67 s
           note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
   PASS  slack        42 of 42 items passed, 68 s
           note: timed by the project's Liberty views as given, not flat: wedge
   PASS  crossings    6 of 6 items passed, 77 s
           note: crossings inside RM_IHPSG13_2P_256x32_c2_bm_bist, which takes unrelated clocks, are not seen
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  equiv        6 of 6 items passed, 86 s
           note: compared only with scan_en = 0, test_mode = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 15 more
   PASS  clocks       16 of 16 items passed, 124 s
   PASS  constrained  19 of 19 items passed, 124 s
           note: timed by set_max_delay alone, with no port budget: core_rst_n, link_rst_n
   PASS  exceptions   3 of 3 items passed, 125 s
   PASS  sdc          23 of 23 items passed, 126 s
   PASS  frozen       7 of 7 items passed, 126 s
           note: placement: frozen.except allows 174 changes
   PASS  bench        16 of 16 items passed, 138 s
   PASS  macros       15 of 15 items passed, 194 s
           note: RM_IHPSG13_2P_512x16_c2_bm_bist is not placed at this level, so its views were not compared
           note: RM_IHPSG13_1P_512x64_c2_bm_bist is not placed at this level, so its views were not compared
   PASS  coverage     3 of 3 items passed, 241 s
           note: 4 points in constant functions, or in code that constants switch off, are not counted
   PASS  gatesim      24 of 24 items passed, 463 s
   PASS  routing      6 of 6 items passed, 470 s
           note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  power        4 of 4 items passed, 556 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: each wedge counts with the 30.64 mW of its own run
   PASS  rtl          7 of 7 items passed, 563 s
           note: compared only with scan_en = 0, test_mode = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 15 more
           note: not a full proof: 68 of 15354 compare points rest on 20000 random cycles (u_beam_correct.x_sin_high[10], u_beam_correct.x_sin_high[11], u_beam_...
   PASS  ir           2 of 2 items passed, 592 s
           note: static, with ideal supplies: VDD at the 216 points of power.sources; VSS at the 216 points of power.sources
   PASS  lvs          12 of 12 items passed, 662 s
           note: black boxes, not checked inside: wedge (passed in build/signoff/wedge/report.json)
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
   PASS  mutants      2 of 2 items passed, 708 s
           note: all: set aside by rule, without proof, and redrawn: 25. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
           note: survivor 9 (all): build/eco/src/rtl/top/track_arb.sv:62: 'in_fields[0][8] || in_fields[1][8] || in_fields[2][8]' stuck at 0 in 'in_fields[0][8]...
   PASS  drc          3 of 3 items passed, 1616 s
           note: black boxes, not checked inside: wedge (passed in build/signoff/wedge/report.json)
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       22 of 22 items passed, 0 s
   figures: bench_cycles=11644 bench_workload_start_ns=26017 bench_workload_end_ns=85636 bench_workload_fits=9984 bench_chip_cycles_per_1000_fits=764 bench_late...
   SIGNOFF PASS spitfire_eco: 32 passed; not applicable: rebuilt, faults

Release runs
------------

``signoff run signoff/<configuration>.toml --release`` on the same build, in
this order.

``spitfire_eco``:

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed, 2 s
           note: cells inside wedge are not counted
   PASS  design       14 of 14 items passed, 4 s
   PASS  placement    3 of 3 items passed, 9 s
   PASS  structure    6 of 6 items passed, 15 s
   PASS  grid         7 of 7 items passed, 16 s
   PASS  antenna      1 of 1 items passed, 41 s
   PASS  parasitics   3 of 3 items passed, 77 s
   PASS  electrical   19 of 19 items passed, 81 s
   PASS  corners      12 of 12 items passed, 82 s
           note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
   PASS  slack        42 of 42 items passed, 84 s
           note: timed by the project's Liberty views as given, not flat: wedge
   PASS  crossings    6 of 6 items passed, 95 s
           note: crossings inside RM_IHPSG13_2P_256x32_c2_bm_bist, which takes unrelated clocks, are not seen
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  equiv        6 of 6 items passed, 105 s
           note: compared only with scan_en = 0, test_mode = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 15 more
   PASS  frozen       7 of 7 items passed, 151 s
           note: placement: frozen.except allows 174 changes
   PASS  constrained  19 of 19 items passed, 162 s
           note: timed by set_max_delay alone, with no port budget: core_rst_n, link_rst_n
   PASS  clocks       16 of 16 items passed, 163 s
   PASS  exceptions   3 of 3 items passed, 163 s
   PASS  sdc          23 of 23 items passed, 163 s
   PASS  bench        16 of 16 items passed, 204 s
   PASS  macros       15 of 15 items passed, 225 s
           note: RM_IHPSG13_2P_512x16_c2_bm_bist is not placed at this level, so its views were not compared
           note: RM_IHPSG13_1P_512x64_c2_bm_bist is not placed at this level, so its views were not compared
   PASS  coverage     3 of 3 items passed, 247 s
           note: 4 points in constant functions, or in code that constants switch off, are not counted
   PASS  routing      6 of 6 items passed, 260 s
           note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  gatesim      24 of 24 items passed, 327 s
   PASS  power        4 of 4 items passed, 520 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: each wedge counts with the 30.64 mW of its own run
   PASS  rtl          7 of 7 items passed, 529 s
           note: compared only with scan_en = 0, test_mode = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 15 more
           note: not a full proof: 68 of 15354 compare points rest on 20000 random cycles (u_beam_correct.x_sin_high[10], u_beam_correct.x_sin_high[11], u_beam_...
   PASS  ir           2 of 2 items passed, 552 s
           note: static, with ideal supplies: VDD at the 216 points of power.sources; VSS at the 216 points of power.sources
   PASS  lvs          12 of 12 items passed, 636 s
           note: black boxes, not checked inside: wedge (passed in build/signoff/wedge/report.json)
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
   PASS  mutants      2 of 2 items passed, 679 s
           note: all: set aside by rule, without proof, and redrawn: 25. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
           note: survivor 9 (all): build/eco/src/rtl/top/track_arb.sv:62: 'in_fields[0][8] || in_fields[1][8] || in_fields[2][8]' stuck at 0 in 'in_fields[0][8]...
   PASS  drc          3 of 3 items passed, 1618 s
           note: black boxes, not checked inside: wedge (passed in build/signoff/wedge/report.json)
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       22 of 22 items passed, 0 s
   figures: bench_cycles=11644 bench_workload_start_ns=26017 bench_workload_end_ns=85636 bench_workload_fits=9984 bench_chip_cycles_per_1000_fits=764 bench_late...
   SIGNOFF PASS spitfire_eco: 32 passed; not applicable: rebuilt, faults

``wedge``:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 8 s
   PASS  placement    3 of 3 items passed, 18 s
   PASS  bench        15 of 15 items passed, 27 s
   PASS  structure    7 of 7 items passed, 30 s
           note: unread inputs that are listed: 15
   PASS  grid         7 of 7 items passed, 33 s
   PASS  antenna      1 of 1 items passed, 47 s
   PASS  parasitics   3 of 3 items passed, 72 s
   PASS  crossings    2 of 2 items passed, 75 s
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
   PASS  electrical   19 of 19 items passed, 75 s
   PASS  corners      12 of 12 items passed, 75 s
           note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
   PASS  slack        42 of 42 items passed, 79 s
   PASS  macros       11 of 11 items passed, 83 s
   PASS  equiv        6 of 6 items passed, 90 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3]
   PASS  coverage     3 of 3 items passed, 129 s
           note: 4 points in constant functions, or in code that constants switch off, are not counted
   PASS  exceptions   3 of 3 items passed, 143 s
   PASS  constrained  19 of 19 items passed, 143 s
   PASS  clocks       10 of 10 items passed, 143 s
   PASS  sdc          20 of 20 items passed, 144 s
   PASS  mutants      2 of 2 items passed, 146 s
           note: survivor 13 (all): rtl/wedge/road_reader.sv:357: u_road_reader.reading is never reset
           note: survivor 108 (control): rtl/wedge/road_reader.sv:224: 'entry_granted[~read_pointer]' inverted in '~entry_granted[~read_pointer]', in the logic ...
   PASS  gatesim      24 of 24 items passed, 191 s
   PASS  power        3 of 3 items passed, 275 s
           note: activity comes from a run without cell delays, so glitch power is left out
   PASS  routing      6 of 6 items passed, 292 s
           note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  ir           2 of 2 items passed, 334 s
           note: static, with ideal supplies: VDD over its 32 pin shapes on TopMetal1; VSS over its 32 pin shapes on TopMetal1
   PASS  rtl          7 of 7 items passed, 382 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3]
           note: not a full proof: 41 of 19536 compare points rest on 20000 random cycles (u_fit_merge.cross_product[10], u_fit_merge.cross_product[11], u_fit_m...
   PASS  lvs          11 of 11 items passed, 468 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_2P_512x16_c2_bm_bist (the kit's)
   PASS  drc          3 of 3 items passed, 502 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_2P_512x16_c2_bm_bist (the kit's)
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_cycles_per_1000_fits=3000 bench_cycles_per_1000_strips=1000 synth_cells=34996 die_area_um2=1.855e+06 core_area_um2=1.8505e+06 cell_area_um2=7....
   SIGNOFF PASS wedge: 30 passed; not applicable: frozen, rebuilt, levels, faults
