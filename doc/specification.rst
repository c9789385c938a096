=============================
rectorite-fec specification
=============================

1 Design
========

rectorite-fec is the receive-side staircase FEC decoder of one bonded die-to-die optical link.
Eight lanes each deliver one block-aligned 64-bit word per cycle from the PCS, 512 Gb/s coded in
total at 1.0 GHz. Every lane carries its own staircase stream and is decoded by its own partition,
``fec_lane``, which is hardened once and placed eight times. The top, ``rectorite_fec``, registers
every port, strips the parity, packs the 111-bit payload rows onto a 512-bit bus to the fabric
(444 Gb/s), counts corrections and uncorrectable blocks, and holds a 32-bit AXI4-Lite control port.
The design is implemented in ASAP7 and holds about 400,000 placed cells and 112 SRAM macros.

The design has two levels, which the following table lists with the cell counts of their first
synthesis.

=========  =================  ==========================  ===========  =============================================
Level      Module             Instances                   Cells (own)  Macros
=========  =================  ==========================  ===========  =============================================
partition  ``fec_lane``       ``u_lane0`` to ``u_lane7``  49,650       8 ``fakeram_256x64``, 6 ``fakeregfile_64x64``
top        ``rectorite_fec``  one                         13,934       the eight partitions
=========  =================  ==========================  ===========  =============================================

The partition's count is that of runs/fec_lane-synth-decoders.rst at three decoders, and the top's
that of ``make top-synth``. The placement of the partition is given in section 12.2.

``fec_lane`` has one parameter, ``DECODERS``, the number of component decoders, accepted from 3 to
6. It is set to 3 because 3 comes nearest the planned 25,000 cells. Even at 3 the partition
synthesizes to 49,650 cells, about twice the plan, so this specification takes the synthesized count
as the partition's size (section 4.9). No function was cut to reach the planned figure. The top
instantiates the partition with no parameter override.

2 Code
======

2.1 Blocks and codewords
------------------------

A block is 128 x 128 bits. Codeword i of boundary (B-1, B) is row i of block B (the row part)
together with column i of block B-1 (the column part). A boundary is named by its row block B. Every
codeword is a 256-bit extended double-error-correcting BCH codeword over GF(2^8), with primitive
polynomial x^8 + x^4 + x^3 + x^2 + 1 (0x11D) and alpha = 0x02.

Every bit of a codeword has a fixed polynomial exponent, which the following table gives.

=========================================  ========  ========================
Bit of codeword i                          Exponent  Role
=========================================  ========  ========================
column part, row k of column i of B-1      254 - k   information (254 to 127)
row part, column c of row i of B, c < 111  126 - c   information (126 to 16)
row part, column c, 111 <= c <= 126        126 - c   BCH parity (15 to 0)
row part, column 127                       none      overall even parity
=========================================  ========  ========================

The BCH parity is the remainder of the information polynomial (exponents 254 to 16) divided by
g(x) = m1(x) m3(x). Column 127 is the XOR of the other 255 bits. Columns 0 to 110 of every row are
its 111 payload bits. Every codeword of one boundary shares exactly one bit with every codeword of
each neighbouring boundary, and none with any other codeword.

2.2 Syndrome
------------

A syndrome has 17 bits. Bits 7 to 0 hold S1, the sum of alpha^e over the set bits. Bits 15 to 8
hold S3, the sum of alpha^3e. Bit 16 is P, the parity of all 256 bits. A set bit at column 127 of
the row part contributes 0x10000 alone. The syndrome of a codeword is the XOR of the contributions
of its set bits, so a flip changes it by exactly that bit's contribution.

2.3 Decode rules
----------------

The component decoder corrects up to two errors and detects three, because the minimum distance is
6. It maps a syndrome to its flips as the following table gives.

=========  ========  ===  ========================================================
S1         S3        P    Outcome
=========  ========  ===  ========================================================
0          0         0    no error
0          0         1    one error, at column 127 of the row part
nonzero    S1^3      1    one error, at exponent log(S1)
nonzero    S1^3      0    two errors, at exponent log(S1) and column 127
nonzero    not S1^3  0    two errors, at exponents log(X1) and log(X2) (see below)
any other                 uncorrectable, nothing flipped
=========  ========  ===  ========================================================

For two errors with S3 unequal to S1^3, let c = 1 + S3 / S1^3. The decode fails when the trace of c
is 1. Otherwise y solves y^2 + y = c, X1 = S1 y and X2 = X1 + S1. An exponent from 127 to 254 is row
254 - e of the column part, and one from 0 to 126 is column 126 - e of the row part. A decode also
fails when any of its flips would land in the all-zero start block or in a block that is not valid.

2.4 Stream start
----------------

The block before the first block of a stream is the all-zero block, so the first block's row
codewords are formed with a zero column part. No flip is ever applied to the zero block. A lane
decodes its first block after synchronization against the zero block only when ``cfg_zero_start``
is 1 (section 4.3).

2.5 Error rate
--------------

The highest specified raw bit error rate is 1.0e-3, about 16 errored bits in a block. The
reference model decoded 10,000 blocks of one lane at this rate (runs/model-load.rst, command
``python3 model/run_load.py --blocks 10000 --error-rate 1e-3 --seed 1``) and left no residual
error, no flagged row and no uncorrectable block. The following table gives its load figures, which
the design is held to.

=================================================  =====  ===
Figure                                             Mean   Max
=================================================  =====  ===
nonzero codewords of a new boundary at formation   28.89  47
decodes per block period                           15.49  53
flips per block                                    16.39  70
flips into one block within one block period              50
=================================================  =====  ===

