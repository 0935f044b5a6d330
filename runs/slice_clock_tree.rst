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

Leaf and branch split
---------------------

The last sign-off of the slice failed only on its clocks: five port registers of ``drain_beat_q`` stood
62.7 ps past the mean (44.45 ps allowed) and six clock pins reached 62.3 ps of slew at TT (60 ps allowed),
all on one leaf. The placed slice shows the cause. The tree builder stands its upper levels in the north
half, where most registers are, and its sink clustering put 20 registers of the south channel into one
leaf over 91.9 um (``clear_address`` at x = 48 um, the drain registers at 90 to 95 um, and four bank control
registers at 133 to 140 um). That leaf buffer stood at (96, 15) um on a 100 um branch of
``clknet_3_6_0_clk_regs`` and drove all three groups. A repeater on the routed tree could mend the slew only
by moving the drain registers further from the mean.

Three builder settings were tried first on the placed slice, at the stage's own clock tree and on placement
parasitics (a study script outside the flow):

=====================================================  ==========  ===========  ==========  ==========
clock tree variant, SS, placement estimate             mean (ps)   latest (ps)  drain       worst clock
                                                                                registers   pin slew
                                                                                (ps)        (ps)
=====================================================  ==========  ===========  ==========  ==========
builder as in the flow                                 366.8       430.5        418         85.5
``-distance_between_buffers 40``                       370.3       442.8        430         85.5
``-branching_point_buffers_distance 30``, and the same 480.6       533.5        521         85.4
leaf split only                                        366.9       436.2        418         85.6
leaf split and branch split (the flow)                 367.6       402.2        365         51.6
=====================================================  ==========  ===========  ==========  ==========

Neither builder option changed the south leaf. The clock tree stage now splits the tree after the builder
(``flow/lib/clock_leaves.tcl``, settings in ``flow/wvac_slice/cts.tcl``). A leaf wider than the 50 um cluster
diameter is cut at the widest gaps between its registers. A group joins a leaf whose buffer stands within
25 um of it and that stays within 20 registers and 50 um, or else gets a clone of the leaf buffer placed at
it. A leaf buffer more than 60 um from its branch driver then gets a clone of that driver, fed from the same
net and placed halfway, so the south leaves keep the builder's number of stages on shorter wires::

    [INFO FLW-0124] leaf clkbuf_leaf_64_clk_regs: 20 registers over 91.9 by 17.8 um split, groups of 5 to clknet_leaf_65_clk_regs, 9 kept, 6 on clkbuf_leaf_64_clk_regs_split2
    [INFO FLW-0124] leaf clkbuf_leaf_62_clk_regs: 20 registers over 60.9 by 23.8 um split, groups of 15 kept, 5 on clkbuf_leaf_62_clk_regs_split1
    [INFO FLW-0124] leaf clkbuf_leaf_31_clk_regs: 20 registers over 54.4 by 26.7 um split, groups of 5 to clknet_leaf_66_clk_regs, 9 kept, 6 on clkbuf_leaf_31_clk_regs_split2
    [INFO FLW-0133] branch clknet_3_6_0_clk_regs: 2 leaves beyond 60 um on clone clkbuf_3_6_0_clk_regs_far
    [INFO FLW-0133] branch clknet_3_2_0_clk_regs: 1 leaves beyond 60 um on clone clkbuf_3_2_0_clk_regs_far

In a leaf split with no branch split, the group of ``leaf_31`` first joined the south leaf, whose buffer stood
far from it, and made it later (436 ps), so a host leaf's buffer must stand near the group. The post-route
repair keeps its own leaf split, with the same procedure, for leaves that the repair finds too wide; its
clones stand beside the leaf buffer.

The slice was built again from its placement with this tree (6 threads, in a build folder of its own):

