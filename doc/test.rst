=============================
Narita-PSW test description
=============================

Narita-PSW is tested in two ways. Its 20 SRAM macros each sit beside a BIST collar, and a March test
of all of them runs at every power-up, started and read over the register ring. Every flop of the
design's logic is a scan flop, and the 27,963 flops (8,311 in the top and 4,913 in each of the four
slice placements) form 16 scan chains between the ``scan_in`` and ``scan_out`` ports for production
test. Only the 90 spare flops, held for metal-only changes, are on no chain. The figures below come
from the routed netlists and DEFs of layout run R13, and the simulations that back each procedure
are listed at the end. The ports and the full ring map are in the Narita-PSW interface description.


Memory BIST
===========

One sequencer in the top and one in each slice run the same March test on their macros, all at
once. Each sequencer broadcasts one operation a cycle to the collars. A collar registers the
operation onto its macro's ``A_BIST_*`` pins and compares the wrapper's functional read-data
register with the expected word after each read. Any mismatch sets a sticky fail bit
in the collar. The top starts the slice sequencers together with its own, waits until all five
have finished, and then latches the 20 fail bits, a done bit and the run length for the ring.

Algorithm
---------

The test is March C- with four word backgrounds, 0x00, 0x55, 0x33 and 0x0F, each repeated over
the eight bytes of a word. For each background the sequencer runs these six elements, where 0 is
the background and 1 its complement, and up and down are ascending and descending addresses:

    up(w0) up(r0, w1) up(r1, w0) down(r0, w1) down(r1, w0) down(r0)

That is 10 operations a word for each background and 40 over the four. March C- finds stuck-at and
transition faults in every cell, address decoder faults, and inversion, idempotent and state
coupling faults between cells of different words. The backgrounds carry this into the word. Bit i
of a byte is 0 in 0x55, 0x33 or 0x0F exactly where bit 0, 1 or 2 of i is 1, so any two bits of the
same byte hold different values under at least one background, and a bridge between them is
seen. Bits a multiple of eight apart hold the same value under every background, so a
short between two such bits is not found.

BIST writes and reads through the macro's BIST port, so the functional address, data and control
inputs of a macro are not tested by it. Its reads do pass the functional ``A_DOUT`` pins and the
read-data register, which are tested together with the array.

Macros and fail bits
--------------------

Fail bit i is bit i of the ring status. Locations are the lower left corners of the macros in the
top's coordinates, from the routed DEFs of both levels of R13. The die is 4,513.92 x 2,256.96 um
and the slice 1,101.12 x 1,549.80 um. The slice is placed with orientation N at x = 10.08 + k x
1,130.88 um for slice k (10.08, 1,140.96, 2,271.84 and 3,402.72 um), all at y = 10.08 um, and
inside the slice its macros stand at x = 158.40 um and y = 1,089.22 (full bank 0), 350.52 (full
bank 1), 1,208.00 (half bank) and 286.16 um (source buffer). All four macro types are 784.48 um
wide.

