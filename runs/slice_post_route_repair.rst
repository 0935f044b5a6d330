Slice: post-route repair on the routed slice
============================================

The stage was called the ECO stage in the runs below (files ``eco.tcl``, ``5_2_eco.odb``, make target
``wvac_slice-eco``). It was renamed so that ECO means only the change of the compare rule, and its
names are given here as they are now.

The post-route repair stage (``make wvac_slice-repair``, ``flow/lib/post_route_repair.tcl``, 6 threads) takes the routed slice of the
first sign-off run, repairs it on its extracted parasitics, splits the wide leaves of the ungated
clock tree, and routes the changes incrementally. Its database was taken through the final stage
with ``make wvac_slice-final SLICE_FINAL_SOURCE=repair`` and signed off in full
(``signoff run -j 4``, about 40 minutes), in a build folder of its own. The default final stage
still takes the routed database.

Cause of the route violations
-----------------------------

The first post-route repair run extracted the slice in the same session that later routed it. Extraction orders
every net's wire again in the database it reads and drops the router's patches, and the rewritten
wires are not the routed ones. A DEF of the routed slice written before and after
``extract_parasitics`` differs on every routed net::

    before  + ROUTED M3 ( 93825 2079 ) ( * 2781 )
            ...
            NEW M2 ( 93825 2781 ) RECT ( -23 -9 0 9 )  ;
    after   + ROUTED M1 ( 93717 2079 ) VIA12 ( 93825 * ) VIA23 ( * 2781 ) VIA23 VIA12 ;

The router's own check of a 20 by 20 um window found 5 markers in the slice as routed and 35,568
after the extraction alone: at least 10,000 shorts (many to VDD and VSS), 8,969 min-area, 2,793
spacing and about 3,200 end-of-line errors, mostly on M2 and M3. Started on the unchanged slice
after an extraction, the router reported 948,930 violations at 30% of its first pass (the failed
repair run had 912,630 there) and 2,418,869 at its end, and then crashed in its connectivity check on
zero-length segments. The M4 tracks moved by half a pitch, the routing layers (M2 to M6, guides on
M1 to M6 only) and the router's options were as in the route stage, and the database held no filler
cell and no fill.

The extraction now has a session of its own, which writes the SPEF and exits. The repair session
reads it for both corners, and the router works in a third session on the database that the repair
wrote. The final stage writes its database ahead of its extraction for the same reason.

With the extraction apart, the router stopped in its third pass on a net that the repair had not
touched::

    [ERROR DRT-1231] Pin u_merge_tree.match4\[43\]$_DFF_P_/SI does not have access point

The pin's M2 shape ends at x = 116.852 um, 2 nm past the edge of a routing window of that pass, and
none of its access points lies inside that window. The route session now lists the nets of such
pins, takes their wires off, and ends with code 3, and make runs it again (three attempts at most).
The second attempt routed clean with net ``_05531_`` rerouted.

Leaf split
----------

Every leaf of the ungated tree whose registers spread wider than the tree's sink cluster diameter
(50 um) is split at the widest gaps between its registers. A group is split again while it spans
more than 25 um and holds eight registers or more, so that every group keeps at least four. The leaf
buffer keeps the group nearest to it, and each other group gets a clone of the buffer fed
from the same net::

    [INFO FLW-0124] leaf clkbuf_leaf_64_clk_regs: 20 registers over 91.9 by 17.8 um split into groups of 5/9/6
    [INFO FLW-0124] leaf clkbuf_leaf_62_clk_regs: 20 registers over 60.9 by 23.8 um split into groups of 15/5
    [INFO FLW-0124] leaf clkbuf_leaf_31_clk_regs: 20 registers over 54.4 by 26.7 um split into groups of 5/9/6

The late leaf is the first. Its buffer stands at (96, 15) um at the end of a 100 um branch of
``clknet_3_6_0_clk_regs``, which feeds seven other leaves, and it drove 40 fF. Two placements of
the clones were compared on placement estimates of the whole slice:

