==================================
Flat timing and idle power: trials
==================================

1 Method
========

Both analyses read the two levels as one netlist: the top's with the eight ``fec_lane`` instances
bound to the partition's own netlist, in one ``sta`` session. ``make flat-timing`` times both modes
at the slow and the fast corner, one corner a session, with the top's SDC and a small SDC of
``flow/flat_timing.sdc`` that gives the partition's memories their 10% derate. The report splits
the endpoints into paths inside one partition, paths of the top alone and paths that cross a
partition's edge. ``make idle-power`` simulates the testbench's idle and workload runs on the RTL,
takes the activity of every register, clock gate output, memory output and input port over each
run's power window, and reads it into the flat netlist at the typical corner. The rest of the
netlist gets its activity by propagation in ``sta``. The ratio is taken on standard-cell power,
since the memories' Liberty gives them a clock-pin power that does not change with their use.

Three workarounds are part of the scripts.

- The kit's clock gates have a falling CLK to GCLK arc under the condition ``ENA + !ENA * SE``.
  Once ``SE`` is held at 1 in shift mode, ``sta`` takes that condition as true and disables the
  unconditioned rising arc, so every gated register loses its clock (8,265 endpoints were timed
  instead of 163,988). Flat timing reads copies of the sequential Liberty without that condition.
- Verilator 5.046 stops with an internal error in its localize pass when the bench is built with
  tracing, so the traced bench is built with ``-O0``. It runs a workload in about 5 s.
- The power analysis starts activity only at roots of the timing graph and across registers, so
  memory read data kept no activity and 43,712 pins downstream of it stayed unknown. The power
  session reads the memories' Liberty without their clock-to-output arcs, which makes each read
  data pin a root with its simulated activity.

Each run's window is the one that the bench prints (``power_from_ns`` to ``power_to_ns``). A SAIF
traced up to the window's start is subtracted from one traced up to its end, both from the same
deterministic run, because Verilator's SAIF always counts from time 0.

2 Commands
==========

No level has a final netlist yet, so the trials ran on the placed partition (``build/fec_lane/
3_place.v`` of 23:29) and on a netlist written from the placed top (``build/rectorite_fec/
3_place.odb`` of 23:35, written without its tap cells), with no parasitics and ideal clocks. Two
jobs.

.. code-block:: text

   make -f flow/analysis.mk flat-timing idle-power PARTITION_NETLIST=build/fec_lane/3_place.v \
     TOP_NETLIST=build/sta3/dev/top_place.v ANALYSIS_OPTIONS=--development ANALYSIS_OUT=build/sta3/final

Flat timing took 2.5 minutes. Idle power took 7.5 minutes with the bench build and 5 without it.

3 Flat timing
=============

The following table gives the figures of the trial. Times are in ps.

==========  ============  ============  ==========  ============  ==========
Mode        Corner        Setup WNS     Setup TNS   Hold WNS      Hold TNS
==========  ============  ============  ==========  ============  ==========
func        SS            +80.9         0           +9.3          0
func        FF            +417.7        0           -2.8          -269.1
shift       SS            +988.5        0           +9.3          0
shift       FF            +997.3        0           -1.0          -109.5
==========  ============  ============  ==========  ============  ==========

The worst setup path in func runs inside each partition, from a syndrome bank's read data to a
component decoder's register. Every hold miss is one of 244 paths of the top alone, from the
``lane_data`` ports to the lane input registers (``g_lane[k].u_input.in_data``), which the placed
top has not yet repaired for hold at FF.

.. code-block:: text

   setup  inside  155949  80.88  0  0.00
   setup  top       6053 237.82  0  0.00
   hold   top       6377  -2.77  244  -269.12
   hold   -2.77 core_clk  top  lane_data[0] -> g_lane[0].u_input.in_data[0]$_DFF_P_/D

4 Idle power
============

The following table gives the power of both runs at TT in mW.

==================  =========  =========
Group               Idle       Workload
==================  =========  =========
sequential          3.774      41.625
combinational       0.813      52.076
clock               0.905      3.903
standard cells      5.499      97.379
memories            444.837    445.191
==================  =========  =========

Idle standard-cell power is 5.65% of the workload's, against the limit of 15%. With the memories
it is 83.0%. Every one of the 75,517 registers was found by name in the simulation, as were the
outputs of 883 clock gates and 112 memories and all 637 input ports. Of the 1,560,308 leaf pins,
5.6% have their activity from the simulation, 94.3% by propagation from those, and 0.1% (the
ungated clock pins) at the clock's rate. In the idle run 69,371 register clock pins are stopped.

Only nine clock gates toggle in the idle run: the divider's and, in every lane, the gate of the
syndrome update unit, which stays open because ``forming_reset`` in ``decode_core`` stays high
while no block has landed. About 620 registers a lane are clocked for it in idle.

5 Failing cases
===============

``make flat-timing-fails`` runs func at SS twice. A top netlist without ``u_lane5`` fails with
``missing instance u_lane5``, and an extra SDC line that sets the core_clk period to 600 ps fails
with 8,576 setup misses inside the partitions and 734 of the top. ``make idle-power-fails`` gives
the workload run in place of the idle run and fails at a ratio of 100%. A partial parasitics file
read with ``-path`` for each partition failed with 411,135 drivers without parasitics.

6 Not done
==========

