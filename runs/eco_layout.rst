Compare-rule ECO on the routed slice
====================================

The ECO's layout stage (``make eco-slice``, ``eco.mk``) starts from the routed frozen slice
``build/wvac_slice/6_final.odb`` and writes ``build/eco/wvac_slice``. Its OpenROAD sessions run
``flow/wvac_slice/eco.tcl`` and ``flow/wvac_slice/eco_repair.tcl`` at 3 threads (``ECO_THREADS``).
Yosys and the cone finder (``flow/lib/eco_cones.py``) run single-threaded. The first runs stopped
at a global route that did not converge. The stage now repairs the placed ECO and routes it globally
with overflow 0. Its detailed route had finished one pass, with 117,423 violations, when this record
was written.

Steps
-----

==========================  ==============================================  ======================================
Target                      Step                                            Writes
==========================  ==============================================  ======================================
``eco-slice-cones``         patched synthesis, listing of the start         ``1_synth.v``, ``6_0_start.txt``,
                            database, cone finder                           ``eco_edits.txt``
``eco-slice-place``         edits, legalization with unchanged cells        ``6_1_cones.odb``, ``6_2_place.odb``
                            locked, wires taken off the changed nets
``eco-slice-check``         cone finder again on the placed database        ``reports/eco_recheck.txt``
``eco-slice-equiv``         Yosys equivalence against the patched netlist   ``reports/eco_equiv.txt``
``eco-slice-estimate``      both sides on placement estimates               ``reports/eco_estimate_*.txt``
``eco-slice-repair``        sizing and buffering on placement estimates,    ``6_3_repair.odb``,
                            legalization with start cells locked            ``reports/eco_repair*.txt``
``eco-slice-global-route``  global route of the nets without wires, with    ``6_4_global_route.odb``,
                            congested unchanged nets taken up               ``reports/eco_congestion*.rpt``
``eco-slice-route``         detailed route, rerun on DRT-1231               ``6_5_route.odb``
``eco-slice``               fill, extraction, timing before and after       ``6_final.*``, ``reports/eco_timing_*``
==========================  ==============================================  ======================================

The start database is hashed into the stamps but is not a prerequisite, so the ECO never rebuilds the
frozen slice.

Cone finder
-----------

Register names match between the patched netlist and the database, and gate and net names do not. The
cone finder gives every net of both a structural number (a truth table over the numbers of its
inputs, so that sizes, threshold voltages, buffers, inverter pairs and swapped pins drop out) and a
value over 4,608 random patterns. Most patterns share values between leaves with the same bit index
and keep the upper bits equal, because uniform patterns almost never reach the low half of a 64-bit
compare. Every match that rests on simulation is proved with z3 on the two cones, and a match that
fails the proof is dropped and the copy planned again. Run with the frozen synthesis netlist in place
of the patched one, it finds all 46,523 nets in the database and no changed input.

Every changed input has a simulated counterexample, and every input left alone is either the same in
structure or proved equal:

====================================================  ======
Figure                                                Count
====================================================  ======
nets of the patched netlist                           54,807
taken from the database, same structure               4,377
taken from the database, proved equal                 825
taken from the database through a new inverter        723
matches of simulation that failed the proof           800
inputs different in structure, proved equal           1,520
inputs equal in simulation, failed the proof          203
register and macro inputs changed                     1,036
====================================================  ======

===================================================  =======
Changed inputs                                       Count
===================================================  =======
``u_merge_tree.g_lane1[*].word[*]/D`` (level 1)      256
``u_merge_tree.g_lane2[*].word[*]/D`` (level 2)      256
``u_merge_tree.g_lane3[*].word[*]/D`` (level 3)      128
``merged_word[*]/D``                                 128
``u_crossbar.g_lane[*].word[*]/D``                   256
``g_bank[*].u_bank.forward_take/D``                  4
bank macros' ``wen_in``                              8
===================================================  =======

Only the low 32 bits of each merged word change. A low-half decision happens only when the upper
halves are equal, and then either word gives the same upper bits, so the upper-bit registers keep
their old cones, and the 32-bit compares stay alive to feed them.

The copied cells are named ``eco_cell_N`` on nets ``eco_net_N``. The 256 forward-register
flip-flops that come back (``forward_new[31:0]`` and ``forward_old[31:0]`` of each bank) keep their
synthesis names as ``DFFHQNx1_ASAP7_75t_R``. Each is clocked from the nearest leaf net under its own
bank's forward clock gate or one of its clones, seven leaf nets in all, the fullest with 64 added
registers. They are not scan flops and are on no chain, so the four chains keep their length and order
and these 256 registers are neither controlled nor observed in shift mode.

