=====================
Mutants of the bench
=====================

1 Run
=====

The first run of the mutant check on the top's RTL and bench, with the bench passing all twelve runs
(commit 9ef1985):

.. code-block:: text

   signoff run signoff/rectorite_fec.toml --only lock,design,bench,mutants

It took 916 s and printed:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 916 s
           fail all: 73.333 % (at least 85), 22 of 30 caught (1 others proved equivalent)

The control draw passed (14 of 20 caught; 90 was proved equivalent).

2 Survivors
===========

The following table lists the survivors and what each breaks.

=====  =======  ====================================================================================
No.    Draw     Change
=====  =======  ====================================================================================
4      all      syndrome_update.sv:218, a bit of the constant in the slot age limit inverted
9      all      output_stage.sv:121, a bit of a late flip taken by the output stage stuck at 1
10     all      decode_core.sv:58, one decoder takes a block as real when it is not
12     all      saturating_counter.sv:27, the top bit of a CORRECTED sum stuck at 0
16     all      bist_control.sv:49, lane 7's done bit inverted in the start condition
19     all      axi_slave.sv:135, bit 6 of a held write address stuck at 0
20     all      lane_input.sv:57, lane 7's LANE_LOCKED next state stuck at 1
30     all      scheduler.sv:135, one bank word's write hit stuck at 1
91     control  flip_queue.sv:59, a queue entry's clock-gate enable stuck at 1
93     control  scheduler.sv:146, a grant half stuck at 1
95     control  flip_queue.sv:59, as 91 in another lane
97     control  scheduler.sv:143, a state write half inverted
103    control  scheduler.sv:136, a grant word hit stuck at 1
110    control  lane_control.sv:183, the lane clear stuck at 0
=====  =======  ====================================================================================

3 Second run
============

The bench was extended (commit 85f8420): the registers run writes every address one bit away from
CTRL with AW first and with W first, the sync run checks LANE_LOCKED of every lane through a block
sent without ``lane_sob``, and the uncorrectable run keeps a 3 x 3 pattern in eight blocks in a row,
so that every bank holds failed codewords that must be flagged. The same command then printed:

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 985 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)

Survivors 19, 20 and 30 are now caught, and mutant 26 (a reset synchronizer stage stuck at 0)
hangs the bench, which counts as caught. The control draw still passes, with 91, 93, 95, 97, 103
and 110 surviving.

The following table gives what each remaining survivor of the first draw needs.

=====  ==========================================================================================
No.    Test that it needs
=====  ==========================================================================================
4      a decode slot held busy through more than five rotations; no stimulus at the ports found yet
9      a burst of decodes in the oldest boundary that ends after word 254, in every lane and SRAM
10     a miscorrection that flips into the zero start block while it stands in a given SRAM
12     CORRECTED saturation, which needs about 2^32 counted bits and is out of reach of a short run
16     lane 7's BIST done taken one cycle late, which the specification does not fix at the ports
=====  ==========================================================================================

Mutant 12 is the kind of long counter that the bar allows for. Mutant 16 shows that the
specification should give the cycle at which BIST_BUSY falls, so that a test can hold it.

4 Third run
===========

Two tests were added to the bench, each from a rule of the specification:

- The BIST run now checks the exact timing of Interface specification section 4.4. Its first BIST
  run reads STATUS at the last edge with BIST_BUSY at 1, and its second starts every lane's stream
  at edge 2,565 after the START write and reads STATUS at edge 2,568, which must show BIST_DONE,
  BIST_PASS and all eight LANE_LOCKED bits. The BIST fault runs read the result at edge 2,568 too.
- The uncorrectable run synchronizes lane 1 again inside block 2, so its new first block lands in
  data SRAM 3 against the zero block in SRAM 2. Four errors in row 4 of that block (columns 57, 60,
  63 and 97) decode to column 103 of the row and to row 15 of the zero block, so the decode must
  fail (Specification section 2.3), and the four column codewords correct the row later.

Mutant 16 does not move the fall of BIST_BUSY. The run's done falls one ``core_clk`` cycle late
in the mutant, but the control domain takes the result only at the next ``axi_clk`` edge, which
is the same edge in both cases. The lanes' lock tracking in the top does see the late flag, so
a ``lane_sob`` at edge 2,565 no longer sets LANE_LOCKED, and the read at edge 2,568 fails. Mutant
10 applies the row flip of the blocked decode, so CORRECTED[1] reads two more than the corrected
errors. Both were first seen to fail on a hand-made copy of the RTL with the mutant in place.

