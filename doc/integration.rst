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
The east edge has no pins. The ports and registers are specified in the Interface specification,
and the design in the Specification.

2 Outline and pins
==================

2.1 Outline
-----------

The outline is derived in the Specification, section 12.3. Its edges lie on a grid of 0.432 um
(eight sites) by 0.540 um (two rows). The rows of the core stop 0.864 um inside the west and east
edges and 1.080 um inside the south and north edges, so that the outer rails keep their vias to the
M5 straps. Signals are routed on M2 to M7, and M8 and M9 carry power only. M1 to M6 are blocked
over the partitions, and the top's wires cross them on M7.

2.2 Partition placement
-----------------------

Every ``fec_lane`` is the same hardened partition of 190.08 x 140.40 um, with all its signal pins
on its north edge on M5 and its supply pins on M6. The partitions are placed in two rows, as the
following table gives. Column k starts 10.368 + 200.016k um from the west edge, a position on the
0.432 um grid that puts the partition's M5 pins on the top's M5 tracks.

======  =====  ======  ===========  ==============================================
Lanes   Row    Column  Orientation  Vertical position
======  =====  ======  ===========  ==============================================
0 to 3  south  k       R0           lower edge 10.26 um above the die's south edge
4 to 7  north  k - 4   MX           upper edge 10.26 um below the die's north edge
======  =====  ======  ===========  ==============================================

The north row is the south row mirrored, so lanes k and k+4 share column k and both face the spine,
which runs from 150.66 to 174.42 um above the south edge. The channels between and around the
partitions are about 10 um wide and hold only wires, repeaters, taps and fill. Soft blockages keep
the top's own cells in the spine.

2.3 Pins
--------

The pins are placed by interface, as the following table gives. Pins on the south and north edges
stand 0.512 um apart.

=====  ======  ==========================================  =====  ============================================
Edge   Layer   Pins                                        Count  Position
=====  ======  ==========================================  =====  ============================================
south  M7      ``lane_valid``, ``lane_sob``,               528    column k, the pins of lanes k and k+4
               ``lane_data``                                      interleaved, centred under the partitions'
                                                                  input ports
north  M7      ``fab_data``, ``fab_valid``                 513    slot k centred over column k, ``fab_valid``
                                                                  at the west end of slot 0
west   M4, M6  control port, ``ctl_clk``, ``core_clk``,    186    within the spine, layers alternating
               resets, ``scan_en``, ``test_mode``,
               ``scan_in``, ``scan_out``
=====  ======  ==========================================  =====  ============================================

In column k the south pins run west to east as ``lane_valid[k]``, ``lane_valid[k+4]``,
``lane_sob[k]``, ``lane_sob[k+4]`` and then the data bits of the two lanes in turn, from bit 0 of
each. Along the west edge the pins run from south to north in groups: the write channels,
``core_clk``, the two resets and ``ctl_clk``, the read channels, the test controls and the scan
ports. The floorplan stage places every pin by these rules (``flow/rectorite_fec/floorplan.tcl``),
and the block's abstract (section 9) gives every position.

3 Power grid and bumps
======================

3.1 Bump map
------------

The block takes VDD and VSS from bumps on a 50 um grid over its whole area, in a checkerboard,
centred on the die with every 24 um pad inside it. Rows are lettered from the south edge (A to G)
and columns numbered from the west (1 to 16). A bump is VDD where its row and column indices add to
an even number, so A1 is VDD. Bump A1 is centred at (30.216, 12.540) um, and the block has 112
bumps, 56 of each rail. The supply pins of the block are the M9 fingers under each pad.

``make top-bumps`` writes the bump map to ``build/rectorite_fec/views/rectorite_fec.bumps``, one
line a bump with its name, rail and centre in um (``flow/bump_map.tcl``). The same step writes the
feed points under the pads for the sign-off drop analysis, and ``make top-sources`` copies them to
``signoff/rectorite_fec.sources.toml``.

3.2 Power grid
--------------

The top's grid is listed in the following table, as ``make top-pdn`` writes it to
``build/rectorite_fec/views/rectorite_fec.grid`` (``flow/rectorite_fec/pdn.tcl``). The pitch is
from one VDD strap to the next, and the VSS strap lies half a pitch on.

