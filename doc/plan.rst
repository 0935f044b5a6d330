================
Wryneck-VAC plan
================

Wryneck-VAC is the tile visibility accumulator of a shader core. For every pixel of one 32 x 32 tile it keeps
the smallest 64-bit fragment word seen so far, while the previous tile drains to tile writeback. It takes one
16-lane fragment vector per cycle of ``clk`` at 1.125 GHz and drains a finished tile as 128 beats of 512 bits.
The design has two levels, the top ``wvac`` and the hardened slice ``wvac_slice``, which is placed four times.
It is built in ASAP7, with ``fakeregfile_64x64`` as the bank memory.

What is seen at the ports and registers is specified in the interface document. Sizes, power and timing in this
plan are planned estimates made before synthesis, and the run records replace them with measured figures.


Data format
===========

A fragment word holds the depth in bits 63:32 and the primitive ID in bits 31:0, both unsigned. A cleared
pixel holds all ones (``64'hFFFF_FFFF_FFFF_FFFF``).

A pixel index is ``p[9:0] = {y[4:0], x[4:0]}``, with x the column and y the row of the tile. A vector has
16 lanes. Each lane has an enable, a word and a pixel index, and the vector has a tile-end flag. A vector with
the flag set is a marker, the last vector of its tile, and it may have no lane enabled.


Compare rule
============

Frozen rule
-----------

The frozen design compares depth alone:

- A fragment replaces the stored word when its depth is strictly smaller. On a depth tie the stored word stays.
- The lanes of one vector act as if applied one after another in lane order. So among lanes of equal smallest
  depth on one pixel, the lowest lane wins.
- Vectors act in the order in which they were taken at the port.

Note that a fragment of depth ``32'hFFFF_FFFF`` never replaces a cleared pixel under this rule.

Word rule (ECO)
---------------

The ECO revises the first point. The whole 64-bit word is compared as one unsigned number, depth above
primitive ID, and a fragment replaces the stored word when its word is strictly smaller. A depth tie therefore
goes to the lower primitive ID. On equal words the stored word stays, and since they are the same value it
does not matter which one is kept. Lane order and vector order still hold, but they no longer change the
result, because every pixel ends at the smallest word that its tile brought to it.

A fragment of depth ``32'hFFFF_FFFF`` now replaces a cleared pixel unless its ID is also all ones. It drains
with its ID, so it can be told from a pixel that no lane hit.

The outcome of each tie on one pixel under both rules:

======================================================  =================  =================
Tie                                                     Frozen rule        Word rule
======================================================  =================  =================
equal depth, different IDs, lanes of one vector         lowest lane        lowest ID
equal depth, different IDs, vectors any distance apart  earlier vector     lowest ID
equal depth, different IDs, back to back                earlier vector     lowest ID
equal words, lanes of one vector                        that word          that word
equal words, vectors any distance apart                 stored word stays  stored word stays
equal words, back to back                               stored word stays  stored word stays
======================================================  =================  =================

Back to back means that the second update reaches the bank in the cycle after the first update of the same
word, so it is compared with the bank's forwarded word instead of the macro's. The forwarded word is the result
of the first update under either rule, so the forward path gives the same outcome as a read from the macro. A
lost compare, equal words included, writes nothing to the macro. Lanes of one vector never meet in the bank,
because the merge tree has reduced them to one word per pixel.

The reference model (``model/wvac_model.py``) applies either rule. ``run(trace, rule)`` takes ``"depth"`` for
the frozen rule, its default, or ``"word"`` for the ECO's, and returns each vector's cycle count and the drained
tiles in drain order. Vectors after the last marker form a tile that is not drained.


Pixel mapping
=============

Pixels are spread over four slices of four banks each, so that a tile-aligned 4 x 4 block touches each of the
16 banks once and a raster row of eight pixels touches two banks in each slice.

=================  =====================  ===========================
Field              Bits                   Model function
=================  =====================  ===========================
slice              ``x[1:0]``             ``slice_of(p)``
bank in the slice  ``{y[1], y[0]^x[2]}``  ``bank_of(p)``
word address       ``{y[4:2], x[4:2]}``   ``word_address(p)``
global bank        ``{slice, bank}``      ``global_bank(p)``
=================  =====================  ===========================

The global bank of the top-left 8 x 4 pixels shows the pattern, which repeats every 8 columns and 4 rows:

======  ==  ==  ==  ==  ==  ==  ==  ==
Row     x0  x1  x2  x3  x4  x5  x6  x7
======  ==  ==  ==  ==  ==  ==  ==  ==
y = 0   0   4   8   12  1   5   9   13
y = 1   1   5   9   13  0   4   8   12
y = 2   2   6   10  14  3   7   11  15
y = 3   3   7   11  15  2   6   10  14
======  ==  ==  ==  ==  ==  ==  ==  ==

The mapping is one to one, with 64 pixels in each global bank. All 16 pixels of a tile-aligned block share one
word address. Each bank has two macros, A for buffer parity 0 and B for parity 1, so the design holds 32 macros.


Cycle count
===========

The cycle count n of a vector is the largest number of distinct pixels that its enabled lanes hit in any one of
the 16 global banks, and at least 1. Lanes on one pixel count once, because the merge tree reduces them before
the banks. A vector with no enabled lane, a bare marker for example, has n = 1.

The vector after a vector of count n issues no earlier than n cycles later, and the input station issues it
in that cycle when nothing else holds it. No slice ever stalls, so no stall has to travel back from the farthest
slice. n rides with the vector to the slices as ``vec_cycles``, and every crossbar holds the vector for n
cycles.

==================================================  ==
Enabled lanes                                       n
==================================================  ==
none                                                1
a tile-aligned 4 x 4 block                          1
16 lanes on one pixel                               1
8 adjacent pixels of one row                        1
16 adjacent pixels of one row                       2
16 adjacent pixels of one column                    4
16 distinct pixels of one global bank               16
==================================================  ==

``cycle_count(vector)`` in the model computes n.


Pipeline
========

Edges are counted from the edge that takes the vector at the pins, for n = 1 and no wait. The slice stages are
counted from its input register at edge s, which is 3 for the west pair and 4 for the east pair.

======  ===============  ==============================================================
Edge    Level            Stage
======  ===============  ==============================================================
0       top              capture register takes the vector at the pins
1       top              count stage 1 (pixel equality, first occurrences, bank decode)
2       top              count stage 2 gives n, and the vector issues into the west
                         spine station
3       top, west pair   east spine station, and the west slices' input registers
4       east pair        the east slices' input registers
s+1     slice            lane mask, pixel equality matrix and merge level 1
s+2     slice            merge level 2
s+3     slice            merge level 3
s+4     slice            merge level 4, survivors held for n cycles
s+5     slice            crossbar grant into the bank request register
s+6     bank             the macro of the request's parity captures the read address
s+7     bank             compare, select and forward, and the same macro captures the
                         write
======  ===============  ==============================================================

Later grants of a vector follow one per cycle, so its last bank write is at edge 10 + n - 1 in the west pair
and 11 + n - 1 in the east pair. The specification's bound is 12 cycles for n = 1, so one stage remains. A
marker held for the drain (see below) lies outside this bound.

Each merge level has its own stage, because one level takes about 315 ps at SS and the ECO's wider compare
must still fit.

The bank loop takes one cycle. The registered read data, or the forwarded word, is compared with the request,
and the result is written and kept in the forward register. The forwarded word is used only when the previous
cycle wrote the same address with the same parity, and its valid bit clears in every cycle without a write.
Back-to-back updates to one pixel therefore see each other without a bubble, and no word passes from one tile
to the next. A bank never reads and writes one word at the same edge.


Tile parity and drain
=====================

Parity
------

Each slice keeps its own parity register, reset to 0. A vector uses the current parity for all its lanes, and a
marker toggles the parity after itself. Every bank request carries its vector's parity, and the bank picks the
macro of both its read and its write from it. The drain reads the macros of the other parity. So the first
vectors of a new tile use the new buffer while the marker's last writes still land in the old one. The input
station keeps the same parity, which ``STATUS.ACTIVE`` shows. It also keeps the ``STATUS.FLUSH_BUSY`` register,
which it sets at a marker's issue and holds for the three edges until the flush engine's own busy flag reaches it
across the spine, so that the bit covers the marker from its issue to its tile's last beat.

Drain sequence
--------------

When a marker has issued, the flush engine waits for the marker's last write in the east pair, at edge
10 + n from the marker's capture, and then sends one drain command per beat to all four slices. A slice sees
command ``drain_valid`` with ``drain_beat = k`` in cycle c and then:

- captures it at edge c+1,
- reads two idle macros at edge c+2, for pixels j = ``slice_id`` and j = ``slice_id`` + 4 of beat k, which lie
  in two different banks at word address ``{k[6:4], k[1:0], x[2]}``,
- loads ``drain_data`` at edge c+3 and writes all ones to both words at the same edge,
- and the top captures the data at edge c+4.

Beat k carries row y = ``k[6:2]`` and columns x = 8 * ``k[1:0]`` + j, with pixel j in bits 64j+63:64j.
``drain_reads(beat, slice_id)`` in the model gives the bank and word address of each read.

Credits and FIFO
----------------

The drain must run at one beat per cycle while ``flush_ready`` is high, and must not drop or reorder a beat
when it is low. The flush engine therefore sends a command only against a credit, and the credit returns in the
cycle in which its beat leaves. The round trip of a credit runs over the whole path:

#. command register in the flush engine,
#. east and west command stations,
#. the slice's command register, macro read and data register,
#. the return station of the west pair,
#. FIFO write, output register and pop.

That is nine edges for the west pair (planned), so we plan nine credits, held as eight FIFO entries of 512 bits
and the output register. With fewer credits than edges in the loop, the drain would send only that many beats
in each round trip. The two halves of a beat come from the two pairs at different edges, and the FIFO aligns
them.

Drain length and minimum tile length
------------------------------------

The first command leaves at edge n + 9 from the marker's capture and the last one 127 cycles later. The last
clear write in the west pair follows five edges after that, and the flush engine's done pulse comes about 141
cycles after the marker issued (planned, for n = 1).

The input station does not issue a marker while the previous tile's drain has not read and cleared every word.
It sets its own flag when it issues a marker and clears it on the flush engine's done pulse, so a short tile
cannot slip past a stale status. A tile therefore runs at full rate only when its vectors take at least about
141 issue cycles (the sum of their n). A shorter tile waits at its marker for the difference. A tile of 64
aligned vectors waits about 77 cycles, for example. Each waiting cycle counts in ``DRAIN_WAITS``. This wait is
outside the 12-cycle bound, which covers vectors that do not wait.

Clear after reset
-----------------

Both buffers of every bank are cleared after a core reset, one word per cycle for the depth of the macro, which
is 64 words. Each macro has its own write port, so all 32 clear in parallel. The slice registers ``rst_n`` once
more inside, and writes all ones to words 0 to 63 while in reset and for 64 cycles after it. It takes no vector
and no drain command during the clear. Its last clear write lands at most 65 cycles after the input station
leaves reset, for the 64 words, the pair's reset register in the spine and the slice's own. The station raises
``frag_ready`` 72 cycles after it leaves reset, and a vector needs four more edges to reach a slice, which leaves
a margin of eleven cycles.


Resets
======

``rst_n`` and ``presetn`` are active low and asynchronous at the pins. Each enters a two-stage synchronizer of
its domain, and the logic uses synchronous resets, because no ASAP7 scan flop has an asynchronous reset. The
core logic takes its reset through registers after the synchronizer: one each for the input station, the
vector spine, the drain logic (command and return stations and the flush engine) and the counters, and one
for each slice pair in the spine beside the pair. All of them enter and leave reset at the same edges, so no
group takes anything from another group after a reset, however short, has lost it. The slice registers its
``rst_n`` once more inside and lags by one edge, which is safe because its drain data has no valid of its own.
The APB registers take their reset through a register after their synchronizer in the same way. ``frag_ready``,
``flush_valid`` and ``apb_pready`` take it straight from the synchronizer, so each is low at the first edge at
which the logic behind it is in reset and no port completes a transfer at that edge. In ``scan_mode`` the
synchronizers are bypassed and the pins reach the logic directly.

- A core reset alone clears the pipelines, the flush engine, the counters and both buffers, and loses the tile
  in progress and any drain in progress. ``frag_ready`` and ``flush_valid`` stay low until the clear ends. APB
  accesses still complete, and a counter read returns 0 with ``apb_pslverr``.
- An APB reset alone returns the APB registers to their defaults. ``CTRL.ACCEPT`` resets to 1, so traffic goes
  on. ``apb_pready`` is low while the APB domain is in reset. The counter handshake is four-phase and a request
  is raised only while the acknowledge is low, so a handshake cut short by either reset ends cleanly. The
  acknowledge follows the request in a core reset too, so the snapshot holds while the APB side can take it.

The stream to tile writeback carries no beat index. The fragment source and tile writeback must therefore take
the same ``rst_n`` as the block, which the integration notes state. The interface document gives the timing of
both resets at the ports.


Clocks and modes
================

======  =====================================  ==================================
Clock   Period                                 Domain
======  =====================================  ==================================
clk     0.889 ns (func), 10 ns (shift)         everything but the APB registers
pclk    10 ns, asynchronous to clk             APB registers, scan chain 16
======  =====================================  ==================================

=====  ===========  =============  ================================
Mode   ``scan_en``  ``scan_mode``  Clocks
=====  ===========  =============  ================================
func   0            0              as above
shift  1            1              both at 10 ns
=====  ===========  =============  ================================

Clock gates (``wvac_clock_gate``, an ``ICGx1`` with its test enable on ``scan_en``) gate the capture and count
registers, the spine stations, the slice stages, the bank registers, the FIFO entries and the APB registers.
Their enables come from registers only. The capture register loads in every cycle in which the registered
``frag_ready`` is high, and ``frag_valid`` only sets the valid bit next to its pin, so no pin reaches a clock
gate.

The stock ASAP7 Liberty gives an ICG no rising clock arc while its test enable is held at 1, so plain OpenSTA
leaves every register behind such a gate unclocked in a run that holds ``scan_en`` at 1. We handle this in two
places. The flow's SDC leaves ``scan_en`` free and times both modes at once, so shift paths get setup and hold
repair in the flow. The sign-off mode SDCs hold both mode pins by case analysis (func at 0, shift at 1), and the
sign-off timer passes the clock through a gate whose test enable is held. Its constrained check then fails any
register clock pin without a clock, in each mode. The project's own timing scripts that hold ``scan_en`` at 1 must
set the same case at the scan flops' SE pins instead of the port, and leave the gates' test enables free.


Floorplan
=========

Slice
-----

The slice outline follows from its cells and macros at 48% utilization and a 2:1 aspect ratio.

===========================================  ============  ==========
Item                                         Count         Area (um2)
===========================================  ============  ==========
flip-flops (``DFFHQNx1``, 0.29 um2)          about 7,100   2,070
other cells (about 0.11 um2 each)            about 16,900  1,860
bank macros (8.36 x 28 um)                   8             1,870
total                                                      5,800
outline at 48%                                             12,100
===========================================  ============  ==========

A 2:1 outline of 12,100 um2 is about 156 x 78 um. The register count comes from the pipeline:

==================================================================  ===========
Registers                                                           Flip-flops
==================================================================  ===========
input registers (vector bus and drain command)                      1,215
four merge stages (16 lanes of 73 bits, equality matrix)            5,160
bank request and forward registers (4 + 4 of 72 bits)               576
drain data and pipeline, parity, reset, clear count, survivors      about 180
total                                                               about 7,100
==================================================================  ===========

The pins run along the north edge, which is the long edge facing the spine. The eight macros stand along the
south edge in four bank groups. Every ``fakeregfile_64x64`` pin is on one edge, so each group puts macro A
(mirrored, pins east) and macro B (pins west) face to face, with the bank's read-modify-write logic between
their pin edges. The input registers run along the pin edge, the lane mask and merge tree fill the middle band,
and the crossbar fans out to the four bank groups. The drain data runs back to the pin edge, and the
``drain_data`` pins lie at the east end of the pin edge (see the spine below).

The signal pins are on M5, the vertical layer below the slice's top layer. 1,357 pins on a 156 um edge use 42%
of the 3,250 M5 tracks.

Top
---

The south slices are placed R0 and the north slices MX, so all slice pins face an east-west spine. Slices 0 and
1 form the west pair and slices 2 and 3 the east pair. The vector runs as one bus along the spine. The west
station, at the spine's west end, drives the west pair's pins and the east station, which sits in the spine
between the pairs and drives the east pair one cycle later. Every cut of the spine then carries one copy of the
vector.

The spine's height is set by the wires of its busiest cut, along the west pair:

=====================================================================  =======
Wires                                                                  Count
=====================================================================  =======
vector bus (valid, enables, words, pixels, tile end, cycle count)      1,207
drain data returned by the west pair                                   256
drain commands to the west pair                                        8
scan chains of the west pair, in and out                               16
reset, ``scan_en``, ``scan_mode``                                      3
total                                                                  1,490
=====================================================================  =======

Along the east pair the vector bits end at their pins while the drain data of the east pair joins. Because the
slice's ``drain_data`` pins lie at its east end, no cut there carries more than the cut above.

Only M2, M4 and M6 run east-west at or below M7:

=====  =======  =============  ============  ============
Layer  Pitch    Tracks per um  Usable share  Usable per um
=====  =======  =============  ============  ============
M2     36 nm    27.8           15%           4.2
M4     48 nm    20.8           80%           16.7
M6     64 nm    15.6           80%           12.5
total                                        33.4
=====  =======  =============  ============  ============

M2 is mostly taken by the pin access of the stations and repeaters in the spine, and supply straps and vias
take part of M4 and M6. 1,490 wires at 33.4 tracks per um need 45 um.

The outline is then set as follows:

=========================================  ===============
East to west                               um
=========================================  ===============
west region (input station)                40
west pair                                  156
channel between the pairs                  8
east pair                                  156
east region (flush engine, APB, pins)      40
width                                      400
=========================================  ===============

=========================================  ===============
South to north                             um
=========================================  ===============
clearance to the die edge                  2
south slice                                78
spine                                      45
north slice                                78
clearance to the die edge                  2
height                                     205
=========================================  ===============

The die is therefore about 400 x 205 um, an aspect ratio of 1.95. The channel between the pairs and the
clearances to the die edge are within the specification's 10 um for channels. The spine and the two end
regions hold logic and are not channels. The end regions are as wide as the 2:1 outline leaves them.

The 48% utilization is the slices'. The top's own cells (about 10,550 flip-flops, 6,400 other cells and the
spine's repeaters, some 4,100 um2) fill about 12% of the 33,300 um2 outside the slices, because the spine is
sized by its wires and the end regions by the outline. This low density is expected and is not raised by
adding cells.

Pins
----

The 1,203 fragment pins are on the west edge and the 636 other pins on the east edge, all on M4. On a 205 um
edge the fragment pins use 28% of the 4,270 M4 tracks. ``frag_valid``, ``frag_ready``, ``frag_tile_end``,
``frag_lane_en`` and ``frag_pixel`` lie at the middle of the west edge, beside the count logic. Lanes 0 to 7 of
``frag_word`` lie above them and lanes 8 to 15 below.

The fragment inputs arrive 578 ps after the clock at the port registers. With 27 ps of uncertainty and the setup
time, about 250 ps remain for the pin buffer, the wire and the port registers' clock skew at SS. The fragment
input registers and the ``frag_ready`` register are placed within about 30 um of their pins, so the wire takes a
small share of this time.

Power grid and static IR drop
-----------------------------

The specification allows 3% static drop per rail. It is shared as 1% inside the slice and 2% at the top, since
the drops add. At the typical corner (0.7 V) that is 7 mV and 14 mV. Each macro is taken at 2 mW, an estimate
from the macro's typical-only model.

At the top, each slice loads the grid with its own full power from the sustained workload, not only with its
macros:

=====================================================================  ===============
Load (sustained aligned workload, typical corner)                      Planned power
=====================================================================  ===============
eight macros at 2 mW                                                   16 mW
7,100 flip-flops with their clock tree, about 1.5 fJ each a cycle      12 mW
merge, crossbar and bank logic                                         5 mW
one slice                                                              33 mW (47 mA)
top's own cells, clock tree and spine wires                            34 mW
block (four slices and the top)                                        166 mW (237 mA)
=====================================================================  ===============

Counting only the macros would put the block at about 98 mW and understate the top's load by 40%.

The slices route signals to M6 and carry their supply pins on M6 straps. The top runs its supply on M7 to M9
and joins the slices' M6 straps from M7. The top's supply pins are its M9 straps. The slice's grid is sized for
7 mV at 47 mA, and the top's for 14 mV at 237 mA, with each slice counted at the power of its own run.

In the slice, the rows between two bank macros are fed only where an M5 pair of the core grid crosses them, and
the core pairs stand every 5.4 um. Where a row ends at a macro farther from the nearest core pair than from a
position half a pitch off, the slice's grid script adds a pair there, eight pairs on this floorplan, so that no
rail runs more than about 2.7 um to a dead end at a macro (runs/slice_ir.rst).

A slice's current reaches the top's grid along its M6 pin straps, which are 0.288 um wide. With M7 straps every
10.8 um and M8 straps every 21.6 um, as in the spine, the first routed top dropped 5.65% on VDD, more than half
of it in those M6 runs and most of the rest on M7 and M8. Over the slices the top's M7 straps therefore stand at
2.16 um, and its M8 straps, which carry no signal, at 5.4 um over the whole die (runs/top_second_pass.rst).

Threshold voltages and routing layers
-------------------------------------

RVT serves the flip-flops and clock buffers. SLVT is kept to at most 32% of the cells. The paths that may need it
are the equality matrix, the 32 merge compares and their selects, and the four bank loops, some 6,300 cells or
26% of a slice even if all of them were swapped. At the top only the count stages may need it.

=====  ===============  ===========================  ===========================
Level  Signal layers    Supply                       Pins
=====  ===============  ===========================  ===========================
slice  M1 to M6         rails on M1, M2, straps to   signals on M5, north edge,
                        M6                           supply on M6 straps
top    M1 to M7         M7 to M9                     signals on M4, west and
                                                     east edges, supply on M9
=====  ===============  ===========================  ===========================

Clock tree
----------

The clock enters on the east edge at the spine's height. The top's tree runs along the spine to the four slice
clock pins and to its own registers, and is balanced to the slices' own insertion delay. Port budgets count
from the mean clock arrival at the port registers, so the west and east port registers must lie close to that
mean even though they are 400 um apart. Flat timing across both levels, with extracted parasitics, checks the
balance.

The tree builder serves the top's registers only. The slice pins get a feed of their own, a buffer for each pair
and one beside each pin, whose delay chain sets the pins' lead over the top's mean arrival to the slice's
insertion delay. Each clock gate or ungated leaf above a port register is then set within 20 ps of the mean, by
delay buffers ahead of an early one or by moving a late one to an earlier tree net nearby. Both are set once on
the tree's estimated wires and again on the global route's, because the routed tree came out about 90 ps slower.
On the global route the new delay buffers are read without wires, and the fourth whole build's feed ended 33 ps
late at SS once they were routed, so the pairs and the feed are set once more on the routed estimate where the
feed is off by more than half a delay buffer (runs/top_hold_guard.rst).

The builder can leave a register far from the rest of its leaf: ``drain_done`` hung 88 um from its leaf buffer
and missed the clock slew limit at TT. At the top's tree stage a register farther than 60 um from its leaf
buffer moves to the nearest register-only leaf of the ungated tree within 60 um, or else to a clone of its own
leaf buffer placed halfway between the leaf's driver and the register.

In the slice, the tree builder stands its upper levels in the register-dense north half and clusters the few
registers of the south channel, beside the bank macros, into leaves up to 92 um wide, hung on branches up to
100 um long. The slice's clock tree stage therefore splits every leaf wider than the 50 um cluster diameter at
the widest gaps between its registers. A group joins a nearby leaf with room, or gets a clone of the leaf buffer
placed at it. A leaf buffer more than 40 um from its branch driver then gets a clone of that driver of its own,
fed from the same net and placed halfway, so the number of stages stays as the builder made it. At 60 um this
took the latest register from 430 to 402 ps at SS (mean 367 ps) and the worst clock pin slew from 86 to 52 ps on
the placed slice, but the vector input registers at both ends of the spine edge still hung on branches of 12
leaves over 45 to 60 um, up to 33 ps after the mean at SS, and their hold at FF took four buffers. At 40 um they
stand at most 24 ps after the mean (runs/make_signoff.rst).

The top's pclk tree has 54 clock pins in two groups 400 um apart, the APB registers in the east region and the
APB reset and accept synchronizers in the west region. The builder drives both groups straight from its first
level, so the top's clock-tree stage gives every group of registers more than 60 um from its net's driver a leaf
buffer of its own, placed at the group (runs/top_pclk_tree.rst).

Port budgets count from the mean clock arrival, and sign-off gives the launch and the capture clock paths of
a port path no common-path credit, so the 5% derate acts on the whole latency on both sides. A fragment input
therefore loses about a tenth of the top's latency from its setup-hold window at each corner, on top of the
port register's offset from the mean:

==========================================  ===========  ===========
Fragment input window at SS                 latency 735  latency 420
==========================================  ===========  ===========
period less input delay and uncertainties   276 ps       276 ps
derate on both clock paths                  -74 ps       -42 ps
register setup and hold time, about         -35 ps       -35 ps
left for wire, port buffer and delay cells  167 ps       199 ps
==========================================  ===========  ===========

The top's latency cannot fall below the slices' insertion delay (326 ps at SS in the routed slice's view)
plus their feed. The west slice clock pins lie about 325 um from the ``clk`` pin, and a line of BUFx12f
repeaters on M5 reaches them in about 255 ps at SS, so the top's mean cannot go much below 580 ps at the clock
tree stage, or about 670 ps routed. The tree from the pin came to 637 ps at that stage. Trials of a trunk
from the pin with the tree builder below its taps (runs/top_clock_trunk.rst) reached 582 ps, but left the
capture gates late and the fragment windows worse; a trunk with four taps closed every window at the stage
and needed too many hold buffers. The budget at each of SS, TT and FF is therefore:

=====================================  ==========================================
Item                                   Budget
=====================================  ==========================================
top latency at SS, clock-tree stage    about 590 ps, at least the slice lead
west slice feed, pin to slice pin      about 255 ps
slice pin lead over the top's mean     the slice view's insertion, within 20 ps
port registers against the mean        within 20 ps (sign-off allows 44.5 ps)
other registers against the mean       within 60 ps, mended by hold repair
=====================================  ==========================================

A lower latency needs a clock entry nearer the slices or faster wire for the feed. The flow still uses the
tree builder from the pin.

Each fragment capture register whose hold at FF misses 20 ps gets delay cells at its D pin, an SLVT HB3 (about
20 to 25 ps at FF for 33 to 42 ps at SS) or, for the last 11 ps, an SLVT HB1 (about 10 to 13 and 16 to 23 ps),
while its setup at SS keeps 15 ps. The window is so shared out input by input, where hold repair alone stopped
with the fragment inputs failing. The SLVT cells replace the RVT HB2 and HB1 (about 41 ps at SS for 20 ps at
FF), because what a delay cell spends is the window between setup at SS and hold at FF, and the SLVT delay
changes least with the corner.

In the second whole build this still left 949 inputs short at FF, with a median of 15 ps of setup at SS,
and a delay cell costs about twice at SS what it gives at FF. The capture registers hang at the west end of
the tree behind trunk repeaters and a leaf whose wire delays do not scale with the corner, so they are
clocked about 12 ps before the mean at SS and about 16 ps after it at FF, and both checks lose. The window
needs a capture tree that scales with the corner as the mean does (runs/top_repair_estimate.rst).

The capture leaves all hung on one branch net of the builder's, about 55 by 50 um with 13 loads, whose wire
took about 27 ps of each leaf stage at every corner. The top's clock-tree stage therefore splits every net of
the ungated clk tree that drives a leaf buffer and spreads wider than 40 um: the group of loads nearest the
driver stays, and each other group gets a clone of the driver, fed from the driver's input net and placed
halfway between that net's driver and the group, so the number of stages stays. From the third build's
placement this took the capture registers' offset at SS less 1.9 times their offset at FF from a median of
-11.2 to -4.5 ps at the clock-tree stage, and with the SLVT delay cells the fragment inputs' hold at FF from
-25.4 to -15.1 ps at the global route, at the same setup (runs/top_branch_split.rst). In the fourth whole
build's sign-off the fragment inputs missed setup at SS by 13.9 ps (17 endpoints, own timing session) and
hold at FF by 16.7 ps (167 endpoints), against -36.6 and -24.7 ps (1,064) in the third, so the window is not
yet closed (runs/make_signoff.rst).

Sizing
======

BANKS is fixed at 4 banks per slice. With 2 banks per slice there would be 8 global banks, so an aligned 4 x 4
block would hit each bank twice and take n = 2. Aligned vectors would then be taken at 0.5 per cycle, which
fails the locked throughput goal of 1.0 aligned vector per cycle. A difference between the planned and the
synthesized size therefore corrects the estimate and the outline, not BANKS.

The slice is planned at about 24,000 cells. The top's own logic was first estimated at 12,000 cells, but its
register list gives about 17,000, which is now the planned size:

========================================================  ===========
Top registers                                             Flip-flops
========================================================  ===========
capture register                                          1,202
count register and its partial results (bank hits)        1,480
west and east spine stations                              2,414
drain return stations                                     512
drain FIFO (8 x 512) and output register                  4,610
drain command stations, flush sequencer, resets           about 80
counters, snapshot and APB registers                      about 250
total                                                     about 10,550
========================================================  ===========

The FIFO read multiplexers, the count logic, the capture and count multiplexers, clock gates, APB decode and the
counters add about 6,400 cells, so the top comes to about 17,000 cells without spine repeaters.

The first synthesis corrected both sizes (run record *First synthesis of both levels*):

====================  =======  =====================  ==================================
Level                 Planned  First synthesis        Placed outline
====================  =======  =====================  ==================================
slice                 24,000   44,208 (7,187 flops)   187 x 95 um at 48% (planned 156 x 78)
top's own logic       17,000   30,007 (10,539 flops)  die 462.7 x 244.1 um (planned 400 x 205)
====================  =======  =====================  ==================================

The register counts match the tables above. The difference is logic the estimate left out. ASAP7's only scan flop
(SDFH) has a QN output alone, so every register that passes data on unchanged needs an inverter, about a sixth of
each count. The merge tree's 4-way and 8-way 64-bit selects and the crossbar's four 16-way selects add about
11,000 cells to the slice. Both counts lie within the locked cell limits (1.5 times 48,000 and 24,000). The outline
keeps the 2:1 ratio and the 48% slice utilization, and the top grows with the slices.


Flow
====

Build schedule
--------------

``make signoff`` builds both levels from the RTL and signs them off in one run, with three make jobs at once.
Each OpenROAD session is pinned to a thread count, which the stage's content stamp includes, so that a stage
repeats exactly. The slice has so far; the top's placement stage gave a legalized HPWL 1.4 um apart in the
second and third whole builds from floorplans with the same cells, nets and locations, for a cause not found:

==============================================  =======  =====================================================
Stages                                          Threads  Runs beside
==============================================  =======  =====================================================
slice synthesis to placement, placed views      8        the top's synthesis
slice clock tree and its timing models          6        the top's floorplan and placement (8 threads)
slice routing, repair, final stage and views    6        the top's clock tree and routing (8 threads)
slice sign-off                                  6        the top's post-route repair (8 threads)
top sign-off, then flat timing and the checks   12       nothing
==============================================  =======  =====================================================

The top is floorplanned and placed on the placed slice's abstract and slow model. Its clock tree, global route
and detailed route take the slice's slow and fast timing models from the slice's clock tree stage, on
placement parasitics, because the top's tree is balanced to the slice's insertion delay, which a placed slice
does not have. The top's post-route repair and every stage after it read the routed slice's models, so the
repair mends what the routed slice changed. The slice's outline, pins and blockages (M1 to M6 over the whole
block) are frozen, and the top's repair starts only when the routed slice's abstract is the same, so no stage
runs twice. The detailed router peaks near 12 GB, so the two back ends fit in memory side by side. Each
session's wall time and peak memory are in its ``.time`` file under the build's logs, and
``scripts/stage_times.py`` collects them.

Repair on routed data
---------------------

Each level's routed database is repaired once more on its own extraction; the slice runs two such rounds and
routes the changes incrementally. A net that a round changes has no extraction until it is routed, so it must
be estimated from its placement. The resizer does that only when its own parasitics source is set, and
``read_spef`` does not set it (EST-0027). The top's round therefore estimates every net from placement first
and reads the extraction over the estimate, so only the changed nets keep it. Without this step a repair
buffer of the second whole build drove a 165 um reset wire that the repair timed with no wire at all, at
-10.8 ps, and sign-off read -166.0 ps (runs/top_repair_estimate.rst). With the estimate on, buffer removal
in the setup repair stopped the incremental global route with GRT-0703, so the top's setup repair skips it.

The slice's rounds run without the estimate, and its signed-off layout comes from them. Their changed nets
were timed without wire, except the split clock nets, which are estimated one by one with the signal wire
scaled by 1.5 in resistance and 1.15 in capacitance (the slice's changed nets had 60 to 71% of their routed
RC in the estimate). Turning the estimate on for the slice is left to its next rebuild.

Each round on the slice first mends two clock faults that the tree builder leaves and that only routed data
shows:

- A clock pin over the slew limit whose leaf buffer already receives a slow edge hangs on a long branch. The
  branch gets a repeater beside the slow leaf buffers, which then drive from it alone, so that the long wire
  ends on the repeater's input. Sign-off holds clock pins to 60 ps at TT, and the rounds run at SS and FF, so
  they mend pins above 64 ps at SS (the slice's worst pin read 73.7 ps at SS for 65.9 ps at TT in sign-off)
  and take a leaf buffer input above 85 ps as the mark of a long branch.
- A leaf whose registers miss setup at their D pins while every path that they launch has
  100 ps to spare gets a BUFx4 between its buffer and its registers (about 20 to 30 ps at SS), and the hold
  repair of the same round takes up what this costs. Leaves of port registers are left alone, because the
  port skew limit holds them near the mean. The bank request words behind the crossbar's request clock gate,
  clocked up to 69 ps before their launch registers, are the case in point.

After its hold repair, a round on the slice gives an HB1 (about 12 ps at FF and 23 ps at SS) to each endpoint
that the repair left below zero (RSZ-0064), where its setup at SS has 30 ps to spare.

The top's round takes only the clock slew step, at the slice's thresholds. A leaf whose own buffer has a
fast edge but whose net reaches registers far away gets a repeater for the loads near its farthest slow load,
unless they are port registers, which the port skew limit holds near the mean. Such a repeater on the top's
long pclk wire once clocked a register 86 ps later at FF, because the long wire then ended on the repeater's
input, and cost its scan hop 79 ps of hold while the repair still timed new nets without wire
(runs/top_fourth_pass.rst). On the second whole build's routed top every such far group was port registers,
so the step placed none. Far port registers therefore move instead to an ungated leaf within 40 um whose
registers arrive nearest the mean at SS, which took the top's clock pins over 60 ps at TT from 12 to 1 in a
trial on the third build's routed top (runs/top_repair_estimate.rst).

The top's hold repairs (tree stage, global route, post-route repair) keep their buffers off the nets from
``flush_ready`` to the flush_data registers' data pins, which are set dont_touch while the repair runs. The
resizer buffers the first driver on a failing path whose loads' best setup slack covers the buffer and checks
only the design's worst slack afterwards, so in the fourth whole build three buffers (113 ps at SS) went on
nodes that the late ``flush_ready`` shares with the FIFO words, whose hold they were for, and that path missed
setup by 49.7 ps. Guarded, the repair delays the FIFO words on their own nets. The guard ends at the named
registers: over the whole cone of ``flush_ready`` it also kept the buffers off the event counters' enables, and
they went ahead of the counters' carry chains instead (runs/top_hold_guard.rst). The design step of the top's
round keeps 20% below the slew limit. The full route after it lengthened some unchanged nets by up to half,
but a 35% margin made the design step buffer 1,141 nets, and the incremental global route of the 7,161
changed nets did not end within an hour (runs/make_signoff.rst, fifth build), so the pins over the limit
after the full route stay open.

A repair's incremental route can stop on a pin without an access point (DRT-1231) of an unchanged cell.
On the slice, the net at that pin then loses its wires and the route runs again, three times at most. Each
attempt can find new pins, so after the third every signal net is routed again on the guides that the
database keeps. Each of the top's incremental routes that ran to its end so stopped, five in the two whole
builds, so the top routes every signal net again at once.

The top's round is followed by a hold ECO on its routed database. The round's hold step stalls on the east
return station's registers, which the slices' drain data reaches through a few cells and which are clocked
about 120 ps after the slices' drain registers at FF, and flat timing reads those paths about 15 ps worse
than the slice's models do. The ECO gives each endpoint whose worst hold path at FF starts in a slice and
keeps less than 20 ps, or starts in the top and misses, SLVT delay cells at its D pin (HB1, or HB3 for more
than 11 ps) while its setup at SS keeps 30 ps beyond the cell. Only those cells are legalized, and every
signal net is routed again. Endpoints fed from input ports are left out, because in the full input station
such a cell was legalized 35 um from its pin (runs/top_hold_eco.rst).

Each level's final database then gets a threshold trim. A cell's three flavours share footprint and pins, so
a swap changes no wire: a setup miss at SS takes its path's cells to a faster flavour and a hold miss at FF to a
slower one, and a swap stays only where its endpoint gains and the other check through the cell keeps its
margin (3 ps of setup, 2 ps of hold).

The top's input station is fenced into the west region. The resizer legalizes its own new cells, which join
no group, so the top's flow lifts the region while the resizer runs and sets it again afterwards, with every
cell then inside it in its group.


ECO
===

After sign-off the compare rule changes to the word rule (see *Compare rule*), as an ECO on the routed slice
with its outline, pins and pin order kept. It widens the 32 merge-tree compares and the four bank-loop compares
of each slice from 32 to 64 bits, planned at about 2,300 to 3,500 cells. We leave room for it from the first
floorplan:

- local density near the merge tree and the bank groups stays below about 55%,
- the merge stages and the bank loop keep at least 60 ps of setup slack at the frozen sign-off, held by their
  own path groups in the flow.

The reassembled top is signed off at the same limits.

Change
------

Every compare of the slice is an instance of ``wvac_word_compare``, in the merge levels and in the bank loop.
The ECO widens it from bits 63:32 to bits 63:0, which adds one level to its compare tree. The merge selects,
the forward register and the write enables act on the compare result alone and stay as they are, and so does
the top's own logic.

The bench's own reference compares the whole word too. It reads the model cases from the folder that
``+cases=`` names, ``tests/cases`` by default, so the ECO's runs can take the word-rule cases.

Sources
-------

The frozen sources stay as they are, and ``make`` still builds the frozen design. The ECO is held as patches
in ``eco/``, which ``make eco-source`` applies in name order, with no fuzz, to a copy of ``rtl/``, ``tb/``,
``model/``, ``tests/`` and ``designs/`` in ``build/eco/src``. A patch that does not apply stops the target.
The ECO's test vectors are then written into the copy from the same generator with the word rule
(``python3 model/make_cases.py --rule word``). The copy is made again whenever the content of a source or a
patch changes.

The patches named ``1_`` carry the rule: the compare width (``1_rtl.patch``), the bench's reference and its
case folder (``1_tb.patch``), and the model's check of its case files, which expects the word rule in the copy
(``1_model.patch``). Tests of the new rule follow in later patches. Their run ``+test=ties`` stands as a
second bench in the ECO's configurations, because the design's bench already holds twelve runs, the most it
may have. It counts in the bench and mutant checks but not at a release, so it must join the design's own list
before the ECO is released.

The ECO's designs (``designs/wvac_slice_eco.json``, ``designs/wvac_eco.json``) and sign-off configurations
(``signoff/wvac_slice_eco.toml``, ``signoff/wvac_eco.toml``) name the copy and include each level's locked
limits. Their layout entries name ``build/eco/wvac_slice`` and ``build/eco/wvac``, which the ECO's layout
fills.

Size
----

Yosys alone on both RTL versions (``make eco-synth``) gives the patched slice 53,078 cells against the frozen
slice's 44,794, that is 8,284 more and 739 um2 (13%) more cell area. This is over twice the planned 2,300 to
3,500 cells (run record *Compare-rule ECO on the RTL*):

- 256 flip-flops come back in the forward registers. The bank writes the request word and never the stored
  word, so in the frozen design the low 32 bits of the forwarded word fed only the compare, which ignored
  them, and synthesis removed them with their selects.
- Most of the rest is the compares themselves, about 6 to 7 cells for each added bit of each of the 36
  compares, where we planned 2 to 3.

The count stays within the locked limit of 1.5 times 48,000 cells. If the routed cell area grows in the same ratio,
the slice's cells and macros fill about 57% of its 187.1 x 95.0 um outline against about 51% now, which is
above the 55% local density planned near the merge tree and the bank groups. The ECO's placement will show
whether it still fits.


Verification
============

The reference model and its case files come before the RTL. ``python3 model/make_cases.py`` writes the cases in
``tests/cases/`` from fixed seeds, and ``python3 model/test_model.py`` checks the model against worked examples
and checks that the committed cases match the generator.

=====================  ================================================================================
Case                   Content
=====================  ================================================================================
``random_conflicts``   about 600 vectors over 3 tiles, random enables, pixels from small sets, n from
                       1 to 16, depth ties with different IDs, equal words
``same_pixel``         back-to-back vectors and lanes on one pixel at lower, equal and higher depths,
                       across markers
``markers``            empty markers, markers with lanes, a marker followed at once by vectors on its
                       pixels, a bank idle for a tile and then hit at its last word, vectors after the
                       last marker
``aligned``            two tiles of 256 tile-aligned 4 x 4 vectors, n = 1 each
=====================  ================================================================================

The self-checking testbench is written from the interface document. Its runs are named by their plusargs:

============================  ===================================================================
Run                           Checks
============================  ===================================================================
``+test=workload``            sustained aligned vectors, aligned vectors and drain beats per cycle,
                              activity for power
``+test=random_conflicts``    random vectors, enables and ``flush_ready``, every drained tile
``+test=model_cases``         the four cases above, cycle counts, beats and counters
``+test=marker_parity``       a marker followed at once by vectors on its pixels
``+test=forward_idle``        one pixel across a marker, a bank idle for a tile
``+test=backpressure``        ``flush_ready`` low for long and short spells
``+test=core_reset_traffic``  a core reset alone in mid-traffic, then a core reset that the synchronizer
                              holds for one edge, swept from 4 edges before to 6 after the transfer of
                              the first marker after a clear: no tile drains and the counters count
                              nothing from before it
``+test=core_reset_drain``    a core reset alone in mid-drain
``+test=apb_reset``           an APB reset alone in mid-traffic and during a counter read
``+test=first_cycle``         an access in the first cycle after each reset
``+test=registers``           every register, bit, error response and counter
``+test=short_tiles``         64-vector tiles, the marker's wait and ``DRAIN_WAITS``
============================  ===================================================================
