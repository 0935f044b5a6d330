=============================
Wryneck-VAC integration notes
=============================

Each shader core holds one Wryneck-VAC. The block sits between the shader core's fragment crossbar, which
drives its west edge, and tile writeback, which takes the drained tiles from its east edge. The APB registers
hang on the core's configuration bus. The ports, their budgets and everything seen at them are specified in the
interface document. These notes cover what the surrounding design must do, what the hand-off views contain
and where the block still misses its targets.

The top's measured figures below come from the run record *Top fourth pass: repair with the station's region
lifted, first routed top on the rebuilt slice*, and the slice's from the record *Slice: post-route repair on
the routed slice*, section *Clock slew and useful skew*, unless another record is named. The tables give the
section of the record. The views' own figures come from the record *Hand-off views: the top's timing models
and the collected folder*. Every figure that rests on the bank macro's typical-only model of
``fakeregfile_64x64`` is marked as an estimate. These are all of the slice's timing, power and IR drop, and
so every top figure that times or loads the slices.


Ports and pin edges
===================

All signal pins are on M4. The north and south edges carry no pin.

=====  ========================================================================  ====  ============
Edge   Ports, south to north                                                     Pins  Pitch
=====  ========================================================================  ====  ============
west   ``frag_word`` lanes 15 to 8 (bit 1023 at the south end), ``frag_pixel``,  1203  0.192 um
       ``frag_lane_en``, ``frag_tile_end``, ``frag_ready``, ``frag_valid``,
       ``frag_word`` lanes 7 to 0 (bit 0 at the north end)
east   ``flush_data[255:0]``, ``flush_last``, ``flush_valid``, ``flush_ready``,  636   0.288 um
       ``rst_n``, ``clk``, ``scan_en``, ``scan_mode``, ``scan_in``,
       ``scan_out``, ``flush_data[511:256]``, APB ports, ``presetn``, ``pclk``
=====  ========================================================================  ====  ============

The west pins run from y = 6.6 to 237.4 um, with the pixel, lane enable and control pins in the middle (104.9
to 139.1 um). The east pins run from y = 47.1 to 230.0 um. ``clk`` lies at y = 122.0 um, the height of the
spine, which is the horizontal band between the north and south slices, and ``pclk`` at the north end. The
shader core's crossbar should keep the west edge's order to avoid crossing 1,200 wires at the boundary.

The fragment source launches across its own crossbar, so it takes the larger part of the cycle on the west
edge, and the block's ``frag_ready`` comes from a register beside its pin to leave the source the same share on
the return path. The flush stream and APB budgets leave both sides about half of the cycle. The budgets
themselves are given in the interface under *Top ports*.


Clocks
======

- ``clk`` is the shader core's clock. The block's own tree is balanced to the slices' insertion
  delay, and its port budgets count from the mean clock arrival at its port registers. The fragment source and
  tile writeback must be timed against the same ``clk`` tree, with their own skew inside their share of the
  budget.
- ``pclk`` is the configuration bus clock, with no phase relation to ``clk``.
- In the shift mode both clocks come from the tester.

The periods are given in the interface under *Top ports*.

The budgets count from the port registers, so the chip's tree must bring ``clk`` to the block's pin one top
latency ahead of the neighbours' registers. The timing models count every arc from the clock pin and so include
that latency:

=================================================  ================  ================  =======================
Figure                                             SS                FF                Source
=================================================  ================  ================  =======================
top's mean arrival at its registers, routed        732.9 ps          not read          *Detailed route*
top's mean arrival, global route after repair      713 ps            418 ps            *Global route*
spread of the top's register arrivals, routed      139.7 ps          not read          *Detailed route*
slices' mean in flat timing, top's at 732.1 ps     699.2 ps          not read          *Flat timing*
slice's mean arrival at its port registers         359.4 ps          not read          slice's sign-off
``clk`` tree path in the top's model, min / max    344.5 / 801.5 ps  199.8 / 473.2 ps  views record (estimate)
``clk`` tree path in the slice's model, min / max  275.2 / 403.5 ps  147.7 / 236.1 ps  views record (estimate)
``clk`` to ``flush_valid`` in the top's model      1,002.5 ps        545.5 ps          views record (estimate)
``frag_word`` hold to ``clk`` in the top's model   605.4 ps          370.5 ps          views record (estimate)
=================================================  ================  ================  =======================

The ``pclk`` tree is wide. In the shift mode at FF the APB response registers are clocked at 197.0 ps and the
status synchronizer at 313.3 ps (*Flat timing*), and 13 ``pclk`` clock pins exceed the slew limit (see *Known
misses and estimates*).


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
  shows the reset in ``STATUS.CORE_RESET`` and ``STATUS.READY``. A pulse that the synchronizer holds for one
  edge acts as a long one: nothing taken before it drains after it, and the counters start again from 0.
