Bench work
==========

This round of bench work made both benches draw the same stimulus in every
simulator, added a saturating partition run over full slot rows, added the
missing check of SRAM words after a reset in mid-access, and looked again at
the three surviving mutants. The RTL was not changed.

Same stimulus in every simulator
--------------------------------

Partition random run seed 1 took 2,832 words in the team's simulator and
1,541 in the sign-off simulator, although the bench draws from its own
xorshift generator. We found three causes:

- The sign-off simulator evaluates call arguments last to first, so a call
  with several draws in its arguments (``random_event`` in the partition's
  random runs, the beam position and sector packets at the top) got its values
  in another order.
- At the top, the strip lanes, the seed stream and ``track_ready`` drew from
  one generator in two processes that run in no fixed order on the same link
  edge.
- The top sorts each event's seeds by azimuth, and the simulators order equal
  keys differently. The limits run sends one seed per wedge at each azimuth of
  its full-superstrip events.

Every draw now stands in its own statement, in the order that the sign-off
simulator already used, each top port has its own generator, and seeds of equal
azimuth are ordered by the rest of the word. Both benches print a hash of every
word taken at their inputs. The partition runs and the top's workload, latency
and figure runs are unchanged in the sign-off simulator, so the recorded
figures stand. The partition's power workload (``fit_rate``) gave 31.472 mW
again.

.. list-table::
   :header-rows: 1

   * - run
     - before, team's simulator
     - before, sign-off simulator
     - after, both
   * - partition ``random``, seed 1
     - 2,832 words, 14,605 cycles
     - 1,541 words, 10,692 cycles
     - 1,541 words, 10,692 cycles
   * - partition ``random``, seed 2
     - 2,173 words, 11,019 cycles
     - 1,779 words, 10,164 cycles
     - 1,779 words, 10,164 cycles
   * - partition ``backpressure``
     - 776 words, 6,684 cycles
     - 717 words, 5,981 cycles
     - 717 words, 5,981 cycles
   * - top ``random``, seed 12
     - 91 tracks, 4,108 cycles
     - 91 tracks, 4,137 cycles
     - 91 tracks, 4,116 cycles
   * - top ``backpressure``, seed 8
     - 580 tracks, 4,602 cycles
     - 580 tracks, 4,586 cycles
     - 580 tracks, 4,642 cycles

After the change all twelve runs of each bench print the same word counts,
cycle counts, figures and input hash in both simulators, for example:

.. code-block:: text

   random: 1541 words checked (1501 fits, 30 end words), 5329 strip words sent, 10692 cycles
   input words hash to c22f5639424b4c80

Full slot rows
--------------

The new partition run ``full_slots`` fills every superstrip of every layer with
eight single-strip hits, so each road reads all eight slots on every layer,
which the fit-rate and strip-rate runs never reach. It measures the strip rate
over four full events, the fit rate over 240 roads of four and eight
combinations in changing sectors, and one-combination roads over full slots.
With four combinations the combiner's hit reads and the eight slot reads fill
hit port B.

.. list-table::
   :header-rows: 1

   * - figure
     - specification
     - earlier runs
     - ``full_slots``
   * - cycles per 1,000 strip words
     - at most 1,000
     - 1,000 (``strip_rate``)
     - 1,000
   * - cycles per 1,000 fits, four or more combinations
     - at most 3,000
     - 3,000 (``fit_rate``)
     - 3,000
   * - cycles per one-combination road, changing sectors
     - at most 16
     - 12.0 (``short_road``)
     - 12.0
   * - cycles per one-combination road, held sectors
     - not stated
     - 6.0 (``short_road``)
     - 9.0

The held-sector figure rises to 9 because each road then takes eight slot
reads and one combiner read on port B. The specification's per-road cost
counts "up to 8 cycles of hit reads", which leaves out the combiner's read.
The run checks the stated 16 cycles there, and the wording is left to the
specification's owner.

The partition bench may hold twelve runs, so ``pairing`` and ``abort``, both of
the event protocol, now form the single run ``events``.

To see the new checks fail, we ran ``full_slots`` alone on each of the 150
candidate mutants of the partition's mutant netlist. It failed on 115. The
fit-rate check failed on candidate 69 (3,996 cycles per 1,000 fits) and the
strip-rate check on candidate 110 (1,002 cycles per 1,000 strip words).

SRAM words after a reset in mid-access
--------------------------------------