Neither script has read a final netlist or a sign-off parasitics file, since none exists yet, and
the clocks were ideal. Idle power leaves out the clock tree, which the placed netlists do not have
and which is most of the idle power that the specification expects. Combinational activity is
propagated with independent inputs and without glitches, so it is an estimate.

Final netlists
==============

``make flat-timing`` ran on the final netlists and parasitics of the two sign-off runs
(``build/signoff/fec_lane`` and ``build/signoff/rectorite_fec``, the latter still running its later
checks) and failed, as expected at this pass. The figures of the report, by where the path lies:

==============  =================================  =================================
Mode / corner   Setup (worst, violations)          Hold (worst, violations)
==============  =================================  =================================
func / slow     top -129.85 ps (300), crossing     top -26.60 ps (124), crossing
                -45.93 ps (36), inside -3.12 (8)   -44.05 ps (27)
func / fast                                        inside -6.50 ps (56), top -26.36 ps
                                                   (152), crossing -13.27 ps (27)
shift / slow                                       as func / slow
shift / fast                                       as func / fast
==============  =================================  =================================

In every session 2,001 drivers had no parasitics, which the script reports as a failure. Those nets
were not identified in this pass, so the flat figures are estimates where such nets lie. Inside a partition the flat run reads
hold 5 ps worse than the partition alone at FF (-6.5 against -1.2 ps), in line with the margin that the
partition's hold repair keeps.

``make idle-power ANALYSIS_OUT=build/analysis_final`` on the same final netlists, with the top's
completed sign-off run, failed at 17.88% against 15%. The power at TT in mW:

==================  =========  =========
Group               Idle       Workload
==================  =========  =========
sequential          7.455      59.845
combinational       6.060      82.915
clock               20.581     47.936
standard cells      34.050     190.424
memories            444.837    446.601
==================  =========  =========

The clock tree, absent from the placed netlists, adds 20.6 mW in idle: the ungated trunks of the
partitions and the top, their balancing and delay buffers, the clock gates' inputs and the branches
behind the gates that stay open. 6,146 register clock pins still toggle in idle (69,371 stopped),
mostly the eight update units' registers behind the gate that ``forming_reset`` holds open. That
gate is the first fix, an RTL change with this failure as its reason, followed by the clock power
of the trunks.

Third pass
==========

``make flat-timing ANALYSIS_OUT=build/analysis_s5`` read the final netlists and sign-off
parasitics of the partition's second pass (``build/signoff/fec_lane``) and the top's third pass
(``build/signoff/rectorite_fec``). Every session read 9 parasitics files, and every driver with a
load was annotated; 28 unread input ports and 1,806 clock-tree dummy loads drive no wire. The
script failed on 8 counts. The figures by where the path lies, in ps (worst, then failing
endpoints):

==============  ===================================  ===================================
Mode / corner   Setup                                Hold
==============  ===================================  ===================================
func / SS       top -18.8 (36), crossing -9.0 (4),   crossing -17.3 (18), top +2.7,
                inside +6.9                          inside +10.2
func / FF       +174.5                               top -12.0 (47), crossing -10.4 (16),
                                                     inside +2.8
shift / SS      +981.3                               as func / SS
shift / FF      +990.8                               as func / FF
==============  ===================================  ===================================

Against the first pass (setup -182.3 ps at the top and -67.7 ps across, hold -46.8 ps across) the
misses are now small, and they have three causes:

- Setup at the top is the lane inputs (``lane_valid[6]`` to the lane input's clock gate enable,
  ``lane_data[458]`` to ``g_lane[7].u_input.in_data[10]``), whose input delay is taken from a
  reference register's clock arrival. Sign-off, which reads the partitions as their timing model,
  passes them at +2.9 ps.
- Hold across the partition edge is the BIST fail bits (``u_lane5/u_memory_bist.bist_fail[11]``
  to ``u_bist.fail[81]``, axi_clk). The partition's timing model has no earliest clock-to-output
  (lib-check, signoff/pending), so the top's own hold repair never saw these paths.
- Hold at the top at FF is the lane inputs (``lane_data[363]`` to
  ``g_lane[5].u_input.in_data[43]``, -12.0 ps), which sign-off also reports (-15.8 ps).

``make idle-power ANALYSIS_OUT=build/analysis_s5 ANALYSIS_OPTIONS="--timeout 2400"`` on the same
netlists and parasitics, with the bench's own workload run (seed 14, now read from the design file
rather than fixed at seed 13), failed at 16.89% against 15%. A first attempt stopped when both power
sessions ran past the script's default 900 s on the loaded machine, which the script reported as a
failure. The power at TT in mW:

==================  =========  =========
Group               Idle       Workload
==================  =========  =========
sequential          7.441      59.667
combinational       2.965      80.457
clock               21.665     49.746
standard cells      32.026     189.590
memories            444.837    446.662
==================  =========  =========

69,371 register clock pins are stopped in idle and 6,156 still toggle, most of them the eight update
units' behind the gate that the forming reset holds open. The change that closed that gate was
withdrawn in this pass (index.rst); in the idle run it left the gate open in 216 lane-cycles instead
of 32,472. The clock network is two thirds of the idle figure, so the gate alone may not reach 15%:
the partitions' and the top's trunks run in idle too.

Fourth pass
===========

``make flat-timing`` and ``make idle-power`` (``ANALYSIS_OUT=build/analysis_p4``, ``--timeout
2400``) read the final netlists and sign-off parasitics of the partition's second pass and the
top's fourth pass, from copies of both sign-off folders taken after the top's run
(``build/so/fec_lane_out`` and ``build/so/top_p4_out``). Every session read 9 parasitics files and
annotated every driver with a load. Flat timing failed on 3 counts. The figures by where the path
lies, in ps (worst, then failing endpoints):