- In ``scan_mode`` both reset pins reach the logic directly, so the tester controls reset.

In the functional mode the constraints bound the path from ``rst_n`` to its synchronizer to one ``clk`` period
(889 ps) and from ``presetn`` to one ``pclk`` period (10 ns), with no hold check. In the shift mode both are
bounded to 5 ns. The chip's reset wiring must meet the same bounds.


Slice ports
===========

The top places ``wvac_slice`` four times, and the one budget of the interface under *Slice ports* serves every
instance, because the north slices are mirror images of the south ones with the same pin order along x:

==========================  ===========  ===================  ==========================  ======================
Instances                   Orientation  Pin edge             Inputs arrive               Outputs valid
==========================  ===========  ===================  ==========================  ======================
``u_slice0``, ``u_slice2``  R0           north, on the spine  622 ps after the slice's    267 ps after it
                                                              mean clock arrival
``u_slice1``, ``u_slice3``  MX           south, on the spine  622 ps                      267 ps
==========================  ===========  ===================  ==========================  ======================

The slice's 1,357 signal pins are on M5 at a pitch of 0.096 um, from x = 28.4 to 158.6 um of its 187.056 um
width, with ``clk`` at x = 93.1 um. The slice's port registers are clocked within 42.4 ps of the
mean at SS, against the 44.45 ps that sign-off allows.


Power and static IR drop
========================

===================================================  ==========================  ===========================
Figure                                               Value                       Source
===================================================  ==========================  ===========================
slice power, sustained workload                      87.3 mW (estimate)          slice's sign-off
block power in the top's sign-off                    393.7 mW (estimate)         top's sign-off
slice static drop, VDD / VSS (share 1%)              0.67% / 0.64% (estimate)    slice's sign-off
top's own static drop, VDD / VSS (share 2%)          1.24% / 1.03% (estimate)    top's sign-off
both levels, VDD / VSS (limit 3%)                    1.9% / 1.66% (estimate)     ``make targets``
ECO slice power, sustained workload                  89.9 mW (estimate)          ECO slice's sign-off
block power in the ECO top's sign-off                404.2 mW (estimate)         ECO top's sign-off
ECO top's own static drop, VDD / VSS                 1.27% / 1.06% (estimate)    ECO top's sign-off
ECO build, both levels, VDD / VSS                    1.94% / 1.69% (estimate)    ``make ir-shares-eco``
===================================================  ==========================  ===========================

Every figure in this table comes from the eighth build with the top's hold ECO and threshold trim (records
*One-edge core reset and the eighth build* and *Hold ECO on the routed top, and slew at the slices' input pins*), whose slices are the
seventh build's signed off again. The ECO slice's drop equals the frozen slice's to the figures
shown.

The plan counted 166 mW for the block, and the records do not explain the difference. The slice's figures take
2 mW for each bank macro on top of its model. The top's drop analysis loads each slice as one block at its own
run's power (record *Top second pass: clock balance, grid over the slices, slice after post-route repair*). The
drop is counted from the block's M9 supply pins, so the drop of the chip's grid above them comes on top of it.


Layout, layers and keep-outs
============================

======================  ==================================  ==================================
Item                    Top (``wvac``)                      Slice (``wvac_slice``)
======================  ==================================  ==================================
outline                 462.672 x 244.08 um                 187.056 x 95.04 um
signal routing          M2 to M7 (clock M4 to M7)           M2 to M6 (clock M4 to M6)
supply                  M7 to M9 over the slices' M6        rails on M1 and M2, straps on M5
                                                            and M6
supply pins             M9 straps, 23 for each net, 1.6 um  M6 straps, 18 for each net,
                        wide at a pitch of 21.6 um          0.288 um wide
abstract blockages      M1 to M9 over the whole outline     M1 to M6 over the whole outline
======================  ==================================  ==================================

The chip may route nothing over the block, since the abstract blocks every metal layer over the whole outline.
The blockages cover the M9 supply pins as well. OpenROAD reaches pins through such blockages, as the top does
on the slice's abstract, and another router must do the same. In the same way the slice's abstract leaves the
top only M7 for signals over a slice, and M7 to M9 for its supply. The widest channel between the slices and
the die edges is 8.2 um (record *Top first pass to GDS on the routed slice*).


Scan
====

