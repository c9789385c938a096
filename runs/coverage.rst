=========================
RTL coverage of the bench
=========================

1 Run
=====

The twelve runs of the testbench were measured for line and branch coverage of the RTL under
``rtl/``. The bench is built with Verilator 5.046 and ``--coverage-line``, the runs write one
coverage file each, ``verilator_coverage`` merges them, and ``tests/coverage/run_coverage.py``
reads the merged file. The bench and the memory models carry no coverage points
(``tests/coverage/coverage.vlt``). The command was the following, on the bench of
runs/mutants.rst section 4.

.. code-block:: text

   make -f flow/coverage.mk coverage coverage-fails

Build, runs and the failure check took 1 min 45 s with four jobs. The script fails below 90% of
lines or of branches, and also when a run fails, a tool is missing, a coverage file cannot be read
or an exclusion matches nothing.

The instances of a module count as one, so a point is reached when any instance reached it. A line
is reached when any point over it was. A branch is one arm of an ``if`` or ``?:``, or one case
item, which Verilator files either as a branch point or as a line point named after the arm.

2 Results
=========

The following table gives the coverage of each RTL file. Files with no procedure and no branch
(``fec_pkg.sv``, ``clock_gate.sv`` and ``rectorite_fec.sv``) carry no points and are not listed.

================================  ============  ======  ==============  ======
File                              Lines         %       Branches        %
================================  ============  ======  ==============  ======
common/regfile_64x64.sv           6 of 6        100.0   12 of 12        100.0
common/reset_synchronizer.sv      7 of 7        100.0   2 of 2          100.0
common/sram_256x64.sv             4 of 4        100.0   8 of 8          100.0
lane/component_decoder.sv         99 of 99      100.0   19 of 19        100.0
lane/data_memory.sv               27 of 27      100.0   9 of 9          100.0
lane/decode_core.sv               16 of 16      100.0   6 of 6          100.0
lane/fec_lane.sv                  2 of 2        100.0   1 of 1          100.0
lane/flip_queue.sv                13 of 13      100.0   3 of 3          100.0
lane/lane_control.sv              102 of 102    100.0   33 of 33        100.0
lane/memory_bist.sv               55 of 55      100.0   18 of 18        100.0
lane/output_stage.sv              68 of 74      91.9    16 of 21        76.2
lane/scheduler.sv                 205 of 205    100.0   40 of 40        100.0
lane/syndrome_banks.sv            4 of 4        100.0   3 of 3          100.0
lane/syndrome_engine.sv           40 of 40      100.0   5 of 5          100.0
lane/syndrome_update.sv           259 of 265    97.7    101 of 104      97.1
top/axi_clock_divider.sv          7 of 7        100.0   2 of 2          100.0
top/axi_slave.sv                  40 of 40      100.0   18 of 18        100.0
top/bist_control.sv               31 of 31      100.0   12 of 12        100.0
top/column_merge.sv               19 of 19      100.0   8 of 8          100.0
top/fabric_register.sv            16 of 16      100.0   3 of 3          100.0
top/lane_input.sv                 22 of 22      100.0   7 of 7          100.0
top/lane_statistics.sv            7 of 7        100.0   2 of 2          100.0
top/register_file.sv              35 of 35      100.0   25 of 25        100.0
top/reset_control.sv              11 of 11      100.0   0 of 0          100.0
top/row_assembler.sv              6 of 6        100.0   2 of 2          100.0
top/saturating_counter.sv         7 of 9        77.8    3 of 4          75.0
total                             1108 of 1122  98.8    358 of 367      97.5
================================  ============  ======  ==============  ======

Both totals are above the bar of 90%, so no test was added for coverage.

3 Exclusions and what stays uncovered
=====================================

Ten constant functions are excluded, 30 points in all: seven table builders of
``component_decoder.sv``, ``multiply_matrix`` and ``word_matrix`` of ``syndrome_engine.sv``, and
``build_column_power_table`` of ``syndrome_update.sv``. Each is called only for a localparam, so it
runs at elaboration and never in simulation. Nothing else is excluded, and the RTL has no coverage
pragma.

Eleven points stay unreached. The following table gives them and the reason for each.

==============================  ======  ==================================================================
Place                           Points  Reason
==============================  ======  ==================================================================
output_stage.sv:109 to 166      7       the store of late flips is never filled, because every flip for the
                                        oldest block was written by its read-modify-write before word 253
syndrome_update.sv:90 to 95     3       arms of ``crossing_delta``, which Verilator does not count in a
                                        function called from a continuous assignment
