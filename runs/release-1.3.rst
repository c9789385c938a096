===========
Release 1.3
===========

Release 1.3 is commit 2102d40. Its flow equals that of commit 87ae7bd, whose ECO stage closes the
lane and scan inputs' hold against flat timing's budget where that counts earlier than the SDC's,
the cause of release 1.2's flat-timing miss (runs/release-1.2.rst, section 3; runs/analysis.rst,
Trial X10). Both sign-off runs pass, ``signoff run --release`` passes at both levels, and every own
check passes, flat timing included. This record gives the procedure, each verdict and the figures.

1 Procedure
===========

The clone was made from main at 2102d40 into ``/var/cache/rectorite-fec/rel13`` with an empty
``build/``, beside the lock files' folder, on 27 December at 05:45, and ``make signoff
SIGNOFF_OPTIONS=--record THREADS=8`` ran in it from 05:45 to 12:45 without a restart. The
partition's ``signoff run --release`` ran beside it from 08:48, once the partition's sign-off run
had ended, and the top's from 11:25, once the three netlist checks had ended, beside the last
23 minutes of the top's sign-off run and the flat-timing and idle-power steps.

Both levels repeat release 1.2's build up to the top's ECO stage: the partition's netlists and
parasitics equal release 1.2's (the SPEF differs in its date line alone), and so does the top's
routed database ahead of the ECO stage (``5_route.odb``, byte for byte), since the top's clock-tree
stage gave the same result at its 12 threads this time. The ECO stage is the first that differs,
and it repeats trial X10, which ran the same stage on a copy of release 1.2's route at 8 threads.

The following table gives each step's time and verdict.

=====================================  ============================================================
Step                                   Time and verdict
=====================================  ============================================================
Partition, synthesis to GDS and views  05:45 to 08:03 (``make lane-handoff``, inside the target)
Partition sign-off run                 SIGNOFF PASS fec_lane: 28 passed (08:03 to 08:48)
Top, synthesis to GDS                  08:03 to 10:55
Partition release run                  SIGNOFF PASS fec_lane: 29 passed (08:48 to 09:38)
Top sign-off run                       SIGNOFF PASS rectorite_fec: 30 passed (10:55 to 11:48)
Top release run                        SIGNOFF PASS rectorite_fec: 31 passed (11:25 to 13:04)
Partition Vt share, floorplan targets  pass (``check-vt``, 4.6% SLVT; ``check-floorplan``)
Partition model check                  pass (``lib-check``, ``lib-check-fails``), largest 2.25 ps
Scan shift, both levels                pass (``scan-shift``, ``scan-shift-fails``), 4 and 34 chains
Reset state, both levels               pass (``four-state``, ``four-state-fails``)
BIST of the 112 macros, final netlist  pass, 112 of 112 (``bist-netlist``, ``bist-netlist-fails``)
Flat timing                            pass (``flat-timing``, ``flat-timing-fails``, 11:48 to 12:17)
Idle-power ratio                       pass, 11.20% against 15% (``idle-power``, ``idle-power-fails``, 12:17 to 12:45)
=====================================  ============================================================

``make signoff`` ended at 12:45 with exit status 0, every step passed.

2 Figures
=========

The README's table of targets is set from these runs. Every sign-off figure of both levels equals
release 1.2's (runs/release-1.2.rst, section 2), and the top's power differs from it in the sixth
digit.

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
and 24,240) and 112 SRAMs, and the top's DRC deck ran on 542 of the die's 2,706 windows, as
``signoff`` draws them.

The top's flow figures by stage equal release 1.2's up to the detailed route. The ECO stage's
figures, timing at SS (hold at FF where marked), are those of trial X10:

==========================  ===============  ==============
Stage                       Setup (ps)       Hold (ps)
==========================  ===============  ==============
placement                   +9.1             -57.0 FF
clock tree, after repair    -54.7 (-532.3)   +6.6 FF
global route                -11.1 (-36.1)    +10.1 / +10.1 FF
after the first round       +4.2             +4.7
final                       +4.2             +5.1 / +4.0 FF
==========================  ===============  ==============

The ECO's first slow session read a flat-timing offset of -12.3 ps, and with it the lane inputs'
minimum delay. It resized 47 drivers for the slew (60 pins over 272 ps, 11 left over it) and found
3 hold endpoints under their margin at SS, which took 3 hold buffers. The fast session placed 3
more, and the new detailed route ended with 0 violations. The second round read an offset of -12.0
ps and made 3 Vt swaps at SS and 4 at FF. The final netlist equals trial X10's.

The idle-power ratio passes: 21.36 mW of standard-cell power in the idle window against 190.66 mW
in the workload's at TT, 11.20% (15.96 mW of the idle figure is the clock network, and 74,331 of
the 75,535 register clock pins are stopped), as in release 1.2 and trial X10.

