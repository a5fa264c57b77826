Testbench, mutants and coverage
===============================

The top-level testbench runs ten times (``+test=`` workload, bist, resets, handshake,
frame_change, backpressure, edges, search, test_mode, bist_fault). The slice is tested in place
by the same bench, through ``narita_psw_tb.dut.u_slice0`` to ``u_slice3``. Each macro is simulated
with our own behavioural model (``tb/sram_models``), which can hold a stuck or coupled bit for the
BIST fault run. On the nine runs that existed before the model, the kit's macro model and ours gave
the same logs.

Slice port monitor
------------------

Each of the four slices has a monitor of its own ports (``tb/psw_slice_monitor.sv``). The slice's
sign-off runs the top's testbench on the slice harness (``tb/psw_slice_harness.sv``), which
``scripts/slice_harness`` generates from ``rtl/top/narita_psw.sv``: the same RTL under the name
``psw_slice_harness``, with a monitor instance beside each slice on the same nets. The bench takes the
harness under the define ``PSW_SLICE_MONITORS``, which only the slice's design description sets. The
monitors therefore run in every run of the slice's bench, coverage and mutant checks, and in its
gate-level simulation on the slice netlists, and the bench never reaches inside the design under
test. The top's own runs take ``narita_psw`` itself, without monitors, because there the slice ports
lie inside the design. ``make slice-harness-check``, part of ``make test``, fails when the committed
harness is anything but the top's RTL with the four monitors (``make slice-harness-fault`` shows it
failing on a changed top RTL).

A monitor samples every port 1 ps after each falling edge of ``core_clk``, when the slice and the
port bank north of it have settled, and once more 1 ps after each fall of the slice's
``core_rst_n``, before the next rising edge. Reset values are judged only after a fall of
``core_rst_n`` or after a clock edge that found it low, because the gate-level runs start from
random states and all ones. The rules are those of
the section Slice of the interface description and of its table of the slice ports in reset.

A failure is reported through ``report_error`` as ``slice monitor CHECK (PATH): cycle N: ...``,
with the instance path of the slice, so every run of the bench fails on it. Each check prints at
most five messages in a run.

.. list-table:: Checks and the faults that show them
   :header-rows: 1
   :widths: 16 50 22 12

   * - Check
     - Rule
     - Fault (``+slice_monitor_fault=``)
     - Run
   * - ``reset_value``
     - ``blk_ready``, ``cand_ready``, ``wreq_valid``, ``mv_valid``, ``bist_done``, ``bist_fail`` and
       ``scan_out`` are 0 while ``core_rst_n`` is low, also 1 ps after an assertion between edges
     - ``blk_ready_lost_reset``, ``bist_fail_in_reset``
     - resets
   * - ``reset_hold``
     - ``wreq_data`` and ``mv_data`` keep their value from the assertion until their valid rises
     - ``mv_data_in_reset``
     - resets
   * - ``release_ready``
     - ``blk_ready`` and ``cand_ready`` are 0 until the first edge that finds ``core_rst_n`` high,
       then 1 until the first transfer
     - ``cand_ready_early``
     - resets
   * - ``blk_hold``
     - a beat offered holds until ``blk_ready``. ``blk_valid`` may drop only in a cycle with
       ``wfill_valid`` high, and the same beat must return
     - ``blk_data_change``
     - edges
   * - ``blk_last``
     - ``blk_last`` exactly on beat 31 of every block
     - ``blk_last_early``
     - edges
   * - ``cand_hold``
     - ``cand_valid`` and ``cand_data`` hold until ``cand_ready``
     - ``cand_ready_drop``
     - edges
   * - ``cand_data``
     - bits [63:62] are 0, the block index is n mod 4 for slice n and equals by x W + bx, and A and
       B lie inside the coarse range and the quarter plane, with B equal to A only in a 1 x 1 frame
     - ``cand_spare_bits``
     - edges
   * - ``wreq_hold``
     - ``wreq_valid`` and ``wreq_data`` hold until ``wreq_ready``
     - ``wreq_ready_drop``
     - edges
   * - ``wreq_single``
     - no request is taken while another is open (from its transfer to ``wdone``)
     - ``wdone_missed``
     - edges
   * - ``wreq_window``
     - a half window is A's or B's of a block that the slice holds, and a full window lies around a
       half winner within 4 half pixels of A or B
     - ``wreq_origin``
     - edges
   * - ``wfill_request``
     - no window word while no request is open, so none after its ``wdone``
     - ``wdone_early``
     - edges
   * - ``wfill_select``
     - ``wfill_sel`` is never 3 and is 2 for a half window, 0 or 1 for a full one
     - ``wfill_sel_three``
     - edges
   * - ``wfill_address``
     - each word lands in the modulo footprint of the open window, with at most 48 or 96 words
     - ``wfill_addr_flip``
     - edges
   * - ``wfill_overlap``
     - ``wfill_valid`` and ``blk_valid`` are never high together
     - ``blk_valid_in_fill``
     - edges
   * - ``wdone_request``
     - ``wdone`` only while a request is open, and never in a cycle with a window word
     - ``wdone_twice``
     - edges
   * - ``mv_hold``
     - ``mv_valid`` and ``mv_data`` hold until ``mv_ready``
     - ``mv_valid_drop``
     - backpressure
   * - ``mv_order``
     - each result carries the index of the oldest candidates held
     - ``mv_index``
     - edges
   * - ``mv_vector``
     - the vector lies within 12 pixels of four times A or four times B
     - ``mv_vector``
     - edges
   * - ``bist_start``
     - ``bist_start`` is a one-cycle pulse
     - ``bist_start_long``
     - bist
   * - ``bist_traffic``
     - ``bist_start`` only with no valid, no partial block, no block held and no request open, and
       no valid while a run is in progress
     - ``bist_start_in_traffic``
     - edges
   * - ``bist_done``
     - ``bist_done`` rises only after a ``bist_start`` since the release, no sooner than 10,248
       cycles after it, falls only after a new ``bist_start``, and is cleared before the next run
       could end
     - ``bist_done_drop``
     - bist
   * - ``bist_fail``
     - ``bist_fail`` is 0 until a run after the release, stable while ``bist_done`` is high, and a
       bit set during a run stays set until it ends
     - ``bist_fail_change``
     - bist

