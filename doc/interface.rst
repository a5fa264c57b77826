================================
Narita-PSW interface description
================================

Narita-PSW meets the encoder at four interfaces on ``core_clk`` (the AXI4 read port, the source
stream, the results and the crossing bus), at the register ring on ``ring_clk`` and at the test
pins. Each slice meets only the port bank of the top directly north of it. The values of
``res_data`` follow from the search rules in the section Search of the Narita-PSW specification.

On the valid/ready channels an asserted valid and its data hold until the transfer.


Top level
=========

Top ports
---------

.. table:: Ports of ``narita_psw``

   ================= === ===== ===== ========================================================
   Port              Dir Width Edge  Function
   ================= === ===== ===== ========================================================
   ``core_clk``      in  1     north core clock, 8.70 ns (``scan_clk`` at 40 ns in ``shift``)
   ``core_rst_n``    in  1     north core reset, active low, asserted asynchronously
   ``m_axi_arvalid`` out 1     north read address valid
   ``m_axi_arready`` in  1     north read address ready
   ``m_axi_arid``    out 3     north 0 to 3 for a window of slice 0 to 3, 4 for a band row
   ``m_axi_araddr``  out 32    north byte address, a multiple of 8
   ``m_axi_arlen``   out 8     north beats minus 1
   ``m_axi_arsize``  out 3     north always 3 (8 bytes)
   ``m_axi_arburst`` out 2     north always 1 (INCR)
   ``m_axi_rvalid``  in  1     north read data valid
   ``m_axi_rready``  out 1     north 1 whenever the core is out of reset
   ``m_axi_rid``     in  3     north read ID
   ``m_axi_rdata``   in  64    north read data
   ``m_axi_rlast``   in  1     north last beat of a burst
   ``src_valid``     in  1     west  source beat valid
   ``src_ready``     out 1     west  source beat ready
   ``src_data``      in  64    west  source beat, 8 pixels
   ``src_sof``       in  1     west  start of frame, with beat 0 of block 0
   ``res_valid``     out 1     east  result valid
   ``res_ready``     in  1     east  result ready
   ``res_data``      out 48    east  block index, SAD and vector
   ``wb_in``         in  144   west  loop filter write-back, entering
   ``wb_out``        out 144   east  loop filter write-back, leaving
   ``ring_clk``      in  1     south ring clock, 50 ns, asynchronous to ``core_clk``
   ``ring_rst_n``    in  1     south ring reset, active low, asserted asynchronously
   ``ring_si``       in  1     south ring serial input
   ``ring_so``       out 1     south ring serial output, bit 0 of the ring
   ``ring_shift``    in  1     south shift the ring one bit
   ``ring_capture``  in  1     south load the status into the ring
   ``ring_update``   in  1     south copy the ring into the configuration shadow
   ``scan_en``       in  1     south scan shift enable
   ``test_mode``     in  1     south test mode (scan and its clocking)
   ``scan_in``       in  16    south scan chain inputs
   ``scan_out``      out 16    south scan chain outputs
   ================= === ===== ===== ========================================================

There is no ``m_axi_rresp``. Read errors are not reported, and the data of an errored beat is used
as it arrives.

Source stream
-------------

A block arrives as 32 beats. Beat k holds row k >> 1 of the 16x16 block, pixels 8 x (k & 1) to 8 x
(k & 1) + 7. Within a beat, pixel i is in bits [8i+7:8i], pixel 0 leftmost, which is the
little-endian byte order of frame memory. Blocks arrive in raster order.

``src_sof`` marks beat 0 of block 0 of a frame. It is looked at only on the first beat of a block
and ignored on the other 31. A frame is open from its ``src_sof`` beat until its last block (W x H
blocks by the applied configuration) has been accepted, or until an early ``src_sof`` ends it. Blocks that
arrive while no frame is open are accepted and dropped without a result. After a core reset or a
BIST run the next frame must therefore start with ``src_sof``.

``src_ready`` is low:

