====
Runs
====

The following table lists the implementation runs of both levels in order. Timing is at SS for
setup and at FF for hold, with 30 ps and 8 ps of uncertainty and 5% derates: placement runs with
ideal clocks and placement parasitics, later runs with the built tree and the parasitics of their
stage (RCX extraction for the final rows). Cell area is in um2 and leaves out the macros, fillers
and decaps. DRC counts the detailed router's markers. The record of each run that decided something
is named in the last column.

======  =============  ==========  ==========  =========  ========  ========  ====  ============  ==============================
Run     Level          Stage       WNS (ps)    TNS (ps)   Hold      Overflow  DRC   Cell area     Record
======  =============  ==========  ==========  =========  ========  ========  ====  ============  ==============================
P1      fec_lane, D=4  placement   -384.8      n/a        n/a       n/a       n/a   n/a           fec_lane-place.rst, section 2
P2      fec_lane, D=4  placement   -0.6        -0.6       +0.3      0         n/a   7,648         fec_lane-place.rst, section 3
P3      fec_lane, D=3  placement   -10.1       -32.4      +0.3      0         n/a   7,303         fec_lane-place.rst, section 3
P4      fec_lane, D=3  placement   -17.7       -78.4      +0.2      0         n/a   7,284         this table, commit 7bc8c36
T1      rectorite_fec  placement   -1,879      n/a        n/a       n/a       n/a   n/a           rectorite_fec-place.rst, 2
T2      rectorite_fec  placement   +5.7        0          +1.1      0         n/a   2,406         rectorite_fec-place.rst, 3
P5      fec_lane, D=3  placement   +1.4        0.0        +0.2      0         n/a   7,294         fec_lane-route.rst, 2.3
C1      fec_lane, D=3  clock tree  -52.0       -123.8     +5.4      n/a       n/a   8,172         fec_lane-route.rst, 2
R1      fec_lane, D=3  global rte  -5.2        -35.8      +4.4      0         n/a   8,221         fec_lane-route.rst, 3
R2      fec_lane, D=3  final       -2.0        -2.0       -1.2      0         0     8,221         fec_lane-route.rst, 4 and 6
C2      fec_lane, D=3  clock tree  -35.0       -63.6      +5.5      n/a       n/a   8,246         fec_lane-route.rst, 7
R3      fec_lane, D=3  global rte  -16.1       -59.8      -0.3      0         n/a   8,285         fec_lane-route.rst, 7
R4      fec_lane, D=3  routed      -21.7       -41.9      -1.7      0         0     8,285         fec_lane-route.rst, 7
E1      fec_lane, D=3  ECO, final  +3.4        0.0        +4.1      0         0     8,301         fec_lane-route.rst, 7
T3      rectorite_fec  placement   +5.8        0.0        -4.5      0         n/a   2,553         rectorite_fec-route.rst, 9.4
T4      rectorite_fec  clock tree  -32.0       -167.2     +6.9      n/a       n/a   3,135         rectorite_fec-route.rst, 9.4
T5      rectorite_fec  global rte  -65.5       -4,478.0   +9.9      0         n/a   3,193         rectorite_fec-route.rst, 9.4
T6      rectorite_fec  routed      -39.3       -1,324.1   n/a       0         0     3,193         rectorite_fec-route.rst, 9.4
T7      rectorite_fec  ECO, final  +2.9        0.0        -15.8     0         0     3,193         rectorite_fec-route.rst, 9.4 and 9.6
X1      rectorite_fec  ECO, final  +4.4        0.0        -8.7      0         0     n/a           rectorite_fec-route.rst, 9.7 (trial)
T8      rectorite_fec  placement   +17.6       0.0        -14.9     0         n/a   2,494         rectorite_fec-route.rst, 10.2
T9      rectorite_fec  clock tree  -33.3       -138.6     +7.0      n/a       n/a   3,130         rectorite_fec-route.rst, 10.2
T10     rectorite_fec  global rte  -25.4       -300.9     +10.1     0         n/a   3,312         rectorite_fec-route.rst, 10.2
T11     rectorite_fec  ECO, final  -3.5        -5.6       -5.3      0         0     3,312         rectorite_fec-route.rst, 10.2 and 10.3
X2      rectorite_fec  ECO, final  +7.9        0.0        +2.5      0         0     3,312         rectorite_fec-route.rst, 11.2 (trial)
T12     rectorite_fec  placement   +19.1       0.0        -15.1     0         n/a   2,553         rectorite_fec-route.rst, 12
T13     rectorite_fec  clock tree  -21.9       -309.0     +7.0      n/a       n/a   3,194         rectorite_fec-route.rst, 12
T14     rectorite_fec  global rte  -14.1       -38.0      -2.7      0         n/a   3,349         rectorite_fec-route.rst, 12
T15     rectorite_fec  ECO, final  +1.7        0.0        +4.1      0         0     3,349         rectorite_fec-route.rst, 12; release-1.0.rst
T16     rectorite_fec  ECO, final  +0.9        0.0        +4.0      0         0     3,354         release-1.0.rst, section 5
C3      fec_lane, D=3  clock tree  -45.8       -224.8     +7.1      n/a       n/a   8,206         fec_lane-route.rst, 8
R5      fec_lane, D=3  global rte  -22.3       -440.6     -4.7      0         n/a   8,236         fec_lane-route.rst, 8
R6      fec_lane, D=3  routed      -13.5       -127.6     -7.5      0         0     8,236         fec_lane-route.rst, 8
E2      fec_lane, D=3  ECO, final  +3.3        0.0        +1.2      0         0     8,256         fec_lane-route.rst, 8
X3      rectorite_fec  ECO, final  +2.4        0.0        +0.3      0         n/a   n/a           analysis.rst, After release 1.0 (trial)
X4      rectorite_fec  ECO, final  +2.4        0.0        +4.1      0         n/a   n/a           analysis.rst, After release 1.0 (trial)
T17     rectorite_fec  placement   +41.0       0.0        -37.8     0         n/a   2,532         release-1.1.rst
T18     rectorite_fec  clock tree  -10.9       -42.2      +6.9      n/a       n/a   3,075         release-1.1.rst
T19     rectorite_fec  global rte  -22.3       -91.4      +10.0     0         n/a   3,209         release-1.1.rst
T20     rectorite_fec  ECO, final  +3.3        0.0        +4.0      0         0     3,214         release-1.1.rst
X5      rectorite_fec  ECO, final  -13.7       -13.7      -4.0      n/a       0     n/a           analysis.rst, Trials X5 and X5b (trial)
X5b     rectorite_fec  ECO, final  +10.8       0.0        -1.6      n/a       0     n/a           analysis.rst, Trials X5 and X5b (trial)
X6      rectorite_fec  ECO, rnd 1  -11.7       -11.7      +3.1      n/a       n/a   n/a           analysis.rst, Trials X6 and X7 (trial, stopped)
X7      rectorite_fec  ECO, final  +3.4        0.0        +4.0      0         0     n/a           analysis.rst, Trials X6 and X7 (trial)
X8      rectorite_fec  ECO, final  +3.1        0.0        +2.7      0         0     n/a           analysis.rst, Trial X8 (trial)
X9      rectorite_fec  ECO, final  +3.1        0.0        +3.8      0         0     n/a           analysis.rst, Trial X9 (trial)
T21     rectorite_fec  placement   +9.1        0.0        -57.0     0         n/a   2,688         release-1.2.rst
T22     rectorite_fec  clock tree  -54.7       -532.3     +6.6      n/a       n/a   3,406         release-1.2.rst
T23     rectorite_fec  global rte  -11.1       -36.1      +10.1     0         n/a   3,562         release-1.2.rst
T24     rectorite_fec  ECO, final  +4.2        0.0        +4.0      0         0     3,571         release-1.2.rst
X10     rectorite_fec  ECO, final  +4.2        0.0        +4.0      0         0     n/a           analysis.rst, Trial X10 (trial)
T25     rectorite_fec  placement   +9.1        0.0        -57.0     0         n/a   2,688         release-1.3.rst
T26     rectorite_fec  clock tree  -54.7       -532.3     +6.6      n/a       n/a   3,406         release-1.3.rst
T27     rectorite_fec  global rte  -11.1       -36.1      +10.1     0         n/a   3,562         release-1.3.rst
T28     rectorite_fec  ECO, final  +4.2        0.0        +4.0      0         0     3,571         release-1.3.rst
E2      fec_lane, D=3  edit final  +3.7        0.0        +1.2      0         0     8,257         function-eco.rst, 4
F1      rectorite_fec  edit final  -893.6      -48,732.7  -46.1     0         0     3,568         function-eco.rst, 3 (first RTL version)
F2      rectorite_fec  edit final  -160.3      -160.3     -29.5     0         0     n/a           function-eco.rst, 3
F3      rectorite_fec  fix final   +3.9        0.0        -5.2      0         0     n/a           function-eco.rst, 3
F4      rectorite_fec  swap final  +3.9        0.0        +4.5      0         0     3,572         function-eco.rst, 4
F5      rectorite_fec  scan final  +3.9        0.0        -127.3    0         0     n/a           function-eco.rst, 5 (trial)
F6      rectorite_fec  scan final  +3.9        0.0        +4.0      0         0     n/a           function-eco.rst, 5 (trial, not signed off)
X11     rectorite_fec  clock tree  -1,059.7    -89,302.7  +4.7      n/a       n/a   3,491         function-eco.rst, 5 (withdrawn)
======  =============  ==========  ==========  =========  ========  ========  ====  ============  ==============================