3 Flat timing
=============

``make flat-timing`` on the final netlists and sign-off parasitics of both levels, every driver
annotated, printed ``FLAT-TIMING PASS`` in both modes at both corners. The following table compares
it with release 1.2 (func mode, ps, failing endpoints in parentheses).

==========================  ====================  ====================
Check                       Release 1.2           Release 1.3
==========================  ====================  ====================
setup, top, func SS         +18.1                 +18.1
setup, crossing, func SS    +20.9                 +20.9
setup, inside, func SS      +7.3                  +7.3
hold, top, func SS          -3.4 (3)              +3.0
hold, crossing, func SS     +11.0                 +11.0
hold, inside, func SS       +17.5                 +17.5
hold, top, func FF          +4.1                  +4.1
hold, crossing, func FF     +6.3                  +6.3
hold, inside, func FF       +2.1                  +2.1
==========================  ====================  ====================

The three lane inputs that failed in release 1.2 now hold +5.7 ps (``lane_data[61]``), +7.4 ps
(``lane_data[250]``) and +8.1 ps (``lane_data[423]``) at SS, and the worst hold at SS is
``lane_data[60]`` into ``g_lane[0].u_input.in_data[60]`` at +3.0 ps. The shift mode gives the same
hold. ``flat-timing-fails`` ran inside the step and passed: flat timing failed on a top without
``u_lane5``, on a 600 ps period and on a partition net without parasitics, each for its own reason.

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

``make handoff`` ran in the clone after the target (12:50 to 12:52) and wrote 17 files to
build/handoff: the partition's GDS, LEF abstract, timing models at SS, TT and FF, netlist, SPEF,
SDC of both modes and grid, and the top's GDS, netlist, SPEF, SDC of both modes, bump map and grid,
with their checksums under the commit's name (SHA256SUMS).

Both ``signoff run --release`` runs ran beside the make target, the partition's on 3 jobs from
08:48 to 09:38 beside the top's flow, and the top's on 4 jobs from 11:25 to 13:04. No process
was stopped or restarted.
Trial X10 (runs/analysis.rst) ran the same ECO stage on a copy of release 1.2's route in another
clone, and the partition's and top's mutant draws of section 9.10 of runs/mutants.rst ran on
main's later bench beside this build; none of these touched the clone.

6 Sign-off on the later bench
=============================

The bench changed after the release (runs/mutants.rst, sections 9.10 and 9.12), while the design,
constraint and flow files did not. The release's clone, with its build, was therefore moved to
commit 104a8fa and both sign-off runs were repeated on the release's layout, side by side and each
into a folder of its own:

.. code-block:: text

   signoff run signoff/fec_lane.toml -j 5 --out build/signoff_s13/fec_lane
   signoff run signoff/rectorite_fec.toml -j 8 --out build/signoff_s13/rectorite_fec

Both passed, from 16:04 to 16:27 and to 16:41:

.. code-block:: text

   SIGNOFF PASS fec_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rectorite_fec: 31 passed; not applicable: frozen, antenna, faults

The layout figures equal section 2's. The following table gives the figures of the bench that
changed.

==========================  ===================  ===================  ===================  ===================
Figure                      fec_lane, release    fec_lane, 104a8fa    rectorite_fec,       rectorite_fec,
                                                                      release              104a8fa
==========================  ===================  ===================  ===================  ===================
Mutants, all                26 of 30             26 of 30             27 of 30             27 of 30
Mutants, control            16 of 20             17 of 20             19 of 20             20 of 20
Lines, branches covered     100%, 100%           100%, 100%           99.8%, 99.7%         99.8%, 99.7%
Gate-level runs             24 of 24             24 of 24             24 of 24             24 of 24
Bench runs, simulation      12 of 12             12 of 12, 28.0 s     12 of 12             12 of 12, 27.3 s
==========================  ===================  ===================  ===================  ===================

The idle-power script, run on the release's netlists with this bench (runs/mutants.rst, section
9.12), gave 11.20% as before. Both ``signoff run --release`` runs were then repeated at commit
1880d77, whose bench is that of 104a8fa, at the lowest priority beside a CI run, from 16:42:

.. code-block:: text

   signoff run signoff/fec_lane.toml --release -j 4 --out build/signoff_s13/fec_lane_release
   SIGNOFF PASS fec_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff run signoff/rectorite_fec.toml --release -j 6 --out build/signoff_s13/rectorite_fec_release
   SIGNOFF PASS rectorite_fec: 31 passed; not applicable: frozen, antenna, faults

They ended at 17:13 and 17:34, with the figures of the table above (mutants 26 of 30 and 17 of 20,
27 of 30 and 20 of 20). The make target's own steps other than the idle ratio (scan shift, reset
state, BIST on the final netlist, flat timing, the partition's model, Vt and floorplan checks) were
not repeated, since none of them reads the idle run.
