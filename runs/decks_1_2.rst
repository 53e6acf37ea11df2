Extra DRC rules and strict antenna deck on release 1.2
======================================================

Release 1.2 was signed off without two of the kit's decks. The sign-off
configurations leave out the extra DRC rules at this die size. The sign-off
command's antenna check does not see every antenna across a partition's
edge, and the kit's own antenna deck counts a diode for the whole net even
where only a higher metal joins it to the gate. We ran both on release 1.2's
final GDS of the partition and the top, so that any marker is known before
release 1.3. Nothing in the flow was changed.

Layouts and commands
--------------------

The layouts are the filled GDS files of the release build, whose SHA-256
begin with ``038154ed250a09a9`` (partition) and ``d5a71f3f88037ff2`` (top),
as in *Release 1.2*. They were copied with their DEF, synthesized netlist and
the partition's abstract views into a build folder of their own, ``$DECKS``
below. ``make decks-extra`` runs both decks on a level:

- The extra rules run through the level's configuration variant
  (``signoff/variants/wedge_extra_rules.toml`` or
  ``spitfire_extra_rules.toml``) as ``signoff run ... --only drc -j 1`` with
  an output folder of their own. The target requires the command's DRC check
  to pass, and lists the markers of its report databases by rule and place.
- The strict antenna deck is a copy of the kit's ``antenna.drc`` that is
  made at run time in the build folder with the edit that the sign-off
  command's notes give (closing, section ihp-sg13g2). It counts a layer's
  metal against the gate unless a diffusion of more than 0.16 um2 has joined
  the net at or below that layer, and checks every net against the limits
  without a diode.
  The target runs it with its ratio limits halved, so that it also reports
  the nets nearest to them, and judges each ratio against the kit's own
  limits (200 for metal). A marker at or over a limit fails unless
  ``signoff/decks_allowed.toml`` lists it with its reason. That list is empty.

The first runs were started by hand, before the make target existed, with
the same commands and the antenna deck at the kit's limits. Each deck was
then run again through the target. All runs shared four cores of a machine
on which other jobs were running, so the times are longer than on an idle
one.

.. code-block:: sh

   signoff run signoff/variants/wedge_extra_rules.toml -D build=$DECKS --only drc -j 1 --out $DECKS/signoff-extra/wedge
   signoff run signoff/variants/spitfire_extra_rules.toml -D build=$DECKS --only drc -j 1 --out $DECKS/signoff-extra/spitfire
   klayout -b -r $DECKS/antenna/strict.drc -rd input=$DECKS/wedge/final.gds -rd topcell=wedge \
       -rd report=$DECKS/antenna/wedge/antenna.lyrdb -rd threads=1     # and spitfire
   make -j 2 -k decks-extra LEVEL=wedge BUILD=$DECKS
   make decks-extra-rules LEVEL=spitfire BUILD=$DECKS
   make decks-antenna LEVEL=spitfire BUILD=$DECKS

.. list-table::
   :header-rows: 1

   * - run
     - level
     - wall time
     - peak memory
     - result
   * - extra rules, by hand
     - partition
     - 57 min (DRC check 3,433 s, extra deck 2,677 s)
     - 5.2 GB
     - DRC passed, 862 rules, no marker
   * - extra rules, ``make -j 2 -k decks-extra``
     - partition
     - 64 min for both decks (DRC check 3,817 s, extra deck 2,943 s)
     - 5.2 GB
     - DRC passed, 862 rules, no marker
   * - extra rules, by hand
     - top
     - stopped after 45 min
     - 25.5 GB when ended
     - none, the deck was ended by the kernel for lack of memory
   * - extra rules, ``make decks-extra-rules``
     - top
     - stopped after 2 h 11 min (extra deck 1 h 40 min)
     - 23.6 GB seen
     - none, the extra deck had not finished
   * - extra deck alone, hierarchical mode, by hand
     - top
     - stopped after 1 h 43 min
     - 3.2 GB
     - none, the deck had not finished
   * - strict antenna deck at the kit's limits, by hand
     - partition
     - 11 min 38 s
     - 2.3 GB
     - no marker
   * - strict antenna deck at the kit's limits, by hand
     - top
     - 20 min 25 s
     - 3.2 GB
     - no marker
   * - strict antenna deck at half the limits, ``make -j 2 -k decks-extra``
     - partition
     - 11 min 42 s
     - 2.2 GB
     - no marker at or over 200, 161 nets from 100 up, worst 199.6
   * - strict antenna deck at half the limits, ``make decks-antenna``
     - top
     - 22 min 26 s
     - 3.2 GB
     - no marker at or over 200, 694 nets from 100 up, worst 199.8

