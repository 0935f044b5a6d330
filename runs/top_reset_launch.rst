Top: early reset launch and the post-route setup step
=====================================================

Starting point
--------------

The fifth whole build's top (runs/make_signoff.rst) failed setup by 43.3 ps at SS on 77 endpoints, all
from the core reset synchronizer's output stage ``u_core_reset_sync.u_sync.stage2`` to the counters' four
clock gate enables (``u_counters.g_gate[*].u_gate.u_icg/ENA``). Read on its routed database, with the top's
SDC and the extracted SPEF at SS:

- The synchronizer stands in the west region at (42.1, 140.1) um, the gates at the east edge at about
  (446, 206) um, and the reset reaches them through about 505 ps of cells and wire, with 82 ps of setup
  time at the gate.
- The synchronizer hung on ``clkbuf_leaf_33_clk_regs``, a register leaf of the ungated tree (output at
  748.2 ps at SS), and the gates on leaves of the same tree that drive clock gates alone
  (``clkbuf_leaf_47_clk`` for ``g_gate[3]``). The nearest such leaf to the synchronizer,
  ``clkbuf_leaf_41_clk`` at 6 um, drives four capture clock gates and its output arrives at 633.6 ps, about
  115 ps before the register leaf, since gated registers sit a stage further down the tree.

Change (commit ``9f15163``)
---------------------------

The top's clock tree stage moves the clock pin of each register named in ``early_launch_registers``
(``flow/wvac/cts.tcl``: the core synchronizer's output stage) to the nearest leaf of the ungated tree
whose loads are all clock gates, within the far-register reach of 60 um (``move_to_gate_leaf`` in
``flow/wvac/clock_branches.tcl``, FLW 3 to 6; a name that matches nothing, a register without a connected
clock pin and a register with no such leaf within reach stop the stage). The move is made right after
the tree builder and the branch split, before the port registers are balanced, so the stage's hold
repair sees the hold that the earlier launch takes from the synchronizer's short paths. The path from the
first stage to the output stage, a direct connection between the two, loses the same 115 ps of setup.

Sixth build (partial), from the fifth build's placement
-------------------------------------------------------

The fifth build's folder was copied and ``make wvac-gds`` ran in a clone of commit ``9f15163``. The
slice's floorplan ran again, as its script had changed since the fifth build only by the held-core
setting, which is unset for the frozen slice; its database came out the same, since no later slice stage
ran. The top then ran from its clock tree stage on, at 8 threads, beside the re-placed ECO slice's flow
at 6.

The stage logged ``u_core_reset_sync.u_sync.stage2$_DFF_P_: moved from clknet_leaf_33_clk_regs to the
clock gate leaf clknet_leaf_41_clk at 6.9 um``. Its report was otherwise the fifth build's (setup
+0.6 ps at SS, fragment inputs' hold -1.3 ps at FF), with the earliest register arrival now 516.5 ps at
SS. From the global route on, the two builds part (flow's reports, ps):

=========================================  ==============  ==============
                                           fifth build     sixth build
=========================================  ==============  ==============
global route, repaired: clk setup SS       -5.7            -7.3
global route, repaired: inputs setup SS    -7.9            -16.8
global route, repaired: clk hold FF        -8.5            -14.4
global route, repaired: inputs hold FF     -20.3           -21.5
detailed route, extracted: clk setup SS    -34.0           -39.8
post-route repair: clk setup SS            -96.0           -52.6
final: clk setup SS                        -43.3           -66.9 (TNS -5,688)
final: inputs setup SS                     -33.6           -32.1
final: inputs hold FF                      -25.0           -33.1
final: clock skew SS (min to max)          161.2           215.8
=========================================  ==============  ==============

The detailed route ended with no violation in 49 minutes (20,324 after the first pass), the full route
after the repair also (21,534 after the first pass, 53 minutes, 13.7 GB), 992,421 um of wire. The final
stage left two data pins over the slew limit at SS (``wire28691/A`` 0.336 ns, ``place13705/Y`` 0.325 ns).

Read on the final database at SS:

- The reset path to the counters' gates now meets setup by 16.4 ps (``g_gate[2]``), from -43.3 ps.
- The worst paths are ``flush_ready`` to ``flush_data`` (-66.9 ps at ``flush_data[383]``). On that path
  ``place12133``, a buffer of 15 loads, is a BUFx2 that takes 124.8 ps and slows the AND-OR gate after it
  to 87.2 ps; in the fifth build the same buffer was a BUFx4f after the global route's repair and a BUFx6f
  at the end. Here the global route's repair left it a BUFx2, and the post-route repair did not size it up.
- The latest registers are the east spine vector registers (``east_vector[1162]`` and others at 857 ps),
  where the fifth build's latest arrived at 799.8 ps.

The sign-off was not run on this build: the final stage's report already misses by more than the fifth
build's in setup and hold, and the README's figures stay the fifth build's.

The post-route setup step
-------------------------

The repair's setup step began at -38.4 ps on its own estimate (``u_west_vector_station.g_group[13]``
clock gate enable), reached -23.4 ps by iteration 51 with 23 cells resized and 8 buffers inserted, and
at iteration 60, once it had cloned two gates and swapped pins on the ``flush_ready`` fan-out, read
-77.3 ps. Its checkpoints then came back to 23 resized and 8 inserted cells at -56.5 ps, and it ended at
-219.0 ps (``flush_data[298]``). In the fifth build the same step went from -6.8 ps at iteration 478 to
-253.7 ps. That a state with the same counts reads 33 ps worse later is consistent with the moves that it
takes back leaving the nets that they touched on their placement estimate rather than their extracted
wires, a known limit of the resizer after routing (OpenROAD issue 6065, "RSZ/DRT: call incremental DRT
when updating parasitics from detailed routing"). The estimate of changed nets is scaled up (1.5 in
resistance, 1.15 in capacitance, for the reason in ``flow/wvac/repair.tcl``), so such a net reads worse
than its extracted wire.

Trial without the setup step (commit ``dc01476``)
-------------------------------------------------

``repair_post_route_setup 0`` in ``flow/wvac/repair.tcl`` makes the top's post-route repair skip its
setup step (FLW 7), while the slew and hold steps run. It ran on the sixth build's routed database (the
same detailed route as above), in a copy of the folder, from the post-route repair on.

