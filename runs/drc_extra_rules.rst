Partition DRC with the kit's extra rules
========================================

The sign-off configuration leaves the kit's extra DRC rules out at this die
size (``[decks] extra_rules = false``), so the partition's whole run applies
590 rules. We ran the extra rules once on the filled partition through the
configuration variant ``signoff/variants/wedge_extra_rules.toml``, which
differs from the partition's configuration only in the decks and leaves out
what the DRC check does not read:

.. code-block:: sh

   signoff run signoff/variants/wedge_extra_rules.toml --only drc --out build/signoff-extra

The layout was the filled GDS of the partition built by the committed flow at
commit ``d36b9e5`` (eight threads). The run took 1,057 s on one core for the
extra decks.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1057 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_2P_512x16_c2_bm_bist (the kit's)
           note: density was not checked
   deck: ran 862 KLayout rules; 0 violations

No marker was found, so nothing was waived or changed. The variant checks no
density, as the partition's own run does not either; density is checked at
the top on the filled die. The partition has changed since that commit only
in the capacitance margin of design-rule repair, and the variant has not been
run again on it.
