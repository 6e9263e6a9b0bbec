Fleurance-DCA interface
=======================

Fleurance-DCA takes one descriptor per active channel of a cell from the MAC
scheduler, encodes and spreads the HS-SCCH and E-AGCH channels of that cell,
adds them into the 2,560 chips of one slot on two antennas and sends the chips
to the TX combiner, four chips per beat. This document gives everything that is
seen at the ports and through the registers. You can verify the block from it
alone. The internal structure is in the specification.

Ports
-----

Every port is registered next to its pin. Valid/ready ports follow the AXI
handshake rule: a transfer takes place at a rising edge where valid and ready
are both high, and valid, once high, holds with its data until that edge.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk_core``
     - in
     - 1
     -
     - Core clock, 140 MHz (7.1428 ns), or 160 MHz (6.25 ns) in the 160 MHz
       grade
   * - ``cfg_clk``
     - in
     - 1
     -
     - Register clock, 70 MHz (80 MHz in the 160 MHz grade), divided by two
       from ``clk_core`` at the chip top
   * - ``rst_core_n``
     - in
     - 1
     - asynchronous
     - Reset of the ``clk_core`` domain, active low
   * - ``rst_cfg_n``
     - in
     - 1
     - asynchronous
     - Reset of the ``cfg_clk`` domain, active low
   * - ``desc_valid``, ``desc_data``, ``desc_ready``
     - in, in, out
     - 1, 72, 1
     - clk_core
     - Descriptor intake from the MAC scheduler
   * - ``slot_strobe``
     - in
     - 1
     - clk_core
     - One-cycle pulse from the frame timer at the start of every slot
   * - ``chip_valid``, ``chip_data``, ``chip_cell``, ``chip_first``, ``chip_last``
     - out
     - 1, 256, 6, 1, 1
     - clk_core
     - Chip bus to the TX combiner
   * - ``chip_ready``
     - in
     - 1
     - clk_core
     - Chip bus back-pressure
   * - ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_awaddr``
     - in, out, in
     - 1, 1, 8
     - cfg_clk
     - AXI4-Lite write address
   * - ``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_wdata``, ``s_axi_wstrb``
     - in, out, in, in
     - 1, 1, 32, 4
     - cfg_clk
     - AXI4-Lite write data
   * - ``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_bresp``
     - out, in, out
     - 1, 1, 2
     - cfg_clk
     - AXI4-Lite write response
   * - ``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_araddr``
     - in, out, in
     - 1, 1, 8
     - cfg_clk
     - AXI4-Lite read address
   * - ``s_axi_rvalid``, ``s_axi_rready``, ``s_axi_rdata``, ``s_axi_rresp``
     - out, in, out, out
     - 1, 1, 32, 2
     - cfg_clk
     - AXI4-Lite read data
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     -
     - Scan shift enable and test mode, both 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     -
     - Eight scan chains. ``scan_out`` is 0 while ``test_mode`` is 0

Clocks
------

The rising edges of ``cfg_clk`` coincide with every second rising edge of
``clk_core``. The two clocks are therefore timed together as synchronous
clocks, and no signal between them has a synchronizer. In scan shift both clock
ports carry the 50 MHz scan clock.

Count the ``clk_core`` edges from the one that coincides with the ``cfg_clk``
edge at which a write handshake completes (edge 0). The register holds the new
value from edge 0 on, and the core first acts on it at edge 1: a rule that
samples the register at edge 0 still sees the old value, and every rule that
samples it at edge 1 or later sees the new one. The same holds for a register
returned to its reset value by ``rst_cfg_n``, counted from the ``cfg_clk`` edge
at which the registers are reset. Because the register drives the core
directly, this is the only outcome. With a two-flop synchronizer between
asynchronous clocks the core would act at edge N or N + 1, but the block has
neither.

Resets
------