======================== =============== ============== ==============
clones                   net above, slew late leaf's     other leaves on
                         (ps, SS)        registers (ps)  that net (ps)
======================== =============== ============== ==============
none                     78              391 to 404     --
at their groups          137             391 to 411     +11
beside the leaf buffer   86              380 to 390     +1.5
======================== =============== ============== ==============

The clones stand beside the leaf buffer, and the legalizer moves them to free sites nearby.

The SPEF still gives the split nets their old wires, so the stage estimates these ten nets from
their placement before the timing repair. The estimator crashed on a single net until a repair had
set it up. A full estimate ahead of the split stopped ``repair_design`` with EST-0104, and one after
the split stopped the setup repair with GRT-0703. The single-net estimate therefore follows
``repair_design``.

Repair and route
----------------

The repair inserted 31 slew buffers, resized 115 cells (15 up, 100 in threshold voltage) and added
242 hold buffers. 599 nets lost their wires, and one more (``_05531_``) in the second attempt. The
stage took 55 minutes: 42 s of extraction, 6 minutes of repair, 23 minutes for the first route
attempt and 25 for the second, whose detailed route took 18 minutes at 9.5 GB::

    [INFO DRT-0199]   Number of violations = 3366.
    [INFO DRT-0199]   Number of violations = 218.
    [INFO DRT-0199]   Number of violations = 155.
    [INFO DRT-0199]   Number of violations = 9.
    [INFO DRT-0199]   Number of violations = 9.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO FLW-0120] no routing markers left after the ECO

Results
-------

The sign-off run ended ``SIGNOFF FAIL``. Slack failed on setup at SS and hold at FF, and clocks and
slack also failed because three pending rows no longer match a miss (output setup, port skew and
clock slew). IR and electrical stayed open. The other 24 checks passed, among them DRC, LVS, the
equivalence checks, gatesim, routing and record.

::

    fail setup/func/SS: -0.02532 ns (at least 0), u_crossbar.g_bank[0].bank_pending[1]$_DFFE_PP_/QN to g_bank[0].u_bank.request_word[26]$_DFF_P_/D; 19 of 15327 endpoints miss, by 0.1584 ns in all
    fail hold/func/FF: -0.002536 ns (at least 0), u_crossbar.g_lane[12].word[14]$_DFF_P_/QN to u_crossbar.g_lane[10].word[23]$_DFF_P_/SI; 2 of 15327 endpoints miss, by 0.004129 ns in all
    pass port_skew/func/SS/clk: 0.038432 ns (at most 0.04445), drain_beat_q[1]$_DFF_P_/CLK at 0.4012, mean 0.3627; 0 of 1346 port registers over
    pass slew/func/TT: 46.207 ps (at most 60), in_word[806]$_DFF_P_/CLK; 0 of 7191 pins over

============================== ========================= =========================
figure (sign-off)              first routed slice        repaired
============================== ========================= =========================
setup WNS, SS (ps)             -31.7, 130 endpoints      -25.3, 19 endpoints
output setup WNS, SS (ps)      -7.4                      +3.3
hold WNS, FF (ps)              -10.9, 6 endpoints        -2.5, 2 endpoints
data slew over 0.32 ns, SS     27 pins, up to 0.363 ns   5 pins, up to 0.331 ns
clock slew, TT (ps)            107.1, 20 pins over 60    46.2, none over
port skew, SS (ps)             51.1, 5 registers over    38.4, none over
IR drop VDD / VSS              1.07% / 1.23%             1.07% / 1.23%
router markers                 0                         0
DRC (deck) / LVS               pass / pass               pass / pass
cell area (um2)                7,251                     7,274
power (workload, mW)           86.8                      86.9
============================== ========================= =========================

