Fragment input window of the routed top
=======================================

Question
--------

The top's sign-off of the fifth whole build failed hold at FF on 1,063 endpoints (worst -25.7 ps,
``frag_valid`` to ``capture_valid``), nearly all of them fragment capture registers, while the fragment
inputs' setup at SS failed on a few (-32.8 ps, ``frag_word[52]``). The post-route repair's hold step
inserted 135 buffers and stopped with RSZ-0064. Whether delay cells at the capture registers could still
close the hold misses is a question of each endpoint's setup slack at SS, since a cell adds more delay at
SS than at FF.

Run
---

``make input-window`` (``scripts/input_window.tcl``) read the fifth build's routed top (``6_final.odb`` and
its extracted SPEF, at SS and FF, with the top's SDC and the clock tree built) and listed, for each of the
1,203 capture registers, its hold slack at FF and its setup slack at SS. It counts a hold miss of H ps as
able to take a delay cell when its setup at SS is at least 1.7 H + 5 ps, the ratio of an HB cell's delay at
SS to that at FF in the Liberty tables quoted in ``flow/wvac/input_delay.tcl``. The script was run once
with a missing database and failed (``input_window: no /nonexistent/6_final.odb``, exit 1).

Result (fifth whole build, routed top)
--------------------------------------

::

    input_window: endpoints 1203, hold misses at FF 1016, with setup room 519, without 497

Of the 1,016 hold misses, 836 have less than 25 ps of setup at SS; an HB1 SLVT cell, the smallest delay
cell in use, adds about 10 to 13 ps at FF for 16 to 23 ps at SS. Counting only misses of at most 10 ps
with at least 25 ps of setup, 122 of them could take an HB1 SLVT. The window per endpoint, setup at SS
plus 1.7 times the hold slack at FF, lies between 0 and 10 ps for 706 of the missing endpoints, between
10 and 20 ps for 264, and below zero for 29.

Cause
-----

The path of ``frag_word[500]`` (hold -8.7 ps at FF, setup +18.0 ps at SS, a typical miss) was read in
full at both corners on the same database. Its input budgets count from the reference register that the
SDC takes for the mean arrival, ``u_flush_engine.u_fifo.east_words[2021]`` in the east region:

==================================================  ==========  ==========
clock arrival, derated as timed (ps)                SS setup    FF hold
==================================================  ==========  ==========
reference register (launch)                         775.2       405.2
capture register ``capture_word[500]``              694.2       476.2
against the path                                    81.0        71.0
==================================================  ==========  ==========

Taken back out of the 5% derate, the capture register arrives 7.6 ps before the reference at SS and 27.0 ps
after it at FF. The two branches part at ``clkbuf_0_clk``, and the capture branch's stage to
``clkbuf_1_0_1_clk`` takes 96.7 ps at SS and 74.9 ps at FF, where the reference branch's matching stage to
``clkbuf_1_1_1_clk`` takes 59.2 and 32.8 ps. The two stages are alike in the tree (BUFx12 to BUFx12, 46 um
apart on either side of ``clkbuf_0_clk``), but their routed nets are not: in the extracted SPEF
``clknet_1_0_0_clk`` has 27.1 fF and 2.87 kohm in 47 resistor segments, its twin ``clknet_1_1_0_clk``
12.9 fF and 1.32 kohm in 9. The west stage's delay is thus mostly wire, which scales with the corner far
less than a cell does. The derate on both latencies then adds about 37 ps against setup at SS and 44 ps
against hold at FF.

With 578 ps of input delay, 27 ps of setup uncertainty and 25.9 ps of setup time, the path from the pin to
the D pin may take at most 177 ps at SS; with 8 ps of hold uncertainty it must take at least 80 ps at FF.
Its cells (two buffers and two HB3 SLVT delay cells) take 2.2 times as long at SS as at FF (159 against
71 ps), so 80 ps at FF would take about 178 ps at SS: the window is shut by about a picosecond, and delay
cells move the path inside it without widening it. More delay cells or a larger hold target at the clock
tree stage cannot close such endpoints; the stage's input delay (FLW 140) already held back 414 inputs
on setup in its first pass.

What would widen it, not run
----------------------------

- A west branch whose delay is in cells rather than wire, so that the capture registers keep their place
  against the reference at both corners: the 34.6 ps by which they move between SS and FF is most of what
  the window lacks. Why the router took ``clknet_1_0_0_clk`` round a detour (it runs through the spine
  between the west slices, where the spine's buses are) was not read; a route of the tree's upper nets
  ahead of the signal nets, or on a layer kept for them, is the fix to try (the clocking plan's trunk,
  not built, would also serve).
- A shorter clock latency to the capture registers and the reference, which shrinks what the derate takes.
- A smaller derate on the clock latency than the sign-off's 5%, which the specification's limits set.

The hold misses at the fragment inputs stay in ``signoff/pending`` with this cause.
