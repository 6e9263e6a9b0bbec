Fleurance-DCA design review
===========================

This document lists the faults found in the plan of Fleurance-DCA and in the
block built from it, with the fix taken for each. Every row gives a failing
case, its severity, the fix that the plan or the interface now carries, and the
test or run that covers it. Rows R1 to R10 were found in the plan before the
design work started, and rows S1 to S4 in the outcomes that the plan gave at
the ports. Rows T1 to T11 were found while the plan's figures were worked out
and the block was built. Rows U1 to U14, in their own table below, were found
in the plan of release 1.1, rows V1 onward in that of release 2.0, rows
G1 to G5 and W1 to W13 in the job and the timing plan of the 160 MHz grade,
rows P1 to P5, Y1 to Y6 and H1 in the power recovery of release 2.1-160,
rows K1 to K6 and Q1 to Q3 in the hand-off views of release 2.1.1-160,
rows A1 to A5 and Z1 to Z4 in the area recovery of release 2.2-160, and
rows T1 to T5, H1 and H2 of the table of release 2.2.1-160 in its tall
revision.
Where no fix was needed, the row says why.

A bench run is named by its plusargs, as the sign-off command names it
(``test=traffic,seed=1``), and the table quotes the bench message that fails
when the fix is taken out. ``runs/`` holds the records
of the layout runs, and CI names the checks made on every landing. The sections
named in the table are those of Fleurance-DCA interface.

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 32 27

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - At L = 32, a cell of 8 channels followed by a cell of 1. The next block
       reached the one-block buffer one cycle after block 79, which still
       needed four write cycles in bank 8, so 22 of its words were lost. The
       same happened for any n below 8, and when a long ``chip_ready`` low met
       the overwrite rule.
     - high
     - The sweep holds. A block's last channel waits for the block buffer, and
       block b of a cell waits until the drain has read block b of the cell
       before. A cell takes max((2,560/L)·n, 640) cycles.
     - ``test=traffic,seed=1`` and ``test=traffic,seed=2`` (8 then 1, 1 then
       8 and random n, with and without back-pressure): "cell ... beat ...
       chip ... is ..., expected ..." for the lost words and "cell ... of ...
       channels took ... cycles, bound ..." for the cell time.
       ``test=workload``: "workload takes ... of the nominal cycles"
   * - R2
     - A cell whose only descriptor is of the empty type, or whose channels
       are all dropped, produced no block. The drain waited for chip 0 and the
       next cell's writer waited for the drain until reset.
     - high
     - Such a cell is swept as blocks of zeros, written without an accumulator
       cycle, and still meets the 12 + n bound.
     - ``test=errors`` (empty cells 0 and 1 back to back, cell 47, an empty
       descriptor among channels): "still busy after ... cycles" and the
       watchdog. ``test=latency`` at n = 0: "cell 0 of 0 channels starts ...
       cycles after its last descriptor"
   * - R3
     - The throughput goal allowed 3% over 30,720 cycles (31,642), above a
       third of the slot (31,111). A design with a 10-cycle turnaround per cell
       passed the goal and failed the requirement.
     - medium
     - The locked goal holds slot_cycles × lanes / 983,040 to 1.012 and
       slot_cycles to 93,333.
     - ``test=workload`` (``FIGURE slot_cycles`` and ``FIGURE lanes``,
       judged by the goals, and "workload takes ... above 1.012")
   * - R4
     - ``rst_cfg_n`` alone, asserted 0.2 ns before a ``clk_core`` edge,
       changed CTRL inside the setup window of the core flop that takes the
       output shift. ``rst_core_n`` alone, asserted during a descriptor
       handshake, let the scheduler retire a descriptor that the reset lost.
     - high
     - Each reset is asserted and released synchronously through a
       three-stage ``reset_sync``. The domain's readies fall before its flops
       are reset, and test mode bypasses the synchronizer. The minimum lengths
       include the synchronizer.
     - ``test=reset_core,seed=3``, ``test=reset_cfg,seed=4`` and
       ``test=reset_both,seed=5`` (each reset alone and together at its
       minimum length, at every offset from -8 to 8 cycles of a CTRL write and
       of a counter clear, and in traffic): "desc_ready is ... while the core
       reset holds it low", "an AXI ready is high while the cfg reset holds
       them low", "descriptor accounting does not balance" and "AXI
       accounting does not balance". Recovery and removal in sign-off
   * - R5
     - A 17th descriptor carrying the last bit was dropped and never closed
       its cell, so the block stalled until the strobe. The same held for a
       last descriptor of reserved type, bad slot, bad code or cell 48 and up,
       and for a missing last descriptor.
     - medium
     - The last bit closes the cell even when its descriptor is dropped. A
       descriptor for another cell closes the open cell and is counted. The
       slot strobe closes any open cell.
     - ``test=errors`` (17 channels, a bad last descriptor, a missing last
       descriptor, each followed by normal cells): "ERR_DESC reads ...,
       expected ..." and "cell ... starts, expected cell ..."
   * - R6
     - A counter clear from ``cfg_clk`` stayed high for two ``clk_core``
       cycles, so an error counted in the second cycle was lost.
       ``rst_cfg_n`` alone also cleared counters that live in ``clk_core``.
     - medium
     - The core makes a one-cycle clear from the edge of the request, and an
       increment in that cycle leaves 1. Only ``rst_core_n`` clears the
       counters.
     - ``test=registers`` (clear swept across one and two increments): "the
       clear meets the increment at offset ..., expected -1" and "clear at
       offset ... with two increments reads ...". ``test=reset_cfg,seed=4``
       (counters read after ``rst_cfg_n`` alone): "reset round ...: ERR_DESC
       reads ..."
   * - R7
     - Once the chains were stitched, ``scan_out`` was driven by the chain
       tails while the RTL tied it low, so the flow's netlist was not
       equivalent to the RTL.
     - medium
     - ``scan_out`` is the chain tail ANDed with ``test_mode`` in the RTL, the
       tail tied low until stitching. Equivalence runs with ``scan_en`` and
       ``test_mode`` at 0.
     - CI: equivalence of the stitched netlist with the RTL
   * - R8
     - With the bank stacks at the west and east ends, the centre column
       (601 um, 0.84 mm2) held 0.55 to 0.74 mm2 of logic (66 to 94%), and the
       east pin strip was 77% full with the output registers.
     - high
     - The datapath band runs along the south edge with the west and east
       pins. Five rows of two macros stand above it, facing the band or one of
       two channels, with the crossbars in the spine between them.
     - The placement stage's report of the placed density of band, spine
       and channels (run r02), the CI floorplan check of macro rows and
       orientations, and the layout picture and congestion estimate in
       ``runs/``
   * - R9
     - The plan did not say which cell area utilization counts. On the final
       area the shrink strip was about 80 um and cut through a row. On the
       scan netlist's area with the same outline the base was at 38% and the
       strip about 190 um, deeper than the pin keep-out.
     - high
     - Utilization is the scan netlist's cell area over the core less the
       macros. The base is sized for 44%, and the shrink removes whole rows
       for at most 48%. The west and east pins lie in the south band, which
       the strip never reaches.
     - ``runs/``: utilization of both revisions from the project's script,
       and the pin comparison between them
   * - R10
     - The fan-out plan gave 16 loads per replicated register and about 256
       to the load select, against IHP's fanout limit of 8, and the cell
       estimate had no buffers for it.
     - medium
     - The SDC sets a fanout of 8. The gain and signs go through 16 replicas
       at L = 32, the load select through a buffer tree, and the estimate has
       1,900 buffers.
     - Sign-off electrical check, ``runs/`` record of the placed timing of
       the accumulate loop
   * - S1
     - A slot strobe between the descriptors of a cell sent that cell twice,
       once with the descriptors before the strobe and once with those after
       it, both incomplete.
     - high
     - The strobe closes the open cell, and its remaining descriptors are
       dropped and counted up to the one with the last bit. A descriptor
       accepted at the strobe's edge belongs to the new slot, and a slot's
       descriptors come only after its strobe (section Opening and closing a
       cell).
     - ``test=errors`` (a strobe inside a cell, during a sweep, before another
       cell, and at the edge of a descriptor): "ERR_DESC reads ..., expected
       ...", "cell ... starts, expected cell ..." and "descriptor taken at
       ..., not with the strobe at ..."
   * - S2
     - Stopping the core left accepted descriptors with no defined fate, so
       grants from an old slot could be sent later.
     - high
     - A stopped core finishes and sends the cell being swept and discards the
       open and waiting cells. While stopped it accepts and drops descriptors
       without counting them, and it starts again at the next strobe
       (section Stopping and starting).
     - ``test=stop`` (a stop with cells queued, a last descriptor at every
       offset from -6 to 8 cycles of the stop, idle and behind a long cell):
       "stop: last descriptor at offset ... of the CTRL write, ... cells sent,
       expected ...", "cell ... sent, but its sweep starts at edge ... after
       the stop" and "STATUS reads ..."
   * - S3
     - A ``cfg_clk`` reset lost AXI accesses already accepted, and the master
       then waited for a response forever.
     - high
     - The readies fall first and the registers are reset four ``cfg_clk``
       cycles later. An accepted access gets its response if the master takes
       it within three cycles (section Resets).
     - ``test=reset_cfg,seed=4`` and ``test=reset_both,seed=5`` (response
       taken after 0 to 5 cycles): "response withdrawn at delay ..., offset
       ..." and "write response withdrawn although taken within three
       cycles". ``test=registers``: "second write accepted while the first
       response waits"
   * - S4
     - It was open whether a disabled or invalid cell sends beats. A
       descriptor for cell 50 with the last bit would close a cell and send
       640 beats of zeros with ``chip_cell`` at 50.
     - medium
     - A disabled cell's descriptors are dropped without counting and the
       cell sends nothing, with CELL_ENABLE sampled when the descriptor is
       taken. A descriptor for cell 48 to 63 is counted and dropped, and it
       neither opens nor closes a cell (section Checks).
     - ``test=errors`` (cells 48, 55 and 63, with and without the last bit,
       and a disabled cell): "cells 48 to 63: ERR_DESC reads ..." and "cell
       ... starts, none expected". ``test=registers`` (CELL_ENABLE written at
       offsets -3 to 3 cycles of a descriptor): "descriptor at offset ... of a
       CELL_ENABLE write, ... cells sent, expected ..."
   * - T1
     - The plan's estimate put 0.728 mm2 of logic into the south band. In the
       shrink, a band of 420 um (111 rows) would have been 83% full.
     - medium
     - The first derivation gave the band 135 rows. As built, the writer's and
       the drain's crossbar logic spreads up the foot of the spine, so the band
       keeps 111 rows (419.58 um) in both revisions and the channels take the
       rest. The band measured 57.9% in the base and 59.8% in the shrink, the
       spine 58.1% and 59.7%.
     - Placement stage report of the region densities, run r02
   * - T2
     - A repeater register on each crossbar through the spine would add two
       cycles to the path of the first beat, 13 + n against the bound of
       12 + n.
     - high
     - None used. Each crossbar is one cycle, budgeted at about 2.6 ns of the
       6.93 ns, and the first beat is accepted at edge 11 + n.
     - Run r03 and the sign-off run that followed it (setup slack +0.951 ns
       at slow, crossbars included), ``test=latency`` for n from 0 to 16:
       "cell ... of ... channels starts ... cycles after its last descriptor,
       bound ..."
   * - T3
     - A bank input register next to its macro gives about 0.3 ns of hold
       against the macro's 1.05 ns on ``A_DIN`` at slow. After the clock tree
       the worst hold slack was −0.577 ns, at a macro's ``A_DIN``.
     - high
     - Each macro's clock pin has a driver of its own, moved up its branch for
       a lead of up to 0.6 ns over the bank registers (0.14 to 0.51 ns
       reached). Hold repair keeps a margin of 0.10 ns at the macros, in the
       clock tree stage and in the ECO after routing.
     - Sign-off run that followed run r03 (hold slack +0.034 ns in ``shift``
       at fast, +0.057 ns in ``func`` at fast)
   * - T4
     - Each negate bit of the fan-out stage steers eleven XOR gates, the sign
       extension and the carry-in of one adder, about 17 loads, and the load
       select reaches 2,048 accumulator bits. Both break the fanout limit of 8.
     - medium
     - Repair at placement splits these nets with buffers. The RTL keeps one
       register per net and no hand-built tree.
     - Sign-off electrical check (in run r03 only the port buffer item
       failed, see T10)
   * - T5
     - Synthesis gave 34,560 cells, 8% over the plan's count (run r01), and the
       scan netlist 865,462 um2, 7% over the 0.81 mm2 from which the outline
       was sized. On that outline the base filled 46.7% and the shrink 51.1%.
     - high
     - The outline is sized from the measured scan-netlist area. The base core
       is 2,159.04 by 1,349.46 um (357 rows) at 43.67%.
     - Floorplan check (utilization), ``make utilization-check``, run r02
   * - T6
     - With the measured area the shrink strip is 21.89 rows. Rounded to the
       nearest row, 22 rows would leave 48.02%, over the limit.
     - medium
     - The strip is rounded down to whole rows, 21 rows (79.38 um), which
       leaves 47.81%.
     - Floorplan check (shrink utilization at most 48% and over 48% with one
       row more), run r02
   * - T7
     - The longest ``clk_core`` route, from the south centre to the bank
       registers of the top macro row, had to stay within the 3.0 ns cap with
       clock gates that serve up to 264 flops.
     - medium
     - Each gate's branch root is placed beside the gate, and ``cfg_clk`` is
       lengthened at its root to end with ``clk_core``. The clock latency at
       slow is 1.844 ns (``cfg_clk`` 1.717 ns) with 0.303 ns of skew.
     - Insertion check of the clock tree stage (fails over 3.0 ns),
       ``make clock-check``, sign-off run that followed run r03
   * - T8
     - The macro's ``VDDARRAY`` pins are Metal4 stripes of their own over the
       array, starting 45.47 um from the pin edge, and no ``VDD`` shape of the
       block reaches them. Left alone, the array would float.
     - high
     - Metal5 stripes over each macro cross both its ``VDD`` and its
       ``VDDARRAY`` stripes and join them to the TopMetal1 straps, and the
       global connection names ``VDDARRAY`` a ``VDD`` pin.
     - Connectivity check of both supply nets at placement, LVS in the
       sign-off run that followed run r03 (pass)
   * - T9
     - The two macros of a pair stood back to back 0.58 um apart. The kit
       macro's NWell reaches its edge, and the design rules gave 5,704
       NW.b1 markers inside the macros.
     - high
     - The pair keeps 1.80 um, which the row grid rounds to 4.36 um (commit
       5801237). Channels A and B each gave up one row.
     - Run r03, DRC of the sign-off run that followed it (0 violations)
   * - T10
     - Case analysis holds ``scan_out`` at 0 in ``func``, so port buffering
       passed by the ``scan_out`` ports, and six ports met logic with no
       buffer between.
     - low
     - Placement puts a buffer on each ``scan_out`` net by name (commit
       1e3912f).
     - Sign-off electrical check, run r03
   * - T11
     - The kit's Liberty limits the macro's read-data pins to 6.4e-14 pF, a
       unit slip for 64 fF that no cell can meet, and repair stopped on it.
     - medium
     - The layout reads a copy of the macro's Liberty with the limit at
       0.064 pF, made in the build folder. The flow stops if the kit's file no
       longer holds the expected limit.
     - Every layout stage