C2 to E1 are the partition's second pass (commit af24fa5), from the synthesis of the RTL with the
assertion guard; E1 is the database that passes sign-off. Its cell area is sign-off's figure. T3 to
T7 are the top's third pass (commit d140897) on E1's views; the top's earlier passes are recorded
in rectorite_fec-route.rst sections 4 to 8. T8 to T11 are the top's fourth pass (commit 9d35da2) on
E1's views written without the SDC's port loads; T11's hold is at FF, before the hold-buffer step of
the ECO stage. X2 is the ECO stage with the clock swaps of commit df4f337 on T11's routing, with
sign-off's slack and hold. T12 to T15 are the release build from a clean clone (commit 54c98f6,
whose top flow equals that of 3c1b5e9) on E1's views, rebuilt there with equal netlist and
parasitics.

T16 is the top of the rebuild of release 1.0 in one run (commit 9f4f3d5, sign-off's figures from
its release run), whose layout differs from T15's from the clock-tree stage on.
C3 to E2 are the partition's third pass, from the RTL with the update unit's new clock gate, with
the ECO stage of commit c59561a; E2's timing is sign-off's and passes. X3 and X4 are ECO trials on
T15's routing (on a copy of its database), with sign-off's slack and hold, judged by flat timing.
T17 to T20 are the top of release 1.1 (commit e415a2b, runs/release-1.1.rst) on E2's views, from
one ``make signoff`` in a fresh clone; the partition of that build equals E2. T17's hold is at FF
before the clock tree, T18's at FF after it, T19's at FF after the global route's hold session, and
T20's figures are sign-off's. X5 and X5b are trials of the ECO stage of commits 44c523b and 5254b48
on T15's routing, with sign-off's slack and hold at FF. X6 (commit 770218e) and X7 (fa9e671)
rebuild the top from its floorplan and from its clock tree on E2's views with the partition pins'
new uncertainty; X6's figures are the flow's after its first ECO round, X7's are sign-off's, whose
electrical check fails on 27 slew pins. X8 (aca1aeb) rebuilds the top from its floorplan with the
partition model's input slew limit; its figures are sign-off's, one slew pin over. X9 (a0da2b5)
runs the ECO stage with larger drivers for the slew on X8's route; its figures are sign-off's.
T21 to T24 are the top of release 1.2 (commit a0da2b5, runs/release-1.2.rst) on E2's views, from
one build in a fresh clone; the partition of that build equals E2 again. T21's hold is at FF before
the clock tree, T22's setup is after the clock tree's repair and its hold at FF after the hold
session, T23's hold at FF after the global route's hold session, and T24's figures are sign-off's.
X10 (87ae7bd) runs the ECO stage with the inputs' hold budget moved by flat timing's offset on a
copy of T24's detailed route; its figures are sign-off's. T25 to T28 are the top of release 1.3
(commit 2102d40, runs/release-1.3.rst), built in a fresh clone with the flow of X10. Its partition
equals E2, and its top equals T21 to T23 through the detailed route and X10 after it.