Each reset is asserted and released synchronously to its own clock, through
three synchronizer stages. The domain's ready outputs fall before its registers
are reset, so that no port accepts a transfer while the logic behind it is in
reset. In test mode the synchronizers are bypassed and the reset ports drive
the registers' resets directly.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Ready outputs low
     - Registers reset
   * - ``rst_core_n``
     - 4 ``clk_core`` cycles
     - ``desc_ready`` from the 4th ``clk_core`` edge that samples the reset low
     - from the 5th edge
   * - ``rst_cfg_n``
     - 4 ``cfg_clk`` cycles
     - ``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready`` from the 4th
       ``cfg_clk`` edge that samples the reset low
     - from the 8th edge

The registers leave reset at the same count of edges after the reset is first
sampled high, and the readies rise again one cycle later at the earliest.
Between the edge at which the readies fall and the edge at which the registers
are reset, the domain goes on working: the drain still sends beats, and a write
or read response that is already due is still given.

A ``clk_core`` reset alone discards every descriptor that has been accepted and
every cell that is not fully sent, and clears the error counters. A cell whose
first beat has been sent ends without its ``chip_last`` beat, because
``chip_valid`` falls when the registers are reset. The configuration
registers keep their values. After the reset the core is stopped, and it starts
again at the next slot strobe, as described under `Stopping and starting`_.

A ``cfg_clk`` reset alone returns every register to its reset value. The error
counters, which live in the ``clk_core`` domain, keep their values. Because
CTRL.enable resets to 0, the core then stops at the next cell boundary. A write
or read whose address was accepted before the readies fell receives its
response, provided that the master accepts the response within three
``cfg_clk`` cycles of ``bvalid`` or ``rvalid`` rising. A response still waiting
when the registers are reset is withdrawn.

Descriptors
-----------

The scheduler sends one descriptor per active channel of a cell, all
descriptors of one cell together, and the last one with the last bit set. Cells
are processed in the order in which they arrive. A slot's descriptors may be
offered only after that slot's strobe.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 71:70
     - Type: 0 HS-SCCH, 1 E-AGCH, 2 empty cell, 3 reserved
   * - 69
     - Last descriptor of the cell
   * - 68:63
     - Cell, 0 to 47
   * - 62:61
     - Slot of the subframe, 0 to 2
   * - 60
     - STTD on antenna 2. When 0, antenna 2 carries nothing of this channel
   * - 59:52
     - OVSF code number. HS-SCCH uses SF128 and needs a code below 128. E-AGCH
       uses SF256
   * - 51:41
     - Gain, unsigned
   * - 40:25
     - H-RNTI (HS-SCCH) or E-RNTI (E-AGCH)
   * - 24:0
     - HS-SCCH: part 1 in 24:17, part 2 in 16:4. E-AGCH: 24:19. The other bits
       are reserved and ignored

HS-SCCH part 1 is the channelization code set (bits 24:18, first bit of the
field in bit 24) and the modulation scheme (bit 17). Part 2 is the transport
block size (16:11), the HARQ process (10:8), the redundancy version (7:5) and
the new data indicator (4). E-AGCH carries the absolute grant value (24:20) and
the grant scope (19). In every field the most significant bit is sent first.

Opening and closing a cell
~~~~~~~~~~~~~~~~~~~~~~~~~~

A descriptor opens its cell when no cell is open. A cell is closed by:

* a descriptor of that cell with the last bit set, even when that descriptor
  itself is dropped,
* a descriptor for another cell, which is counted in ERR_DESC and then opens
  its own cell,
* the slot strobe.

After the slot strobe has closed an open cell, the remaining descriptors of
that cell are dropped and counted in ERR_DESC, up to and including the next one
with the last bit set. A descriptor that opens another cell ends this and is
taken normally. A descriptor that opens no cell, and a later strobe, do not. A
descriptor accepted at the same ``clk_core`` edge at which ``slot_strobe`` is
sampled high belongs to the new slot: the strobe acts first.

Each cell is sent once, with the channels it has when it closes. A cell that
closes with no channel, for example one whose only descriptor is of the empty
type, is sent as 640 beats of zeros.