==============  ===================================  ===================================
Mode / corner   Setup                                Hold
==============  ===================================  ===================================
func / SS       top -39.4 (81), crossing +3.9,       top +6.1, crossing +8.6,
                inside +6.9                          inside +10.2
func / FF       +161.2                               crossing -13.8 (75), top +2.8,
                                                     inside +2.8
shift / SS      +988.3                               as func / SS
shift / FF      +994.4                               as func / FF
==============  ===================================  ===================================

The BIST fail bits no longer miss hold across the edge (+8.6 ps at SS, against -17.3 ps on the
third pass), since the top's hold repair now reads the partition model's true clock-to-output.
The lane data inputs carry the hold buffers of the 25 ps margin, and flat timing, which takes their
input delay from a reference register's clock arrival, gives them -39.4 ps of setup at SS where
sign-off gives -3.5 ps. The hold misses at FF are lane 7's input registers into its partition, as
in sign-off (-5.3 ps there on the timing model, -13.8 ps here on the partition's own netlist; the
4 to 9 ps between them is the model's arc against the partition's own clock tree).

``make idle-power`` failed at 17.07% against 15% (16.89% on the third pass). The power at TT in
mW:

==================  =========  =========
Group               Idle       Workload
==================  =========  =========
sequential          7.438      59.676
combinational       3.509      81.307
clock               21.538     49.322
standard cells      32.440     190.026
==================  =========  =========

The partition is unchanged, so the cause is that of the third pass: the update units' clock gate
and the trunks of both levels run in idle.

Release 1.0
===========

``make signoff`` of release 1.0 (runs/release-1.0.rst) ran ``make flat-timing`` and ``make
idle-power`` on the final netlists and sign-off parasitics of both levels (02:06 to 02:27 on 26
December). Every session read 9 parasitics files and annotated every driver with a load. Flat
timing failed on 4 counts. The figures by where the path lies, in ps (worst, then failing
endpoints):

==============  ===================================  ===================================
Mode / corner   Setup                                Hold
==============  ===================================  ===================================
func / SS       top -20.4 (63), crossing -1.1 (1),   top +5.2, crossing +6.9,
                inside +6.8                          inside +10.2
func / FF       +146.5                               crossing -5.2 (26), top +4.1,
                                                     inside +2.8
shift / SS      +987.9                               as func / SS
shift / FF      +994.2                               as func / FF
==============  ===================================  ===================================

The clock swaps of the ECO stage moved the lane spine and the partitions' clock branches earlier,
so the hold across the edge at FF improved from -13.8 ps (75 endpoints, lane 7) to -5.2 ps (26
endpoints, input registers of lanes 2, 3 and 6), where sign-off on the timing model gives +4.1 ps
or more. The top's setup on the lane data inputs improved from -39.4 to -20.4 ps at SS; sign-off
gives +1.7 ps on the same path (lane_data[214] to ``g_lane[3].u_input.in_data[22]``), and the gap
is the reference register's clock arrival that flat timing takes for the input delay.

``make idle-power`` failed at 17.16% against 15% (17.07% on the fourth pass). The power at TT in
mW:

==================  =========  =========
Group               Idle       Workload
==================  =========  =========
sequential          7.429      59.658
combinational       3.496      81.163
clock               21.723     49.420
standard cells      32.603     189.959
==================  =========  =========

Since both main targets failed, their ``-fails`` runs did not start inside ``make signoff``; they
were run afterwards in the same clone, and the result is in runs/release-1.0.rst.

After release 1.0
=================

Clock arrival by level
----------------------

``make flat-clock-means`` (``flow/flat_clock_means.sdc``, read by the flat timing script) on the
release's final netlists and sign-off parasitics gave the mean ``core_clk`` arrival at the top's
registers and at each partition's, in func mode:

==============  ==============  ==============  ==============  ==============
Registers       SS mean (ps)    SS insertion    FF mean (ps)    FF insertion
==============  ==============  ==============  ==============  ==============
top, 3,218      949.8           n/a             571.1           n/a
partitions      970.2           n/a             595.8           n/a
u_lane0         1,007.3         333.4           591.5           197.0
u_lane1         968.1           333.5           584.6           197.0
u_lane2         977.2           333.6           603.5           197.1
u_lane3         946.9           332.7           607.8           196.8
u_lane4         981.8           333.4           576.8           197.0
u_lane5         996.2           333.6           600.6           197.1
u_lane6         947.7           332.7           596.0           196.8
u_lane7         936.3           332.7           605.6           196.9
==============  ==============  ==============  ==============  ==============

