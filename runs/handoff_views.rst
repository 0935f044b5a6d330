Hand-off views: the top's timing models and the collected folder
================================================================

The top had no abstract and no timing model of its own. ``make handoff`` (``handoff.mk``) now writes them
in ``make wvac-final-views``, with the slice's script for its final views, one OpenROAD run per corner
at 2 threads (``HANDOFF_THREADS``), and collects the views of both levels into ``build/handoff`` with a
manifest. Neither layout was built for this record.

Top views
---------

The three runs were made by hand, with the environment that ``make wvac-final-views`` gives them, on the fourth
pass's final database and SPEF (record *Top fourth pass: repair with the station's region lifted, first
routed top on the rebuilt slice*), read through links from a build folder of their own, and with the slice
views that the fourth pass was built on:

=======  ==========  =========  ==========================================
corner   wall (s)    peak (GB)  writes
=======  ==========  =========  ==========================================
SS       131         2.1        ``wvac_SS.lib``, ``wvac.lef``
TT       110         1.7        ``wvac_TT.lib``
FF       109         1.7        ``wvac_FF.lib``
=======  ==========  =========  ==========================================

No run gave a warning. The abstract blocks every layer that the top uses over its whole outline::

    [INFO FLW-0153] 15 abstract blockages cover the whole 462.672 x 244.08 um outline

These are the six threshold-voltage layers and M1 to M9. The supply pins are 23 M9 straps for each net, 1.6 um
wide at a pitch of 21.6 um. The 1,839 signal pins are on M4, the 1,203 fragment pins on the west edge at a
pitch of 0.192 um (y = 6.6 to 237.4 um) and the 636 others on the east edge at 0.288 um (y = 47.1 to 230.0 um),
with ``clk`` at y = 122.0 um and ``pclk`` at 230.0 um. Each model holds 3,052 timing groups, 2,974 related to
``clk`` and 74 to ``pclk``, and a minimum and maximum clock tree path for each clock. The corners differ as
they should, which shows that each run loaded its own corner alone. Arcs count from the block's clock
pin, so they include the top's clock latency (first rise entry of each table, 1.44 fF load for the outputs):

=====================================  ==========  ==========  ==========
arc (ps)                               SS          TT          FF
=====================================  ==========  ==========  ==========
``clk`` to ``flush_valid``             1,002.5     710.6       545.5
``clk`` to ``flush_data``              881.3       640.9       504.2
``clk`` to ``frag_ready``              934.3       674.4       527.2
``pclk`` to ``apb_prdata``             593.2       406.4       298.5
``frag_valid`` setup to ``clk``        -513.0      -393.9      -321.6
``frag_word`` hold to ``clk``          605.4       455.9       370.5
``flush_ready`` setup to ``clk``       -275.6      -187.0      -133.0
``clk`` tree path, minimum / maximum   344.5 /     253.4 /     199.8 /
                                       801.5       593.1       473.2
``pclk`` tree path, minimum / maximum  370.6 /     261.7 /     197.8 /
                                       484.6       391.1       338.3
slice's ``clk`` tree path, min / max   275.2 /     193.7 /     147.7 /
                                       403.5       297.9       236.1
=====================================  ==========  ==========  ==========

The slice's row is read from its views of the repaired slice, as collected below, not from those that the
fourth pass was built on.

Every figure rests on the slices' models, and so on the bank macro's typical-only view, and is an estimate.

Collection and manifest
-----------------------

The collecting rules were run with their source folders set on the command line, so that no stage could run:
the slice's from the final layout of the record *Slice: post-route repair on the routed slice* (section *Clock
slew and useful skew*), the top's from the fourth pass, and the top's views from the runs above. ``make
-n`` showed copies and the manifest only. The run copied 23 files (691 MB) and ended::

    PASS  handoff      23 files present, not empty and as hashed, build frozen, commit ab24ec87360d7a4ddc42fd5237c68e1e750fc8bf with uncommitted changes