=====  ==========  ==========  ==========  ===================================================
Layer  Direction   Width (um)  Pitch (um)  Joins
=====  ==========  ==========  ==========  ===================================================
M1     horizontal  0.018       0.540       cell rails in the spine and channels
M2     horizontal  0.018       0.540       M1, and M5 in the spine and channels
M5     vertical    0.120       5.400       M6 in the spine and channels
M6     horizontal  0.288       5.400       M7 in the spine and channels
M7     vertical    0.544       5.376       the partitions' M6 supply pins and M8
M8     horizontal  1.600       6.250       M7 and M9, first VDD strap 4.727 um above the south edge
M9     vertical    1.600       3.200       seven fingers under each bump, of the bump's rail
=====  ==========  ==========  ==========  ===================================================

The M8 pitch is an eighth of the bump pitch, so a VDD strap lies 1.5625 um south of every bump
centre and a VSS strap 1.5625 um north of it, and every pad sees the same pattern. The seven M9
fingers of a bump are centred on its column and run 23 um to either side of its centre, or to the
die edge, which leaves 4 um to the fingers of the next bump in the column. The partitions carry
their own M1, M2, M5 and M6 grid, which the top's M7 straps reach through their M6 supply pins.

3.3 Static IR drop
------------------

The block's static IR drop is signed off with the bumps as ideal sources, at 1.9% for the top's
grid and 0.5% for a partition, of the TT supply of 0.7 V at peak power (Specification, section
12.7). Any drop in the package comes on top. The sign-off runs of release 1.3 gave 0.408% on VDD and
0.376% on VSS for the partition and 0.758% and 0.682% for the top, 1.17% and 1.06% summed per rail
(runs/release-1.3.rst). All these figures rest on the assumed macro power of section 10 and are
estimates.

4 Partition views in the top
============================

The partition is hardened once and enters the top as an abstract and a timing model, which
``make top-lane-views`` cuts from the routed partition (``build/fec_lane/6_final.odb`` with its
extracted parasitics) into ``build/rectorite_fec/lane_views``. The views are listed in the
following table.

===========================  ========================================================================
File                         Contents
===========================  ========================================================================
``fec_lane.lef``             abstract: outline, signal pins on M5, supply pins on M6, M1 to M6
                             blocked over the whole partition, M7 open
``fec_lane_CORNER.lib``      timing model of each corner (``slow``, ``typical``, ``fast``)
``fec_lane_CORNER.latency``  mean clock arrival at the partition's registers from its ``core_clk``
                             pin
``fec_lane_CORNER.sdc``      the partition's constraints as the model was written
===========================  ========================================================================

Each corner is written in an OpenROAD session of its own, because with several corners loaded
every model would take the slow corner's clock-to-output. The slow session also writes the
abstract. The partition's SDC is read without its ``set_driving_cell``, since the model would
otherwise count the clock port's driver into every arc (about 25 ps), and the top drives the pins
with cells of its own. The partition's clock is propagated, so every arc of the model carries the
partition's insertion delay. The partition's own constraints give the spine 60% of the cycle
outside each of its ports (``signoff/fec_lane.toml``).

Since release 1.2, three more rules apply to the model. The latency file gives the mean
arrival behind the top's own driver of the clock pin (a BUFx4), which slows the partition's first
clock stage by about 5 ps at SS. Every data input of the model carries a ``max_transition`` of 100
ps, because the model's setup and hold times are scalars taken at the partition's own input slew,
so the top must deliver its data inputs within that slew. The top's SDC gives each model an early
cell derate of 0.89 and, at its ``core_clk`` pin, a clock uncertainty of 48 ps for setup and 19 ps
for hold, which add the 5% derate of the partition's own tree that the model's checks leave out.
Release 1.1 was built before these rules, release 1.2 with them (runs/analysis.rst, Trials X6 and
X7, Trial X8; runs/release-1.2.rst).

The top's synthesis keeps ``fec_lane`` as a black box defined by the slow model, and the floorplan
places the abstract. The clock tree of the top reads the mean arrival of each corner, so that the
partitions' registers are clocked together with the top's registers on their paths. The global
router takes a hardened block as blocked on every layer, so the flow opens M7 over the partitions
for every global route (runs/rectorite_fec-route.rst, section 9.2). Sign-off reads the same
abstract and models, and the partition's GDS (``signoff/rectorite_fec.toml``).

``make lane-handoff`` collects the partition's own views in ``build/fec_lane/handoff``: its GDS,
abstract, three timing models, final netlist, parasitics and SDC.

5 Clocks and the control port
=============================

``core_clk`` is the only clock input. The block divides it by two with a clock gate to make
``axi_clk``, which clocks the register file and the AXI4-Lite slave, and forwards ``axi_clk`` on
the output ``ctl_clk``. ``ctl_clk`` has a period of 2.0 ns and is high for 0.5 ns of it, because
the gate passes every second high phase of ``core_clk``. Uncertainty is 30 ps for setup and 8 ps
for hold on every clock, with 5% derates. Setup is signed off at SS and hold at SS and FF.

