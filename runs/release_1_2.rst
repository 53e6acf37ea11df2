Release 1.2
===========

Release 1.2 is commit ``ec4efa1``. It carries release 1.1's function, the
chi-square field at min(chi2 >> 4, 255), now in the sources, and lays out
both levels again from synthesis with the partition at 1.351:1 (1583.04 x
1171.80 um) and the die at 1.534:1 (3636.48 x 2370.06 um). The plan, section
Release 1.2, derives the outlines, and *Release 1.2 floorplan* records the
runs that decided the top's spine and SRAM column.

Release run
-----------

``make signoff`` ran once from a fresh clone of ``ec4efa1`` with an empty
build folder at eight threads (06:10 to 07:23, 73 minutes). It built the partition and
the top to GDS with fill, ran the sign-off command at both levels and the
project's own checks, and ended with

.. code-block:: text

   SIGNOFF PASS wedge: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS spitfire: 31 passed; not applicable: frozen, rebuilt, faults
   make signoff: SIGNOFF PASS at every level; not signed off: open die_area, rc_correlation_nets

``make handoff`` then collected 54 files of both levels in
``build/handoff/``, whose manifests give the final GDS sums below.
``signoff run --release`` passed on the top (31 passed, exit 0) and on the
partition (30 passed, exit 0). A first attempt that also asked for ``--record``
stopped before any check with a configuration error, because the command
writes its record only in a run of its own, so the release runs were
repeated without it. Two whole runs with ``--record`` on the same build,
the partition and then the top, then gave SIGNOFF PASS (29 and 30 passed,
the record check not applicable to a run that writes it) and wrote
``runs/signoff.csv``. *Sign-off report excerpts, release 1.2*
quotes the reports.

The layouts of this run equal those of the main build on which the floorplan
was chosen, byte for byte:

.. list-table::
   :header-rows: 1

   * - file
     - sha256 (first 16 digits)
   * - partition, final DEF
     - ``68ba08a1eae78594``
   * - partition, merged GDS
     - ``63a1fda857ba9c5b``
   * - partition, final GDS with fill
     - ``038154ed250a09a9``
   * - top, final DEF
     - ``3a11814ea0d9e372``
   * - top, merged GDS
     - ``a892c4b16a6d1909``
   * - top, final GDS with fill
     - ``d5a71f3f88037ff2``

Release 1.1 against release 1.2
-------------------------------

Release 1.1's figures come from its own release run (``make signoff`` from
a fresh clone of ``2a97da0``). Its top is the ECO's database. The top's
global-route, correlation and stage-margin figures of release 1.1 are those
of release 1.0.1's top, which the ECO kept, because the ECO has no global
route of its own. Slack is the sign-off command's, in ns. The worst setup
slack of any kind is the command's headline figure. At release 1.2's top it
is an output path in the functional mode (``u_wedge1/scan_out[0]`` to
``scan_out[4]``), and the worst register-to-register path has +0.817 ns.

.. list-table::
   :header-rows: 1

   * - figure
     - partition 1.1
     - partition 1.2
     - top 1.1
     - top 1.2
   * - outline (um)
     - 1614.24 x 1149.12
     - 1583.04 x 1171.80
     - 3698.88 x 2324.70
     - 3636.48 x 2370.06
   * - aspect (band)
     - 1.405 (1.235 to 1.365)
     - 1.351
     - 1.591 (1.520 to 1.680)
     - 1.534
   * - area (mm2)
     - 1.855
     - 1.855
     - 8.599
     - 8.619
   * - utilization, routed (floorplan check)
     - 62.7%
     - 62.6%
     - 61.9%
     - 61.3%
   * - setup, functional, slow
     - +0.524
     - +0.528
     - +0.229
     - +0.817
   * - setup, functional, fast
     - +1.780
     - +1.727
     - +4.723
     - +4.841
   * - setup, shift, slow
     - +11.243
     - +11.150
     - +2.839
     - +2.482
   * - setup, shift, fast
     - +12.402
     - +12.349
     - +5.882
     - +5.715
   * - worst setup of any kind
     - +0.524
     - +0.528
     - +0.229
     - +0.556
   * - hold, functional, fast
     - +0.058
     - +0.022
     - +0.083
     - +0.052
   * - hold, functional, slow
     - +0.220
     - +0.165
     - +0.359
     - +0.286
   * - hold, shift, fast
     - +0.058
     - +0.022
     - +0.083
     - +0.052
   * - hold, shift, slow
     - +0.220
     - +0.165
     - +0.352
     - +0.286
   * - flat die, setup / hold
     -
     -
     - +0.052 / +0.055
     - +0.200 / +0.037
   * - global-route overflow, first route / after repair (tracks)
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 1 / 1
   * - wire length (mm)
     - 2,111.9
     - 2,130.1
     - 1,928.8
     - 1,948.8
   * - synthesized cells
     - 34,996
     - 34,996
     - 16,161
     - 16,292
   * - cell area (um2)
     - 751,918
     - 751,470
     - 462,964
     - 466,170
   * - repair buffers
     - 5,744
     - 5,683
     - 5,120
     - 5,119
   * - power (mW)
     - 30.6
     - 30.2
     - 139.0
     - 137.9
   * - static IR drop, VDD / VSS
     - 0.046% / 0.049%
     - 0.047% / 0.044%
     - 0.236% / 0.156%
     - 0.210% / 0.227%
   * - IR drop of both levels, VDD / VSS
     -
     -
     - 0.28% / 0.21%
     - 0.258% / 0.271%
   * - long nets within 10% of extraction
     - 55.6%
     - 53.3%
     - 56.7%
     - 59.6%
   * - largest slack change of the 200 worst endpoints
     - 0.076
     - 0.085
     - 0.155
     - 0.168
   * - stage margins, setup endpoints failing at sign-off
     - 0 of 13,684
     - 0 of 13,684
     - 0 of 10,507
     - 0 of 10,507
   * - stage margins, largest setup loss from global routing
     - 0.624
     - 0.603
     - 0.736
     - 0.844

