Top fourth pass: repair with the station's region lifted, first routed top on the rebuilt slice
================================================================================================

The third pass stopped in its global-route stage when the hold repair's own legalization could not place
409 of its buffers inside the input station's region (runs/top_third_pass.rst). The top was taken on from
the third pass's clock-tree database (``4_cts.odb``, on the views of the slice's rebuild at the flow of
commit ``490e6d1``), with the flow of this record's commit, at 8 threads.

Cause and fix
-------------

The resizer legalizes its own new cells, and the station's group is a fence to the detailed placer: a cell
outside the group may not stand inside the region. The flow added new cells to the group only after each
repair. The top's ``repair_timing`` wrapper (``flow/wvac/route.tcl``) now takes the regions and their groups
away while the resizer runs and sets them again after it, with their remaining members; the cells that the
resizer left inside a region then join its group::

    [INFO FLW-0160] 1 regions lifted for repair
    [INFO FLW-0161] region input_station set again with 13088 of 13496 members of input_station
    [INFO FLW-0060] 8 cells joined region input_station

(408 members were buffers that setup repair removed.) The hold repair's legalization then placed every cell::

    Total Placement Failures:          0

Global route
------------

The stage ended with a database after 55 minutes (peak 3.2 GB), with no overflow (26.7% of the tracks on M2
to M7 used). Before repair it gave the third pass's figures. Setup repair stopped at -24.3 ps (RSZ-0062,
1,703 endpoints worked), and hold repair inserted 1,025 buffers; the second design repair added 110.

=====================================  ==============  ==============
flow's report (ps)                     before repair   after repair
=====================================  ==============  ==============
clk setup, SS                          -397.8          -44.3 (TNS -3,700)
capture setup, SS                      -427.0          -6.8
clk hold, FF                           -39.7           -2.5
fragment inputs hold, FF               -14.4           -20.3 (1,203 inputs, TNS -5,816)
pclk hold, FF                          -50.2           -26.4
register skew, SS                      146.0           141.5
=====================================  ==============  ==============

The fragment inputs miss both setup at SS and hold at FF, so their window is short and repair can only trade
one against the other: the 5% derate on the whole latency (mean 713 ps at SS, 418 ps at FF) takes about 113
ps of a window of about 250 ps (the plan's *Clock tree* section). The global route was not judged good
enough by the rules for a detailed route, and the detailed route was started all the same, to read the
routed top's misses by class on extracted parasitics.

Detailed route
--------------

The router left no marker after seven iterations (19,829, 3,059, 2,182, 72, 8, 8, 0 violations), in 53
minutes at 8 threads (peak 9.0 GB), 979,118 um of wire. On the routed top's own extraction, ahead of the
post-route repair::

    SS     clk        setup       -68.2      -8717.2      29659
    SS     capture    setup       -38.2      -2210.2       3606
    SS     count      setup       -36.6       -686.6       4374
    FF     clk        hold        -37.2      -4702.1      29658
    FF     capture    hold        -24.5      -2982.1       3606
    FF     pclk       hold        -41.4       -118.1        135

The top's mean arrival rose to 732.9 ps at SS (register skew 139.7 ps).

Post-route repair and final layout
----------------------------------

The top's post-route repair ran for the first time (one round, ``flow/lib/post_route_repair.tcl`` with the
top's settings, 5 ps of setup and 20% of slew in hand, clock leaves left whole, the plain placement estimate
for the changed nets). It inserted 375 slew buffers and 1,939 hold buffers and resized 1,202 cells (1,004 in
threshold voltage), and 6,739 nets changed their pins. Its route went from 14,395 violations to none in five
iterations (31 minutes, 9.3 GB). On its own estimate it reached -8.5 ps of setup at SS; routed and extracted
in the final stage it stood worse than before it:

=====================================  ==============  ==============  ==============
flow's report (ps)                     routed          repair estimate final
=====================================  ==============  ==============  ==============
clk setup, SS                          -68.2           -8.5            -89.4 (TNS -14,008)
capture setup, SS                      -38.2           +3.6            -38.5
frag_ready setup, SS                   +15.3           -6.0            -20.0
clk hold, FF                           -37.2           -26.8           -23.9
fragment inputs hold, FF               -24.5           -24.5           -25.3 (1,203 inputs)
pclk hold, FF                          -41.4           +12.7           +12.7
=====================================  ==============  ==============  ==============

