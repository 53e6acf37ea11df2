Spitfire-SVT integration notes
==============================

Spitfire-SVT is delivered as one hard block, ``spitfire``, on IHP SG13G2. It
contains four hardened partitions (``wedge``, instances ``u_wedge0`` to
``u_wedge3``) and a spine of top logic between them that holds the link
interface, the crossings and three SRAMs. The die is 3712.80 x 2362.50 um and
each partition 1618.08 x 1156.68 um. Every signal pin is on the
south edge, and the supply is taken from TopMetal2.

Ports, word formats and the reset rules are given in the specification
(Spitfire-SVT specification) and the interface notes (Spitfire-SVT interface).
These notes cover what chip integration needs beyond them.

Hand-off views
--------------

``make LEVEL=wedge all`` and ``make LEVEL=spitfire all`` build each level to
GDS and its abstract views. The top builds the partition's views first when
they are missing. Each level writes its views under ``build/<level>/``.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - target
     - notes
   * - GDS
     - ``final.gds``
     - ``finish``
     - final DEF merged with the cell and SRAM layouts, and at the top with the partition GDS
   * - LEF
     - ``<level>.lef``
     - ``abstract``
     - pins, and obstructions over every layer that the level occupies
   * - Liberty
     - ``<level>_slow.lib``, ``<level>_typ.lib``, ``<level>_fast.lib``
     - ``abstract``
     - one corner a session, functional mode, propagated clocks
   * - netlist
     - ``final.v``
     - ``finish``
     - after routing, with scan, buffers, diodes and clock tree
   * - SPEF
     - ``final.spef``, ``final_slow.spef``, ``final_fast.spef``
     - ``finish``
     - nominal extraction, and copies with capacitance x1.12 (slow) and x0.88 (fast)
   * - SDC
     - ``final.sdc``
     - ``finish``
     - functional constraints as the flow applied them after the clock tree

Note the following about these views:

- The timing views are written from the functional constraints without their
  input drivers, with the SPEF of the same corner. The typical view uses the
  nominal SPEF. They hold ``scan_en`` low, so ``scan_en`` has no timing arc.
- ``final.sdc`` is the flow's copy, in which ``scan_en`` and the scan inputs
  are freed for hold repair. The mode constraints for sign-off are
  ``constraints/<level>_func.sdc`` and ``constraints/<level>_shift.sdc``.
- The top's own LEF and Liberty are not built yet.

Partitions in the top
---------------------

The partitions stand in two columns on either side of the spine. The east
column is mirrored, so that every partition has its pins on the edge that
faces the spine.

.. list-table::
   :header-rows: 1

   * - instance
     - position
     - origin (um)
     - orientation
   * - ``u_wedge0``
     - south-west
     - 10.08, 11.34
     - R0
   * - ``u_wedge1``
     - north-west
     - 10.08, 1234.60
     - R0
   * - ``u_wedge2``
     - south-east
     - 2125.44, 11.34
     - MY
   * - ``u_wedge3``
     - north-east
     - 2125.44, 1234.60
     - MY

We join the partitions to the top as follows:

- The channel between the two partitions of a column is 25.00 um. It holds no
  cells, and Metal5 and TopMetal1 are closed in it. A keep-out of 5.04 um runs
  along the partition edges that face the spine.
- The partition abstract blocks Metal1 to TopMetal1 over its whole outline,
  so no top signal crosses a partition. Top signals use Metal2 to TopMetal1.
- Partition signal pins are on Metal3, on every ninth track (3.78 um). From
  north to south in the R0 frame they are grouped as strips, seeds, clock,
  reset and test, configuration, and fits.
- The partition's supply pins are its TopMetal1 straps (2.2 um wide at a 50
  um pitch over the full height). TopMetal2 carries supply only. Its straps
  (14 um wide at a 100 um pitch) run over the whole core, partitions included,
  and join the partition straps by vias alone. They are also the die's supply
  pins, where the bumps land.
- The IR-drop limit of 3% is shared out as 1.5% in the partition and 1.5% in
  the top.

Port budgets
------------

Every partition port is registered at the partition edge, except
``fit_ready``, which goes straight into the load logic of the fit port
register. The partition's constraints give 5.0 ns of each 7.8125 ns core
cycle to the top, and the top must meet those budgets on its side of every
partition port.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay, max / min (ns)
     - output delay, max / min (ns)
     - driver, load
   * - partition ports, functional
     - ``core_clk``
     - 5.0 / 0.2
     - 5.0 / 0.0
     - ``sg13g2_buf_4``, 10 fF
   * - partition ports, shift
     - ``core_clk``
     - 25.6 / 0.2
     - 25.6 / 0.0
     - ``sg13g2_buf_4``, 10 fF
   * - chip link ports, functional
     - ``link_clk``
     - 5.0 / 0.0
     - 5.6 / 0.0
     - ``sg13g2_buf_2``, 20 fF
   * - chip scan ports, shift
     - own chain's clock
     - 10.0 / 0.0
     - 10.0 / 0.0
     - ``sg13g2_buf_2``, 20 fF

