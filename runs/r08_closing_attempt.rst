Run r08: first closing run with spare groups
============================================

A fresh clone of commit 71a96d0 (spare groups, committed hand-off views, the
exact-outcome testbench) was built and judged by
``make signoff SIGNOFF_FLAGS=--record`` with a bare environment. It took
34 minutes. The sign-off command passed both revisions, but two of the
project's own checks failed, so the run does not close the block::

    SIGNOFF PASS fleurance-base: 29 passed; not applicable: lock, frozen, levels, faults, record
    base: 8 passed, 1 failed
    SIGNOFF PASS fleurance-shrink: 29 passed; not applicable: lock, frozen, levels, faults, record
    shrink: 7 passed, 2 failed
    pin_compare: PASS

The clone stood outside the project's usual folder, so the lock check found no
lock to compare and printed N/A. The record check is N/A in a run that renews
the record.

Scan shift
----------

The scan shift check failed on both revisions::

    scan: 9822 flops in 8 chains, 1227 to 1228 long
    scan: FAIL 72 scan flops are on no chain, such as spare_band_00_flop_0

The check held every scan flip-flop to a chain, and the 72 spare flip-flops
are on none by design. Commit 279c879 lets the check pass spare flip-flops
that are on no chain and fail on a spare found on a chain. On the base
revision's final netlist of this run it then traced and shifted all eight
chains and passed.

Clock spread in the shrink revision
-----------------------------------

The clock check failed on the shrink revision::

    clk_core: 13352 tree pins, 9721 registers, 10 macros
      insertion 2.217 ns (mean 1.834, earliest 1.526), skew 0.691 ns
      FAIL clk_core register slot[8].memory_bank.read_data_reg[40]$_DFF_P_/CLK is 0.382 ns from the mean, over 0.3 ns

The late registers hang below the read-data clock gate of bank 8. The gate's
output drove 51 fF with a 0.33 ns edge, because the root buffer of its branch
stood 234 um away from it. The tree stage had placed the buffer beside the
gate, but the routing stage's first legalization, after the input diodes go
in, displaced cells by 12 um on average and up to 334 um in the shrink
revision (0.1 um and 45 um in the base revision), and every branch root moved
with it. Commit ce8d63d made the routing stage move the roots back beside
their gates after that legalization, which brought the shrink revision's
latest register to 0.206 ns from the mean. Run r09 showed that the other
clock buffers moved too, and the legalization now holds every cell but the
diodes in place (run r09).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Shrink
   * - Setup slack, worst mode and corner
     - +0.796 ns
     - +0.791 ns
   * - Hold slack, worst mode and corner
     - +0.057 ns
     - +0.049 ns
   * - Placed cells, without fill
     - 47,017
     - 47,427
   * - Cell area
     - 986,340 um2
     - 995,866 um2
   * - Die area
     - 2,990,167 um2
     - 2,817,183 um2
   * - IR drop
     - 0.121%
     - 0.133%
   * - Power at the workload, typical corner
     - 133.7 mW
     - 136.6 mW

The record that this run wrote was not kept, since the layout changed after
it.
