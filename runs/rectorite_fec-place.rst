======================================
rectorite_fec: floorplan and placement
======================================

1 Run
=====

The top was built on views cut from the placed partition (``build/fec_lane/3_place.odb`` at
DECODERS = 3, commit 7bc8c36): an abstract LEF and one timing model per corner, each written in a
session of its own. Synthesis reads the partition from its Liberty, so the top's own cells are
counted alone. The floorplan places the eight partitions by query from the partition's LEF size,
the bump map and grid follow, and the top's cells are placed in the spine and at the west end.
Timing is read at SS with ideal clocks and placement parasitics. The SDC is that of commit 9ef1985.
Eight threads.

.. code-block:: text

   make THREADS=8 top-place

2 Scan enable in the flow mode
==============================

An earlier placement on the same views missed by 1,879 ps on core_clk and 674 ps on axi_clk, with
3,710 endpoints below zero. Almost every path ran through a chain of 26 to 41 buffers on
``scan_en``. The flow mode of the top's SDC gave ``scan_en`` and ``test_mode`` 600 ps of outside
delay at 1 ns, while the partition's model asks for 907 ps of setup on its ``scan_en`` pin, so the
path could never be met and the repair kept buffering it. No mode that is signed off times these
pins at 1 ns (func holds them by case analysis, shift runs at 10 ns), so the flow mode now leaves
them untimed for setup, and the scan data ports get a 100 ps outside share outside shift mode.

3 Result
========

The following table gives the figures of the placed top.

=================================  =====================
Figure                             Value
=================================  =====================
die (um)                           810.43 x 325.08
top's own cells (synthesis)        13,934
cells placed (no taps)             15,453
cell area (um2)                    2,406
setup WNS / TNS core_clk (ps)      +5.7 / 0
setup WNS axi_clk / ctl_clk (ps)   +41.4 / +725.9
lane inputs / fabric outputs (ps)  +95.2 / +120.2 slack
hold WNS at FF / SS (ps)           +1.1 / +14.0
global route usage / overflow      11.1% / 0
IR drop VDD / VSS (flow estimate)  0.43% / 0.41%
=================================  =====================

The die is taller than the plan's 274 um because the partition came out 140.40 um tall at 54%
utilization. The IR figure is the flow's own estimate with each partition drawn as an assumed
current at its supply pins; it is not the sign-off figure, which needs the routed levels and the
workload's power.

4 Not done
==========

Clock tree, hold after the tree, routing, and the partition's routed views are the next pass. Every
timing figure here rests on ideal clocks.
