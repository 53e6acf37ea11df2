Spitfire-SVT interface
======================

This note lists what is seen at the ports and in the configuration registers of
the chip (``spitfire``) and of its partition (``wedge``). Word formats, event
rules and arithmetic are in the specification (Spitfire-SVT specification,
sections Word formats and Event protocol). Release 1.1 changes the scale of
the track word's chi-square field (see Release 1.1).

Every stream is valid/ready. A word transfers on a rising edge of its clock
when valid and ready are both high. A sender holds valid and data until the
transfer. Ready may change at any time.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - port
     - width
     - dir
     - clock
     - function
   * - ``strip0_data`` to ``strip3_data``
     - 32
     - in
     - link_clk
     - strip lanes 0 to 3
   * - ``strip0_valid`` to ``strip3_valid``
     - 1
     - in
     - link_clk
     -
   * - ``strip0_ready`` to ``strip3_ready``
     - 1
     - out
     - link_clk
     -
   * - ``seed_data``
     - 48
     - in
     - link_clk
     - seeds, event words and configuration
   * - ``seed_valid``
     - 1
     - in
     - link_clk
     -
   * - ``seed_ready``
     - 1
     - out
     - link_clk
     -
   * - ``track_data``
     - 64
     - out
     - link_clk
     - tracks and end-of-event words
   * - ``track_valid``
     - 1
     - out
     - link_clk
     -
   * - ``track_ready``
     - 1
     - in
     - link_clk
     -
   * - ``core_clk``, ``link_clk``
     - 1
     - in
     -
     - clocks
   * - ``core_rst_n``, ``link_rst_n``
     - 1
     - in
     -
     - resets, active low, at least 16 link cycles long
   * - ``scan_en``, ``test_mode``
     - 1
     - in
     -
     - scan shift enable, test mode (reset bypass)
   * - ``scan_in``
     - 20
     - in
     - both
     - chains: 0 to 15 partitions, 16 to 18 top core, 19 top link
   * - ``scan_out``
     - 20
     - out
     - both
     - as ``scan_in``

Pin order
~~~~~~~~~

All top pins are on the south edge. The link pins follow the adjacent link
block's lane order, west to east: strip0, strip1, strip2, strip3, seed, track.
Within a stream the order is data from bit 0 upward, then valid, then ready.
Clock, reset and test pins follow the track pins: ``core_clk``, ``link_clk``,
``core_rst_n``, ``link_rst_n``, ``test_mode``, ``scan_en``, then ``scan_in``
and ``scan_out`` interleaved by chain.

Partition ports
---------------

