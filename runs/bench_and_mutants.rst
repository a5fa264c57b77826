Testbench, mutants and coverage
===============================

The top-level testbench runs ten times (``+test=`` workload, bist, resets, handshake,
frame_change, backpressure, edges, search, test_mode, bist_fault). The slice is tested in place
by the same bench, through ``narita_psw_tb.dut.u_slice0`` to ``u_slice3``. Each macro is simulated
with our own behavioural model (``tb/sram_models``), which can hold a stuck or coupled bit for the
BIST fault run. On the nine runs that existed before the model, the kit's macro model and ours gave
the same logs.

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
