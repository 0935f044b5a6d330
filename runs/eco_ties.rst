Tie cases for the compare-rule ECO
==================================

The ECO's rule compares the whole word, so on equal depth the lower primitive ID wins (plan, *Compare
rule*). The frozen cases hold few ties whose outcome depends on the ID, so we added a case of directed ties,
``tests/cases/ties``, written by ``model/make_cases.py`` from seed 1005. Its expected beats always come from
the model's word rule, whatever ``--rule`` says. The bench run ``+test=ties`` that plays it is kept as
``eco/2_tb.patch`` against the frozen bench, which stays unchanged.

Case content
------------

A cleared pixel holds all ones, so a fragment of depth ``0xFFFF_FFFF`` ties with it. Every tile starts
cleared, by the reset for tile 0 and by the previous drain for the others.

====  =======  ================================================================================
Tile  Vectors  Content
====  =======  ================================================================================
0     109      16 lanes on one pixel with the lowest ID on each lane in turn, in every slice; IDs
               falling and rising with the lane; equal words among lanes; depth ``0xFFFF_FFFF``
               against the reset's clear in every bank; ties in consecutive cycles, in a chain of
               six, some cycles apart, and after the last grant of an n = 4 vector
1, 2  129      two-lane ties in each of the 120 merge pairs of every slice, both ways, each ID bit
               deciding once each way for every merge compare, half of them with the bits below
               opposed
3     129      every pixel written, then tied 64 vectors later (macro read path), in every bank at
               every ID bit both ways
4     129      as tile 3, with the tie in the next cycle (forward path) and the bits below opposed
5     129      depth ``0xFFFF_FFFF`` against the drain's clear at every ID bit in every bank, lane
               pairs with all-ones words, depths that decide against the ID, and a marker whose
               lanes tie
6     4        the marker's pixels again at once in the new tile
====  =======  ================================================================================

``tie_case_coverage`` in ``model/test_model.py`` checks these counts on the generated trace, and
``case_files_are_current`` checks the committed files against the generator. Both were seen to fail once in a
scratch copy, the first with the tile 4 sweep left out (17 of 1,024 forward-path ties found), the second with
one line of ``beats.hex`` changed.

Bench runs
----------

Both runs used ``signoff run --only bench`` in scratch copies of the committed project with the new case and
the bench patch, each with a design file whose bench lists only ``+test=ties``. The second copy also had
``eco/1_rtl.patch`` (sha256 ``afc3bebb...e025913``). The run checks all 7,168 drained words and counts the
misses instead of stopping at the failure limit.

=============  ========  ==============  ==============  ============
RTL            Verdict   Words missed    Cycle counts    Bench cycles
=============  ========  ==============  ==============  ============
frozen         FAIL      2,867 of 7,168  1,039 checked   1,652
ECO patch      PASS      0 of 7,168      1,039 checked   1,652
=============  ========  ==============  ==============  ============

The 2,867 misses equal the number of words in which the model's depth rule and word rule differ (108, 512,
512, 512, 512, 707 and 4 over the seven tiles). From the frozen run::

    tie miss 1: tile 0 beat 3 pixel x=31 y=0: ffffffff426270f9 expected, ffffffffffffffff drained
    tie miss 2: tile 0 beat 6 pixel x=23 y=1: 000030052c86c4b1 expected, 00003005ba8f926a drained
    ties: 2867 of 7168 drained words missed
    BENCH FAIL with 1 errors

From the ECO run::

    case ties: 758 vectors, 7 tiles, 1039 cycle counts checked
    ties: 0 of 7168 drained words missed
    BENCH PASS

A third copy applied all patches under ``eco/`` in name order with no fuzz and wrote the cases again with
``--rule word``. The tie case came out unchanged, the model checks passed, and ``+test=ties`` passed with 0
words missed.

Not run
-------

- The other twelve bench runs on the patched RTL, and any gate-level, coverage or mutant run with the tie run.
- The tie run in the project's own bench list. That list already holds twelve runs, the most a bench may
  have, so the run has to replace or join another before sign-off can play it.
