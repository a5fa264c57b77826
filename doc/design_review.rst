========================
Narita-PSW design review
========================

The plan was reviewed against the requirements before any design work, the changes that followed
were reviewed a second time, release 1.0 a third time, and the power recovery plan of release 1.2
before its RTL changed. Each finding below was shown with a
failing case. The table keeps the case, its severity, the fix and the test or run that covers it,
with its state. "Passed" names a run that has passed, "planned" a test or run that is defined but
has not run to a pass yet, and "open" a finding that nothing covers yet. The testbench states come
from one Verilator run of each test (seed 1), the protocol model states from one run of the model
checker, and the layout states from the runs in the run table.

Plan review
===========

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 28 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - The ring signalled a new configuration by toggling a bit. A ring reset after one update sets
       the toggle back, and the core captures the reset shadow as if it were new. After two updates
       a core reset sees no change and never reloads. A reset in the capture cycle clears shadow
       bits while the core samples them.
     - high
     - Four-phase level handshake with capture on the synchronized rising request. The shadow has no
       reset and changes only while no request is up. The core raises a reload level after its
       reset. The ring ignores its controls for two cycles after release.
     - Testbench run ``handshake``: ring reset alone after one and after two updates, core reset
       alone after two updates, each reset in each handshake cycle (passed). Run ``resets``: a ring
       access in the first cycle after release (passed)
   * - DR-2
     - Block row 0 needs quarter rows 0 to 15, but the refill brings four rows per block row, so the
       first rows of a frame were never loaded. After BIST the band held the March pattern for seven
       block rows. A band burst still returning when BIST starts writes next to an ``A_BIST_EN``
       edge, which the macro forbids.
     - high
     - Band rows carry a valid state cleared at frame start, core reset and BIST. Rows 0 to 19 are
       fetched before the first search. BIST starts only between frames with no read outstanding,
       and both enables are low around each ``A_BIST_EN`` edge.
     - Testbench run ``bist``: a frame, BIST, then a second frame checked against the model
       (passed). Assertion on the enable rule at each macro, which every bench run and gate
       simulation carries (passed, ``runs/bist_enable_rule.rst``)
   * - DR-3
     - The reset pipeline flop north of a slice sat before the test bypass. In shift it carries
       chain data, and every 0 passing through it resets the slice and destroys its three chains'
       load.
     - high
     - The bypass mux sits after the pipeline flop, on the slice side (``psw_reset_pipe``).
     - Scan shift simulation through each chain of runs R12 and R13, with runs of 0s and 1s that hold both
       values in those flops: all 3 slice chains and all 16 top chains return their streams (passed,
       ``make scan-shift``). A copy with the slice reset taken from the scanned flop fails it.
   * - DR-4
     - With a 1,920-byte pitch and a 4 KB aligned base, row 2 starts at byte 3,840. A 4-word segment
       from byte 4,088 crosses 4,096, and so does the 480-byte quarter row 8. AXI4 forbids both.
     - high
     - A row segment that crosses a 4 KB boundary is split into two bursts.
     - AXI memory model of the testbench, which asserts in each run that no burst crosses 4 KB, with
       1080p pitches in run ``workload`` (passed). Protocol model, ``no_split`` copy (passed)
   * - DR-5
     - The crossing bus stations were cleared by the core reset. The bus belongs to the encoder and
       has a fixed latency, so a reset of N cycles drops or zeroes about N + 4 write-back beats.
     - medium
     - The stations have no reset, and the bus keeps its two-cycle latency through any reset.
     - Assertion in each testbench run that ``wb_out`` equals ``wb_in`` two cycles earlier, with
       each reset alone in run ``resets`` (passed)
   * - DR-6
     - With one half-resolution slot per candidate, a B inside A's held rectangle was skipped while
       B's slot still held an older block. With a 16-row half region, B's new rows overwrote A's
       before A was searched.
     - high
     - One half-resolution region of 64 x 32 pixels holds one window at a time. B is requested after
       A's search and fetched only where it lies outside A.
     - Protocol model, no error in 5,178,646 states (passed). Testbench run ``search``, with
       adjacent candidates and with candidates at opposite ends of the range (passed)
   * - DR-7
     - Window fetches were not clipped. The first block of a frame with a zero vector fetched rows
       -4 to -1, below the plane's base, in about 190 blocks of each 1080p frame.
     - medium
     - Each window and band row is clipped to the plane before its address is issued.
     - Testbench run ``edges`` on small frames with vectors into each corner and edge, with the AXI
       memory model asserting that every byte lies in a plane row (passed)
   * - DR-8
     - The coarse array sat under bands 0 and 1, so band 3's read data travelled about 3 mm in a
       path with about 1.3 ns of margin.
     - medium
     - The coarse array is centred below band 1, the gap and band 2, with the allocator in the gap.
     - Band-to-array paths of the placed top: worst slack +2.92 ns in run R7, with ideal clocks
       (passed at placement, to be repeated after the clock tree)
   * - DR-9
     - Block n+4's 32 source beats can arrive while block n is still searched, and the source buffer
       is single-ported.
     - medium
     - A source write wins over a search read, and the search waits, at most 32 cycles a block. The
       1,840-cycle budget counts this.
     - ``FIGURE slice_cycles_per_block`` of run ``workload`` at 96 units and 64-cycle AXI latency:
       890.8 against 1,840 (passed)
   * - DR-10
     - Two 60 um corridors give about 500 tracks on Metal2 and Metal4, and about 370 signals had to
       pass the northern macro pair before clock, reset and scan.
     - high
     - The refinement controller moved into the port region, source and window fills share one write
       path, and the corridors were widened. About 227 signals remain by estimate, and each corridor
       must stay under 60% of its tracks. The outline later grew to 1,101.12 um for its measured
       area, with corridors of about 154 um.
     - Global route of the placed slice in run R7: corridors at 26% to 41% of their tracks, no
       overflow; routed slice of run R13: 17% to 43% (passed)
   * - DR-11
     - The cell limits of the sign-off configuration are twice the estimates, so the size check
       passes a design three times the estimate.
     - medium
     - None. The limit is a ceiling, because synthesis settings alone move the count by half. The
       size is held by choosing ``AD_UNITS`` nearest the estimate and by the 52% utilization target.
     - Run record Cell counts and the choice of AD_UNITS, at the first synthesis: the slice (22,312)
       and the top (44,286) within the size check's bound of one and a half times the limit, the top
       at about three times its estimate. README table of cells against the estimates (passed)
   * - DR-12
     - The macro inputs need up to 1.05 ns of hold at the slow corner and 0.41 ns at the fast one,
       against 0.13 to 0.45 ns of clock-to-output. About 2,900 pins would need delay cells.
     - medium
     - All 20 macros are clocked about 0.6 ns before their registers (see R2-2), and delay cells
       take what remains at the slow corner.
     - Hold slack at both corners in sign-off (slice +0.068 ns, top +0.023 ns, run R13), and the
       clock tree offsets of the target check: slice macros -0.60 to -0.69 ns and band macros -0.58
       to -0.62 ns against their registers at the slow corner (passed, ``make targets``)
   * - DR-13
     - A slice chain holds a third of a slice's flops and a top chain a quarter of the top's. The 16
       chains are within 10% only if the top has 1.21 to 1.47 times a slice's flops, which nothing
       ensured.
     - medium
     - Flops are counted at the first synthesis, and a top segment may run ahead of each slice chain
       to bring all 16 level.
     - Chain check on the stitched netlists of run R7, and on the routed netlists of runs R12 and R13: all 16
       boundary chains of 1,747 or 1,748 flops, with 110 top flops ahead of each slice chain
       (passed)
   * - DR-14
     - The top's utilization counted channels and margins, about 312,000 um2 that hold no cells, so
       52% over the die less the slices meant 62% in the band.
     - medium
     - Top utilization counts the band alone. The die, sized from the routed areas, is now 4,513.92
       x 2,256.96 um with a band of 692.04 um.
     - Layout target check on run R13: 51.7% in the slice and 51.9% in the band as routed (passed)

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 28 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R2-1
     - Two frames back to back. The new frame's ``src_sof`` arrives while the old frame's last
       blocks are still in the slices. The frame start invalidates the held rectangles and may apply
       a new configuration, so the old blocks' window fills and searches run against state that no
       longer belongs to them.
     - high
     - After a complete frame, a beat with ``src_sof`` is accepted only when no block is in flight,
       no AXI read is outstanding and no BIST is pending. An early ``src_sof``, which ends a frame
       before its last block, is accepted and held, and the new frame starts only once the old one
       has drained. Either way the old frame drains first.
     - Testbench run ``frame_change`` with two frames back to back (passed). Protocol model, copies
       ``sof_busy`` and ``sof_reads`` fail without the rule (passed)
   * - R2-2
     - The plan clocked the slice's macros 0.6 ns after their registers. That adds 0.6 ns to the
       macro input hold (1.65 ns for ``A_DIN`` at the slow corner) and takes 0.6 ns from the read.
       The band's 900 delay cells rested on the same sign error.
     - high
     - All 20 macros, in the slices and the band, are clocked about 0.6 ns before the registers that
       drive them and capture their data. By estimate, hold at the fast corner is then met, and the
       read gains 0.6 ns.
     - Hold and setup slack at both corners in sign-off, and the clock tree offsets of the target
       check on run R13: every macro 0.58 to 0.69 ns before its registers at the slow corner (passed,
       ``make targets``)
   * - R2-3
     - An update while a request is up either changes the shadow while the core may capture it, or
       is lost without a trace.
     - medium
     - The update is rejected and sets ``update_rejected``. ``request_pending`` lets the host wait.
     - Testbench run ``handshake``, with an update while a request is held up (passed)
   * - R2-4
     - ``bist_start`` stayed set in the shadow, so the reload after each later core reset started
       BIST again and stalled the encoder for a BIST run.
     - medium
     - The ring clears ``bist_start`` in the shadow when the core acknowledges it.
     - Testbench run ``bist``, with a core reset after the run (passed)

