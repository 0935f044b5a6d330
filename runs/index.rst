Runs
====

One row for each run that decided something. Timing is setup at SS (0.63 V, 100 C) with 5% OCV and 27 ps of
setup uncertainty, from the flow's own reports with estimated parasitics; hold is not reported before the clock
tree. Area is standard-cell area without macros. Figures that rest on the bank macro's typical-only Liberty are
estimates.

=============================  =====  =============  ========  ========  =========  ========  ===  ==========  ===========================
Run                            Level  Stage reached  WNS (ps)  TNS (ps)  Hold (ps)  Overflow  DRC  Area (um2)  Record
=============================  =====  =============  ========  ========  =========  ========  ===  ==========  ===========================
first synthesis                slice  synthesis      --        --        --         --        --   5,748       synth_first.rst
first synthesis                top    synthesis      --        --        --         --        --   4,630       synth_first.rst
first placement                slice  placement      -4.6      -4.6      --         --        --   --          slice_place_headroom.rst
headroom placement             slice  placement      +2.8      0         --         --        --   8,559       slice_place_headroom.rst
checks after global placement  slice  global place   --        --        --         --        --   --          slice_checks.rst
first placement                top    placement      -102.7    -195.2    --         --        --   --          top_place_fence.rst
fenced input station           top    placement      -0.8      -0.8      --         --        --   --          top_place_fence.rst
first global route             top    global route   --        --        --         11,720    --   --          top_global_route.rst
latest placement               slice  placement      +11.5     0         --         --        --   8,432       slice_place_headroom.rst
clock tree and repair          slice  clock tree     -17.2     -173      +5.7 FF    --        --   --          slice_route.rst
global route and repair        slice  global route   -32.6     -259      -4.6 FF    0         --   --          slice_route.rst
gate clones, leaf macro feed   slice  clock tree     -42.0     -780      +1.2 FF    --        --   --          slice_clock_tree.rst
gate clones, macro feed        slice  clock tree     -33.7     -929      +7.2 FF    --        --   --          slice_clock_tree.rst
gate clones, macro feed        slice  global route   -12.9     -56       +2.7 FF    0         --   --          slice_clock_tree.rst
first routed slice             slice  sign-off       -31.7     -1,107    -10.9 FF   0         0    7,251       slice_signoff.rst
placed-view back end           top    global route   -514.5    --        -44.5 FF   0         --   --          top_clock_route.rst
routed-view placement          top    placement      -15.7     -48.7     --         --        --   --          top_final_views.rst
routed-view clock tree         top    clock tree     -183.8    -3,827    -26.7 FF   --        --   --          top_final_views.rst
routed-view global route       top    global route   -437.4    -28,001   -91.9 FF   16,502    --   --          top_final_views.rst
routed-view congestion probe   top    global route   --        --        --         14,759    --   --          top_final_views.rst
fenced port buffers            top    placement      +4.1      0         --         --        --   --          top_port_buffers.rst
fenced port buffers, probe     top    global route   -207.0    -3,791    --         0         --   --          top_port_buffers.rst
pair reset registers           top    placement      +4.8      0         --         --        --   --          top_first_pass.rst
clock gates whole              top    clock tree     -18.4     -42       -210.0 FF  --        --   --          top_first_pass.rst
clock gates cloned             top    clock tree     -0.8      -1        -43.7 FF   --        --   --          top_first_pass.rst
first routed top               top    global route   -81.5     -28,611   -43.9 FF   0         --   --          top_first_pass.rst
first routed top               top    final          -111.2    -7,832    -64.1 FF   0         0    --          top_first_pass.rst
first routed top               top    sign-off       -111.2    -10,940   -67.5 FF   0         0    7,319       top_first_pass.rst
slice on the frozen RTL        slice  sign-off       -31.7     -1,107    -10.9 FF   0         0    7,251       slice_signoff.rst
repair, split clock leaves     slice  sign-off       -25.3     -158      -2.5 FF    0         0    7,274       slice_post_route_repair.rst
repair as final layout         slice  sign-off       -25.3     -158      -2.5 FF    0         0    7,274       slice_post_route_repair.rst
clock balance, grid 2.16 um    top    clock tree     -22.6     --        -10.8 FF   --        --   --          top_second_pass.rst
clock balance, grid 2.16 um    top    global route   -16.6     -125      -28.7 FF   0         --   --          top_second_pass.rst
rebuild on a new machine       slice  final          -25.3     -176      -2.5 FF    0         0    --          slice_post_route_repair.rst
M5 pairs at row ends           slice  global route   -7.2      -35       +0.2 FF    0         --   --          slice_post_route_repair.rst
repair round 2, grid 5.4 um    slice  final          -41.3     -256      -1.8 FF    0         0    --          slice_post_route_repair.rst
repair round 2, row-end pairs  slice  sign-off       -0.4      -0.5      +2.6 FF    0         0    7,273       slice_post_route_repair.rst
tie cases, frozen and ECO      top    RTL bench      --        --        --         --        --   --          eco_ties.rst
word-rule ECO bench, synth     slice  synthesis      --        --        --         --        --   6,472       eco_bench.rst
rebuild, repair margins        slice  global route   -7.2      -35       +0.2 FF    0         --   --          slice_post_route_repair.rst
rebuild, repair round 1        slice  repair         -34.7     -454      -16.5 FF   --        0    --          slice_post_route_repair.rst
rebuild, repair round 2        slice  final          -54.1     -989      +2.2 FF    0         0    --          slice_post_route_repair.rst
rebuild, repair round 2        slice  sign-off       -54.1     -989      +2.3 FF    0         0    7,283       slice_post_route_repair.rst
delay cells, placed views      top    clock tree     -26.1     -78       -72.7 FF   --        --   --          top_third_pass.rst
delay cells, routed views      top    clock tree     -0.1      -0.1      -34.0 FF   --        --   --          top_third_pass.rst
delay cells, routed views      top    global route   -397.8    -17,155   -39.7 FF   0         --   --          top_third_pass.rst
scaled estimate, round 1       slice  repair         -33.5     -423      -13.6 FF   --        0    --          slice_post_route_repair.rst
scaled estimate, round 2       slice  final          -25.5     -141      +3.4 FF    0         0    --          slice_post_route_repair.rst
scaled estimate, round 2       slice  sign-off       -25.5     -141      +3.6 FF    0         0    7,283       slice_post_route_repair.rst
global route margin 30 ps      slice  global route   -36.1     -2,125    +5.7 FF    0         --   --          slice_post_route_repair.rst
region lifted for repair       top    global route   -44.3     -3,700    -20.3 FF   0         --   --          top_fourth_pass.rst
region lifted for repair       top    route          -68.2     -8,717    -37.2 FF   0         0    --          top_fourth_pass.rst
region lifted for repair       top    sign-off       -87.6     -13,550   -25.4 FF   0         0    7,405       top_fourth_pass.rst
compare-rule ECO, placed       slice  placement      -580.8    -302,030  +0.9 FF    --        --   --          eco_layout.rst
clock steps in repair          slice  sign-off       +3.5      0         +1.2 FF    0         0    7,311       slice_post_route_repair.rst
ECO repair and global route    slice  global route   -72.2     --        +0.9 FF    0         --   --          eco_layout.rst
clock trunk trial T2           top    clock tree     +0.1      0         -27.2 FF   --        --   --          top_clock_trunk.rst
repair trial, clock steps      top    sign-off       -90.1     -12,680   -44.5 FF   0         0    --          top_fourth_pass.rst
split clock tree               slice  clock tree     -38.3     -1,136    +6.0 FF    --        --   --          slice_clock_tree.rst
split clock tree               slice  global route   -4.6      -19       -2.6 FF    0         --   --          slice_clock_tree.rst
split clock tree               slice  sign-off       -6.3      -6.3      -0.9 FF    0         0    7,345       slice_clock_tree.rst
far pclk buffers               top    global route   -6.8      -24       -39.1 FF   0         --   --          top_pclk_tree.rst
make signoff 39512a4           slice  sign-off       -6.3      -6.3      -0.9 FF    0         0    7,344       make_signoff.rst
make signoff 39512a4           top    global route   -28.7     -88       -36.6 FF   0         --   --          make_signoff.rst
make signoff 39512a4           top    repair route   --        --        --         --        --   --          make_signoff.rst
branch reach 40 um             slice  global route   -7.4      -67       +8.2 FF    0         --   --          make_signoff.rst
threshold trim                 slice  sign-off       +2.4      0         -0.9 FF    --        --   --          make_signoff.rst
full route after repair        top    repair route   --        --        --         --        0    --          make_signoff.rst
make signoff bf43226           slice  sign-off       +4.3      0         +10.0 FF   0         0    7,367       make_signoff.rst
make signoff bf43226           top    sign-off       -166.0    -9,782    -30.3 FF   0         0    7,297       make_signoff.rst
repair estimate, plain         top    final          -92.2     -8,937    -31.0 FF   0         0    --          top_repair_estimate.rst
repair estimate, scaled        top    final          -27.0     -2,163    -29.5 FF   0         0    --          top_repair_estimate.rst
fragment port buffers BUFx4    top    clock tree     +12.8     --        -86.0 FF   --        --   --          top_repair_estimate.rst
threshold trim                 top    final          -26.0     -918      --         --        --   --          top_repair_estimate.rst
make signoff 4f0fa5c           slice  sign-off       +4.3      0         +10.0 FF   0         0    7,367       make_signoff.rst
make signoff 4f0fa5c           top    sign-off       -36.6     -1,088    -24.7 FF   0         0    7,344       make_signoff.rst
far port registers moved       top    final          -36.8     -956      -24.4 FF   0         0    --          top_repair_estimate.rst
branch split                   top    clock tree     -5.1      -6.6      -1.9 FF    --        --   --          top_branch_split.rst
branch split                   top    global route   -23.8     -495      -15.5 FF   0         --   --          top_branch_split.rst
branch split, SLVT delays      top    clock tree     -1.8      -7.9      -1.3 FF    --        --   --          top_branch_split.rst
branch split, SLVT delays      top    global route   -28.2     -1,472    -15.1 FF   0         --   --          top_branch_split.rst
branch split, SLVT delays      top    final          -108.9    -11,602   -18.2 FF   0         0    --          top_branch_split.rst
HB cells back to buffers       top    final          -35.1     -3,906    -18.4 FF   0         0    --          top_branch_split.rst
make signoff 9ecfb56           slice  sign-off       +4.3      0         +10.0 FF   0         0    7,367       make_signoff.rst
make signoff 9ecfb56           top    sign-off       -49.7     -1,348    -16.7 FF   0         0    7,365       make_signoff.rst
hold guard, far leaves         top    clock tree     -4.1      -8.7      -1.3 FF    --        --   --          top_hold_guard.rst
hold guard, far leaves         top    global route   -39.4     -1,203    -12.1 FF   0         --   --          top_hold_guard.rst
make signoff 999c706           slice  sign-off       +4.3      0         +10.0 FF   0         0    7,367       make_signoff.rst
make signoff 999c706           top    repair         --        --        --         --        --   --          make_signoff.rst
top repair from fe8ab87        top    sign-off       -43.3     -550      -25.7 FF   0         0    7,397       make_signoff.rst
re-placed ECO                  slice  route          -45.7     -9,881    +2.5 FF    0         0    --          eco_layout.rst
re-placed ECO                  slice  final          +3.1      0         +5.6 FF    0         --   --          eco_layout.rst
fragment input window          top    final          --        --        -25.0 FF   --        --   --          top_input_window.rst
early reset launch             top    clock tree     +0.6      0         -1.3 FF    --        --   --          top_reset_launch.rst
early reset launch             top    global route   -7.3      -101      -21.5 FF   0         --   --          top_reset_launch.rst
early reset launch             top    final          -66.9     -5,688    -33.1 FF   0         0    --          top_reset_launch.rst
no post-route setup step       top    final          -38.7     --        -34.8 FF   0         0    --          top_reset_launch.rst
no post-route setup step       top    sign-off       -39.1     -2,031    -35.1 FF   0         0    7,465       top_reset_launch.rst
ECO in the frozen core         slice  route          -72.5     -14,198   +1.3 FF    0         0    --          eco_layout.rst
ECO in the frozen core         slice  final          +3.4      0         +8.2 FF    0         --   --          eco_layout.rst
ECO in the frozen core         slice  sign-off       +1.3      0         +7.6 FF    0         0    8,325       eco_layout.rst
ECO top on the ECO slice       top    sign-off       -43.3     -550      -25.7 FF   0         0    --          eco_layout.rst
seventh, merged resets         top    clock tree     -120.7    -324.5    --         --        --   --          top_rtl_mend.rst
seventh build                  top    clock tree     -0.8      -0.8      --         --        --   --          top_rtl_mend.rst
seventh build                  top    global route   -10.9     -52.8     -36.4 FF   0         --   --          top_rtl_mend.rst
seventh build                  top    final          -47.7     --        -29.6 FF   0         0    --          top_rtl_mend.rst
seventh build                  slice  sign-off       +4.3      0         +10.0 FF   0         0    7,367       top_rtl_mend.rst
seventh build, ECO slice       slice  sign-off       +1.3      0         +7.6 FF    0         0    8,325       top_rtl_mend.rst
seventh build                  top    sign-off       -50.2     -3,710    -30.2 FF   0         0    7,487       top_rtl_mend.rst
seventh build, ECO top         top    sign-off       -50.2     -3,710    -30.2 FF   0         0    7,487       top_rtl_mend.rst
eighth build                   top    clock tree     -6.8      -14.1     --         --        --   --          top_short_reset.rst
eighth build                   top    global route   -6.8      -28.5     -25.5 FF   0         --   --          top_short_reset.rst
eighth, hold-left cells        top    final          -283.2    --        -12.9 FF   0         0    --          top_short_reset.rst
eighth, no input guard         top    repair         -26.0     --        -23.7 FF   0         --   --          top_short_reset.rst
eighth build                   top    final          -7.2      --        -24.3 FF   0         0    --          top_short_reset.rst
eighth build                   slice  sign-off       +4.3      0         +10.0 FF   0         0    7,367       top_short_reset.rst
eighth build, ECO slice        slice  sign-off       +1.3      0         +7.6 FF    0         0    8,325       top_short_reset.rst
eighth build                   top    sign-off       -5.4      -25       -24.3 FF   0         0    7,443       top_short_reset.rst
eighth build, ECO top          top    sign-off       -5.4      -25       -17.5 FF   0         0    7,443       top_short_reset.rst
hold ECO, ports not excluded   top    final          -85.9     --        -17.4 FF   0         0    --          top_hold_eco.rst
hold ECO                       top    hold ECO       -7.2      --        -18.0 FF   --        --   --          top_hold_eco.rst
hold ECO                       top    final          -7.7      --        -18.3 FF   0         0    --          top_hold_eco.rst
hold ECO                       top    sign-off       -7.3      -21       -18.3 FF   0         0    7,462       top_hold_eco.rst
hold ECO, ECO top              top    sign-off       -7.3      -21       -18.3 FF   0         0    7,462       top_hold_eco.rst
hold ECO and trim              top    final          +3.0      --        -17.5 FF   0         0    --          top_hold_eco.rst
hold ECO and trim              top    sign-off       +3.4      0         -17.4 FF   0         0    7,462       top_hold_eco.rst
hold ECO and trim, ECO top     top    sign-off       +3.4      0         -17.4 FF   0         0    7,462       top_hold_eco.rst
=============================  =====  =============  ========  ========  =========  ========  ===  ==========  ===========================

