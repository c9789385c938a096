===============================
rectorite-fec interface
===============================

1 Design
========

rectorite-fec takes eight lanes of staircase-coded words from the PCS and delivers the corrected
payload rows to the fabric on one 512-bit bus. A 32-bit AXI4-Lite port, clocked by the forwarded
clock ``ctl_clk``, holds the configuration, the BIST control and the counters. Every lane is decoded
by one ``fec_lane`` partition. This document gives what is seen at the ports of both levels and at
the registers. The code, the window and the clocks are given in the Specification.

2 Top-level ports
=================

2.1 Port list
-------------

The ports of ``rectorite_fec`` are listed in the following table. Every lane, fabric and control
port is registered in the top. The clock column names the clock that times the port.

===============  =========  =====  ============  ==================================================
Port             Direction  Width  Clock         Description
===============  =========  =====  ============  ==================================================
``core_clk``     in         1                    core clock, 1.0 GHz
``core_rst_n``   in         1      asynchronous  core reset, active low
``axi_rst_n``    in         1      asynchronous  control-port reset, active low
``lane_valid``   in         8      ``core_clk``  bit k: lane k's word is valid
``lane_sob``     in         8      ``core_clk``  bit k: lane k's word is word 0 of a block
``lane_data``    in         512    ``core_clk``  lane k's word in bits 64k+63 to 64k
``fab_valid``    out        1      ``core_clk``  OR of the four slot valid bits
``fab_data``     out        512    ``core_clk``  slot k in bits 128k+127 to 128k
``ctl_clk``      out        1                    ``axi_clk`` forwarded, clocks the master
``axi_awvalid``  in         1      ``ctl_clk``   write address valid
``axi_awready``  out        1      ``ctl_clk``   write address ready
``axi_awaddr``   in         12     ``ctl_clk``   write byte address
``axi_awprot``   in         3      ``ctl_clk``   ignored
``axi_wvalid``   in         1      ``ctl_clk``   write data valid
``axi_wready``   out        1      ``ctl_clk``   write data ready
``axi_wdata``    in         32     ``ctl_clk``   write data
``axi_wstrb``    in         4      ``ctl_clk``   byte strobes
``axi_bvalid``   out        1      ``ctl_clk``   write response valid
``axi_bready``   in         1      ``ctl_clk``   write response ready
``axi_bresp``    out        2      ``ctl_clk``   OKAY (00) or SLVERR (10)
``axi_arvalid``  in         1      ``ctl_clk``   read address valid
``axi_arready``  out        1      ``ctl_clk``   read address ready
``axi_araddr``   in         12     ``ctl_clk``   read byte address
``axi_arprot``   in         3      ``ctl_clk``   ignored
``axi_rvalid``   out        1      ``ctl_clk``   read data valid
``axi_rready``   in         1      ``ctl_clk``   read data ready
``axi_rdata``    out        32     ``ctl_clk``   read data
``axi_rresp``    out        2      ``ctl_clk``   OKAY (00) or SLVERR (10)
``scan_en``      in         1      static        scan shift enable, test enable of every clock gate
``test_mode``    in         1      static        test mode, holds the ``axi_clk`` divider open
``scan_in``      in         34     ``core_clk``  scan inputs, bits 4k+3 to 4k lane k, 33 to 32 top
``scan_out``     out        34     ``core_clk``  scan outputs, split as ``scan_in``
===============  =========  =====  ============  ==================================================

2.2 Lane words
--------------

A lane word is taken when its ``lane_valid`` bit is 1, and a lane advances only on valid words.
``lane_sob`` and ``lane_data`` are ignored in a cycle whose ``lane_valid`` bit is 0, and the PCS
may leave gaps of any length. The bits of lane word w map to the block as the following table
gives.

=============  ===========  =====================
Word           Bits         Block bits
=============  ===========  =====================
even, w = 2r   b = 63 to 0  row r, columns b
odd, w = 2r+1  b = 63 to 0  row r, columns 64 + b
=============  ===========  =====================

Words 0 to 255 make one block. Word 0 carries ``lane_sob``, and no other word may carry it. The
lane's synchronization rules are given in the Specification, section 4.3, and the cases of a
misplaced or missing ``lane_sob`` in section 5 below.

