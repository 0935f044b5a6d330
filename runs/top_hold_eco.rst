Hold ECO on the routed top, and slew at the slices' input pins
==============================================================

The eighth build's top missed hold at FF by 24.3 ps in its sign-off and flat timing by 39.4 ps, both on
the east return station's registers that ``u_slice3``'s drain data reaches. Those registers keep 285 ps or
more of setup at SS. The fix is a scripted ECO stage on the repaired, routed top. The slices were not
touched.

Cause
-----

The east return station's registers are clocked late in the top's tree, about 120 ps after the slice's
drain registers at FF, and the drain data reaches them through a few cells::

    flat, func, FF:  u_slice3/drain_data[48] CLK 348.4 ps -> east_return_data[176] D 440.8 ps
                     east_return_data[176] CLK 470.7 ps, hold 1.5 ps, uncertainty 8.0 ps  -> slack -39.4 ps

The post-route hold repair stalled on that endpoint and never moved it. Its log shows the same worst slack
for some 1,800 iterations while it added buffers elsewhere::

    0 |  0 |   0 | 0 | +0.0% | -46.549 | -3142.836 | east_return_data[176]$_DFF_P_/D
    40 | 0 | 105 | 0 | +0.0% | -23.750 | -2207.308 | east_return_data[176]$_DFF_P_/D
    final | 0 | 53 | 0 | +0.1% | -23.750 | -1373.271 | east_return_data[176]$_DFF_P_/D
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

Why the resizer would not buffer it was not found. Flat timing reads these paths about 15 ps worse than the
top's sign-off on the slice's views (-39.4 against -24.3 ps at the worst register), and that gap was not
explained either.

Fix (commits ``3c216a2`` and ``9d3acea``)
-----------------------------------------

A new stage runs between the post-route repair and the final stage (``make wvac-hold-eco``,
``flow/wvac/hold_eco.tcl``). It reads the repaired top with its own extracted parasitics and puts SLVT delay
cells (HB1, or HB3 where more than 11 ps is needed) at the D pin of every endpoint below its target at FF,
for up to four passes:

- 20 ps where the worst hold path starts in a slice, to cover the flat gap, and 0 ps elsewhere,
- only where setup at SS keeps 30 ps beyond the cell's cost,
- never where the path starts at an input port.

Only the new cells are legalized, the nets that they cut lose their wires, and every signal net is then
routed again on the kept guides, as after the repair.

A target of 20 ps at every endpoint would have taken 5,190 cells, nearly all on the drain FIFO and the
vector stations, so the trial was stopped before legalization. The first full run also let cells onto
four fragment capture registers that kept 50 to 56 ps of setup. The legalizer placed them 35 to 37 um from
their pins in the full input station, and the final report read the fragment inputs at -85.9 ps of setup
at SS against -7.2 ps before, so ports were excluded. The second run added 292 cells in three passes (288
at 229 east return station registers, 4 at two drain FIFO scan inputs fed by the slices' scan outputs), all
within 4.3 um of their loads.

The post-route repair ran again first, since a comment in its script had changed after the eighth build,
and wrote a database byte for byte equal to the eighth build's. Commit ``534baf5`` takes the stage's slack
helper from the input delay script; the stage, run again on the same database at 8 threads, wrote a placed
database byte for byte equal to that of ``9d3acea``.

Results
-------

Flow reports at SS (setup) and FF (hold), worst slack in ps:

==============================  ========  ============  ==========  ===========  ============
Stage                           clk       fragment      count       hold, clk    hold, inputs
                                          inputs        stage       (FF)         (FF)
==============================  ========  ============  ==========  ===========  ============
post-route repair, extracted    -4.8      -7.2          -0.8        -24.3        -18.0
hold ECO, before the route      -4.8      -7.2          -0.8        +4.1         -18.0
final, ports not excluded       -3.6      -85.9         +5.0        +4.5         -17.4
final                           +2.2      -7.7          +5.3        +3.5         -18.3
==============================  ========  ============  ==========  ===========  ============

The full route after the ECO left no marker in either run. The top's and the ECO top's sign-off ran at commit
``9d3acea`` on this layout. The top ends in SIGNOFF OPEN with 28 checks passing, on slack alone, and the ECO
top in SIGNOFF OPEN with 27, on slack, slew and its frozen check, which stops as before on a database equal
to its start (the ``tool:`` row, tried again)::

    top      setup/func/SS: -0.007298 ns, frag_word[82] to u_input_station.capture_word[82]; 6 of 26369 endpoints miss
    top      hold/func/FF: -0.018252 ns, frag_word[995] to u_input_station.capture_word[995]; 323 of 26358 endpoints miss
    ECO top  slew/func/SS: 12 pins over; worst place13964/Y 0.4063 ns (at most 0.32)
    ECO top  frozen: error run: frozen.start is the final layout itself

The worst endpoints that the sign-off reports are fragment capture registers at every corner, and in the
flow's final report on the same layout every other path group meets (``clk`` +2.2 ps at SS and +3.5 ps at
FF), so no east return station register misses any more.

