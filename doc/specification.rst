Fleurance-DCA specification
===========================

Fleurance-DCA builds the HS-SCCH and E-AGCH transmit chips of the baseband
SoC. In every slot it serves the 48 cells of the chip in turn. For each cell it
takes one descriptor per active channel, encodes and spreads every channel,
adds the channels of the cell into the 2,560 chips of the slot on two antennas,
holds them in a slot buffer of ten SRAMs and sends them to the TX combiner,
four chips per beat. The block is built flat on IHP SG13G2 and runs
``clk_core`` at 140 MHz at the slow corner (1.08 V, 125 C).

The block is delivered twice from one scan-inserted netlist: the base
revision, and the shrink revision, whose outline loses a strip on the north
edge. What you see at the ports and through the registers is specified in
Fleurance-DCA interface, and this document does not repeat it. How the block
fits into the chip is in Fleurance-DCA integration notes. Release 2.2.1-160
lays out release 2.2-160's netlist a third time, as the tall revision, in
an outline taller than wide (see `Tall revision`_).

This document describes release 1.0. Release 1.1 changes two registers' inputs
by a metal-only ECO of each revision, with spare gates; Fleurance-DCA release
1.1 ECO plan gives the logic, and its RTL is release 1.0's with the patches in
``eco/``.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Function
   * - Descriptor intake
     - ``desc_intake``
     - Registered valid/ready on the west edge, field decode and checks
   * - Channel encoder
     - ``channel_encoder``
     - CRC-16 with the RNTI mask, rate 1/3 K = 9 code, puncturing, UE mask and
       selection of the slot's bits, with one register stage between the CRC
       and the coder
   * - Channel table
     - ``channel_table``
     - Two pages of 16 entries. One page is filled for the next cell while the
       sweep reads the other
   * - Cell sequencer
     - ``cell_sequencer``
     - Slot strobe, cell order, sweep control and its holds, error events
   * - Symbol mapper
     - ``symbol_mapper``
     - QPSK, STTD for antenna 2, OVSF chip signs with the lane rotation and
       gain, then the replicated fan-out register stage
   * - Accumulator array
     - ``accumulator_array``
     - L lanes, each with I and Q of both antennas, 16-bit accumulate with hold
   * - Slot writer
     - ``slot_writer``
     - Block buffer of L words, write counters and row selection for the ten
       banks
   * - Slot bank
     - ``slot_bank`` (ten)
     - One SRAM with its input registers and its read-data register
   * - Chip drain
     - ``chip_drain``
     - Bank reads, selection of four chips, output shift with saturation,
       registered valid/ready on the east edge
   * - Configuration registers
     - ``cfg_regs``
     - AXI4-Lite slave on ``cfg_clk``
   * - Error counters
     - ``error_counter`` (three)
     - ERR_DESC, ERR_OVERFLOW and ERR_OVERRUN in the ``clk_core`` domain
   * - Wrappers
     - ``sram_256x64``, ``clock_gate``, ``reset_sync``
     - The kit's ``RM_IHPSG13_1P_256x64_c2_bm_bist``, ``sg13g2_slgcp_1`` and
       the reset synchronizer

The parameter ``LANES`` (L) sets the number of lanes. L must divide both 128
and 2,560, so that a block of L chips never straddles a symbol at SF128 or
SF256. Of those values the block accepts 16 and 32. The cell estimate under
`Fan-out and area`_ gave about 33,000 cells at L = 32 and 24,000 at L = 16.
The first synthesis gave 34,560 and 25,628 cells (run r01), and the block is
built with L = 32, the count at which the workload takes a third of the slot.

Data flow
---------

A descriptor is taken by ``desc_intake``, checked, passed through the encoder
and written into its cell's page of the channel table. Once the cell is closed
(Fleurance-DCA interface, section Opening and closing a cell), the cell
sequencer sweeps it block by block. A block is L consecutive chips, so
a cell has 2,560/L blocks.

