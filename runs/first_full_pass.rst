First full pass
===============

The first full pass takes both levels of the frozen RTL (commit ``5f27339``)
from synthesis to a filled GDS and runs the whole sign-off at each level, the
partition first. The layouts are the committed flow's from a clean build at 8
threads. Only the GDS changed between the two rounds of whole runs below.

Round 1, before fill
--------------------

The partition's whole run (commit ``2e20274``) took 9 minutes and gave SIGNOFF
OPEN with 28 checks passed. Only the mutants were open, at 25 of 30, which was
already listed.

.. code-block:: text

   PASS  slack        42 of 42 items passed, 96 s
   PASS  drc          3 of 3 items passed, 514 s
   OPEN  mutants      1 of 2 items passed, 303 s
           fail all: 83.333 % (at least 85), 25 of 30 caught
   figures: ... power_mw=31.472 period_ns=7.8125 setup_slack_ns=0.4707 hold_slack_ns=0.058341
   SIGNOFF OPEN wedge (not signed off): 28 passed; open: mutants

The first top run was stopped after two minutes. The GDS merge had placed the
two mirrored partitions (``u_wedge2`` and ``u_wedge3``, FN in the DEF) one
partition width to the west, over the west column. The reader places an
instance of a cell that has no layout yet as if the cell had no extent, so a
mirrored instance loses its width. The merge now moves each instance of an
empty block cell by its LEF outline before the block's layout is read (commit
``95f4c81``). All four partitions then lie at their DEF outlines.

The top's whole run on the repaired GDS took 35 minutes, 31 of them in DRC. It
gave 28 checks passed and failed only DRC, on the density rules. Its levels
check was open because the partition's run was.

.. code-block:: text

   PASS  lvs          12 of 12 items passed, 470 s
   PASS  mutants      2 of 2 items passed, 612 s
   FAIL  drc          3 of 13 items passed, 1881 s
           fail rule/M1.j: 1 of '5.16. M1.j: Min. global Metal1 density [%]: 35.00.'
           fail rule/M2Fil.h: 45 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00'
           ... (M2.j to M5.j, M3Fil.h to M5Fil.h, TM1.c)
   OPEN  levels       0 of 1 items passed, 0 s
   SIGNOFF FAIL spitfire (not signed off): 28 passed; failed: drc; open: levels

Changes after round 1
---------------------

- The partition bench gained checks for the surviving mutants, which rose to
  29 of 30 over all modules and 19 of 20 in control logic.
- ``flow/fill.py`` adds fill in tiles to each level's top cell, on Activ,
  GatPoly, Metal1 to Metal5, TopMetal1 and TopMetal2. The partition fills its
  own area, and the top fills around the partitions, which it treats as
  macros. On the partition it raised Metal1 to Metal5 from 12 to 31% to 38 to
  45%, Activ to 37.6% and TopMetal1 to 32.4%. The first version filled
  TopMetal2 in the partition too, where the top's supply straps cross it, so
  the partition now leaves that layer out. Filled serially, the partition took
  39 minutes; one process per group of layers took 9, and the top 31, most of
  it on TopMetal2 over the whole die.
- A single equivalence job from the RTL to the routed partition ended
  undecided (exit 2 after 903 s), since timing repair rebuilds the multiplier
  and fit-lane output cones. Through the synthesis netlist the two steps prove
  in 7 s and 5 s (commit ``2479c6a``).

Round 2, filled GDS
-------------------

Both whole runs used the configuration of commit ``f9b541d`` and the filled
GDS of each level. The partition's run took 9 minutes and gave SIGNOFF PASS
with 29 checks passed. The top's took 35 minutes, 31 of them in DRC, and gave
SIGNOFF PASS with 30 checks passed, its levels check included. Slack, power
and IR drop equal those of round 1, since only the GDS and the bench changed.

