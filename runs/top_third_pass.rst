Top third pass: fragment input window, delay cells and the schedule
===================================================================

The top was built again from the RTL of the frozen commit with the flow of this record's commit. Its
floorplan and placement ran on the placed slice's abstract and slow model beside the slice's back end (the
plan's *Build schedule*), and its back end on the views of the slice's final layout. The placement stages ran
at make's 8 threads, the back end at 8.

Fragment input window
---------------------

A trial clock tree on the placed top, with the placed slice's views and the back end's clock tree script,
was read before any fragment input was repaired. Its worst fragment hold at SS::

    Startpoint: frag_word[723] (input port clocked by clk)
    Endpoint: u_input_station.capture_word[723]$_DFF_P_
       840.2 ^ wire17839/Y (BUFx16f_ASAP7_75t_SL)                 (reference register's clock)
       958.5 ^ u_flush_engine.u_fifo.load_seen$_SDFF_PN0_/CLK
       958.5 v input external delay
       989.2 v u_input_station.capture_word[723]$_DFF_P_/D      data arrival
      1105.4 ^ u_input_station.capture_word[723]$_DFF_P_/CLK    capture clock
         0.0   clock reconvergence pessimism
      -128.3   slack (VIOLATED)

The input delay counts from the register nearest the mean arrival (``at_mean_arrival``), and the launch and
capture clock paths of a port path share no credit for their common part, so the 5% derate on cells and wires
acts on the whole latency on both sides. At the trial's latency of about 1,015 ps that costs about 100 ps of
hold at SS before any offset of the port register. In the trial the placed slice's model has no insertion
delay, so the feed chain put 12 BUFx4 ahead of the top's tree and its latency is about 280 ps above a real
build's. Delay cells at the capture registers went in where setup allowed::

    [INFO FLW-0140] input delay pass 1: 320 delay cells added, 2086 inputs held back by setup
    [INFO FLW-0141] 320 input delay cells at the fragment capture registers

and after repair the fragment inputs stood at setup +0.6 ps and hold -108.9 ps at SS, -72.7 ps at FF. The
plan's *Clock tree* section derives the window, and the setup reserve and hold target of the delay cells
were set from it (15 ps of setup at SS kept, 20 ps of hold at FF sought).

Clock tree on the rebuilt slice's views
---------------------------------------

On the views of the rebuilt slice (insertion delay 326.0 ps at SS and 185.8 ps at FF) the feed needed no
chain ahead of the top's tree, and the top's mean arrival came to 637 ps at SS, against 735 ps in the second
pass. The delay cells went in where setup allowed, and the stage took 15 minutes at 8 threads::

    [INFO FLW-0117] port registers' tree points from -22.7 to 23.1 ps off the mean at SS
    [INFO FLW-0140] input delay pass 1: 1928 delay cells added, 478 inputs held back by setup
    [INFO FLW-0140] input delay pass 2: 0 delay cells added, 2388 inputs held back by setup

The worst fragment hold before the cells was -84.1 ps at SS, on ``capture_word[723]``, whose clock gate
clone hangs behind a balance buffer of the tree builder and arrives at 699.6 ps, the latest register of the
top. Hold repair then added 591 buffers and stopped short of its margin (RSZ-0064).

=====================================  ==============  ==============
after the tree and its repair          second pass     third pass
=====================================  ==============  ==============
clk setup at SS (ps)                   +8.8            -0.1
fragment inputs setup at SS (ps)       -22.6           -8.0
fragment inputs hold at FF (ps)        -10.8           -7.8 (TNS -395)
clk hold at FF (ps)                    --              -34.0
hold buffers                           4,898           591
register skew, SS (ps)                 117             115
slice pin lead at SS / FF (ps)         --              335.9 / 186.1
target (the views' insertion)          332.8 / --      326.0 / 185.8
=====================================  ==============  ==============

Global route
------------

The global route left no overflow, and on its parasitics the top's tree came out 77 ps slower than the
tree stage's estimate (mean 714.0 ps at SS). The feed and the pair balance were set again, and the slice
pins then led the top's mean by 326.6 ps at SS and 184.7 ps at FF, against the views' 326.0 and 185.8 ps.
Before repair::

    SS     clk        setup      -397.8     -17154.7      29659
    SS     west_inputs setup       -36.5      -6372.0       1203
    SS     capture    setup      -427.0    -127709.6       3606
    FF     clk        hold        -39.7      -4608.4      29658
    FF     west_inputs hold        -14.4      -4116.1       1203
    FF     pclk       hold        -50.2       -104.1        135

Setup repair worked on all 1,703 failing endpoints, removed 422 buffers and stopped with the fragment input
``capture_word[895]`` at -18.5 ps (RSZ-0062). Hold repair then found 2,740 endpoints, and its own
legalization, at the placer's default reach of 500 sites and 100 rows rather than the flow's 120 um, failed
on 406 of its hold buffers and 3 rebuffers (DPL-0036 at the ``repair_timing -hold`` line), which stopped the
stage after 55 minutes without a database. The stage was run again from the same tree database in a scratch folder, with the hold repair's error
caught so that the database was written. It failed on the same 409 cells, and every one of them stood in the
west region within 20 um of the fragment pins, outside the input station's group::

    hold27101 BUFx2_ASAP7_75t_R (10.3, 122.8) group=- loads=u_input_station.capture_pixel[68]$_DFF_P_/SI
    hold27077 BUFx2_ASAP7_75t_R (2.8, 124.2)  group=- loads=hold22730/A
    rebuffer25151 BUFx6f_ASAP7_75t_L (2.0, 118.3) group=- loads=rebuffer25150/A place15059/A capture_bank[54]$_DFF_P_/SI

They are hold buffers on the scan hops between neighbouring capture registers, which the flow's SDC times in
the functional clock because ``scan_en`` is free, many of them in chains of hold buffers. The station's
region covers the whole west region, and the flow adds new cells to its group only after each repair
(``adopt_region_cells``), so inside the repair these cells are outside the group, and its legalization must
move them out of the region, more than its 27 um reach. The pass ends here, with no routed top, GDS or
sign-off run. The fix is to hold the repair's new cells in the station's group before it legalizes, or to
give the scan hops enough wire or delay that their hold at FF needs no chains.

Not checked
-----------

- Whether setup repair's 422 removed buffers included fragment delay cells.
- Whether holding the new cells in the station's group places them.
- Anything after the global route's repair.
