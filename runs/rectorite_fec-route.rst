============================================
rectorite_fec: clock tree, routing and views
============================================

1 Run
=====

The top was rebuilt from synthesis on views cut from the routed partition
(``build/fec_lane/6_final.odb`` and ``6_final.spef``), one corner a session, with the partition's
clock propagated so that its models carry its insertion delay. The partition's mean clock arrival
at its registers is 307.4 ps at SS, 231.3 ps at TT and 188.5 ps at FF. Every repair and timing
figure of the top comes from a session of one corner, because with both corners loaded OpenSTA
takes the source latency of the generated clocks axi_clk and ctl_clk from the slow corner at the
fast one. Four threads.

.. code-block:: text

   make top-lane-views top-final

The detailed route was started by its script with the environment of flow/rectorite_fec.mk
after route.tcl was split into grt.tcl and route.tcl, so that the global route was not made again;
the next ``make top-final`` therefore makes the global route once more.

2 Clock tree
============

The tree builder's own handling of macros and clock gates did not serve. With insertion delays on,
it put the 51 clock gates on a tree of their own and padded it with chains of up to 32 buffers
(the divider's gate at 1,074 ps), and the partitions' placed models carried a clock-tree path of
6.4 ns. With them off, registers behind small gates came up to 315 ps ahead of those behind large
ones. The flow now builds the register tree with the partitions' clock pins taken off, and then
balances by measurement:

* each group of registers behind one gate, and each cluster of ungated registers, is delayed to
  the latest group of its clock by buffers in front of its gate or cluster (573 buffers);
* the clock port feeds three branches, the register tree, a trunk to the partitions' pins, and the
  divider's gate, and the early branch gets a chain, until each partition's pin arrival plus its
  insertion delay matches the top registers on its paths and the axi_clk registers match the
  core_clk registers (140 buffers);
* ctl_clk leaves the axi_clk tree where its port arrival matches the axi_clk registers.

A first placement left 181 lane input registers at the south edge, 150 um from their gates, which
gave 300 ps of slew and 420 ps of skew. Placement now moves every cell left in a channel into the
spine before legalisation.

The following table gives the tree of the final run at each step.

=============================================  ===================  ===================
Figure                                         4_1_cts (SS)         4_cts (FF)
=============================================  ===================  ===================
register clock latency                         944.7 to 1,057.5 ps  572.8 to 650.2 ps
spread                                         112.8 ps             77.4 ps
partitions against their neighbours, worst     -17.5 ps             -27.6 ps
axi_clk against core_clk registers             -1.0 ps
ctl_clk port against axi_clk registers         -8.3 ps
clock-pin slew, worst                          136.6 ps             131.5 ps
setup WNS / TNS                                -115.0 / -1,294 ps
hold WNS                                       +6.1 ps              +6.9 ps
cells / area                                   19,896 / 2,995 um2   21,874 / 3,139 um2
=============================================  ===================  ===================

3 Routing
=========

The following table gives the global route (``make top-grt``) and the placement before it.

=================================  ==================  ==================  ==================
Figure                             3_place             5_1_1_grt (SS)      5_1_grt (FF)
=================================  ==================  ==================  ==================
route usage / overflow             11.43% / 0          11.98% / 0          12.01% / 0
setup WNS / TNS                    +12.1 / 0 ps        -206.2 / -4,088 ps
lane inputs / fabric outputs       +133.8 / +20.2 ps   -125.3 / -206.2 ps
axi_clk / ctl_clk setup WNS        +119.7 / +764.3 ps  +51.6 / +701.4 ps
hold WNS                           -2.7 ps (FF, ideal) +8.4 ps (SS)        +3.8 ps (FF)
cells / area                       16,063 / 2,570 um2  23,183 / 3,558 um2  23,765 / 3,600 um2
IR drop VDD / VSS (flow estimate)  0.44% / 0.50%
=================================  ==================  ==================  ==================

Repair on the global route's parasitics found 679 slew violations and inserted 1,337 buffers.
The worst paths end in single wires of about 430 ps across a partition, over which no buffer can
stand (``lane_data[445]`` to ``g_lane[6].u_input.in_data[61]``, ``fab_valid``).

4 Detailed route and final views
================================

Fill (decaps and fillers of all three flavours, taps kept) goes in before the detailed route. A
first run, started by a script of its own with four threads, ended with its shell after the first
pass (6,771 violations in 29 minutes). The route was started again from ``5_1_grt.odb`` with the
same scripts at twelve threads (``FLOW_THREADS=12``; the make rules use four), followed by
finish.tcl, flow/stream.py and views.tcl at each corner:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 6771.     0th pass
   [INFO DRT-0199]   Number of violations = 827.      1st
   [INFO DRT-0199]   Number of violations = 0.        last
   wrote build/rectorite_fec/6_final.gds: 200 cells

The following table gives the final database's figures from the flow's one-corner sessions on its
RCX parasitics.

=======================================  ==========================  ==========================
Figure                                   SS                          FF
=======================================  ==========================  ==========================
setup WNS / TNS, core_clk                -77.5 / -5,092 ps (210)
setup WNS, axi_clk / ctl_clk             +79.0 / +731.2 ps
setup WNS, lane inputs / fabric outputs  -74.3 / -30.6 ps
hold WNS / TNS                           -68.6 / -1,241 ps (135)     -26.8 / -1,246 ps (159)
register clock latency                   797.6 to 1,011.4 ps         520.1 to 633.5 ps
partition pins against their top paths  +100.6 ps                   +42.3 ps
clock-pin slew, worst                    114.1 ps                    108.5 ps
=======================================  ==========================  ==========================

The top's own logic holds 23,765 cells (3,600.5 um2) on a 810.432 x 325.080 um die; router markers 0.
The clock balance set on placement parasitics drifts after routing: the partitions' pins now come
100.6 ps late at SS against the top registers on their paths, which causes most of the hold misses
at SS.

5 Not done
==========

No ECO stage exists for the top yet (``flow/rectorite_fec/eco.tcl`` is not written), and the hand-off
views target (``make top-views``) has not run. The sign-off run of section 6 is the first of the top.

6 First sign-off run
====================

The top's first full sign-off run was made on the final database and GDS of section 4, with the
partition's first-pass views, the [[allow]] entries for 28 unread inputs and 26 constant outputs
(each with the interface's section as its reason) and the two reset synchronizers under
[[crossing]]:

.. code-block:: text

   signoff run signoff/rectorite_fec.toml -j 8 --record --out build/signoff/rectorite_fec

It ended ``SIGNOFF FAIL rectorite_fec (not signed off): 25 passed; failed: gatesim; open: slack,
clocks, electrical, levels`` after 46 minutes, and wrote the top's row of runs/signoff.csv. Lock,
size, placement, structure, design, equivalence, parasitics, corners, crossings, rtl, grid, macros,
bench, power, exceptions, constrained, sdc, coverage, routing, lvs, ir, mutants and drc passed. The
deck ran on 542 of the die's 2,706 windows, and its 694,096 markers lie in the 18 rules that stock
blocks break too. The open items:

.. code-block:: text

   OPEN  slack        setup/func/SS -0.077466 ns, u_lane0/out_sob to g_column[0].u_merge.g_entry[1].u_gate.u_icg/ENA; 205 of 7511 endpoints miss
                      output_setup/func/SS -0.03061 ns, u_fabric.fab_valid$_DFF_P_/QN to fab_valid; 5 of 562 endpoints miss
                      hold/func/SS -0.068608 ns, scan_in[17] to u_lane4/scan_in[1]; 135 of 7511 endpoints miss
                      hold/func/TT -0.035763 ns, lane_valid[4] to g_lane[4].u_input.in_valid$_SDFF_PN0_/D; 124 endpoints miss
                      hold/func/FF -0.026802 ns, lane_valid[4] to g_lane[4].u_input.in_valid$_SDFF_PN0_/D; 159 endpoints miss
   OPEN  clocks       port_skew/func/SS/core_clk 0.09248 ns (at most 0.05); TT 0.070727; FF 0.056541
                      slew/func/TT 109.85 ps (at most 60), u_fabric.g_slot[3].slot_valid$_SDFF_PN0_/CLK; 1 of 3429 pins over
   OPEN  electrical   slew/func/SS: 199 pins over; worst g_lane[0].u_input.in_data[34]$_DFF_P_/D 0.9921 ns (at most 0.32)
   OPEN  levels       fec_lane: build/signoff/fec_lane/report.json says FAIL, but changed since: rtl/lane/...
   FAIL  gatesim      fails from seed1, seed2, seed3, ones: syndrome_engine.sv:218: Assertion failed in
                      rectorite_fec_tb.dut.u_u_lane0.u_syndrome_engine: held set not empty at its load

Shift mode gives the same hold figures as func. Other figures of the run: 12,637 cells of the top's
own (buffers and ties aside; 13,947 at synthesis), 3,606 um2 of cell area, a die of 263,455 um2,
523,610 um of signal wire, 736.3 mW at TT over the workload with each partition at its own 89.36 mW,
and a static drop of 0.743% on VDD and 0.573% on VSS against the top's 1.9%.

The gate-level failure comes from the RTL, not the netlists. The top's check runs the partition's
RTL inside the top's netlist, and the partition's assertions fired at the first clock edge from
every random start, before any reset. With the assertions held from the first reset (runs/index.rst,
changes after the freeze), the check is run again alone in section 7.

The gate-level scan shift (34 chains, 2,316 shift cycles) and the reset-state run both passed on
``build/rectorite_fec/6_final.v`` with the partition's final netlist (``make scan-shift-top
four-state-top``).

7 Causes of the open items
==========================

The paths of the first run were read on the final database with sign-off's SS parasitics, and a
plain global route of a copy of ``4_cts.odb`` was made to see where the wires go.

7.1 Lane input and fabric wires
-------------------------------

The long wires between the edge pins and the spine registers do not cross the partitions on M7.
They run sideways on M2 in the edge channel, up a 10 um channel between two partitions on M3, and
sideways again on M4 in the spine: 250 to 300 um of resistive wire where no repeater can stand. Only
2 of the 528 nets that reach the lane input registers carry more than 50 um of M7, and none of the
477 fabric nets. M7 demand in the global route was 1,411 of 749,277 (0.19%).

==================================  ========  ===========================================
Sink pin                            Slew      Routed length by layer (um)
==================================  ========  ===========================================
g_lane[0].u_input.in_data[34]/D     992 ps    M2 75.7, M3 151.8, M4 53.7
g_lane[1].u_input.in_data[13]/D     860 ps    M2 53.9, M3 153.1, M4 62.6
g_lane[4].u_input.in_data[56]/D     813 ps    M2 10.6, M3 154.6, M4 168.0
g_lane[2].u_input.in_data[53]/D     762 ps    M2 149.4, M3 145.0
==================================  ========  ===========================================

A stronger driver does not help (nets driven by BUFx16f reach 640 to 810 ps). The plain global
route of ``4_cts.odb`` already puts 123 of the 528 lane register pins over 320 ps (worst 1,163 ps),
so the detour is made by the global router. The lane_data[34] setup path spends 326 ps in this one
wire, and the fab_valid output path is of the same kind.

7.2 Clock arrival at the partitions and port registers
------------------------------------------------------

Each partition's clock branch was balanced once, on placement parasitics, at the clock tree stage.
After global routing the partitions came up to 48 ps early at FF, so hold repair buffered the paths
from them, and at the final layout they are 71 to 101 ps late at SS. 199 of the 210 failing setup
paths carry hold buffers (69 ps on the worst one). The late partitions also raise the hold need at
their scan and lane inputs (scan_in[17] to u_lane4: the model's 257.6 ps of hold at the pin). Hold
after routing was repaired at FF only, so the SS hold misses between top registers, whose clock
spread grew from 113 to 214 ps between the clock tree and the final layout, were never seen by the
repair.

The port registers were balanced as groups to the latest group, not to the clock's mean, and the
flow's own figure showed the offset at every stage (79.5, 82.9 and 92.5 ps at SS). The outliers are
the ungated ``in_valid`` and ``locked`` registers behind 13-stage delay chains and the lane input
registers of the far columns. The clock-pin slew of 109.9 ps at TT is one register,
``u_fabric.g_slot[3].slot_valid``, placed 135 um from the leaf buffer that drives it, whose 13 other
sinks lie within 12 um of the buffer.

7.3 Threshold-voltage ECO on the first-pass top
-----------------------------------------------

The ECO stage (``flow/rectorite_fec/eco.tcl``) was run on a copy of the first-pass routed database
(``build/topeco_dev``, three threads). The slow session mended setup and SS hold, and the fast
session hold on the cells that the slow one had not listed as near the setup margin:

==========================  ===========  ===========
Figure (flow RCX)           Before       After
==========================  ===========  ===========
Setup WNS at SS             -87.9 ps     -82.0 ps
Setup TNS at SS             -6,211 ps    -407 ps
Setup endpoints under 0     239          37
Hold WNS at SS              -57.2 ps     -42.0 ps
Hold WNS at FF              -21.9 ps     -10.3 ps
Hold endpoints under 0, FF  153          95
Swaps                                    370 slow, 188 fast
==========================  ===========  ===========

The swaps take most of the small misses but cannot cross a 300 um wire or a partition clocked
80 ps late, so the fixes of 7.1 and 7.2 belong to the flow.

7.4 Gate-level simulation with the assertion guard
--------------------------------------------------

With the assertions held from the first reset (commits 92522ca and 0beddb8), the gate-level check
alone on the same netlists passed every run:

.. code-block:: text

   signoff run signoff/rectorite_fec.toml --only gatesim -j 4 --out build/so/top_gatesim2
   PASS  gatesim      24 of 24 items passed, 164 s

8 Flow changes for the second pass
==================================

The causes of section 7 led to these changes in the clock tree and global-route stages
(commit 93d9dbc):

- Global routes take ``-resistance_aware -critical_nets_percentage 20``, which puts the worst
  fifth of the nets on layers by resistance. Withholding 90% or 100% of the M3 and M5 tracks in
  the channels was tried first. The router kept the lane wires on M3 up the channels (worst
  1,162 ps), and repair on such a route stopped in the incremental router (``GRT-0183 ... heap
  underflow during 3D maze routing``), so it was dropped.
- A register clock pin more than the 40 um cluster diameter from its driver gets a BUFx4 beside
  it (66 of them on the trial).
- A balance step (``5_1_0_grt``) on the first global route centres each partition's slow and fast
  error on zero with delay stages in front of its pin buffer, and trims every port register to
  within 20 ps of its clock's mean. The trunk nets are then held from repair.
- Hold is repaired after global route at FF (``5_1_2_grt``) and then at SS (``5_1_grt``) without
  giving up setup. The SS session stays last, since each full route picks its critical nets at
  its own session's corner and detailed routing follows the last one.

A trial from the first pass's placement gave the following figures at global route (flow
estimates, SS unless noted):

=============================================  ==================  ==================
Figure                                         First pass          Trial
=============================================  ==================  ==================
Overflow, usage                                0, 11.98%           0, 11.97%
Setup WNS / TNS (5_1_grt)                      -231.6 / -2,404 ps  -46.4 / -201 ps
Lane inputs / fabric outputs, setup WNS        -125.3 / -206.2 ps  -14.4 / -2.9 ps
Pins over 320 ps                               133                 66
Lane input D pins over 320 ps, worst           46, 791 ps          4, 558 ps
Hold WNS at FF / SS                            +3.8 ps / not run   +9.3 / -1.0 ps
Hold cells added after global route            582                 63
Partitions from their neighbours, worst        +55.4 / -48.3 ps    +26.2 ps (SS)
Port registers from the clock's mean           82.9 ps             33.6 ps
Worst clock-pin slew, SS / FF                  205.7 / 200.0 ps    41.8 / 28.9 ps
=============================================  ==================  ==================

Most lane and fabric wires still run on M2 and M3 in the channels, since the option moves only
the critical fifth. The worst path at global route is now ``u_bist.start_request`` to the
``bist_start`` pins of ``u_lane3`` and ``u_lane7`` (depth 11), which none of the changes touch.
The ECO stage of section 7.3 follows detailed routing, after an extraction session of its own
(a database saved after extraction loses the router's patches, see fec_lane-route.rst section 7).

The same stages on the second pass's own placement (``build/topdev2``, six threads, with the
partition views of the second pass before its clock-tree rebuild) ended global route at 0
overflow, 12.30% usage, setup WNS -96.6 ps and TNS -5,763 ps (191 endpoints), hold WNS -17.1 ps at
SS, port registers within 47.0 ps of the mean and a worst clock-pin slew of 44.0 ps. 136 of the
failing endpoints start at ``u_reset.core_reset_n``, whose synchronous reset reaches the 512
fabric registers along the north edge through 13 levels:

.. code-block:: text

   slack_ps  depth startpoint                    endpoint
   -96.6     13    u_reset.core_reset_n$_DFF_P_  u_fabric.fab_data[505]$_SDFF_PN0_/D
   -88.7     13    u_reset.core_reset_n$_DFF_P_  u_fabric.g_slot[3].slot_upper$_SDFF_PN0_/D

The lane resets are already one register a partition, placed at its pin (``reset_control.sv``);
the fabric slots need the same, an RTL change with this report as its reason. The top was
therefore not routed again in this pass.

The chain itself (``make top-grt``, twelve threads, commit 185aba4 and the two guards of the
forwarded-clock search that follow it) was then started on the signed-off partition's views. The
clock tree stage buffered 73 far sinks and ended at a hold WNS of +6.1 ps at FF, a worst clock-pin
slew of 20.8 ps at FF and port registers within 38.3 ps of the mean at FF. The balance step
settled in two rounds with 5 stages (partitions within -15.4 ps at SS and -13.4 ps at FF of their
neighbours, port registers within 44.8 ps at SS, overflow 0). The repair step stopped in the
router's incremental 3D maze routing during ``repair_design``:

.. code-block:: text

   [ERROR GRT-0183] Net net12910: heap underflow during 3D maze routing.

The same step had passed on the trial of the second pass's placement, and the first occurrences
came with the channel adjustment. It is a failure of the installed router's maze routing, which
later OpenROAD versions recover from; the repair step needs a way round it (for example repair on
a route made without the resistance-aware options, then the final route with them) before the top
can be routed again. The stage scripts are committed as they ran.

One way round was tried on a copy of the balance step's database (``build/topdev3``, twelve
threads): repair on placement parasitics, then legalisation without the incremental router and
the full resistance-aware route. It ran through (0 overflow, 12.03% usage) and ended the step at
setup WNS -73.1 ps and TNS -7,111 ps (302 endpoints) at SS, with the lane inputs at -73.1 ps and the
fabric outputs at -41.0 ps, and hold at -9.6 ps at SS. Placement parasitics see the crossing wires
as straight, so repair leaves the detoured ones short of buffers. This variant is not in the flow.