Checks
~~~~~~

.. list-table::
   :header-rows: 1

   * - Descriptor
     - Outcome
   * - Any descriptor taken while the core is stopped
     - Dropped and counted in ERR_DESC, whatever its fields. Neither opens
       nor closes a cell. Release 1.0 dropped it without a count
   * - Cell 48 to 63
     - Dropped and counted in ERR_DESC. Neither opens nor closes a cell
   * - Cell disabled in CELL_ENABLE
     - Dropped, not counted. Neither opens nor closes a cell, and the cell
       sends no beats
   * - Reserved type, slot 3, or HS-SCCH with a code of 128 or more
     - Dropped and counted in ERR_DESC. Opens and closes its cell as a valid
       one would
   * - Empty type
     - Adds no channel. Opens and closes its cell as a valid one would
   * - The 17th or later channel of a cell
     - Dropped and counted in ERR_OVERFLOW. Closes the cell if its last bit is
       set

CELL_ENABLE is sampled when the descriptor is taken from the intake register.
A descriptor accepted at edge A is taken at edge A + 1 unless the intake is
held, so a CELL_ENABLE write completed at edge A or earlier applies to it and a
later one does not. A descriptor is counted at most once, in the first counter
that the table names for it, and the count is seen one edge after the take.

The intake holds two accepted descriptors at most. Outside reset,
``desc_ready`` is high at an edge exactly when no more than one accepted
descriptor is still waiting to be taken, so a descriptor is always taken before
the edge at which the second descriptor after it is accepted.

The intake holds a descriptor for these edges:

.. list-table::
   :header-rows: 1

   * - Case
     - Take edge
   * - Intake free
     - The edge after acceptance
   * - A descriptor for another cell while a cell is open
     - One edge later, because the open cell is closed first
   * - A slot strobe that closes a cell, or meets a stopped core
     - One edge later for the next descriptor
   * - A descriptor that opens a cell while two closed cells hold both channel
       table pages (one swept, one waiting)
     - Two edges after the final item of the sweep, when that page is free

Stopping and starting
~~~~~~~~~~~~~~~~~~~~~

The core runs while it is active. It becomes active at a slot strobe while
CTRL.enable is 1, and it stops when CTRL.enable is 0 or after a ``clk_core``
reset. When it stops, the cell being swept is finished and sent, and the open
cell and any closed cell waiting to be swept are discarded. Strobes that wait
in the intake stay in place, and strobes that no descriptor separates act as
one. The dropping of the remaining descriptors of a cell that a strobe closed
ends as well. While it is stopped, descriptors are accepted, dropped and
counted in ERR_DESC, so that the scheduler is never blocked and can see what it
sent in vain. Cells from before the stop are therefore never sent later.

The edges are exact. For a strobe sampled at edge P, the core is active after
edge P + 1 if CTRL.enable holds 1 after edge P, that is, if it was written to 1
at edge P or earlier and not written to 0 at edge P. For a write of
CTRL.enable to 0 at edge E, the core is no longer active after edge E + 1:

* A cell whose sweep starts at edge E + 1 or earlier is sent whole.
* A cell whose sweep would start at edge E + 2 or later is discarded, and so is
  a cell that closes at edge E + 1.
* A descriptor taken at edge E + 1 or earlier is handled and counted as usual.
  One taken at edge E + 2 or later is dropped and counted once in ERR_DESC.
* The cell still open at edge E + 2 is discarded.

A descriptor is counted as stopped when the core is not active before its
take edge. The ``slot_strobe`` port is registered, so the intake sees a strobe
sampled at edge P at edge P + 1, and takes no descriptor at that edge while the
core is stopped:

* A strobe at P that starts the core. A descriptor taken at edge P or earlier
  is dropped and counted. None is taken at edge P + 1, except a descriptor
  accepted before edge P that still waits, which is taken then, dropped and
  counted. From edge P + 2 on, descriptors are handled as usual, so one
  accepted at edge P, which belongs to the new slot, is taken at P + 2 and
  handled as usual.
