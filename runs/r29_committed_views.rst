Run r29: the committed views of releases 1.0 and 2.1-160 against flat timing
============================================================================

``make committed-view-compare COMMITTED_RELEASE=1.0 REVISION=...`` and
``COMMITTED_RELEASE=2.1-160`` compared, once, the functional Liberty views
committed for release 1.0 (``handoff/REVISION``) and release 2.1-160
(``handoff/2.1-160/REVISION``) with flat timing of their own routed layouts,
on both revisions. The layouts were those of the main build folder, whose
routed DEF and GDS equal the checksums in ``release211/releases.sha256``. The harness,
constraints and comparison are release 2.1.1-160's (run r28), functional
mode only, at the slow, typical and fast corners, in the strong
(``sg13g2_buf_4``, 20 fF) and weak (``sg13g2_buf_1``, 60 fF) contexts. Each
revision took about three minutes. The comparison is a record and does not
fail::

    view compare: RECORD, 3696 misses and 0 pessimistic by more than 50 ps of 5184 pairs

Every revision of both releases gives the same count: all 303 output ports
in both checks, contexts and corners, and the ten bounded inputs (both
resets and ``scan_in[7:0]``) in setup. The other inputs agree within
12 ps, and within 3 ps where the view is the optimistic side. The worst differences, view
slack less flat slack, over both contexts:

.. list-table::
   :header-rows: 1

   * - Release, revision, corner
     - Outputs, setup (ps)
     - Outputs, hold (ps)
     - Bounded inputs, setup (ps)
     - Other inputs (ps)
   * - 1.0 base, slow / typical / fast
     - +109 to +149 / +68 to +91 / +45 to +58
     - +106 to +140 / +66 to +85 / +44 to +55
     - +1,477 to +2,664 / +937 to +1,665 / +616 to +1,116
     - −7 to +2
   * - 1.0 shrink
     - +117 to +161 / +74 to +100 / +48 to +65
     - +115 to +153 / +73 to +94 / +48 to +62
     - +1,601 to +3,011 / +1,009 to +1,880 / +665 to +1,269
     - −7 to +1
   * - 2.1-160 base
     - +114 to +171 / +71 to +103 / +46 to +65
     - +111 to +164 / +68 to +99 / +43 to +63
     - +1,531 to +1,734 / +967 to +1,099 / +639 to +743
     - −12 to +3
   * - 2.1-160 shrink
     - +103 to +155 / +64 to +93 / +43 to +58
     - +101 to +153 / +64 to +92 / +42 to +58
     - +1,393 to +1,532 / +888 to +948 / +576 to +625
     - −7 to +2

The two faults are the ones that run r28 found in the model writer's output
(design review row Q3). The clock-to-output arcs lack the block's 5%
derates, so a chip that derates nothing on the block reads every output
about 5% of its clock-to-output delay optimistic, in setup and in hold. The
checks of the resets and of the functional ``scan_in`` subtract the
capture clock's insertion, which the block's maximum delays ignore, so a
chip that times them under those bounds reads them optimistic by about the
insertion; timed as synchronous inputs, with no bound, they are right. The
integration notes (section Liberty models) say what a chip that uses these
views should do. The views of releases 1.1, 2.0 and 2.0-160 are written by
the same script and were not compared.

The harness clocked its registers at the mean arrival of the block's
registers that each flat run measured, for example for release 1.0's base
revision::

    slow clk_core 1.5947 9731
    slow cfg_clk 1.6234 101