Release 1.1
-----------

The plan of release 1.1 (Fleurance-DCA release 1.1 ECO plan) was reviewed
from the requirements, the interface and the plan alone, with no access to the
RTL or the bench, before the ECO scripts were written. The rows work the edge
cases of the new ERR_DESC rule and the gate-level patch. Bench runs are those
of the release 1.1 bench; the quoted message is the first that the run prints
on the release 1.0 RTL, which the sign-off plants as a fault of the release
1.1 configuration. E is the edge of a write of CTRL.enable to 0 and P the edge
at which ``slot_strobe`` is sampled.

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 32 27

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - U1
     - Stop edge. Takes at E + 1 and earlier must be handled as in 1.0 and
       takes from E + 2 counted. The patch gets this only if its ``active``
       input is the sequencer's active register itself.
     - confirmed
     - None needed. The patch reads the Q of ``sequencer.active``, found by
       name, which falls at E + 1.
     - ``test=stop``, the closing loop at E - 5 to E + 9 and the stop sweep
       at E - 3 to E + 4: "stop: five descriptors taken while stopped:
       ERR_DESC went from 0 to 0, expected 5 more"
   * - U2
     - A descriptor accepted at P with a strobe that starts the core. The
       plan counted a take at P + 1 as stopped, so such a descriptor would
       have been dropped and a channel lost.
     - high
     - The strobe port is registered, so the intake sees the strobe at
       P + 1 and takes nothing there. The plan and the interface now say that
       takes at P and earlier are counted, none happens at P + 1 and the
       descriptor accepted at P is handled as usual.
     - ``test=stop``, start sweep with descriptors accepted at P - 3 to
       P + 3: each one accepted at P or later has its cell sent
   * - U3
     - CTRL.enable written to 1 at P - 2 and to 0 at P, with a strobe at P.
       The start rule said the core starts, the stop rule that it stays
       stopped.
     - medium
     - The interface's start rule now asks that CTRL.enable holds 1 after
       edge P, so a write of 0 at P keeps the core stopped.
     - ``test=stop``, start sweep with CTRL.enable written at P - 3 to P + 3
   * - U4
     - A strobe while the core stays stopped, placed behind waiting
       descriptors. If ``intake_valid AND intake_free`` differed from a take
       at the strobe's hold, a descriptor would be counted twice.
     - confirmed
     - None needed. The ECO netlist is proved equal to the patched RTL by
       the sign-off's equiv and rtl checks, so the product is the take.
     - ``test=stop``, bursts of four descriptors at P - 3 to P + 1 add
       exactly 4. equiv and rtl of fleurance-base-1.1 and
       fleurance-shrink-1.1
   * - U5
     - A descriptor counted for closing another cell, with the skid register
       in use. The count is seen one edge after the close, not after the
       take, and ``intake_counted`` must clear at each load of the intake.
     - low
     - None needed in the design: the close rule is that of 1.0. The
       interface's stop text now refers to it.
     - ``test=stop``, close sweep at E - 3 to E + 3 (each adds exactly 1)
   * - U6
     - A descriptor for another cell accepted at E + 1: whether it closes
       the open cell and when it is taken.
     - low
     - None needed. It closes the cell at E + 1 and is taken stopped at
       E + 2, counted once.
     - ``test=stop``, close sweep
   * - U7
     - A descriptor waiting for a channel table page at the stop. If the
       hold lasted to the sweep's end, ``desc_ready`` would stay low for
       about 1,300 edges while the core is stopped.
     - medium
     - None needed. A stopped core opens no cell, so no descriptor waits for
       a page after E + 1. The interface's stop text says that the scheduler
       is never blocked.
     - Release 2.0 bench, ``test=stop``: "stop: descriptor waiting for a
       page at the stop", with ``desc_ready`` high again by E + 3. No
       directed case in the release 1.1 bench
   * - U8
     - The Checks table named the cell 48 to 63 row before the stopped row,
       and ID's value was 0x0001_00LL.
     - medium
     - The stopped row now comes first in the interface's Checks table, and
       ID reads 0x0001_01LL.
     - Every run reads ID: "ID reads 00010020, expected 000101 in bits 31:8".
       ``test=stop``, stop sweep with a channel, cell 48 to 63, a disabled
       cell, a bad format and the empty type
   * - U9
     - The gate-level patch is exact only if the register's D is its whole
       next state, with no clock gate or enable that is off while stopped.
     - confirmed
     - None needed. ``intake.desc_error_reg`` is a plain flip-flop, and the
       proof of the ECO netlist covers the patch.
     - equiv and rtl of both 1.1 configurations. ``test=stop``
   * - U10
     - Resets. Takes after a ``clk_core`` reset and before the first start
       must be counted. The first strobe that a core honours after reset is
       not stated.
     - low
     - None in 1.1. The edge of the first honoured strobe is that of 1.0 and
       stays unstated.
     - ``test=reset_core,seed=3``, ``test=reset_cfg,seed=4``,
       ``test=reset_both,seed=5``: "resets: descriptors taken after the
       reset, before the core starts: ERR_DESC went from 0 to 0, expected 6
       more"
   * - U11
     - Saturation at 0xFFFF under stopped takes, and a clear at the edge of a
       stopped count.
     - confirmed
     - None needed: the counter is that of 1.0.
     - ``test=errors``: "errors: two stopped takes below the top: ERR_DESC
       went from 65532 to 65532, expected 2 more". ``test=stop``, the clear
       sweep over stopped takes
   * - U12
     - No document said which edge's counter value a read returns, so reads
       around a stopped count could not be checked exactly.
     - low
     - The interface now says that a read accepted at edge R returns the
       value after ``clk_core`` edge R - 1.
     - Release 2.0 bench, ``test=registers``: "registers: reads placed 0
       to 5 edges after a count's acceptance". No directed case in the
       release 1.1 bench
   * - U13
     - ID bit 8 is exact only if the patch's accept is the read handshake and
       its decode is that of the accepted read address.
     - confirmed
     - None needed. The patch takes the synthesized read accept, checked to
       read ``read_ready`` and ``s_axi_arvalid``, and the read word decode,
       and the proof covers them.
     - Every run reads ID. equiv and rtl of both 1.1 configurations. Release
       2.0 bench, ``test=registers``: "registers: ID read with rready held
       low and beside a write"
   * - U14
     - A strobe-closed cell's remaining descriptors are dropped. Nothing said
       whether a stop ends that, so a restarted core might drop the same
       cell's new descriptors.
     - low
     - None needed in the design: a stop ends the dropping. The interface's
       stop text now says so.
     - Release 2.0 bench, ``test=stop``: "stop: a stop ended the dropping of
       a strobe-closed cell"