Placement
---------

=============================================  ========
Figure                                         Value
=============================================  ========
cells added (11,062 logic, 723 inverters,      12,041
256 flip-flops)
cells removed (left without a load)            3,625
cells resized                                  0
start cells moved                              0
nets whose pins changed (wires taken off)      17,040
new cells' displacement, mean                  2.89 um
new cells' displacement, 90th percentile       7.70 um
new cells' displacement, largest               14.15 um
=============================================  ========

Every new cell started at the mean of the cells it shares nets with, and ``detailed_placement``
legalized all of them with every start cell locked. ``check_placement -verbose`` reported nothing.
The net addition of 8,416 cells is close to the synthesis difference (8,284).

Checks of the edits
-------------------

The cone finder run on the placed database (``--expect-equal``) finds no changed input, no added and
no missing register, and proves all 2,556 inputs whose structure differs. The first placed database
failed this check with 912 changed inputs: the structural numbers took a NOR2 under an inverter for an
inverter pair, so 469 nets were matched to database nets of another function. The rule now applies to
single-input nodes only, and the frozen netlist still matches the database in full.

The Yosys equivalence (``flow/lib/eco_equiv.tcl``, ``make eco-slice-equiv``) flattens both netlists on
the slow corner's cell functions, holds ``scan_en`` at 0, leaves ``scan_out`` out, makes the bank
macros' pins ports, matches only ports and flip-flop states by name, and runs ``equiv_simple``. On the
placed ECO it had proved 6,865 of its 8,726 points with none failed when it was stopped, so the
equivalence is not complete. Clock-gate enables are not compared by it, since the clock gates are
removed. An earlier form of the script, which matched the macros' read data by net name, failed 1,297
flip-flops of the first, wrong placed database (every changed group and ``drain_data``), and on the
frozen layout against its own synthesis netlist it proved all flip-flops and left 512 macro input
wires unproven, which it had paired by instance pin names.

Timing before routing
---------------------

Both sides on placement estimates alone (``estimate_parasitics -placement``), setup at SS and hold at
FF, in ps:

=============  ===========  ============  =========
Group          Frozen       ECO, placed   Change
=============  ===========  ============  =========
merge          +80.6        -533.1        -613.7
bank_loop      +87.6        -447.3        -534.9
clk            -7.2         -580.8        -573.6
hold at FF     +1.0         +0.9          -0.1
=============  ===========  ============  =========

The ECO misses its 60 ps by about ten times. The worst merge path shows why: an existing match net
(``_49467_``, a NAND3x1) now also drives copied cells and takes 362 ps, and the first copied cell
(``eco_cell_9957``, NOR2x1) takes 205 ps. The copies keep the synthesis netlist's sizes and buffering.

Repair round
------------

``make eco-slice-repair`` (``flow/wvac_slice/eco_repair.tcl``) repairs the placed ECO on placement
estimates, with the post-route repair's slew margin (20%) and setup margin (5 ps), and legalizes it
with every start cell locked that kept its master. The copied cells and the repair's own cells may
move. Hold is repaired without a margin, because the unchanged slice already sits at +1 to +10 ps at
FF and a 10 ps margin would buffer its unchanged paths.

A first probe, at one thread and without a bound, reached -12.5 ps by iteration 3,655 and was stopped
after 43 minutes. ``-max_iterations`` bounds only the phase that works on the worst path. With
the total slack phase left on, a first run of the stage reached -29.0 ps at iteration 3,000 and then
spent another 800 iterations on the total slack while the worst slack fell back to -34.9 ps, and it
was stopped. The stage therefore runs ``repair_timing -repair_tns 0 -skip_last_gasp -max_iterations
3000``, which ends::

    final |       8 |    3951 |      300 |     37 |   124 |    +0.4% |  -25.357 |    -1274.7 |    -4137.4 |    644 |
    [INFO RSZ-0051] Resized 3951 instances: 699 up, 0 up match, 0 down, 3252 VT
    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-0033] No hold violations found.
    [INFO FLW-0190] 1022 start cells and 1931 copied cells resized, 675 cells added and 5 removed
    [INFO FLW-0191] 11536 nets changed by the repair round, 1507 of them lost their wires