.. table:: Fail bits

   === ============================================ ======= ========== ====================== ===========
   Bit Instance                                     Macro   Memory     Lower left (um)        Orientation
   === ============================================ ======= ========== ====================== ===========
   0   ``u_band.g_macro[0].u_sram.u_macro``         512x64  band 0     467.04, 2,061.54       N
   1   ``u_band.g_macro[1].u_sram.u_macro``         512x64  band 1     1,291.68, 2,061.54     N
   2   ``u_band.g_macro[2].u_sram.u_macro``         512x64  band 2     2,436.96, 2,061.54     N
   3   ``u_band.g_macro[3].u_sram.u_macro``         512x64  band 3     3,261.60, 2,061.54     N
   4   ``u_slice0/u_banks.g_bank[0].u_mem.u_macro`` 256x64  full 0     168.48, 1,099.30       N
   5   ``u_slice0/u_banks.g_bank[1].u_mem.u_macro`` 256x64  full 1     168.48, 360.60         FS
   6   ``u_slice0/u_banks.g_bank[2].u_mem.u_macro`` 256x64  half       168.48, 1,218.08       FS
   7   ``u_slice0/u_source.u_mem.u_macro``          64x64   source     168.48, 296.24         N
   8   ``u_slice1/u_banks.g_bank[0].u_mem.u_macro`` 256x64  full 0     1,299.36, 1,099.30     N
   9   ``u_slice1/u_banks.g_bank[1].u_mem.u_macro`` 256x64  full 1     1,299.36, 360.60       FS
   10  ``u_slice1/u_banks.g_bank[2].u_mem.u_macro`` 256x64  half       1,299.36, 1,218.08     FS
   11  ``u_slice1/u_source.u_mem.u_macro``          64x64   source     1,299.36, 296.24       N
   12  ``u_slice2/u_banks.g_bank[0].u_mem.u_macro`` 256x64  full 0     2,430.24, 1,099.30     N
   13  ``u_slice2/u_banks.g_bank[1].u_mem.u_macro`` 256x64  full 1     2,430.24, 360.60       FS
   14  ``u_slice2/u_banks.g_bank[2].u_mem.u_macro`` 256x64  half       2,430.24, 1,218.08     FS
   15  ``u_slice2/u_source.u_mem.u_macro``          64x64   source     2,430.24, 296.24       N
   16  ``u_slice3/u_banks.g_bank[0].u_mem.u_macro`` 256x64  full 0     3,561.12, 1,099.30     N
   17  ``u_slice3/u_banks.g_bank[1].u_mem.u_macro`` 256x64  full 1     3,561.12, 360.60       FS
   18  ``u_slice3/u_banks.g_bank[2].u_mem.u_macro`` 256x64  half       3,561.12, 1,218.08     FS
   19  ``u_slice3/u_source.u_mem.u_macro``          64x64   source     3,561.12, 296.24       N
   === ============================================ ======= ========== ====================== ===========

The macros are ``RM_IHPSG13_1P_512x64_c2_bm_bist``, ``RM_IHPSG13_1P_256x64_c2_bm_bist`` and
``RM_IHPSG13_1P_64x64_c2_bm_bist``. A slice instance name is the placement, a slash and the name
inside the slice netlist. The collar of each macro has the instance prefix of its wrapper with
``u_collar`` in place of ``u_mem`` or ``u_sram``.

Ring fields
-----------

The ring is a 161-bit shift register on ``ring_clk`` (50 ns). Its controls are sampled at the
rising edge, and ``ring_capture`` wins over ``ring_shift``, which wins over ``ring_update``.
``ring_so`` is ring bit 0, and a shift moves ``ring_si`` into bit 160. The controls are ignored
while ``ring_rst_n`` is low and for the first two rising edges after it rises.

.. table:: Configuration, written by ``ring_update``

   ========= ==================== ==========================================
   Bits      Field                Meaning
   ========= ==================== ==========================================
   [7:0]     ``width_blocks``     frame width in blocks, 1 to 120
   [15:8]    ``height_blocks``    frame height in blocks, 1 to 68
   [47:16]   ``ref_full_base``    byte address of the full-resolution plane
   [79:48]   ``ref_half_base``    byte address of the half-resolution plane
   [111:80]  ``ref_quarter_base`` byte address of the quarter-resolution plane
   [127:112] ``pitch_full``       bytes per full-resolution row
   [143:128] ``pitch_half``       bytes per half-resolution row
   [159:144] ``pitch_quarter``    bytes per quarter-resolution row
   [160]     ``bist_start``       1 starts one BIST run
   ========= ==================== ==========================================

.. table:: Status, loaded by ``ring_capture``

   ======== ======================= =====================================================
   Bits     Field                   Meaning
   ======== ======================= =====================================================
   [19:0]   ``bist_fail``           bit i is 1 when macro i failed (table above)
   [20]     ``bist_done``           the last run has finished
   [21]     ``request_pending``     a configuration is on its way to the core
   [22]     ``update_rejected``     an update came while a request was pending
   [38:23]  ``bist_cycles``         core cycles of the last run, saturating at 65,535
   [160:39] reserved                0
   ======== ======================= =====================================================

The fail bits and ``bist_cycles`` read 0 while ``bist_done`` is 0. Bases and pitches are multiples
of 8, and each pitch is at least its plane's width in bytes.

Power-up procedure
------------------