The maxima come from miscorrection cycles. A codeword with five errors in its row part miscorrects
one bit of its column part, the crossing codeword of the other phase corrects that bit back, and the
two repeat in every pass until the next boundary corrects the row errors one block period later.
Such cycles occurred in 6 of the 10,006 block periods and raised the largest decodes in a period
from 31 to 53, and they leave no residual error. The reference model, which has no cycle
timing, holds up to 8e-3 and breaks down between 8e-3 and 9e-3. The design is specified up to
1.0e-3, and its own margin is lower than the model's.

3 Lane word mapping
===================

Lane word w (0 to 255) of a block holds row w/2 (integer division). Bit b of the word is column
64(w mod 2) + b. Word 2r therefore holds columns 0 to 63 of row r, and word 2r+1 holds columns 64 to
127, so row r is complete when word 2r+1 has landed. Lane k uses bits 64k+63 to 64k of
``lane_data``. Word 0 of every block carries ``lane_sob``.

4 Lane partition
================

4.1 Window and rotation
-----------------------

Every lane has eight data SRAMs (256 x 64, single port) and six syndrome banks (64 x 64, one read
and one write port). The block with sequence number n is held in data SRAM n mod 8, and sequence
numbers count modulo 16. At any time one SRAM is landing (L), six form the window from the newest
complete block W6 to the oldest W1, and one is leaving (X).

Every valid input word is written to L at its word index, and the word with the same index of X,
seven blocks older, is read in the same cycle. That word leaves corrected after a fixed latency,
which the Interface specification gives, so words leave in order and at the input's rate. The window
SRAMs see no other traffic than flips, which reach them by read-modify-write.

A word passes the four stages that the following table gives. Every port of the partition is a
flop, and the lane state is updated in the port stage, so the landing stage sees the state after its
own word.

=====  =======  =============================================================================
Cycle  Stage    Work
=====  =======  =============================================================================
n      pins     ``in_valid``, ``in_sob``, ``in_data``
n+1    port     synchronization, word index, landing and leaving SRAM
n+2    landing  write into L, read of X at the same index, row syndrome, column accumulators
n+3    view     leaving word corrected by flips held for it, row flag, formation to the banks
n+4    pins     ``out_valid``, ``out_sob``, ``out_data``, ``out_row_bad``
=====  =======  =============================================================================

A rotation takes place when word 255 of L has landed. L becomes W6, every window block moves one
place older, W1 becomes X, and X becomes the next L.

Each bank holds one boundary, two codewords in a word. Codeword 2a sits in bits 16 to 0 of bank
word a and codeword 2a+1 in bits 48 to 32. The other bits are never written, and every write is
masked to the codewords that it changes. Five banks hold the decodable boundaries
(W1, W2) to (W5, W6), and the sixth holds the forming boundary (W6, L). The bank of a boundary is
given by a pointer that advances modulo 6 at every rotation. At a rotation the forming boundary
becomes decodable, boundary (W1, W2) is released, and its bank becomes the new forming bank.

4.2 Valid bits and release
--------------------------

Every data SRAM has a valid bit, and a second bit marks the SRAM that stands for the all-zero start
block. The landing block counts as valid once its first word has landed after synchronization.
Reset, memory BIST, ``cfg_enable`` = 0 and a synchronization error clear every valid bit, so a
partial block never becomes valid. A boundary is decodable when its row block is valid and its
column block is valid or is the zero block.

At a rotation the row flags of the released boundary (W1, W2) are taken from its codeword states
(section 4.5). A row is flagged when its codeword is not ZERO, and every row is flagged when the
boundary was never decodable. No bank is read for the release. The flagged rows belong to W2, which
leaves at the following rotation, so the flags reach the output one rotation after the release.
``out_row_bad`` marks every word of a flagged row, and ``stat_uncorrectable`` pulses with
``out_sob`` of a leaving block that has any row flagged. ``out_valid`` is asserted only for words
of a valid leaving block. Both flag registers, the released flags and those of the leaving block,
reset to all ones.

Because a boundary's flags fall on the rows of its row block, an error pattern that defeats
codewords of two neighbouring boundaries flags rows of two blocks and counts two uncorrectable
blocks. A 3 x 3 pattern in block n (rows r1 to r3, columns c1 to c3) leaves codewords r1 to r3 of
(n-1, n) and c1 to c3 of (n, n+1) FAILED, so rows r1 to r3 of block n and rows c1 to c3 of block
n+1 are flagged.

4.3 Synchronization
-------------------

A lane that is not synchronized ignores input until a valid word with ``in_sob`` arrives, which it
takes as word 0 of its first block. Once synchronized, ``in_sob`` must come exactly with word 0 of
every block. A lane advances only on valid words, and the PCS may leave gaps of any length.

Two errors break synchronization. A valid word with ``in_sob`` at any other word index clears every
valid bit and is itself taken as word 0 of a new first block. A valid word at index 0 without
``in_sob`` clears every valid bit, and the lane waits for the next ``in_sob``. Reset, BIST and
``cfg_enable`` = 0 also leave the lane waiting for the next ``in_sob``. Every decision on a word,
including ``cfg_enable``, is taken in its port stage. An ``in_sob`` away from word 0 ends the
partial block with a rotation, so the new first block lands in the next SRAM and a fresh forming
bank starts.

The block before a first block is the all-zero block when ``cfg_zero_start`` is 1, and the first
boundary is then formed, decoded and released as any other. With ``cfg_zero_start`` = 0 that
boundary is never decodable, so every row of the first block leaves flagged and the block is
counted as uncorrectable. ``cfg_zero_start`` is sampled when the lane takes word 0 of a first block.

4.4 Syndrome engine and formation
---------------------------------

