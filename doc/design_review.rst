============================
rectorite-fec design review
============================

The plan was reviewed against the requirements before design work, by working concrete cases
through it step by step and recomputing its budgets. The changes to the architecture that followed
were reviewed again in the same way (cases 12 to 15). The following table keeps the result, and
every fix is part of the Specification. The last column names the testbench runs (by their
``+test=`` name), the checks and the run records that bear on each case with their outcome, and
says where a check still fails or nothing covers the case.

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
       grant. A separate build of the bench with probes on every clock-gate cell and macro
       (``make unit-tests``) checks that no gate or macro of a lane is active in the idle run's
       window and that the update unit's gate gives its edge when a forming reset starts
       (runs/mutants.rst, section 10).
   * - 5
     - After reset five banks and seven data SRAMs hold power-up contents. The first rotations
       release garbage boundaries, count six uncorrectable blocks a lane and miscorrect good bits of
       the first block.
     - serious
     - A valid bit for every data SRAM, cleared by reset, BIST, a disabled lane and a
       synchronization error. Only boundaries of valid blocks are decoded, released and counted,
       and ``out_valid`` stays low until a valid block leaves.
     - The gate-level check of ``signoff`` runs every bench run on the synthesized and the final
       netlist from three random starts and from all ones, which fill the memories as well as the
       registers. Every run passed in the partition's sign-off run (runs/fec_lane-route.rst, section
       7), and 24 of 24 passed in the top's sign-off run of release 1.3, which runs the partitions'
       RTL inside the top's netlist (runs/release-1.3.rst).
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
     - ``+test=reset`` clocks the bench master by ``ctl_clk`` and releases ``core_rst_n`` in each of
       two adjacent cycles. It passes on the RTL and in the gate-level runs of both sign-off runs.
       In the top's sign-off run of release 1.3 the control port, timed against ``ctl_clk`` at its
       pin, meets setup and hold at SS, TT and FF with the rest of the top (runs/release-1.3.rst).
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
       must be flagged. No run of the system bench reaches the output stage's store of late flips
       (signoff/pending). The store's own unit bench (``make unit-tests``) fills it from W1 after
       word 254 and from X, with a fifth flip waiting, and checks every leaving word
       (runs/mutants.rst, section 10).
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
     - Passes. ``make idle-power`` reads the activity of ``+test=idle`` and ``+test=workload`` into
       the final netlists and sign-off parasitics of release 1.3 and gives 11.20% against 15%,
       21.36 of 190.66 mW of standard-cell power at TT with 15.96 mW of the idle figure in the clock
       network (runs/release-1.3.rst), as release 1.2 did; release 1.1 gave 11.09%. On release 1.0 it gave 17.16%, while the update units' clock
       gate stayed open for the forming reset until a block landed; the gate now opens for it only
       in its first cycle (case 16 to 20). The clock trunks of both levels still run in idle.
   * - 10
     - A two-error decode costs three bank writes and several reads, so four decoders finishing
       together overrun the write ports. The bank ports, not the decoders, bound the rate of
       correcting decodes.
     - minor
     - The capacity is derived from the ports (Specification, section 12.6), own clears are masked
       writes, and ``DECODERS`` is held against the model's decode load.
     - runs/model-load.rst gives the decode load at 1.0e-3, at most 53 decodes in a block period
       against 768 slots at three decoders. ``+test=uncorrectable`` has decodes whose crossings fall
       in one decodable bank (lane 2) and in the forming bank (lane 3). The overflow assertion of
       ``flip_queue.sv`` runs in every bench run, ``+test=workload`` and ``+test=gaps`` at 1.0e-3
       included, and fired in none of the twelve runs of either sign-off run. The depth that the
       update and flip queues reach under load is not measured, since the model has no cycle timing
       and the bench records no depth (Specification, section 12.6).
   * - 11
     - With bump columns alternating VDD and VSS, the last VDD column lies 80 um from the east
       edge, and the M8 drop there is about 1.8% alone.
     - minor
     - A checkerboard of bumps, with an M9 landing strap under each bump joined to the M8 straps of
       its rail.
     - The top's sign-off run of release 1.3 gives a static drop at the workload's power of
       0.758% on VDD and 0.682% on VSS, the worst over the whole die, against 1.9%
       (runs/release-1.3.rst). Each rail is fed at 2,744 points on the M9
       fingers under its 56 bumps (signoff/rectorite_fec.sources.toml, written by
       flow/bump_map.tcl), so the drop within 80 um of each edge is no larger. That strip was not
       read on its own.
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
       16 cycles of a transfer between the clocks. The gate-level check of ``signoff`` runs it from
       three random starts and from all ones on the synthesized and the final netlist, and it passed
       in both sign-off runs (runs/fec_lane-route.rst, section 7, and runs/rectorite_fec-route.rst,
       section 10.4). The reset-state run starts from an unknown state, asserts the resets for their
       minimum length and checks the outputs for 64 cycles after the release. Every checked output
       was known on the final netlists of both levels (runs/dft.rst, sections 5 and 7, and
       runs/rectorite_fec-route.rst, section 10.4). Reset paths are timed as data. The metastable
       case itself is beyond these simulations.