A fault changes only what the monitor of ``u_slice0`` sees, never the design. ``make
monitor-faults`` (``tb/monitor_faults.mk``) runs each fault in its bench run in the four-state
simulator, on a copy of the slice's design description under ``build/monitor/faults``, and counts it
caught when the run fails and its first monitor message is that check's on ``u_slice0``. All 23
faults were caught, each by its own check alone. With a fault name that corrupts nothing the run
passed and the target failed.

The window fill takes the slice's write path ahead of a waiting source beat (interface description,
Where requests meet), so the top lowers ``blk_valid`` in every fill cycle while a beat waits. The
monitor accepts that drop only in a cycle with ``wfill_valid`` high, and requires the same beat
afterwards. No run stalls ``cand_*`` or ``wreq_*`` at any slice, so their hold checks are shown by
the faults alone.

The monitors count each core reset that falls between two ``core_clk`` edges while that slice's
``bist_fail`` is nonzero, in ``resets_with_bist_fail`` of the bench package, and the ``bist`` and
``resets`` runs fail if the count stays 0. The ``bist`` run counts its two resets 300 and 301
cycles into a failing run of slice 0. The ``resets`` run adds one a quarter period after a rising
edge, about 400 cycles into a run in which a stuck bit in slice 2's full bank 0 has set its fail
bit, and then runs a frame.

A first version bound the monitor to the module ``psw_slice``. Every bench run passed with it, but
the sign-off command's design check counts a ``bind`` as a place where the bench reaches inside the
design (``bench/inside``) and failed at both levels, so the monitors moved into the harness.

With the monitors the ten runs took 30.5 s together in Verilator (32.9 s before, on the same loaded
machine). ``signoff run signoff/psw_slice.toml --only gatesim`` passed all 80 runs on the slice's
synthesized and final netlists with the bound monitor, and again with the harness (GATESIM_RESULT).

Bench figures
-------------

From ``signoff run signoff/narita_psw.toml --only lock,design,bench``:

.. code-block:: text

   PASS  bench        13 of 13 items passed, 25 s
   figures: bench_cycles_per_block=221.5 bench_slice_cycles_per_block=888.7 bench_bist_cycles=20489

All ten runs together take about 8 s of simulation in Verilator. The rest of the check's time is
the build.

Failures on the way
-------------------

The first full runs failed in three ways, each fixed at its cause:

* Every run stopped with more than 8 bursts outstanding. The AXI master keeps up to 16, because 8
  carried only 0.39 beats a cycle at 64 cycles of latency, against the 0.417 that one block per 460
  cycles needs. The memory model now allows 16 and the workload prints the peak, which is 16.
* ``bist`` hung: a BIST request that met a frame start left the intake holding one beat of a block
  that BIST would never let finish. BIST now starts only from the registered pending bit, and only
  at the end of the open frame.
* ``frame_change`` failed its address check after an early ``src_sof``: the intake accepts and holds
  that beat while the old frame drains, so the old frame's window reads go on after the transfer.
  The specification states this, and the memory model now accepts the old frame's planes until its
  last result has left, and no read of the new frame's planes before that.

Mutants
-------

``signoff run --only mutants`` at each level, with the default draw:

