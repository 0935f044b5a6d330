Slice: detailed route, GDS and first sign-off
=============================================

The slice of the clock-tree record (gate clones, macro feeds) was routed in detail, filled, extracted
and streamed with ``make wvac_slice-final`` at 6 threads, and signed off with
``signoff run -j 6 signoff/wvac_slice.toml``. This is the first routed layout of the slice.

Detailed route
--------------

The router converged in 58 minutes (peak 11.9 GB) with no marker left::

    [INFO DRT-0199]   Number of violations = 17308.
    [INFO DRT-0199]   Number of violations = 3190.
    [INFO DRT-0199]   Number of violations = 2753.
    [INFO DRT-0199]   Number of violations = 94.
    [INFO DRT-0199]   Number of violations = 9.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.

The first pass's detailed route had been stopped in its third iteration, with 3,553 violations
after the second.

The final stage's first extraction read back none of the eight scan port buffers and their nets::

    [WARNING STA-1650] build/wvac_slice/6_final.spef line 1351277, net scan_in\[3\]_scan_buffer not found.

Their names hold a bracket (``scan_in[3]_scan_buffer``), which the SPEF reader does not take back.
The finish stage now replaces such brackets before it writes the database (12 instances and nets),
and the warnings are gone. The stitcher itself still gives the bracketed names.

Sign-off
--------

The run took 36 minutes and ended ``SIGNOFF FAIL``: 23 checks passed, and ir, slack, clocks,
electrical and record failed. Among those that passed are DRC (the kit's deck, no violation), LVS,
equivalence with the synthesized netlist and with the RTL, the bench on the final netlist from
random starts (gatesim), coverage, mutants, routing, grid, crossings, the SDC and exception checks.
The record check failed only because runs/signoff.csv had no row for the slice yet; a second run
wrote it with ``--record``.

::

    fail setup/func/SS: -0.0317 ns (at least 0), u_crossbar.g_bank[0].bank_pending[1]$_DFFE_PP_/QN to g_bank[0].u_bank.request_word[19]$_DFF_P_/D; 130 of 15327 endpoints miss
    fail output_setup/func/SS: -0.007386 ns (at least 0), drain_data[110]$_DFF_P_/QN to drain_data[110]; 2 of 132 endpoints miss
    fail hold/func/FF: -0.010909 ns (at least 0), vec_word[984] to in_word[984]$_DFF_P_/D; 6 of 15327 endpoints miss
    fail slew/func/SS: 27 pins over; worst _64287_/C 0.3632 ns (at most 0.32)
    fail port_skew/func/SS/clk: 0.051089 ns (at most 0.04445), drain_beat_q[1]$_DFF_P_/CLK at 0.4137, mean 0.3627; 5 of 1346 port registers over
    fail slew/func/TT: 107.08 ps (at most 60), clear_address[4]$_SDFFE_PN0P_/CLK; 20 of 7191 pins over
    fail drop/VDD: 1.0736 % (at most 1), 7.51 mV at clkbuf_macro_2 (66.636, 26.73)
    fail drop/VSS: 1.2326 % (at most 1), 8.63 mV at clkbuf_macro_2 (66.636, 27)

The mutant run kept four survivors, the same kind as at the RTL (runs/mutants.rst). Each miss
stands in signoff/pending with its figure.

Diagnosis
---------

- Setup, output setup, hold and data slew are small misses left by repair on global-route
  parasitics. They call for a post-route repair stage on the routed database (repair on the extracted
  parasitics, then an incremental route), which was not written in this pass.
- The clock slew and port skew misses sit on one leaf of the ungated tree, a BUFx8 whose sinks
  spread from x = 48 to 139 um along the macros (clear_address, drain_select, drain_beat_q and the
  banks' request_valid), the latest leaf since the first clock-tree run. A smaller sink cluster
  diameter for the ungated tree, or a split of that leaf, is the next step.
- The IR drop exceeds the slice's 1% share by 0.07 and 0.23 points, worst beside a bank macro's
  clock buffer near the south edge. The grid there was not analysed in this pass.

Results
-------

============================== ================== =====================
figure                         flow, extracted    sign-off
============================== ================== =====================
setup WNS / TNS, SS (ps)       -31.7 / -1,107     -31.7, 130 endpoints
merge / bank loop setup, SS    +50.1 / +66.4      --
(ps)
hold WNS, FF (ps)              -11.8 / -25.8 TNS  -10.9, 6 endpoints
register arrivals, SS (ps)     339-433, mean 363  mean 362.7
DRC markers                    0 (router)         0 (deck)
IR drop VDD / VSS              --                 1.07% / 1.23%
power                          --                 86.8 mW (workload)
cells at synthesis             --                 44,786
cell area (um2)                --                 7,251
============================== ================== =====================

Timing that touches the bank macros rests on their typical-only view and is an estimate, and so
are the IR drop and the power, which take 2 mW for each macro.

Post-route repair, first run
----------------------------

A post-route repair stage on the routed database was written to mend the small misses (``make wvac_slice-repair``,
``flow/lib/post_route_repair.tcl``): it extracts the routed slice, repairs slew, setup (with the merge and bank
loop headroom) and hold on those parasitics, legalizes with every unchanged cell locked, takes the
wires off each net whose pins changed or moved, and routes again. The repair did what was asked::

    final |  0 | 108 |  0 |  0 |  4 | +0.0% |  0.285 |  0.0 |  0.0 |  0 | g_bank\[0\].u_bank.request_word\[19\]$_DFF_P_/D
    [INFO RSZ-0032] Inserted 245 hold buffers.
    [INFO FLW-0122] 583 nets lost their wires to the ECO

with 31 slew buffers and a total displacement of 347 um. The detailed route that followed found
912,630 violations at 30% of its first iteration, against 17,308 at the end of the full route's
first iteration, and was stopped; its cause was not found in this pass. The final stage therefore
still takes the routed database, and the sign-off figures above stand.

Run again on the frozen RTL
---------------------------

The top's RTL changed after this run (the counters' event register and the pair reset registers).
The slice's own files did not, and its synthesized netlist was compared and found unchanged, so
its layout stands. The slice's bench runs in the top's testbench, so the full sign-off run was made
again on the frozen RTL and recorded. It ends in SIGNOFF OPEN with the same 23 checks passing and
the same figures in ir, slack, clocks and electrical, and ``runs/signoff.csv`` did not change.