The repair read +0.3 ps of setup and +1.0 ps of hold on its parasitics, SPEF for unchanged nets and
estimates for the changed ones. The extraction after the route read -25.3 ps. The remaining setup
misses are the bank 0 request paths from ``bank_pending[1]``, through a BUFx16f that drives 43 loads
(65.8 fF). Both hold misses are scan paths into an SI pin. Timing that touches the bank macros rests
on their typical-only view.

Not checked
-----------

- No second repair round was run on the repaired slice's extraction, so the setup and hold misses above stand.
- The deck ran on 38 of the die's 190 windows.
- The repair session does not match the eight scan port buffer nets, whose names hold brackets, to
  the SPEF, so it times them without wires. The final stage renames them.
- The route sessions of this run passed the marker report's path to the router unexpanded, so the
  reports went to an empty file named ``$drc_report`` in the working folder, and the marker count
  came from the router. The script was corrected afterwards.
- The IR drop is unchanged and was not worked on here.

Post-route repair as the slice's final layout
---------------------------------------------

The final stage now takes the repaired database by default (``SLICE_FINAL_SOURCE ?= repair``, commit
``754120c``). The stage was run again in the slice's own build folder with the corrected script: the
first route attempt stopped on pin access (exit code 3) and the second left no marker. The full
sign-off run of ``signoff/wvac_slice.toml`` (``-j 4 --record``) on that layout gave the same figures
as the run above and ended in SIGNOFF OPEN with 24 checks passing: clocks now passes (port skew
38.4 ps, clock slew 46.2 ps at TT), and slack (setup -25.3 ps on 19 endpoints, hold -2.5 ps on 2),
electrical (5 pins, 0.331 ns) and ir (1.07% and 1.23%) stay open in signoff/pending. The deck again
ran on sampled windows. The top's second pass was built on this layout's views
(runs/top_second_pass.rst).

Second post-route repair round and the grid at the row ends
-----------------------------------------------------------

On a new machine the slice was built again from the RTL with the committed flow. On the old grid the
rebuild gave the same figures as before at every stage that was compared: global route -12.9 ps
setup at SS (TNS -56) and +2.7 ps hold at FF after repair, and after the repair -25.3 ps setup and
-2.5 ps hold at FF in the flow's final report, with the headroom at +60.8 and +66.6 ps.

The same build with the M5 pairs at the channel row ends (runs/slice_ir.rst) gave:

====================================  ==============  ==============
flow's report (SS setup, FF hold)     grid 5.4 um     pairs at ends
====================================  ==============  ==============
global route, after repair            -12.9 / +2.7    -7.2 / +0.2
repair round 1, before repair         -31.7 / -11.8   -32.3 / -2.1
repair round 1, after repair          +0.3 / +1.0     +0.2 / +1.6
repair round 1, routed and extracted  -25.3 / -2.5    -43.1 / -13.5
repair round 2, after repair          0.0 / -1.6      +0.1 / +2.4
repair round 2, routed and extracted  -41.3 / -1.8    -0.3 / +2.8
====================================  ==============  ==============

In each round the repair reaches about zero on its own parasitics, and the incremental route, which
gives the new and resized cells real wires, takes back up to 45 ps, by a different amount in each
build. The stage therefore runs a second round (``REPAIR_ROUND=2`` in ``flow/lib/post_route_repair.tcl``, database
``5_3_repair.odb``), which reads the first round's routed database on an extraction of its own, and the
final stage takes its database. The second round on the new grid inserted one buffer, one clone and
22 hold buffers and swapped 18 cells' threshold voltage; its route went from 256 violations to none
in four passes. The round took 11 minutes. On the old grid the second round ended worse than the
first, so it is no sure gain, and a third round or a repair with margin may be needed on another
build.

