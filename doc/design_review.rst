============================
rectorite-fec design review
============================

The plan was reviewed against the requirements before design work, by working concrete cases
through it step by step and recomputing its budgets. The changes to the architecture that followed
were reviewed again in the same way (cases 12 to 15). The following table keeps the result, and
every fix is part of the Specification.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - 1
     - Codeword 9 of one boundary has three errors (row 9, columns 20, 70 and 100) and fails. The
       three crossing codewords correct their bits while codeword 9, made pending by the first
       update, decodes a syndrome that lacks the other two and flips them again. The round repeats
       and counts hundreds of corrections for three errors.
     - serious
     - Two decode phases of non-neighbouring boundaries, changed only when the loop has drained, so
       no codeword in the loop receives a crossing update (Specification, section 4.6).
     - ``+test=review``, this block gives three corrections and no row flag. An assertion in every
       run checks that no bit is flipped by two decodes in the loop at once.
   * - 2
     - A flip of W6 at row 4, column 3 reaches its delta stage in the cycle in which codeword 3 of
       (W6, L) is formed, so the delta misses the codeword. The bit then toggles between two
       codewords and leaves wrong, about once in eight blocks a lane at 1.0e-3. Column 127 at a
       rotation and a gap that gates the engine lose deltas the same way.
     - serious
     - Formation and crossing deltas are both XOR read-modify-writes into the forming bank, and a
       STALE codeword reads as zero, so their order no longer matters. The engine's clock gate
       stays open while a formation is in flight.
     - ``+test=review``, single errors with the column swept over 0 to 127, timed 0 to 3 cycles
       before each formation, inside a gap and at column 127. The reference model's load run
       compares every bank with the corrected data at each rotation.
   * - 3
     - One error in row i of a new block makes codeword i of the forming boundary nonzero, but the
       forming boundary has no pending flags, so it is never decoded.
     - serious
     - 768 codeword states in six sets that rotate with the banks, set by formation writes, with
       the forming set masked from selection until the rotation.
     - ``+test=review``, one error in clean traffic is corrected at the output seven blocks later.
   * - 4
     - The decoders are gated as soon as no codeword is pending, which freezes the last decodes in
       the loop until the next rotation, when one of them flips words of a leaving block.
     - serious
     - Every clock gate stays open while its unit has work in flight.
     - ``+test=gaps``, the workload with random one-cycle gaps, and an assertion that every
       uncontended decode retires within 10 cycles of its selection.
   * - 5
     - After reset five banks and seven data SRAMs hold power-up contents. The first rotations
       release garbage boundaries, count six uncorrectable blocks a lane and miscorrect good bits of
       the first block.
     - serious
     - A valid bit for every data SRAM, cleared by reset, BIST, a disabled lane and a
       synchronization error. Only boundaries of valid blocks are decoded, released and counted,
       and ``out_valid`` stays low until a valid block leaves.
     - Every run at gate level from random and all-ones starts. ``+test=start`` with clean traffic
       shows no count and no flag, ``+test=bist`` runs BIST before traffic, and ``+test=sync`` puts
       ``lane_sob`` at word 100.
   * - 6
     - The ``axi_clk`` divider starts on one of two core edges after reset, so a master that
       divides ``core_clk`` itself is 1 ns off after half of all resets. A divider reset by
       ``axi_rst_n`` would also let the control domain stop its own clock.
     - serious
     - ``axi_clk`` is forwarded on ``ctl_clk``, which clocks the master and times the control port.
       The divider is reset by the core reset alone and holds ``axi_clk`` low meanwhile.
     - Timing against ``ctl_clk`` at both corners. ``+test=resets`` with the bench master on
       ``ctl_clk`` and ``core_rst_n`` released in each of two adjacent cycles.
   * - 7
     - Decodes selected at word 239 queue five flips for W1, and the last read-modify-write falls
       after the rotation, so word 0 leaves uncorrected. A (W2, W3) decode at word 250 clears the
       last error of a (W1, W2) codeword whose update is then dropped, so a correct row is flagged.
     - serious for flips, minor for flags
     - No selection of (W1, W2) or (W2, W3) after word 240, no read-modify-write on W1 after word
       253, and the output stage applies the flips still queued for W1. An assertion checks that
       nothing aimed at W1 or (W1, W2) is outstanding at a rotation.
     - ``+test=review``, a directed case for each.
   * - 8
     - The syndrome engine with two full accumulator sets and a 128:1 read mux synthesized to
       20,741 cells against 9,000, and one decoder to 2,441 against 1,750. With the hold buffers of
       1,060 macro inputs the partition came near 40,000 cells against 25,000.
     - serious
     - Horner's rule for the column accumulators and a shift register for the held set. The unit
       budgets are restated (about 32,000 at four decoders), ``DECODERS`` is set after the first
       synthesis, and the planned size is corrected in the Specification if it is still off.
     - Hierarchical synthesis of ``fec_lane`` at three and four decoders, with a count for each unit
       against the unit table.
   * - 9
     - Only the lanes' main units were gated, so about 17,800 flops stayed clocked in idle, 20% to
       29% of peak standard-cell power against 15%.
     - serious
     - Every register that holds still in idle is behind a clock gate (Specification, section 6).
     - Power of the first placed netlists on ``+test=workload`` and ``+test=idle``, and the
       project's idle-ratio script.
   * - 10
     - A two-error decode costs three bank writes and several reads, so four decoders finishing
       together overrun the write ports. The bank ports, not the decoders, bound the rate of
       correcting decodes.
     - minor
     - The capacity is derived from the ports (Specification, section 12.6), own clears are masked
       writes, and ``DECODERS`` is held against the model's decode load.
     - ``+test=workload`` prints the decodes per block and the deepest update queue.
       ``+test=review`` has four decodes whose crossings fall in one bank.
   * - 11
     - With bump columns alternating VDD and VSS, the last VDD column lies 80 um from the east
       edge, and the M8 drop there is about 1.8% alone.
     - minor
     - A checkerboard of bumps, with an M9 landing strap under each bump joined to the M8 straps of
       its rail.
     - The top's static IR run with the bumps as sources, read within 80 um of each edge.
   * - 12
     - With phases by window position, a rotation moves every boundary one place. A (W2, W3)
       decode selected just before the rotation is still in the loop when its neighbour enters the
       selected phase, and the two can flip one bit twice.
     - serious
     - The phase of a boundary is the parity of its row block's sequence number, which a rotation
       never changes (Specification, section 4.6).
     - ``+test=review``, decodes in flight across a rotation, with the double-flip assertion.
       ``+test=workload``.
   * - 13
     - Decodes of (W5, W6) early in a block flip W6 bits whose column codewords are formed late, and
       each delta waits in the held-set delta queue until its codeword reaches the head. At
       1.0e-3 the short queue fills and stalls the scheduler.
     - serious
     - The delta queue is removed. Deltas go straight to the forming bank as XOR
       read-modify-writes, as for case 2.
     - ``+test=workload`` at 1.0e-3, and ``+test=review`` with many errors in the rows of W6 that
       are formed last.
   * - 14
     - The first block after reset or resynchronization has no real predecessor. Decoding it
       against the all-zero block is right only at a true stream start. After a resynchronization
       mid-stream its syndromes are garbage, and decodes miscorrect its rows without a flag.
     - serious
     - ZERO_START of CTRL chooses. At 1 the first block is decoded against the zero block. At 0 its
       boundary is never decodable, so every row leaves flagged and the block is counted as
       uncorrectable.
     - ``+test=start`` with ZERO_START at 1, and ``+test=sync`` with a resynchronization at
       ZERO_START 0.
   * - 15
     - The reset synchronizers assert asynchronously and drove synchronous-reset flops and the
       ``axi_clk`` divider directly. The assertion reached their inputs at any point of a
       cycle, so flops could enter reset in different cycles, and the divider's enable could go
       metastable and give a runt pulse on ``axi_clk``.
     - serious
     - Two plain flops follow each synchronizer, and only their output drives synchronous resets
       and the divider.
     - ``+test=resets``, each reset at its minimum length, alone and together, from random start
       states and in every cycle of a transfer between clocks. Reset paths are timed as data.
