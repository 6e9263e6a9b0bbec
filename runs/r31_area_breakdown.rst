Run r31: area breakdown of release 2.1-160
==========================================

Release 2.1-160's scan netlist and routed layouts were broken down by unit
and by cell class, to find where release 2.2-160 can give back area. The
layouts are those of run r26, which the release runs r27 and r30 rebuilt
byte for byte (base DEF 357d1912, shrink DEF 0f1ce034). The figures come
from::

   make RELEASE=2.2-160 REVISION=base AREA_FOLDER=build/v2.1-160 area-breakdown
   make RELEASE=2.2-160 REVISION=shrink AREA_FOLDER=build/v2.1-160 area-breakdown

``release22/checks/area_breakdown.py`` reads the flat netlist and the kit's
LEF. Registers, latches, clock gates and macros keep their RTL names, so
their unit is the first part of the name (the ten banks count as one unit).
Synthesis numbers the logic cells, so each logic cell takes the unit of the
nearest register, clock gate, macro or output port that its output reaches.
A cell that no class takes fails the script: it was seen to fail on a copy
of the netlist with one cell renamed to a master that it does not know
("fits no class", with that master added to a copy of the LEF) and to one
that the LEF lacks ("is not in the LEF"). The worst setup slack of each unit
is that of its endpoints at placement, at the slow corner in the functional
mode with ideal clocks, from ``unit_slack.tcl`` on each revision's
``5_placed`` database. The routed columns come from the final netlist of each
revision, whose antenna, tap and fill cells the script leaves out (146 and
147 cells); the routed-area check counts the antenna and tap cells too,
which is why its figures (973,863 and 975,264 um2) are about 800 um2 higher.

By class
--------

.. list-table:: Standard-cell area by class, um2
   :header-rows: 1

   * - Class
     - Scan netlist
     - Share
     - Routed base
     - Routed shrink
   * - Scan flip-flops
     - 617,350 (9,721)
     - 71.4%
     - 622,141 (9,793)
     - 622,181 (9,793)
   * - Clock gates
     - 2,992 (97)
     - 0.3%
     - 4,102 (133)
     - 4,102 (133)
   * - Lockup latches
     - 87 (3)
     - 0.0%
     - 87
     - 87
   * - Adders and XORs
     - 63,910 (4,403)
     - 7.4%
     - 63,954
     - 63,968
   * - Multiplexers
     - 54 (3)
     - 0.0%
     - 708
     - 708
   * - Inverters and buffers
     - 24,574 (3,749)
     - 2.8%
     - 103,911 (12,705)
     - 105,462 (12,601)
   * - Tie cells
     - 36 (5)
     - 0.0%
     - 19,893 (2,741)
     - 19,857 (2,736)
   * - Other logic
     - 155,980 (16,966)
     - 18.0%
     - 158,266
     - 158,103
   * - Total
     - 864,984 (34,947)
     -
     - 973,063 (46,936)
     - 974,469 (46,821)

The routed layouts add 72 spare flip-flops, 36 clock gates of the tree's
spares, the clock tree, the repair's buffers and 2,736 to 2,741 tie cells:
the layout gives every tied reset pin a tie cell of its own and then lets
neighbours share one, about 3.8 pins a cell.

By unit
-------

.. list-table:: Scan netlist by unit (um2), worst setup slack at placement, routed area
   :header-rows: 1

   * - Unit
     - Scan netlist
     - Flip-flops
     - XOR
     - Inv./buf.
     - Other logic
     - Slack base / shrink (ns)
     - Routed base / shrink
   * - accumulators
     - 257,182 (29.7%)
     - 130,056
     - 52,095
     - 6,485
     - 68,045
     - +0.396 / +0.294
     - 273,940 / 273,708
   * - writer
     - 143,793 (16.6%)
     - 139,201
     - 987
     - 410
     - 2,702
     - +0.396 / +0.294
     - 149,882 / 149,481
   * - table_pages
     - 131,187 (15.2%)
     - 123,960
     - 3,121
     - 472
     - 2,647
     - +1.266 / +1.615
     - 143,443 / 143,185
   * - drain
     - 119,103 (13.8%)
     - 78,302
     - 3,382
     - 6,828
     - 30,467
     - +0.207 / +0.215
     - 133,865 / 132,624
   * - banks (ten)
     - 114,391 (13.2%)
     - 88,906
     - 0
     - 4,070
     - 20,798
     - +0.104 / +0.064
     - 126,282 / 126,366
   * - mapper
     - 44,939 (5.2%)
     - 22,504
     - 2,424
     - 3,034
     - 16,977
     - +0.193 / +0.228
     - 46,864 / 46,853
   * - intake
     - 22,771 (2.6%)
     - 15,304
     - 1,452
     - 1,312
     - 4,672
     - +0.575 / +0.508
     - 25,073 / 24,826
   * - registers
     - 10,730
     - 6,858
     - 0
     - 793
     - 2,999
     - +3.109 / +3.245
     - 12,302 / 12,060
   * - memory_test
     - 9,402
     - 5,082
     - 160
     - 541
     - 3,558
     - +0.241 / +0.306
     - 10,224 / 10,023
   * - sequencer, error counters, resets, top
     - 12,487
     - 9,184
     - 291
     - 711
     - 3,114
     - +0.325 or more
     - 21,930 / 21,955