==========  ========  =============  ======  =======
Level       Draw      Caught         Bar     Result
==========  ========  =============  ======  =======
narita_psw  all       27 of 30       26      pass
narita_psw  control   16 of 20       14      pass
psw_slice   all       24 of 30       26      open
psw_slice   control   18 of 20       14      pass
==========  ========  =============  ======  =======

The BIST fault run caught most of the earlier BIST survivors (collar compares, address ranges,
pattern constants and the clear pulse). The six slice survivors of the full draw change nothing that
reaches a port. A source-buffer write is overwritten before the buffer is read. A search clear
can never meet a finish. The BIST clock inverted on the source macro only moves zero-delay reads by
half a cycle. Three flops lose their reset but reload from reset logic before they are used. The
item stands in ``signoff/pending`` with these reasons. The top's mutant run takes about six minutes
at six jobs, and the slice's about three.

The proof of slice mutant 15
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Slice mutant 15 sets bit 3 of ``rows + k`` for lane 1 in the sequencer's lane-active compare. At
full resolution (16 rows) lane 1 then stays active for the steps after its last row, which only
opens the clock gate of its accumulators. The three phase sums of that last row are read at the
finish, one a cycle, before the first extra clock edge, and the next band clears all three sums
at the lane's first step, so no output changes. The command counts such a mutant as equivalent
once its proof ends, and the draw reaches the bar of 26 of 30 only with it: the other four
survivors (2, 5, 22 and 30) change nothing at the ports in any use that the interface allows
(the review's table of mutant survivors).

The command runs that proof under a fixed limit of 20 s of CPU time (its command files in
``mutants/proofs``), which its ``patience`` does not raise: a run with ``patience = 2`` wrote the
same limit. Thirteen runs of the slice's mutant check on 24 December, all with the same RTL and
bench:

==================================================  =====  ==============  ============
Run                                                 Jobs   Proof time      Mutant 15
==================================================  =====  ==============  ============
whole and release runs at d8674d1, clean-checkout   4-8    17.2 s (whole)  equivalent
``make signoff``, CI check of 3e47a7b (4 runs)
CI at 3e47a7b                                       8      not known       survivor
``--only mutants``: patience 2, all cores busy,     8, 3   12.9 to 18.0 s  equivalent
at three jobs, beside the extra-rule DRC (5 runs)
clean checkout of 583be24 (``.ci/run``)             4      20 s, stopped   survivor
clean checkout of 4a24567 (``.ci/run``), release    8      not measured    equivalent
run of the slice at 4a24567 (2 runs)
==================================================  =====  ==============  ============

The proof time runs from its command file to the end of its log; one run sampled 13.2 s of CPU
time. The command's recorded proof command, run outside it on the files of one run, took 12.6,
14.9 and 17.0 s of CPU in three runs side by side. So the same design reads 26 or 25 of 30
depending on the machine's load, and fewer jobs did not help (the run at four jobs stopped). The
item is a ``tool:`` row in ``signoff/pending``; a run in which the proof ends passes it with a
note that nothing fails under the row.

An own proof was tried first. Both slices were read with the SRAM macros cut out (their outputs
shared inputs), each clock gate turned into an enable of the registers behind it, and the miter
written for ABC from a start of zeros. For lanes 2 and 3, whose gates also need half resolution,
signal correspondence alone proves the same change in seconds. For lane 1, the drawn mutant, six
runs of ABC's engines (property-directed reachability with and without abstraction, and
interpolation, up to 45 minutes each) ended undecided, so no own proof stands in.

``make mutant-lockstep`` (``checks/mutant_lockstep/lockstep``) stands in instead. It runs the
slice's bench with a second slice beside each of the four, built from the RTL with the mutant,
taking the same inputs, and compares every output at both edges of ``core_clk``. The BIST fault
run is left out, since its checks count every SRAM model and it runs no search. It shows no effect
under the bench's inputs, not under all inputs:

.. code-block:: text

   CHECK PASS mutant_lockstep: lane 1, bit 3 of the bound stuck at 1: 9 runs (+test=bist_fault left out), 3350020 samples of 4 slices, no output differs

Its bad input, the same bit stuck at 0, leaves lane 1 without rows, and ``make
mutant-lockstep-fault`` sees the outputs differ (``test_search``: slice 1 in 19,798 of 82,921
samples). Both run in ``make test``.

Coverage
--------

``--only coverage`` at both levels, before the BIST fault run was added:

==========  ==============  ==============
Level       Lines           Branches
==========  ==============  ==============
narita_psw  99.19%          98.47%
psw_slice   98.28%          98.38%
==========  ==============  ==============

What stayed uncovered then was the collar's fail branch, which the fault run now reaches, three
defensive cases of the refinement controller, a saturating counter and a fully clipped window.
