Run r26: power recovery of the 160 MHz grade
============================================

Release 2.1-160 brings the 160 MHz grade's power at the workload under the
SoC's 143 mW budget with clock gates in the RTL, a lighter clock tree and a
repair that gives spare slack back as power. This record covers the
rebuild of release 2.0-160 that the work started from, the experiments on
the way (each a routed layout in a checkout of its own, judged with the
sign-off's ``--only power``), and the final layouts' sign-off, judged with
``make signoff-revision SIGNOFF_FLAGS=--record`` for each revision, ``make
mbist-power-REVISION``, ``make idle-power REVISION=...``, ``make gate-slack``
and ``make path-report``. Fleurance-DCA 160 MHz power recovery plan gives
the causes and fixes; this record gives the figures.

Release 2.0-160, rebuilt
------------------------

A fresh clone of a1dfa1c, release 2.0-160's release commit, rebuilt both
revisions with routed DEF and GDS equal to run r24's prefixes (base DEF
``d11ef540...``, GDS ``c7b787bc...``; shrink DEF ``b3f25259...``, GDS
``956bf9b3...``, GDS with the dates blanked). Their full sums are in
``release21/releases.sha256``. The sign-off's power on these layouts gave
152.19 mW (base) and 152.00 mW (shrink), equal to run r23's figures, and all
"before" figures below come from them.

Experiments
-----------

Power is the sign-off's at the workload on the routed layout; setup is the
flow's own slow-corner estimate after the ECO stage.

.. list-table::
   :header-rows: 1

   * - Run
     - Change against the run before it
     - Base mW
     - Shrink mW
     - Setup ns
   * - E1
     - Bank data gated on ``bank_pending``, skid entries on ``to_skid``
     - 145.95
     -
     - +0.055
   * - E2
     - E1 with cluster drivers from ``buf_2`` and ``buf_4``
     - 144.27
     -
     - +0.179
   * - E3
     - E1 with power recovery after the tree's setup repair
     - 145.46
     -
     - +0.044
   * - E4
     - E2 and E3 together
     - 144.26
     -
     - +0.180
   * - E5
     - E4 with levels from ``buf_4`` and ``buf_8``
     - 143.24
     -
     - +0.138
   * - E6
     - E5 with cluster drivers from ``buf_2`` alone
     - --
     -
     - -0.128 on global routes, stopped
   * - E7
     - E5 with ``buf_8`` roots
     - 143.27
     -
     - +0.151
   * - E8
     - E5 with nine gates on existing load conditions
     - 142.71
     - 142.71
     - +0.072
   * - E9
     - E8 with power recovery on global routes
     - 141.98
     -
     - -0.023
   * - E10
     - E9 with power recovery at placement
     - 141.72
     - 142.69
     - +0.051
   * - E11
     - E10 with the data gate on a writer flag that keeps A_DIN equal to
       release 2.0-160's, without the memory test's stage gate
     - 143.73
     - 144.81
     - +0.038
   * - E12
     - E11 with ``buf_8`` roots
     - 143.09
     - 144.13
     -
   * - E13
     - E10 without the stage gate, gates open through reset, ``buf_8`` roots
     - 141.71
     - 142.63
     - +0.064
   * - E14
     - E13 with a clock slew aim of 0.15 ns: the final layouts
     - 140.33
     - 140.57
     - +0.050

E10's sign-off failed the bench: the configuration registers read zero
after reset (design review row H1), which E13 mended; E13 then signed off
with SIGNOFF PASS (32 passed on each revision). E11 and E12 are the data
gate that keeps the rule on macro inputs (design review row Y1); both are
over the budget. The flow changes of E14 built alone on release 2.0-160's
RTL gave 147.13 mW (base) and 147.55 mW (shrink).

Sign-off
--------

The final layouts are those of commit 071ac5c, judged in the working
checkout with ``make signoff-revision SIGNOFF_FLAGS=--record``:

- SIGNOFF PASS for fleurance-base-2.1-160 and fleurance-shrink-2.1-160, 32
  passed each (levels not applicable, record written). The bench passed 16
  of 16 items, gate simulation 24 of 24, mutants 30 of 30 and 20 of 20
  (one more proved equivalent), the goals 6 of 6 (143 mW and 18 mV among
  them) and both faults: the locked bench failed on the skid gate that drops
  a load, and ``make gate-duty`` on the data gate tied open.
- Coverage: lines 100% (564 of 564), branches 99.6% (260 of 261). The
  branch left is the read data register's hold arm in the configuration
  registers, which its gate, opened only on an accepted read or a reset,
  no longer reaches.
- Own checks 9 of 9 on each revision, ``make pin-compare`` PASS, and ``make
  mbist-power-base`` and ``mbist-power-shrink`` PASS.
- ``make units`` (three seeds each), ``make gate-duty`` (20 of 20),
  ``make equiv-units`` (five units) and ``make bench-lanes16-2.1-160`` (6
  of 6) passed. ``make unit-bank-strict`` failed on all three seeds, as
  listed.

Power
-----

.. list-table:: Power by class at the workload (mW)
   :header-rows: 1

   * - Class
     - Base before
     - Base after
     - Shrink before
     - Shrink after
   * - SRAM macros
     - 53.51
     - 52.50
     - 53.52
     - 52.50
   * - Flip-flops and lockup latches
     - 54.34
     - 49.30
     - 54.67
     - 49.49
   * - Clock tree buffers
     - 19.02
     - 13.87
     - 17.40
     - 13.54
   * - Logic
     - 16.35
     - 16.40
     - 17.06
     - 16.62
   * - Repair, port and hold buffers and inverters
     - 7.81
     - 7.35
     - 8.13
     - 7.30
   * - Hold delay cells
     - 0.74
     - 0.46
     - 0.80
     - 0.67
   * - Clock gates
     - 0.42
     - 0.45
     - 0.42
     - 0.45
   * - Total
     - 152.19
     - 140.33
     - 152.00
     - 140.57

.. list-table:: Flip-flop power by unit at the workload (mW)
   :header-rows: 1

   * - Unit
     - Flip-flops
     - Base before
     - Base after
     - Shrink before
     - Shrink after
   * - Accumulators
     - 2,048
     - 17.71
     - 17.55
     - 17.71
     - 17.62
   * - Drain
     - 1,233
     - 10.94
     - 9.00
     - 10.92
     - 8.98
   * - Slot banks
     - 1,400
     - 9.81
     - 8.25
     - 10.02
     - 8.30
   * - Writer
     - 2,192
     - 8.64
     - 8.59
     - 8.72
     - 8.64
   * - Mapper
     - 354
     - 4.21
     - 4.19
     - 4.28
     - 4.22
   * - Descriptor intake
     - 241
     - 1.35
     - 0.99
     - 1.35
     - 0.99
   * - Memory test
     - 80
     - 0.44
     - 0.23
     - 0.44
     - 0.23
   * - Configuration registers
     - 108
     - 0.37
     - 0.06
     - 0.37
     - 0.06
   * - Sequencer
     - 48
     - 0.33
     - 0.26
     - 0.33
     - 0.26
   * - Channel table
     - 1,952
     - 0.10
     - 0.10
     - 0.10
     - 0.10
   * - Error counters, resets, lockup latches
     - 140
     - 0.43
     - 0.09
     - 0.43
     - 0.09

.. list-table:: Power with no cell in flight and over a slot (mW)
   :header-rows: 1

   * - Figure
     - Base before
     - Base after
     - Shrink before
     - Shrink after
   * - Core idle, ``test=registers``
     - 31.25
     - 23.53
     - 31.68
     - 23.28
   * - Slot average, 30,746 busy cycles of 93,333
     - 71.09
     - 62.00
     - 71.32
     - 61.92

