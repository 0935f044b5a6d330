=====================
Wryneck-VAC interface
=====================

The block takes fragment vectors on its west edge and drains finished tiles, with the APB registers, on its east
edge. This document specifies what is seen at the top ports, the APB registers and the slice ports. The
function behind the ports, that is the compare rule, the pixel mapping and the cycle count n of a vector, is
given in the plan under *Compare rule*, *Pixel mapping* and *Cycle count*, and the reference model
(``model/wvac_model.py``) computes it. The frozen design compares depth alone, and the ECO replaces this with
the word rule, which compares the whole word. Where the two differ at the ports, both are given below.

A clock cycle below is a cycle of ``clk`` unless it says ``pclk``. A transfer happens at a rising edge of its
clock.


Top ports
=========

Budgets are the external delay of the port for ``func``, counted from the mean clock arrival at the port
registers. Each is a maximum, the minimum being 0. The driver of every input is a ``BUFx4_ASAP7_75t_R`` and
every output drives 5 fF.

==================  =====  ===  =========  ====  ===============================
Port                Width  Dir  Clock      Edge  Budget
==================  =====  ===  =========  ====  ===============================
``clk``             1      in              east  0.889 ns period
``pclk``            1      in              east  10 ns period
``rst_n``           1      in   async      east  synchronized inside
``presetn``         1      in   async      east  synchronized inside
``frag_valid``      1      in   clk        west  578 ps
``frag_ready``      1      out  clk        west  578 ps
``frag_lane_en``    16     in   clk        west  578 ps
``frag_word``       1024   in   clk        west  578 ps
``frag_pixel``      160    in   clk        west  578 ps
``frag_tile_end``   1      in   clk        west  578 ps
``flush_valid``     1      out  clk        east  400 ps
``flush_ready``     1      in   clk        east  400 ps
``flush_data``      512    out  clk        east  400 ps
``flush_last``      1      out  clk        east  400 ps
``apb_psel``        1      in   pclk       east  5 ns
``apb_penable``     1      in   pclk       east  5 ns
``apb_pwrite``      1      in   pclk       east  5 ns
``apb_paddr``       12     in   pclk       east  5 ns
``apb_pwdata``      32     in   pclk       east  5 ns
``apb_prdata``      32     out  pclk       east  5 ns
``apb_pready``      1      out  pclk       east  5 ns
``apb_pslverr``     1      out  pclk       east  5 ns
``scan_en``         1      in   static     east  50% of the period
``scan_mode``       1      in   static     east  50% of the period
``scan_in``         17     in   see below  east  50% of the period, 5 ns in shift
``scan_out``        17     out  see below  east  50% of the period, 5 ns in shift
==================  =====  ===  =========  ====  ===============================

Lane i of the fragment bus uses ``frag_word[64i+63:64i]``, ``frag_pixel[10i+9:10i]`` and ``frag_lane_en[i]``.
Scan chains 0 to 15 shift on ``clk`` and chain 16 on ``pclk``. ``scan_en`` and ``scan_mode`` are 0 in ``func``
and 1 in ``shift``, in which both clocks run at 10 ns. The chains are stitched by the flow, so in the RTL
``scan_out`` reads 0.


Fragment input
==============

A vector is taken at a rising ``clk`` edge at which ``frag_valid`` and ``frag_ready`` are both high. The design
samples the other fragment inputs only at such an edge, so it places no rule on the source in other cycles.
A vector with ``frag_tile_end`` set is a marker, the last vector of its tile, and may have no lane enabled.
Enabled lanes may carry any pixel and any word. Disabled lanes are ignored.

``frag_ready`` is a register output. It is low while the core domain is in reset and during the clear after it,
while ``CTRL.ACCEPT`` is 0, and while the capture and count registers are full and cannot move. Because it is a
register, it may stay low for one cycle after the registers can move again, which happens in the cycle in which a
marker issues whose previous drain had not ended in the cycle before. Vectors taken before ``frag_ready`` falls
are not lost, except by a core reset.

With ``frag_valid`` held high, ``CTRL.ACCEPT`` at 1 and no marker waiting, the port takes vectors as fast as
they issue. Starting from an empty pipeline, the first three vectors are taken in consecutive cycles. From then
on the transfer of vector k + 1 comes n(k - 2) cycles after the transfer of vector k, where n(k - 2) is the
cycle count of vector k - 2, because the two vectors in between wait in the capture and count registers.
Tile-aligned 4 x 4 vectors, which have n = 1, are therefore taken in every cycle.


Flush output
============

A beat transfers at a rising ``clk`` edge at which ``flush_valid`` and ``flush_ready`` are both high. Once
``flush_valid`` is high it stays high, with ``flush_data`` and ``flush_last`` unchanged, until the beat transfers.
Only a core reset can end an offered beat.