Both clocks run from the start, ``core_clk`` at 8.70 ns and ``ring_clk`` at 50 ns, and
``test_mode`` and ``scan_en`` are held at 0. A ring cycle below runs from one falling edge of
``ring_clk`` to the next. The host sets the controls at its start, the ring samples them at its
rising edge, and ``ring_so`` is read just before that edge.

.. list-table:: Power-up BIST over the ring
   :header-rows: 1
   :widths: 6 12 82

   * - Step
     - Ring cycles
     - Controls (any not named are 0)
   * - 1
     - at least 4
     - ``ring_rst_n`` and ``core_rst_n`` low, ``core_rst_n`` for at least 8 core cycles, both
       released at a falling edge of ``ring_clk``
   * - 2
     - 2
     - none, since the ring ignores its controls at the first two rising edges after its reset
   * - 3
     - 161
     - ``ring_shift``, with ``ring_si`` at configuration bit k in cycle k, bit 0 first
   * - 4
     - 1
     - none
   * - 5
     - 1
     - ``ring_update``
   * - 6
     - 41
     - none
   * - 7
     - 1
     - ``ring_capture``
   * - 8
     - 1
     - none
   * - 9
     - 39
     - ``ring_shift``, with ``ring_si`` at 0. ``ring_so`` gives status bit k before the rising edge
       of shift k, counting from 0.
   * - 10
     -
     - steps 6 to 9 again until bit 20 (``bist_done``) reads 1, then bits [19:0] and [38:23] are
       the result

Any configuration in range with bit 160 set will do, for example W = 5, H = 2, plane bases
0x1000_0000, 0x1001_0000 and 0x1002_0000 and pitches of 80, 40 and 24 bytes, that is the word
0x1_0018_0028_0050_1002_0000_1001_0000_1000_0000_0205. The core takes the configuration and
starts the run as soon as the request reaches it, because nothing is in flight after a reset. It
makes no AXI request and keeps ``src_ready`` low until the run has finished. A shift one cycle
earlier, in step 2, is lost: in a run with step 2 shortened to one cycle the ring read back the word
without bit 0.

A passing run reads back 0x28_0490_0000 in status bits [38:0]: no fail bit, ``bist_done`` set,
neither request flag set and ``bist_cycles`` = 20,489. Reading all 161 bits instead of 39 gives
zeros in the reserved bits. The first frame may then be sent with ``src_sof``.

Run length
----------

The 512-word band macros set the length. Their sequencer spends 2 cycles opening the run, 512 x 40
= 20,480 on the March elements and 6 closing it, 20,488 cycles in all. The top counts the run from
its start pulse to the cycle in which all five sequencers have reported done, one cycle more, so
``bist_cycles`` reads 20,489 (178.3 us at 115 MHz). The 256-word and 64-word macros finish after
10,248 sequencer cycles, since the 64-word collars skip the addresses that their macro lacks.
Before the run the core waits for nine idle cycles and the
ring handshake, and afterwards the done level crosses to the ring clock. In our power-up run the
poll that first saw ``bist_done`` came 21,210 core cycles (184.5 us) after the update, with polls
about 470 core cycles apart. A run that has not finished 50,000 core cycles after the update has
failed.

A failing bit
-------------

A fail bit of 1 means that at least one read of that macro during the last run returned a word
that differed from the expected one in at least one bit. The collar keeps only this one sticky bit,
so the ring does not tell the word, the bit or the background. A failure can lie in the macro's
array, its BIST port or its ``A_DOUT`` pins, or in the wrapper's read-data register or the collar's
compare. Each run clears the bits
first, so they describe the last run only.

A core reset
------------

A core reset during a run stops it without a result, and afterwards ``bist_done``, the fail bits
and ``bist_cycles`` read 0. ``bist_start`` is a one-time command. The ring clears it in its shadow
once it sees the core's acknowledge, so the reload of the shadow after a core reset never starts
BIST again, and a core reset after that point but before the run has started cancels the run. After
any core reset the host therefore reads the status and repeats steps 3 to 10 when ``bist_done``
reads 0. The reset switches the macros' ``A_BIST_EN`` without the idle cycles that the macro asks
for, which is accepted because the reset leaves the content of every macro invalid anyway.


Scan
====

Test pins
---------

