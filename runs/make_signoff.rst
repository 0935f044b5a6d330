Whole builds with make signoff
==============================

``make signoff`` was run from a fresh clone with an empty build folder, twice: at commit ``39512a4`` and at
commit ``bf43226``. Both ran on a machine of 15 cores and 47 GB, with three make jobs, the slice's back end at
6 threads and the top's at 8.

Schedule
--------

The top's clock tree is balanced to the slice's insertion delay, which the placed slice's model does not have,
so until now the top's back end waited for the routed slice's views. The slice's clock tree stage now writes
slow and fast timing models of its own database on placement parasitics (``views_cts``, each corner in a
session of its own), and the top's clock tree, global route and detailed route read them. The top's post-route
repair and every later stage read the routed slice's models, and the abstract check still guards the outline
and pins. The slice's sign-off runs at ``-j 6`` beside the top's repair, and the top's at ``-j 12`` alone.

The slice's clock tree model gave an insertion delay of 299.0 ps at SS and 164.9 ps at FF (FLW-0103), against
which the top's tree was built.

First build (``39512a4``)
-------------------------

Wall time and peak memory of each session, from ``scripts/stage_times.py``:

======================================  ======  ==========  =========
session                                 level   wall (min)  peak (GB)
======================================  ======  ==========  =========
synthesis to placement, placed views    slice   3.9         0.8
clock tree                              slice   4.4         1.5
clock tree models, SS and FF            slice   0.6         0.7
global route and repair                 slice   15.2        2.3
detailed route                          slice   28.8        9.0
post-route repair, round 1              slice   15.1        9.0
post-route repair, round 2              slice   16.6        8.9
final stage, GDS, three views           slice   4.2         2.7
sign-off (``-j 6``)                     slice   20          --
synthesis to placement                  top     4.2         1.0
clock tree                              top     7.8         1.7
global route and repair                 top     30.3        3.0
detailed route                          top     22.9        10.3
post-route repair, repair               top     3.8         3.2
post-route repair, route (3 attempts)   top     16.4        8.7
======================================  ======  ==========  =========

This machine ran each stage in about half of the time recorded in runs/build_schedule.rst (the slice's detailed
route 28.8 against 57.9 minutes). The slice reached its views 1 hour 28 minutes after the start, and the top's
clock tree, global route and detailed route had ended by then.

The slice's layout repeated the earlier rebuild exactly: every report from the clock tree to the final stage
gave the same figures (final -5.4 ps setup at SS, -1.5 ps hold at FF in the flow), and its full sign-off gave
the same result, now SIGNOFF OPEN because both misses are listed::

    SIGNOFF OPEN wvac_slice
    fail setup/func/SS: -0.006308 ns (at least 0), vec_word[811] to in_word[811]$_DFF_P_/D; 1 of 15327 endpoints miss
    fail hold/func/FF: -0.000916 ns (at least 0), vec_word[176] to in_word[176]$_DFF_P_/D; 3 of 15327 endpoints miss
    fail hold/shift/FF: -0.000916 ns (at least 0), vec_word[176] to in_word[176]$_DFF_P_/D; 3 of 15327 endpoints miss

Port skew was 42.4 ps against 44.45 ps and clock slew 58.9 ps at TT against 60.

The top's post-route repair brought its estimate to +3.3 ps of setup at SS and left hold only on the fragment
inputs (-28.8 ps at FF); the pclk scan hop's hold went from -74.6 to +7.1 ps at FF. Its incremental route then
stopped three times on pin access::

    [ERROR DRT-1231] Pin east_vector\[914\]$_DFF_P_/SE does not have access point
    [ERROR DRT-1231] Pin u_flush_engine.u_fifo.east_words\[101\]$_DFF_P_/D does not have access point
    [ERROR DRT-1231] Pin east_vector\[1150\]$_DFF_P_/SE does not have access point
    the post-route repair's route still stopped on pin access after three attempts

Each attempt found one or two new pins. None of the four cells had a new, resized or moved cell within 1 um
in its row between the routed and the repaired database, so the cause is not the repair's placement next to
them, and it was not found. The top's final stage, GDS and sign-off, and the scan shift, flat timing and target
checks that read them, did not run, so ``make signoff`` failed after 1 hour 48 minutes.