9 Third pass: RTL copies, partitions open to the global router
==============================================================

9.1 Changes
-----------

The third pass rests on the partition's signed-off second pass (its RTL is unchanged, and its
synthesis again gives 49,195 cells). The top's RTL changed as runs/index.rst gives: one registered
reset per fabric slot, one BIST start copy per partition column, no lane word passed on while the
top's BIST flag is set, and BIST starts ignored until the control domain's reset has acted. The
top's floorplan stage counts the register copies and stops when synthesis has merged one (it stops
on the netlist of commit 885dd56, found 3 of 4).

9.2 Why the lane and fabric wires went round
--------------------------------------------

The capacity that the global router reads over a partition was zero on every layer, M7 included,
on a copy of the balance step's database (``build/topdev4``). It stayed zero with the top's M7
straps deleted, with the M7 layer adjustment at 0 and with every obstruction of the partition's
abstract deleted, and opened on M7 only when the master's type was changed from a block to a core
cell. The router thus takes a hardened block as blocked on every routing layer of the top (M2 to
M7), whatever its obstructions; the abstract obstructs M1 to M6 and has its supply pins on M6. The
first rip-up
round of a plain global route reported 10,000 overflow markers, all of them vertical edges inside
partitions with ``capacity:0 usage:1``.

Every full global route, and antenna repair after detailed routing, now runs with the fec_lane
master as a core cell (``with_open_partitions`` in ``flow/rectorite_fec/clocks.tcl``). The
partition's obstructions then still close M2 to M6 over it, and M7 opens. The type is set back to
a block before anything else runs, because the placer, the tap and row commands and the power
grid find the partitions by it. Routed hold sessions route the design whole before their repair,
since the router builds its grid once a session.

