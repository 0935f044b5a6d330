Top RTL mend and the seventh build
==================================

Three faults of the top's own RTL were found at its ports and registers. The slice was not changed.

Faults
------

- ``STATUS.FLUSH_BUSY`` read 0 for one cycle when a marker issued at edge I while the previous tile's last
  beat was still in the output register. That beat transferred at I + 1, the marker reached the flush
  engine at I + 2, and the engine's busy register, which loaded ``waiting | sending | holding``, was 0
  from I + 2 to I + 3. A STATUS read sampling that cycle returned 0x1 or 0x3. The flag also rose three
  edges after every marker's issue instead of at it.
- In a core reset the counters' ``acknowledge`` (``request_sync & rst_n``) fell while the request was
  still high, so ``capture = request_sync & ~acknowledge`` opened the snapshot gate again and the snapshot
  reloaded at every edge of the reset, while the ``pclk`` side could still take it on the old
  acknowledge in its synchronizer.
- ``frag_ready`` and ``apb_pready`` took their reset at the same edge as the logic behind them, so a
  fragment vector or an APB access could complete at the edge at which that logic entered reset. The
  vector was not captured (``take_pins = frag_ready & rst_n``).

Mend (commit ``a0afec5``)
-------------------------

- The input station keeps the ``STATUS.FLUSH_BUSY`` register. It is set by a marker's issue, held by a
  three-stage marker trip for the edges until the flush engine's busy flag, now a plain input, reaches it,
  and then follows that flag. The flag covers a marker from its issue and falls two edges after the last
  beat (one edge before).
- The acknowledge follows the synchronized request with no reset, so the snapshot gate stays shut while
  the request is high.
- ``station_rst_n`` and ``apb_logic_rst_n``, one register each after the core and APB synchronizers in
  ``wvac.v``, reset the input station and the APB logic one edge after the synchronizer output, which
  ``frag_ready`` and ``apb_pready`` take directly (``ready_rst_n``). The station's clear wait keeps 11
  cycles of margin (was 10), and the logic still enters reset within four edges of the pin.

Tests
-----

Both were written from the interface document and run on the RTL before and after the mend.

- The bench checks every STATUS read against the port history: a read with FLUSH_BUSY at 0 fails when,
  at every core time that it may show (4 ``pclk`` cycles and 3 ``clk`` edges before the completing edge),
  a drain was under way or ACTIVE's parity shows a marker beyond the tiles whose last beat had
  transferred. ``short_tiles`` runs 401 more tiles of a bare marker and two vectors of n = 2 to 4 with
  ``flush_ready`` high in 50 to 90% of cycles, and a STATUS read 2 to 12 cycles after each last beat.
  Before the mend it failed on 10 of the 401 reads::

      BENCH FAIL at 5183.300 ns: STATUS read 0x00000003: FLUSH_BUSY 0, yet a drain or a pending marker covers 5140.633 to 5183.300 ns

  After it, all 12 runs pass in 3.7 s together (1.8 s before the new tiles).
- ``make reset-edges`` (``tests/reset_edges_tb.sv``, Verilator, in CI and ``make signoff``) probes the
  station's and the APB logic's reset and the snapshot handshake. It cuts aligned traffic by ``rst_n``
  at 100 phases, back-to-back APB reads by ``presetn`` at 100 phases, and a VECTORS read of 300 vectors
  by ``rst_n`` falling at 801 points 0.1 ns apart across the handshake::

      before: reset_edges FAIL: 100 fragment transfers in reset, 50 APB transfers in reset, 192 snapshot changes while held
      after:  reset_edges PASS: 100 core cuts, 100 APB cuts, 801 counter reads cut

The crossing waiver for ``counter_snapshot`` to ``apb_prdata`` was restated for the acknowledge that now
follows the request in a core reset. CI passed at commit ``4ee534b`` (11 steps, the reset-edges step in 64 s).

Weaknesses of the checks:

- The STATUS check judges only reads with FLUSH_BUSY at 0, assumes that ACTIVE and FLUSH_BUSY of one read
  show one core time (they pass one synchronizer register together), and is statistical (10 of 401 reads
  with the fixed seed).
