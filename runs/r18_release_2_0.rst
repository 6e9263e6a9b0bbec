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

    PASS  bench        16 of 16 items passed      (base and shrink)
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  faults       1 of 1 items passed
    FAIL  gatesim      22 of 24 items passed
          fail synth/test=mbist,sram_faults: fails from ones
          fail final/test=mbist,sram_faults: fails from ones

From all ones, before the resets had acted, the bench's macro model counted
A_MEN seen while A_BIST_EN was high as a functional access during a test.
The model now counts it only where the A_BIST_EN rule is judged, after
reset (commit 1f97474), and gate simulation of the base revision then
passed on both netlists from all four starts::

    PASS  gatesim      24 of 24 items passed, 432 s

The goals check of these ``--only`` runs reported the die area as not
measured, which only the layout checks give; it passed in the first part of
the run (4 of 4).

The project's own checks passed on both layouts (9 of 9 each), and so did
the pin comparison of the two revisions.

The mutant check passed 29 of 30 and 20 of 20 drawn mutants; the survivor
inverted the gating of A_BIST_EN with ``test_mode`` in ``slot_bank``, since
no run raised ``test_mode`` during a test. The memory test run now raises it
mid-pass and applies the core reset in test mode, as after a scan test, and
the macro model counts every macro edge that still sees a test enable
(commit 6bcaabe). With the gating taken out of ``slot_bank`` by hand, that
case failed::

    ERROR: mbist: test_mode during a test: 60 macro edges saw A_BIST_EN or A_BIST_MEN high
    FAIL  bench        15 of 16 items passed

and on the design it passes, 16 of 16.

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
     -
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

.. list-table::
   :header-rows: 1

   * - Check, mode, corner
     - Base 2.0 test
     - Base 2.0 functional
     - Base 1.0
     - Shrink 2.0 test
     - Shrink 2.0 functional
     - Shrink 1.0
   * - setup, func, slow
     - +0.560
     - +0.782
     - +0.712
     - +0.721
     - +0.353
     - +0.652
   * - setup, func, typical
     - +3.126
     - +2.015
     - +1.879
     - +3.184
     - +1.639
     - +1.786
   * - setup, func, fast
     - +4.553
     - +2.458
     - +2.384
     - +4.539
     - +2.240
     - +2.361
   * - hold, func, slow
     - +0.394
     - +0.248
     - +0.246
     - +0.400
     - +0.241
     - +0.241
   * - hold, func, typical
     - +0.216
     - +0.137
     - +0.133
     - +0.223
     - +0.131
     - +0.129
   * - hold, func, fast
     - +0.112
     - +0.069
     - +0.066
     - +0.122
     - +0.066
     - +0.062
   * - setup, shift, slow
     - +13.417
     - +5.299
     - +6.520
     - +13.578
     - +5.678
     - +6.878
   * - setup, shift, typical
     - +15.983
     - +7.927
     - +8.672
     - +16.041
     - +8.157
     - +8.570
   * - setup, shift, fast
     - +17.411
     - +9.233
     - +9.147
     - +17.397
     - +9.234
     - +9.044
   * - hold, shift, slow
     - +0.394
     - +0.248
     - +0.246
     - +0.400
     - +0.241
     - +0.241
   * - hold, shift, typical
     - +0.216
     - +0.137
     - +0.133
     - +0.223
     - +0.131
     - +0.129
   * - hold, shift, fast
     - +0.112
     - +0.069
     - +0.066
     - +0.122
     - +0.066
     - +0.062

Memory test paths are those that start or end at a controller register, or
end at a macro's test pin. Hold in shift mode reads the same worst paths as
in func mode, at the AXI inputs and the chains' first flops.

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

``make mbist-power REVISION=base`` (and ``shrink``) runs the sign-off's
power and IR checks with ``signoff/fleurance-2.0-mbist.toml``, whose workload
is a bench run of the default test (``+test=mbist_power``) and whose window
is the test's first pass, 17,855 ns in which macro 0 takes an access in
every cycle. Its goals hold the drop to the block's share of 18 mV per
rail:

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, test
     - Base, workload
     - Shrink, test
     - Shrink, workload
   * - Power, typical corner
     - 39.1 mW
     - 132.3 mW
     - 38.8 mW
     - 132.6 mW
   * - Of it, macros
     - 19.5 mW
     - 46.9 mW
     - 19.5 mW
     - 46.9 mW
   * - Static IR drop, worst rail
     - 1.04 mV (0.087%)
     - 1.91 mV (0.159%)
     - 1.06 mV (0.089%)
     - 1.57 mV (0.131%)

The test draws less than the workload: the macro under test takes one
access a cycle, but the datapath and the other nine macros are idle. Its
drop stays far below the share. In the first runs of the test power
(``build/signoff/mbist-power-REVISION``) the goals check could not judge the
die area, which only a layout check measures, so the target now runs the
placement check beside power and IR; the power and IR figures above are
those runs'.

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
