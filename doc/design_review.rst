============================
rectorite-fec design review
============================

The plan was reviewed against the requirements before design work, by working concrete cases
through it step by step and recomputing its budgets. The changes to the architecture that followed
were reviewed again in the same way (cases 12 to 15). The following table keeps the result, and
every fix is part of the Specification. The last column names the testbench runs (by their
``+test=`` name), the run records and the checks that cover each case, and says where none does
yet.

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
     - ``+test=uncorrectable`` sends this pattern on lane 1 and compares the counters and row flags
       with the bench's model. An assertion in every run checks that the decodes in the loop are of
       one phase and that no two of their flips hit one bit.
   * - 2
     - A flip of W6 at row 4, column 3 reaches its delta stage in the cycle in which codeword 3 of
       (W6, L) is formed, so the delta misses the codeword. The bit then toggles between two
       codewords and leaves wrong, about once in eight blocks a lane at 1.0e-3. Column 127 at a
       rotation and a gap that gates the engine lose deltas the same way.
     - serious
     - Formation and crossing deltas are both XOR read-modify-writes into the forming bank, and a
       STALE codeword reads as zero, so their order no longer matters. The engine's clock gate
       stays open while a formation is in flight.
     - ``+test=formation`` puts one error in every row and every column of a block, so that each
       flip reaches its column codeword around that codeword's formation. The lanes stand 32 cycles
       apart and so cover every column from 0 to 127, four trials move the timing by one cycle each,
       and in the last two lanes stand in a gap while the flips arrive. The reference model's run
       with ``--check`` (runs/model-load.rst) compared every bank with the corrected data at each
       rotation and found them equal.
   * - 3
     - One error in row i of a new block makes codeword i of the forming boundary nonzero, but the
       forming boundary has no pending flags, so it is never decoded.
     - serious
     - 768 codeword states in six sets that rotate with the banks, set by formation writes, with
       the forming set masked from selection until the rotation.
     - ``+test=sync`` sends one error (row 37, column 50) in block 2 of lane 0 in otherwise clean
       traffic, and the bench checks the corrected block as it leaves.
   * - 4
     - The decoders are gated as soon as no codeword is pending, which freezes the last decodes in
       the loop until the next rotation, when one of them flips words of a leaving block.
     - serious
     - Every clock gate stays open while its unit has work in flight.
     - ``+test=gaps`` runs all lanes at 1.0e-3 with random gaps of one cycle and of 2 to 48
       cycles. An assertion checks that every uncontended decode retires within 10 cycles of its
       grant.
   * - 5
     - After reset five banks and seven data SRAMs hold power-up contents. The first rotations
       release garbage boundaries, count six uncorrectable blocks a lane and miscorrect good bits of
       the first block.
     - serious
     - A valid bit for every data SRAM, cleared by reset, BIST, a disabled lane and a
       synchronization error. Only boundaries of valid blocks are decoded, released and counted,
       and ``out_valid`` stays low until a valid block leaves.
     - Random and all-ones starts are covered by signoff's gate-level runs, which start every run
       from random and all-ones states, once gate-level simulation runs. Not yet tested.
       ``+test=bist`` runs BIST before traffic and then clean streams, and ``+test=sync`` starts
       clean streams from reset and puts ``lane_sob`` at word 100 of lane 1. Both compare the counts
       and flags with the bench's model.
   * - 6
     - The ``axi_clk`` divider starts on one of two core edges after reset, so a master that
       divides ``core_clk`` itself is 1 ns off after half of all resets. A divider reset by
       ``axi_rst_n`` would also let the control domain stop its own clock.
     - serious
     - ``axi_clk`` is forwarded on ``ctl_clk``, which clocks the master and times the control port.
       The divider is reset by the core reset alone and holds ``axi_clk`` low meanwhile.
     - ``+test=reset`` clocks the bench master by ``ctl_clk`` and releases ``core_rst_n`` in each
       of two adjacent cycles. Timing against ``ctl_clk`` at both corners is not yet signed off.
   * - 7
     - Decodes selected at word 239 queue five flips for W1, and the last read-modify-write falls
       after the rotation, so word 0 leaves uncorrected. A (W2, W3) decode at word 250 clears the
       last error of a (W1, W2) codeword whose update is then dropped, so a correct row is flagged.
     - serious for flips, minor for flags
     - No selection of (W1, W2) or (W2, W3) after word 240, no read-modify-write on W1 after word
       253, and the output stage applies the flips still queued for W1. An assertion checks that
       nothing aimed at W1 or (W1, W2) is outstanding at a rotation.
     - ``+test=rotation`` sets CORRECT again late in a block, with the lanes 12 cycles apart, so
       the decodes of one boundary are selected from before the word-240 cut-off to after it.
       Twelve of them flip two bits each in words 0 and 2 of W1, and one codeword can be cleared by
       a (W2, W3) decode. Only received errors may stay, and every row and column that keeps one
       must be flagged.
   * - 8
     - The syndrome engine with two full accumulator sets and a 128:1 read mux synthesized to
       20,741 cells against 9,000, and one decoder to 2,441 against 1,750. With the hold buffers of
       1,060 macro inputs the partition came near 40,000 cells against 25,000.
     - serious
     - Horner's rule for the column accumulators and a shift register for the held set. The unit
       budgets are restated (about 32,000 at four decoders), ``DECODERS`` is set after the first
       synthesis, and the planned size is corrected in the Specification if it is still off.
     - runs/fec_lane-synth-decoders.rst synthesized ``fec_lane`` at three to six decoders with a
       count for each unit. It gave 49,650 cells at three decoders and 52,283 at four, against
       32,000. ``DECODERS`` is set to 3, and the Specification's size is corrected to the
       synthesized count (section 4.9). No function was cut.
   * - 9
     - Only the lanes' main units were gated, so about 17,800 flops stayed clocked in idle, 20% to
       29% of peak standard-cell power against 15%.
     - serious
     - Every register that holds still in idle is behind a clock gate (Specification, section 6).
     - Not yet tested. The ratio is to come from the power of the placed netlists on
       ``+test=workload`` and ``+test=idle``, and no script computes it yet.
   * - 10
     - A two-error decode costs three bank writes and several reads, so four decoders finishing
       together overrun the write ports. The bank ports, not the decoders, bound the rate of
       correcting decodes.
     - minor
     - The capacity is derived from the ports (Specification, section 12.6), own clears are masked
       writes, and ``DECODERS`` is held against the model's decode load.
     - runs/model-load.rst gives the decode load at 1.0e-3, at most 53 decodes in a block period
       against 768 slots at three decoders. ``+test=uncorrectable`` has decodes whose crossings
       fall in one decodable bank (lane 2) and in the forming bank (lane 3). The depth of the
       update and flip queues under load is not yet tested.
   * - 11
     - With bump columns alternating VDD and VSS, the last VDD column lies 80 um from the east
       edge, and the M8 drop there is about 1.8% alone.
     - minor
     - A checkerboard of bumps, with an M9 landing strap under each bump joined to the M8 straps of
       its rail.
     - Not yet tested. The top's static IR run with the bumps as sources, read within 80 um of
       each edge, has not been made. The flow's estimate at placement is 0.43% on VDD and 0.41% on
       VSS (runs/rectorite_fec-place.rst).
   * - 12
     - With phases by window position, a rotation moves every boundary one place. A (W2, W3)
       decode selected just before the rotation is still in the loop when its neighbour enters the
       selected phase, and the two can flip one bit twice.
     - serious
     - The phase of a boundary is the parity of its row block's sequence number, which a rotation
       never changes (Specification, section 4.6).
     - ``+test=rotation`` has decodes in flight across a rotation, and ``+test=workload`` runs all
       lanes at 1.0e-3, both under the assertion of case 1.
   * - 13
     - Decodes of (W5, W6) early in a block flip W6 bits whose column codewords are formed late, and
       each delta waits in the held-set delta queue until its codeword reaches the head. At
       1.0e-3 the short queue fills and stalls the scheduler.
     - serious
     - The delta queue is removed. Deltas go straight to the forming bank as XOR
       read-modify-writes, as for case 2.
     - ``+test=workload`` at 1.0e-3. ``+test=formation`` has an error in every row, those formed
       last included, and ``+test=uncorrectable`` has decodes whose crossings fall in the forming
       bank.
   * - 14
     - The first block after reset or resynchronization has no real predecessor. Decoding it
       against the all-zero block is right only at a true stream start. After a resynchronization
       mid-stream its syndromes are garbage, and decodes miscorrect its rows without a flag.
     - serious
     - ZERO_START of CTRL chooses. At 1 the first block is decoded against the zero block. At 0 its
       boundary is never decodable, so every row leaves flagged and the block is counted as
       uncorrectable.
     - Every run starts its streams with ZERO_START at 1, its reset value. ``+test=sync``
       resynchronizes lanes with ZERO_START at 0 and again at 1.
   * - 15
     - The reset synchronizers assert asynchronously and drove synchronous-reset flops and the
       ``axi_clk`` divider directly. The assertion reached their inputs at any point of a
       cycle, so flops could enter reset in different cycles, and the divider's enable could go
       metastable and give a runt pulse on ``axi_clk``.
     - serious
     - Two plain flops follow each synchronizer, and only their output drives synchronous resets
       and the divider.
     - ``+test=reset`` applies each reset at its minimum length, alone and together, and in each of
       16 cycles of a transfer between the clocks. Random start states are covered by signoff's
       gate-level runs once gate-level simulation runs, and are not yet tested. Reset paths are
       timed as data.