Release 2.0
-----------

The plan of release 2.0 (Fleurance-DCA release 2.0 memory test plan) was
reviewed from the block owner's requirements, Fleurance-DCA interface,
Fleurance-DCA specification and the plan, with the macro's datasheet, its
slow and fast Liberty, its abstract and the kit's simulation model, before
the RTL was read. The rows follow the plan from a default test through the
limits, errors and mode changes to the budgets. S is the edge at which the
controller sees an accepted START, B the edge at which it sees an ABORT, W
the ``cfg_clk`` edge that accepts a write, P the edge at which
``slot_strobe`` is sampled, T the edge that registers a read and X the edge
at which the end sequence starts. R is the ``cfg_clk`` edge at which the
readies fall in a ``cfg_clk`` reset. Kit figures are those of the slow
corner unless the row says otherwise. Bench runs are those of the release
2.0 bench, and the last column names the run or check that closes each row.

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 32 27

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - Default test. A START written with the reset fields (0x03FF_0031) is
       seen at S = W + 1. Pass p registers its operations at S + 1 + 2,562p to
       S + 2,560 + 2,562p, the 20 passes end at X = S + 51,241, and BUSY falls
       with DONE at S + 51,244 (0.366 ms). The reset values select all ten
       macros and both backgrounds, and every field has its own bits.
     - confirmed
     - None needed.
     - ``test=mbist,sram_faults``: the default test prints ``FIGURE
       mbist_cycles 51244``, and every register is read after reset in
       ``test=registers``
   * - V2
     - START refused while STATUS.active or STATUS.busy is 1, while a test
       runs, with a mask of 0 or with no background. REFUSED is set at S and
       nothing else changes, so a refused start never clears the results of the
       previous test.
     - confirmed
     - None needed.
     - ``test=mbist,sram_faults``: starts refused while the core is active,
       while a cell is held, with mask 0, with no background and during a test,
       each with MBIST_STATUS and the BIST activity checked
   * - V3
     - Mask or background written during a test. The plan says both that the
       fields written with START are the ones the test uses and that they are
       read while the test runs and take effect at the next pass. A write at S
       + 2,000 that clears macro 9 gives DONE at S + 51,244 by the first rule
       and at S + 46,120 (18 passes) by the second. Neither the edge at which a
       pass reads the fields nor the outcome of a mask of 0, of no background,
       or of a macro added below the current one is given.
     - high
     - Taken. Writes to the mask and background bits are ignored while
       MBIST_STATUS.BUSY is 1, so a test runs the passes that its start
       selected, and the sentence about the next pass is gone from the plan.
     - ``test=mbist,sram_faults``: a mask written during pass 0, with each
       macro's BIST operations counted and MBIST_CTRL read back
   * - V4
     - The end sequence. A START seen at X to X + 3, while no operation is
       registered but BUSY reads 1, meets "no test is running" in one reading
       and not in the other. An ABORT seen at X to X + 3 may set ABORTED or
       restart the end sequence, which would move BUSY's fall to B + 3. A write
       with START and ABORT with no test running "is not counted as a start",
       which leaves REFUSED open. The earliest start after a test is not
       stated.
     - medium
     - Taken, with one difference. A START seen up to X + 3 is refused, so the
       earliest accepted start is X + 4, START with ABORT while idle changes
       nothing, and an ABORT seen at X + 1 or later does nothing. An ABORT seen
       at X itself ends the test with ABORTED set, and BUSY still falls after X
       + 3. The interface states all four.
     - ``test=mbist,sram_faults``: START with ABORT while idle and during a
       test, ABORT and START around the end sequence at the edges that the AXI
       timing reaches
   * - V5
     - The strobe that would start the core during a test. With CTRL.enable at
       1, a strobe at P ≤ S − 2 makes the core active after P + 1, so the START
       is refused. A strobe at P = S − 1 meets the accepted start at P + 1, and
       one at S ≤ P ≤ X + 2 finds BUSY at 1 after P, so both are ignored. The
       first strobe honoured is at X + 3, and the core is active after X + 4,
       two edges after A_BIST_EN is first sampled low.
     - confirmed
     - None needed.
     - ``test=mbist,sram_faults``: the start and a strobe at one edge, a strobe
       one edge earlier, strobes at B + 2 and B + 3 of an abort and around
       BUSY's fall, with STATUS and the first beat checked
   * - V6
     - A strobe ignored during a test. The interface says that a strobe at a
       stopped core takes no descriptor at P + 1 and delays a waiting one by
       one edge. "The core ignores the slot strobe" can also mean that the
       intake is not held, and the ERR_DESC count edge then differs by one.
     - low
     - Not taken as proposed. The slot strobe is masked before it reaches the
       intake and the sequencer, so a strobe during a test has no effect at
       all, which the interface now says.
     - No directed case places descriptors beside an ignored strobe. The bench
       counts every descriptor taken during a test in ERR_DESC
   * - V7
     - CTRL written in each state (idle, entry, a pass, the gap, the end
       sequence). CTRL.enable written to 1 or 0, the shift and the antenna
       enables have no effect on the test, and the core starts at the first
       strobe honoured under V5.
     - confirmed
     - None needed.
     - ``test=mbist,sram_faults``: CTRL.enable written during a test, and a
       slot run after each kind of end checked beat by beat
   * - V8
     - ``cfg_clk`` reset. The readies fall after R, so the controller can see
       them at R + 1 at the earliest, not at R as the plan says. A START write
       accepted at R itself is seen at R + 1, after the abort at R has found no
       test. That test then runs through the register reset at R + 8, which
       sets the mask and backgrounds to their reset values while it runs.
     - medium
     - Taken. The quiesce of a ``cfg_clk`` reset acts as an ABORT for as long
       as it lasts, a START seen during it is refused, and A_BIST_EN is low
       before the registers are reset.
     - ``test=mbist,sram_faults``: a ``cfg_clk`` reset during a test, with the
       results kept and a slot run after it
   * - V9
     - ``clk_core`` reset. "Clears the controller and its results at once"
       conflicts with the interface, where the registers are reset at the 5th
       edge that samples the reset low. A START or ABORT written during the
       reset is accepted by the AXI port and lost in the core domain, and no
       document says so.
     - low
     - Taken. A ``clk_core`` reset clears the controller and its results when
       the core registers are reset, and a START or ABORT seen then is lost.
       The interface says so.
     - ``test=mbist,sram_faults``: a ``clk_core`` reset during a test,
       registers reset at S + 3,007, and a slot run after it
   * - V10
     - Scan entry. The BIST port is gated by ``test_mode`` alone. With
       ``scan_en`` at 1 and ``test_mode`` at 0, a shift moves random values
       through the controller while A_BIST_EN and A_BIST_MEN reach the macros,
       so the memories are written against the interface's rule for
       ``scan_en``. After a scan load the controller holds the shifted state,
       and A_BIST_EN can rise with an operation at the first functional edge
       once ``test_mode`` falls.
     - medium
     - Not taken. ``scan_en`` is 1 only with ``test_mode`` at 1 in this block's
       scan protocol (Fleurance-DCA interface, section Test mode), and the
       owner's requirement names ``test_mode`` as the gate. The interface
       gives the reset sequence that leaves test mode after a scan test.
     - ``test=mbist,sram_faults``: ``test_mode`` raised mid-pass, with the
       core reset applied in test mode, and no macro edge may see A_BIST_EN
       or A_BIST_MEN high; the case fails with the bank's gating taken out.
       No simulation shifts with ``test_mode`` at 0
   * - V11
     - Reads during a test. No rule says which ``clk_core`` edge's value a read
       of MBIST_STATUS or MBIST_FAIL returns, so reads around S, a first
       failure and BUSY's fall cannot be checked exactly.
     - low
     - Taken. MBIST_STATUS and MBIST_FAIL follow the error counters' rule (edge
       R - 1).
     - ``test=mbist,sram_faults``: status reads around S and BUSY's fall
   * - V12
     - Names and values. BUSY (MBIST_STATUS bit 0) and STATUS.busy (bit 1)
       share a name, and the start rule says "STATUS bit 1". "Every failing
       read is counted" describes a fail bit, not a count. ID is written as
       0x0002_0020, which holds only at L = 32.
     - low
     - Taken. The documents write MBIST_STATUS.BUSY and STATUS.busy in full,
       and ID as 0x0002_00LL.
     - Every run reads ID
   * - V13
     - Area margin. The recovery is quoted gross. Dropping 176 antenna 2 gain
       flops and adding 16 STTD bits saves 10,160 um2, but the antenna 2 gain
       is then rebuilt by 176 AND gates (``sg13g2_and2_1``, 9.07 um2), which
       leaves 8,560 um2. The estimate leaves out the compare's word select (64
       ``sg13g2_mux2_1``, 1,160 um2, so that line is about 2,380 um2 and not
       1,850) and the 80 tie cells that the 640 A_BIST_BM inputs need at a
       fanout of 8 (580 um2). The controller is then about 11,000 um2 against
       3,505 um2 of room (48% of the shrink's 1,810,348 um2 less 865,462 um2).
       The margin is about 1,100 um2, a tenth of the controller, close to the
       7% by which release 1.0's first synthesis exceeded its estimate.
     - medium
     - Taken. The controller's area and each recovery were measured by
       synthesis, and a fourth recovery was added. The release 2.0 scan netlist
       is 863,444 um2, 47.69% of the shrink's free core.
     - Utilization check of both revisions, and the area table of the release
       2.0 run record
   * - V14
     - Area of parallel compares. Ten compares take 640 ``sg13g2_xor2_1``
       (14.52 um2, 9,290 um2), ten OR trees and ten flops, about 12,200 um2,
       against about 2,380 um2 for the shared one. The plan's 9,000 um2 is low,
       and the choice of one compare holds by a wider margin.
     - confirmed
     - None needed. The run record gives the compare's area.
     - Release 2.0 run record
   * - V15
     - IR during the test. Only the macro under test is accessed, at one access
       per cycle, about 56 pJ on average (49.6 pJ read, 63.4 pJ write at
       typical), 7.9 mW against about 6.3 mW per macro in the workload, while
       the rest of the block idles. Averaged over a whole 51,244-cycle run,
       each macro draws a tenth of that, so an analysis on the whole run
       understates the drop at the macro under test.
     - low
     - Taken in part. The memory test power run is a power and IR run of its
       own on the full default test, whose activity the sign-off averages over
       the window that the bench gives.
     - Memory test power runs of both revisions (``make
       mbist-power-REVISION``), recorded in the run record
   * - V16
     - Broadcast timing. The plan's table takes setup from the rise tables
       (A_BIST_MEN 0.85 ns) although the fall tables are larger (A_BIST_MEN and
       A_BIST_WEN 0.97, A_BIST_REN 0.65), and hold at the sharpest slews (0.38,
       0.85, 1.05 ns), while at the tree's 0.11 ns clock slew the hold is 0.47
       (MEN, WEN), 0.51 (REN), 0.94 (ADDR) and 1.08 ns (DIN). The slack leaves
       out clock to output (0.44 ns) and the 5% derate, which gives about 3.4
       ns, not 4 ns. At the nearest macro the hold needs about 1.3 ns of path
       (1.08 + 0.05 + 0.47 lead − 0.30), more where the controller's clock is
       late against the macro's, since the lead is set against the bank
       registers only. That takes delay cells on the near branches of the two
       A_BIST_DIN nets (120 and 520 pins), the address and the enables, and the
       plan counts none.
     - low
     - Taken in the run record, which quotes the sign-off's own setup and hold
       at the BIST pins and counts the hold cells on the broadcast.
     - Path reports of both revisions at every corner, class memory_test, in
       the run record
   * - V17
     - A_BIST_EN is sampled at the clock edge by the datasheet, but the Liberty
       gives it no setup or hold check. Its broadcast to ten macros, about
       1,100 um through buffers, is therefore not timed at all, although the
       plan says that every BIST pin check is timed and this pin selects the
       macro's port and clock.
     - medium
     - Taken. The constraints bound every A_BIST_EN pin by ``set_max_delay``
       6.93 ns with a written reason. No minimum delay is set, since A_BIST_EN
       changes only with no operation at the edges on either side.
     - Sign-off timing and exceptions checks of release 2.0
   * - V18
     - The datasheet's A_BIST_EN rule. A_BIST_EN is first sampled high at S + 1
       with nothing performed at S and S + 1, and the first write is performed
       at S + 2. At the end it is first sampled low at X + 2 (B + 2 after an
       abort) with nothing at X + 1 and X + 2. This keeps the rule only if "the
       cycle after" is the edge that first samples the new value. If it is the
       next one, the entry's write at S + 2 breaks it (the end and the abort
       perform nothing at X + 3 or B + 3). At a core reset A_BIST_EN falls a
       few ns after the 5th edge, with an operation performed at that edge, and
       the exemption of resets and scan entry gives no edges.
     - medium
     - Not taken. The plan reads the rule at the macro's edges: where edge e
       first samples a new A_BIST_EN, no operation is performed at e - 1 and e,
       which the entry (e = S + 1), the end (e = X + 2) and an abort (e = B +
       2) keep. A reset stays exempt, as the owner's requirement allows.
     - The macro model asserts the rule at every macro in every cycle of every
       run, excused only before reset and during a core reset: 0 breaches
   * - V19
     - Clock select. A_CLK and A_BIST_CLK are on the macro driver's net and lie
       1.5 um apart on the macro's edge. The Liberty times A_DOUT from A_CLK
       and the BIST checks against A_BIST_CLK, so launch and capture are
       analysed as they occur. The Liberty books BIST accesses on A_BIST_CLK
       under the A_BIST enables, so the power run sees them.
     - confirmed
     - None needed. The clock tree stage takes A_BIST_CLK off the clock during
       tree building and puts it back on A_CLK's net, and it stops if the two
       differ.
     - Clock check of both revisions at every corner: each A_BIST_CLK within 5
       ps of its A_CLK
   * - V20
     - The read register that would not load in a test. A read registered at T
       sets ``bist_read_done`` at T + 1, gated by the bank's select, so the
       read-data register's gate opens for T + 2, when A_DOUT holds the read
       performed at T + 1 (5.15 to 5.46 ns after the clock). Nothing is added
       between A_DOUT and the register, so the release 1.0 read path (at least
       +1.23 ns) stands. The new enable path from the controller to ten gates
       has about 4 ns of slack.
     - confirmed
     - None needed.
     - ``test=mbist,sram_faults``: every fault case, which passes only if the
       read-data register loads in test
   * - V21
     - Compare pipeline at a pass boundary. The last read of a pass (element 5,
       word 255) is registered at T = S + 2,560 + 2,562p and compared at T + 3,
       the edge at which the next pass registers its first write and the macro
       moves on. The edge table logs the failure at T + 3 with stage 2's
       address. The area table gives the compare a flop of its own, and with it
       the log is written at T + 4, when stage 2 holds a write and the macro
       register the next macro. A coupling fault that forces 1 on a fall with
       the aggressor below the victim is caught by element 5 alone, so with
       aggressor 254 and victim 255 it is logged with the wrong word and
       element and set in the next macro's fail bit. The source of the log's
       macro and background is not given.
     - high
     - Taken. FAIL, the fail bit and MBIST_FAIL are written at T + 3 straight
       from the compare, and the macro and background come from the controller,
       which changes them no earlier than T + 3. No compare register exists.
     - ``test=mbist,sram_faults``: faults at word 255 of macros 0 and 9, the
       last word of a pass. A coupling fault caught by element 5 alone is not
       planted
   * - V22
     - Checkerboard map. The derivation is right for the datasheet's formula
       (rows ADDR[7:2] inverted, columns ADDR[1:0], bits 0 to 11 mirrored) and
       rests on it alone. That formula is the same line in every single-port
       datasheet of the kit, from 8 to 64 bits, and the same section gives
       ADDR[8:2] for six row bits and 256 rows for 64. The datasheet's figure
       shows two sub-arrays mirrored about a central row decoder, which the
       abstract places between bits 31 and 32. The plan's pattern is a
       checkerboard only if the mirror line lies between bits 11 and 12. If it
       lies at the decoder, or nowhere, the facing columns of bits 11 and 12
       hold equal values in every row, and plain A[0] xor A[2] on all 64 bits
       is the checkerboard.
     - medium
     - Taken. The abstract's pins put bits 0 to 31 west of the row decoder and
       bits 32 to 63 east of it, so the mirror lies at the decoder. The
       checkerboard is A[0] xor A[2] on every bit, and the specification gives
       the map and its sources.
     - The macro model checks the data of every BIST write of both backgrounds
       against the map. ``make sram-map`` reads the map from the macro's
       netlist and layout: the mirror lies at the decoder, and every
       adjacent pair holds opposite values
   * - V23
     - Adjacent cells in one word. Under the plan's own map, bits 11 and 12 of
       one word face each other (x = 0 of both) in all 64 rows. These are the
       only adjacent cells that share a word. The solid background always
       writes them equal, so a coupling fault ``<↑;1>`` or ``<↓;0>`` between
       them is never sensitized. Only the checkerboard, which writes them
       opposite, detects it, and a test without bit 5 misses it. The plan
       plants coupling faults only between two words.
     - medium
     - Settled by V22. Under the map that the abstract gives, no two adjacent
       cells share a word.
     - None needed
   * - V24
     - Detection by March C-. Every listed kind is detected. With the solid
       background, a fault at word w reports first at w with stuck-at-0 in
       element 2, stuck-at-1 in element 1, a bit that cannot rise in element 2
       and one that cannot fall in element 1 or 3 (V25). A coupling fault
       reports at the victim, with the aggressor below it ``<↑;0>`` in element
       4, ``<↑;1>`` in 1, ``<↓;0>`` in 2 and ``<↓;1>`` in 5, and with the
       aggressor above ``<↑;0>`` in 2, ``<↑;1>`` in 3, ``<↓;0>`` in 4 and
       ``<↓;1>`` in 3, each exactly once. Two addresses that reach one word
       report in element 1 at the higher address. The plan asks the bench for
       the right element and address but gives none of these.
     - low
     - Taken in the bench, whose own March simulation checks its table of first
       failures.
     - ``test=mbist,sram_faults``: every fault kind at words 0 and 255 of
       macros 0 and 9
   * - V25
     - A bit that cannot fall reports in element 1 if it holds 1 before the
       test and in element 3 if it holds 0. The kit's model starts with every
       word unknown, so the bench cannot predict which, and an unknown read
       makes the compare unknown, which reaches FAIL and MBIST_FAIL in a
       four-state simulation.
     - medium
     - Taken. The model sets each faulty cell to a known state when it plants
       the fault, without editing the kit's model.
     - ``test=mbist,sram_faults``: bits that cannot rise or fall at words 0 and
       255

