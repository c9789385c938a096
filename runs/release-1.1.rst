===========
Release 1.1
===========

Release 1.1 is commit e415a2b. It is the first build of both levels from one commit since the
update unit's clock-gate change and the partition's new ECO stage (runs/index.rst, After release
1.0): the partition is that of its third pass, and the top is built on that partition's views. Both
levels were built from a fresh clone by one ``make signoff`` without a restart, both sign-off runs
pass, and ``signoff run --release`` passes at both levels on the same build. This record gives the
procedure, each verdict and the figures.

1 Procedure
===========

The clone was made from main at e415a2b into ``/var/cache/rectorite-fec/release11`` with an empty
``build/``, beside the lock files' folder, and ``make signoff SIGNOFF_OPTIONS=--record`` ran in it
from 09:16 to 13:59 on 26 December, without a restart (``THREADS`` 8 for the partition, the top's own
12). ``signoff run signoff/fec_lane.toml --release`` ran on the same build from 11:56 to 12:39, after
the partition's sign-off run and beside the top's detailed route, and ``signoff run
signoff/rectorite_fec.toml --release`` from 12:43 to 14:09, beside the top's sign-off run and own
checks. A development trial in another working tree (runs/analysis.rst, Trials X5 and X5b) ran beside
the clone at a lower priority and with the out-of-memory killer's first claim on its processes; the
killer stopped its route at 12:50 and again at 13:58, and no process of the release was touched.

=====================================  ============================================================
Step                                   Time and verdict
=====================================  ============================================================
Partition, synthesis to GDS and views  09:16 to 11:09
Top's partition views                  11:09 to 11:12
Partition sign-off run                 SIGNOFF PASS fec_lane: 28 passed (11:12 to 11:54)
Top, synthesis to GDS                  11:12 to 12:43
Partition release run                  SIGNOFF PASS fec_lane: 29 passed (11:56 to 12:39)
Top sign-off run                       SIGNOFF PASS rectorite_fec: 30 passed (12:43 to 13:26)
Top release run                        SIGNOFF PASS rectorite_fec: 31 passed (12:43 to 14:09)
Partition Vt share, floorplan targets  pass (``check-vt``, ``check-floorplan``)
Partition model check                  pass (``lib-check``, ``lib-check-fails``)
Scan shift, both levels                pass (``scan-shift``, ``scan-shift-fails``)
Reset state, both levels               pass (``four-state``, ``four-state-fails``)
BIST of the 112 macros, final netlist  pass, 112 of 112 (``bist-netlist``, ``bist-netlist-fails``)
Flat timing                            fails, 4 counts (``flat-timing``, 13:26 to 13:37)
Idle-power ratio                       pass, 11.09% against 15% (``idle-power``, ``idle-power-fails``)
=====================================  ============================================================

``make signoff`` ended at 13:59 with exit status 2, since flat timing failed; it stands in signoff/pending
with its figures. As flat timing's main target failed, make did not start ``flat-timing-fails``
inside the step; it ran afterwards in the same clone (14:01 to 14:14) and passed: flat timing failed on
a top without ``u_lane5``, on a 600 ps period and on a partition net without parasitics, each for
its own reason. ``idle-power-fails`` ran inside the step and failed with the workload as its idle run
(99.86%), as it should.

The partition's synthesis netlist, final netlist, DEF and parasitics (but for the SPEF's date line)
and its three timing models equal those of its third pass (runs/fec_lane-route.rst, section 8), so
its figures below repeat that pass's. The top differs from release 1.0's from synthesis on, since
its partition views do.

2 Figures
=========

The README's table of targets is set from these runs.

=====================================  =========================  =============================
Figure                                 fec_lane                   rectorite_fec
=====================================  =========================  =============================
Setup WNS, func SS / TT / FF           +3.3 / +166.6 / +206.5 ps  +3.3 / +117.4 / +182.3 ps
Hold WNS, func SS / TT / FF            +12.7 / +11.9 / +1.2 ps    +8.0 / +12.0 / +4.0 ps
Setup and hold TNS, both modes         0                          0
Slew, capacitance                      0 pins over                0 pins over (worst 315.2 ps)
Clock-pin slew at TT, port skew at SS  56.8 ps, 40.3 ps           30.3 ps, 26.5 ps (33.4 ps axi_clk)
Mean core_clk arrival at SS            349.5 ps                   894.5 ps
Static drop, VDD / VSS                 0.408% / 0.376%            0.719% / 0.659%
Power at TT, workload (seed 14)        89.11 mW                   729.0 mW
Cells at synthesis, placed             49,499, 58,741             13,994, 21,563
Die                                    190.08 x 140.40 um         810.432 x 325.080 um
Router markers, DRC, LVS               0, pass, clean             0, pass, clean
Mutants, overall and control           26 of 30, 16 of 20         27 of 30, 17 of 20
Coverage, lines and branches           100%, 100%                 99.8%, 99.7%
Gate-level runs                        24 of 24                   24 of 24
=====================================  =========================  =============================

The drop of each rail summed over both levels is 1.13% on VDD and 1.04% on VSS, 1.41% and 1.29% at
1.25 times the workload's power, against 3%. These sums rest on the macro powers of 1.5 mW and
1.0 mW and on the memories' typical-only views, so they are estimates. The whole design holds
491,491 placed cells (8 x 58,741 and 21,563) and 112 SRAMs; the top's DRC deck ran on 542 of the
die's 2,706 windows, as ``signoff`` draws them.

The idle-power ratio passes for the first time on a build of both levels from one commit: 20.80 mW
of standard-cell power in the idle run against 187.60 mW in the workload run at TT, 11.09% (15.75
mW of the idle figure is the clock network, 74,331 of the 75,535 register clock pins are stopped).

Flat timing fails on the final netlists and sign-off parasitics of both levels, every driver
annotated (runs/analysis.rst, section Release 1.1):

- setup at SS at the top, -22.3 ps, 45 endpoints: lane inputs into the top's input registers
  (``lane_data[17]`` into ``g_lane[0].u_input.in_data[17]``);
- setup at SS across, -50.1 ps, 1 endpoint: ``scan_in[24]`` into a scan input of lane 6 in the
  func mode (``u_lane6/u_syndrome_engine.accumulator_odd[453]``);
- hold at FF across, -5.4 ps, 14 endpoints, in both modes: the top's input registers of lanes 2, 3,
  6 and 7 into their partitions (``g_lane[6].u_input.in_valid`` into
  ``u_lane6/u_lane_control.in_valid_q``).

3 Hand-off and what was not run
===============================

``make handoff`` ran in the clone after the target (14:14 to 14:16) and wrote 17 files to
build/handoff: the partition's GDS, LEF abstract, timing models at SS, TT and FF, netlist, SPEF,
SDC of both modes and grid, and the top's GDS, netlist, SPEF, SDC of both modes, bump map and grid,
with their checksums under the commit's name (SHA256SUMS).

No process of the make target was restarted or stopped. The two release runs ran beside the make
target, not after it.
