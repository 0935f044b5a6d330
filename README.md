# Wryneck-VAC

Wryneck-VAC is the tile visibility accumulator of a mobile GPU shader core. For each pixel of one 32 x 32 tile it
keeps the smallest 64-bit fragment word (depth above primitive ID) while the previous tile drains to tile
writeback. It takes one 16-lane fragment vector per cycle at 1.125 GHz and drains a tile as 128 beats of 512 bits.
The design is built in ASAP7 as a top `wvac` with four hardened slices `wvac_slice`, each holding four banks of
two `fakeregfile_64x64` macros (32 macros in all).

![Routed top: the four slices (blue) around the spine, the input station in the west region and the flush engine and APB registers in the east, cells by kind with clock gates in red](runs/wvac_route.png)

The specification is [doc/plan.rst](doc/plan.rst) with [doc/interface.rst](doc/interface.rst); the review table is
[doc/design_review.rst](doc/design_review.rst) and the integration notes [doc/integration.rst](doc/integration.rst).
Run records are in [runs/](runs/).

## Targets and results

Every figure below was made on the frozen RTL of commit `4a80365`. The timing, IR, clock, coverage, mutant,
sign-off, flat timing, scan and layout target figures of both levels come from the fifth whole `make signoff`
build (runs/make_signoff.rst). It started at commit `999c706` from an empty build folder; the slice, its
sign-off and the top up to its detailed route are from that commit. The top's post-route repair did not end
there (its incremental global route ran over an hour at a 35% slew margin), so it was stopped, and the top's
post-route repair, final stage, GDS, sign-off and the layout checks were run from commit `fe8ab87`, which sets
the margin back to 20%. The slice is signed off (SIGNOFF PASS); the top is not (SIGNOFF FAIL, on slack and
electrical), so the design is not signed off. Every miss is listed in signoff/pending.

Since then (runs/top_reset_launch.rst, runs/eco_layout.rst): a sixth, partial build of the top from the fifth
build's placement (commits `9f15163` and `dc01476`) met the reset path that was the top's worst miss, and
showed that the top's post-route setup step lost slack (its flow report read -66.9 ps with the step and
-27.7 ps without it, on the same routed database); that layout's sign-off reads setup -39.1 ps (fragment
inputs, 239 endpoints), hold -35.1 ps at FF and two data pins over the slew limit (SIGNOFF FAIL, 27 checks
passed), and is not in this table; runs/signoff.csv holds its figures as the top's latest run. The
compare-rule ECO slice, re-placed in the frozen core (clone of commit `3015c96` with 6 threads, the default
of `eaf996e`), is signed off (SIGNOFF PASS wvac_slice_eco); the ECO top, the fifth build's top on it, is not. The table's
ECO rows rest on the ECO's patched copy of the RTL.

