Wide clock branches and the fragment input window
==================================================

The third whole build's top (runs/make_signoff.rst) missed setup at SS on the fragment inputs by 36.6 ps and
hold at FF by 24.7 ps. Both checks of an input land on one capture register, so the question is how much of the
window between them the clock takes and how much the data path spends.

Cause
-----

Per-register clock latencies were read on the third build's final database and SPEF, one OpenROAD session per
corner, with the signoff command's ``clock_arrival::latencies`` (the midpoint of early and late arrival):

==========================================  ========  ========  ============
Registers                                   SS (ps)   FF (ps)   SS/FF ratio
==========================================  ========  ========  ============
all clk registers, mean                     718.0     422.3     1.700
fragment capture registers (1,202)          -3.2      +6.2      1.668
==========================================  ========  ========  ============

(capture rows: mean offset from the mean of all.) The capture registers' latency scales less from FF to SS than
the mean does, so they arrive early at SS, where setup is checked, and late at FF, where hold is. Over the capture
registers, the offset at SS less 1.9 times the offset at FF (1.9 being the SS/FF ratio of an RVT delay cell, so
that moving the register by a delay cell leaves the figure as it is) ran from -23.1 to +1.8 ps, median -16.1 ps:
about 16 ps of the window lost to the clock's corner scaling alone.

The cause was read on the routed clock path: the capture leaves ``clkbuf_leaf_0`` to ``clkbuf_leaf_14`` all hung
on one branch net, driven by the builder's ``delaybuf_25_clk`` at (47, 103) um and spread over about 55 by 50 um
with 13 loads and 40 fF. At FF the leaf inputs saw an 86 ps edge, and about 27 ps of each leaf stage was wire
delay, which an RC model gives the same at every corner (ASAP7 has one RC set), while the cells' delay grows
about 1.7 times from FF to SS. ``report_dcalc`` on ``clkbuf_leaf_1_clk`` gave 38.3 ps of cell delay at FF
against 68.2 ps for the whole stage in the path.

The second cost is the data path's own ratio: in the worst setup path at SS (``frag_word[975]``) a BUFx2 hold
buffer at the pin drove 45 um of wire at an 81 ps edge and took 66 ps, with 55 ps for the port buffer behind it
and 45 ps for an RVT HB2 delay cell, 188 ps in all, against about 48 ps for a path of the same kind at FF.

Fix
---

- Wide branch split (flow/wvac/clock_branches.tcl, at the top's tree stage after the tree builder): every net of
  the ungated clk tree that drives a leaf buffer and whose loads spread wider than 40 um is split at the widest
  gaps between its loads; the group nearest the driver stays, and every other group gets a clone of the driver,
  fed from the driver's input net and placed halfway between that net's driver and the group, so the number of
  stages stays (FLW 143 and 144). The slice's leaf and branch split in flow/lib/clock_leaves.tcl is unchanged.
- The fragment inputs' delay cells are the SLVT HB3 and HB1, whose delay changes least with the corner (Liberty:
  HB3 SLVT about 20 to 25 ps at FF for 33 to 42 ps at SS, against 41 ps at SS for 20 ps at FF for the RVT HB2).

Trial
-----

Both changes were run from the third build's placement in side build folders, outside make, to the global
route, at 8 threads, beside the unchanged third build:

==================================================  ===============  ===============  ===============
Figure                                              third build      branch split     split and SLVT
==================================================  ===============  ===============  ===============
clock tree stage, capture offset SS - 1.9 FF, med   -11.2 ps         -4.5 ps          -4.5 ps
clock tree stage, capture offset SS - 1.9 FF, min   -17.8 ps         -12.5 ps         -12.5 ps
clock tree stage, fragment setup SS (WNS / TNS)     -8.3 / -40.5     -5.1 / -6.6      -1.8 / -7.9
clock tree stage, fragment hold FF (WNS / TNS)      -7.8 / -396.9    -1.9 / -16.9     -1.3 / -1.9
clock tree stage, hold buffers                      582              2,471            2,186
global route, fragment setup SS (WNS / TNS)         -5.0 / -21.9     -12.7 / -170.0   -5.7 / -25.5
global route, fragment hold FF (WNS / TNS)          -25.4 / -15,769  -15.5 / -3,286   -15.1 / -3,169
global route, clk setup SS (WNS / TNS)              -21.8 / -68.6    -23.8 / -324.7   -28.2 / -1,446.3
global route, hold buffers                          1,502            49               71
==================================================  ===============  ===============  ===============

