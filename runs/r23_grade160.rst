Run r23: closing the 160 MHz grade
==================================

The 160 MHz grade (release 2.0-160) runs release 2.0's RTL at a
``clk_core`` of 6.25 ns and a ``cfg_clk`` of 12.5 ns. This run record covers
the figures that the grade's timing plan started from, the three layouts
that led to the final one, and the final layouts' sign-off, judged with
``make signoff-revision SIGNOFF_FLAGS=--record`` for each revision,
``make pin-compare``, ``make mbist-power`` for each revision and ``make
bench-lanes16-2.0-160`` in a second checkout of commit 5b90788 with its own
build folder. Releases 1.0, 1.1 and 2.0 were not rebuilt in this run; the
release run r24 does that.

Release 2.0 at 6.25 ns
----------------------

Release 2.0's routed layouts (run r22's, checked by their DEF checksums)
were timed with the grade's functional constraints and their own extraction
by the path report, with nothing repaired for the faster clock. Slack in
ns, worst endpoint of each class, slow corner:

.. list-table::
   :header-rows: 1

   * - Class
     - Base
     - Shrink
   * - memory_test
     - -0.333
     - -0.172
   * - sram_read
     - +0.314
     - -0.063
   * - crossbar
     - +0.417
     - -0.540
   * - accumulator
     - -0.044
     - -0.146
   * - ports
     - +0.334
     - -0.408
   * - control
     - -0.111
     - -0.144

Hold at the fast corner was +0.069 ns (base) and +0.066 ns (shrink), as at
140 MHz. The timing plan gives the cause of each class.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - Layout
     - Commit
     - Change
     - Sign-off timing
   * - L1
     - none (working tree)
     - Release 2.0's flow with the grade's constraints
     - Base failed by 0.0098 ns on one endpoint, shrink passed
   * - L2
     - 6b9b00e
     - Read gate tap without limits
     - Passed; setup +0.034 and +0.113 ns, hold +0.056 and +0.061 ns
   * - L3
     - 5b90788
     - Read gate tap through a buffer, within the edge aim; ECO setup margin
       0.05 ns
     - Passed; setup +0.049 and +0.113 ns, hold +0.055 and +0.058 ns

L1 closed every class at placement (+0.107 ns and more, ideal clocks) and
after the clock tree (-0.022 ns base, +0.060 ns shrink, on estimated wires).
Its sign-off timing (``--only timing``) failed one item in the base
revision::

    fail setup/func/slow_1p08V_125C: -0.009809 ns (at least 0),
      slot[4].memory_bank.memory.macro/A_DOUT[47] to
      slot[4].memory_bank.read_data_reg[47]$_DFF_P_/D;
      1 of 21046 endpoints miss, by 0.0098

The line is quoted from the run's output; its report folder was emptied by
the next run. The clock tree stage had left macro 4 on its leaf (``0
moves``), 0.2 ns after its read-data registers, which sit behind the bank's
read gate.

L2 fed each macro's driver from the read gate's clock net, or the first
level above it with a free load, where the macro led its read-data
registers by less than 0.3 ns. Every macro then led them by 0.31 to
0.91 ns (base) and 0.35 to 0.74 ns (shrink) on the tree stage's estimate,
and both revisions passed the sign-off's timing. The base revision's full
sign-off passed every check but the record, whose file then had no row for
the grade. A review of the timing plan found that this tap hung 0.5 to
0.7 mm of wire straight onto leaf nets with no check of edge or size
(design review row W2).

L3 takes the tap through a buffer placed beside the tapped level's driver,
holds the new wire to the tree's 0.12 ns edge aim and the tapped net to that
aim or its own edge, sizes the tapped level up as the branch walk does, and
tries at most three levels. Its ECO keeps 0.05 ns of setup margin. From the
clock tree stage's log of the base revision::

    slot[2].memory_bank.memory.macro: read gate tap: tapped clknet_leaf_2_clk_core, 0 levels above the read gate's input, 608 um, edge 0.080 ns
    slot[5].memory_bank.memory.macro: read gate tap: tapped clknet_2_2__f_clk_core, 1 levels above the read gate's input, 231 um, edge 0.203 ns
    slot[9].memory_bank.memory.macro: read gate tap: no level gains within the edge aim
    warning: slot[9].memory_bank.memory.macro leads its read-data registers by 0.243 ns, under the aim of 0.5 ns

