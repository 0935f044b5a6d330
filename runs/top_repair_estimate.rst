Estimate of changed nets in the top's post-route repair
========================================================

The second whole build's top (runs/make_signoff.rst) missed setup by 166.0 ps at SS in sign-off, while its
post-route repair had reported -10.8 ps. The worst path runs from the core reset synchronizer in the west
region to the flush engine's beat counter, through a BUFx2 (``wire27207``) that the repair's design step put
at x = 168 um, driving 165 um of wire to ``place12774`` at x = 333 um::

    2   45.3383    0.3012    0.0791    1.1706 ^ wire27207/Y (BUFx2_ASAP7_75t_L)
    4   19.6736    0.1009    0.2058    1.3764 ^ place12774/Y (BUFx3_ASAP7_75t_L)

Cause
-----

The repair reads the routed database's extraction with ``read_spef`` and then runs ``repair_design`` and
``repair_timing``. Both printed::

    [WARNING EST-0027] no estimated parasitics. Using wire load models.

The resizer estimates a net that it changes only when its own parasitics source is set, by
``estimate_parasitics``, and ``read_spef`` does not set it. There is no wire load model, so every new or
changed net was timed with no wire at all. A BUFx2 on 165 um of wire looked fine to the repair. The same holds
for the slice's rounds, where only the split clock nets were estimated, one by one.

Fix and trials
--------------

The top's round now runs ``estimate_parasitics -placement`` before it reads the SPEF, so that the extraction
replaces the estimate on every net and only nets that the repair changes keep an estimate. With this, buffer
removal in the setup repair stopped the incremental global route at once::

    [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

so the top's setup repair runs with ``-skip_buffer_removal``. The trials below ran outside make on the second
build's routed top (``5_route.odb`` and its extraction), with the flow's scripts, each in a folder of its
own. The full route ran at 7 threads, against 8 in make, so the layouts are not those of a make run. The
figures after routing come from a timing session on the flow's final database and extraction (``6_final.odb``,
``6_final.spef``) with the functional SDC, one corner per session, not from sign-off.

==================================  ============  ===============  ===============
figure                              second build  plain estimate   scaled estimate
==================================  ============  ===============  ===============
repair's own setup at SS            -10.8 ps      -38.2 ps         -40.2 ps
buffers of the design repair        368           378              458
routed setup at SS                  -166.0 ps     -92.2 ps         -27.0 ps
routed hold at FF                   -30.3 ps      -31.0 ps         -29.5 ps
data slew pins over 320 ps at SS    4             5                4
clock pins over 60 ps at SS         not read      54               54
==================================  ============  ===============  ===============

The second build's routed figures are sign-off's. With the plain estimate the repair sized the reset wire's
driver up to a BUFx16f, and the worst path moved to ``u_counters.drain_waits[15]``, on the same wire: the
165 um after ``wire27207`` still took 182 ps to ``place12774`` at SS. Its extracted capacitance is 44.7 fF,
where the plain estimate gives 28.6 fF (0.173 fF/um), so the estimate had about 65% of the capacitance and
about half of the wire delay. The top's round therefore takes the slice's factors (1.5 on resistance, 1.15 on
capacitance). With them the repair read its own result as -40.2 ps, on the fan-out of ``flush_ready`` to the
``flush_data`` enables (``flush_data[435]``), and could not mend it (RSZ-0062). The routed result came to
-27.0 ps on the same fan-out, and the reset path no longer shows among the worst::

    Startpoint: flush_ready (input port clocked by clk)
    Endpoint: flush_data[50]$_DFFE_PP_
     13   34.1   15.2   17.5 1308.1 v place12153/Y (BUFx12f_ASAP7_75t_SL)
     27   28.2   32.0   91.5 1399.5 v place12152/Y (BUFx12f_ASAP7_75t_SL)
      1    4.2   43.1   82.6 1482.2 v _34448_/Y (OR3x1_ASAP7_75t_SL)
                                    -27.0   slack (VIOLATED)

The path's cells are nearly all SLVT already, and most of its delay is the wire into and out of the
buffer that drives 27 of the enable gates, spread over the 86 x 120 um of the ``flush_data`` registers. The
capture register is also clocked about 35 ps before the mean at SS (nominal), past the 20 ps that the
clock tree stage keeps port registers to.

