# Wryneck-VAC

Wryneck-VAC is the tile visibility accumulator of a mobile GPU shader core. For each pixel of one 32 x 32 tile it
keeps the smallest 64-bit fragment word (depth above primitive ID) while the previous tile drains to tile
writeback. It takes one 16-lane fragment vector per cycle at 1.125 GHz and drains a tile as 128 beats of 512 bits.
The design is built in ASAP7 as a top `wvac` with four hardened slices `wvac_slice`, each holding four banks of
two `fakeregfile_64x64` macros (32 macros in all).

![Placed top: four slices around the spine, the input station in the west region](runs/wvac_place.png)

![Routed slice: cells by kind, clock gates in red, the eight bank macros along the south edge](runs/wvac_slice_route.png)

The specification is [doc/plan.rst](doc/plan.rst) with [doc/interface.rst](doc/interface.rst); the review table is
[doc/design_review.rst](doc/design_review.rst) and the integration notes [doc/integration.rst](doc/integration.rst).
Run records are in [runs/](runs/).

## Targets and results

Every figure below was made on the RTL of commit `a4ba710`, which is unchanged since. Layout figures of the slice
come from the flow of commit `f2226f2` (runs/slice_clock_tree.rst, runs/slice_signoff.rst), those of the top from
the flow of commit `c8dd0ed` (runs/top_final_views.rst); the bench figures come from the testbench of the latest
commit. The design is not signed off: only a `signoff run` that ends in SIGNOFF PASS at every level is. The slice's first
full run ends in SIGNOFF FAIL, with every miss listed in signoff/pending; the top has no routed layout yet, so no
full run of the top was made.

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
| slice setup at SS, 889 ps, extracted | no miss | -31.7 ps, 130 endpoints | runs/slice_signoff.rst |
| slice hold at FF, extracted | no miss | -10.9 ps, 6 endpoints | runs/slice_signoff.rst |
| slice merge and bank-loop headroom | 60 ps each (DR-5) | +50.1 / +66.4 ps (flow, extracted) | runs/slice_signoff.rst |
| slice DRC, LVS | clean | clean | slice sign-off |
| slice static IR drop | 1% (the slice's share of 3%) | VDD 1.07%, VSS 1.23% (estimate, 2 mW a macro) | runs/slice_signoff.rst |
| slice clock | port registers within 44.5 ps of the mean, clock slew 60 ps at TT | 51.1 ps on 5 of 1,346; 107 ps on 20 of 7,191 pins | runs/slice_signoff.rst |
| top setup at SS after the clock tree, 889 ps | no miss | -183.8 ps (clk group), fragment inputs -6.4 ps | runs/top_final_views.rst |
| top global-route overflow | none | 16,502 tracks west of x = 100 um, on the routed slice's views | runs/top_final_views.rst |
| top GDS and full sign-off | both modes, every check | not reached | runs/top_final_views.rst |
| slice utilization | 48% | 48.8% placed, 53.3% in the final layout (core as planned for 48%) | `scripts/check_targets.sh` on the final slice |
| slice outline | about 2:1 | 187.1 x 95.0 um (1.97) | `scripts/check_targets.sh` |
| top outline | about 2:1 | 462.7 x 244.1 um (1.90) | `scripts/check_targets.sh` |
| channels | at most 10 um | widest 8.2 um (placed) | `scripts/check_targets.sh` |
| SLVT share | at most 32% of cells | slice 0.9% of all cells, 1.3% without fill (final); top 0.5% (placed) | `scripts/check_targets.sh` |
| scan chains | every chain shifts, length and polarity | slice 4 of 4 on the final netlist; top 17 of 17 on the placed netlist | `make scan-shift` |

Figures that rest on the bank macro's typical-only Liberty (every timing figure of the slice, its IR drop and its
power) are estimates.

## What is closed and what is open

Closed: the specification and reference model, the RTL of both levels at full size, the self-checking testbench
(twelve runs on the RTL, passing), mutants and coverage at both levels, constraints by mode for both levels, the
slice's flow from synthesis to a routed, filled GDS that passes DRC, LVS and equivalence, the floorplan and scan
check, the scan shift simulation, the layout target checks, the X check, the latency check, and CI. The flat
timing script across both levels exists and has run on placed data only.

Open:

- The RTL is not frozen. The top's runs call for two changes: a register stage for the BUBBLES event beside the
  counters (the event register sits in the west input station and the counter in the east region, and the path
  misses setup at every top stage), and a registered copy of the core reset for each slice pair in the spine.
  Coverage runs in CI already.
- The slice misses setup by 31.7 ps and hold by 10.9 ps on its extracted parasitics, 27 data pins exceed the slew
  limit, and one leaf of the ungated clock tree, spread along the macros, breaks the clock slew limit and the port
  skew window. An ECO stage on the routed database and a split of that leaf are the next steps.
- The slice's static IR drop is 0.07 and 0.23 points over its 1% share, beside a bank macro; the grid there was not
  analysed yet.
- The top has no routed layout. On the routed slice's views its global route leaves 16,502 tracks of overflow in
  the west region and at the spine's west mouth, against none on the placed slice's views; the cause of the
  difference is not yet established, and the spine leaves little margin (runs/top_final_views.rst). Detailed
  routing, fill, the top's GDS, its IR drop and its full `signoff run` were not reached, so flat timing across
  both levels (`make flat-timing`) has not run on final data either.
- The top's clock feed sets the slices' lead at FF from the slow corner's insertion delay, so the slices are
  clocked about 150 ps late against the top's registers at FF.
- Both levels are near twice the specification's size estimates (see the plan's sizing section). The locked cell
  limits are twice the estimates and allow both; signoff/pending lists the difference.
- The slice's mutant survivors are listed in runs/mutants.rst. They change no output of the top, and the slice has
  no bench of its own that could see them.
- Chains 0 to 15 end on one top flop beside their scan_out port, after the slice's chain, because a west slice
  could not reach an east port within the port's functional budget.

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