* A strobe at P while the core stays stopped. None is taken at edge P + 1, or
  at the later edge at which the strobe is placed behind descriptors accepted
  before it. The waiting descriptor is taken one edge later, dropped and
  counted.
* A descriptor that was counted for closing another cell (see `Opening and
  closing a cell`_) is not counted again if the core stops before its take.

Release 1.0 dropped every descriptor taken while the core was stopped without
a count, at the same edges. The count is seen one edge after the take, like
every ERR_DESC count, and the counter's width, saturation and clear rule are
those of every error counter.

A cell's sweep starts at the edge after the edge that closes it (two edges
after its last descriptor is accepted, when nothing holds the intake). When
another cell's sweep is running, it starts instead at the edge of that sweep's
final item. CTRL.shift and the antenna enables are sampled at the sweep start,
so a cell takes the values of writes completed at least one edge before it.

Channel coding
--------------

Every descriptor is encoded afresh in every slot, and only the slot's bits are
kept. The coding follows 3GPP TS 25.212, Multiplexing and channel coding (FDD).

* HS-SCCH type 1 (section 4.6). Part 1 (8 bits) is coded by the rate 1/3, K = 9
  convolutional code of section 4.2.3 with 8 tail bits, giving 48 bits, and
  punctured to 40. It is then masked with the UE-specific sequence: the 16-bit
  H-RNTI coded by the rate 1/2, K = 9 code to 48 bits and punctured to 40.
  Part 2 (13 bits) gets the CRC-16 of section 4.2.1, computed over part 1
  followed by part 2 and masked with the H-RNTI. The 29 bits are coded by the
  rate 1/3 code to 111 bits and punctured to 80.
* E-AGCH (section 4.10). The 6 bits get the CRC-16, masked with the E-RNTI.
  The 22 bits are coded by the rate 1/3 code to 90 bits and punctured to 60.

.. list-table::
   :header-rows: 1

   * - Channel
     - Slot 0
     - Slot 1
     - Slot 2
     - Spreading factor
   * - HS-SCCH
     - part 1, bits 0 to 39
     - part 2, bits 0 to 39
     - part 2, bits 40 to 79
     - 128
   * - E-AGCH
     - bits 0 to 19
     - bits 20 to 39
     - bits 40 to 59
     - 256

Bit 0 is the first bit transmitted. Symbol s of the slot carries bit 2s on I
and bit 2s + 1 on Q, so a slot has 20 symbols at SF128 and 10 at SF256.

Spreading and gain
~~~~~~~~~~~~~~~~~~

Antenna 1 carries the symbols as coded. Antenna 2 carries the STTD encoding of
TS 25.211 section 5.3.1.1.1 when the descriptor's STTD bit is 1, and nothing of
this channel otherwise. STTD works on pairs of symbols (2m, 2m + 1) of the slot:
where antenna 1 sends bits b0 b1 b2 b3, antenna 2 sends the inverse of b2, b3,
b0 and the inverse of b1.

Chip i of the symbol, 0 to SF - 1, has the OVSF sign
``parity(i AND bitreverse(k))`` over log2(SF) bits, where k is the code number
(TS 25.213 section 4.3.1). The chip of a channel is ``+gain`` where the symbol's
bit XOR the OVSF sign is 0, and ``-gain`` where it is 1, on I and on Q alike.
Chip c of the slot lies in symbol ``c div SF`` at chip ``c mod SF``.

The sum of all channels of a cell is kept in 16 bits per antenna and component.
With at most 16 channels and a gain of at most 2,047 it never overflows.

Chip bus
--------

A cell is sent as 640 beats in chip order. Beat p carries chips 4p to 4p + 3:
chip 4p + q lies in ``chip_data[64q+63:64q]``, as one 64-bit chip word.

