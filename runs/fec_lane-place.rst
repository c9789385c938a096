======================================
fec_lane: floorplan and placement
======================================

1 Runs
======

Each run builds the partition from synthesis through the floorplan (outline from the synthesized
area at 54%, scan flops, SRAM and bank rows, taps, grid, ports), timing-driven global placement,
scan stitching and port buffers, then repair of slew and setup and legalisation. Timing is read at
SS for setup and at FF and SS for hold, with ideal clocks, 30 ps and 8 ps of uncertainty and 5%
derates (10% on the macros), from placement parasitics. Eight threads.

.. code-block:: text

   make place                # DECODERS as the RTL sets it (4)
   make place DECODERS=3     # in build/fec_lane/decoders_3

2 First placement
=================

The first run of the complete partition (lane RTL of about 18:10, four decoders) missed by far. The
report of the worst paths gave these lines.

.. code-block:: text

   unit                                     endpoints  worst_ps     depth
   u_decode_core.u_update                         160    -384.8        50
   u_decode_core.g_decoder[*]                      36    -371.9        49
   u_decode_core.u_banks                          246    -367.3        42
   u_decode_core.u_scheduler                     1549    -366.9        42
   u_decode_core.g_queue[*]                      1296    -340.2        31
   u_syndrome_engine                             1098    -298.6        25

   -384.8   47   u_decode_core.u_update.slot_flip_pending[6]   u_decode_core.u_update.slot_age[14]/D

Repair could not close it (``RSZ-0062 Unable to repair all setup violations``): the paths ran
through 37 to 50 cells, three times the 12 to 15 levels that the RTL is written for, so the fault lay
in the RTL and not in the flow. The lane RTL was reworked before the next runs; the flow did not
change between them.

3 Placement of the reworked RTL
===============================

The following table gives the figures of the placed partition at four decoders (lane RTL of 19:58)
and at three (lane RTL of 20:06).

================================  ===================  ===================
Figure                            4 decoders           3 decoders
================================  ===================  ===================
die (um)                          190.08 x 142.56      190.08 x 140.40
utilization at the start          53.7%                53.3%
utilization placed                57.0%                56.5%
cells placed (no taps)            50,974               48,168
cell area (um2)                   7,648                7,303
scan flops, chains                9,214, 4 of 2,304    9,011, 4 of 2,253
SLVT share                        5.0%                 4.5%
setup WNS / TNS at SS (ps)        -0.6 / -0.6          -10.1 / -32.4
setup endpoints below 0           1                    5
hold WNS at FF / SS (ps)          +0.3 / +12.7         +0.3 / +12.9
global route usage, overflow      23.4%, 0             23.1%, 0
================================  ===================  ===================

The remaining paths all start at a syndrome bank's clock (read data with the 10% derate of a
typical-only view) and end in the first decoder stage (``cube_difference``), 13 or 14 cells deep.
Hold is met with ideal clocks: every macro input passes the wrappers' BIST multiplexers and some
logic, so the 50 ps macro hold holds at FF before the tree exists.

The global-placement database shows worse setup (-654.6 ps at four decoders) because the placer's
own buffering strings the 9,000-load scan enable through thirty buffers; the repair step rebuilds
that net, and the figures of the placed database are the ones to judge.

4 Not checked
=============

No clock tree, routing or extraction yet, so hold after the tree (the SRAMs' 50 ps), clock slew and
the port-skew rule are open. The runs used RTL that was still being edited; the lane RTL changed
again after both.
