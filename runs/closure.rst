Closure: run R13
================

Run R13 closes the layout targets that R12 left open. It was built by ``make handoff`` from commit
c1614be (synthesis of both levels, then every layout stage, about four minutes at eight threads),
and the same layout was signed off by whole ``signoff run``\ s of both levels with ``--record``
(commit 2123188 holds the recorded figures). The project's own checks (``make checks``) pass on it.
What stays open is the slice's mutant draw, 25 of 30 against a bar of 26, and with it the top's
``levels`` item. This record goes through the open items of R12 by class.

Utilization and outline
-----------------------

R12 routed at 54.5% in the slice and 55.4% in the band, because the outline had been sized from the
placed cell area and the tree, hold and antenna cells add about two points. The outline is now
derived from R12's routed cell areas plus the spare cells, at 52% (``flow/config_outline.tcl``),
with the same arrangement: four slices in a row, 29.76 um channels, and a die twice as wide as tall.
The floorplan check now holds a routed level to 51.5% to 52.5%, and a placed level, which is all
that CI sees, to 48% to 52.5%.

==========================  ==========================  ==========================
Figure                      R12                         R13
==========================  ==========================  ==========================
Slice outline               1,070.88 x 1,515.78 um      1,101.12 x 1,549.80 um
Slice area (goal 1.73 mm2)  1.623 mm2                   1.707 mm2
Die                         4,392.96 x 2,196.48 um      4,513.92 x 2,256.96 um
Die area (goal 10.3 mm2)    9.649 mm2                   10.188 mm2
Slice utilization, routed   54.5% (placed 52.6%)        51.7% (placed 49.9%)
Band utilization, routed    55.4% (placed 53.3%)        51.9% (placed 49.8%)
==========================  ==========================  ==========================

The top's supply feed points are now written by ``scripts/supply_feeds`` from the routed DEF's
TopMetal2 straps into ``signoff/narita_psw.supply.toml``, which the top's configuration includes.
The target check fails when a point is off a strap end or an end is unfed; moving one point by
40 um makes it fail (``make targets-fault``). On R13 all 224 strap ends are fed.

Slice port budgets
------------------

On the new outline the routed top broke eight of the slice's port budgets that the placed top had
kept. Routing and the top's hold repair added up to 1.5 ns to an output's share: ``bist_done`` of
slice 2 took 1.848 ns against a budget of 0.7 ns, through two hold delay cells on a path with
5.5 ns of setup slack. The budgets in ``constraints/psw_slice.sdc`` are now the longest share of
the four placements in the placed top and in two routed builds, plus 0.2 ns, rounded up to 0.1 ns.
The routed share of one port (``wreq_valid``) moved by 0.5 ns between the two builds, which is why
the margin is there. On R13 every placed and routed share lies within its budget. The smallest margins are those
of ``wreq_ready`` (0.707 ns routed against 1.0 ns) and ``bist_start`` (0.585 ns against 0.9 ns). The sign-off command's ``sdc`` check then
failed two inputs whose configured budgets were above the new constraints, so the slice's
configuration now repeats the constraints' budgets. The per-placement tables are in the budget
document (``doc/slice_budgets.rst``).

Clock balance at the top
------------------------

In R12 one offset of 0.2 ns on all four slice clock pins left the slices' register means up to
0.073 ns (slow) and 0.033 ns (fast) after the top's mean, past the top's own register spread. The
first build on the new outline, with the same offset, put slices 2 and 3 0.158 and 0.150 ns before
the top's mean: the tree stage's placement estimates put the slices' registers up to 0.2 ns away
from where routing puts them, so the balance cannot be set there.

