Top first pass to GDS on the routed slice
=========================================

The top was built from synthesis to GDS on the routed slice's views, with the fragment port
buffers fenced (runs/top_port_buffers.rst), the counters' event register and a registered core
reset for each slice pair (below). The placement stages ran at make's 8 threads and the back end
at 4.

RTL change: reset register for each pair
----------------------------------------

The first clock tree on this placement ended with the core reset as its worst path, from the
synchronizer at the east edge to the east pair's ``rst_n`` pins::

    Startpoint: u_core_reset_sync.u_sync.stage2$_DFF_P_
    Endpoint: u_slice2 (rising edge-triggered flip-flop clocked by clk)
    ...
                     -166.5  945.3   library setup time
                             -99.4   slack (VIOLATED)

Each pair now takes the core reset from a register of its own in the spine (``west_pair_rst_n``,
``east_pair_rst_n``). The slices leave reset one cycle later, so the clear after reset ends at
most 66 cycles after the top leaves it, ten cycles before a vector can reach a slice. The
testbench (its reset runs included), coverage, mutants, the X check and the latency check passed
on the new RTL.

Clock tree
----------

The feed to the slice clock pins is set at SS. A delay buffer ahead of the top's own tree drives
that whole tree and moved it by 49 to 74 ps, so the first two runs stopped with the pins 18.5 and
33.3 ps off their target. The top's chain is now rounded up by 40 ps and the feed's own buffers
(about 33 ps each) take up the rest.

The top's clock gates were first left whole. The capture gates in the west region then hung on a
leaf of the tree builder whose wires ran about 250 ps at FF::

     2   52.9   32.7  127.1  319.5 ^ clkbuf_leaf_13_clk/Y (BUFx8_ASAP7_75t_R)
     1   18.6   24.3  134.1  453.6 ^ wire17887/Y (BUFx12f_ASAP7_75t_SL)
     1   36.3   14.3   35.9  489.5 ^ wire17886/Y (BUFx16f_ASAP7_75t_SL)
     1    1.6   13.8   79.5  569.0 ^ u_input_station.g_capture_word[2].u_gate.u_icg/GCLK
                            -180.9   slack (VIOLATED)

so the capture registers were clocked 240 ps after the reference register of the port budgets, and
hold repair took 12,213 buffers and still left the fragment inputs at -210 ps. The top now clones
its gates by location as the slice does (96 gates, 275 ICGx4 clones of at most 32 registers).

=================================== ================ ================
after the tree and its repair       gates whole      gates cloned
=================================== ================ ================
clk setup at SS (ps)                -18.4            -0.8
fragment inputs setup at SS (ps)    -20.3            -18.6
fragment inputs hold at FF (ps)     -210.0           -43.7
clk hold at FF (ps)                 -78.1            +9.6
hold buffers                        12,213           3,898
register arrivals at SS, skew (ps)  158              178
slice pin lead at SS / FF (ps)      341.9 / 195.8    356.9 / 197.7
target (ps, the views' insertion)   339.5 / 191.0    339.5 / 191.0
=================================== ================ ================

The cloned run was made at 4 threads as a trial under build/ and its database taken over by the
flow, whose clock tree script then holds the same commands; the back end is pinned at 4 threads
since. At FF the lead is read against the fast view's own insertion delay, 191.0 ps, so the slices'
registers are clocked within 7 ps of the top's there.

Global route and repair
-----------------------

The global route converged with no overflow after nine extra rounds::

    Total          6428716       1711329           26.62%             0 /  0 /  0

On the routed estimate, setup fell to -224.2 ps (clk) before repair, and repair left it at
-81.5 ps on 1,862 endpoints. Hold repair stopped with 596 more buffers (RSZ-0064) at -43.9 ps on
the fragment inputs at FF. The stage took 49 minutes. The worst path starts at the core reset
synchronizer, which sits on a leaf clocked 313 ps after the counters' clock gate that it enables::

    Startpoint: u_core_reset_sync.u_sync.stage2$_DFF_P_
    Endpoint: u_counters.g_gate[0].u_gate.u_icg
     858.9  858.9   clock network delay (propagated)
     545.6 1434.6   clock network delay (propagated)
     -81.5   slack (VIOLATED)

The fragment inputs follow at -69.2 ps. Both come from the tree's spread of about 180 ps, not from
the logic, so no further RTL change was made.

Detailed route and final layout
-------------------------------

The router converged in 102 minutes (peak 11.1 GB) and left no marker::

    iteration                 0       1      2     3    4 to 6   7
    violations           19,687   3,014  2,378    86   10 to 9   0

Fill (965,419 filler cells), extraction and the final reports took 9 minutes, and the GDS merge
with the routed slice's layout under a minute. The flow's final report on extracted parasitics:

================================ ============== ==============
after extraction                 SS             FF
================================ ============== ==============
clk setup WNS / TNS (ps)         -111.2 /       +133.2
                                 -7,832
fragment inputs setup (ps)       -15.2          +125.8
count stage setup (ps)           -55.6          +391.7
clk hold (ps)                    -13.9          -54.7
fragment inputs hold (ps)        -34.3          -64.1
register arrivals, mean / skew   740 / 188      447 / 155
(ps)
slew over 320 ps (pins)          149            --
================================ ============== ==============

The worst slews are on the issue register's scan connections (``issue_vector[460]`` QN to
``issue_vector[475]`` SI, 381 ps), whose chain order runs across the hand-placed block.

