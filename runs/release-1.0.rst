===========
Release 1.0
===========

Release 1.0 is commit 54c98f6. Both levels were built from that commit's files to GDS by one
``make signoff`` in a clean clone, both sign-off runs pass, and ``signoff run --release`` was run at
both levels on the same build. This record gives the procedure, each verdict and the figures.

1 Procedure
===========

The clone was made from main at commit fb571b6 into a folder with an empty ``build/``. The release
commit was reached by fast-forwarding that clone as follows, and ``make`` rebuilt a stage only where
the content of its inputs had changed.

===================  ===========  ==============================================================
Time (UTC)           Commit       Step
===================  ===========  ==============================================================
25 Dec 22:19-23:27   fb571b6      ``make lane-handoff``: the partition from synthesis to GDS and its
                                  views. Its final netlist and parasitics equal those of the
                                  signed-off database of commit af24fa5 (the SPEF differs only in its
                                  date line), and its three timing models and abstract equal the
                                  fourth pass's.
23:29-23:35          6bb9cff      ``make signoff SIGNOFF_OPTIONS=--record``, stopped in the top's
                                  placement: its floorplan database differed from the fourth pass's
                                  (rectorite_fec-route.rst, section 11.3).
23:35-00:45          cc0cbc1      The same, with the west pins in name order, stopped in the top's
                                  final stage: the ECO stage left 6 hold endpoints at FF
                                  (rectorite_fec-route.rst, section 11.4).
00:45-01:00          3c1b5e9      The same from the ECO stage on, stopped when a sign-off run of slack,
                                  electrical and clocks on the layout showed that the pending slew
                                  row had nothing left under it.
01:00-01:01          3c33028      The same with the row removed, stopped because the top's sign-off
                                  run had started before the partition's, whose report its levels
                                  check reads.
01:01-02:27          54c98f6      ``make signoff SIGNOFF_OPTIONS=--record SIGNOFF_LANE_JOBS=5``. No
                                  stage of either layout was rebuilt, since none of their inputs
                                  differ from 3c1b5e9.
===================  ===========  ==============================================================

Between fb571b6 and 54c98f6 the files of the partition's stages are unchanged. The top's layout
comes from the stages run at cc0cbc1 (synthesis to detailed routing) and at 3c1b5e9 (ECO, final
stage and GDS), whose inputs equal those of 54c98f6. ``signoff run signoff/fec_lane.toml
--release`` and ``signoff run signoff/rectorite_fec.toml --release`` ran beside the make target, on
the same build and commit. The lock files were made reachable from the clone's folder at 00:11,
so that the lock check runs; the partition's first run at cc0cbc1 had judged it not applicable.

2 Verdicts
==========

The following table gives the verdict of each step.

=====================================  ============================================================
Step                                   Verdict
=====================================  ============================================================
Partition sign-off run                 SIGNOFF PASS fec_lane: 28 passed (01:01-01:25)
Partition release run                  SIGNOFF PASS fec_lane: 29 passed, release bars (01:01-01:30)
Top sign-off run                       SIGNOFF PASS rectorite_fec: 30 passed (01:25-02:06)
Top release run                        SIGNOFF PASS rectorite_fec: 31 passed, release bars (01:32-02:34)
Partition Vt share, floorplan targets  pass (``check-vt``, ``check-floorplan``)
Partition model check                  pass (``lib-check``, ``lib-check-fails``)
Scan shift, both levels                pass, 4 and 34 chains (``scan-shift``, ``scan-shift-fails``)
Reset state, both levels               pass (``four-state``, ``four-state-fails``)
BIST of the 112 macros, final netlist  pass, 112 of 112 (``bist-netlist``, ``bist-netlist-fails``)
Flat timing                            fails, 4 counts (``flat-timing``)
Idle-power ratio                       fails, 17.16% (``idle-power``)
=====================================  ============================================================