(ps; clock tree stage on placement parasitics, global route on the global route's; the offsets from own timing
sessions on the saved databases, the rest from the flow's reports/cts_corners.txt and
reports/global_route_timing.txt.) At the global route the fragment inputs' hold at FF gains about 10 ps at
the same setup, and their hold TNS falls by a factor of five. The clk group's setup TNS at SS grew; its worst
endpoints were not read at the global route (a placement-parasitics session showed flush_data registers
first, with +12.3 ps), and the post-route repair works on it. The tree at the clock-tree stage needed four times
the hold buffers, and the global route's repair far fewer.

Both changes went into the fourth whole ``make signoff`` (runs/make_signoff.rst), started at commit ``9ecfb56``.

Routed trial and delay cells taken for buffers
----------------------------------------------

The trial with both changes was carried on by hand through the detailed route, the post-route repair, the full
route and the final stage (each stage's command from ``make -n``, at 8 threads). Own timing sessions on its final
database and SPEF, one per corner, with the functional SDC, gave:

=============================  ==============================  ==============================
Figure                         first final                     repair with FLW 146
=============================  ==============================  ==============================
setup at SS (WNS / TNS)        -108.9 / -11,602.1 ps           -35.1 / -3,905.6 ps
worst setup endpoint           flush_data[282]                 flush_data[333]
hold at FF (WNS / TNS)         -18.2 / -569.1 ps               -18.4 / -657.7 ps
hold at TT (WNS / TNS)         -11.3 / -58.7 ps                -11.2 / -56.6 ps
clock pins over 60 ps at TT    1 (drain_done, 75.0 ps)         1 (drain_done, 80.9 ps)
=============================  ==============================  ==============================

(The third build's sign-off: setup -36.6 ps, hold -24.7 ps at FF, 12 clock pins over 60 ps at TT.) In the first
final, the flush_ready fan-out to the flush_data registers ran through two HB3 SLVT cells that were neither
fragment delay cells nor in the tree-stage or global-route databases::

     2    2.6   41.2   62.6 1357.0 v rebuffer27556/Y (HB3xp67_ASAP7_75t_SL)
     1   11.1  141.7  102.5 1554.9 v place11852/Y (HB3xp67_ASAP7_75t_SL)

The post-route repair's setup repair (move sequence VTSwapSpeed, SizeUpMove, SwapPinsMove, BufferMove,
CloneMove, SplitLoadMove) had turned 12 buffers into HB3 SLVT cells, although the dont-use list
(``*xp*_ASAP7*``) excludes them; the third build, whose delay cells were RVT HB2, had no such cell. Why the
resizer took a dont-use cell was not found; the cells were in the design as delay cells, and a VT swap
picks the fastest cell of an equivalent group. The post-route repair now turns every HB cell whose name does not
match the block's ``repair_delay_cells`` (the top's: ``input_delay_*``) back into a buffer of the same threshold
voltage and at least its drive (HB3 to BUFx3), after the setup repair and before the hold repair (FLW 146). The
slice names no delay cells and is unchanged. The repair session rerun on the trial restored 16 cells and read
-58.3 ps of setup at SS on its estimates, where it had read -138.7 ps.

The fourth whole build's checkout was moved to commit ``8edadf0`` (this guard) before the top's post-route
repair read the file; runs/make_signoff.rst gives the details.