The insertion column is each partition's mean register arrival less its clock root's. It equals
the latency that the partition's views carry (333.2 ps at SS, 202.0 ps at FF) to within 0.9 ps at
SS and 5.2 ps at FF, so the partition's own tree is as the top assumed. The 72,200 partition
registers are clocked 20.4 ps after the top's 3,218 at SS and 24.7 ps after them at FF, and that
is the whole of flat timing's setup miss on the lane data inputs: the port budget counts from the
mean over every register, and sign-off's from the top's own (-20.4 ps flat against +1.7 ps
sign-off on lane_data[214]). The offset comes from the top's tree. At the top's clock tree stage the
partitions were within -24.9 to +17.1 ps of their neighbouring top registers at FF, and on the
routed database +3.0 to +42.3 ps (the FLOW lines of the release's 4_cts and 6_final_fast logs).

Each partition's branch above its pin is a chain of 8 to 19 BUFx4 delay cells. Lanes 3, 6 and 7,
whose chains are mostly SLVT, are the late ones at FF, and lanes 0, 1, 2, 4 and 5, mostly LVT, at
SS, so no single shift of a branch serves both corners.

Trials on the release's routing
-------------------------------

Two ECO trials ran on a copy of the release's routed top (``5_route.odb`` and its extraction), each
through the ECO stage, the final stage and ``signoff run --only timing``, then ``make flat-timing``
with the release's partition.

- X3: a first slow session (``TOP_ECO_BALANCE=1``, ``eco_clock::balance_lanes``) moves each
  partition's branch cells to faster variants until its registers are no later than its neighbours'
  at SS, keeping a swap only where setup into the partition and hold out of it keep their margins.
  It made 82 swaps and left the partitions at -3.5 to +24.9 ps against +31.8 to +64.8 ps before.
- X4: no branch balance, and a hold margin of 13 ps on paths into a partition's pins in the fast
  session, for the model's 4 to 9 ps gap at the inputs. It made 65 more data-cell swaps, none on the
  worst paths, whose inverters are already RVT and whose launch registers are on the critical list.

In X3's first form, without a hold rule in the balance, the BIST fail bits of lanes 1 and 5 ended
at -26.9 ps of hold at SS. With the rule, the fast session's clock swaps on the lane spine still
took them to -9.0 ps, which no check saw, since the check session read only setup. The check
session now also keeps a clock swap only where the hold on the other side of its sinks keeps its
margin at SS, and it undid two of X3's four spine swaps. That rule is in the flow and changes nothing on the release's routing, whose 24 clock
swaps all stay (setup +1.7 ps, hold +5.2 ps at SS, as before).

The following table gives sign-off's worst slack and flat timing's figures in ps (failing
endpoints in parentheses).

=========================  =============  ====================  ====================
Figure                     Release 1.0    X3 (balance)          X4 (input margin)
=========================  =============  ====================  ====================
sign-off setup, func SS    +1.7           +2.4                  +2.4
sign-off hold, func FF     +4.1           +0.3                  +4.1
flat setup, top, SS        -20.4 (63)     -3.1 (5)              -20.4 (63)
flat setup, crossing, SS   -1.1 (1)       +12.1                 -1.1 (1)
flat hold, crossing, SS    +6.9           -16.5 (11)            +6.9
flat hold, crossing, FF    -5.2 (26)      -8.2 (54)             -5.2 (26)
=========================  =============  ====================  ====================

X3 takes the top's setup miss from -20.4 to -3.1 ps, as the clock means predict, but opens a hold
miss across the edge at SS on the BIST fail bits (``u_lane1/u_memory_bist.bist_fail[8]`` to
``u_bist.fail[22]``, -16.5 ps), where sign-off on the timing model gives +7.1 ps. The model's arc
for ``bist_fail[8]`` is its latest clock-to-output, 479.8 ps at SS before the top's derate, against
460.1 ps for the same path in the partition's own netlist in the flat design, so the top's hold on the partition's
outputs is optimistic by about a tenth of the arc. lib-check gives the same gap, 27.9 ps at SS, and
the README's weakness note now states it so. With the partitions late at SS, as in the release,
those paths keep +6.9 ps in flat timing. X3's spine swaps at FF were undone by the new check, so
lane 7's inputs kept their miss at FF.

Neither trial is taken into the flow: X3 trades the setup miss for hold misses that need data-path
delay on the BIST fail bits and on lanes 3, 6 and 7's inputs, which Vt swaps can't give, and X4
gains nothing. The next attempt needs both the branch balance and hold buffers on those paths in
the routed ECO, with the hold margin on partition outputs raised by the model's gap.

Trials X5 and X5b: hold buffers, a second round and the flat budget
-------------------------------------------------------------------

Both trials ran on the same copy of release 1.0's routed top as X3 and X4, with the top ECO stage
of commits 44c523b and 5254b48, made after release 1.1's clone (X5 ran the first, but its slow
sessions before the flat budget below was added; X5b ran the second's second round on X5's route;
X5c the second's buffer step), then the final
stage, ``signoff run signoff/rectorite_fec.toml --only timing,sdc,clocks,electrical`` and ``make
flat-timing`` with release 1.0's partition. What the stage changes against release 1.0's and 1.1's:

- The top's SDC gives each partition instance, where it is read as its timing model, an early cell
  derate of 0.89 instead of 0.95: the model carries only its latest clock-to-output, and lib-check
  on the third pass gives the earliest arrival at an output up to 6.2% below it (``bist_fail[11]``
  at SS, 25.8 ps below 419.7 ps), so 0.95 x 0.938 = 0.891. Flat timing reads the partitions as
  netlists and skips the line.
- The branch balance (X3) runs by default.
- After the swap sessions, a session of each corner puts a BUFx2_R in front of each hold endpoint
  under its margin (4 ps, 14 ps at a partition input pin), more in later rounds, each endpoint only
  as many as its setup slack at SS allows at 25 ps a buffer. The buffer sits beside the endpoint's
  cell, or beside the driver where the endpoint is a partition pin. The data nets are then routed
  again in full on their guides, since the incremental routes of the fourth pass stopped with
  DRT-1231 on untouched pins (rectorite_fec-route.rst section 10.3).
- A second round of extraction and swap sessions follows on the new route (X5b).
- The slow sessions close the lane inputs against flat timing's budget where it counts later than
  the SDC's: the offset is the mean over the top's and the partitions' registers (each partition's
  pin arrival plus its views' latency, weighed by its register count) less the top's own mean.

X5 ran the first round without the flat budget. The balance made 65 swaps and left the partitions
at -0.6 to +54.5 ps from their neighbours at SS (+31.8 to +64.8 before; lane 5 the latest). The
swap sessions closed at setup +2.4 ps and hold +5.0 ps at SS and +4.1 ps at FF. The slow buffer
session found no endpoint under its margin, the fast one 240 and then 38, and placed 278 buffers
(1,872 fillers cleared). The detailed route of all 23,413 nets, the clock nets included, took 70.6
minutes on 6 threads (13.7 GB) and ended with 0 violations and 0 antenna nets. X5b ran the second
round on X5's route: the setup session saw a flat offset of 19.9 ps, made 57 swaps and reached
+3.2 ps; the hold session 80 swaps, the clock session 14, of which the check kept 10 (setup +10.8
ps at SS under a flat offset of 5.8 ps, read before the undone swaps).

=========================  =============  ====================  ====================
Figure                     Release 1.0    X5 (one round)        X5b (two rounds)
=========================  =============  ====================  ====================
sign-off setup, func SS    +1.7           -13.7 (1)             +10.8
sign-off hold, func SS     +5.2           -3.4 (6)              pass
sign-off hold, func FF     +4.1           -4.0 (16)             -1.6 (3)
flat setup, top, SS        -20.4 (63)     -39.3 (63)            -2.6 (11)
flat setup, crossing, SS   -1.1 (1)       +19.2                 -3.8 (2)
flat hold, top, SS / FF    pass           -3.4 (6) / -4.0 (12)  +5.0 / +0.5
flat hold, crossing, SS    +6.9           +16.4                 +16.4
flat hold, crossing, FF    -5.2 (26)      -12.2 (290)           -11.9 (250)
=========================  =============  ====================  ====================

In both, sign-off's clocks, electrical and SDC checks passed. X5's sign-off misses come from the new
route: the swaps had been judged on the first route's parasitics (lane_data[208] into lane 3's
input register at -13.7 ps; scan paths from ``u_fabric.fab_data[129]`` into ``u_bist.fail[78]`` at
-3.4 ps). The second round mends them but for three partition inputs of lane 7 at FF (-1.6 ps),
which its check session reopened when it undid four clock swaps. ``make flat-clock-means`` on X5b
gives the cause of the flat misses: the partitions' registers are clocked 25.2 ps after the top's at
SS (975.0 against 949.8 ps) and 35.3 ps after at FF (606.4 against 571.1), later than on release
1.0 (20.4 and 24.7), because the route of the clock nets moved each partition's pin by up to 20 ps.
The in-stage offset of 19.9 ps also falls 4.2 ps short of flat timing's 24.1 ps: each partition's
clock root in the flat netlist is about 5 ps after its pin (lane 0: pin 641.9 ps, root 646.9 ps at
SS), which the views' latency, written with an ideal driver on the clock pin, leaves out. The
partition inputs of lanes 5, 6 and 7 then miss hold at FF in flat timing by up to 11.9 ps, although
the buffer session had left them 14 ps in sign-off.

