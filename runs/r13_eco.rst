Run r13: sign-off of the release 1.1 ECO
=======================================

The release 1.1 ECO of both revisions was built at commit 8921f7f from the
routed release 1.0 databases and signed off with
``make RELEASE=1.1 REVISION=base signoff-revision SIGNOFF_FLAGS=--record`` and
the same for the shrink revision, then ``make RELEASE=1.1 pin-compare``. The
run wrote the rows of fleurance-base-1.1 and fleurance-shrink-1.1 to
``runs/signoff.csv``, beside those of release 1.0::

    PASS  frozen       11 of 11 items passed
    PASS  goals        9 of 9 items passed
    PASS  faults       1 of 1 items passed
    SIGNOFF PASS fleurance-base-1.1: 32 passed; not applicable: levels, record
    base: 9 passed, 0 failed
    PASS  frozen       11 of 11 items passed
    PASS  goals        9 of 9 items passed
    PASS  faults       1 of 1 items passed
    SIGNOFF PASS fleurance-shrink-1.1: 32 passed; not applicable: levels, record
    shrink: 9 passed, 0 failed
    pin_compare: PASS

The record check reports N/A because the run wrote the figures. The frozen
check compares each layout with its release 1.0 DEF, whose checksums equal
those of release run r11 (base ``aa75dade...``, shrink ``1e1fc9e9...``). The
fault check planted the release 1.0 RTL in a copy of the project, and the
bench failed on it.

Cut points and spares
---------------------

.. list-table::
   :header-rows: 1

   * - Change
     - Register and its 1.0 D net
     - Inputs read
     - Spare gates, base
     - Spare gates, shrink
   * - ERR_DESC
     - ``intake.desc_error_reg``, ``_25380_``
     - Q of ``intake.intake_valid``, ``intake.intake_counted`` and
       ``sequencer.active``; ``_04825_`` (intake_free)
     - NAND2, NOR2 and mux of ``spare_band_10`` (band)
     - NAND2 and NOR2 of ``spare_band_09``, mux of ``spare_band_10`` (band)
   * - ID bit 8
     - ``registers.read_data[8]``, ``_23617_``
     - ``_23592_`` (read word 0), ``_04751_`` (read accept)
     - Two NAND2 and an inverter of ``spare_cfg_01`` (beside cfg_regs)
     - The same

The rewiring step checked each synthesized net's driver and the polarity of
its inputs before using it. Both revisions used 6 spare gates; 34 groups are
untouched, and the two or three groups used keep their other cells free.

Nets and masks
--------------

Each revision routed exactly the 18 nets of the plan, and the router's other
nets kept their wiring, as the frozen check's figure shows
(``nets_rerouted=18``, with ``cells_added``, ``cells_removed``,
``cells_moved`` and ``cells_resized`` all 0). The nets are ``_04751_``,
``_04825_``, ``_23592_``, ``_23617_``, ``_25380_``,
``intake.intake_counted``, ``intake.intake_valid``, ``sequencer.active``,
the six new ``eco_*`` nets and four spare tie nets (``spare_band_10_tielo_0``
and ``_1`` in the base revision, ``spare_band_09_tielo_0`` and
``spare_band_10_tielo_1`` in the shrink, and ``spare_cfg_01_tielo_0`` and
``_1`` in both).

``doc/eco_base.png`` and ``doc/eco_shrink.png`` (``make RELEASE=1.1
eco-picture``) show the 18 nets over each revision's placement.

A run of the frozen check with every metal layer held gave the nets that
changed on each mask. TopVia1, TopMetal1, TopVia2 and TopMetal2 did not
change, and neither did the pins, the outline, the placement, the base
layers or the clock tree.

.. list-table::
   :header-rows: 1

   * - Mask
     - Nets changed, base
     - Nets changed, shrink
   * - Metal1, Via1
     - 17, 17
     - 17, 17
   * - Metal2, Via2
     - 18, 18
     - 18, 17
   * - Metal3, Via3
     - 18, 7
     - 17, 8
   * - Metal4, Via4
     - 7, 2
     - 8, 4
   * - Metal5
     - 2
     - 4

Timing before and after
-----------------------

Sign-off slack in ns, release 1.0 from run r11 and release 1.1 from this run:

.. list-table::
   :header-rows: 1

   * - Check, mode, corner
     - Base 1.0
     - Base 1.1
     - Shrink 1.0
     - Shrink 1.1
   * - Setup, func, slow
     - +0.797
     - +0.797
     - +0.705
     - +0.704
   * - Setup, func, typical
     - +1.860
     - +1.860
     - +1.835
     - +1.835
   * - Setup, func, fast
     - +2.384
     - +2.384
     - +2.379
     - +2.378
   * - Setup, shift, slow
     - +6.576
     - +6.574
     - +6.909
     - +6.909
   * - Setup, shift, fast
     - +9.141
     - +9.141
     - +9.029
     - +9.029
   * - Hold, func, slow
     - +0.232
     - +0.232
     - +0.225
     - +0.225
   * - Hold, func, fast
     - +0.057
     - +0.057
     - +0.052
     - +0.052
   * - Hold, shift, fast
     - +0.057
     - +0.057
     - +0.052
     - +0.052

Power at the workload moved from 133.75 to 133.75 mW (base) and from 134.85
to 134.86 mW (shrink), and the IR drop stayed at 0.12% and 0.13%.

Paths through the new logic
---------------------------

``make RELEASE=1.1 eco-paths`` reports the worst path through each rewired
gate from the final layout and its extraction. The worst setup path through
the new logic is the 1.0 error event through the mux, +1.639 ns (base) and
+1.612 ns (shrink) at the slow corner; the new term through the NAND2 and
NOR2 has +2.302 and +1.828 ns. The worst hold path is the read accept into ID
bit 8, +0.164 and +0.144 ns at the fast corner. The shrink revision's setup
path::

    Startpoint: intake.intake_word[64]$_DFFE_PP_
    Endpoint: intake.desc_error_reg$_DFF_PP0_
         1    0.006    0.136    0.162    5.071 v _27158_/Y (sg13g2_nand3_1)
         1    0.012    0.271    0.246    6.442 ^ _50017_/Y (sg13g2_a21oi_1)
         1    0.013    0.112    0.295    6.737 ^ spare_band_10_mux2_0/X (sg13g2_mux2_1)
                       0.112    0.000    6.737 ^ intake.desc_error_reg$_DFF_PP0_/D (sg13g2_sdfrbpq_1)
                                         1.612   slack (MET)

and its hold path into ID bit 8::

    Startpoint: s_axi_arvalid (input port clocked by cfg_clk)
    Endpoint: registers.read_data[8]$_DFFE_PP0P_
         2    0.021    0.050    0.068    0.832 v _29388_/X (sg13g2_and2_1)
         1    0.007    0.025    0.030    0.862 ^ spare_cfg_01_nand2_0/Y (sg13g2_nand2_2)
         1    0.010    0.030    0.034    0.896 v spare_cfg_01_nand2_1/Y (sg13g2_nand2_2)
                                         0.144   slack (MET)

These figures are the router's timing of the final layout; the table above
is the sign-off's.

Not checked
-----------

The ECO was not simulated with cell delays; the sign-off's gate simulation
runs the bench on the final netlist without delays, and the timing is the
static analysis above. The kit's extra design rules were not run on the
release 1.1 GDS; the release deck found no marker.