The full sign-off run of ``signoff/wvac_slice.toml`` on the new grid's final layout (``-j 8``, 14
minutes) failed only where the pending rows for hold and ir no longer matched a miss. With those rows
taken out, the run again (``-j 8 --record``) ended in SIGNOFF OPEN with 25 checks passing, among them
DRC on sampled windows, LVS, routing, equivalence, clocks (port skew 37.4 ps, clock slew 56.7 ps at
TT) and ir (0.67% and 0.64%). Setup missed by 0.4 ps on 2 endpoints, both on one input path::

    fail setup/func/SS: -0.000412 ns (at least 0), vec_word[233] to in_word[233]$_DFF_P_/D; 2 of 15327 endpoints miss, by 0.000481 ns in all
    fail slew/func/FF: 3 pins over; worst _41089_/B 0.3215 ns (at most 0.32), _41025_/B 0.3215 ns (at most 0.32)

Hold passed at every corner (+2.6 ps at FF). The setup and slew rows of signoff/pending state these
figures.

Weakness found
--------------

The second round's repair reported ``0 nets lost their wires to the ECO`` (the stage's message then) although it inserted 24
cells, so the nets whose pins changed kept their old wires into the route. The router still ended
with no marker, and the sign-off's LVS and routing checks passed on the result, but why the nets'
signatures did not differ in that round was not found.

The count was wrong, not the wires. The repair now counts nets by their pins and says how many had
already lost their wires. In the next build it reported for the first round::

    [INFO FLW-0122] 1241 nets changed their pins, 283 of them already without wires after the repair

and for the second ``176 nets changed their pins, 37 of them already without wires``. The resizer drops
the wires of the nets that it buffers, and the old message left those out. In the second round of the
earlier build every changed net was of that kind, hence the 0.

Margins and the slack given back by the route
---------------------------------------------

The slice was built again from the RTL on a new machine with the flow of commit ``490e6d1``, whose
repair keeps 5 ps of setup and 20% of slew in hand (``flow/wvac_slice/repair.tcl``). Up to the routed
database it gave the same figures as the earlier build (global route -7.2 ps, TNS -35). The repair
reached its margin in both rounds, and both routes took it back and more:

=====================================  ===============  ===============
setup at SS / hold at FF (ps), flow    round 1          round 2
=====================================  ===============  ===============
before repair (routed, extracted)      -32.3 / -2.1     -34.7 / -16.5
after repair (own estimate)            +5.0 / +1.6      +5.0 / +2.0
routed and extracted                   -34.7 / -16.5    -54.1 / +2.2
=====================================  ===============  ===============

The last row of round 2 is the final stage's report. The routes took 26 and 25 minutes, the repair
sessions 5. To find the cause, the first round's repaired database was timed at SS with the unchanged
nets on its input's extraction and the changed nets on the placement estimate that the repair used
(+0.2 ps, which matches the repair's report once legalized), and then with one cause at a time
replaced by the routed and extracted result. Over the 38 endpoints that failed after the route:

===========================================================  ==========================
cause                                                        share of the failing TNS
===========================================================  ==========================
nets that the repair changed, placement estimate to routed   102.5%
clock nets of the leaf split, estimate to routed             0.6%
unchanged nets, extracted again (coupling, 119 rerouted)     -3.1%
===========================================================  ==========================

The placement estimate gave the changed nets 60% to 71% of their routed and extracted RC; the global
route's estimate gave 92% to 136%. 24 of the 38 failures run through one net, ``net13131`` (a BUFx16f
that the repair added, 43 loads and 69 fF, on the bank 0 request words), for -364.6 ps of TNS::

    placement estimate   R 4,499 ohm   C 20.7 fF
    global route         R 7,585 ohm   C 22.0 fF
    routed, extracted    R 7,147 ohm   C 23.7 fF (12.7 fF coupling)

Timed on the global route's estimate for the changed nets, the same database read -19.9 ps, which
shows 58% of the loss in WNS and 80% in TNS before the detailed route. A repair pass on the changed nets'
global routes was therefore tried: after legalization, the changed nets were routed globally, the whole
design estimated from the global route, the extraction read again over it and the changed nets estimated
once more, and the repair run again. The changed nets did not take the global route's estimate (setup read
+0.4 ps against the -19.9 of the study, and hold -16.3 ps at FF, as after the route), and the second design
repair stopped on a net whose global route reached one of its four pins::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place4004/Y' and net 'net4003' at grid (62415, 32775): found route to 1 pins, expected 4

