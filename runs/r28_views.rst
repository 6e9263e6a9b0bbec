Run r28: timing views of both modes, compared with flat timing
==============================================================

Release 2.1.1-160's views were written and compared with flat timing on
release 2.1-160's routed layouts, whose DEF and GDS equal the checksums of
run r27 (``release211/releases.sha256``). The figures below come from
``make view-compare REVISION=base`` and ``REVISION=shrink`` on the scripts
of commit a0f2c5c. Run side by side with four threads each, the two took
2 min 16 s and 2 min 15 s, writing the twelve views included. The flat
session of one revision read both contexts' extraction at three corners
and timed every pair in 18 s, in 12 GB.

The harness
-----------

``release211/compare/harness.py`` reads the block's 461 ports from the
final netlist and writes a top of kit cells with two instances of the block:
a strong context, whose inputs are driven by ``sg13g2_buf_4`` and whose
outputs are loaded with 20 fF as the port budgets assume, and a weak one
with ``sg13g2_buf_1`` and 60 fF. Each input has a launch register
(``sg13g2_dfrbpq_1``) in front of its driver, and each output a capture
register. ``scan_en`` and ``test_mode`` come straight from harness ports and
take the case values of the block's constraints; both clock ports come from
the harness's clock ports. That gives 914 pairs of port and context, each
timed for setup and hold in six scenes (two modes, three corners).

``compare.tcl`` reads the block's constraints of each mode in a separate
interpreter and takes from them the clocks, uncertainties, derates, case
values, the output load and every exception that starts at a port; the
exceptions are applied from the harness registers of those ports. The
clock reaches the block's clock ports at time zero with a 0.15 ns
transition. The flat run measures the mean arrival of the block's registers
in the functional mode and clocks the harness registers there, in both runs:

.. list-table::
   :header-rows: 1

   * - Revision
     - ``clk_core``, slow, typical, fast (ns)
     - ``cfg_clk``, slow, typical, fast (ns)
   * - Base
     - 1.698, 1.063, 0.693 (9,615 registers)
     - 1.826, 1.155, 0.778 (116 registers)
   * - Shrink
     - 1.609, 1.001, 0.648
     - 1.537, 0.974, 0.652

These are lower than the clock check's figures in the integration notes
(1.91 ns base, 1.73 ns shrink for ``clk_core`` at the slow corner), which
include the ``sg13g2_buf_4`` that the constraints put at the clock port.

The flat run reads an extraction that ``harness_spef.py`` writes from the
block's: every name under the context's instance, every port net rooted at
the harness pin that drives or loads it, and both contexts' clock nets
joined at the harness's clock port. The view run reads the six views of one
mode, and gives the block's instances no cell-delay derate, since the views
carry the block's derates.

Sessions
--------

Each revision is timed in three sessions: the flat run with every mode and
corner as a scene, and one view run for each mode, since the functional and
shift views have different arcs and one linked cell cannot take both. A
first attempt with both modes' views in one session timed the shift scenes
with the functional view's arcs, and the shift pairs of ``scan_out`` were
missing from it. The views themselves take six sessions a revision, one per
mode and corner, so that no view takes another corner's delays.

What the first runs found
-------------------------

Two faults were in the flat run (design review rows Q1 and Q2), and two in
the views as the model writer gives them (row Q3).

- Every launch register first took its data from one harness net. The timer
  then treated the inputs of the block's gates that come from several ports
  as switching together, and took their faster simultaneous delay: a
  ``nor2`` on the ``s_axi_araddr`` decode read 0.073 ns in the flat run
  against 0.134 ns alone, and ``s_axi_araddr[7]`` read 0.215 ns more hold
  slack in its view than flat. Each launch register now has a data port of
  its own, and the flat hold slack came to within 3 ps of the views'.
- Read with the instance path, the block's extraction left the port nets'
  wires unjoined to the harness pins (1,533 loads of 461 nets), so the
  flat run lost the clock port's wire: the first clock buffer of
  ``clk_core`` read 0.296 ns against 0.319 ns alone, and every ``clk_core``
  input's setup read about 22 ps short of the views'. The harness's own
  extraction cured it.
- The model's clock-to-output arcs were the same with and without the
  constraints' derates, so they lacked them: outputs read 0.11 to 0.17 ns
  optimistic at the slow corner, in setup and hold. The view script now
  scales the delay tables by 1.05 (late) and 0.95 (early), read from the
  constraints, which must give equal cell and wire derates.