2.3 Fabric bus
--------------

A fabric beat is four 128-bit slots, and slot k carries the rows of lanes k and k+4. The fields of
a slot are given in the following table. An empty slot is all zero, and ``fab_valid`` is the OR of
the four slot valid bits. The fabric bus has no backpressure.

==========  ==================================================
Bits        Field
==========  ==================================================
110 to 0    payload, bit j is column j of the row
111         slot valid
114 to 112  lane (0 to 7)
121 to 115  row index within the block (0 to 127)
122         row flag, the row was uncorrectable or not checked
127 to 123  zero
==========  ==================================================

A row leaves on the fabric after both of its words have left the lane. Row r of block n is on
``fab_data`` from the sixth ``core_clk`` edge after the edge at which the top registers word 2r+1 of
block n+7 from the pins, or from the seventh when lane k+4 yields to lane k. Rows of one lane leave
in order, at most one row every two cycles. A slot sends at most one row a cycle. The row flag is
set for every row of a block whose row boundary was never decodable, such as the first block after
synchronization with ZERO_START at 0.

2.4 Control port
----------------

The control port is an AXI4-Lite slave with a 12-bit byte address and 32-bit data. The register is
selected by address bits 11 to 2, and bits 1 to 0 are ignored. AWPROT and ARPROT are ignored. The
write and read channels are independent, and each may have one transfer outstanding.

A write is accepted on the AW and W channels in either order or together. After its handshake each
channel holds its ready signal low until the write response has been accepted. The write is
performed at the ``axi_clk`` edge that ends the cycle of the later of the two handshakes, and
BVALID is asserted from that edge. A read is accepted on AR, its data are sampled at the edge that
ends the AR handshake cycle, and RVALID is asserted from that edge. ARREADY stays low until the read
data have been accepted.

AWREADY, WREADY and ARREADY are 0 during a control-port reset and rise at the fifth ``ctl_clk``
edge after ``axi_rst_n`` rises. A request presented earlier waits for them. A core reset alone
leaves them as they were, but the port takes no request at the first three ``ctl_clk`` edges after
it, because a control-port reset that overlapped the core reset takes effect only at the third. A
request presented at the release is therefore performed at the fourth edge. When the two resets
overlap, the ready outputs rise at the fifth ``ctl_clk`` edge after both have been released.

3 Partition ports
=================

The ports of ``fec_lane`` are listed in the following table. All of them are on the spine edge,
every one is registered inside the partition, and every one is timed by ``core_clk``.

======================  =========  =====  ==================================================================
Port                    Direction  Width  Description
======================  =========  =====  ==================================================================
``core_clk``            in         1      clock
``core_rst_n``          in         1      synchronous reset, active low, from a register of the top
``in_valid``            in         1      lane word valid
``in_sob``              in         1      word 0 of a block, qualified by ``in_valid``
``in_data``             in         64     lane word
``out_valid``           out        1      corrected word valid
``out_sob``             out        1      word 0 of a leaving block, qualified by ``out_valid``
``out_data``            out        64     corrected word, qualified by ``out_valid``
``out_row_bad``         out        1      the row of this word is flagged, qualified by ``out_valid``
``stat_flips``          out        4      data bits inverted in this cycle
``stat_uncorrectable``  out        1      one-cycle pulse with ``out_sob`` of a block with any row flagged
``cfg_enable``          in         1      0: input ignored, every valid bit cleared
``cfg_correct``         in         1      0: detection only, no decode is selected
``cfg_zero_start``      in         1      1: the block before a first block is the all-zero block
``bist_start``          in         1      one-cycle pulse, runs BIST on all 14 macros
``bist_done``           out        1      BIST has finished since the last start, cleared by start and reset
``bist_fail``           out        14     fail bit of each macro, valid with ``bist_done``
``scan_en``             in         1      scan shift enable, test enable of every clock gate
``test_mode``           in         1      test mode
``scan_in``             in         4      scan chain inputs
``scan_out``            out        4      scan chain outputs
======================  =========  =====  ==================================================================

The bits of ``bist_fail`` are given in the following table.