The following table compares a plain global route of the same placement (second pass, before
repair, SS) with the partitions closed and open.

==============================================  ======================  ======================
Figure                                          Partitions closed       Partitions open
==============================================  ======================  ======================
Lane ports (528) crossing mostly on M7          4                       336
Fabric chains (515) crossing mostly on M7       4                       427
Lane chains by layer, M2 / M3 / M7 (um)         38,079 / 57,336 / 2,893 14,276 / 31,988 / 49,869
Fabric chains by layer, M2 / M3 / M7 (um)       49,740 / 56,082 / 1,946 13,054 / 15,193 / 63,319
Worst slew at a lane input register's D pin     1,165.7 ps              299.3 ps
Lane input / fabric output setup WNS            -226.0 / -213.3 ps      +63.3 / +33.8 ps
Total wire, global route run time               567,135 um, 3:03        444,414 um, 0:27
==============================================  ======================  ======================

About 40% of the lane bits still cross partly in a channel. Placement's repair puts long-wire
repeaters halfway along the crossing wires, over a partition, and legalisation moves them into
the nearest channel, which pulls the wire with them (about 180 on the lane wires and 113 on the
fabric wires after the tree). Moving those repeaters to the spine or the edge strip at their own
x is the next change to placement; it was not made in this pass.

