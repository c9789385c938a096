=====================================================
Gate edits for the RTL repairs after release 1.3
=====================================================

1 Changes
=========

Three defects of the RTL were repaired after release 1.3 (index.rst, section After release 1.3):

- After a reset of both domains the lanes took their first words under CTRL as it was before the
  reset, or under its flops' power-up state, because the control-port reset reaches CTRL only at
  the third ``axi_clk`` edge after the restart (core edge 10) and the lanes take words from core
  edge 6. The top now records in ``ctrl_stale``, while the core is in reset, that a stage of the
  control domain's reset is low, and from the release until the port opens the lanes read CTRL's
  reset value (commits 5268cfb and b8b5e89).
- The partition's BIST took a ``bist_start`` registered in the cycle after the last operation,
  while the last read was still compared, so the first run never reported. A start is now taken
  only with no run and no compare under way, and ``busy`` follows only a taken start (5268cfb).
- The override of the first item ended when the control port opened, on ``core_running``, a
  shift of ``axi_clk`` registers without a reset. At power-up no ``axi_clk`` edge need come during
  the reset, so it could read all ones at the first edge after the restart (core edge 6), before
  CTRL took its reset value at core edge 8 or 10. ``restart_count``, a ``core_clk`` count that the
  core reset clears, now counts six edges after ``core_reset_n`` rises, and the override ends with
  it. The override leaves ``reset_control`` through a register, so it acts on the words of the
  second to the seventh edge after ``core_reset_n`` rises; CTRL holds its reset value from the
  sixth, so the lanes read the same words as before after a reset in traffic. The control port
  still opens on ``core_running``: at power-up the master is held in reset up to the third
  ``ctl_clk`` edge (Integration notes, section 6).

Both levels were signed off at release 1.3, so the repairs are made as gate edits in release
1.3's routed databases rather than by a new run, which would have replaced closed layouts by new
ones for a change of a few gates.

2 Procedure
===========

The layout of both levels is built from release 1.3's RTL: ``build/base_rtl`` is ``rtl/`` with
``flow/function_eco.patch`` (``git diff 2102d40 -- rtl``, written by ``make function-eco-patch``)
taken back out. Synthesis from that copy gives netlists byte-equal to those of release 1.3's RTL at
both levels, so the content hashes of every later stage are unchanged and the layout chains repeat
release 1.3's databases.

For each level, ``flow/function_eco.mk`` then builds ``build/LEVEL/patched``:

=====================  ==========================================================================
File                   Content
=====================  ==========================================================================
``1_synth.v``          synthesis of the current RTL, which sign-off reads as ``files.synth``
``5_2_eco.odb``        the level's signed-off ``6_final.odb`` with the edits of
                       ``flow/LEVEL/function_eco.tcl``, placed and routed (at the top
                       after two more steps, section 3)
``6_final.*``          the unchanged final stage run on it (database, netlist, DEF, SDC, SPEF)
``6_final.gds``        the stream of that DEF
``lane_views/``        (top only) the partition's views cut from its edited layout
=====================  ==========================================================================

An edit creates its cells beside the registers that they serve, removes the fill within 3 um of
them, legalizes with every other cell locked, destroys the wires of each touched net, routes
globally and in detail again, and puts the fill back. Sign-off's ``equiv`` check proves the edited
netlist equal to ``patched/1_synth.v`` register by register, and ``rtl`` compares it with the RTL.