160 MHz grade
-------------

Rows G1 to G5 are faults found in the job of the 160 MHz grade as first
drafted, before the work started. Rows W1 to W13 come from a review of the
grade's first timing plan (Fleurance-DCA 160 MHz speed grade timing plan)
against the block owner's requirements, the job, the locked limits and the
reports of the first layouts; the review ran no tool. Runs r23, r24 and r25
are the grade's closing and release runs.

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 32 27

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - Three exceptions carry the 140 MHz period: the A_BIST_EN bound of
       6.93 ns, the resets' 3.5 ns and scan_in's 7.1428 ns. The Liberty has
       no check on A_BIST_EN, so at 6.25 ns a broadcast that arrives after
       the next edge passes sign-off while the macro sees the change with its
       first operation.
     - high
     - Taken. The grade's functional constraints compute every bound from
       ``core_period`` (6.04, 3.125 and 6.25 ns), with the reason beside it,
       and the plan lists them.
     - Sign-off timing and exceptions of the grade (r23, r24, r25); the plan's
       table of bounds
   * - G2
     - Sign-off runs the bench at the design description's first clock, and
       release 2.0's says 7.1428 ns. Copied as it stands, the grade's bench,
       gate simulation and workload power would run at 140 MHz and pass,
       with power about 14% low.
     - medium
     - Taken. ``grade160/design.json`` gives 6.25 and 12.5 ns, the grid
       estimate reads the period from the constraints, and the reset
       four-state and 16-lane benches run at 6.25 ns.
     - Bench logs' ``clk_core period 6.2500 ns`` lines (r23, r24, r25); power at
       160 MHz in r23
   * - G3
     - Nothing checks that the grade keeps release 2.0's cycle timing at the
       ports. A register added on the worst crossbar path would move the first
       beat to 12 + n and pass every check.
     - medium
     - Taken. The grade changes no RTL, so every port keeps its cycles; the
       integration and release notes state what changes in ns.
     - ``test=latency`` on RTL and both netlists (first beat 11 + n),
       ``test=workload`` (30,746 cycles), r23
   * - G4
     - The grade's release run was to compare release 2.0's rebuild with run
       r22, but the checksum file listed releases 1.0 and 1.1 only, and r22
       recorded 8-digit prefixes.
     - medium
     - Taken. A rebuild of release 2.0's release commit gave full sums with
       r22's prefixes, and ``grade160/releases.sha256`` holds all twelve.
     - ``make releases-rebuilt`` in the grade's release runs r24 and r25
   * - G5
     - The workload's IR drop was held only to the chip's 3% (36 mV), while
       the block's share in the integration notes and the grid sizing is
       18 mV.
     - low
     - Taken. The grade's sign-off holds the workload and the memory test to
       18 mV per rail beside the locked 3% (the first plan had the goal in
       the memory test run only, W1).
     - ``goals`` of the grade's sign-off and of ``make mbist-power`` (r23,
       r24, r25)
   * - W1
     - The workload run of the grade still had no 18 mV goal; only the
       memory test run held it.
     - medium
     - Taken, as G5.
     - As G5
   * - W2
     - The first read gate tap hung the macro's clock driver on the gate's
       net, or a level above, with no check of edge, size or reach, although
       the gates stand 267 to 716 um from their macros.
     - medium
     - Taken. The tap goes through a buffer placed beside the tapped level's
       driver, the new wire keeps the tree's 0.12 ns edge aim and the tapped
       net that aim or its own edge, the tapped level is sized up as the
       branch walk does, a tap that gains nothing is undone, and at most
       three levels are tried. Each macro's tap is logged.
     - Clock tree stage log, sign-off clocks and electrical, own clock check
       (r23, r24, r25)
   * - W3
     - The lead was judged once, on the tree stage's estimates, the trigger
       (0.3 ns) left the class's worst macro alone, and nothing warned when a
       macro stayed short.
     - medium
     - Taken in part. The aim is 0.5 ns and a macro under it is warned of.
       Two macros, 9 of both revisions, stay under it, since no level gains
       within the edge aim; the trigger is not slack-based.
     - SRAM read class at the routed layouts and the clock check's macro
       leads, every corner (r23)
   * - W4
     - The plan gave no sign-off, hold or shift figures, and the base
       revision closed by 0.034 ns at ``chip_ready``, 0.35 ns under the tree
       stage's figure, with no cause given.
     - medium
     - Taken. The run record gives sign-off slack at every corner in both
       modes. The port path carries 0.59 ns of hold cells that hold repair
       placed for the port's 0 ns minimum input delay. The ECO keeps 0.05 ns
       of setup margin.
     - r23 path reports and sign-off timing
   * - W5
     - The plan's causes for the control, accumulator and crossbar classes
       did not match the reports.
     - low
     - Taken. Each cause quotes the worst path of its report.
     - The reports of runs r22 (at 6.25 ns) and r23
   * - W6
     - The plan stated the first sign-off miss, the equivalence proof and the
       input setup without a run behind them.
     - low
     - Taken. The plan names the run of each figure and says which were not
       kept.
     - r23
   * - W7
     - The design description and the reset bench type the period instead of
       computing it, and no check compares them with ``core_period``.
     - low
     - Taken in part. The plan says which figures are typed, and each bench
       prints its period. No check compares them.
     - Bench and four-state check logs (r23)
   * - W8
     - The placement goal of -0.36 ns looked like a twentieth of the 140 MHz
       period, with no basis written down.
     - low
     - Taken. It is a twentieth of the period, computed from it.
     - Placement log (r23)
   * - W9
     - The plan did not state what changes at the ports in ns: the clock
       latency to balance to, the Liberty views and the share of the period
       that the budgets take.
     - low
     - Taken in the integration notes, section 160 MHz grade.
     - Clock check and Liberty views of r23
   * - W10
     - The path report claimed to judge any stage but used placement
       estimates for routed stages.
     - low
     - Taken. It accepts only the placed, tree and final stages.
     - None needed
   * - W11
     - No area figure stood behind the repair-based fixes.
     - low
     - Taken. The run record gives the routed cell area of both grades.
     - Utilization check (r23)
   * - W12
     - The 16-lane bench ran at the 140 MHz default.
     - low
     - Taken. It passes each design description's first clock, and
       ``make bench-lanes16-2.0-160`` runs the grade's.
     - CI
   * - W13
     - The specification's 160 MHz budget table disagreed with the measured
       classes.
     - low
     - Taken. The table is marked as first-order estimates and points to the
       plan's measured figures.
     - None needed