Repair buffers are the cells that the flow's repair named as its own
(rebuffer, load_slew, fanout, hold, wire and max_cap), counted in each final
DEF. The partition's power is at the full fit rate, and the top's at the
workload run's activity.

What changed
------------

The partition's timing hardly moved. Its setup slack at the slow corner rose
by 4 ps, and its hold slack at the fast corner fell from +0.058 to +0.022
ns. The worst hold path is the same kind in both releases, a constant
register into the constant SRAM's data input (``u_const_loader.cfg_word[31]``
to ``u_sram_const.u_macro/A_DIN[31]``). The SRAM's hold requirement at the
fast corner takes most of the margin, and the path stays positive at every
corner.

At the top, the register-to-register setup slack rose from +0.229 to +0.817
ns, because the chi-square logic is now synthesized and placed with the rest
rather than patched into a routed database. Release 1.1's worst path ended in
the ECO's logic (``u_best_select0.out_fields[5]``). The worst setup path of any kind
is now a scan output of a partition that the functional mode times to its
port, at +0.556 ns. The top's shift setup fell from +2.839 to +2.482 ns, and
its hold at the fast corner from +0.083 to +0.052 ns, into the table SRAM's
data input. The flat die gained setup (+0.052 to +0.200 ns) and lost hold
(+0.055 to +0.037 ns), whose worst path now lies inside the partitions.

The top's global route is the one figure that got worse. The flow's route
reported one gcell edge one track over its adjusted capacity at its first
global route and one after repair, where release 1.1 had none (*Release 1.2
floorplan*). The router reported free tracks on both edges. The router
finished with no violation.

Own checks
----------

Every own check of ``make signoff`` passed on this run, and the targets
check left the two targets open that ``signoff/pending`` lists.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - floorplan check, both levels after placement and routing
     - 0 failed; partition 1.351:1 and 62.6%, die 1.534:1 and 61.3%, 295.51
       um free beside the SRAM column, port registers at most 84.4 um from
       their pins
   * - flow check, both levels
     - clean
   * - targets check
     - 6 passed, 2 open (``die_area``, ``rc_correlation_nets``), 0 failed
   * - stage margins
     - 0 endpoints failing at sign-off at either level
   * - flat timing
     - clean, setup +0.200 ns and hold +0.037 ns over the die
   * - equivalence of each level's synthesis and layout
     - exit 0 at every step
   * - scan shift, load, capture and unload
     - passed at both levels
   * - four-state reset check
     - 349 cycles, passed
   * - view arcs
     - 264 partition pins and 298 top pins, 0 faults
   * - planted bench faults
     - 6 faults, each caught by every run that it names

Pictures
--------

.. figure:: ../doc/images/spitfire_final.png
   :alt: Routed top of release 1.2
   :width: 100%

   Routed top of release 1.2, from this run's final DEF.

.. figure:: ../doc/images/wedge_final.png
   :alt: Routed partition of release 1.2
   :width: 100%

   Routed partition of release 1.2.

Failed or unchecked
-------------------

- Two targets stay open, each in ``signoff/pending`` with this run's
  figure: the die area (8.619 mm2 against 7.0 mm2) and the long-net RC
  correlation (53.3% and 59.6% against 90%).
- The top stands at 61.3% routed utilization, inside the floorplan check's
  band but under 62%, because its width is set by its wiring (plan, section
  Release 1.2).
- The one track of overflow in the top's global routes was not explained.
- The kit's extra DRC rules were not run on either level (over 10,000
  cells), as in the earlier releases.
- The ECO stage's scripts were not run at this commit. Its targets stop with
  "no change in eco/" while ``eco/`` holds no patch.