For each block the sweep issues one channel per cycle. The symbol mapper finds
the symbol that the block lies in, that symbol's bits on each antenna, the
block's part of the OVSF sign and the lane mask, and registers them with the
gain. The fan-out registers then give every lane four negate bits (the symbol
bit XOR the lane's OVSF sign, for I and Q of both antennas), and each lane adds
plus or minus the gain. The first channel of a block loads the accumulators and
the other channels add to them. With the block's last channel the block buffer
takes the adder outputs directly, and the writer places the words into the
banks. The drain reads four chips a cycle and sends them.

Because a cell has at most 16 channels, a sum is at most 16 × 2,047 = 32,752 in
magnitude and the 16-bit accumulators never overflow.

A cell that closes with no channel is swept as one zero token per block. The
token skips the accumulators and moves the writer on from the mapper stage. The
record of such a cell has both antennas disabled, so the drain sends zeros
whatever the banks hold.

Holds
~~~~~

Only a block's last channel, or a zero token, can wait. It is issued once all
of the following hold:

* No block event is in flight in the mapper or fan-out stage.
* The block buffer will be free in time. The writer reports this when every
  bank has at most one word of the block before left to write, or two words
  and the drain leaves that bank free in this cycle. A zero token needs at most
  one word left in every bank. One word is always written in time, because the
  drain never reads a bank at two edges in a row.
* The drain has issued block b of the cell before. The sequencer compares the
  drain's beat count with the end of block b, unless a cell parity bit shows
  that the drain has already moved on to the current cell.

The other channels go on into the accumulators, whose lane pairs keep their
values on idle cycles through their clock gates. The first item of the next
cell follows the final item of a cell with no gap.

Back-pressure
~~~~~~~~~~~~~

``chip_ready`` does not reach the sweep. It drives only the clock gate of the
drain's output register and a few control registers. The drain keeps at most
five beats under way to the output register. When the bus stops, they fit into
the two skid entries, the selection register and the read-data registers, which
hold two consecutive beats in eight different banks. The drain then stops
reading, and the writer fills the banks until the sweep waits at the third hold
condition, one cell ahead of the drain. A ring of four cell records (cell
number, output shift and antenna enables) carries each cell's settings from the
start of its sweep to the drain's selection stage.

Channel encoder
~~~~~~~~~~~~~~~

The encoder computes the whole code word from the descriptor in every slot and
keeps only the bits of the current slot. It follows 3GPP TS 25.212,
Multiplexing and channel coding (FDD), sections 4.2.1, 4.2.3, 4.6 and 4.10.
STTD follows 3GPP TS 25.211, Physical channels and mapping of transport
channels onto physical channels (FDD), section 5.3.1.1.1, and the OVSF codes
follow 3GPP TS 25.213, Spreading and modulation (FDD), section 4.3.1. The bit
order, the slot's share of each code word and the sign rule are given in
Fleurance-DCA interface, section Channel coding.

The encoder has one register stage. Stage 1 computes the CRC-16 over part 1
and part 2 (21 bits) or over the E-AGCH field (6 bits), masks it with the RNTI
and registers the coder's input word (29 bits), the RNTI (16 bits) and a
one-hot select of slot and type (6 bits), 51 flops in all. Stage 2 is
combinational and feeds the channel table. It runs one rate 1/3 coder over the
whole word (111 XOR trees of at most seven inputs), punctures and selects the
slot's 40 bits and, in slot 0 of HS-SCCH only, adds the UE mask, which is the
rate 1/2 code of the RNTI.

Release 2.0 keeps the same function in 32 flops. Part 1 leaves coder inputs
28:13 at zero, so the RNTI is registered there instead of in a register of
its own, and each part 1 UE mask constant is XORed with the coder taps on
those bits, which cancels them. The one-hot select becomes a grant bit and a
two-bit slot number, decoded after the register.

The CRC register starts from zero, the CRC is not inverted, and p16 is sent
first. The highest octal digit of each generator polynomial taps the current
input bit, eight zero tail bits follow the word, and each input bit gives its
outputs in the order G0, G1, G2. The RNTI is taken MSB first, both as the CRC
mask and as the input of the UE code. The punctured positions, counted from 1,
are those of the standard.

Slot buffer
-----------

Each bank is one ``RM_IHPSG13_1P_256x64_c2_bm_bist`` (256 words of 64 bits)
behind the ``sram_256x64`` wrapper. Chip c of the cell-slot is stored in bank
``c mod 10`` at address ``c div 10``, which fills the 256 words of every bank
exactly. One word holds one chip for both antennas, in the chip word format of
Fleurance-DCA interface, section Chip bus. The four chips of a beat therefore
lie in four different banks.

Bank schedule
~~~~~~~~~~~~~

Each bank is single-ported, so in every cycle it is either read by the drain
or written by the writer. The drain has priority, and the writer writes every
bank that the drain leaves free, each with its lowest chip first.

Each bank has a 9-bit write counter in the writer and a 9-bit read counter in
the drain. The low eight bits of each are the bank's write and read addresses.
The counters wrap on their own, because every cell writes each address from 0
to 255 exactly once, and a bank holds an unread word while its two counters
differ. The ninth bit lets the writer run up to one cell-slot ahead.

The drain reads beat p from banks ``4p mod 10`` to ``(4p + 3) mod 10``, as one
continuous stream without cell boundaries. It issues a beat when those four
banks each hold an unread word and fewer than five beats are under way. In
any k consecutive cycles it reads at most 4k consecutive chips, so no bank is
read more than ⌈4k/10⌉ times in them. A block of L consecutive chips needs at
most ⌈L/10⌉ writes in any one bank. At full rate the drain spends L/4 cycles on
a block, and this is the window that the writer has for the next one.

.. list-table::
   :header-rows: 1

   * - Over a window of L/4 cycles
     - L = 32
     - L = 16
   * - Window
     - 8 cycles
     - 4 cycles
   * - Drain reads in one bank, at most
     - 4
     - 2
   * - Free cycles in one bank, at least
     - 4
     - 2
   * - Writes of one block in one bank, at most
     - 4
     - 2

Every bank has at least as many free cycles as the block needs writes in it,
and the banks are written independently, so a block's writes always fit within
the next max(n, L/4) cycles. When n is below L/4 the second hold condition
makes the sweep wait for them.

Two ordering rules complete the schedule. The writer never overwrites chip c of
a cell before the drain has read chip c of the cell before, which the third
hold condition ensures. The drain never reads a chip before it is written. The
design has no other ordering rule.

Crossbars
~~~~~~~~~

Because L is not a multiple of ten, chip j of block b lands in bank
``(L·b + j) mod 10``. The mapper therefore rotates each full group of ten chips
by the block's bank offset, so that lane 10g + k always feeds bank k. The
rotation acts on the OVSF signs alone, before the fan-out registers, because
the symbol bits are the same for every lane of a block. The chips past the last
full group (two at L = 32, six at L = 16) keep their lanes and reach their
banks through a small selection in the writer. The writer's crossbar is thus a
selection among four words per bank at both lane counts. The drain selects
four chips out of the ten banks' read data. These are the two crossbars of the
design. They leave the south band through the spine, described under
`Floorplan`_.

Macro connections
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Macro pins
     - Connection
   * - ``A_CLK``
     - ``clk_core`` through a driver of its own, which leads the bank
       registers (see `Hold at the SRAM inputs`_)
   * - ``A_ADDR``, ``A_DIN``, ``A_MEN``, ``A_WEN``, ``A_REN``
     - The bank's input registers, which are not clock gated. ``A_MEN`` is
       the registered request ANDed with the inverse of ``scan_en``, so shift
       never writes the macro
   * - ``A_DOUT``
     - The read-data register next to the macro. Its clock gate is enabled by
       a registered read flag, so no logic sits in front of the register
   * - ``A_BM``
     - All ones
   * - ``A_DLY``
     - 1, the datasheet's setting
   * - ``A_BIST_CLK``
     - The net of ``A_CLK`` (release 2.0), so that the macro's clock is the
       same whichever port ``A_BIST_EN`` selects. Tied to 0 in releases 1.0
       and 1.1
   * - ``A_BIST_EN``, ``A_BIST_MEN``
     - The memory test's registers, ``A_BIST_MEN`` gated by the bank's
       select, both ANDed with the inverse of ``test_mode`` (release 2.0)
   * - ``A_BIST_WEN``, ``A_BIST_REN``, ``A_BIST_ADDR``, ``A_BIST_DIN``
     - The memory test's registers, broadcast to every macro (release 2.0)
   * - ``A_BIST_BM``
     - All ones (release 2.0). In releases 1.0 and 1.1 every test pin is
       tied to 0, so the test port is inactive
   * - ``VDD``, ``VDDARRAY``
     - The block's ``VDD``, joined over each macro by its Metal5 stripes (see
       `Grid`_)
   * - ``VSS``
     - The block's ``VSS``

Write-through is not used. The macros are not in the scan chains. Release 2.0
tests them with its memory test controller (see `Memory test`_).

Memory test
-----------

Release 2.0 adds ``mbist`` (instance ``memory_test``), which runs the March
C- test of Fleurance-DCA interface, section Memory test, over the ten macros
through their test ports. It runs on ``clk_core`` and is reset by the core
reset. Its registers in ``cfg_regs`` hand it START and ABORT as two-cycle
requests, as the counters' clears are handed over, and it takes the first
edge of each.

Sequencing
~~~~~~~~~~

One set of registers drives every macro: the element (0 to 5, 6 for the two
idle cycles after a pass, 7 for the end sequence), the address, a read or
write phase, the macro under test and the background. The address and the
enables are registered and go straight to the macros' test pins, so an
operation registered at edge T is performed at T + 1. ``A_BIST_MEN`` is
decoded per macro from the macro register, and the same decode selects the
bank whose read-data register loads. A pass ends in two idle cycles, in which
the last reads are compared while the macro register still holds their
macro. The next pass is then chosen from the mask (the checkerboard after
the solid background of the same macro, else the lowest selected macro above
the current one), or the end sequence starts.

Data backgrounds and address map
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The checkerboard relies on this map of the macro's 64 rows and 256 columns
of bit cells, read from the kit's netlist and layout of the macro:

.. list-table::
   :header-rows: 1

   * - Item
     - Map
   * - Row
     - Address bits 7:2, row 0 at the bottom, beside the column circuits
   * - Data bits 0 to 31
     - West of the row decoder, bit 0 at the west edge, column
       4d + 3 - A[1:0]
   * - Data bits 32 to 63
     - East of the row decoder, bit 32 beside it, column
       128 + 4(d - 32) + A[1:0]

A cell's row parity is ``A[2]`` and its column parity ``A[0]`` (inverted in
the west half), and neighbouring groups meet with opposite column parity.
So ``A[0] xor A[2]`` on every data bit is a checkerboard, and one register
drives all 64 ``A_BIST_DIN`` pins of every macro. No column inverts the
data, so a stored 1 is on the same storage node in every column.

``make sram-map`` (``checks/sram_map.py``) derives the map from the macro's
netlist (row register, row and column decoders, column multiplexers, data
bits) and from its layout (bit cell places, tied to the netlist by the
labels on the extracted metal), and stops if the two differ in any of the
16,384 cells or if the test port writes another cell than the functional
port. It then checks that the checkerboard puts opposite values in every
pair of adjacent cells: 16,128 vertical pairs, across the tap rows
included, and 16,256 horizontal ones. Only the 64 pairs that face each
other across the row decoder, 64.7 um apart, hold equal values. The
datasheet's translation table gives an inverted row order and a mirror
below bit 12, and neither is in this macro. Bits 11 and 12 sit side by side
west of the decoder, with opposite values at their common edge.

Read path and compare
~~~~~~~~~~~~~~~~~~~~~

A test read follows the functional read path. The bank's read-data register
loads when its clock gate's enable, the functional ``read_done`` or the
registered test read of the selected bank, is high. While a test runs, the
drain's selection takes its one-hot start from the controller (start
``m / 2`` for macro ``m``), so the macro lies in word ``m mod 2`` of the
selection's output. The compare takes that word, compares it with the
expected value and, at T + 3 for a read registered at T, sets FAIL, the
macro's fail bit and, for the first failure, MBIST_FAIL. The read's element,
address and valid bit reach the compare through two pipeline registers; the
macro and background come from the controller, which holds them until the
idle cycles have passed. The drain's own registers are not loaded during a
test.

Memory test timing
~~~~~~~~~~~~~~~~~~

