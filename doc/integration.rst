Fleurance-DCA integration notes
===============================

Fleurance-DCA is a hard block on IHP SG13G2 that builds the HS-SCCH and E-AGCH
chips of all 48 cells. It takes descriptors from the MAC scheduler on its west
edge, sends chips to the TX combiner on its east edge, gets its clocks, resets,
slot strobe and scan signals on its south edge and is configured over
AXI4-Lite on its north edge. It comes in two revisions from one scan-inserted
netlist. The base revision is the full outline, and the shrink revision gives
up a strip on the north edge for the HS-DSCH encoder above it. Release
2.2.1-160 adds a third revision, tall, in an outline taller than wide with
its pins on other edges (see `Release 2.2.1-160`_). The ports and registers
are specified in Fleurance-DCA interface, and the outline and its
arithmetic in Fleurance-DCA specification, section Floorplan.

Every figure below comes from run r10, the sign-off run of commit
a69ec86, unless another run is named.

Outline
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Base
     - Shrink
   * - Die
     - 2,179.20 um by 1,372.14 um
     - 2,179.20 um by 1,292.76 um
   * - Die area
     - 2,990,167 um2
     - 2,817,183 um2
   * - Core
     - 2,159.04 um by 1,349.46 um
     - 2,159.04 um by 1,270.08 um
   * - Core offset from the die's south-west corner
     - 10.08 um east, 11.34 um north
     - 10.08 um east, 11.34 um north
   * - Utilization of the scan netlist
     - 43.67%
     - 47.81%

The shrink die is the base die less 21 rows (79.38 um) at the north edge.

Pins
----

Every signal pin of a revision, with its edge, layer and centre, is listed in
that revision's pin list (``handoff/base/fleurance_pins.txt`` and
``handoff/shrink/fleurance_pins.txt``). West and east pins are on Metal3,
north and south pins on Metal4. The west, east and south pins are the same in
both revisions, which the pin comparison of ``make signoff`` checks. The north
pins keep their order and x positions and move down with the north edge.

Clocks
------

You deliver two clocks. ``clk_core`` runs at 140 MHz, or at 160 MHz in the
160 MHz grade (see `160 MHz grade`_). ``cfg_clk`` is
``clk_core`` divided by two at the chip top, with its rising edges on every
second rising edge of ``clk_core``. The ``cfg_clk`` port must get the divided
clock itself, not ``clk_core`` with an enable, because the block times the
paths between the two as synchronous ones and has no synchronizer between
them. Both clock ports are at the south centre in the base and shrink
revisions. In the tall revision they stand on the east edge, 4.20 um apart
in the mouth of ``channel_4`` (see `Release 2.2.1-160`_).

The chip balances every baseband block to an insertion delay of 3.0 ns at the
slow corner. The port budgets below count from the mean arrival of the
block's registers, as the block's constraints compute it with each clock port
driven by an ``sg13g2_buf_4`` (the driver that the budgets assume at every
port). One rule follows for every release: clock your own registers at that
mean arrival, so deliver the clock to the input of the buffer that drives the
block's clock port at 3.0 ns less the mean arrival. The table gives the mean
arrival of each release's registers in the functional mode, and the share of
your tree at the slow corner. At the other corners the block's share shrinks
with the cell delays, as the figures show. The block holds its own latency to
3.0 ns at the slow corner, and its registers to within 0.3 ns of their
clock's mean arrival at every corner (the clock check of ``make signoff``).

.. list-table::
   :header-rows: 1

   * - Release, revision
     - ``clk_core`` mean arrival, slow, typical, fast (ns)
     - ``cfg_clk`` mean arrival, slow, typical, fast (ns)
     - Your tree's share at slow, ``clk_core``, ``cfg_clk`` (ns)
   * - 1.0 and 1.1, base
     - 1.77, 1.10, 0.71
     - 1.65, 1.04, 0.70
     - 1.23, 1.35
   * - 1.0 and 1.1, shrink
     - 1.86, 1.16, 0.76
     - 1.89, 1.18, 0.80
     - 1.14, 1.11
   * - 2.0, base
     - 1.86, 1.16, 0.76
     - 1.80, 1.13, 0.77
     - 1.14, 1.20
   * - 2.0, shrink
     - 1.65, 1.02, 0.66
     - 1.57, 0.98, 0.66
     - 1.35, 1.43
   * - 2.0-160, base
     - 1.83, 1.14, 0.75
     - 1.83, 1.16, 0.79
     - 1.17, 1.17
   * - 2.0-160, shrink
     - 1.68, 1.04, 0.67
     - 1.65, 1.03, 0.70
     - 1.32, 1.35
   * - 2.1-160 and 2.1.1-160, base
     - 1.91, 1.17, 0.74
     - 1.86, 1.15, 0.76
     - 1.09, 1.14
   * - 2.1-160 and 2.1.1-160, shrink
     - 1.73, 1.05, 0.66
     - 1.56, 0.96, 0.63
     - 1.27, 1.44
   * - 2.2-160, base
     - 1.88, 1.14, 0.72
     - 1.71, 1.06, 0.71
     - 1.12, 1.29
   * - 2.2-160, shrink
     - 1.80, 1.10, 0.69
     - 1.75, 1.07, 0.70
     - 1.20, 1.25
   * - 2.2.1-160, tall
     - 2.09, 1.28, 0.81
     - 2.15, 1.34, 0.89
     - 0.91, 0.85

