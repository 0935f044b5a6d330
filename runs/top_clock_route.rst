Top clock tree and routing: first pass on the placed slice
==========================================================

The top was taken from a new placement through its clock tree and into global routing with repair,
on the placed slice's views (``make SLICE_VIEW_SOURCE=place wvac-route_global``). The placement
stages ran at make's 8 threads and the back-end stages at 5. Detailed routing was not started,
because setup at global route was far from met.

Spine mouth
-----------

The global route of the fenced placement overflowed 11,720 tracks at the spine's west mouth and at
the west slices' outer corners (run record *Top global route: the spine's west mouth*). Three
changes to the floorplan cured it:

- The issue register (1,201 flops, the rest of the vector's 1,207 bits comes from the station's
  own cycle count) is placed by hand in a 24 um block at the spine's west end, level with the
  spine, on every other row in the order of the fragment pins from south to north. A region of
  its own inside the input station's stopped global placement (GPL-0307, the region's overflow
  stayed at 1.36), because the placer takes each region as its bounding box.
- Rows outside the spine's height stop at the end regions, so the clearances to the die edge and
  the gap between the pairs hold no cells. In the old placement some 960 cells, nearly all repair
  buffers on nets that cross a slice, stood there. Placement blockages over the same channels
  failed the detailed placer's row check on the taps under them (DPL-0004).
- The scan enable is kept from buffering until the cells are placed. Global placement's timing
  repair stopped on it twice (``[CRITICAL RSZ-2008] buffering pin input1247/Y: wire step options
  empty``). The place stage's electrical repair then buffers it, as a chain of some 80 BUFx16f
  that reaches the far flops after 3.7 ns, within its 5 ns bound.

The congestion probe on the new placement (``make wvac-global_route``, ten rounds) left 28 single
tracks of overflow, all at the core grid's M5 strap columns in the spine's west half::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1143178        385474           33.72%             1 /  0 / 11
    M4             1131531        413636           36.56%             1 /  0 / 14
    M6              697932        232317           33.29%             1 /  0 / 3
    Total          6250413       1665558           26.65%             3 /  0 / 28

================================  ===============  ===============
figure                            fenced station   issue block
================================  ===============  ===============
overflow after ten rounds         11,720           28
SS clk setup at placement (ps)    -0.8             +41.2
SS clk setup at the probe (ps)    not reported     -51.0
cells after placement             36,965           35,810
================================  ===============  ===============

The probe's worst path is still the BUBBLES counter: ``bubble_amount[2]`` in the west region
reaches ``u_counters.bubbles[16]`` in the east through 250 ps of repeaters, then the adder's carry
chain. The RTL has to split it.

Clock tree
----------

The tree builder builds the top's trees (clk with 95 clock gates on its macro tree and 635
ungated registers, and pclk) with the slices' clock pins taken off the net. The four slice pins
are then fed by hand: a buffer beside the clk port, one for each pair in the spine and one beside
each pin. The builder could not buffer them alone (CTS-0065), because the placed slice's model
gives its clock pin the whole unbuffered clock net, 1,152 fF, and its characterization does not
reach that load. Delay buffers then set the lead of the slice pins over the top's registers to
the slice's insertion delay, which the stage reads from the model's clock tree paths. The placed
model was written with an ideal clock, so its arcs hold no tree and the target lead is zero.

Through that load the feed takes 977 ps, so the balance put 13 delay buffers ahead of the top's
own tree and its registers' mean arrival rose to 973 ps at SS (549 ps at FF)::

    corner  top_mean_ps slice_pin_ps      lead_ps    target_ps
    SS            973.3        976.6         -3.3          0.0
    FF            549.4        562.0        -12.5          0.0

Repair with SS and FF loaded together, a hold margin of 10 ps and the utilization limit at 85%
(the slices take 64% of the core):

================================  ===============  ===============
figure                            before repair    after repair
================================  ===============  ===============
SS clk setup WNS / TNS (ps)       -137.7 / -14,583  -104.1 / -2,291
SS west inputs setup (ps)         -29.5            +0.1
SS west inputs hold (ps)          -143.3           -141.9
FF clk hold WNS / TNS (ps)        -74.3 / -40,011  +9.7 / 0
FF west inputs hold (ps)          -82.0            -79.5
skew SS / FF (ps)                 122 / 93         114 / 93
cells                             35,810 + tree    44,694
================================  ===============  ===============

Hold repair added 7,699 buffers and stopped with RSZ-0064. The fragment inputs keep a window of
only 311 ps less setup, so their hold misses could not be mended without breaking setup: at a
mean latency near a nanosecond the derates alone take about 100 ps between the reference
register and the capture registers. The remaining setup miss (-104 ps, then -112 ps) is the
shift-only path from ``rst_n`` through the core reset synchronizer's scan-mode bypass into the
slices' ``rst_n`` pins, against the 889 ps bound of the functional path.

All of this rests on the placed slice's clock pin. The routed slice's model brings a buffered
clock pin and its own insertion delay (about 380 ps at SS), so the feed shrinks to some 100 ps
and the delay moves into place with the same stage.

Global route
------------

At the platform's derating of 0.25 the router was still removing overflow after 28 of its 50
rounds (one to two minutes each on this machine) and was stopped. The probe's last overflows had
been single tracks beside the M5 strap columns with the layers a quarter used, so the top's
derating is now 0.2. With it the router left no overflow after 11 rounds::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1214021        389635           32.09%             0 /  0 /  0
    M4             1142183        428717           37.53%             0 /  0 /  0
    M6              791271        240914           30.45%             0 /  0 /  0
    Total          6564936       1695826           25.83%             0 /  0 /  0

With the clock routed, the skew at SS grew to 180 ps and setup fell far. Repair on global-route
parasitics then left 526 endpoints failing::

    final |  18 |  332 |  44 |  5 |  10 | +0.0% | -251.371 | -173814.1 | -10638.5 | 526 | scan_out[0]

================================  ===============  ===============
figure (SS unless named)          after tree       global route
================================  ===============  ===============
clk setup WNS (ps)                -104.1           -514.5
capture setup WNS (ps)            -16.8            -585.1
count setup WNS (ps)              +39.1            -328.3
west inputs hold (ps)             -141.9           -124.5
FF clk hold WNS / TNS (ps)        +9.7 / 0         -44.5 / -43,556
mean arrival / skew (ps)          973 / 114        1,055 / 180
================================  ===============  ===============

The worst endpoint after setup repair is ``scan_out[0]``: chain 0 leaves slice 0 in the west and
reaches its port on the east edge within the 445 ps output budget. Hold repair on the fragment
inputs found no room, because their setup slack is nil, and after 47 minutes its total stood at
-70.0 ns with the worst at -125.5 ps on ``u_input_station.capture_valid``. It was stopped as not
converging, so the stage wrote no database. Its reports are in ``build/wvac_gr/reports``.

Not reached or not checked
--------------------------

- No global-route database was kept, and detailed routing, fill, the final database and the GDS
  were not reached.
- Static IR drop at the top was not analysed.
- The west input hold misses, the reset path and ``scan_out[0]`` above remain, and the BUBBLES path
  needs the RTL change.
- The scan enable's chain of buffers is slow and long. A tree would serve it better.
- The whole back end must run again on the routed slice's views, where the clock feed and the
  top's latency change completely.