Each drained tile is 128 beats, in the order k = 0 to 127. Beat k holds row y = ``k[6:2]`` and columns
x = 8 * ``k[1:0]`` + j for j = 0 to 7, with pixel j in ``flush_data[64j+63:64j]``. ``flush_last`` is high on
beat 127 and low on every other beat. A pixel holds the result of the compare rule over all vectors of its tile
(the marker included), and a pixel that no enabled lane hit drains as all ones. Under the frozen rule, a pixel
hit only at depth ``32'hFFFF_FFFF`` drains as all ones as well. Under the word rule it drains with the smallest
word that hit it. Tiles drain in the order of their markers. The tile after the last marker stays in the
block until another marker ends it.

With ``flush_ready`` held high, the 128 beats of a tile transfer in 128 consecutive cycles. When
``flush_ready`` is low, no beat is dropped or reordered, and the drain resumes at the same beat.

The drain of a tile reads and clears the buffer of its marker, and has ended once it has cleared the last
word, which can be before its last beats have transferred. With ``flush_ready`` held high, the tile's last beat
transfers at most 149 + n cycles after the marker issues, where n is the marker's cycle count. A marker is not
issued while the previous tile's drain has not ended. It then waits in the count register, and each cycle of
this wait counts in ``DRAIN_WAITS``. Let L be the sum of the cycle counts of the vectors after the previous
marker, up to and not including this marker. When the previous drain ran with ``flush_ready`` held high, this
marker waits at most 150 - L cycles, so tiles with L of 150 or more do not wait. A marker taken while no drain
runs does not wait.


APB
===

The APB3 slave runs on ``pclk``. An access is a setup phase (``apb_psel`` high, ``apb_penable`` low) followed by
an access phase (both high), which ends at the rising ``pclk`` edge at which ``apb_pready`` is high.
``apb_prdata`` and ``apb_pslverr`` are valid in that cycle. The full 12-bit offset is decoded. In the access
phase of a write, and of any access that ends with ``apb_pslverr``, ``apb_prdata`` is 0.

- ID, CTRL and STATUS complete in the first cycle of the access phase, with no wait state.
- A counter read requests a snapshot from the core domain with a four-phase handshake and holds ``apb_pready``
  low until the snapshot returns. Every counter read, the second of two in a row included, completes within
  16 ``pclk`` cycles while ``clk`` runs, counted from the restart of ``clk`` if it was stopped. The value lies
  between the counter's values at the edge that starts the access phase and at the edge that completes it.
- A write to a read-only register (ID, STATUS or a counter) is ignored and ends with ``apb_pslverr``, with no
  wait state.
- An access to an offset that is not in the table below (0x00C and 0x001, for example) ends with
  ``apb_pslverr`` with no wait state. A read returns 0 and a write is ignored.
- A counter read while the core domain is in reset returns 0 with ``apb_pslverr``.
- Every other access ends with ``apb_pslverr`` low.

Registers
---------

======  ===========  ======  ============  ==================================================
Offset  Name         Access  Reset         Contents
======  ===========  ======  ============  ==================================================
0x000   ID           RO      0x57564143    block identifier
0x004   CTRL         RW      0x00000001    control, below
0x008   STATUS       RO      see below     core status, below
0x010   VECTORS      RO      0             vectors taken, markers included
0x014   BUBBLES      RO      0             sum of n - 1 over the vectors issued
0x018   TILES        RO      0             tiles fully drained
0x01C   DRAIN_WAITS  RO      0             cycles in which a marker waited for a drain
======  ===========  ======  ============  ==================================================

=========  ====  ===========  ======  ===============================================================
Register   Bit   Name         Reset   Meaning
=========  ====  ===========  ======  ===============================================================
CTRL       0     ACCEPT       1       1 lets ``frag_ready`` rise. 0 holds it low, and vectors already
                                      taken still issue and drain.
CTRL       31:1               0       read 0, writes ignored
STATUS     0     READY                1 once the clear after the last core reset has ended
STATUS     1     ACTIVE               parity of the buffer that the next issued vector writes, 0 after
                                      a core reset, toggled by each marker's issue
STATUS     2     FLUSH_BUSY           1 from a marker's issue until the last beat of its tile transfers
STATUS     3     CORE_RESET           1 while the core domain is in reset
STATUS     31:4               0       read 0
=========  ====  ===========  ======  ===============================================================

The STATUS bits are synchronized into ``pclk`` and may lag the core domain by up to 4 ``pclk`` cycles. They
follow the core domain, not ``presetn``. The counters and the STATUS bits follow the events that change them
within three ``clk`` edges, so while ``clk`` is stopped they can show the state of three edges before the stop.
A write of CTRL can act from the ``pclk`` edge that starts its access phase. Its change of ``CTRL.ACCEPT``
reaches ``frag_ready`` within 8 ``clk`` cycles after the ``pclk`` edge that completes the write, and the return
of ACCEPT to 1 at an APB reset does so within 8 ``clk`` cycles after the reset acts.

