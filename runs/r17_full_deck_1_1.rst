Run r17: full rule deck on the release 1.1 layouts
=================================================

The release deck leaves out the kit's extra rules at this size, so
``make RELEASE=1.1 signoff-full-deck REVISION=base`` and the same for the
shrink revision ran the full deck (862 rules) on the release 1.1 GDS of each
revision, built from the routed DEFs that release run r16 rebuilt byte for
byte (base ``ae1c157a...``, shrink ``2f5a282c...``)::

    PASS  drc          3 of 3 items passed, 1420 s
            note: density was not checked
    PASS  drc          3 of 3 items passed, 1358 s
            note: density was not checked

No marker was found in either revision, as in run r07 on the release 1.0
layouts. The density rules stay unchecked, because the chip fills the
block's area.