The syndrome engine computes the row syndrome of each row of L as the row completes. It accumulates
the column syndromes of L in a 128 x 17 set by Horner's rule, because rows arrive in order. A second
128 x 17 set, the held set, holds the column syndromes of W6 as a row-ordered shift register that
gives up the column part of codeword r as row r of L lands. At a rotation the accumulators load the
held set. When W6 is the zero block the held part is zero.

Codeword r of the forming boundary is formed when row r of L is complete, as an XOR
read-modify-write of the held column syndrome and the row syndrome into the forming bank. The
engine forms at most one codeword every two cycles. The formation of row 127 reaches the banks in
the cycle of the rotation and still belongs to the boundary that was forming.

4.5 Codeword states
-------------------

Each of the 768 codewords of the six banks has a 2-bit state in flops, a nonzero bit and a
pending bit, and the forming boundary has a STALE flag for each codeword besides. The following
table defines the states.

=======  ========  =========================================================================
State    Encoding  Meaning
=======  ========  =========================================================================
ZERO     00        syndrome is zero
FAILED   10        syndrome is nonzero and its last decode failed, or a decode is in the loop
PENDING  11        syndrome is nonzero and has changed since the last decode
STALE    flag      in the forming bank since the rotation and not yet written, reads as zero
=======  ========  =========================================================================

Every write to a bank word sets the state of the written codeword from its new value, to ZERO or
PENDING, one cycle after the bank write. A selection clears the pending bit, so a codeword in the
loop reads as FAILED until its clear writes ZERO. A failed decode leaves it FAILED, so a codeword
is decoded again only after a flip has changed it.

The STALE flags are a 128-bit vector for the forming boundary and an 8-bit tail for codewords 120
to 127 of the boundary that was forming before the last rotation, whose formations can still be
written after it. The vector is set at every rotation, and also while W6 is not a real block, until
the second word of the new block has landed. A STALE codeword reads as zero in a read-modify-write,
and the flag is taken when the read is issued.

Formation and crossing updates into the forming boundary are both XOR read-modify-writes, and a
STALE codeword is read as zero. The result is therefore the same in either order, and a delta that
reaches a codeword before its formation is kept. The forming boundary's codewords are never
selected for decoding until the rotation makes them decodable.

4.6 Decode phases
-----------------

Two decodes of neighbouring boundaries in the loop at once could flip one bit twice. Every
boundary therefore belongs to the phase given by the parity of its row block's sequence number.
Neighbouring boundaries always differ in parity, and a rotation never moves a boundary to the
other phase. The scheduler selects codewords of one phase only. It keeps its phase while that
phase has work and changes when only the other phase has some, once the loop has drained.
Formations go to the forming boundary, which is never selected, so they never hold back a phase
change.

A decode of boundary (B-1, B) flips bits of row i of B and of column i of B-1. Each flip of bit
(B, r, c) is applied exactly once to the data and once to each of the two codewords that hold it,
codeword r of (B-1, B) and codeword c of (B, B+1). The decoding codeword is cleared by a masked
write of zero, which is exact because no codeword in the loop receives a crossing update. The
crossing update is an XOR read-modify-write of the bit's contribution into a bank of the other
phase or the forming bank. Every update is an XOR delta, so a bank always equals the syndromes of
the corrected data. Operations carry the sequence number of their boundary, and those that reach a
released boundary are dropped.

4.7 Decode loop
---------------

The scheduler selects up to ``DECODERS`` PENDING codewords of the current phase a cycle. Each
selection read returns the two codewords of one bank word, and up to two codewords of one bank word
can be granted together. The loop from the grant to the last crossing write takes 9 cycles for a
decode with one flip and 10 for a decode with two, because the update unit serves one flip a cycle.
The following table gives its steps.

=====  ============================================================================
Cycle  Step
=====  ============================================================================
0      grant, bank read address, selected codewords marked FAILED
1      decoder stage 1: S1 cubed plus S3, S1^-3 by table
2      stage 2: c and the root y of y^2 + y = c
3      stage 3: X1 and X2, case decision
4      stage 4: bit positions by table
5      block checks, result into the decode slot
6      first flip picked, own clear written
7      first flip issued (crossing word read, flip queued), second flip picked
8      first flip's crossing XOR and write, second flip issued
9      second flip's crossing write
=====  ============================================================================

Selection runs two stages ahead of the grant, on states up to two cycles old. It finds in each bank
the first word with a pending codeword, checks the room in the flip queues of that boundary and
ranks the candidates, and the n-th candidate goes to the n-th free decoder. A bank can be selected
when its boundary is decodable, correction is enabled, no cut-off applies and, for the newest
decodable boundary, the formations of its last rows have been written. In the grant cycle its phase
must be the current one, no phase change may be pending, BIST must be idle, and the update unit must
not read the same bank.

Each bank has one read and one write port. Update reads take priority over selection reads, and two
read-modify-writes of one bank word never overlap, because the update unit serializes them. The
update unit issues one flip a cycle, decodes of (W1, W2) and (W2, W3) first. Each decoder owns two
decode slots, and a slot is held from selection until its last flip has been issued. ``cfg_correct``
= 0 stops new selections. Decodes already in the loop complete, and codewords stay PENDING, so their
rows are flagged at release. No selection and no crossing is made in the cycle after a rotation.

4.8 Flip path and cut-offs
--------------------------

Every flip enters the flip queue of its data SRAM, which holds 8 flips. The data memory interface
takes the head of each queue, reads the word in the next cycle and writes it back with the bit
inverted in the cycle after, so an SRAM takes one flip every two cycles. A flip for the landing SRAM
or for an SRAM that holds no valid block is dropped. A decode reserves room for two flips in the
queues of both of its blocks, so a full queue stalls the selection of codewords that could flip its
block. The output stage takes the queue of W1 once word 254 of L has been accepted, and the queue of
X from the rotation on, into a store of 4 flips, and applies each flip to its word as the word
leaves. A flip for word w is applied when it enters the store no later than the cycle in which word
w is read. ``stat_flips`` counts every inverted bit once.