The pass was taken out again and the stage is as in commit ``490e6d1``, so the slice's final layout is the
one in the table above. A margin alone would have to be about 25 ps: the route cost 2.6 ps at the 90th
percentile of the endpoints under 30 ps but 31.2 ps at the 99th. The fix stays open: timing the changed nets
on their global routes with parasitics built outside the resizer (the study merged SPEF files), or keeping
the repair from building buffers of 40 loads on the bank request paths.

Not done: hold and the FF corner were not split by cause. 683 of the 1,241 changed nets kept their
pins and changed only their driver's cell, yet lose their wires, because the signature holds the
cell's name; they are routed again for nothing. The single-net estimator had no effect in a fresh
session that had run no repair, which is why the cause study built its mixed parasitics as SPEF files
instead, and inside the repair session it did not take the global route's estimate either.

Sign-off of the rebuilt slice
-----------------------------

The full run of ``signoff/wvac_slice.toml`` (``-j 6 --record``, 42 minutes) on the rebuilt final layout
failed electrical only where the pending row for the three slew pins of the earlier build no longer matched a
miss, so data slew now passes with the repair's 20% margin. With that row taken out and the two new misses
listed, the run again (33 minutes) ended::

    SIGNOFF OPEN wvac_slice (not signed off): 26 passed; open: slack, clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record
    fail setup/func/SS: -0.054086 ns (at least 0), u_crossbar.g_bank[0].bank_pending[2]$_DFFE_PP_/QN to g_bank[0].u_bank.request_word[5]$_DFF_P_/D; 36 of 15327 endpoints miss, by 0.9886 ns in all
    fail slew/func/TT: 65.486 ps (at most 60), g_bank[3].u_bank.request_valid$_SDFF_PN0_/CLK; 6 of 7191 pins over

Hold passed at every corner (+2.3 ps at FF), and so did DRC, LVS, routing, equivalence, IR (0.67%) and
the port registers' skew. The register ``request_valid`` hangs on ``clknet_leaf_64_clk_regs_split2``, a
clone of a leaf whose 20 registers spread over 91.9 um; the clones stand beside the leaf buffer, so this one
drives a long wire to its group.

Scaled wire estimate for the changed nets
-----------------------------------------

The post-route repair now estimates the nets that it changes with the signal wire RC scaled by 1.5 in
resistance and 1.15 in capacitance (``repair_wire_scale`` in ``flow/wvac_slice/repair.tcl``), from the study
above: the placement estimate gave the changed nets 60 to 71% of their routed RC, and ``net13131`` 63% of
its resistance and 87% of its capacitance. Unchanged nets keep their extraction::

    [INFO FLW-0162] changed nets estimated at 0.04847 kohm/um and 0.1993 fF/um (x1.5, x1.15)

The stage ran again from the rebuild's routed database (global route and detailed route as above), in a
build folder of its own, at 6 threads:

=====================================  ===============  ===============  ===============  ===============
setup at SS / hold at FF (ps), flow    round 1, before  round 1, after   round 2, after   final
=====================================  ===============  ===============  ===============  ===============
placement estimate (commit 490e6d1)    -32.3 / -2.1     -34.7 / -16.5    +5.0 / +2.0      -54.1 / +2.2
scaled estimate                        -32.3 / -2.1     -33.5 / -13.6    +5.2 / +2.2      -25.5 / +3.4
=====================================  ===============  ===============  ===============  ===============