Flat timing and scan shift
--------------------------

``make flat-timing`` read the top's final netlist and parasitics from the flow and the slice's from
its sign-off run, each slice instance by ``read_spef -path``::

    mode   corner setup_wns_ps setup_tns_ps  failing  hold_wns_ps  hold_tns_ps  failing
    func   SS           -191.0     -67966.9     2030        -96.1     -49284.7     1236
    shift  SS            218.4          0.0        0       -110.0     -65974.0     1237
    func   FF             63.1          0.0        0       -109.1     -78265.1     1629
    shift  FF            493.2          0.0        0       -116.7     -89538.6     1661

Across both levels the registers' clock arrivals at SS spread from 599 to 845 ps. The west pair's
registers average 681 ps, the east pair's 622 ps and the top's 740 ps, so the spine's paths into
the slices lose up to 118 ps against the top's own paths, and flat setup is 80 ps worse than the
top's sign-off, which times the slices by their views. The feed was set at the clock tree stage,
when the top's registers averaged 632.7 ps. Routed, the top's tree is slower (719.8 ps at global
route, 740.4 ps final), while the short feed barely moved, so the slices now run early. The feed
has to be set again after routing, or set against routed wire estimates.

``make scan-shift`` on the final netlists passed every chain: the slice's four and the top's 17
(chains 0 to 15 through their slices, 2,453 or 2,454 flops each, and chain 16 of the APB domain).

Sign-off
--------

The full run (``signoff run -j 8 signoff/wvac.toml --record``, both modes, 63 minutes) ended in
SIGNOFF FAIL with 21 checks passing, DRC (the deck on 235 of the die's 1,175 windows), LVS, routing,
crossings, gatesim, bench, coverage, mutants, grid and power among them. ``levels`` is open, because
the slice's run is open. These failed:

- slack: setup -111.2 ps at SS on 651 of 26,349 endpoints (``east_vector[253]`` to
  ``u_slice3/vec_word[220]``), output setup -4.0 ps at ``frag_ready``, hold -34.0 ps at SS,
  -50.4 ps at TT and -67.5 ps at FF on up to 1,539 endpoints (``frag_valid`` to ``capture_valid``).
- electrical: 149 pins over the 0.32 ns slew limit at SS, up to 0.396 ns.
- clocks: port skew 83.1 ps against 44.5 ps on 426 of 1,755 port registers, clock slew 220.6 ps
  at TT against 60 ps on 22 pins (``u_apb_regs.status``).
- ir: 5.65% (VDD) and 5.17% (VSS) against the top's 2% share, worst over ``u_slice3``.
- equiv and rtl: the 16 slice ``scan_in`` pins that the flow rewires to the end of each top
  segment differ from the synthesized netlist and the RTL. ``[[inserted]]`` takes only the top's
  ports, so they cannot be listed there. The rtl proof also left 4 registers undecided.
- structure: ``apb_pwdata[31:1]`` are unread, as the register table specifies for CTRL. An
  ``[[allow]]`` entry was added after the run, and a run of structure alone then passed.

Each miss stands in signoff/pending. ``make targets`` on both final layouts passed outline,
channels (widest 8.2 um), SLVT share (1.6% of the top's cells without fill), slice utilization and
latency, and failed the IR shares (6.72% and 6.41% in all against 3%).

Not checked or not done
-----------------------

- The top's grid over the slices was not analysed for the 5.65% drop.
- The feed to the slice clock pins was not set again after routing, and the top's tree was not
  balanced to its port registers.
- The top's own hold repair at global route stops after 500 rounds and left the fragment inputs
  failing.