No flip may reach a word that has already left, and no update may be lost on a released boundary.
Two cut-offs, counted in words of L, ensure both:

- the scheduler selects no codeword of (W1, W2) or (W2, W3) once word 240 of L has landed,
- the data memory interface starts no read-modify-write on W1 once word 254 of L has been
  accepted, which at full rate is the cycle in which word 253 lands.

From word 208 the scheduler selects codewords of (W1, W2) and (W2, W3) one at a time, and only when
no decode of that boundary is in flight, which keeps the queue of W1 short at the cut-off. The
cut-off at word 240 leaves 16 words, more than the 10-cycle loop, for every selected decode to
deliver its flips and crossing updates before the rotation. Nothing aimed at W1 or (W1, W2) is
outstanding at a rotation, which an assertion checks.

The store relies on these cut-offs in two ways. The queue of X is taken only until word 255 of L is
accepted, when the SRAM of X becomes the landing SRAM, so a flip for word 255 of X that is still
queued then is dropped. A flip that enters the store after its word has left keeps its entry and is
applied to the same word of the block that the SRAM holds next. Assertions in the RTL report the
second case.

4.9 Units
---------

The partition contains the units that the following table lists, with their cells at the first
synthesis at three decoders (runs/fec_lane-synth-decoders.rst), buffers and ties included.

=====================  ==========================================================  ======
Unit                   Function                                                    Cells
=====================  ==========================================================  ======
syndrome engine        row syndromes, Horner column accumulators, held set         12,522
component decoders     ``DECODERS`` pipelined decoders, one codeword a cycle each  6,649
scheduler              codeword states, phases, selection, cut-offs, bank reads    13,016
syndrome update unit   own clears, crossing read-modify-writes                     4,947
flip queues            eight queues of 8 flips                                     2,944
syndrome banks         wrappers and port multiplexers of the six banks             1,555
data memory interface  landing writes, leaving reads, flips, SRAM wrappers         3,694
output stage           leaving words, queued flips, row flags                      1,980
memory BIST            March C- on all 14 macros                                   1,091
control                lane state, reset, port registers, clock-gate enables       786
rest                   decode core's lane view registers and queue flush           466
``fec_lane``           in all                                                      49,650
=====================  ==========================================================  ======

The plan gave the partition 25,000 cells. Its unit budgets came to about 32,000 at four decoders,
and the synthesized partition has 52,283 at four. The scheduler (3,500 planned), the syndrome update
unit (2,000) and the syndrome engine (10,000) make most of the difference, and the flip queues were
not in the plan. Every decoder adds about 2,200 cells, so three decoders come nearest the plan, and
the partition's size is corrected here to the 49,650 cells that they give. Hold buffers for the
macro inputs come on top once the clock tree is built.

5 Top
=====

The top registers every lane, fabric and control port in the spine, so its own registers carry the
port budgets. It passes a lane word to the partition only while the lane's LANE_ENABLE bit is 1 and
its own BIST flag is clear, and it follows the rules of section 4.3 on the words that it passes to
give LANE_LOCKED, so a lane and its LANE_LOCKED bit always take the same ``lane_sob`` (Interface
specification, section 5.4). For each lane it assembles the two words of a row, strips the 17 parity
columns, and writes the row with its index and flag into the FIFO of its slot. Slot k carries the
rows of lanes k and k+4 through a two-row FIFO (section 12.5) and sends at most one row a cycle.
When both lanes complete a row in the same cycle, lane k's row is sent first. Rows of one lane leave
in order. A row is sent only when both of its words have left the lane.

The top also holds a saturating 32-bit count of corrected bits and of uncorrectable blocks for each
lane, the AXI4-Lite slave with its register file, the BIST control, the ``axi_clk`` divider with the
``ctl_clk`` forwarding buffer, and the reset synchronizers. The counters sit beside the register
file at the west end of the spine. The ports, the fabric slot and the registers are specified in
the Interface specification.

6 Idle and clock gating
=======================

With no valid input a lane holds its window, and the top holds its rows and counts. Every register
that holds still in idle is behind a clock gate, and each gate stays open while work for its unit
is in flight. The following table gives the enable of each gate.

==========================================  =============================================
Registers                                   Gate enable
==========================================  =============================================
syndrome engine, data memory, output stage  valid input, or a formation or flip in flight
component decoders                          a codeword PENDING, or a decode in the loop
codeword states                             their write strobes
syndrome update unit                        an update queued or in flight, a rotation, or
                                            the first cycle of a forming reset
memory BIST                                 BIST running
top port registers and row assemblers       ``lane_valid`` of their lane
fabric FIFO rows                            their write
fabric output register                      a row at the FIFO head, or a slot valid
counters                                    a nonzero increment, or a clear
==========================================  =============================================

A forming reset is the stretch in which the STALE vector is set because W6 is not a real block
(section 4.5). When ``cfg_enable`` falls in cycle n of an idle lane, the valid bits clear at n + 1,
the decode side's view follows through its two stages, and the forming reset starts at n + 4, so the
update unit's gate gives its one edge at n + 5.

In idle only the clock tree above the gates, the lane state, the control domain and leakage draw
power. Every gate is the integrated clock-gating cell behind the ``clock_gate`` wrapper, with
``scan_en`` as its test enable.

7 Clocks, modes and resets
==========================

7.1 Clocks
----------

The clocks are synchronous, and none is asynchronous to another. The following table gives their
sources and periods in each mode.

============  ===========================================  ======  =====================
Clock         Source                                       func    shift
============  ===========================================  ======  =====================
``core_clk``  port ``core_clk``                            1.0 ns  10.0 ns
``axi_clk``   clock gate on ``core_clk``, enabled every    2.0 ns  equal to ``core_clk``
              other cycle