.. list-table::
   :header-rows: 1

   * - Chip word bits
     - Content
   * - 15:0
     - Antenna 1, I
   * - 31:16
     - Antenna 1, Q
   * - 47:32
     - Antenna 2, I
   * - 63:48
     - Antenna 2, Q

Each component is the cell's 16-bit sum shifted left by CTRL.shift (0 to 7),
saturated to -32,768 and 32,767, in two's complement. An antenna that is
disabled in CTRL sends zeros. ``chip_cell`` carries the cell number on every
beat, ``chip_first`` is 1 on beat 0 and ``chip_last`` on beat 639. CTRL.shift
and the antenna enables are taken when the cell's sweep starts, so a cell never
mixes two settings.

Latency and throughput
~~~~~~~~~~~~~~~~~~~~~~

When the drain is idle, no earlier cell is waiting and ``chip_ready`` is high,
a cell of n channels has its first beat accepted at most 12 + n cycles after
its last descriptor is accepted.

With L lanes (LANES, read from ID), a cell of n channels takes
``max((2,560 / L) * n, 640)`` cycles, and cells follow one another with no more
than a few cycles between them. At L = 32, 48 cells of 8 channels after a slot
strobe are sent within 1.012 times 48 * 640 = 30,720 cycles, counted from the
strobe to the last beat. At L = 16 the same ratio applies to 61,440 cycles.

Registers
---------

The registers are reached over AXI4-Lite on ``cfg_clk``. Address bits 1:0 are
ignored. A write is accepted when ``s_axi_awvalid`` and ``s_axi_wvalid`` are
both high, at one edge for both channels, and its response follows one cycle
later. ``s_axi_awready`` and ``s_axi_wready`` rise for one cycle after an edge
at which both valids are high and no write response waits, so a write is
accepted one ``cfg_clk`` cycle after both valids are first high together.
``s_axi_arready`` is high whenever no read response waits. A read's data
follows one cycle after its address is accepted. Until its response is taken,
no further access of the same kind is accepted. Every response is OKAY.
Unmapped addresses read 0 and ignore writes. Bits that the table does not name
read 0 and ignore writes. Byte strobes apply to CTRL, CELL_ENABLE and
MBIST_CTRL. The table gives release 2.0's register map. Releases 1.0 and 1.1
have no memory test registers, and their ID differs as the table says.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x00
     - ID
     - R
     - 0x0002_00LL
     - Bits 7:0 hold LANES, bits 15:8 the metal revision and bits 31:16 the
       base-layer release: 0x0001_00LL in release 1.0, 0x0001_01LL in
       release 1.1 and 0x0002_00LL in release 2.0
   * - 0x04
     - CTRL
     - RW
     - 0x0000_0006
     - 0 enable, 1 antenna 1 enable, 2 antenna 2 enable, 6:4 output shift
   * - 0x08
     - CELL_ENABLE0
     - RW
     - 0xFFFF_FFFF
     - Cells 0 to 31, one bit each
   * - 0x0C
     - CELL_ENABLE1
     - RW
     - 0x0000_FFFF
     - Cells 32 to 47 in bits 15:0
   * - 0x10
     - STATUS
     - R
     - 0
     - 0 active, 1 busy (a cell open, waiting, being swept or being sent)
   * - 0x14
     - ERR_DESC
     - R, write clears
     - 0
     - Bad and dropped descriptors, and descriptors taken while the core is
       stopped, 16 bits, saturating
   * - 0x18
     - ERR_OVERFLOW
     - R, write clears
     - 0
     - Channels beyond the 16th of a cell, 16 bits, saturating
   * - 0x1C
     - ERR_OVERRUN
     - R, write clears
     - 0
     - Slot strobes that arrive while the core is active and busy, 16 bits,
       saturating
   * - 0x20
     - MBIST_CTRL
     - RW
     - 0x03FF_0030
     - 0 START (write 1 to start a memory test, reads 0), 1 ABORT (write 1
       to abort it, reads 0), 4 solid background, 5 checkerboard background,
       25:16 macro mask, one bit per slot-buffer macro
   * - 0x24
     - MBIST_STATUS
     - R
     - 0
     - 0 BUSY, 1 DONE, 2 FAIL, 3 ABORTED, 4 REFUSED, 25:16 one fail bit per
       macro
   * - 0x28
     - MBIST_FAIL
     - R
     - 0
     - The first failure: 7:0 address, 11:8 macro, 14:12 march element,
       15 background (0 solid, 1 checkerboard)