9.3 The router's stop in repair
-------------------------------

``repair_design`` at global route had stopped with ``GRT-0183 heap underflow during 3D maze
routing`` at twelve threads (section 8). Three ways round were tried on the database of that
failure at four threads, where the step stalled at its first iteration instead.

=====================================================================  ==================================
Attempt                                                                Outcome
=====================================================================  ==================================
Non-default rules taken off the 172 clock nets before repair           stalled at iteration 0, stopped
                                                                       after 6 minutes
Repair on a plain global route, without the resistance-aware options   stalled at iteration 0, stopped
                                                                       after 9 minutes
Partitions open to the router (9.2)                                    repair done in about a minute,
                                                                       0 overflow
=====================================================================  ==================================

The maze router failed on the closed grid, where the crossing nets had no path but the channels.
With the partitions open the repair keeps all its work.

9.4 Figures by stage
--------------------

The chain ran in a worktree of commit d140897 at twelve threads (``make top-cts``, then ``make
top-gds``; build folder /var/cache/rectorite-fec/toprun_build). The tree stage was not run again
for commit d140897, whose changes to ``clocks.tcl`` and ``hold.tcl`` touch only the routed
sessions: its hash was rewritten by hand and the stage's databases kept. The following table gives
the flow's own figures (SS for setup, the named corner for hold; clock and port-register figures
from the stage's own corner).

