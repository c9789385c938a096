======================================
Reference model: decode load of a lane
======================================

1 Run
=====

The reference model in ``model/`` encodes a random staircase stream of one lane from the all-zero
start block, passes every block through a binary symmetric channel, decodes it with the six-block
windowed decoder and compares each leaving block with the block that was sent. The decoder keeps
the lane's order of work: formation of (W6, L), passes of one decode phase until that phase has
nothing pending, then the other phase, and release of (W1, W2) with its row flags at the rotation.
The runs were made on an uncommitted working tree (the repository had no commit yet), one thread
each. The figures of the specification come from this command:

.. code-block:: text

   python3 model/run_load.py --blocks 10000 --error-rate 1e-3 --seed 1

It printed the following lines.

.. code-block:: text

   blocks compared                   10000 (stream of 10006 blocks)
   raw error rate                    1.0e-03 (16.37 errored bits per block)
   decode slots per period           unlimited
   residual payload bit errors       0
   residual bit errors, all columns  0 (0 in unflagged rows)
   rows flagged                      0
   uncorrectable blocks              0
   nonzero codewords at formation    mean 28.89  max 47
   nonzero codewords at rotation     mean 15.47  max 31
   decodes per period                mean 15.49  max 53
   failed decodes                    392
   passes per period                 mean 1.02  max 25
   flips per block                   mean 16.39  max 70
   flips into one block in a period  max 50
   slots used, largest period        53 of 768 (3 decoders), 1024 (4 decoders)
   periods out of slots              0
   periods at the pass limit         6 (limit 25)
   periods below the pass limit      decodes max 31  flips into one block max 33
   codewords left pending            8 (summed over periods)
   bank check                        off
   run time                          17.0 s

2 Figures at 1.0e-3
===================

The following table gives the figures of that run. "At formation" counts the nonzero codewords of
the raw formation values, "at rotation" those left when the boundary becomes decodable, after the
crossing updates from (W5, W6).

================================================  ==========  =========
Figure                                            Mean        Max
================================================  ==========  =========
residual payload bit errors (10,000 blocks)       0
rows flagged, uncorrectable blocks                0, 0
nonzero codewords of a new boundary at formation  28.89       47
nonzero codewords of a new boundary at rotation   15.47       31
decodes per block period                          15.49       53
flips per block                                   16.39       70
flips into one block within one block period                  50
decode slots used (of 768 or 1,024)                           53
================================================  ==========  =========

A further run of 100,000 blocks (``--blocks 100000 --seed 2``, 156 s) also left no residual error,
with at most 48 nonzero codewords at formation and 61 decodes in a block period. The run with
``--check`` compared every bank with the syndromes of the corrected data at each rotation, found
them equal and printed the same figures in 63.6 s. ``model/check_code.py`` confirms that every
one- and two-bit error of a codeword is corrected and every three-bit error detected.

3 Error rate
============

The following table gives the runs of 10,000 blocks (seed 1, unlimited slots) at higher raw error
rates. Decoding holds up to 8e-3 and breaks down between 8e-3 and 9e-3. The 8 residual bits at
9e-3 (6 of them payload) lie in rows that were not flagged, so they would leave undetected.

==========  ========  ==========  ===========  ==========  ==========  ========  =======  =============
Error rate  Bits per  Nonzero at  Decodes per  Passes per  Periods at  Residual  Rows     Uncorrectable
            block     formation   period       period      pass limit  payload   flagged  blocks
            (mean)    (mean)      (mean, max)  (mean)                  bits
==========  ========  ==========  ===========  ==========  ==========  ========  =======  =============
1e-3        16.4      28.9        15.5, 53     1.02        6           0         0        0
2e-3        32.7      51.3        29.9, 81     1.22        75          0         0        0
3e-3        49.2      68.7        44.2, 122    2.11        355         0         0        0
4e-3        65.6      82.2        59.8, 170    4.33        1089        0         0        0
5e-3        82.0      92.6        78.2, 206    7.86        2399        0         0        0
6e-3        98.4      100.7       101.2, 252   12.56       4357        0         0        0
7e-3        114.8     106.9       131.9, 343   17.40       6482        0         0        0
8e-3        131.2     111.7       174.8, 444   21.49       8322        0         0        0
9e-3        147.6     115.4       240.3, 629   23.92       9458        6         3        1
1e-2        164.0     118.3       365.3, 1345  24.82       9908        1821      967      191
==========  ========  ==========  ===========  ==========  ==========  ========  =======  =============

4 Decode slot budgets
=====================

The following table gives the same streams with a budget of ``DECODERS`` x 256 decode slots per
block period. Codewords of (W1, W2) and (W2, W3) then get no slot from the 240th slot per decoder
on. The budget is never reached at 1.0e-3, where the largest period uses 53 slots, and first
matters beyond the breakdown.

==========  ========  ============  =======  ========  =============
Error rate  Decoders  Slots used    Periods  Residual  Uncorrectable
                      (max)         out of   payload   blocks
                                    slots    bits
==========  ========  ============  =======  ========  =============
1e-3        3         53 of 768     0        0         0
1e-3        4         53 of 1024    0        0         0
9e-3        3         629 of 768    0        6         1
9e-3        4         629 of 1024   0        6         1
1e-2        3         768 of 768    114      1916      198
1e-2        4         1024 of 1024  19       1851      191
==========  ========  ============  =======  ========  =============

5 Notes
=======

A phase change waits for the decode loop to drain (10 cycles), so the model ends a block period
after 25 passes. At 1.0e-3 this limit is reached in 6 of 10,006 periods, each time by a
miscorrection cycle. A codeword with five errors in its row part miscorrects one bit of the
column part, the crossing codeword of the other phase then corrects that bit back, and the two
repeat in every pass until the next boundary corrects the row errors one block period later. These
cycles raise the largest decodes per period from 31 to 53 and the flips into one block in a period
from 33 to 50, and they leave no residual error. Above 5e-3 the pass limit, not the slot budget,
bounds the work of most periods, so the figures there depend on it.

The model has no cycle timing. Bank port contention, flip queue depth and the read-modify-write
rate of the data SRAMs are not modelled, and the word-240 cut-off acts only in runs with a slot
budget.