The error counters live in the ``clk_core`` domain and increment by at most one
per cycle. A write to a counter clears it at the first ``clk_core`` edge after
the ``cfg_clk`` edge that accepts the write. An error counted at that same edge
leaves the counter at 1. A counter holds at 0xFFFF. A read accepted at edge R
returns the value that the counter holds after ``clk_core`` edge R - 1. A
STATUS read accepted at edge R returns bit 0 as after ``clk_core`` edge R - 1
and bit 1 as after edge R - 2, and a cell counts as being sent up to the edge
after its last beat.

Memory test
-----------

Release 2.0 tests the ten SRAMs of the slot buffer through their test ports
with a March C- test, at ``clk_core`` speed. Software or a tester runs it
through the registers while the core is stopped, and no port is involved.
The macros are numbered as the slot buffer's banks, 0 to 9.

To run a test:

1. Stop the core (write CTRL.enable to 0) and wait until STATUS reads 0, so
   that the core is not active and no cell is on its way.
2. Write MBIST_CTRL with START set, the macro mask and the backgrounds. The
   reset value with START set, 0x03FF_0031, tests every macro with both
   backgrounds.
3. Poll MBIST_STATUS until BUSY is 0. DONE is then 1.
4. If FAIL is 0, every selected macro passed. Otherwise the fail bits name
   every macro that failed, and MBIST_FAIL gives the first failure.
5. Start the core as usual. The test leaves the slot buffer's contents
   undefined, and the core writes every word before it reads it.

Algorithm
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Element
     - Address order
     - Operations on each word
   * - 0
     - up
     - write 0
   * - 1
     - up
     - read 0, write 1
   * - 2
     - up
     - read 1, write 0
   * - 3
     - down
     - read 0, write 1
   * - 4
     - down
     - read 1, write 0
   * - 5
     - up
     - read 0

Here 0 is the background and 1 its complement. One operation is performed
in every cycle, so one pass, over one macro with one background, takes 2,560
cycles. The selected macros are tested in ascending order, each with the
solid background and then the checkerboard, as selected. Every failing read
sets its macro's fail bit, and the test always runs to its end.

The solid background is 0 on every bit. The checkerboard gives every bit of
the word at address A the value ``A[0] xor A[2]``, which puts opposite
values in any two adjacent bit cells under the macro's address map: rows are
address bits 7:2, each data bit has four columns chosen by address bits
1:0, bits 0 to 31 lie west of the row decoder and bits 32 to 63 east of it,
and the west sub-array's columns are mirrored.

Timing
~~~~~~

For a write of MBIST_CTRL accepted at ``cfg_clk`` edge W, the test sees
START or ABORT at ``clk_core`` edge W + 1, which is called S or B below.

.. list-table::
   :header-rows: 1

   * - Event
     - Edges
   * - Start accepted at S
     - BUSY reads 1 after S, and DONE, FAIL, ABORTED, REFUSED and the fail
       bits are cleared. The macros enter test mode after S, and the first
       operation is performed at S + 2
   * - Pass p, counted from 0
     - Operations performed at S + 2 + 2,562p to S + 2,561 + 2,562p, then
       two cycles without one
   * - End after P passes
     - The macros leave test mode after X + 1, and BUSY falls with DONE set
       after X + 3, where X = S + 1 + 2,562P
   * - Abort seen at B
     - No operation from B + 1 on. The macros leave test mode after B + 1,
       and BUSY falls with DONE and ABORTED set after B + 3
   * - A failing read performed at edge E
     - FAIL, its fail bit and, for the first failure, MBIST_FAIL are set
       after E + 2

