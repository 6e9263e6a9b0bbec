Fleurance-DCA release 2.0 memory test plan
==========================================

Release 2.0 adds a memory test controller, ``mbist``, that runs a March C-
test over the ten slot-buffer SRAMs through their BIST ports. Software or a
tester starts it and reads its result through the AXI4-Lite registers, so the
block keeps its ports, pins and outlines. The change reaches the base layers,
so both revisions are placed and routed again in their release 1.0 outlines.
Release 1.1's two changes (ERR_DESC counts descriptors taken while the core is
stopped, and ID carries a metal revision field) are part of the 2.0 RTL.

Controller
----------

One controller drives all ten macros. It broadcasts the BIST address, the
write data, the write and read enables and A_BIST_EN to every macro, and
gives A_BIST_MEN to the one macro under test. The macros are tested in turn.
Each one's read data passes through its own read-data register in
``slot_bank`` and the drain's four-of-ten selection, as a functional read does.
One 64-bit compare sits at the output of that selection.

.. list-table::
   :header-rows: 1

   * - Macro pin
     - Release 2.0 connection
   * - A_BIST_CLK
     - The net of A_CLK, so that the macro's clock is the same whichever port
       A_BIST_EN selects
   * - A_BIST_EN
     - Controller register, broadcast, forced to 0 while ``test_mode`` is 1
   * - A_BIST_MEN
     - Controller register gated by the macro's select, forced to 0 while
       ``test_mode`` is 1
   * - A_BIST_WEN, A_BIST_REN
     - Controller registers, broadcast
   * - A_BIST_ADDR[7:0]
     - Controller address register, broadcast
   * - A_BIST_DIN[63:0]
     - One controller register on every bit (see Data backgrounds),
       broadcast
   * - A_BIST_BM[63:0]
     - Tied to 1, so that every write writes every bit
   * - A_CLK, A_MEN, A_WEN, A_REN, A_ADDR, A_DIN, A_BM, A_DLY
     - As in release 1.0

The functional inputs keep their logic and their timing. No clock gate stands
in front of a macro, and no macro row gets a pipeline stage of its own.

Read register in test
~~~~~~~~~~~~~~~~~~~~~

In release 1.0 the read-data register's clock gate opens only for a
functional read (``read_done``). In release 2.0 the gate's enable is
``read_done`` or ``bist_read_done`` of the same bank, where ``bist_read_done``
is one controller register that follows the broadcast read enable by one
cycle, gated by the bank's select. The gate's enable pin changes and nothing
is added between A_DOUT and the register, whose path is the tightest at the
macro.

Shared compare
~~~~~~~~~~~~~~

The drain's selection puts bank ``2s + w`` (mod 10) in word ``w`` of its
output when its start is ``s``. While a test runs, the selection's one-hot
start comes from the controller instead of the drain's ``select_start``
register: start ``m / 2`` for macro ``m``, which puts the macro in word 0 when
``m`` is even and word 1 when it is odd. The compare takes word ``m mod 2``,
compares it bit by bit with the expected word, and registers the OR of the
differences. The drain's own registers are neither loaded nor changed by a
test, so the drain is where it was when the test began.

The expected word, the address and the march element of each read follow it
through a pipeline of two registers, which is the read's own latency to the
selection for every macro:

.. list-table::
   :header-rows: 1

   * - Edge
     - Read of address A
   * - T
     - The controller registers the read (A_BIST_REN, A_BIST_ADDR = A)
   * - T + 1
     - The macro performs the read; stage 1 of the pipeline holds A
   * - T + 2
     - The read-data register loads A_DOUT; stage 2 holds A
   * - T + 3
     - FAIL, the macro's fail bit and, for the first failure, MBIST_FAIL are
       written straight from the compare, with stage 2's address and element
       and the controller's macro and background, which change no earlier
       than T + 3

Algorithm
---------

March C- with six elements, applied to all 256 words of each selected macro
at ``clk_core`` speed:

.. list-table::
   :header-rows: 1

   * - Element
     - Order
     - Operations per word
   * - 0
     - up
     - w0
   * - 1
     - up
     - r0, w1
   * - 2
     - up
     - r1, w0
   * - 3
     - down
     - r0, w1
   * - 4
     - down
     - r1, w0
   * - 5
     - up
     - r0