Earlier runs of the antenna target, at the kit's limits and then at half of
them with an earlier summary, took 671 and 642 s on the partition and 1,159
and 1,217 s on the top, with the same markers.

Extra DRC rules
---------------

The partition's run through the target printed

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3817 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_2P_512x16_c2_bm_bist (the kit's)
           note: density was not checked
   extra-rules wedge: 0 markers on 0 nets or places, 862 rules in the report
   PASS extra-rules wedge: no markers

and the extra deck's own log ended with ``Number of DRC errors for maximum
rule set: 0``, as in the run by hand. This repeats the result of *Partition
DRC with the kit's extra rules* on release 1.2's partition.

The top's first run ran the extra rules flat on the whole die in one
process, which grew past 25 GB in 38 minutes. The kernel then ended it for
lack of memory while other jobs on the machine held the rest
(``Out of memory: Killed process 7873 (klayout.bin) ... anon-rss:25505092kB``),
and we stopped the sign-off run, which had gone on to the other decks. The
second run, through the make target, was started at once with its process
marked as the first to end if memory ran out again.

The second run checked wells (7 min) and density (21 min), with no marker in
either, and started the extra deck at 11:34. That deck writes its log and
report only when it ends, so how far it got cannot be read. After 1 h 40 min
it held 23 GB and had not finished. We stopped it and the sign-off run by
their processes at 13:14, when the time set aside for these runs was up,
and the target then failed as it should on a run that did not finish:

.. code-block:: text

   FAIL extra-rules spitfire: the run did not finish ('^(PASS|FAIL) +drc' not in .../extra_rules.log)

From 11:31 we also ran the extra deck alone on the same checked GDS in the
deck's hierarchical mode (``run_mode=deep`` in place of the sign-off
command's ``flat``, one thread), which holds each partition once and needs
far less memory. It had not finished either after 1 h 43 min at 3.2 GB and
was stopped at the same time. The top therefore still has no result of the
extra rules. Its die is 4.6 times the partition's area, on which the flat
extra deck took 45 to 49 minutes, and the flat run needs more memory than
this machine had free beside its other jobs. A flat run wants more than the
25 GB that it reached here and more than the 1 h 40 min that it had, or a
hierarchical run must be left to finish.

Strict antenna deck
-------------------

At the kit's limits the strict deck wrote no marker in any of its 31 rules
on either level. The runs at half the limits give the margin. Every net
reported there breaks only the cumulative metal rules (Ant.b) from 100 up,
and none reaches 200. The top's run prints (the lines of the TopMetal rules
and of the nets left out)

.. code-block:: text

   antenna spitfire: 5964 markers on 694 nets or places, 31 rules in the report
   RULE Ant.b_Metal2: 20 nets or places, worst ratio 195.4 against 200, 0 at or over the limit, 0 allowed
   RULE Ant.b_Metal3: 64 nets or places, worst ratio 199.6 against 200, 0 at or over the limit, 0 allowed
   RULE Ant.b_Metal4: 661 nets or places, worst ratio 199.6 against 200, 0 at or over the limit, 0 allowed
   RULE Ant.b_Metal5: 694 nets or places, worst ratio 199.8 against 200, 0 at or over the limit, 0 allowed
   PASS antenna spitfire: no marker at or over the limit, 694 nets or places below it

The ten worst nets of the top, and the first metal at which each passes 100
at half the limits:

.. list-table::
   :header-rows: 1

   * - ratio
     - from
     - place (um)
     - net
     - gate in
   * - 199.8
     - Metal5
     - 1617.87, 2008.16
     - ``net2930`` (nearest pin)
     - ``_21664_`` (sg13g2_nand3_1)
   * - 199.6
     - Metal2
     - 1446.84, 768.19
     - ``u_wedge0/u_cluster.port_word[31]`` (nearest pin)
     - ``u_wedge0/_57503_`` (sg13g2_a22oi_1)
   * - 199.5
     - Metal4
     - 1870.80, 1898.78
     - ``net10064`` (nearest pin)
     - ``u_cfg_decode.wedge_data[37]$_DFF_P_``
   * - 199.5
     - Metal4
     - 1596.43, 1573.62
     - ``u_strip_route.wedge_data[41]``
     - ``rebuffer10268`` (sg13g2_buf_2)
   * - 198.7
     - Metal4
     - 1808.59, 1365.59
     - ``u_strip_route.wedge_data[111]``
     - ``load_slew9913`` (sg13g2_buf_2)
   * - 197.8
     - Metal4
     - 1884.61, 1668.01
     - ``net2000``
     - ``hold9476`` (sg13g2_buf_1)
   * - 197.7
     - Metal3
     - 662.28, 216.50
     - ``u_wedge0/net9151``
     - ``u_wedge0/rebuffer2223`` (sg13g2_buf_1)
   * - 197.5
     - Metal4
     - 1769.74, 1590.42
     - ``net5773`` (nearest pin)
     - ``u_beam_correct.sine_cosine[19]$_DFF_P_``
   * - 197.2
     - Metal3
     - 1095.57, 223.82
     - ``u_wedge0/net2273``
     - ``u_wedge0/hold8976`` (sg13g2_dlygate4sd3_1)
   * - 196.7
     - Metal4
     - 1819.45, 1309.04
     - ``net6324`` (nearest pin)
     - ``_18686_`` (sg13g2_nand2_1)

