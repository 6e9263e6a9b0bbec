Run r10: closing run
====================

A fresh clone of commit a69ec86 was built and judged by
``make signoff SIGNOFF_FLAGS=--record`` with a bare environment (no HOME, only
PATH), in the project's usual folder. It rebuilt everything from the RTL and
took 42 minutes::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      5 of 5 items passed, 2 s
    PASS  bench        15 of 15 items passed, 122 s
    PASS  lvs          10 of 10 items passed, 646 s
    PASS  drc          3 of 3 items passed, 811 s
    PASS  gatesim      22 of 22 items passed, 852 s
    PASS  mutants      2 of 2 items passed, 887 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS fleurance-base: 30 passed; not applicable: frozen, levels, faults, record
    base: 9 passed, 0 failed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      5 of 5 items passed, 2 s
    PASS  bench        15 of 15 items passed, 163 s
    PASS  lvs          10 of 10 items passed, 589 s
    PASS  drc          3 of 3 items passed, 780 s
    PASS  gatesim      22 of 22 items passed, 815 s
    PASS  mutants      2 of 2 items passed, 850 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS fleurance-shrink: 30 passed; not applicable: frozen, levels, faults, record
    shrink: 9 passed, 0 failed
    pin_compare: PASS

It renewed runs/signoff.csv, which is committed with this record. The record
check is N/A in a run that renews it. The frozen check has no ECO to judge,
the levels check no hierarchy, and the faults check no project faults.

Worst setup path, base revision (func, slow corner)
---------------------------------------------------

From the sign-off's own timing report::

    Startpoint: sequencer.channel[0]$_DFFE_PP0P_
    Endpoint: mapper.mapper_symbols[0]$_DFF_P_
    Path Group: clk_core
         2   81.6288    0.1527    0.1198    0.1198 ^ clk_core (in)
                        0.0937    0.0013    1.8193 ^ sequencer.channel[0]$_DFFE_PP0P_/CLK (sg13g2_sdfrbpq_1)
         3   11.3861    0.0856    0.3940    2.2133 v sequencer.channel[0]$_DFFE_PP0P_/Q (sg13g2_sdfrbpq_1)
         7   35.7248    0.1918    0.2594    2.4726 v rebuffer19346/X (sg13g2_buf_1)
         3   58.8892    0.3105    0.4138    2.8864 v _26949_/X (sg13g2_and2_1)
         4   47.2869    0.3373    0.4386    3.3250 ^ _26950_/Y (sg13g2_nand2_1)
         6   36.4673    0.2502    0.3638    3.6888 v rebuffer15811/Y (sg13g2_inv_1)
         6   50.6748    0.3409    0.3947    4.0835 ^ rebuffer19466/Y (sg13g2_inv_1)
         5   50.2481    0.3090    0.4283    4.5117 v rebuffer15817/Y (sg13g2_inv_1)
         6   30.8563    0.1694    0.3283    4.8400 v rebuffer15813/X (sg13g2_buf_1)
         1    3.6495    0.1157    0.1648    5.0049 ^ _46866_/Y (sg13g2_a22oi_1)
         1   61.7111    1.1260    1.0079    6.0127 v remap20351/Y (sg13g2_nand4_1)
         1    8.0781    0.4321    0.5361    6.5488 ^ _46876_/Y (sg13g2_nor4_1)
         1    7.1845    0.1146    0.1699    6.7187 v remap19698/Y (sg13g2_inv_1)
         1    3.5633    0.1140    0.1568    6.8755 ^ remap19699/Y (sg13g2_a22oi_1)
         1    3.1535    0.0739    0.1104    6.9859 v remap19700/Y (sg13g2_nand2_1)
         1    3.9741    0.1840    0.1565    7.1424 ^ _46925_/Y (sg13g2_a221oi_1)
         2    7.4384    0.1191    0.1679    7.3103 v _46938_/Y (sg13g2_nand2_1)
         1    3.9043    0.1390    0.1467    7.4570 ^ _46939_/Y (sg13g2_a22oi_1)
         1    2.9252    0.0470    0.0781    7.5351 v _46940_/Y (sg13g2_inv_1)
                        0.0470    0.0002    7.5354 v mapper.mapper_symbols[0]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                                            7.5354   data arrival time
         2   81.6288    0.1527    0.1084    7.2512 ^ clk_core (in)
                        0.0773    0.0027    8.8406 ^ mapper.mapper_symbols[0]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                                 -0.2100    8.6306   clock uncertainty
                                 -0.3318    8.3319   library setup time
                                            8.3319   data required time
                                           -7.5354   data arrival time
                                            0.7965   slack (MET)