The next form keeps the clock nets' wires in the buffer step's route (commit 5254b48). Its trial,
X5c, ran its buffer step twice, at the lowest priority and with the out-of-memory killer's first
claim, beside release 1.1's build; the killer stopped its detailed route both times (12:50 and
13:58, at 12.7 and 13.3 GB), before the first optimization pass ended, and no process of the
release was touched. Its outcome is open. Still to do before the stage can close flat timing: the flat offset must also count
the partition's clock-root delay and be read again after the check session's undone swaps, and the
balance should aim at the top's mean rather than the neighbours'.

Idle power with the update-unit gate
------------------------------------

The update unit's clock gate now opens for the forming reset only in the reset's first cycle
(runs/index.rst, After release 1.0). ``make idle-power ANALYSIS_OUT=build/analysis_final`` read the
final netlist and sign-off parasitics of the partition's third pass (fec_lane-route.rst, section 8)
and release 1.0's top, whose netlist and parasitics the change does not touch. It passed at 11.22%
against 15% (17.16% on release 1.0). A first run on the third pass's first ECO form, before its
hold buffers, gave 11.23%. The power at TT in mW:

==================  =========  =========
Group               Idle       Workload
==================  =========  =========
sequential          1.632      59.898
combinational       3.522      80.070
clock               16.034     48.882
standard cells      21.154     188.582
==================  =========  =========

In the idle run 74,331 of the 75,535 register clock pins are stopped, against 69,371 before, and
the clock network's idle share falls from 21.72 to 16.03 mW. The trunks of both levels still run
in idle. The figure is not yet that of a full build, since the top was not rebuilt on the new
partition's views.

Release 1.1
===========

Release 1.1 (runs/release-1.1.rst) is the first build of both levels from one commit with the
update unit's new clock gate: the partition of its third pass and a top built on that partition's
views. ``make signoff`` ran both own checks on its final netlists and sign-off parasitics.

Idle power
----------

``make idle-power`` passed at 11.09% against 15%. The power at TT in mW:

==================  =========  =========
Group               Idle       Workload
==================  =========  =========
sequential          1.639      59.875
combinational       3.443      79.577
clock               15.751     48.413
standard cells      20.799     187.597
==================  =========  =========

74,331 of the 75,535 register clock pins are stopped in the idle run. ``idle-power-fails`` failed
as it should, with the workload as its idle run (99.86%).

Flat timing
-----------

``make flat-timing`` failed on 4 counts, every driver annotated (9 parasitics files read, 491,603
leaf cells):

==========================  ===========  ==========  ==============================================
Check                       Worst (ps)   Endpoints   Worst path
==========================  ===========  ==========  ==============================================
setup, top, func SS         -22.3        45          ``lane_data[17]`` into
                                                     ``g_lane[0].u_input.in_data[17]``
setup, crossing, func SS    -50.1        1           ``scan_in[24]`` into
                                                     ``u_lane6/u_syndrome_engine``
                                                     ``.accumulator_odd[453]`` (SI)
hold, crossing, func FF     -5.4         14          ``g_lane[6].u_input.in_valid`` into
                                                     ``u_lane6/u_lane_control.in_valid_q``
hold, crossing, shift FF    -5.4         14          the same
==========================  ===========  ==========  ==============================================

Inside the partitions, setup holds at +7.1 ps and hold at +2.1 ps, and the top's own hold at
+4.0 ps. ``make flat-clock-means`` on the same netlists and parasitics gives the cause of the setup
miss at the top as on release 1.0: the partitions' 72,208 registers are clocked 24.0 ps after the
top's 3,218 at SS (918.5 against 894.5 ps) and 20.3 ps after at FF (566.3 against 546.0), and the
flat port budget counts from the mean over all of them. By partition, at SS: lanes 0, 1, 4 and 5
at +36.1 to +46.2 ps, lanes 2, 3, 6 and 7 at +0.7 to +16.7 ps; the insertion from each partition's
clock root to its registers is 318.3 to 318.8 ps. The setup miss on ``scan_in[24]`` in the func
mode is new. A flat session of the func mode at SS with a report of that path
(``flow/flat_timing.py --extra-sdc`` with two ``report_checks`` lines, in the release clone) shows
why: flat timing's port budgets count from the register nearest the mean over every register,
which is inside a partition (``u_lane1/u_syndrome_engine.held[1232]``, clocked at 980.1 ps with
the late derate), so the input's 100 ps outside share starts at 1,080.1 ps. The path then runs
729 ps from the west edge across the die to lane 6, 301 ps of it in lane 6's input buffer
(``u_lane6/input6443``, BUFx2) behind a 40 fF wire driven by a BUFx3 of the top, against lane 6's
register clocked at 1,811.4 ps. Sign-off counts the same budget from a top register and passes it. The hold misses across at FF are
the top's input registers of lanes 2, 3, 6 and 7 into their partitions, as on release 1.0, where
the model's hold requirement leaves out the derate of the partition's own tree.

Trials X6 and X7: the partition tree's derate in the top's constraints
----------------------------------------------------------------------

Both trials rebuilt the top from its floorplan on release 1.1's partition (its final database,
parasitics and sign-off outputs, copied from the release clone, whose partition inputs main has not
changed), each by ``make top-gds`` in a clone of its own: X6 at commit 770218e, X7 at fec59a0. Besides
the ECO stage of section Trials X5 and X5b, they differ from release 1.1 as follows.

- The top's SDC gives the clock pin of each partition read as its model more uncertainty: 48 ps for
  setup and 19 ps for hold instead of 30 and 8. The model's setup and hold times contain the
  partition's own tree (321 ps at SS, 196 ps at FF from its pin) without the 5% derate that flat
  timing applies to it. 5% of each, with 2 and 1 ps for a short data path inside the partition, is
  the difference. A session on release 1.1's final top showed that the pin's uncertainty replaces
  the clock's in the checks at the model's pins (``u_lane7/in_data[30]`` at FF: hold +4.36 ps with
  8 ps, -5.64 ps with 18 ps).
- The views' latency is measured behind the top's own driver of the partition's clock pin (a BUFx4
  of LVT, as cts.tcl places it), less that driver's delay: 326.4 ps at SS and 198.3 ps at FF on
  release 1.1's partition, against 321.1 and 196.4 ps with an ideal port. This is the clock-root
  delay that X5b found missing from the flat offset. The timing models are unchanged.
- The flat offset is scaled by the SDC's late derate of 1.05, because both budgets count from a
  register's late arrival. It is applied to the scan inputs as well, in the modes that time them at
  1 ns, and in the global route's repair as well as in the ECO stage.
- The branch balance may take the hold out of a partition down to -20 ps at SS. On release 1.1's
  routed top with the hold margin of 4 ps, the balance stopped with lanes 0, 1 and 5 at +30.5 to
  +39.3 ps from their neighbours at SS, held by the BIST result paths (``bist_fail`` into
  ``u_bist.fail``, axi_clk registers with a whole axi_clk cycle of setup). With the floor, the
  latest was left at +13.7 ps (lane 1, +57.3 before). The hold buffers of the ECO stage mend the
  hold that the balance takes.
- X7 only: the setup repair after the clock tree and at global route keeps the placement's buffers
  (``repair_timing -skip_buffer_removal``).

X6 showed why the last item is needed. The setup repair after its clock tree removed 13 buffers,
among them the placement's repeaters on the 760 um net of ``scan_in[12]`` from the west edge to lane
3. The tool's own table:

.. code-block:: text

      Iter   | Removed | Resized | Inserted | Cloned |  Pin  |   Area   |    WNS   | ...  | Worst
          0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -151.898 | ...  | u_lane7/bist_start
        109* |      13 |      47 |        3 |      0 |     1 |    +0.0% | -663.372 | ...  | u_lane3/scan_in[0]

The net's far end then had 3.4 ns of slew on placement parasitics. A partition's input pin has no
slew limit of its own, so no later repair put repeaters back, and the path stayed the worst through
the ECO stage's first round (-11.7 ps at SS, 1.56 ns of slew at ``u_lane3/scan_in[0]`` on the
extracted route; release 1.1 kept three repeaters on the same net). The balance held lane 3 at
+22.9 ps, since any earlier clock on lane 3 worsened that path, and brought the other seven lanes
to -3.3 to -0.1 ps from their neighbours (+10.4 to +27.3 ps before). X6 was stopped at 17:24 in its
buffer step's detailed route, which ran slowly beside X7's route, to give the machine to X7. Its
figures at SS, from the stages' own reports:

==========================  ===============  ============
Stage                       Setup (ps)       Hold (ps)
==========================  ===============  ============
clock tree, before repair   -151.9 (31)      -140.6 (979)
clock tree, after repair    -660.4 (9)       +8.3
global route                -14.7 (35)       +10.8
routed, before the ECO      -34.9 (21)       -5.6 (1)
after the balance           -34.9 (21)       -15.5 (1)
after the first round       -11.7 (1)        +6.0
==========================  ===============  ============

The hold after the balance is a BIST result path of lane 0 (``bist_fail[3]``), which the slow buffer
session mended with one buffer. The flat offset read by the global route's repair was -6.6 ps and
by the ECO stage's sessions -2.7 ps: with the partitions balanced to their neighbours, flat timing's
budgets no longer count later than the SDC's, so the lane inputs kept their own budget.

X7 ran from the clock tree on X6's placement, which the change of 770218e's scripts did not
reach. The clock tree stage's repair now removed no buffer, and the stages up to the first ECO
round closed as follows. Its buffer step was first run with the partition pins' old hold margin of
14 ps on top of the new uncertainty, found 960 endpoints and placed 1,984 buffers, and was stopped
at 18:08 (commit fa9e671 sets that margin to 4 ps). The rerun from the extraction then found 890
endpoints under 4 ps and placed 1,795 buffers, 167 endpoints left without setup room, although
the hold session before it had left no endpoint under 3.1 ps at FF. The cause is the order of the
fast session: it opened the incremental window of the global route before it judged the endpoints,
so they were timed on the router's estimates instead of the extraction. Run in the other order on
the same database (5_2_5_eco), the session found one endpoint and placed one buffer; commit 6db5886
keeps that order. The detailed route of the 21,690 data nets ended with 0 violations, and the
second round of swap sessions closed setup at SS from -38.7 ps (46) to +3.4 ps.

==========================  ===============  ============
Stage                       Setup (ps)       Hold (ps)
==========================  ===============  ============
clock tree, before repair   -151.9 (31)      -140.6 (979)
clock tree, after repair    -48.3 (8)        +8.3
global route                -20.4 (45)       +11.1
routed, after the balance   -63.7 (12)       +1.9
after the first round       +6.2             +8.5 / +3.1 FF
after the second round      +3.4             +6.4 / +4.0 FF
==========================  ===============  ============

The balance brought all eight partitions to -3.5 to -0.4 ps from their neighbours at SS (+6.4 to
+40.8 ps before), and the ECO sessions read a flat offset of -8.4 ps, so the lane inputs kept the
SDC's budget. ``signoff run signoff/rectorite_fec.toml --only timing,sdc,clocks,electrical`` on the
final layout (19:09, X7's clone) printed:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 78 s
   FAIL  electrical   7 of 13 items passed, 78 s
           fail slew/func/SS: 27 pins over; worst hold8081/A 0.3381 ns (at most 0.32), eco_hold_f_165214438/Y 0.3349 ns (at most 0.32)
           fail slew/func/FF: 26 pins over; worst _12411_/B 0.3386 ns (at most 0.32), _12688_/B 0.3385 ns (at most 0.32)

Setup is +3.4 / +108.5 / +167.3 ps and hold +6.4 / +5.6 / +4.0 ps at SS / TT / FF in both modes,
with the partition pins' larger uncertainty. The clocks pass (port skew 30.9 ps core_clk and 18.6
ps axi_clk at SS, clock-pin slew 33.0 ps at TT). The slew misses are new. At SS, 24 of the 27 are
loads of one net of 102 loads, driven by a BUFx6f of SLVT (``place4212``, a select of the row
assembly), which no threshold-voltage swap can speed up; the others are the input of ``hold8081``,
the output of one fast-session hold buffer and ``place5070/A``. They appeared with the second
detailed route (2 pins over after the first round, 27 after the second); release 1.1's worst pin
was 315.2 ps. Which change of the route pushed that net over was not traced.

The full ``signoff run signoff/rectorite_fec.toml -j 8`` on the same layout, beside the first, printed
``SIGNOFF FAIL rectorite_fec (not signed off): 29 passed; failed: electrical, record``. The record
check compares with release 1.1's recorded figures, which a trial does not replace (cell area 3,533
against 3,214.2 um2, wire length 430,305 against 393,000 um). Everything else passed, DRC, LVS,
routing, IR drop (0.68% VDD, 0.74% VSS), gatesim (24 of 24, on the bench with the idle run's new
part) and mutants (27 of 30, 19 of 20) among them. The top has 24,765 placed cells (21,563 in
release 1.1) and draws 730.5 mW at TT.