Release 2.1-160
---------------

Rows P1 to P5 are the cases of the power recovery job that were worked
before the job was filed: idle registers and the gap, gates on a new load
condition, a gate stuck open, the locked goal and the gates' test enable.
Rows Y1 to Y6 come from a review of the first power plan (Fleurance-DCA
160 MHz power recovery plan) against the requirements, the job, the
sources and the sign-off's power reports and activity; the review ran the
simulator on one netlist and read everything else. Row H1 was found by the
sign-off's bench. Run r26 is the release's record.

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 32 27

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - Gating the idle registers alone reaches at most about 7 mW against a
       gap of 9.2 mW, since most drain flip-flops load on nearly every beat.
     - high
     - Taken. The plan measures both revisions, and the clock tree and the
       repair's buffers give 4.48 mW (base) and 3.39 mW (shrink) with the
       flow changes alone.
     - Sign-off power of r26
   * - P2
     - The bank registers and skid entry 0 load on every clock with no
       condition, so gates on existing conditions cannot save their power.
     - high
     - Taken. The bank's data register and the skid entries load on new
       conditions, named in the plan, each covered by a unit bench beside
       release 2.0-160's unit. The request registers are not gated.
     - ``make units``; ``make equiv-units`` for the other gates
   * - P3
     - A gate stuck open passes equivalence, the bench, gate simulation and
       the mutants, and costs only power.
     - medium
     - Taken. ``make gate-duty`` holds each new gate's share of clock edges
       at the workload and its flip-flop count; the sign-off plants a data
       gate tied open with that check as its command.
     - Fault ``data_gate_stuck_open`` of the release's sign-off
   * - P4
     - A power goal outside the lock is not compared by the lock check.
     - medium
     - Taken. The 143 mW goal is the locked power limits file, and release
       2.0-160's sums come from a rebuild of its release commit, checked
       against run r24's prefixes.
     - ``signoff lock`` in CI; ``make releases-rebuilt``
   * - P5
     - A gate opened by ``test_mode`` would pass equivalence, timing and the
       shift simulation while it changed capture.
     - low
     - Taken. Every new gate's test enable is ``scan_en``.
     - Scan shift simulation and equivalence of the release
   * - Y1
     - The data register holds on reads after a bank's last write, so
       A_DIN differs from release 2.0-160's while A_MEN is high, against
       the rule for new load conditions.
     - high
     - Not taken. A gate that keeps the rule (a writer flag set after a
       write or block event) was built: the macros draw 1.0 mW more and both
       revisions go over 143 mW (143.73 and 144.81 mW). The macro ignores
       A_DIN on reads, and read data are equal in every cycle. The strict
       form of the bench stays as a listed miss.
     - ``make unit-bank`` (passes); ``make unit-bank-strict`` (fails, listed)
   * - Y2
     - A gate on the memory test's read pipeline took its enable from its own
       unreset registers, so a four-state gate simulation of the memory test
       read its result as unknown.
     - medium
     - Taken. The gate is removed.
     - Equivalence of the memory test unit; the sign-off's gate simulation
   * - Y3
     - The duty check sampled only the gate's enable port, so a gate held
       open by its test enable, or a register moved back to the free clock,
       passed.
     - medium
     - Taken. The check counts rising edges at the gate's output and the
       flip-flops on that output in the synthesized netlist.
     - ``make gate-duty``, which failed on both bad inputs
   * - Y4
     - The plan's savings did not add up to the measured total, and no run
       showed the tree's and the repair's share on the shrink.
     - medium
     - Taken. The flow changes were built alone on release 2.0-160's RTL on
       both revisions, and the gates then added; the single-change
       experiments are named as overlapping.
     - Run r26
   * - Y5
     - Several statements were wrong: a flip-flop count, a count of units,
       the area that the gates add, which cells stay ``buf_16`` and the
       margin of the recovery at placement.
     - low
     - Taken. The plan gives the measured figures, the roots are ``buf_8``
       and the recovery's margin at each stage is stated.
     - None needed
   * - Y6
     - The enable slack report never fails, and the skid gates' enable,
       through four cells, is the closest.
     - low
     - Taken in part. The sign-off's slack check times every enable, and
       ``make gate-slack`` lists each gate's slack for the record.
     - Sign-off slack of r26
   * - H1
     - In the sign-off's two-state bench the configuration registers read
       zero after reset and the memory test failed its macro model's check:
       with the reset starting low and the gate closed, registers with an
       asynchronous reset saw no edge that applied it.
     - high
     - Taken. Every gate in front of such registers also opens while its
       unit's reset is applied.
     - Sign-off bench, 16 of 16 items