The path runs from the sequencer's channel number through the mapper's
selection of the channel's symbols. Repair split the channel number's fanout
into a chain of five buffers and inverters (1.6 ns), and one ``nand4_1`` then
drives 62 fF of wire with a 1.1 ns edge (1.0 ns). The path meets the period
with 0.80 ns to spare.

Worst hold path, base revision (shift, fast corner)
---------------------------------------------------

::

    Startpoint: s_axi_wdata[24] (input port clocked by cfg_clk)
    Endpoint: registers.cell_enable0[24]$_DFFE_PP1P_
    Path Group: cfg_clk
         2    7.4955    0.0163    0.0043    0.0043 ^ cfg_clk (in)
                        0.0134    0.0008    0.6812 ^ cfg_reset.delay[4]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
         2    6.8052    0.0159    0.0037    0.6849 ^ s_axi_wdata[24] (in)
         1    5.3775    0.0204    0.0409    0.7258 ^ input18371/X (sg13g2_buf_1)
         1    4.9920    0.0302    0.0386    0.7644 v _48359_/Y (sg13g2_a22oi_1)
                        0.0302    0.0003    0.7647 v registers.cell_enable0[24]$_DFFE_PP1P_/D (sg13g2_sdfrbpq_1)
                                            0.7647   data arrival time
         2    7.4955    0.0163    0.0047    0.0047 ^ cfg_clk (in)
                        0.0165    0.0018    0.7559 ^ registers.cell_enable0[24]$_DFFE_PP1P_/CLK (sg13g2_sdfrbpq_1)
                                  0.0500    0.8059   clock uncertainty
                                 -0.0980    0.7079   library hold time
                                            0.7079   data required time
                                           -0.7647   data arrival time
                                            0.0568   slack (MET)

The path enters at ``s_axi_wdata[24]`` with the port budget's minimum of
0 ns, counted from the mean clock arrival, and reaches the register through
one input buffer and one gate. Hold is limited by the port budget, not by the
tree: the data comes 0.057 ns after the register's hold window closes.

Shrink revision
---------------