The specification keeps SRAM contents through a reset, and asserts resets
synchronously so that a write in progress cannot land on a wrong word. No run
read the words back after such a reset.

- Partition run ``reset``: on each of 40 steps the reset lands one cycle later
  in the same traffic. Roads of a stored event load constants and read hits,
  the next strip event is written, and one of the roads' sectors is rewritten
  with its own words. After the reset, roads over a new event that also fills
  superstrip 0 use that sector and sector 0.
- Top run ``reset_core``: on each of 40 steps a core reset lands 12 ns later
  after the header of a table packet that rewrites 24 words with their own
  values, behind a small event whose tracks read the table first. After the
  reset the beam position is set again (it is zero after a core reset), and
  seeds of a sector whose azimuth row passes the azimuth unchanged read word 0
  and every word of the packet.

A write that the reset meets may or may not take place, and no word may
change. A probe of the internal enables in a scratch copy of the benches (not
committed, because a bench may not reach inside the design) showed where the
resets fell:

.. list-table::
   :header-rows: 1

   * - access at the reset
     - steps of 40
   * - constant write
     - 8
   * - constant load (23 of them with a write waiting)
     - 24
   * - hit write
     - 19
   * - road reader slot read
     - 9
   * - combiner hit read
     - 12
   * - table write (top)
     - 16
   * - table read (top)
     - 8

Two planted faults in ``tests/cases`` keep a pending write alive through the
reset with its address cleared, so that it lands on word 0. Applied to a copy
of the RTL, each fails its level's new sweep and passes the earlier reset run:

.. code-block:: text

   bench_const_write_after_reset.patch, partition run reset:
   ERROR at cycle 3649: got fit road 3 capped 0 four 0 d0 fc71 phi 3397 ..., expected fit road 3 capped 0 four 0 d0 f9b0 phi 3397 ...
   bench_table_write_after_reset.patch, top run reset_core:
   BENCH FAIL at 92565.610 ns: got track wedge 0 road 0 capped 0 four 0 d0 f998 phi 00e0 ..., expected track wedge 0 road 0 capped 0 four 0 d0 f5d6 phi 00e0 ...

The two runs grew from 1.5 s to 2.5 s (top) and from 2,381 to 29,650 cycles
(partition). The twelve runs take 12.5 s at the top and 2.1 s at the
partition.

Mutants and coverage
--------------------

``signoff run signoff/LEVEL.toml --only lock,design,bench,coverage,mutants``
at each level, before and after:

.. list-table::
   :header-rows: 1

   * - level
     - mutants, all
     - mutants, control
     - lines
     - branches
     - survivors
   * - partition, before
     - 29 of 30
     - 19 of 20
     - 99.874%
     - 97.987%
     - 13, 108
   * - partition, after
     - 29 of 30
     - 19 of 20
     - 99.874%
     - 97.987%
     - 13, 108
   * - top, before
     - 29 of 30
     - 20 of 20
     - 99.750%
     - 98.312%
     - 9
   * - top, after
     - 29 of 30
     - 20 of 20
     - 99.750%
     - 98.312%
     - 9

The lock check found no locked copies to compare from this work tree. Run from
an export of the branch with the locked copies beside it, it passed at both
levels.

No stimulus at the ports can show the three survivors:

- Partition mutant 13 (``u_road_reader.reading`` never reset). With the
  reader's slot and count registers in reset, its own next-state logic clears
  the flag at the first clock edge of a reset. It differs only for a reset
  with no clock edge, which the partition never sees, since the top asserts
  and releases its reset synchronously and for at least 16 link cycles.
- Partition mutant 108 (a younger road asks for its constant bank only once
  it is the older entry). It changes only timing. Bursts of one to four short
  roads gave the same cycle counts with and without it. Streams of roads of
  four to six combinations, with a new sector on every road, on every third
  road, alternating between two sectors or held, and full-slot streams of four
  and eight combinations, all gave 3,000 cycles per 1,000 fits with and
  without it. It shows with roads of fewer than
  four combinations, for example two-combination roads with a new sector every
  third road (6.0 cycles per road without it, 6.7 with it), and as a road 2
  cycles late in the smoke run. The specification states no figure for these
  cases, so a check would hold the design to its own timing rather than to the
  specification.
- Top mutant 9 (the aborted bit of wedges 0 to 2 left out of the end word).
  The aborted flag of a wedge's end word follows only from the begin, end and
  abort words, which every wedge receives together, and a core reset resets all
  wedges. The four aborted bits are therefore equal whatever the pins do.