The slice's threshold trim was tried on this final database (margins 3 ps and 2 ps, outside make): 260 swaps
for setup and 4 for hold took the flow's own figure from -27.0 to -26.0 ps (TNS -2,140.8 to -917.6 ps), so it
was not added to the top's flow.

Clock slew
----------

The top's round now mends clock pins over 64 ps at SS, at the slice's thresholds. The worst pin of the second
build, ``u_counters.event_q[1]`` (119.3 ps at TT), hangs on leaf ``clkbuf_leaf_10_clk_regs``, whose buffer
stands among the ``flush_data`` registers at x = 430 to 461 um and whose net reaches four counter registers
75 to 94 um to the west. A repeater for the far group was tried, but every far group on the six such leaves
holds port registers (the counters are reached from ``flush_ready``), so none was placed::

    [WARNING FLW-0139] clock net clknet_leaf_10_clk_regs: its far slow loads are port registers, left on the leaf

One branch repeater was placed (``net17841``, for one leaf buffer with a slow edge). On the plain estimate's
routed top, 54 clock pins were over 60 ps at SS (worst 136.9 ps, ``event_q[1]``), against 33 at TT in the
second build's sign-off, which read TT only.

Far port registers moved to a nearby leaf
-----------------------------------------

On the third whole build's top, ``u_counters.event_q[1]`` arrived 33 ps after the mean at SS (751 against
718 ps), so a repeater's delay would have taken it past the port skew limit of 44.5 ps. The round now can
move far port registers of a wide leaf to another ungated leaf within 40 um (every input load a register
clock pin, only buffers up to the clock pin), the one whose registers arrive nearest the mean at SS. This ran
outside make on the third build's routed top (``5_route.odb``), with the repair, full route (7 threads) and
final stage of the flow::

    [INFO FLW-0142] clock net clknet_leaf_12_clk_regs: 4 far port registers moved to clknet_leaf_23_clk_regs, whose registers arrive 20.5 ps from the mean at SS
    [INFO FLW-0142] clock net clknet_leaf_10_clk_regs: 4 far port registers moved to clknet_leaf_11_clk_regs, whose registers arrive 3.7 ps from the mean at SS

Timing sessions on the flow's final database and extraction, one corner each, with the functional SDC. The
same session on the third build's final top gave exactly its sign-off's clock slew figure:

====================================  ==================  ==================
figure                                third build         trial
====================================  ==================  ==================
clock pins over 60 ps at TT           12, worst 135.7 ps  1, worst 68.8 ps
``event_q[1]`` clock at SS            751 ps (mean 718)   727 ps (mean 719)
setup at SS                           -36.6 ps            -36.8 ps
hold at FF                            -24.7 ps            -24.4 ps
data slew pins over 320 ps at SS      0                   0
====================================  ==================  ==================

The step is in the top's flow from the commit that adds this record, but no ``make signoff`` has run with it,
and the trial was not signed off. The last pin (``drain_done``, 68.8 ps at TT, 86.2 ps at SS) was not studied.

Fragment input hold
-------------------

The 949 fragment inputs that miss hold at FF in the second build's final layout have a median of 15 ps of
setup at SS. A delay cell costs about twice at SS what it gives at FF, and only 317 of them have the setup
to pay for their hold. The capture registers sit on the west end of the tree, behind three trunk repeaters
and a leaf buffer whose wire delays do not scale with the corner: ``u_input_station.capture_word[917]`` is
clocked about 12 ps before the mean at SS and about 16 ps after it at FF (nominal, before derates). Its port
buffer (BUFx2) also drives about 45 um of wire with 80 ps of slew at SS, which raises the register's setup
time to 50 ps.

A BUFx4 at each fragment input was tried from the floorplan on (1,202 buffers, the top's stages up to the
clock tree, outside make). It changed the placement and the tree, and the fragment inputs came out worse at
the clock tree stage, before repair:

============================  ==========  ==========
clock tree stage              BUFx2       BUFx4
============================  ==========  ==========
fragment setup at SS          +42.9 ps    +12.8 ps
fragment hold at FF           -61.8 ps    -86.0 ps
delay cells added             1,928       1,427
============================  ==========  ==========

The trial was dropped. The window needs the capture registers' tree to scale with the corner as the mean does.

Not checked
-----------

- Turning the estimate on for the slice's rounds (the slice's signed-off layout keeps the old rounds).
- Whether the scaled factors fit the top's nets beyond the one reset wire.
- Clock slew at TT on the trial layouts, and sign-off of any trial.