=====================================  ===================  ===================
figure, flow reports                   last build           split tree
=====================================  ===================  ===================
register arrival at CTS, SS            320 / 342 / 404      319 / 343 / 377
(min / mean / max, ps, before repair)
clock tree stage, setup SS / hold FF   -33.7 / +7.2         -38.3 / +6.0
global route, setup SS / hold FF       -7.2 / +0.2          -4.6 / -2.6
register arrival at global route, SS   329 / 354 / 434      339 / 358 / 401
global route overflow                  0                    0
routed and extracted, setup / hold     -32.3 / -2.1         -42.9 / -10.6
post-route round 1, routed             -8.2 / -17.5         -17.5 / -18.6
post-route round 2, estimate           +4.4 / +2.6          +5.0 / -1.5
final layout, setup SS / hold FF       +3.4 / +1.3          -5.4 / -1.5
register arrival, final, SS            --                   336 / 363 / 425
=====================================  ===================  ===================

The detailed route took 70 minutes with no marker left. Round 1 of the post-route repair routed at the first
attempt (28 minutes), and round 2 stopped once on pin access (DRT-1231 on the SE pins of
``merged_location[40]`` and ``g_bank[3].u_bank.forward_new[61]``) and routed at its second (11 and 21 minutes).
The clock steps of the repair found no long branch this time, and the leaf split in the repair none to split::

    [INFO FLW-0125] 0 clock nets changed by the leaf split
    [WARNING FLW-0188] clock pin g_bank[1].u_bank.u_forward_gate.enable$_SDFF_PN0_/CLK at 75.6 ps with a fast edge at its driver
    [WARNING FLW-0188] clock pin u_crossbar.g_lane[1].word[63]$_DFF_P_/CLK at 83.9 ps with a fast edge at its driver

The first pins hang on ``clknet_leaf_65_clk_regs``, whose BUFx8 at (45, 15) um now drives 19 registers over
about 43 um of the south channel, within the 50 um that the split allows a joined leaf. The second group hangs
on ``useful_skew_014031``, one of the 52 BUFx4 delay buffers of round 1's useful-skew step, which drives nine
registers of ``u_crossbar.g_lane[1]``. Neither is mended by the clock slew step, which only handles a slow edge
at the leaf buffer's input. A joined leaf held to half the diameter and a stronger delay buffer are the next
changes; neither has been run. Hold at FF is left on ``in_word`` port registers whose setup at SS has less than the 30 ps
that the delay cell needs (RSZ-0064, FLW-0164).

The full sign-off run of this final layout (``-j 6 --record``, 40 minutes), with the two clock rows of the
earlier slice still in signoff/pending, ended::

    SIGNOFF FAIL wvac_slice (not signed off): 26 passed; failed: slack, clocks; ...
    fail setup/func/SS: -0.006308 ns (at least 0), vec_word[811] to in_word[811]$_DFF_P_/D; 1 of 15327 endpoints miss
    fail hold/func/FF: -0.000916 ns (at least 0), vec_word[176] to in_word[176]$_DFF_P_/D; 3 of 15327 endpoints miss
    pass port_skew/func/SS/clk: 0.042414 ns (at most 0.04445), in_word[17]$_DFF_P_/CLK at 0.4055, mean 0.3631; 0 of 1346 port registers over
    pass slew/func/TT: 58.872 ps (at most 60), g_bank[1].u_bank.u_forward_gate.enable$_SDFF_PN0_/CLK; 0 of 7191 pins over
    fail pending/port_skew/*: nothing fails under the pending row wvac_slice:clocks:port_skew/*: remove the row
    fail pending/slew/*: nothing fails under the pending row wvac_slice:clocks:slew/*: remove the row

Both clock limits are met, with 2 ps and 1.1 ps to spare, and the clock rows were taken out of the pending list
after the run. The slack misses are input registers of the vector port (``in_word``), now listed there. DRC
(sampled), LVS, routing, equivalence, IR (0.67% and 0.64%) and electrical passed. runs/signoff.csv was written
by this run. The run was not repeated with the pending list corrected.