Budgets count from the mean clock arrival at the registers once the clock
tree is built. The chip scan outputs also carry the 5.6 ns output budget in
functional mode.

Antenna diodes
--------------

Top nets run several hundred microns to the partition pins, some of them up
the 15 um gap between the spine's SRAM column and the east partitions. Every
connected partition input therefore has an ``sg13g2_antennanp`` diode beside
its pin inside the partition (149), and the abstract
declares diffusion on those pins. The top also places a diode on the net of
every partition input just outside the keep-out (656). The 15
reserved input bits of each partition are not read inside, so their 60 pins
carry no antenna area in the abstract.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - pin
     - functional
     - shift
     - drives
   * - ``core_clk``
     - 7.8125 ns
     - 40 ns
     - the partitions' ``core_clk`` pins and all top logic behind the crossings
   * - ``link_clk``
     - 12.5 ns
     - 40 ns
     - link pins, input crossings (write side), track FIFO (read side)

The clocks are asynchronous to each other and have no generated clocks. Each
partition builds its own tree behind its ``core_clk`` pin, with leaf
registers at 2.14 to 2.31 ns from the chip's ``core_clk`` pin at the slow
corner in flat timing, against 2.34 to 2.48 ns for the top's own registers.
The partition's timing views carry its own latency.

``core_rst_n`` and ``link_rst_n`` are active low and asynchronous at the pins.
Each enters a reset synchronizer in its own domain and another in the other
domain. The paths from the pins to the first synchronizer stages are bounded
at 7.8 ns, and their hold is not checked. The partitions' ``rst_n`` comes from
the top's core reset synchronizer, which is placed at mid-height of the spine
so that it reaches all four partitions within one core cycle. ``test_mode``
high hands reset to the pins past the synchronizers. In shift mode the tester
must hold both reset pins high. The minimum reset length is given in the
specification (Spitfire-SVT specification, section Resets).

Scan
----

The chip has 20 mux-D scan chains, each within one clock domain. Scan ports 0
to 15 are joined in order to the partitions' chains (wedge w on ports 4w to
4w + 3). ``scan_en`` has its own buffer tree, and ``test_mode`` is high
during shift.

.. list-table::
   :header-rows: 1

   * - scan ports
     - chains
     - clock
     - flops per chain
   * - 0 to 15
     - partition chains, four per partition
     - ``core_clk``
     - 1,520 to 1,521
   * - 16 to 18
     - top core chains
     - ``core_clk``
     - 842, 843, 843
   * - 19
     - top link chain
     - ``link_clk``
     - 2,085

In functional mode the scan inputs must be held at 0, as the functional
constraints assume.

Pin order
---------

The pin order is the one in the interface notes (Spitfire-SVT interface,
section Pin order), west to east along the south edge. The 298 signal pins
stand within the spine from x = 1633.92 um to 2078.88 um at a pitch of about
1.5 um, on Metal2 and Metal4 in turn. The floorplan check found none of them
out of order.

Open items
----------

Both levels pass the whole sign-off (first full pass, round 2). These items of
the specification stay open and are listed for sign-off:

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - cause
   * - ``die_area``
     - 8.77 mm2 against the 7.0 mm2 allocation
     - each partition synthesizes to about 35,300 cells against the 28,000
       planned, and the four partitions alone take 7.49 mm2
   * - ``floorplan_spitfire_port_registers``
     - 13 port-register pairs beyond 100 um from their pins, the farthest 246.4
       um, against 100 um
     - the ready outputs of ``strip2``, ``strip3`` and ``seed`` are gated by
       one shared copy of the core reset, and ``track_ready`` loads all 64
       track output registers and the FIFO read logic
   * - ``global_route_overflow_spitfire``
     - 7,129 tracks of overflow in 3,317 global-route cells of the spine
     - the spine is too narrow for the link FIFOs' wiring to the partitions;
       detailed routing clears it
   * - ``rc_correlation_nets``
     - 54% of nets over 100 um within 10% of extraction against 90%
     - global routes differ from the detailed routes in layer and detour,
       which per-layer values cannot correct
   * - ``rc_correlation_endpoints``
     - 0.46 ns at the top against 0.25 ns
     - as above