"After" is routed and extracted for round 1 and the repair's own estimate for round 2, whose routed figure is
the final column. Round 1 inserted 100 slew buffers and 190 hold buffers and resized 289 cells (238 of them in
threshold voltage), and 1,256 nets changed their pins; round 2 inserted 2 slew buffers and 32 hold buffers
and resized 59 cells, and 197 nets changed. The routes took 25 and 23 minutes. The scaled estimate
halved the second round's give-back (30 ps against 59), but the first round's route still took back 39 ps.
The worst path is the one of the study, now through two BUFx16f that round 1's design repair added
(``wire13132`` with 10 loads and ``wire13774`` with 34), and its capture register is clocked 69 ps before its
launch register::

    390.0   clock network delay, u_crossbar.g_bank[0].bank_pending[2]$_DFFE_PP_/CLK
    838.6 v wire13774/Y (BUFx16f_ASAP7_75t_R)          34 loads, 56.7 fF
    954.9 ^ _42273_/Y (NAND2x1_ASAP7_75t_R)            116.3 ps with its wire
    320.7   clock network delay, g_bank[0].u_bank.request_word[5]$_DFF_P_/CLK
    -25.5   slack (VIOLATED)

The other misses are vector inputs into ``in_word``, ``in_location`` and ``in_pixel`` (-13 to -23 ps) and
``drain_beat_q[3]`` (-13.7 ps). The resizer could not rebuffer the bank-select drivers in either round
(``RSZ-0075 makeBufferedNet failed``, 40 times in round 1, 10 of them on ``bank_pending[2]``).

A repair margin at global route
-------------------------------

The detailed route itself took 25 ps from the global route's estimate (-7.2 to -32.3 ps) before any
post-route repair, so the global route's setup repair was run with 30 ps in hand, from the same clock-tree
database. It made the global route worse, -36.1 ps at SS (TNS -2,125) against -7.2: the repair worked on 3,367
endpoints inside the margin for 43 minutes, resized 2,667 cells (2,141 of them in threshold voltage) and
inserted 242 buffers. The run was stopped at the start of its detailed route and the margin taken out again.

Sign-off of the repaired slice
------------------------------

The full run of ``signoff/wvac_slice.toml`` (``-j 6 --record``) on the final layout of the scaled estimate:
::

    SIGNOFF OPEN wvac_slice (not signed off): 26 passed; open: slack, clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record
    fail setup/func/SS: -0.025493 ns (at least 0), u_crossbar.g_bank[0].bank_pending[2]$_DFFE_PP_/QN to g_bank[0].u_bank.request_word[5]$_DFF_P_/D; 19 of 15327 endpoints miss, by 0.1409 ns in all
    fail slew/func/TT: 65.896 ps (at most 60), g_bank[3].u_bank.request_valid$_SDFF_PN0_/CLK; 6 of 7191 pins over

The run took 36 minutes (peak 6.9 GB). Hold passed at every corner (+3.6 ps at FF), and so did DRC (on 38 of
190 windows), LVS, routing, equivalence, IR (0.67%) and data slew. The clock slew miss is the earlier one: the
split clone ``clkbuf_leaf_64_clk_regs_split2`` (BUFx8) stands beside its leaf buffer and drives a 43 um wire
to its group, and its input already has 88 ps of slew at TT from the 100 um branch of
``clknet_3_6_0_clk_regs``. A BUFx12 clone, tried on the final layout's extraction, gave 62.4 ps, so the cause
is the branch and not the clone's size. The pending rows state these figures, and runs/signoff.csv was written
by this run.

The failing registers' clock leaves were read on the final layout's extraction (both corners loaded, SPEF
for each), with the worst setup slack at their D pins, the worst slack of the paths that they launch, and the
worst hold slack at their D and SI pins:

==============================================  ====  =========  ===========  =========
leaf                                            regs  D setup    launch       hold
==============================================  ====  =========  ===========  =========
``clknet_1_0__leaf_u_crossbar.request_clk``     11    -25.5      +688.9       +16.0
``..._request_clk_clone1``                      10    -19.3      +640.4       +12.0
``..._request_clk_clone3``                      8     -19.4      +362.3       +12.9
``clknet_leaf_3_clk_regs`` (in_word)            20    -22.3      +234.2       +10.7
``clknet_leaf_59_clk_regs`` (in_word)           20    -22.6      +262.5       +13.5
``clknet_leaf_31_clk_regs_split2``              6     -13.7      +85.2        +25.4
==============================================  ====  =========  ===========  =========

