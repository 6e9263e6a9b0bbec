Run r20: release run of release 2.0
===================================

A fresh clone of commit d78cda4 was built and judged by ``make signoff
SIGNOFF_FLAGS=--release`` with only PATH and HOME set, HOME being a new,
empty folder, in the project's usual folder, so that the lock was compared.
Nothing was open: neither signoff/pending nor tb/pending exists. The build
folder was a new, empty folder. The run took 59 minutes and passed every
check::

    SIGNOFF PASS fleurance-base-2.0: 33 passed; not applicable: levels
    base: 9 passed, 0 failed
    SIGNOFF PASS fleurance-shrink-2.0: 33 passed; not applicable: levels
    shrink: 9 passed, 0 failed
    pin_compare: PASS
    signoff: PASS mbist-power-base
    signoff: PASS mbist-power-shrink
    release sums: PASS
    signoff: PASS releases-rebuilt

The only failure of run r19, the record check, passed on both revisions
with the memory test's length in ``runs/signoff.csv``::

    PASS  record       19 of 19 items passed, 0 s

Figures
-------

The sign-off's figures equal those of runs r18 and r19:

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Shrink
   * - Setup slack (ns)
     - +0.594
     - +0.370
   * - Hold slack (ns)
     - +0.057
     - +0.059
   * - Cell area (um2)
     - 984,430
     - 999,858
   * - Power at the workload (mW)
     - 132.34
     - 132.60
   * - Power during the memory test (mW)
     - 39.11
     - 38.80
   * - Memory test length (cycles)
     - 51,244
     - 51,244

The memory test power runs passed their five goals each, the 18 mV share of
the IR budget among them. The rebuild of releases 1.0 and 1.1 gave all eight
routed DEFs and GDS equal to the checksums of run r16 (GDS with the stream's
dates blanked).

The routed DEF and the GDS of each revision equal those of the working
build that run r21 ran the full rule deck on (base DEF ``89a05fa5...``, GDS
``11ba6203...``; shrink DEF ``2bc36aa7...``, GDS ``e2b87856...``, GDS with
the dates blanked).

What was not run
----------------

The kit's extra rules are not part of the release deck at this size (the
sign-off notes "the kit's extra rules were not run"). Run r21 ran them on the
same GDS. Density rules were not checked, because the chip fills the block's
area. Later commits change the memory test bench and documents, so run r22
repeated the release run on them, and passed.