============  ================  ===============  ===========  ==============  ============  =========
Stage         Setup WNS / TNS   Hold WNS         Clock slew   Port registers  Partitions    Cell area
              (ps)              (ps)             (ps)         from mean (ps)  (ps)          (um2)
============  ================  ===============  ===========  ==============  ============  =========
3_place       +5.8 / 0          -4.5 FF (ideal)                                             2,552.5
4_1_cts       -32.0 / -167.2    +4.6 SS          54.8 SS      93.3 SS         18.8 SS       2,993.8
4_cts                           +6.9 FF          45.5 FF      44.8 FF         -21.1 FF      3,134.7
5_1_0_grt                                                     68.0 / 41.0     -18.7 / -15.1
5_1_1_grt     -65.2 / -4,388.5  -62.0 SS         58.9 SS      68.4 SS         -18.6 SS      3,167.3
5_1_2_grt                       +9.9 FF          32.4 FF      41.4 FF         -13.5 FF      3,192.9
5_1_grt       -65.5 / -4,478.0  +11.2 SS         59.2 SS      68.4 SS         -18.7 SS      3,192.9
5_route       -39.3 / -1,324.1  -7.3 SS
5_2_eco       +2.9 / 0          -7.3 SS, -15.8 FF
6_final       +2.9 / 0          -7.3 SS,         56.4 SS,     61.8 SS,        28.3 SS,      3,192.9
                                -11.8 TT,        39.2 TT,     47.4 TT,        14.3 TT,
                                -15.8 FF         30.7 FF      37.2 FF         19.2 FF
============  ================  ===============  ===========  ==============  ============  =========

Global-route overflow was 0 at every stage (usage 6.8 to 6.9%, against 12.0% in the first pass),
and detailed routing ended with 0 markers in 53 minutes (1 hour 51 minutes in the first pass). The
ECO swapped 39 cells at SS (setup -39.3 to +2.9 ps, 81 to 0 endpoints) and 107 at FF (hold
endpoints 92 to 68).

The global-route figures are pessimistic by about 45 ps on the column merge paths: a full route
made after an incremental one in the same session loses wire delay that the repair's own route did
not have (``u_lane2/out_sob`` to ``g_column[2].u_merge.g_entry[1].stored[115]``: +41.3 ps on the
route that the repair saw, -65.5 ps on the route redone for the figures). The 68 ps of the port
registers at SS is one register, ``u_reset.core_running[2]``, which the balance step never trims,
since it takes the port registers once, before its first round, and ``core_running[1]`` stands for
both. Trials on a copy (``build/topdev5``) that take the figures on the repair's own route, repair
hold at SS without giving up setup, and find the port registers again in every round ended global
route at -20.1 ps (8 endpoints) with the port registers at 19.6 ps; they are for the next pass.

9.5 Crossing nets at the final layout
-------------------------------------

The following table gives the routed length by layer of every net from a lane port to its input
register and from a fabric register to its port, repeaters included, read from the final DEF.

==============  ======  ================  ======  ======  ======  =====  =====  ======
Nets            Chains  Mostly on M7      M2      M3      M4      M5     M6     M7
==============  ======  ================  ======  ======  ======  =====  =====  ======
Lane inputs     528     301               17,638  37,478  10,052  2,002  2,605  44,809
Fabric outputs  513     417               13,733  16,698  599     860    1,620  61,116
==============  ======  ================  ======  ======  ======  =====  =====  ======

Lengths are in um. The lane wires that are not mostly on M7 run through a channel beside a
repeater that legalisation moved there (section 9.2).

9.6 Sign-off run
----------------

``signoff run signoff/rectorite_fec.toml -j 6 --record`` on the third pass's database (commit
3cbaa35, 14:07 to 15:14) ended as follows.