Macro 5 of the base revision took the level above its gate's full leaf,
whose net already had an estimated edge of about 0.2 ns at the tree stage,
over the 0.12 ns aim; the tap kept it within 0.01 ns of that. The
sign-off's clock slew check passed (at most 78 ps at the typical corner).
Six macros of the base revision and nine of the shrink took a tap. Macro 9
of both revisions found no level within the edge aim and kept the branch
walk's lead (0.243 and 0.104 ns on the estimate). Macro 3 of the base and
macro 4 of the shrink reached 0.483 and 0.498 ns, just under the aim.

Final layouts
-------------

Both revisions passed every check of the sign-off command (levels not
applicable, record written), and every own check:

.. code-block:: text

    SIGNOFF PASS fleurance-base-160: 32 passed; not applicable: levels, record
    base: 9 passed, 0 failed
    SIGNOFF PASS fleurance-shrink-160: 32 passed; not applicable: levels, record
    shrink: 9 passed, 0 failed
    pin-compare: PASS
    mbist-power-base: PASS
    mbist-power-shrink: PASS
    lanes16: 6 passed, 0 failed

Worst slack of the sign-off's timing, in ns:

.. list-table::
   :header-rows: 1

   * - Check, mode
     - Base, slow
     - Base, typical
     - Base, fast
     - Shrink, slow
     - Shrink, typical
     - Shrink, fast
   * - setup, func
     - +0.049
     - +1.178
     - +1.633
     - +0.113
     - +1.032
     - +1.526
   * - hold, func
     - +0.238
     - +0.124
     - +0.055
     - +0.242
     - +0.134
     - +0.063
   * - setup, shift
     - +5.654
     - +8.163
     - +8.945
     - +6.154
     - +8.451
     - +9.020
   * - hold, shift
     - +0.238
     - +0.124
     - +0.055
     - +0.242
     - +0.134
     - +0.058