The same command as in section 1, run with ``--out build/bench3/mutants3 -j 4``, then took 1,664 s
and printed:

.. code-block:: text

   FAIL  mutants      2 of 3 items passed, 1664 s
           fail pending/all: nothing fails under the pending row rectorite_fec:mutants:all: remove the row

The two draws passed, as report.json gives:

.. code-block:: text

   all      90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
   control  70 % (at least 70), 14 of 20 caught (1 others proved equivalent)

The only failure is the pending row, which must now be removed. The following table gives the
survivors of the first draw before and after this run.

=====  ===========  ===========  ============================================================
No.    Second run   Third run    Remark
=====  ===========  ===========  ============================================================
4      survived     survived     a decode slot held busy through more than five rotations
9      survived     survived     needs the output stage's store of late flips, which no run
                                 reaches (runs/coverage.rst)
10     survived     caught       uncorrectable run, CORRECTED[1] two too high
12     survived     survived     CORRECTED saturation, about 2^32 counted bits
16     survived     caught       BIST run, LANE_LOCKED clear at edge 2,568
=====  ===========  ===========  ============================================================

The control draw keeps its six survivors (91, 93, 95, 97, 103 and 110).

5 Partition draw
================

The partition ``fec_lane`` has a draw of its own, taken from the lane RTL and run on the same
bench, with the mutant in all eight lanes. Its first full sign-off run
(``signoff run signoff/fec_lane.toml``) printed:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 1377 s
           fail control: 60 % (at least 70), 12 of 20 caught (1 others proved equivalent)

The draw over all modules passed with 26 of 30. The survivors of the control draw are listed in
the following table. The mutant text names the expression but not the loop index, so the codeword
that a pending-clear mutant acts on was read from the mutant netlist.

=====  ==================================================================================
No.    Change
=====  ==================================================================================
90     scheduler.sv:147, the pending bit of codeword 11 in bank 2 cleared at every state
       clock of the bank
97     scheduler.sv:146, codeword 41 of bank 3 cleared by a selection of another word
110    scheduler.sv:146, codeword 94 of bank 5 cleared at every state clock but its own
       selection
99     output_stage.sv:112, the store of late flips takes a flip while it is full
102    scheduler.sv:88, the age-1 test of the late hold inverted
104    syndrome_banks.sv:34, bank 4 read at every cycle
105    decode_core.sv:67, the forming boundary never starts stale after a reset
109    syndrome_update.sv:124, the update unit's clock gate held open
=====  ==================================================================================

A lost pending bit does no harm while a crossing codeword can correct the same errors, because
every flip of a crossing writes the codeword again and sets its pending bit. In every pattern
that the bench expected to be corrected, the crossing codewords could also reach those errors, so
none needed the lost codeword. Mutant 105
needs a syndrome bank that holds nonzero codewords at a core reset, and the reset run sent no
errors at all.

5.1 New tests
-------------

Two runs were extended. Each test was first seen to fail on the mutant netlist of the check,
built as the check builds it and run with the mutant's number, and to pass on the RTL.

- The uncorrectable run adds four keyed patterns to each of blocks 13 to 18 of every lane. The
  key row holds two errors, a second row four, and two more rows three, in four columns that hold
  three errors each, as the following table gives. Only the key row can start the decode, and
  once it is corrected the columns and then the other rows follow. Six blocks in a row place each
  key row in every bank. The key rows are 11, 31, 41 and 94, which are the codewords of mutants
  90, 27, 97 and 110. The four errors of the second row were chosen so that the decode fails by
  the trace rule of Specification section 2.3, so nothing is miscorrected, and the run allows
  codewords with four errors. The stream grows from 23 to 27 blocks.
- The reset run sends a stuck 3 x 3 pattern in rows 0 to 2 and columns 3, 50 and 100 of block 6
  in every lane, so syndrome bank 0 holds failed codewords 0 to 2 at the core reset in block 8
  or 9. Rows 0 to 2 of the landing block have been formed by then, which clears their stale
  flags. The first boundary after the reset is formed in bank 0 again, and it must read those
  codewords as zero. With mutant 105 the first block leaves with rows 0 to 2 flagged.

The following table gives the rows and columns of the four patterns, as row: columns.