::

    Startpoint: sequencer.channel[0]$_DFFE_PP0P_
    Endpoint: mapper.mapper_block_sign$_DFF_P_
    Path Group: clk_core
         2   35.8905    0.0789    0.0518    0.0518 ^ clk_core (in)
                        0.1003    0.0045    1.9356 ^ sequencer.channel[0]$_DFFE_PP0P_/CLK (sg13g2_sdfrbpq_1)
         4   18.3775    0.1208    0.4328    2.3685 v sequencer.channel[0]$_DFFE_PP0P_/Q (sg13g2_sdfrbpq_1)
         7   32.0842    0.1730    0.2611    2.6296 v rebuffer19410/X (sg13g2_buf_1)
         3   34.0333    0.1845    0.3165    2.9461 v _26949_/X (sg13g2_and2_1)
         1    4.5051    0.0770    0.1242    3.0703 ^ _26963_/Y (sg13g2_nand2_1)
         5   23.3252    0.1288    0.1559    3.2261 v rebuffer17221/Y (sg13g2_inv_1)
         6   40.8318    0.1238    0.2424    3.4686 v rebuffer19136/X (sg13g2_buf_2)
         1    3.6375    0.0374    0.1513    3.6199 v rebuffer19137/X (sg13g2_buf_1)
         8   41.8148    0.1256    0.1940    3.8139 v rebuffer19468/X (sg13g2_buf_2)
         4   21.7174    0.1248    0.2290    4.0429 v rebuffer19138/X (sg13g2_buf_1)
         8   36.5825    0.1129    0.2319    4.2748 v rebuffer15470/X (sg13g2_buf_2)
         4   32.3520    0.1012    0.2213    4.4961 v rebuffer19139/X (sg13g2_buf_2)
         7   34.5239    0.1064    0.2178    4.7139 v rebuffer19140/X (sg13g2_buf_2)
         1   15.3173    0.2483    0.2580    4.9719 ^ _49969_/Y (sg13g2_a22oi_1)
         1   65.0397    1.1845    1.1057    6.0776 v _49970_/Y (sg13g2_nand4_1)
         2    8.0691    0.1144    0.5661    6.6437 v remap19531/X (sg13g2_or4_1)
         1    4.4685    0.1442    0.1512    6.7949 ^ _49973_/Y (sg13g2_a22oi_1)
         1    5.8971    0.0623    0.1016    6.8965 v _49974_/Y (sg13g2_nor2b_1)
         1    5.5573    0.1245    0.1382    7.0347 ^ _49975_/Y (sg13g2_xnor2_1)
         1   43.8271    0.5881    0.5761    7.6108 ^ _49976_/X (sg13g2_xor2_1)
                        0.5882    0.0046    7.6155 ^ mapper.mapper_block_sign$_DFF_P_/D (sg13g2_sdfrbpq_1)
                                            7.6155   data arrival time
         2   35.8905    0.0789    0.0469    7.1897 ^ clk_core (in)
                        0.0739    0.0012    8.8751 ^ mapper.mapper_block_sign$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                                 -0.2100    8.6651   clock uncertainty
                                 -0.4899    8.3204   library setup time
                                            8.3204   data required time
                                           -7.6155   data arrival time
                                            0.7049   slack (MET)

The shrink revision's worst path starts at the same register and ends at the
mapper's block sign. The same buffer chain and a ``nand4_1`` on 65 fF (1.1 ns)
set it, and an ``xor2_1`` drives 44 fF into the register.

::

    Startpoint: s_axi_wdata[22] (input port clocked by cfg_clk)
    Endpoint: registers.cell_enable0[22]$_DFFE_PP1P_
    Path Group: cfg_clk
         2    7.9872    0.0166    0.0046    0.0046 ^ cfg_clk (in)
         2    8.0957    0.0167    0.0044    0.7587 ^ s_axi_wdata[22] (in)
         1    7.6911    0.0261    0.0452    0.8039 ^ input18137/X (sg13g2_buf_1)
         1    4.5107    0.0292    0.0388    0.8426 v _48354_/Y (sg13g2_a22oi_1)
                        0.0292    0.0003    0.8429 v registers.cell_enable0[22]$_DFFE_PP1P_/D (sg13g2_sdfrbpq_1)
                                            0.8429   data arrival time
         2    7.9872    0.0166    0.0050    0.0050 ^ cfg_clk (in)
                        0.0156    0.0015    0.8385 ^ registers.cell_enable0[22]$_DFFE_PP1P_/CLK (sg13g2_sdfrbpq_1)
                                  0.0500    0.8885   clock uncertainty
                                 -0.0979    0.7906   library hold time
                                            0.7906   data required time
                                           -0.8429   data arrival time
                                            0.0523   slack (MET)

As in the base revision, the worst hold path is an AXI write-data input with
its 0 ns minimum budget, into ``CELL_ENABLE``.

Worst endpoint of each class
----------------------------

The layout's own path report (``make path-report``) reads every timed
endpoint's worst path on the final layout and parasitics, and sorts it by
where it starts and ends: paths from a macro's read data, the crossbar between
the writer, the banks and the drain, paths into the accumulators, paths from
or to a port, and all others as control. Its timing is the layout tool's, with the
constraints' 5% derates, on the flow's own parasitics, so its slacks differ
from the sign-off's by up to about 0.1 ns. In shift, most hold paths are
scan links into a flip-flop's ``SCD``, sorted by the units that they join.