=======  =============================================================
Bits     Macro
=======  =============================================================
7 to 0   data SRAM 7 to 0 (the block of sequence n is in SRAM n mod 8)
13 to 8  syndrome bank 5 to 0
=======  =============================================================

Every valid input word lands in the landing SRAM, and the word with the same index of the block
seven blocks older leaves corrected on ``out_*`` four ``core_clk`` cycles after the input word is
presented on ``in_*``. Words leave in order and at the input's rate. ``out_valid`` is asserted only
for words of a valid leaving block. ``stat_flips`` counts each inverted bit once, whether it is
applied in a data SRAM or at the output.

The partition registers ``core_rst_n`` once, so a word presented in the first cycle after
``core_rst_n`` rises at the partition is dropped and the next one is taken. Three cycles of
``core_rst_n`` low at the partition clear every register that has a reset. ``out_valid``,
``out_sob``, ``out_row_bad``, ``stat_flips``, ``stat_uncorrectable``, ``bist_done`` and
``bist_fail`` are 0 from the second edge at which ``core_rst_n`` is low, and words then in flight
are lost. A ``bist_start`` pulse clears ``bist_done`` and ``bist_fail``, and ``bist_done`` rises
with the result 2,563 cycles after it. Words presented on ``in_*`` in the cycle of the pulse and in
the 2,560 cycles after it are ignored, and the lane then waits for ``in_sob``. A ``bist_start``
presented up to 2,561 cycles after the start that began a run is ignored, and one presented 2,562
cycles after it or later starts a new run.

A lane holds seven blocks, which leave only while new words land. The last seven blocks before a
gap therefore stay in the lane until input resumes. They are lost when the lane loses
synchronization, is disabled, is reset or runs BIST. Words taken before the word that breaks
synchronization, or before the cycle in which the enable acts, still leave. No later word of the
lost blocks leaves valid.

4 Registers
===========

4.1 Register map
----------------

The registers are listed in the following table. Offsets are byte addresses on the control port.

==============  ================  ======  ===========  =======================================================
Offset          Name              Access  Reset        Fields
==============  ================  ======  ===========  =======================================================
0x000           ID                RO      0x4645_4331  constant, ASCII FEC1
0x004           CTRL              RW      0x0000_03FF  7:0 LANE_ENABLE, 8 CORRECT, 9 ZERO_START
0x008           STATUS            RO      0x0000_0000  7:0 LANE_LOCKED, 8 BIST_BUSY, 9 BIST_DONE, 10 BIST_PASS
0x00C           BIST_CTRL         WO      0x0000_0000  0 START
0x010 to 0x01C  BIST_FAIL0 to 3   RO      0x0000_0000  fail bits of the 112 macros
0x020           COUNT_CLEAR       WO      0x0000_0000  7:0 CLEAR_CORRECTED, 15:8 CLEAR_UNCORRECTABLE
0x100 + 4k      CORRECTED[k]      RO      0x0000_0000  corrected bits of lane k, saturating
0x120 + 4k      UNCORRECTABLE[k]  RO      0x0000_0000  uncorrectable blocks of lane k, saturating
==============  ================  ======  ===========  =======================================================

Every field not listed reads 0, and writes to it are ignored. Write-only registers read 0.

4.2 Fields
----------

The fields are defined in the following table.

===================  =====================================================================================
Field                Definition
===================  =====================================================================================
LANE_ENABLE[k]       1 enables lane k. At 0 the lane ignores input and clears every valid bit.
CORRECT              1 lets the lanes decode. At 0 no decode is selected and rows are only flagged.
ZERO_START           1 decodes the first block after synchronization against the all-zero block.
LANE_LOCKED[k]       lane k has taken a ``lane_sob`` and has not lost synchronization since
BIST_BUSY            BIST runs, until the edge given in section 4.4
BIST_DONE            BIST has finished since the last start, until the next start or control-port reset
BIST_PASS            BIST_DONE and no fail bit set
START                writing 1 starts BIST in all lanes whatever LANE_ENABLE, ignored while BIST_BUSY is 1
BIST_FAIL            bit 14k+m of the 112-bit vector is macro m of lane k, word j holds bits 32j+31 to 32j
CLEAR_CORRECTED[k]   writing 1 clears CORRECTED[k]
CLEAR_UNCORRECTABLE  writing 1 to bit 8+k clears UNCORRECTABLE[k]
CORRECTED[k]         adds ``stat_flips`` of lane k every cycle, and stops at 0xFFFF_FFFF
UNCORRECTABLE[k]     adds one for every ``stat_uncorrectable`` pulse of lane k, and stops at 0xFFFF_FFFF
===================  =====================================================================================

