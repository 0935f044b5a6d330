Slice clock tree: gate clones and macro feeds
============================================

The first pass (slice_route.rst) left 125 to 150 ps of spread in the register arrivals and about
3,800 hold buffers. Two causes were read from the tree and fixed in the clock-tree stage
(``make wvac_slice-cts``, 6 threads, on the placed slice of the same commit).

Clock gates
-----------

Synthesis gives one clock gate to each enable, and placement spreads the registers of one gate
over up to 108 um. The tree builder gave some of these gated nets no buffer at all::

    [INFO CTS-0098] Clock net "g_bank\[0\].u_bank.u_update_gate.gated_clk"
    [INFO CTS-0099]  Sinks 72
    [INFO CTS-0100]  Leaf buffers 0
    [INFO CTS-0101]  Average sink wire length 16.62 um

The stage now splits every gate into clones that share its enable and test enable, each driving
one group of registers found by halving the gate's registers along the longer side of their box,
and places each clone at the centre of its group (``flow/lib/clock_gates.tcl``). Three settings
were built from the same placement with the stock tree, and the register arrivals were measured
at SS before repair:

================================ ========= ========= ========= =================
setting                          min (ps)  mean (ps) max (ps)  registers within
                                                               320-360 ps
================================ ========= ========= ========= =================
one gate per enable (first pass) 311.1     372.5     432.4     --
clones of 16 on ICGx2            343.8     362.6     432.4     55%
clones of 24 on ICGx4            322.3     346.2     403.5     79%
clones of 32 on ICGx4            317.0     341.2     404.1     94%
================================ ========= ========= ========= =================

Clones of 32 on ICGx4 are kept: 78 gates and 243 clones. Passing the builder the sink clustering
settings for its gate tree as well (``-macro_clustering_size 20``) widened the spread to 306 to
461 ps, so the builder's default is kept there. The latest registers (39 of 7,191, 370 to 404 ps)
hang on one leaf of the ungated tree whose sinks spread from x = 48 to 139 um near the macros.

Macro clocks
------------

The bank macros' clock pins are taken off the net before the tree is built. The first pass joined
them to the nearest leaf, and with the clones that leaf is one of the latest in the tree: the macros
arrived at 421 to 440 ps, 80 to 100 ps after the registers' mean, and the hold skew into them was
188 ps::

     316.83 source latency drain_valid_q$_SDFF_PN0_/CLK ^
    -467.71 target latency g_bank[1].u_bank.u_buffer_b.u_macro/rclk ^
    -188.18 hold skew

That run inserted 8,595 hold buffers and was stopped before detailed routing. Each macro now gets
a BUFx12 fed from the net of the ungated tree, within 45 um, whose arrival clocks it 40 ps ahead
of the registers' mean (``flow/lib/macro_clocks.tcl``). The net is chosen with an assumed 60 ps for
buffer and wire, then again with the delay measured on the first choice. A BUFx4 driving both
25 fF clock pins gave 197 ps of slew and 115 ps of delay, so the BUFx12 is used. The macros then
arrive at 296 to 313 ps against a target of 301 ps.

Results
-------

======================== ================== ================== ==================
after tree, SS           first pass         clones, leaf feed  clones, macro feed
======================== ================== ================== ==================
register arrivals (ps)   311-432, mean 383  317-429, mean 342  321-404, mean 342
setup WNS / TNS (ps)     -93.6 / -5,744     -55.3 / -4,334     -61.9 / -1,795
bank loop hold, SS (ps)  --                 -85.6              +17.2
hold WNS SS / FF (ps)    -98.3 / -66.8      -94.1 / -72.6      -67.1 / -51.4
hold TNS FF (ps)         -35,250            -43,799            -34,651
after repair:
setup WNS / TNS (ps)     -17.2 / -173       -42.0 / -780       -33.7 / -929
hold FF (ps)             +5.7               +1.2               +7.2
hold buffers             3,637              8,595              5,882
cells                    55,497             57,497             54,788
======================== ================== ================== ==================

Most remaining hold buffers sit on the 1,215 input ports. The ungated tree carries three delay
buffers at its root that balance it to the gated tree at SS, but at FF its registers arrive about
30 ps after the mean, which is where the port budgets count from with a minimum input delay of
zero. The input registers then need about 50 ps of data delay at FF; the repair gave some of them
six BUFx2 (41 ps of hold slack at FF), and these paths carry the worst setup miss at SS::

    Startpoint: vec_word[84] (input port clocked by clk)
    Endpoint: in_word[84]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
                                 -33.7   slack (VIOLATED)

Global route
------------

The same database was routed globally (``make wvac_slice-route``, first stage) with no overflow::

    Total          2072318        834887           40.29%             0 /  0 /  0

Setup on global-route parasitics read -200.1 ps before repair, at a macro's read enable, whose clock
now leads the registers by 40 ps. Repair took it to -12.9 ps at SS, mostly by threshold swaps and
sizing, and added 281 hold buffers:

===================== ============ ============== ==============
global route          first pass   this pass,     this pass,
                      (after       before repair  after repair
                      repair)
===================== ============ ============== ==============
SS setup WNS / TNS    -32.6 / -259 -200.1 /       -12.9 / -56.2
(ps)                               -20,771
SS merge setup (ps)   60.2         11.6           57.8
SS bank loop setup    59.4         -11.3          62.3
(ps)
FF hold WNS (ps)      -4.6         -10.9          +2.7
register arrivals,    395 / 151    359 / 91       359 / 91
SS mean / spread (ps)
cells                 56,020       --             54,779
===================== ============ ============== ==============