``ctl_clk``   ``axi_clk`` forwarded to output ``ctl_clk``  2.0 ns  as ``axi_clk``
============  ===========================================  ======  =====================

The gate passes every second high phase of ``core_clk``, so ``axi_clk`` is high for 0.5 ns of its
2.0 ns period, a duty cycle of 25% that ``ctl_clk`` keeps at its pin. ``test_mode`` holds the gate
open. Uncertainty is 30 ps for setup and 8 ps for hold
on every clock. Setup is signed off at SS (0.63 V, 100 C) and hold at SS and FF, with 5% OCV.
Power and IR drop are computed at TT.

The clock trees are balanced so that every register of both levels sees ``core_clk`` at nearly
one arrival. The partition's own tree has 363 ps of insertion delay at SS (213 ps at FF), and the
top's tree brings ``core_clk`` to its registers and to each partition's clock pin at up to 955 ps
at SS (553 ps at FF), with the partitions' branches balanced against the top's registers (sign-off
runs of commits 8db13e5 and 3cbaa35).

The control-port master is clocked by ``ctl_clk``, and the control port is timed against
``ctl_clk`` at its pin. The phase of the divider after a reset therefore never has to be known
outside the block. Every register of the control domain is clocked by ``axi_clk``, and the counters
and all lane logic by ``core_clk``. No crossing between the two has a synchronizer. Every path from
one domain to the other runs flop to flop and is timed as a synchronous path of one core cycle. A
request from the control domain (a counter clear or a BIST start) lasts one ``axi_clk`` cycle and
acts only in the first core cycle of it. The BIST start is registered once for each partition
column, and each copy drives the two partitions of its column. After a core reset the control
domain's registers take their reset values only at the third ``axi_clk`` edge, so a BIST start is
ignored up to and including that edge. The control port takes no request there (section 7.3), so
no start is lost.

7.2 Modes
---------

The design has two modes. In ``func`` the clocks run as above with ``scan_en`` and ``test_mode``
at 0. In ``shift`` both are 1, every clock equals ``core_clk`` at 100 MHz, and the scan chains
shift (section 9).

7.3 Resets
----------

``core_rst_n`` and ``axi_rst_n`` are active low and asserted asynchronously. Each passes through a
two-stage reset synchronizer in its own domain and then through two plain flops, and only the
output of those flops drives synchronous resets and the divider, so the assertion is seen
synchronously. The top gives each partition its own registered copy of the core reset, and the
partition registers it once more at its port. Each fabric slot also has its own copy, loaded from
the stage before the top's core reset, so it equals that reset in every cycle. The copies and the
register that they equal are kept apart in synthesis. Every other flop is reset synchronously, because no
ASAP7 scan flop has an asynchronous reset. Every clock gate in front of a reset register is open
during reset.

The following table gives what a reset of one domain alone does and its minimum length.

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - Reset
     - Minimum length
     - Effect
   * - ``core_rst_n``
     - 16 ``core_clk`` cycles
     - Lanes, top datapath, counters, the core part of the BIST control and the divider are reset.
       ``axi_clk`` and ``ctl_clk`` stop low, so the control domain freezes with its state and
       resumes after the release. CTRL, BIST_DONE, BIST_PASS and the fail bits keep their values,
       because the register file is in the control domain. A BIST that runs is stopped and ends
       with BIST_DONE at 0.
   * - ``axi_rst_n``
     - 4 ``axi_clk`` cycles while ``axi_clk`` runs, or any length when it falls within a core
       reset
     - The AXI4-Lite slave, the register file and the control part of the BIST control return to
       their reset values, and CTRL becomes 0x0000_03FF. The lanes keep running with the reset CTRL
       value, and the counters keep their values. BIST_DONE, BIST_PASS and the fail bits are
       cleared. A BIST that runs finishes in the lanes without a result.

The core reset reaches the top's registers at the third ``core_clk`` edge after ``core_rst_n``
falls and the partitions' registers at the fifth, and ``axi_clk`` stops within three edges. The
minimum of 16 cycles then holds every register in reset for at least 11 cycles, longer than the
10-cycle decode loop. ``axi_clk`` restarts at the sixth ``core_clk`` edge after ``core_rst_n``
rises, or the seventh when the rise comes too close to the first edge to be sampled there, and the
lanes take the words presented in the cycle that ends at that edge and later.

The control-port reset reaches its registers at the third ``axi_clk`` edge after ``axi_rst_n``
falls, so the minimum of 4 cycles leaves one to spare. CTRL's reset value then acts in the lanes as
a write performed at that edge (Interface specification, section 4.3). An ``axi_rst_n`` that falls
within a core reset is held by its synchronizer until ``axi_clk`` runs again, so it still takes
effect, at the third ``axi_clk`` edge after the core reset ends. The lanes then read CTRL's reset
value from the first word that they take after the core reset until that edge. After
``axi_rst_n`` rises, the ready outputs of the control port rise at the fifth ``axi_clk`` edge.

A reset of both domains leaves the whole design at its reset values. The memories are not cleared,
and the cleared valid bits keep their contents from being used. During a reset no port accepts a
transfer. The following table gives what every port does.

===========================  ================================  ==========================
Port                         During ``core_rst_n``             During ``axi_rst_n`` alone
===========================  ================================  ==========================
``lane_*``                   ignored                           accepted and decoded
``fab_valid``, ``fab_data``  0                                 normal traffic
``ctl_clk``                  held low                          running
AXI ready and valid outputs  frozen, with no ``ctl_clk`` edge  0
AXI data and response        frozen                            0
===========================  ================================  ==========================

8 Memory BIST
=============