A default test (10 macros, both backgrounds, 20 passes) takes 51,244 cycles
from S to the edge at which BUSY falls, 0.366 ms at 140 MHz and 0.320 ms at
160 MHz. In general it
takes 2,562P + 4 cycles.

A START is refused, and only REFUSED is set, if the core is active (STATUS
bit 0), a cell is on its way (STATUS bit 1), a test is running (BUSY, up to
and including edge X + 3 of its end), the mask is 0 or no background is
selected. A write with both START and ABORT set aborts a running test, and
neither starts a test nor is refused. An ABORT with no test running, or seen
at edge X + 1 or later, does nothing. One seen at X, where no operation is
left, sets ABORTED, and BUSY still falls after X + 3. While BUSY is 1, writes to the mask and
background bits are ignored. MBIST_FAIL is not cleared by a start. It keeps
the first failure of the last test that failed, so it is valid only while
FAIL is 1. MBIST_STATUS and MBIST_FAIL are read as the
error counters are: a read accepted at edge R returns their value after
``clk_core`` edge R - 1.

From an accepted start until BUSY falls, the core ignores the slot strobe,
whatever CTRL.enable holds. A strobe sampled at edge P reaches the core at
edge P + 1. It is ignored if BUSY reads 1 before that edge, or if a start is
accepted at that edge, so a start and a strobe that meet give a test and a
stopped core. An ignored strobe has no effect at all, and descriptors taken
during a test are dropped and counted in ERR_DESC as for any stopped core.
CTRL writes are taken as usual. If CTRL.enable is 1 when BUSY falls, the
next strobe that reaches the core starts it.

A ``clk_core`` reset ends a test at once and clears its results. A START or
ABORT seen while the ``clk_core`` registers are in reset is lost: no test
starts and nothing is refused. A ``cfg_clk`` reset aborts it. Let R be the
``clk_core`` edge of the ``cfg_clk`` edge at which the readies fall. The reset
acts as an ABORT seen at R and at every later edge until the registers leave
reset: no operation is registered from R on, BUSY falls after R + 3 with DONE
and ABORTED set, and a START seen from R on is refused. A START seen at R - 1
is accepted and aborted at R, before any operation. The registers are reset
four ``cfg_clk`` edges after R, and the results, which live in the ``clk_core``
domain, are kept.

What the test finds
~~~~~~~~~~~~~~~~~~~

March C- finds every stuck-at fault, transition fault, address decoder fault
and unlinked coupling fault between two cells (inversion, idempotent and
state coupling) in the array, and the checkerboard adds the coupling faults
between physically adjacent cells of one word. Run both backgrounds (the
default) to screen address decoder faults: an address that reaches no word
and leaves the macro's output at its last value passes the solid background
alone at every word but the first and the last. The read data is checked
through each bank's read-data register and the drain's selection, so these
are tested too. The test does not cover data retention, linked or
pattern-sensitive faults, faults that show only above ``clk_core`` speed, or
the macros' functional input path ahead of their internal port select, which
only functional traffic exercises.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Counter clear and an increment at the clearing edge
     - The counter reads 1
   * - Counter clear and an increment at the next edge
     - The counter reads 1
   * - AXI read and write accepted at one edge
     - Both are served. The read returns the value from before the write
   * - CTRL or CELL_ENABLE written while a cell is swept
     - The cell keeps the shift and antenna enables of its start. A new
       CELL_ENABLE applies to descriptors taken at the edge after the write
       or later
   * - CTRL.enable cleared during a sweep
     - The cell being swept is finished and sent. The rest is discarded, as
       counted under `Stopping and starting`_
   * - Slot strobe while the core is active and busy
     - Sampled at edge P, the strobe is counted in ERR_OVERRUN if a cell is
       open, closed or being swept after edge P, or if a cell's last beat is
       accepted at edge P or later. The count is seen after edge P + 2
   * - Slot strobe during a sweep
     - The sweep goes on. An open cell is closed, and ERR_OVERRUN counts the
       strobe
   * - Slot strobe and a descriptor at one edge
     - The strobe acts first, and the descriptor belongs to the new slot
   * - ``chip_ready`` low at a cell boundary
     - The last beat waits with ``chip_last`` set, and the next cell's first
       beat follows it
   * - Both resets together
     - Each domain behaves as after its own reset

