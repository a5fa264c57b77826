DRC with the kit's extra rules, and antenna rules across the slice's edge
=========================================================================

Both runs read the GDS of run R13 (built by ``make handoff`` from commit c1614be with the
configuration of 7b14836), rebuilt on this machine: both routed DEFs have the SHA-256 that the
release manifest gives (``release_manifest.rst``).

The top's DRC with the extra rules
----------------------------------

The top's whole run leaves the kit's extra rules out, as at a release of a design over 10,000
cells. ``make drc-extra`` (commit 1ee2852) runs them: it generates a configuration from
``signoff/narita_psw.toml`` with ``[decks] extra_rules = true``, the name ``narita_psw-extra`` and
patience 3, and runs ``signoff run ... --only drc``. Both runs recorded here were started from a
copy of the configuration with the same three changes, the files copied from R13 (the
same SHA-256), and the macro report of a ``--only drc,lvs`` run of the slice on the same slice GDS
(drc 3,744 s, lvs 459 s, both passed).

With more than two cores the command cuts the extra deck into six parts and runs them with the
main deck's three, each in flat mode on one core, at most four at a time on a die over 1 mm2. Each
part may run 180 minutes times the patience. The command keeps only the slice metal near the top's
(the slice passed its own run), and its checked layout is 219 MB, against 106 MB for the slice
alone. The first run (23 December, ``-j 3``) ran three parts at a time, the second (24 December,
``-j 4``) four.

=========================  ==============  ==============  ============  =======
Part                       First run       Second run      Peak (first)  Markers
=========================  ==============  ==============  ============  =======
extra1 (LU.a)              22 min          21 min          2.1 GB        0
extra2 (LU.d)              25 min          24 min          2.7 GB        0
extra3 (LU.d1)             24 min          24 min          3.1 GB        0
extra5 (metal, via rules)  12 min          12 min          2.9 GB        2 (M3.d)
main deck, wells           13 min          18 min          1.9 GB        0
main deck, front end       10 min          12 min          1.9 GB        0
main deck, back end        10 min          11 min          3.6 GB        0
extra0 (the other rules)   no end, 3 h 36  no end, 4 h 41  3.8 GB        none
extra4 (LU.c, LU.c1)       no end, 3 h 36  no end, 4 h 41  2.1 GB        none
=========================  ==============  ==============  ============  =======

In the second run every part but extra0 and extra4 ended with the same markers as in the first,
and those two were still running when this record was written, after 4 hours 41 minutes (at 06:41); both runs were ended
by the end of a session, so the command has no verdict on the two parts. Peak memory is the
largest resident size sampled every 30 s; the least free memory on the machine was 31.7 GB of 47
GB in the first run. On the slice alone the same two parts take 47 minutes (extra0) and 62 minutes
(extra4).

A third run (24 December, ``-j 4``, from 09:24, with signoff 1.6d as before) tried the ``tool:``
rows again on the same GDS. It ended as the second: the seven other parts ended with the same two
M3.d markers and nothing else, and extra0 and extra4 were still running after 4 hours 50 minutes,
when the run was stopped to free the cores for the whole sign-off runs. Both rows stay open.

A fourth run (24 December, ``-j 4``, from 16:06, signoff 1.6d, the same GDS) ended the seven other
parts again with only the two M3.d markers. extra0 and extra4, started at 16:17, were still running
at 20:00, when this record was written, and the end of the session stops them.

Run time of the two parts
~~~~~~~~~~~~~~~~~~~~~~~~~

To see why they do not end, the two part decks that the command wrote were run outside it, each on
one core in flat mode as the command runs them, on pieces of the command's checked layout cut at
full height:

=================================  =========================  ==========================
Piece of the checked layout        extra4 (LU.c, LU.c1)       extra0 (the other rules)
=================================  =========================  ==========================
each quarter of the width          44, 18, 22 and 48 min      25, 19, 20 and 26 min
100 um strip across each cut line  20 to 28 s                 28 to 39 s
whole die                          no end after 4 h 41 min    no end after 4 h 41 min
=================================  =========================  ==========================

The time grows much faster than the width of the layout. A quarter (1,128.48 um) has eleven times
the width of a 100 um strip and took 30 to 140 times as long, and the whole die has run over twice
(extra4) and three times (extra0) as long as its four quarters together. The command's help gives over an hour for a 3 x 3 mm die with the
extra rules; the top's die is 10.19 mm2. Markers in these pieces came only from the cuts: every
marker of extra0 lay within 2 um of a cut line (NW.c, NW.e, Act.c, pSD.c and others, where a cut
leaves a well or an active area open), and extra4 marked nothing.

The item stays open as a ``tool:`` row, ``narita_psw-extra:drc``, in ``signoff/pending``.