A byte lane whose WSTRB bit is 0 is not written, for CTRL and for the trigger bits of BIST_CTRL and
COUNT_CLEAR alike. The counters are in the ``core_clk`` domain and the registers in the ``axi_clk``
domain, and the clocks are synchronous, so a counter read returns the count at one edge exactly.

4.3 Effect of writes
--------------------

A write is performed at an ``axi_clk`` edge, which is also a ``core_clk`` edge. The following table
gives when each write acts in the lanes and counters, counted from that edge.

=======================  ==========================================================================
Write                    Effect
=======================  ==========================================================================
LANE_ENABLE set          applies to lane words presented at the pins from the ``core_clk`` cycle
                         after the edge, in the lanes and in LANE_LOCKED alike (section 5.4)
LANE_ENABLE cleared      applies in the lanes to lane words presented from the ``core_clk`` cycle
                         that ends at the edge, and in LANE_LOCKED from the cycle after
ZERO_START               applies in the lanes to lane words presented from the ``core_clk``
                         cycle that ends at the edge
CORRECT                  registered by the lanes at the next ``core_clk`` edge, which stops or
                         resumes decode selection
START                    reads sampled after the edge return BIST_BUSY = 1, and the lanes start
                         BIST at the next ``core_clk`` edge
CLEAR_CORRECTED,         the counter is cleared at the next ``core_clk`` edge, and holds the
CLEAR_UNCORRECTABLE      increment of the cycle that ends there
=======================  ==========================================================================

4.4 BIST timing
---------------

A BIST run takes a fixed number of ``core_clk`` edges in ``func`` mode. The following table gives
them, counted from the edge that performs the START write. That edge is an ``axi_clk`` edge, so
every even count is a ``ctl_clk`` edge too.

======  ==========================================================================================
Edge    Event
======  ==========================================================================================
2,564   last edge at which the words presented are ignored
2,565   first edge at which a ``lane_sob`` is taken, locks the lane and sets LANE_LOCKED
2,566   last edge at which a STATUS read is sampled with BIST_BUSY at 1
2,568   first edge at which a STATUS read is sampled with BIST_BUSY at 0 and the result in
        BIST_DONE, BIST_PASS and BIST_FAIL
======  ==========================================================================================

The top passes no lane word to the partitions while its BIST flag is set, so a lane and its
LANE_LOCKED bit always take the same first ``lane_sob``. The partitions have finished their own run
at edge 2,561, and the words presented at edges 2,561 to 2,564 are dropped in the top. The PCS
should present the first ``lane_sob`` after a run at edge 2,565 or later. One presented earlier is
ignored, and the lane locks at the next. A START is ignored up to edge 2,566 and starts a new run
from edge 2,568 on.

5 Requests that meet
====================

Where two requests meet on one address or resource, the outcome is given in the following tables,
or the table says that the order is free. Edges of a BIST run are counted as in section 4.4.

5.1 Control port and counters
-----------------------------

