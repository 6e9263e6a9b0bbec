Fleurance-DCA 160 MHz power recovery plan
==========================================

The SoC's 160 MHz grade gives Fleurance-DCA 143 mW at the workload, at the
typical corner. Release 2.0-160 draws 152.19 mW (base) and 152.00 mW
(shrink) there, so release 2.1-160 must take 9.2 mW out of the base and
9.0 mW out of the shrink. It does so with clock gates in the RTL, a lighter
clock tree and a repair that gives spare slack back as power. Everything
else stays as release 2.0-160 signed it off: function cycle for cycle at
every port, register map, ID 0x0002_0020, outlines, pins, clocks and limits.

Every figure in this plan is the sign-off's power at ``test=workload``
(typical corner, extracted parasitics, activity from the locked bench run on
the routed netlist), grouped by ``checks/power_breakdown.py`` from the
sign-off's ``power/instances.tsv``. Runs are named as in the run record of
release 2.1-160 (run r26).

Where the power goes
--------------------

Release 2.0-160, rebuilt from its release commit with both routed DEFs and
GDS equal to its release run's:

.. list-table:: Power by class at the workload, release 2.0-160 (mW)
   :header-rows: 1

   * - Class
     - Base
     - Cells
     - Shrink
     - Cells
   * - SRAM macros
     - 53.51
     - 10
     - 53.52
     - 10
   * - Flip-flops and lockup latches
     - 54.34
     - 9,796
     - 54.67
     - 9,796
   * - Clock tree buffers
     - 19.02
     - 1,740
     - 17.40
     - 1,732
   * - Logic
     - 16.35
     - 25,978
     - 17.06
     - 26,126
   * - Repair, port and hold buffers and inverters
     - 7.81
     - 8,297
     - 8.13
     - 8,309
   * - Hold delay cells
     - 0.74
     - 816
     - 0.80
     - 885
   * - Clock gates
     - 0.42
     - 115
     - 0.42
     - 115
   * - Total
     - 152.19
     -
     - 152.00
     -

Clock tree buffers are the tree builder's cells, the SRAM clock drivers and
taps, and the cfg_clk balance buffers. Repair buffers are those that the
repair names as its own (rebuffer, hold, fanout, input and output buffers);
buffers and inverters from synthesis count as logic. Leakage is 0.015 mW.

.. list-table:: Flip-flop power by unit, release 2.0-160 base (mW)
   :header-rows: 1

   * - Unit
     - Flip-flops
     - Power
     - Loads at the workload
   * - Accumulators
     - 2,048
     - 17.71
     - Every cycle of a sweep; their gates are open on 99.3% of cycles
   * - Drain
     - 1,233
     - 10.94
     - Selection and output every beat; skid entry 0 every beat
   * - Slot banks
     - 1,400
     - 9.81
     - Address and write data every clock; read data on reads
   * - Writer
     - 2,192
     - 8.64
     - Block buffer on 12.4% of cycles, with its inputs switching every cycle
   * - Mapper
     - 354
     - 4.21
     - Every cycle
   * - Descriptor intake
     - 241
     - 1.35
     - Every clock, with data changing on 0.2% of them
   * - Memory test, registers, sequencer, error counters
     - 287
     - 1.50
     - Every clock, idle at the workload
   * - Channel table
     - 1,952
     - 0.10
     - Already gated, closed nearly always

The SRAMs are the floor: each bank is accessed on about 80% of cycles. A
flip-flop with its clock running and its data still costs about 5.1 uW
(internal power of the scan flip-flop at 160 MHz). A gated flip-flop keeps
part of that where its data input switches, since the scan multiplexer and
the master latch still toggle: the writer's block buffer, gated to 12.4% of
cycles, still draws 3.5 uW a flip-flop because the accumulator sums at its
inputs change every cycle.

Savings
-------

The changes fall into two groups, measured on both revisions with the
sign-off's ``--only power`` on routed layouts (run r26). The flow changes
were first built alone on release 2.0-160's RTL, and the RTL's gates were
then added on top.

