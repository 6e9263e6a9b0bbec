Fleurance-DCA release 1.1 ECO plan
==================================

Release 1.1 makes two functional changes to both revisions by a metal-only
ECO on each revision's routed release 1.0 database. The base layers of 1.0
(every cell, its place, its size and the supply grid) stay as they are, so
that a chip whose base masks are committed can take 1.1 by new metal masks
alone.

The changes
-----------

1. **ERR_DESC counts descriptors taken while the core is stopped.** In 1.0 a
   descriptor that the intake takes while the core is not active is accepted
   and dropped without a count. In 1.1 every such descriptor is counted once
   in ERR_DESC, whatever its fields (a disabled cell's and a bad one's
   included), and still has no other effect. ERR_DESC keeps its width, its
   saturation at 0xFFFF and its clear rule.
2. **ID carries the metal revision.** ID bits 15:8 read 0x00 in 1.0 and 0x01
   in 1.1, so that ID reads 0x0001_01LL (LL is LANES, 0x20).

Exact edges of change 1
~~~~~~~~~~~~~~~~~~~~~~~

The rule is decided at the take edge: the ``clk_core`` edge at which the
descriptor leaves the intake register (see the interface, section
Descriptors, for when that is). A descriptor is counted when the core is not
active before that edge, that is, when the take edge is not one at which the
core is active by the interface's section Stopping and starting. Edges are
counted as there:

* **Stop.** For a write of CTRL.enable to 0 at edge E, a descriptor taken at
  edge E + 1 or earlier is handled and counted as in 1.0. One taken at edge
  E + 2 or later is dropped and counted once in ERR_DESC.
* **Start.** The slot strobe port is registered, so a strobe sampled at
  edge P reaches the intake and the sequencer at edge P + 1. If it starts
  the core (CTRL.enable is 1 at edge P + 1), a descriptor taken at edge P or
  earlier is taken by a stopped core and counted. No descriptor is taken at
  edge P + 1. From edge P + 2 on, descriptors are handled as usual, so a
  descriptor accepted at edge P, which belongs to the new slot, is taken at
  P + 2 and handled as usual.
* **A strobe while the core stays stopped** (CTRL.enable is 0). No
  descriptor is taken at edge P + 1, or at the later edge at which the
  strobe is placed behind descriptors that were accepted before it. The
  descriptor waiting there is taken one edge later, and is dropped and
  counted.
* **Counted once.** A descriptor that was already counted in ERR_DESC
  because it met an open cell of another cell (it closes that cell at one
  edge and is taken at the next) is not counted again if the core stops
  before its take. Every other descriptor taken while the core is stopped
  adds exactly one.
* **Seen one edge after the take**, as every ERR_DESC count. The counter
  increments by at most one per cycle, holds at 0xFFFF, and a clear at the
  edge of a count leaves it at 1, as in 1.0.
* **Resets.** After a ``clk_core`` reset the counters are 0 and the core is
  stopped, so descriptors taken before the first strobe that starts the core
  are counted. A ``cfg_clk`` reset sets CTRL.enable to 0, and the stop edges
  above apply from the edge at which the register is reset.

Nothing else changes: a descriptor taken while stopped opens no cell, closes
none, adds no channel, and is not counted in ERR_OVERFLOW.

The RTL change
--------------

The patches in ``eco/`` hold the change; make applies them to a copy of the
1.0 sources under the build folder, and the 1.0 sources stay as they are.

* ``desc_intake``: the error event gains one term, ``take && !core_active``,
  beside the existing ones, under the same ``!intake_counted`` guard that
  keeps a descriptor from being counted twice.
* ``cfg_regs``: ID bits 15:8 hold the metal revision, 0x01.

The gate-level patch
--------------------

Each change is a small cone in front of one existing register's D input. No
register is added, and both patches are made of spare gates only.

ERR_DESC (register ``intake.desc_error_reg``, clocked by ``clk_core``)::

    a   = NAND2(intake_valid, intake_free)   -- not (take)
    t   = NOR2(a, intake_counted)             -- take, not yet counted
    D   = MUX2(A0 = t, A1 = D_1.0, S = active)

``intake_free`` is true when the intake register is empty or its descriptor
is taken, so ``intake_valid AND intake_free`` is ``take``. Every term of the
1.0 error event needs an active core, so D_1.0 is 0 while the core is
stopped, and the mux gives D_1.0 OR (take AND NOT active AND NOT counted),
the rule of the RTL. The inputs are the Q of ``intake.intake_valid``,
``intake.intake_counted`` and ``sequencer.active``, the synthesized net of
``intake_free`` (checked to be a NAND2 of ``intake_valid`` and the
synthesized not-take net), and the register's 1.0 D net. The NAND2 and
the NOR2 come from the spare group nearest the take logic and the mux from the
group nearest the register, which may be the same group. The 1.0 event, whose
path has the least slack, then keeps a short wire to the register, and the new
term, with nearly 2 ns to spare, crosses the distance between the two.

ID bit 8 (register ``registers.read_data[8]``, clocked by ``cfg_clk``)::

    a   = NAND2(read word is 0, read_accept)
    b   = INV(D_1.0)
    D   = NAND2(a, b)                            -- D_1.0 or (ID read)

In 1.0 an accepted read of ID loads 0 into bit 8, so OR-ing the accepted ID
read into the register's D gives 1 there and leaves every other case as it
was. The inputs are the synthesized nets of the read word decode (address
bits 7:2 all 0) and of ``read_accept``, and the register's 1.0 D net. One
spare group beside the registers holds these three gates.

Cut points, spares and ties are found by query in each revision's routed
database: the registers by name, the synthesized nets by name with their
driver and its inputs checked, and the spare group by distance from the cells
that it joins (the nearest group whose gates are all unused). Both revisions
come from one scan netlist, so the synthesized nets have the same names in
both. Repair turned the polarity of some synthesized nets differently in the
two revisions (the inverted ``active`` net is inverted once in the shrink
revision and twice in the base), so the patch reads registers' outputs
wherever it can, and the check of a synthesized net counts inversions.

What changes in the layout
--------------------------

* Cells: none added, removed, moved or resized. Spare gates' inputs leave
  their tie nets and join signal nets; their outputs join new nets.
* Nets: for ERR_DESC, 5 existing nets gain or lose a pin (intake_valid,
  intake_free, intake_counted, active, and the 1.0 D net, which now feeds the
  mux in place of the register), 3 new nets (a, t and the new D), and 2 tie
  nets that the group's gate inputs leave: 10 in all. For ID, 3 existing nets
  (read word decode, read_accept, 1.0 D), 3 new nets (a, b, new D) and 2 tie
  nets: 8 in all. Only these 18 nets are routed again. Each revision's routing
  step holds every other net as fixed wiring, so that the router cannot move
  it.
* Masks: signal wires and vias on Metal1 to Metal5 and Via1 to Via4 only.
  The supply grid, TopMetal1, TopMetal2 and their vias, the base layers and
  the pins stay as they are.
* Timing: the new paths are timed at both corners with placement-based
  parasitics before routing, and from the extracted layout after it.

Sign-off
--------

Each revision's release 1.1 has its own configuration,
``signoff/fleurance-1.1.toml``, named ``fleurance-REVISION-1.1``. It
includes the same locked limits and outline goals, takes the synthesized
patched RTL as its synthesis netlist, and has a frozen table whose start is
the 1.0 routed database: ports, pins, pin order, outline, placement, base
layers and the clock tree are kept. Its goals bound the frozen check's
figures: no cell added, removed, moved or resized, and no more nets routed
again than listed above.