| target | specification | measured | run |
|---|---|---|---|
| aligned vectors per cycle | at least 1.0 | 1.0 | `signoff run signoff/wvac.toml --only bench`, `+test=workload` |
| drain beats per cycle (DR-3) | 1.0 | 1.0 | same run, and `make latency` |
| cycles from a vector to its last bank write, no conflict | at most 12 | 11 (west pair 10, east pair 11) | `make latency` |
| bench runs on the RTL | all pass, under 40 s together | 12 of 12 pass, 1.7 s | `--only bench` at both levels |
| line and branch coverage | 90% each | top 100% lines, 97.3% branches; slice 100% lines, 97.9% branches | `--only coverage`, both levels |
| mutants caught, top | 85% of 30, 70% of 20 in control | 30 of 30, control 20 of 20 | `--only mutants`, top; runs/mutants.rst |
| mutants caught, slice | 85% of 30, 70% of 20 in control | 28 of 30 (one proved equivalent), control 18 of 20 | slice sign-off; runs/mutants.rst |
| no unknown control output after reset | none | none, judged from the third edge of each clock | `make xcheck` |
| slice cells at synthesis | planned 24,000 (locked limit 1.5 x 48,000) | 44,786 (sign-off's count) | runs/slice_signoff.rst |
| top's own cells at first synthesis | planned 17,000 (locked limit 1.5 x 24,000) | 30,007 | runs/synth_first.rst |
| slice setup at SS, 889 ps, extracted | no miss | +4.3 ps (met) | slice sign-off, runs/make_signoff.rst |
| slice hold at FF, extracted | no miss | +10.0 ps (met) | slice sign-off, runs/make_signoff.rst |
| slice merge and bank-loop headroom | 60 ps each (DR-5) | +66.0 / +71.5 ps (flow, extracted, final layout) | flow's final report |
| slice DRC, LVS | clean | clean | slice sign-off |
| slice static IR drop | 1% (the slice's share of 3%) | VDD 0.67%, VSS 0.64% (met; estimate, 2 mW a macro) | slice sign-off |
| top static IR drop | 2% (the top's share of 3%) | VDD 1.24%, VSS 1.03% with the second grid (M7 2.16 um over the slices, M8 5.4 um); with the slice's 0.67% and 0.64%, 1.9% and 1.66% of the 3% in all (estimate) | top sign-off and `make targets`, runs/make_signoff.rst |
| slice clock | port registers within 44.5 ps of the mean, clock slew 60 ps at TT | port registers 21.7 ps at SS (met); clock slew 38.1 ps at TT (met) | slice sign-off, runs/make_signoff.rst |
| slice full sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed (DRC on sampled windows) | `signoff run signoff/wvac_slice.toml --record` in `make signoff`, runs/make_signoff.rst |
| ECO slice full sign-off, frozen core | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed (frozen ports, pins, pin order and outline kept; setup +1.3 ps, hold +7.6 ps; die 17,778 um2) | `signoff run signoff/wvac_slice_eco.toml --record`, runs/eco_layout.rst |
| ECO slice merge and bank-loop headroom after the change | within the 60 ps kept (DR-5) | +22.7 / +66.6 ps (flow, extracted, final layout; estimate) | runs/eco_layout.rst |
| ECO top full sign-off | SIGNOFF PASS | SIGNOFF FAIL, 26 checks passed: the frozen top's slack misses as above, 12 slew pins over 0.32 ns at SS (worst 0.352 ns), the frozen check stops on a database equal to its start (tool row; `make eco-top-frozen` passes), and levels found no run of the ECO slice under the slice's name (the configuration now names it; `--only levels` then passed) | `signoff run signoff/wvac_eco.toml --record`, runs/eco_layout.rst |
| top setup at SS, 889 ps, extracted | no miss | -43.3 ps, 77 endpoints (core reset synchronizer to the counters' clock gate enables; fragment inputs -32.8 ps) | top sign-off, runs/make_signoff.rst |
| top hold, extracted | no miss | -25.7 ps at FF (1,063 endpoints), -21.8 ps at TT (514), -12.8 ps at SS (15), fragment inputs | top sign-off, runs/make_signoff.rst |
| top global-route overflow | none | 0 | runs/make_signoff.rst |
| top detailed route | no marker | 0 markers, also after the full route that follows the post-route repair | runs/make_signoff.rst |
| top clock | port registers within 44.5 ps of the mean, clock slew 60 ps at TT | port registers 34.8 ps at SS (met); clock slew 50.0 ps at TT (met) | top sign-off, runs/make_signoff.rst |
| top GDS and full sign-off | both modes, every check | GDS merged with the slice's; SIGNOFF FAIL with 26 checks passing (levels, DRC on sampled windows, LVS, routing, equiv, rtl, ir among them); slack open (in signoff/pending); clocks and electrical failed only on their pending rows, which no longer fail (the rows are now removed) | `signoff run signoff/wvac.toml --record`, runs/make_signoff.rst |
| flat timing across both levels, extracted | no miss | setup -43.3 ps at SS (func, 361 endpoints); hold -31.5 ps at FF (1,260) and -6.8 ps at SS (8), the same in func and shift | `make flat-timing`, runs/make_signoff.rst |
| scan chains | every chain shifts, length and polarity | slice 4 of 4, top 17 of 17, on the final netlists | `make scan-shift` |
| slice utilization | 48% | 54.0% in the final layout (core as planned for 48%) | `make targets` on the final slice |
| slice outline | about 2:1 | 187.1 x 95.0 um (1.97) | `scripts/check_targets.sh` |
| top outline | about 2:1 | 462.7 x 244.1 um (1.90) | `scripts/check_targets.sh` |
| channels | at most 10 um | widest 8.2 um (final) | `scripts/check_targets.sh` |
| SLVT share | at most 32% of cells | slice 1.1% of all cells, 1.9% without fill; top 4.1% of all cells, 5.7% without fill (final) | `make targets` |

Figures that rest on the bank macro's typical-only Liberty (every timing figure of the slice, its IR drop and its
power) are estimates.

## What is closed and what is open

Closed: the specification and reference model, the RTL of both levels at full size, the self-checking testbench
(twelve runs on the RTL, passing), mutants and coverage at both levels (coverage in CI), constraints by mode for
both levels, the slice's flow from synthesis to a routed, filled GDS that signs off (SIGNOFF PASS), the
top's flow from synthesis through detailed routing to its GDS (merged with the routed slice's layout), with no routing marker, the floorplan and scan check, the
scan shift simulation, the layout target checks, the X check, the latency check, a whole `make signoff` from
an empty build, the compare-rule ECO's slice re-placed in the frozen core to SIGNOFF PASS, the ECO build's
hand-off views, and CI.

The RTL is frozen at commit `4a80365`. Its last two changes were called for by the top's runs: a register for the
counters' events beside them (the BUBBLES path missed setup by 183.8 ps after the top's clock tree,
runs/top_port_buffers.rst), and a register of the core reset for each slice pair in the spine (the reset path to
`u_slice2/rst_n` missed by 99.4 ps, runs/top_first_pass.rst). Later changes to the function go in as an ECO.

Open:

- The slice's layout meets every limit in its sign-off (setup +4.3 ps at SS, hold +10.0 ps at FF, port
  registers within 21.7 ps of the mean, clock slew 38.1 ps at TT), and the third, fourth and fifth whole
  builds repeated the second build's slice exactly. Its post-route repair still times the nets that it changes
  without wire, because the resizer has no parasitics source after `read_spef` (EST-0027); the top's repair
  now estimates them, and the slice keeps its signed-off rounds until its next rebuild
  (runs/top_repair_estimate.rst).