Every path class before (release 2.0's layout at 6.25 ns) and after (L3),
from ``make path-report``, worst endpoint of each class with the layout's
own extraction, in ns, as before / after. The shift mode's constraints are
the same in both.

Base revision:

.. list-table::
   :header-rows: 1

   * - Check, mode, corner
     - memory_test
     - sram_read
     - crossbar
     - accumulator
     - ports
     - control
   * - setup, func, slow
     - -0.333 / +0.548
     - +0.314 / +0.439
     - +0.417 / +0.221
     - -0.044 / +0.056
     - +0.334 / +0.334
     - -0.111 / +0.041
   * - setup, func, typical
     - +2.233 / +2.683
     - +2.654 / +2.720
     - +2.661 / +2.581
     - +2.311 / +2.427
     - +1.122 / +1.169
     - +2.305 / +2.428
   * - setup, func, fast
     - +3.661 / +3.905
     - +3.969 / +4.001
     - +3.881 / +3.887
     - +3.635 / +3.739
     - +1.565 / +1.649
     - +3.640 / +3.741
   * - setup, shift, slow
     - +13.417 / +14.298
     - +14.064 / +14.189
     - +14.167 / +13.971
     - +8.907 / +13.806
     - +5.299 / +5.610
     - +8.295 / +7.590
   * - setup, shift, typical
     - +15.983 / +16.433
     - +16.404 / +16.470
     - +16.411 / +16.331
     - +9.215 / +16.177
     - +7.927 / +8.152
     - +8.917 / +8.466
   * - setup, shift, fast
     - +17.411 / +17.655
     - +17.719 / +17.751
     - +17.631 / +17.637
     - +9.390 / +17.489
     - +9.400 / +9.545
     - +9.233 / +8.976
   * - hold, func, slow
     - +0.394 / +0.354
     - +4.178 / +4.126
     - +0.389 / +0.369
     - +0.298 / +0.330
     - +0.248 / +0.254
     - +0.303 / +0.261
   * - hold, func, typical
     - +0.216 / +0.192
     - +2.461 / +2.405
     - +0.224 / +0.197
     - +0.192 / +0.204
     - +0.137 / +0.135
     - +0.163 / +0.168
   * - hold, func, fast
     - +0.112 / +0.103
     - +1.479 / +1.429
     - +0.131 / +0.094
     - +0.102 / +0.107
     - +0.069 / +0.064
     - +0.080 / +0.085
   * - hold, shift, slow
     - +0.394 / +0.416
     - +4.178 / +4.126
     - +0.389 / +0.369
     - +0.352 / +0.330
     - +0.248 / +0.254
     - +0.303 / +0.288
   * - hold, shift, typical
     - +0.216 / +0.231
     - +2.461 / +2.405
     - +0.224 / +0.197
     - +0.192 / +0.203
     - +0.137 / +0.135
     - +0.163 / +0.168
   * - hold, shift, fast
     - +0.112 / +0.128
     - +1.479 / +1.429
     - +0.131 / +0.094
     - +0.102 / +0.107
     - +0.069 / +0.064
     - +0.080 / +0.085

Shrink revision:

.. list-table::
   :header-rows: 1

   * - Check, mode, corner
     - memory_test
     - sram_read
     - crossbar
     - accumulator
     - ports
     - control
   * - setup, func, slow
     - -0.172 / +0.383
     - -0.063 / +0.288
     - -0.540 / +0.100
     - -0.146 / +0.239
     - -0.408 / +0.207
     - -0.144 / +0.058
   * - setup, func, typical
     - +2.291 / +2.595
     - +2.388 / +2.619
     - +2.213 / +2.533
     - +2.240 / +2.538
     - +0.747 / +1.077
     - +2.239 / +2.434
   * - setup, func, fast
     - +3.647 / +3.863
     - +3.771 / +3.931
     - +3.663 / +3.881
     - +3.577 / +3.802
     - +1.347 / +1.541
     - +3.577 / +3.778
   * - setup, shift, slow
     - +13.578 / +14.133
     - +13.687 / +14.038
     - +13.210 / +13.850
     - +8.926 / +13.989
     - +5.678 / +6.138
     - +8.222 / +7.688
   * - setup, shift, typical
     - +16.041 / +16.345
     - +16.138 / +16.369
     - +15.963 / +16.283
     - +9.238 / +16.288
     - +8.157 / +8.452
     - +8.882 / +8.531
   * - setup, shift, fast
     - +17.397 / +17.613
     - +17.521 / +17.681
     - +17.414 / +17.631
     - +9.409 / +17.552
     - +9.574 / +9.746
     - +9.234 / +9.020
   * - hold, func, slow
     - +0.400 / +0.351
     - +4.334 / +4.296
     - +0.414 / +0.312
     - +0.275 / +0.364
     - +0.241 / +0.254
     - +0.256 / +0.265
   * - hold, func, typical
     - +0.223 / +0.195
     - +2.566 / +2.532
     - +0.232 / +0.198
     - +0.177 / +0.213
     - +0.131 / +0.142
     - +0.171 / +0.160
   * - hold, func, fast
     - +0.122 / +0.099
     - +1.554 / +1.524
     - +0.126 / +0.116
     - +0.111 / +0.108
     - +0.066 / +0.069
     - +0.090 / +0.093
   * - hold, shift, slow
     - +0.400 / +0.352
     - +4.334 / +4.296
     - +0.414 / +0.312
     - +0.335 / +0.364
     - +0.241 / +0.254
     - +0.258 / +0.265
   * - hold, shift, typical
     - +0.223 / +0.195
     - +2.566 / +2.532
     - +0.232 / +0.198
     - +0.199 / +0.213
     - +0.131 / +0.136
     - +0.171 / +0.160
   * - hold, shift, fast
     - +0.122 / +0.099
     - +1.554 / +1.524
     - +0.126 / +0.116
     - +0.111 / +0.108
     - +0.066 / +0.069
     - +0.090 / +0.093

The worst setup paths of the grade at the slow corner:

- Base, +0.049 ns: ``drain.issue_start[0]`` to ``drain.read_count[80]``, the
  drain's issue logic. Two ``inv_1`` rebuffers on 101 fF and 115 fF
  (0.49 and 0.59 ns) are the path's largest stages. The ECO's repair ended
  at +0.041 ns on its own extraction, short of its 0.05 ns margin, with
  them in place.
- Shrink, +0.113 ns: ``drain.issue_start[0]`` to
  ``slot[5].memory_bank.address_reg[3]``, the drain's read address into a
  bank (crossbar).
- Hold: +0.055 ns (base) and +0.058 ns (shrink) at the fast corner, from the
  AXI4-Lite inputs (``s_axi_wdata``, ``s_axi_awaddr``) to the register file,
  against their 0 ns minimum input delay.

Clock tree
~~~~~~~~~~

From the own clock check, functional mode (insertion is the latest register
or macro clock pin, A_BIST_CLK pins counted; the mean is over the
registers):

.. list-table::
   :header-rows: 1

   * - Clock, corner
     - Base insertion
     - Base mean
     - Base skew
     - Shrink insertion
     - Shrink mean
     - Shrink skew
   * - clk_core, slow
     - 1.910
     - 1.826
     - 0.362
     - 1.793
     - 1.676
     - 0.445
   * - clk_core, typical
     - 1.218
     - 1.143
     - 0.257
     - 1.103
     - 1.039
     - 0.282
   * - clk_core, fast
     - 0.812
     - 0.751
     - 0.196
     - 0.712
     - 0.673
     - 0.188
   * - cfg_clk, slow
     - 1.840
     - 1.833
     - 0.207
     - 1.656
     - 1.650
     - 0.177
   * - cfg_clk, typical
     - 1.165
     - 1.160
     - 0.130
     - 1.036
     - 1.033
     - 0.113
   * - cfg_clk, fast
     - 0.797
     - 0.793
     - 0.087
     - 0.705
     - 0.703
     - 0.078

Insertion stays under the 3.0 ns limit with the macros' A_BIST_CLK pins
counted. The skew includes the macros' intended lead; the registers stay
within 0.19 ns of their clock's mean at every corner. The sign-off's clock
slew is at most 78 ps at the typical corner in both revisions.

Area and utilization
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Base
     - Shrink
   * - Scan netlist over the free core (limit 44%, 48% at most)
     - 43.57%
     - 47.70%
   * - Routed standard cells, fill excluded
     - 995,033 um2 (47,394 cells)
     - 996,621 um2 (47,613 cells)
   * - Release 2.0's routed standard cells (run r22)
     - 984,430 um2
     - 999,858 um2

The grade's layout has 10,603 um2 (1.1%) more routed cell area than release
2.0's in the base revision, and 3,237 um2 less in the shrink. The cause of
the shrink's difference was not traced.

Power and IR at 160 MHz
~~~~~~~~~~~~~~~~~~~~~~~

Power is the sign-off's, at the typical corner with the activity of the
bench's run; IR drop is static, with the chip's TopMetal2 feed points of the
integration notes. The block's share is 18 mV per rail.

.. list-table::
   :header-rows: 1

   * - Workload
     - Base power
     - Base IR, worst rail
     - Shrink power
     - Shrink IR, worst rail
   * - ``test=workload`` (release 2.0 at 140 MHz: 132.3 and 132.6 mW)
     - 152.2 mW
     - 1.91 mV (VSS, 0.16%)
     - 152.0 mW
     - 1.77 mV (VDD, 0.15%)
   * - Memory test, one pass (``make mbist-power``)
     - 44.5 mW
     - 1.34 mV (VSS)
     - 45.0 mW
     - 1.21 mV (VSS)

Function
~~~~~~~~

The sign-off's bench ran each of its twelve runs at the grade's clock, on
RTL, and so did its gate simulation on the synthesized and final netlists
(24 of 24 items each). Every bench log of both revisions opens with its
period, for example::

    run: test workload, seed 1, clk_core period 6.2500 ns
    run: test mbist, seed 1, clk_core period 6.2500 ns
    run: test latency, seed 1, clk_core period 6.2500 ns

and the reset four-state check of the final netlists with
``xcheck: clk_core period 6.2500 ns``.

The workload took 30,746 cycles (1.0008 of nominal), the first beat came
within 11 + n (``latency: 18 cells checked, worst margin -1 cycles against
12 + n``), and the memory test took 51,244 cycles. Coverage (3 of 3),
mutants (2 of 2) and the planted compare fault (1 of 1) passed on both
revisions. ``make bench-lanes16-2.0-160`` ran the bench at 16 lanes at
6.25 ns: 6 of 6 runs passed, with a first beat of 11 + n and a workload of
61,462 cycles
(1.0004 of 61,440).

Pictures
~~~~~~~~

``make picture`` drew the final layouts: ``doc/layout_2.0-160_base.png``
and ``doc/layout_2.0-160_shrink.png``.

Full rule deck
~~~~~~~~~~~~~~

``make signoff-full-deck REVISION=base`` (and ``shrink``) ran the kit's full
rule deck, the extra rules included, on the final GDS (base GDS
``c7b787bc...``, shrink ``956bf9b3...``, dates blanked) and found no marker
(base 1,414 s, shrink 1,371 s). As in release 2.0, the macros are black
boxes to it and density is not checked.

Not run here
~~~~~~~~~~~~

Releases 1.0, 1.1 and 2.0 were not rebuilt in this run.
