Build schedule: stage times on this machine
===========================================

Each OpenROAD and Yosys session leaves its wall time and peak memory in a ``.time`` file under its block's
logs, and ``scripts/stage_times.py`` collects them into a table. On this build the script stopped, as it
must, on the slice's global route file, which a stopped rerun had left empty::

    build/wvac_slice/logs/5_1_global_route.time: unreadable time line '(empty)'

so the table below was read from the files by hand, with that one figure taken from its file before the
rerun. The slice ran its back end at 6 threads beside the top's placement at 8 and a trial clock tree at 4,
and the top's back end at 8 beside the slice's post-route repair and sign-off.

=================================  =========  ==========  =========
session                            level      wall (min)  peak (GB)
=================================  =========  ==========  =========
synthesis                          slice      0.7         0.2
floorplan                          slice      0.2         0.5
global placement                   slice      4.7         0.8
placement                          slice      1.0         0.8
clock tree                         slice      7.6         1.5
global route and repair            slice      21.6        2.3
detailed route                     slice      57.9        8.8
post-route repair, round 1         slice      31.5        9.0
post-route repair, round 2         slice      28.7        8.9
final stage                        slice      4.6         2.7
GDS                                slice      0.2         0.5
views, three corners               slice      3.2         1.5
synthesis                          top        0.4         0.2
floorplan                          top        0.3         0.6
global placement                   top        3.8         0.7
placement                          top        3.8         1.0
clock tree                         top        14.7        1.7
global route and repair (stopped)  top        50.8        3.0
=================================  =========  ==========  =========

The slice took about 2 hours 45 minutes from the RTL to its views, twice its time on the previous machine,
mostly in the detailed route (58 against 23 minutes at the same 6 threads). The top's placement ran beside
it and was ready before the slice was routed. The slice's full sign-off run took 42 minutes at ``-j 6``. The
top's detailed route, post-route repair, final stage and sign-off did not run in this build, so the time of
a whole ``make signoff`` is not measured. With the first pass's 102 minutes of detailed route, about 30
minutes of post-route repair, 10 of final stage and 63 of sign-off after the slice's 2 hours 42 minutes and
the top's 66 minutes of tree and global route, it would come to about 7 hours 20 minutes, well over the 5
hours that the schedule aims at. The slice's detailed route and the two repair rounds (about 2 hours) are
where it must be cut.

Top back end, fourth pass
-------------------------

The top's back end then ran to its GDS on the same machine, at 8 threads, while the slice's post-route repair
(6 threads) and its sign-off ran beside it:

=================================  =========  ==========  =========
stage                              level      wall (min)  peak (GB)
=================================  =========  ==========  =========
global route and repair            top        54.8        3.2
detailed route                     top        52.9        9.2
post-route repair, extraction      top        1.1         0.4
post-route repair, repair          top        7.1         3.3
post-route repair, route           top        31.4        9.3
final stage                        top        9.6         4.7
GDS                                top        0.8         1.3
sign-off (``-j 10``)               top        56.1        14.8
sign-off (``-j 6``)                slice      36.2        6.9
=================================  =========  ==========  =========

With these, the top takes about 2 hours 40 minutes from its clock tree to its GDS and another hour to sign
off, after the slice's 2 hours 42 minutes to its views: about 6 hours 20 minutes for a whole ``make signoff``,
still over the 5 hours aimed at. The top's global-route stage and both levels' detailed routes are the
largest items.

The first whole runs of ``make signoff``, with the top's early stages on the slice's clock tree models, are in
runs/make_signoff.rst.
