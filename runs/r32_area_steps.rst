Run r32: area recovery steps of release 2.2-160
===============================================

The candidates of run r31 were laid out step by step, each a full layout of
both revisions in an outline sized from its own scan netlist, with release
2.2-160's scripts: ``make RELEASE=2.2-160 REVISION=base routed`` and
``REVISION=shrink``, in working copies whose ``release22/rtl.patch`` and
``release22/flow.patch`` held the step (four threads a run, two revisions
side by side, about four minutes a revision). Each step is judged by its
synthesis area, its scan netlist, its routed standard-cell area (the
routed-area check's figure, fill and decap left out) and its setup slack at
placement. Release 2.1-160 (run r26) is the reference. The steps' build
folders were not kept; the final one is the release's.

Steps
-----

.. list-table:: Each step against release 2.1-160 (um2; routed base / shrink)
   :header-rows: 1

   * - Step
     - Synthesis
     - Scan netlist
     - Routed
     - Routed fall / scan fall
   * - Release 2.1-160 (run r26)
     - 723,555 (9,721 flip-flops)
     - 864,984
     - 973,863 / 975,264
     -
   * - S0: no RTL change, route stage with two repair rounds and a 1.5 ns
       data slew limit
     - 723,555
     - 864,984
     - 980,090 / 980,094
     - (the flow alone: +6,227 / +4,830)
   * - S1: mapper, single gain and STTD registers, lane signs
     - 712,459 (9,449)
     - 849,950 (-15,034)
     - 974,284 / 972,482
     - -3% / 18%
   * - S3: mapper's single registers, writer and drain pairs, negate bits kept
     - 703,262 (9,426)
     - 840,414 (-24,571)
     - 965,087 / 969,390
     - 36% / 24%
   * - X2: sixteen gain copies kept, lane signs, writer and drain pairs
     - 714,014 (9,514)
     - 852,432 (-12,552)
     - 971,437 / 969,913
     - 19% / 43%
   * - X1: four gain copies, lane signs, writer and drain pairs
     - 705,477 (9,370)
     - 841,824 (-23,161)
     - 962,390 / 966,928
     - 50% / 36%
   * - Final RTL (all four), route stage as in S0
     - 702,130 (9,334)
     - 837,948 (-27,036)
     - 955,332 / 967,317
     - 69% / 29%
   * - Final RTL, slack beyond the target given to area, repair rounds only
       where the routes still miss, 1.5 ns slew limit in every round
     - 702,130
     - 837,948
     - 957,036 / 958,221
     - 62% / 63%
   * - The same with the layout's high optimization effort and a 2 ns limit
     - 702,130
     - 837,948
     - 954,750 / 960,092
     - 71% / 56%
   * - The same at normal effort with a 2 ns limit
     - 702,130
     - 837,948
     - 960,610 / 952,174
     - 49% / 85%
   * - The same with hold margins of 0.03 ns in place of 0.05 ns
     - 702,130
     - 837,948
     - 955,200 / 975,142
     - 69% / 0%
   * - Release 2.2-160: normal effort, slack to area, the 2 ns slew limit from
       the second repair round only
     - 702,130
     - 837,948
     - 952,917 / 952,787
     - 77.5% / 83.1%

What the steps show
-------------------

- The writer's and the drain's pairs remove control registers with no
  timing cost; their saving stays in the layout.
- The mapper's single gain and STTD registers remove 180 flip-flops
  (11,400 um2), but the layout puts a buffer tree on each of the 22 gain nets
  and repairs the accumulate loop that they now reach later: in step S1 the
  routed area did not fall in the base revision and fell by 2,800 um2 in the
  shrink. It is the row A1 case: most of that saving is taken back.
- Placement and setup repair that give slack beyond the target to area
  (``set_opt_config -spend_slack 1``) took about 10,000 um2 off the shrink.
- The shrink revision missed setup by up to 1 ns on the global routes of
  the first layouts: a buffer that the repair had put on a bank's read data
  over a macro row was legalized 600 um away in the spine, and the wire,
  routed around the macro rows, loaded a ``sg13g2_buf_1`` with 0.36 pF (2.3 ns
  of slew, under the kit's 2.5 ns limit). The route stage now repairs again
  on such routes, holding data slews to 2 ns, and the release's layouts met
  on their first round.
- A placement step that let each tie cell drive up to eight pins removed
  977 of 2,502 tie cells in the base, but the setup repair that follows
  split them again ("tie cells held too many pins or too much wire"): the
  layout tool keeps about four pins a tie cell, 2.0% of the routed area. The
  step was dropped.
- From one setting to the next the routed area moved by up to 8,000 um2 with
  the same netlist, more than some steps' saving: the figures of a single
  layout carry that spread.

Setup slack at placement
------------------------

.. list-table:: Worst setup slack at placement, slow corner, ideal clocks (ns, base / shrink)
   :header-rows: 1

   * - Unit
     - Release 2.1-160
     - S1
     - X2
     - X1
     - Release 2.2-160
   * - accumulators and writer
     - +0.396 / +0.294
     - +0.193 / +0.204
     - +0.206 / +0.234
     - +0.187 / +0.147
     - see run r33
   * - banks
     - +0.104 / +0.064
     - +0.091 / +0.101
     -
     -
     - see run r33

The accumulate loop loses about 0.1 to 0.2 ns at placement with the single
gain register, which the repair buys back with area.

The routed-area check
---------------------

``make routed-area REVISION=base`` (and ``shrink``) fails on every step
above: no layout kept 90% of the scan netlist's fall. The release's layouts
keep 77.5% (base) and 83.1% (shrink) of it. The check was also run on a
reference file that put release 2.1-160's routed areas 30,000 um2 higher,
where it passes, and it fails on a missing DEF, an unreadable line of the
reference and a DEF whose component count does not match its list.