The following table gives the cases of the control port and the counters.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Case
     - Outcome
   * - AW before W, W before AW, or both together
     - The order is free, and the write is the same in all three cases.
   * - A second write before the first response is accepted
     - AWREADY and WREADY stay low until BVALID and BREADY have met, so the second write waits.
   * - A read and a write to different registers in one cycle
     - Both are performed, independently.
   * - Read and write of one register in one cycle
     - The read returns the value before the write.
   * - Write to a read-only register
     - OKAY, and the write is ignored.
   * - Write or read at an unmapped address
     - SLVERR. A write is ignored, and a read returns 0.
   * - Read of a write-only register
     - OKAY, and the read returns 0.
   * - Write with some WSTRB bits at 0
     - Only the byte lanes whose strobe is 1 are written or trigger.
   * - Counter read while the counter counts
     - The read returns the count held in the ``core_clk`` cycle that ends at the edge sampling
       the read (section 2.4), with all 32 bits from that one cycle. A ``stat_flips`` or
       ``stat_uncorrectable`` value at the partition's port in cycle n is in the count from the
       edge that ends cycle n+1.
   * - Counter increment in the cycle of its clear
     - The counter becomes the increment of that cycle, so no event is lost. Increments of earlier
       cycles are cleared.
   * - COUNT_CLEAR written and the counter read at the same edge
     - The read returns the count before the clear, which acts at the next ``core_clk`` edge
       (section 4.3).
   * - Increment of a counter at 0xFFFF_FFFF
     - The counter stays at 0xFFFF_FFFF until it is cleared.

5.2 BIST
--------

The following table gives the cases in which BIST meets traffic or a control-port request.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Case
     - Outcome
   * - BIST started during traffic
     - Every lane ignores the words presented from the START edge on (section 4.3), and only
       words taken before that edge can still leave, within the next few cycles. The output then
       stays invalid until the first ``lane_sob`` presented at edge 2,565 or later (section 4.4),
       every valid bit is cleared, and rows that were in the lanes are lost. A row of which only
       one word has left is not sent. The counters keep their values.
   * - ``lane_sob`` presented near the end of a run
     - A ``lane_sob`` presented at edge 2,564 or earlier is ignored by the lane and by its
       LANE_LOCKED bit, and both wait for the next one. One presented at edge 2,565 or later locks
       the lane and sets LANE_LOCKED at the same edge.
   * - START written while BIST runs
     - A START performed at edge 2,566 or earlier is ignored with OKAY, and the running BIST goes
       on. A START from edge 2,568 on starts a new run.
   * - CTRL written while BIST runs
     - The register is written at once, and the run goes on in every lane whatever the new value.
       CORRECT and ZERO_START act on the first blocks after the run. LANE_ENABLE is given in the
       row below.
   * - LANE_ENABLE changed while BIST runs
     - The run goes on in every lane, disabled or not, and every lane reports its fail bits. The
       lock tracking is held clear until edge 2,564 whatever the enable, so a value written at edge
       2,564 or earlier applies to the lane and to LANE_LOCKED alike. After the run an enabled lane
       and its LANE_LOCKED bit take the same first ``lane_sob`` from edge 2,565 on, and a disabled
       lane stays idle. A write from edge 2,566 on acts as during traffic (section 5.4).
   * - COUNT_CLEAR written while BIST runs
     - The counter is cleared at the next ``core_clk`` edge as at any other time. BIST never
       changes a counter.
   * - Read of STATUS or BIST_FAIL while BIST runs
     - BIST_BUSY is 1, BIST_DONE and BIST_PASS are 0, and every fail bit reads 0.

5.3 Resets
----------

