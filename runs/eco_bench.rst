Compare-rule ECO on the RTL
===========================

The ECO compares the whole 64-bit word instead of depth alone (plan, *Compare rule* and *ECO*). We built the
patched copy with ``make eco-source`` and ran the bench of both levels on it with
``signoff run -j 2 signoff/wvac_slice_eco.toml --only lock,design,bench,coverage,mutants`` (and the same for
``signoff/wvac_eco.toml``), with the results in ``build/eco/signoff/bench-wvac_slice`` and
``build/eco/signoff/bench-wvac``. The slice is tested through the top's bench, as in the frozen runs.

We ran twice. The first round had the ``1_`` patches alone: the compare width, the bench's whole-word
reference with its ``+cases=`` folder, and the model's case check. The second round added ``eco/2_tb.patch``
with the tie run ``+test=ties``, which stands as a second bench in both configurations because the design's
bench already holds twelve runs.

Bench, coverage and mutants
---------------------------

Every run passed in both rounds on both levels. ``+test=model_cases`` read the word-rule cases from
``build/eco/src/tests/cases``, and the tie run drained all 7,168 of its words as the word rule expects::

    case random_conflicts: 603 vectors, 3 tiles, 603 cycle counts checked
    case same_pixel: 183 vectors, 3 tiles, 339 cycle counts checked
    case markers: 47 vectors, 8 tiles, 1102 cycle counts checked
    case aligned: 512 vectors, 2 tiles, 512 cycle counts checked
    case ties: 758 vectors, 7 tiles, 1039 cycle counts checked
    ties: 0 of 7168 drained words missed

===========================  ================  ================  ================  ================
Figure                       slice, round 1    top, round 1      slice, round 2    top, round 2
===========================  ================  ================  ================  ================
design's runs passed         12 of 12          12 of 12          12 of 12          12 of 12
tie run                      not present       not present       PASS              PASS
lines                        100% (152)        100% (413)        100% (152)        100% (413)
branches                     97.9% (46 of 47)  97.3% (145/149)   97.9% (46 of 47)  97.3% (145/149)
mutants, all                 27 of 30          27 of 30          28 of 30          30 of 30
mutants, control             17 of 20          19 of 20          19 of 20          20 of 20
aligned vectors per cycle    1.0               1.0               1.0               1.0
===========================  ================  ================  ================  ================

The bars are 85% of all mutants and 70% of control mutants. In the first round the seven survivors in the
compares, three in the slice's draw and four in the top's, were all in the low half of the widened compares,
which only a depth tie can reach. The design's own runs sweep every depth bit but no ID bit, and their random
ties decide mostly at the top ID bits. From the first round::

    survivor 11 (all): wvac_word_compare.v:24: u_merge_tree.u_level1.g_lower[3].u_compare.right[30] stuck at 1
    survivor 96 (control): wvac_word_compare.v:23: g_bank[0].u_bank.u_compare.left[15] inverted
    survivor 100 (control): wvac_word_compare.v:28: 'same[2*index+1] & less[2*index+2]' stuck at 0 (g_bank[0])

The slice's draw does not change between rounds, and in the second round the tie run caught those three. The
slice's remaining survivors are the three of the frozen record (*Mutants*), at ``wvac_slice.v:199``,
``wvac_bank.v:142`` and ``wvac_slice.v:85``. In the second round the top caught every mutant of its draw, with
one set aside by rule in both rounds (a clock gate's enable stuck at 1). Without the tie run, which is what
binds at a release, both levels' figures are those of the first round (slice 90% and 85%, top 90% and 95%).

Checks seen to fail
-------------------

- The patched bench on the patched RTL with the frozen depth-rule cases (``+cases=tests/cases``) failed
  ``+test=model_cases`` with 20 errors, the first at tile 0, beat 0:
  ``ffffffffffffffff expected, ffffffff00000001 drained``.
- The patched bench on the frozen RTL, built with Verilator outside sign-off, failed ``+test=random_conflicts``
  and ``+test=model_cases`` with 20 errors each
  (``tile 0 beat 24 pixel x=3 y=6: ffffffffcb063900 expected, ffffffffffffffff drained``). ``+test=workload``
  passed there, because its random depths hardly ever tie.
- ``make eco-source`` with a patch whose context had been changed stopped with ``Hunk #1 FAILED`` and
  ``does not apply to the sources``, and left no finished copy.

Synthesis count
---------------

``make THREADS=2 ECO_SYNTH=/var/cache/wvac/eco_synth eco-synth`` ran Yosys alone on the frozen and the
patched slice RTL, with the flow's own synthesis script. From the two ``synth_stat.txt`` reports::

    frozen:   44794 5.73E+03 cells
    patched:  53078 6.47E+03 cells

========================  =======  =======  ==========
Slice                     Frozen   Patched  Difference
========================  =======  =======  ==========
cells                     44,794   53,078   +8,284
flip-flops                7,191    7,447    +256
cell area (um2)           5,733    6,472    +739
Yosys time (s)            66       78
========================  =======  =======  ==========

The plan had 2,300 to 3,500 cells. The 256 flip-flops are the low halves of the four banks' forward registers
(``forward_new`` and ``forward_old``, 128 each in the frozen netlist and 256 in the patched one). In the frozen
design these bits reached only the compare, which ignored them, so synthesis removed them. The compares
themselves take most of the rest, about 6 to 7 cells per added bit. The frozen count here is of the current
RTL with the current Yosys, and differs from the first synthesis (44,208).

Not run
-------

- Gate-level simulation, equivalence, timing, and everything on a layout. The ECO's netlist, database and GDS
  do not exist yet. Run now, ``files.synth`` and ``files.odb`` give ``there is no file
  build/eco/wvac_slice/1_synth.v`` (or ``6_final.odb``) and fail gatesim, equiv and placement. With the
  ``[files]`` table left out they fail as well (``the configuration has no files.synth``).
- The frozen-layout check. Without a ``[frozen]`` table it reads ``N/A the configuration freezes nothing``, so
  the kept outline and pins are not judged until the layout adds that table.
- ``python3 model/test_model.py`` was run in the copy only (15 passed), not as part of the sign-off runs.