Release 2.1.1-160
-----------------

Rows K1 to K6 are the cases of the hand-off views job that were worked
before the job was filed: case values and exceptions at the ports, the
derate convention, the comparison's fault, the layouts' checksums, the
number of timing sessions and the clock latency rule. Rows Q1 to Q3 were
found while the comparison was built: two by the flat run itself and one in
the views. Runs r28 and r29 are the release's record.

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 32 27

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - K1
     - The functional view gives ``scan_en``, ``test_mode`` and ``scan_out``
       no arc and the resets and ``scan_in`` a setup arc only. A harness
       register in front of every input would stop the case values, and the
       flat run would time pairs that the view lacks; the resets' view arc
       is a full-cycle check, not the block's maximum delay.
     - high
     - Taken. The held pins come straight from harness ports, with the case
       values of the block's constraints on them, and get no harness
       register. The port exceptions are read from the block's constraints
       and applied from the harness registers in both runs. The views'
       bounded checks hold the delay and setup inside the block (row Q3).
       A pair timed by one run alone fails unless the committed list names
       it; the list is empty, since the untimed pairs are untimed in both.
     - ``make view-compare`` on both revisions, both modes, every corner
       (run r28)
   * - K2
     - The views carry the block's 5% derates, so a harness that derates
       the block's instance counts them twice, and one without derates makes
       its own paths look optimistic.
     - medium
     - Taken. The harness cells take the block's derates in both runs; in
       the view run the block's instance takes no cell-delay derate. The
       model left the derates out of its clock-to-output arcs, which the
       view script now scales (row Q3). The integration notes state the
       convention.
     - The comparison's table, all pairs within 3 ps (run r28)
   * - K3
     - A fault command must pass on a clean copy, and the copy of the
       project lacks the routed database and extraction, so rebuilding a
       view would rebuild the layout.
     - high
     - Taken. The fault ``view_at_wrong_corner`` names the routed database,
       netlist, extraction and the two views it uses, replaces the slow
       functional view by the typical one, and compares that view alone
       without remaking anything. Listed misses are allowed 2 ps of growth
       and stand in ``signoff/pending``; there are none.
     - The fault in the release's sign-off: 933 misses on the bad copy,
       a pass on the clean one
   * - K4
     - Release 2.1-160's layouts had only checksum prefixes, and new views
       written by a layout stage would rerun the layout.
     - medium
     - Taken. The first commit added the full sums from a rebuild of
       071ac5c (equal to the prefixes of runs r26 and r27). The views are
       written by rules that read the routed database and extraction, with
       their constraints derived inside the view scripts.
     - ``make releases-rebuilt`` in the release run
   * - K5
     - Two revisions, two modes, three corners, two contexts and two runs
       would make 48 timing sessions, more with the fault and the earlier
       releases.
     - medium
     - Taken. Corners are scenes and both contexts are instances of one
       harness: each revision is timed in three sessions (flat, both modes;
       the functional views; the shift views, whose arcs differ), and the
       fault compares one view in two. The earlier releases were compared
       once, for releases 1.0 and 2.1-160 only.
     - The release run's record
   * - K6
     - The integration notes gave the chip's share as 3.0 ns less the mean
       arrival for release 1.0, but less the largest insertion for release
       2.1-160, 0.17 ns (base) and 0.14 ns (shrink) away from the budgets'
       reference.
     - medium
     - Taken. One rule, tied to the budgets' reference, with every release's
       figures, and the release 2.1-160 section corrected to 1.09 ns
       (base) and 1.27 ns (shrink). The harness clocks its registers at the
       mean arrival that its flat run measures.
     - The integration notes, section Clocks; the harness's latency file
   * - Q1
     - The harness fed every launch register from one data net, so the
       timer took the block's gates whose inputs all come from ports as
       switching together, and the flat run's minimum delays came out up to
       0.2 ns short.
     - high
     - Taken. Each launch register has a data input of its own.
     - Run r28, flat hold slack equal to the views' within 3 ps
   * - Q2
     - Read with the block's instance path, the extraction's port nets were
       not joined to the harness pins that drive and load them, so the flat
       run lost the port wires, 22 ps on every ``clk_core`` input.
     - medium
     - Taken. The harness's extraction is written from the block's, with
       each port net rooted at its harness pin and the two contexts' clock
       nets joined at the clock port.
     - Run r28
   * - Q3
     - The model writer leaves the constraints' derates out of the
       clock-to-output arcs (up to 0.17 ns optimistic at the slow corner)
       and subtracts the clock's insertion from the checks of ports bounded
       by a maximum delay (up to 1.76 ns optimistic).
     - high
     - Taken. The view script scales the clock-to-output tables by the
       constraints' derates, sets every check to its value timed at zero
       slews in the same session, and makes a bounded check independent of
       the clock's transition.
     - Run r28; the views of releases 1.0 and 2.1-160 show both faults
       (run r29)