.. list-table:: Power at the workload by step (mW)
   :header-rows: 1

   * - Step
     - Base
     - Shrink
   * - Release 2.0-160
     - 152.19
     - 152.00
   * - Flow changes alone: cluster drivers from ``buf_2`` and ``buf_4``,
       levels and roots from ``buf_4`` and ``buf_8``, a clock slew aim of
       0.15 ns, power recovery after each setup repair
     - 147.13
     - 147.55
   * - With the RTL's gates: release 2.1-160
     - 140.33
     - 140.57

With the flow changes alone, the clock tree and the repair's buffers draw
4.48 mW less on the base (tree 19.02 to 14.80 mW, repair 7.81 to 7.55 mW)
and 3.39 mW less on the shrink (tree 17.40 to 14.70 mW, repair 8.13 to
7.44 mW). The RTL's gates then take the flip-flops from 54.07 to 49.30 mW
(base), the macros from 53.52 to 52.50 mW, since A_DIN no longer switches
on the cycles that the gate skips, and the tree a further 0.93 mW, since
the leaves behind a closed gate stand still.

.. list-table:: Causes and fixes
   :header-rows: 1

   * - Change
     - Cause
     - Fix
   * - Bank write data and skid entries
     - ``data_reg`` (640 flip-flops) loads on every clock, but the macro
       reads A_DIN only on a write. Skid entry 0 (264) loads on every beat,
       but is read only after the bus has stopped.
     - Gate ``data_reg`` on the writer's ``bank_pending`` and each skid entry
       on ``to_skid``.
   * - Idle registers on their own load conditions
     - The memory test, error counters, configuration registers, the
       intake's skid word and the sequencer's waiting cell clock every
       cycle while they hold.
     - Eight gates on the condition under which each group loads, or a
       shallow superset of it.
   * - Cluster drivers
     - 764 of the 1,312 cluster drivers are ``buf_8``, larger than eight
       clock pins need.
     - The tree builder sizes the cluster drivers from ``buf_2`` and
       ``buf_4`` alone.
   * - Levels and roots
     - 113 level and root cells are ``buf_16``.
     - Levels and roots use ``buf_4`` and ``buf_8``.
   * - Slew aim
     - The tree aimed every clock pin at 0.12 ns at the slow corner, which
       takes stronger and more cells than the clock pins need.
     - The aim is 0.15 ns. Hold at the SRAM inputs, which rises with the
       clock's slew, is repaired and signed off with the slews as built.
   * - Repair
     - The setup repair sizes cells up on paths that do not need it.
     - After each setup repair (placement, tree, global routes) the repair
       gives spare slack back as power. At the tree and on global routes it
       keeps the ECO's setup margin of 0.05 ns; at placement it keeps its
       own margin for the wires to come, 1 to 1.5% of the period.

While the plan was worked out, each change was also judged alone on the
base (run r26, experiments E1 to E14), with these changes in total power:
bank and skid gates -6.24 mW, cluster drivers -1.68 mW, power recovery
after the tree -0.49 mW, levels -1.02 mW, the idle-register gates -0.53 mW,
power recovery at placement and on global routes -0.99 mW and the slew aim
-1.38 mW (-2.06 mW on the shrink). These steps overlap, since each layout
repairs differently, so their sum is not the total saving.

New load conditions
~~~~~~~~~~~~~~~~~~~

These registers load on a new condition, where the old value is not read.
The equivalence checker compares the macros at their pins and finds such a
unit not equivalent, so each is covered by its unit's own testbench, run
beside release 2.0-160's unit on the same stimulus (``make units``).

