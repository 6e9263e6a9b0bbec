Layout runs
===========

Each row is one run of the flow that decided something. Timing is the
sign-off command's where the stage reached sign-off, and the flow's own
estimate before that. Area is the standard-cell area of the layout, without
fill. The record of each run gives the reports and the change that followed.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Revision
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
   * - `r01 <r01_lanes.rst>`_
     - 2407c08
     - both
     - synthesis, LANES 32 and 16
     - -0.535 (ideal)
     - -7.60
     -
     -
     -
     - 722,570
   * - `r02 <r02_placement.rst>`_
     - 5801237
     - base
     - placement
     - +0.908
     - 0
     -
     - 21 tracks, none full
     -
     - 865,462
   * - `r02 <r02_placement.rst>`_
     - 5801237
     - shrink
     - placement
     - +0.938
     - 0
     -
     - 27 tracks, none full
     -
     - 865,462
   * - `r03 <r03_first_signoff.rst>`_
     - 16a3cb6
     - base
     - routed, sign-off of layout groups
     - +0.672
     - 0
     - +0.054
     - 0
     - 5,704 (NW.b1)
     - 986,840
   * - `r04 <r04_layout_signoff.rst>`_
     - 5801237
     - base
     - routed, sign-off of layout groups
     - +0.951
     - 0
     - +0.034
     - 0
     - 0
     - 977,112
   * - `r04 <r04_layout_signoff.rst>`_
     - 5801237
     - shrink
     - routed, sign-off of layout groups
     - +0.839
     - 0
     - +0.052
     - 0
     - 0
     - 985,430
   * - `r05 <r05_signoff.rst>`_
     - 92ed8c7
     - base
     - full sign-off, SIGNOFF PASS
     - +0.951
     - 0
     - +0.034
     - 0
     - 0
     - 977,112
   * - `r05 <r05_signoff.rst>`_
     - 92ed8c7
     - shrink
     - full sign-off, SIGNOFF PASS
     - +0.839
     - 0
     - +0.052
     - 0
     - 0
     - 985,426
   * - `r06 <r06_clean_clone.rst>`_
     - 9cf9629
     - both
     - full sign-off from a clean clone, SIGNOFF PASS
     - +0.951, +0.839
     - 0
     - +0.034, +0.052
     - 0
     - 0
     - 977,112, 985,426
   * - `r07 <r07_spares_full_deck.rst>`_
     - 3ed36ef to a69ec86
     - both
     - full rule deck on the final GDS, three layouts
     -
     -
     -
     -
     - 0
     -
   * - `r08 <r08_closing_attempt.rst>`_
     - 71a96d0
     - both
     - full sign-off, SIGNOFF PASS, two own checks failed
     - +0.796, +0.791
     - 0
     - +0.057, +0.049
     - 0
     - 0
     - 986,340, 995,866
   * - `r09 <r09_closing_attempt.rst>`_
     - 12ef3b9
     - both
     - full sign-off, shrink failed clock slew
     - +0.808 (base)
     - 0
     - +0.055 (base)
     - 0
     - 0
     - 986,761 (base)
   * - `r10 <r10_closing.rst>`_
     - a69ec86
     - both
     - closing run, SIGNOFF PASS, own checks pass
     - +0.797, +0.705
     - 0
     - +0.057, +0.052
     - 0
     - 0
     - 989,478, 992,693
   * - `r11 <r11_release.rst>`_
     - f2a8253
     - both
     - release run of release 1.0, SIGNOFF PASS with --release
     - +0.797, +0.705
     - 0
     - +0.057, +0.052
     - 0
     - 0
     - 989,478, 992,693
   * - `r12 <r12_eco_first.rst>`_
     - 776eb95
     - both, release 1.1
     - ECO sign-off, SIGNOFF PASS, shrink lost 0.36 ns on the new logic
     - +0.797, +0.343
     - 0
     - +0.057, +0.052
     - 0
     - 0
     - 989,478, 992,693
   * - `r13 <r13_eco.rst>`_
     - 8921f7f
     - both, release 1.1
     - ECO sign-off, SIGNOFF PASS, own checks pass, recorded
     - +0.797, +0.704
     - 0
     - +0.057, +0.052
     - 0
     - 0
     - 989,478, 992,693
   * - `r14 <r14_release_attempt.rst>`_
     - f589b9f
     - base, release 1.0
     - release run stopped, the LVS extractor crashed
     - +0.797
     - 0
     - +0.057
     - 0
     -
     - 989,478
   * - `r15 <r15_release_attempt.rst>`_
     - 4d7dada
     - base, release 1.0
     - release run stopped, the LVS extractor crashed without HOME
     - +0.797
     - 0
     - +0.057
     - 0
     -
     - 989,478
   * - `r16 <r16_release.rst>`_
     - 4d7dada
     - both, releases 1.0 and 1.1
     - release run of release 1.1, SIGNOFF PASS with --release at all four
     - +0.797, +0.705; 1.1: +0.797, +0.704
     - 0
     - +0.057, +0.052 (both releases)
     - 0
     - 0
     - 989,478, 992,693
   * - `r17 <r17_full_deck_1_1.rst>`_
     - 110c212
     - both, release 1.1
     - full rule deck on the release 1.1 GDS, no marker
     -
     -
     -
     -
     - 0
     -
   * - `r18 <r18_release_2_0.rst>`_
     - 6c92083
     - both, release 2.0
     - closing run of release 2.0, layout checks with --record, function
       checks again on the final bench
     - +0.594, +0.370
     - 0
     - +0.057, +0.059
     - 0
     - 0
     - 984,430, 999,858
   * - `r19 <r19_release_attempt.rst>`_
     - 168af8b
     - both, releases 1.0, 1.1 and 2.0
     - release run of release 2.0: every check but the record of each
       revision; 1.0 and 1.1 rebuilt byte for byte
     - +0.594, +0.370
     - 0
     - +0.057, +0.059
     - 0
     - 0
     - 984,430, 999,858
   * - `r20 <r20_release.rst>`_
     - d78cda4
     - both, releases 1.0, 1.1 and 2.0
     - release run of release 2.0: SIGNOFF PASS on both revisions, own
       checks, memory test power, 1.0 and 1.1 rebuilt byte for byte
     - +0.594, +0.370
     - 0
     - +0.057, +0.059
     - 0
     - 0
     - 984,430, 999,858
   * - `r21 <r21_full_deck_2_0.rst>`_
     - d78cda4
     - both, release 2.0
     - full rule deck on the release 2.0 GDS, no marker
     -
     -
     -
     -
     - 0
     -
   * - `r22 <r22_release.rst>`_
     - 94b6bff
     - both, releases 1.0, 1.1 and 2.0
     - release run of release 2.0 with the extended memory test bench:
       SIGNOFF PASS on both revisions, layouts equal to r20's
     - +0.594, +0.370
     - 0
     - +0.057, +0.059
     - 0
     - 0
     - 984,430, 999,858
   * - `r23 <r23_grade160.rst>`_
     - 5b90788
     - both, release 2.0-160
     - closing of the 160 MHz grade: SIGNOFF PASS on both revisions, own
       checks, memory test power
     - +0.049, +0.113
     - 0
     - +0.055, +0.058
     - 0
     - 0
     - 995,033, 996,621
   * - `r24 <r24_release.rst>`_
     - b2f0b5c
     - both, releases 1.0, 1.1, 2.0 and 2.0-160
     - release run of the 160 MHz grade: SIGNOFF PASS on both revisions,
       own checks, memory test power, 1.0, 1.1 and 2.0 rebuilt byte for byte
     - +0.049, +0.113
     - 0
     - +0.055, +0.058
     - 0
     - 0
     - 995,033, 996,621
   * - `r25 <r25_release.rst>`_
     - a1dfa1c
     - both, releases 1.0, 1.1, 2.0 and 2.0-160
     - release run of the 160 MHz grade on its final code: as r24, layouts
       equal to r23's
     - +0.049, +0.113
     - 0
     - +0.055, +0.058
     - 0
     - 0
     - 995,033, 996,621
   * - `r26 <r26_power.rst>`_
     - 6b23813
     - both, release 2.1-160, experiment E10
     - first sign-off of the gated RTL: bench failed, registers read zero
       after reset (design review row H1); 141.72, 142.69 mW
     - +0.041, +0.031
     - 0
     - +0.074, +0.076
     - 0
     - 0
     - 983,730, 990,530
   * - `r26 <r26_power.rst>`_
     - bbe9a04
     - both, release 2.1-160, experiment E13
     - SIGNOFF PASS on both revisions at a clock slew aim of 0.12 ns;
       141.71, 142.63 mW
     - +0.055, +0.070
     - 0
     - +0.059, +0.069
     - 0
     - 0
     - 984,755, 979,320
   * - `r26 <r26_power.rst>`_
     - 071ac5c
     - both, release 2.1-160
     - closing of release 2.1-160: SIGNOFF PASS on both revisions, own
       checks, memory test power; 140.33, 140.57 mW
     - +0.112, +0.029
     - 0
     - +0.070, +0.058
     - 0
     - 0
     - 973,863, 975,264
   * - `r27 <r27_release.rst>`_
     - 071ac5c
     - both, releases 1.0, 1.1, 2.0, 2.0-160 and 2.1-160
     - release run of release 2.1-160: SIGNOFF PASS on both revisions, own
       checks, memory test power, 1.0, 1.1, 2.0 and 2.0-160 rebuilt byte
       for byte, layouts equal to r26's
     - +0.112, +0.029
     - 0
     - +0.070, +0.058
     - 0
     - 0
     - 973,863, 975,264
   * - `r28 <r28_views.rst>`_
     - a0f2c5c
     - both, release 2.1.1-160
     - views of both modes written from release 2.1-160's layouts and
       compared with flat timing: 10,512 pairs a revision within 3 ps
     - +0.112, +0.029
     - 0
     - +0.070, +0.058
     - 0
     - 0
     - 973,863, 975,264
   * - `r29 <r29_committed_views.rst>`_
     - a0f2c5c
     - both, releases 1.0 and 2.1-160
     - committed functional views against flat timing, a record: outputs up
       to 0.17 ns and bounded inputs up to 3.01 ns optimistic
     -
     -
     -
     -
     -
     -
   * - `r30 <r30_release.rst>`_
     - b958236
     - both, releases 1.0 to 2.1.1-160
     - release run of release 2.1.1-160: SIGNOFF PASS on both revisions,
       own checks, views against flat timing, memory test from an unknown
       state, 1.0 to 2.1-160 rebuilt byte for byte
     - +0.112, +0.029
     - 0
     - +0.070, +0.058
     - 0
     - 0
     - 973,863, 975,264
   * - `r31 <r31_area_breakdown.rst>`_
     - 97081fb
     - both, release 2.1-160
     - area breakdown by unit and class of release 2.1-160's scan netlist and
       routed layouts, with each unit's setup slack at placement; candidates
     - +0.104, +0.064 (placed)
     -
     -
     -
     -
     - 864,984 (scan), 973,863, 975,264
   * - `r32 <r32_area_steps.rst>`_
     - 13f40e4
     - both
     - routed layouts of each recovery step and of the route stage's settings
     -
     -
     -
     -
     -
     - 952,917, 952,787 (final)
   * - `r33 <r33_closing.rst>`_
     - 13f40e4
     - both
     - closing run of release 2.2-160: SIGNOFF PASS on both revisions, own
       checks 9 of 9, routed-area check fails (77.5%, 83.1%)
     - +0.046, +0.062
     - 0
     - +0.060, +0.054
     - 0
     - 0
     - 952,917, 952,787
   * - `r34 <r34_release.rst>`_
     - ceb644d
     - both, releases 1.0 to 2.2-160
     - release run of release 2.2-160: SIGNOFF PASS on both revisions with
       the release bars, own checks, views against flat timing, memory
       test from an unknown state, 1.0 to 2.1-160 rebuilt byte for byte;
       routed-area check fails (listed miss)
     - +0.046, +0.062
     - 0
     - +0.060, +0.054
     - 0
     - 0
     - 952,917, 952,787
   * - `r35 <r35_tall_floorplan.rst>`_
     - fe997d8
     - tall, two macro arrangements
     - global route at placement: facing pairs against back-to-back pairs,
       each with and without the selection fence; back-to-back pairs with
       the fence taken
     - +0.045 (global route)
     - 0
     -
     - 10 edges, 13 tracks
     -
     -
   * - `r36 <r36_tall_closing.rst>`_
     - bf51874, 29d592a
     - tall
     - closing run of release 2.2.1-160: SIGNOFF PASS, own checks 9 of 9,
       memory test power, gate duty, views against flat timing, memory test
       from an unknown state, full rule deck (no marker)
     - +0.101
     - 0
     - +0.066
     - 0
     - 0
     - 945,036
   * - `r37 <r37_release.rst>`_
     - 659a5a9
     - tall, releases 1.0 to 2.2-160
     - release run of release 2.2.1-160: SIGNOFF PASS with the release
       bars, own checks, views against flat timing, memory test from an
       unknown state, hand-off sums, releases 1.0 to 2.2-160 rebuilt byte
       for byte, earlier releases' function checks
     - +0.101
     - 0
     - +0.066
     - 0
     - 0
     - 945,036
   * - `r38 <r38_reset_trees.rst>`_
     - bc4a51a
     - base, shrink, tall
     - reset and scan-enable trees counted in the synthesized netlist and the
       routed layouts of releases 2.2-160 and 2.2.1-160, for the
       specification
     -
     -
     -
     -
     -
     -