- The top of the fifth build ends in SIGNOFF FAIL with 26 checks passing, on slack alone: setup -43.3 ps at
  SS (77 endpoints, core reset synchronizer to the counters' clock gate enables) and hold on the fragment
  inputs (-25.7 ps at FF on 1,063 endpoints, -21.8 ps at TT). No clock or data pin is over its slew limit, and
  port registers stand within 34.8 ps of the mean. Since that build, the clock tree stage moves the
  synchronizer's output stage to the nearest clock gate leaf (FLW 5), about 115 ps earlier; in a sixth,
  partial build from the same placement (runs/top_reset_launch.rst) that path met setup by 16.4 ps. The same
  build's post-route setup step then lost 27 ps on the `flush_ready` fan-out to `flush_data` (flow's final
  report -66.9 ps), consistent with the resizer timing the nets that its undone moves touched on their
  placement estimate (OpenROAD issue 6065). With the step skipped (commit `dc01476`, a trial) the same routed
  database ended at -27.7 ps for `clk` and -38.7 ps on the fragment inputs at SS, and -34.8 ps of hold at FF.
  Its sign-off reads setup -39.1 ps at SS (239 endpoints, all on the fragment inputs), hold -35.1 ps at FF
  (1,033) and two data pins at 0.321 and 0.325 ns against 0.32 ns: better in setup than the fifth build,
  worse in hold, and not signed off. No whole build has run at `dc01476`.
- The fragment inputs' window is shut by construction (runs/top_input_window.rst, `make input-window`): the
  capture and reference registers part at `clkbuf_0_clk`, and the capture branch's routed stage is mostly
  wire (`clknet_1_0_0_clk` 27.1 fF and 2.87 kohm, against 12.9 fF and 1.32 kohm on its twin), so the capture
  registers move 34.6 ps against the reference between SS and FF, and the 5% derate acts on both latencies.
  497 of the 1,016 hold misses at FF have no setup room at SS for a delay cell, so more delay cells cannot
  close them. A west branch whose delay is in cells, or a route of the tree's upper nets ahead of the spine's
  buses, is the next thing to try; trials of a clock trunk (runs/top_clock_trunk.rst) showed that the slice
  feed bounds the top's latency at about 580 ps at the clock tree stage.