.. list-table::
   :header-rows: 1

   * - Register
     - Flip-flops
     - Loads when
     - Why the old value is not read
     - Assertions
   * - ``slot_bank.data_reg``
     - 64 a bank
     - The writer holds words for the bank (``bank_pending``, that is
       ``remaining != 0``), a superset of every write
     - The macro takes A_DIN only on a write, and a write always has a word
       pending
     - The writer and its ten banks beside release 2.0-160's: A_MEN, A_WEN,
       A_REN, A_ADDR, A_BM and the test port equal whenever A_MEN is high;
       A_DIN whenever A_MEN and A_WEN are high; read data and the writer's
       outputs equal in every cycle; ``bank_pending`` high on every write
   * - ``chip_drain`` skid entries
     - 264 each
     - A beat goes to the skid (``to_skid``)
     - A direct beat leaves the skid empty, and an entry is read only after
       a load by ``to_skid``
     - Every output of the drain equal in every cycle, with long stalls so
       that both entries fill

The data register holds on a read, where release 2.0-160 loaded the
writer's next word, so A_DIN differs from release 2.0-160's on reads that
follow a bank's last write of a block (54,043 of about 124,000 reads at the
bench's first seed). The macro ignores A_DIN on a read (the kit's model and
its datasheet), and the read data are equal in every cycle. This is a
deviation from the rule that every macro input equals release 2.0-160's
whenever A_MEN is high: ``make unit-bank-strict`` holds that rule and fails
on this RTL, and it stays listed as a miss. A data gate that keeps the rule
was built and measured. A writer flag for each bank, set after a write or a
block event, opens the gate exactly when the writer's word has changed, so
that the register always holds release 2.0-160's word. The macros then draw
1.0 mW more, because A_DIN switches again on reads. With the flip-flops and
the layouts' own spread, that variant gave 143.73 mW (base) and 144.81 mW
(shrink), over the 143 mW budget on both revisions (run r26, E10 and E11).
The release therefore keeps the pending flag.

The bank's request registers (``enable_reg``, ``write_reg``, ``read_reg``,
``read_done``) are never gated, since a held ``enable_reg`` would repeat an
access. ``write`` is ``remaining != 0`` and a free bank, so ``bank_pending``
is high on every write, as the bank bench also asserts.

Two candidates were left out. The bank's ``address_reg`` (80 flip-flops,
0.59 mW) loads on 80% of cycles anyway, and its enable would be
``read || write``, which comes through the drain's read decision on the
crossbar's worst path: at most 0.12 mW for a new endpoint there. The
intake's ``intake_word`` (68 flip-flops) feeds the channel table's fill
outputs on every cycle, so a new load condition would change unit outputs
in idle cycles.

Gates on existing load conditions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each of these gates opens on the condition under which its group already
loads, or on a shallow superset of it. The register's own if-else stays
inside, so the function is unchanged cycle for cycle. ``make equiv-units``
proves each changed unit equal to release 2.0-160's with the equivalence
checker, the gate taken as a load enable and ``scan_en`` held low.

.. list-table::
   :header-rows: 1

   * - Gate
     - Flip-flops
     - Enable
     - Enable source
   * - ``memory_test.test_gate``
     - 31
     - ``start_request || busy || stage2_valid``
     - Registers, one gate
   * - ``desc_errors``, ``overflow_errors``, ``overrun_errors`` ``count_gate``
     - 16 each
     - ``clear_request || event_pulse``
     - Registers, one gate
   * - ``registers.write_gate`` (cfg_clk)
     - 60
     - ``write_ready``, every register write
     - Register
   * - ``registers.read_gate`` (cfg_clk)
     - 32
     - ``read_accept``
     - ``s_axi_arvalid`` and a register, one gate
   * - ``intake.skid_gate``
     - 68
     - ``accept`` (``desc_valid && ready``)
     - ``desc_valid`` and a register, one gate
   * - ``sequencer.queue_gate``
     - 12
     - ``fill_close && active``
     - Registers, one gate