The bank 0 request words sit behind the crossbar's request clock gate, whose leaves launch with hundreds of
ps to spare, so a delay of about 30 ps at SS ahead of each of these leaves (about 16 ps at FF) would close them
and leave their hold to the repair's hold pass. The ``in_word`` leaves hold port registers, which the port
skew limit bounds. This useful-skew step was not written or run.

Not checked: a third repair round, and the hold and FF split of the remaining give-back.

Clock slew and useful skew
--------------------------

Both slice misses of the last sign-off are clock faults that only the routed slice shows, so each
round of the post-route repair now mends them before its timing repair (``flow/lib/post_route_repair.tcl``,
settings in ``flow/wvac_slice/repair.tcl``). The stage ran again from the rebuild's routed database, at 6
threads, in the second build folder.

The clock slew step looks for clock pins over 64 ps at SS whose leaf buffer already receives a slow
edge (over 85 ps), and puts a repeater on the net above beside those leaf buffers. In round 1 it found
the late leaf of the earlier sign-off, whose three split buffers hang on the 100 um branch::

    [INFO FLW-0186] clock net clknet_3_6_0_clk_regs: repeater clock_repeater_013583 at (96.7, 15.5) um for 3 loads

On the routed database with the repeater estimated, ``request_valid`` read 57.8 ps at SS against 73.7 ps
before. Three ``in_word`` clock pins read 66 to 71 ps at SS behind fast leaf buffers and were only reported
(FLW-0188), since the last sign-off passed them at TT.

The useful skew step gives a leaf a BUFx4 between its buffer and its registers where those registers
miss setup at their D pins and every path that they launch has at least 100 ps to spare, leaving out
the 1,345 port registers. Round 1 found 39 leaves, all behind the crossbar's request and lane clock gates,
with D setup from -0.2 to -31.6 ps and launch slack from 121 to 695 ps::

    [INFO FLW-0187] leaf clknet_1_1__leaf_u_crossbar.request_clk: 6 registers, D setup -31.6 ps, launch 695.1 ps, delay buffer useful_skew_3313617
    [INFO FLW-0187] leaf clknet_1_0__leaf_u_crossbar.g_lane\[6\].lane_clk_clone1: 10 registers, D setup -29.9 ps, launch 329.1 ps, delay buffer useful_skew_3213616

Before the timing repair, the two steps took setup at SS from -32.3 ps (TNS -1,314) to -19.8 ps (TNS -124)
and hold at FF from -2.1 to -19.2 ps, which the round's hold repair took back with 540 buffers (190 in the
last run). Round 2 found no leaf and no branch to mend.

===================================  ===============  ===============  ===============  ===============
setup at SS / hold at FF (ps), flow  round 1, before  round 1, after   round 2, after   final
===================================  ===============  ===============  ===============  ===============
scaled estimate (last run)           -32.3 / -2.1     -33.5 / -13.6    +5.2 / +2.2      -25.5 / +3.4
with the clock steps                 -32.3 / -2.1     -8.2 / -17.5     +5.1 / -0.8      +3.4 / -0.8
===================================  ===============  ===============  ===============  ===============

"After" is routed and extracted for round 1 and the repair's estimate for round 2. Round 1 inserted 100
slew buffers, 540 hold buffers, the repeater and the 39 delay buffers, and resized 98 cells; 1,525 nets
changed their pins. Round 2 inserted one slew buffer and 27 hold buffers and resized 74 cells (all in
threshold voltage); 203 nets changed. The first round's route ended 13.4 ps below the round's own estimate
(+5.2 ps), at -8.2 ps against -33.5 ps in the last run.

