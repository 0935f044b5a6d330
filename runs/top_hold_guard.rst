flush_ready, far clock loads, the slice feed and the flat shift reference
=========================================================================

The fourth whole build's top (runs/make_signoff.rst) missed setup at SS by 49.7 ps on the flush_ready fan-out,
had one clock pin over the slew limit (drain_done, 92.8 ps at TT) and four data pins over it at SS, and its flat
timing failed in shift mode at FF by 98.5 ps on the APB outputs. Each was read on that build's final database
and SPEF in OpenROAD sessions of one corner each (outside make), before any change.

flush_ready to flush_data
-------------------------

The worst path (flush_ready to ``flush_data[335]``, -49.7 ps) spent 405 ps from the input delay to the pin, 113 ps
of it in three hold buffers: ``hold28233`` on the load enable's net ahead of its fan-out tree (34.8 ps),
``hold26475`` on the AND-OR node that the enable shares with the FIFO entries' words (41.0 ps) and
``hold28386`` at the register's data pin (37.5 ps). The minimum paths through them at FF were the FIFO words'
(``u_flush_engine.u_fifo.g_entry[0].west_word[207]`` to ``flush_data[335]``): the entries' gated clocks arrive
up to 35 ps before the mean at FF and the flush_data registers up to 28 ps after it, so those paths need delay
(21.3 ps of hold slack with both buffers). The flush_ready path itself met hold at FF by about 12 ps without
``hold28233``. Two of the buffers came from the post-route repair, which ran its hold repair while the design's
worst setup slack was elsewhere: the hold repair buffers the first driver on a failing path whose loads' best
setup slack covers the buffer, and it undoes an insertion only when the design's worst slack drops, so a path
that is not the worst can lose its slack to a buffer on a shared node.

Fix: while the hold repair runs (tree stage, global route, post-route repair), the nets from flush_ready to the
flush_data registers' data pins are set dont_touch, and the repair delays the FIFO words on their own nets
instead (flow/wvac/hold_guard.tcl, FLW 148; 1,372 nets). A first trial guarded the whole fan-out cone (1,464
nets), which also kept the buffers off the event counters' enables; on a fresh global route of that trial the
counters' carry chains fell to -81 ps at SS, so the guard was cut to the fan-in of the named registers.

Far clock loads
---------------

``drain_done`` hung 88.1 um east of its leaf buffer ``clkbuf_leaf_33_clk_regs`` from the clock tree stage on (the
post-route repair keeps port registers on their leaves, FLW-0139), and arrived 67 ps after the mean at SS. The
tree stage now moves a register farther than 60 um from its leaf buffer to the nearest register-only leaf of the
ungated tree within 60 um, or else to a clone of its own leaf buffer fed from the leaf's input net and placed
halfway between that net's driver and the register (flow/wvac/clock_branches.tcl, FLW 149, 154, 155). At the
trial's tree stage it moved four counter registers (74 to 94 um from their leaf) to leaves 11 to 18 um away
and put ``drain_done`` on a clone; the largest FF clock arrival at the tree stage fell from 414.4 to 394.5 ps.

Data slew
---------

The four data pins were on two nets whose capacitance grew in the full route after the post-route repair:
``_08479_`` (the scan hop from ``issue_vector[710]``, 80 um to ``place15334``) from 14.2 fF in the routed SPEF to
21.2 fF in the final one, and the spine net after ``place14236`` from 47.0 to 59.4 fF. The repair's design step
had kept 20% below the limit; it now keeps 35% (flow/wvac/repair.tcl), to cover growth of up to half.

Slice feed
----------

At the fourth build's global route the feed balance read its new delay buffers without wires and stopped 12.7 ps
late at SS; routed, the slice pins were 33.3 ps late (lead 258.7 ps against the 292.0 ps insertion), and in the
flat timing the slices' registers arrived 34 ps after the top's mean at SS. The global route stage now balances the
pairs and the feed once more on the routed estimate where the feed is off by more than 16 ps (FLW 156). In the
trial below the first balance was within that (281.2 ps lead against 292.0 at SS, 152.6 against 158.6 at FF).

Flat shift reference
--------------------

The flat timing script read the shift SDC with scan_en held at its port and moved the hold to the scan flops' SE
pins afterwards; the SDC had already taken its APB port budgets against the mean of the pclk registers that a
held test enable leaves clocked, and its reference was ``u_apb_regs.busy``, which arrives about 150 ps after the
APB data registers at FF. The script now holds the SE pins while the SDC is read (scripts/flat_timing.tcl). On
the fourth build's views: shift FF hold -98.5 ps (101 endpoints) before, -13.8 ps (73, the fragment inputs, as in
func) after. Its self test gained a shift SDC without the scan_en hold and reads SPEFs with a name map; all seven
cases fail as they must (``make flat-timing-selftest`` on the fourth build's flow folders).

Trial
-----

The tree stage and the global route were run from the fourth build's placement in a side build folder, outside
make, at 8 threads, with the slice's clock-tree views of that build:

=========================================  ===============  ===============
Figure (flow reports)                      fourth build     trial
=========================================  ===============  ===============
tree stage hold buffers                    2,186            2,202
tree stage FF clock arrival max            414.4 ps         394.5 ps
global route setup repair, final WNS       -14.5 ps         -0.0 ps
global route, SS setup after hold repair   -16.7 ps         -39.4 ps
global route, fragment setup SS            -8.4 ps          -7.4 ps
global route, fragment hold FF             -16.9 ps         -12.1 ps
global route, clk hold FF                  -32.8 ps         +4.0 ps
global route hold buffers                  238              472
=========================================  ===============  ===============

The flow's global route report does not name the path behind its -39.4 ps. A fresh global route of each stage's
database in one study session (not the flow's incremental routes, so both read worse than the flow) gave a worst
setup at SS of -107.9 ps on the fourth build (flush engine beat counter; flush_data -103.9 ps) and -66.5 ps on the
trial (a counter clock gate's enable on the core reset's fan-out; flush_data -50.5 ps, with no hold buffer on its
path). The trial was not routed further; the fifth whole build carries these changes.