- The compare-rule ECO exists as patches with a patched copy and passes every bench run and the tie run at
  both levels (runs/eco_bench.rst, runs/eco_ties.rst). Its synthesized slice has 8,284 more cells than the
  frozen one, over twice the plan's estimate. Edited into the routed slice in place (`make eco-slice`), it
  did not route in three attempts (runs/eco_layout.rst). Re-placed from the patched RTL with the slice's own
  flow in the frozen core (`make eco-slice-replace`, 4 hours at 6 threads), it signs off: SIGNOFF PASS
  wvac_slice_eco with 29 checks, the frozen ports, pins, pin order and outline kept, setup +1.3 ps and hold
  +7.6 ps, the merge tree keeping 22.7 ps and the bank loop 66.6 ps of headroom after the change. The ECO
  top (`make eco-top`: the fifth build's top on the ECO slice, its GDS merged again) ends in SIGNOFF FAIL: the
  frozen top's own slack misses, 12 slew pins over 0.32 ns at SS (worst 0.352 ns) that the ECO slice's
  views cause on the top's nets and that resizing their drivers in the top would mend, and a frozen check
  that stops on a database equal to its start (a `tool:` row in signoff/pending; `make eco-top-frozen`
  stands in and finds the top's files byte for byte the frozen top's). `make handoff HANDOFF_BUILD=eco`
  built the ECO build's 23 views with its manifest check passing (runs/handoff_views.rst). `make signoff`
  builds the ECO slice after the frozen slice's sign-off and signs off both ECO levels; no whole run of that
  form has been made, and no release is possible while the ECO top fails. The tie run stands as a second
  bench, since the design's bench holds the most runs that it may; it does not count at a release until it
  joins the design's own list.
- `make signoff` ran whole twice, from an empty build, in 2 hours 51 and 2 hours 49 minutes on this machine (15
  cores, three make jobs). The fifth build's run, beside the ECO slice's flow at 4 threads, was stopped after 4
  hours 18 minutes in the top's post-route repair, and its top was finished by hand from the next commit, so
  it is not a whole run in one piece. The top's post-route repair routes every signal net again at once, since
  each of its incremental routes in the earlier builds stopped on pin access (DRT-1231), whose cause was not
  found. The fourth build's checkout was moved once, before the top's stage that reads the changed file
  (runs/make_signoff.rst).
- The slice's mutant survivors are listed in runs/mutants.rst. They change no output of the top, and the slice has
  no bench of its own that could see them.
- Chains 0 to 15 end on one top flop beside their scan_out port, after the slice's chain, because a west slice
  could not reach an east port within the port's functional budget. The top's chain segments are not yet ordered
  so that scan hops stay short.
- The top's back end stops hold repair at global route after 500 rounds, and its detailed route after 20
  iterations, so that a pass ends within a working session.
- DRC runs on sampled windows, and the scan shift check is zero-delay.
- `make flat-timing` fails on negative slack, and failed so in the fifth build (setup -43.3 ps at SS, hold
  -31.5 ps at FF). It takes the mean clock arrival over the slices' registers too (736.8 ps at SS against the
  top's 728.6), so its port budgets sit later than in the top's sign-off. In shift mode it now holds
  `scan_en` at the scan flops while the shift SDC is read, and its shift figures equal the functional ones
  where they were 98.5 ps worse at FF in the fourth build.
- The top's post-route setup repair took HB cells, which the dont-use list excludes, for buffers once the
  design held SLVT HB delay cells (12 to 16 cells, one at 102.5 ps on 11 fF); why was not found, and the
  repair now turns them back (FLW 146).

## Tools

The project needs the machine's `signoff` command (the sign-off; nothing here wraps or replaces it), OpenROAD with
OpenSTA, Yosys 0.69, Verilator 5, Icarus Verilog 13, KLayout with its Python module, the z3 solver (the ECO's cone finder), and the OpenROAD flow's asap7
platform in `$FLOW_HOME/platforms/asap7`, read where it lies. Python 3.11 runs the reference model.

## Use

    make ci                  # the test command: bench, flow through global placement, early sign-off, checks
    make wvac_slice-place    # slice from synthesis through placement
    make wvac-place          # top, on the slice's placed views
    make wvac_slice-final    # slice clock tree, routing, post-route repair, fill, GDS and its views for the top
    make wvac-gds            # top back end on the routed slice's views, with its post-route repair, to GDS
    make eco-source          # the compare-rule ECO's patched copy under build/eco/src
    make eco-slice-place     # the ECO's cones copied into the routed slice and placed (make eco-slice routes on)
    make eco-slice-replace   # the ECO slice re-placed from the patched RTL in the frozen core, to its views
    make eco-top             # the frozen top on the re-placed ECO slice, its GDS merged again
    make eco-top-frozen      # stands in for the ECO top's frozen check: its files equal the frozen top's
    make input-window        # report: hold at FF and setup at SS of each fragment capture register
    make signoff             # both levels to GDS, signoff on each, the project's own checks, and the ECO's
    make handoff             # both levels' GDS, LEF, Liberty, netlists, SPEF, SDC and the ECO's start database
    make scan-shift flat-timing targets xcheck latency   # the project's own checks
    python3 model/test_model.py

`build/` holds every result and starts empty; it may be a link to a cache folder.