The block has 17 scan chains. Chain k, for k from 0 to 15, is a segment of top flip-flops followed by chain
k % 4 of slice k / 4 (integer division) and one top flip-flop beside the ``scan_out`` port, so chains 0 to 3
pass through ``u_slice0``, chains 4 to 7 through ``u_slice1``, and so on. The last flip-flop keeps the port
within its functional output budget, which a slice across the die could not meet. Chain 16 holds the ``pclk``
domain, so no chain crosses clocks. Every chain inverts at each flip-flop (the scan flops have only QN), so a
chain's polarity follows from its length; the stitcher's chain report gives both.

==========  ==============================================  ===========  ===================================
Chain       Content                                         Shift clock  Length
==========  ==============================================  ===========  ===================================
0 to 15     top segment, slice chain k % 4, one port flop   ``clk``      2,453 or 2,454 flip-flops
16          APB registers and ``pclk`` synchronizers        ``pclk``     a few tens of flip-flops (planned)
==========  ==============================================  ===========  ===================================

The lengths of chains 0 to 15 were read in the record *Top first pass to GDS on the routed slice*, where the
scan shift check passed all 17 chains on the final netlists. The length of chain 16 has not been recorded. A
load of the longest chain takes about 24.5 us at the shift period. During shift ``scan_en`` and ``scan_mode``
are 1, and the chain ports leave half of the shift period to the tester.


Compare-rule ECO
================

The ECO changes the compare rule from depth alone to the whole word (plan, *Compare rule*). It keeps the
block's ports, outline, slice pins and pin order and the budgets of both levels, and it leaves the top's own
logic as it is. Tile writeback sees a difference only in the drained words:

=======================================  ============================  ============================
Item                                     Frozen design                 ECO
=======================================  ============================  ============================
depth tie on one pixel                   earlier vector, lowest lane   lowest primitive ID
pixel hit only at depth ``FFFF_FFFF``    drains as all ones            drains with its word
slice cells at synthesis                 44,794                        53,078
slice flip-flops                         7,191                         7,447
slice layout                             routed, SIGNOFF PASS          re-placed from the patched
                                                                       RTL in the frozen core,
                                                                       routed, SIGNOFF PASS
slice die                                187.056 x 95.04 um            187.056 x 95.04 um, kept
slice abstract (LEF)                     as handed over                the same text
merge and bank-loop setup slack, SS      +66.0 / +71.5 ps, extracted   +22.7 / +66.6 ps, extracted
slice setup and hold at sign-off         +4.3 / +10.0 ps               +1.3 / +7.6 ps
top on the slice's views                 SIGNOFF OPEN (slack)          SIGNOFF OPEN (slack, 12 slew
                                                                       pins, frozen check)
scan chain length in the slice           1,797 to 1,798                1,861 to 1,862
=======================================  ============================  ============================