The control-port master must be clocked by ``ctl_clk``, and by no clock of its own. The divider
starts on the edge given in the Specification, section 7.3, so only ``ctl_clk`` carries its phase.
``ctl_clk`` stops low during a core reset, so the master sees no edge then. In ``shift`` mode
``ctl_clk`` equals ``core_clk``.

The port budgets of ``constraints/rectorite_fec.sdc`` are given in the following table as the
maximum delay outside the block. Every minimum is 0, and the resets have no hold check. Every port
is timed with a ``BUFx4_ASAP7_75t_R`` driver and an 8 fF load. The lane, fabric and scan budgets
count from the mean ``core_clk`` arrival at the block's registers, and the control port's from
``ctl_clk`` at its pin.

=============================  =========  =========  ========  ==========================
Ports                          Reference  Delay      ``func``  ``shift``
=============================  =========  =========  ========  ==========================
``lane_*``                     core_clk   input      450 ps    450 ps
``fab_*``                      core_clk   output     400 ps    400 ps
``axi_*`` inputs               ctl_clk    input      900 ps    900 ps
``axi_*`` outputs              ctl_clk    output     900 ps    900 ps
``scan_in``, ``scan_en``,      core_clk   input      100 ps    6,000 ps (60% of 10 ns)
``test_mode``
``scan_out``                   core_clk   output     100 ps    6,000 ps
``core_rst_n``, ``axi_rst_n``  none       max delay  1,000 ps  1,000 ps to the synchronizers
=============================  =========  =========  ========  ==========================

The 900 ps of each control direction must cover the flight of ``ctl_clk`` to the master, the
master's own clock-to-output or setup, and the wires between. In ``func`` ``scan_en`` and
``test_mode`` are held at 0 by case analysis, and in ``shift`` at 1. The locked limits of
``signoff/rectorite_fec.limits.toml`` hold the lane, fabric and control budgets, and
``signoff/rectorite_fec.toml`` adds those of the scan ports. The fabric bus has no backpressure, so
the fabric must take every beat whose ``fab_valid`` is 1.

6 Resets
========

``core_rst_n`` and ``axi_rst_n`` are active low. They may be asserted asynchronously, and the block
synchronizes their release. The following table gives what each reset needs from the chip.

==============  ============================================  ===========================================
Reset           Minimum length                                Condition
==============  ============================================  ===========================================
``core_rst_n``  16 ``core_clk`` cycles                        ``core_clk`` runs throughout
``axi_rst_n``   4 ``axi_clk`` cycles (8 ``core_clk`` cycles)  ``core_rst_n`` is high during that time,
                or any length when it falls within a core
                reset
==============  ============================================  ===========================================

The resets may be applied in any order, alone or together. A core reset alone freezes the control
domain with its contents, and an ``axi_rst_n`` reset alone leaves the lanes running. An
``axi_rst_n`` pulse that falls within a core reset still takes effect once ``axi_clk`` runs again,
at the third ``ctl_clk`` edge after the core reset ends. The master of the control port must be
reset with ``axi_rst_n``, because a transfer in progress is lost.

After ``core_rst_n`` rises, ``ctl_clk`` restarts at the edge given in the Specification, section
7.3. After a core reset alone the port takes its first request at the fourth ``ctl_clk`` edge. After a control-port reset,
or both resets, the ready outputs rise at the fifth ``ctl_clk`` edge after the last release. When
both resets are applied at power-up, the control port's outputs are unknown until the third
``ctl_clk`` edge after the core reset ends, so the master must stay in reset until then. What each
reset does is given in the Specification, section 7.3, and its timing at the control port in the
Interface specification, section 2.4.

7 Memory BIST
=============

Memory BIST runs March C- on all 112 macros at once, 14 in each lane, and is run from the control
port in ``func`` mode. The following table gives the sequence.

====  =====================================================================================
Step  Action
====  =====================================================================================
1     write 1 to START (BIST_CTRL bit 0, with WSTRB bit 0 set)
2     read STATUS until BIST_BUSY is 0
3     read BIST_DONE and BIST_PASS, and on a fail BIST_FAIL0 to BIST_FAIL3
4     restart the lanes with a ``lane_sob`` on each, presented at edge 2,565 or later
====  =====================================================================================