The stand-in: the kit's extra deck on overlapping strips
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make windowed-extra`` (``checks/extra_drc/windowed_extra``, commit 2dc49ea) stands in for the
two parts that do not end. It reads the merged top GDS, takes out the four slice placements (as
the command takes out the slice's front end: the slice passed its own whole run, the extra rules
included, on the same GDS), cuts the die into 23 strips of 200 um at full height, each with 50 um
of its neighbours on both sides, and runs the kit's whole extra deck on each, eight at a time.
A marker counts when its centre lies in its strip's 200 um core; a marker wholly inside one of the
kit's macros is listed and not counted, as sign-off takes those macros as black boxes. Each strip
must end its deck, write a report on its own cell and declare the same rules as the others,
among them LU.c and LU.c1.

.. code-block:: text

   narita_psw: die 4513.92 x 2256.96 um, 23 strips of 200 um with 50 um margins, 4 placements of psw_slice taken out, 4 kit macro placements
   narita_psw: 272 rules run on each strip, 4.2 to 19.9 minutes a strip; 0 markers counted, 0 inside the kit's macros, 43381 in the margins
   CHECK PASS windowed_extra

The run took 51 minutes on eight cores, on the R13 GDS at commit 2dc49ea, beside the command's
run and CI.

Every point of the die lies in one strip's core, at least 50 um from that strip's cut lines, so
each rule that reaches less than that is judged as on the whole layout; the strips' markers in
the margins are the cuts' open shapes, as in the pieces above. ``make windowed-extra-fault`` runs
the middle strip as it is, which must have no counted marker (0 counted, 2,159 in the margins,
13.4 minutes), and again with a 0.3 um wide NWell drawn in its core:

.. code-block:: text

   narita_psw: 272 rules run on each strip, 13.7 to 13.7 minutes a strip; 1 markers counted, 0 inside the kit's macros, 2159 in the margins
     NW.a: 1
   PASS the drawn NWell of 0.3 um width is marked (NW.a) and counted
   CHECK PASS windowed_extra_fault

It is in ``make check-faults``.

Run R14 (release 1.2)
~~~~~~~~~~~~~~~~~~~~~

On R14's GDS (25 December, signoff 1.6d) ``make windowed-extra`` passed in 57 minutes on eight
cores:

.. code-block:: text

   narita_psw: die 4472.64 x 2236.32 um, 23 strips of 200 um with 50 um margins, 4 placements of psw_slice taken out, 4 kit macro placements
   narita_psw: 272 rules run on each strip, 3.5 to 20.7 minutes a strip; 0 markers counted, 0 inside the kit's macros, 44787 in the margins
   CHECK PASS windowed_extra

The command's own run (``make drc-extra``, ``-j 3``, from 05:51) was tried again. By 08:40 every
part but extra0 and extra4 had ended, and the only marker was one M3.d at (2594.9, 1555.2) um, by
the north pins of ``u_slice2``, which ``make min-area-markers`` settles at 0.1449 um2. extra0 and
extra4 had run over 2 h 30 min by then without a result, so both ``tool:`` rows stay.

The two markers
~~~~~~~~~~~~~~~

Both are M3.d (minimum Metal3 area, 0.144 um2), on 0.52 by 0.20 um wire ends 0.74 um inside the
north edge of slices 3 and 1, at (3,757.965, 1,558.940) and (1,617.165, 1,558.940). Each wire end
lies on the Metal3 pads of a stacked Via2 and Via3 that lie in via cells of the slice's GDS. A
probe of the command's checked layout and of the R13 GDS with KLayout 0.30.12 showed:

- in the checked layout the wire end stands alone: the pads are not there;
- in the slice's GDS the wire carries a net-name property (``blk_data[40]`` for the first) and the
  pads carry none, and a merged region of the slice's Metal3 keeps the two apart, while the same
  shapes merged without properties make one polygon of 0.1449 um2;
- the top draws no Metal3 within 0.3 um of either spot.

The command builds the black box's edge from that merged region, so a wire end can be checked
without its pad. The slice's own run passes M3.d on the same GDS file. The item stays open as a
``tool:`` row under ``narita_psw-extra`` in ``signoff/pending``, and
``checks/extra_drc/min_area_markers`` stands in for such markers alone: for each minimum-area
marker inside a slice it merges the metal near the marker in the flat layout, properties dropped,
and holds the polygon to the rule's area. Any other marker fails it.

.. code-block:: text

   PASS M3.d (extra5.lyrdb) at (3757.965, 1558.940) to (3758.485, 1559.140): the Metal3 polygon that holds it is 0.1449 um2, at least 0.144
   PASS M3.d (extra5.lyrdb) at (1617.165, 1558.940) to (1617.685, 1559.140): the Metal3 polygon that holds it is 0.1449 um2, at least 0.144
   2 markers, 2 settled, 0 open
   CHECK PASS min_area_markers

On a copy of the GDS whose slice lacks the via cells under the first marker, the first polygon is
0.1040 um2 and the check fails (``min-area-markers-fault``). The real polygons are 0.0009 um2 over
the rule; nothing was changed in the layout.

Run R15
-------