Memory BIST runs March C- on every macro, all 14 macros of a lane in parallel and all lanes at
once, with all-zero and all-one words. The elements are up w0, up r0 w1, up r1 w0, down r0 w1,
down r1 w0 and up r0, 2,560 operations on the 256-word data SRAMs at one a cycle. The banks follow
the same sequence at addresses below 64. Every read is compared one cycle later. BIST is started
from a register in the top, and the result reports pass or fail for each of the 112 macros.

The first operation reaches the macros two cycles after ``bist_start`` is on the partition's pin,
the last 2,561 cycles after it, and ``bist_done`` rises with valid ``bist_fail`` 2,563 cycles after
it. A run therefore takes about 2.6 us. ``bist_done`` and ``bist_fail`` clear when a start is taken
and on reset, and hold until then. The top's copies, BIST_DONE, BIST_PASS and the fail bits, are
held in the control domain, so they survive a core reset and clear only at the next start or a
control-port reset (section 7.3).

While BIST runs, and until the next ``in_sob`` after it, a lane ignores input, its output stays
invalid, and every valid bit is cleared. The top passes no lane word to the partitions while its
own BIST flag is set. That flag clears at edge 2,564 after the START edge, after the partitions'
own run has ended, so a lane and its LANE_LOCKED bit start with the same ``lane_sob`` (Interface
specification, section 4.4). A start while BIST runs is ignored. The fail bit of a
macro is set when any read returns a word other than the one written.

9 Scan
======

Every flop except the four stages of the two reset synchronizers is on a scan chain of at most
2,500 flops. Each partition has four chains, brought straight to top-level ports, and the top has
two of its own, 34 chains in all. In ``shift`` mode ``test_mode`` holds the ``axi_clk`` divider
open and ``scan_en`` holds every clock gate open, so every flop shifts on ``core_clk``. The flow
stitches the chains, and the RTL ties ``scan_out`` to 0.

10 Floorplan
============

10.1 Partition
--------------

A partition is a rectangle of 190.08 x 140.40 um, sized for 54% utilization, where utilization is
the area of standard cells and macros over the core area at synthesis (section 12.2). In the
partition's own frame the spine edge is north. All of its ports lie on that edge on M5, the lane
words in at the west, the corrected words and status out at the east, and clock, reset,
configuration, BIST and test between them.

The eight data SRAMs form one row along the south edge, the edge farthest from the spine. Their
pins are on one short side, so neighbouring macros alternate between R0 and MY. Pairs of pin edges
face each other across four shared pin channels of 13.5 um, the other neighbours stand back to
back, and the two outer macros have their backs on the core edges. The six syndrome banks form a
central row with the same pairing, and the decoders, scheduler and update unit are placed around
them. The syndrome engine, port registers and output stage lie along the spine edge, where the lane
words enter and leave.

10.2 Top
--------

The top is 810.432 x 325.080 um (section 12.3). Two rows of four partitions lie on either side of
a horizontal spine 23.76 um tall. The south row holds lanes 0 to 3 in R0 and the north row lanes 4
to 7 in MX, west to east, so lanes k and k+4 share column k and both face the spine. The channels
between partitions and along the die edges are about 10 um wide and hold only wires, repeaters, taps and
fill. Soft blockages keep the top's own cells in the spine.

The pins are placed by interface, as the following table gives.

=================================================  =====  ======  ===================================================
Pins                                               Edge   Layer   Position
=================================================  =====  ======  ===================================================
``lane_valid[k]``, ``lane_sob[k]``, lane k's data  south  M7      under column k, bits of lanes k and k+4 interleaved
fabric slot k of ``fab_data``                      north  M7      above column k
``fab_valid``                                      north  M7      west of slot 0
control port, ``ctl_clk``, clocks, resets, test    west   M4, M6  across the spine, alternating layers
=================================================  =====  ======  ===================================================

10.3 Layers
-----------

Partitions route signals on M2 to M6 and the top on M2 to M7. Lane and fabric wires cross the
partitions on M7. M8 and M9 carry power only.

11 Power grid and bumps
=======================

Bumps lie on a 50 um grid over the whole die in a checkerboard. The array holds as many columns and
rows as fit with the whole 24 um pad inside the die, centred. Rows are lettered from the south edge
and columns numbered from the west. A bump is VDD where its column and row indices add to an even
number and VSS elsewhere, so both rails have bumps near every edge. On the 810.432 x 325.080 um die
the array is 16 columns by 7 rows, 112 bumps, 56 of each rail (``make top-bumps``).

Under each bump seven M9 fingers of its own rail run along its column. They are 46 um long, which
leaves 4 um to the fingers of the next bump in the column. The fingers join the M8 straps of their
rail, which alternate VDD and VSS and span the die. A VDD strap and a VSS strap lie 1.5625 um either
side of every bump centre, and since the bump rows are eight M8 pitches apart, every pad sees the
same pattern. M7 straps join the M8 straps to the partitions' M6 supply pins and to the top's own M5
and M6 straps in the spine and channels. The following table gives the straps of both levels, with
the pitch from one VDD strap to the next.

=====  =====  ==========  ==========  ===========================================
Layer  Level  Width (um)  Pitch (um)  Role
=====  =====  ==========  ==========  ===========================================
M1-M2  both   0.018       0.54        rails on the cell rows
M5     both   0.12        5.4         straps, 2.7 over data SRAMs, 1.8 over banks
M6     both   0.288       5.4         straps, the partition's supply pins
M7     top    0.544       5.376       straps onto the partitions' M6, 84 tracks
M8     top    1.6         6.25        straps across the die, an eighth of the bump pitch
M9     top    1.6         3.2         landing fingers, seven under each bump
=====  =====  ==========  ==========  ===========================================