Third review
============

The review of release 1.0 (commit 7bce849, layout R13) found five more items. None needed a change
of the RTL or the layout.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 28 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R3-1
     - The interface gave port values during a reset for the top only, although the slice is handed
       on as a hardened block. Slice mutant 14 (the slice's ``bist_fail`` register loses its reset)
       keeps the last run's fail bits on the slice's ``bist_fail`` port from the assertion of
       ``core_rst_n`` to the next ``core_clk`` edge. The pending row and this review said that no
       survivor can change a port, which was wrong for that part of a cycle.
     - medium
     - The interface description has a table of every slice output from the asynchronous
       assertion of ``core_rst_n`` to the first transfer after release, and of what the slice does
       with each input meanwhile, taken from the RTL. The pending row is removed.
     - Slice monitors of R3-2 in every run of the slice's bench. Slice mutant draw with them: mutant
       14 caught, 26 of 30 (passed)
   * - R3-2
     - The top's testbench judged the slices only through the top's ports, so a slice output that
       was wrong for part of a cycle, or a protocol slip that the top absorbed, passed unseen.
     - medium
     - A monitor beside each of the four slices checks every cycle: the reset values, the
       valid/ready rules of the block, candidate, window request and result ports, the window fill
       against the open request, and ``bist_done`` and ``bist_fail``. It runs in the slice's
       sign-off on a harness generated from the top's RTL, also on the slice netlists, because a
       monitor bound inside the top fails the sign-off rule that the bench stays outside its
       design. The ``bist`` and ``resets`` runs reset a slice between clock edges while its
       ``bist_fail`` is set, and fail if that never happened.
     - Slice bench and gate-level simulation with the monitors (passed), ``make monitor-faults``:
       23 faults in the monitors' view, each caught by its own check (passed), ``make
       slice-harness-check`` in CI (passed)
   * - R3-3
     - The README named a tag ``v1.0`` that the repository does not hold.
     - low
     - Releases are named by their commit.
     - README and release records (passed)
   * - R3-4
     - The records said that sign-off's antenna check reads a slice abstract without antenna values.
       The abstract that the top's configuration names carries ANTENNAGATEAREA on 231 of 233 input
       pins and ANTENNADIFFAREA on all 85 outputs.
     - low
     - The run record DRC with the kit's extra rules, and antenna rules across the slice's edge, the
       README and the integration notes are corrected.
     - Antenna check of the whole runs of both levels on R13, 0 net and 0 pin violations (passed)
   * - R3-5
     - ``make strict-antenna`` held both levels to a stricter copy of the kit's antenna deck, a rule
       that is neither the kit's nor the specification's.
     - low
     - The check is taken out of ``make checks``, ``make signoff`` and the project. No fault of the
       sign-off command's antenna check has been shown, so nothing stands in for it.
     - ``make checks`` and the whole runs without it (passed)

Power recovery review
=====================

The plan for release 1.2 (clock gating, operand holding) was read against the requirements and
release 1.1's RTL, constraints and records before the RTL changed. Five findings came out of it,
and a sixth item carries a known gap of the testbench into the release.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 28 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - PR-1
     - A gated register that keeps its own load enable behaves as in release 1.1 when the gate's
       enable is stuck at 1, so only the command's equivalence proof removes that mutant, and the
       slice met its bar of 26 of 30 exactly.
     - high
     - A gated register loads on its gate alone, with no load multiplexer in the RTL. Both levels'
       mutant draws ran on the gated RTL before layout. The top's first draw proved no survivor
       equivalent, because arrays written one element on each gate read as memories with many
       write clocks; they are now packed.
     - Mutant draws on the gated RTL: slice 27 of 30 and 17 of 20 (commit f0d9533), top 27 of 30
       and 17 of 20 (commit 8d91b5f), and those of the whole runs on R14 (passed)
   * - PR-2
     - Every macro is already enabled only in a read or write cycle, and an enabled idle edge costs
       nothing, so a measure on memory selects saves nothing and the listed gating alone was near
       the 17.5 mW that the target needs.
     - high
     - The breakdown of release 1.1's power by unit and register came first, with each measure's
       expected saving summed against 17.5 mW (57 mW of upper estimates), the BIST collars and
       idle-unit operands included.
     - Run record Power recovery, section Measures and expected savings, and the power figure of
       the whole runs on R14 (passed)
   * - PR-3
     - Gating a register on a macro pin moves the macro's clock lead, which the targets check holds
       at 0.6 ns within 0.1 ns, and the source buffer was 0.012 ns from that limit. The window
       fill's write data drives all four slice macros.
     - high
     - Every register on a macro pin, read data included, stays on the free-running clock, so every
       BIST read is still compared.
     - ``make targets`` on R14, macro clock lead of all 20 macros, and the ``bist`` bench run on
       both routed netlists (passed)
   * - PR-4
     - Gating both ends of a slice port moves the port registers while the slice's register mean
       barely moves, against budgets with 0.446 ns of margin and top hold of +0.023 ns.
     - medium
     - Port registers stay within the port skew limit of their level's mean at both corners, the
       slice budget document is made again from the R14 top in all four placements, and flat
       timing closes in every mode.
     - Sign-off port skew and ``make flat-timing`` on R16 (passed). The top's ECO stage holds every
       slice port share to its budget on the routed top and fails otherwise, and
       ``doc/slice_budgets.rst`` on R16 gives every budget held on the placed and on the routed top
       in all four placements (routed: least margin 0.083 ns, ``wfill_data`` at ``u_slice0``;
       ``bist_start`` at most 0.800 ns against its 0.9 ns).
   * - PR-5
     - ``psw_pipe_reg`` loads its skid on an input transfer during a stall and its output when the
       stall ends, so an enable on one side's transfer loses or repeats a word. The testbench never
       stalls ``cand_*`` or ``wreq_*`` at a slice.
     - medium
     - Each register takes a gate whose enable is exactly its load condition, the output
       register's including the end of a stall, and every gated unit is proved equal to its
       release 1.1 RTL with ``test_mode`` at 0.
     - ``make gating-equiv``, 33 proofs, and ``make gating-equiv-fault``, whose skid buffer without
       the stall-end term gives a difference (passed)
   * - R4-1
     - The testbench never stalls ``cand_*`` or ``wreq_*`` at a slice (run record Testbench,
       mutants and coverage), so a change to a slice port's handshake is covered only by a proof.
     - medium
     - No change to the frozen testbench in this release. The change of every skid buffer and port
       unit is proved instead, and the missing stall run is listed in ``signoff/pending``.
     - The unit proofs of ``make gating-equiv`` (passed); a bench run that stalls both channels at
       every slice (open)

Mutant survivors
================

The sign-off command plants 30 mutants in each level's RTL, and 20 more in its control logic, and
runs the testbench on each. The slice's draws are those of its whole and release runs on R13 at
commit d8674d1, with the slice monitors (R3-2): 26 of 30 and 18 of 20 caught, against bars of 26
and 14. The top's draws are those of its whole and release runs at the same commit: 27 of 30 and 16 of 20
caught, against the same bars. The table gives
each survivor's change, what it does at the ports, and the test that drives the design into the
state that it changes.

.. list-table::
   :header-rows: 1
   :widths: 8 30 36 26

   * - Mutant
     - Change
     - Effect at the ports
     - Test that reaches it
   * - slice 2
     - An extra write to one half-row flop group of source buffer half 0 at beat 16
     - None while every block has 32 beats, which the interface requires and the slice monitors
       check (``blk_last``). Beat 18 of the same block overwrites the group before the half is
       marked full, and a half is read only once beat 31 has filled it.
     - Every block of every testbench run, and the reset runs, which start a block anew after a
       core reset
   * - slice 5
     - The best-position check ignores a search clear
     - None. A clear is registered from a launch, a launch needs an idle search, and the search
       goes idle only after its last finish, so a clear comes at least five cycles after a finish.
       The smallest gap over all ten testbench runs was exactly five cycles.
     - Every search of the workload run and the frame-edge runs
   * - slice 22
     - The search sequencer's ``run_band_iy`` loses its reset
     - None. Every search start clears it, and every step that reads it follows a start. The
       command's prover did not decide it within its time.
     - Testbench runs ``resets`` and ``bist``, which reset the core with ``run_band_iy`` at 10
   * - slice 30
     - The source collar's ``access_read`` loses its reset
     - None while the reset spans a ``core_clk`` edge, which the interface requires. That edge
       loads it with 0, because its inputs are reset. After a reset with no edge (possible only in
       test mode, where the reset pipeline is bypassed) a stale read could stay pending, the collar
       would compare one word, and ``bist_fail`` could rise three cycles after the release.
     - Testbench run ``bist``, a core reset just after a source-buffer read
   * - slice 96 (control)
     - Bit 3 of the BIST sequencer's address is inverted at the end of a run
     - None at the slice ports. Only the macros' ``A_BIST_ADDR`` pins differ, while the BIST port
       is idle, until the next start clears the address.
     - Testbench runs ``bist`` and ``bist_fault``, which end several runs
   * - slice 105 (control)
     - The source buffer reports half 1 as full whenever it is the read half
     - It shows only if a slice holds a block's candidates before the last beat of that block has
       reached half 1, when the search would read an incomplete block and the result would be
       wrong. The mutant survives every testbench run, so that never happened there. The interface
       does not order the two ports, and no proof shows that the top cannot do it, so this stays a
       listed weakness.
     - Every second block of every testbench run
   * - top 2
     - The port bank's window request channel of slice 0 takes a request while its skid is full
     - None while a slice keeps at most one request outstanding, which the slice monitors check
       (``wreq_single``): the skid of that channel then never fills.
     - Every window request of every run
   * - top 7
     - A masked coarse position gets a SAD of 0xfef in place of 0xfff in the ranking
     - None. The ranking key is the mask bit above the SAD, so every masked position ranks after
       every unmasked one, and the mutant only reorders masked positions among themselves. The
       block's own column and row are always inside the searched span, so the best position is
       never masked; when the second best is masked, ``b_found`` is 0 and the candidate register
       repeats the best one in place of it. (An earlier version of this row said that a masked
       position could rank ahead of an unmasked SAD of 0xff0 or more; the mask bit rules that out.)
     - The frame-edge runs, which mask positions at every edge
   * - top 20
     - The band lets a coarse read enable go in a cycle in which a fill writes
     - None. No read tag is taken in a fill cycle, since ``rd_ready`` is 0. The three macros that
       the fill does not write read a word, and the written one gets ``A_REN`` with ``A_WEN``, which
       the kit's macro model describes as a write with write-through: the write is the same. Either
       way ``A_DOUT`` changes at the clock edge after the fill cycle's macro inputs, so the changed
       word reaches the read-data register one cycle after the last read before the fill has been
       returned, and the next returned read is one issued after the fill cycle, which loads
       ``A_DOUT`` again. Only the macros' power changes.
     - Every band fill during a coarse search
   * - top 90 (control)
     - Lane 2 of slice 3's SAD array is clocked while the lane is inactive
     - None seen. It changes only the lane's accumulators in cycles whose sums are not used, and
       power. The command's prover did not decide it.
     - Every search of slice 3
   * - top 94 (control)
     - The configuration capture loads the shadow in every cycle except the capture cycle
     - The shadow changes only on an update while no request is up, so the captured value differs
       only after a later update, which raises its own request and capture. Whether a frame can
       start between the two was not analysed; the handshake runs pass with it.
     - Testbench run ``handshake``
   * - top 106 (control)
     - The skid flag of slice 0's window request channel loses its reset
     - None while the reset spans a ``core_clk`` edge, which loads it with 0 because its output
       register is reset. After a reset with no edge (test mode only) a stale request could appear.
     - Every reset run
   * - top 108 (control)
     - The band fill's busy flag ignores rows still to be written of an issued request
     - The flag holds off BIST and a frame change through the core's idle flag, which also needs
       the AXI read master idle: no request waiting, no burst outstanding and no beat in its
       register. The mutant can therefore make the idle flag rise one cycle early only, in the
       cycle after a band row's last beat, when that beat ends all AXI traffic and no block is in
       flight. The beat's band write is then two clock edges from the macro. Whether a BIST or
       frame start from that cycle can meet that write was not analysed; the mutant survives every
       run.
     - Testbench runs ``bist`` and ``frame_change``, with BIST and frame starts during traffic

Release 1.2 draws
-----------------

The draws on the gated RTL differ from release 1.1's, because the RTL changed. They are those of
both levels' whole runs on R14 at commit 20ec043: slice 27 of 30 and 17 of 20, top 26 of 30 and 17
of 20, with the same survivors as the slice's whole run and CI's top draw at commit bdd98e1. Survivors that repeat a release 1.1 survivor's change keep its
analysis above. With the mends at the top's ports (R15, commit b1335ad) the slice's draw is the
same, and the top's has the same survivors under new numbers: 22 for 21, 26 for 25 and 108 for
107, again 26 of 30 and 17 of 20. The whole runs on R16 (commit 8dcda20) drew the same
survivors under R15's numbers at both levels.

.. list-table::
   :header-rows: 1
   :widths: 8 30 36 26

   * - Mutant
     - Change
     - Effect at the ports
     - Test that reaches it
   * - slice 3, 5, 26, 96 (control)
     - The changes of release 1.1's slice 2, 5, 22 and 96
     - As for those mutants above
     - As above
   * - slice 103 (control)
     - The search sequencer's pipeline stages lose their reset
     - None seen. After a core reset stale stages drain within seven cycles, and no search starts
       that early, since a block takes 32 beats to arrive. Not proved.
     - Testbench runs ``resets`` and ``bist``
   * - slice 104 (control)
     - The change of release 1.1's slice 105
     - As for that mutant above, a listed weakness (``signoff/pending``, ``testbench:early-candidates``)
     - As above
   * - top 1, 21 (22 in R15 and R16), 90, 104 (control)
     - The changes of release 1.1's top 2, 20, 90 and 106 (104 now in slice 0's own window request
       buffer)
     - As for those mutants above
     - As above
   * - top 3
     - Bit 0 of one SAD in the coarse ranking's first merge stage stuck at 1
     - Between two coarse positions whose SADs differ in that bit only, the order can swap, and a
       slice then refines around the other candidate. The returned vector changes only if that
       refinement ends elsewhere. The testbench compares only the results, and no run showed a
       difference (``testbench:coarse-candidates``).
     - Every coarse search
   * - top 25 (26 in R15 and R16)
     - The gate of the BIST control's run counter is always open
     - None. The counter then also counts outside a run, but it is cleared in every quiet cycle
       before a run and read only at the run's end. Only its power changes. The command's prover did
       not decide it, so the draw meets its bar of 26 exactly.
     - Testbench run ``bist``
   * - top 107 (control; 108 in R15 and R16)
     - The change of release 1.1's top 108
     - As for that mutant above (``testbench:band-fill-busy``)
     - As above
