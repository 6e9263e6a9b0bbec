Run r34: release run of release 2.2-160
=======================================

A fresh clone of commit ceb644d, with a new, empty build folder and an empty
HOME, ran::

   env -i PATH="$PATH" HOME=/tmp/emptyhome bash -c 'make signoff SIGNOFF_FLAGS=--release'

It started at 08:09 and ended after 5,607 s (93 min), with make's exit
status 2 from the two routed-area checks below. A CI run (``.ci/run``) on another
fresh clone of the same commit ran beside it for its first six minutes: 15
passed, 0 failed in 348 s. The commits after ceb644d change documents and
records only.

Layouts
-------

Both revisions were built from the clone to GDS and their hand-off files
again. Every committed file under ``handoff/2.2-160`` equals the one that
the run built (the sign-off's rebuilt check, 13 of 13 a revision), and the
routed DEFs equal run r33's: base ``7e64a241...`` (GDS with its dates blanked
``16dacd40...``), shrink ``caf716f1...`` (``bd9ce5d1...``).

Verdicts
--------

- SIGNOFF PASS fleurance-base-2.2-160 and fleurance-shrink-2.2-160 with
  the release bars, 33 passed each (levels not applicable), the record
  compared with run r33's rows.
- Own checks of each routed layout: 9 of 9 on both revisions, and the pin
  comparison passed.
- Routed-area check: FAIL on both revisions (77.5% and 83.1% of the scan
  netlist's fall kept, 90% asked), the listed miss of the release.
- Memory test power runs: PASS on both (32.39 mW and 0.92 mV base, 32.37 mW
  and 0.83 mV shrink, for the test's first pass).
- Gate duty: 20 of 20. View comparison: PASS on both revisions, 10,512 pairs
  each within 10 ps, none listed. Memory test from an unknown state on
  both final netlists: 6 of 6 each. Period check: 7 of 7 releases.
- Releases rebuilt: the 20 DEF and GDS checksums of releases 1.0, 1.1, 2.0,
  2.0-160 and 2.1-160 the same, and release 2.1.1-160's views of both
  revisions equal to the committed ones.
- The earlier releases' function checks, moved here from CI: the sign-off's
  function runs of releases 1.0, 1.1, 2.0, 2.0-160 and 2.1-160, the 16-lane
  benches of releases 2.0, 2.0-160 and 2.1-160 (6 of 6 each), release
  2.1-160's unit benches (bank and drain, 3 of 3 each) and its unit
  equivalence proofs: all passed.

Of 39 steps after the two revisions' own checks, 37 passed and the two
routed-area checks failed.