.. table:: Pins held by the tester

   ================== ======================= =================================================
   Pin                Shift                   Capture
   ================== ======================= =================================================
   ``test_mode``      1                       1
   ``scan_en``        1                       0
   ``core_clk``       scan clock, 40 ns       one pulse (a capture cycle) or none (a reset cycle)
   ``core_rst_n``     1                       1, or a low pulse in a reset cycle
   ``ring_rst_n``     1                       1, or a low pulse in a reset cycle
   ``ring_clk``       0                       0
   ``scan_in[15:0]``  chain data              any
   other inputs       any, 0 in our runs      any
   ================== ======================= =================================================

``test_mode`` is set before the clocks start and kept for the whole test, because the test clock mux
is a plain multiplexer and a change while the clocks run can glitch the ring clock. With
``test_mode`` at 1:

* The ring logic is clocked by ``core_clk`` through the test clock mux ``u_ring_clock_mux.u_mux``
  (at x = 37.44 um, y = 1,640.52 um in the top in R13), so one clock drives all 16 chains and
  ``ring_clk`` is unused.
* The reset synchronizers and the reset pipeline flop north of each slice are bypassed, so
  ``core_rst_n`` and ``ring_rst_n`` reach every flop of their domain directly. The slices take
  the pin itself through a mux after the pipeline flop, which keeps a passing 0 in that scanned
  flop from resetting a slice during shift.
* Every clock gate is held open by its test enable.

Shift and capture are timed together in the shift mode at 40 ns (25 MHz), and no at-speed capture is
timed. The constraints leave 16 ns, 40% of the period, to the tester on every port: inputs settle
within 16 ns after a rising edge of ``core_clk`` and may change again right after the next one, and
``scan_out`` is valid in the last 16 ns before each rising edge. Sign-off timing of the routed top
of R13 in this mode has +15.728 ns of setup slack at the slow corner and +0.023 ns of hold at the
fast corner, and flat timing across both levels +8.036 ns and +0.052 ns. The worst flat setup
path runs from ``scan_en`` through the top's buffer tree to a flop of ``u_slice3``.

A reset cycle clears the 2,096 flops that have an asynchronous reset, in both domains and all four
slices, and leaves the other 25,867 as they were loaded. Our reset cycle held ``core_clk`` low for
one period and pulled both resets low for 10 ns in its middle. In a capture cycle the 1,280
read-data flops of the 20 macros (64 each) take ``A_DOUT``, which the pattern generator must treat
as unknown, because the macros are not in the chains. Shifting drives random values onto the macros'
pins, so scan test destroys the memory content. To leave scan test, both resets are asserted,
``test_mode`` is set to 0, and the power-up procedure follows from step 1.

Chains
------

Chain 3s + j (s = 0 to 3, j = 0 to 2) runs from ``scan_in[3s+j]`` through a segment of 110 top
flops into chain j of slice s and out of ``scan_out[3s+j]``. The segments bring the 12 slice chains
of 1,637 or 1,638 flops to the length of the four top chains, and every boundary chain holds 1,747
or 1,748 flops, 0.06% apart. Chains 12 to 15 lie in the top alone. The ring logic, 333 flops, lies
on chains 1, 2 and 12. The scan pins, ``scan_en``, ``test_mode`` and the ring pins are on the
south edge on Metal4, and ``core_clk`` and ``core_rst_n`` on the north edge.