A fourth attempt, run outside make on the same database at 6 threads, got through pin access and stopped in its
first pass (617 violations left at that point) on two more pins::

    [ERROR DRT-1231] Pin east_return_data\[119\]$_DFF_P_/SI does not have access point
    [ERROR DRT-1231] Pin u_flush_engine.u_fifo.east_words\[1898\]$_DFF_P_/D does not have access point

so more attempts are no cure. The repaired database keeps a guide for every routable net (48,092 nets with
guides, 49 without, as in the global route's database), so a full route needs no new global route. After
three attempts, ``flow/lib/full_route.tcl`` now takes every signal net's wires off and routes the whole block
on those guides. The same commands, run outside make from a copy of the repair script's route step on the first
build's repaired top at 4 threads, took 46 minutes (8.5 GB) and ended with no marker after seven passes
(20,712, 2,942, 2,129, 43, 2, 2, 0 violations). Its timing was not read, and the script itself has not yet run
in a build.

Input registers of the slice
----------------------------

The slice's last misses are vector input registers (``in_word``). On the final layout the hold path of
``in_word[176]`` at FF runs through the input buffer and three BUFx2 hold buffers (70 ps), because its
capture clock arrives 58 ps after the reference register's: the reference is derated early and the capture
late, and the capture leaf ``clknet_leaf_6_clk_regs`` takes 64 ps at FF where other leaves take about 30. That
leaf and the eleven others of its branch hang on one BUFx12 (``clkbuf_3_3_0_clk_regs``) placed 45 to 58 um
away, so the leaf buffers see about 78 ps of input slew. The other end of the spine edge is the same
(``clkbuf_3_7_0_clk_regs``, leaves 31 to 60 um away). Clock arrivals against the mean on the tree's
placement estimate, in ps:

=====================  ==================  ==================
registers              SS, min / mean /    FF, min / mean /
                       max                 max
=====================  ==================  ==================
``in_word``, reach 60  -3.8 / 13.0 / 33.3  -2.3 / 9.7 / 25.4
``in_word``, reach 40  -0.9 / 9.4 / 23.7   -2.0 / 6.7 / 18.6
``drain_beat_q``, 60   -0.4 / 0.8 / 4.4    -0.1 / 0.9 / 4.2
``drain_beat_q``, 40   2.0 / 5.1 / 20.6    0.4 / 2.3 / 10.0
=====================  ==================  ==================

With the branch reach at 40 um, the clock tree stage cloned ten branch drivers (16 leaves on the four register
branches). A trial from the first build's placement, at 2 threads in a build of its own, gave at global route:

=======================  ==============  ==============
global route             reach 60        reach 40
=======================  ==============  ==============
setup at SS (ps)         -4.6 / -19      -7.4 / -67
hold at FF (ps)          -2.6            +8.2
clock arrival spread SS  62.0 ps         77.7 ps
=======================  ==============  ==============

Hold gains 10.8 ps at the cost of 2.8 ps of setup, and the spread over all registers widens, so the clock
limits must be read again in the sign-off.

Threshold trim
--------------

ASAP7's three threshold flavours of a cell share their footprint and pin shapes and differ only in the implant
layer (the LEF macros of BUFx2 in R and SL differ in the RVTN and SLVTN layers alone), so a swap after the
final route changes no wire. ``flow/lib/final_trim.tcl`` runs after the final stage on its database and
extraction: a setup miss at SS swaps its path's cells to a faster flavour, a hold miss at FF to a slower one,
and a swap is kept only where its endpoint gains and the other check through the cell stays within its margin
(3 ps setup, 2 ps hold on the slice). On the first build's final slice it made one swap for setup and two for
hold (FLW-0136), and sign-off's own slack check of that database (``--only slack``) gave::

    figures: period_ns=0.889 setup_slack_ns=0.00243 hold_slack_ns=-0.000916

Setup went from -6.3 to +2.4 ps. Hold did not move, because every cell on the path of ``in_word[176]`` is
already in the slowest flavour. The trim is in the flow of the second build, with the 40 um reach.

Second build (``bf43226``)
--------------------------

The second build carried the 40 um branch reach, the threshold trim and up to six route attempts after
post-route repair, but not yet the full route. The slice reached its views 1 hour 40 minutes after the start.
Its first repair round's incremental route stopped twice on pin access and passed at the third attempt (36
minutes for the three); the second round's passed at once.

