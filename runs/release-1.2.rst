===========
Release 1.2
===========

Release 1.2 is commit a0da2b5. It is the first build of both levels from the top's new flow
(runs/analysis.rst, Trials X6 and X7, Trial X8, Trial X9): the partitions' clock branches balanced
against their neighbours, the lane and scan inputs closed against flat timing's budget, the
partition pins' uncertainty for the partition's own tree, the partition model's 100 ps input slew
limit, hold buffers for each corner with a new detailed route, and, since trial X9, larger drivers
for the pins near the slew limit ahead of that route. Both sign-off runs pass, ``signoff run
--release`` passes at both levels, and every own check passes except flat timing, which misses hold at SS on
three lane inputs by up to 3.4 ps. This record gives the procedure, each verdict and the figures.

1 Procedure
===========

The clone was made from main at b6ef52c into ``/var/cache/rectorite-fec/rel12`` with an empty
``build/``, beside the lock files' folder, on 26 December at 22:28, and ``make lane-handoff``, the
first step of ``make signoff``, ran in it with ``THREADS`` 8 for the partition: synthesis to GDS
and the top's three partition views. While the partition was in detailed routing, the clone was
moved to a0da2b5, whose only change from b6ef52c is the top's ECO script
(``flow/rectorite_fec/eco_buffers.tcl``), which no partition stage reads. ``make lane-handoff``
ended at 00:32:53 on 27 December, and ``make signoff SIGNOFF_OPTIONS=--record THREADS=8`` then ran
in the same clone at a0da2b5 from 00:32:53, without a restart. Every stage reruns by the content of
its inputs, so make found the partition's stages and views done and started with the partition's
sign-off run and the top's synthesis; a clean clone of a0da2b5 builds the same partition.