Partition layout checks
-----------------------

For the design review table we ran the grid, macros, power and IR checks of
the partition on the routed layout of the main build folder, copied into this
work's build folder (``signoff run signoff/wedge.toml --only
grid,macros,power,ir``). All four passed in 3 minutes. Power on the
``fit_rate`` workload was 31.47 mW, as recorded before.

.. code-block:: text

   PASS  grid         7 of 7 items passed, 28 s
   PASS  macros       11 of 11 items passed, 30 s
   PASS  power        3 of 3 items passed, 129 s
   PASS  ir           2 of 2 items passed, 190 s
           drop/VDD 0.044417 % (at most 1.5), 0.533 mV
           drop/VSS 0.0515 % (at most 1.5), 0.618 mV

The main build folder holds no finished top layout, so the top's checks were not
run again.

Not covered
-----------

- The sweeps rewrite words with their own values, so a write that the reset
  stops is not told apart from one that completes. They catch a write to a
  wrong word or with wrong data.
- After a reset every hit buffer is empty, so a stray hit write into a slot
  that the next event writes first cannot be seen at the ports.
- The planted faults had no make target then. They were applied by hand to
  a copy of the RTL. Since release 1.2, ``make bench-faults`` applies each
  to a copy and runs the runs that it names.
- Gate-level simulation was not run.

Core reset window and track port rate
-------------------------------------

The link receivers now take a registered copy of the core reset, and the
track FIFO issues reads from registers alone against four holding places. No
run checked either at the ports: the window in which a port may still take a
word after ``core_rst_n`` falls, and one track word per link cycle
(Spitfire-SVT specification, sections Resets, link_rx and track_fifo). Both
checks went into existing runs, so the top bench keeps its twelve runs.

- ``reset_core`` gains 8 core resets during which every strip lane and the
  seed stream offer a fresh word, outside any event, after every transfer
  from 12 link cycles before the fall until the release. The fall moves
  across the link period from step to step.
- The ready pins are now checked on every link edge of a reset, not only
  taken words, and each reset has its own window. The specification's
  figures (3 link edges after ``link_rst_n`` falls, 4 after ``core_rst_n``)
  include one edge for a synchronizer whose first stage resolves late, as its
  minimum reset length does. A simulation without delays never shows that
  edge, so the bench allows 2 and 3 edges. The link window was 3 before.
- ``backpressure`` ends with one event of 63 one-combination roads per wedge
  (253 words at the track port) sent while ``track_ready`` is low. The raise
  waits at least 300 link cycles, and 120 after the last seed, so that every
  word stands in the FIFO and its holding places. ``track_valid`` must then
  be high on every link cycle until all 253 words have left.

Every step of the sweep took words on the first three link edges of the reset
and none later, and the drain took one word per link cycle:

.. code-block:: text

   core reset window step 0: words taken on link edges 0 to 7 of the reset: 5 5 5 5 0 0 0 0
   drain: track_ready low for 544 link cycles, 253 words waiting
   drain: 253 words left on 253 link cycles

Two planted faults in ``tests/cases``, applied by hand to a copy of the RTL,
pass all twelve runs of the bench before this work and fail one run each
after it:

.. list-table::
   :header-rows: 1

   * - fault
     - bench before
     - bench after
   * - ``bench_ready_ungated_by_flush.patch``: ready without its flush gate
     - 12 of 12 pass
     - ``reset_core`` fails, ready high on link edge 4 of a core reset
   * - ``bench_track_three_places.patch``: reads against three holding places
     - 12 of 12 pass
     - ``backpressure`` fails, 253 words on 337 link cycles

.. code-block:: text

   bench_ready_ungated_by_flush.patch, run reset_core:
   BENCH FAIL at 13652.866 ns: strip0_ready high on link edge 4 of a core reset
   bench_track_three_places.patch, run backpressure:
   BENCH FAIL at 49116.400 ns: track_valid low on link cycle 4 of the drain, with 250 words still to leave

The first failure of the ungated receiver comes from an earlier mid-traffic
reset, where no word was offered but ready was high. In a scratch copy of the
bench that checks taken words only (not committed), the same fault first
failed in step 0 of the new sweep, with a word taken on link edge 4 at all
five ports (``5 5 5 5 5 0 0 0``).