=================================  ==================  ==================
slice, flow's final report         first build         second build
=================================  ==================  ==================
setup at SS before the trim        -5.4 ps             -2.5 ps
setup at SS after the trim         --                  +4.6 ps (1 swap)
hold at FF                         -1.5 ps             +10.0 ps
merge / bank-loop headroom         +65.4 / +93.6 ps    +66.0 / +71.5 ps
=================================  ==================  ==================

The slice's sign-off run in the build (``-j 6``, 21 minutes) passed every check but failed on the two slack
rows of signoff/pending, which no longer matched a miss::

    SIGNOFF FAIL wvac_slice (not signed off): 27 passed; failed: slack; ...
    fail pending/setup/func/SS: nothing fails under the pending row wvac_slice:slack:setup/func/SS: remove the row
    fail pending/hold/*: nothing fails under the pending row wvac_slice:slack:hold/*: remove the row

=================================  ==================  ==================
slice sign-off                     first build         second build
=================================  ==================  ==================
setup at SS                        -6.3 ps             +4.3 ps
hold at FF                         -0.9 ps             +10.0 ps
port registers from the mean, SS   42.4 ps             21.7 ps
clock slew at TT                   58.9 ps             38.1 ps
IR drop VDD / VSS                  0.67 / 0.64%        0.67 / 0.64%
cell area                          7,344 um2           7,367 um2
=================================  ==================  ==================

The rows were taken out (commit ``1a70cef``), and the same layout was signed off again from that commit
(``signoff run -j 6 signoff/wvac_slice.toml --record``), outside ``make signoff``.

``make signoff`` also left no status for the failed run, because the recipe's shell stopped at the failing
command before it wrote the status; each step now keeps its command's status first.

The top's incremental route after its repair stopped on pin access at both of the first two attempts, and the
second attempt was stopped. The top's repaired database was then routed in full by
``flow/lib/full_route.tcl`` of commit ``1e5727d``, outside make at 8 threads, and the top's final stage, GDS and
sign-off were run from that database with make and ``signoff run``, outside ``make signoff``.

The full route of the top's repaired database took 24 minutes at 8 threads (9.2 GB) and ended with no marker
after eight passes (21,083, 3,132, 2,260, 72, 8, 7, 7, 0 violations). The final stage took 5.5 minutes and the
GDS merge 25 seconds. The top's flow figures, in ps:

=================================  ==================  ==================
top, second build                  repair's estimate   final, extracted
=================================  ==================  ==================
setup at SS, clk                   -10.8               -166.0
setup at SS, fragment capture      --                  -10.7
hold at FF, fragment inputs        --                  -30.0
=================================  ==================  ==================

The worst final path runs from the core reset synchronizer to ``u_flush_engine.beat[6]``. On it a BUFx2 that a
repair inserted (``wire27207``, at x = 168 um) drives 165 um of wire to ``place12774`` (x = 333 um) with 45.3 fF
and 301 ps of slew; that load's input is also the worst slew pin. The repair saw this net on a placement
estimate, and the full route changed every other net's wires from the extraction the repair had read, so the
gap cannot be split between the two from this build.

The top's sign-off (``signoff run -j 12 signoff/wvac.toml --record`` from commit ``1a70cef``, 26 minutes)::

    SIGNOFF OPEN wvac (not signed off): 26 passed; open: slack, clocks, electrical; ...
    fail setup/func/SS: -0.16595 ns (at least 0), u_core_reset_sync.u_sync.stage2$_DFF_P_/QN to u_flush_engine.beat[6]$_SDFF_PP0_/D; 220 of 26349 endpoints miss
    fail hold/func/FF: -0.03028 ns (at least 0), frag_word[917] to u_input_station.capture_word[917]$_DFF_P_/D; 952 of 26338 endpoints miss
    fail slew/func/TT: 119.29 ps (at most 60), u_counters.event_q[1]$_SDFF_PN0_/CLK; 33 of 10548 pins over
    fail slew/func/SS: 4 pins over; worst place12774/A 0.4508 ns (at most 0.32), _27526_/A 0.355 ns (at most 0.32)

Levels passed on the slice's SIGNOFF PASS run, as did IR (1.24% VDD, 1.03% VSS), equivalence, the RTL proof,
LVS, routing and DRC on sampled windows. The four open rows of signoff/pending were written again with these
figures after the run. Whether the fourth pass's miss on ``flush_ready`` remains among this build's 220 setup endpoints was
not read.

Not done yet: the cause of the 33 clock slew pins, the reset wire, and a repeat of
``make signoff`` in one piece with the full route in the flow.

The project's checks on the second build, run outside ``make signoff`` after the top's sign-off: ``make scan-shift`` 21 chains
passed; ``make targets`` 8 passed (IR shares 1.9% VDD and 1.66% VSS of 3%); ``make flat-timing`` on both
sign-off runs' netlists and parasitics::

    mode   corner setup_wns_ps setup_tns_ps  failing  hold_wns_ps  hold_tns_ps  failing
    func   SS           -166.0     -12518.3      580         -7.4        -10.9        2
    shift  SS            219.1          0.0        0        -13.1        -64.9       12
    func   FF            122.5          0.0        0        -32.1     -10104.8     1096
    shift  FF            491.1          0.0        0        -97.7     -11001.7     1046

``make flat-timing`` exited 0 with these misses listed, because it fails only when a run fails; the slack
itself is not judged by its exit status.

Third build (``ef37b1e``, top repair from ``4f0fa5c``)
------------------------------------------------------

The third build started from a fresh clone of commit ``ef37b1e`` with an empty build folder and ran
``make signoff`` to its end in one piece: 2 hours 51 minutes (10,255 s), every step run. It carried the
post-route repair's estimate of changed nets at the top, the top's full route at once after its repair and
the flat timing's failure on negative slack (runs/top_repair_estimate.rst). One hour 18 minutes into the
run, while the slice was still in its first repair round, the checkout was moved to commit ``4f0fa5c``, which
adds the slice's wire scale to the top's repair settings (``flow/wvac/repair.tcl``) and changes the plan.
That file is read only by the top's repair, which started 20 minutes later, so every file that the build
read is that of ``4f0fa5c``.

The slice repeated the second build: the same routed wire length (488,864 um), the same final figures and the
same sign-off, ``SIGNOFF PASS wvac_slice: 28 passed`` with setup +4.3 ps and hold +10.0 ps. It reached its
views 1 hour 37 minutes after the start. The top's placement differed slightly from the second build's
(legalized HPWL 840,882.8 against 840,884.2 um, 5,404 cells mirrored against 5,405), so the top's layout is not
that of the second build. Its floorplan databases hold the same cells, nets and locations and its global
placement logs are the same line for line; the first difference is in the placement stage's legalization.
The cause was not found.

Wall time of the longest sessions, from ``scripts/stage_times.py`` (peak memory in GB):

======================================  ======  ==========  =========
session                                 level   wall (min)  peak (GB)
======================================  ======  ==========  =========
detailed route                          slice   22.8        8.8
first repair round, three routes        slice   35.0        9.3
second repair round, route              slice   9.4         9.2
global route and its repair             top     24.1        3.0
detailed route                          top     22.8        8.6
post-route repair                       top     4.1         3.2
full route after the repair             top     26.1        14.1
final stage                             top     6.0         4.5
sign-off, slice (``-j 6``)              slice   19          --
sign-off, top (``-j 12``)               top     26          --
======================================  ======  ==========  =========

The top's full route ended with no marker. The flow's final report of the top read setup -21.5 ps (clk)
and -32.9 ps (fragment capture) at SS and hold -23.7 ps at FF. Its sign-off::

    SIGNOFF FAIL wvac (not signed off): 26 passed; failed: electrical; open: slack, clocks; ...
    fail setup/func/SS: -0.036633 ns (at least 0), frag_word[975] to u_input_station.capture_word[975]$_DFF_P_/D; 117 of 26349 endpoints miss
    fail hold/func/FF: -0.024726 ns (at least 0), frag_word[928] to u_input_station.capture_word[928]$_DFF_P_/D; 1064 of 26338 endpoints miss
    fail slew/func/TT: 135.71 ps (at most 60), u_counters.event_q[1]$_SDFF_PN0_/CLK; 12 of 10548 pins over
    fail pending/slew/*: nothing fails under the pending row wvac:electrical:slew/*: remove the row

The reset wire is mended and no data pin is over its slew limit (worst 0.3119 ns at SS), so ``electrical``
failed only on its stale pending row. Port skew was 34.5 ps at SS, IR 1.24% (VDD) and 1.03% (VSS), and
levels, DRC on sampled windows, LVS, routing, equivalence and the RTL proof passed.

=================================  ==================  ==================
top sign-off                       second build        third build
=================================  ==================  ==================
setup at SS                        -166.0 ps, 220      -36.6 ps, 117
hold at FF                         -30.3 ps, 952       -24.7 ps, 1,064
clock pins over 60 ps at TT        33, worst 119.3     12, worst 135.7
data pins over slew limit, SS      4, worst 0.451 ns   0, worst 0.312 ns
=================================  ==================  ==================

The setup misses are now the fragment inputs and the ``flush_ready`` fan-out to the ``flush_data``
enables (-25.3 ps), and hold is the fragment inputs only. signoff/pending was written again after the run.

The project's checks in the same run: ``make scan-shift`` 21 chains passed, ``make targets`` 8 passed (IR
shares 1.9% VDD and 1.66% VSS of 3%), ``make xcheck`` and ``make latency`` passed. ``make flat-timing`` failed,
as it now must with negative slack::

    mode   corner setup_wns_ps setup_tns_ps  failing  hold_wns_ps  hold_tns_ps  failing
    func   SS            -62.9     -19951.3     1478          7.0          0.0        0
    shift  SS            175.0          0.0        0         11.2          0.0        0
    func   FF            115.3          0.0        0        -16.3      -4748.0      761
    shift  FF            465.1          0.0        0        -76.4      -5042.3      593
    flat_timing: 6 negative slack figures and 0 runs with unclocked registers

Flat timing takes the mean clock arrival over the slices' registers too (744.6 ps at SS, against the top's
718.1), so the fragment inputs launch later there than in the top's sign-off and their setup is worse.

Not done: the fragment window and the ``flush_ready`` fan-out, the 12 clock slew pins (port registers on a
wide leaf), and the slice's post-route repair with the estimate of changed nets.

Fourth build (``9ecfb56``, top repair from ``8edadf0``)
-------------------------------------------------------

The fourth build started from a fresh clone of commit ``9ecfb56`` with an empty build folder and ran
``make signoff`` to its end in one piece: 2 hours 49 minutes (10,155 s), every step run. It carried the top's
wide branch split and SLVT fragment delay cells (runs/top_branch_split.rst) and the move of far port
registers in the top's clock slew step. About 1 hour 38 minutes into the run, before the top's post-route
repair started, the checkout was moved to commit ``8edadf0``, which turns HB cells that the setup repair
took for buffers back into buffers where a block names its delay cells (only the top does); the commits
between change documents and the ECO's route step, which ``make signoff`` does not run. The changed file,
``flow/lib/post_route_repair.tcl``, is read by the slice's repair too, but the slice's last repair session had
started 10 minutes before the move and read the earlier file, so the slice was built wholly from ``9ecfb56``
and the top's post-route repair, full route and final stage from ``8edadf0``. Afterwards ``make
runs/wvac_route.png`` in that checkout found the slice's repair stamp changed and started the slice's first
repair round again; it was stopped, and the layout pictures were drawn by the image recipes alone. The
slice's sign-off and final database were not touched, but the build folder's slice repair database
(``5_2_repair_placed.odb``) is no longer the one of the run.

The slice repeated the third build exactly: routed wire length 488,299.9 um in the sign-off, setup +4.3 ps,
hold +10.0 ps, ``SIGNOFF PASS wvac_slice: 28 passed``. The top's clock tree stage placed 2,023 fragment delay
cells and split 20 branch nets (58 clock nets changed, FLW 143 and 144). The top's post-route repair restored 5 HB
cells to buffers (FLW 146) and moved the far port registers of two leaves (FLW 142). Wall times of the top's
sessions: clock tree 7.9 min, global route 24.7 min, detailed route 28.8 min, post-route repair 4.8 min, full
route 24.5 min (9.4 GB), final stage 4.7 min. The full route ended with no marker. Its sign-off::

    SIGNOFF FAIL wvac (not signed off): 26 passed; failed: electrical; open: slack, clocks; ...
    fail setup/func/SS: -0.049705 ns (at least 0), flush_ready to flush_data[335]$_DFFE_PP_/D; 126 of 26349 endpoints miss
    fail hold/func/FF: -0.016747 ns (at least 0), frag_valid to u_input_station.capture_valid$_DFF_P_/D; 167 of 26338 endpoints miss
    fail slew/func/TT: 92.773 ps (at most 60), drain_done$_SDFF_PN0_/CLK; 1 of 10548 pins over
    fail slew/func/SS: 4 pins over; worst place15334/A 0.3579 ns (at most 0.32), issue_vector[725]$_DFF_P_/SI 0.3544 ns

=================================  ==================  ==================
top sign-off                       third build         fourth build
=================================  ==================  ==================
setup at SS                        -36.6 ps, 117       -49.7 ps, 126
fragment inputs' setup at SS       -36.6 ps            -13.9 ps, 17
hold at FF                         -24.7 ps, 1,064     -16.7 ps, 167
hold at TT                         -21.5 ps            -9.5 ps, 7
clock pins over 60 ps at TT        12, worst 135.7     1, worst 92.8
data pins over slew limit, SS      0, worst 0.312 ns   4, worst 0.358 ns
port registers from the mean, SS   34.5 ps             43.1 ps (limit 44.5)
=================================  ==================  ==================

(The fragment inputs' setup in the fourth build is from an own timing session on the final database and
SPEF, one per corner, with the functional SDC; it read the sign-off's hold at FF exactly.) The fragment
window gained about 23 ps of setup and 8 ps of hold. The worst setup is now the ``flush_ready`` fan-out: its
``flush_data`` registers are the port registers furthest from the mean, 43.1 ps early at SS, and its worst
path carries three BUFx2 hold buffers (34.8, 41.0 and 37.5 ps at SS) on nodes that it shares with short paths
into the same registers. Port skew, IR 1.24% (VDD) and 1.03% (VSS), levels, DRC on sampled windows, LVS,
routing, equivalence and the RTL proof passed. signoff/pending was written again after the run.

The project's checks in the same run: ``make scan-shift`` 21 chains passed, ``make targets`` 8 passed (IR
shares 1.9% VDD and 1.66% VSS of 3%), ``make xcheck`` and ``make latency`` passed. ``make flat-timing``
failed::

    mode   corner setup_wns_ps setup_tns_ps  failing  hold_wns_ps  hold_tns_ps  failing
    func   SS            -76.0     -22042.5     1542          0.6          0.0        0
    shift  SS            196.6          0.0        0        -14.3        -80.6       15
    func   FF            117.1          0.0        0        -13.8       -208.9       73
    shift  FF            464.9          0.0        0        -98.5      -3270.0      101
    flat_timing: 8 negative slack figures and 0 runs with unclocked registers

The flat mean arrival at SS is 729.7 ps against the top's 704.9 (slices 738.7 ps), so the port budgets sit
later in the flat timing than in the top's sign-off. In shift mode at FF the worst endpoints are the
``apb_prdata`` outputs (-98.5 ps): the flat timing's shift SDC took ``apb_pready``'s clock pin as the pclk
reference, 329 ps into the pclk tree in the third build, where the top's sign-off took ``apb_pslverr``'s. The
script holds ``scan_en`` at the scan flops' SE pins after reading the SDC, while the reference was chosen
with ``scan_en`` held at its port; whether that is the cause was not checked.

Not done: the ``flush_ready`` fan-out (the hold buffers on shared nodes and the early ``flush_data``
leaves), the remaining fragment window, the last clock slew pin, the four data slew pins, the flat timing's
shift reference, and the slice's post-route repair with the estimate of changed nets.

Fifth build (``999c706``, top repair from ``fe8ab87``)
------------------------------------------------------

A first start of the fifth build, from commit ``039dc74``, was lost with the machine it ran on before it
ended; its figures are not used. The fifth build then started from a fresh clone of commit ``999c706``
(``039dc74`` with two records) with an empty build folder and ran ``make signoff``. It carried the hold guard
on the ``flush_ready`` paths, the move of registers far from their leaf buffer at the tree stage, the second
balance of the slice feed on the routed estimate and a 35% slew margin in the top's post-route repair
(runs/top_hold_guard.rst). The re-placed ECO slice (runs/eco_layout.rst) was built beside it at 4 threads
from the start, so the slice's back end shared the machine with it.

The slice repeated the earlier builds exactly: setup +4.3 ps at SS, hold +10.0 ps at FF, routed wire length
488,299.9 um, port registers within 21.7 ps of the mean, clock slew 38.1 ps at TT, ``SIGNOFF PASS wvac_slice:
28 passed``. ``make xcheck`` and ``make latency`` passed.

The top's clock tree stage placed 2,023 fragment delay cells, split 20 branch nets (58 clock nets changed) and
moved five registers far from their leaf buffer (FLW 149, 154, 155): four counter event registers to nearer
leaves and ``drain_done``, 89.3 um from its leaf buffer with no register-only leaf within 60 um, to a clone of
its leaf buffer. The hold guard kept 1,372 nets at the tree stage and 1,389 at the global route from hold
buffers. The global route stage ended (flow's report, ps):

====================================  ======  ======
group                                 SS      FF
====================================  ======  ======
clk setup                             -5.7    +135.6
fragment inputs setup                 -7.9    +133.7
clk hold                              -3.3    -8.5
fragment inputs hold                  -3.1    -20.3
====================================  ======  ======

The detailed route ended with no violation in seven passes (19,429 after the first), 52.5 minutes at 8 threads
and 11.6 GB, 980,657 um of wire.

The top's post-route repair with the 35% slew margin found 2,060 slew violations and inserted 1,601 buffers in
1,141 nets, and 7,161 nets changed their pins (FLW 122). Its ``global_route -end_incremental`` then ran on one
core for over an hour in FastRoute's maze stage (``mazeRouteMSMD`` under ``updateDirtyRoutes``, read from a
stack trace), and the session was stopped after 67 minutes. ``make signoff`` then ended with the top's steps
not run, 4 hours 18 minutes after its start. The build folder was copied, and in a clone of commit
``fe8ab87``, whose only change to the flow sets the margin back to 20% (the file then ran with the earlier
comment; the value is the same), the top's post-route repair, final stage and GDS were run with ``make
wvac-gds``, and its sign-off and the project's checks by hand, with the commands of ``make signoff``. The
slice and the top's stages up to the detailed route are the fifth build's, unchanged.

At 20% the design step inserted 447 buffers in 722 nets and the session took 5.1 minutes, 3,699 nets
changing their pins. Its setup repair reached -6.8 ps at iteration 478 on its estimate, then fell to -32.0 and
-58.0 ps on the counters' clock gate enables and ended at -253.7 ps (``u_counters.vectors[19]``); the flow's
report after the repair read -96.0 ps for ``clk`` and -40.7 ps for the fragment inputs at SS, against -34.0 and
-24.0 ps before it. Why the resizer kept moves that lost over 25 ps on the counters was not found; the
changed nets are timed on their placement estimate (runs/top_repair_estimate.rst), which for a high-fanout
enable or reset net may be well above its routed wire, but this was not checked.

The full route after the repair ended with no violation in seven passes (20,651 after the first), in 46 minutes at 8 threads and 14.8 GB beside the ECO slice's route; the final stage took 9.3 minutes. The final
stage's report read -43.3 ps for ``clk`` and -33.6 ps for the fragment inputs at SS, and -25.0 ps for the
fragment inputs' hold at FF. The top's sign-off (``signoff run -j 12 signoff/wvac.toml --record``, 50 minutes at 14.6 GB, beside the ECO slice's sign-off)::

    SIGNOFF FAIL wvac (not signed off): 26 passed; failed: clocks, electrical; open: slack; ...
    fail pending/slew/*: nothing fails under the pending row wvac:electrical:slew/*: remove the row
    fail setup/func/SS: -0.043288 ns (at least 0), u_core_reset_sync.u_sync.stage2$_DFF_P_/QN to u_counters.g_gate[3].u_gate.u_icg/ENA; 77 of 26349 endpoints miss
    fail hold/func/SS: -0.012822 ns (at least 0), frag_word[1019] to u_input_station.capture_word[1019]$_DFF_P_/D; 15 of 26338 endpoints miss
    fail hold/func/TT: -0.021847 ns (at least 0), frag_word[1019] to u_input_station.capture_word[1019]$_DFF_P_/D; 514 of 26338 endpoints miss
    fail hold/func/FF: -0.025702 ns (at least 0), frag_valid to u_input_station.capture_valid$_DFF_P_/D; 1063 of 26338 endpoints miss
    fail pending/slew/*: nothing fails under the pending row wvac:clocks:slew/*: remove the row

Both failed checks failed only on their pending rows, which no longer had a miss to hold: no data pin is over
0.32 ns at SS, and the clock slew at TT is 50.0 ps at most (``drain_done`` is now on a clone of its leaf
buffer). Port registers stand within 34.8 ps of the mean at SS (limit 44.5 ps), IR drop is 1.24% (VDD) and
1.03% (VSS), and levels, DRC on sampled windows, LVS, routing, equivalence and the RTL proof passed.
signoff/pending was written again after the run, without the two rows.

=================================  ==================  ==================
top sign-off                       fourth build        fifth build
=================================  ==================  ==================
setup at SS                        -49.7 ps, 126       -43.3 ps, 77
worst setup path                   ``flush_ready`` to  core reset
                                   ``flush_data``      synchronizer to
                                                       counters' clock
                                                       gate enables
fragment inputs' setup at SS       -13.9 ps, 17        -32.8 ps
hold at FF                         -16.7 ps, 167       -25.7 ps, 1,063
hold at TT                         -9.5 ps, 7          -21.8 ps, 514
clock pins over 60 ps at TT        1, worst 92.8       0, worst 50.0
data pins over slew limit, SS      4, worst 0.358 ns   0
port registers from the mean, SS   43.1 ps             34.8 ps (limit 44.5)
=================================  ==================  ==================

The worst setup path starts at the core reset synchronizer's second stage, clocked at 798 ps on
``clkbuf_leaf_33_clk_regs`` (the late east leaf), and ends at the enable of a counters' clock gate clocked at
565 ps on an early leaf, through the reset's buffer tree: the repair's collapse above is on these paths. The
hold guard kept the ``flush_ready`` paths clean (the ``flush_data`` registers are no longer among the worst),
but the fragment window is worse than in the fourth build at both corners: at FF the reference register of
the sign-off is a flush engine FIFO word clocked at 404.5 ps, and ``capture_valid`` is clocked at 471.2 ps.
Why the capture registers sit later at FF in this build than in the fourth was not read.

The project's checks on this build, run by hand from commit ``fe8ab87`` with the commands of ``make signoff``
after the top's sign-off: ``make scan-shift`` 21 chains passed, ``make targets`` 8 passed (IR shares 1.9% VDD
and 1.66% VSS of 3%), and ``make xcheck`` and ``make latency`` passed within ``make signoff``. ``make
flat-timing`` failed::

    mode   corner setup_wns_ps setup_tns_ps  failing  hold_wns_ps  hold_tns_ps  failing
    func   SS            -43.3      -2297.4      361         -6.8        -28.0        8
    shift  SS            227.8          0.0        0         -6.8        -28.0        8
    func   FF            133.0          0.0        0        -31.5     -14623.1     1260
    shift  FF            494.2          0.0        0        -31.5     -14623.1     1260
    flat_timing: 10 negative slack figures and 0 runs with unclocked registers

The flat mean arrival at SS is 736.8 ps against the top's 728.6 (slices 739.8 ps). With ``scan_en`` held at
the scan flops while the shift SDC is read, the shift mode's hold figures now equal the functional ones; in
the fourth build the shift mode's ``apb_prdata`` outputs had missed hold by 98.5 ps at FF.

Not done: the setup repair's loss on the counters' clock gate enables, the fragment window (worse than in the
fourth build at both corners), a whole ``make signoff`` in one piece with the 20% margin, and the slice's
post-route repair with the estimate of changed nets.