Counters
--------

The counters count in the ``clk`` domain. They are 32 bits wide, wrap, and are cleared by a core reset only.

- VECTORS adds 1 for each vector taken at the fragment port, markers included.
- BUBBLES adds n - 1 for each vector that issues. Once every vector taken has issued, it equals the sum of
  n - 1 over them (``Result.bubbles`` in the model).
- TILES adds 1 for each transfer of a beat with ``flush_last`` set.
- DRAIN_WAITS adds 1 for each cycle in which a marker in the count register could issue, the previous
  vector's n cycles having passed, but the previous tile's drain has not ended. With ``frag_valid`` held high,
  ``CTRL.ACCEPT`` at 1 and every vector of n = 1, this count differs from the number of cycles in which
  ``frag_ready`` is low by at most two for each marker.


Resets
======

``rst_n`` and ``presetn`` are active low and asynchronous at the pins, and either may change at any time, but
each must stay low for longer than one cycle of its clock, or the reset may be missed. Each passes a two-stage
synchronizer, so the logic of a domain enters reset within four edges of its clock after the pin falls and leaves
it within four edges after the pin rises. Both pins low together is the power-up reset. In ``scan_mode`` the
pins reach the logic directly.

Core reset alone
----------------

- Within 4 cycles after ``rst_n`` falls, ``frag_ready`` and ``flush_valid`` are low. They stay low while
  ``rst_n`` is low and during the clear that follows.
- The tile in progress, the vectors taken and not yet written, and any drain in progress are lost. No further
  beat of them transfers once ``flush_valid`` has fallen. Beats that transferred before are correct beats of
  their tile in order.
- Both buffers are cleared, the active parity returns to 0 and the counters to 0.
- With ``CTRL.ACCEPT`` at 1, ``frag_ready`` rises when the clear has ended, within 96 cycles after ``rst_n``
  rises (planned 75). ``STATUS.READY`` then reads 1.
- APB accesses still complete. ID, CTRL and STATUS read normally, ``STATUS.CORE_RESET`` reads 1 and
  ``STATUS.READY`` 0, and a counter read returns 0 with ``apb_pslverr``. ``CTRL`` keeps its value.

APB reset alone
---------------

- Within 4 ``pclk`` cycles after ``presetn`` falls, the APB registers return to their reset values, so
  ``CTRL.ACCEPT`` reads 1 and traffic goes on. ``apb_pready`` stays low while the APB logic is in reset.
- An access in progress when ``presetn`` falls either completes before the reset acts or is abandoned. The APB
  master takes ``presetn`` as well and holds ``apb_psel`` low from the fourth ``pclk`` edge after ``presetn``
  falls until ``presetn`` rises. A
  counter handshake cut short by the reset ends cleanly, and the next counter read completes normally.
- The core domain goes on unchanged. The counters keep counting and are not cleared.


Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests
     - Outcome
   * - Several enabled lanes of one vector on one pixel
     - They act in lane order. Under the frozen rule, among lanes of equal smallest depth the lowest lane
       wins, and it replaces the stored word only when its depth is strictly smaller. Under the word rule,
       among lanes of equal smallest depth the lowest primitive ID wins whatever its lane, and it replaces
       the stored word only when its word is strictly smaller.
   * - Vectors on one pixel in consecutive cycles, or any distance apart
     - They act in the order taken. Each sees the result of all earlier ones, with no bubble. On a depth tie
       the stored word stays under the frozen rule, and the lower primitive ID wins under the word rule,
       in consecutive cycles as well as further apart.
   * - Equal words on one pixel, in one vector or in several
     - The pixel holds that word under both rules. A vector whose word equals the stored one leaves it
       unchanged.
   * - Lanes of one vector on different pixels of one bank
     - They take n cycles. The order among them is free, since they write different words.
   * - A marker's lanes, and the vector taken just after the marker
     - The marker's lanes belong to the ending tile. The next vector, even in the next cycle, belongs to the
       new tile and does not show in the ending tile's beats.
   * - A marker while the previous tile still drains
     - The marker waits until that drain has ended. ``frag_ready`` falls once the capture and count registers
       are full. Nothing is lost or reordered, and each cycle of the wait counts in ``DRAIN_WAITS``.
   * - Vectors of a new tile while the previous tile drains
     - They write the other buffer and do not change the drained beats.
   * - ``flush_ready`` low during a drain
     - The beat offered holds, and later beats wait. The next marker waits longer.
   * - ``CTRL.ACCEPT`` written to 0 while vectors stream
     - Vectors taken before ``frag_ready`` falls are written and drained normally. Which vector is the last
       taken is free within the bound given under *Registers*. A marker already taken still issues when its
       wait ends.
   * - A counter read while the counter changes
     - The value lies between the counter's values at the start and at the end of the access phase.
   * - Two counter reads in a row
     - The second may take more wait states while the first handshake returns to idle, and then completes
       normally.
   * - A counter read that starts or ends while ``rst_n`` changes
     - Either outcome is allowed, a snapshot or 0 with ``apb_pslverr``. The access completes within
       16 ``pclk`` cycles.
   * - STATUS read while the core state changes
     - The bits may show the old state for up to 4 ``pclk`` cycles.
   * - The first vector after ``frag_ready`` rises after a core reset
     - It is taken, lands after the clear, and shows in the first tile drained after the reset. This holds
       for every pixel, the last word of every bank included.
   * - The first APB access after ``presetn`` rises, its setup phase in the next ``pclk`` cycle
     - It is extended by wait states while the APB logic is still in reset, and by at most one more, and
       then completes normally with the reset values.
   * - A core reset during an APB access to ID, CTRL or STATUS
     - The access completes normally.
   * - An APB reset during a drain or during traffic
     - No effect on the fragment or flush ports, except that ``CTRL.ACCEPT`` returns to 1.