``repair_design`` inserted 341 buffers on 102 nets (120 slew and 16 capacitance violations) and
resized 23 cells. The setup repair inserted 300 buffers, cloned 37 gates, removed 8 buffers and
swapped pins on 124 cells. The legalization moved 13,738 cells by 0.1 um on average and 12.5 um at
most, and no locked cell. The session took 25 minutes at 2.2 GB.

Slack on placement estimates, in ps:

=================  ===========  ===================  ================  ==============
Group              ECO, placed  after                after repair,     frozen,
                                ``repair_design``    legalized         extracted
=================  ===========  ===================  ================  ==============
merge, SS          -533.1       -192.2               -72.2             +65.6
bank_loop, SS      -447.3       -296.6               -30.7             +76.9
clk, SS            -580.8       -566.2               -26.7             -54.1
hold at FF         +0.9         +0.9                 +0.9              +2.2
=================  ===========  ===================  ================  ==============

The repair's log ends at -25.4 ps over all groups, and the legalized database reads -72.2 ps on merge,
so the legalization takes back about 45 ps there. The placement estimates of the frozen slice also
read 15 ps (merge) to 47 ps (clk) better than its extraction.

Global route
------------

The first global route of the stage reported about half the slice's own routing resources::

    Layer     Direction    Resources     Resources    Reduction (%)          (ECO, placed)
    M2         Horizontal     281227        195891          30.34%
    M3         Vertical       382709        271095          29.16%
    Layer     Direction    Resources     Resources    Reduction (%)          (slice, 4_cts.odb)
    M2         Horizontal     554302        398136          28.17%
    M3         Vertical       724356        537274          25.83%

Tracks, routing layers, layer adjustment (0.25 on M2 to M6) and the grid (328 by 166 gcells) were the
same in both, and the blockages nearly so (29,877 against 29,109). The placed ECO holds no filler
cell, since the edit removes them. The global router routes only nets
without wires, and takes the wires and vias of every other net off its capacity as obstructions
before it reports the original resources. Resource reports alone, on the same settings, show this:

===========================================  ===========  ===========  ============
Database                                     M2           M3           nets routed
===========================================  ===========  ===========  ============
slice before routing (``4_cts.odb``)         554,302      724,356      56,521
routed slice (``5_route.odb``)               233,090      308,703      0
placed ECO                                   281,227      382,709      17,040
placed ECO, every signal wire removed        553,492      724,356      65,291
===========================================  ===========  ===========  ============

Each wire and via shape is taken off as an obstruction, so the routed slice's wires take 415,653 of
M3, where its own global route needed 261,963. The layer adjustment is then taken again from what is
left, so the changed nets had about three quarters of half the slice's tracks. Without any
congestion iteration the changed nets overflowed by 32,880 with the adjustment and by 9,563 without
it. We take the adjustment out of the ECO's global route, since the real wires of the other nets
stand in for the reserve.

Without the adjustment the overflow still stopped falling. On the placed ECO, the overflow by
iteration was:

=========  =====  =====  =====  =====  =====  =====  =====  =====
Iteration  0      2      3      4      6      8      10     13
=========  =====  =====  =====  =====  =====  =====  =====  =====
overflow   9,563  5,232  3,192  2,421  1,833  1,678  1,633  1,623
=========  =====  =====  =====  =====  =====  =====  =====  =====

The test was stopped there. The remaining overflow stays in about 900 gcells around the copied cones,
where the unchanged wires leave too few tracks for the changed nets' pins to get out. The stage
therefore routes in rounds. After ten iterations, the unchanged signal nets whose wires cross an
overflowing gcell lose their wires and are routed with the changed nets. Clock nets and nets with a
non-default rule keep theirs. A second round that still overflows takes the neighbouring gcells as
well, and a third round that overflows stops the stage (FLW-0193). On the repaired ECO::

    [INFO FLW-0192] global route 1: overflow 1522
    [INFO FLW-0194] 2383 unchanged nets through 906 overflowing gcells lost their wires
    [INFO FLW-0192] global route 2: overflow 0

=========================  ======  ======  ======  ======
Round, iteration           1, 5    1, 10   2, 5    2, end
=========================  ======  ======  ======  ======
overflow                   1,987   1,556   3       0
=========================  ======  ======  ======  ======