The broadcast runs one cycle from the controller in the spine to the
farthest macro pin. The macros' test pins ask, at the slow corner, a setup
of up to 0.85 ns (``A_BIST_MEN``, ``A_BIST_WEN``) and a hold of up to
1.05 ns (``A_BIST_DIN``, ``A_BIST_BM``), as their functional pins do.
``A_BIST_EN`` has no timing check in the Liberty. It changes only with no
operation at the macro edges on either side of the change, and the clock it
selects is the same net, so its timing never matters for an operation. The
compare path runs from a read-data register through the selection and a
64-bit compare into the result registers in one cycle.

Latency and throughput
----------------------

The first beat of a cell must be accepted at most 12 + n cycles after the
cell's last descriptor, under the conditions stated in Fleurance-DCA interface,
section Latency and throughput. The pipeline counts rising edges of
``clk_core`` after the edge that accepts the last descriptor (edge 0). Channel
j of the cell's first block, from 0 to n − 1, passes each stage one edge after
channel j − 1.

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
   * - 1
     - Encoder stage 1
   * - 2
     - Channel table entry written. The sequencer takes the close and starts
       the sweep if it is free, with CTRL.shift and the antenna enables in a
       new cell record
   * - 3 to 2 + n
     - Mapper register (symbol bits, block part of the OVSF sign, lane mask,
       rotation, gain)
   * - 4 to 3 + n
     - Fan-out registers
   * - 5 to 4 + n
     - Accumulators. At the last channel the block buffer takes the adder
       outputs
   * - 5 + n
     - First words in the bank input registers
   * - 6 + n
     - SRAM write of chips 0 to 3, and the drain's read of them in the input
       registers of banks 0 to 3
   * - 7 + n
     - SRAM read of chips 0 to 3
   * - 8 + n
     - Read-data registers at the macros
   * - 9 + n
     - Drain selection register
   * - 10 + n
     - Drain output register, ``chip_valid`` high
   * - 11 + n
     - First beat accepted

This leaves one cycle of the bound. An empty cell's token skips the
accumulator edges and has the same spare cycle. No stage may be added on this
path unless that cycle pays for it, and a second added stage needs a bypass in
which the drain takes the first beat from the block buffer. `Timing budgets`_
shows that the crossbars need no repeater registers, so the spare cycle is
kept. In the RTL's unit runs the first beat was accepted at edge 11 + n for
every n from 0 to 16.

The sweep of one cell overlaps the drain of the cell before it, and the second
table page lets the next cell's descriptors arrive during the sweep. A cell of
n channels therefore takes (2,560/L) × max(n, L/4) = max((2,560/L)·n, 640)
cycles. The slot lasts 2,560 chips at 3.84 Mchip/s, which is 93,333 cycles of
``clk_core``.

.. list-table::
   :header-rows: 1

   * - 48 cells of 8 channels
     - L = 32
     - L = 16
   * - Cycles per cell
     - 640 (sweep and drain both full)
     - 1,280 (drain half busy)
   * - Nominal total, 48 cells
     - 30,720
     - 61,440
   * - Allowed, 1.012 × nominal
     - 31,088
     - 62,177
   * - Share of the slot, at most
     - one third (31,111)
     - two thirds (62,222)

The locked goal holds ``slot_cycles × lanes / 983,040`` to at most 1.012,
where 983,040 = 30,720 × 32 = 61,440 × 16, and ``slot_cycles`` to at most
93,333. At L = 32 the 1.2% leaves 368 cycles for the whole slot, about 8 per
cell, for the first cell's descriptors and latency and for the turnaround
between cells. The workload run prints ``FIGURE slot_cycles`` and
``FIGURE lanes``.

In the RTL's unit runs the workload took 30,746 cycles at L = 32, 342 under
the limit of 31,088, and 61,462 cycles at L = 16.

Timing budgets
--------------

Every path below is timed at the slow corner against the 7.1428 ns period less
0.21 ns of setup uncertainty, which leaves 6.93 ns, with the 5% early and late
derates of sign-off. Figures from the kit are taken from its Liberty files, and
the totals are estimates until the routed timing replaces them.

Fan-out and area
~~~~~~~~~~~~~~~~

IHP's cells allow a fanout of 8, clocks included, and the SDC sets that limit.
Every cycle one channel's gain and signs reach 4L adders (128 at L = 32). The
fan-out stage therefore holds 16 replicas at L = 32 (8 at L = 16), one for each
two lanes. In releases 1.0 and 1.1 a replica holds the 11-bit gain, the
11-bit antenna 2 gain (zero without STTD) and a valid bit, 23 flops. Release
2.0 keeps the gain and one STTD bit, 12 flops, and forms the antenna 2 gain
as the gain ANDed with that bit in front of the adders, and one valid
register enables every lane pair's clock gate. Each gain bit drives the four
adders of its antenna in the two lanes. Beside the replicas the stage holds four
negate bits per lane (128 flops at L = 32), each the symbol bit XOR the OVSF
sign of one adder. A negate bit steers its adder's conditional negate (eleven
XOR gates, the sign extension and the carry-in, about 17 loads), and repair
splits it with buffers. The load and capture registers are single, and repair
builds the buffer tree that takes the load select to the 2,048 accumulator
bits at L = 32.

The valid bit enables the clock gate of each lane pair, so the accumulators
keep their values on a cycle without a channel, and no hold multiplexer or
hold tree is needed.

The accumulate loop is one 16-bit add, with the negate through its carry-in,
and the load multiplexer. Clock to output of the accumulator flop, the adder,
the multiplexer and the setup come to about 3 ns against 6.93 ns. The load
select path (register, buffer tree, multiplexer select, setup) comes to about
1.8 ns.

.. list-table::
   :header-rows: 1

   * - Unit
     - Flops, estimate
     - Cells at L = 32, estimate
     - Cells at L = 32, synthesis (run r01)
   * - ``accumulator_array``
     - 2,048
     - 10,000
     - 14,519
   * - ``slot_writer``
     - 2,048
     - 5,500
     - 5,117
   * - ``slot_bank``, ten
     - 1,400
     - 1,700
     - 1,580
   * - ``chip_drain``
     - 800
     - 2,800
     - 5,409
   * - ``channel_table``
     - 1,950
     - 2,600
     - 3,738
   * - ``channel_encoder``
     - 200
     - 1,700
     - 1,432 with ``desc_intake``
   * - ``symbol_mapper``
     - 300
     - 800
     - 985
   * - ``desc_intake``, ``cell_sequencer``, ``cfg_regs``
     - 450
     - 1,500
     - 721 without ``desc_intake``
   * - Error counters and top level
     -
     -
     - 1,049
   * - Buffers for fanout 8
     -
     - 1,900
     - added in the layout
   * - Total
     - 9,200
     - 28,500
     - 34,550 (9,822 flops)

Synthesis adds inverters and small gates, so about 33,000 cells were expected.
With scan flops of 63.5 um2 (``sg13g2_sdfrbpq_1``) and other cells of about
12 um2, the 28,500 cells of the table take 0.81 mm2 and 33,000 cells take
0.87 mm2. The first floorplan used 0.81 mm2 until the scan netlist gave the
real figure. The ``scan_en`` tree (about 1,300 buffers at fanout 8), the reset
trees, the clock trees and the hold cells are added in the layout and are not
part of that figure. The routed layouts of releases 2.2-160 and 2.2.1-160 have
1,611 to 1,632 buffers and inverters in the ``scan_en`` tree, and 156 to 204
buffers in the ``clk_core`` reset tree and 19 to 22 in the ``cfg_clk`` one (run
r38, see `Resets`_).

Synthesis came out above the estimate. The kit has no full-adder cell, so each
16-bit lane component costs about 97 cells, and the drain carries a second
skid entry. The scan netlist measured 865,462 um2 of standard cells (34,556
cells, run r02), 7% over the 0.81 mm2 of the estimate, and the outline is
sized from that figure (see `Outline`_). With the clock trees, repair and hold
cells and the 612 spare cells, the routed base revision has 47,447 placed cells
of 989,478 um2 (run r10, at commit a69ec86).

SRAM read path
~~~~~~~~~~~~~~

Each macro's read data is registered next to the macro. The macro's clock to
output at the slow corner is 5.15 ns with a sharp clock and a light load, and
5.29 ns at its 64 fF limit. The budget takes the larger.