Slice ports
===========

``wvac_slice`` is hardened once and placed four times. Its ports all lie on its north edge, which faces the
spine. No parameter is overridden at the top, and ``slice_id`` is tied to the instance number (``u_slice0`` to
``u_slice3``).

*Cycle c* is the cycle in which a value is stable at the slice pins, launched by a top register at edge c.
Every slice input is captured by a slice register at edge c + 1, and every slice output comes straight from a
slice register. An input arrives at most 622 ps after the slice's mean clock arrival, and an output leaves the
slice within 267 ps, so the top has 622 ps for each spine path. This one budget serves all four instances,
because the north slices are mirror images of the south ones with the same pin order.

=================  =====  ===  ==========================================================================
Port               Width  Dir  Function
=================  =====  ===  ==========================================================================
``clk``            1      in   core clock
``rst_n``          1      in   synchronous reset from the top, registered again inside
``slice_id``       2      in   tied to 0 to 3, selects lanes with ``x[1:0]`` equal to it
``vec_valid``      1      in   high for one cycle per vector
``vec_lane_en``    16     in   lane enables
``vec_word``       1024   in   lane i in bits 64i+63:64i
``vec_pixel``      160    in   lane i in bits 10i+9:10i
``vec_tile_end``   1      in   the vector is a marker
``vec_cycles``     5      in   the vector's n, 1 to 16
``drain_valid``    1      in   drain command for one beat
``drain_beat``     7      in   beat number k
``drain_data``     128    out  pixel j = ``slice_id`` in bits 63:0, j = ``slice_id`` + 4 in bits 127:64
``scan_en``        1      in   scan shift enable and clock-gate test enable
``scan_mode``      1      in   bypasses the reset register
``scan_in``        4      in   chain inputs
``scan_out``       4      out  chain outputs, 0 in the RTL
=================  =====  ===  ==========================================================================

Vectors
-------

``vec_valid`` is high for one cycle per vector. After a vector with ``vec_cycles`` = n, the next ``vec_valid``
comes n or more cycles later. The slice stages of a vector whose input register loads at edge s are given in
the plan under *Pipeline*. Its last bank write is at edge s + 7 + n - 1. A bank never reads and writes one word
at the same edge.

Parity
------

The slice keeps its own parity register, reset to 0. A vector uses the current parity for all its lanes, and a
vector with ``vec_tile_end`` set toggles the parity after itself.

Drain
-----

A drain command is ``drain_valid`` in cycle c with ``drain_beat`` = k. Commands may come in every cycle. The
slice reads the words of pixels j = ``slice_id`` and j = ``slice_id`` + 4 of beat k (row ``k[6:2]``, columns
8 * ``k[1:0]`` + j) from the idle buffer, whose parity is opposite to the slice's current parity, at edge c + 2.
The two words lie in different banks at word address ``{k[6:4], k[1:0], x[2]}``. The slice loads
``drain_data`` at edge c + 3, so the data is on the pins in cycle c + 3, and writes all ones to both words at
the same edge. The top captures the data at edge c + 4.

The top sends no drain command for a buffer before the last write of its marker, and no marker until the drain
of the previous tile has ended.

Clear after reset
-----------------

The slice registers ``rst_n`` once more (in ``scan_mode`` it takes ``rst_n`` directly). While its local reset
is active and for 64 cycles after, it writes all ones to words 0 to 63 of all eight macros, one word per cycle
in parallel. The top sends no vector and no drain command during this clear.
