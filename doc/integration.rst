=============================
Wryneck-VAC integration notes
=============================

Each shader core holds one Wryneck-VAC. The block sits between the shader core's fragment crossbar, which
drives its west edge, and tile writeback, which takes the drained tiles from its east edge. The APB registers
hang on the core's configuration bus. The ports, their budgets and everything seen at them are specified in the
interface document. These notes cover what the surrounding design must do.


Resets
======

The fragment source and tile writeback must take the same ``rst_n`` as the block. The drain stream carries no
beat index, so writeback knows the beat number only by counting from the first beat after reset. A core reset
in mid-drain ends the tile without its remaining beats, and a writeback that kept counting across it would
place the first rows of the next tile into the missing rows of the cut-off one.

- ``rst_n`` and ``presetn`` may be asserted and released asynchronously. The block synchronizes both edges of
  each inside.
- ``presetn`` belongs to the APB system and may be applied alone. The block goes on taking and draining tiles
  through it.
- A core reset alone loses the tile in progress and any drain in progress. The APB side still answers, and it
  shows the reset in ``STATUS.CORE_RESET`` and ``STATUS.READY``.
- In ``scan_mode`` both reset pins reach the logic directly, so the tester controls reset.


Clocks
======

- ``clk`` is the shader core's clock. The block's own tree is balanced to the slices' insertion
  delay, and its port budgets count from the mean clock arrival at its port registers. The fragment source and
  tile writeback must be timed against the same ``clk`` tree, with their own skew inside their share of the
  budget.
- ``pclk`` is the configuration bus clock, with no phase relation to ``clk``.
- In the shift mode both clocks come from the tester.

The periods are given in the interface under *Top ports*.

Both clock pins lie on the east edge. ``clk`` enters at the height of the spine, the horizontal band between
the north and south slices.


Port budgets and pin edges
==========================

The fragment source launches across its own crossbar, so it takes the larger part of the cycle on the west
edge, and the block's ``frag_ready`` comes from a register beside its pin to leave the source the same share on
the return path. The flush stream and APB budgets leave both sides about half of the cycle.

All signal pins are on M4, and the supply pins are the block's M9 straps.

- West edge: the fragment interface. ``frag_valid``, ``frag_ready``, ``frag_tile_end``, ``frag_lane_en`` and
  ``frag_pixel`` lie at the middle of the edge. Lanes 0 to 7 of ``frag_word`` lie above them and lanes 8 to 15
  below. The shader core's crossbar should keep the same order to avoid crossing 1,200 wires at the boundary.
- East edge: ``flush_*``, ``apb_*``, ``clk``, ``pclk``, ``rst_n``, ``presetn``, ``scan_en``, ``scan_mode``,
  ``scan_in`` and ``scan_out``.

The block's planned outline, power and static drop are given in the plan. Its 3% static drop per rail is
counted from the M9 pins, so the drop of the chip's grid above them comes on top of it.


Scan
====

The block has 17 scan chains. Chain k, for k from 0 to 15, is a segment of top flip-flops followed by chain
k % 4 of slice k / 4 (integer division) and one top flip-flop beside the ``scan_out`` port, so chains 0 to 3
pass through ``u_slice0``, chains 4 to 7 through ``u_slice1``, and so on. The last flip-flop keeps the port
within its functional output budget, which a slice across the die could not meet. Chain 16 holds the ``pclk``
domain, so no chain crosses clocks. Every chain inverts at each flip-flop (the scan flops have only QN), so a
chain's polarity follows from its length; the stitcher's chain report gives both.

==========  ==============================================  ===========  =========================
Chain       Content                                         Shift clock  Planned length
==========  ==============================================  ===========  =========================
0 to 15     top segment, slice chain k % 4, one port flop   ``clk``      about 2,450 flip-flops
16          APB registers and ``pclk`` synchronizers        ``pclk``     a few tens of flip-flops
==========  ==============================================  ===========  =========================

A load of the longest chain takes about 24 us at the shift period. During shift ``scan_en`` and ``scan_mode``
are 1, and the chain ports leave half of the shift period to the tester.


Hand-off views
==============

Both levels are handed over with the same set of views, built from the checkout by the Makefile:

======================  ================================================================================
View                    Content
======================  ================================================================================
GDS                     the routed layout of the slice and of the top, the slices placed inside the top
LEF                     the abstract of each level, with pins and obstructions
Liberty                 timing of each level at SS, TT and FF, each written from a session of one corner
netlist                 the final Verilog netlist of each level
SPEF                    parasitics extracted from the final layout of each level
SDC                     the constraints of each mode (func and shift) and of the slice's spine budget
ECO database            the routed slice database on which the compare-rule ECO is applied
======================  ================================================================================

The slice budget, given in the interface under *Slice ports*, serves all four instances. The bank macro's
timing and power come from a typical-only model of ``fakeregfile_64x64``, so every figure that rests on them
is an estimate.
