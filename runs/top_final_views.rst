Top on the routed slice's views
===============================

Once the slice was routed (runs/slice_signoff.rst), the top was built again from its floorplan on
the routed slice's abstract and timing views (``make wvac-place``, then ``make wvac-gds``), with
two changes from the placed-view pass (runs/top_clock_route.rst): each of chains 0 to 15 ends on a
top flop beside its ``scan_out`` port, and ``rst_n`` gets the shift budget in the flow SDC.

Placement and clock tree
------------------------

Placement at 8 threads gave 36,325 cells (79.8% RVT, 19.7% LVT, 0.5% SLVT) and, at SS, -15.7 ps on
the clk group (the BUBBLES path), +23.1 ps on the fragment inputs and +6.4 ps on the count stage.

The routed slice's clock pin is buffered inside and its view gives 339.5 ps of insertion at SS, so
the hand-built feed now sets the slices' pins ahead of the top's registers::

    corner  top_mean_ps slice_pin_ps      lead_ps    target_ps
    SS            582.0        259.3        322.7        339.5
    FF            347.4        162.9        184.5        339.5

The lead reaches 323 of the 340 ps at SS. The target column repeats the slow corner's insertion at
FF. Read against the fast view's own insertion (191.0 ps), the FF lead of 184.5 ps leaves the
slices' registers within 7 ps of the top's there, not 150 ps late as this record first stated. After repair (7,961 hold buffers,
32,681 cells before fill) the tree step read:

================================ ============ ============
after the tree, after repair     SS           FF
================================ ============ ============
clk setup WNS / TNS (ps)         -183.8 /     +153.0
                                 -3,827
fragment inputs setup (ps)       -6.4         +96.7
fragment inputs hold (ps)        +10.1        -26.7
register arrivals, mean / skew   582 / 142    347 / 105
(ps)
================================ ============ ============

Global route
------------

The router was still removing overflow after 18 rounds of one to two minutes and was stopped; the
top's stage now stops after 12 rounds. It then left 16,502 tracks of overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1187146        440917           37.14%            10 /  0 / 7162
    M3             1485177        417340           28.10%             1 / 12 / 3824
    M4             1120634        448999           40.07%             9 /  0 / 3319
    M6              776291        238919           30.78%             5 /  0 / 1394
    M7              778964         14670            1.88%             0 /  8 / 271
    Total          6429181       1823740           28.37%            26 / 28 / 16502

against none on the placed slice's views. Of the 5,870 congested routing cells, 3,454 have no
capacity at all. All of the overflow lies west of x = 100 um, and 62% of it between y = 100 and
150 um: the west region, the spine's west mouth and the west slices' corners. Demand rose by 7.5%
and the resource fell by 2% from the placed-view run. The cause of the difference is not yet
established: both views' abstracts block M1 to M6 over the whole slice (the same rectangles within
1 um), so no horizontal layer that the top may use (M2, M4, M6) crosses a slice in either run. The
placement itself differs, since it was timed on the routed slice's Liberty, and so do the clock
feed's buffers. The spine leaves little margin in any case: at the plan's 33 usable horizontal
tracks per um, 45 um give about 1,485 tracks, and the 0.2 derating leaves about 1,190 for the
1,500 wires the plan counts across each cut. On this congestion the timing before repair read -437.4 ps at SS and -91.9 ps of hold at
FF, and repair of slew and capacitance started on 47,253 nets. The stage was stopped there, so
no global-route database was kept.

The congestion probe (``make wvac-global_route``) on the same placement, before the tree, left
14,759 tracks after 12 rounds, against 28 after ten rounds on the placed-view placement::

    M2             1188002        431991           36.36%            10 /  1 / 6756
    M4             1120634        440590           39.32%            10 /  0 / 2955
    M7              778964         12879            1.65%             0 /  8 / 231
    Total          6430037       1775614           27.61%            27 / 30 / 14759

So the difference arises at or before placement, not in the clock tree or its repair. The routing
resource at the same derating is also about 2% lower than in the placed-view run on every layer,
M7 included, which no slice blocks. The two abstracts differ only in their obstruction rectangles
(the routed one reaches 1 um further south), so the timing views, through timing-driven placement,
and the derating actually applied in each run are the next things to compare.

Open
----

- The west mouth needs more room, or the congestion map of this run needs reading against the
  placed-view run's to find what moved: a taller spine at its west end, or a west region that
  feeds the spine over a longer edge, judged at global route.
- The FF report of the slices' clock lead should read the fast view's target.
- Detailed routing, fill, the top's GDS, its IR drop and its full sign-off run were not reached.
