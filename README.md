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

Every figure below was made on the frozen RTL of commit `4a80365`. The slice's timing, IR, clock and sign-off
figures come from its rebuild from placement with the split clock tree, in the flow of this commit
(runs/slice_clock_tree.rst). The top's figures come from its fourth pass (runs/top_fourth_pass.rst), which was
built on the views of an earlier slice layout (slice setup -54.1 ps) and before the top's far pclk buffers;
the flat timing figures come from the same pair. The layout target rows come from the earlier final layouts
of the flows of commits `f2226f2` (slice) and `10300e3` (top). The design is not signed off: only a `signoff
run` that ends in SIGNOFF PASS at every level is. Every miss is listed in signoff/pending.

| target | specification | measured | run |
|---|---|---|---|
| aligned vectors per cycle | at least 1.0 | 1.0 | `signoff run signoff/wvac.toml --only bench`, `+test=workload` |
| drain beats per cycle (DR-3) | 1.0 | 1.0 | same run, and `make latency` |
| cycles from a vector to its last bank write, no conflict | at most 12 | 11 (west pair 10, east pair 11) | `make latency` |
| bench runs on the RTL | all pass, under 40 s together | 12 of 12 pass, 1.7 s | `--only bench` at both levels |
| line and branch coverage | 90% each | 100% lines, 97.3% branches (top); slice passes | `--only coverage`, both levels |
| mutants caught, top | 85% of 30, 70% of 20 in control | 30 of 30, control 20 of 20 | `--only mutants`, top; runs/mutants.rst |
| mutants caught, slice | 85% of 30, 70% of 20 in control | passes, four survivors | slice sign-off; runs/mutants.rst |
| no unknown control output after reset | none | none, judged from the third edge of each clock | `make xcheck` |
| slice cells at synthesis | planned 24,000 (locked limit 1.5 x 48,000) | 44,786 (sign-off's count) | runs/slice_signoff.rst |
| top's own cells at first synthesis | planned 17,000 (locked limit 1.5 x 24,000) | 30,007 | runs/synth_first.rst |
| slice setup at SS, 889 ps, extracted | no miss | -6.3 ps, 1 endpoint (`vec_word[811]` into its input register) | runs/slice_clock_tree.rst, slice sign-off |
| slice hold at FF, extracted | no miss | -0.9 ps, 3 endpoints (`in_word` input registers) | runs/slice_clock_tree.rst, slice sign-off |
| slice merge and bank-loop headroom | 60 ps each (DR-5) | +65.4 / +93.6 ps (flow, extracted, final layout) | flow's final report |
| slice DRC, LVS | clean | clean | slice sign-off |
| slice static IR drop | 1% (the slice's share of 3%) | 0.67% (met; estimate, 2 mW a macro) | slice sign-off |
| top static IR drop | 2% (the top's share of 3%) | VDD 1.23%, VSS 1.02% with the second grid (M7 2.16 um over the slices, M8 5.4 um); with the slice's 0.67% and 0.64%, 1.9% and 1.66% of the 3% in all (`check_ir_shares.py`, passes) (estimate) | top sign-off, runs/top_fourth_pass.rst |
| slice clock | port registers within 44.5 ps of the mean, clock slew 60 ps at TT | port registers 42.4 ps at SS (met); clock slew 58.9 ps at TT (met) | slice sign-off, runs/slice_clock_tree.rst |
| top setup at SS, 889 ps, extracted | no miss | -87.6 ps, 481 endpoints (flush_ready to the flush data enables, fragment capture) | top sign-off, runs/top_fourth_pass.rst |
| top hold, extracted | no miss | -25.4 ps at FF, 828 endpoints, all fragment inputs | top sign-off, runs/top_fourth_pass.rst |
| top global-route overflow | none | 0 | runs/top_fourth_pass.rst |
| top detailed route | no marker | 0 markers after 7 iterations (53 min), and after the post-route repair's route | runs/top_fourth_pass.rst |
| top GDS and full sign-off | both modes, every check | GDS merged with the slice's; SIGNOFF FAIL with 24 checks passing (DRC on sampled windows, LVS, routing, equiv, rtl, crossings, gatesim among them); slack and clocks fail, electrical open, ir failed only on a pending row that no longer matched | `signoff run signoff/wvac.toml`, runs/top_fourth_pass.rst |
| flat timing across both levels, extracted | no miss | setup -63.9 ps at SS (400 endpoints), hold -46.3 ps at FF (func, 1,344, fragment inputs first) and -61.0 ps (shift, apb_prdata outputs) | `make flat-timing` on the fourth pass's sign-off data, runs/top_fourth_pass.rst |
| scan chains | every chain shifts, length and polarity | slice 4 of 4, top 17 of 17, on the final netlists | `make scan-shift` |
| slice utilization | 48% | 48.8% placed, 53.3% in the final layout (core as planned for 48%) | `scripts/check_targets.sh` on the final slice |
| slice outline | about 2:1 | 187.1 x 95.0 um (1.97) | `scripts/check_targets.sh` |
| top outline | about 2:1 | 462.7 x 244.1 um (1.90) | `scripts/check_targets.sh` |
| channels | at most 10 um | widest 8.2 um (final) | `scripts/check_targets.sh` |
| SLVT share | at most 32% of cells | slice 0.9% of all cells, 1.3% without fill (final); top 1.0% of all cells, 1.6% without fill (final) | `scripts/check_targets.sh` |

Figures that rest on the bank macro's typical-only Liberty (every timing figure of the slice, its IR drop and its
power) are estimates.

## What is closed and what is open

Closed: the specification and reference model, the RTL of both levels at full size, the self-checking testbench
(twelve runs on the RTL, passing), mutants and coverage at both levels (coverage in CI), constraints by mode for
both levels, the slice's flow from synthesis to a routed, filled GDS that passes DRC, LVS and equivalence, the
top's flow from synthesis through detailed routing to its GDS (merged with the routed slice's layout), with no routing marker, the floorplan and scan check, the
scan shift simulation, the layout target checks, the X check, the latency check, and CI.

The RTL is frozen at commit `4a80365`. Its last two changes were called for by the top's runs: a register for the
counters' events beside them (the BUBBLES path missed setup by 183.8 ps after the top's clock tree,
runs/top_port_buffers.rst), and a register of the core reset for each slice pair in the spine (the reset path to
`u_slice2/rst_n` missed by 99.4 ps, runs/top_first_pass.rst). Later changes to the function go in as an ECO.

