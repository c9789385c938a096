=====================================================
Gate edits for the RTL repairs after release 1.3
=====================================================

1 Changes
=========

Two defects of the RTL were repaired after release 1.3 (index.rst, section After release 1.3):

- After a reset of both domains the lanes took their first words under CTRL as it was before the
  reset, or under its flops' power-up state, because the control-port reset reaches CTRL only at
  the third ``axi_clk`` edge after the restart (core edge 10) and the lanes take words from core
  edge 6. The top now records in ``ctrl_stale``, while the core is in reset, that a stage of the
  control domain's reset is low, and from the release until the port opens the lanes read CTRL's
  reset value (commits 5268cfb and b8b5e89).
- The partition's BIST took a ``bist_start`` registered in the cycle after the last operation,
  while the last read was still compared, so the first run never reported. A start is now taken
  only with no run and no compare under way, and ``busy`` follows only a taken start (5268cfb).

Both levels were signed off at release 1.3, so both repairs are made as gate edits in release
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

The top's edit adds the three ``core_clk`` registers of the RTL (two synchronizer stages of the
control domain's first reset stage and ``ctrl_stale``) on the clock net of
``u_reset.core_reset_n``, their logic, and replaces each of the ten inverters between a CTRL bit's
QN and the lanes by a NAND with ``pending_n``. Where the inverter was stronger than the largest
NAND, a buffer of its drive follows the NAND. ``pending_n`` is driven from the centre of the ten
NANDs, with a repeater on the way from ``u_reset``.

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