.. list-table::
   :header-rows: 1

   * - Item
     - ns
   * - Period less setup uncertainty
     - 6.93
   * - Clock to ``A_DOUT``
     - −5.29
   * - Late derate on it (5%)
     - −0.26
   * - Setup of the read-data register
     - −0.49
   * - Left for wire and skew
     - 0.89
   * - Macro clock ahead of the register (0.5 ns, early derate)
     - +0.47
   * - Slack estimate
     - 1.36

The wire from ``A_DOUT`` to its register is under 20 um, so almost all of the
slack is margin. The macro clock's lead as built is 0.14 to 0.51 ns (see
`Hold at the SRAM inputs`_), which leaves the estimate at 1.0 ns or more. The
routed base revision's worst setup slack at the slow corner, over all paths
and these included, is +0.797 ns (run r10). The layout's own path report of that run gives the
SRAM read paths +1.23 ns at the least.

Hold at the SRAM inputs
~~~~~~~~~~~~~~~~~~~~~~~

The macro's hold requirement on ``A_DIN`` is 1.05 ns at the slow corner and
0.41 ns at the fast one, for a clock slew up to 0.11 ns at ``A_CLK``. The
address and enables need less. A bank input register right next to the macro
gives far less than that, so two measures are taken. The macro's ``A_CLK`` is
made to lead the bank registers by about one gate and one buffer level (0.5 ns
at slow, 0.22 ns at fast), which helps the read path as well. The rest is one
``sg13g2_dlygate4sd3_1`` on each macro input.

.. list-table::
   :header-rows: 1

   * - Item, ns
     - Slow
     - Fast
   * - Hold requirement at ``A_DIN`` plus 0.05 ns uncertainty
     - 1.10
     - 0.46
   * - Register clock to output, early derate
     - 0.30
     - 0.14
   * - Macro clock ahead of the register, early derate
     - 0.47
     - 0.21
   * - Shortfall without delay cell
     - 0.33
     - 0.11
   * - One ``sg13g2_dlygate4sd3_1``, early derate
     - 0.55
     - 0.26
   * - Margin
     - 0.22
     - 0.15

Each macro has 75 such inputs (64 ``A_DIN``, 8 ``A_ADDR``, ``A_MEN``,
``A_WEN``, ``A_REN``), so the ten banks take about 750 delay cells
(12,250 um2). The input path keeps over 5 ns of setup slack with them.

The bank input registers have no clock gate, so the lead is made in the clock
tree stage. Each macro's clock pin gets a driver of its own (``sg13g2_buf_8``)
beside it, and the driver's input is moved up its branch a level at a time,
aiming at a lead of 0.6 ns over the mean of the bank's registers. It stops
where the branch has no free load or the edge would grow slow. In the base
revision the leads reached 0.14 to 0.51 ns at the slow corner, on the wires
that the tree stage estimates. Hold repair
then works to a margin of 0.10 ns at the macro clock pins, against 0.05 ns
elsewhere, and the ECO after routing keeps that margin. The final base
layout has 853 delay cells on the 750 macro inputs, 700 of them
``sg13g2_dlygate4sd3_1``.

In run r10 the worst hold slack of the base revision, the macro inputs
included, was +0.057 ns in both modes at the fast corner, with +0.232 ns at the
slow corner.

Crossbar paths
~~~~~~~~~~~~~~

The writer's path to the bank input registers and the drain's path from the
read-data registers each get a whole cycle for up to 1.9 mm of wire. A buffered
wire on Metal3 to Metal5 takes about 0.17 ns per 300 um at the slow corner, so
1.9 mm costs about 1.1 ns. With clock to output (0.44 ns), a ten-way
multiplexer (0.6 ns) and setup (0.49 ns), each path needs about 2.6 ns of the
6.93 ns. The crossbars therefore have no repeater registers, and the latency
table keeps its spare cycle. In the routed base revision no path is worse than
+0.797 ns at the slow corner (run r10). The layout's own path report of that
run gives the crossbars +1.10 ns at the least.

Between the clocks
~~~~~~~~~~~~~~~~~~

A path from a ``cfg_clk`` register to a ``clk_core`` register is captured at
the next ``clk_core`` edge, 7.1428 ns later. A path the other way is launched
at any ``clk_core`` edge and, in the worst case, captured at the ``cfg_clk``
edge one ``clk_core`` period later. Both directions are therefore timed as
ordinary one-period paths with the usual hold check, and neither has a
synchronizer. The ``cfg_clk`` tree is built to the same insertion as the
``clk_core`` tree, so these paths see only ordinary skew.

Ports
~~~~~

Every port is registered next to its pin, and the valid/ready ports use a skid
register so that each ready drives a few flops only. The port budgets, stated
in Fleurance-DCA integration notes, count from the mean clock arrival at the
block's registers. Port registers are therefore clocked from the same level of
the tree as the bulk of the flops.

At 160 MHz
~~~~~~~~~~

The 160 MHz grade (release 2.0-160) times the same paths against 6.25 ns
less 0.21 ns, which leaves 6.04 ns, with the same derates and port budgets
in ns. The table repeats the first-order budgets of this section at the
shorter period. They count logic and wire at their estimates, so a path
that repair left slow, or that carries hold cells, can fall far below them:
Fleurance-DCA 160 MHz speed grade timing plan gives each path class as
measured before and after.

.. list-table::
   :header-rows: 1

   * - Path
     - Needs, slow corner
     - 140 MHz
     - 160 MHz
   * - SRAM read, without the macro's lead (clock to ``A_DOUT`` 5.29 ns,
       5% derate, setup 0.49 ns)
     - 6.04 ns
     - +0.89 ns
     - 0.00 ns
   * - Accumulate loop
     - about 3 ns
     - +3.9 ns
     - +3.0 ns
   * - Crossbar, 1.9 mm
     - about 2.6 ns
     - +4.3 ns
     - +3.4 ns
   * - Port input, 3.6 ns budget (chip bus)
     - 3.6 ns outside the block
     - 3.33 ns inside
     - 2.44 ns inside
   * - Port input, 2.9 ns budget (descriptors)
     - 2.9 ns outside the block
     - 4.03 ns inside
     - 3.14 ns inside

The SRAM read path closes only with the macro's clock ahead of its
read-data registers, so the grade's clock tree stage checks that lead over
the read-data registers themselves. Where the branch walk above leaves it
under 0.3 ns, the macro's driver is fed from the clock net of the bank's
read gate, or from the first level above it with a free load, since the
read-data registers sit behind that gate. The leads as built are 0.31 to
0.91 ns (base) and 0.35 to 0.74 ns (shrink), at the slow corner on the tree
stage's estimated wires. The same lead is taken from the setup of the
macro's inputs, which keep several ns, and adds to their hold margin.

A path between the clocks is timed over one clk_core period, 6.25 ns. The
asynchronous reset inputs are bounded to half of it (3.125 ns), and the
``A_BIST_EN`` broadcast to a period less the setup uncertainty (6.04 ns).

Tall revision paths
~~~~~~~~~~~~~~~~~~~

The tall revision keeps the 160 MHz budgets above, with its own wires. Its
macro column spans 1,780 um, and the fence of `Tall revision`_ holds the
selections beside the column at mid-height. The longest wire of a crossbar
or of the memory test's compare runs from that fence to the far end of bank
0's or bank 9's registers, about 1.9 mm, the length of `Crossbar paths`_.
At 0.17 ns per 300 um of buffered wire it costs about 1.1 ns.

.. list-table::
   :header-rows: 1

   * - Path, slow corner
     - Wire
     - First-order need
     - Routed (run r36)
     - Base revision (run r33)
   * - Crossbar, writer's row selection to a bank's input register
     - 1.9 mm
     - 2.6 ns of 6.04 ns
     - +0.059 ns
     - +0.257 ns
   * - Memory test, read-data register through the drain's selection and
       the compare to the result registers
     - 1.8 mm
     - 3.9 ns of 6.04 ns, with about 1.4 ns for the 64-bit compare
     - +0.094 ns
     - +0.045 ns

The routed figures are the layout's own path report by class, and lie far
below the first-order needs because repair leaves these paths no faster
than the clock asks, as `At 160 MHz`_ explains. Without the fence the
drain's selection went to the south end of the logic region, towards the
chip bus pins, and bank 9's registers lay 2.2 to 2.4 mm from it (run r35).

