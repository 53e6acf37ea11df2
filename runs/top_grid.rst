Top grid without Metal5
=======================

The top's grid script declared Metal5 straps, 2 um wide at a 37.8 um pitch,
with a connection from Metal5 to TopMetal1. The straps were horizontal, like
the TopMetal1 straps beside them, so they never crossed one and got no via.
The grid generator removed all 122 of them as floating shapes (PDN-0110 and
PDN-0200 in the floorplan log). The script therefore declared a layer that
the layout never had, and the rails reached TopMetal1 through the stacked
vias alone, as they do now.

Fix
---

Commit ``adbc0b7`` takes the Metal5 stripe and its connection out of
``flow/spitfire/grid.tcl``. The plan's section Power grid says how the top's
cells are fed and gives the current per stack.

The floorplan is otherwise unchanged, but the generator now keeps two short
row segments of 10 sites beside the spine's SRAM blockage (``ROW_22_3`` and
``ROW_523_3``), each with one more TopMetal1 strap segment and its stacks,
which the build with the Metal5 straps did not have. We did not trace which
step removed them before. The rows changed the placement, so the whole top
layout differs from release 1.0. The partition is untouched, and its routed
DEF is the same byte for byte.

Before and after
----------------

Both columns are whole sign-off runs of the top: the release 1.0 run
(``make signoff`` from a clean checkout of ``2074a68``) and the run with
``--record`` on the main build of ``adbc0b7`` that wrote ``runs/signoff.csv``
at ``99d60b8``. Stack counts come from ``scripts/grid_currents.py`` on each
run's IR branch currents.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - without Metal5
   * - verdict
     - SIGNOFF PASS, 31 checks
     - SIGNOFF PASS, 30 checks (record not applicable)
   * - static drop, VDD
     - 3.65 mV (0.304%) at ``_22514_``
     - 2.83 mV (0.236%) at ``_22521_``
   * - static drop, VSS
     - 2.32 mV (0.194%)
     - 1.89 mV (0.158%)
   * - rail-to-TopMetal1 stacks, VDD / VSS
     - 1,086 / 1,336
     - 1,096 / 1,336
   * - largest current per stack, VDD / VSS (uA)
     - 75.2 / 49.4
     - 55.9 / 39.7
   * - setup slack, slow corner (ns)
     - +0.425
     - +0.476
   * - hold slack, fast corner (ns)
     - +0.080
     - +0.081
   * - cell area (um2)
     - 463,066
     - 462,630
   * - wire length (m)
     - 1.895
     - 1.914
   * - power (mW)
     - 138.96
     - 139.01
   * - long nets within 10% (flow report)
     - 58.8%
     - 56.7%

The floating straps carried no current, so the drop did not change because
of them. The worst VDD drop sits in both runs at a cell near the south end of
the spine (1,633 and 1,625 um east, 91 um north), and it moved with the
placement: the worst stack current fell from 75.2 to 55.9 uA. The average
VDD drop is 0.61 mV in both runs (0.615 and 0.610 mV in the IR logs).

Not checked
-----------

- The cause of the two row segments that the previous floorplan lacked.
- The project runs no check of its own on the current density of the grid.
  The per-stack figures above and in the plan are read from the IR run.