The hold miss left is ``drain_beat[4]`` into ``drain_beat_q[4]`` (-0.8 ps at FF), a port register clocked
71 ps after the mean at FF, whose input already has four hold buffers. The hold repair of round 2 stopped
there with RSZ-0064, although the endpoint had 41 ps of setup at SS.

A full sign-off of this final layout (``-j 6``, 34 minutes), with the two slice rows taken out of
signoff/pending, ended::

    SIGNOFF FAIL wvac_slice (not signed off): 26 passed; failed: slack, clocks; ...
    fail hold/func/FF: -0.000834 ns (at least 0), drain_beat[4] to drain_beat_q[4]$_DFF_P_/D; 1 of 15327 endpoints miss
    fail port_skew/func/SS/clk: 0.062756 ns (at most 0.04445), drain_beat_q[4]$_DFF_P_/CLK at 0.4222, mean 0.3594; 5 of 1346 port registers over
    fail slew/func/TT: 62.314 ps (at most 60), g_bank[3].u_bank.u_forward_gate.enable$_SDFF_PN0_/CLK; 6 of 7191 pins over

Setup passed at every corner, as did DRC, LVS, routing, equivalence, IR and data slew. The repeater is the
cause of the port skew miss: ``drain_beat_q[4]`` hangs on the late leaf, which now takes its clock through
the repeater, and five of that leaf's port registers moved past the 44.45 ps that the limit allows. The
clock slew is lower (62.3 against 65.9 ps at TT) but still over, on the split clone whose own 43 um wire
to its group remains. A repeater on the routed tree therefore cannot mend the late leaf without moving its
port registers; the branch must be buffered where the tree is built, so that the builder balances it.

Each round now ends its hold repair with one more step: an endpoint still below zero gets an HB1 at its
pin where its setup at SS has 30 ps to spare (``repair_hold_cell`` in ``flow/wvac_slice/repair.tcl``).
Round 2 was run again with it (round 1 found no such endpoint, since its hold at FF was +1.6 ps on the
estimate, so its database stands)::

    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO FLW-0163] 1 delay cells at hold endpoints that the repair left

Every route of this run stopped once on pin access and was run again (DRT-1231 on the SI pins of
``g_bank[1].u_bank.forward_new[53]`` and ``u_crossbar.g_lane[4].word[59]``, nets ``_02044_`` and
``_00467_``), so each round took two detailed routes:

=============================  ==========  =========
session                        wall (min)  peak (GB)
=============================  ==========  =========
round 1 extraction, repair     0.6, 5.2    0.4, 2.7
round 1 route, two attempts    29.0, 29.9  9.5, 9.3
round 2 extraction, repair     0.8, 4.5    0.4, 2.7
round 2 route, two attempts    24.9, 28.2  9.3, 9.3
final stage, GDS, views        4.8, 0.2, 4.3  2.8
=============================  ==========  =========

The routes of the two rounds so took about 1 hour 52 minutes, twice the last run's.

After round 2 had run again with the new step (estimate +4.4 ps at SS and +2.6 ps at FF; final layout +3.4 and
+1.3 ps in the flow), the full sign-off run (``-j 8``, 37 minutes) ended::

    SIGNOFF FAIL wvac_slice (not signed off): 27 passed; failed: clocks; ...
    fail port_skew/func/SS/clk: 0.062744 ns (at most 0.04445), drain_beat_q[4]$_DFF_P_/CLK at 0.4222, mean 0.3594; 5 of 1346 port registers over
    fail slew/func/TT: 62.314 ps (at most 60), g_bank[3].u_bank.u_forward_gate.enable$_SDFF_PN0_/CLK; 6 of 7191 pins over

Slack passed at every corner in both modes (setup +3.5 ps at SS, hold +1.2 ps at FF), so the slice's timing
closes, and only the late leaf's clock remains. runs/signoff.csv was written by this run, and the two clock
misses are in signoff/pending with their cause.