On R15's top GDS (25 December, signoff 1.6d) ``make windowed-extra`` passed, six strips at a time
in 40 minutes, beside the top's release run:

.. code-block:: text

   narita_psw: 272 rules run on each strip, 2.0 to 10.6 minutes a strip; 0 markers counted, 0 inside the kit's macros, 44732 in the margins
   CHECK PASS windowed_extra

The command's own run (``make drc-extra``, ``-j 3``) was started at 20:31, after R15's whole runs.
Parts extra1 (LU.a, 686 s), extra2 (LU.d, 878 s) and extra3 (920 s) ended with no error, and extra5
(499 s) with two M3.d markers of the known kind, at slice wire ends by the north pins of slices 2
and 3. ``checks/extra_drc/min_area_markers`` on extra5's report settles both:

.. code-block:: text

   PASS M3.d (extra5.lyrdb) at (4065.645, 1555.160) to (4066.165, 1555.360): the Metal3 polygon that holds it is 0.1449 um2, at least 0.144
   PASS M3.d (extra5.lyrdb) at (3714.285, 1555.160) to (3714.805, 1555.360): the Metal3 polygon that holds it is 0.1449 um2, at least 0.144
   2 markers, 2 settled, 0 open
   CHECK PASS min_area_markers

extra0 and extra4 were still running when this record was written, and the end of the working
session stops them, so the two ``tool:`` rows stay. An earlier start on R15b had been stopped when the top was built again.

Run R16
-------

On R16's top GDS (25 December, signoff 1.6d) ``make windowed-extra`` passed, five strips at a
time, in a copy of the build beside the slice's whole run:

.. code-block:: text

   narita_psw: 272 rules run on each strip, 1.6 to 9.1 minutes a strip; 0 markers counted, 0 inside the kit's macros, 44740 in the margins
   CHECK PASS windowed_extra

The command's own run (``make drc-extra``, ``-j 3``) started at 23:34 in the same copy, once the
slice's whole run had passed on the slice's GDS. Parts extra1, extra2 and extra3 ended with no
marker (by 00:15), the main rules (back, front, wells) with none, and extra5 with the two M3.d
markers of R15 at the same places, which ``checks/extra_drc/min_area_markers`` settles again at
0.1449 um2 each (``CHECK PASS min_area_markers``). extra0, the deck's remaining rules, ended for
the first time on the top's whole die, at 02:43 after 11,021 s, with no marker:

.. code-block:: text

   Number of DRC errors for maximum rule set: 0
   ... KLayout DRC run for maximum ruleSet completed in 11020.57 seconds

extra4 (LU.c and LU.c1) had run 4 h 15 min without ending when it was stopped, so that this change
could land. The command therefore gave no verdict, and the two ``tool:`` rows stay as they are.

Antenna rules across the slice's edge
-------------------------------------

Sign-off's antenna check runs the router's antenna check on the top's layout database, which the
command builds from the top's DEF and the LEF files of its configuration. For the slice that is
the abstract ``build/psw_slice/final/psw_slice.lef``, written from the routed slice by
``flow/views_routed.tcl``. The abstract carries antenna values: ANTENNAGATEAREA on 231 of the 233
input pins (232 lines, since ``core_rst_n`` has two layers), every input except the two unread
top bits of ``cand_data``, and ANTENNADIFFAREA on all 85 outputs, with the partial metal areas
and the slice's cumulative ratios. So the check does judge the nets that cross the slice's edge
with the slice's gate areas. On R13 it reports 0 net and 0 pin violations at both levels
(``antenna/antenna.log`` of the whole runs). An earlier version of this record said that the
abstract has no antenna values. That was wrong, and it was never measured.

The top has 1,520 diodes beside the slice pins for the nets that cross the slice's edge, placed
by the flow before global routing.

A stricter copy of the kit's antenna deck, in which a diode protects a gate only from the layer on
which the metal reaches it, ran on the merged GDS of both levels of R13 as ``make strict-antenna``
(commit 8b74f80) and marked nothing (31 rules, 0 markers at each level). Its rule was neither the
kit's nor the specification's, and antennas are judged by sign-off's own check, so it was taken
out of ``make checks``, ``make signoff`` and the project. No fault of sign-off's antenna check has
been shown on this design, so no own check stands in for it.

On R15a, the first top layout with the mends at the top's ports, that check failed on one net
(``net14014``, a 1.5 mm Metal4 run down a channel to ``u_slice0/scan_en``, ratio 1721.55 against
200), while the flow's own check had reported none. The layout tool's database drops the gate areas
that the slice's abstract gives under ``ANTENNAMODEL OXIDE1``, so the flow's antenna check and
repair took every slice input for no gate. R14's nets into the slice had passed sign-off's check
without that repair. The flow now enters each input's area again as a default model
(``block_gate_areas``, ``port_mends.rst``). It takes the first area line of each pin, so of
``core_rst_n``'s two layers only the first counts in the flow. Sign-off's check counts both and
passes on R15.