Clocks and resets
-----------------

Clocks
~~~~~~

``clk_core`` and ``cfg_clk`` are both ports. ``cfg_clk`` is divided by two from
``clk_core`` at the chip top, and its rising edges coincide with every second
rising edge of ``clk_core``. The SDC creates both on their ports with one time
base (7.1428 ns and 14.2856 ns, both rising at 0), so that the paths between
them are timed as synchronous ones. In ``shift`` both are 20.0 ns, because the
chip drives both ports with the 50 MHz scan clock.

Both trees must stay within 3.0 ns of insertion at the slow corner, because the
top balances every baseband block at that figure. The clock enters at the south
centre. The longest route is to the bank registers at the far corner of the
top macro row, about 1.05 mm west and 1.2 mm north, 2.25 mm in all. The
macros' own clock pins are at most 1.9 mm away.

.. list-table::
   :header-rows: 1

   * - Part of the longest ``clk_core`` path at slow
     - ns
   * - Trunk of 2.25 mm in eight buffered segments of about 280 um
       (``sg13g2_buf_8``, about 0.17 ns each)
     - 1.36
   * - Clock gate (``sg13g2_slgcp_1``, 39 fF)
     - 0.33
   * - One buffer level under the gate
     - 0.17
   * - Leaf wire
     - 0.05
   * - Estimate
     - 1.91

This leaves about 1.1 ns under the cap. The estimate kept each gate to at
most 64 flops, so that one buffer level would serve them. As built, a gate
serves up to 264 flops (see `Scan and clock gating`_). Each gate drives the
root buffer of its branch alone, and the clock tree stage moves that buffer
beside the gate wherever the gate's own edge would be slow, so that the
gate's single-strength output drives no long wire. All 78 roots of the base revision
were moved. The ``cfg_clk`` tree (101 registers) is shorter by nature and is
lengthened at its root by buffers until both trees end together, by eight
buffers in the base revision.

.. list-table::
   :header-rows: 1

   * - Base revision, slow corner
     - ``clk_core``
     - ``cfg_clk``
   * - Clock latency, routed (run r10)
     - 1.737 ns
     - 1.607 ns
   * - Latest register, routed (run r10, clock check)
     - 1.911 ns
     - 1.668 ns
   * - Latest register, clock tree stage on estimated wires (run r10)
     - 1.853 ns
     - 1.781 ns

The same run measured a clock skew of 0.477 ns, a port skew of 0.126 ns and
a clock slew of 78 ps at the typical corner. Note that the tree stage clocks
the SRAMs up to 0.6 ns ahead of their bank registers on purpose (see `Hold at
the SRAM inputs`_). The clock tree stage
stops with an error if either tree's latest register is later than 3.0 ns.

Resets
~~~~~~

``rst_core_n`` resets the ``clk_core`` domain and ``rst_cfg_n`` the ``cfg_clk``
domain. In ``func`` each reset is asserted and released synchronously through a
``reset_sync`` of three stages in its own domain.

The three stages sample the reset port as data and have no reset of their
own, so that assertion and release both follow the clock. The third stage
gives the domain's quiesce signal. A delay line of two more flops
(``clk_core``) or five (``cfg_clk``) then gives the domain reset.

The output of the third stage lowers the domain's ready outputs first. Further
registers then delay the domain reset by one ``clk_core`` cycle or by four
``cfg_clk`` cycles, so that no port accepts a transfer that the reset loses and
a pending AXI response can still be taken. The edges, the minimum lengths and
what each reset alone does are given in Fleurance-DCA interface, section
Resets.

The domain reset is a register output. It passes the test-mode multiplexer and
reaches the asynchronous reset pins of 479 flip-flops (``clk_core``) or 108
(``cfg_clk``). The other 8,747 of the synthesized netlist's 9,334 flip-flops
have no reset. The layout builds each reset's buffer tree for fanout 8, slew
and timing, and its release is timed as a recovery check within one cycle. In
the routed layouts (run r38) the trees have these buffers, and each flip-flop
sits this many buffers from the multiplexer:

.. list-table::
   :header-rows: 1

   * - Layout
     - ``clk_core`` buffers
     - ``clk_core`` depth
     - ``cfg_clk`` buffers
     - ``cfg_clk`` depth
   * - Release 2.2-160, base
     - 156
     - 7 to 25
     - 22
     - 1 to 5
   * - Release 2.2-160, shrink
     - 169
     - 2 to 28
     - 21
     - 2 to 5
   * - Release 2.2.1-160, tall
     - 204
     - 3 to 30
     - 19
     - 2 to 4

In test mode (``test_mode`` at 1) each ``reset_sync`` is bypassed, so the reset
port drives the flops' resets directly. In ``func``, ``scan_en`` and
``test_mode`` are 0.

Scan and clock gating
---------------------

Every clock gate is a ``clock_gate`` (``sg13g2_slgcp_1``), whose scan enable
pin takes ``scan_en``, so every flop is clocked in shift. At L = 32 the block
has 78 gates in releases 1.0 and 1.1 and 79 in release 2.0, whose memory
test logs its first failure behind a gate of its own.

.. list-table::
   :header-rows: 1

   * - Gated registers
     - Gates at L = 32
     - Flops per gate
     - Enable
   * - Channel table entry
     - 32
     - 61
     - Write of that entry
   * - Accumulator lane pair
     - 16
     - 128
     - The pair's valid bit in the fan-out stage
   * - Block buffer lane pair
     - 16
     - 128
     - Capture at a block's last channel
   * - Read-data register of a bank
     - 10
     - 64
     - Registered read flag, or in release 2.0 the memory test's registered
       read of that bank
   * - Memory test first-failure log (release 2.0)
     - 1
     - 16
     - A mismatch while no failure is logged
   * - Drain selection register
     - 1
     - 256
     - Load of a beat
   * - Drain skid entry
     - 2
     - 264
     - Write into that entry
   * - Drain output register
     - 1
     - 264
     - Load from a skid entry or the selection register

All other registers, the bank input registers and the configuration
registers among them, are clocked directly. Each SRAM's enable is ANDed with
the inverse of ``scan_en``.

The block has full scan in eight chains of balanced length. With 9,822 flops,
a chain holds 1,228 at most, and one load takes 1,228 × 20 ns = 24.6 us at
50 MHz. A chain that passes from ``cfg_clk`` flops to ``clk_core`` flops, or
back, has a lockup latch at that point (``sg13g2_dllrq_1``, transparent while
the launching clock is low, reset tied off). The chains are cut from the core
in slices from west to east, and each chain takes its ``cfg_clk`` flops first,
so that it needs at most one latch.

The scan ports are declared in the RTL. Each ``scan_out`` is its chain's tail
ANDed with ``test_mode``, with the tail tied low until stitching connects it,
so the stitched netlist equals the RTL with ``test_mode`` at 0. Scan is
inserted once. The flow stitches the chains by location on the base revision's
first global placement and writes the scan netlist. Both revisions are laid out
from that netlist, and each final netlist is proved equal to it. ``scan_en``
reaches its 9,900 pins (9,822 flops and 78 gates) through its own buffer tree,
which repair builds at placement.

The stitching of the base revision gave six chains of 1,228 flops and two of
1,227 (run r02). The ``cfg_clk`` flops fell into three of them (49, 40 and 12
flops), which have one lockup latch each. Release 2.0 has 9,721 flops, the
memory test's among them, in one chain of 1,216 and seven of 1,215, with
three lockup latches (run r18).

Floorplan
---------

Outline
~~~~~~~

Utilization is the standard-cell area of the scan netlist (before the clock
tree and repair, fill excluded) over the core area less the macro area. This is
not the figure that a placer reports, which counts the macros as placed cells.
The base outline is sized for 44% with a ratio of about 1.6:1, long side
east-west:

.. code-block:: text

   A_core = A_cells / 0.44 + A_macros
   H      = sqrt(A_core / 1.6), rounded up to the 3.78 um row
   W      = 1.6 × H,            rounded to the 0.48 um site

The ten macros take 10 × 118.78 um × 784.48 um = 0.932 mm2. The first outline
was sized from the estimate of 0.81 mm2 of cells, which gave a core of about
2,107 um by 1,319 um. On that outline the scan netlist's measured area filled
46.7% of the base and 51.1% of the shrink, and the floorplan check failed on
both (run r02). The outline is therefore sized from the measured 865,462 um2.