The repair inserted 506 slew buffers in 749 nets and 274 hold buffers and logged ``post-route setup repair
skipped (repair_post_route_setup 0)``. Its own report after the repair read -38.4 ps for ``clk`` at SS,
where the run with the setup step read -52.6 ps. The full route after it ended with no violation in seven
passes (21,801 after the first), 51 minutes at 8 threads and 11.0 GB, 991,644 um of wire; the final stage's
report (ps):

==============================  ===================  ======================
group, check, corner            with the setup step  without the setup step
==============================  ===================  ======================
clk setup SS                    -66.9 (TNS -5,688)   -27.7 (TNS -718)
fragment inputs setup SS        -32.1                -38.7
count setup SS                  -5.1                 -34.5
fragment inputs hold FF         -33.1                -34.8
clk hold FF                     -3.0                 -4.2
data pins over 0.32 ns at SS    2                    2
==============================  ===================  ======================

On the same routed database, skipping the step gained 39 ps on ``clk`` and lost 29 ps on the counters'
group, which the step had mended (from -36.5 ps before the repair to +6.5 ps on its estimate). The top's
sign-off then ran on this layout (``signoff run -j 8 signoff/wvac.toml --record``, in the clone of
``dc01476``)::

    FAIL  electrical   11 of 13 items passed, 1009 s
        fail slew/func/SS: 2 pins over; worst _23068_/Y 0.3253 ns (at most 0.32), place14272/Y 0.3213 ns (at most 0.32)
        fail setup/func/SS: -0.039111 ns (at least 0), frag_word[46] to u_input_station.capture_word[46]$_DFF_P_/D; 239 of 26349 endpoints miss
        fail hold/func/SS: -0.026861 ns (at least 0), frag_word[117] to u_input_station.capture_word[117]$_DFF_P_/D; 19 of 26338 endpoints miss
        fail hold/func/TT: -0.031287 ns (at least 0), frag_word[117] to u_input_station.capture_word[117]$_DFF_P_/D; 475 of 26338 endpoints miss
        fail hold/func/FF: -0.035091 ns (at least 0), frag_word[117] to u_input_station.capture_word[117]$_DFF_P_/D; 1033 of 26338 endpoints miss

    SIGNOFF FAIL wvac (not signed off): 27 passed; failed: electrical; open: slack; not applicable: frozen, antenna, rebuilt, faults, record

The slack items were open on the pending rows of that commit; the two slew pins had no row, and now have
one. Clocks (port registers and clock slew), equivalence, the RTL proof, LVS, DRC on sampled windows,
routing and IR passed. The run took 65 minutes at 8 jobs, beside the ECO's two sign-offs, and its 18
figures are the top's rows in ``runs/signoff.csv``.

Against the fifth build's sign-off, the worst setup miss moved from the reset path (-43.3 ps) to the
fragment inputs (-39.1 ps, 239 endpoints), hold on the fragment inputs is worse at every corner (-35.1
against -25.7 ps at FF), and two data pins are over the slew limit. The README's figures stay the fifth
build's, and the step stays skipped at ``dc01476``: with it, the same routed top read 39 ps worse for
``clk``. Neither layout is signed off.

Next
----

- The counters' group: the setup step's only gain. A repair limited to sizing on that group, or the group's
  paths (the event counters' enables and carry chains) repaired at the global route with more margin.
- The fragment inputs' window (runs/top_input_window.rst).
- The two slew pins, which the post-route repair's slew step left at 0.321 and 0.325 ns with its 20% margin.