The base stages of this record were built from commit 1a7d370 in a clone on this machine (the
machine's build cache was new), and copied into main's build folder, where ``make`` found every
stage's hash unchanged up to the final stage of each level.

3 Edits
=======

The partition's edit inserts an OR of ``start_q``'s output (QN, the inverse of the register) with
``check_valid`` between the flop and every functional load, which then reads the taken start. The
scan path keeps the flop's own output: the branch of hold buffers that leads to the next flop's
scan input moves to the flop's new net at its first buffer.

The top's edit puts the new ``core_clk`` registers of the RTL at the left edge of the spine,
beside ``u_reset.core_stage_n`` and the control domain's reset stages: two synchronizer stages of
the control domain's first reset stage, ``ctrl_stale`` and the three bits of ``restart_count``,
with their logic. They take ``core_clk`` from ``core_stage_n``'s clock net and ``core_reset_n``
from the copy of its buffer tree whose load lies nearest. That branch of the tree is about 120 ps
later at SS than the control domain's registers, so the two short paths from them pass chains of
five and four BUFx2 hold buffers. ``ctrl_reset_pending``, the registered override, stands at the
centre of the ten NANDs below, fed along the spine by repeaters, and takes its clock from the
nearest leaf buffer of the ``core_clk`` tree, ahead of the branch delays; its QN, through one
BUFx12f, is ``pending_n``. Each of the ten inverters between a CTRL bit's QN and the lanes becomes
a NAND with ``pending_n``; where the inverter was stronger than the largest NAND, a buffer of its
drive follows the NAND. The new registers are plain flops outside the scan chains.

Two scripted steps follow on the routed edit, each from the database of the one before. The
first (``flow/rectorite_fec/function_eco_fix.tcl``) repairs the misses of the edit's final stage:
``ctrl_reset_pending``'s input carried ``core_reset_n`` from the left edge and missed setup by
160.3 ps at SS, so the AND with ``core_reset_n`` moves beside the register and takes the nearest
copy of that reset; and the override reached the ``cfg_enable`` pins of lanes 5 and 1 29.1 and
20.8 ps too early at FF, so their NANDs take ``pending_n`` through six hold buffers (those paths
had over 650 ps of setup slack at SS). It routes again like the edit. The second
(``function_eco_swap.tcl``) routes nothing: after the first, lane 2's ``cfg_enable`` missed hold
by 5.2 ps at FF, so the register and the last buffer before that pin take RVT; and a sign-off
probe found 39 nets without parasitics, because the edits had named many nets after the cells that
drive them and the SPEF's coupling nodes then matched no pin (STA-1652), so those 33 nets take the
suffix ``_net``; after that, 11 nets at the five new registers whose names have bit indices still
had none, since the edits had named them with plain brackets where the database keeps the
synthesized names' brackets escaped, so those names take the escaped form. The make targets keep the three databases as ``5_2_1_edit``, ``5_2_2_fix`` and
``5_2_eco``.

A first version of the RTL change ended the override and opened the control port at the end of
the count, with the combinational override of the first repair. On the edited layout the port's
logic then had one ``core_clk`` cycle from the count where it had two ``axi_clk`` ones (setup
-372.2 ps at SS into the BIST fail gate, -598.5 ps at ``axi_awready``), and the override, which
then started at the left edge and carried ``core_reset_n``'s buffer tree, missed the partitions'
CTRL pins by up to 893.6 ps (flow figures of that run's final stage). Hold missed by 46.1 ps at FF
on the synchronizer's input. The version above keeps the port on ``core_running``, registers the
override at the centre and adds the hold buffers.

4 Results
=========

Top. The final stage after the three steps gives setup WNS +3.9 ps at SS, TNS 0, hold WNS +2.8 /
+4.5 / +9.6 ps at SS / FF / TT, 0 router markers, 24,167 cells (run F4 in index.rst; F1 to F3 are
the misses that section 3 describes).

``signoff run signoff/rectorite_fec.toml --record`` on that layout at 93ff8bc (10 cores, 19:55 to
20:36, after the partition's run, whose report its levels check reads) gives ``SIGNOFF PASS
rectorite_fec: 30 passed`` (not applicable: frozen, antenna, faults, record). Setup WNS +4.4 /
+114.6 / +171.5 ps and hold WNS +2.8 / +9.6 / +4.5 ps at SS / TT / FF, the same in shift mode; 0
pins over the slew limit (worst 305.0 ps); clock-pin slew 31.9 ps at TT; port skew 24.3 ps
(``core_clk``) and 40.6 ps (``axi_clk``) at SS; static drop 0.758% VDD and 0.682% VSS; 731.5 mW at
TT; 14,030 cells at synthesis and 24,295 placed; 0 router markers, DRC clean on 542 of 2,706
windows, LVS clean; mutants 27 of 30 and 20 of 20; coverage 99.8% of lines and 99.7% of branches;
gatesim 24 of 24; the bench's twelve runs took 32.1 s. Release 1.3's run gave setup +4.2 ps at SS
and hold +5.1 ps at SS and +4.0 ps at FF.

A sign-off probe (``--only logic,layout,timing``) of the layout before the swap step failed
parasitics on 39 nets and hold at FF by 4.8 ps at lane 2's ``cfg_enable``; a probe of parasitics
and equiv after the first form of the swap step still failed parasitics on 11 nets (section 3).

Own checks on the edited layouts (logs in ``build/signoff-logs``): ``scan-shift`` and
``scan-shift-fails`` (4 and 34 chains), ``four-state`` and ``four-state-fails``, ``bist-netlist``
and ``bist-netlist-fails`` (112 of 112): pass.
``flat-timing`` (and ``flat-timing-fails``) passes: setup at SS +7.7 ps inside the partitions,
+20.1 ps at the top and +15.8 ps across; hold at SS +18.3 / +3.6 / +8.7 ps and at FF +2.0 / +4.5 /
+4.5 ps (inside / top / across); shift mode the same for hold. ``idle-power`` passes: 11.21% (21.36
of 190.67 mW of standard-cell power at TT). ``make handoff`` writes both levels' views (17 files).

Not run: ``signoff run --release`` at either level, and a whole ``make signoff`` from a fresh clone;
the stages were built step by step in this checkout, from the base stages of section 2.

CI: ``.ci/run`` in a fresh clone of 85f9ca5 (the RTL, bench and tests of this record), with an
empty HOME, passed every part in 42.6 minutes beside a layout run (bench 2,004 s, unit 2,557 s,
coverage 2,188 s).


Partition. The first edit (INVx1 and OR2 in RVT) missed setup at the final stage's own figures by
140.2 ps on 42 endpoints, from ``check_valid`` through ``busy`` into ``lane_control``. With an SLVT
INVx4 beside ``check_valid`` and an SLVT OR2 (commit f2a9682), the final stage of
``build/fec_lane/patched`` gives setup WNS +3.7 ps, TNS 0, hold WNS +1.2 ps (FF) and +18.2 ps (SS),
0 router markers, 58,378 cells (release 1.3: +3.3 ps, +1.2 ps, +17.4 ps, 58,376).

``signoff run signoff/fec_lane.toml --record`` on that layout with the RTL and bench of d999437
(2 cores, about 17:10 to 18:33) gives ``SIGNOFF PASS fec_lane: 28 passed`` (not applicable: frozen,
antenna, rebuilt, levels, faults, record). Setup WNS +3.7 / +166.7 / +207.1 ps and hold WNS
+13.5 / +12.6 / +1.2 ps at SS / TT / FF, the same in shift mode; 0 router markers, DRC clean on 60
of 300 windows, LVS clean; static drop 0.41%; 89.11 mW at TT; 49,465 cells at synthesis and
58,743 placed; mutants 26 of 30 and 17 of 20 in control; coverage 100% of lines and branches;
gatesim 24 of 24; the bench's twelve runs took 44.3 s. Own checks on it: ``check-vt`` 4.6% SLVT,
``check-floorplan`` pass, ``lib-check`` and ``lib-check-fails`` pass (largest difference 2.25 ps at
SS, 1.68 ps at TT, 1.38 ps at FF).

An earlier partition run on the RTL of e154ac9, stopped when that RTL changed, had passed every
check that it reached.

5 Scan flops for the top's new registers
========================================

The top's edit (section 3) adds seven registers in ``reset_control`` as plain flops with CLK, D
and QN only: ``axi_sync_core_n[0]`` and ``[1]``, ``ctrl_stale``, ``restart_count[2:0]``
(``DFFHQNx1_ASAP7_75t_L``) and ``ctrl_reset_pending`` (``DFFHQNx2_ASAP7_75t_R`` after the swap
step). No chain passes through them, where the specification puts every flop but the four
reset-synchronizer stages on a chain (Specification, section 9). The scan test's chain trace
counted only cells whose names begin with SDF, so ``make scan-shift`` passed on that layout.

Check. From commit 99172ff the trace takes as a flop every cell whose model holds an
edge-triggered primitive (51 DFF and SDF cells of the three flavours, no latch or clock gate) and
fails on any flop on no chain except the four stages, which it requires to be found once each.
``make scan-shift-top`` on the edited top of 93ff8bc (``build/rectorite_fec/patched/6_final.v``)
now fails in the trace, on the seven registers, each reported as "is on no chain" with its cell.
The edited partition passes the trace: 9,012 flops on four chains of 2,253. ``scan-shift-fails``
has a third case, ``plain-flop``: a flop dropped from chain 3 of the partition becomes the
``DFFHQNx1`` of its drive and flavour. The trace before 99172ff passed that copy (``SCAN-CHAINS
PASS: 4 chains, 9011 flops``); the new one fails it, and ``make scan-shift-fails`` passes with all
three cases.

A layout from the current RTL, tried first. The top's own flow was run from synthesis of the
current RTL (equal to the netlist that sign-off's equivalence check had read) on the views of the
edited partition (commit 4d2b07a), so that the flow's scan swap takes every flop: placement gave
3,442 scan flops on two chains of 1,721, setup +10.9 ps and hold -58.3 ps at FF before the tree.
The clock-tree stage then cloned the divider's clock gate, ``u_divider.u_gate.u_icg``, whose
output is the root of ``axi_clk``: 21 of its registers hung from ``clone_1_u_divider.u_gate.u_icg``,
which the SDC's generated clock does not name, so they were timed as ``core_clk`` registers
(setup -1,285.7 ps at SS before repair, from ``u_reset.core_running[0]`` to ``axi_clk``
registers), and the ECO stage's detailed route stopped with DRT-0206 on the forwarded ``ctl_clk``
buffer. Release 1.3's tree stage had not cloned the gate. The try was withdrawn (commit 8dd4cb6);
keeping the gate whole needs a change of the tree stage that was not made.

Edit. ``flow/rectorite_fec/function_eco_scan.tcl`` (commit 888834a), a fourth step on the swap
step's database (``5_2_3_swap``), turns every plain ``DFFHQN`` of the top into the ``SDFH`` of
its drive and flavour under its own name, with SE on the enable of the chain flop that it joins,
and links it into a chain just ahead of the chain flop nearest to it on its own clock net, else
the nearest on any net. The six registers at the left edge join ahead of
``u_reset.core_stage_n`` on their own clock net (0.3 to 1.5 um apart); ``ctrl_reset_pending``
joins ahead of ``u_bist.fail[46]``, 0.27 um away on another clock net. The step removed 149 fill
cells around them and routes the touched nets again.

Result. The step ran in ``build/rectorite_fec/patched`` from 03:28 to 04:20 (12 threads): 7 cells
swapped, 149 fill cells removed, 20 nets routed again, 0 router markers, 0 antenna nets. The scan
test's trace on its netlist passes: 3,446 flops, the four stages left off, chain 32 of 1,725
flops and chain 33 of 1,717. The final stage's figures give setup WNS +3.9 ps at SS (TNS 0, as
before the step), but hold WNS -240.5 ps at SS and -127.3 ps at FF, on one endpoint: the scan
input of ``u_bist.fail[46]``, an ``axi_clk`` register behind the divider's gate and
``u_bist.u_fail_gate``, clocked 156.7 ps after ``ctrl_reset_pending`` at FF (a report of the
final database at FF). No chain flop shares the register's clock net, which comes straight from
``clkbuf_4_2_0_core_clk``, and the fallback took the nearest flop on any net. The step was taken
out of the build again (the build's ``5_2_eco`` is the swap step's, as at 93ff8bc); the script
stays in the tree as a trial that runs at commit 888834a. Not done: a link of
``ctrl_reset_pending`` to a ``core_clk`` chain flop, with hold buffers on the new scan path where
its clock comes later, and sign-off of such a layout.

Second version (commit 5b4f131). A register with no chain flop on its own clock net now joins the
nearest chain flop on an ungated branch of its own clock domain (``axi`` when its clock passes
the divider's gate, else ``core``), through twelve ``BUFx2_ASAP7_75t_R`` hold buffers. It ran on
a copy of the swap step's database in ``build/rectorite_fec/trial_scan``, outside the make chain,
from 04:27 to 05:22 (12 threads, beside other runs), followed by the final stage and its slow
and fast figures. The six left-edge registers joined as before; ``ctrl_reset_pending`` joined
ahead of ``u_bist.armed[4]``, 4.97 um away. 19 cells added, 183 fill cells removed, 0 router
markers, 0 antenna nets. The final stage's figures: setup WNS +3.9 ps at SS (TNS 0), hold WNS
+4.0 ps at SS and +4.4 ps at FF (TNS 0, no violation). On its netlist ``make scan-shift-top``
passes (3,446 flops, the four stages left off, chain 32 of 1,725 and chain 33 of 1,717, all 34
chains shifted with no mismatch) and ``make four-state-top`` passes. Not run on that layout:
sign-off, the GDS and the other own checks. The build's ``5_2_eco`` stays the swap
step's until such a layout is signed off.