.. list-table::
   :header-rows: 1

   * - Base revision
     - Value
   * - A_core
     - 2.899 mm2
   * - Core
     - 2,159.04 um (4,498 sites) by 1,349.46 um (357 rows), ratio 1.60
   * - Area for logic
     - 1.982 mm2
   * - Utilization
     - 43.67%
   * - Die
     - 2,179.20 um by 1,372.14 um

The die adds 10.08 um (21 sites) on the west and east and 11.34 um (3 rows) on
the south and north, so that the pins' access wires lie outside the rows. The
core and die are those of runs r02 and r03.

Shrink strip
~~~~~~~~~~~~

The shrink revision removes whole rows from the north edge, as many as the same
netlist allows at 48% or less:

.. code-block:: text

   H_min  = (A_cells / 0.48 + A_macros) / W
   rows   = floor((H - H_min) / 3.78)

With the estimate the strip came to 20.08 rows, close to a row boundary. With
the measured area, H_min is 1,266.70 um and (H − H_min)/3.78 is 21.89. The
strip is rounded down to 21 rows (79.38 um, 5.9% of the height), because 22
rows would leave 48.02%. The shrink core is 2,159.04 um by 1,270.08 um (336
rows), in a die of 2,179.20 um by 1,292.76 um, and the netlist fills 47.81% of
it (run r02).

Outline of release 2.2-160
~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.2-160 sizes both outlines by the rules above from its own, smaller
scan netlist, to give back 2% of each revision's die (at most 2,930,363 um2
for the base and 2,760,839 um2 for the shrink, against 2,990,167 and
2,817,183 um2). The scan netlist is written after the floorplan, so its area
is taken from the synthesized netlist and the layout's scan rules
(``release22/checks/outline_size.py``, run by make before the floorplan):

.. code-block:: text

   A_cells = A_synth                      standard cells of the synthesized netlist
           + sum (A_twin - A_flop)        each flip-flop's scan twin less itself, kit LEF
           + 8 x A_and2                   the AND gate at each chain's tail
           - A_scan_out_drivers           the buffers that held scan_out low
           + 8 x (A_lockup + A_tiehi)     a lockup latch and its tie for each chain

Which chains pass from ``cfg_clk`` to ``clk_core`` is known only after the
first placement, so every chain is counted a lockup latch: the figure is an
upper bound by at most 290 um2. On release 2.1-160 the rules give
865,166 um2 against the measured 864,984 um2 (three lockups, five fewer).
The utilization check measures the real scan netlist on the outline.

.. list-table::
   :header-rows: 1

   * - Release 2.2-160
     - Value
   * - A_synth, flip-flops
     - 702,340 um2, 9,334 flip-flops
   * - A_cells for the outline (scan netlist measured)
     - 838,129 um2 (837,948 um2)
   * - A_core
     - 2.837 mm2
   * - Base core
     - 2,135.04 um (4,448 sites) by 1,334.34 um (353 rows)
   * - Base die
     - 2,155.20 um by 1,357.02 um, 2,924,650 um2 (goal 2,930,363)
   * - Base utilization of the scan netlist
     - 43.71% (43 to 44%)
   * - Shrink: H_min, strip
     - 1,254.27 um; (H − H_min)/3.78 = 21.18, so 21 rows (79.38 um)
   * - Shrink core
     - 2,135.04 um by 1,254.96 um (332 rows)
   * - Shrink die
     - 2,155.20 um by 1,277.64 um, 2,753,570 um2 (goal 2,760,839)
   * - Shrink utilization of the scan netlist
     - 47.95%; with another row gone 48.17%, over the limit

With 2.6% less scan-netlist area than release 2.1-160's the base rounds to
353 rows and meets its goal; the shrink meets its goal at 3.0% less, where
the strip can stay 21 rows. Release 2.2-160's scan netlist is 3.13% smaller
(27,036 um2). The band keeps its 111 rows in both revisions, and the spine
is 2,135.04 − 2 × 784.48 = 566.08 um wide. The channels lose the rows: 41
rows each in the base (43 in release 1.0), 30 and 31 rows in the shrink (32
and 33). The fences, soft blockages, pins, grid, feed points and spare groups
(36 groups, 612 cells) follow from the outline by the floorplan's queries;
the table of regions below is release 1.0's.

South band and macro rows
~~~~~~~~~~~~~~~~~~~~~~~~~

The datapath runs west to east along a band at the south edge. From west to
east the band holds the descriptor pins and intake, the encoder, the channel
table, the mapper, the accumulator array, the slot writer and the drain, with
the chip bus pins at its east end. The band and its pins are identical in both
revisions.

The ten macros stand above the band in five rows of two. In every row one macro
is flush with the west core edge (x = 0) and one with the east core edge
(x = 1,374.56 um). Macros are placed R0 or MX and never rotated. A macro's
signal pins lie along its lower edge in R0 and its upper edge in MX. The rows,
from south to north, are R0, MX, R0, MX and R0. Row 1 faces the band, rows 2
and 3 face channel A, and rows 4 and 5 face channel B. Rows 1 and 2, and rows 3
and 4, stand back to back on their edges without pins. The kit macro's NWell
reaches its edge, so the two macros of a pair keep the 1.80 um of rule NW.b1
between them, which the row grid rounds to 4.36 um (run r03). Row 5 stands on
the row grid 2.18 um below the north core edge. Cells keep 7.56 um (two rows)
from a macro's upper and lower edges and 4.80 um (ten sites) from its sides,
which leaves the macro pins room for their access wires.

The first derivation gave the band all the height that the shrink leaves, 135
rows (510.30 um), and the channels 18 rows each, because its estimate put the
band at 83% if it were 111 rows high. As built, the band has 111 rows
(419.58 um) in both revisions and the channels take the rest. The writer's and
the drain's crossbar logic spreads up the foot of the spine, and the band
measured under 60% in both revisions (see `Placed density`_).

.. list-table::
   :header-rows: 1

   * - Region (y from the south core edge, um)
     - Base
     - Shrink
   * - South band
     - 0 to 419.58
     - 0 to 419.58
   * - Row 1, R0
     - 419.58 to 538.36
     - 419.58 to 538.36
   * - Row 2, MX
     - 542.72 to 661.50
     - 542.72 to 661.50
   * - Channel A
     - 661.50 to 824.04 (43 rows)
     - 661.50 to 782.46 (32 rows)
   * - Row 3, R0
     - 824.04 to 942.82
     - 782.46 to 901.24
   * - Row 4, MX
     - 947.18 to 1,065.96
     - 905.60 to 1,024.38
   * - Channel B
     - 1,065.96 to 1,228.50 (43 rows)
     - 1,024.38 to 1,149.12 (33 rows)
   * - Row 5, R0
     - 1,228.50 to 1,347.28
     - 1,149.12 to 1,267.90

Each bank's registers are fenced along its macro's pin edge, in eight rows
beyond the halo, row 1's in the top rows of the band and the others in the
channels. Each channel spans the full width and is faced by four macros. Soft
blockages keep placement out of the middle of each channel half, between the
fences of the facing banks, and leave it to the banks' wires and to repair
buffers.

Spine
~~~~~

The spine is the gap between the two macros of every row, 2,159.04 −
2 × 784.48 = 590.08 um wide, from the top of the band to the north edge. It
carries the crossbars from the band into both channels. At the top of the band
it is crossed by about 1,170 wires (eight banks, each with 64 data, 8 address
and an enable from the writer, 8 address and an enable from the drain, and 64
read data back), on Metal2 and Metal4, which have 2 × 590.08/0.48 = 2,458
tracks across the spine. The crossbar thus takes about half of them. The
writer's row selection and the drain's selection sit at the foot of the spine,
where the crossbars leave the band. ``cfg_regs`` sits at its north end, under
the AXI pins, and the reset synchronizers and the clock entry at the south
centre.

Placed density
~~~~~~~~~~~~~~

The placement stage reports the placed density of the band, the spine and the
channels, because the macros leave the logic narrow regions. Density is the
cell area placed in a region over the area of its rows, after global placement,
port buffering and repair. The spine runs from the top of the band to the north
core edge. The estimate was made for the shrink with a band of 135 rows.

