First full pass: run R12
========================

Run R12 is the first build that every check was run on: both levels from synthesis through clock
tree, routing, ECO, fill and GDS (``make handoff``, 2 minutes 35 seconds at eight threads), whole
``signoff run``\ s of the slice and of the top, and the project's own checks (``make checks``). It
was built in the project's build folder from commit b404319. This record gives the causes and
fixes that led from R11 to R12, then the results.

From R11 to R12
---------------

**The flow timed lighter wires than sign-off.** A top run of R11 limited to the timing, layout and
logic checks failed setup by 0.388 ns at the slow corner, where the flow's own final report had
read +0.20 ns:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.38809 ns (at least 0), u_intake.blk_data[41]$_DFFE_PP_/Q
        to u_intake.part_sum[1][8]$_DFFE_PP_/D; 3 of 18128 endpoints miss
   note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88

The path ran through five cells driving 150 to 380 fF with edges of 1.0 to 1.4 ns, well inside
the kit's 2.5 ns slew limit, so repair had left them alone. The flow read the same extraction
unscaled. The ECO, the final reports and the slice's timing views now read the capacitance scaled
by 1.12 for setup and 0.88 for hold (``scripts/scale_spef``), and repair holds every net to
0.75 ns of slew. On the first build with both changes the flow read +0.42 ns at the top where it
had read +0.05 ns without the slew bound. The ECO now repairs setup to 0.15 ns, because the next
builds showed the flow and sign-off still differing by up to 0.11 ns either way.

**Placement regions overlapped.** The crossing-bus station columns started at the band's floor,
inside the port-bank strips of slices 1 and 2, and 46 cells failed sign-off's region check
(``check_placement: region placement (46): hold16726, ...``). The stations now start above the
port banks. An allocator region in the AXI gap was tried as well, to shorten the allocator's
address path, but global routing then overflowed at the gap (``6235 nets must cross ... 3005
tracks``), so it was dropped.

**Scan outputs were unknown after reset.** The four-state check showed every ``scan_out`` at X in
functional mode on the R11 netlists, because each chain ended on a data flop without a reset. The
stitch now ends each chain on a flop with a reset whose output drives at most three pins.

**The top's tree was not balanced against the slices.** The tree builder balanced the latest
register of the slice's timing view against the top, so the slices' register mean came 0.21 to
0.23 ns ahead of the top's at the slow corner in R11, and the top took 1,761 hold cells. The top's
tree now reaches each slice clock pin 0.2 ns later (``set_clock_latency`` on the pin while the
tree is built). R12 has 947 hold cells at the top.

**A stage missed a changed setting.** Every stage sources its level's settings file, but only the
floorplan's input hash held it, so the region change was not rebuilt at first. Every stage's hash
now holds it.

Results
-------

=====================================  ====================  ====================
Figure (run R12)                       psw_slice             narita_psw
=====================================  ====================  ====================
Flow setup slack, scaled extraction    +1.70 ns              +0.17 ns
Flow hold slack, scaled extraction     +0.03 ns              +0.06 ns
Sign-off setup slack (slow)            +1.786 ns             +0.261 ns
Sign-off hold slack (fast)             +0.052 ns             +0.052 ns
Sign-off IR drop, worst rail           0.042%                0.704%
Sign-off power                         25.1 mW               177.6 mW (slices included)
Hold cells                             693                   947
Router DRC violations                  0                     0
Utilization, placed / routed           52.6% / 54.5%         53.3% / 55.4% (band)
=====================================  ====================  ====================

