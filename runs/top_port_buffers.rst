Top global route: the fragment ports' buffers
=============================================

The congestion probe on the routed slice's views left 14,759 tracks of overflow at the spine's west
mouth (runs/top_final_views.rst). We counted, on that placement, the signal nets whose pins lie on
both sides of a vertical cut through the spine. At the mouth (x = 40.5 um) 2,699 nets crossed,
against about 1,300 further east::

    1001 W issue_vector[]     (issue register to the west station)
     495 E inputN             (port buffers east of the cut)
     464 W port:frag_word[]   (fragment ports to those buffers)
     235 E placeN             (repair buffers east of the cut)
     154 W issue_pixel[]

The fragment ports' buffers were made by ``buffer_ports`` at the start of global placement, after
the floorplan had fenced the input station. They were free cells, and the placer pushed about 500
of them out of the crowded west region into the spine. Each such net ran from its west-edge port
through the mouth to the buffer and back through the mouth to its capture register, so the mouth
carried some 960 wires that the plan does not count.

Fix
---

The top's floorplan now buffers the fragment ports itself, before it draws the input station's
fence, and puts their buffers in the fence. Other ports are held back and buffered in global
placement as before, since the scan enable must stay unbuffered until then. The floorplan log
reads::

    [INFO RSZ-0027] Inserted 1202 BUFx2_ASAP7_75t_R input buffers.
    [INFO RSZ-0028] Inserted 1 BUFx2_ASAP7_75t_R output buffers.
    [INFO FLW-0022] 10034 cells fenced into the input station region

The same placement also carries the counters' new event register (below). The nets across the
mouth fell to 1,288, and the probe routed without overflow after one extra round, in three
minutes::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1187693        398986           33.59%             0 /  0 /  0
    M4             1120634        416286           37.15%             0 /  0 /  0
    M6              776291        225048           28.99%             0 /  0 /  0
    M7              778964          5777            0.74%             0 /  0 /  0

A second probe with the spine raised from 45.4 to 54 um also routed without overflow. It was not
kept, so the spine stays at the plan's height.

================================  ==============  ==============
figure                            before          after
================================  ==============  ==============
nets across the mouth             2,699           1,288
probe overflow (tracks)           14,759          0
probe time                        12 rounds, 22   3 min
                                  min
SS clk setup at placement (ps)    -15.7           +4.1
SS fragment inputs at placement   +23.1           +115.2
(ps)
cells after placement             36,325          36,019
================================  ==============  ==============

Counter event register
----------------------

The worst path of the top after its clock tree ran from the input station's ``bubble_amount``
register in the west region to the BUBBLES counter in the east, through 360 ps of repeaters and
then the adder::

    Startpoint: bubble_amount[1]$_DFF_P_
    Endpoint: u_counters.bubbles[28]$_SDFF_PN0_
    ...
                            -183.8   slack (VIOLATED)

The counters now register their four events and the bubble amount beside them before a counter
is enabled or added to, so each counter takes its event one cycle later. A counter read already
returns a value between the counter's values at the start and the end of the access, so nothing
seen at the ports changes. The testbench, coverage and mutants on the new RTL passed (``signoff
run --only lock,design,bench,coverage,mutants``). The slice's synthesis reads every RTL file, and
its netlist was compared and found unchanged by the new counter file.

Not checked here
----------------

- Why the placed-view run of the same floorplan routed without this fix was not analysed. That
  placement was timed on the placed slice's views and may have kept more buffers in the west region.
- The probe's timing (before the clock tree and without repair) shows the scan enable's chain of
  about 80 buffers past its 5 ns shift budget (-365.7 ps on the capture group). The clock tree
  stage's repair takes it on.