The cell counts come from the record *Compare-rule ECO on the RTL*, and the layout figures from the record
*Compare-rule ECO on the routed slice*, sections *Re-placed ECO in the frozen core* and *ECO top*. Edited into
the routed slice in place, the ECO added 12,041 cells without moving a frozen cell but did not route in three
forms of the route. It was then re-placed from the patched RTL with the slice's own flow, with the core held
at the frozen size: that layout keeps the frozen slice's ports, pin shapes, pin order and outline, and signs
off (SIGNOFF PASS). Its abstract is the same text as the frozen slice's, so the top's floorplan and routes over
the slices stand. On the ECO slice's timing views the top keeps its own slack misses, and 12 of its nets go
over the slew limit at SS (worst 0.406 ns, against none on the frozen slice's views, record *Hold ECO on the
routed top, and slew at the slices' input pins*), which buffering those nets in the top would mend; that
change has not been made, so the ECO top is not signed off. In the re-placed form the 256 added flip-flops (the low
halves of the banks' forward registers) are scan flops on the slice's four chains, each 64 flops longer, so
the top's chains through the slices grow by 64 flops each. Every bench run and the tie run pass on the ECO's
RTL at both levels. The ECO build's hand-off (``make handoff HANDOFF_BUILD=eco``) hands over the ECO slice's
database as ``wvac_slice_eco.odb``.


Known misses and estimates
==========================

The slice and the ECO slice are signed off and the top and the ECO top are not, so the block is not signed
off. In the eighth build with the top's hold ECO and threshold trim (records *One-edge core reset and the
eighth build* and *Hold ECO on the routed top, and slew at the slices' input pins*) both slices' runs end in
SIGNOFF PASS, and both tops' in SIGNOFF OPEN, every miss being listed in the project's pending list:

===========================================  ==============================================================
Miss                                         Figure
===========================================  ==============================================================
top hold                                     -10.2 ps at SS (1 endpoint), -13.1 ps at TT and -17.4 ps at
                                             FF (315 endpoints), fragment inputs, in both modes
ECO top data pins over the slew limit at SS  12 (worst 0.406 ns); none on the frozen slice's views
flat timing across both levels               setup -9.4 ps at SS, hold -31.2 ps at FF (fragment inputs)
slices' input pins, flat                     1,488 pins inside the slices over the 320 ps slew limit at SS
                                             (worst 728.7 ps), nearly all behind the east pair's
                                             input pins
===========================================  ==============================================================

Read against the budgets, the fragment inputs' hold miss means that the fragment source would have to hold
its outputs about 18 ps past the mean clock arrival at FF, until the block is mended. Their setup meets. The other misses are not on a
port. The slices' input pins see the slow edges because their views carry no slew limit, so a top that
instantiates the slice elsewhere must hold those wires to the library's limit by its own means. The fragment inputs' window is set by the 5% derate on the whole clock latency with no common-path
credit, and by the capture registers' clock offsets from the mean, which have opposite signs at SS and FF
(record *Wide clock branches and the fragment input window*).

These figures are estimates or were not fully checked:

- every figure that rests on the bank macro's typical-only model, as listed at the head of these notes,
  the timing models of both levels included,
- DRC, which ran on sampled windows only (235 of 1,175 at the top, 38 of 190 in the slice),
- the scan shift check, which is zero-delay,
- the top's hold repair, which stops after 500 rounds at global route, and its detailed route, which stops
  after 20 iterations,
- the slice's surviving mutants, which change no output of the top (record *Mutants*).


Hand-off views
==============

``make handoff`` collects both levels' views into ``build/handoff``, each by a make dependency on the stage that
writes it, so it builds whatever is missing. ``HANDOFF_BUILD`` selects the build, ``frozen`` by default. With
``HANDOFF_BUILD=eco`` it takes the ECO slice's netlist and SPEF from the ECO's layout stage, and the routed
frozen slice once the ECO has run on it, since the ECO reads that database and never rebuilds it. It stops with
an error on the first view that no stage of the ECO writes yet (the slice's GDS, abstract and models, and every
view of the top), even when a file of that name is there.

They go into a folder for each level (``wvac_slice/`` and ``wvac/``) and ``constraints/``:

====================================  ====================================================================
File                                  Content and how it is made
====================================  ====================================================================
``wvac_slice.gds``                    the slice's routed and filled layout, from its GDS stage
``wvac.gds``                          the top's layout with the slice's merged in, from its GDS stage
``wvac_slice.lef``, ``wvac.lef``      abstract with pins and blockages, written in the slow corner's view
                                      run (``write_abstract_lef``) with its blockages widened to the
                                      whole outline, the top's by ``make wvac-final-views``
``*_SS.lib``, ``_TT``, ``_FF``        timing model of each level at each corner, written by
                                      ``write_timing_model`` in a run of that corner alone from the
                                      final database, its SPEF and the flow's SDC without driving cells
                                      (estimate)
``wvac_slice.v``, ``wvac.v``          final Verilog netlist without fill cells, the top's with the slices
                                      as instances of ``wvac_slice``
``wvac_slice.spef``, ``wvac.spef``    parasitics of the final layout, extracted once with the platform's
                                      single RC rule file. No other extraction corner exists, and the flow
                                      and the view runs read this one file at every corner
``constraints/*.sdc``                 sign-off mode files of each level (``*_func``, ``*_shift``), the
                                      slice's spine budget (``wvac_slice_interface.sdc``) and the files
                                      that they source, copied from the checkout
``wvac_slice_eco_start.odb``          the routed slice's final database, on which the compare-rule ECO is
                                      applied (``wvac_slice_eco.odb``, the ECO slice's final database,
                                      in a hand-off of the ECO build)
``manifest.txt``                      every file above with its SHA-256, the build and the commit of the
                                      checkout
====================================  ====================================================================

The SDC files source each other by their path in the checkout, so they keep the ``constraints/`` folder, and
each mode file also sources the sign-off's own ``sdc.tcl`` for ``at_mean_arrival``, which takes each budget
from the register nearest the mean clock arrival. A reader without the sign-off must replace those lines.
The manifest names the checkout's commit, and notes uncommitted changes in it. A view that its stage did not
rebuild can come from an earlier commit, since the stages follow the content of their inputs.

``make handoff`` ends with a check that every view is listed in the manifest, present, not empty and as
hashed, and that every file an SDC sources is there. ``make handoff-check`` runs the check on the folder as it
stands, and ``make handoff-selftest`` runs it on good and spoiled folders of its own.