* while the core is in reset, and after it until the core holds a configuration,
* while BIST runs, and on the first beat of a block between frames while BIST is pending,
* while the beat cannot be passed on to the owning slice's port bank, or on the first beat of a block
  while the coarse search has not yet taken the previous block,
* on the first beat of a block with ``src_sof`` set, while the previous frame is closed but blocks
  are still in flight or AXI reads are outstanding.

If ``src_sof`` arrives before the previous frame is complete, its beat is accepted, and
``src_ready`` then stays low until no block is in flight, no AXI read is outstanding and no BIST is
pending or running. The new frame starts with that beat. A block is in flight from the acceptance of
its first beat until its result has left on ``res_*``. Either way a new frame starts only after the
previous one has drained, and the results of the old frame all leave first.

Results
-------

.. table:: ``res_data`` (and the slice's ``mv_data``)

   ======= ========= ===========================================
   Bits    Field     Meaning
   ======= ========= ===========================================
   [47:34] ``index`` block index n = by x W + bx
   [33:18] ``sad``   SAD of the winning full-resolution position
   [17:10] ``vy``    vertical vector, signed, full pixels
   [9:0]   ``vx``    horizontal vector, signed, full pixels
   ======= ========= ===========================================

Results leave in block order, one per block, whatever order the slices finish in. ``res_ready`` may
be low for any time. The pipeline then fills and ``src_ready`` drops, and no result is lost.

Frame memory
------------

The block reads three reference planes: full (16W x 16H pixels), half (8W x 8H) and quarter (4W x
4H). Each is stored row by row from its own base address with its own pitch. Pixel (x, y) of a plane
is at byte base + y x pitch + x. Bases and pitches must be multiples of 8, and each pitch must be at
least the plane's width in bytes.

The block guarantees the following for each read burst.

* Every word read lies inside a plane row, in [base + y x pitch, base + y x pitch + width) for a row
  y of that plane, with the width rounded up to whole 8-byte words. For an odd frame width the
  quarter plane's rows end in the middle of a word, so the pitch must cover the rounded width. Windows and band rows are clipped to the plane before an address is issued.
* No burst crosses a 4 KB boundary. A row segment that would cross one is split into two bursts.
* ``m_axi_arsize`` is 3 and ``m_axi_arburst`` is INCR. A window burst has at most 4 beats and a band
  burst at most 60.
* At most 16 bursts are outstanding.

``m_axi_rready`` is 1 outside reset, so each beat is taken in the cycle it arrives. Beats of
different IDs may interleave in any way. Beats of one ID must return in request order, as AXI4
requires. ``m_axi_rlast`` ends a burst in the block's per-ID tracking.

Crossing bus
------------

``wb_out`` equals ``wb_in`` delayed by exactly two ``core_clk`` cycles, in every cycle, through any
reset of this block. The two stations have no reset and no enable. After power-up, ``wb_out`` holds
unknown data until two edges have passed.


Register ring
=============

Controls
--------

The ring is a 161-bit shift register clocked by ``ring_clk``. ``ring_so`` is ring bit 0. The ring
samples its controls at each rising edge of ``ring_clk`` and does one operation, chosen in this
order of priority:

================ =========================================================================
Control          Operation
================ =========================================================================
``ring_capture`` load the status into ring bits [160:0]
``ring_shift``   ring <= {``ring_si``, ring[160:1]}
``ring_update``  copy ring bits [160:0] into the configuration shadow, if no request is up
================ =========================================================================

To write a word, the host shifts 161 times with bit 0 first and then updates. To read the status, it
captures and then shifts 161 times, and ``ring_so`` gives bit 0 first. The controls are ignored
during a ring reset and for two ``ring_clk`` cycles after ``ring_rst_n`` is released. ``ring_clk``
may stop while no request is up. A reload after a core reset waits until it runs again.

Update fields
-------------

.. table:: Configuration written by ``ring_update``

   ========= ==================== =============================================
   Bits      Field                Meaning
   ========= ==================== =============================================
   [7:0]     ``width_blocks``     W, 1 to 120
   [15:8]    ``height_blocks``    H, 1 to 68
   [47:16]   ``ref_full_base``    byte address of the full plane
   [79:48]   ``ref_half_base``    byte address of the half plane
   [111:80]  ``ref_quarter_base`` byte address of the quarter plane
   [127:112] ``pitch_full``       bytes per full-plane row
   [143:128] ``pitch_half``       bytes per half-plane row
   [159:144] ``pitch_quarter``    bytes per quarter-plane row
   [160]     ``bist_start``       1 starts BIST once, when the core captures it
   ========= ==================== =============================================

Sizes outside the ranges above are not supported. An update is accepted only while no request is up.
A request is up from an accepted update, or from the ring's answer to a reload, until the ring has
seen the core's acknowledge fall again. An update at any other time is rejected. It leaves the
shadow unchanged and sets ``update_rejected``.

The core applies a captured configuration at the next accepted ``src_sof``, or at once if it has
applied none since its reset. When two updates reach the core before the next ``src_sof``, the later
one is applied. A frame runs with the configuration captured before its ``src_sof`` beat was
accepted, also when that beat waits for a drain or a BIST run. A configuration captured while the
beat waits is applied at the ``src_sof`` after it.

Status fields
-------------

.. table:: Status loaded by ``ring_capture``

   ========= ======================= ===============================================================
   Bits      Field                   Meaning
   ========= ======================= ===============================================================
   [3:0]     ``bist_fail``, band     bit i is band macro i, west to east
   [19:4]    ``bist_fail``, slices   bit 4 + 4s + k is macro k of slice s
   [20]      ``bist_done``           the last BIST run has finished
   [21]      ``request_pending``     a request to the core is up
   [22]      ``update_rejected``     an update was rejected since the last accepted one or ring reset
   [38:23]   ``bist_cycles``         core cycles of the last BIST run, saturating at 65,535
   [160:39]  reserved                0
   ========= ======================= ===============================================================

In a slice, macro k is full bank 0 (k = 0), full bank 1 (1), the half bank (2) and the source buffer
(3). A fail bit of 1 means that the macro failed. The fail bits and ``bist_cycles`` are valid while
``bist_done`` is 1, and read 0 otherwise. ``bist_done`` reads 0 from the assertion of a core reset
until a run finishes. ``bist_done`` falls when the run starts, so while a start waits for a frame to
end, the previous run's result still reads.

A ring reset keeps the BIST result. A capture at either of the first two edges at which the ring
takes its controls again reads ``bist_done``, the fail bits and ``bist_cycles`` as 0, and later
captures read the result.


Test pins
=========

``test_mode`` is 0 in functional use. With ``test_mode`` at 1 the ring logic is clocked by
``core_clk``, the reset synchronizers are bypassed so that ``core_rst_n`` and ``ring_rst_n`` act
directly, and all clock gates are open. ``scan_en`` selects shift. The 16 chains run from
``scan_in[i]`` to ``scan_out[i]``. In the RTL the ``scan_out`` ports are tied low, because the
chains are stitched in the layout, and the integration notes describe them.


Slice
=====

The slice is placed four times and sees only the top's port bank directly north of it. All slice
inputs are registered inside the slice before use, and all outputs come from flops. The top drives
each slice input from a flop and registers each output.

On the slice's valid/ready channels an asserted valid and its data hold until the transfer, with one
exception. The top lowers ``blk_valid`` in every cycle in which it asserts ``wfill_valid``, also
while a beat waits, and offers the same beat again afterwards (see Where requests meet).

Slice ports
-----------

.. table:: Ports of ``psw_slice``

   =============== === ===== ===== =====================================================================
   Port            Dir Width Edge  Function
   =============== === ===== ===== =====================================================================
   ``core_clk``    in  1     north core clock
   ``core_rst_n``  in  1     north reset, asserted asynchronously, released on ``core_clk`` by the top
   ``blk_valid``   in  1     north source beat valid
   ``blk_ready``   out 1     north source beat ready
   ``blk_data``    in  64    north source beat, as on ``src_data``
   ``blk_last``    in  1     north last beat (31) of a block
   ``cand_valid``  in  1     north candidates valid
   ``cand_ready``  out 1     north candidates ready
   ``cand_data``   in  64    north block position and candidates A and B
   ``wreq_valid``  out 1     north window request valid
   ``wreq_ready``  in  1     north window request ready
   ``wreq_data``   out 25    north level and window origin
   ``wfill_valid`` in  1     north window word valid, taken in any cycle
   ``wfill_sel``   in  2     north 0 full bank 0, 1 full bank 1, 2 half bank
   ``wfill_addr``  in  8     north bank address
   ``wfill_data``  in  64    north window word
   ``wdone``       in  1     north one-cycle pulse, the requested window is complete
   ``mv_valid``    out 1     north result valid
   ``mv_ready``    in  1     north result ready
   ``mv_data``     out 48    north result, as on ``res_data``
   ``cfg_width``   in  8     north W, static while a frame runs
   ``cfg_height``  in  8     north H, static while a frame runs
   ``bist_start``  in  1     north one-cycle pulse, starts the slice BIST
   ``bist_done``   out 1     north set when the slice BIST finishes, cleared by ``bist_start`` and reset
   ``bist_fail``   out 4     north valid with ``bist_done``, bit k is macro k as in the status fields
   ``scan_en``     in  1     south scan shift enable
   ``test_mode``   in  1     south test mode
   ``scan_in``     in  3     south scan chain inputs
   ``scan_out``    out 3     south scan chain outputs, tied low in the RTL
   =============== === ===== ===== =====================================================================

Candidates
----------

.. table:: ``cand_data``

   ======= ========= ======================================
   Bits    Field     Meaning
   ======= ========= ======================================
   [63:62] 0
   [61:48] ``index`` block index
   [47:40] ``by``    block row
   [39:32] ``bx``    block column
   [31:24] ``b_dy``  candidate B, y, signed, quarter pixels
   [23:16] ``b_dx``  candidate B, x, signed, quarter pixels
   [15:8]  ``a_dy``  candidate A, y, signed, quarter pixels
   [7:0]   ``a_dx``  candidate A, x, signed, quarter pixels
   ======= ========= ======================================

Dispatch sends block n's candidates to slice n mod 4, in block order. They may arrive before the
block's last beat, which can wait behind window fills. A slice may take the next block's candidates
while it still searches the current block, if it has room to hold them.

Window requests
---------------

.. table:: ``wreq_data``

   ======= ========= ===================================================================================
   Bits    Field     Meaning
   ======= ========= ===================================================================================
   [24]    ``level`` 0 half resolution, 1 full resolution
   [23:12] ``wy``    top row of the window, signed, in that level's rows
   [11:0]  ``wx``    left word of the window (pixel x >> 3, rounded down), signed, in that level's words
   ======= ========= ===================================================================================

A half window is 3 words by 16 rows and a full window 4 words by 24 rows. For block (bx, by), a
candidate c in quarter pixels and a half winner h in half pixels, the slice asks for:

* half: wx = floor((8bx + 2cx - 4) / 8), wy = 8by + 2cy - 4
* full: wx = floor((16bx + 2hx - 4) / 8), wy = 16by + 2hy - 4

When B equals A, the slice asks for no window for B.

The origin may lie outside the plane. The allocator clips the window, and the slice skips each
position whose block leaves the plane, so it never reads a clipped word.

A slice has at most one request outstanding, from the transfer on ``wreq_*`` to ``wdone``. It never
asks for a window of a level while it still searches that level's current window.

Window fill
-----------

A window word at row y and word x of its level goes to:

===== ============= ================
Level ``wfill_sel`` ``wfill_addr``
===== ============= ================
Full  {0, x[0]}     {y[5:0], x[2:1]}
Half  2             {y[4:0], x[2:0]}
===== ============= ================

The bits are the low bits of the two's-complement row and word. ``wfill_sel`` 3 is never sent.
``wfill_valid`` has no ready, so the slice writes a word in each cycle in which it is high. The
top pulses ``wdone`` for one cycle, at least one cycle after the last word of a request. It pulses
``wdone`` also for a request that needed no word.

BIST
----

``bist_start`` is a one-cycle pulse. The slice then runs March C- on its four macros and raises
``bist_done``, which stays high until the next ``bist_start`` or reset. ``bist_done`` is first high
at the 10,250th rising edge after the one that samples ``bist_start``. ``bist_fail`` is valid while
``bist_done`` is high. The top sends ``bist_start`` only while no slice traffic is in progress.


Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Resource
     - Requests
     - Outcome
   * - Band macro
     - band fill write and coarse read in one cycle
     - The write wins and the coarse search stalls for that cycle. A fill never writes a row that
       the waiting search reads, so the data are the same in either order.
   * - Source buffer
     - source write and search read in one cycle
     - The write wins and the search waits one cycle, at most 32 cycles a block.
   * - Window bank
     - window fill and search of the same bank
     - Cannot happen. A search starts after ``wdone`` and a request for that level comes after its
       search. Fills of one level may overlap searches of the other, in other macros.
   * - Slice write path
     - ``wfill_valid`` and ``blk_valid`` to one slice
     - The fill wins. The top never asserts ``blk_valid`` to a slice in a cycle in which it asserts
       that slice's ``wfill_valid``, and the source beat waits.
   * - AXI read data
     - beats of different IDs
     - The order between IDs is free. Each ID keeps its own order, and band beats are written in
       request order.
   * - AXI read address
     - band row and window segment
     - Round robin between the band fill and the allocator.
   * - Macros
     - BIST and functional traffic
     - BIST starts only with no block in flight and no AXI read outstanding. While it runs
       ``src_ready`` is low and no AXI request is made.
   * - Frame state
     - ``src_sof`` and blocks in flight
     - The new frame starts only when no block is in flight, no AXI read is outstanding and no BIST
       is pending or running (see Source stream). Results of the old frame all leave first.
   * - Configuration shadow
     - ``ring_update`` and a pending request
     - The update is rejected, the shadow is unchanged and ``update_rejected`` is set.
   * - Configuration in the core
     - a captured configuration and a running frame
     - The running frame keeps its configuration. The new one is applied at the next accepted
       ``src_sof``.
   * - BIST start
     - captured ``bist_start`` and a running frame
     - The running frame goes on to its end (its last block, or an early ``src_sof``, which is held).
       Once its last result has left and no AXI read is outstanding, BIST runs. A held ``src_sof``
       then waits for the end of the run. The host should write ``bist_start`` between frames.


Resets at the ports
===================

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Port
     - During a core reset
     - During a ring reset
   * - ``src_ready``
     - 0, and 0 after it until a configuration is held
     - unchanged
   * - ``res_valid``
     - 0
     - unchanged
   * - ``m_axi_arvalid``
     - 0
     - unchanged
   * - ``m_axi_rready``
     - 0
     - unchanged
   * - ``wb_out``
     - ``wb_in`` two cycles earlier
     - ``wb_in`` two cycles earlier
   * - ``ring_so``
     - unchanged
     - 0
   * - ``ring_shift``, ``ring_capture``, ``ring_update``
     - accepted
     - ignored, and for two ``ring_clk`` cycles after release

A core reset drops all outstanding AXI reads. The frame-memory side shares ``core_rst_n`` and must
drop them too. Beats that arrive for a read issued before the reset are not expected.

The minimum lengths are 8 ``core_clk`` cycles for ``core_rst_n`` and 4 ``ring_clk`` cycles for
``ring_rst_n``. Their derivation is in the section Resets of the Narita-PSW specification.

Slice ports in reset
--------------------

The slice is handed on as a hardened block, so its ports have a table of their own. The values are
those of the RTL. ``core_rst_n`` clears every slice flop with a reset asynchronously: each output
below takes its reset value at the assertion, with no ``core_clk`` edge needed, also when the
assertion falls between two edges. The release is synchronous to ``core_clk``, from the flop north
of the slice, so the first rising edge that finds ``core_rst_n`` high is the first at which the slice
runs. The reset must last at least one ``core_clk`` edge (the top holds it 8 cycles or more).

A port whose value has a meaning only while another is high still has a value in every cycle, and
the table gives it.

.. list-table:: Slice outputs from the assertion of ``core_rst_n`` to the first transfer after release
   :header-rows: 1
   :widths: 16 30 54

   * - Output
     - While ``core_rst_n`` is low
     - After release, until the first transfer
   * - ``blk_ready``
     - 0
     - 1 from the first edge that finds ``core_rst_n`` high, and it stays 1 until the first beat
       is taken
   * - ``cand_ready``
     - 0
     - 1 from the first edge that finds ``core_rst_n`` high, and it stays 1 until the first
       candidates are taken
   * - ``wreq_valid``
     - 0
     - 0 until the first window request, which follows the first candidates taken
   * - ``wreq_data``
     - not reset: it keeps the value that it had at the assertion (unknown after power-up)
     - unchanged until it loads the first request, in the cycle in which ``wreq_valid`` rises
   * - ``mv_valid``
     - 0
     - 0 until the first result
   * - ``mv_data``
     - not reset: it keeps the value that it had at the assertion (unknown after power-up)
     - unchanged until it loads the first result, in the cycle in which ``mv_valid`` rises
   * - ``bist_done``
     - 0
     - 0 until a BIST run started after the release ends
   * - ``bist_fail``
     - 0 (all four bits)
     - 0 until a BIST run started after the release finds a fault. Bit k follows macro k's sticky
       fail flag one cycle late, so it can rise during a run, before ``bist_done``; the flags are
       cleared at the start of each run and by reset
   * - ``scan_out``
     - 0: tied low in the RTL. In the layout each pin follows the last flop of its chain, a flop
       with a reset value of 0 reached through buffers or an even number of inverters, so it is 0
       here too, whatever ``scan_en`` does
     - 0 in the RTL. In the layout, with ``scan_en`` low, the last flop's functional value

A core reset in the middle of a transfer ends it untaken: a valid output falls at once, and an input
beat offered in that cycle is not taken. A BIST run in progress is abandoned, and its fail flags and
``bist_done`` are cleared.

.. list-table:: What the slice does with each input while ``core_rst_n`` is low
   :header-rows: 1
   :widths: 30 70

   * - Input
     - While ``core_rst_n`` is low
   * - ``core_clk``
     - must run, at least one rising edge (the top gives 8 cycles or more). Flops without a reset,
       such as the data registers of the port channels, are clocked but do not load
   * - ``blk_valid``, ``blk_last``, ``blk_data``
     - ignored: no beat is taken, since ``blk_ready`` is 0
   * - ``cand_valid``, ``cand_data``
     - ignored: no candidates are taken, since ``cand_ready`` is 0
   * - ``wreq_ready``
     - ignored: no request is valid
   * - ``wfill_valid``
     - ignored: no window word is written. ``wfill_sel``, ``wfill_addr`` and ``wfill_data`` pass
       into registers without a reset, but the write that they would address stays off
   * - ``wdone``
     - ignored
   * - ``mv_ready``
     - ignored: no result is valid
   * - ``cfg_width``, ``cfg_height``
     - not taken: the slice's copies read 0. It takes them again at every edge from the first that
       finds ``core_rst_n`` high
   * - ``bist_start``
     - ignored: a pulse during reset starts no run
   * - ``scan_en``, ``scan_in``
     - unread in the RTL. In the layout, flops with a reset hold their reset value whatever
       ``scan_en`` does, and flops without one shift while ``scan_en`` is high
   * - ``test_mode``
     - opens the slice's clock gates while high, in reset as out of it. The slice has no reset
       synchronizer of its own, so the bypass is the top's