.. list-table::
   :header-rows: 1

   * - port
     - width
     - dir
     - function
   * - ``core_clk``
     - 1
     - in
     - clock
   * - ``rst_n``
     - 1
     - in
     - core reset, asserted and released synchronously by the top
   * - ``strip_data``, ``strip_valid``, ``strip_ready``
     - 32, 1, 1
     - in, in, out
     - strip words of one lane, with the abort word (kind 11, [0] link reset,
       [1] joined to an earlier reset's seed abort)
   * - ``seed_data``, ``seed_valid``, ``seed_ready``
     - 48, 1, 1
     - in, in, out
     - seeds, begin, end and abort words (abort [0] link reset)
   * - ``cfg_valid``, ``cfg_ready``
     - 1, 1
     - in, out
     - configuration write
   * - ``cfg_addr``
     - 10
     - in
     - see the partition's configuration map
   * - ``cfg_data``
     - 64
     - in
     - write data
   * - ``fit_data``
     - 90
     - out
     - fits, empty-road and end words
   * - ``fit_last``, ``fit_valid``
     - 1, 1
     - out
     -
   * - ``fit_ready``
     - 1
     - in
     -
   * - ``scan_en``
     - 1
     - in
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - 4, 4
     - in, out
     - scan chains

Every partition port is registered at the partition edge, except that
``fit_ready`` goes straight into the load logic of the fit port register,
because a registered ready would break the handshake. The partition's pins
face the spine: the east edge in the R0 frame.

Partition configuration map
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - ``cfg_addr``
     - register
     - data
     - reset
   * - 0 to 511
     - constant SRAM word ``cfg_addr[8:0]``
     - ``cfg_data[63:0]``
     - kept (SRAM)
   * - 512 + 3L
     - intercept b_L of layer L (0 to 4)
     - ``cfg_data[15:0]``, signed
     - 0
   * - 512 + 3L + 1
     - slope k_L
     - ``cfg_data[15:0]``, signed
     - 0
   * - 512 + 3L + 2
     - half-width w_L
     - ``cfg_data[15:0]``
     - 0

A write to 527 or above is accepted and ignored. The port takes at most one
write every two cycles, and a constant write also waits while a constant load
is running. The top's cfg_decode
maps target 1 at address a to ``cfg_addr = 512 + a``, and target 0 to
``cfg_addr = a``.

Top configuration registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - target
     - register
     - reset
   * - 2
     - sine/cosine table, 256 words {sin, cos}
     - kept (SRAM)
   * - 3
     - beam position {x_b, y_b}
     - 0
   * - 4
     - lane map, lane i's wedge at bits [2i+1:2i]
     - ``8'b11_10_01_00`` (lane i to wedge i)

Shared resources
----------------

Where two requests can meet on one address or resource, the outcome is fixed
as follows.

.. list-table::
   :header-rows: 1

   * - resource
     - requests
     - outcome
   * - hit SRAM, ports A and B
     - the cluster unit writes one buffer while the road reader or combiner
       reads the other
     - never the same address: port A writes only a filling buffer and port B
       reads only a stored or read buffer
   * - hit SRAM port B
     - combiner hit read against road reader slot read in the same cycle
     - the combiner goes first, the road reader waits a cycle
   * - constant SRAM
     - loader read against configuration write
     - no overlap: a packet is applied only after every earlier seed has left
       beam correction, so the loader is idle; the write also invalidates both
       constant banks
   * - table SRAM
     - beam-correction read against configuration write
     - no overlap, for the same reason
   * - track FIFO
     - write when full, read when empty
     - a write waits (back-pressure to the wedges), a read is not issued
   * - track arbiter
     - several wedges with a track in the same cycle
     - round robin, starting after the wedge served last
   * - track arbiter
     - a wedge's end word while other wedges still send tracks of that event
     - that wedge waits; the end-of-event track word follows the last of the
       four end words
   * - seed stream
     - a broadcast word while one wedge's seed port is full
     - the word waits until all four have taken it, in any order
   * - lane map
     - a map write while lanes are at different points of their events
     - all lanes switch together after a cycle that leaves every lane between
       events; a lane between events waits for the others unless a lane inside
       an event is stalled by its wedge
   * - seed stream
     - a complete configuration packet while seeds are in flight
     - the packet waits, later words wait behind it

Release 1.1
-----------

Release 1.1 changes one field at the ports, the chi-square of a track word
(``track_data[7:0]``, kind 00). It carries min(chi2 >> 4, 255) in place of
min(chi2 >> 8, 255), where chi2 is the 32-bit chi-square of the fit kept for
the road. Code 255 stands for 4,080 or more. The kept fit is still chosen on
the full 32-bit chi-square, not on the code. All other fields of the track
word, the end-of-event track word and every other port are those of release
1.0.1. Release 1.2 keeps release 1.1's ports and fields unchanged.

.. list-table::
   :header-rows: 1

   * - chi-square
     - code, release 1.1
     - code, release 1.0.1
   * - 0 to 15
     - 0
     - 0
   * - 16
     - 1
     - 0
   * - 2,047
     - 127
     - 7
   * - 2,048
     - 128
     - 8
   * - 4,079
     - 254
     - 15
   * - 4,080
     - 255
     - 15
   * - 4,081 to 65,279
     - 255
     - 15 to 254
   * - 65,280 to 3,221,225,472
     - 255
     - 255

The largest chi-square that a fit can give is 3 x 32768^2 = 3,221,225,472,
with all three residuals at -32768.

Chi-square is the sum of three squared residuals, and no sum of three squares
has the form 4^a(8b + 7) (Legendre's three-square theorem). Such values,
among them 15, 2,047, 4,079 and 4,080, never come out of a fit lane. A test
that needs them drives the fit port of the best-select unit directly.