.. list-table::
   :header-rows: 1

   * - figure
     - partition
     - top
   * - setup, slow (ns)
     - +0.471
     - +0.490 (partition by its views)
   * - hold, fast (ns)
     - +0.058
     - +0.082
   * - power (mW)
     - 31.5 (full fit rate)
     - 142.8 (workload run, partitions 126.5 of it)
   * - static IR drop
     - 0.05% (0.62 mV), fed at the partition's TopMetal1 pins
     - 0.04% (0.50 mV), fed at 216 bumps a net on TopMetal2
   * - clock latency / skew (ns)
     - 1.51 / 0.171
     - 2.42 / 0.140 (own registers)
   * - mutants
     - 29 of 30, and 19 of 20 in control logic
     - 29 of 30, and 20 of 20
   * - lines / branches covered
     - 99.9% / 98.0%
     - 99.8% / 98.3%
   * - DRC, LVS
     - pass (density not judged at this level)
     - pass, density included

The two drops add to 0.09% against the 3% budget. Flat timing of the same
netlists and SPEFs (``make flat-timing``) gave setup +0.247 ns at the slow
corner on ``scan_out[5]`` and hold +0.057 ns at the fast corner inside the
partitions. The flat figure is lower than the top's +0.490 ns because the
port budgets count from the mean arrival of all ``core_clk`` registers, most
of which are inside the partitions, which moves the reference 0.19 ns earlier.

Not covered by these runs:

- DRC ran without the kit's extra rules, as the configuration sets for a die
  of this size.
- The top's DRC and LVS take the partition as a black box whose own run
  passed, so the partition's fill was checked by the partition's run. The
  density rules passed at the top. How they count the partitions was looked
  into later, on the top's sign-off run of release 1.0 (commit ``2074a68``).
  Its density log shows the kit's density deck reading the run's own
  ``density.gds``, and that file holds the four ``wedge`` instances with the
  partition's full layout and fill (26,536 Metal1 and 60,321 Metal4 fill
  shapes in the ``wedge`` cell). The partitions' fill is therefore inside the
  top's density check.
- The global route at the top overflowed in 3,317 cells (7,129 tracks) in the
  spine, which the detailed router cleared. This is open.

Fill was also checked with the kit's own decks outside the sign-off command,
on a copy of the top with the partitions at their DEF places and the filled
partition merged in. Global densities after fill, against 35 to 60% on Metal1
to Metal5 and 25 to 70% on the top metals:

.. list-table::
   :header-rows: 1

   * - layer
     - partition, before / after
     - top, before / after
   * - Activ
     - 36.2 / 37.6%
     - 35.1 / 37.8%
   * - Metal1
     - 31.4 / 42.3%
     - 30.5 / 42.2%
   * - Metal2
     - 18.2 / 38.6%
     - 17.8 / 39.2%
   * - Metal5
     - 12.2 / 45.6%
     - 12.2 / 44.6%
   * - TopMetal1
     - 8.7 / 32.4%
     - 11.1 / 32.7%
   * - TopMetal2
     - not filled
     - 27.7 / 47.0%

The main rules gave the same markers with and without fill (metal1_pin_Offgrid
inside the kit's 512 x 64 and 256 x 32 SRAMs, which the sign-off command
reads as black boxes), and the extra deck on the fill shapes alone gave none.

make signoff
------------

``make signoff`` at commit ``2958f4e`` ran on the build folder of round 2,
whose stages matched the committed files, so no stage was rebuilt. It gave
SIGNOFF PASS at the partition (30 checks, the record check now included) and
at the top (31), and every own check passed (four-state check, scan shift at
both levels, flat timing, equivalence at both levels, flow check, partition
floorplan check) except the floorplan check at the top:

.. code-block:: text

   SIGNOFF PASS wedge: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS spitfire: 31 passed; not applicable: frozen, rebuilt, faults
   FAIL port registers: 254 registers behind 252 link ports, 13 pairs beyond 100 um, farthest 246.4 um (seed_ready to u_core_reset_in_link.sync$_DFF_P_)
   make signoff: failed: check-floorplan:spitfire:place check-floorplan:spitfire:final

Its first attempt stopped in the top's synthesis: the partition's exported
file list had taken the place of the top's conditional one, which commit
``2958f4e`` mended. It has not been run from a clean checkout.