saturating_counter.sv:35        1       saturation, which needs about 2^32 counted events
==============================  ======  ==================================================================

The store of late flips backs up the cut-offs of Specification section 4.8. From word 208 the
scheduler issues one decode of (W1, W2) at a time and none after word 240, which leaves the engine
of W1 time to write every flip before the block closes at word 253, and no stimulus at the ports
that leaves a flip over has been found. This is the open item ``output_flip_store_unreached`` of
``signoff/pending``. A directed search with probes on the data memory and the output stage then
held CORRECT at 0 and set it at landing words 192 to 240, with 6 to 40 two-error column codewords
in the leaving block and competing decodes of (W2, W3). The output stage took no flip, and the
leaving block's last write came no later than word 54. Before word 208 the scheduler's room check
caps the leaving block's queued and reserved flips at 8, and from word 208 one decode of (W1, W2)
gives about two flips in 11 cycles while the engine writes one in two. The store may therefore be
unreachable from the ports, which is not proved. The arms of
``crossing_delta`` are reached: a probe on lane 3 counted 440 row-part, 14 column-part and 1
parity-only crossing write in the workload run alone, while the merged file gives the function's
block 628,824 hits and each arm none.

A third attempt, on the bench and RTL of commit 4a6624b, bounded the store from the RTL and then
searched for it at random. Only decodes of (W1, W2) flip bits of W1, and from word 208 the scheduler
grants them one at a time, each with at most two flips into W1. Such a flip crosses into a released
boundary, so no conflict can hold it back, and the engine of W1 never meets a landing write or a
leaving read. The last grant comes no later than three cycles after word 238 enters the port stage.
Its flips reach the queue seven to nine cycles after the grant, and the engine starts the last of
them no later than ten cycles after it. At full rate the engine closes fourteen cycles after that
grant, so the last start comes at least four cycles, two flips, before the close. A gap in the lane
input after word 238 only widens this margin. A misplaced ``lane_sob``, a lost synchronization,
LANE_ENABLE at 0 and BIST all clear every valid bit, so the store drops the flips that it takes then.
A scratch lane testbench with a probe on the output stage, kept outside the repository, ran
4,860,000 blocks (2.17e9 cycles) on four cores in about two hours, 1,020,000 of them with
``DECODERS`` at 6. Error patterns were aimed at the leaving block (4 to 63 two-error column
codewords, some held back by row errors in the next blocks, with three- and five-error codewords
and background errors), and gaps, CORRECT toggles between words 200 and 244, misplaced
``lane_sob``, short LANE_ENABLE drops, BIST starts and sync losses were random. The probe was first
seen to fail on a scratch copy of the RTL whose engine closes at word 244, where it counted 34 real
flips taken in 1,500 blocks. On the RTL the store took no real flip, and it dropped 1,971 flips
taken after a clear. The following table gives the closest approach.

=========================================  ============
Figure                                     Value
=========================================  ============
Blocks checked with W1 real and no clear   2,818,993
Real flips taken by the store              0
Queue of W1 at word 208, at most           4
Queue of W1 at words 240 and 250, at most  1
Queue of W1 at word 253, at most           0
Last start on W1 before the close, least   4 cycles (3,253 blocks)
=========================================  ============

The store is therefore unreachable from the ports with this RTL by an argument that is not a formal
proof, and ``output_flip_store_unreached`` stays open with it.

4 Cross-check
=============

The coverage check of the sign-off tool was run on the same sources with
``signoff run signoff/rectorite_fec.toml --only coverage --out build/bench3/coverage_signoff -j 4``.
It passed and printed:

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 109 s
           note: 33 points in constant functions, or in code that constants switch off, are not counted

Its items give 99.276% of lines (1,097 of 1,105) and 98.352% of branches (358 of 364), with the
same places of ``output_stage.sv`` and ``saturating_counter.sv`` unreached. It counts the arms of
``crossing_delta`` as reached, so its figures are a little higher.

5 Failure check
===============

``make coverage-fails`` runs the script twice on the built bench and passes only when both fail for
their own reason: once with a run that cannot pass (``+test=no_such_test``) and once with a bar of
101% on the idle run. It printed:

.. code-block:: text

     FAIL  test=no_such_test      0.1 s  BENCH FAIL cycle 0: unknown test no_such_test
   coverage: FAIL: 1 of 1 runs failed: test=no_such_test
   coverage: FAIL: line coverage 74.9% is below 101%
   coverage: FAIL: branch coverage 53.7% is below 90%

Toggle coverage is not measured, so the three files without points are held to nothing by this
script.
