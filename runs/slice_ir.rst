Slice: static IR drop beside the bank macros
============================================

The first routed slice failed the sign-off's ``ir`` check at 1.07% on VDD and 1.23% on VSS, against
the slice's 1% share, both at ``clkbuf_macro_2`` (66.64, 26.73 um) in bank 1. The drop comes from
rails that end far from any M5 strap in the rows between the bank macros. A change to
``flow/wvac_slice/pdn.tcl`` brought both rails to 0.67% or less in the same analysis, and in the
sign-off run of the slice built with it.

Method
------

We read the sign-off run's voltage and segment current tables and ran OpenROAD's
``analyze_power_grid`` on a scratch copy of ``build/wvac_slice/6_final.odb`` at one thread. The
instance power is the sign-off run's workload table, with 2 mW added to each bank macro as the
sign-off settings do, so each macro counts 8.19 mW and the slice 86.85 mW. Layer resistances are
the platform's figures (``setRC.tcl``) converted to ohm per square at minimum width and set on the
technology layers. With ``set_layer_rc`` in the session instead, the same grid read 20.9%, so the
solver does not take those figures the same way. Each net is fed at its M6 block pins.

On the routed grid this gives 7.51 mV (VDD) and 8.63 mV (VSS), the sign-off's own figures. A grid
is compared by rebuilding it on the same database: the supply wires and pins and the signal wires
are removed, and the grid script is sourced. The current script rebuilt this way gives the same
vias and the same drop as the routed grid.

Cause
-----

The drop is local. The average is 0.35 mV. The 27 VDD pin locations over 1% lie in the top row of
bank channels 0, 1 and 3 (y = 26.73 um), and the 18 VSS ones on the next rail up (y = 27.00 um) in
channel 1, each group around a macro clock buffer.

The rails of a row are fed only where a core M5 pair crosses it. The core pairs stand at a 5.4 um
pitch. The rows in a bank channel are 7.9 to 8.3 um long and start 2 um from the macros (the tap
halo). The groups are spaced at a quarter of the core width (46.55 um, 8.62 pitches), so every channel
sits at a different phase of the pitch. In channels 0, 1 and 3 one pair crosses the rows, and their
rails run up to 5.2 um from it to a dead end at a macro. The next pair toward that macro falls in the
2 um between the macro and its first row and crosses no rail. Only a ground strap in channel 0
reaches the rows' east end. Channel 2 is crossed by two pairs. Each macro's BUFx12 clock buffer
(34 uW) stands at the macro end of a channel row, next to the macro's clock pin.

At the worst VSS point, about 49 uA runs 4.4 um along the M1 and M2 rails to the pair at x = 70.93 um:

============================================ ==========
part of the path                             drop (mV)
============================================ ==========
M1 and M2 rails, 4.4 um                      5.7
V2 to V4 stack under the pair (109 uA)       2.2
M5 strap and V5 to the M6 pin                0.7
============================================ ==========

Every other row segment in the macro band stays under 0.43%, and the logic above the macros under
0.31%. The macros themselves reach 0.67% (VDD) and 0.64% (VSS).

Change
------

After the core grid, the script looks at the lowest row's segments. A segment end that faces a
macro gets an M5 pair half a pitch off the core pairs when that position lies nearer to the end
than any core pair. Such a pair lies midway between two core pairs. On this floorplan
that adds eight pairs (ground straps at x = 25.03, 41.23, 52.03, 68.23, 73.63, 160.03, 165.43 and
181.63 um) with the core pairs' width, spacing and vias. They run the core's full height, because
pdngen cannot confine a core strap to the macro band. Nothing changes on M6, so the top's M7 join
and its V6 cut pitch are not affected. The rule takes its positions from the rows, so it still
holds when the core width changes.

A core pitch of 2.7 um was measured as well. It gives the same worst figures, with 26 more pairs
and 7,000 more via stacks than the change. A new offset for the 5.4 um pairs cannot serve all four
channels, since their phases spread over 3.5 um and a second crossing needs a window of about
2.5 um.

Results
-------

All three grids were analysed in the same way, on the routed database with the same instance power:

============================== ========== ========== ========== ========== ==================
grid                           M5 pair    M2 to M5   worst VDD  worst VSS  worst in a channel,
                               columns    via stacks                       VDD / VSS
============================== ========== ========== ========== ========== ==================
routed (pitch 5.4)             35         10,003     1.07%      1.23%      1.07% / 1.23%
pairs at macro row ends        43         12,763     0.67%      0.64%      0.55% / 0.51%
core pitch 2.7                 69         19,773     0.67%      0.64%      0.43% / 0.51%
============================== ========== ========== ========== ========== ==================

With the change, the worst point moves onto the macros themselves (g_bank[2] buffer B for VDD,
g_bank[3] buffer B for VSS), whose figures no change of the core grid alters. About 11.7 mA enters
each macro through 72 V4 vias from the bank grid's M5 straps, and those straps reach M6 through 24
V5 vias. The V5 vias carry up to 0.85 mA each and take the larger part of the macro's 4.7 mV.

The change in the flow
----------------------

The rule is now part of ``flow/wvac_slice/pdn.tcl``. It reads the lowest row's segments after the
taps are placed and adds one M5 pair, with the core pairs' width, spacing and vias, for each row end
that qualifies. On this floorplan it adds the eight pairs listed above::

    [INFO FLW-0130] M5 pair at a channel row end, 24.600 um from the core's west edge
    ...
    [INFO FLW-0130] M5 pair at a channel row end, 181.200 um from the core's west edge

The slice was built again from the RTL with it. Its global route had no overflow (routing usage
40.62% against 40.29% on the old grid) and its detailed route and both post-route repair rounds ended with no
marker (runs/slice_post_route_repair.rst). The full sign-off run of ``signoff/wvac_slice.toml`` on the final
layout measured the drop with its own analysis:

::

    pass drop/VDD: 0.66586 % (at most 1), 4.66 mV at g_bank[1].u_bank.u_buffer_b.u_macro (80.644, 15)
    pass drop/VSS: 0.636 % (at most 1), 4.45 mV at g_bank[3].u_bank.u_buffer_b.u_macro (173.524, 15)

The worst points are on the macros, as the analysis above foresaw. The figures rest on the macros'
typical-only model and the 2 mW estimate and are estimates.

Not checked
-----------

- The deck ran on sampled windows (38 of 190), as in every slice run, so DRC on all added pairs was
  not run; the windows it did run passed.
- The V5 cuts are 0.288 um bars, which the technology counts as eight cuts. The solver appears to
  count each bar as one cut, so the macro figures are probably pessimistic.
- The figures scale with the macros' 8.19 mW, which is 6.19 mW from their Liberty plus the 2 mW
  estimate. The margin on the macros is 0.33 points of the 1% share.