Cases 16 to 32 work the RTL changes made after the freeze (commits b749b8c and 885dd56) in the same
way: the update unit's clock gate during a forming reset, the fabric reset copies, the BIST start
copies of the partition columns, the lane words held back during BIST, and the guards that hide
simulation-only code from synthesis. The gate change (cases 16 to 20) and the guards (case 32) were
withdrawn in the same pass (runs/index.rst, Changes after the freeze). The gate change was made
again after release 1.0 in the same form, with an assertion on the forming boundary's registers,
and cases 16 to 20 give its tests. The following table lists every case worked, and a case that
holds has the severity none.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - 16
     - An idle lane after reset, which never sees ``lane_sob``, holds the forming reset for as long
       as it is idle. The update unit's gate opens in the first cycle of that stretch only, when
       the STALE vector is set to all ones and the tail flags are cleared.
     - none
     - In the later cycles no other enable term is set. Every register behind the gate would load
       the value that the forming reset forces again, its own value, or a value that is read only
       with a valid bit that stays 0, so closing the gate changes no behaviour.
     - ``+test=idle``, with the assertion that in every later cycle of a forming reset the STALE
       vector is all ones and the tail flags are clear, which fails in the idle run on a copy
       whose forming reset no longer sets the STALE vector. ``make gate-equivalence`` compares
       every register of the eight update units in every cycle of the bench's 12 runs, release
       1.0's gate against the changed one, and found no difference; in the idle run the new gate
       is open in 216 lane-cycles against 32,472. ``make gate-equivalence-fails`` fails on a copy
       without the ``form_valid`` term (runs/index.rst, After release 1.0).
   * - 17
     - The first block after reset. The forming reset ends when word 2 of the block lands. Row 0's
       formation reaches the update unit two cycles before that, at landing word 1 (a probe in
       lane 0, runs/mutants.rst section 9.3).
     - none
     - The STALE vector is set during reset and again in the first cycle after it, and no write
       clears it while the forming reset lasts, so the first formations read zero as before.
       Formation arrivals open the gate by their own terms.
     - ``+test=sync`` and ``+test=workload`` start their streams from reset.
   * - 18
     - A new synchronization (``lane_sob`` at word 100) while decodes are in flight, as in case 4.
       The forming reset rises for words 0 and 1 of the new first block.
     - none
     - Busy decode slots, picks and writes keep the gate open by their own terms, and at every
       open edge the forming reset still has priority over the STALE writes, as before the change.
       The crossings into the cleared boundaries are dropped as not live.
     - ``+test=sync`` resynchronizes lane 4 at word 100 of a block while 100 of the 128 decodes of
       the block before are still in flight, and holds its input for 24 cycles after word 0 of the
       new first block, so the forming reset lasts while they retire. The new first block and the
       next carry errors that need both decode phases and must leave corrected, with the lane's
       counters exact. It passes on the changed gate and fails (row flag of block 0, row 70) on a
       copy whose gate also leaves out the ``form_valid`` term. The assertion that every
       uncontended decode retires within 10 cycles runs in every test.
   * - 19
     - A core reset that starts or ends inside a forming reset.
     - none
     - The gate is open during reset, and the flag of the first cycle is cleared by it, so the
       first cycle after the release opens the gate again.
     - ``+test=reset`` applies each reset at its minimum length in mid-traffic and while the lanes
       are idle.
   * - 20
     - Scan shift through the update unit. The first-cycle flag is clocked by the ungated clock.
     - none
     - ``scan_en`` holds the unit's gate open, and the flag is an ordinary scan flop. Functional
       operation after a test starts from reset, which opens the gate.
     - The gate-level scan shift passes on the final netlist of the partition's third pass, which
       carries the changed gate, on all 4 chains of 2,253 flops (``make
       scan-shift-lane``, runs/fec_lane-route.rst, section 8), and on releases 1.1 and 1.2, built on
       it, all 34 chains of the top shift with the partitions' netlists inside
       (runs/release-1.3.rst).
   * - 21
     - Fabric slot reset against ``core_reset_n`` at assertion and release.
     - none
     - Each copy loads the stage that feeds ``core_reset_n``, so every slot enters and leaves reset
       at the same edge as the column FIFOs, the third ``core_clk`` edge after ``core_rst_n``
       falls.
     - ``+test=reset`` checks that no slot sends a row during a core reset and that the streams
       started after it leave in full.
   * - 22
     - A core reset in mid-traffic with rows in the fabric slots.
     - none
     - The slot drops its row at the same edge as before the change, together with the FIFO that
       feeds it.
     - ``+test=reset`` applies the core reset alone and together with the control-port reset
       while streams run.
   * - 23
     - Scan shift and capture with the fabric reset copies on the chains.
     - none
     - The slots reset synchronously, so a copy's value matters only in capture, where it is a
       controlled scan flop like the partition copies.
     - The gate-level scan shift passes with the copies on the chains, on all 34 chains of the top's
       third-pass netlist (runs/dft.rst, section 7) and of its fourth-pass netlist
       (runs/rectorite_fec-route.rst, section 10.4). The chain trace fails on any scan flop that is
       on no chain. Capture is not covered, since no check simulates a capture cycle after a shift.
   * - 24
     - The four fabric reset copies are equal registers with the same input as ``core_reset_n``,
       which is not kept. The synthesis script's ``opt_merge`` merges copy 3 into it, so slot 3,
       which holds the worst endpoints of the top's global route (``fab_data[505]``,
       ``g_slot[3].slot_upper``), is again reset through the tree of ``core_reset_n``.
       ``flow/synth.tcl`` on commit 885dd56 gives registers ``u_reset.fabric_reset_n[0]`` to
       ``[2]`` only.
     - serious
     - The ``core_reset_n`` register stands in its own ``always_ff`` block with the keep
       attribute, so synthesis gives all four copies and a separate ``core_reset_n``. Function is
       unchanged either way.
     - The top's floorplan stage counts the copies (8 lane resets, 4 fabric resets, 4 column
       starts) in the synthesized netlist and stops on any other count. It stops on the netlist of
       commit 885dd56 (``needs 4 registers u_reset.fabric_reset_n*, found 3``). The top's third
       and fourth passes and releases 1.0, 1.1 and 1.2 were built through that stage, so their netlists hold all
       four copies (runs/rectorite_fec-route.rst, sections 9, 10 and 12).
   * - 25
     - START written at an ``axi_clk`` edge with the column copies of the start request.
     - none
     - Each copy loads ``start_accept`` at the same edge as ``start_request``, so every
       partition's ``bist_start`` is the pulse of the first core cycle after the write, as
       Interface section 4.3 gives.
     - ``+test=bist`` reads BIST_BUSY at edge 2,566 and the result at 2,568, and both
       ``+test=bist_fault`` runs compare the fail bits.
   * - 26
     - BIST started during traffic, at the start of the run.
     - none
     - A partition ignores its input from the cycle of its own ``bist_start``, and the top holds
       back lane words from the next edge on, so no word reaches a partition in between.
     - ``+test=bist`` starts BIST at a random word of running streams.
   * - 27
     - Core reset or control-port reset while BIST runs, with the column start copies.
     - none
     - A core reset clears the top's running flag and the partitions, and stops ``axi_clk``, so
       the copies hold until the release. A control-port reset clears the copies together with
       ``start_request``. The outcomes of Interface section 5 are unchanged.
     - ``+test=reset`` applies a core reset 600 cycles into a run and checks that no result
       follows by edge 2,568 and that the streams started at the release lock and leave in full. It
       then applies a control-port reset 600 cycles into another run and checks CTRL, an ignored
       START, STATUS at edges 2,560 and 2,566, and that a ``lane_sob`` at edge 2,564 is ignored and
       one at 2,565 is taken. The core-reset part fails on a copy of the RTL whose partitions keep
       their BIST running through a core reset. The control-port part fails on a copy whose
       control-port reset loads the running flag into ``waiting`` instead of 0
       (``STATUS 0x000001f0 at edge 2566``), and passes on one whose column start copies have lost
       that reset, which no master that is reset with the port can reach (runs/mutants.rst,
       section 9.9).
   * - 28
     - The four column start copies are equal registers with the same input as
       ``start_request``, which is not kept. ``opt_merge`` merges copy 3 into it, so the
       ``bist_start`` pins of ``u_lane3`` and ``u_lane7``, the path of depth 11 in the top's
       global route, are again driven from ``start_request`` together with the running flag.
       ``flow/synth.tcl`` on commit 885dd56 gives ``u_bist.start_copy[0]`` to ``[2]`` only. In
       scan the copies are ordinary scan flops.
     - serious
     - The ``start_request`` register stands in its own ``always_ff`` block with the keep
       attribute, so synthesis gives all four copies.
     - The count of case 24 covers it.
   * - 29
     - ``lane_sob`` presented at each edge from 2,559 to 2,566 after the START edge. Before the
       change a lane took a ``lane_sob`` presented at edges 2,561 to 2,564 while LANE_LOCKED
       waited for the next one.
     - minor
     - The top now passes no word while its running flag is set, and its lock tracking and
       ``in_valid`` use the flag of the same cycle. A ``lane_sob`` up to edge 2,564 is ignored by
       both, and one from edge 2,565 on locks the lane and sets LANE_LOCKED together. Interface
       section 4.4 and section 5, and Specification section 8, give this behaviour.
     - ``+test=bist`` presents the first ``lane_sob`` at each edge from 2,557 to 2,572 after a run,
       one lane each, and checks that every lane and its LANE_LOCKED bit take the same
       ``lane_sob``. It fails on the ``lane_input.sv`` of commit 88f19d1.
   * - 30
     - LANE_ENABLE changed while BIST runs.
     - none
     - The lock tracking is held clear during BIST whatever the enable, so after the run an
       enabled lane waits for a ``lane_sob`` from edge 2,565 on and a disabled lane ignores it.
       Outside BIST the top holds back the words of a disabled lane in the same way (case 33).
     - ``+test=bist`` changes LANE_ENABLE twice while a run cuts running streams and again at edge
       2,564. It checks that LANE_LOCKED reads 0 during the run and that only the enabled lanes take
       their ``lane_sob`` at edge 2,565, by STATUS at edge 2,568 and by the rows on the fabric. It
       fails on a copy of ``lane_input.sv`` whose lock tracking follows LANE_ENABLE alone during
       BIST.
   * - 31
     - Core reset while BIST runs, at the lane inputs. The running flag clears one edge before the
       lane inputs' own reset copy takes effect.
     - none
     - In that cycle ``in_valid`` loads 0 because the flag was still set, and from the next edge
       the lane input is in reset, so no word reaches a partition. After the release the lanes
       start as after any core reset (Specification, section 7.3).
     - ``+test=reset`` applies a core reset and a control-port reset while BIST runs.
   * - 32
     - Simulation-only code at the synthesizer's input. The assertion process of
       ``syndrome_banks.sv`` is not inside a ``SYNTHESIS`` guard. With ``SYNTHESIS`` defined, the
       preprocessed RTL of both levels still holds an assertion there and nowhere else.
     - minor
     - Left unguarded in this pass. The flow drops the process with ``--ignore-assertions``, but
       a trial synthesis with the guard gave a netlist that differs from the current one, so the
       guard would start another pass of the partition. Elaboration of both levels with
       ``SYNTHESIS`` defined succeeds, so no guard hides a signal that the logic uses.
     - No check exists. The ``SYNTHESIS`` guards were withdrawn (runs/index.rst, Changes after the
       freeze), so every assertion process reaches the synthesizer, which drops it with
       ``--ignore-assertions`` (``flow/synth.tcl``), and synthesis removes the assertion guard
       registers, which nothing reads. The next form of the guards needs a check that preprocesses
       every RTL file with ``SYNTHESIS`` defined and fails on any assertion, system task or
       initialized variable. On commit 885dd56 such a check would find ``syndrome_banks.sv``, and on
       the current RTL every module with assertions.
   * - 33
     - LANE_ENABLE[k] set by a write while lane k carries a stream. Before the change the partition
       applied the new value to the word presented in the cycle that ends at the write edge, and
       the top's lock tracking judged that word with the old value, so a ``lane_sob`` at exactly
       that edge locked the lane while LANE_LOCKED[k] stayed 0 until the next ``lane_sob``, one
       block later. A directed simulation of the RTL showed it.
     - minor
     - The top passes no word to a partition while the enable that its lock tracking reads is 0,
       as it does during BIST, so one place decides when a lane may start. A ``lane_sob`` up to the
       write edge is ignored by the lane and by LANE_LOCKED alike, and one from the next edge on
       locks the lane and sets LANE_LOCKED together. Interface section 4.3 and section 5.4 give
       this behaviour.
     - ``+test=sync`` sets LANE_ENABLE of all eight lanes with one write and clears it nine blocks
       later with another, while lane k presents a ``lane_sob`` k-4 edges from each write edge. It
       checks that every lane that is set and its LANE_LOCKED bit take the same ``lane_sob``, and
       that a cleared lane takes no word from the cycle that ends at the write edge on, by the rows
       on the fabric. It fails on the ``lane_input.sv`` of commit 489c469, and the clear fails on a
       copy of the RTL whose partitions see the cleared enable one cycle late.