=====================  ====================  ====================  ====================
Key row                Second row            Third row             Fourth row
=====================  ====================  ====================  ====================
11: 3, 16              20: 3, 16, 35, 66     24: 3, 35, 66         29: 16, 35, 66
31: 8, 22              36: 8, 22, 57, 89     44: 8, 57, 89         51: 22, 57, 89
41: 6, 27              47: 6, 27, 70, 97     53: 6, 70, 97         59: 27, 70, 97
94: 14, 38             73: 14, 38, 84, 107   79: 14, 84, 107       88: 38, 84, 107
=====================  ====================  ====================  ====================

The twelve runs together now take 11.4 s of simulation (``rtl_simulation_s``), and the
uncorrectable run 7,259 cycles instead of 6,235.

5.2 Result
----------

The partition's check was run with:

.. code-block:: text

   signoff run signoff/fec_lane.toml --only lock,design,bench,mutants -j 3 --out build/bench4/lane_mutants

It took 456 s for the mutants and printed:

.. code-block:: text

   FAIL  mutants      2 of 3 items passed, 456 s
           fail pending/control: nothing fails under the pending row fec_lane:mutants:control: remove the row

Both draws passed, as report.json gives:

.. code-block:: text

   all      90 % (at least 85), 27 of 30 caught (0 others proved equivalent)
   control  80 % (at least 70), 16 of 20 caught (1 others proved equivalent)

The only failure is the pending row ``fec_lane:mutants:control``, which must now be removed. The
following table gives the survivors before and after.

=====  =======  ===========  ===========  ===================================================
No.    Draw     First run    This run     Remark
=====  =======  ===========  ===========  ===================================================
7      all      survived     survived     SRAM 4 written at every access
21     all      survived     survived     a flip queue's clock gate held open
27     all      survived     caught       uncorrectable run, key row 31
29     all      survived     survived     the update unit's clock gate held open
90     control  survived     caught       uncorrectable run, key row 11
97     control  survived     caught       uncorrectable run, key row 41
99     control  survived     survived     the store of late flips is never filled
102    control  survived     survived     see below
104    control  survived     survived     see below
105    control  survived     caught       reset run, rows 0 to 2 of the first block flagged
109    control  survived     survived     a clock gate held open
110    control  survived     caught       uncorrectable run, key row 94
=====  =======  ===========  ===========  ===================================================

Mutant 99 needs a full store of late flips, which no stimulus at the ports has reached
(``output_flip_store_unreached``). Mutants 21, 29, 104 and 109 add clock edges or reads, and the
data of a bank read are taken only in the cycle after the read that asked for them, so no run has
shown a change at an output. Mutant 102 lets the boundary of age 1 be searched during the two or
three cycles of the late hold after each rotation. A probe in a scratch copy of the RTL showed
the hold at every rotation of every run, because rows 126 and 127 are formed after the rotation.
By the pipeline timing of the RTL, a codeword found in that window is read after its formation
has been written, so no test for it was found. This was not checked in simulation. Mutant 7 was
not studied.

5.3 Top draw
------------

The top's check was run on the same bench with:

.. code-block:: text

   signoff run signoff/rectorite_fec.toml --only lock,design,bench,mutants -j 3 --out build/bench4/top_mutants

It took 1,879 s for the mutants and printed:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1879 s

The following table gives its two draws against the third run (section 4).

=======  ===========  ===========  ==============================================================
Draw     Third run    This run     Survivors
=======  ===========  ===========  ==============================================================
all      27 of 30     27 of 30     4, 9 and 12, as before
control  14 of 20     15 of 20     91, 93, 97, 103 and 110; 95 is now caught by the uncorrectable
                                   run
=======  ===========  ===========  ==============================================================

7 Draws on the bench of the third pass
======================================

The bench changed in this pass (its channel at the stated error rate, the model's outcomes for the
workload and gaps runs on seeds 14 and 5, the BIST window and the reset sweeps inside the bist and
reset runs). The mutants check then ran inside the two sign-off runs. The following table gives the
draws.

=============  =========================  ===========  ===========  ==========================
Level          Run                        All          Control      Verdict
=============  =========================  ===========  ===========  ==========================
fec_lane       s5b, bench of 5da217f      25 of 30     16 of 20     fail (all, bar 26)
fec_lane       s5c, bench of 8db13e5      26 of 30     16 of 20     pass
rectorite_fec  third pass, bench 3cbaa35  27 of 30     13 of 20     fail (control, bar 14)
=============  =========================  ===========  ===========  ==========================

