Run r35: macro arrangements of the tall revision at placement
=============================================================

The tall revision of release 2.2.1-160 (Fleurance-DCA specification,
section Tall revision) was laid out through placement and global routing in
two macro arrangements, each with and without the fence that holds the
selections beside the column at mid-height. Both arrangements keep the ten
macros in one column against the east core edge, R0 or MX, in the same core
of 1,506.24 um by 1,886.22 um:

- Facing pairs. An MX macro with its pins up under an R0 macro with its pins
  down, with a channel between them: five channels of 35 or 36 rows, and the
  column's ends flush with the south and north core edges.
- Back-to-back pairs. An R0 macro with its pins down under an MX macro with
  its pins up, 4.36 um apart: four channels of 37 or 38 rows, and a strip of
  14 rows at each end of the column.

The setting ``tall_macro_arrangement`` in ``flow/settings.tcl`` chooses the
arrangement, and ``TALL_ARRANGEMENT=facing`` in the environment overrides it.
Each layout was made with ``make RELEASE=2.2.1-160 layout`` in a checkout of
its own, four threads each. The slacks are the placement stage's own report,
at the slow corner in the functional mode with ideal clocks, and its global
route at the end of the stage. The class slacks come from one extra timing
report at global route (the worst slack at the data pins of each group of
registers), which is not part of the flow.

.. list-table::
   :header-rows: 1

   * - At placement
     - Facing
     - Facing, fence
     - Back to back
     - Back to back, fence
   * - Setup, placed
     - +0.209 ns
     - +0.237 ns
     - +0.071 ns
     - +0.081 ns
   * - Setup, global route
     - −0.446 ns
     - −1.254 ns
     - +0.105 ns
     - +0.045 ns
   * - Routing edges over the adjusted capacity
     - 101 (112 tracks)
     - 69 (84 tracks)
     - 9 (9 tracks)
     - 10 (13 tracks)
   * - Memory test registers, global route
     - −0.63 ns
     - −0.61 ns
     - +0.26 ns
     - +0.02 ns
   * - Drain's selection registers, global route
     - +0.75 ns
     - −0.48 ns
     - +1.44 ns
     - +1.78 ns
   * - Writer and accumulators, global route
     - +0.09 ns
     - −0.76 ns
     - +0.31 ns
     - +0.26 ns

Without the fence the placer drew the drain's selection towards the chip bus
pins, to the lower part of the logic region in both arrangements (read off
the placement's picture, between 150 and 700 um above the south core
edge), so that bank 9's registers lay 2.2 to 2.4 mm from it. The fence
holds the selections at mid-height, where the farthest bank register lies
about 1.9 mm from them (see run r36).

The facing arrangement puts its middle channel's mouth at mid-height, next
to the fence. The two banks of that channel and the selections' fan-in then
meet in the same part of the logic region: with the fence, 58 of the 61
congestion reports of global routing lie west of the column between 600 and
1,000 um from the die's south edge, and the memory test's compare crosses
them (−0.61 ns, driven through a weak inverter over 1 mm). The back-to-back
pairs put the channels' mouths at two fifths and three fifths of the height
and a macro pair at the middle, so the banks' wires reach the logic region
above and below the fence. Their 9 reports are spread over the logic region,
and every class met at global route. The back-to-back pairs with the fence
were taken, and ``flow/settings.tcl`` sets them.

Not compared: a column against the west edge, which would put the AXI4-Lite
pins behind the macros, and single macros with a channel each, which leave
too little height for ten channels.