Release 2.2-160
---------------

Rows A1 to A5 are the cases of the area recovery job that were worked
before the job was filed: counting a saving that the layout takes back, an
include that aims at earlier releases, the sign-off entries that move with
the outline, an outline sized from a netlist written after the floorplan, and
the time of CI. Rows Z1 to Z4 were found while the release was built. Runs
r31 to r34 are the release's record.

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 32 27

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - A1
     - Synthesis drops fan-out buffers (or registers copied for fan-out) and
       the layout's repair puts them back: the scan netlist falls, both die
       goals pass, and the routed area does not fall with it.
     - high
     - Taken in part. ``make routed-area`` fails when a revision's routed
       standard-cell area falls by less than 90% of the scan netlist's fall
       against release 2.1-160 (run r26), and ``make signoff`` runs it on
       both revisions. The release's mapper change is this case in part: its
       single gain register saves 180 flip-flops whose place the buffer
       trees and the accumulate loop's repair partly take. The release's
       layouts keep 77.5% (base) and 83.1% (shrink) of the scan netlist's
       fall, so the check fails on them, and stays in as a listed miss.
     - Run r32 (every step), run r34; the check passes on a reference 30,000
       um2 higher and fails on a missing or bad input
   * - A2
     - An include that pulls in release 2.1.1-160's would run the memory
       test power, the view comparison and the gate duty on release
       2.1-160's layouts and netlist, and judge the outline against release
       1.0's, so a shrink that could drop a row passes.
     - high
     - Taken. ``release22/release.mk`` includes no other release's file;
       its recursive rules call ``RELEASE=2.2-160``, the gate duty runs on
       ``build/v2.2-160`` with ``release22/gate_duty.txt``, and the
       utilization check holds the shrink to no further row.
     - ``make signoff``, the utilization check's lines in run r33
   * - A3
     - A ``[frozen]`` table copied from release 2.1.1-160 fails on the moved
       outline and east pins; faults aimed at release 2.1-160 catch nothing
       of this release; one duty table for both releases fails once a gated bit
       goes.
     - medium
     - Taken. ``[frozen]`` keeps ``ports`` and ``pin_order`` with its reason;
       every fault's build and command name release 2.2-160; the release has
       its own duty table.
     - The sign-off's frozen and faults checks, run r33
   * - A4
     - The scan netlist is written after the floorplan, so an outline sized
       from it is a make cycle in a clean build, and a typed figure goes
       stale after the next step.
     - medium
     - Taken. ``release22/checks/outline_size.py`` gives the scan netlist's
       area from the synthesized netlist and the scan rules before the
       floorplan; the utilization check measures the real scan netlist.
     - Runs r31 (865,166 um2 against 864,984 on release 2.1-160) and r33
   * - A5
     - CI ran past its 20-minute aim and repeated release 2.1-160's
       function run for release 2.1.1-160.
     - medium
     - Taken. CI runs release 2.2-160's function sign-off, unit benches and
       lane bench; the earlier releases' function runs, lane benches and
       unit checks run in the release run.
     - CI's time in the release notes
   * - Z1
     - The shrink missed setup by up to 1 ns on its global routes: a buffer
       that the repair put on bank 3's read data over a macro row was
       legalized 600 um away in the spine, and its rerouted wire loaded a
       ``sg13g2_buf_1`` with 0.36 pF (2.3 ns of slew, under the kit's 2.5 ns
       limit). A second repair round alone left -0.35 ns.
     - high
     - Taken. The route stage repairs again where the routes still miss, up
       to three rounds, with data slews held to 2 ns from the second round.
     - Run r32; the release's layouts met on the first round
   * - Z2
     - A flow step that let each tie cell drive up to eight pins removed 977
       tie cells, but the layout's setup repair split them again ("tie
       cells held too many pins or too much wire").
     - low
     - Not taken: the step saves nothing, and the ties stay as the layout
       tool gives them (about four pins a cell).
     - Run r32's working notes; tie area is 2.0% of each layout
   * - Z3
     - The release's mode views stand in the same folder as the build's
       corner views, so a pattern rule for ``fleurance_MODE_CORNER.lib``
       also caught ``fleurance_slow.lib`` and failed.
     - medium
     - Taken. The mode views' rules name their six targets.
     - ``make views`` of both revisions
   * - Z4
     - The routed database and GDS are named by the top make file after a
       release's include is read, so a release rule that names them by those
       variables has no such prerequisite, and a clean build could write
       views before the layout. Release 2.1.1-160's rules have this form.
     - medium
     - Taken for release 2.2-160, whose rules name the files themselves.
       Release 2.1.1-160's rules are left as released: its release run
       builds its views after the layouts that ``releases-rebuilt`` makes.
     - Run r34, a clean clone