``make flat-timing`` on these netlists and sign-off parasitics:

==========================  ====================  ====================
Check                       Release 1.1           X7
==========================  ====================  ====================
setup, top, func SS         -22.3 (45)            +16.1
setup, crossing, func SS    -50.1 (1)             -37.0 (2)
hold, top, func FF          +4.0                  +4.4
hold, crossing, func FF     -5.4 (14)             +7.1
hold, crossing, func SS     pass                  +8.1
setup and hold inside       +7.1 / +2.1           +7.2 / +2.0
==========================  ====================  ====================

``make flat-clock-means`` gives the partitions' registers 11.1 ps before the top's at SS (916.7
against 927.8 ps) and 3.8 ps after at FF (565.4 against 561.6), against +24.0 and +20.3 ps on
release 1.1. The setup miss at the top and the hold misses across are closed. The two setup misses
across are ``u_registers.cfg_correct`` into ``correct_enable`` of lanes 3 and 7, the far end of the
die from the spine's control registers. A flat report of the path (``flow/flat_timing.py
--extra-sdc`` with a ``report_checks`` line) shows 335 ps in lane 3's first cell behind the pin
(``u_lane3/hold8193``, BUFx2_R), driven by a BUFx5 of the top through a 61.7 fF net. A session on
the final top gives the slew at the partitions' data inputs: 371 of 616 pins over 40 ps, 75 over
100 ps, and up to 916 ps (``test_mode``), 840 ps (``scan_in[1]`` of lane 5) and 663 ps
(``cfg_correct`` of lane 7). Sign-off checks none of them, since the model's input pins carry no
slew limit, and the model's setup and hold times are scalars taken at the partition's own input
slew, so the model does not see the slow first stage that flat timing sees. Commit aca1aeb gives
every data input of the model a limit of 100 ps, which the top's repair keeps and sign-off checks.

Trial X8: the slew limit at the partition pins
----------------------------------------------

X8 rebuilt the top from its floorplan on release 1.1's partition at commit aca1aeb, by ``make
top-gds`` in a clone of its own from 19:34 to 21:53: the views with the 100 ps input slew limit,
the setup repair that keeps the placement's repeaters, the hold-buffer margin of 4 ps and the fast
buffer session judged on the extraction. The placement's repair found 682 slew violations (506 in
X6) and placed 969 buffers in them, most on the nets into the partitions. The stages' own figures
at SS (hold at FF where marked):

==========================  ===============  ==============
Stage                       Setup (ps)       Hold (ps)
==========================  ===============  ==============
placement                   +9.1             -57.0 FF (485)
clock tree, before repair   -208.4 (162)     -154.5 (1,036)
clock tree, after repair    -54.7 (26)       -6.2 (6)
global route                -13.1 (8)        +10.3
routed, after the balance   -36.0 (15)       -2.2 (2)
after the first round       +3.4             +10.5 / +4.0 FF
after the second round      +3.1             +10.8 / +2.7 FF
==========================  ===============  ==============

The balance brought the partitions to -2.9 to +2.8 ps from their neighbours at SS (+26.2 to +45.6
before). The buffer sessions placed 4 buffers at SS and 18 at FF (15, then 3 endpoints), against
1,795 in X7, and the detailed route of the data nets ended with 0 violations. ``signoff run
signoff/rectorite_fec.toml --only timing,sdc,clocks,electrical -j 6`` on the final layout printed:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 46 s
           fail slew/func/SS: 1 pins over; worst place7171/A 0.3273 ns (at most 0.32)
   PASS  slack        36 of 36 items passed, 46 s
   PASS  clocks       16 of 16 items passed, 169 s
   PASS  sdc          20 of 20 items passed, 170 s

Setup is +3.1 / +114.3 / +171.6 ps and hold +10.8 / +11.2 / +2.7 ps at SS / TT / FF in both
modes; port skew 26.5 ps (core_clk) and 42.9 ps (axi_clk) at SS; clock-pin slew 32.2 ps at TT. The
partition pins' new limit holds at every corner, and one pin of the top misses the library's slew
limit by 7.3 ps at SS. The full sign-off run, with DRC, was not run on X8 in this pass.

``make flat-timing`` on X8's netlists and sign-off parasitics, with release 1.1's partition, printed
``FLAT-TIMING PASS`` in both modes at both corners:

==========================  ====================  ====================  ====================
Check                       Release 1.1           X7                    X8
==========================  ====================  ====================  ====================
setup, top, func SS         -22.3 (45)            +16.1                 +10.5
setup, crossing, func SS    -50.1 (1)             -37.0 (2)             +27.7
setup, inside, func SS      +7.1                  +7.2                  +7.3
hold, top, func FF          +4.0                  +4.4                  +4.1
hold, crossing, func FF     -5.4 (14)             +7.1                  +3.7
hold, inside, func FF       +2.1                  +2.0                  +2.1
==========================  ====================  ====================  ====================

The shift mode gives the same hold figures. This is the first build of the top whose flat timing
passes, but it is a trial on a copied partition with one slew pin over the limit, and its
full sign-off run was not made. The next step is a release build of main with a fix for that pin.