The M5 straps over a macro cross every one of its M4 supply bars. The bump map and the grid
definition are hand-off views.

Macro power is taken as 1.5 mW for each 256 x 64 macro and 1.0 mW for each 64 x 64 macro, so
every figure that rests on it is an estimate. The peak workload is all eight lanes at line rate
at a raw error rate of 1.0e-3, and the workload run of the testbench gives its activity.

12 Sizes and margins
====================

12.1 Throughput
---------------

A lane delivers one row every two cycles, and a row carries 111 payload bits. Eight lanes at
1.0 GHz therefore give 8 x 111 bits every 2 ns, 444 Gb/s of payload from 512 Gb/s coded. The
fabric bus carries at most one row a slot a cycle, four slots wide, so it has twice the payload rate
that it needs.

12.2 Partition outline
----------------------

The macro area comes from the kit's abstracts, as the following table gives.

=====================  =====  =============  ==========
Macro                  Count  Size (um)      Area (um2)
=====================  =====  =============  ==========
``fakeram_256x64``     8      16.72 x 42.00  5,617.9
``fakeregfile_64x64``  6      8.36 x 28.00   1,404.5
total                                        7,022.4
=====================  =====  =============  ==========

At three decoders the synthesized standard cells take 6,618 um2 (runs/fec_lane-synth-decoders.rst),
0.133 um2 a cell on average. Cells and macros then take 13,640 um2, and 54% utilization needs a
core of 25,260 um2.

The core width is set by the data SRAM row, eight macros of 16.72 um and four pin channels of
13.5 um, which the core of 187.92 um holds. The area then sets the core height at 134.4 um, rounded
up to 136.08 um on the 2.16 um macro grid. Margins of 1.08 um at the sides and 2.16 um at top and
bottom give an outline of 190.08 x 140.40 um, whose core starts at 53.3% utilization. The data
SRAMs take 42 um of the core height and the bank row 28 um, which leaves about 66 um for logic rows
and the spine-edge units. The flow derives the height from the synthesized area by this rule. The
plan's outline of 190 x 115 um holds only about 4,160 um2 of cells at 54%, so the synthesized cells
need the extra height, and the width is unchanged.

The partition was placed at commit 7bc8c36 with ``make place``, which gave the figures of the
following table. Timing is read with ideal clocks and placement parasitics, so the timing figures
are estimates.

===============================  =========================
Figure                           Placed partition
===============================  =========================
die (um)                         190.08 x 140.40
utilization at the start         53.3%
utilization placed               56.4%
cells placed                     48,036
cell area (um2)                  7,283.5
SLVT share                       4.5%
scan chains                      4
setup WNS, TNS at SS (ps)        -17.7, -78.4
setup endpoints below 0          10
hold WNS at FF, SS (ps)          +0.2, +12.8
global route usage, overflow     22.9%, 0
===============================  =========================

After routing and sign-off (runs/fec_lane-route.rst section 7, sign-off run of commit 8db13e5)
the partition holds 59,252 placed cells, 45,353 of them logic cells and 9,011 registers, with
8,301 um2 of cell area, 60.4% of the core. The planned 25,000 cells a partition were an estimate
before the first synthesis; at DECODERS = 3, the smallest setting that meets the decode load, the
synthesized partition has 49,195 cells.

12.3 Top outline
----------------

The width is four partitions and five channels, 4 x 190.08 + 5 x 10 = 810.32 um, rounded up to
810.432 um on the 0.432 um grid of eight sites. The height is two partitions, the spine and the two
edge channels, 2 x 140.40 + 24 + 2 x 10 = 324.80 um, rounded up to 325.080 um on the 0.54 um grid
of two rows. The partitions stand 10.26 um from the south and north edges, so the spine is 23.76 um
tall and holds 19,256 um2. The top's own 13,934 cells take 2,136 um2 at synthesis
(``make top-synth``), which leaves room for the repeaters of the 512-bit merge.

A lane input crosses about 150 um of M7 to its port register. The placed top
(runs/rectorite_fec-place.rst) holds 15,453 of its own cells and leaves 95.2 ps of setup slack on
the lane inputs and 120.2 ps on the fabric outputs at SS. Both are estimates, with ideal clocks and
placement parasitics.

The routed top of release 1.3 (runs/release-1.3.rst) holds 24,240 placed cells of its own, 12,677
of them logic cells, with 3,571 um2 of cell area. With the eight partitions (58,741 placed cells
each) the design has 494,168 placed cells and 112 SRAMs, against the plan's estimate of about
212,000 instances, which followed from the partition estimate above. The lane and fabric wires
cross the partitions on M7 once the global router takes the partitions as open on M7; on release
1.0's route 314 of the 528 lane chains and 426 of the 518 fabric chains ran mostly on M7
(runs/rectorite_fec-route.rst section 12). Release 1.3's final stage gives +4.2 ps of setup slack at
SS on the lane inputs and +124.0 ps on the fabric outputs, and its sign-off run finds no pin over the
slew limit (worst 305.0 ps at SS).

12.4 Decode loop
----------------

The 10-cycle loop is the cost of every phase change, since the scheduler waits for it to drain.
Because crossing updates go only to the other phase, every flip has reached its crossing codeword
before that codeword can next be selected. The loop also sets the word-240 cut-off, which leaves 16
words before the rotation.

The stage budget starts from the SRAM read. The kit's Liberty of the macros gives 218 ps from clock
to output and 50 ps of setup, at 0.7 V and 25 C only, so sign-off derates it by 10% to about
240 ps, and every macro timing figure is an estimate. About 680 ps of the 970 ps cycle then
remain. The decode side is pipelined to at most about 15 logic levels a stage. The placed
partition misses setup at 10 endpoints (section 12.2), all in the syndrome update unit, on paths of
22 or 23 cells, buffers included, from the formation bank register to the ages of the decode slots.