In the partition's draw, mutant 28 (``output_stage.sv:194``, entry 1 of the late-flip store
matched for bit 0) had been caught only because the runs then started from zeros, where the store's
unreset bit index is 0. The check now starts every run from all ones, so the mutant changes nothing
unless a flip is stored, which no run reaches (signoff/pending: output_flip_store_unreached). The
rotation run of 8db13e5 decodes two-error rows of block 7 beside the running decodes, which catches
survivor 3 (``syndrome_update.sv:223``, a decode slot's flip part stuck at 1) instead.

In the top's draw the control survivors are 91 (``flip_queue.sv:59``, an entry's clock-gate
enable), 92 (``scheduler.sv:86``, an urgent bank's cut-off inverted), 93, 97, 103 and 105
(``scheduler.sv:136`` to ``146``, word hits and halves of the codeword states) and one more, each
in a single lane. Against the CI run of b59229e (14 of 20) one fewer is caught.

Better tests followed. The uncorrectable run of 30d4cb2 plants keyed patterns in blocks that it
already sends, so that the pending and nonzero states of single codewords are pinned down; it
catches survivors 93, 97, 103 and 105 on the check's own mutant netlist. ``signoff run ... --only
mutants`` on that bench gave:

=============  ===========  ===========  ==========================================================
Level          All          Control      Survivors
=============  ===========  ===========  ==========================================================
fec_lane       26 of 30     16 of 20     as in the run of 8db13e5
rectorite_fec  27 of 30     17 of 20     all: 4, 9, 12; control: 91, 92, 110
=============  ===========  ===========  ==========================================================

Both pass. Survivor 91 (an entry of a flip queue written on every push) should corrupt flips once
that queue holds two or more, yet the formation run's burst did not show it; 92 (an urgent bank's
cut-off inverted) lets late decodes touch only rows that are flagged anyway; 110 (a lane clear's view
refresh) lasts only until the next accepted word. None is judged equivalent.


8 Draws of release 1.1
======================

The mutants check ran inside both sign-off runs of release 1.1 (runs/release-1.1.rst), on the
partition's RTL with the update unit's clock-gate change. The following table gives the draws.

=============  ===========  ===========  ==========================================================
Level          All          Control      Survivors
=============  ===========  ===========  ==========================================================
fec_lane       26 of 30     16 of 20     all: 7, 19, 22, 29; control: 99, 102, 104, 109
rectorite_fec  27 of 30     17 of 20     all: 4, 9, 12; control: 91, 92, 110 (as in section 7)
=============  ===========  ===========  ==========================================================

Both pass, and the partition's survivors equal those of its third pass (the same RTL and bench).
What each new or renumbered survivor of the partition's draw does:

- 22 (``flip_queue.sv:31``, a queue's clock-gate enable stuck at 1) and 109
  (``syndrome_update.sv:136``, the update unit's gate enable held by ``|grant_valid`` stuck at 1)
  keep a clock gate open longer. Function is unchanged; the idle-power check would see the extra
  clock power, the bench does not. Neither is judged equivalent by ``signoff``.
- 19 (``syndrome_update.sv:131``, ``rst_n & forming_reset`` stuck at 1 in the logic of
  ``forming_reset_applied``) sets the flag in every cycle, so the gate no longer opens for a
  forming reset's first cycle. The forming reset then reaches the update unit's registers only
  while the gate is open for other work. The assertion that later forming-reset cycles find STALE
  all ones (runs/index.rst, After release 1.0) was shown to fail on a copy whose forming reset no
  longer sets STALE; this mutant keeps the setting but gates it off, and the bench passed on it. A
  run that shows it needs a forming reset while the update unit is otherwise idle, followed by a
  block whose syndromes read a stale entry; no such directed run exists yet, so the survivor stays
  open.
- 7 (``data_memory.sv:135``), 29 (``output_stage.sv:194``), 99 (``output_stage.sv:112``), 102
  (``scheduler.sv:88``) and 104 (``syndrome_banks.sv:34``) are the survivors of section 7 and
  earlier, under the numbers of this draw: 29 and 99 need the store of late flips, which no run
  reaches (signoff/pending: output_flip_store_unreached).


9 Tests for the survivors of release 1.1
========================================

Each survivor of the two draws of release 1.1 (section 8) was studied for a test written from the
specification. Two of them are now caught, and the reasons for the rest are given below. The RTL is
that of release 1.1 and was not changed.

9.1 Listing
-----------

The lines and changes of the partition's survivors were read from the check's own listing for the
current RTL, a run on the bench of release 1.1 at commit 7bd49a7, where RTL and bench are those of
e415a2b:

.. code-block:: text

   signoff run signoff/fec_lane.toml --only lock,design,bench,mutants -j 3 --out build/lane_baseline

It drew the same mutants and left the same eight survivors, 26 of 30 and 16 of 20 caught. The top's
survivors were read from the listing of the release 1.1 sign-off run, which has the same RTL, and
the new top draw of section 9.4 lists them again under the same numbers. The following table gives
each survivor as the tool describes it, shortened, and the behaviour of the specification that it
breaks.

=====  =======  ==============================================  ===========================================
No.    Draw     Change                                          Behaviour broken
=====  =======  ==============================================  ===========================================
7      all      ``data_memory.sv:135``, ``land_select[4]``      SRAM 4 is written at every leaving read
                stuck at 1 in the write of SRAM 4               and flip read (Specification 4.1)
19     all      ``syndrome_update.sv:131``, ``rst_n &           the update unit's gate stays shut in the
                forming_reset`` stuck at 1                      first cycle of a forming reset (section 6)
22     all      ``flip_queue.sv:31``, ``flush & head_valid``    queue 5's gate is open in every cycle
                stuck at 1 in queue 5's gate enable             (section 6)
29     all      ``output_stage.sv:194``, ``entry_match[1]``     a stored late flip is applied to every
                stuck at 1 in the flip mask                     word (section 4.8)
99     control  ``output_stage.sv:112``, ``pull_real`` stuck    a full store of late flips takes one more
                at 0 in ``pull_real && store_full``             (section 4.8)
102    control  ``scheduler.sv:88``, ``bank_age[bank] ==        the late hold frees the newest boundary
                3'd1`` inverted                                 and holds the others (section 4.7)
104    control  ``syndrome_banks.sv:34``, bank 4's read         bank 4 is read in every cycle (section 6)
                enable stuck at 1
109    control  ``syndrome_update.sv:136``, ``|grant_valid``    the update unit's gate is open in every
                stuck at 1 in the gate enable                   cycle (section 6)
4      all      ``syndrome_update.sv:230``, bit 1 of the        lane 1's slot 3 stops counting rotations
                constant in ``age != 3'd7``                     at age 5 instead of 7
9      all      ``output_stage.sv:121``, bit 3 of lane 0's      a late flip of lane 0's SRAM 7 is stored
                queue 7 head stuck at 1 in ``pull_bit``         with a wrong bit (section 4.8)
12     all      ``saturating_counter.sv:27``, ``sum[31]`` of    CORRECTED[2] wraps instead of saturating
                lane 2's CORRECTED stuck at 0                   (Interface specification, section 4.2)
91     control  ``flip_queue.sv:59``, ``write_pointer ==        entry 2 of lane 0's queue 3 is written by
                3'(index)`` stuck at 1 in entry 2's gate        every push, so a waiting flip is lost
                enable                                          (section 4.8)
92     control  ``scheduler.sv:86``, ``bank_urgent[3]``         lane 3's bank 3 has no cut-off while it
                inverted in ``bank_urgent[bank] & cut_off``     holds (W1, W2) or (W2, W3) (section 4.8)
110    control  ``lane_control.sv:183``, ``clear_lane``         lane 2's decode side keeps its view of the
                stuck at 0 in ``state_change``                  lane after a clear (section 4.3)
=====  =======  ==============================================  ===========================================

The first eight are in the partition's draw, where the mutant is in all eight lanes, and the last
six in the top's, where it is in the lane named.

9.2 New tests
-------------

The idle run, after its 4,000-cycle power window, now sends each lane one block with an error in
row 9 + k and column 40 + k. Its input stops at the block's end, so the decode's crossing update
reaches codeword 40 + k of the forming boundary while the lane is otherwise idle. LANE_ENABLE is
then cleared, which starts a forming reset in the idle lane, and set again. The new stream's first
block must form codeword 40 + k from its own row alone (Specification section 4.5), so row 40 + k
leaves unflagged.

The new stream runs with CORRECT at 0. Its block 2 holds two errors in each of columns 4, 11, ...,
109, in rows 32 to 63, so every one of these rows holds one error and every column two. CORRECT is
written at the edge of word 244 of block 7, which the lanes take after word 240 has landed. The
row codewords of boundary (1, 2), then (W1, W2), must therefore stay pending, because CORRECT set
during traffic decodes only within the cut-offs (Interface specification, section 5.4), and all 32
rows of block 2 must leave flagged. After the rotation the 16 column codewords of (2, 3), then
(W1, W2), each flip two bits of block 2, which fills that block's flip queue, and block 2 must leave
with every error corrected. The lane reference now skips (W1, W2) and (W2, W3) when CORRECT returns
after the cut-off. The idle run grows from 4,059 to 7,321 cycles.

Both checks read only the fabric bus and the counters. Block 2 lands in data SRAM 3 and forms its
boundary in bank 3 in every lane, because the idle run's first stream moved each lane's pointers
by one block. Each new test was first seen to fail on a scratch copy of the RTL, outside the
repository, with exactly the mutation of the listing in the one instance named, and with the RTL's
own assertions compiled out as in the check's mutant netlist. The runs printed:

.. code-block:: text

   SCRATCH MUTANT ACTIVE rectorite_fec_tb.dut.u_lane0.u_decode_core.g_queue[3].u_queue
   BENCH FAIL cycle 6967: lane 0 block 2 row 34: payload differs in bits 0000000000000000000000000800

   SCRATCH MUTANT ACTIVE rectorite_fec_tb.dut.u_lane3.u_decode_core.u_scheduler
   BENCH FAIL cycle 6963: lane 3 block 2 row 32: row flag 0, expected 1

A first version of the test wrote CORRECT at word 246 and did not catch 92. A scratch probe showed
the one decode that the mutant lets through clearing its codeword one cycle after the release. With
the RTL's assertions compiled in, that version stopped at the RTL's own check ``bank 3 of boundary
age 5 selected after the cut-off word``. Word 244 leaves the RTL three words past the cut-off and the
mutant's decode about one cycle ahead of the release, so the test rests on the decode loop's length
(Specification section 4.7). All twelve runs pass on the RTL.

9.3 Probes inside the partition
-------------------------------

No effect of survivors 7, 19, 22, 104 and 109 at the ports was found. As far as the RTL shows,
their extra gated clock edges, macro reads and writes load values that nothing reads before they
are replaced. Mutant 19 keeps the update unit's gate shut in
the forming reset's first cycle, but the first formation of the next block reaches the update unit
while the forming reset still holds, opens the gate and sets the STALE vector again. A scratch probe
in lane 0 showed that formation at decode-side landing word 1 and the forming reset falling two
cycles later, so the new test of section 9.2 passes on it. Row 17 of the design review says that
row 0's formation arrives after the forming reset ends. In this probe it reached the update unit
before, which does no harm but should be corrected there.

A test of these five must see inside the partition. The bench was given probes, bound to every
``ICGx1_ASAP7_75t_R``, ``fakeram_256x64`` and ``fakeregfile_64x64`` instance, that counted each
lane's gated clock edges and macro accesses. They checked that no gate of a lane toggles and no
macro is accessed in the idle window, which Specification section 6 requires, that the update
unit's gate gives exactly one edge when a forming reset starts in an idle lane, and that a data SRAM
is written only with a landing word, with one bit changed by a flip, or with a BIST word. All twelve
runs passed on the RTL, and on the check's mutant netlist of section 9.1 they printed:

.. code-block:: text

   mutant 7:   BENCH FAIL cycle 1339: rectorite_fec_tb.dut.u_lane6.u_data_memory.g_sram[4].u_sram.u_macro.u_activity_probe: word 9 written with 0x0000000000001000, neither one flip nor a lane word
   mutant 19:  BENCH FAIL cycle 4711: idle: the update unit's clock gate of lane 0 gave 0 edges for a forming reset, expected 1
   mutant 22:  BENCH FAIL cycle 4059: idle: lane 0 made 4000 gated clock edges or macro accesses in 4000 idle cycles, the last at rectorite_fec_tb.dut.u_lane0.u_decode_core.g_queue[5].u_queue.u_gate.u_icg.u_activity_probe
   mutant 104: BENCH FAIL cycle 4059: idle: lane 0 made 4000 gated clock edges or macro accesses in 4000 idle cycles, the last at rectorite_fec_tb.dut.u_lane0.u_decode_core.u_banks.g_bank[4].u_regfile.u_macro.u_activity_probe
   mutant 109: BENCH FAIL cycle 4059: idle: lane 0 made 4000 gated clock edges or macro accesses in 4000 idle cycles, the last at rectorite_fec_tb.dut.u_lane0.u_decode_core.u_update.u_gate.u_icg.u_activity_probe

The same check of the forming reset's edge also failed on a scratch copy with top mutant 110 in lane
2, whose decode side starts no forming reset while the lane is disabled. The sign-off's design check
refuses such a bench:

.. code-block:: text

   FAIL  design       13 of 14 items passed, 5 s
           fail bench/inside: 3 places where the bench reaches inside the design: tb/rectorite_fec_tb.sv:182 bind ICGx1_ASAP7_75t_R, tb/rectorite_fec_tb.sv:190 bind fakeram_256x64, tb/rectorite_fec_tb.sv:198 bind fakeregfile_64x64

The probes were therefore taken out before the commit, and these six survivors stay. Their only
effect is power or macro traffic in cycles whose results are not used, which the idle-power check
(``make idle-power``) measures but the bench cannot see at the ports.

9.4 Draws
---------

Both draws were rerun on the bench of commit 895ad90, each into its own folder, at the same time and
beside a flow run on the rest of the machine:

.. code-block:: text

   signoff run signoff/rectorite_fec.toml --only lock,design,bench,mutants -j 3 --out build/top_mutants
   signoff run signoff/fec_lane.toml --only lock,design,bench,mutants -j 1 --out build/lane_mutants

They printed:

.. code-block:: text

   fec_lane       PASS  mutants      2 of 2 items passed, 1564 s
                  all      86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent)
                  control  80 % (at least 70), 16 of 20 caught (1 others proved equivalent)
   rectorite_fec  PASS  mutants      2 of 2 items passed, 1688 s
                  all      90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
                  control  95 % (at least 70), 19 of 20 caught (1 others proved equivalent)

The mutants of both draws are those of release 1.1, under the same numbers. The top's listing gives
91 and 92 as caught by ``test=idle``. The following table compares the draws with release 1.1.

=============  ============  ============  ===========  ===========  ===============================
Level          All, 1.1      Control, 1.1  All, now     Control,     Survivors now
                                                        now
=============  ============  ============  ===========  ===========  ===============================
fec_lane       26 of 30      16 of 20      26 of 30     16 of 20     all: 7, 19, 22, 29; control:
                                                                     99, 102, 104, 109
rectorite_fec  27 of 30      17 of 20      27 of 30     19 of 20     all: 4, 9, 12; control: 110
=============  ============  ============  ===========  ===========  ===============================

9.5 Survivors that remain
-------------------------

The following table gives the reason for each survivor that remains.

=====================  =======================================================================
No.                    Reason
=====================  =======================================================================
7, 19, 22, 104, 109    no effect at the ports found. The probes of section 9.3 catch them, and the
(partition), 110       sign-off's design check refuses a bench with probes.
(top)
29, 99 (partition),    need the output stage's store of late flips, which no run reaches
9 (top)                (signoff/pending: output_flip_store_unreached).
102                    the late hold lasts two or three cycles after a rotation, and a codeword
                       found in it is read after its formation has been written (section 5.2).
4                      needs a decode slot held busy through more than five rotations.
12                     needs about 2^31 corrected bits counted in lane 2.
=====================  =======================================================================

Another look at the store of late flips found no route within the hour. A misplaced ``lane_sob``
rotates early and passes the queue of W1 to the output stage, but it also clears every valid bit,
so the store drops those flips as not real. At full rate the cut-offs still empty the queue of W1
by word 253, as the pending row states. This is not proved.

9.6 Simulation time
-------------------

Only the idle run changed. Run side by side on the same machine under the same load, the bench of
release 1.1 and the new bench took the times that the following table gives, with each run's
``FIGURE cycles``.

==============  ==========  ==========  ==========  ==========
Run             Cycles,     Time,       Cycles,     Time,
                before      before      after       after
==============  ==========  ==========  ==========  ==========
idle            4,059       0.22 s      7,321       0.88 s
all twelve                  27.1 s                  26.1 s
==============  ==========  ==========  ==========  ==========

The machine was loaded by a flow run, so the totals differ by more than the idle run's change. The
check's own figure ``rtl_simulation_s`` was 28.1 s in the listing run of section 9.1 and 30.9 s
(partition) and 28.8 s (top) in the draws of section 9.4, all under that load, against 11.4 s in
section 5.1.

9.7 Not run
-----------

Gate-level simulation, coverage and ``make idle-power`` were not run on the new bench. The idle run
is the idle-power script's run, and its power window is unchanged (``power_from_ns`` 59.5,
``power_to_ns`` 4059.5), but the script also requires the whole run to pass on the final netlists.
The scratch copies of the RTL for mutants 91, 92 and 110 were made outside the repository.