.. code-block:: text

   OPEN  slack        30 of 36 items passed
         fail hold/func/SS: -0.007284 ns (at least 0), lane_data[363] to g_lane[5].u_input.in_data[43]$_DFF_P_/D; 11 of 7531 endpoints miss
         fail hold/func/FF: -0.015798 ns (at least 0), lane_data[363] to g_lane[5].u_input.in_data[43]$_DFF_P_/D; 68 of 7531 endpoints miss
   OPEN  electrical   7 of 13 items passed
         fail slew/func/SS: 172 pins over; worst wire3777/A 0.4163 ns (at most 0.32), _12239_/B 0.416 ns (at most 0.32)
   FAIL  mutants      1 of 2 items passed
         fail control: 65 % (at least 70), 13 of 20 caught (1 others proved equivalent)
   PASS  drc          3 of 3 items passed
         note: the deck ran on 542 of the die's 2706 windows; --seed draws others
   SIGNOFF FAIL rectorite_fec (not signed off): 24 passed; failed: mutants, gatesim, clocks; open: slack, electrical, levels

Setup is met at every corner (+2.9 ps at SS, +124.0 ps at TT, +180.4 ps at FF), and the clock
check's items all pass (clock-pin slew 39.2 ps at TT, port skew 61.8 ps). gatesim passed all 24
runs and clocks all 16 items; both failed only on their pending rows, which were still listed.
levels was open because the partition's rerun on the new bench was in progress and its folder
still held the failed run of that morning; ``signoff run signoff/rectorite_fec.toml --only levels
--out build/so/top_levels`` after the partition's run passed failed only on its pending row.
Power is 731.1 mW at TT, drop 0.65% VDD and 0.71% VSS.

The hold misses are the lane inputs that detailed routing moved by about 25 ps from the global
route's figure, and the slew misses are the repeaters that legalisation moved into the channels
(section 9.2) and hold buffers that drive a crossing alone. Both, the figures of the global route
(section 9.4) and the partition's timing model (lib-check in signoff/pending) are the work of the
next pass. The control mutants that survive sit in single lanes' schedulers and flip queues.

9.7 Trial for the next pass
---------------------------

The global-route and hold sessions were changed after the run of 9.6 and tried from the third
pass's tree (``build/topdev6``, a worktree of 8db13e5 with the changes, eight threads, through
detailed routing, the ECO and the final views):

- the figures of the repair step are taken on the route that its repairs saw, and a full route is
  made only as the first route of a session (section 9.4);
- the repair step repairs hold at SS without giving up setup, and slew to 20% under the limit
  before and after the hold buffers;
- the balance step finds the port registers again in every round and counts 25 ps a delay stage;
- the routed FF hold session repairs the lane data inputs against a minimum input delay lowered
  by 25 ps, since detailed routing took up to 27 ps of their hold.

The following table compares the flow's own figures of the trial with the third pass (ps).

==========================================  ======================  ======================
Figure                                      Third pass              Trial
==========================================  ======================  ======================
5_1_1_grt setup WNS / TNS at SS             -65.2 / -4,388.5        +0.8 / 0
5_1_grt setup WNS / TNS at SS               -65.5 / -4,478.0        -40.3 / -153.8
Routed setup WNS / TNS at SS, before ECO    -39.3 / -1,324.1        -21.2 / -70.1
Final setup WNS at SS                       +2.9                    +4.4
Final hold WNS SS / TT / FF                 -7.3 / -11.8 / -15.8    -1.0 / -3.5 / -8.7
Final hold endpoints SS / TT / FF           11 / 25 / 68            2 / 3 / 8
Port registers from the mean, SS / FF       61.8 / 37.2             20.4 / -16.1
Clock-pin slew at TT                        39.2                    38.6
Router markers                              0                       0
==========================================  ======================  ======================

``signoff run signoff/rectorite_fec.toml --only slack,electrical,clocks -j 4 --out
build/so/topdev6`` on the trial's final layout printed:

.. code-block:: text

   OPEN  electrical   9 of 13 items passed
         fail slew/func/SS: 20 pins over; worst wire3864/A 0.4227 ns (at most 0.32), wire6631/A 0.3954 ns (at most 0.32)
         fail slew/func/TT: 3 pins over; worst wire3864/A 0.3484 ns (at most 0.32), wire3863/A 0.3263 ns (at most 0.32)
   OPEN  slack        30 of 36 items passed
         fail hold/func/SS: -0.001 ns (at least 0), lane_sob[3] to g_lane[3].u_input.in_sob$_DFF_P_/D; 2 of 7531 endpoints miss
         fail hold/func/TT: -0.003516 ns (at least 0), lane_valid[5] to g_lane[5].u_input.in_valid$_SDFF_PN0_/D; 3 of 7531 endpoints miss
         fail hold/func/FF: -0.0087 ns (at least 0), lane_valid[5] to g_lane[5].u_input.in_valid$_SDFF_PN0_/D; 8 of 7531 endpoints miss
   FAIL  clocks       16 of 17 items passed
         fail pending/*: nothing fails under the pending row rectorite_fec:clocks: remove the row

Setup is met at every corner (+4.4, +130.6 and +198.9 ps), and the clock check's items all pass
(port skew 20.6 ps). The lane_data hold misses are gone (worst +11.4 ps at FF), at a cost of 37 ps
of SS setup on the median of those paths (155 ps at worst), which the ECO recovered. The misses
left are the lane_valid and lane_sob inputs, which lost about 40 ps of FF hold between global route
and the final layout and which the lane_data margin did not cover. 18 of the 20 slew pins are BUFx2
hold buffers that the repair step added, each driving a crossing alone; they were under 256 ps at
global route. The next pass needs a margin on the in_valid, in_sob and word_index registers alone
(not the lock and clock-gate branches of lane_valid) and no BUFx2 on a crossing.

The changes are committed with this record, so ``make top-gds`` now builds the trial's flow and no
longer the database that 9.6 signed off.

10 Fourth pass
==============

10.1 Changes
------------

The fourth pass rests on the same partition database (second pass, commit af24fa5) and was built
from synthesis in a worktree of commit 9d35da2 at twelve threads (build folder
/var/cache/rectorite-fec/toprun_build). Its inputs differ from the trial of 9.7 as follows.

- RTL: the top passes no word to a partition while the lane's LANE_ENABLE bit is 0 (runs/index.rst,
  design review case 33).
- Partition views: written without the SDC's ``set_load`` as well as without
  ``set_driving_cell``. lib-check then passes at every corner (largest difference 3.58 ps at SS,
  threshold 5 ps; build/lib_check/lib_check.txt), against 22.4 ps on the third pass's views. The
  model still has no earliest clock-to-output. With the top's early derate of 0.95 on its arcs,
  the top reads ``bist_fail[9]`` at 467.1 ps at SS against an earliest arrival of 462.9 ps, so the
  top's hold on partition outputs is optimistic by up to 4.2 ps at SS and pessimistic at FF.
- Hold buffers are BUFx3 and larger in every hold repair of the top (``top_repair_hold``), since
  18 of the trial's 20 slew misses were BUFx2 hold buffers driving a crossing alone.
- The routed fast hold session gives ``lane_valid`` and ``lane_sob`` the 25 ps margin of
  ``lane_data`` towards the port registers (80 endpoints: ``in_valid``, ``in_sob``,
  ``word_index``). The lock registers and the port clock gates' enables (16 endpoints) are held out
  of that repair by a hold-only false path that exists only during the repair and is removed
  before the figures; they are repaired at the normal margin in every other session.
- The ECO's slow session gives the drivers of pins over the slew limit faster variants, kept only
  where hold keeps its margin (on the trial's routed database, 21 pins over at SS became 3).

10.2 Figures by stage
---------------------

The following table gives the flow's own figures (SS for setup, the named corner for hold; clock
and port-register figures from the stage's own corner; ps and um2).

============  ================  ===============  ===========  ==============  ============  =========
Stage         Setup WNS / TNS   Hold WNS         Clock slew   Port registers  Partitions    Cell area
============  ================  ===============  ===========  ==============  ============  =========
3_place       +17.6 / 0         -14.9 FF (ideal)                                            2,494.2
4_1_cts       -33.3 / -138.6    +7.2 SS          46.4 SS      40.1 SS         -10.7 SS      2,957.6
4_cts                           +7.0 FF          25.3 FF      31.0 FF         -24.5 FF      3,130.0
5_1_0_grt                                                     -19.9 / 14.3
5_1_1_grt     +0.3 / 0          +10.1 SS         52.1 SS      -19.6 SS        +20.9 SS      3,212.7
5_1_2_grt                       +10.2 FF         28.2 FF      13.9 FF         +15.9 FF      3,312.1
5_1_grt       -25.4 / -300.9    +10.1 SS         52.2 SS      -19.5 SS        +21.3 SS      3,312.1
5_2_1_eco     -33.9 / -313.9    -2.9 SS
  (before)
5_2_1_eco     +7.3 / 0          +4.3 SS
5_2_2_eco                       -12.4 FF before,
                                -5.3 FF after
6_final       -3.5 / -5.6       +6.1 SS,         47.1 SS,     28.4 SS,        39.1 SS,      3,312.1
(no buffers)                    +4.8 TT,         33.0 TT,     21.8 TT,        39.6 TT,
                                -5.3 FF          26.1 FF      17.9 FF         41.6 FF
============  ================  ===============  ===========  ==============  ============  =========

Global-route overflow was 0 at every stage (usage 6.8%), and detailed routing ended with 0
markers. The routed fast hold session added 974 hold buffers. The ECO's slow session swapped 33
cells for setup and hold and 9 on 6 slew drivers (1 pin left over at SS), and its fast session 99
(hold endpoints at FF 56 to 15).

``signoff run signoff/rectorite_fec.toml --only slack,electrical,clocks -j 4 --out
build/so/p4_timing`` on this layout printed:

.. code-block:: text

   OPEN  slack        33 of 36 items passed
         fail setup/func/SS: -0.003501 ns (at least 0), lane_data[464] to g_lane[7].u_input.in_data[16]$_DFF_P_/D; 2 of 7531 endpoints miss
         fail hold/func/FF: -0.005253 ns (at least 0), g_lane[7].u_input.in_data[48]$_DFF_P_/QN to u_lane7/in_data[48]; 15 of 7531 endpoints miss
   OPEN  electrical   11 of 13 items passed
         fail slew/func/SS: 1 pins over; worst place5470/A 0.3321 ns (at most 0.32)
   PASS  clocks       16 of 16 items passed

Against the third pass, the hold misses at SS and TT are gone, FF fell from 68 endpoints at -15.8
ps to 15 at -5.3 ps, and the slew misses from 172 pins to 1. The FF misses are all lane 7's input
registers into its partition's ``in_data`` pins: on the corrected fast view the partition's hold
time there is 151.9 ps, and lane 7's clock arrives 41.6 ps after its neighbours' at FF on the
final layout against 15.9 ps at global route. No swap can mend these paths, whose register and
inverter are already the slowest variant. The two setup misses are lane 7's ``lane_data`` inputs,
whose hold buffers from the 25 ps margin leave them 3.5 ps short at SS.

The following table gives the routed length by layer of every net from a lane port to its input
register and from a fabric register to its port, repeaters included, on this layout (um; read by
``report_wire_length -detailed_route`` along each buffer chain).

==============  ======  ================  ======  ======  =====  =====  =====  ======
Nets            Chains  Mostly on M7      M2      M3      M4     M5     M6     M7
==============  ======  ================  ======  ======  =====  =====  =====  ======
Lane inputs     528     336               15,409  32,812  8,874  1,633  2,653  49,660
Fabric outputs  518     417               14,162  17,518  1,021  832    1,425  60,354
==============  ======  ================  ======  ======  =====  =====  =====  ======

The repeaters that placement puts over the partitions still move into the channels when
legalised (section 9.2), so 192 lane chains cross partly on M2 and M3; their slews are within the
limit but one.

10.3 Hold buffers on the routed layout
--------------------------------------

A hold-buffer step was tried after the ECO stage for endpoints that no swap can mend: each hold
endpoint still under 4 ps at FF gets a BUFx2 beside its net's driver, only the new cells are
legalised (every other cell locked), fillers are cleared around them and placed again, the touched
nets are routed from an incremental global route, and detailed routing runs on the result. The
tries also kept the capture register of every path near the setup margin out of the hold
session's swaps: on this layout the hold session had swapped ``g_lane[7].u_input.in_data[16]``
from L to R, which raised its setup time from 23.5 to 35.0 ps and gave the -3.5 ps above. With
that change the hold session left 20 endpoints at -9.2 ps at FF, and the buffer step placed 42
buffers in three rounds (3 endpoints near the setup margin left at +3.9 ps).

Both tries stopped in detailed routing, so 6_final above is the layout of the chain without the
step. The chain's ECO stage was set back to that of commit 9d35da2, which made this layout, and the
step stands outside it in ``flow/rectorite_fec/eco_buffers.tcl`` (``make top-eco-buffers``, which
writes 5_2_3_eco.odb); the capture-register change is for the next pass.

=====================================================  ====================================================
Try                                                    Outcome
=====================================================  ====================================================
Buffers, wires of the touched nets destroyed           ``DRT-1231`` at ``g_column[1].u_merge.g_entry[0]``
(commit f7a4993)                                       ``.stored[85]$_DFF_P_/SI`` after about 35 minutes
As above, and the 434 nets of every cell within 2 um   ``DRT-1231`` at ``g_lane[4].u_statistics``
and one row of a new buffer routed again (016516f)     ``.u_corrected.count[5]$_SDFF_PP0_/D``, then at the
                                                       same scan pin, after about 45 minutes
=====================================================  ====================================================

The pins named are not on any net that the step touched. A first attempt at clearing all fillers
and placing them again was stopped after 30 minutes in the filler placer's name lookups, which is
why the step clears them locally. The ways left are to destroy every wire and route again on the
kept guides, or to give lane 7's partition inputs their margin before detailed routing: lane 7's
clock came 41.6 ps after its neighbours' at FF on the final layout against 15.9 ps at global route,
and the hold sessions of global route repaired the partition inputs to 10 ps only.

The ECO stage of the chain run again at commit ce53c76 (``make top-gds`` in the same worktree at
twelve threads) gave a 5_2_eco.odb identical byte for byte to this pass's, so make left the final
stage as it was.

10.4 Sign-off run
-----------------

``signoff run signoff/rectorite_fec.toml -j 6 --record`` on this layout (20:07 to 21:01, on the
RTL, bench and constraints of commit f7a4993) ended as follows.

.. code-block:: text

   OPEN  slack        33 of 36 items passed
   OPEN  electrical   11 of 13 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   FAIL  levels       0 of 1 items passed
         fail fec_lane: build/signoff/fec_lane/report.json says PASS, but changed since: rtl/top/lane_input.sv
   SIGNOFF FAIL rectorite_fec (not signed off): 27 passed; failed: levels; open: slack, electrical; not applicable: frozen, antenna, faults, record

The slack and electrical items are those of 10.2. Mutants caught 27 of 30 and 17 of 20, coverage
is 99.8% of lines and 99.7% of branches, gate-level simulation passed 24 of 24, and the clock check
gives a clock-pin slew of 33.0 ps at TT and a port skew of 28.4 ps. Drop is 0.65% on VDD and 0.60%
on VSS, power 731.6 mW at TT. levels failed because the partition's report was written before the
top's ``lane_input.sv`` changed, and the partition is judged through the top's bench. The
partition's full run on the same database and the bench of commit ce53c76 then gave ``SIGNOFF PASS
fec_lane: 28 passed`` with the figures of its earlier run (mutants 26 of 30 and 16 of 20), and
``signoff run signoff/rectorite_fec.toml --only levels --out build/so/top_levels_p4`` passed.

The scan shift of all 34 chains, the reset-state run and the BIST of all 112 macros pass on this
layout's netlists (``make scan-shift-top four-state-top bist-netlist``), and lib-check passes on
its partition views.
