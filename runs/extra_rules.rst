DRC with the kit's extra rules, and antenna rules across the slice's edge
=======================================================================

Both runs read the GDS of run R13 (built by ``make handoff`` from commit c1614be with the
configuration of 7b14836), rebuilt on this machine: both routed DEFs have the SHA-256 that the
release manifest gives (``release_manifest.rst``).

The top's DRC with the extra rules
----------------------------------

The top's whole run leaves the kit's extra rules out, as at a release of a design over 10,000
cells. ``make drc-extra`` (commit 1ee2852) runs them: it generates a configuration from
``signoff/narita_psw.toml`` with ``[decks] extra_rules = true``, the name ``narita_psw-extra`` and
patience 3, and runs ``signoff run ... --only drc -j 3``. The run recorded here was started before
that target existed, from a hand-made copy of the configuration with the same three changes and
the files copied from R13, and the macro report of a ``--only drc,lvs`` run of the slice on the
same slice GDS (drc 3,744 s, lvs 459 s, both passed).

With more than two cores the command cuts the extra deck into six parts, and runs them with the
main deck's three, here three at a time. The die is over 1 mm2, so each part may run 180 minutes
times the patience. The command keeps only the slice metal near the top's (the slice passed its
own run), and its checked layout is 219 MB, against 106 MB for the slice alone.

=========================  ==============  ===========  ============  =======
Part                       Started         Ended        Peak memory   Markers
=========================  ==============  ===========  ============  =======
extra1 (LU.a)              21:50           22:12        2.1 GB        0
extra2 (LU.d)              22:12           22:37        2.7 GB        0
extra3 (LU.d1)             22:37           23:01        3.1 GB        0
extra5 (metal, via rules)  23:01           23:13        2.9 GB        2 (M3.d)
main deck, wells           23:13           23:26        1.9 GB        0
main deck, front end       23:26           23:36        1.9 GB        0
main deck, back end        23:36           23:46        3.6 GB        0
extra0 (the other rules)   21:50           see below    3.8 GB        see below
extra4 (LU.c, LU.c1)       21:50           see below    2.1 GB        see below
=========================  ==============  ===========  ============  =======

The parts extra0 and extra4 were still running when this record was written, at 01:26, after
3 hours 36 minutes; they have no result, and the run has no verdict. Each may run 540 minutes.

Peak memory is the largest resident size sampled every 30 s. The least free memory on the machine
during the run was 31.7 GB of 47 GB. The earlier run that was stopped for lack of memory ran at
``-j 2``, where the command runs the extra deck uncut, beside the whole runs. On the slice alone the longest parts took
47 minutes (extra0) and 62 minutes (extra4).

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

Antenna rules with the diode counted from its own layer
-------------------------------------------------------

Sign-off's antenna check reads the router's abstract of the slice, which has no antenna values, and
the kit's antenna deck takes a whole net as protected once a diode sits anywhere on it. The top has
1,520 diodes beside the slice pins for the nets that cross the slice's edge.
``make strict-antenna`` (``checks/antenna/strict_antenna``, commit 8b74f80) runs a copy of the
kit's antenna deck, written at run time, in which a diode protects a gate only from the layer on
which the metal reaches it, on the merged GDS of each level:

.. code-block:: text

   psw_slice: 31 rules run, 0 markers
   CHECK PASS strict_antenna
   narita_psw: 31 rules run, 0 markers
   CHECK PASS strict_antenna
   CHECK PASS strict_antenna (both levels)

The slice took 15 minutes (2.4 GB) and the top 70 minutes (5.9 GB), side by side on one core each.
``make strict-antenna-fault`` passes a bare inverter of the kit and fails the same inverter with a
Metal1 wire of 120 um2 on its input (Ant.b_Metal1).