9.8 Release 1.2
---------------

The sign-off runs of release 1.2 (runs/release-1.2.rst) ran this bench: they drew the same mutants
and left the same survivors, 26 of 30 and 16 of 20 in the partition (7, 19, 22, 29; 99, 102, 104,
109) and 27 of 30 and 19 of 20 in the top (4, 9, 12; 110). Gate-level simulation (24 of 24 runs at
each level), coverage (99.8% of lines and 99.7% of branches in the top, 100% and 100% in the
partition) and ``make idle-power`` (11.20%) passed on it there, so section 9.7 no longer holds for
release 1.2's netlists.

Survivor 4 changes the age at which a decode slot stops counting rotations from 7 to 5. The RTL's
own assertion in ``syndrome_update.sv`` (``slot %0d of boundary age %0d busy at rotation``) holds
that no slot is busy at a rotation with an age of 4 or more, and it held in every bench run, so a
busy slot's age stays at 4 or below there, and the mutant differs only once an age passes 5. Whether an idle slot's age is read
anywhere was not traced, and the mutant was not proved equivalent.

9.9 Control-port reset during BIST on a broken copy
---------------------------------------------------

The reset run checks a control-port reset applied 600 cycles into a BIST run (design review case
27). This part was run on scratch copies of the RTL outside the repository, each with one change in
``bist_control.sv`` and with the RTL's own assertions compiled out as in the check's mutant
netlist. The bench was built with the bench check's own Verilator command
(``build/signoff/rectorite_fec/bench/build.log.cmd``), with every RTL file taken from the copy, and
each copy was run as the check runs it:

.. code-block:: text

   obj/bench +verilator+seed+1 +test=reset +seed=3 +verilator+rand+reset+2 +period_ns=1

The following table gives the copies and their results.

================  ================================================================  ===========
Copy              Change                                                            Result
================  ================================================================  ===========
unchanged         none                                                              BENCH PASS
running kept      ``waiting`` loads ``running`` at a control-port reset instead     BENCH FAIL
                  of 0
START taken       ``start_accept`` is ``start_write & !waiting``, so a START is     BENCH FAIL
                  taken while only the core's running flag is set
column copies     the four ``start_copy`` registers lose their control-port reset   BENCH PASS
================  ================================================================  ===========

The runs printed:

.. code-block:: text

   unchanged, column copies
   FIGURE cycles 33730
   BENCH PASS

   running kept, START taken
   BENCH FAIL cycle 22638: STATUS 0x000001f0 at edge 2566 of a BIST run cut by a control-port reset, expected lanes 4 to 7 locked alone
   BENCH FAIL cycle 25534: register 0x008 reads 0x000006ff, expected 0x000000ff (mask 0xffffffff)
   FIGURE cycles 33730
   BENCH FAIL (2 errors)

In the first failing copy the control domain keeps the run after the reset and takes its result. In
the second the START written after the reset is accepted, the lanes ignore it because their own run
goes on, and the result of that run is taken in the same way. BIST_BUSY then still reads 1 at edge
2,566, and BIST_DONE and BIST_PASS are set after the run.

The column copies load ``start_accept``, which is 0 while BIST_BUSY is 1, so they are already 0 at
any control-port reset that meets a run. Without their reset they differ from the RTL only when the
handshake of a START falls at the third ``ctl_clk`` edge after ``axi_rst_n`` falls. The control
domain is reset at that edge and the write is not performed, but the copies take it and start the
lanes alone. A master that is reset with the port (Interface specification, section 5.3) drives no
valid at that edge, and the bench's master drops its valids at once. A scratch test that held
AWVALID and WVALID of a START up to that edge showed AWREADY and WREADY still at 1 there. The
unchanged RTL passed it, and on the copy every lane stopped, as in:

.. code-block:: text

   BENCH FAIL cycle 3459: lane 0: 768 rows never left, first row 0 of block 0

That test lies outside the port's rules and was not added to the bench, which was not changed.
Interface specification section 5.3 said that nothing is accepted from the third edge, while the
handshake at that edge completes at the pins and its write is dropped. The section now says so. No
run of the bench within those rules can see the lost reset of the column copies. The other eleven
runs, gate-level simulation and the mutants check were not run on these copies.