P1 to P3 ran on uncommitted RTL of the same day and are kept for the cause they showed: P1's paths
were 37 to 50 cells deep in the decode side, which the RTL rework removed. P4 is the partition at
commit 7bc8c36 (DECODERS = 3, die 190.08 x 140.40 um, utilization 53.3% at the start and 56.4%
placed, 48,036 cells), on which T2's views rest. T2 ran with the SDC of commit 9ef1985.


RTL freeze
==========

The RTL is frozen at commit 7bc8c36, where it last changed. The clock tree, routing and sign-off runs
of this pass asked for no change to the logic: the partition's setup and hold misses are 2.5 ps or
less and lie in the flow's hands. Two findings need RTL changes, which are the first reasons on
record for a change after the freeze:

- The assertion at ``column_merge.sv:78`` (and those in ``syndrome_update.sv`` and
  ``syndrome_engine.sv``) fires from an all-ones or random start before the reset has acted, which
  fails every all-ones run of the partition's gate-level simulation (fec_lane-route.rst, section 6).
- The update unit's forming reset keeps its clock gate open while no block has landed, so about 620
  registers a lane stay clocked in the idle run (analysis.rst).

Changes after the freeze
------------------------

- Assertions hold from the first reset on (``column_merge.sv``, ``syndrome_update.sv``,
  ``syndrome_engine.sv``, ``output_stage.sv``). Reason: the partition's gate-level simulation from
  an all-ones start failed at ``column_merge.sv:78`` before the reset had acted (fec_lane-route.rst,
  section 6). Each module gains a simulation-only flag, set while its reset is low, that enables
  its assertions, which synthesis ignores. A run of the gate-level check
  alone on the partition's first-pass netlist (``signoff run signoff/fec_lane.toml --only
  gatesim``) then passed every run, the all-ones ones included; the second pass's sign-off run
  passed it on its own netlists too (fec_lane-route.rst, section 7).