Each figure is the clock check's mean over the registers of the rising-edge
arrival, taken midway between early and late, on the release's layouts
rebuilt byte for byte (the tall revision's on the layouts of its closing
run r36). The figures include the
``sg13g2_buf_4`` at the port; where your last buffer differs, its delay into
the block's port net differs by the same amount. Release 1.0's figures as
first published (1.74 ns base and 1.83 ns shrink for ``clk_core`` at the
slow corner) differ from these by up to 0.07 ns; the table's come from the
clock check as it runs today (run r28's record) and replace them. Measured from the port pin itself, with the clock arriving there
at a 0.15 ns transition, release 2.1.1-160's registers arrive on average at
1.70 ns (base) and 1.61 ns (shrink) at the slow corner, which is where the
view comparison's harness clocks its own registers (see `Liberty models`_).

In scan shift both clock ports must carry the same 50 MHz scan clock.

Port budgets
~~~~~~~~~~~~

The budgets below are what the chip may use outside the block, as input or
output delay against the port's clock. They count from the mean clock arrival
at the block's registers, so you can use them as they are against a balanced
top tree. Every port is modelled with an ``sg13g2_buf_4`` driver and a 20 fF
load. The block's constraints give each port its budget as an input or output
delay, and the sign-off checks the paths inside the block against what is
left of the period.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Delay outside the block, ns (min, max)
   * - ``desc_valid``, ``desc_data``, ``desc_ready``
     - ``clk_core``
     - 0.0, 2.9
   * - ``chip_valid``, ``chip_data``, ``chip_cell``, ``chip_first``,
       ``chip_last``, ``chip_ready``
     - ``clk_core``
     - 0.0, 3.6
   * - ``slot_strobe``
     - ``clk_core``
     - 0.0, 3.9
   * - ``s_axi_*``
     - ``cfg_clk``
     - 0.0, 6.4
   * - Every port in scan shift
     - scan clock
     - 0.0, 8.0

``rst_core_n`` and ``rst_cfg_n`` have no port budget. They are timed by
a maximum delay alone.

Resets
------

``rst_core_n`` and ``rst_cfg_n`` are active low and may be asserted and
released at any time, alone or together. Each is synchronized inside the block
to its own clock, and each has a minimum length, given with its effect in
Fleurance-DCA interface, section Resets. In test mode the synchronizers are
bypassed and the reset ports drive the flops' resets directly, so hold both
ports high during shift. To leave test mode, follow Fleurance-DCA interface,
section Test mode.

In a two-state simulation, run both clocks with both resets high for at least
8 ``cfg_clk`` cycles before the first reset, so that each domain reset falls
with a clock edge.

Supply and IR drop
------------------

The block's supply pins are its TopMetal1 straps. They run north-south over
the whole core height, from about 11 um above the block's south edge to about
11 um below its north edge. The block has no other supply pins and no ring.

.. list-table::
   :header-rows: 1

   * - Net
     - Straps
     - Width
     - Centre lines, from the block's west edge
   * - VDD
     - 28
     - 2.48 um
     - x = 29.46 + 77.52·k um, k = 0 to 27
   * - VSS
     - 28
     - 2.48 um
     - x = 68.22 + 77.52·k um, k = 0 to 27

VDD and VSS straps thus alternate every 38.76 um, and both revisions have them
at the same x positions.

You connect the block with your own TopMetal2 straps across the TopMetal1
straps, with TopVia2 at each crossing of straps of the same net. A 2.48 um
strap takes one TopVia2 cut across (0.90 um with 0.50 um of enclosure on each
side). The block's IR analysis assumes this TopMetal2 grid:

.. list-table::
   :header-rows: 1

   * - Net
     - Direction
     - Width
     - Centre lines, from the block's south edge
   * - VDD
     - east-west
     - 10 um
     - y = 67.5 + 150·k um
   * - VSS
     - east-west
     - 10 um
     - y = 82.5 + 150·k um

Every crossing of such a strap with a TopMetal1 strap of the same net is a feed
point of the analysis. The IR-drop limit is 3% of 1.20 V on each rail. The
block keeps half of it, 1.5% (18 mV), from the feed points to its cells, and
the other half belongs to the chip, from its bumps to the feed points. A grid
with fewer or wider-spaced TopMetal2 straps than the one above is not covered
by the block's analysis.

.. list-table::
   :header-rows: 1

   * - Item
     - Base
     - Shrink
   * - Power at the typical corner with the workload's activity
     - 133.7 mW
     - 134.9 mW
   * - Of it, the SRAM macros
     - 46.8 mW
     - 46.8 mW
   * - Of it, the clock network
     - 15.7 mW
     - 16.2 mW
   * - Supply current at 1.20 V
     - 111 mA
     - 112 mA
   * - Worst static drop inside the block
     - 0.12% (1.45 mV)
     - 0.13% (1.58 mV)

The workload is the testbench's sustained run of 48 cells of eight channels a
slot. The sign-off computed the power from the activity of that run on the
final netlist, with extracted parasitics, at the typical corner. Glitches are
not counted.

Routing over the block
----------------------

The block uses Metal1 to Metal5 for its signals and TopMetal1 for its supply.
Its LEF abstract obstructs Metal1 to TopMetal1 over the whole block, except at
its pins, so the chip must route nothing through the block below TopMetal2.
TopMetal2 belongs to the chip. The block draws nothing on it, and its LEF
abstract has no obstruction on it, so you may run power straps and signals
over the block on TopMetal2.

Where TopMetal2 lines over the block are wider than 5 um and run side by side
for more than 50 um, they must be at least 5 um apart (the kit's rule TM2.bR).
This holds for power straps and rings as well. The assumed straps, 10 um wide
and 5 um apart, meet it. The TopMetal2 check of ``make signoff`` holds the
block's own GDS to having nothing on TopMetal2.

The block has filler cells in its rows but no metal fill, and the kit's
density rules were not run on it. Fill the block's area together with the
chip's, and run the density rules on the chip.

Scan
----

The block has eight scan chains of balanced length, from ``scan_in[i]`` to
``scan_out[i]``. ``scan_en`` and ``test_mode`` are both 1 in shift and both 0
in functional operation, and ``scan_out`` is 0 while ``test_mode`` is 0.
Shift runs at 50 MHz, with both clock ports driven by the scan clock and the
8.0 ns budget on every port. Where a chain passes between ``cfg_clk`` and
``clk_core`` flops it has a lockup latch, so the two clock trees need no extra
balance in shift. The chains are stitched once, in the scan netlist, so both
revisions have the same chains: six of 1,228 flops and two of 1,227 in
releases 1.0 and 1.1, and one of 1,216 and seven of 1,215 in release 2.0,
where one load takes 1,216 cycles of the scan clock. The chain order can be read from
the final netlist. The scan shift simulation of ``make signoff`` shifts a
pattern through every chain of each revision's final netlist.

Spare cells
-----------

Each revision holds 36 spare groups for fixes in metal alone, 612 cells and
10,386 um2 in all. Fleurance-DCA specification, section Spare cells, lists what
a group holds and where the groups stand. Every spare cell is named
``spare_REGION_NN_CELL`` (for example ``spare_spine_03_nand2_1``), so a script
finds them by the prefix ``spare_``. The regions are ``band``, ``spine``,
``foot`` (the foot of the spine), ``cfg`` (beside ``cfg_regs``),
``channel_a`` and ``channel_b``.

Every input of a spare cell is tied, to 0 by ``sg13g2_tielo`` cells, except
the flip-flops' ``RESET_B``, which is tied to 1 by an ``sg13g2_tiehi``. The
outputs are open. No spare flip-flop is on a scan chain. To use a spare cell,
disconnect the inputs that you need from their tie net, connect them and the
output to the nets of the fix, and route the change on the existing placement.
A spare flip-flop used as a register must be clocked from a leaf of the clock
tree and kept off the scan chains, or be added to a chain by a change of the
scan order, which the test patterns must then follow. A spare clock gate takes
its clock the same way and needs its ``SCE`` on ``scan_en``. After the change,
the final netlist must again be proved equal to the changed RTL, and the
revision signed off again.

Memory test
-----------

Release 2.0 tests the slot buffer's ten SRAM macros in the block, with a
March C- controller that software or a tester runs through the AXI4-Lite
registers. No port is added. Fleurance-DCA interface, section Memory test,
gives the registers, the algorithm and the exact edges. In short:

1. Stop the core (CTRL.enable = 0) and wait until STATUS reads 0.
2. Write 0x03FF_0031 to MBIST_CTRL (0x20) to test every macro with both
   backgrounds, or set the macro mask (bits 25:16) and the backgrounds (bits
   5:4) to test fewer.
3. Poll MBIST_STATUS (0x24) until BUSY (bit 0) is 0, then read DONE, FAIL
   and the fail bits (25:16). MBIST_FAIL (0x28) gives the first failure's
   macro, address and march element.
4. Start the core again. Its first slot is sent as after any stop.

A full test takes 51,244 ``clk_core`` cycles (0.366 ms at 140 MHz); one macro
with one background takes 2,566. It finds stuck-at, transition, address
decoder and two-cell coupling faults in the arrays, and it checks each
bank's read-data register and the drain's selection on the way. It does not
cover data retention, linked or pattern-sensitive faults, faults seen only
above ``clk_core`` speed, or the macros' functional input path ahead of their
internal port select, which functional traffic alone exercises.

The test must not overlap a scan test. ``test_mode`` holds the macros' test
ports off, whatever the controller's flip-flops hold, and these flip-flops
are on the scan chains. After a scan test, leave test mode with both resets
applied as Fleurance-DCA interface, section Test mode, gives, so that the
controller starts from its reset state.

Each macro's read data passes through a scan register, whose capture value
the scan patterns cannot control, so your pattern generator must treat it as
unknown. Releases 1.0 and 1.1 have no memory test: their BIST ports are tied
inactive, and the memories are reached only through the function.

Release 2.2.1-160
-----------------

Release 2.2.1-160 adds a third revision, tall, for a derivative chip whose
slot puts the TX combiner to the south of the block and the MAC scheduler
to the north. It places release 2.2-160's synthesized netlist, unchanged, in
an outline taller than wide. Function, registers, ID (0x0002_0020), ports,
latency, throughput, port budgets and the 160 MHz clocks are release
2.2-160's. The layout, the scan chains and every view are the tall
revision's own, so a chip takes it as a new block. Release 2.2-160's base
and shrink revisions stay as released. The LEF, the six Liberty views, the
pin list and both modes' constraints stand under
``handoff/2.2.1-160/tall``, and ``make RELEASE=2.2.1-160 handoff`` builds
the GDS, the final netlist and its extraction under
``build/v2.2.1-160/tall/handoff``, which ``make RELEASE=2.2.1-160
handoff-sums`` compares with the sums in ``release221/handoff.sha256``. The
figures of this section come from run r36 (the layouts of commit bf51874)
unless another run is named. Fleurance-DCA specification, section Tall
revision, gives the floorplan and its arithmetic.

.. list-table::
   :header-rows: 1

   * - Item
     - Tall
     - Base 2.2-160 (run r33)
   * - Die
     - 1,526.40 um by 1,908.90 um
     - 2,155.20 um by 1,357.02 um
   * - Die area
     - 2,913,745 um2 (goal 2,940,000 um2 at most)
     - 2,924,650 um2
   * - Core
     - 1,506.24 um (3,138 sites) by 1,886.22 um (499 rows), height 1.252
       times the width
     - 2,135.04 um by 1,334.34 um
   * - Core offset from the die's south-west corner
     - 10.08 um east, 11.34 um north
     - 10.08 um east, 11.34 um north
   * - Utilization of the revision's own scan netlist
     - 43.89% (837,912 um2)
     - 43.71%

The ten macros stand in one column of five back-to-back pairs against the
east core edge, bank 0 at the south and bank 9 at the north. Between the
pairs lie four channels (``channel_2`` to ``channel_5``), and a strip of 14
rows at each end of the column (``channel_1`` and ``channel_6``). The logic
region runs the core's height west of the column.

Edges. Every pin stands on another edge than in release 2.2-160 and takes
that edge's layer, so the chip's connections to the block must be planned
again. The positions below are those of the committed pin list.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
     - Signals and placement
     - Edge in release 2.2-160
   * - North
     - 74
     - Metal4
     - Descriptors (``desc_*``) over the logic region, 4.80 um apart, x
       195.84 to 546.24 um
     - West
   * - South
     - 266
     - Metal4
     - Chip bus and sideband (``chip_*``) under the logic region, 1.44 um
       apart, x 180.00 to 561.60 um
     - East
   * - West
     - 98
     - Metal3
     - AXI4-Lite (``s_axi_*``) at mid-height, y 750.54 to 1,158.36 um, in
       channel order from the south (aw, w, b, ar, r)
     - North
   * - East
     - 23
     - Metal3
     - ``slot_strobe``, ``rst_core_n``, ``test_mode``, ``clk_core``,
       ``cfg_clk``, ``scan_en`` and ``rst_cfg_n`` from the south in
       ``channel_4``, y 1,128.12 to 1,153.32 um. Scan chains 0 and 1 in
       ``channel_2``, 2 and 3 in ``channel_3``, 4 and 5 in ``channel_4``,
       6 and 7 in ``channel_5``
     - South

The macros close the east edge outside the channels, so every east pin
stands in a channel's mouth. The position of every pin, with its edge in
release 2.2-160, is tabled in `Pin positions of release 2.2.1-160`_,
written by ``make RELEASE=2.2.1-160 pin-table`` from the committed pin
lists.

Clocks. By the rule of `Clocks`_: ``clk_core`` arrives on average at 2.09,
1.28 and 0.81 ns at the slow, typical and fast corners, and ``cfg_clk`` at
2.15, 1.34 and 0.89 ns. Your tree's share at the slow corner is 0.91 ns for
``clk_core`` and 0.85 ns for ``cfg_clk``. The largest insertion at the slow
corner is 2.22 ns (``clk_core``) and 2.18 ns (``cfg_clk``), and every
register is within 0.15 ns of its clock's mean. The share is smaller than
the base revision's 1.12 ns because the tree's root crosses ``channel_4``,
784 um, from the east pins before it reaches the logic region. Seven
buffers at the ``cfg_clk`` port lengthen its tree so that it ends with
``clk_core``'s.

Scan. The layout stitches the tall revision's own eight chains by location,
in slices from south to north, and each chain starts and ends at the east
edge near its pins. Six chains hold 1,167 flip-flops and two hold 1,166,
9,334 in all, so one load takes 1,167 cycles of the scan clock. A buffer
stands beside each scan pin inside the block. The chip's scan patterns must
be generated for these chains, not for release 2.2-160's.

Spare cells. The tall revision holds 38 spare groups of twelve cells each,
with their ties. Twenty-four stand in the logic region in a grid of 3 by 8
(``spare_logic_NN``), two in each channel and strip (``spare_channel_K_NN``,
K from 1 to 6) and two beside ``cfg_regs`` (``spare_cfg_NN``). Every spare
cell name still begins with ``spare_``, and the rules of `Spare cells`_
apply.

Supply and routing. The TopMetal1 straps keep the width, pitch and x
positions of `Supply and IR drop`_ over the tall core's height: 20 VDD
straps (k = 0 to 19) and 19 VSS straps (k = 0 to 18), as the committed LEF
lists them. The IR analysis assumes the same TopMetal2 grid, counted from
the block's south edge. Signals use Metal2 to Metal5, and the grid uses
Metal5 over the macros and TopMetal1. TopMetal2 stays the chip's, and the
TopMetal2 check passed.

Views. The six Liberty views, the netlist, the extraction and the
constraints are written as release 2.2-160's are (see `Release 2.2-160`_).
Compared with flat timing in the harness (``make RELEASE=2.2.1-160
view-compare``), in both modes, at every corner and in both contexts, the
views' slack is within +2.5 / −4.9 ps of the flat slack at all 10,512
pairs of port and check, with no listed miss.

Power and timing. At the workload the block draws 137.74 mW at the typical
corner, under the 143 mW budget, with a static IR drop of 1.56 mV (0.13%)
on the worst rail. During one pass of the memory test it draws 32.86 mW
with a drop of 0.82 mV. Setup slack is +0.101 ns (functional mode, slow
corner) and hold slack +0.066 ns (fast corner, both modes). The port
budgets of `Port budgets`_ are unchanged. The chip bus keeps its 3.6 ns,
because the TX combiner still stands across a channel from the block.

Pin positions of release 2.2.1-160
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. include:: pins_2.2.1-160.rst

Release 2.2-160
---------------

Release 2.2-160 gives back 2% of the die of each revision. Function,
registers, ID (0x0002_0020), ports, latency, throughput and the 160 MHz
clocks are release 2.1-160's; 387 flip-flops that held copies of other
registers are gone (see Fleurance-DCA specification, section Outline of
release 2.2-160), and both outlines were sized again from the smaller scan
netlist. Everything that the chip takes is new. The LEF, the six Liberty
views, the pin list and both modes' constraints stand under
``handoff/2.2-160/REVISION``, and ``make RELEASE=2.2-160 handoff`` builds
the GDS, the final netlist and its extraction under
``build/v2.2-160/REVISION/handoff``, which ``make RELEASE=2.2-160
handoff-sums`` compares with the sums in ``release22/handoff.sha256``. The
figures of this section come from run r33 unless another run is named.

.. list-table::
   :header-rows: 1

   * - Item
     - Base
     - Shrink
   * - Die
     - 2,155.20 um by 1,357.02 um
     - 2,155.20 um by 1,277.64 um
   * - Die area (release 2.1-160's)
     - 2,924,650 um2 (2,990,167)
     - 2,753,570 um2 (2,817,183)
   * - What the chip gains
     - 65,517 um2, 2.19%, of which 24.00 um off the east edge and 15.12 um
       off the north edge
     - 63,613 um2, 2.26%, 24.00 um off the east edge and 15.12 um off the
       north edge
   * - Core
     - 2,135.04 um by 1,334.34 um, offset 10.08 um east and 11.34 um north
     - 2,135.04 um by 1,254.96 um, same offset
   * - Utilization of the scan netlist
     - 43.71%
     - 47.95%

The shrink die is the base die less 21 rows (79.38 um) at the north edge,
as before.

Pins. Every pin keeps its edge, layer and order. The west pins do not move.
The east pins move 24.00 um west with the east edge. The south pins, spread
along the south edge, move west by 1.44 to 22.56 um, and the north pins move
12.00 um west and 15.12 um south with the north edge. The west, east and
south pins are the same in both revisions, and the north pins keep their x,
which the pin comparison checks. The position of every pin in release
2.1-160 and in release 2.2-160 is tabled in `Pin positions of release
2.2-160`_, written by ``make pin-table`` from the committed pin lists.

Clocks. By the rule of `Clocks`_: ``clk_core`` arrives on average at 1.88,
1.14 and 0.72 ns (base) and 1.80, 1.10 and 0.69 ns (shrink) at the slow,
typical and fast corners, and ``cfg_clk`` at 1.71, 1.06 and 0.71 ns (base)
and 1.75, 1.07 and 0.70 ns (shrink). Your tree's share at the slow corner is
1.12 ns (base) and 1.20 ns (shrink) for ``clk_core``, and 1.29 ns and
1.25 ns for ``cfg_clk``. The largest insertion is 1.99 ns (base) and 1.93 ns
(shrink), and every register is within 0.19 ns of its clock's mean.

Views. The six Liberty views of each revision are written and compared with
flat timing as release 2.1.1-160's are (see `Hand-off views`_ and `Liberty
models`_). The netlist (``fleurance.v.gz``) is the routed one with the scan
chains; the extraction (``fleurance.spef.gz``) is the nominal one, which the
slow and fast corners take with 1.12 and 0.88 times its capacitance, as the
block's sign-off does; the constraints (``fleurance_func.sdc``,
``fleurance_shift.sdc``) are those that the layout wrote with the routed
clock tree. The GDS has the dates of its stream blanked, so that a rebuild
gives the same bytes. Compared with flat timing in the harness, on both
revisions, in both modes, at every corner and in both contexts, the views'
slack is within +2.5 / −2.9 ps (base) and +2.7 / −3.0 ps (shrink) of the
flat slack at all 10,512 pairs of port and check, with no listed miss.

Power and timing. At the workload the block draws 138.53 mW (base) and
138.85 mW (shrink), under the 143 mW budget, with a static IR drop of
1.79 mV and 1.37 mV on the worst rail. Setup slack is +0.046 ns and
+0.062 ns and hold slack +0.060 ns and +0.054 ns at the worst mode and
corner. The port budgets of `Port budgets`_ are unchanged.

Pin positions of release 2.2-160
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. include:: pins_2.2-160.rst

Release 2.1.1-160
-----------------

Release 2.1.1-160 hands off release 2.1-160's layouts again, byte for byte
(base DEF ``357d1912...``, GDS ``93607be0...``; shrink DEF ``0f1ce034...``,
GDS ``150f5962...``), with new timing views. Function, registers, ID
(0x0002_0020), ports, pins, outlines, power and the scan chains are release
2.1-160's, so a chip that has taken release 2.1-160 keeps its GDS, netlist,
SPEF, LEF and scan patterns, and takes only the Liberty views again.

Each revision has six Liberty views under ``handoff/2.1.1-160/REVISION``:
the functional mode and scan shift at the slow, typical and fast corners.

.. list-table::
   :header-rows: 1

   * - View
     - Chip mode that uses it
     - What it times
   * - ``fleurance_func_CORNER.lib``
     - Functional operation, ``scan_en`` and ``test_mode`` at 0
     - Every functional port against its clock; the resets and
       ``scan_in`` by their maximum delays (see `Liberty models`_)
   * - ``fleurance_shift_CORNER.lib``
     - Scan shift, ``scan_en`` and ``test_mode`` at 1, the 50 MHz scan clock
       on both clock ports
     - ``scan_in`` and ``scan_out`` against the scan clock, the other ports
       as the shift constraints time them, the resets by their 12.0 ns
       bound

Release 2.1.1-160's clock latencies are release 2.1-160's (see `Clocks`_):
``clk_core`` arrives on average at 1.91, 1.17 and 0.74 ns (base) and 1.73,
1.05 and 0.66 ns (shrink) at the slow, typical and fast corners, and
``cfg_clk`` at 1.86, 1.15 and 0.76 ns (base) and 1.56, 0.96 and 0.63 ns
(shrink). Your tree's share at the slow corner is 1.09 ns (base) and
1.27 ns (shrink) for ``clk_core``.

The views were compared with flat timing of the block in a harness (``make
view-compare REVISION=...``, see `Liberty models`_). On both revisions, in
both modes, at every corner and in both driver and load contexts, the views'
slack is within 3 ps of the flat slack at every port:

.. list-table::
   :header-rows: 1

   * - Mode, corner (view slack less flat slack, ps, most above / most below)
     - Base, strong
     - Base, weak
     - Shrink, strong
     - Shrink, weak
   * - Functional, slow
     - +2.0 / −2.3
     - +2.8 / −2.9
     - +1.5 / −2.3
     - +1.7 / −2.1
   * - Functional, typical
     - +1.9 / −2.0
     - +2.4 / −2.2
     - +0.6 / −1.1
     - +1.2 / −2.0
   * - Functional, fast
     - +1.5 / −1.4
     - +1.7 / −1.7
     - +0.5 / −0.6
     - +0.8 / −0.9
   * - Scan shift, slow
     - +2.0 / −3.0
     - +2.8 / −2.9
     - +1.5 / −2.3
     - +1.7 / −2.1
   * - Scan shift, typical
     - +1.9 / −2.0
     - +2.4 / −2.2
     - +0.6 / −1.1
     - +1.2 / −2.0
   * - Scan shift, fast
     - +1.6 / −1.4
     - +1.7 / −1.7
     - +0.5 / −0.6
     - +0.8 / −2.0

The figures are those of run r28.

No port is listed as a miss, and no port reads more than 50 ps pessimistic.

Release 2.1-160
---------------

Release 2.1-160 is the 160 MHz grade with its power recovered: 140.33 mW
(base) and 140.57 mW (shrink) at the workload at the typical corner, within
the 143 mW that the SoC's 160 MHz grade gives the block (run r26). Its
clocks, function, registers, ID (0x0002_0020), ports, pins, outlines and
port budgets are those of release 2.0-160 (see `160 MHz grade`_), so
software and the chip's netlist connections stay as they are.

Both revisions are new layouts, so you take all of their views again: GDS,
netlist, SPEF, LEF and the Liberty views, and you generate the scan
patterns again, since the chains are stitched again by location. The
clock latencies changed, as the table gives (the own clock check's mean
arrival at the registers); balance your trees to these by the rule of
`Clocks`_. For ``clk_core`` at the slow corner your tree delivers the clock
1.09 ns (base) or 1.27 ns (shrink) before the block's registers, to the input
of the buffer that drives the port.

.. list-table::
   :header-rows: 1

   * - Release 2.1-160
     - Base
     - Shrink
   * - ``clk_core`` latency, slow, typical, fast (mean arrival)
     - 1.91, 1.17, 0.74 ns
     - 1.73, 1.05, 0.66 ns
   * - ``cfg_clk`` latency, slow, typical, fast (mean arrival)
     - 1.86, 1.15, 0.76 ns
     - 1.56, 0.96, 0.63 ns
   * - Power at the workload, typical corner
     - 140.33 mW
     - 140.57 mW
   * - Power with the core idle, no cell in flight
     - 23.53 mW
     - 23.28 mW
   * - Static IR drop at the workload, worst rail
     - 1.78 mV
     - 1.86 mV
   * - Static IR drop and power during the memory test, one pass
     - 1.09 mV, 35.98 mW
     - 1.57 mV, 35.77 mW

The committed views are under ``handoff/2.1-160/REVISION``, and ``make
views`` (the default release) builds the rest under
``build/v2.1-160/REVISION``. Release 2.0-160 stays released and is built
with ``RELEASE=2.0-160``.

160 MHz grade
-------------

Release 2.0-160 is release 2.0 closed for ``clk_core`` at 160 MHz
(6.25 ns) and ``cfg_clk`` at 80 MHz (12.5 ns), still divided by two at the
chip top and synchronous with it. Scan shift stays at 50 MHz. Its function,
registers and ID (0x0002_0020) are release 2.0's, so software cannot tell the
grades apart; the part number does. Its ports, pins and outlines are those
of release 1.0, which its sign-off checks against the release 1.0 layout,
and its pin lists equal release 2.0's apart from their title lines.

Nothing changes at the ports in cycles: the first beat still comes 11 + n
``clk_core`` cycles after a cell's last descriptor, a slot of 48 cells of 8
channels still takes 30,746 cycles, and every register access keeps its
cycle counts. A memory test takes 51,244 cycles, 0.320 ms at 160 MHz. The
port budgets are the same figures in ns (see `Port budgets`_), so they take
a larger share of the shorter cycle outside the block.

The grade is a new layout of both revisions, so a chip takes all of its
views again: GDS, netlist, SPEF, LEF (whose antenna figures differ) and the
Liberty views, which are written at the grade's clocks. The scan chains
are stitched again by location, so the chip's scan patterns must be
generated again. The block's clock latencies and IR figures at 160 MHz are
given below (run r23; the latencies are the own clock check's mean arrival
at the registers); balance the chip's trees to the grade's latencies, not
to release 2.0's, by the rule of `Clocks`_. For ``clk_core`` at the slow
corner your tree delivers the clock 1.17 ns (base) or 1.32 ns (shrink) before
the block's registers, to the input of the buffer that drives the port.

.. list-table::
   :header-rows: 1

   * - 160 MHz grade
     - Base
     - Shrink
   * - ``clk_core`` latency, slow, typical, fast (mean arrival)
     - 1.83, 1.14, 0.75 ns
     - 1.68, 1.04, 0.67 ns
   * - ``cfg_clk`` latency, slow, typical, fast (mean arrival)
     - 1.83, 1.16, 0.79 ns
     - 1.65, 1.03, 0.70 ns
   * - Static IR drop at the workload, worst rail
     - 1.91 mV (VSS)
     - 1.77 mV (VDD)
   * - Static IR drop and power during the memory test, one pass
     - 1.34 mV (VSS), 44.5 mW
     - 1.21 mV (VSS), 45.0 mW
   * - Power at the workload, typical corner
     - 152.2 mW
     - 152.0 mW

The committed views are under ``handoff/2.0-160/REVISION``, and ``make
RELEASE=2.0-160 views`` builds the rest under ``build/v2.0-160/REVISION``.
Release 2.0 at 140 MHz stays released and is built with ``RELEASE=2.0``.

Release 2.0
-----------

Release 2.0 adds the memory test (see `Memory test`_) and holds release
1.1's two changes. Software sees three new registers at 0x20, 0x24 and 0x28,
and ID reads 0x0002_0020, whose bits 31:16 tell it from release 1.x. The
block's ports, pins, outline and supply grid are those of release 1.0, which
the sign-off of release 2.0 checks against the release 1.0 layout, and the
pin list equals release 1.0's apart from its title line.

Every layer changes, since both revisions were placed and routed again, so a
chip takes release 2.0 as a new block: its GDS, netlist, SPEF, LEF (whose
antenna figures differ) and Liberty views, and new timing of the block in
the chip. The scan chains have new lengths (one of 1,216 flops and seven of
1,215), so the chip's scan patterns must be generated again. The spare
groups are release 1.0's by name and count (36 groups), placed again by the
same rules.

Release 1.1
-----------

Release 1.1 is a metal-only change of release 1.0 in both revisions. It
changes two things that software sees: ERR_DESC also counts every descriptor
taken while the core is stopped, and ID bits 15:8 read the metal revision,
0x01, so ID reads 0x0001_0120 in release 1.1 and 0x0001_0020 in release 1.0.
A driver that reads ID can tell the releases apart. Fleurance-DCA interface,
sections Stopping and starting and Registers, gives the exact rule.

Every cell of release 1.0 keeps its master, its place and its orientation,
and the supply grid, the pins and the clock tree are unchanged. Only these
masks change over the block, so a chip that has committed its base layers
re-releases them alone:

.. list-table::
   :header-rows: 1

   * - Masks
     - Release 1.1
   * - Metal1, Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4, Metal5
     - Changed on 18 nets in each revision
   * - Every layer below Metal1, TopVia1, TopMetal1, TopVia2, TopMetal2
     - Unchanged

The change uses six spare gates in each revision (see `Spare cells`_ for the
names). The ERR_DESC patch uses a NAND2, a NOR2 and a mux: all three of group
``spare_band_10`` in the base revision, and in the shrink revision the NAND2
and NOR2 of ``spare_band_09`` and the mux of ``spare_band_10``. The ID patch
uses two NAND2 gates and an inverter of ``spare_cfg_01`` in both revisions.
The other groups, and the unused cells of these, stay free for later changes.

The hand-off views of release 1.1 are committed under
``handoff/1.1/REVISION`` and built by ``make RELEASE=1.1 views`` under
``build/v1.1/REVISION``. The LEF abstract and the pin list equal those of
release 1.0 apart from their title lines. The Liberty views differ in their
timing tables, so a chip that has timed release 1.0 must time again with the
release 1.1 views.

Hand-off views
--------------

The views that you read without running the flow are committed for each
revision and release: release 1.0's under ``handoff/REVISION``, and each
later release's under ``handoff/RELEASE/REVISION`` (1.1, 2.0, 2.0-160,
2.1-160, 2.1.1-160, 2.2-160 and 2.2.1-160). ``make RELEASE=2.1.1-160
handoff REVISION=base`` (or ``shrink``) writes release 2.1.1-160's under
``build/v2.1.1-160/REVISION/handoff`` from the routed layout, each with a
first line that names the make target, and the sign-off run compares the
committed copies with the ones just built. Another ``RELEASE=...`` selects
another release. The other views of releases 2.1-160 and 2.1.1-160 are
built only, by ``make views``, under ``build/v2.1-160/REVISION``
(``build/vRELEASE/REVISION`` for the earlier ones, ``build/REVISION`` for
release 1.0). Releases 2.2-160 and 2.2.1-160 also commit both modes'
constraints, and build the GDS, the final netlist and its extraction for
the chip (see `Release 2.2.1-160`_ and `Release 2.2-160`_).

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Where
   * - LEF abstract
     - ``fleurance.lef``
     - Committed in ``handoff/2.1.1-160/REVISION``
   * - Liberty, per mode and corner
     - ``fleurance_func_slow.lib``, ``fleurance_func_typical.lib``,
       ``fleurance_func_fast.lib``, ``fleurance_shift_slow.lib``,
       ``fleurance_shift_typical.lib``, ``fleurance_shift_fast.lib``
     - Committed in ``handoff/2.1.1-160/REVISION``
   * - Pin list
     - ``fleurance_pins.txt``
     - Committed in ``handoff/2.1.1-160/REVISION``
   * - GDS
     - ``fleurance.gds``
     - Built in ``build/v2.1-160/REVISION``
   * - Netlist
     - ``views/fleurance.v``, without fill cells
     - Built in ``build/v2.1-160/REVISION``
   * - SPEF, one per corner
     - ``views/fleurance_slow.spef``, ``views/fleurance_typical.spef``,
       ``views/fleurance_fast.spef``
     - Built in ``build/v2.1-160/REVISION``
   * - SDC, one per mode
     - ``views/fleurance_func.sdc``, ``views/fleurance_shift.sdc``
     - Built in ``build/v2.1-160/REVISION``

Releases before 2.1.1-160 have one Liberty view per corner,
``fleurance_CORNER.lib``, of the functional mode alone.

Liberty models
~~~~~~~~~~~~~~

Each Liberty view of release 2.1.1-160 is written from the routed layout
with its own corner alone loaded, so that no view takes another corner's
delays, and from its mode's constraints without the port drivers, since a
driver on the clock ports would be counted into every arc on top of your own.
The corners are slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast
(1.32 V, −40 C, with the macros' −55 C view, the kit's nearest). The
parasitics are the sign-off's extraction scaled to the corner, 12% more
capacitance at the slow corner and 12% less at the fast one.

The views carry the block's 5% on-chip variation: late arcs and checks are
derated by 1.05 and early ones by 0.95. Derate your own cells and wires as
usual, but give the block's instance no cell-delay or cell-check derate of
its own (for example ``set_timing_derate -early 1.0 -cell_delay`` and
``-late 1.0 -cell_delay`` on the instance after your global derates), or the
block is derated twice, about 0.15 ns on a clock-to-output arc at the slow
corner.

The resets are bounded by maximum delays in both modes (3.125 ns in the
functional mode, 12.0 ns in shift) and ``scan_in`` in the functional mode
(6.25 ns), each ignoring clock latency. Their checks in the views hold the
delay and setup inside the block, with no clock latency subtracted, so time
these ports under the same bounds (``set_max_delay ... -ignore_clock_latency``
from the driving register to the block's pin). Timed as ordinary synchronous
inputs instead, they read pessimistic by about the clock's insertion delay.
The views give ``scan_en`` and ``test_mode`` no arcs, since each mode holds
them, and ``scan_out`` has arcs in the shift views only.

The views are compared with flat timing by ``make view-compare
REVISION=...``. A harness of kit cells puts a launch register in front of
every input port, driven through ``sg13g2_buf_4``, and a capture register
behind every output port, loaded with 20 fF, and a second context drives each
input through ``sg13g2_buf_1`` and loads each output with 60 fF. The clock
reaches the block's clock ports at time zero with a 0.15 ns transition in
both runs, and the harness registers at the block's mean register arrival,
measured in the flat run. Case values, the port exceptions, uncertainties and
derates come from the block's own constraints. The harness is timed with the
block as its Liberty views, then flat with the final netlist and its
extraction, every scene of a mode and corner in one session. A port at which
a view's slack exceeds the flat slack by more than 10 ps is a miss, and one
that reads more than 50 ps below it is listed here; release 2.1.1-160 has
neither (see `Release 2.1.1-160`_).

The views of the earlier releases were written by the same script, with the
functional constraints alone and without the two corrections above. Compared
once with flat timing (run r29), release 1.0's and release 2.1-160's views
read the clock-to-output arcs without the derates, up to 0.17 ns (2.1-160)
and 0.16 ns (1.0) optimistic at the slow corner in setup and hold, and the
reset and functional ``scan_in`` checks with the clock's insertion
subtracted, up to 1.73 ns (2.1-160) and 3.01 ns (1.0) optimistic when timed
under the block's maximum delays. A chip that uses those views should keep
that much margin at the block's outputs, or derate the block's instance by
5% as its own cells, and time the resets as synchronous inputs. The views of
releases 1.1, 2.0 and 2.0-160 come from the same script and were not
compared; expect the same two faults in them.

Shrink revision
---------------

The shrink revision follows the base revision, once the chip architect has
approved the area for the HS-DSCH encoder. It is laid out from the same
scan-inserted netlist, proved equivalent, and meets every target of the base
revision, the 3.0 ns insertion cap included. The TopMetal1 supply straps keep
their x positions, and the TopMetal2 grid above, counted from the south edge,
stays valid. Macros, placement, clock tree and routing are redone, so the
shrink revision has Liberty and SPEF views of its own, and you time the chip
again with them.