Here 0 and 1 stand for the background and its complement. Element 0 and
element 5 may run in either order by the algorithm, and both run upwards. One
operation is issued in every cycle, so a pass over one macro with one
background takes 10 x 256 = 2,560 cycles. Every failing read is counted
against its macro, and the test goes on to its end.

Data backgrounds
~~~~~~~~~~~~~~~~

The solid background writes 0 to every bit. The checkerboard background
writes values such that any two physically adjacent bit cells hold opposite
values. It rests on the address map of the macro's datasheet and on the pin
order of its abstract:

* The row of a word is given by address bits 7:2 (inverted by the row
  scrambling, which keeps adjacent rows adjacent), and the column within a
  data bit's group of four by address bits 1:0.
* Data bit ``d`` occupies its own group of four columns. Bits 0 to 31 lie in
  the sub-array west of the row decoder and bits 32 to 63 in the one east of
  it, as the abstract's pins A_DIN[31] at 352 um and A_DIN[32] at 432 um
  show. The west sub-array is mirrored, so its column order within each
  group runs opposite to the east one's.

A bit cell's row parity is ``A[2]`` and its column parity ``A[0]``, inverted
in the mirrored sub-array. A group's last column and the next group's first
have opposite parity in either order, and the two sub-arrays meet only
across the decoder. So ``A[0] xor A[2]`` on every bit is a checkerboard in
both sub-arrays, and a write drives one value on all 64 data pins. The
datasheet's translation table also names a mirror below bit 12, a line that
its other entries carry for every width. It contradicts the abstract, whose
bits 11 and 12 sit side by side in the west sub-array, and a pattern
inverted below bit 12 would put equal values in those two columns. The
specification states the map that the checkerboard relies on, and a check
of the project reads it from the macro's netlist and layout.

Order and length
~~~~~~~~~~~~~~~~

A test runs the selected macros in ascending order, and for each macro the
solid background before the checkerboard, as selected. Each pass is followed
by two idle cycles, in which the pipeline's last reads are compared while
the macro is still selected. With all ten macros and both backgrounds a test
takes 20 passes of 2,562 cycles, plus one cycle to enter and three to leave
test mode: 51,244 cycles from the accepting edge to the edge at which BUSY
falls, 0.366 ms at 140 MHz. In general it takes ``2,562 x macros x
backgrounds + 4`` cycles.

Registers and edges
-------------------

Three registers are added at free addresses. The existing registers, their
addresses and reset values stay, except ID.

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
     - 0x0002_0020
     - Bits 31:16 the base-layer release (0x0002), bits 15:8 the metal
       revision (0x00), bits 7:0 LANES
   * - 0x20
     - MBIST_CTRL
     - RW
     - 0x03FF_0030
     - 0 START (write 1 to start, reads 0), 1 ABORT (write 1 to abort, reads
       0), 4 solid background, 5 checkerboard background, 25:16 macro mask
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
     - First failure: 7:0 address, 11:8 macro, 14:12 march element, 15
       background (0 solid, 1 checkerboard)

Byte strobes apply to MBIST_CTRL: byte 0 holds START, ABORT and the
background bits, bytes 2 and 3 the mask. The mask and backgrounds written
with START are the ones the test uses. While a test runs (BUSY is 1),
writes to the mask and background bits are ignored, so a test always runs
the passes that its start selected.

Edges
~~~~~

The clocks are related, and each ``cfg_clk`` edge is a ``clk_core`` edge. For
a write of MBIST_CTRL accepted at edge W, the controller sees START or ABORT
at edge W + 1, the first ``clk_core`` edge after W, as an error counter sees
a clear.

* **Start.** A START seen at edge S is accepted if the core is stopped
  (STATUS bit 0 is 0), nothing is left to drain (STATUS bit 1 is 0), no test
  is running, the mask is not 0 and a background is selected. Otherwise it
  is refused: REFUSED is set and nothing else changes. A START seen up to
  edge X + 3 of a test's end is refused too, so the earliest accepted start
  after a test is X + 4. An accepted start
  clears DONE, FAIL, ABORTED, REFUSED and the macro fail bits at edge S, and
  BUSY reads 1 after edge S.
* **Entry.** A_BIST_EN rises after edge S with every enable low, the macros'
  first edge in test mode (S + 1) performs nothing, and the first operation
  is registered at edge S + 1 and performed at edge S + 2.
* **Passes.** Pass ``p`` (counted from 0) registers its operations at edges
  S + 1 + 2,562p to S + 2,560 + 2,562p, one at each edge, and nothing at the
  two edges after them.