- The same guard on the remaining assertions of the partition (``data_memory.sv``, ``fec_lane.sv``,
  ``flip_queue.sv``, ``scheduler.sv``). Reason: the top's gate-level check, which runs the
  partition's RTL inside the top's netlist, failed every run from a random start at
  ``data_memory.sv:150`` at the first edge, before any reset (``signoff run
  signoff/rectorite_fec.toml --only gatesim``). ``syndrome_banks.sv`` has no reset input, so its
  assertion keeps no guard. Note that these edits changed the partition's synthesis although no
  assertion reaches it: 49,195 cells against 49,351 (``reports/synth_vt.txt``). The guard adds no
  logic: for the RTL before the guard (49,238 instances), after its first half (49,351) and after
  its second (49,195), Yosys hands the same generic netlist to the mapper, with equal counts of
  every cell type in every module, and only ABC's result differs. The guard's flop and process,
  removed as unloaded, change the names and the order of the logic that reaches ABC. The same RTL
  of the first variant gives 49,500 instances when Yosys has built another design earlier in the
  same session, which shifts only its internal naming, and ``component_decoder``, whose RTL did
  not change, moved from 6,632 to 6,637 cells between the two halves of the guard. A move of about
  1% in cells without a change of logic is therefore expected from this flow. No guard register,
  and none of the registers that only the assertions read, is in the partition's netlist
  (build/synthexp).

- One registered reset per fabric slot, equal to ``core_reset_n`` in every cycle
  (``reset_control.sv``, ``fabric_register.sv``). Reason: 136 of the failing endpoints at the
  top's global route started at ``u_reset.core_reset_n`` and reached the fabric slots through 13
  levels (rectorite_fec-route.rst, section 8). ``core_reset_n`` stands in a kept process of its
  own, since synthesis otherwise merged the fourth copy into it (design review case 24).
- One copy of the BIST start request per partition column (``bist_control.sv``), in the same cycle
  as before. Reason: ``u_bist.start_request`` to the ``bist_start`` pins of ``u_lane3`` and
  ``u_lane7`` was 11 levels deep at the top's global route (same section). ``start_request`` is
  kept apart from its copies for the same reason (case 28).
- The top passes no lane word to a partition while its BIST flag is set (``lane_input.sv``).
  Reason: a design review finding. After BIST the partition took a ``lane_sob`` four ``core_clk``
  edges before the top's lock tracking, so a stream started in that window was decoded but not
  tracked. The partition and LANE_LOCKED now take the first ``lane_sob`` at the same edge.
- BIST starts are ignored up to and including the third ``axi_clk`` edge after a core reset
  (``bist_control.sv``). Reason: a gate-level BIST run of the whole design after the power-up
  reset showed the partitions' ``bist_start`` pins unknown at the first two ``axi_clk`` edges,
  because the control domain's request registers are reset only at the third edge after the
  restart, and an unknown start left every lane's BIST state unknown. The control port takes no
  request at those edges, so no START is lost.
- The top passes no lane word to a partition while the lane's LANE_ENABLE bit, as its lock
  tracking reads it, is 0 (``lane_input.sv``, commit 7488880). Reason: design review case 33. A
  write that set LANE_ENABLE[k] while lane k carried a stream reached the partition one word ahead
  of the lock tracking, so a ``lane_sob`` at the write edge locked the lane while LANE_LOCKED[k]
  waited one block. The lane and LANE_LOCKED now take the same ``lane_sob`` whichever edge the
  write takes. This is the fourth pass of the top (rectorite_fec-route.rst, section 10).

Two further changes were made and withdrawn in the same pass, and the partition keeps the RTL of
its signed-off second pass:

- The update unit's clock gate was opened for the forming reset only in the first cycle of each
  stretch (commit b749b8c), for the idle-power ratio. A comparison of every register of the eight
  update units in every cycle of the 15 bench runs of that day, old gate against new, found no
  difference, and in the idle run the new gate was open in 216 lane-cycles against 32,472. Its partition rebuild reached global route
  at a setup WNS of -79.9 ps, on the path from the scheduler to that gate's enable (clock gate at
  206 ps of insertion, launch at 460 ps), and was stopped for the next change.
- The assertion guards were put under ``ifndef SYNTHESIS`` (commits b749b8c and 885dd56), so
  that no simulation-only code reached the synthesizer's input. ``signoff``'s design check fails
  such a switch around anything but an assertion (``rtl/tool_switches``), so the guards are as
  before. Synthesis removes the guard registers, which nothing reads.

After release 1.0
-----------------

- The update unit's clock gate opens for the forming reset only in the reset's first cycle, as in
  commit b749b8c (``syndrome_update.sv``). Reason: the idle-power ratio of release 1.0, 17.16%
  against 15%, with 6,156 register clock pins still toggling in idle, most of them the update
  units' (analysis.rst, section Release 1.0). The forming reset lasts for as long as no real block
  has landed, and its first cycle sets the forming boundary's registers, which later cycles would
  only set again. A new assertion checks that in every later cycle of a forming reset the STALE
  vector is all ones and the tail flags are clear; it fails in the idle run on a copy whose forming
  reset no longer sets the STALE vector. ``make gate-equivalence`` (``tests/gate_equivalence``)
  compared every register of the eight update units in every cycle of the bench's 12 runs, release
  1.0's gate against the new one, and found no difference; the new gate is open in 216 of 32,472
  lane-cycles of the idle run. ``make gate-equivalence-fails`` fails on a copy without the
  ``form_valid`` term. The bench passes at both levels on the changed RTL
  (``signoff run --only bench``). The third pass of the partition rests on it
  (fec_lane-route.rst, section 8), and its idle ratio with release 1.0's top is 11.22%
  (analysis.rst, section After release 1.0). ``+test=sync`` does not fail on this gate, as the
  design review once stated; it fails on a copy that also leaves out ``form_valid``.

After release 1.3
-----------------

Both changes are made in release 1.3's routed layouts as gate edits (function-eco.rst), and each
has a test that fails on the RTL before it.

- The lanes read CTRL's reset value from the core reset's release until the control port opens,
  when a stage of the control domain's reset was low while the core was in reset
  (``reset_control.sv``, ``register_file.sv``, ``rectorite_fec.sv``). Reason: after a reset of
  both domains the lanes took words from the sixth ``core_clk`` edge under CTRL as it was before
  the reset, or under its flops' power-up state, because the control-port reset reaches CTRL only
  at the third ``axi_clk`` edge after the restart. A lane disabled before the reset ignored the
  first ``lane_sob``, and the others took their first block with ZERO_START at 0, so every row of
  it left flagged. The override is decided in the core domain while the core is in reset
  (``ctrl_stale``, behind two registers of its own for the asynchronous first stage), so a
  control-port reset that falls after the release still acts on the lanes only through CTRL.
- The partition's BIST takes a start only with no run and no compare under way
  (``memory_bist.sv``). Reason: a ``bist_start`` 2,561 cycles after the one that began a run came
  while the last read was still compared; it cleared ``bist_done`` and ``bist_fail``, dropped the
  compare and began a new run, so the first never reported. ``busy``, which also clears the lane,
  now follows only a start that is taken.
- The override ends when ``restart_count`` reaches 6: a ``core_clk`` count that the core reset
  clears and that counts the edges after ``core_reset_n`` rises (``reset_control.sv``), in place
  of the control port's opening, which follows ``core_running``, a shift of ``axi_clk`` registers
  without a reset. The override leaves ``reset_control`` through a register. Reason: at power-up
  no ``axi_clk`` edge need come during the reset, so ``core_running`` could read all ones at the
  first edge after the restart (core edge 6), which ended the override while CTRL took its reset
  value only at core edge 8 or 10. Lanes whose CTRL bits powered up at 0 lost or flagged their
  first block (Verilator seed 78: LANE_LOCKED 0x24). The register keeps the override's path to the
  partitions within one cycle in the layout (function-eco.rst, section 3).

Other records: release-1.0.rst (the release build and its verdicts), model-load.rst (the reference model's decode load), fec_lane-synth-decoders.rst
(cells per unit at DECODERS 3 to 6), fec_lane-ci-place.rst (the CI part of the flow), mutants.rst,
coverage.rst, dft.rst (scan shift and reset-state simulations), analysis.rst (flat timing and idle
power), fec_lane-route.rst (the partition's clock tree, routing and sign-off run).