.. list-table::
   :header-rows: 1

   * - run
     - before
     - after
   * - ``reset_core``
     - 1,351 tracks, 17,853 cycles
     - 1,376 tracks, 19,052 cycles
   * - ``backpressure``
     - 580 tracks, 4,642 cycles
     - 832 tracks, 6,503 cycles
   * - all twelve runs, simulator CPU time
     - 10.5 s
     - 10.7 s

The other ten runs print the same counts and input hash as before. All twelve
runs print the same counts, cycles, input hash, window and drain lines in both
simulators. ``signoff run signoff/spitfire.toml --only
lock,design,bench,coverage,mutants`` passed before and after with the same
figures: lines 99.751%, branches 98.309%, mutants 29 of 30 and 20 of 20 in
control, survivor 9 as before. The lock check found nothing to compare from
this work tree.

Not covered:

- The hold lasts 544 link cycles rather than about 300. The chip took the 254
  seed words in 424 link cycles on these roads, so a 300-cycle hold would
  fill well under the whole FIFO.
- The windows rest on the reading above. The specification explains its
  figures by the synchronizer, the receiver's copy and the ready register.
  With the flush gate the ready register adds no edge, and a receiver without
  the gate takes exactly 4 edges after ``core_rst_n`` falls without delays,
  which the figure read literally would allow. The wording is left to the
  specification's owner.
- The drain checks the rate of words already in the FIFO, not while it
  refills. The planted faults had no make target then (``make bench-faults``
  runs them since release 1.2), and gate-level simulation was not run.

Gate-level runs of the ready checks
-----------------------------------

The whole top sign-off run on the main build of ``6a7f238`` was the first to
run these checks on netlists. Its gate-level simulation failed ``reset_both``
(seed 7) on the synthesized and the routed netlist, from the all-ones start
and from one random start, with ready high on link edge 3 (synthesized) and
link edge 1 (routed) "after a reset pin rose". That run starts from an
arbitrary state with both reset pins high and only then gives its first reset
of full length. The ready checks of the input ports counted those first link
edges as the edges after a release, and judged registers that no reset had
cleared yet; RTL simulation starts them at zero and never showed it. The track
port's checks already waited for the first full reset.

The input ports' ready checks now wait for it too (``e2bda9d``). On the same
netlists, ``signoff run signoff/spitfire.toml --only bench,gatesim`` then gave
16 of 16 and 24 of 24. With ``bench_ready_ungated_by_flush.patch`` applied to
a scratch copy, the bench still failed ``reset_core`` (seed 5) as before:
"strip0_ready high on link edge 4 of a core reset" at 13652.866 ns.

Scan capture and the scan_en multicycle
---------------------------------------

The top's constraints give the path from the ``scan_en`` port into each
partition's ``scan_en`` pin a setup multicycle of 5 core cycles (hold 4). Its
reason is the tester protocol of the specification (Spitfire-SVT
specification, section Clocks and modes): ``scan_en`` changes only while both
clocks are stopped, and the next clock edge comes at least one shift period
later. Until now the scan bench held ``scan_en`` at 1 and only flushed the
chains, so nothing exercised the protocol or a capture.

