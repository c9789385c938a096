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