The idle figure is the sign-off's power over the locked bench's register
run, which processes no cell (``signoff/fleurance-160-idle.toml`` before,
``make idle-power`` after). The slot average weighs the workload's power
over its busy cycles and the idle power over the rest of a 10/15 ms slot at
160 MHz.

Clock gates
-----------

.. list-table::
   :header-rows: 1

   * - Gate
     - Flip-flops
     - Share of edges at the workload
     - Flip-flop power before, after (base, mW)
   * - ``slot[*].memory_bank.data_gate``
     - 640
     - 0.596
     - 5.21, 3.75
   * - ``drain.skid_entry[*].gate``
     - 528
     - 0.000 (entry 0 had 1.000)
     - 3.51, 1.61
   * - ``intake.skid_gate``
     - 68
     - 0.012
     - 0.36, 0.01
   * - Error counters (three ``count_gate``)
     - 48
     - 0.000
     - 0.33, 0.00
   * - ``memory_test.test_gate``
     - 31
     - 0.000
     - 0.21, 0.00
   * - ``registers.write_gate``, ``read_gate`` (cfg_clk)
     - 92
     - 0.000
     - 0.32, 0.00
   * - ``sequencer.queue_gate``
     - 12
     - 0.002
     - 0.07, 0.00

The shares are those of ``make gate-duty``. A gated flip-flop keeps the
power of its data input, so the bank's data registers and the skid entries
still draw most of what their inputs' switching costs.

Clock tree
----------

.. list-table::
   :header-rows: 1

   * - Figure
     - Base before
     - Base after
     - Shrink before
     - Shrink after
   * - Cluster drivers ``buf_2``, ``buf_4``, ``buf_8``, ``buf_16``
     - 70, 454, 764, 24
     - 1,001, 462, 19, 0
     - 56, 1,090, 144, 17
     - 924, 483, 23, 0
   * - Levels and roots ``buf_2``, ``buf_4``, ``buf_8``, ``buf_16``
     - 31, 47, 237, 113
     - 0, 166, 370, 0
     - 23, 35, 267, 100
     - 0, 199, 289, 0
   * - Tree power (cells of the tree)
     - 19.02 mW
     - 13.87 mW
     - 17.40 mW
     - 13.54 mW
   * - Sign-off clock power
     - --
     - 14.32 mW
     - --
     - 13.99 mW
   * - clk_core insertion, slow corner
     - 1.91 ns
     - 2.076 ns
     - 1.79 ns
     - 1.874 ns
   * - clk_core mean arrival, slow, typical, fast
     - 1.83, 1.14, 0.75 ns
     - 1.910, 1.165, 0.735 ns
     - 1.68, 1.04, 0.67 ns
     - 1.730, 1.051, 0.662 ns
   * - Largest distance from the mean, slow corner (limit 0.3 ns)
     - --
     - 0.223 ns
     - --
     - 0.213 ns

The spread grew because each bank's data register now hangs behind its own
gate and subtree; it is the pin farthest from the mean in both revisions.

Timing
------

Sign-off slack in ns, worst endpoint of each mode and corner (extracted
parasitics, 5% OCV):

.. list-table::
   :header-rows: 1

   * - Check
     - Mode
     - Corner
     - Base
     - Shrink
   * - Setup
     - func
     - slow
     - +0.112
     - +0.029
   * - Setup
     - func
     - typical
     - +1.056
     - +1.035
   * - Setup
     - func
     - fast
     - +1.558
     - +1.536
   * - Setup
     - shift
     - slow
     - +6.899
     - +6.329
   * - Setup
     - shift
     - typical
     - +8.248
     - +7.889
   * - Setup
     - shift
     - fast
     - +8.808
     - +8.589
   * - Hold
     - func
     - slow
     - +0.260
     - +0.220
   * - Hold
     - func
     - typical
     - +0.146
     - +0.121
   * - Hold
     - func
     - fast
     - +0.070
     - +0.058
   * - Hold
     - shift
     - slow
     - +0.260
     - +0.220
   * - Hold
     - shift
     - typical
     - +0.146
     - +0.121
   * - Hold
     - shift
     - fast
     - +0.070
     - +0.058