The banks' logic is mostly the writer's row selection in front of each bank's
data register, which the script gives to the register that it feeds. Flip-flops
are 71% of the scan netlist: any saving of size must take registers.

Registers that the function does not need
-----------------------------------------

Synthesis keeps every register as written, since the sign-off compares the
netlist with the RTL register by register. A probe synthesis of the same RTL
without that rule (not a flow setting) dropped 233 registers as equal to
another or constant: 165 of the mapper's 176 gain copies, 15 of its 16 STTD
copies, 45 of the drain's 90 read-count bits, five bank read-request
registers, one writer offset bit and two intake registers. Reading the RTL
behind them found the rest of the pattern: a beat reads four banks from an
even one, so banks 2k and 2k + 1 are always read together, and since the
block offset steps by an even number, both banks of a pair always hold as
many words and write at the same edges, so the writer's row, word count and
write count are equal in a pair too (70 more bits, which synthesis cannot
see as equal, since that takes the offset's invariant).

Candidates
----------

.. list-table:: Candidate recoveries (scan netlist area estimated from the kit's cell sizes)
   :header-rows: 1

   * - Candidate
     - Scan netlist
     - Timing risk
     - Covered by
     - RTL
     - Taken
   * - Mapper: one gain and one STTD register in place of 16 copies each
       (180 flip-flops), the layout buffers the fan-out
     - about -11,000
     - medium: the accumulate loop (+0.396 / +0.294 ns) gets a buffer tree
       on the gain
     - mapper unit bench beside release 2.1-160, locked bench, mutants
     - yes
     - yes
   * - Mapper: 32 lane signs and 4 symbol bits registered in place of 128
       negate bits, the XOR after the registers (92 flip-flops)
     - about -3,500 net
     - medium: one XOR more on the accumulate loop
     - as above
     - yes
     - yes
   * - Writer: row, word count and write count kept once a bank pair
       (70 flip-flops)
     - about -4,500
     - low (control)
     - writer unit bench beside release 2.1-160, with the drain's paired
       reads; drain bench checks the pairing
     - yes
     - yes
   * - Drain: one read count a bank pair (45 flip-flops)
     - about -2,900
     - low
     - drain unit bench beside release 2.1-160
     - yes
     - yes
   * - Banks: request and address registers kept once a pair
       (60 flip-flops)
     - about -3,800
     - high: one register would drive two macros 566 um apart across the
       spine, against the fences that keep each bank's registers at its pins
     - would need a bank-pair bench
     - yes
     - no
   * - Two intake registers and one writer offset bit
     - about -250
     - low
     - unit benches
     - yes
     - no: too small to pay for a fourth changed unit
   * - Synthesis at high effort
     - about -3,400
     - low; but runs from power-up then give unknown clock-gate enables
       where the RTL has values, which the four-state checks read; with the
       rule that cures it the saving is 1,600
     - gate-level benches
     - no
     - no
   * - Synthesis aimed at area
     - about -800
     - low
     - gate-level benches
     - no
     - no
   * - Tie cells: up to eight tied pins a tie cell in layout
     - none (routed about -10,000)
     - none
     - sign-off electrical and LVS-free rule deck
     - no
     - no (routed only; kept in hand for the routed-area check)
   * - Channel table: 32 entries of 61 bits
     - none
     -
     -
     -
     - no: every bit is read (16 channels a cell, two pages)
   * - Drain: the selection register (256 flip-flops)
     - about -16,000
     - high
     -
     - yes
     - no: it holds a beat while the bus stops, so the five beats in flight
       would not fit, and throughput would fall
   * - Banks: the write data register (640 flip-flops)
     - about -40,000
     - medium
     -
     - yes
     - no: the writer may replace its buffer at the edge of a bank's last
       write, so the word must be held; waiting an edge longer changes
       throughput
   * - Writer: the block buffer (2,048 flip-flops)
     - about -130,000
     -
     -
     - yes
     - no: without it the next block could not be accumulated while the
       last one is written, and throughput would fall

The four taken candidates remove 387 flip-flops. Synthesis of the changed
RTL (release 2.2-160) gave 702,130 um2 of standard cells against 723,555 um2,
and the outline script's scan netlist estimate is 838,129 um2 against
865,166 um2 by the same script on release 2.1-160 (3.1% less); run r32
follows the steps to routed layouts.
