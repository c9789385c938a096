==========================================
fec_lane: clock tree, routing and GDS
==========================================

1 Runs
======

Each stage starts from the saved database of the one before it (``make DESIGN=fec_lane cts``,
``grt``, ``route``, ``final``, ``gds``; eight threads). Timing is read at SS for setup and at FF and
SS for hold, with propagated clocks, 30 ps and 8 ps of uncertainty and 5% derates (10% on the
macros). The clock tree and repair stages use placement parasitics, the global-route stage its own
estimate, and the final stage RCX extraction. The placed database is that of commit bcb7ec0, whose
flow SDC no longer times ``scan_en`` and ``test_mode`` (section 2.3).

2 Clock tree
============

2.1 Builder alone
-----------------

With its defaults the tree builder treated the 103 clock gates and the 14 macros as one macro tree
and balanced each gate's branch only coarsely. An analysis of the tree by gated branch (latency at
SS, after the tree, without repair) showed the spread between branches, while each branch in
itself stayed within a few picoseconds:

.. code-block:: text

   GRP u_decode_core.u_scheduler.g_states[0].u_gate.u_icg   n=  256 icg=  202.9 min= 329.1 max= 331.5
   GRP u_lane_control.u_land_gate.u_icg                     n=   74 icg=  198.1 min= 330.5 max= 342.5
   GRP u_syndrome_engine.u_held_gate.u_icg                  n= 2176 icg=  181.7 min= 386.8 max= 439.6
   GRP u_lane_control.u_view_second_gate.u_icg              n=   30 icg=  342.7 min= 429.7 max= 430.6

Flip-flop latencies ran from 329 to 440 ps. The repairs then inserted about 8,300 hold buffers.

2.2 Macros on the register tree
-------------------------------

The stage takes the 20 clock pins of the 14 macros off the net before the tree is built. Afterwards
each pin gets a BUFx4 of its own, placed at the pin and fed from the net above the ungated register
leaf nearest to it, so that the macro's clock comes from the registers' tree and its load stays off
that leaf. A first version hung the pins directly on the nearest leaf. That put them behind clock
gates (a macro clocked by a gated branch), and a second one that kept to ungated leaves loaded a
BUFx4 leaf with eight register-file pins (618 ps of slew). Both were discarded before routing.

2.3 Balance of gated branches
-----------------------------

After the tree is built, the stage groups every register clock pin by the gate that it hangs from
(and each macro pin by itself), and puts delay buffers (BUFx2, LVT) in front of the gate's clock pin
of every group whose mean latency lies more than 8 ps below the latest group. Gates fed from another
gate wait one pass, and latencies are measured again after each pass.

The first trees showed that the flow mode of the SDC timed ``scan_en`` and ``test_mode`` at 1 ns
with a minimum input delay of zero. Hold repair then buffered their 9,000-pin trees, whose worst
setup path ended 18 levels deep at -169 ps. Both sign-off modes hold these ports by case analysis,
so no path from them is signed off; the flow mode now leaves them untimed. The placed partition
improved from -17.7 to +1.4 ps of setup WNS with the same RTL.

The following table compares the tree stage (after the tree and the balance, before repair) with
the stage's result after repair, for the final recipe.

=====================================  ===============  ===================
Figure (SS setup, FF hold)             Tree, balanced   After repair (4_cts)
=====================================  ===============  ===================
Setup WNS / TNS (ps)                   -219.7 / -4,754   -52.0 / -123.8
Setup violations                       135              13
Hold WNS at FF (ps), violations        -51.1, 2,687     +5.4, 0
Clock latency min / max (ps)           369.6 / 457.6    349.2 / 454.5
Clock pin slew, worst (ps)             65.1             65.1
Balance buffers                        129              129
Cells                                  n/a              57,409 (7,720 hold buffers)
Utilization                            n/a              59.9%
=====================================  ===============  ===================