A run takes 2,568 ``core_clk`` cycles from the edge that performs the START write to the first
STATUS read that returns the result, about 2.6 us. Every lane drops its traffic for the run,
whatever LANE_ENABLE, and the words in the lanes are lost. The counters keep their values. Bit
14k+m of BIST_FAIL is macro m of lane k, where macros 0 to 7 are the data SRAMs and 8 to 13 the
syndrome banks. The result survives a core reset and is cleared by the next START or a
control-port reset. The edges of a run are given in the Interface specification, section 4.4, and
the cases of a reset or a write during a run in its sections 5.2 and 5.3.

8 Scan and test modes
=====================

The block has two modes. In ``func`` ``scan_en`` and ``test_mode`` must be 0. In ``shift`` both
are held at 1 and both resets at 1. ``test_mode`` then holds the divider open and ``scan_en`` every
clock gate, so every flop shifts on ``core_clk`` at 100 MHz. Capture is not constrained as a mode
of its own.

Every flop is on one of 34 chains of at most 2,500 flops, except the four flops of the two reset
synchronizers, which need an asynchronous reset that no ASAP7 scan flop has. The chains are
assigned to the scan ports as the following table gives, with the lengths of the last netlists
traced.

====================  ===================  ===========================  ======================================
Ports                 Chains               Flops                        Length
====================  ===================  ===========================  ======================================
``scan_in[4k+3:4k]``  lane k, four chains  its own partition's flops    2,253 each
``scan_in[33:32]``    top, two chains      the top's own flops          1,718 and 1,717
====================  ===================  ===========================  ======================================

``scan_out`` is split the same way. The partition's chains hold 9,012 flops on its edited final
netlist, four of 2,253, traced and shifted by ``make scan-shift`` (runs/function-eco.rst,
section 5). The top's own chains hold 1,718 and 1,717 flops on the final netlist of
release 1.3, traced and shifted by ``make scan-shift`` (runs/release-1.3.rst).

9 Hand-off views
================

The views that the Makefile builds for integration are listed in the following table.
``make top-views`` writes the block's views into ``build/rectorite_fec/handoff``. No run record
shows it run yet (runs/rectorite_fec-route.rst, section 5).

==================  ====================================================================================
View                Contents
==================  ====================================================================================
GDS                 block layout with the partition's layout in every instance, ``rectorite_fec.gds``
LEF                 abstract of the block, ``rectorite_fec.lef``
Liberty             timing model of each corner, ``rectorite_fec_slow.lib``, ``_typical.lib``, ``_fast.lib``
netlist             final Verilog netlist, ``rectorite_fec.v``
SPEF                the flow's extracted parasitics of the final layout, ``rectorite_fec.spef``
SDC                 constraints of each mode, ``rectorite_fec.func.sdc`` and ``rectorite_fec.shift.sdc``
bump map            position and rail of every bump, ``rectorite_fec.bumps`` (section 3.1)
grid definition     power straps of each layer, ``rectorite_fec.grid`` (section 3.2)
==================  ====================================================================================

Each timing model is written in a session of its own corner in the ``func`` mode, and the slow
session also writes the abstract and the ``func`` constraints. The partition's own views are those
of section 4.

10 Estimates and open figures
=============================

The kit's macros are abstract models, and several figures rest on them. Such figures are estimates,
as the following table gives.

==========================================  ==========================================================
Figure                                      Basis
==========================================  ==========================================================
macro power in the drop analysis            1.5 mW for each 256 x 64 and 1.0 mW for each 64 x 64
                                            macro, 18 mW a partition (Specification, section 11,
                                            and ``signoff/fec_lane.limits.toml``)
flow's drop estimate of the top             50 mW a partition, 18 mW of macros and 32 mW of cells
                                            (``flow/rectorite_fec/setup.tcl``)
macro timing                                the kit's macro Liberty exists at 0.7 V and 25 C only and
                                            is used at every corner with a 10% derate (Specification,
                                            section 12.4)
partition power, 89.1 mW at TT              workload activity, 73.8 mW of it in the macros' Liberty
                                            (runs/release-1.3.rst)
top power, 731.5 mW at TT                   the partitions' own power, 712.9 mW of the total
                                            (runs/release-1.3.rst)
partition static drop (section 3.3)         the macro power above (runs/fec_lane-route.rst, section 7)
==========================================  ==========================================================

Both levels are signed off in release 1.3 (runs/release-1.3.rst): timing at every corner in both
modes, clock latency and skew at the ports, power, static drop, DRC and LVS. The top's own scan
chains (two of 1,718 and 1,717 flops), the gate-level BIST of all 112 macros on the final netlists,
the idle-power ratio (11.20%) and the flat timing across the levels (hold at SS +3.0 ps at the
top, setup at SS +7.3 ps inside the partitions) pass.