The figures of this sign-off, and of the next after the threshold trim, are compared in the table at the
end of the next section.

``make scan-shift`` (21 chains), ``make targets`` (8 passed) and ``make ir-shares-eco`` passed on this layout,
and ``make flat-timing`` failed (setup -20.2 ps, hold -32.1 ps at ``capture_word[995]``, both on fragment
inputs, and the slew pins below).

Threshold trim
--------------

The worst hold misses left are fragment capture registers that keep setup room at SS (``make input-window``:
``capture_word[995]`` at -18.3 ps of hold at FF with 62.1 ps of setup, ``capture_word[930]`` at -17.5 ps with
52.5 ps), so the top's final stage now ends with the slice's threshold trim (commit ``a13d3d9``). It swaps the
cells of a failing path to another flavour of the same footprint, which changes no wire, and keeps a swap only
where its endpoint gains and the other check through the cell keeps its margin (3 ps of setup, 2 ps of hold).
The trim script read the block's repair settings before the database, and the top's settings query the
netlist (STA-1570), so it now reads the database first and takes the top's margins from a file of their own.

That change to the script made the slice's and the ECO slice's final stages run again. Both wrote databases
and DEFs byte for byte equal to those of their sign-off runs; their SPEFs carry the date, so their views were
written again.

::

    [INFO FLW-0136] threshold trim: 75 swaps for setup, 182 for hold

==============================  ========  ============  ==========  ===========  ============
Flow report                     clk       fragment      count       hold, clk    hold, inputs
                                          inputs        stage       (FF)         (FF)
==============================  ========  ============  ==========  ===========  ============
final, before the trim          +2.2      -7.7          +5.3        +3.5         -18.3
final, after the trim           +3.1      +3.0          +5.3        +3.5         -17.5
==============================  ========  ============  ==========  ===========  ============

In the first sign-off runs on the trimmed layout (commit ``a13d3d9``) the top met setup, and its slack check
failed on the pending list's setup row alone, which nothing failed any more, so both runs were stopped. With
the setup rows removed (``7a3b952``), both sign-offs ran again in full: the top ends in SIGNOFF OPEN with 28 checks passing, on hold alone, and the ECO top in
SIGNOFF OPEN with 27, on hold, slew and its frozen check::

    top      setup/func/SS: met, worst +3.4 ps at u_input_station.capture_word[424]
    top      hold/func/SS: -0.010239 ns, frag_word[930] to u_input_station.capture_word[930]; 1 of 26358 endpoints miss
    top      hold/func/FF: -0.017393 ns, frag_word[930] to u_input_station.capture_word[930]; 315 of 26358 endpoints miss
    ECO top  slew/func/SS: 12 pins over; worst place13964/Y 0.4063 ns (at most 0.32)