The following table gives the cases in which a reset meets BIST or a control-port transfer.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Case
     - Outcome
   * - Core reset while BIST runs
     - BIST stops in every lane and does not resume. The control domain is frozen with BIST_BUSY
       at 1 and takes the run as not done at the first or second ``ctl_clk`` edge after the
       release. The first request after a core reset alone is performed at the fourth edge
       (section 2.4), so every read after the reset returns BIST_BUSY, BIST_DONE and BIST_PASS at
       0 and every fail bit at 0. A new START is needed for a result. The run counts as finished
       for a ``core_rst_n`` that falls after edge 2,563 of the run, and as stopped for one that
       falls earlier.
   * - Control-port reset while BIST runs
     - CTRL returns to 0x0000_03FF, and BIST_DONE, BIST_PASS and the fail bits are cleared. The
       lanes finish the run, and the top holds back lane words up to edge 2,564 as in section 4.4.
       BIST_BUSY reads 1 up to edge 2,564 and 0 from edge 2,566, and the result is not taken. A
       START up to edge 2,564 is ignored, and one from edge 2,566 on starts a new run.
   * - Core reset and control-port reset together
     - Both domains return to their reset values, a running BIST stops, and the counters read 0.
       The control domain is reset at the third ``ctl_clk`` edge after the core reset ends, and
       the ready outputs rise at the fifth ``ctl_clk`` edge after both resets have been released.
       The lanes take their first words under CTRL's reset value (Specification, section 7.3).
       The order of the two releases is free.
   * - Core reset after BIST has finished
     - BIST_DONE, BIST_PASS and the fail bits keep their values, because the register file is in
       the control domain. They clear at the next start or a control-port reset. The run counts as
       finished for a ``core_rst_n`` that falls after edge 2,563 of the run, and as stopped for one
       that falls earlier.
   * - Control read or write during ``core_rst_n``
     - ``ctl_clk`` is stopped, so no handshake can complete. A transfer that was accepted before the
       reset completes after the release, and a counter read then returns the count sampled at its
       handshake.
   * - Control read or write during ``axi_rst_n``
     - A handshake at the first or second ``ctl_clk`` edge after ``axi_rst_n`` falls may still be
       performed, but its response can be lost. One at the third edge still completes at the pins,
       since the ready outputs are 1 in the cycle before it, but its write is not performed. After
       the third edge every ready and valid output is 0 and nothing is accepted, so the master must
       be reset with the port.
   * - COUNT_CLEAR or START written just before a core reset
     - The request acts in the core cycle after the write or not at all, and is never replayed
       after the release.
   * - Request in the first ``ctl_clk`` cycle after a reset ends
     - After ``axi_rst_n`` the request waits until the ready outputs rise (section 2.4) and is then
       performed as any other. After ``core_rst_n`` alone it is performed at the fourth ``ctl_clk``
       edge (section 2.4).
   * - START written in the first ``ctl_clk`` edges after a core reset
     - The port takes no request at the first three edges, so the START is performed at the fourth
       edge or later and starts BIST as at any other time. The BIST control ignores starts up to
       and including the third edge, where a control-port reset that overlapped the core reset
       acts, so a stale request never reaches the lanes and no written START is lost.

5.4 Lanes
---------

The following table gives the cases of the lane inputs and the lane configuration.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Case
     - Outcome
   * - Rows of lanes k and k+4 completed in one cycle
     - Lane k's row is sent in that cycle's slot and lane k+4's row in the next.
   * - ``lane_sob`` with a valid word at an index other than 0
     - Every valid bit of the lane is cleared, and the word is taken as word 0 of a new first
       block. Words taken before the word that breaks synchronization still leave. No later word
       of the lost blocks leaves valid.
   * - A valid word at index 0 without ``lane_sob``
     - Every valid bit of the lane is cleared, and the lane waits for the next ``lane_sob``. Words
       taken before the word that breaks synchronization still leave. No later word of the lost
       blocks leaves valid.
   * - ``lane_sob`` while ``lane_valid`` is 0
     - Ignored.
   * - Gap in ``lane_valid`` inside a block
     - The lane waits. Leaving words leave only as new words land, so the output pauses with the
       input.
   * - LANE_ENABLE[k] cleared during traffic
     - Lane k ignores the words presented from the cycle given in section 4.3 on and clears every
       valid bit. Its output stops, and a row of which only one word has left is not sent.
       LANE_LOCKED[k] falls one ``core_clk`` edge later, which no read can observe. Words taken
       before the cycle in which the enable acts still leave. No later word of the lost blocks
       leaves valid.
   * - LANE_ENABLE[k] set
     - Lane k waits for the next ``lane_sob``. The top passes no word of lane k to its partition
       while the enable is 0, so a ``lane_sob`` presented in the cycle that ends at the write edge,
       or earlier, is ignored by the lane and by LANE_LOCKED[k] alike, and both wait for the next
       one. A ``lane_sob`` presented in the cycle after the write edge or later locks the lane and
       sets LANE_LOCKED[k] at the same edge.
   * - CORRECT cleared during traffic
     - No decode is selected once the lanes have registered the change (section 4.3). Decodes
       already selected complete and their flips are applied. Rows whose codewords remain nonzero
       are flagged.
   * - CORRECT set during traffic
     - Codewords that are still pending are decoded, within the cut-offs of the window.
   * - ZERO_START changed during traffic
     - The new value applies to the next first block, when a lane next synchronizes.