The partition's stages repeat exactly: its synthesis netlist and the figures of each stage equal
those of release 1.1 (the partition's third pass), and so do its sign-off figures. The top's
clock-tree stage does not repeat exactly at its 12 threads (README), so the top's global route
and later stages differ from trial X9, which ran the same top flow on the same partition.

=====================================  ============================================================
Step                                   Time and verdict
=====================================  ============================================================
Partition, synthesis to GDS and views  22:28 to 00:32 (``make lane-handoff``)
Partition sign-off run                 SIGNOFF PASS fec_lane: 28 passed (00:32 to 01:17)
Top, synthesis to GDS                  00:33 to 03:01
Partition release run                  SIGNOFF PASS fec_lane: 29 passed (01:19 to 02:03)
Top sign-off run                       SIGNOFF PASS rectorite_fec: 30 passed (03:01 to 03:47)
Top release run                        SIGNOFF PASS rectorite_fec: 31 passed (04:01 to 05:00)
Partition Vt share, floorplan targets  pass (``check-vt``, 4.6% SLVT; ``check-floorplan``)
Partition model check                  pass (``lib-check``, ``lib-check-fails``), largest 2.25 ps
Scan shift, both levels                pass (``scan-shift``, ``scan-shift-fails``), 4 and 34 chains
Reset state, both levels               pass (``four-state``, ``four-state-fails``)
BIST of the 112 macros, final netlist  pass, 112 of 112 (``bist-netlist``, ``bist-netlist-fails``)
Flat timing                            fails, hold at SS, 3 endpoints (``flat-timing``, 03:47 to 03:59)
Idle-power ratio                       pass, 11.20% against 15% (``idle-power``, from 03:59)
=====================================  ============================================================

``make signoff`` ended at 04:25 with exit status 2, since flat timing failed; it stands in
signoff/pending with its figures. As flat timing's main target failed, make did not start
``flat-timing-fails`` inside the step; it ran afterwards in the same clone (04:28 to 04:41) and
passed: flat timing failed on a top without ``u_lane5`` (where the session also stopped on a Tcl
error after naming the missing instance), on a 600 ps period and on a partition net without
parasitics, each for its own reason, besides the three hold misses below. ``idle-power-fails`` ran
inside the step and failed with the workload as its idle run (99.86%), as it should.

2 Figures
=========

The README's table of targets is set from these runs.

=====================================  =========================  =============================
Figure                                 fec_lane                   rectorite_fec
=====================================  =========================  =============================
Setup WNS, func SS / TT / FF           +3.3 / +166.6 / +206.5 ps  +4.2 / +114.3 / +171.8 ps
Hold WNS, func SS / TT / FF            +12.7 / +11.9 / +1.2 ps    +5.1 / +9.7 / +4.0 ps
Setup and hold TNS, both modes         0                          0
Slew, capacitance                      0 pins over                0 pins over (worst 305.0 ps)
Clock-pin slew at TT, port skew at SS  56.8 ps, 40.3 ps           32.2 ps, 23.8 ps (40.5 ps axi_clk)
Mean core_clk arrival at SS            349.5 ps                   951.6 ps
Static drop, VDD / VSS                 0.408% / 0.376%            0.758% / 0.682%
Power at TT, workload (seed 14)        89.11 mW                   731.5 mW
Cells at synthesis, placed             49,499, 58,741             13,994, 24,240
Die                                    190.08 x 140.40 um         810.432 x 325.080 um
Wire length                            387,723 um                 463,413 um
Router markers, DRC, LVS               0, pass, clean             0, pass, clean
Mutants, overall and control           26 of 30, 16 of 20         27 of 30, 19 of 20
Coverage, lines and branches           100%, 100%                 99.8%, 99.7%
Gate-level runs                        24 of 24                   24 of 24
=====================================  =========================  =============================

The shift mode's hold equals the func mode's at both levels. The drop of each rail summed over both
levels is 1.17% on VDD and 1.06% on VSS, 1.46% and 1.32% at 1.25 times the workload's power,
against 3%. These sums rest on the macro powers of 1.5 mW and 1.0 mW and on the memories'
typical-only views, so they are estimates. The whole design holds 494,168 placed cells (8 x 58,741
and 24,240) and 112 SRAMs; the top's DRC deck ran on 542 of the die's 2,706 windows, as ``signoff``
draws them.

The top has 2,677 more placed cells than release 1.1 (21,563) and 18% more wire (393,000 um): the
placement's repair of the partition pins' 100 ps slew limit placed 969 buffers on the nets into
the partitions (trial X8), and the ECO stage's hold buffers and resized drivers add the rest. The
mutant draws are those of the bench with the idle run's new part (runs/mutants.rst, section 9.4),
so the top's control draw catches 19 of 20 (17 in release 1.1).

The top's flow figures by stage, timing at SS (hold at FF where marked):

==========================  ===============  ==============
Stage                       Setup (ps)       Hold (ps)
==========================  ===============  ==============
placement                   +9.1             -57.0 FF
clock tree, before repair   -54.7 (-532.3)   -6.2
clock tree, after repair                     +6.6 FF
global route                -11.1 (-36.1)    +10.1 / +10.1 FF
after the first round       +4.2             +1.4
final                       +4.2             +5.1 / +4.0 FF
==========================  ===============  ==============

The ECO's slow buffer session resized 47 drivers (60 pins over 272 ps, 11 left over it), and the
sessions placed 3 hold buffers at SS and 3 at FF; the new detailed route ended with 0 violations
and no pin over the slew limit. The partitions were clocked 17.9 ps before their neighbours at SS
on the final layout and 25.3 ps after at FF (flow figures of the final stage).

The idle-power ratio passes on the bench's new idle run: 21.36 mW of standard-cell power in the
idle window against 190.66 mW in the workload's at TT, 11.20% (15.96 mW of the idle figure is the
clock network; 74,331 of the 75,535 register clock pins are stopped).

3 Flat timing
=============

``make flat-timing`` on the final netlists and sign-off parasitics of both levels, every driver
annotated, failed in the func and shift modes at SS on hold, and passed at FF and on setup:

==========================  ====================  ====================  ====================
Check                       Release 1.1           Trial X9              Release 1.2
==========================  ====================  ====================  ====================
setup, top, func SS         -22.3 (45)            +9.0                  +18.1
setup, crossing, func SS    -50.1 (1)             +27.0                 +20.9
setup, inside, func SS      +7.1                  +7.3                  +7.3
hold, top, func SS          pass                  +3.1                  -3.4 (3)
hold, crossing, func SS     pass                  +14.0                 +11.0
hold, top, func FF          +4.0                  +4.0                  +4.1
hold, crossing, func FF     -5.4 (14)             +4.9                  +6.3
hold, inside, func FF       +2.1                  +2.1                  +2.1
==========================  ====================  ====================  ====================

