Top second pass: clock balance, grid over the slices, slice after post-route repair
===================================================================================

The top was built again from its floorplan on the views of the slice's repaired layout (the slice's final
stage now takes the repaired database by default, runs/slice_post_route_repair.rst), with three changes called for by
the first pass (runs/top_first_pass.rst): a finer grid over the slices, a balance of the port
registers' clocks, and the slice feed set again on the global route's wires. The placement stages
ran at make's 8 threads and the back end at 4. The flow is that of commit ``754120c``.

Static IR drop over the slices
------------------------------

The first pass dropped 5.65% on VDD and 5.17% on VSS, worst at ``u_slice3`` (329.0, 191.9 um). The
sign-off's drop analysis loads each slice as one block of 86.8 mW (124 mA) that draws its current
from the middle of each of its 18 M6 pin straps per net, so the worst point is the middle of a
slice. We rebuilt the grid of the first final layout with ``flow/wvac/pdn.tcl`` and ran the
sign-off's own analysis script on it (its powers, resistances and M9 sources). The rebuilt current
grid gave the same 5.68% for one slice alone, and setting one layer at a time to near zero
resistance showed where the 39.8 mV of ``u_slice3`` VDD went:

=====================================  ==============  ===========================
grid                                   total (mV)      M6 / M7 / M8 / vias (mV)
=====================================  ==============  ===========================
M7 10.8 um, M8 21.6 um (u_slice3)      39.8            21.5 / 9.0 / 8.3 / 1.0
M7 2.16 um over slices, M8 5.4 um      8.6 (u_slice1)  4.8 / 1.4 / 1.4 / 0.9
=====================================  ==============  ===========================

These shares were split from the sum of I squared R by layer, with the straps' drawn widths.

The slice's current runs along its 0.288 um M6 straps (1.32 ohm/um) to the nearest M7 strap, up to
9 um away at the 10.8 um pitch, and then along M7 to an M8 strap 21.6 um apart. The M7 straps now
stand at 2.16 um in the slices' own macro grid, so the spine keeps its 10.8 um M7 pitch for signal
routing, and the M8 straps, which carry no signal, stand at 5.4 um over the whole die. On the whole
die the analysis gave:

==========================================  ============  ============
analysis of the rebuilt first final layout  VDD           VSS
==========================================  ============  ============
sign-off run, first grid                    5.65%         5.17%
M7 2.16 um (offset 1.0), M8 5.4 um          1.31%         0.85%
M7 2.16 um (offset 1.5), M8 5.4 um          1.23%         1.02%
M7 5.4 um, M8 10.8 um (one slice)           2.33%         --
M7 2.16 um, M8 10.8 um (one slice)          1.72%         --
==========================================  ============  ============

The offset of 1.5 um avoids narrow V6 arrays at the slice edges that pdngen made at 1.0. The
slice's own figures rest on the bank macro's typical-only model and are estimates.

Port register clocks
--------------------

In the first final layout the 1,755 port registers spread from 83 ps early to 80 ps late against
the mean arrival at SS (the sign-off allows 44.5 ps). Each group on one clock gate or leaf was
within 3 ps, so the spread lay between groups: the east leaves of the ungated tree (the flush
output registers) 32 to 82 ps early, the ungated leaf beside the fragment pins 80 ps late, and
whole capture clock gates from 72 ps early to 55 ps late. The late leaf hung at the end of a long
wire from the east (slew 204 ps at its input)::

    wire17878/Y (BUFx16f_ASAP7_75t_SL)             31.7   705.1
    clkbuf_leaf_1_clk_regs/A                 203.7  67.4   772.6
    clkbuf_leaf_1_clk_regs/Y (BUFx8_ASAP7_75t_R)   94.1   866.7
    frag_ready$_SDFF_PN0_/CLK                       2.9   869.6

That leaf also clocks ``capture_valid``, whose input hold was the worst at FF (-67.5 ps), ``frag_ready``
(output setup -4.0 ps) and the core reset synchronizer (-81.5 ps into the counters' clock gates at
global route). Each port register is now traced up to the cell that takes it off the ungated tree,
its clock gate or its leaf buffer. An early one gets BUFx4 delay buffers ahead of it, and a late one
is moved to an ungated tree net within 80 um that arrives earlier, at the tree stage only, because
the estimate after a move stops with EST-0104 once the global route is in.

::

    [INFO FLW-0114] clkbuf_leaf_1_clk_regs: moved to clknet_leaf_15_clk, 48.2 ps late before, 4.0 after
    [INFO FLW-0117] port registers' tree points from -18.3 to 20.0 ps off the mean at SS

Slice feed on routed wires
--------------------------

The feed was set at the tree stage, and on the global route's parasitics the top's tree came out
about 90 ps slower while the feed barely moved. The pair balance, the feed and the port registers
are now set again right after the first global route, ahead of its repair::

    corner  top_mean_ps slice_pin_ps      lead_ps    target_ps
    SS            734.7        342.0        392.7        332.8     before
    SS            737.6        410.3        327.3        332.8     after

The feed's chain now has two buffers and the east pair's four, against one and two after the tree stage. insert_buffer appends a number to the
names it is given, so the chains are traced from their loads and not found by name.

Clock tree and global route
---------------------------

=================================  ==============  ==============
after repair                       first pass      second pass
=================================  ==============  ==============
clock tree: clk setup at SS (ps)   -0.8            +8.8
clock tree: fragment inputs setup  -18.6           -22.6
clock tree: fragment hold at FF    -43.7           -10.8
clock tree: hold buffers           3,898           4,898
clock tree: register skew, SS      178             117
global route: clk setup at SS      -81.5           -16.6
global route: fragment inputs      -69.2           -13.1
global route: fragment hold, FF    -43.9           -28.7
global route: register skew, SS    180             128.7
global route: overflow             0               0
global route: stage time (min)     49              49
=================================  ==============  ==============

Hold repair at global route again stopped at its limit of 500 rounds (RSZ-0064) with the fragment
inputs at -28.7 ps at FF on most of their 1,203 endpoints (TNS -16.4 ns); their balance was set at
SS, and at FF the delay buffers and the tree's own branches scale differently. Design repair after
hold repair found 189 slew violations and inserted 119 buffers.

Detailed route
--------------

The detailed route started from the repaired global route at the back end's 4 threads. Its first two
iterations left 20,336 and then 2,903 violations. The machine that ran it was shut down during the
third iteration, and with it the run and the build folder, so this pass has no routed database, no
final layout, no GDS and no sign-off run. The top's figures in the README are still the first pass's
(runs/top_first_pass.rst).

A new machine has started to rebuild both levels from the committed files. The slice comes first,
since the top is built on its final views, and the slice alone takes about three and a half hours,
so the top's second pass is to be run again in full in a later session.

Not checked
-----------

- The second pass's drop was not measured by the sign-off. The 1.23% and 1.02% above come from the
  analysis of the first final layout with the new grid script, not from a layout built with it.
- The port register balance was measured only at SS. At FF the fragment inputs' hold stayed at
  -28.7 ps after repair.
- Nothing after the second detailed route iteration: the routed timing, DRC, antennas, the top's
  clock checks and its flat timing with the slices.