The tree now balances a slice clock pin by its view's insertion delay alone, which leaves the
slices early once routed. The ECO measures each slice's register mean against the top's on the
extracted wires at both corners (pin arrival plus the view's insertion at the pin's slew, less the
step from the slice's latest register to its mean, as the target check computes it) and adds at
most one buffer a round on each slice clock pin, then sizes it on the extracted wires in the next
round. A first version that added buffers until the estimate was met put two on slice 0 and
overshot the fast window by 0.008 ns. The ECO log of R13:

.. code-block:: text

   block clock: u_slice0/core_clk  slow -0.142 (top -0.073 to +0.059)  fast -0.037 (top -0.028 to +0.021)
   block clock: u_slice0/core_clk needs 0.102 ns at the slow corner (score 0.51)
   block clock: u_slice0/core_clk, one buffer, +0.093 ns at the slow corner
   ...
   block clock: u_slice0/core_clk  slow -0.044 (top -0.073 to +0.059)  fast +0.005 (top -0.028 to +0.021)

==============================  ======================  ======================
Slice register mean, R13        slow (window)           fast (window)
==============================  ======================  ======================
``u_slice0``                    -0.048 ns               -0.018 ns
``u_slice1``                    -0.070 ns               -0.010 ns
``u_slice2``                    -0.033 ns               +0.006 ns
``u_slice3``                    -0.048 ns               -0.003 ns
Top's registers                 -0.071 to +0.060 ns     -0.029 to +0.022 ns
==============================  ======================  ======================

The figures are the target check's, timed one corner a session on the final netlists. At the port
registers, the top's four port banks are clocked at 3.071, 3.084, 3.117 and 3.084 ns (slow, mean
of each bank's 581 flops, spread within a bank 0.074 to 0.105 ns) and at 1.255 to 1.272 ns (fast).
The slice's 569 port flops come 1.762 ns (slow) and 0.722 ns (fast) after its clock pin, spread
0.050 and 0.032 ns, so in place they sit 0.008 to 0.031 ns (slow) and 0.004 to 0.015 ns (fast)
after their bank. Sign-off reads a port skew of 0.096 ns at the top and 0.124 ns in the slice.

The SRAMs keep their early clock. After the new outline the slice's source buffer came out
0.482 ns ahead of its registers, outside the designed 0.6 +- 0.1 ns, because its clock wire routed
longer than the tree stage estimated. The ECO now takes out the buffer that drives only a macro's
clock pins when the macro is more than 0.07 ns late; the source buffer went to 0.688 ns. On R13 the
macros lead their registers by 0.603 to 0.688 ns in the slice and 0.576 to 0.620 ns in the band at
the slow corner.

Structure at the macro pins
---------------------------

The target check now traces, on the routed netlists of both levels, every functional input of the
20 macros back to a flop outside the BIST collar through buffers and inverters only, every
``A_BIST_*`` pin to a collar flop, and every ``A_DOUT`` bit forward to the D pin of its bit of the
wrapper's read-data register. All pass on R12 and R13 (on R13 at most 13 buffers or inverters on an
input and 3 on a read bit). An AND gate inserted on one ``A_DOUT`` bit of a netlist copy fails the
``macro_read_data`` item (``make targets-fault``).

Spare cells
-----------

Each level now carries groups of an inverter, a buffer, NAND2, NOR2, A21OI, MUX2 and a reset flop,
with two tie-low cells, on an even grid over the free rows (``flow/spares.tcl``): 15 groups (135
cells) in the slice and 30 groups (270 cells) in the top, 0.45% of each level's routed cells. They
are placed after scan stitching and are in no chain. Equivalence, LVS, DRC and gate simulation pass
at both levels with them. Two own checks needed a change: the flow check now lets only the spare
flops' clock pins stay unclocked, and flat timing and the release read-back leave the spare cells'
open outputs out of the count of drivers without parasitics.

Mutants
-------

The slice's draw stays at 25 of 30 after three attempts:

- R12 added a coupling fault to the macro models and a BIST run with it (24 to 25 of 30).
- Run ``bist`` now resets the core 300 and 301 cycles into a failing BIST run and checks the reset
  values. Probes confirmed that the slice's ``bist_fail`` and the source collar's ``access_read``
  held non-reset values when the reset came, and both mutants still survived, because their
  readers are reset at the same instant.
