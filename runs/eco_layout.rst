Compare-rule ECO on the routed slice
====================================

The ECO's layout stage (``make eco-slice``, ``eco.mk``) starts from the routed frozen slice
``build/wvac_slice/6_final.odb`` and writes ``build/eco/wvac_slice``. Its OpenROAD sessions run
``flow/wvac_slice/eco.tcl`` at 3 threads (``ECO_THREADS``). Yosys and the cone finder
(``flow/lib/eco_cones.py``) run single-threaded. We ran it up to the global route, which had not
converged when the run was stopped. The routed figures and the extracted timing at SS and FF were not
reached.

Steps
-----

=====================  ==============================================  ====================================
Target                 Step                                            Writes
=====================  ==============================================  ====================================
``eco-slice-cones``    patched synthesis, listing of the start         ``1_synth.v``, ``6_0_start.txt``,
                       database, cone finder                           ``eco_edits.txt``
``eco-slice-place``    edits, legalization with unchanged cells        ``6_1_cones.odb``, ``6_2_place.odb``
                       locked, wires taken off the changed nets
``eco-slice-check``    cone finder again on the placed database        ``reports/eco_recheck.txt``
``eco-slice-equiv``    Yosys equivalence against the patched netlist   ``reports/eco_equiv.txt``
``eco-slice-estimate`` both sides on placement estimates               ``reports/eco_estimate_*.txt``
``eco-slice-global-    full global route                               ``6_3_global_route.odb``
route``
``eco-slice-route``    detailed route, rerun on DRT-1231               ``6_4_route.odb``
``eco-slice``          fill, extraction, timing before and after       ``6_final.*``, ``reports/eco_timing_*``
=====================  ==============================================  ====================================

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
(``eco_cell_9957``, NOR2x1) takes 205 ps. The copies keep the synthesis netlist's sizes and buffering,
and the stage itself has no repair step.

A repair probe beside the stage (``make eco-slice-repair-probe``, ``flow/wvac_slice/eco_repair.tcl``,
one thread) ran ``repair_design`` and ``repair_timing`` with the post-route repair's margins on the
placed ECO, on placement estimates. ``repair_design`` found 120 slew and 16 capacitance violations and
inserted 341 buffers on 102 nets. ``repair_timing`` took the worst setup slack from -566.2 ps after
``repair_design`` to between -12.5 and -42.3 ps over 3,730 iterations on 1,640 violating endpoints,
and was still running when it was stopped after 43 minutes. Its
legalization and its database were not reached. A repair round therefore wins back most of the loss,
but on this evidence not the 60 ps that the plan keeps.

Routing
-------

``global_route -start_incremental`` before the edits and ``-end_incremental`` after them ran 75
minutes on the 17,040 changed nets and then crashed::

    Signal 11 received
     2# grt::GlobalRouter::updateDirtyRoutes(bool) in /usr/local/bin/openroad.bin
     3# grt::GlobalRouter::endIncremental(bool) in /usr/local/bin/openroad.bin

The stage now takes a full global route of the placed database. It went into extra iterations to
remove overflow and had reached iteration 46 of 50, after 57 minutes, when it was stopped. It reports about half
the routing resources of the slice's own global route (M3 382,709 against 724,356 original), which
we have not explained. The detailed route with the DRT-1231 retry, the fill, the extraction and the
reports at SS and FF are written but were not run.

Not run
-------

- Detailed route, fill, extraction and the timing on extracted parasitics before and after. Nets
  rerouted are counted only as the 17,040 nets that lost their wires.
- The rest of the Yosys equivalence (1,861 of 8,726 points) and its check on a bad input in its
  final form.
- Sign-off of ``signoff/wvac_slice_eco.toml``, whose ``files.odb`` and ``files.gds`` are still missing.
- A repair round inside the stage. The probe above is not part of it and its database was not written.