.. list-table::
   :header-rows: 1

   * - Region
     - Estimate, shrink
     - Base (run r02)
     - Shrink (run r02)
   * - South band
     - 68%
     - 57.9%
     - 59.8%
   * - Spine
     - about 10%
     - 58.1%
     - 59.7%
   * - Channel A
     - 49%
     - 20.0%
     - 27.9%
   * - Channel B
     - 49%
     - 19.7%
     - 26.5%

The estimate kept all units but eight banks and ``cfg_regs`` in the band. The
placer spreads the writer, the drain and their crossbar logic up the foot of
the spine instead, so the band holds less than the estimate and the spine far
more. The channels hold only the fenced bank registers, their hold cells and
repair buffers.

Spare cells
~~~~~~~~~~~

Spare groups let a late fix be made in metal alone. The placement stage adds
them after global placement and after the scan chains are stitched, so they
are in no chain and take no part in the placer's spreading. Both revisions get
the same groups. Each group has the following cells, in two rows of about
33 um and 43 um.

.. list-table::
   :header-rows: 1

   * - Cells
     - Master
     - Inputs tied to
   * - Two NAND2 (``nand2_0``, ``nand2_1``)
     - ``sg13g2_nand2_2``
     - 0
   * - Two NOR2 (``nor2_0``, ``nor2_1``)
     - ``sg13g2_nor2_2``
     - 0
   * - Two inverters (``inv_0``, ``inv_1``)
     - ``sg13g2_inv_2``
     - 0
   * - One 2:1 multiplexer (``mux2_0``)
     - ``sg13g2_mux2_1``
     - 0
   * - Two buffers (``buf_0``, ``buf_1``)
     - ``sg13g2_buf_2``
     - 0
   * - Two scan flip-flops (``flop_0``, ``flop_1``)
     - ``sg13g2_sdfrbpq_1``
     - 0, except ``RESET_B`` at 1
   * - One clock gate with test enable (``gate_0``)
     - ``sg13g2_slgcp_1``
     - 0
   * - Tie cells (``tielo_0`` to ``tielo_3``, ``tiehi_0``)
     - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - At most eight inputs each, the Liberty fanout limit

Every cell is named ``spare_REGION_NN_CELL``, for example
``spare_band_05_mux2_0``, and the tie nets ``spare_REGION_NN_tieloK_net``. The
gates and tie cells are ``dont_touch``, so that repair leaves them alone. The
flip-flops and the clock gate are not, because the tree builder stops on a
``dont_touch`` register. Their clock pins are tied low, so they get no tree,
and the sign-off's clock, constrained-endpoint and structure checks accept them
(runs r08 to r10).

The groups follow the area that each region gives. The band and the spine
hold about 97% of the logic at a placed density near 58%, and the channels
hold only the bank registers at about 20% (see `Placed density`_).

.. list-table::
   :header-rows: 1

   * - Region
     - Groups
     - Placement
     - Farthest logic from a group
   * - South band
     - 16
     - A grid of 8 by 2, at a pitch of 270 um by 210 um
     - 171 um
   * - Spine
     - 8
     - A grid of 2 by 4, at a pitch of 295 um by 232 um (base)
     - 188 um
   * - Foot of the spine
     - 2
     - 20 um above the band, 60 um either side of the core's centre, beside
       the writer's and the drain's selection
     - Within the spine's grid
   * - ``cfg_regs``
     - 2
     - 60 um either side of the centre of ``cfg_regs``
     - Within the spine's grid
   * - Channel A, channel B
     - 4 each
     - Two in each half channel, at a quarter and three quarters of its width
     - 212 um
   * - Total
     - 36
     - 
     - 

The band's 16 groups take 0.9% of its cell area and the spine's 12 take 1.1%.
A group takes 288 um2 with its ties, so the 36 groups take 10,386 um2 in 612
cells, 1.2% of the scan netlist's 865,462 um2. Utilization is still the scan
netlist's standard-cell area over the core less the macros (43.67% in the base
revision and 47.81% in the shrink), and the spare cells stand beside it. The
floorplan check counts the groups in each region, checks that every group is
whole and within 100 um, and that every input of a spare cell is driven by a
tie cell.

Pins and layers
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
     - Placement
   * - West
     - 74
     - Metal3
     - Within the south band, descriptor interface
   * - East
     - 266
     - Metal3
     - Within the south band, chip bus and sideband
   * - North
     - 98
     - Metal4
     - Over the spine (x from 784.48 to 1,374.56 um), in AXI channel order
   * - South
     - 23
     - Metal4
     - Clocks, resets, test mode, scan enable and slot strobe at the centre,
       and one ``scan_in`` and ``scan_out`` pair under each eighth of the core

The west, east and south pins stay clear of the shrink strip, which begins
1,270.08 um above the south core edge, so they keep their positions and layers
in both revisions. The north pins keep their order and x positions and move
down with the north edge. Signals are routed on Metal2 to Metal5 and reach
Metal1 only at the cells' pins. A macro blocks Metal1 to Metal4, so a signal
crosses a macro row only on Metal5. No signal uses TopMetal1, and nothing uses
TopMetal2. The routed base revision has 4.16 m of signal wire and no router
violations (run r10).

Tall revision
~~~~~~~~~~~~~

Release 2.2.1-160 places release 2.2-160's synthesized netlist, unchanged,
in a third outline for a derivative chip whose slot is taller than it is
wide. The descriptors arrive from the MAC scheduler at the north and the
chip bus leaves for the TX combiner at the south, so the data flow runs from
north to south. The layout swaps and stitches its own scan chains, as the
base revision's does.

The outline follows the rule of `Outline`_ with a ratio of 1.25, height
over width, and the floorplan stops if the rounded core leaves 1.2 to 1.3:

.. code-block:: text

   A_core = A_cells / 0.44 + A_macros
   W      = sqrt(A_core / 1.25), rounded to the 0.48 um site
   H      = A_core / W,          rounded up to the 3.78 um row