.. list-table:: Boundary chains of run R13
   :header-rows: 1
   :widths: 6 8 8 8 35 35

   * - Chain
     - Flops
     - Top
     - Slice
     - First flop (nearest ``scan_in``)
     - Last flop (nearest ``scan_out``)
   * - 0
     - 1,747
     - 110
     - 1,637
     - ``u_port0.slice_wfill_data[23]$_DFF_P_``
     - ``u_slice0/u_seq.run_step[2]$_DFFE_PN0P_``
   * - 1
     - 1,748
     - 110
     - 1,638
     - ``u_port0.slice_wfill_data[61]$_DFF_P_``
     - ``u_slice0/u_source.u_collar.rdata_read$_DFF_PN0_``
   * - 2
     - 1,748
     - 110
     - 1,638
     - ``u_port0.slice_wfill_data[62]$_DFF_P_``
     - ``u_slice0/u_best.best_valid$_DFFE_PN0P_``
   * - 3
     - 1,747
     - 110
     - 1,637
     - ``u_port1.slice_blk_data[30]$_DFFE_PP_``
     - ``u_slice1/u_seq.run_step[2]$_DFFE_PN0P_``
   * - 4
     - 1,748
     - 110
     - 1,638
     - ``u_port1.slice_wfill_data[52]$_DFF_P_``
     - ``u_slice1/u_source.u_collar.rdata_read$_DFF_PN0_``
   * - 5
     - 1,748
     - 110
     - 1,638
     - ``u_port1.slice_wfill_data[56]$_DFF_P_``
     - ``u_slice1/u_best.best_valid$_DFFE_PN0P_``
   * - 6
     - 1,747
     - 110
     - 1,637
     - ``u_port2.slice_blk_data[29]$_DFFE_PP_``
     - ``u_slice2/u_seq.run_step[2]$_DFFE_PN0P_``
   * - 7
     - 1,748
     - 110
     - 1,638
     - ``u_port2.slice_wfill_data[52]$_DFF_P_``
     - ``u_slice2/u_source.u_collar.rdata_read$_DFF_PN0_``
   * - 8
     - 1,748
     - 110
     - 1,638
     - ``u_port2.slice_wfill_data[32]$_DFF_P_``
     - ``u_slice2/u_best.best_valid$_DFFE_PN0P_``
   * - 9
     - 1,747
     - 110
     - 1,637
     - ``u_port3.slice_wfill_sel[0]$_DFF_P_``
     - ``u_slice3/u_seq.run_step[2]$_DFFE_PN0P_``
   * - 10
     - 1,748
     - 110
     - 1,638
     - ``u_port3.slice_wfill_data[40]$_DFF_P_``
     - ``u_slice3/u_source.u_collar.rdata_read$_DFF_PN0_``
   * - 11
     - 1,748
     - 110
     - 1,638
     - ``u_port3.slice_wfill_data[32]$_DFF_P_``
     - ``u_slice3/u_best.best_valid$_DFFE_PN0P_``
   * - 12
     - 1,747
     - 1,747
     -
     - ``u_port0.slice_blk_data[10]$_DFFE_PP_``
     - ``u_port0.u_cand.in_ready$_DFF_PP0_``
   * - 13
     - 1,748
     - 1,748
     -
     - ``u_port1.u_blk.out_data[0]$_DFFE_PP_``
     - ``u_port1.u_cand.in_ready$_DFF_PP0_``
   * - 14
     - 1,748
     - 1,748
     -
     - ``u_port2.u_blk.out_data[32]$_DFFE_PP_``
     - ``u_port2.u_cand.skid_valid$_DFF_PP0_``
   * - 15
     - 1,748
     - 1,748
     -
     - ``u_port2.u_cand.out_data[57]$_DFFE_PP_``
     - ``u_port3.u_cand.out_valid$_DFFE_PP0P_``

Chain listings
--------------

