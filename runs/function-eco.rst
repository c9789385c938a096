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
                       ``flow/LEVEL/function_eco.tcl``, placed and routed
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

A first version of the RTL change ended the override and opened the control port at the end of
the count, with the combinational override of the first repair. On the edited layout the port's
logic then had one ``core_clk`` cycle from the count where it had two ``axi_clk`` ones (setup
-372.2 ps at SS into the BIST fail gate, -598.5 ps at ``axi_awready``), and the override, which
then started at the left edge and carried ``core_reset_n``'s buffer tree, missed the partitions'
CTRL pins by up to 893.6 ps (flow figures of that run's final stage). Hold missed by 46.1 ps at FF
on the synchronizer's input. The version above keeps the port on ``core_running``, registers the
override at the centre and adds the hold buffers.

4 Results so far
================

Partition. The first edit (INVx1 and OR2 in RVT) missed setup at the final stage's own figures by
140.2 ps on 42 endpoints, from ``check_valid`` through ``busy`` into ``lane_control``. With an SLVT
INVx4 beside ``check_valid`` and an SLVT OR2 (commit f2a9682), the final stage of
``build/fec_lane/patched`` gives setup WNS +3.7 ps, TNS 0, hold WNS +1.2 ps (FF) and +18.2 ps (SS),
0 router markers, 58,378 cells (release 1.3: +3.3 ps, +1.2 ps, +17.4 ps, 58,376). These are flow
figures, not sign-off figures.

Not run yet: ``signoff run`` at either level on the edited layouts, the top's edit (its base
``6_final`` was rebuilt, 12:19), and the own checks. The design stays signed off at release 1.3
(2102d40), whose RTL has both defects.

CI: ``.ci/run`` in a fresh clone of f2a9682, with an empty HOME, passed (exit 0) on a machine
loaded by two layout runs, in about 55 minutes (unit part 3,205 s).
