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

Every figure below was made on the frozen RTL of commit `4a80365`. The slice's timing, IR and clock figures come from its
final layout after two ECO rounds with M5 pairs at the bank channels' row ends, the flow of the commit that
records them (runs/slice_eco.rst, runs/slice_ir.rst); the layout target rows come from the earlier final layouts
of the flows of commits `f2226f2` (slice) and `10300e3` (top). The top's figures come from its first pass, the
flow of commit `10300e3` on the routed slice's views (runs/top_port_buffers.rst, runs/top_first_pass.rst). Its
second pass, on the ECO layout's views with the flow of commit `754120c`, stopped in its detailed route
(runs/top_second_pass.rst), and only its grid analysis is quoted below. The sign-off figures of both levels come from full runs on
the frozen RTL. The design is not signed off: only a `signoff run` that ends in SIGNOFF PASS at every level is.
Both levels have a GDS and a full run in both modes; every miss is listed in signoff/pending.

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
| slice setup at SS, 889 ps, extracted | no miss | -0.4 ps, 2 endpoints on one input path (after two ECO rounds) | runs/slice_eco.rst, slice sign-off |
| slice hold at FF, extracted | no miss | +2.6 ps (met) | runs/slice_eco.rst, slice sign-off |
| slice merge and bank-loop headroom | 60 ps each (DR-5) | +60.9 / +77.3 ps (flow, extracted, final layout) | flow's final report |
| slice DRC, LVS | clean | clean | slice sign-off |
| slice static IR drop | 1% (the slice's share of 3%) | VDD 0.67%, VSS 0.64% (met; estimate, 2 mW a macro) | runs/slice_ir.rst, slice sign-off |
| top static IR drop | 2% (the top's share of 3%) | VDD 5.65%, VSS 5.17% (estimate, first pass); 1.23% and 1.02% in an analysis of the first pass's layout with the second pass's grid, not a sign-off figure | runs/top_first_pass.rst, runs/top_second_pass.rst |
| slice clock | port registers within 44.5 ps of the mean, clock slew 60 ps at TT | 37.4 ps; 56.7 ps (both met) | runs/slice_eco.rst, slice sign-off |
| top setup at SS, 889 ps, extracted | no miss | -111.2 ps, 651 endpoints (sign-off) | runs/top_first_pass.rst |
| top hold, extracted | no miss | -67.5 ps at FF, 1,539 endpoints (sign-off) | runs/top_first_pass.rst |
| top global-route overflow | none | 0 | runs/top_first_pass.rst |
| top detailed route | no marker | 0 markers after 8 iterations (102 min) | runs/top_first_pass.rst |
| top GDS and full sign-off | both modes, every check | GDS merged with the slice's; SIGNOFF FAIL with 21 checks passing (DRC, LVS, routing, crossings, gatesim among them); slack, electrical, clocks, ir, equiv and rtl (slice scan pins), structure (fixed since) fail; levels open | `signoff run signoff/wvac.toml` |
| flat timing across both levels, extracted | no miss | setup -191.0 ps at SS, hold -109.1 ps at FF (func) | `make flat-timing` on the final data |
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

- Neither level is signed off. The slice's full run on its final layout ends in SIGNOFF OPEN with
  25 checks passing and two misses in signoff/pending: setup -0.4 ps on 2 endpoints of one input path, and
  3 data pins at 0.3215 ns against 0.32 ns at FF. The top's full run (runs/top_first_pass.rst) ends in SIGNOFF FAIL with 21 checks passing, DRC and LVS
  among them, and fails slack (setup -111.2 ps,
  hold -67.5 ps at FF), electrical (149 slew pins), clocks (port skew 83.1 ps, clock slew 220.6 ps), ir (5.65%
  and 5.17% against the top's 2% share), equiv and rtl, each in signoff/pending. The equiv and rtl misses came from the 16 slice scan inputs that
  the flow rewires; with those pins held at 0 in the functional comparison ([[inserted]] hold, since its ports
  entry takes only the top's ports), equiv passed 7 of 7 items and rtl proved all 10,550 registers in runs of
  those two checks alone on the first pass's netlist (commit `31a121a`).
- The top's second pass (runs/top_second_pass.rst) balances the port registers' clocks and the slice feed
  again on the global route's wires and puts M7 straps at 2.16 um over the slices. At global route it gave
  setup -16.6 ps at SS and register skew 128.7 ps (first pass -81.5 ps and 180 ps), but the fragment inputs'
  hold at FF stayed at -28.7 ps, since the balance is set at SS only. Its detailed route was cut off with its
  machine, so it has no GDS or sign-off run. The slice has since changed (new grid, second ECO round), so the
  top is to be built again on the new slice's views.
- The slice's final stage takes the second ECO round's database (each round repairs on extracted parasitics
  and routes the changes incrementally; the first also splits the wide clock leaves); the routed database stays
  selectable with `SLICE_FINAL_SOURCE=route`. The incremental route takes back up to 45 ps of the repair's setup,
  by a different amount in each build: on the old grid the second round ended at -41.3 ps, worse than the first.
  The second round's repair also reported no changed net although it inserted 24 cells; LVS and the routing
  check passed on the result, and the cause is not known (runs/slice_eco.rst).
- Both levels are near twice the specification's size estimates (see the plan's sizing section). The locked cell
  limits are twice the estimates and allow both; signoff/pending lists the difference.
- The slice's mutant survivors are listed in runs/mutants.rst. They change no output of the top, and the slice has
  no bench of its own that could see them.
- Chains 0 to 15 end on one top flop beside their scan_out port, after the slice's chain, because a west slice
  could not reach an east port within the port's functional budget.
- The top's back end stops hold repair at global route after 500 rounds, and its detailed route after 20
  iterations, so that a pass ends within a working session.

## Tools

The project needs the machine's `signoff` command (the sign-off; nothing here wraps or replaces it), OpenROAD with
OpenSTA, Yosys 0.69, Verilator 5, Icarus Verilog 13, KLayout with its Python module, and the OpenROAD flow's asap7
platform in `$FLOW_HOME/platforms/asap7`, read where it lies. Python 3.11 runs the reference model.

## Use

    make ci                  # the test command: bench, flow through global placement, early sign-off, checks
    make wvac_slice-place    # slice from synthesis through placement
    make wvac-place          # top, with the slice's placed views
    make wvac_slice-final    # slice clock tree, routing, fill, GDS and its views for the top
    make wvac-gds            # top back end on the routed slice's views, to GDS
    make signoff             # both levels to GDS, signoff on each, and the project's own checks
    make scan-shift flat-timing targets xcheck latency   # the project's own checks
    python3 model/test_model.py

`build/` holds every result and starts empty; it may be a link to a cache folder.
