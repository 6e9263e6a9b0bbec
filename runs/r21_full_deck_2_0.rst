Run r21: full rule deck on the release 2.0 layouts
==================================================

The release deck leaves out the kit's extra rules at this size, so ``make
signoff-full-deck REVISION=base`` and the same for the shrink revision ran
the full deck (862 rules) on the release 2.0 GDS of each revision, built at
commit d78cda4. Both GDS equal those of release run r20 (base
``11ba6203...``, shrink ``e2b87856...``, with the stream's dates blanked)::

    PASS  drc          3 of 3 items passed, 1413 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
            note: density was not checked
    PASS  drc          3 of 3 items passed, 1368 s

No marker was found in either revision, as in runs r07 and r17 on the
release 1.0 and 1.1 layouts. The density rules stay unchecked, because the
chip fills the block's area, and the macros are checked as the kit's black
boxes.