What the testbench accepts
--------------------------

The testbench sees only the ports, so it checks the rules above exactly
wherever the ports fix the edges involved. The sweep start of a cell that
waits behind another cell's sweep, and the take edge of a descriptor that
waits for a channel table page, are not seen at any port. For them the
testbench keeps bounds:

.. list-table::
   :header-rows: 1

   * - Event
     - Earliest edge
     - Latest edge
   * - Sweep start
     - The edge after the close, and the earliest final item of the last sweep
       before that surely ran. A cell that met a stop counts as swept only
       once its first beat is seen
     - The edge after the close, or the last beat of the cell before less 9
   * - Final item of a sweep of n channels, B = 2,560/L blocks
     - Start + n + (B − 1) × max(n, 3), or start + 1 + 2(B − 1) for an empty
       cell
     - Last beat of the cell less 9
   * - Take of a descriptor that waits for a page
     - Two edges after the earliest final item that frees a page
     - Two edges after the latest one, and no later than the edge before the
       second descriptor after it is accepted

Where a rule's edge (a stop, a CTRL or CELL_ENABLE write, a counter clear)
falls outside the bounds, the outcome is exact. Where it falls inside them,
the testbench accepts both outcomes of that one rule and no other: either CTRL
value for the cell, the cell sent or discarded, the descriptor counted or
not. A cell that holds a descriptor whose take bounds contain a change of the
core's active state or of its CELL_ENABLE bit may be absent, and when it is
sent it must carry the channels of the latest take edges. This is stricter
than the rule, which also allows the channels of an earlier take edge, so
such a cell can fail a run that the block passes. Every run prints the number
of such cases, and every run except the three reset runs must have none.

The testbench also checks these bounds, which are the specification's own
figures:

.. list-table::
   :header-rows: 1

   * - Check
     - Admissible
   * - First beat after the last descriptor, under the latency conditions
     - At most 12 + n cycles (the latency run gives 11 + n at 32 and at 16
       lanes)
   * - Cell time when a cell follows the previous one closely and
       ``chip_ready`` stayed high
     - At most max((2,560/L) × n, 640) + 16 cycles
   * - Workload
     - At most 1.012 times the nominal count of `Latency and throughput`_.
       The testbench waits up to 1.625 times that count for the cells, and
       its watchdog stops the run at twice the count
   * - ``desc_ready`` after a ``clk_core`` reset
     - High again within 20 cycles of the release
   * - A cell that a stop may have discarded
     - Given up 3,000 cycles after the stop

Test mode
---------

In scan shift, ``scan_en`` and ``test_mode`` are 1 and both clock ports carry
the scan clock. The eight chains run from ``scan_in[i]`` to ``scan_out[i]`` and
have lengths within one flip-flop of each other. The slot buffer's memories are
not written while ``scan_en`` is 1, and they are not in the scan chains. In
release 2.0, ``test_mode`` also holds the memories' test ports off, whatever
the memory test's flip-flops hold, and these flip-flops are on the chains. To
leave test mode, hold ``rst_core_n`` and ``rst_cfg_n`` low with both clocks
running and ``scan_en`` at 0 for at least 5 ``clk_core`` and 8 ``cfg_clk``
edges before ``test_mode`` falls, and keep them low for at least their minimum
lengths after it, so that both domains, the memory test included, leave reset
at a clock edge and from their reset state. The memories themselves are tested
by the memory test (see `Memory test`_).