The top's own worst nets all lie in the spine between the partitions (x
from 1590 to 1890 um), several of them on the strip router's and the
configuration decoder's words toward the partitions.

A marker inside the partition is reported once for the partition's cell and
placed at ``u_wedge0``, the placement that the report names. The partition's
own run gives the same nets with the same ratios (199.6 on
``u_cluster.port_word[31]``, 197.7 on ``net9151``). The net is named from
the DEF as the input that every cell holding one of the net's gates shares.
Where one cell holds all the gates, as for a net into one input of a cell of
several inputs, the input pin nearest to the gates decides, and the line
says "nearest pin". That choice was not checked against an extraction.

Markers
-------

No marker of either deck stands at or over a limit, so there is no fault to
locate, no change of the flow to propose, and nothing for the allowance of
ratios up to 220 in the sign-off command's notes to cover.

The ratios sit just under the limit on many nets: 40 nets of the top (the
partition's counted once) and 5 of the partition are at 195 or more. The
flow repairs antennas with a 30% margin on the global route and only checks
them after detailed routing, and these ratios show that the detailed routes
spent most of that margin.
A net that routes differently at release 1.3 can cross 200 by a few
percent. Such a marker would then be one that only the strict deck gives, and
up to 220 the notes allow it to stand.

Bad inputs
----------

``make decks-selftest`` builds each case of ``tests/cases/decks`` and runs
the antenna step of the target on it. Seven cases are small layouts of
planted gates whose Metal1 plate sets the ratio, one of them in a 40 um
clipped copy of the partition's GDS, and some come with an allowed list of
their own. The eighth is a truncated copy of the partition's GDS. Every case
ended as expected:

.. code-block:: text

   PASS planted_gate: FAIL Ant.b_Metal1 to Ant.b_TopMetal2 (7 rules) ratio 400.0 against 200 at (460.50, 410.25) net - instance -
   PASS over_allowance: FAIL Ant.b_Metal1 to Ant.b_TopMetal2 (7 rules) ratio 240.0 against 200 at (20.50, 10.25) net - instance -
   PASS unlisted_place: FAIL Ant.b_Metal1 to Ant.b_TopMetal2 (7 rules) ratio 210.0 against 200 at (20.50, 10.25) net - instance -
   PASS entry_without_reason: FAIL antenna wedge: .../allowed.toml: an entry without a rule or a reason
   PASS truncated_gds: FAIL antenna wedge: the run did not finish ('^exit 0 after' not in .../run.log)
   PASS allowed_gate: ALLOWED antenna wedge: every one of 1 nets or places at or over the limit is allowed by .../allowed.toml
   PASS diode_on_metal2: FAIL Ant.b_Metal1 to Ant.b_TopMetal2 (7 rules) ratio 400.0 against 200 at (20.50, 10.25) net - instance -
   PASS below_limit: BELOW Ant.b_Metal1 to Ant.b_TopMetal2 (7 rules) ratio 150.0 against 200 at (20.50, 10.25) net - instance -

In ``diode_on_metal2`` the gate's net reaches a diode through Metal2 alone.
The kit's own deck, run by hand on the same layout, wrote no marker there,
and the strict copy failed it, which is the difference that the copy is for.
The extra-rules half of the target was seen to fail once on a build folder
without the partition's layout, where the sign-off command could not start
its DRC check:

.. code-block:: text

   ERROR drc          0 of 1 items passed, 0 s
   FAIL extra-rules wedge: the run did not finish ('^(PASS|FAIL) +drc' not in .../extra_rules.log)

Not checked
-----------

- The extra rules at the top, which were stopped twice before they ended.
- The partition's variant checks no density, as its sign-off configuration
  does not either. The top's variant does, on the filled die.
- The net names at a cell of several inputs rest on the nearest pin, and a
  marker inside a cell that is placed several times (the partition at the
  top, an SRAM in the partition) is shown at one placement only.
- The allowed list has never held an entry for a real marker.