``make flat-timing`` reads setup -9.4 ps at SS and hold -31.2 ps at FF (``capture_word[930]``), with the same
slew pins. Flat timing reads the fragment inputs about 14 ps worse than the top's sign-off, because it takes
the input delay from the mean clock arrival over every register, the slices' included (395.8 ps at FF against
the top's 410.5 ps before the trim), and the fragment words arrive that much earlier there. ``make scan-shift``
(21 chains), ``make targets`` and ``make ir-shares-eco`` pass on the trimmed layout.

================================================  =====================  =====================  =====================  ==================
Figure                                            eighth build           with the hold ECO      with the hold ECO      listed before the
                                                                                                and the trim           ready-reset repair
================================================  =====================  =====================  =====================  ==================
top setup at SS                                   -5.4 ps (11)           -7.3 ps (6)            +3.4 ps                -43.3 ps
top hold at SS / TT / FF                          -9.8 / -16.7 / -24.3   -10.2 / -17.5 / -18.3  -10.2 / -13.1 / -17.4  -26.9 / -31.3 /
                                                                                                                       -35.1
top data pins over the slew limit                 none                   none                   none                   2 (0.325 ns)
ECO top data pins over the slew limit             10 (0.403 ns)          12 (0.406 ns)          12 (0.406 ns)          12 (0.352 ns)
ECO top hold at FF                                -17.5 ps               -18.3 ps               -17.4 ps               --
flat setup / hold across both levels              -21.5 / -39.4 ps       -20.2 / -32.1 ps       -9.4 / -31.2 ps        -43.3 / -31.5 ps
port registers from the mean at SS                34.9 ps                36.2 ps                36.2 ps                --
clock slew at TT                                  53.2 ps                51.2 ps                51.2 ps                --
block power, top / ECO top (estimate)             393.7 / 404.2 mW       393.7 / 404.2 mW       393.7 / 404.2 mW       --
top's own IR drop, VDD / VSS (estimate)           1.24% / 1.03%          1.24% / 1.03%          1.24% / 1.03%          --
================================================  =====================  =====================  =====================  ==================

One figure is still worse than those listed before the ready-reset repair: the ECO top's worst slew pin,
0.406 ns against 0.352 ns, with 12 pins as listed. Its driver is a BUFx2 on ``vec_word[920]`` of both east
slices, whose pin the ECO slice loads with 12.4 fF against the frozen slice's 3.2 fF. Flat hold, -31.2 ps
against -31.5 ps, is within the listed figure by 0.3 ps.

``make handoff``, one ``make signoff`` in one piece and the congestion picture were not run.

Slew at the slices' input pins
------------------------------

``make flat-timing`` now reports pins over their Liberty slew limit by level and fails on them (commit
``ca2b993``). On the eighth build's sign-off outputs it found 1,486 such pins at SS, all inside the slices and
nearly all in the east pair (733 in ``u_slice2``, 743 in ``u_slice3``, 5 in each west slice), worst 721.9 ps at
``u_slice3/hold12845/A`` against 320 ps. After the hold ECO it finds 1,488 at SS (worst 728.7 ps) and 263 at
FF (worst 660.5 ps)::

    east_vector[407] QN 517.4 ps -> wire27068 BUFx6f -> place13327 BUFx2 (37.4 fF, slew 94.5 ps at FF)
      -> u_slice2/hold13391/A slew 278.5 ps at FF

The top drives each bit of the east vector into both east slices on one net (943 of the 950 nets that
reach a slice pin at over 300 ps at SS on the final layout), and the slices' views give their input pins no
slew limit, so neither the top's repair nor its sign-off judges the wire's far end. The slice itself was
closed with a BUFx4 at every input pin. The same nets carry the ECO top's worst slew pin, where the ECO slice
loads ``vec_word[920]`` with 12.4 fF against the frozen slice's 3.2 fF. A limit on the views' input pins, so
that the top's design repair buffers those wires, is the fix not yet made. It changes the frozen top's layout
from the global route on. A trial that put one BUFx4f beside the slice pins of each of the 950 nets on the
final database stopped in the insertion (EST-0104, inconsistent parasitics state) and gave no figure.
