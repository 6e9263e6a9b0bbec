Run r09: second closing run
===========================

A fresh clone of commit 12ef3b9 (the scan shift check for spare flip-flops,
the branch roots moved back in the routing stage, and hand-off views renewed
from that layout) was built and judged by ``make signoff SIGNOFF_FLAGS=--record``
with a bare environment, in the project's usual folder, so that the lock was
compared. It took 34 minutes::

    SIGNOFF PASS fleurance-base: 30 passed; not applicable: frozen, levels, faults, record
    base: 9 passed, 0 failed
    FAIL  clocks       14 of 16 items passed, 282 s
        fail slew/func/typ_1p20V_25C: 156.33 ps (at most 150), slot[5].memory_bank.data_reg[18]$_DFF_P_/CLK; 6 of 9825 pins over
        fail slew/shift/typ_1p20V_25C: 156.33 ps (at most 150), slot[5].memory_bank.data_reg[18]$_DFF_P_/CLK; 6 of 9825 pins over
    SIGNOFF FAIL fleurance-shrink (not signed off): 29 passed; failed: clocks; not applicable: frozen, levels, faults, record
    shrink: 8 passed, 1 failed
    pin_compare: PASS

Cause
-----

The leaf buffer of the six slow pins, ``clkbuf_leaf_176_clk_core``, drives
registers of bank 5. The tree stage placed it beside them, at x = 1,654.6 um.
The routing stage's first legalization, after the input diodes went in, moved
it to x = 1,381.0 um, 273 um away, where it stayed. This is the same
legalization that had moved the gates' branch roots in run r08. Moving the
roots back had mended only them, so the fix is at the legalization itself:
every placed cell is now locked while the diodes are legalized, and unlocked
after. In the shrink revision the legalization then moved nothing but the
diodes (46,260 cells held), and the later one moved cells by 39 um at most.
The branch-root move of the routing stage was taken out again.

.. list-table::
   :header-rows: 1

   * - Shrink revision, slow corner, ``clk_core``
     - Run r09
     - Locked legalization
   * - Latest register
     - 2.046 ns (own build of commit ce8d63d)
     - 1.965 ns
   * - Farthest register from the mean
     - 0.206 ns
     - 0.112 ns
   * - Skew over the registers
     - 0.514 ns
     - 0.379 ns

The second column is from the clock check of the same layout as run r09 in
the working build, the third from the working build with the locked
legalization. The base revision passed every check in run r09: setup
+0.808 ns, hold +0.055 ns, IR drop 0.12%.