The first whole run of the slice on R12 passed 28 checks and failed only ``record``, whose row was
R11's (setup +1.536 ns against +1.786 ns now). A second whole run with ``--record`` wrote the new
row and ended SIGNOFF OPEN, with only the mutant item open (16 minutes at ten jobs). The first
whole run of the top passed 29 checks, including drc (without the kit's extra rules), lvs, gatesim,
mutants and ir, and failed only ``record``, since the top had no row yet. Its ``levels`` item is
open while the slice is. A second run with ``--record`` ended SIGNOFF OPEN (13 minutes at eight
jobs). Both summaries are in ``signoff_excerpts.rst``.

Own checks
----------

========================  ===========  ============================================================
Check                     Result       Figures
========================  ===========  ============================================================
``make scan-shift``       pass         3 slice chains of 1,637 to 1,638 flops and 16 top chains of
                                       1,747 to 1,748, every stream returned, no X once flushed
``make four-state``       pass         RTL and routed netlists of both levels, no control output
                                       unknown after reset
``make targets``          fail         utilization and slice balance (below), every other item passes
``make flat-timing``      pass         every mode at both corners, 25 s (table below)
========================  ===========  ============================================================

Flat timing reads both routed netlists, the top's parasitics and each slice's at its instance path,
scaled as in sign-off, and the top's constraints of each mode:

=========  ====================  ====================  =================================
Mode       Setup, slow (ns)      Hold, fast (ns)       Sign-off of the top, setup / hold
=========  ====================  ====================  =================================
func       +0.168                +0.028                +0.261 / +0.052
bist       +0.168                +0.028                +0.261 / +0.052
shift      +12.210               +0.028                +15.735 / +0.052
=========  ====================  ====================  =================================

The worst hold is inside the slices (a BIST address pin of bank 0), 0.024 ns below the slice's own
run, because the flat constraints count the port budgets from the mean of all registers, slices
included. The worst path across a slice edge has +0.266 ns of hold. No net lacks parasitics.

The target check's misses are listed in ``signoff/pending``:

.. code-block:: text

   FAIL floorplan_slice slice utilization 54.5% (cells and macros over the die, placed 52.6%), target 52%
   FAIL floorplan_top top utilization 55.4% (the top's cells and macros over the band, placed 53.3%), target 52%
   FAIL slice_balance_slow u_slice2/core_clk at 1.190 ns: ... register mean 3.178 ns, +0.073 ns from the
        top's mean 3.104 ns; limit within the top's registers, 3.055 to 3.174 ns

Utilization grows by about two points in the tree and repair, and the slew bound added about half
a point at placement. The outlines were sized for 52% at placement and were not changed in this
pass. Every macro is clocked 0.56 to 0.62 ns before its registers at the slow corner at both
levels, each slice corridor uses 24% to 43% of its tracks (limit 60%), and all three channels are
29.76 um.

Each check was also run on a bad input (``make check-faults``): a chain cut, a scan select tied,
the slice reset taken from the scanned flop, a control flop's reset removed, the period cut by
20%, one slice net in a hundred left out of the parasitics, a slice moved by 5 um and a slice
netlist with a chain cut. Each was caught, on the copies of R11 and again on R12
(``make check-faults``, 36 seconds).

Power-up BIST
-------------

The power-up procedure of the test description was simulated on both routed netlists of R12 with
W = 5, H = 2, plane bases 0x1000_0000, 0x1001_0000 and 0x1002_0000 and pitches of 64, 32 and 16
bytes, the word 0x1_0010_0020_0040_1002_0000_1001_0000_1000_0000_0205. Those pitches are below the
planes' widths of 80, 40 and 24 bytes, which the interface description does not allow. BIST makes
no AXI request, so the run's BIST result does not depend on them. The test description now gives
pitches of 80, 40 and 24 bytes, and the power-up procedure was not simulated again with them.

From a clean checkout
---------------------

``make signoff`` on a clean checkout of commit d34937a, with an empty HOME, rebuilt both levels
from synthesis and wrote DEFs byte for byte equal to R12's. It then gave the same verdicts
(``SIGNOFF OPEN psw_slice ... 28 passed; open: mutants`` and ``SIGNOFF OPEN narita_psw ... 29
passed; open: levels``), passed the scan shift, four-state and flat timing checks, and failed
only the target check's listed items, so the command ended with ``signoff: failed: checks``. It
took 31 minutes 20 seconds.