Base revision, setup, func, slow corner::

    class        endpoints   slack ns  worst path
    sram_read          640      1.232  slot[5].memory_bank.memory.macro/A_DOUT[24] -> slot[5].memory_bank.read_data_reg[24]$_DFF_P_/D
    crossbar          1113      1.097  writer.bank_port[2].row[0]$_DFFE_PP0P_/Q -> slot[2].memory_bank.data_reg[39]$_DFF_P_/D
    accumulator       4112      0.844  mapper.fanout_negate[28]$_DFF_P_/Q -> accumulators.lane_pair[3].lane[1].component[0].total[15]$_DFF_P_/D
    ports              430      0.987  chip_ready -> drain.in_flight[2]$_DFF_PP0_/D
    control          15141      0.712  sequencer.channel[0]$_DFFE_PP0P_/Q -> mapper.mapper_symbols[0]$_DFF_P_/D

Base revision, hold, shift, fast corner::

    class        endpoints   slack ns  worst path
    sram_read          640      1.489  slot[4].memory_bank.memory.macro/A_DOUT[63] -> slot[4].memory_bank.read_data_reg[63]$_DFF_P_/D
    crossbar          1236      0.120  writer.bank_port[1].count[4]$_DFFE_PP0P_/Q -> drain.read_done$_DFF_PP0_/SCD
    accumulator       4112      0.112  sequencer.waiting_cell[2]$_DFFE_PP0P_/Q -> accumulators.lane_pair[11].lane[0].component[0].total[6]$_DFF_P_/SCD
    ports              532      0.066  s_axi_wdata[24] -> registers.cell_enable0[24]$_DFFE_PP1P_/D
    control          13514      0.088  slot[9].memory_bank.data_reg[16]$_DFF_P_/Q -> slot[9].memory_bank.read_data_reg[15]$_DFF_P_/SCD

Shrink revision, setup, func, slow corner::

    class        endpoints   slack ns  worst path
    sram_read          640      0.893  slot[4].memory_bank.memory.macro/A_DOUT[40] -> slot[4].memory_bank.read_data_reg[40]$_DFF_P_/D
    crossbar          1072      1.003  writer.bank_port[1].count[7]$_DFFE_PP0P_/Q -> slot[2].memory_bank.address_reg[0]$_DFF_P_/D
    accumulator       4112      0.855  mapper.fanout_load$_DFF_PP0_/Q -> accumulators.lane_pair[5].lane[0].component[1].total[15]$_DFF_P_/D
    ports              432      0.826  chip_ready -> drain.in_flight[2]$_DFF_PP0_/D
    control          15180      0.652  sequencer.current_page$_DFFE_PP0P_/Q -> mapper.mapper_block_sign$_DFF_P_/D

Shrink revision, hold, shift, fast corner::

    class        endpoints   slack ns  worst path
    sram_read          640      1.585  slot[1].memory_bank.memory.macro/A_DOUT[6] -> slot[1].memory_bank.read_data_reg[6]$_DFF_P_/D
    crossbar          1240      0.117  drain.select_data[63]$_DFF_P_/Q -> writer.buffer_pair[12].words[16]$_DFF_P_/SCD
    accumulator       4112      0.101  mapper.fanout_negate[103]$_DFF_P_/Q -> accumulators.lane_pair[12].lane[0].component[2].total[1]$_DFF_P_/SCD
    ports              535      0.062  s_axi_wdata[22] -> registers.cell_enable0[22]$_DFFE_PP1P_/D
    control          13507      0.088  mapper.fanout_negate[6]$_DFF_P_/Q -> writer.buffer_pair[11].words[57]$_DFF_P_/SCD

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Shrink
   * - Setup slack, worst mode and corner
     - +0.797 ns
     - +0.705 ns
   * - Hold slack, worst mode and corner
     - +0.057 ns
     - +0.052 ns
   * - Clock latency, clk_core, slow corner
     - 1.737 ns
     - 1.830 ns
   * - Placed cells, without fill
     - 47,447
     - 46,923
   * - Cell area
     - 989,478 um2
     - 992,693 um2
   * - Die area (goal)
     - 2,990,167 um2
     - 2,817,183 um2
   * - Signal wire
     - 4.16 m
     - 4.19 m
   * - IR drop
     - 0.12%
     - 0.13%
   * - Power at the workload, typical corner
     - 133.7 mW
     - 134.9 mW
   * - DRC markers, release set
     - 0
     - 0
