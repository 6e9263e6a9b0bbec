Run r38: reset and scan-enable trees of the routed layouts
==========================================================

The specification gave the ``clk_core`` domain reset about 9,000 flip-flops
and a buffer tree of five levels, and the ``scan_en`` and reset trees about
1,300 buffers each. This run counted them in the synthesized netlist and in
the routed layouts of releases 2.2-160 and 2.2.1-160.

Commands, on a checkout of bc4a51a with an empty build folder::

   make RELEASE=2.2-160 REVISION=base routed
   make RELEASE=2.2-160 REVISION=shrink routed
   make tall-routed
   python3 runs/r38_reset_trees.py DEF RESET_B 'sg13g2_s?dfrbpq_[0-9]+'
   python3 runs/r38_reset_trees.py DEF SCE 'sg13g2_(sdfrbpq|slgcp)_[0-9]+'

The routed DEFs equal those of the release runs r34 and r37: base
``7e64a241...``, shrink ``caf716f1...``, tall ``241f89b8...``.

``r38_reset_trees.py`` follows each flip-flop's reset pin, and each scan
flip-flop's and clock gate's scan-enable pin, up through buffers and
inverters to the first other driver, and counts the buffers on the way. It
stops with an error on a DEF without a COMPONENTS section (a copy of the
base DEF cut at 3 MB), on a pin that no net holds (pin name RESET), on a
master pattern that matches no instance, and on a net with no driver (the
base DEF with the multiplexer's output taken off its net); each of these
was run and exited with 1.

Synthesized netlist
-------------------

``build/v2.2-160/synth/fleurance.v`` has 9,334 flip-flops. 479 take their
reset from the ``clk_core`` domain reset (the test-mode multiplexer
``_26086_``, whose inputs are ``rst_core_n`` and the delay line's last
stage), 108 from the ``cfg_clk`` domain reset (multiplexer ``_26166_``),
and the other 8,747 have their reset pin tied high.

Routed layouts
--------------

.. list-table::
   :header-rows: 1

   * - Layout
     - ``clk_core`` reset: pins, buffers, depth
     - ``cfg_clk`` reset: pins, buffers, depth
     - ``scan_en``: pins, buffers and inverters, depth
   * - 2.2-160 base
     - 479, 156, 7 to 25
     - 108, 22, 1 to 5
     - 9,431, 1,044 and 586, 1 to 18
   * - 2.2-160 shrink
     - 479, 169, 2 to 28
     - 108, 21, 2 to 5
     - 9,431, 1,066 and 545, 2 to 19
   * - 2.2.1-160 tall
     - 479, 204, 3 to 30
     - 108, 19, 2 to 4
     - 9,431, 1,083 and 549, 2 to 21

The 72 spare flip-flops and 36 spare clock gates are not on these trees.

Outcome
-------

The specification's sections Resets and Fan-out and area now give these
figures. No layout, constraint or RTL changed.