Open:

- Neither level is signed off. The slice's clock tree stage now splits leaves wider than the cluster
  diameter and gives far leaves a clone of their branch driver, so the south channel's registers no longer
  hang on a 100 um branch (runs/slice_clock_tree.rst). The rebuilt slice's full run ends in SIGNOFF FAIL with
  26 checks passing: its clocks now meet both limits (port skew 42.4 ps, clock slew 58.9 ps at TT), and slack
  misses by -6.3 ps at SS on one input register and -0.9 ps at FF on three, both in signoff/pending; clocks
  also failed only because the two old pending rows no longer matched a miss, and the run was not repeated with
  them taken out. The margins are thin, and the post-route repair reported clock pins up to 84 ps at SS behind
  a useful-skew delay buffer and on a joined south leaf. Only the second repair round's route stopped on pin
  access this time, so the rebuild from placement took about 3 hours 15 minutes to its views.
- The top's full run on its fourth pass (runs/top_fourth_pass.rst) ends in SIGNOFF FAIL: setup -87.6 ps (481
  endpoints), hold -25.4 ps at FF (828 fragment inputs), one slew pin and 13 pclk clock pins at 149.4 ps fail,
  and three pending rows (output setup, port skew, IR) no longer matched a miss and were taken out after the
  run; a run of slack, ir and clocks alone then gave OPEN, PASS and OPEN, but the full run was not repeated. Equivalence, RTL proof, IR on the second grid, port skew, LVS and
  routing now pass. The top was built on the slice's views from before the scaled estimate, and its own
  post-route repair, on the plain estimate, made setup worse (-68.2 to -89.4 ps in the flow). The resizer's
  legalization of hold buffers inside the input station's region is fixed by lifting the region during repair.
  A second post-route repair of the fourth pass, with the slice's scaled estimate and clock steps, gave
  setup -90.1 ps and hold -44.5 ps at FF (a pclk repeater delayed a scan hop's register), so those settings
  were left on the slice. The top's worst setup is the fan-out of `flush_ready` to the 512 `flush_data`
  enables, which no estimate of the repair sees. The top's clock-tree stage now gives far pclk registers a
  leaf buffer of their own (worst pclk pin slew 191 to 29 ps at SS on the placement estimate,
  runs/top_pclk_tree.rst); that tree has been taken through global and detailed route in a trial build, not
  through sign-off, and the top's figures above do not include it.
- The fragment inputs' window is set by the 5% derate on the whole clock latency, on both the reference and the
  capture register, with no common-path credit (the plan's *Clock tree*). Delay cells at the capture registers
  share the window input by input, but 260 inputs are still short by up to 9 ps. Trials of a clock trunk at
  the clock-tree stage (runs/top_clock_trunk.rst) showed that the slice feed bounds the top's latency at about
  580 ps there, not the planned 450; a trunk with four taps closed every window at that stage but needed 2,905
  hold buffers, and no trial is in the flow.
- The compare-rule ECO exists as patches with a patched copy and passes every bench run and the tie run at
  both levels (runs/eco_bench.rst, runs/eco_ties.rst). Its synthesized slice has 8,284 more cells than the
  frozen one, over twice the plan's estimate. Its layout stage on the routed slice (`make eco-slice`,
  runs/eco_layout.rst) copies the changed cones into the database (12,041 cells added, 3,625 removed, no
  frozen cell moved), but on placement estimates the merge stages fall to -533 ps and the bank loop to -447
  ps against the 60 ps kept. The stage now has a repair round (merge -72.2 ps, bank loop -30.7 ps on
  placement estimates) and a global route that ends with no overflow after rerouting the unchanged nets
  through congested gcells; its detailed route left 117,423 violations after its first pass and was stopped
  in its second, and its equivalence run is incomplete. No ECO layout or
  ECO sign-off exists. `make handoff` collects the frozen design's views with a manifest and its check
  (runs/handoff_views.rst); it has been tried only on files from two different builds, and the ECO build
  cannot be handed off until its stages write their views. The tie run stands as a second bench, since the design's bench holds the most runs
  that it may; it does not count at a release until it joins the design's own list.
- `make signoff` now runs three jobs and records both sign-off runs, but it has not been run in one piece:
  the figures here come from its stages run one at a time. On this machine the slice alone took 2 hours
  42 minutes to its views and the top 3 hours 40 minutes from its clock tree through its sign-off, so a whole
  run would take about 6 hours 20 minutes against the 5 hours aimed at (runs/build_schedule.rst).
- The slice's mutant survivors are listed in runs/mutants.rst. They change no output of the top, and the slice has
  no bench of its own that could see them.
- Chains 0 to 15 end on one top flop beside their scan_out port, after the slice's chain, because a west slice
  could not reach an east port within the port's functional budget. The top's chain segments are not yet ordered
  so that scan hops stay short.
- The top's back end stops hold repair at global route after 500 rounds, and its detailed route after 20
  iterations, so that a pass ends within a working session.
- DRC runs on sampled windows, and the scan shift check is zero-delay.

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
    make signoff             # both levels to GDS, signoff on each, and the project's own checks
    make handoff             # both levels' GDS, LEF, Liberty, netlists, SPEF, SDC and the ECO's start database
    make scan-shift flat-timing targets xcheck latency   # the project's own checks
    python3 model/test_model.py

`build/` holds every result and starts empty; it may be a link to a cache folder.