The three misses are lane inputs into the top's input registers, ``lane_data[423]`` into
``g_lane[6].u_input.in_data[39]`` (-3.37 ps), ``lane_data[61]`` into ``g_lane[0].u_input.in_data[61]``
(-2.86 ps) and ``lane_data[250]`` into ``g_lane[3].u_input.in_data[58]`` (-1.12 ps), 7.35 ps in all,
the same in the shift mode. Sign-off gives the top's hold +5.1 ps at SS. Flat timing counts the
inputs' budgets from the mean clock arrival over every register of both levels; the SDC counts them
from the mean over the top's. On this layout the partitions' registers are clocked earlier than the
top's at SS, so flat timing's mean is 11.4 ps earlier (940.1 against 951.6 ps, 12.0 ps with the
late derate), and the inputs' data may change that much earlier against the top's capture clock.
The ECO stage's slow sessions moved only the setup budget by the offset (``eco_clock::flat_budget``),
and only when it is positive; X9's offset was -9.6 ps, and its hold at SS kept +3.1 ps there.

A session on this release's final database with commit 87ae7bd's ``flat_budget``, which gives the
lane and scan inputs the offset as their minimum input delay when it is negative, found the offset
of -12.0 ps, the four lane inputs nearest the margin at -1.0 to +5.1 ps of hold at SS, and the
slow session's hold repair mended them with 4 threshold-voltage swaps to +8.1 to +13.5 ps, with
setup at +4.2 ps.

4 Worst paths
=============

The worst paths of the top's sign-off run, from its reports (``build/signoff/rectorite_fec/timing``),
data part only, times in ns:

.. code-block:: text

   func SS setup, slack +0.0042: lane_sob[7] (input port) -> g_lane[7].u_input.word_index[7]$_SDFF_PP0_
                              0.4500    1.4645 v input external delay
     1   22.6498    0.0805    0.0462    1.5107 v lane_sob[7] (in)
     1   24.1131    0.0857    0.0944    1.6051 v hold11475/Y (BUFx4_ASAP7_75t_R)
     6    8.8843    0.0221    0.0782    1.6832 v wire5305/Y (BUFx12f_ASAP7_75t_R)
     5    6.4801    0.1008    0.0613    1.7446 ^ _18178_/Y (INVx1_ASAP7_75t_R)
     1    1.5171    0.0405    0.0405    1.7851 v _18206_/Y (OAI21x1_ASAP7_75t_R)
     1    1.5887    0.0400    0.0332    1.8182 ^ _18207_/Y (AOI21x1_ASAP7_75t_R)
                    0.0400    0.0004    1.8186 ^ g_lane[7].u_input.word_index[7]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)

   func FF hold, slack +0.0040: g_column[1].u_merge.g_entry[1].stored[64]$_DFF_P_ -> u_fabric.fab_data[192]$_SDFF_PN0_
                    0.0084    0.0011    0.5258 ^ g_column[1].u_merge.g_entry[1].stored[64]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     2    0.9564    0.0124    0.0289    0.5547 ^ g_column[1].u_merge.g_entry[1].stored[64]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     1    1.2246    0.0064    0.0108    0.5655 ^ _12006_/Y (OR2x2_ASAP7_75t_SL)
     1    1.5923    0.0084    0.0063    0.5718 v _12007_/Y (OAI21x1_ASAP7_75t_R)
     1    2.2385    0.0139    0.0145    0.5863 v _19763_/Y (AND3x1_ASAP7_75t_R)
                    0.0140    0.0006    0.5869 v u_fabric.fab_data[192]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)

The setup path is a lane input, whose 450 ps budget counts from the mean clock arrival of the top's
registers; the hold path is a column merge into a fabric register in the spine.

5 Hand-off and what was not run
===============================

``make handoff`` ran in the clone after the target (04:41 to 04:43) and wrote 17 files to
build/handoff: the partition's GDS, LEF abstract, timing models at SS, TT and FF, netlist, SPEF,
SDC of both modes and grid, and the top's GDS, netlist, SPEF, SDC of both modes, bump map and grid,
with their checksums under the commit's name (SHA256SUMS).

The first ``signoff run signoff/rectorite_fec.toml --release`` started at 03:01 beside the top's
sign-off run, the three netlist checks and the partition's own checks, and the out-of-memory
killer stopped it at 03:10, after 17 of its checks had passed; none of the make target's
processes was touched. A second run, beside the make target's idle-power step, the later
``flat-timing-fails`` and ``make handoff``, and trial X10 until 04:13, ran from 04:01 to 05:00 and
printed ``SIGNOFF PASS rectorite_fec: 31 passed``; its record check compared the run's figures with those that the top's sign-off run had just recorded in runs/signoff.csv.

A trial of commit 87ae7bd's ECO stage on a copy of this release's routed top (X10) ran beside the
release runs with the out-of-memory killer's first claim on its processes, and the killer stopped
its detailed route at 04:13; it gave no figure. No process of the make target was restarted or
stopped.
