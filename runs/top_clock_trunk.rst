Top: clock trunk trials at the clock-tree stage
===============================================

The fragment inputs lose about a tenth of the top's clock latency from their setup-hold window, because
sign-off derates both clock paths of a port path by 5% with no common-path credit. On the fourth pass's
sign-off, 260 of the 1,244 fragment inputs had a window (setup at SS plus twice the hold at FF) below zero,
by 9 ps at most, so a modest cut in latency would make every input feasible. The plan's *Clock tree* aimed at
about 450 ps with a trunk from the ``clk`` pin and the tree builder below its taps.

Five variants of ``flow/wvac/clock_tree.tcl`` ran on the fourth pass's placement, by hand with the flow's
settings at 4 threads, in a build folder of their own, and were judged at the end of the clock-tree stage on
placement parasitics. None was routed, and none is in the flow.

Trials
------

- T1: a trunk of four BUFx12f from the pin to a tap at the die's centre, gate leaves clustered (8 gates within
  50 um), the slice feed built as repeater lines with its leaf buffers kept.
- T2: T1 with four taps on the trunk (west region, both spine halves, east region), each brought to the
  latest by a delay chain, and the feed's leaf buffers taken out.
- T3: T1's single tap, with ICGx8DC gate clones that drive their registers without a tree below them.
- T4: T3 with T2's four taps, each set by its port registers. It was stopped before repair, with a lead
  error of -24 ps at FF.
- T5: T3 with gate leaves clustered 4 within 50 um and no allowance on the feed delay.

=========================================  ============  ============  ============  ============  ============
figure at the clock-tree stage             baseline      T1            T2            T3            T5
=========================================  ============  ============  ============  ============  ============
register latency SS min/mean/max (ps)      586/637/701   560/623/717   585/631/705   574/609/692   509/582/665
register latency FF mean (ps)              364.4         356.6         345.4         346.1         332.8
slice lead error SS / FF (ps)              +9.9 / +0.3   -15.6 / -10.7 +9.2 / -14.0  -6.1 / -9.9   -6.4 / -9.5
port registers off the mean, SS (ps)       -22.7..+23.1  -33.6..+16.7  -74.2..+11.7  -42.8..+17.4  -40.2..+17.8
fragment hold at FF, WNS (ps)              -7.8          -14.1         -27.2         -30.2         -22.2
hold buffers / input delay cells           591 / 1,928   4,059 / 1,852 2,905 / 1,873 3,548 / 2,576 4,819 / 2,346
fragment inputs with a window below zero   235           169           0             1,130         880
worst fragment window (ps)                 -12.4         -7.7          +4.4          -26.7         -20.3
clock pins over 64 ps at SS                94            124           67            3,044         3,046
wall time (min)                            14.7          20.4          15.7          30.3          23.4
=========================================  ============  ============  ============  ============  ============

The window figures come from a script that takes the worst path from each fragment port on the stage's own
timing. It is a study aid, not a project check, and it was not run on a bad input.

Findings
--------

The slice feed sets the floor. The west slice clock pins lie about 325 um from the ``clk`` pin, and a line of
BUFx12f repeaters on M5 costs about 0.5 ps per um here, so the feed takes about 255 ps at SS. The slice pins
must lead the top's mean by the slice view's insertion (326 ps at SS), so the top's mean cannot fall much
below 580 ps at this stage, and about 90 ps more once routed. The plan's 450 ps assumed a feed of 70 ps,
which this floorplan does not give.

Inside the builder's tree the gated paths cost about 180 ps at SS (the leaf that feeds the gates, the gate
and two buffer levels below it), and the ungated registers are padded to match by up to six delay buffers.
Gate clones that drive their registers directly (T3, T5) cut the mean by 30 to 55 ps but left the capture
gates 25 to 44 ps late, which the window pays for twice at FF. A trunk alone saves about 30 ps over the
pin-to-root path (BUFx24 is no faster at repeater loads, 37 to 42 ps at SS). Taps fed along the trunk and
brought to one arrival by delay chains mix wire-heavy and cell-heavy branches, which scale differently from
SS to FF.

T2 closed every fragment input's window at this stage although its mean hardly moved; the cause was not
found. It is the next candidate, with a tap target set by the port registers, but it needed 2,905 hold
buffers and left one port register 74 ps early, so it is not in the flow either.

Not checked
-----------

- Routing and sign-off of any trial, and TT, where the clock slew limit applies.
- Which clock pins make up the slew counts, and the pclk pins in them (the worst slew in every trial, 191 ps
  at SS, is on the pclk synchronizers of the west region, as before).
- The trials use ``cts::set_skip_clock_nets`` to keep the builder off the trunk and the gated nets, because
  ``set_cts_config -skip_nets`` failed in this build.