The worst setup paths before repair are the enables of three clock gates (the update unit's and two
decoders'), whose clock pins stand about 170 ps ahead of the registers that launch their enables,
and the read data of the register-file banks into the decoders' first stage.

3 Global route
==============

Global route on M2 to M6 with repair on its parasitics (``make grt``) gave:

.. code-block:: text

   route_usage_pct 24.91
   route_overflow  0
   setup_wns_ps    -5.2
   setup_tns_ps    -35.8
   hold_wns_fast_ps 4.4

The library has no antenna diode (``GRT-0246``), so antenna repair can only change layers.

4 Detailed route
================

Decaps and fillers of all three flavours go into the rows before detailed routing, since each
flavour's implant needs its own (``DPL-0050`` stopped the first attempt). The router took eight
iterations, about an hour on eight threads with a peak of 22 GB:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 16695.     0th iteration
   [INFO DRT-0199]   Number of violations = 2206.      1st
   [INFO DRT-0199]   Number of violations = 1343.      2nd
   [INFO DRT-0199]   Number of violations = 43.        3rd
   [INFO DRT-0199]   Number of violations = 0.         7th (stubborn tiles)
   Total wire length = 388343 um.
   Total number of vias = 608874.

check_antennas found no violation (the kit's LEF states no antenna rule). From the flow's own RCX
extraction, the routed partition read a setup WNS of -2.0 ps (one endpoint) at SS and a hold WNS of
-1.2 ps (two endpoints) at FF.

5 ECO on the routed database
============================

The first ECO stage extracted the routed partition, removed fillers and decaps, repaired setup with a
2 ps margin and hold with an 8 ps margin, legalised the new and resized cells, removed the wires of
every net whose pins changed, filled the rows again and routed. It resized one cell and inserted 97
hold buffers, and the detailed route that followed did not converge (``Completing 50% with 740748
violations`` after 6 minutes), so it was stopped.

The stage now mends the last misses by threshold-voltage swaps alone (``flow/eco_vt.tcl``,
``flow/fec_lane/eco.tcl``, stage ``5_2_eco`` between ``5_route`` and ``6_final``). The R, L and SL
variants of a cell in the kit's LEF differ only in the implant layer's obstruction, so a swap moves
no pin and no wire and the routed database needs no further placement or routing. A setup path
under 3 ps takes the next faster variant of its cells in order of their delay, and a hold path under
4 ps (10 ps from an input port) the next slower one. A swap that takes a path through the cell under
the other check's margin is undone. Sign-off chose the input ports' reference register from its own
extraction and read the ``scan_in[1]`` hold path 6.4 ps worse than the flow, hence the wider margin
on input ports.

On a copy of the first-pass routed database (``build/eco_dev``, RCX of the flow, two threads, 9 s
of repair) the stage made 16 swaps (7 to LVT, 9 to RVT):

=========================  ==========  =========
Figure (flow RCX)          5_route     5_2_eco
=========================  ==========  =========
Setup WNS at SS            -2.0 ps     +3.4 ps
Setup TNS at SS            -2.0 ps     0
Hold WNS at FF             -1.2 ps     +4.2 ps
Hold WNS at SS             +2.3 ps     +15.4 ps
Endpoints under 0          3           0
=========================  ==========  =========

6 Sign-off run
==============

The partition's full sign-off run on the final database and GDS of section 4:

.. code-block:: text

   signoff run signoff/fec_lane.toml -j 5 --record --out build/signoff/fec_lane

It ended ``SIGNOFF FAIL fec_lane (not signed off): 23 passed; failed: mutants; open: gatesim, ir,
slack``. The mutants failure is the pending row of the control draw, which this run passed with the
bench of the working tree (see runs/mutants.rst). DRC, LVS, routing, clocks, electrical, equivalence
and the other checks passed. The following table gives the worst slack of each mode and corner.

=====  ======  ==============  ==============  =========================================================
Mode   Corner  Setup WNS (ps)  Hold WNS (ps)   Misses
=====  ======  ==============  ==============  =========================================================
func   SS      -2.0            -2.5            setup: bank 3 read data to the update unit (1 endpoint); hold: scan_in[1] to a scan input (1)
func   TT      +177.1          +0.7
func   FF      +217.9          -1.2            hold: two scan inputs in the syndrome engine
shift  SS      +3,688.1        -2.5            as func
shift  TT      +3,777.1        +0.7
shift  FF      +3,817.9        -1.2            as func
=====  ======  ==============  ==============  =========================================================

Other figures of the run: 58,437 placed cells (45,393 logic cells), 8,237 um2 of cell area on a
26,687 um2 die, 388,344 um of signal wire, clock latency 335 ps at SS with 74 ps of skew and 38 ps of
worst clock-pin slew at TT, port skew 25 ps, power 89.4 mW at TT over the workload (73.8 mW of it in
the macros' Liberty), and a static drop of 1.02% (VDD) and 0.78% (VSS) against the partition's 0.5%.
The worst drop lies at a macro clock buffer in the bank row (121.0, 103.4 um).

``gatesim`` stays open for two causes that the RTL and the models carry, not the layout. From the
all-ones start, the assertion at ``column_merge.sv:78`` of the top's RTL, which the partition's
bench runs through, fires before the reset has acted. The two ``bist_fault`` runs pass BIST on both
netlists, since the memory models find the faulty macro by the suffix of its RTL path and the
flattened netlist renames the instance (``u_u_data_memory``).

The partition's own checks on ``build/fec_lane/6_final.v``: ``make scan-shift-lane`` passed (4 chains
of 2,253, 2,253, 2,253 and 2,252 flops, 2,316 shift cycles), and ``make four-state-lane`` passed.

7 Second pass
=============

The second pass rebuilt the partition from synthesis (commits 0beddb8 to af24fa5) with three
changes: the RTL's assertion guard (runs/index.rst, changes after the freeze), which moved the
synthesized netlist to 49,195 cells, M5 straps at 2.7 um instead of 5.4 um in the core grid, and
the ECO stage of section 5. The flow ran at eight threads.

A first run of the whole chain passed slack, drop and gate-level simulation in its sign-off run,
and failed four checks. LVS and DRC found 11 router patches on M2 missing from the GDS (``gds/wires``),
and the routing check found 5,183 corner-spacing markers. The ECO stage had saved its database in
the session that extracted it, which lost the patches; extraction now runs in a session of its own
that saves nothing. The clock check failed with 25 register clock pins over 60 ps at TT (worst
105 ps at ``u_data_memory.rmw_write[6]``): the tree builder had left registers on level-4 buffers
50 to 107 um away. The clock-tree stage now gives each place-group of sinks more than 50 um from
their driver a BUFx4 of its own at the group's centre (7 buffers), and the chain was run again
from the clock tree.

The following table gives the stages of the final run (flow figures, SS setup, FF hold).

==========================  ==========  ==========  =========  ==========================
Stage                       Setup WNS   Setup TNS   Hold WNS   Other
==========================  ==========  ==========  =========  ==========================
4_cts                       -35.0 ps    -63.6 ps    +5.5 ps    worst clock-pin slew 64.8 ps at SS
5_1_grt                     -16.1 ps    -59.8 ps    -0.3 ps    overflow 0, usage 25.4%
5_route (RCX)               -21.7 ps    -41.9 ps    -1.7 ps    0 router markers
5_2_eco (RCX)               +3.4 ps     0           +4.1 ps    21 swaps
==========================  ==========  ==========  =========  ==========================

The sign-off run on the final database and GDS:

.. code-block:: text

   signoff run signoff/fec_lane.toml -j 5 --record --out build/signoff/fec_lane
   SIGNOFF PASS fec_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

=====  ======  ==============  ==============
Mode   Corner  Setup WNS (ps)  Hold WNS (ps)
=====  ======  ==============  ==============
func   SS      +3.4            +9.3
func   TT      +181.3          +8.6
func   FF      +227.4          +2.8
shift  SS      +3,684.2        +9.3
shift  TT      +3,781.3        +8.6
shift  FF      +3,827.4        +2.8
=====  ======  ==============  ==============

Other figures of the run: static drop 0.411% on VDD (2.88 mV, at ``macro_clock_18``, was 1.02%)
and 0.376% on VSS against 0.5%; worst clock-pin slew 48.9 ps at TT, skew 99 ps, latency 363 ps at
SS, port skew 38.8 ps at SS; 0 pins over the slew and capacitance limits; 0 DRC violations beyond
the 30,975 markers in rules that stock blocks break too; 0 router violations and 386,006 um of
signal wire (M2 to M6); 49,195 cells at synthesis, 59,252 placed cells (45,353 logic cells, 9,011
registers), 8,301 um2 of cell area, 60.4% utilization; 89.7 mW at TT over the workload (73.8 mW
of it in the macros' Liberty); mutants 26 of 30 overall and 16 of 20 in control; RTL coverage of
the bench 99.35% of lines and 98.29% of branches; every gate-level run passes on the synthesized
and the final netlist from three random starts and from all ones.

The drop now peaks at the same macro clock buffer in the 9 um channel between two banks, where the
rail segment is fed from a strap on each side.

8 Third pass: update-unit gate
==============================

The third pass builds the partition from the RTL with the update unit's new clock gate (runs/index.rst,
After release 1.0) with the flow of release 1.0, from synthesis to GDS (``make lane-handoff
THREADS=8`` in a working tree of its own). Synthesis gave 49,499 cells against 49,195, although the
gate adds one register; the assertion added with it changes the order of the logic that reaches ABC,
as the guard did before (runs/index.rst). The flow's own figures:

==========================  ==========  ==========  =========  ==========================
Stage                       Setup WNS   Setup TNS   Hold WNS   Other
==========================  ==========  ==========  =========  ==========================
4_cts                       -45.8 ps    -224.8 ps   +7.1 ps    57,911 cells after repair
5_1_grt                     -22.3 ps    -440.6 ps   -4.7 ps    overflow 0
5_route (RCX)               -13.5 ps    -127.6 ps   -7.5 ps    0 router markers
5_2_eco (RCX)               +3.9 ps     0           +3.4 ps    flow's two-corner session
==========================  ==========  ==========  =========  ==========================

The sign-off run on that database failed on hold alone:

.. code-block:: text

   signoff run signoff/fec_lane.toml -j 4 --out build/signoff/fec_lane
   fail hold/func/SS: -0.009271 ns (at least 0), scan_in[1] to u_data_memory.rmw_bit[23]$_DFF_P_/SI; 1 of 19566 endpoints miss
   fail hold/func/FF: -0.002842 ns (at least 0), cfg_correct to u_lane_control.correct_enable$_SDFF_PN0_/D; 4 of 19566 endpoints miss
   SIGNOFF FAIL fec_lane (not signed off): 28 passed; failed: slack

Both misses start at input ports, whose input delay counts from the register nearest the mean clock
arrival. The ECO stage timed both corners in one session and read the SDC before the parasitics,
so it picked that register on estimated wires for both corners at once. At SS it took
``u_decode_core.g_decoder[0].u_decoder.cube_sram[0]`` at 341.4 ps, where sign-off takes
``u_syndrome_engine.accumulator_even[310]`` at 319.5 ps, and saw +12.6 ps on the path that misses
by 9.3 ps. At FF the two-corner pick read +9.3 ps on ``correct_enable``, where a session of the
fast corner alone reads -4.6 ps. The earlier passes met sign-off with the same flaw by margin alone.

The ECO stage now runs one corner a session and reads the SDC after the parasitics, as the top's
does: a slow session mends setup and hold against setup and lists the cells near the setup margin,
and a fast session mends hold on the others. Its slow session saw the SS miss (-9.3 ps) and closed
it (+6.5 ps). The fast session left ``correct_enable`` at -2.8 ps, whose path holds two hold
buffers, an input buffer and an AND gate that are all RVT already, so no swap remains. A last fast
session therefore inserts a BUFx2_R ahead of every endpoint still under its hold margin (10 ps
from input ports, 4 ps elsewhere) whose register is not on the setup-critical list, legalizes only
the new cells, and routes again.

The buffer session inserted 57 BUFx2_R cells (3 endpoints skipped as setup-critical) and routed the
partition again with 0 router markers and 0 antenna nets; its own figure, -4.6 ps at FF, was read
with the new nets unextracted. The final stage's extraction gives setup +3.3 ps at SS and hold
+1.2 ps at FF, as sign-off does. The sign-off run on the final database and GDS:

.. code-block:: text

   signoff run signoff/fec_lane.toml -j 4 --out build/signoff/fec_lane_b
   SIGNOFF PASS fec_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

=====  ======  ==============  ==============
Mode   Corner  Setup WNS (ps)  Hold WNS (ps)
=====  ======  ==============  ==============
func   SS      +3.3            +12.7
func   TT      +166.6          +11.9
func   FF      +206.5          +1.2
shift  SS      +3,701.3        +12.7
shift  TT      +3,766.6        +11.9
shift  FF      +3,806.5        +1.2
=====  ======  ==============  ==============

Other figures of the run: static drop 0.408% on VDD and 0.376% on VSS against 0.5%; clock-pin
slew 56.8 ps at TT against 60 ps, port skew 40.3 ps at SS against 50 ps; 0 DRC violations beyond
the markers of the rules that stock blocks break too, 0 router violations and 387,723 um of signal
wire; 49,499 cells at synthesis, 58,741 placed cells (45,631 logic cells, 9,012 registers),
8,256 um2 of cell area; 89.11 mW at TT over the workload; mutants 26 of 30 overall and 16 of 20 in
control; RTL coverage of the bench 100% of lines and branches; every gate-level run passes. The
hold at FF (+1.2 ps, ``select_read_address[14]`` into a syndrome bank) and the clock-pin slew are
closer to their limits than on the second pass (+2.8 ps, 48.9 ps).

The own checks on the final netlist pass: ``check-vt`` (SLVT 4.6%), ``check-floorplan``,
``lib-check`` (largest difference 2.25 ps at SS; the model's latest clock-to-output exceeds the
earliest arrival by up to 30.4 ps, ``scan_out[0]``), ``scan-shift-lane`` (4 chains of 2,253 flops),
``four-state-lane`` and ``bist-netlist`` with release 1.0's top (112 of 112 macros). The top was not
rebuilt on this pass's views.
