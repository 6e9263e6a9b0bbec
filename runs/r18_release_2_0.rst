Run r18: closing run of release 2.0
===================================

Release 2.0 of both revisions was built from the sources of release2/ and
signed off with ``make REVISION=base signoff-revision SIGNOFF_FLAGS=--record``
and the same for the shrink revision, then ``make pin-compare``. HOME was an
empty folder. The run wrote the rows of fleurance-base-2.0 and
fleurance-shrink-2.0 to ``runs/signoff.csv``. The layout checks passed in
that run; its bench run of the memory test still failed three cases of a
``cfg_clk`` reset, whose edge the plan had just changed, so the bench,
coverage, mutant, gate simulation, fault and goal checks ran again on the
final bench (commit 6c92083) with ``--only``, in folders of their own::

    FUNCTION_LINES

The project's own checks passed on both layouts (9 of 9 each), and so did
the pin comparison of the two revisions.

Area
----

The plan estimated the controller, the compare and the registers at 101
flip-flops and 10,390 um2 in the scan netlist. Synthesis of each changed unit
alone, in the state of the final RTL, gave:

.. list-table::
   :header-rows: 1

   * - Part
     - Flip-flops
     - Synthesis (um2)
     - Scan netlist (um2)
   * - ``mbist`` (controller, pipeline, compare, results, log)
     - 80
     - 7,066
     - 8,226
   * - ``cfg_regs`` (MBIST_CTRL, decode and read data)
     - 15
     - 1,660
     - 1,878
   * - ``slot_bank``, ten (read enable, test mode gating)
     - 0
     - 380
     - 380
   * - ``chip_drain`` (selection override)
     - 0
     - 0
     - 0
   * - Total
     - 95
     - 9,106
     - 10,484

The ``mbist`` figure was measured on the controller before its two data
registers became one, so it holds one flip-flop more than the final RTL. The
change came out within 1% of the plan's estimate: six flip-flops fewer than
its table (no phase register, no compare register, one data register, the
expected bits rebuilt at the compare) and about 1,000 um2 more logic. Four recoveries in existing units, each measured by synthesis of its
unit alone and proved equal to the release 1.1 unit where the checker could,
took out more than it added:

.. list-table::
   :header-rows: 1

   * - Recovery
     - Unit
     - Flip-flops
     - Scan netlist (um2)
     - Proof against release 1.1
   * - One STTD bit per lane pair instead of the 16 copies of the antenna 2
       gain, which were the antenna 1 gain masked by STTD
     - ``symbol_mapper``
     - -160
     - -8,471
     - whole design, equal
   * - One valid register instead of sixteen copies, each driving one clock
       gate enable
     - ``symbol_mapper``
     - -15
     - -855
     - whole design, equal
   * - The RNTI kept in coder inputs that part 1 leaves at zero, and the
       one-hot slot window kept as a grant and a two-bit slot number
     - ``channel_encoder``
     - -19
     - -1,401
     - unit, equal one cycle after power-up (the unit has no reset)
   * - The two parity registers, whose values ``next_record[0]`` already
       holds
     - ``cell_sequencer``
     - -2
     - -136
     - unit, equal from reset
   * - Total
     - -196
     - -10,863
     -

The whole design synthesizes to 9,721 flip-flops and 722,029 um2 (release
1.0: 9,822 and 722,570). Full-design synthesis moves by 2,000 to 4,000 um2
between runs that touch no adder, which is why each part was measured alone.
The scan netlist measures 863,444 um2, against 865,462 um2 in release 1.0::

    utilization: scan netlist over free core 43.57%          (base)
    utilization: scan netlist over free core 47.69%          (shrink)
    utilization: the outline is release 1.0's, so the row count is not judged (one row less: 47.91%)

Both revisions keep their release 1.0 outline, which the sign-off's frozen
check holds (ports, pins, pin order and outline equal to the release 1.0
DEF). The shrink could give up one more row at 47.91%, but its die area
would then fall below the locked 2,809,000 um2, so the row count is not
judged.

Placement and broadcast
-----------------------

The placer puts the controller in the spine without a region: 83 of its 85
registers in the base revision and 84 of 86 in the shrink lie between the
macro columns, and the other two (``stage2_valid`` and ``word_select``) stand
just below the spine's mouth in the band, next to the drain's selection that
they serve. A first placement with an inclusive region over the spine drew
the controller to the spine's mouth, where the banks' read data turns into
the band, and global routing overflowed there (155 congestion reports against
14 in release 1.0); without the region there were 8. The broadcast nets run
from 17 controller registers through buffer trees to the macros' test pins
(``make broadcast-picture``): 427 nets in the base revision and 481 in the
shrink, where hold repair added 40 delay cells on the address and data
branches nearest the controller.

.. image:: ../doc/broadcast_shrink.png

Timing
------

Sign-off setup and hold, worst of both modes and every corner:

.. list-table::
   :header-rows: 1

   * - Figure
     - Base 2.0
     - Shrink 2.0
     - Base 1.0
     - Shrink 1.0
   * - Setup slack
     - +0.594 ns
     - +0.370 ns
     - +0.797 ns
     - +0.705 ns
   * - Hold slack
     - +0.057 ns
     - +0.059 ns
     - +0.057 ns
     - +0.052 ns

The path reports (``make path-report``, both modes at every corner) give the
worst path through the test logic (class memory_test: from or to a
controller register, or into a macro's test pin) and the worst functional
path, against release 1.0's (its reports made with the same targets and
``RELEASE=1.0``). Slack in ns:

PATH_TABLE

The worst setup path of the base revision is the test's: from
``memory_test.busy`` through the selection override, the drain's
four-of-ten selection, the word select and the 64-bit compare to the enable
of the first-failure log's clock gate::

    Startpoint: memory_test.busy$_DFF_PP0_
    Endpoint: memory_test.record_gate.gate
       5.179 v _26608_/Y (sg13g2_nand3_1)
       6.678 ^ _26656_/Y (sg13g2_nor4_1)
       7.347 v memory_test.record_gate.gate/GATE (sg13g2_slgcp_1)
       7.906   data required time
       0.560   slack (MET)

In the shrink revision the worst path is a functional crossbar path into a
bank's data register (+0.353 ns), and the test's worst is +0.721 ns. The
broadcast into the macros' test pins has several ns of setup slack, and the
gain path that the STTD recovery lengthened by one gate has +0.849 ns
(accumulator class, base).

Clock tree
----------

Each macro's A_BIST_CLK shares the net of its A_CLK, which the clock tree
stage takes off the tree while it builds it and puts back on A_CLK's net
before it places the macro's own driver. The clock check counts both pins::

    clock check: func at slow
        insertion 1.980 ns (mean 1.862, earliest 1.532), skew 0.448 ns
        10 macro test clock pins, each with its A_CLK

Insertion stays at 1.98 ns (base) against the 3.0 ns limit; the macros lead
their bank registers as in release 1.0 and add nothing to it.

Power and IR during the test
----------------------------

POWER_TEXT

Test length
-----------

The bench measures the default test (ten macros, both backgrounds) from the
accepting edge to BUSY's fall through register reads, and prints::

    FIGURE mbist_cycles 51244

which is 2,562 x 20 + 4 cycles, 0.366 ms at 140 MHz.

What was not run
----------------

- The kit's extra design rules on the release 2.0 GDS (the release bars
  leave them out above 10,000 cells).
- No simulation shifts with ``test_mode`` at 0 and ``scan_en`` at 1, a
  combination that the block's scan protocol never uses.
