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

Every figure below comes from the eighth build with the top's hold ECO and threshold trim
(runs/top_short_reset.rst, runs/top_hold_eco.rst), made on this machine with the stages started as separate
`make` targets and the sign-off runs as the `signoff run` commands of `make signoff`, not as one `make signoff`.
The slice and the re-placed ECO slice are the seventh build's, made from an empty build folder at commit
`8743d37` (runs/top_rtl_mend.rst); their netlists come out the same at the later commits, so their earlier
stages did not run again, and both were signed off on the eighth build's RTL. Their final stages ran again at
`a13d3d9` and wrote databases and DEFs byte for byte equal to those signed off. The top was laid out again from
the RTL of commit `1015e3d`, with the flow of commit `906ff44` up to its detailed route, its post-route repair
from `5e40ee1` (a database byte for byte equal to the one that `be71601` had made), its hold ECO from `9d3acea`,
and its final stage with the threshold trim and its GDS from `a13d3d9`. Commit `534baf5` changed the hold ECO's
script without changing its result (its placed database came out byte for byte the same), so the final stage
ran with make's `-o` on the hold ECO's database, and a rebuild runs that stage again. The top's and the ECO
top's sign-off ran at `7a3b952`. The slice and the ECO slice are signed off (SIGNOFF PASS); the top and the ECO
top are not (SIGNOFF OPEN: hold, and for the ECO top slew and its frozen check, each listed in signoff/pending),
so the design is not signed off. The table's ECO rows rest on the ECO's patched copy of the RTL.

