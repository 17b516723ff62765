r22: the grade's timing views against its layout
================================================

In release 1.3 (run r19) six hold arcs of tag_valid in the 100 MHz grade's
timing views stood 0.019 to 0.091 ns above the sign-off timer's figures for
the same layout, and ``make check-views`` failed on them. The router's own
path timing gave exactly the views' figures, while its delay calculation of
the o22ai_2 arc on that path, and the cell's Liberty table, gave about twice
the delay that the path used. This run found the cause and corrected the
views. Each step ran in the working build of commit 8343f1b's sources.

Cause
-----

The grade's views were built again from the released DEF (checksum 9c8fc878)
and repeated r19's six differences exactly (+0.0893 and +0.0913 ns at ss,
+0.0566 and +0.0561 ns at tt, +0.0351 and +0.0194 ns at ff). On that path
tag_valid reaches the o22ai_2 ``u_ingest._1780_`` on A2 through an inverter
and on B2 through a hold buffer. The router's timer takes the inputs of a
gate that carry one signal as switching together, and its delay report prints
the table's figure as the delay with the reduction on a line of its own
below it::

    A2 v -> Y ^
    Table value = 0.2613
    Delay = 0.2613
    Inputs that switch together: delay -0.0851, slew -0.0362

Input slews (0.1136 ns at A2, 0.0711 ns at B2), load (0.0055 pF) and its
reduction, and the arcs were the same in both timers. The sign-off timer takes
each input on its own. With the router set to do the same, its path timing of
the hold check at ss gave -1.9307 and -2.0371 ns of slack, against -1.9303 and
-2.0368 ns in the sign-off timer.

Fix
---

The grade's timing models are now written after a timer setting in tools/
that times each input on its own. Applied to every level it also moved the
released levels' models (clk minimum period down by up to 0.033 ns at tt), so
the released levels keep the default and their views rebuild byte for byte.

=====================================  ===================  ===================
Check                                  Release 1.3 (r19)    Now (r22)
=====================================  ===================  ===================
``make check-views``                   462 of 468           468 of 468
Grade, tag_valid hold, worst offset    +0.0913 ns (ss)      +0.0004 ns
Grade, any arc, worst offset           +0.0913 ns           0.0038 ns
Released levels' Liberty and SPEF      as released          byte for byte
=====================================  ===================  ===================

The integration notes give release 1.3's tag_valid hold figures beside the
corrected ones, so that a chip that took the views of 1.3 knows the margin.

Two extractions from one DEF
----------------------------

The views extract their parasitics from the level's database, which holds the
via resistances that the flow's layer settings stored. From one database the
extraction repeated byte for byte at one, two and four threads, and a second
build of the grade from a clean clone gave the same database, DEF, SPEF and
Liberty; only the GDS differed, in its time stamps. Read from the DEF with the
LEFs alone, the router guesses the vias' resistance from their sizes, which
gave 28% less resistance in all and moved tag_valid's figures by up to
0.0024 ns. The 0.01 ns between r18 and r19 therefore came from what r18's
working build held besides its DEF, which no longer exists, and the
extraction was left as it is.