.. list-table::
   :header-rows: 1

   * - Tall revision
     - Value
   * - A_cells for the outline (release 2.2-160's outline script)
     - 838,129 um2
   * - A_core
     - 2.837 mm2
   * - Core
     - 1,506.24 um (3,138 sites) by 1,886.22 um (499 rows), ratio 1.252
   * - Die
     - 1,526.40 um by 1,908.90 um, 2,913,745 um2 (goal 2,940,000)
   * - Utilization of the revision's own scan netlist
     - 43.89% (837,912 um2)

Two macros side by side need 1,568.96 um, so the ten macros stand in one
column against the east core edge, 721.76 um from the west edge. They are
placed R0 or MX and never rotated: the grid joins each macro's upright
Metal4 supply pins with east-west Metal5 stripes, which a rotated macro
would turn parallel to its pins. The column holds five back-to-back pairs,
each an R0 macro with its pins down under an MX macro with its pins up,
4.36 um apart as in the other revisions. A pin edge therefore faces either
a channel between two pairs, which two banks share, or a strip of 14 rows at
the column's south or north end. Bank 0 stands at the south and bank 9 at
the north. The four channels take the rows that the pairs and strips leave,
38, 38, 38 and 37 rows from the south.

.. list-table::
   :header-rows: 1

   * - Region (y from the south core edge, um)
     - Span
     - Faced by
   * - Strip ``channel_1``
     - 0 to 52.92
     - Bank 0
   * - Banks 0 (R0) and 1 (MX)
     - 52.92 to 294.84
     -
   * - ``channel_2``, 38 rows
     - 294.84 to 438.48
     - Banks 1 and 2
   * - Banks 2 and 3
     - 438.48 to 680.40
     -
   * - ``channel_3``, 38 rows
     - 680.40 to 824.04
     - Banks 3 and 4
   * - Banks 4 and 5
     - 824.04 to 1,065.96
     -
   * - ``channel_4``, 38 rows
     - 1,065.96 to 1,209.60
     - Banks 5 and 6
   * - Banks 6 and 7
     - 1,209.60 to 1,451.52
     -
   * - ``channel_5``, 37 rows
     - 1,451.52 to 1,591.38
     - Banks 7 and 8
   * - Banks 8 and 9
     - 1,591.38 to 1,833.30
     -
   * - Strip ``channel_6``
     - 1,833.30 to 1,886.22
     - Bank 9

West of the column the logic region runs the core's height. The channel
table, encoder and intake lie in its north third, under the descriptor
pins. The accumulators, the writer's block buffer and the mapper fill the
middle, and the drain's output registers and the chip bus skid lie at the
south, next to the chip bus pins.

Each bank's registers are fenced in eight rows beyond the halo along its
macro's pin edge, as in the other revisions, and a soft blockage keeps
placement out of the middle 68.04 um of each channel. The registers that
reach every bank stand in a fence of their own, 120 um wide and 394.39 um
high, beside the column at mid-height (x 596.96 to 716.96 um, y 745.91 to
1,140.30 um from the core's corner): the drain's selection, read counters
and beat issue, the writer's row selection, and the memory test with its
compare. Their area, 23,663 um2 in 484 registers at the floorplan, fills
half of the fence, and their logic is placed around it. Without the fence
the placer drew the drain's selection to the south end of the logic region,
and bank 9's registers lay 2.2 to 2.4 mm away (run r35). In the fence, the
routed layout's farthest bank register lies 1.85 mm from the centre of the
drain's selection, 1.84 mm from the memory test's and 1.88 mm from the
writer's row selection, within the 1.9 mm of `Crossbar paths`_, and
1.92 mm from the drain's read counters (run r36).

Two arrangements were placed and compared (run r35). Pairs that face each
other across five channels, with the column's ends flush with the core,
put the middle channel's mouth at the selection fence. The banks' wires
and the selections' fan-in then met in the same part of the logic region,
global routing found 69 edges over capacity there and setup read −1.25 ns.
The back-to-back pairs put the mouths at two fifths and three fifths of the
height and left 10 edges over capacity and +0.045 ns, so the layout uses
them.

Every bank sends 146 wires into the logic region: 64 data, 8 address and an
enable from the writer, 8 address and an enable from the drain, and 64 read
data back. The memory test's broadcast adds 76 nets that reach every macro.
A channel carries two banks, 368 wires, across its mouth on Metal3 and
Metal5, which offer 684 tracks in 143.64 um, so they take 54%. A strip
carries one bank, 222 wires in 252 tracks, and its wires may also leave
over the column on Metal5.

The clocks enter at the east edge in the mouth of ``channel_4``, the
channel nearest mid-height, beside the resets, ``slot_strobe``,
``test_mode`` and ``scan_en``. The tree's root crosses the channel, 784 um,
to the logic region, so the clock arrives later than in the base revision
(see Fleurance-DCA integration notes, section Release 2.2.1-160).

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
     - Placement
   * - North
     - 74
     - Metal4
     - Descriptors, over the logic region, 4.80 um apart
   * - South
     - 266
     - Metal4
     - Chip bus and sideband, under the logic region, 1.44 um apart
   * - West
     - 98
     - Metal3
     - AXI4-Lite at mid-height, in channel order from the south
   * - East
     - 23
     - Metal3
     - Clocks, resets, strobe, test mode and scan enable in ``channel_4``;
       chains 0 and 1 in ``channel_2``, 2 and 3 in ``channel_3``, 4 and 5 in
       ``channel_4``, 6 and 7 in ``channel_5``

The macros close the east edge outside the channels, so every east pin
stands in a channel's mouth. The scan chains are cut into slices from south
to north, and each chain starts and ends at the east edge, near its pins.
Signals use Metal2 to Metal5, as in the other revisions.


Power grid and IR drop
----------------------

Power estimate
~~~~~~~~~~~~~~

The IR check runs at the typical corner (1.20 V, 25 C) with the workload's
activity. The estimate below is for the busy part of a slot at L = 32 and
n = 8, where the writer and the drain both use four banks every cycle.

.. list-table::
   :header-rows: 1

   * - Part
     - Basis
     - mW
   * - SRAM
     - 4 reads at 49.6 pJ and 4 writes at 63.4 pJ per cycle
     - 63
   * - Clock
     - About 4,800 of the 9,200 flops clocked in a cycle at 0.036 pJ each
       (clock pin and tree share), plus gates and trunk
     - 29
   * - Logic
     - Adders at an activity of 0.3, other logic at 0.1, flop data at 0.2,
       about 13 fJ per toggle
     - 12
   * - Crossbar
     - 8 words of 64 bits a cycle on 0.3 pF each, a quarter of the bits
       rising, and half again for the repeaters
     - 12
   * - Leakage
     -
     - 1
   * - Total
     -
     - 118

At 1.20 V this is 98 mA, or 35 mA/mm2 over the core. The densest loads are the
macros, 5.3 mA each over 0.093 mm2 (57 mA/mm2). The grid is designed for a
local density of 100 mA/mm2 (1.0e-7 A/um2).

The routed base revision takes 133.7 mW at the typical corner with the
workload's activity, 111 mA at 1.20 V (run r10). The macros take 46.8 mW of it
and the clock network 15.7 mW.

At 160 MHz the budget is 143 mW at the workload. Release 2.0-160 takes
152.2 mW (base) and 152.0 mW (shrink) there (run r23). Release 2.1-160,
with clock gates on the registers that hold on most cycles, a lighter clock
tree and a repair that gives spare slack back, takes 140.3 mW and 140.6 mW,
of which the macros take 52.5 mW and the clock network 14.3 mW (base, run
r26). Fleurance-DCA 160 MHz power recovery plan gives the breakdown.

Grid
~~~~

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Straps
     - Where
   * - Metal1
     - east-west
     - The cells' 0.44 um rails, VDD and VSS alternating every 3.78 um
     - Every row
   * - Metal5
     - east-west
     - Four VDD and four VSS stripes of 1.80 um per macro. The VDD stripes are
       centred 6.00, 36.24, 66.48 and 96.72 um above the macro's lower edge,
       and each VSS stripe 7.56 um above its VDD stripe
     - Over the macros only
   * - TopMetal1
     - north-south
     - Straps of 2.48 um, 28 per net at a pitch of 77.52 um, VDD and VSS
       alternating 38.76 um apart. The first VDD strap is centred 19.38 um and
       the first VSS strap 58.14 um from the west core edge
     - The whole core

Each macro's Metal5 stripes cross all its Metal4 supply pins, both the ``VDD``
stripes of the periphery and the ``VDDARRAY`` stripes over the array, which
begin 45.47 um from the pin edge. The stripes thus join ``VDDARRAY`` to ``VDD``
at every macro, and they meet the TopMetal1 straps above them. Metal5 carries
supply only over the macros. A Metal5 strap over the cell rows runs along a
rail and shadows the rail's via stacks to TopMetal1, which left whole rows
unfed and stopped the grid generation, and it would take tracks from the
crossbars. Each rail is tied to every TopMetal1 strap of its net by a via
stack of six cuts on each of Via1 to Via4 (20 Ω a cut in the kit's technology
LEF) and two on TopVia1 (4 Ω), 15.3 Ω in all. The TopMetal1 straps are the
block's supply pins. Their 2.48 um is the width that two TopVia1 cuts need
across, with the 0.61 um enclosure on each side.

Drop
~~~~

The block is fed only where the chip's TopMetal2 straps cross its TopMetal1
straps. The analysis assumes TopMetal2 straps every 150 um on each net, as
stated in Fleurance-DCA integration notes. The limit is 3% of 1.20 V, 36 mV on
each rail. The block keeps half of it, 18 mV, because the chip's grid and bumps
add their own drop.

The grid stage sizes the straps from three terms, each held to a third of that
share: the Metal1 rail between two straps of its net, the via stack at a
crossing, and the TopMetal1 strap between two TopMetal2 feeds. With the
stage's own current estimate (184.8 mW, every register clocked), the rails
allow a pitch of 278 um and the stacks far more. The grid analysis of the
placed block, however, read 2.4% on VSS at a pitch of 155 um, about twenty
times the rail formula, and 0.7% at half that pitch. The pitch is therefore
capped at a tenth of a macro's width and rounded down to the TopMetal1 track,
which gives 77.52 um. The TopMetal1 term needs a strap of only 0.04 um at that
pitch, so the straps keep the 2.48 um that the via cuts need. The three terms
then come to 0.59 mV.

Fed at those points, the sign-off's static analysis of run r10 found a worst
drop of 0.12% (1.45 mV) in the base revision and 0.13% (1.58 mV) in the
shrink, well inside the block's share.