| target | specification | measured | run |
|---|---|---|---|
| aligned vectors per cycle | at least 1.0 | 1.0 | `signoff run signoff/wvac.toml --only bench`, `+test=workload` |
| drain beats per cycle (DR-3) | 1.0 | 1.0 | same run, and `make latency` |
| cycles from a vector to its last bank write, no conflict | at most 12 | 11 (west pair 10, east pair 11) | `make latency` |
| bench runs on the RTL | all pass, under 40 s together | 12 of 12 pass, 4.0 s (the one-edge core reset sweep inside `core_reset_traffic` included) | `--only bench` at both levels, runs/top_short_reset.rst |
| line and branch coverage | 90% each | top 100% lines, 97.4% branches; slice 100% lines, 97.9% branches | sign-off of each level |
| mutants caught, top | 85% of 30, 70% of 20 in control | 30 of 30, control 20 of 20 | top sign-off; runs/mutants.rst |
| mutants caught, slice | 85% of 30, 70% of 20 in control | 28 of 30 (one proved equivalent), control 18 of 20 | slice sign-off; runs/mutants.rst |
| no unknown control output after reset | none | none, judged from the third edge of each clock (`flush_last`, whose logic resets one register later, from the fourth) | `make xcheck` |
| slice cells at synthesis | planned 24,000 (locked limit 1.5 x 48,000) | 44,786 (sign-off's count) | runs/slice_signoff.rst |
| top's own cells at synthesis | planned 17,000 (locked limit 1.5 x 24,000) | 30,142 (30,007 at the first synthesis) | top sign-off, runs/synth_first.rst |
| slice setup at SS, 889 ps, extracted | no miss | +4.3 ps (met) | slice sign-off |
| slice hold at FF, extracted | no miss | +10.0 ps (met) | slice sign-off |
| slice merge and bank-loop headroom | 60 ps each (DR-5) | +66.0 / +71.5 ps (flow, extracted, final layout) | flow's final report |
| slice DRC, LVS | clean | clean | slice sign-off |
| slice static IR drop | 1% (the slice's share of 3%) | VDD 0.67%, VSS 0.64% (met; estimate, 2 mW a macro) | slice sign-off |
| top static IR drop | 2% (the top's share of 3%) | VDD 1.24%, VSS 1.03% with the second grid (M7 2.16 um over the slices, M8 5.4 um), each slice at its run's 87.3 mW; with the slice's 0.67% and 0.64%, 1.9% and 1.66% of the 3% in all (estimate) | top sign-off and `make targets` |
| slice clock | port registers within 44.5 ps of the mean, clock slew 60 ps at TT | port registers 21.7 ps at SS (met); clock slew 38.1 ps at TT (met) | slice sign-off |
| slice full sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed (DRC on sampled windows) | `signoff run signoff/wvac_slice.toml --record` |
| ECO slice full sign-off, frozen core | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed (frozen ports, pins, pin order and outline kept; setup +1.3 ps, hold +7.6 ps; die 17,778 um2) | `signoff run signoff/wvac_slice_eco.toml --record`, runs/eco_layout.rst |
| ECO slice merge and bank-loop headroom after the change | within the 60 ps kept (DR-5) | +22.7 / +66.6 ps (flow, extracted, final layout; estimate) | runs/eco_layout.rst |
| ECO top full sign-off | SIGNOFF PASS | SIGNOFF OPEN, 27 checks passed (levels and IR among them): the top's slack misses as below, 12 slew pins over 0.32 ns at SS (worst 0.406 ns), and the frozen check, which stops on a database equal to its start (tool row; `make eco-top-frozen` passes); setup met | `signoff run signoff/wvac_eco.toml --record`, runs/top_hold_eco.rst |
| ECO top static IR drop | 2% (the top's share of 3%) | VDD 1.27%, VSS 1.06%, each ECO slice at its run's 89.9 mW (block 404.2 mW); with the ECO slice's 0.67% and 0.64%, 1.94% and 1.69% of the 3% in all (estimate) | ECO top sign-off and `make ir-shares-eco` |
| top setup at SS, 889 ps, extracted | no miss | +3.4 ps (met) | top sign-off |
| top hold, extracted | no miss | -17.4 ps at FF (315 endpoints), -13.1 ps at TT (23), -10.2 ps at SS (1), fragment inputs | top sign-off |
| top global-route overflow | none | 0 | runs/top_short_reset.rst |
| top detailed route | no marker | 0 markers, also after the full routes that follow the post-route repair and the hold ECO | runs/top_short_reset.rst, runs/top_hold_eco.rst |
| top clock | port registers within 44.5 ps of the mean, clock slew 60 ps at TT | port registers 36.2 ps at SS (met); clock slew 51.2 ps at TT (met) | top sign-off |
| top GDS and full sign-off | both modes, every check | GDS merged with the slice's; SIGNOFF OPEN with 28 checks passing (electrical, levels, DRC on sampled windows, LVS, routing, equiv, rtl, ir, clocks among them); hold open in signoff/pending | `signoff run signoff/wvac.toml --record` |
| flat timing across both levels, extracted | no miss | setup -9.4 ps at SS (func, 672 endpoints, the worst fragment capture registers); hold -31.2 ps at FF (1,127, fragment inputs), the same in func and shift; 1,488 pins over the slew limit at SS inside the slices (worst 728.7 ps), 263 at FF | `make flat-timing` |
| scan chains | every chain shifts, length and polarity | slice 4 of 4, top 17 of 17, on the final netlists | `make scan-shift` |
| slice utilization | 48% | 54.0% in the final layout (core as planned for 48%) | `make targets` on the final slice |
| slice outline | about 2:1 | 187.1 x 95.0 um (1.97) | `scripts/check_targets.sh` |
| top outline | about 2:1 | 462.7 x 244.1 um (1.90) | `scripts/check_targets.sh` |
| channels | at most 10 um | widest 8.2 um (final) | `scripts/check_targets.sh` |
| SLVT share | at most 32% of cells | slice 1.1% of all cells, 1.9% without fill; top 3.7% of all cells, 5.0% without fill (final) | `make targets` |

Figures that rest on the bank macro's typical-only Liberty (every timing figure of the slice, its IR drop and its
power) are estimates.

## What is closed and what is open

Closed: the specification and reference model, the RTL of both levels at full size, the self-checking testbench
(twelve runs on the RTL, passing), mutants and coverage at both levels (coverage in CI), constraints by mode for
both levels, the slice's flow from synthesis to a routed, filled GDS that signs off (SIGNOFF PASS), the
top's flow from synthesis through detailed routing to its GDS (merged with the routed slice's layout), with no routing marker, the floorplan and scan check, the
scan shift simulation, the layout target checks, the X check, the latency check, the reset edge check, a
whole `make signoff` from an empty build, the compare-rule ECO's slice re-placed in the frozen core to SIGNOFF
PASS, the ECO top's sign-off with each slice at its own power and the IR shares on the ECO build, the ECO
build's hand-off views, and CI.

The slice's RTL is frozen at commit `4a80365`; changes to its function go in as an ECO. The top's RTL last
changed at commit `1015e3d` (runs/top_short_reset.rst): every group of the core logic takes the core reset from a
register of its own after the synchronizer, so a reset that the synchronizer holds for a single edge loses
everything taken before it, and `flush_valid` falls one edge ahead of the flush engine's reset, as `frag_ready`
and `apb_pready` do ahead of theirs.

Open:

- The slice's layout meets every limit in its sign-off (setup +4.3 ps at SS, hold +10.0 ps at FF, port
  registers within 21.7 ps of the mean, clock slew 38.1 ps at TT), and every whole build since the second
  repeated its slice exactly, the seventh on a new machine included. Its post-route repair still times the nets that it changes
  without wire, because the resizer has no parasitics source after `read_spef` (EST-0027); the top's repair
  now estimates them, and the slice keeps its signed-off rounds until its next rebuild
  (runs/top_repair_estimate.rst).
- The top of the eighth build, with its hold ECO and threshold trim, ends in SIGNOFF OPEN with 28 checks
  passing, on hold alone, all on fragment inputs: -10.2 ps at SS on one endpoint, -13.1 ps at TT and -17.4 ps
  at FF. Setup meets (+3.4 ps at SS), and port registers stand within 36.2 ps of the mean. The hold ECO
  (runs/top_hold_eco.rst) put 292 delay cells at the east return station's registers and two drain FIFO scan
  inputs, which the post-route hold step had left at -23.7 ps; it leaves endpoints fed from input ports
  alone, since its cells at four fragment capture registers were legalized 35 um away and cost 78 ps of
  setup. The threshold trim then swapped 257 cells to another flavour, which took the fragment inputs'
  setup from -7.7 to +3.0 ps in the flow's report and their hold at FF from -18.3 to -17.5 ps. The
  post-route repair's setup step only resizes cells, since its buffering moves left touched nets on their
  placement estimate in the fifth and sixth builds (OpenROAD issue 6065), and its hold step is kept off the
  fragment inputs' paths. Of the figures listed before the ready-reset repair of `a0afec5` (fifth and sixth
  builds), one is still worse: the ECO top's worst slew pin (0.406 ns against 0.352 ns, with 12 pins as
  listed). The others (setup and hold at each corner, flat setup and hold, and the top's slew pins) are
  better.
- The slices' input pins, nearly all in the east pair, see transitions far over the library's 320 ps limit:
  flat timing finds 1,488 pins over it at SS inside the slices (worst 728.7 ps at a hold buffer behind
  `vec_word[453]`) and 263 at FF. The top drives each bit of the east vector into both east slices on one long net, and the slices'
  views give their input pins no slew limit, so neither the top's repair nor its sign-off sees those wires;
  the slice was closed with a BUFx4 at each input. The same nets carry the ECO top's slew misses. A slew
  limit on the views' input pins, so that the top's design repair buffers those wires, is the fix not yet
  made, and it changes the top's layout from the global route on (runs/top_hold_eco.rst).
- The fragment inputs' window is shut by construction (runs/top_input_window.rst, `make input-window`): the
  capture and reference registers part high in the clock tree and the capture branch's routed stage is mostly
  wire, so the capture registers move against the reference between SS and FF, and the 5% derate acts on both
  latencies. In the seventh build 414 of the 664 hold misses at FF had no setup room at SS for a delay cell,
  so more delay cells cannot close them. The eighth build balances the two misses instead of closing either. A west branch whose delay is in cells, or a route of the tree's upper
  nets ahead of the spine's buses, is the next thing to try; trials of a clock trunk (runs/top_clock_trunk.rst)
  showed that the slice feed bounds the top's latency at about 580 ps at the clock tree stage.
- The compare-rule ECO exists as patches with a patched copy and passes every bench run and the tie run at
  both levels (runs/eco_bench.rst, runs/eco_ties.rst). Its synthesized slice has 8,284 more cells than the
  frozen one, over twice the plan's estimate. Re-placed from the patched RTL with the slice's own flow in the
  frozen core (`make eco-slice-replace`, 2 hours 51 minutes at 6 threads), it signs off: SIGNOFF PASS
  wvac_slice_eco with 29 checks, the frozen ports, pins, pin order and outline kept, setup +1.3 ps and hold
  +7.6 ps, the merge tree keeping 22.7 ps and the bank loop 66.6 ps of headroom after the change. The ECO
  top (`make eco-top`: the eighth build's top with its hold ECO on the ECO slice, its GDS merged again) ends in
  SIGNOFF OPEN with 27 checks passing, levels and IR among them (each ECO slice at its own run's 89.9 mW): the
  frozen top's own slack misses, 12 slew pins over 0.32 ns at SS (worst 0.406 ns, a BUFx2 into both east
  slices' `vec_word[920]`, whose pin the ECO slice loads 3.9 times as much as the frozen slice) that resizing
  or buffering their drivers in the top would mend, and a frozen check that stops
  on a database equal to its start (a `tool:` row in signoff/pending; `make eco-top-frozen` stands in and finds
  the top's files byte for byte the frozen top's). No release is possible while the ECO top fails. The tie
  run stands as a second bench, since the design's bench holds the most runs that it may; it does not count
  at a release until it joins the design's own list.
- The ECO edited into the routed slice in place (`make eco-slice`, eco.mk) did not route in three attempts on
  the third whole build's slice (runs/eco_layout.rst). Its scripts stay in the tree, outside `make signoff`
  and CI, and last changed at commit `9ecfb56`; they were not run on the later builds.
- `make signoff` ran whole twice, from an empty build, in 2 hours 51 and 2 hours 49 minutes on the earlier
  machine (three make jobs), before the ECO steps joined it. No later build is a whole run in one piece: the
  fifth was stopped in the top's post-route repair and its top finished from the next commit, the seventh
  ran its stages as separate targets while its top's flow was mended (runs/top_rtl_mend.rst), and the eighth
  laid out only the top, its post-route repair and hold ECO from commits later than its other stages. The
  hand-off views (`make handoff`, runs/handoff_views.rst) were last built on the fifth build and its ECO, not
  on the seventh or the eighth. The top's post-route repair and hold ECO route every signal net again at once,
  since each incremental route of the top's repair in the earlier builds stopped on pin access (DRT-1231),
  whose cause was not found.
- The slice's mutant survivors are listed in runs/mutants.rst. They change no output of the top, and the slice has
  no bench of its own that could see them.
- Chains 0 to 15 end on one top flop beside their scan_out port, after the slice's chain, because a west slice
  could not reach an east port within the port's functional budget. The top's chain segments are not yet ordered
  so that scan hops stay short.
- The top's back end stops hold repair at global route after 500 rounds, and its detailed route after 20
  iterations, so that a pass ends within a working session.
- DRC runs on sampled windows, and the scan shift check is zero-delay.
- `make flat-timing` fails on negative slack and on pins over the slew limit, and failed so on this layout
  (setup -9.4 ps at SS, hold -31.2 ps at FF on the fragment inputs, 1,488 slew pins at SS; listed in
  signoff/pending). It takes the input delays from the mean clock arrival over the slices' registers too, so
  its port budgets sit about 12 ps later than in the top's sign-off at SS and 14 ps earlier at FF, and it reads
  the fragment inputs about 14 ps worse in hold at FF than the sign-off does. In shift mode it holds `scan_en` at
  the scan flops while the shift SDC is read, and its shift figures equal the functional ones where they were
  98.5 ps worse at FF in the fourth build.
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
    make wvac-gds            # top back end on the routed slice's views, with its post-route repair and hold ECO, to GDS
    make eco-source          # the compare-rule ECO's patched copy under build/eco/src
    make eco-slice-place     # the ECO's cones copied into the routed slice and placed (make eco-slice routes on)
    make eco-slice-replace   # the ECO slice re-placed from the patched RTL in the frozen core, to its views
    make eco-top             # the frozen top on the re-placed ECO slice, its GDS merged again
    make eco-top-frozen      # stands in for the ECO top's frozen check: its files equal the frozen top's
    make input-window        # report: hold at FF and setup at SS of each fragment capture register
    make signoff             # both levels to GDS, signoff on each, the project's own checks, and the ECO's
    make handoff             # both levels' GDS, LEF, Liberty, netlists, SPEF, SDC and the ECO's start database
    make scan-shift flat-timing targets xcheck latency reset-edges   # the project's own checks
    make ir-shares-eco       # the IR-shares check on the ECO slice's and the ECO top's sign-off runs
    python3 model/test_model.py

`build/` holds every result and starts empty; it may be a link to a cache folder.