The second round routed 21,605 nets (393,904 um) and reached usage of 33% on M2 and 35% on M3 of the
remaining resources. The session took 6.5 minutes at 1.9 GB. The congestion report of a round without
overflow repeats the previous round's gcells, so the stage reads the overflow from the router's own
table in its log.

An incremental route (``global_route -start_incremental`` before the edits, ``-end_incremental`` after
them) ran 75 minutes on the 17,040 changed nets and then crashed::

    Signal 11 received
     2# grt::GlobalRouter::updateDirtyRoutes(bool) in /usr/local/bin/openroad.bin
     3# grt::GlobalRouter::endIncremental(bool) in /usr/local/bin/openroad.bin

It was not tried again, since the full route of the nets without wires routes the same nets.

Detailed route
--------------

``make eco-slice-route`` routes the 21,605 nets without wires on the guides of the second round (the
17,040 changed by the edits, 1,507 changed by the repair, the repair's 675 new nets and the 2,383 taken
up for congestion). Every other signal net keeps its wires. Its pin access took 16 minutes at 3 threads
on a machine shared with other layout runs::

    [INFO DRT-0084]   Complete 34011 groups.
    [INFO DRT-0267] cpu time = 00:48:28, elapsed time = 00:16:11, memory = 665.54 (MB), peak = 688.45 (MB)

The first pass over the whole slice took 63 minutes at 9.7 GB and left 117,423 violations, against
16,966 after the same pass of the slice's own route, which then fell to 0 in five more passes::

    [INFO DRT-0199]   Number of violations = 117423.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
    Short                0  18725   1275  13311    265   8941    338   2746    194   2055
    eolKeepOut           0  13149      0  10749      0  12008      0   4222      0    786
    Metal Spacing      232   2785      0   4622      0   1614      0    673      0    157
    EOL                  0   2906      0   3145      0   1947      0    760      0    107
    CutSpcTbl            0      0      0      0   3466      0   2361      0    768      0
    [INFO DRT-0267] cpu time = 03:06:20, elapsed time = 01:02:50, memory = 9371.82 (MB), peak = 9726.21 (MB)
    Total wire length = 655369 um.

The violations are mostly shorts and end-of-line keep-outs on M2 to M4, which points at the same
crowding around the copied cones that the global route met. The global route now gives those nets
no reserve, so a layer adjustment of 0 may cost the detailed route what it saved the global one. This
was not tested. At 80% of the second pass the count had fallen to 76,897, and the route was stopped there, so
whether it converges is not known, and fill, extraction and the timing after routing were not reached.

ECO on the third whole build's slice
------------------------------------

``make eco-slice`` was run on the third whole build's routed slice (the signed-off layout of
runs/make_signoff.rst) at 8 threads (``ECO_THREADS=8``), outside ``make signoff``. The edit, repair and global
route repeated the earlier figures closely::

    [INFO FLW-0177] 12041 cells added, 3643 removed, 1036 pins reconnected, 3643 empty nets removed
    [INFO FLW-0192] global route 1: overflow 1584
    [INFO FLW-0194] 2369 unchanged nets through 933 overflowing gcells lost their wires
    [INFO FLW-0192] global route 2: overflow 0

After the repair, on placement estimates, the merge group read -44.9 ps and the bank loop -31.0 ps of setup
at SS, against the 60 ps kept for this change. The detailed route's first attempt took 14 minutes for its
first pass and 11 for its second (11.8 GB), and stopped in its third on pin access::

    [INFO DRT-0199]   Number of violations = 121748.
    [INFO DRT-0199]   Number of violations = 67481.
    [ERROR DRT-1231] Pin merged_word\[625\]$_DFF_P_/SI does not have access point

The stage's second attempt, with that net's wires taken off, was stopped by hand before it ended.

Full route of the ECO's signal nets
-----------------------------------