The bench keeps its flush and then runs 32 rounds of load, capture and
unload through the routed netlist of the level (the top with the four
partitions' routed netlist):

- The flush leaves its last random bits in every chain as the first load, and
  each unload shifts in the next load.
- The clocks stop low after a falling edge. ``scan_en`` falls 20 ns later, and
  the capture pulse on both clocks rises 40 ns after that, with
  ``test_mode`` at 1 and the resets inactive. ``scan_en`` rises 20 ns after the
  pulse ends, and the first unload edge comes 40 ns later.
- 1 ns before the capture edge the bench samples every chain flop's D and Q
  pins and its clock pin, and it samples the clock pin again in the middle of
  the pulse. A flop whose clock pulsed must unload its D, and
  one whose clock was gated off must unload its Q. X must match X. A flop with
  an unknown clock in the pulse fails its chain.
- An assertion watches ``scan_en`` where the multicycle applies (each
  ``u_wedgeN`` pin at the top, the port at the partition). Every change must
  come at least 39.0625 ns (5 core cycles) before the next core_clk edge, with
  both clocks low and no edge of either in the last core cycle.

``scripts/scan_flops.tcl`` writes the flop list of every chain into the
build folder from the chain lists of the stitching, with the top's chains
4w to 4w+3 taken from the partition's list under ``u_wedge<w>``. The
flop list is not committed.

.. list-table::
   :header-rows: 1

   * - figure (32 captures, seed 1)
     - partition
     - top
   * - flops in the chains
     - 6,082
     - 28,946
   * - flops clocked in at least one capture
     - 4,200
     - 21,770
   * - of them, taking a D that differed from Q
     - 3,362
     - 17,631
   * - flop captures clocked, gated off
     - 57,538 and 137,086
     - 306,159 and 620,113
   * - X bits expected and unloaded as X
     - 172
     - 408
   * - flops with an unknown clock
     - 0
     - 0
   * - closest ``scan_en`` change before a core_clk edge, after any edge
     - 40.0 ns, 20.0 ns
     - 40.0 ns, 20.0 ns

The X bits all come in the first eight captures: rounds 0, 1 and 3 at the
partition (44, 64 and 64) and rounds 0, 1 and 7 at the top (152, 192 and 64).
We did not trace them to their flops.

.. code-block:: text

   SCAN SHIFT PASS: 20 chains, 4244 shift cycles, longest chain 2090
   capture: 21770 of 28946 flops clocked in at least one capture, 17631 of them taking a D that differed from Q
   SCAN CAPTURE PASS: 32 captures of 28946 flops, 306159 clocked, 620113 gated off, 0 with an unknown clock, 408 X bits
   SCAN PROTOCOL PASS: 64 changes of scan_en at 4 pins, at least 40.0000 ns before the next core_clk edge and 20.0000 ns after the last clock edge

The flush gives the same chain lines and pass line as before. Wall-clock
times on 4 threads:

.. list-table::
   :header-rows: 1

   * - make target
     - before
     - after
   * - ``LEVEL=wedge scan-shift``
     - 1.6 s
     - 5.8 s
   * - ``LEVEL=spitfire scan-shift``
     - 2.4 s
     - 24.1 s
   * - ``LEVEL=wedge scan-shift-selftest``
     - 1.7 s
     - 31.9 s
   * - ``LEVEL=spitfire scan-shift-selftest``
     - 4.3 s
     - 111.6 s

Bad inputs
~~~~~~~~~~

Each case in ``tests/cases/scan`` now names the three verdicts that it must
give, and the selftest fails on any other outcome. A case is either a sed
script for the netlist or a file of plusargs for the bench. Both levels gave:

.. list-table::
   :header-rows: 1

   * - case
     - partition
     - top
   * - ``scan_enable_high.sed``: first scan flop's SCE tied high
     - capture fails 1 of 4 chains
     - capture fails 1 of 20 chains
   * - ``scan_en_gap_short.f``: clock edge 35 ns after each change
     - protocol fails, 64 violations
     - protocol fails, 256 violations
   * - ``scan_en_lead_short.f``: change 4 ns after the falling edge
     - protocol fails, 64 violations
     - protocol fails, 256 violations
   * - ``scan_enable_lost.sed`` (as before)
     - flush fails 1 of 4, capture 3 of 4
     - flush fails 1 of 20, capture 1 of 20
   * - ``scan_input_tied.sed`` (as before)
     - flush fails 1 of 4, capture 1 of 4
     - flush fails 1 of 20, capture 1 of 20

The tied-high enable passes the flush and shows in the capture of the tied
flop alone, in 19 of 32 captures at the partition and 15 of 32 at the top.
In the other rounds its scan input happened to equal its D. In the partition
the lost enable also leaves flops of fit lane 0 with an unknown clock (its
``hit_operand`` bits among them), so two more chains fail.

.. code-block:: text

   capture 0 chain 0 position 1019: scan_out 0, expected 1 (D 1, Q 0, clock 0 then 1)
   scan_en protocol: u_wedge0.scan_en changed 35.0000 ns before the core_clk edge at 169975.0000 ns, needs 39.0625
   scan_en protocol: u_wedge0.scan_en changed at 169924.0000 ns, 4.0000 ns after a clock edge, needs both clocks low for 7.8125

Not covered
~~~~~~~~~~~

- The simulation has no delays. It checks the protocol at the pins and the
  capture itself, not the delay of the ``scan_en`` path, which the top's
  timing with the multicycle covers.
- The bench reads "both clocks stopped" as both clocks low with no edge in
  the last core cycle. The specification states no such window.
- A flop behind a clock gate whose enable stays low after random loads is
  never clocked. 1,882 partition flops and 7,176 at the top were gated off in
  all 32 captures, so their D paths are unchecked. Their Q checks the chain
  order only.
- Both clocks come from one bench clock, in phase, and every capture pulses
  both. A capture on one clock alone was not run.