The worst final paths start at the ``flush_ready`` input and end at the flush engine's ``flush_data``
enables (-84.7 ps at SS on ``flush_data[402]``), through a clone that the repair made (``clone27971``, BUFx4,
8 loads, 151.4 ps with its wire); the fragment capture registers follow (-33.7 ps on ``capture_word[39]``,
whose input runs through two hold buffers and its delay cell). As on the slice before its wire estimate was
scaled, the repair times the nets that it changes on a placement estimate well short of their routed wires,
and at the top it changed five times as many nets as on the slice. One pin misses the slew limit
(``place14123/A``, 326.8 ps at SS). The final stage took 10 minutes and the GDS merge 49 s.

Sign-off
--------

The full run of ``signoff/wvac.toml`` (``-j 10 --record``, 56 minutes, peak 14.8 GB) on the final layout and
its GDS merged with the slice's::

    SIGNOFF FAIL wvac (not signed off): 24 passed; failed: ir, slack, clocks; open: electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record
    fail setup/func/SS: -0.087636 ns (at least 0), flush_ready to flush_data[402]$_DFFE_PP_/D; 481 of 26349 endpoints miss, by 13.55 ns in all
    fail hold/func/FF: -0.025379 ns (at least 0), frag_word[924] to u_input_station.capture_word[924]$_DFF_P_/D; 828 of 26338 endpoints miss, by 4.516 ns in all
    fail slew/func/SS: 1 pins over; worst place14123/A 0.3268 ns (at most 0.32)
    fail slew/func/TT: 149.37 ps (at most 60), u_apb_reset_sync.u_sync.stage1$_DFF_P_/CLK; 13 of 10548 pins over
    fail pending/output_setup/func/SS: nothing fails under the pending row wvac:slack:output_setup/func/SS: remove the row
    fail pending/port_skew/*: nothing fails under the pending row wvac:clocks:port_skew/*: remove the row
    fail pending/drop/*: nothing fails under the pending row wvac:ir:drop/*: remove the row

IR on the second grid, port skew and frag_ready's output setup now pass, and their pending rows were taken
out. Equivalence and the RTL proof pass in this full run (the first pass failed both on the slice's scan
pins), as do LVS, routing, crossings, gatesim and DRC on 235 of 1,175 windows. The project's IR-share check on
this run and the slice's gives 1.9% (VDD) and 1.66% (VSS) against 3%, and passes. Hold misses only on
fragment inputs, in both modes and at every corner (-10.3 ps at SS, -18.5 ps at TT). The pclk clock slew has
moved from ``u_apb_regs.status`` (220.6 ps in the first pass) to the APB reset synchronizer's first stage
(149.4 ps, 13 pins). Read afterwards on the final layout at TT: the synchronizer's two stages and the input
station's ``u_accept_sync.async_in`` stand at (36, 214) um in the west region, and their clock net
``net17830`` is driven by ``wire17831`` (BUFx12f) at (129, 144) um, the last of a chain of wire buffers that the
design repair put on the pclk feed, over about 160 um and 26.8 fF of wire. The tree builder put no buffer near
these three registers. runs/signoff.csv was written by this run.

Flat timing
-----------

``make flat-timing`` read both levels' sign-off netlists and parasitics (the top's of this run, the slice's
of the rebuild that the top was built on), one session per mode and corner (20 minutes in all):

======  ======  ============  =======  ===========  =======
mode    corner  setup (ps)    failing  hold (ps)    failing
======  ======  ============  =======  ===========  =======
func    SS      -63.9         400      -34.9        257
shift   SS      +216.0        0        -39.0        426
func    FF      +121.0        0        -46.3        1,344
shift   FF      +483.7        0        -61.0        1,385
======  ======  ============  =======  ===========  =======

Flat hold is worse than the top's own at FF (-46.3 against -25.4 ps) on the same fragment inputs, and the
slice's copies sit 33 ps below the top's mean (699.2 against 732.1 ps at SS), which moves the mean arrival
that the input budget counts from. In shift mode at FF the worst hold is at the ``apb_prdata`` outputs
(-61.0 ps), which the top's own sign-off passes. Its report shows the cause: the output budget counts from the
pclk register nearest the mean arrival, and that register is clocked 116 ps after the launch register. The
APB response registers are clocked at 197.0 ps behind a chain of eight BUFx12 (about
119 ps) ahead of their tree, and the reference register ``u_apb_regs.u_status_sync.stage1[3]`` at 313.3 ps
behind the wire buffers of the long pclk branch (155 ps of slew on one of them)::

    197.0 ^ apb_prdata[9]$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_R)
    260.3 v apb_prdata[9] (out)
    313.3 ^ u_apb_regs.u_status_sync.stage1[3]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
    -61.0   slack (VIOLATED)

The top's own sign-off took a response register (``apb_pslverr``) as the reference, so the two readings
differ in which register lies nearest the mean. The spread of the pclk tree itself is the cause, and
repeaters on the long pclk branch alone do not narrow it. The distribution of all pclk arrivals was not
read.

With the three rows taken out, ``signoff run signoff/wvac.toml --only slack,ir,clocks`` in a folder of its own
(28 minutes) gave slack and clocks OPEN, every miss now under a pending row, and IR PASS::

    OPEN  slack        23 of 30 items passed, 507 s
    PASS  ir           2 of 2 items passed, 1453 s
    OPEN  clocks       14 of 16 items passed, 1675 s

The full run was not repeated with the new rows, so the recorded verdict stays SIGNOFF FAIL.

Post-route repair with the scaled estimate and the clock slew step
------------------------------------------------------------------

The post-route repair ran again on the fourth pass's routed database, by hand with the flow's scripts and
make's settings (8 threads), in a build folder of its own: with the slice's scaled wire estimate
(x1.5, x1.15) and the new clock slew step, whose repeaters went on five clock nets. A pin over 120 ps at SS
behind a fast driver also got a repeater on its own net, for the pclk registers of the west region::

    [INFO FLW-0186] clock net net17830: repeater clock_repeater_328034 at (37.6, 213.5) um for 3 loads
    [INFO FLW-0186] clock net net17831: repeater clock_repeater_428035 at (433.1, 209.9) um for 1 loads

The repair's estimate came to -4.9 ps at SS, and the routed and extracted final layout to -89.4 ps, as on
the plain estimate. The full sign-off run (``-j 8``, 79 minutes) ended::

    SIGNOFF FAIL wvac (not signed off): 25 passed; failed: levels; open: slack, clocks, electrical; ...
    fail setup/func/SS: -0.090072 ns (at least 0), flush_ready to flush_data[402]$_DFFE_PP_/D; 463 of 26349 endpoints miss
    fail hold/func/FF: -0.044461 ns (at least 0), u_apb_regs.u_status_sync.stage1[2]$_DFF_P_/QN to counter_select[1]$_SDFFE_PN0P_/SI; 718 of 26338 endpoints miss
    fail slew/func/TT: 82.106 ps (at most 60), drain_done$_SDFF_PN0_/CLK; 5 of 10548 pins over
    fail slew/func/SS: 3 pins over; worst wire27583/Y 0.358 ns (at most 0.32)

``levels`` failed only because that build folder held no sign-off run of the slice.

=============================  ===================  ===================
sign-off figure                fourth pass          this trial
=============================  ===================  ===================
setup at SS                    -87.6 ps, 481        -90.1 ps, 463
hold at FF                     -25.4 ps, 828        -44.5 ps, 718
clock slew at TT               149.4 ps, 13 pins    82.1 ps, 5 pins
data slew at SS                1 pin, 0.3268 ns     3 pins, 0.358 ns
=============================  ===================  ===================

The clock slew fell, but nothing else improved. The worst setup path is the fan-out of ``flush_ready``,
an east input with 400 ps of input delay, to the enables of the 512 ``flush_data`` registers. Its capture
register was clocked 37 ps before the reference at SS in the fourth pass's sign-off, and a clone of the repair on the path
takes 145 ps with its input wire (``clone28052``, 38 um from its driver ``place12165``, a BUFx10 that drives
16 loads on 44 fF). Neither estimate sees that wire, so the repair cannot close this path on routed data.
The repeater on the pclk net of ``counter_select[1]`` clocked that register 86 ps later at FF (343 to 429 ps),
because the long wire now ends on the repeater's input, and its scan hop from the status synchronizer went
from +34.9 to -44.5 ps of hold. The three slew pins are wire buffers that the round's design repair put
on spine nets into both east slices (BUFx2 in LVT).

The top's repair settings were therefore left as they were in the fourth pass, the clock steps stay on
the slice, and the repeater on a pin's own net was taken out of the stage. The figures above are not in
runs/signoff.csv.

Not checked
-----------

- The slice views that the top was built on are those of the rebuild before the scaled estimate; the top was
  not built on the repaired slice of runs/slice_post_route_repair.rst.
- The top's post-route repair with the slice's scaled estimate, and a second round.
- The 128 hold misses at TT and 8 at SS were not read apart from the worst.