- Once the new tiles have run, ``short_tiles`` no longer compares DRAIN_WAITS, since each marker follows a
  vector of n > 1.
- The port check of a counter read cut by a core reset also takes 0 without ``apb_pslverr`` once the
  reset has cleared the counter, which the interface allows as a snapshot. In zero-delay simulation a torn
  word cannot show, so only the snapshot probe finds the reload.
- Only the fall of ``rst_n`` is swept across a counter read. The APB master restarts at a fixed phase
  after each reset, so only 50 of the 100 ``presetn`` cuts meet an access phase.

Seventh build, from an empty folder
-----------------------------------

The machine was new, so every build folder was empty. The stages ran as ``make`` targets of their own,
beside each other, and not as one ``make signoff``:

- The slice (``make wvac_slice-final``, 2 hours 25 minutes at 6 threads) and the re-placed ECO slice
  (``make eco-slice-replace``, 2 hours 51 minutes at 6 threads) started at commit ``8743d37``. Neither reads
  the top's RTL: the slice's netlist came out byte for byte the same at the later commits, so no later stage
  of theirs ran again. Both repeated the earlier builds to the picosecond.
- The top ran from commit ``a0afec5`` on (``make wvac-place``, then ``make wvac-route`` and ``make wvac-gds``),
  and stopped three times in its global-route stage, each stop mended in the flow before the next start:

  ==================================  =============================================  ===========================
  Stop                                Cause                                          Mend (commit)
  ==================================  =============================================  ===========================
  ``EST-0104`` in the second feed     the feed was 19.3 ps off, so FLW 156 ran for   remove the buffer with
  balance                             the first time; its pair balance took a delay  ``remove_buffers``
                                      buffer out through the database, and the next  (``f296a8f``)
                                      ``insert_buffer`` found the estimate invalid
  ``DPL-0036`` in the design repair   three new buffers inside the input station's   keep the reset registers
                                      region; synthesis had merged both pairs' and   apart in synthesis
                                      the station's reset registers into one flop    (``3405848``)
                                      at the east end
  ``DPL-0036`` again, with the        ``repair_design`` ran with the station's       lift the regions while
  registers apart                     region in place, which ``repair_timing``       ``repair_design`` runs
                                      already lifts for the same stop                (``cd09d97``)
  ==================================  =============================================  ===========================

  With the reset registers apart the top's first synthesis has 27,808 cells (29,592 before; ABC maps the
  changed netlist differently), and the clock tree stage's worst path, ``east_pair_rst_n`` to
  ``u_slice2/rst_n`` at -120.7 ps with the merged flop, went to -0.8 ps.

The top's stages that ended (flow's reports, ps, setup at SS and hold at FF unless named):

==================================  ========  ============  ===========  ==========  ============
stage                               clk       frag inputs   count stage  clk hold    inputs hold
==================================  ========  ============  ===========  ==========  ============
placement                           +7.7      +45.9         +40.5        --          --
clock tree                          -0.8      -6.8          +1.4         --          --
global route and repair             -0.5      -10.9         +0.8         +2.9        -36.4
post-route, before repair           -24.4     -39.7         -52.1        -21.9       -28.4
final                               -42.7     -47.5         -47.7        -8.1        -29.6
==================================  ========  ============  ===========  ==========  ============

The global route ended with no overflow (1,080,069 um) and the detailed route with no marker in 25 minutes
(979,648 um); the full route after the post-route repair also ended clean. The post-route repair, with its
setup step skipped since ``dc01476``, took the input station's count stage from -52.1 ps only to -47.7 ps.

Sign-off
--------

Each run is the command of ``make signoff``, at ``-j 8`` for the two tops, which ran side by side:

=====================  ====================================================  =======
run                    verdict                                               time
=====================  ====================================================  =======
``wvac_slice``         SIGNOFF PASS, 28 passed (+4.3 / +10.0 ps, as before)  20 min
``wvac_slice_eco``     SIGNOFF PASS, 29 passed (+1.3 / +7.6 ps, as before)   20 min
``wvac``               SIGNOFF OPEN, 27 passed; open: slack, electrical      38 min
``wvac_eco``           SIGNOFF OPEN, 27 passed; open: frozen, slack,         40 min
                       electrical
