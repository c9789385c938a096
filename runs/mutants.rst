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