- A bench of the slice alone was tried, to check the outputs' values while an asynchronous reset is
  held with the clock stopped. A probe showed that it would catch the lost reset of ``bist_fail``,
  but the specification gives the slice's ``bist_fail`` no value in reset (it has a meaning only
  while ``bist_done`` is 1), so no test of the specification can require one. The bench was not
  written.

The five survivors and the tests that reach them are in the review table (Narita-PSW design review,
Mutant survivors). The top's draw is 27 of 30 and 16 of 20, above its bars.

Hold and timing
---------------

==============================  =================  ==============  ==============
Figure                          R12                R13 slice       R13 top
==============================  =================  ==============  ==============
Sign-off setup, slow            +1.786 / +0.261    +0.875 ns       +0.088 ns
Sign-off hold, fast             +0.052 / +0.052    +0.068 ns       +0.023 ns
Flat setup (func, bist)         +0.168 ns          +0.173 ns       (one flat run)
Flat hold (every mode)          +0.028 ns          +0.052 ns       (one flat run)
Flat shift setup                +12.210 ns         +8.036 ns
Worst IR drop                   0.042 / 0.704%     0.047%          0.658%
Power on the workload           25.1 / 177.6 mW    24.7 mW         174.8 mW
==============================  =================  ==============  ==============

The slice's setup slack fell from +1.786 to +0.875 ns. Its worst path now lies inside the SAD array
(``u_array.segment[17]`` to ``u_array.g_unit[0].u_row.pair[1][8]``), in a netlist synthesized
again with the new constraints (22,327 cells against 22,482). The cause is the timing repair after
global placement, which raises the worst slack until its worst endpoint is one that it cannot
improve. With the port budgets from the routed top, that endpoint is the output ``blk_ready``
(6.8 ns outside the slice, a flop straight to the pin), at +1.215 ns, and the repair stops there
with the array's paths at +1.2 to +1.3 ns. With the R12 budgets it went on to +1.68 ns, all in the
array. Two experiment runs of the slice from global placement to the ECO, on commit 28520ed and
outside the build, showed it:

=========================================================  ============  ============
Slice run (layout tool's own figures, slow corner)         Placed WNS    After ECO
=========================================================  ============  ============
R13: R13 budgets in synthesis and layout                   +1.217 ns     +0.78 ns
R12 budgets in synthesis, R13 budgets in layout            +1.18 ns      +0.79 ns
R12 budgets in synthesis and layout                        +1.73 ns      +1.55 ns
=========================================================  ============  ============

So the netlist is not the cause, and the array loses the margin that the repair would have given it
once an output's budget sets the worst slack. The slice still meets 8.70 ns by +0.875 ns in
sign-off; the flow was not changed, since R13 is the closed layout. The
top's worst path runs from the ring's configuration register ``u_ring_core.cfg[154]`` to the
allocator's ``clip_empty`` at +0.088 ns, against +0.261 ns in R12. The flat hold is set by the top's own output ``m_axi_rready`` (+0.052 ns at the fast corner)
and then by scan inputs into the port banks' scan flops (``scan_in[7]`` to
``u_port2.slice_wfill_data[52]``, +0.057 ns). Inside a slice the worst flat hold is +0.066 ns, at
an SRAM address pin, 0.003 ns less than the slice alone. The top's synthesized size is unchanged
at 44,168 cells, since neither its RTL nor its synthesis changed (bar 45,000).

Not done
--------

The top's DRC with the kit's extra rules was started on the R12 and the R13 GDS outside the whole
runs (``[decks] extra_rules = true`` in a copy of the configuration). Neither had finished when this
record was written, after 3 hours and 1.5 hours on one core each. A later run on R13, with the
deck cut into parts, and a second such run are recorded in ``extra_rules.rst``: two M3.d markers
from the command's black-box view of the slice, and two parts that do not end on the whole die
within a session, both listed as ``tool:`` rows with own checks standing in.