Every gate of this table in front of registers with an asynchronous reset
also opens while its unit's reset is applied (``|| !rst_n``). The gates of
the memory test's first-failure log and the drain's output register do not. The registers then see
clock edges during reset, as they did on the free clock. Without this, a
two-state simulation in which the reset starts low never applies it: the
sign-off's bench read the configuration registers as zero after reset and
the memory test's state as random.

The configuration gates open on every write rather than on their decoded
address, because the address decode behind the 6.4 ns AXI input budget
missed the gate's earlier clock by 0.49 ns in synthesis. The four units
without a test enable (error counter, configuration registers, intake,
sequencer) get a ``scan_en`` input for their gates.

A gate on the memory test's read pipeline, whose enable compared its two
stages, was taken out again: its registers have no reset and feed its own
enable, so in a four-state gate-level simulation the enable and the stages
stayed unknown, and the memory test's result read back unknown.

Test enable
~~~~~~~~~~~

Every new gate's test enable is ``scan_en``, as on the gates of release
2.0-160, so that it is transparent while shifting and captures as the
functional logic does. A gate opened by ``test_mode`` would pass
equivalence, timing and the shift simulation while it changed capture.

Gates stuck open
~~~~~~~~~~~~~~~~

A gate stuck open restores release 2.0-160's behaviour: equivalence, the
bench, gate simulation and the mutants all pass, and only power sees it.
``make gate-duty`` runs the locked bench's workload on the RTL with a probe
bound into every clock gate, and holds the rising edges at each new gate's
output to at most 1.25 times the share that the release's RTL gave, plus
0.02 (``checks/gate_duty.txt``). It also counts, in the synthesized
netlist, the flip-flops on each new gate's output, so that a register moved
back to the free clock fails too. The bank data gates pass 59.6% of the
clock's edges (limit 77%), the skid entries none (limit 2%, since the
workload never stops the bus) and the other new gates at most 1.24%. The
sign-off plants a data gate tied open as a fault whose command is this
check.

Costs
-----

.. list-table:: Costs against release 2.0-160 (base / shrink)
   :header-rows: 1

   * - Figure
     - Release 2.0-160
     - Limit
     - Release 2.1-160
   * - Worst setup slack at a new gate's enable, slow corner
     - --
     - 0 ns
     - 0.330 / 0.061 ns (skid entries)
   * - clk_core insertion, slow corner, SRAM test clock pins counted
     - 1.91 / 1.79 ns
     - 3.0 ns
     - 2.076 / 1.874 ns
   * - Largest distance of a clock pin from the mean arrival, slow corner
     - --
     - 0.3 ns
     - 0.223 / 0.213 ns (a bank's data register)
   * - Scan netlist utilization
     - 43.57% / 47.70%
     - 44% / 48%
     - 43.65% / 47.78%
   * - Hold delay cells
     - 816 / 885
     - --
     - 624 / 936

The gate enables were priced before the gates were built. The skid gates'
enable comes from ``chip_ready``, as the output gate's already does. Its
3.6 ns input budget leaves 2.44 ns for the port, an inverter, an AND gate
and the gate's setup, against a clock that reaches the gate about 0.8 ns
before the flip-flops behind it. It is the closest of the new enables, at
0.061 ns on the shrink. The data gates' enable comes from the writer's
registered count through one gate (2.5 ns and more of slack). The intake's
skid gate takes ``desc_valid`` (2.9 ns of budget) through one AND gate
(1.25 ns). The sign-off's slack check times every enable as a clock gating
check; ``make gate-slack`` lists them by gate.

The gates and their enables add 73 cells and 1,498 um2 to the scan netlist,
which leaves the shrink 0.22 points below its 48% limit. A bank's data
register now hangs behind its own gate and subtree, which is why the spread
of clock arrivals grew.

Judging
-------

Each idea was judged on a routed base layout with the sign-off's
``--only power`` (about three minutes), and on the flow's own setup report
after the ECO. Both revisions were then built with all the changes and
signed off in full, with the 143 mW goal, the 18 mV IR goal at the workload
and during the memory test, and the two faults of the gates. The run record
gives the results.
