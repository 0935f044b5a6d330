Top: far pclk registers at the clock-tree stage
===============================================

The fourth pass's sign-off failed clock slew on 13 pclk pins, up to 149.4 ps at TT against 60 ps. The pclk
tree serves 54 clock pins. The tree builder put its root halfway between the 16 APB registers in the east region
and three registers in the west region (``u_apb_reset_sync.u_sync.stage1``, ``stage2`` and
``u_input_station.u_accept_sync.async_in`` at about (37, 214) um), and drove each group straight from a level-1
branch through the wire buffers of its net repair. The west group so hung on a 160 um wire, and even the east
group took its edge from a wire buffer about 100 um away. On the placement estimate at SS the three west pins
read 191 ps and ``counter_select[1]`` 179 ps.

The top's clock-tree stage now gives registers that stand more than 60 um from their net's driver a BUFx8
leaf buffer of their own, placed at them, right after the builder (``flow/lib/clock_far_registers.tcl``,
settings in ``flow/wvac/cts.tcl``)::

    [INFO FLW-0134] clock net net17834: 15 registers beyond 60 um on clkbuf_far_pclk_0 at (430.4, 209.5) um
    [INFO FLW-0134] clock net net17831: 1 registers beyond 60 um on clkbuf_far_pclk_1 at (433.1, 209.9) um
    [INFO FLW-0134] clock net net17830: 3 registers beyond 60 um on clkbuf_far_pclk_2 at (37.6, 213.5) um

The stage and the global route after it ran by hand with the flow's scripts at 4 threads, on the fourth
pass's placement and the slice views that the top was last built on, in a build folder of their own. The
figures before come from the trial build of the same placement (runs/top_fourth_pass.rst), whose global route
ran at 8 threads:

=================================================  ==================  ==================
figure (flow reports)                              before              far pclk buffers
=================================================  ==================  ==================
worst pclk clock pin slew, SS, placement estimate  191.3 ps            28.6 ps
pclk arrival at SS, min / max                      338.5 / 469.6 ps    338.5 / 513.3 ps
clock tree stage, pclk hold at FF                  -18.8 ps            -32.6 ps
global route, pclk hold at FF                      -26.4 ps, 1         -39.1 ps, 1
global route, setup at SS (clk)                    -44.3 ps            -6.8 ps
global route, fragment hold at FF                  -20.3 ps            -21.7 ps
global route wall time                             55 min (8 threads)  68 min (4 threads)
=================================================  ==================  ==================

The east APB registers now come about 25 ps later, and the scan hop from ``u_apb_regs.u_status_sync`` into
``u_apb_regs.status[2]`` is the one pclk hold miss at the global route, for the post-route repair to take up
as before. The clk figures changed as well, although the clk tree is built as before. The three new cells
move their neighbours in the legalization, and the two runs used different thread counts, so the change in clk
setup is not credited to this step.

The detailed route of that global route (8 threads) ended with no marker after 57 minutes at 12.2 GB::

    [INFO FLW-0080] no routing markers left

Not checked
-----------

- The post-route repair, final stage and sign-off with this tree, and the clock slew at TT on routed wires.
- The scan hop's hold after the post-route repair.