The check was seen to fail on bad inputs. With ``wvac/wvac_TT.lib`` emptied, ``make handoff-check`` failed,
and so did ``make handoff``, which rewrote the manifest with the empty file's hash and did not copy the view
again, since its date was newer than its source::

    FAIL  handoff      wvac/wvac_TT.lib is empty
    FAIL  handoff      1 of 23 files fail, build frozen, commit ab24ec87360d7a4ddc42fd5237c68e1e750fc8bf with uncommitted changes

With ``wvac_slice/wvac_slice.spef`` removed as well, the check listed both files and failed. A further run
copied both again and passed. The copy itself refuses an empty source. Pointed at a folder whose
``wvac_TT.lib`` was empty, it stopped with ``wvac_TT.lib is empty`` and left the earlier copy in place.
``make handoff-selftest`` passes its seven cases (a good folder, and an empty, missing, changed or unlisted
view, a sourced SDC left out and no manifest, each of which must fail).

``make handoff HANDOFF_BUILD=eco`` stopped at its first view::

    HANDOFF_BUILD=eco: no stage of the ECO writes build/eco/wvac_slice/6_final.gds

Not checked
-----------

- The folder of this run pairs two builds. The top's fourth pass was built on the slice of the rebuild before
  the scaled estimate, and its GDS holds that slice's layout, while the slice views here are those of the later
  repaired slice. ``make handoff`` in one build folder takes both levels from the same build.
- ``make handoff`` was not run with its stages, so ``make wvac-final-views`` ran only as the runs above,
  by hand, and the stamp of the top's views was not exercised.
- The models were not read back into a timer against the top's own sign-off, and whether
  ``write_timing_model`` carries the SDC's derates into the arcs was not established.
- The abstract's blockages cover the M9 supply pins. OpenROAD reaches pins through such blockages, as the top
  does on the slice's abstract. Another router was not tried.

Hand-off of the third whole build
---------------------------------

``make handoff`` ran on the third whole build's folder after its ``make signoff`` (checkout at commit
``4f0fa5c``, whose only uncommitted changes were the run's own ``runs/signoff.csv`` and layout picture). It
wrote the top's three timing models and its abstract (one session a corner) and collected both levels in
3 minutes 13 seconds::

    INFO  handoff      build/handoff/manifest.txt: 23 files, commit 4f0fa5cfc1720078f883be307bc4b7b4ef890c0b with uncommitted changes
    PASS  handoff      23 files present, not empty and as hashed, build frozen, commit 4f0fa5cfc1720078f883be307bc4b7b4ef890c0b with uncommitted changes

Every view in this folder comes from one build. The SPEF of each level is the flow's single extraction, not
one for each corner, and the ECO build has no views yet.

Hand-off of the ECO build
-------------------------

``make handoff HANDOFF_BUILD=eco ECO_FLOW_THREADS=6`` ran in the checkout of the re-placed ECO slice in the
frozen core (commit ``3015c96``, whose only uncommitted change was the ``runs/signoff.csv`` of its sign-off),
with the fifth build's slice and top linked into its build folder as the frozen design. It checked that
the ECO slice's stages were up to date without running any, wrote the ECO top's abstract and its three
timing models on the ECO slice's views (one session a corner, 69 to 89 seconds each) and collected both
levels in 4 minutes 5 seconds (2.1 GB at most)::

    INFO  handoff      build/handoff/manifest.txt: 23 files, commit 3015c969cedd54341387ee3f0c936ab5e7509067 with uncommitted changes
    PASS  handoff      23 files present, not empty and as hashed, build eco, commit 3015c969cedd54341387ee3f0c936ab5e7509067 with uncommitted changes

The slice's views, netlist, SPEF, GDS and database (``wvac_slice_eco.odb``) are the ECO slice's, and the top's
database, netlist and SPEF are the fifth build's frozen top, whose GDS holds the ECO slice's layout. The SPEF
of each level is still the flow's single extraction. The ECO top is not signed off (runs/eco_layout.rst), so
this folder is not a release.