The route step now takes the wires off every signal net and routes them again on the guides of the ECO's
global route, clock nets kept, as after the top's post-route repair. It was run by hand on the same
``6_4_global_route.odb`` (the route step's command from ``make -n``, at 8 threads)::

    [INFO FLW-0145] 43884 signal nets lost their wires for a full route
    [INFO DRT-0199]   Number of violations = 102417.
    [INFO DRT-0199]   Number of violations = 57143.

The frozen slice's own full route went from 17,798 violations after its first pass to 3,645 after the second
and to 0 after the fifth. The ECO's full route took about 11 minutes a pass and lost 44% in its second, so it
was stopped in its third pass, 25 minutes in, to leave the cores to the fourth whole ``make signoff``. Neither
form of the route has converged: the violations come from the edit itself, 8,416 more cells in the rows kept
near the merge tree and the banks, whose global route needed 2,369 unchanged nets taken up to reach overflow 0.
The cause within those rows (pin access or routing tracks) was not read, since no DRC report was written
before the stop.

Full global route with the reserve
----------------------------------

A third form of the route took every signal net's wires off the repaired ECO of the third whole build's slice
(``6_3_repair.odb``, 46,253 signal nets, clock nets kept) and routed all of them globally in one round, with
the slice's own layer adjustment of 0.25 on M2 to M6, as the slice's own global route does. It ran by hand
at 4 threads, outside the stage. After 50 congestion iterations it still overflowed:

==========================================  ==============  ==================
Figure                                      ECO, repaired   frozen slice's own
                                                            global route
==========================================  ==============  ==================
nets routed                                 65,484          56,521
overflow after the last iteration           5,206           0
M3 demand (gcell tracks)                    396,609         about 262,000
M3 usage of its derated resources           77%             --
global wire length                          907,093 um      --
==========================================  ==============  ==================

Its detailed route had started at 4 threads when the machine running it was shut down, so no pass of it
ended, and its log went with the machine; the figures here were read from the log while it ran. The ECO's
edit asks about half again the slice's M3 demand in the same rows, with the frozen placement locked, so none
of the three forms of its route (incremental, full route on the ECO's guides, full global route with the
reserve) reaches a routed ECO, and the ECO is not routable in place. The fourth attempt re-places the slice
from the patched netlist in the frozen floorplan (outline, pins, pin order and macros); see *Re-placed ECO*.

Re-placed ECO
-------------

``make eco-slice-replace`` runs the slice's own flow, from synthesis to its final views, on the patched RTL in
a build folder of its own (``build/eco/replace``), with every session at 4 threads. The floorplan, pins, pin
order, macro places and power grid come from the same scripts as the frozen slice's, so only the logic,
placement, clock tree and routes are new. ``signoff/wvac_slice_eco.toml`` compares its final database with the
frozen slice's on ports, pins, pin order and outline (``[frozen]``). It ran once, in a fresh clone of commit
``999c706`` with ``eco.mk`` of commit ``f3f50ff``, beside the fifth whole build.

The patched synthesis has 53,078 cells against the frozen 44,794 (+8,284). The 256 forward registers of the
banks (``forward_new`` and ``forward_old``) are scan flops here and sit on the four chains, which grow from
1,797 to 1,798 flops to 1,861 to 1,862 each. Stage figures, flow reports (setup at SS, hold at FF, in ps):

==========================  ========  ========  ==========  ========  ===========  =======================
Stage                       clk       merge     bank loop   hold FF   cells        frozen slice, same
                                                                                   stage (clk / merge /
                                                                                   bank loop)
==========================  ========  ========  ==========  ========  ===========  =======================
placement                   +14.2     +62.0     +66.2       --        57,121       +11.5 / +62.3 / +86.2
clock tree                  -11.6     +53.5     +52.3       --        64,306       -34.6 / +59.9 / +63.1
global route, repaired      -15.8     +59.0     +59.4       -3.4      --           -7.4 / +58.2 / +60.9
detailed route (extracted)  -45.7     +45.7     +61.2       +2.5      --           -53.9 / +39.8 / +72.1
post-route repair, round 1  +5.0      +65.1     +43.0       +7.9      --           --
==========================  ========  ========  ==========  ========  ===========  =======================

The detailed route converged as the frozen slice's does, with no help:

==================  ======  =====  =====  ===  ===  ===  ===  ===
Pass                1       2      3      4    5    6    7    8
==================  ======  =====  =====  ===  ===  ===  ===  ===
ECO, violations     17,427  2,960  2,220  45   5    4    4    0
frozen, violations  17,798  3,645  3,087  139  0
==================  ======  =====  =====  ===  ===  ===  ===  ===

Its wire length is 562,491 um against the frozen slice's 488,864 um (+15%), in 82 minutes at 4 threads and
9.8 GB.

The post-route repair ran its two rounds as on the frozen slice. Round 1 inserted 94 slew buffers in 78 nets
and 763 hold buffers and resized 1,150 cells (1,133 in threshold voltage); its incremental route stopped once
on pin access (exit 3) and ended on the second attempt. Round 2 inserted 5 buffers and 36 hold buffers and
resized 412 cells; its route also ended on its second attempt. The final stage's report, extracted:

=================  ==========  ==========  ===================================
Group              SS setup    FF hold     frozen slice, final (headroom, DR-5)
=================  ==========  ==========  ===================================
clk                +3.1        +5.6        --
merge              +11.8       +9.9        +66.0
bank loop          +61.0       +10.4       +71.5
=================  ==========  ==========  ===================================

A group's setup slack is its headroom. The frozen slice kept +66.0 ps on the merge tree and +71.5 ps on the
bank loop, where the plan keeps 60 ps each for this change (DR-5); the change took 54.2 ps and 10.5 ps of
them, both within what was kept, and leaves +11.8 ps on the merge tree. Clock skew at
SS is 112.0 ps (frozen 78.4 ps after its route). Wall time of the whole ECO slice flow was 5 hours 37
minutes at 4 threads, beside the fifth whole build; the two repair rounds took 2 hours 40 minutes of it,
mostly in routes that stopped on pin access and ran again (42, 56, 14 and 56 minutes). The flow's reports give a standard-cell area of 9,349 um2 after placement and 10,132 um2 after the
clock tree, against the frozen slice's 8,432 and 9,241 um2 in the same build.

Sign-off of the re-placed ECO
-----------------------------

``signoff run -j 6 signoff/wvac_slice_eco.toml --record`` ran on the re-placed ECO's final layout, with the
frozen slice of the fifth whole build as the ``[frozen]`` start::

    FAIL  frozen       2 of 4 items passed, 371 s
        fail pins: 1357 changes: clk (was M5 93.12 94.848 93.144 95.04, is M5 97.248 99.168 97.272 99.36), ...
        fail outline: 2 changes: core (was 0.432 1.08 186.624 93.96, is 0.432 1.08 194.832 98.28), die (was 0.0 0.0 187.056 95.04, is 0.0 0.0 195.264 99.36)

The run ended ``SIGNOFF FAIL wvac_slice_eco (not signed off): 27 passed; failed: frozen, goals``; the goal
that failed is the locked die area (19,401 um2 against at most 17,800). It recorded 22,425 cells added, 12,495
removed and 43,767 moved against the frozen slice, setup +3.1 ps and hold +5.5 ps, and 562,468 um of wire.

The slice's floorplan sizes the core from the synthesized cells at 48% utilization, so the patched netlist's
8,284 more cells gave a die of 195.264 x 99.36 um instead of the frozen 187.056 x 95.04 um, and every pin
moved with the edges. The check found what the re-placed form had not kept; the layout does not fit the
top's slice sites and its sign-off at the top (``make eco-top``) was not run. Equivalence against the
resynthesized patched RTL, slack (36 of 36 items: setup and hold met at SS, TT and FF in both modes),
electrical, LVS, routing, grid, parasitics and the bench passed on it, at the larger outline.

The floorplan now takes the core from ``SLICE_CORE_UM`` where a build names it (FLW 158, 159), and
``make eco-slice-replace`` names the frozen core, 186.192 x 92.88 um. A floorplan of the patched netlist with
it was run alone: ``core held at 186.192 92.88 um, where the cells at 48% would take 194.400 x 97.200 um``,
so the patched cells and macros fill 51% of the frozen core at synthesis. The re-placed flow was not run again with
it, so whether the ECO then routes and meets timing in the frozen outline is not known. The error for a
malformed value (FLW 158) has not been seen to fire, and the value is set in ``eco.mk``, which the flow's
stamps do not hash, so changing it alone does not rerun the ECO's floorplan.

Re-placed ECO in the frozen core
--------------------------------

``make eco-slice-replace ECO_FLOW_THREADS=6`` ran once more, in a fresh clone of commit ``3015c96`` (whose
ECO and flow files are those of ``eaf996e``, where 6 threads became the default), in an empty build folder,
with the core held at the frozen slice's 186.192 x 92.88 um. It ran beside the sixth, partial build of the
top (runs/top_reset_launch.rst), and took 4 hours 0 minutes (10.4 GB at most). The floorplan logged ``core
held at 186.192 92.88 um, where the cells at 48% would take 194.400 x 97.200 um``, and its die and 1,359
pin shapes were read back equal to the frozen slice's. The four scan chains hold 1,861 to 1,862 flops each,
as in the earlier re-placed run. Flow reports (setup at SS, hold at FF, ps):

==========================  ========  ========  ==========  ========  ==========
Stage                       clk       merge     bank loop   hold FF   cells
==========================  ========  ========  ==========  ========  ==========
placement                   +9.2      +63.2     +66.8       --        56,620
clock tree                  -29.8     +53.9     +59.8       --        64,907
global route, repaired      -27.3     +34.7     +56.8       +3.2      --
detailed route (extracted)  -72.5     +17.7     +55.4       +1.3      --
post-route repair, round 1  +5.0      +41.9     +63.5       +5.7      --
round 2, before / after     -27.3 /   +25.0 /   +62.1 /     +3.2 /    --
                            +5.0      +65.1     +66.4       +7.1
final (extracted)           +3.4      +22.7     +66.6       +8.2      --
==========================  ========  ========  ==========  ========  ==========

The placement filled 54% of the core (9,293 um2 of cells), 59% after the clock tree. The detailed route
ended with no violation in eight passes (19,664, 3,587, 3,006, 101, 29, 1, 1, 0), 542,695 um of wire, in 69
minutes at 10.1 GB. Round 1 of the post-route repair inserted 112 slew buffers in 98 nets and 920 hold
buffers and resized 658 cells (583 in threshold voltage); its route stopped twice on pin access (exit 3,
one and two unchanged nets losing their wires) and ended on the third attempt with no marker. Round 2
inserted 6 slew buffers and 461 hold buffers and resized 263 cells; its route ended at once. The final
layout has 544,546 um of wire. The merge tree keeps 22.7 ps of headroom at the end, against 65.1 ps after
the second round's repair on its estimate: the full route after the repair gave back 42 ps there, where
the earlier, larger run lost 53 ps the same way; the bank loop keeps 66.6 ps. Both stay within the 60 ps
that the plan kept for this change (DR-5) against the frozen slice's +66.0 and +71.5 ps.

Its sign-off (``signoff run -j 6 signoff/wvac_slice_eco.toml --record``, 39 minutes, 8.6 GB, beside the
ECO top's)::

    PASS  frozen       4 of 4 items passed, 394 s
    PASS  slack        36 of 36 items passed, 812 s
    PASS  goals        1 of 1 items passed, 0 s
    figures: ... synth_cells=53070 die_area_um2=17778 ... setup_slack_ns=0.00131 hold_slack_ns=0.007601
      ... eco_cells_added=22351 eco_cells_removed=12186 eco_cells_moved=43850
    SIGNOFF PASS wvac_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Equivalence with the resynthesized patched RTL, the RTL proof, LVS, DRC on sampled windows, routing,
electrical, IR, bench, coverage, mutants and gate simulation passed. Setup slack at sign-off is +1.3 ps
and hold +7.6 ps; the ECO slice's abstract is the same text as the frozen slice's, so ``make eco-top``
noted no difference.

ECO top
-------

``make eco-top`` copied the fifth build's top (database, DEF, netlists and SPEF) and merged its GDS with the
ECO slice's in 59 seconds; ``signoff run -j 6 signoff/wvac_eco.toml --record`` then ran on it::

    ERROR frozen       0 of 1 items passed, 58 s
        error run: frozen.start is the final layout itself

The rest of the run::

    FAIL  electrical   11 of 13 items passed, 1396 s
        fail slew/func/SS: 12 pins over; worst place14746/Y 0.352 ns (at most 0.32), place13790/Y 0.3443 ns (at most 0.32)
    FAIL  slack        23 of 30 items passed, 1400 s
        fail setup/func/SS: -0.043288 ns (at least 0), u_core_reset_sync.u_sync.stage2$_DFF_P_/QN to u_counters.g_gate[3].u_gate.u_icg/ENA; 77 of 26349 endpoints miss
        fail hold/func/FF: -0.025702 ns (at least 0), frag_valid to u_input_station.capture_valid$_DFF_P_/D; 1063 of 26338 endpoints miss

    FAIL  levels       0 of 1 items passed, 0 s
        fail wvac_slice: no run of its own has judged this GDS; see 'signoff help levels'
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF FAIL wvac_eco (not signed off): 26 passed; failed: frozen, slack, electrical, levels; not applicable: antenna, rebuilt, faults, record

The run took 82 minutes at 6 jobs beside the top's other sign-off. Equivalence, the RTL proof, LVS, DRC on
sampled windows, routing, clocks, bench, coverage, mutants and gate simulation passed. The IR check passed
too, but it measured nothing of the slices: with no slice run found, the block's power came to 45.1 mW
against 394.5 mW on the frozen slice, so no slice current was on the top's grid. The whole run of the
seventh build, with each slice at its run's power, replaces it (runs/top_rtl_mend.rst, *ECO top power and
IR drop*). The levels check looked for a passing run of the slice under the slice's own
name and found the frozen slice's, which judged another GDS; the ECO slice's run stands under
``build/signoff/wvac_slice_eco``. ``signoff/wvac_eco.toml`` now names that run's report for the slice
(``report`` under its ``[[macro]]``), and ``signoff run signoff/wvac_eco.toml --only levels`` with its own
output folder then passed (``PASS  levels  1 of 1 items passed``, SIGNOFF PARTIAL as it must be for one
check). The whole run was not repeated with it.

The slack misses are the fifth build's top's own, to the picosecond, so the ECO slice's views changed no
timing path that fails. The slew misses are new: the same top on the frozen slice's views had no data pin
over the limit, so the ECO slice's Liberty loads some of the top's nets more than the frozen slice's does
(which pins was not read). Resizing those 12 drivers is a change of the top's netlist, which the frozen
table keeps; it was not made.

The frozen check compares the final layout with its start, and the ECO top's database is the frozen top's
own, copied, since the ECO lies wholly inside the slice; the check stops on that instead of finding every
kept item unchanged. Its item stays in ``signoff/pending`` as a ``tool:`` row, and ``make eco-top-frozen``
stands in: it compares the ECO top's database, DEF, netlists and SPEF with the frozen top's byte for byte
(``eco-top-frozen: 5 files equal to the frozen top's``), and failed once on a copy whose SPEF had one more
line (``eco-top-frozen: 6_final.spef differs from the frozen top's or is missing``).

Not run on the ECO
------------------

- ``make signoff`` in one piece with the ECO steps; the slice, the ECO slice and the ECO top ran here as
  separate commands in separate build folders.
- Flat timing, scan shift and targets on the ECO build. The IR shares and the ECO top on a top built again
  ran in the seventh build (runs/top_rtl_mend.rst).


Run times
---------

======================================================  ==========  ===========
Session (3 threads)                                     Wall time   Peak memory
======================================================  ==========  ===========
listing of the start database                           18 s        0.9 GB
edit and placement                                      151 s       2.3 GB
repair round                                            25 min      2.2 GB
repair round, first run with the total slack phase      27 min      stopped
global route, two rounds                                6.5 min     1.9 GB
global route, first form (stopped by FLW-0193)          8.5 min     2.2 GB
global route tests on the placed ECO (resources only)   about 10 s  0.9 GB
global route test, adjustment 0, 13 iterations          5.2 min     0.9 GB
detailed route, pin access and first pass               79 min      9.7 GB
======================================================  ==========  ===========

Not run
-------

- Fill, extraction and the timing on extracted parasitics at SS and FF, before and after
  (``make eco-slice``), since the detailed route had not ended. The slack above rests on placement
  estimates alone.
- A repair after legalization or after routing. The legalization alone cost the merge group about
  45 ps, and the frozen slice's estimates read 15 to 47 ps better than its extraction, so the routed
  ECO is expected to miss setup by more than the -72.2 ps above.
- The cone finder's check and the Yosys equivalence on the repaired database. Both last ran on the
  placed ECO, and the equivalence was not complete there (6,865 of 8,726 points).
- Sign-off of ``signoff/wvac_slice_eco.toml``, whose ``files.odb`` and ``files.gds`` are still missing.
  The stage writes no GDS.
- The global route's stop on a third round with overflow (FLW-0193) was seen once, on a bad input: a
  first form of the step read its overflow from the congestion report, which repeated the first
  round's gcells, and stopped a route whose second round had reached 0. The check on a log without a
  congestion table (FLW-0195) has not been seen to fail.
- The 2,383 unchanged nets taken up for congestion lose their signed-off routes. They were checked by
  name only for clock nets among them (none).
- ``-max_iterations`` of ``repair_timing`` is judged by the two logs above, not by its documentation.
- The incremental global route was not tried again on the repaired ECO.
- A global route of the ECO with a reserve (a layer adjustment above 0) together with the rounds that
  take up congested nets, to see whether the detailed route then starts with fewer violations.