- The checks of the ports bounded by a maximum delay with the clock latency
  ignored (both resets in both modes, ``scan_in`` in the functional mode)
  had the capture clock's insertion subtracted and varied with the clock's
  transition: up to 1.73 ns optimistic in the functional mode and 1.76 ns
  in shift at the slow corner. The view script times every check of the
  model in the same session at zero slews, where the model's tables start,
  sets each table to that value, and gives a bounded check the same value
  at every clock transition.

.. list-table::
   :header-rows: 1

   * - Base revision, slow corner, both contexts (view slack less flat, ps)
     - Views as the model writes them
     - Release 2.1.1-160's views
   * - Outputs, setup
     - +114 to +171
     - −1.3 to +1.7
   * - Outputs, hold
     - +111 to +164
     - −3.0 to −0.2
   * - Resets and ``scan_in``, functional mode, setup
     - +1,531 to +1,734
     - −1.1 to 0.0
   * - Resets, shift, setup
     - up to +1,756
     - −1.0 to −0.1
   * - Other inputs, setup and hold
     - −12 to +3
     - −2.9 to +2.8

Result
------

::

    view compare: PASS, 10512 pairs within 10 ps, 0 listed, 0 pessimistic by more than 50 ps

Both revisions passed with those figures. View slack less flat slack, most
above and most below, over every port and both checks:

.. list-table::
   :header-rows: 1

   * - Mode, corner (view slack less flat slack, ps, most above / most below)
     - Base, strong
     - Base, weak
     - Shrink, strong
     - Shrink, weak
   * - Functional, slow
     - +2.0 / −2.3
     - +2.8 / −2.9
     - +1.5 / −2.3
     - +1.7 / −2.1
   * - Functional, typical
     - +1.9 / −2.0
     - +2.4 / −2.2
     - +0.6 / −1.1
     - +1.2 / −2.0
   * - Functional, fast
     - +1.5 / −1.4
     - +1.7 / −1.7
     - +0.5 / −0.6
     - +0.8 / −0.9
   * - Scan shift, slow
     - +2.0 / −3.0
     - +2.8 / −2.9
     - +1.5 / −2.3
     - +1.7 / −2.1
   * - Scan shift, typical
     - +1.9 / −2.0
     - +2.4 / −2.2
     - +0.6 / −1.1
     - +1.2 / −2.0
   * - Scan shift, fast
     - +1.6 / −1.4
     - +1.7 / −1.7
     - +0.5 / −0.6
     - +0.8 / −2.0

No pair is timed by one run alone, so the list of pairs that a view lacks
by design is empty. Untimed in both runs are the unread inputs
(``desc_data[3:0]``, ``s_axi_awaddr[1:0]``, ``s_axi_araddr[1:0]``), the
constant outputs (``s_axi_bresp``, ``s_axi_rresp``), the holds of both
resets in both modes and of ``scan_in`` in the functional mode (dropped by
the constraints), and ``scan_out`` in the functional mode, which
``scan_en`` holds low.

The comparison's fault (``view_at_wrong_corner``) replaces the base
revision's slow functional view by the typical one and compares that view
alone: 933 misses, the first on ``desc_data`` holds at about 0.45 ns. On the
clean view the same command passed, 1,728 pairs within 10 ps. The
comparison also failed on a flat report cut before its end line, a report
line with an extra field, a flat report without one scene, a view run of
one mode against both, a missing report, an unused row in the list of
misses and a view report with one output's slack raised; the view run
stopped on a missing view, and the extraction script on a missing SPEF.

Clock latency figures
---------------------

The integration notes' table of mean arrivals (section Clocks) was measured
for this release with ``make clock-check`` as it runs today: releases 1.0,
1.1, 2.0 and 2.0-160 on a fresh clone of commit 3e5b5af, whose rebuilt
routed DEFs equal the checksums of their release runs, and release 2.1-160
in the record run of release 2.1.1-160's sign-off. For ``clk_core`` at the
slow corner::

    release 1.0   base 1.769 ns   shrink 1.864 ns
    release 1.1   base 1.769 ns   shrink 1.865 ns
    release 2.0   base 1.862 ns   shrink 1.651 ns
    release 2.0-160   base 1.826 ns   shrink 1.676 ns
    release 2.1-160   base 1.910 ns   shrink 1.730 ns

Releases 2.0-160 and 2.1-160 read as their closing runs r23 and r26 had
given them. Release 1.0's first published figures (1.74 and 1.83 ns) are up
to 0.07 ns away from today's check, and the notes now give today's.