Hold is the worst at FF after repair; the top's global-route rows of the third pass are before repair, which was stopped in
both. The fourth pass's global-route row is after its repair, and its route row is before the post-route repair. The top's second pass stopped in its detailed route when its machine was shut down; its clock-tree
row's hold is the fragment inputs' worst. In the slice's first pass the detailed route was stopped in its third iteration (3,553 violations after
the second) and no routed database was kept; the second pass routed with no marker left. The sign-off row's
figures are the sign-off run's (hold at FF), its DRC count the kit's deck, and its area the cell area. The
fifth build's top repair row stopped in the incremental global route after an hour (35% slew margin); the
next row is its repair, final stage and sign-off from commit ``fe8ab87`` on the same routed database. The
re-placed ECO's rows are the flow's reports. The sixth, partial build's rows (early reset launch) are the
flow's reports, from the fifth build's placement; its clock-tree row's hold is the fragment inputs'. The row
without the post-route setup step is the same routed database repaired again, and its WNS is the fragment
inputs' (clk -27.7 ps, TNS -717.6 ps). The ECO slice rows in the frozen core are the flow's reports up to
its sign-off row. The eighth build's rows up to its final row are the flow's reports (WNS the worst group at SS);
its repair row is the flow's estimate after the repair without the fragment input guard, which was stopped there.
The hold ECO rows are the flow's reports on the eighth build's repaired top, and the trim's final row the flow's
report after the threshold trim (WNS the worst group at SS); the hold ECO row is the estimate
before the route, and the first final row is the run that still let delay cells onto fragment capture
registers.

The latest slice placement (+11.5 ps, merge +62.3 ps, bank loop +86.2 ps, 47,451 cells) ran on the RTL of the
same commit as the top's fenced placement. The top's area in its report (77,368 um2, 69%) counts the four slices.

runs/signoff.csv holds the main figures of each level's latest full sign-off run, all from the eighth build (the
top's and the ECO top's after its hold ECO and threshold trim), as is the README's table. Each run wrote its own rows with ``signoff run --record``; the top's and the ECO top's
ran side by side in two checkouts with the same RTL, flow and constraints, and their rows were joined into
one file.

The seventh build's first clock-tree row is from the netlist in which synthesis had merged the reset registers
(runs/top_rtl_mend.rst); its global-route WNS and TNS are the fragment inputs' and ``clk``'s together, and its
final row's WNS is the input station's count stage (``clk`` -42.7 ps, fragment inputs -47.5 ps).
