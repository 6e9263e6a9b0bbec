Run r12: first sign-off of the release 1.1 ECO
=============================================

The release 1.1 ECO of both revisions was signed off at commit 776eb95 with
``make RELEASE=1.1 REVISION=base signoff-revision SIGNOFF_FLAGS=--record``,
and the same for the shrink revision, on the routed release 1.0 databases of
the working checkout. Both gave SIGNOFF PASS with 32 checks passed (frozen and
faults included), and the project's own checks passed, 9 of 9 on each
revision. The run was not kept as the record, because the shrink revision lost
0.36 ns of setup slack on the new logic.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, 1.0 (run r11)
     - Base, 1.1
     - Shrink, 1.0 (run r11)
     - Shrink, 1.1
   * - Setup slack, func, slow corner
     - +0.797 ns
     - +0.797 ns
     - +0.705 ns
     - +0.343 ns
   * - Hold slack, func and shift, fast corner
     - +0.057 ns
     - +0.057 ns
     - +0.052 ns
     - +0.052 ns

The rewiring step took the spare group nearest the centre of every cell that
the ERR_DESC patch joins. In the shrink revision these lie up to 500 um apart:
the take logic near x = 220 um, the register near x = 715 um and the
sequencer's active register at (894, 578) um. The chosen group,
``spare_band_09`` at x = 423 um, put the mux 300 um from the driver of the 1.0
error event, the input with the least slack. The router's path report through
the mux (``make RELEASE=1.1 REVISION=shrink eco-paths``) showed the 1.0 event's
AOI driving the long wire::

     1    0.081    1.068    0.901    7.119 ^ _50017_/Y (sg13g2_a21oi_1)
     1    0.080    0.514    0.788    7.907 ^ spare_band_09_mux2_0/X (sg13g2_mux2_1)
                   0.514    0.007    7.914 ^ intake.desc_error_reg$_DFF_PP0_/D (sg13g2_sdfrbpq_1)
    ...
                                     0.296   slack (MET)

In the base revision the same rule chose ``spare_band_10``, 107 um from the
centre and beside the register, and the path through the mux kept +1.639 ns.

Commit 8921f7f takes the NAND2 and the NOR2 from the group nearest the take
logic and the mux from the group nearest the register, so that the new term,
with 1.8 ns to spare, crosses the distance instead of the 1.0 event. The base
revision's layout does not change. Run r13 signed the result off.