``make signoff`` ended at 02:27 with exit status 2, since flat timing and the idle-power ratio
failed; both stand in signoff/pending with their figures. Because their main targets failed, make
did not start ``flat-timing-fails`` and ``idle-power-fails`` inside the step; they were run
afterwards in the same clone (02:31 to 02:50), and both passed: flat timing failed on a top without
``u_lane5``, on a 600 ps period and on a partition net without parasitics, and the idle-power check
failed with the workload as its idle run, each for its own reason.

3 Figures
=========

The README's table of targets is set from these runs. The partition's figures equal those of its
earlier run on the same database (rectorite_fec-route.rst section 12 gives the top's in full).

=====================================  =========================  =============================
Figure                                 fec_lane                   rectorite_fec
=====================================  =========================  =============================
Setup WNS, func SS / TT / FF           +3.4 / +181.3 / +227.4 ps  +1.7 / +109.4 / +172.3 ps
Hold WNS, func SS / TT / FF            +9.3 / +8.6 / +2.8 ps      +5.2 / +2.7 / +4.1 ps
Setup and hold TNS, both modes         0                          0
Slew, capacitance                      0 pins over                0 pins over
Clock-pin slew at TT, port skew at SS  48.9 ps, 38.8 ps           37.4 ps, 22.8 ps
Static drop, VDD / VSS                 0.411% / 0.376%            0.645% / 0.657%
Power at TT, workload (seed 14)        89.33 mW                   731.5 mW
Cells at synthesis, placed             49,195, 59,252             13,994, 22,584
Die                                    190.08 x 140.40 um         810.432 x 325.080 um
Router markers, DRC, LVS               0, pass, clean             0, pass, clean
Mutants, overall and control           26 of 30, 16 of 20         27 of 30, 17 of 20
Coverage, lines and branches           100%, 100%                 99.8%, 99.7%
Gate-level runs                        24 of 24                   24 of 24
=====================================  =========================  =============================

The drop of each rail summed over both levels is 1.06% on VDD and 1.03% on VSS, 1.32% and 1.29% at
1.25 times the workload's power, against 3%. These sums rest on the macro powers of 1.5 mW and
1.0 mW and on the memories' typical-only views, so they are estimates. The whole design holds
496,600 placed cells (8 x 59,252 and 22,584) and 112 SRAMs.

The own checks that fail are given in runs/analysis.rst (section Release 1.0). Flat timing fails
at the top on the lane data inputs (setup -20.4 ps at SS, 63 endpoints), across the edge in setup
(-1.1 ps at SS, 1 endpoint) and in hold (-5.2 ps at FF, 26 endpoints, input registers of lanes 2, 3
and 6 into their partitions). Sign-off, which times the partitions by their models, passes both.
The idle-power ratio is 17.16% against 15%.

4 Hand-off, CI and what was not run
===================================

``make handoff`` was run in the clone after ``make signoff``. It ended at 02:33 with 17 files in
build/handoff (partition GDS, LEF, models at SS, TT and FF, netlist, SPEF, SDC of both modes and grid; top GDS,
netlist, SPEF, SDC of both modes, bump map and grid) and their checksums under the commit's name.
``.ci/run`` was run on this commit in a separate clean clone with an empty HOME, on 6 cores beside
the release, and passed in 27.7 minutes. The DRC deck of the top ran on 542 of the die's 2,706
windows, as ``signoff`` draws them.

No single uninterrupted ``make signoff`` from a fresh clone of 54c98f6 was made: the run above was
stopped and started again as the table of section 1 gives, and the layouts it signs off were built
in the same clone at earlier commits whose stage inputs equal those of 54c98f6.

5 Rebuild in one run
====================

Release 1.0 was built once more by a single ``make signoff SIGNOFF_OPTIONS=--record`` in a fresh
clone of main at commit 9f4f3d5, whose design, constraint, flow and sign-off files equal those of
54c98f6 (the later commits change the README, the documents, the run records and the pending
list). A first clone's run, started at 03:29 on 26 December, was stopped at 04:00 by the kernel's
out-of-memory killer in the partition's detailed route, beside a development route in another
working tree; the clone was deleted and made again, and the run below is the second. It ran from
04:03 to 07:52 without a restart. Its partition's detailed route was held from 04:22 to 04:42 by a
stop signal, for memory, while the other tree's route ended.

==================================  ==============================================================
Step                                Verdict
==================================  ==============================================================
Partition, synthesis to GDS         04:03 to 05:33
Partition sign-off run              SIGNOFF PASS fec_lane: 28 passed (05:35 to 06:13)
Top, synthesis to GDS               05:33 to 07:00
Top sign-off run                    killed by the out-of-memory killer after 483 s (07:07)
Partition Vt share, floorplan,      pass (``check-vt``, ``check-floorplan``, ``lib-check``,
model check                         ``lib-check-fails``)
Scan shift, reset state, BIST       pass (``scan-shift``, ``four-state``, ``bist-netlist`` and
                                    their ``-fails`` runs; 4 and 34 chains, 112 of 112 macros)
Flat timing                         fails, 4 counts; ``flat-timing-fails`` passes (run after)
Idle-power ratio                    fails, 17.16%; ``idle-power-fails`` passes (run after)
Partition release run               SIGNOFF PASS fec_lane: 29 passed (07:37 to 08:15)
Top release run                     SIGNOFF FAIL rectorite_fec: 30 passed, routing check's tool
                                    killed by the out-of-memory killer (07:01 to 08:21)
Top sign-off run, again             SIGNOFF PASS rectorite_fec: 30 passed (08:22 to 08:53, alone
                                    on the machine)
==================================  ==============================================================

The partition's final netlist, DEF and parasitics equal release 1.0's (the SPEF but for its date
line), as do its three timing models, and its GDS differs only in the dates of its library and
structure records. Its sign-off run gave release 1.0's figures exactly, so ``--record`` left
runs/signoff.csv unchanged.

The top's synthesis, floorplan and placement equal release 1.0's (``3_place.odb`` is byte-equal),
but its clock-tree stage does not repeat: from the same placement, at the same 12 threads, two
cells came out with the other vertical orientation (``clkdelay_5647329`` and ``hold9329``, FS
against S), and the detailed routes and the ECO stage differ from there on (45, 319 and 23 swaps
against 44, 333 and 24; the flow's own setup WNS at SS +0.9 ps against +1.7 ps). The stage's last
steps are a detailed placement and ``optimize_mirroring``, the likely source; this is open.

The top's sign-off run was killed at 07:07, together with two routing-check tools of a partition
release run started beside it outside the make target, when the machine ran out of memory. It had exported the
layout and written the SS and FF parasitics, so the flat timing and the idle power ran on them.
``signoff run signoff/rectorite_fec.toml --release`` ran on the same build from 07:01, beside the
make target, and lost one tool of its routing check to the same event (``openroad exited with -9``
on tile 17), so it failed on that check with the other 30 passed. Its figures: setup WNS at SS, TT
and FF +0.9, +111.6 and +172.6 ps, hold +5.2, +3.2 and +4.0 ps, TNS 0; 0 pins over the slew limit
(worst 315.2 ps at SS); clock-pin slew 37.5 ps at TT, port skew 22.1 ps at SS; static drop 0.645%
on VDD and 0.657% on VSS; 731.5 mW at TT; 13,994 cells at synthesis and 22,584 placed; DRC clean
on its 542 windows; mutants 27 of 30; coverage 99.8% of lines and 99.7% of branches. The partition's
release run, started again at 07:37 after its first try had lost a routing tool at 07:07, passed.
The top's sign-off run was then run again on the same build, with ``--record`` and nothing beside
it, and gave ``SIGNOFF PASS rectorite_fec: 30 passed``, with the release run's figures above and the
routing check passed. Its ``--record`` changed three of the top's rows in the clone's
runs/signoff.csv (setup slack 0.000891 ns, hold slack 0.00321 ns, wire 415,590 um); the committed
file keeps release 1.0's, which the README's table gives.

Flat timing failed on 4 counts, as on release 1.0: setup -21.0 ps at SS at the top (62 endpoints,
lane_data[214] into ``g_lane[3].u_input.in_data[22]``), -0.8 ps across (1 endpoint), and hold
-5.6 ps at FF across (26 endpoints). The idle ratio is 17.16% (32.60 of 189.96 mW).
