===============================
rectorite-fec integration notes
===============================

1 Design
========

rectorite-fec is delivered as one hard block of 810.432 x 325.080 um, the receive-side FEC decoder
of one bonded die-to-die optical link. The fabric chip holds four of them. The block contains eight
``fec_lane`` partitions around a horizontal spine, takes its supply from bumps over its whole area,
and needs one clock, ``core_clk`` at 1.0 GHz. Lane inputs are on the south edge, the fabric bus on
the north edge, and the control port, clock, resets and test pins on the west edge at the spine.
The ports are specified in the Interface specification.

2 Clocks and the control port
=============================

``core_clk`` is the only clock input. The block divides it by two with a clock gate to make
``axi_clk``, which clocks the register file and the AXI4-Lite slave, and forwards ``axi_clk`` on
the output ``ctl_clk``. ``ctl_clk`` has a period of 2.0 ns and is high for 0.5 ns of it, because
the gate passes every second high phase of ``core_clk``.

The control-port master must be clocked by ``ctl_clk``, and by no clock of its own. The divider
starts on either of two ``core_clk`` edges after a reset, so only ``ctl_clk`` carries its phase.
The control port is timed against the rising edge of ``ctl_clk`` at its pin, with the budgets that
the following table gives.

=========================  ======================================================================
Direction                  Budget at the block's pins
=========================  ======================================================================
master to block (inputs)   valid at most 900 ps and held at least 0 ps after the ``ctl_clk`` edge
block to master (outputs)  valid at least 900 ps before the next edge, held 0 ps after an edge
=========================  ======================================================================

The 900 ps of each direction must cover the flight of ``ctl_clk`` to the master, the master's own
clock-to-output or setup, and the wires between. ``ctl_clk`` stops low during a core reset, so the
master sees no edge then. In ``shift`` mode ``ctl_clk`` equals ``core_clk``.

The lane inputs have an input delay of 450 ps and the fabric outputs an output delay of 400 ps,
both against ``core_clk`` at the block's registers. Every port is timed with a ``BUFx4_ASAP7_75t_R``
driver and an 8 fF load. The fabric bus has no backpressure, so the fabric must take every beat
whose ``fab_valid`` is 1.

3 Resets
========

``core_rst_n`` and ``axi_rst_n`` are active low. They may be asserted asynchronously, and the block
synchronizes their release. The following table gives what each reset needs from the chip.

==============  ============================================  =======================================
Reset           Minimum length                                Condition
==============  ============================================  =======================================
``core_rst_n``  16 ``core_clk`` cycles                        ``core_clk`` runs throughout
``axi_rst_n``   4 ``axi_clk`` cycles (8 ``core_clk`` cycles)  ``core_rst_n`` is high during that time
==============  ============================================  =======================================

The resets may be applied in any order, alone or together. A core reset alone freezes the control
domain with its contents, and an ``axi_rst_n`` reset alone leaves the lanes running. An
``axi_rst_n`` pulse that falls within a core reset still takes effect once ``axi_clk`` runs again.
The master of the control port must be reset with ``axi_rst_n``, because a transfer in progress is
lost. When both resets are applied at power-up, the control port's outputs are unknown until the
third ``ctl_clk`` edge after the core reset ends, so the master must stay in reset until then. What
each reset does is given in the Specification, section 7.3.

4 Partition placement
=====================

Every ``fec_lane`` is the same hardened partition of 190.08 x 140.40 um, with all its pins on its
north edge on M5. The partitions are placed in two rows, as the following table gives. Column k
starts 10.368 + 200.016k um from the west edge, a position that puts the partition's M5 pins on
the top's M5 tracks.

======  =====  ======  ===========  ==============================================
Lanes   Row    Column  Orientation  Vertical position
======  =====  ======  ===========  ==============================================
0 to 3  south  k       R0           lower edge 10.26 um above the die's south edge
4 to 7  north  k - 4   MX           upper edge 10.26 um below the die's north edge
======  =====  ======  ===========  ==============================================

The north row is the south row mirrored, so lanes k and k+4 share column k and both face the spine
of 23.76 um between the rows. The channels between and around the partitions are about 10 um wide.
The lane pins of column k lie on the south edge under the partitions' input ports, with the bits of
lanes k and k+4 interleaved on M7 at 0.512 um. Fabric slot k lies on the north edge above column
k, also on M7. The west pins alternate between M4 and M6 across the spine. The partition is handed
over with its abstract and its timing model, and the block's views contain it as placed.

5 Scan
======

The block has 34 scan chains of at most 2,500 flops each, shifted on ``core_clk`` at 100 MHz. The
chains are assigned to the scan ports as the following table gives.

====================  ===================  =========================
Ports                 Chains               Flops
====================  ===================  =========================
``scan_in[4k+3:4k]``  lane k, four chains  its own partition's flops
``scan_in[33:32]``    top, two chains      the top's own flops
====================  ===================  =========================

``scan_out`` is split the same way. For shift, ``scan_en`` and ``test_mode`` are held at 1 and both
resets at 1. ``test_mode`` holds the divider open, so every flop shifts on ``core_clk``. In
functional operation ``scan_en`` and ``test_mode`` must be 0. The flops of the two reset
synchronizers are the only flops outside the chains, because no ASAP7 scan flop has an asynchronous
reset.

6 Power
=======

The block takes VDD and VSS from bumps on a 50 um grid over its whole area, in a checkerboard,
centred on the die with every 24 um pad inside it. Rows are lettered from the south edge (A, B, C
and on, without I, O, Q, S, X and Z) and columns numbered from the west. A bump is VDD where its
row and column indices add to an even number, so A1 is VDD. The block has 112 bumps in 16 columns
and 7 rows, 56 of each rail. Each bump lands on seven M9 fingers of its own rail, which join the M8
straps of that rail. M8 and M9 carry power only, and the block's top routing layer for signals is
M7.

The bump map and the grid definition are hand-off views. The bump map gives the position and rail
of every bump, and the grid definition gives the straps of M7, M8 and M9 with their widths and
pitches. The block's static IR drop is signed off with the bumps as ideal sources, at 1.9% for the
top's grid and 0.5% for a partition, of the TT supply at peak power. Any drop in the package comes
on top. The flow's estimate for the top's grid at placement is 0.43% on VDD and 0.41% on VSS
(Specification, section 12.7), and no sign-off figure exists yet.

7 Hand-off views
================

The views that the Makefile builds for integration are listed in the following table.

===============  =================================================================================
View             Contents
===============  =================================================================================
GDS              block layout and the partition layout, with the kit's cells and macros
LEF              abstracts of the block and of the partition
Liberty          timing models of the block and of the partition, one for each corner (SS, FF, TT)
netlist          final Verilog netlists of the block and of the partition
SPEF             extracted parasitics, one for each corner
SDC              constraints of the ``func`` and ``shift`` modes
bump map         position and rail of every bump
grid definition  power straps of each layer
===============  =================================================================================

Figures that rest on the SRAM power of the kit's abstract macros (1.5 mW for each 256 x 64 and
1.0 mW for each 64 x 64 macro) are estimates, and so are the IR-drop and power figures that use
them.