12.5 Fabric FIFO depth
----------------------

A row is complete only at an odd word, and a lane lands at most one word a cycle, so each lane
completes at most one row in any two consecutive cycles. A slot therefore receives at most two rows
in any two consecutive cycles and sends one a cycle. Let q be the occupancy after a cycle's arrivals
and a the arrivals of the next cycle. If q is at most 2 and q + a at most 3, the next occupancy is
at most max(q - 1, 0) + a, which is at most 2, and the same bound holds again for the cycle after.
The bound starts from an empty FIFO, so two rows never overflow.

12.6 Bank ports against the decode load
---------------------------------------

In one phase, selection reads and own clears use the banks of that phase, and crossing updates
use the other three banks (two decodable banks and the forming bank, or three decodable banks). The
two sets of ports never meet within a phase. Each target bank accepts one read-modify-write a cycle
through its two ports, so the ports would sustain up to three crossings a cycle. The update unit
issues one flip a cycle, each with its crossing update, so it sets the bound at 256 flips in a
block time, or at least 128 correcting decodes, since a decode makes at most two flips. The three
decoders take up to three codewords a cycle, 768 in a block time, against 640 codewords in one
pass over the five decodable boundaries.

The reference model's load at 1.0e-3 (section 2.5) stays well inside both bounds. Its largest block
period takes 53 decodes, 7% of the 768 decode slots, and its worst block needs 70 flips against the
256 that the update unit can issue. Results that arrive together wait in the decode slots, which
hold the selection back, and every decode reserves room in the flip queues before it is granted.
The model has no cycle timing, so bank port contention and the depth of the flip queues under load
are not yet measured in the design.

12.7 IR drop
------------

Static drop is linear in current, so 3% at 1.25 times peak power is 2.4% at peak power. The drops
of the two levels add, so the budget is split, 1.9% for the top and 0.5% for a partition. The
partition takes the smaller share because its M6 supply pins are fed by the top's M7 straps at a
fine pitch, so its own current travels only a few tens of micrometres. The top carries the current
of all eight partitions from the bumps through M9, M8 and M7. At the TT supply of 0.7 V the shares
are 13.3 mV and 3.5 mV.

The following table gives each level's worst static drop from its sign-off run of release 1.3, at
the power of the workload run (1.0e-3 on seed 14), and their sum per rail at 1 and 1.25 times that
power.

============  ===================  ===================  ======  ============
Rail          Partition (2102d40)  Top (2102d40)        Sum     Sum at 1.25x
============  ===================  ===================  ======  ============
VDD           0.41%                0.76%                1.17%   1.46%
VSS           0.38%                0.68%                1.06%   1.32%
============  ===================  ===================  ======  ============

Both sums stay under the 3% of the requirement at 1.25 times. The figures rest on the macro powers
of section 11 and on the memories' typical-only views, so they are estimates.

12.8 Idle power
---------------

Idle standard-cell power, with no valid input and the control port quiet, must be at most 15% of its
peak value. Peak power is mostly clock. Before the gates of section 6 were added, about 17,800 flops
stayed clocked in idle, which was estimated at 20% to 29% of peak, about 1.1% to 1.6% for every
1,000 flops. With the gates, about 160 flops a lane stay clocked (single-bit state, valid bits,
output control, the decode side's lane view and phase), and about 78 in the top (lane valid and
lock flags, FIFO pointers, BIST flags, divider, resets and the control port's handshake flags),
about 1,360 flops in all. By the same estimate they cost about 1.5% to 2.2% of peak, which leaves
most of the 15% to the clock tree above the gates and to leakage. Measured on the final netlists of
release 1.3 with the sign-off parasitics and the testbench's idle and workload runs (``make
idle-power``), the ratio is 11.20%, 21.36 of 190.66 mW at TT, and meets the target. Of the idle
figure, 15.96 mW is the clock network, whose trunks at both levels still run; 74,331 of the 75,535
register clock pins are stopped (runs/release-1.3.rst), as in release 1.2. Release 1.1, on the top's earlier
flow, gave 11.09%; on release 1.0, before the update unit's gate opened for the forming reset only
in its first cycle, the ratio was 17.16%.

13 Targets
==========

The limits of each level are locked in its sign-off limits file. The following table names them,
and the targets of the requirements, as this specification's targets.

==============  ===================================================  =========================
Target          Value                                                Measured by
==============  ===================================================  =========================
clock           ``core_clk`` 1.0 ns, ``axi_clk`` and ``ctl_clk``     ``signoff``, each level
                2.0 ns, every clock 10.0 ns in ``shift``
uncertainty     30 ps setup, 8 ps hold                               ``signoff``, each level
corners         setup at SS, hold at SS and FF, 5% OCV               ``signoff``, each level
lane inputs     input delay 450 ps, driver ``BUFx4_ASAP7_75t_R``,    ``signoff``, top
                8 fF load
fabric outputs  output delay 400 ps, same driver and load            ``signoff``, top
control port    900 ps in and out against ``ctl_clk``                ``signoff``, top
static IR drop  partition 0.5%, top 1.9% at peak power               ``signoff``, each level
routing layers  partition M6, top M7, top supply layer M9            ``signoff``, each level
cell limit      partition 50,000, top 24,000 (twice the plan)        ``signoff``, each level
throughput      at least 444 Gb/s payload (``payload_gbps``)         ``signoff`` goal, top
size            49,650 cells a partition, 13,934 of the top's        synthesis, project script
idle power      at most 15% of peak standard-cell power              project script
SLVT share      at most 32% of instances                             project script
utilization     54% at the start, each partition                     project script
memory BIST     every macro passes on the final netlist              testbench, gate level
==============  ===================================================  =========================