Worst endpoint of each class at the slow corner in the functional mode
(``make path-report``, the flow's own timing of the routed layout):

.. list-table::
   :header-rows: 1

   * - Class
     - Setup, base
     - Setup, shrink
     - Hold (fast), base
     - Hold (fast), shrink
   * - memory_test
     - +0.122
     - +0.050
     - +0.118
     - +0.130
   * - sram_read
     - +0.479
     - +0.058
     - +1.451
     - +1.509
   * - crossbar
     - +0.304
     - +0.352
     - +0.118
     - +0.105
   * - accumulator
     - +0.088
     - +0.052
     - +0.090
     - +0.099
   * - ports
     - +0.231
     - +0.061
     - +0.074
     - +0.066
   * - control
     - +0.079
     - +0.035
     - +0.087
     - +0.087

Worst setup paths of the shrink, slow corner::

    memory_test  +0.050  memory_test.macro[2]$_DFFE_PP1P_/Q -> memory_test.record_gate.gate/GATE
    sram_read    +0.058  slot[5].memory_bank.memory.macro/A_DOUT[31] -> slot[5].memory_bank.read_data_reg[31]$_DFF_P_/D
    crossbar     +0.352  drain.issue_start[0]$_DFFE_PP1P_/Q -> slot[3].memory_bank.address_reg[5]$_DFF_P_/D
    accumulator  +0.052  mapper.fanout_load$_DFF_PP0_/Q -> accumulators.lane_pair[6].lane[0].component[2].total[15]$_DFF_P_/D
    ports        +0.061  chip_ready -> drain.skid_entry[0].gate.gate/GATE
    control      +0.035  core_reset.delay[1]$_DFF_P_/Q -> slot[9].memory_bank.write_reg$_DFF_PP0_/RESET_B

The closest new gate enables (``make gate-slack``, slow corner): the skid
entries at 0.330 ns (base) and 0.061 ns (shrink), whose enable comes from
``chip_ready``, and the error counters' gates at 0.798 and 0.105 ns.

Utilization, IR and the memory test
-----------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Base before
     - Base after
     - Shrink before
     - Shrink after
   * - Scan netlist utilization (limit 44%, 48% at most)
     - 43.57%
     - 43.65%
     - 47.70%
     - 47.78%
   * - Routed standard-cell area
     - 995,033 um2
     - 973,863 um2
     - 996,621 um2
     - 975,264 um2
   * - Static IR drop at the workload, worst rail (goal 18 mV)
     - 1.91 mV
     - 1.78 mV
     - 1.77 mV
     - 1.86 mV
   * - Power during the memory test, one pass
     - 44.5 mW
     - 35.98 mW
     - 45.0 mW
     - 35.77 mW
   * - Static IR drop during the memory test, worst rail
     - 1.34 mV
     - 1.09 mV
     - 1.21 mV
     - 1.57 mV

The memory test's window draws less because the bank data registers, the
skid entries and the idle registers are gated there too. Its length is
51,244 cycles, as before.

Pictures
--------

``make picture`` drew the final layouts: ``doc/layout_2.1-160_base.png``
and ``doc/layout_2.1-160_shrink.png``.

Not run here
------------

``make signoff-full-deck REVISION=base`` (and ``shrink``) ran the kit's full
rule deck, 862 rules with the extra rules, on the final GDS (base
``93607be0...``, shrink ``150f5962...``, dates blanked) and found no marker
(3,347 s and 3,239 s, while the release run shared the machine). As in the
earlier releases, the macros are black boxes to it and density is not
checked.

A four-state gate simulation of the
memory test, in which the review had found the removed stage gate's
enable unknown, was not repeated; the sign-off's gate simulation is
two-state. The strict form of the bank bench (``make unit-bank-strict``)
fails on this RTL, as the plan states.