``scripts/chain_listing`` traces every chain back from its ``scan_out`` port through the routed top
netlist and, at a slice, through the routed slice netlist, and writes one CSV file a chain,
``doc/scan_chains/chain_00.csv`` to ``chain_15.csv``, and a line for each chain, as in the table
above, in ``doc/scan_chains/chains.csv``. ``make chain-listing`` runs it on the final netlists of
the build folder. Each file starts with comment lines (``#``) that name the script, the run and the
SHA-256 of both netlists, followed by these columns:

.. table:: Listing columns

   ======================= ====================================================================
   Column                  Content
   ======================= ====================================================================
   ``position``            1 for the flop nearest ``scan_in``, up to the chain's length
   ``instance``            instance name in the routed netlist, slice flops as placement/name
   ``cell``                scan flop cell
   ``parity_from_scan_in`` 1 where the flop loads the inverse of the bit applied on ``scan_in``
   ``parity_to_scan_out``  1 where the flop's value leaves ``scan_out`` inverted
   ======================= ====================================================================

After L shift cycles, the flop at position p of a chain of L flops holds the bit applied in shift
cycle L - p (counting from 0), inverted where its parity says so. In R13 an even number of inverters
lies ahead of every flop and behind it, so both parities are 0 for all 27,963 flops. Instance names
are those of the netlists, with the suffix that synthesis gives each register. The script stops with
an error when a chain does not reach its own ``scan_in``, or when a scan flop lies on no chain or on
two. Spare flops (instances whose names begin with ``spare_``) are left out, since they are on no
chain. ``make chain-listing-fault`` shows that it refuses a slice netlist with a cut chain.

Test time
---------

In R13 the longest chain has 1,748 flops, as in R12, so each pattern takes 1,748 shift cycles and
one capture cycle, 1,749 cycles or 69.96 us at 25 MHz, with the unload of one pattern overlapping
the load of the next. N patterns take N x 1,749 + 1,748 cycles, for example 70.03 ms for 1,000
patterns. No patterns are delivered yet. The test team generates them from the routed netlists.


Simulations
===========

The procedures above were simulated on the routed netlists with the kit's cell models and without
delays. The shift simulations with their bad inputs, and the bench runs, were run on R13. The
bench runs are those of the whole sign-off runs of R13 (run record Closure: run R13). The listing,
capture and power-up simulations were run once on R12 for this document, are not yet among the
project's checks, and have not been repeated on R13, whose netlists differ from R12's by the new
outline, the spare cells, the slice clock trims and a new synthesis of the slice. Timing comes from
the sign-off and flat timing runs named above.

.. list-table:: Simulations behind this document
   :header-rows: 1
   :widths: 30 40 30

   * - Procedure
     - Simulation
     - Result
   * - Shift through every chain (R13)
     - ``make scan-shift`` on both routed netlists: runs of zeros, ones, alternating and random
       bits through all 3 slice chains and all 16 boundary chains, with ``test_mode`` and
       ``scan_en`` at 1 and both resets high
     - every chain returned its stream exactly at its listed length (1,637 or 1,638 in the
       slice, 1,747 or 1,748 at the boundary), with no unknown bit once flushed
   * - Reset bypass and chain breaks (R13)
     - ``make scan-shift-faults``: copies with a chain link cut, a scan enable tied low and
       slice 0's reset bypass removed
     - each copy failed, the bypass copy on all three of slice 0's chains
   * - Listing order and parity (R12)
     - a load of 1,748 random bits on every chain, with every flop's value read back by its
       instance name
     - all 27,963 flops held the bit the listing predicts
   * - Capture and reset cycles (R12)
     - a random load, one capture cycle or one reset cycle, and an unload, with the macros' read
       data unknown
     - after capture only the 1,280 read-data flops were unknown; after the reset cycle the 2,096
       flops with a reset read 0 and the rest kept their load
   * - Power-up BIST, steps 1 to 10 (R12, configuration in the run record First full pass)
     - both routed netlists together, with the testbench's SRAM models, once clean and once with a
       stuck-at cell in each of the 20 macros in turn
     - the clean run read 0x28_0490_0000, and each faulty run set exactly its macro's fail bit
   * - BIST in traffic, after a frame, with core resets before and during a run (R13)
     - bench run ``bist`` in the sign-off gate-level simulation: the routed top with the slice's
       RTL, and the routed slice in all four placements with the top's RTL, from three random
       starts and from all ones
     - BENCH PASS in all eight runs, ``FIGURE bist_cycles 20489``
   * - Fault detection of each background (R13)
     - bench run ``bist_fault`` in the same gate-level simulation: stuck-at, bridge, neighbourhood
       and coupling faults, one macro at a time and in all 20 at once
     - BENCH PASS in all eight runs

The bench's ring host drives steps 3 to 9 exactly as the table gives them: 161 shifts with
``ring_si`` set after each falling edge, one gap cycle and one update cycle, and for each poll 41
idle cycles, one capture cycle, one gap cycle and 39 shifts, reading ``ring_so`` at each falling
edge. The bench differs only in what comes around them. After its resets it waits nine ring cycles
instead of two, it writes a configuration without ``bist_start`` first, and it reads the status
until ``request_pending`` is 0 before it polls for ``bist_done``. The power-up run is the one that
starts BIST with the first update after the resets.

Not simulated: a capture at speed (none is timed), separate reset pulses in a reset cycle, a change
of ``test_mode`` while the clocks run or on leaving scan test, a core reset between the acknowledge
and the start of a run, a ring reset during a run, any pattern of the test team, and the kit's own
SRAM models, for which the testbench's models of the macros stand in.