* **End.** After ``P`` passes the end sequence starts at edge X = S + 1 +
  2,562P. No operation is registered from edge X on, A_BIST_EN falls after
  edge X + 1, the core is held off the macros for one more cycle, and BUSY
  falls and DONE rises after edge X + 3 = S + 4 + 2,562P.
* **Abort.** An ABORT seen at edge B during a test starts the end sequence at
  edge B: no operation is registered from edge B on, A_BIST_EN falls after
  edge B + 1, and BUSY falls after edge B + 3 with DONE and ABORTED set.
  Reads already performed are still compared. An ABORT with no test running,
  or seen at edge X + 1 or later, does nothing. One seen at X, where no
  operation is left, sets ABORTED, and BUSY still falls after X + 3. A write with both START and
  ABORT set aborts a running test, and neither starts nor is refused.
* **Strobe.** From an accepted start until BUSY falls, the core ignores the
  slot strobe whatever CTRL.enable holds. A strobe sampled at edge P reaches
  the core at edge P + 1, and it is ignored if BUSY reads 1 before that edge
  or a start is accepted at that edge. So a start and a strobe that meet at
  one edge give a test, and the core stays stopped. Descriptors taken during
  a test are dropped and counted in ERR_DESC as for any stopped core.
* **CTRL writes** are taken as usual during a test, since the antenna enables
  and the shift share their byte with CTRL.enable. CTRL.enable set during a
  test starts the core at the first strobe that reaches it after BUSY falls.
* **Resets.** A ``clk_core`` reset clears the controller and its results at
  once and leaves A_BIST_EN low. A ``cfg_clk`` reset aborts a running test as
  ABORT does. Let R be the ``clk_core`` edge of the ``cfg_clk`` edge at which
  the configuration domain's readies fall (the fourth that samples the reset
  low). The domain's quiesce, which rises one ``cfg_clk`` edge earlier, acts
  as an ABORT seen at R and at every edge after it while it lasts: no
  operation is registered from R on, BUSY falls after R + 3 with ABORTED
  set, and a START seen from R on is refused. A START seen at R - 1 is
  accepted and aborted at R, before any operation. A_BIST_EN is low long
  before the registers are reset, four ``cfg_clk`` edges after R. The
  results in MBIST_STATUS and MBIST_FAIL live in the ``clk_core`` domain and
  are kept.

MBIST_FAIL holds the first failure of the last test that had one. It is not
cleared by a start, and is valid while FAIL is 1. MBIST_STATUS and
MBIST_FAIL live in the ``clk_core`` domain: a read accepted at edge R
returns what they hold after edge R - 1, as the error counters do. BUSY is
MBIST_STATUS bit 0, and is not STATUS bit 1 (busy), which tells whether
cells are on their way.

Clock select and test mode
--------------------------

A_BIST_EN selects the macro's clock as well as its port. Both clock pins are
on one net, driven by the macro's own ungated clock buffer, which the clock
tree stage places so that the macro leads its bank registers. The hold and
read budgets of release 1.0 rest on that lead, and they hold in test as well.
The Liberty gives A_DOUT's clock-to-output arc from A_CLK only, and A_BIST_EN
has no timing arc. With both pins on one net, the analysed launch of the read
data is the true one in test too.

The datasheet allows no read, write or write-through in the cycle before and
the cycle after A_BIST_EN changes, with A_MEN and A_BIST_MEN both 0. The
plan reads it at the macro's clock edges: where edge e is the first at which
the macro samples a new A_BIST_EN, A_MEN and A_BIST_MEN are 0 at edges e - 1
and e. The entry (e = S + 1) and the end (e = X + 2) keep that rule, and
an abort (e = B + 2) does too, since its last operation is performed at
edge B. The testbench asserts the rule at every macro in every cycle,
except at a reset and at the entry to scan test, where the slot buffer holds
nothing that must survive.

In scan shift, ``test_mode`` forces A_BIST_EN and A_BIST_MEN to 0 whatever
the controller's registers hold, so that shifting never toggles a macro's
clock select. The controller's flip-flops are scan flip-flops on the chains,
and its registers are clock-gated like the rest.

The test runs at speed. There is no false path or multicycle path on the test
logic, and every BIST pin check is timed in func mode at every corner.

Broadcast timing
~~~~~~~~~~~~~~~~

The Liberty's slow-corner checks at the BIST pins, against A_BIST_CLK, are
those of the functional pins:

.. list-table::
   :header-rows: 1

   * - Pins
     - Setup (ns)
     - Hold (ns)
   * - A_BIST_MEN, A_BIST_WEN
     - 0.85
     - 0.38
   * - A_BIST_REN
     - 0.46
     - 0.41
   * - A_BIST_ADDR
     - -0.20
     - 0.85
   * - A_BIST_DIN, A_BIST_BM
     - -0.40
     - 1.05

A broadcast net runs from the controller in the spine to the farthest macro
pin, about 1,100 um of wire through a buffer tree, which the slow corner
prices at about 1.5 ns. With the macro clock's lead of up to 0.5 ns over the
registers, 0.85 ns of setup and 0.21 ns of uncertainty, a broadcast path has
about 4 ns of slack in the 7.14 ns cycle, so it takes one cycle from a
controller register to every macro. The hold at DIN and ADDR is met by the
tree's own delay and the hold repair, as on the functional inputs.

Area
----

Release 1.0's scan netlist is 865,462 um2, which is 47.81% of the shrink's
free core. At most 48% leaves about 3,400 um2, and the base revision's 44%
about 6,500 um2. Each flip-flop costs 63.5 um2 as a scan flip-flop.

.. list-table::
   :header-rows: 1

   * - Part
     - Flip-flops
     - Estimate (um2)
   * - MBIST_CTRL bits and request edges (``cfg_regs``)
     - 14
     - 1,240
   * - Sequencing: state, address, element, phase, macro, background, gap
     - 29
     - 2,440
   * - Compare pipeline, two stages of 14 bits
     - 28
     - 1,780
   * - Status and first-failure log
     - 30
     - 2,000
   * - Compare: word select, 64 XOR, reduction
     -
     - 2,380
   * - Selection override, bank selects, read enables, test-mode gating
     -
     - 550
   * - Total
     - 101
     - 10,390

The estimate exceeds the shrink's room by about 6,500 um2. That area is
recovered in existing units without a change of function or of any target;
each recovery is measured by synthesis and recorded in the run record of
release 2.0. The main one is in the symbol mapper: its 16 copies of the
antenna 2 gain are copies of the antenna 1 gain masked by STTD, so each pair
keeps one STTD bit instead, which saves about 160 flip-flops. Ten parallel
compares, by comparison, would take about 9,000 um2 alone, which is why the
macros are tested in turn with one compare.

Placement and broadcast
-----------------------

The controller is placed in the spine between the macro columns, beside the
drain's selection, so that the broadcast runs out to the ten macros and the
compare sits on the data's own path. The timing-driven placer puts it there
by its connections alone. A region over the spine would draw it to the
spine's mouth, where the banks' read data turns into the band, and crowd the
routing there, so none is set. The broadcast nets are buffered trees built
by the layout's repair. The bank-side gates (the read enable's OR and the
test-mode gating) lie in each bank's fence with its registers.

Power during the test
---------------------

A test accesses a macro in every cycle with data that the functional
workload never shows. The sign-off's power and IR checks run a second time
with a testbench run of the memory test as the workload, in a run of their
own, and the drop is held to the block's share of the IR budget (18 mV per
rail). Both figures are recorded side by side.

Testbench
---------

The testbench plants faults in the behavioural memory of the kit's macro
model and checks that the controller reports each one with the right macro,
address and element. The faults are a stuck-at-0 and a stuck-at-1 bit, a bit
that cannot rise and one that cannot fall, idempotent coupling at the
aggressor's rise and at its fall, inversion coupling at either edge and state
coupling, each between two words holding physically adjacent cells, and three
address decoder faults: two addresses that reach one word, an address that
reaches no word (its read returns the macro's last output) and an address
that reaches two words (its read returns their AND). Each kind is planted in
the first and the last word and in the first and the last macro, with the
aggressor above and below its victim. It also runs a test with
no fault, a full slot after each kind of end (pass, fail, abort), every mode
interaction above, and the datasheet's A_BIST_EN rule as an assertion.

Releases 1.0 and 1.1
--------------------

The sources of release 1.0 stay where they are and are not changed, and
release 1.1 stays the set of patches in ``eco/``. Release 2.0's sources are
the release 1.1 sources with the changes in ``release2/`` applied, in a copy
under the build folder, as release 1.1's are. ``make signoff`` builds and
judges release 2.0, and ``make signoff RELEASE=1.0`` or ``RELEASE=1.1`` an
earlier release.
