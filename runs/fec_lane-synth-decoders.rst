=====================================================
fec_lane: first synthesis at every DECODERS value
=====================================================

1 Run
=====

The partition was synthesized at each accepted number of component decoders, in a build folder of
its own for each value, with the RTL default left as it is. Synthesis runs at the SS corner with
LVT, RVT and SLVT (flops LVT), no adder map and one ABC pass for a 1,000 ps delay target. The units
stay separate modules until mapping, so that the cells of each can be counted. The runs were made
on an uncommitted working tree whose lane RTL was last changed at 19:58, one Yosys process each:

.. code-block:: text

   make decoders        # make DESIGN=fec_lane DECODERS=N synth, N = 3 to 6, four at a time

Each run wrote ``build/fec_lane/decoders_N/reports/synth_units.txt``. For four decoders it printed
the following lines.

.. code-block:: text

   unit                         module             count    cells    logic   flops   area_um2
   fec_lane                     fec_lane               1    52283    48188    9223    13822.9
     u_data_memory              data_memory            1     3694     3325     131     5887.8
       u_decoder                component_decoder      4     8859     8047     472      985.8
       u_queue                  flip_queue             8     2944     2776     976      465.7
       u_scheduler              scheduler              1    12795    12014    2042     1604.1
       u_banks                  syndrome_banks         1     1555     1416       0     1508.9
       u_update                 syndrome_update        1     5583     5020     705      683.9
     u_syndrome_engine          syndrome_engine        1    12522    11579    4395     2168.3
   SLVT share 9.7% of 52217 instances, limit 32%: PASS

2 Cells per unit
================

The following table gives the cells of each unit, buffers and ties included, against the plan's
estimate.

======================  ======  ======  ======  ======  ========
Unit                         3       4       5       6  Plan (4)
======================  ======  ======  ======  ======  ========
syndrome engine         12,522  12,522  12,522  12,522    10,000
component decoders       6,649   8,859  11,006  13,280    10,000
scheduler               13,016  12,795  13,315  13,641     3,500
syndrome update          4,947   5,583   6,209   6,806     2,000
flip queues (8)          2,944   2,944   2,944   2,944
data memory              3,694   3,694   3,694   3,694     3,500
output stage             1,980   1,980   1,980   1,980     1,000
memory BIST              1,091   1,091   1,091   1,091     1,500
lane control               786     786     786     786       500
syndrome banks           1,555   1,555   1,555   1,555
fec_lane                49,650  52,283  55,574  58,761    32,000
logic cells             45,808  48,188  51,204  54,117
flops                    9,020   9,223   9,426   9,629
standard-cell area um2   6,618   6,936   7,300   7,658
SLVT share               10.4%    9.7%   10.0%   10.2%
======================  ======  ======  ======  ======  ========

"Logic cells" leaves out buffers and ties, as the sign-off size check does. The standard-cell area is
the Yosys chip area less the macros' Liberty area (6,879.7 um2).

3 Diagnosis
===========

Each decoder adds about 2,200 cells and the update unit about 650. Even at three decoders the
partition is twice the planned 25,000 cells. Three units make the difference: the scheduler
(13,000 against 3,500), the syndrome update unit (4,900 against 2,000) and the syndrome engine
(12,500 against 10,000); the flip queues add 2,900 that the plan did not list. DECODERS = 3 comes
nearest 25,000. The limit of the sign-off size check (1.5 times the locked 50,000) is not at risk at
any value.

At 54% the outline keeps its 190.08 um width and grows in height: 140.40 um at three decoders and
142.56 um at four, against the planned 115 um, which holds about 4,160 um2 of cells.

4 Not checked
=============

The lane RTL was still being edited during and after these runs, so the counts are those of the
files of 19:58 and move with later edits. Nothing here says whether the decode rate of three
decoders suffices; that rests on the reference model's load figures.
