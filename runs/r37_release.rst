Run r37: release run of release 2.2.1-160
=========================================

A fresh clone of commit 659a5a9, with a new, empty build folder and an empty
HOME, ran::

   env -i PATH="$PATH" HOME=/tmp/emptyhome bash -c 'make signoff SIGNOFF_FLAGS=--release'

It started at 12:02 and ended after 5,304 s (88 min), with make's exit
status 0. A CI run (``.ci/run``) on another fresh clone of the same commit
ran beside it for its first seven minutes: 20 passed, 0 failed in 409 s.
The commits after 659a5a9 change documents and records only.

Layout
------

The tall revision was built from the clone to GDS and its hand-off files,
before any other release's layout. Every committed file under
``handoff/2.2.1-160/tall`` equals the one that the run built (the
sign-off's rebuilt check, 10 of 10), the GDS, netlist and extraction equal
their sums in ``release221/handoff.sha256`` (3 of 3), and the routed DEF
equals run r36's: ``241f89b8...`` (GDS with its dates blanked
``3bc070fc...``).

Verdicts
--------

- SIGNOFF PASS fleurance-tall-2.2.1-160 with the release bars, 33 passed
  (levels not applicable), the record compared with run r36's rows.
- Own checks of the routed layout: 9 of 9.
- Memory test power run: PASS, 32.86 mW and 0.82 mV for the test's first
  pass. Gate duty: 20 of 20. View comparison: PASS, 10,512 pairs within
  10 ps, none listed. Memory test from an unknown state on the final
  netlist: 6 of 6. Period check: 8 of 8 releases.
- Releases rebuilt: the 24 DEF and GDS checksums of releases 1.0, 1.1, 2.0,
  2.0-160, 2.1-160 and 2.2-160 the same; release 2.1.1-160's and release
  2.2-160's committed views of both revisions equal to the ones built; and
  release 2.2-160's GDS, netlists and extractions equal to their sums in
  ``release22/handoff.sha256`` (6 of 6).
- The earlier releases' function checks: the sign-off's function runs of
  releases 1.0, 1.1, 2.0, 2.0-160, 2.1-160 and 2.2-160, the 16-lane benches
  of releases 2.0, 2.0-160, 2.1-160 and 2.2-160, release 2.1-160's unit
  benches and unit equivalence proofs and release 2.2-160's unit benches:
  all passed.

All 20 steps after the revision's own checks passed.

Open items and the release bars
-------------------------------

``signoff/pending`` holds two rows, ``routed-area-2.2-160-base`` and
``routed-area-2.2-160-shrink``, release 2.2-160's listed miss of its own
routed-area check. Their keys have no colon, so the sign-off command takes
them as the project's own rows: with the release bars, its lock check
reported "0 pending rows are not on the locked list" and passed, and no
check of fleurance-tall-2.2.1-160 was held open by them. The release run of
release 2.2.1-160 does not run the routed-area check, which belongs to
release 2.2-160's run (``make signoff RELEASE=2.2-160``), where it still
fails on both revisions.