Release 2.2.1-160
-----------------

Rows T1 to T5, H1 and H2 of this table are the cases of the tall revision's
job that were worked before the job was filed: the wire from the selections
to the farthest bank, the macros' orientation, release 2.2-160's committed
layout files, the form of the bench fault, the start of the frozen check,
and two gaps in release 2.2-160's record. Their names repeat those of
earlier tables and stand for this table alone. Runs r35 to r37 are the
release's record.

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 32 27

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - The tall core is 1,506 um wide, so the macros stand in one column
       1,780 um high. With the writer's and the drain's selection and
       the memory test's compare at the south pins, the farthest bank
       register lies about 2.5 mm from them, against 1.9 mm in the base
       revision, and the memory test compare and the crossbar miss setup
       with no register to add.
     - high
     - Taken. A fence beside the column at mid-height holds the drain's
       selection, read counters and beat issue, the writer's row selection
       and the memory test; the drain's output and skid registers stay at
       the chip bus pins. The farthest bank register lies 1.85 mm from the
       drain's selection, 1.84 mm from the memory test and 1.88 mm from the
       writer's row selection. The specification's Tall revision paths give
       the crossbar and the compare with their wires.
     - Run r35 (without the fence, 2.2 to 2.4 mm, with the drain's
       selection in the south of the logic region); run r36: crossbar
       +0.059 ns, memory test +0.094 ns at the slow corner, the drain's
       read counters 1.92 mm from their farthest bank
   * - T2
     - The macro LEF allows R90, and a rotated macro turns its Metal4
       supply pins parallel to the grid's Metal5 stripes, which then never
       join them.
     - high
     - Taken. The floorplan places the column's macros R0 or MX from the
       arrangement; the floorplan check holds every macro to R0 or MX, one
       x and a pin edge that faces a channel.
     - The floorplan check in CI (``make tall-floorplan-check``); the
       sign-off's grid check, run r36
   * - T3
     - Release 2.2-160 is to stay byte for byte with its committed hand-off
       files while its GDS, netlist and extraction leave the tree.
     - medium
     - Taken. ``release22/handoff.sha256`` holds the sums of the six files,
       equal to those of the files removed; ``make RELEASE=2.2-160
       handoff-sums`` builds them and compares; the comment on the
       ``[[rebuilt]]`` entry says so, and its pattern leaves the compressed
       files out.
     - The release run r37; a changed digest fails the target
   * - T4
     - A bench fault written as a command would be a project script that
       runs the bench, a wrapper of a sign-off check.
     - medium
     - Taken. ``sttd_mask_one_early`` is a patch with ``fails = "bench"``.
     - The sign-off's faults check, run r36
   * - T5
     - A ``[frozen]`` start in release 2.2-160's base DEF needs another
       revision's layout, so the tall revision signed off alone from a clean
       checkout fails.
     - medium
     - Taken. ``[frozen]`` starts from the tall revision's copy of release
       2.2-160's synthesized netlist, which the layout reads, and keeps
       ``ports`` alone, with its reason.
     - The sign-off's frozen check, run r36; the release run r37 signs off
       the tall revision before it builds any other layout
   * - H1
     - ``handoff/2.2-160`` committed each revision's GDS, final netlist
       and extraction, which the requirements keep out of the tree.
     - medium
     - Taken. They are removed and held by their sums (row T3); the tall
       revision builds the same three files by ``make handoff`` and holds
       them by ``release221/handoff.sha256``.
     - ``make handoff-sums`` of both releases in the release run r37
   * - H2
     - Release 2.2-160's routed-area miss was listed in the README and the
       release notes alone.
     - low
     - Taken. ``signoff/pending`` lists it for each revision with its
       figure and cause, under keys without a colon, as the project's own
       rows.
     - ``signoff/pending``; run r37 records what the release bars say