=====================  ====================================================  =======

::

    wvac      fail setup/func/SS: -0.050218 ns, frag_word[7] to u_input_station.capture_word[7]$_DFF_P_/D; 386 of 26363 endpoints miss
    wvac      fail hold/func/FF: -0.030179 ns, frag_valid to u_input_station.capture_valid$_DFF_P_/D; 697 of 26352 endpoints miss
    wvac      fail slew/func/SS: 3 pins over; worst place15443/A 0.3333 ns (at most 0.32)
    wvac_eco  fail slew/func/SS: 12 pins over; worst place14820/Y 0.395 ns (at most 0.32), place14810/Y 0.3448 ns
    wvac_eco  error run: frozen.start is the final layout itself

Behind the fragment inputs, the setup misses include the input station's capture to count-hits stage
(-47.7 ps, ``capture_pixel[129]`` to ``count_hits[92]``) and the core reset synchronizer to the counters' clock
gate enables (-42.7 ps). ``make input-window`` counts 664 hold misses at FF on the 1,203 capture registers, 414
of them without setup room at SS for a delay cell.

ECO top power and IR drop
-------------------------

The ECO top's earlier sign-off (runs/eco_layout.rst, *ECO top*) recorded 45.1 mW, against 394.5 mW for the
same top on the frozen slice: its levels check had found no run of the slice under the slice's name, so its
IR analysis put no slice current on the top's grid, and its IR pass measured nothing of the slices. Its
configuration has named the ECO slice's run report since then, and this whole run counted each ECO slice at
its run's 89.9 mW::

    PASS  power        4 of 4 items passed
            note: each wvac_slice counts with the 89.9 mW of its own run
    PASS  ir           2 of 2 items passed
    PASS  levels       1 of 1 items passed
    PASS  ir_shares    VDD: wvac_slice 0.666%, wvac 1.27%, sum 1.94%; VSS: wvac_slice 0.636%, wvac 1.06%, sum 1.69%

==========================  ===============  ===============
figure                      frozen build     ECO build
==========================  ===============  ===============
block power (estimate)      394.7 mW         405.2 mW
top's drop, VDD / VSS       1.24% / 1.03%    1.27% / 1.06%
both levels, VDD / VSS      1.90% / 1.66%    1.94% / 1.69%
==========================  ===============  ===============

The last line of the ECO build comes from ``make ir-shares-eco``, the IR-shares script on the ECO runs, and
the frozen build's from ``make targets``. Every figure rests on the typical-only macro model and is an
estimate.

Own checks
----------

At commit ``cd09d97`` on this build: ``make scan-shift`` passed (21 chains, slice 4 and top 17),
``make targets`` passed (outlines, channels, SLVT share, IR shares, latency), ``make ir-shares-eco`` passed,
and ``make eco-top-frozen`` found the ECO top's five files equal to the frozen top's. ``make xcheck``,
``make latency`` and ``make reset-edges`` passed. ``make flat-timing`` failed on negative slack, as it must::

    level      endpoints    failing       tns_ps    wns_ps   worst endpoint
    top            22049       1529     -26449.4     -74.2   u_input_station.capture_word[7]$_DFF_P_/D
    u_slice2       15325          1        -31.0     -31.0   u_slice2/in_word[3]$_DFF_P_/D
    u_slice3       15325          1        -26.6     -26.6   u_slice3/in_word[3]$_DFF_P_/D

Hold misses by 25.6 ps at FF (546 endpoints) and 10.7 ps at SS (5), on the fragment inputs, the same in both
modes. The east slices' ``in_word[3]`` misses are new in the flat view; the top's sign-off times the slice by
its Liberty and does not see them.

Not run
-------

- One ``make signoff`` in one piece; the steps ran as separate targets and commands.
- ``make handoff`` on this build.
- Flat timing, scan shift and targets on the ECO build, except the IR shares.
