# rectorite-fec

rectorite-fec is the receive-side staircase FEC decoder of one bonded die-to-die optical link. Eight
lanes each deliver one block-aligned 64-bit word per cycle at 1.0 GHz (512 Gb/s coded). Each lane is
decoded by its own partition, `fec_lane`, which is hardened once and placed eight times in the top,
`rectorite_fec`. The top strips the parity, packs the 111-bit payload rows onto a 512-bit bus to the
fabric (444 Gb/s), counts corrections and uncorrectable blocks, and holds a 32-bit AXI4-Lite control
port. The code is a 256-bit extended double-error-correcting BCH code over GF(2^8) in 128 x 128-bit
staircase blocks. The kit is ASAP7 and the target is sign-off at 1.0 GHz.

![rectorite_fec after routing](runs/pictures/rectorite_fec_final.png)

The picture shows the top of release 1.3 after routing: the eight `fec_lane` partitions in two rows
of four, the spine between them with the lane input registers, row assembly, column merges and
control port, the lane pins on the south edge and the fabric pins on the north edge, and the top's
power grid. The partition itself is shown in runs/pictures/fec_lane_final.png.

## Status

Release 1.3, commit 2102d40 (runs/release-1.3.rst), is the last release. Main adds three repairs
of the RTL to it (runs/index.rst, section After release 1.3), each with a test of the project's
bench that fails on the RTL before it:

- After a reset of both domains the lanes read CTRL's reset value from their first word until
  CTRL holds it (`ctrl_stale` and `ctrl_reset_pending` in `reset_control.sv`). Before, they took
  their first words under CTRL as it was before the reset, or under its flops' power-up state.
- That override ends on `restart_count`, a `core_clk` count that the core reset clears. Before,
  it ended when the control port opened, on `core_running`, which no `axi_clk` edge need load
  during a power-up reset (the reset run from Verilator seed 78 shows it).
- The partition's BIST takes a start only with no run and no compare under way, so a
  `bist_start` in a run's last cycle no longer restarts it without a report.

The repairs are laid out as gate edits in release 1.3's routed databases (runs/function-eco.rst).
`make` builds release 1.3's layout from `rtl/` with `flow/function_eco.patch` taken back out, and
`build/LEVEL/patched` holds the edited layouts, which sign-off, the hand-off and the own checks
read: the partition's edit (`flow/fec_lane/function_eco.tcl`), and the top's edit with two more
steps that repair its timing and net names (`flow/rectorite_fec/function_eco.tcl`,
`function_eco_fix.tcl`, `function_eco_swap.tcl`). No earlier flow script fell out of use: the
layout underneath is release 1.3's, built by the same flow.

The project's scan test (`make scan-shift`) takes as a flop every cell whose model holds an
edge-triggered primitive, and fails on any flop on no chain except the four reset-synchronizer
stages. On the top's edited layout, whose seven new registers are plain flops (`DFFHQN`), it
fails on those seven. A fourth step that makes them scan flops, `function_eco_scan.tcl`, is a
trial outside the build (runs/function-eco.rst, section 5). Its first version (commit 888834a)
missed hold by 127.3 ps at FF on a scan path that it made across clock domains; its second
(5b4f131), run on a copy of the swap step's database, gives setup +3.9 ps at SS and hold +4.0 ps
at SS and +4.4 ps at FF in the final stage's figures, with all seven on chain 32 (1,725 flops),
and `scan-shift` and `four-state` pass on its netlist, but its layout is not signed off.

On the edited layouts, with the RTL and bench of d999437 and the flow of 93ff8bc (runs/function-eco.rst,
section 4):

- `SIGNOFF PASS fec_lane: 28 passed` (d999437; its layout and views are unchanged since). Setup
  +3.7 ps and hold +1.2 ps at their worst corners, mutants 26 of 30 and 17 of 20.
- `SIGNOFF PASS rectorite_fec: 30 passed` (93ff8bc). Setup +4.4 ps at SS, hold +2.8 ps at SS and
  +4.5 ps at FF, mutants 27 of 30 and 20 of 20.
- Own checks on the edited layouts: `check-vt` (4.6% SLVT), `check-floorplan`, and `lib-check`
  (largest 2.25 ps), `four-state`, `bist-netlist` (112 of 112) and `flat-timing`, each with its
  failing case, pass. Flat timing gives setup at SS +7.7 ps inside, +20.1 ps at the top and +15.8
  ps across, and hold at FF +2.0, +4.5 and +4.5 ps. The idle-power ratio is 11.21% against 15%.
  `make handoff` writes both levels' views (17 files). `scan-shift` passed there before its check
  counted plain flops; it now fails on the top's seven.
- `signoff run signoff/fec_lane.toml --release` on the edited partition at 5b4f131 (3 cores,
  04:25 to 05:18 on 29 December) gives `SIGNOFF PASS fec_lane: 29 passed` (not applicable:
  frozen, rebuilt, antenna, levels, faults), setup +3.7 ps and hold +1.2 ps as above.
- Not run on the edited layouts: `signoff run --release` at the top, and a whole `make signoff`
  from a fresh clone; the stages were built step by step in this checkout.

So the design with the repairs is signed off by `signoff` at both levels, but the top's seven new
registers are off the scan chains, against the specification's full scan. The items still open,
with their figures, are listed in `signoff/pending` and below.

Release 1.3 itself was built in a fresh clone on 2026-12-27 by one `make signoff
SIGNOFF_OPTIONS=--record THREADS=8`, from 05:45, without a restart, and `signoff run --release`
ran at both levels on the same build:

- `SIGNOFF PASS fec_lane: 28 passed`; `signoff run --release` gives `SIGNOFF PASS fec_lane: 29
  passed`. The partition equals that of releases 1.1 and 1.2 and of its third pass
  (runs/fec_lane-route.rst, section 8): its stages repeat exactly.
- `SIGNOFF PASS rectorite_fec: 30 passed`; `signoff run --release` gives `SIGNOFF PASS
  rectorite_fec: 31 passed`.
- The own checks on the final netlists pass: Vt share, floorplan targets, the partition model
  check, scan shift (4 and 34 chains), reset state, the BIST of all 112 macros, flat timing across
  both levels (hold at SS +3.0 ps at the top, setup at SS +7.3 ps inside, +18.1 ps at the top and
  +20.9 ps across) and the idle-power ratio (11.20% against 15%).

Release 1.2 was commit a0da2b5 (runs/release-1.2.rst), with the same sign-off verdicts and figures,
and flat timing failing on hold at SS by -3.4 ps on three lane inputs. Release 1.3's top flow adds
one change to it: where flat timing's budgets count earlier than the SDC's, the ECO stage gives the
lane and scan inputs that offset as their minimum input delay, so the slow sessions repair their
hold as flat timing judges it (commit 87ae7bd, trial X10 in runs/analysis.rst). Release 1.1 was
commit e415a2b (runs/release-1.1.rst) and release 1.0 commit 54c98f6 (runs/release-1.0.rst).

Release 1.2's top flow differed from release 1.1's in these ways, each tried first on release 1.1's
partition in trials X6 to X9 (runs/analysis.rst): the partitions' clock branches are balanced
against their neighbours on the routed top; the lane and scan inputs are closed against flat
timing's setup budget; hold buffers are placed for each corner, judged on the extraction, with a new
detailed route of the data nets and a second round of Vt swaps; the drivers of pins near the slew
limit take larger sizes before that route; the top's SDC gives each partition model an early
derate of 0.89 for its missing earliest clock-to-output and, at its clock pin, 18 ps more setup and
11 ps more hold uncertainty for the derate of the partition's own tree that the model's checks
leave out; the views' latency counts the partition's first clock stage behind the top's driver; the
setup repair keeps the placement's repeaters; and every data input of the partition model has a
100 ps slew limit.

Between release 1.3 and the repairs, main changed the bench, the records, the documents and one
step of the top's flow, and no design or constraint file. The top's cell mirroring after the clock tree runs in a
session of its own, and a rebuild with it from release 1.3's placement gave release 1.3's top byte
for byte (runs/rectorite_fec-route.rst, section 13). The idle run also checks the late hold of the newest boundary in two banks
and a lane clear with decodes in flight (runs/mutants.rst, sections 9.10 and 9.12). On release 1.3's
layout with that bench, both levels' `signoff run`, with and without `--release`, give SIGNOFF PASS
at commits 104a8fa and 1880d77 (runs/release-1.3.rst, section 6), and the idle ratio is 11.20%
(21.36 of 190.66 mW).

Nine of the ten survivors of the sign-off draws are now caught by tests that `signoff` does not
run: unit benches of the output stage and the saturating counter, and a build of the bench with
probes on every clock-gate cell and macro (`make unit-tests`, runs/mutants.rst section 10). The
specification states two hazards of the output stage's store that the unit bench showed outside the
cut-offs, and no design file changed.

The RTL was frozen at commit 7bc8c36. Every change since has its reason in runs/index.rst
(section RTL freeze), and two changes of this pass were withdrawn again there.

Known weaknesses of the verification so far:

- The workload and gaps runs are checked against the reference model's outcomes
  (`tests/cases/decoder_expected.hex`, written by `model/make_expected.py`), miscorrections
  included. A miscorrection cycle's flip count is checked only within a range, and a seed must be
  added to the file to be checked.
- Until this pass the bench's channel ran at about 1.8e-3 instead of the stated rate, because its
  block offset was lost under Verilator; earlier workload figures, mutant draws and coverage came
  from that channel.
- The assertion of `syndrome_banks.sv` has no reset to wait for, so it is checked from the first
  edge; the other assertions hold from their unit's first reset.
- No run of the system bench reaches the output stage's store of late flips for the leaving block.
  Three attempts, the last a random search of 4,860,000 blocks, found no input that does, and the
  RTL leaves the leaving block's last write at least 4 cycles before it closes (runs/coverage.rst
  section 3). The store may be unreachable, which is not proved. The output stage's unit bench
  fills the store and checks every leaving word (runs/mutants.rst section 10). Driven outside the
  cut-offs, it showed that a flip for word 255 of the leaving block still queued at the rotation is
  dropped, and that a flip stored after its word has left is applied to the block that its SRAM
  holds next (Specification section 4.8).
- The partition's timing model has no earliest clock-to-output: each output's arc is its latest
  one, which exceeds the earliest arrival by up to 30.4 ps at SS, 20.3 ps at TT and 14.9 ps at FF
  (`scan_out[0]`, lib-check on release 1.1). Release 1.1's top SDC derates both alike by 0.95,
  so its sign-off of hold on the partition's outputs is optimistic by up to about 26 ps at SS;
  flat timing, which reads the partition's own netlist, shows it once a partition's clock moves
  earlier (runs/analysis.rst, After release 1.0). Release 1.2's top SDC gives the partition models
  an early derate of 0.89 for it, and flat timing on release 1.2 passes hold at FF across the
  levels (+6.3 ps).
- The top's clock-tree stage did not always repeat at its 12 threads: from release 1.3's
  placement, one of three runs mirrored one instance more, in the mirroring step of the tree's own
  session (runs/rectorite_fec-route.rst, section 13). Mirroring now runs in a session of its own on
  the saved tree, which gave release 1.3's database in every run. A rebuild of the top from
  release 1.3's placement at commit 09d5f10 gave release 1.3's final database, DEF, netlist and SDC
  byte for byte, its SPEF and GDS but for their dates. The cause inside the tool was not traced. The partition's stages repeat exactly (releases 1.1, 1.2 and 1.3
  reproduced its third pass).
- Mutant survivors (runs/mutants.rst, sections 9 and 10): the sign-off draws catch 26 of 30
  and 17 of 20 in the partition and 27 of 30 and 20 of 20 in the top (section 9.12, and both
  sign-off runs on release 1.3's layout with that bench; release 1.3's own runs ran an older bench
  and gave 26, 16, 27 and 19). `signoff` runs only the system bench, which may not reach inside the
  design, so its figures keep ten survivors. `make unit-tests` catches nine of them: 7, 19, 22, 104
  and 109 (clock edges or macro accesses that nothing reads) by probes in a separate build of the
  bench, 29, 99 and 9 (the store of late flips) by the output stage's unit bench, and 12 (about
  2^31 corrected bits) by the counter's unit bench. Survivor 4 has no test: it changes only slot
  ages that no slot holding a flip reaches, which rests on reasoning and an RTL assertion, not a
  proof.
- The bench's twelve runs took 32.1 s of simulation together in the top's sign-off run on the
  edited layout and 44.3 s in the partition's, which ran beside a layout run: over the 40 s that
  `signoff` asks for. The reset run, which now starts from Verilator seed 78, is the longest.
- The bench's resets start low at time 0 without a falling edge, so under Verilator the
  synchronizers' asynchronous clear acts only at their first clock edge. When `axi_rst_n` is
  released before the restart of `axi_clk`, a control-domain synchronizer that starts at 1 is then
  never cleared and the control domain is not reset in simulation, which silicon would not do.
  Of 120 start states of the reset run (Verilator seeds 1 to 120, the three release orders), seed
  112 with `axi_rst_n` released first fails this way, on BVALID and LANE_LOCKED, on the RTL before
  and after the repairs; the other 119 pass after them. Verilator's behaviour was shown on the
  synchronizer alone; the failing run itself was not traced. The sign-off run uses seed 78.
- The seven registers that the top's gate edits add (two synchronizer stages, `ctrl_stale`,
  `restart_count` and `ctrl_reset_pending`) are plain flops outside the scan chains in the layout
  signed off at 93ff8bc, against the specification's full scan (section 9). `make scan-shift`
  fails on them. The trial step `function_eco_scan.tcl` (commit 888834a) put all seven on chain
  32 (1,725 flops, traced), but linked `ctrl_reset_pending`, a `core_clk` register, ahead of
  `u_bist.fail[46]`, an `axi_clk` register behind two clock gates: hold -127.3 ps at FF on that
  scan path (the flow's final figures). Its second version (5b4f131) links within the register's
  own domain through hold buffers and meets the flow's timing figures; sign-off of that layout,
  and the step's place in the make chain, are not done yet.
- Both parts of the reset run's BIST case (`+test=reset`, design review case 27) fail on broken
  copies of the RTL as they should. A copy whose BIST column start copies lose their control-port
  reset still passes, because no START can reach them while the master is reset with the port
  (runs/mutants.rst, section 9.9).

The following table compares the targets with the measured results.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Residual errors at 1.0e-3 (reference model, 10,000 blocks) | 0 | 0 | runs/model-load.rst, c5bed7b |
| Throughput, `payload_gbps` of the workload run (seed 14, not picked) | at least 444 | 444.0 | both sign-off runs on the edited layouts, d999437 and 93ff8bc |
| Bench runs under `signoff` | all pass, at most 12 | 12 of 12 at both levels | both sign-off runs on the edited layouts, d999437 and 93ff8bc |
| Mutants caught, partition's draw | 26 of 30 overall, 14 of 20 in control | 26 of 30, 17 of 20 (pass) | partition sign-off run on the edited layout, d999437 |
| Mutants caught, top's draw | 26 of 30 overall, 14 of 20 in control | 27 of 30, 20 of 20 (pass) | top sign-off run on the edited layout, 93ff8bc |
| Sign-off survivors caught by the unit and activity benches | a test for every survivor | 9 of 10 (survivor 4 has none) | `make unit-tests`, 9ae6b2a (runs/mutants.rst, section 10) |
| RTL coverage of the bench | at least 90% of lines and of branches | 99.8% lines, 99.7% branches (top); 100% and 100% (partition) | both sign-off runs on the edited layouts, d999437 and 93ff8bc |
| Partition setup WNS, func SS / TT / FF | 0 | +3.7 / +166.7 / +207.1 ps | partition sign-off run on the edited layout, d999437 |
| Partition hold WNS, func SS / TT / FF | 0 | +13.5 / +12.6 / +1.2 ps (shift mode the same) | partition sign-off run on the edited layout, d999437 |
| Partition DRC, LVS, routing markers | 0 | 0 (60 of 300 windows), clean, 0 | partition sign-off run on the edited layout, d999437 |
| Partition static drop at the workload's power | at most 0.5% | 0.41% VDD, 0.38% VSS | partition sign-off run on the edited layout, d999437 |
| Partition power at TT, workload | | 89.11 mW (73.78 mW in the macros' Liberty, an estimate) | partition sign-off run on the edited layout, d999437 |
| Partition clock | slew at most 60 ps at TT | latency 349 ps at SS, skew 71 ps, slew 56.8 ps, port skew 40.1 ps | partition sign-off run on the edited layout, d999437 |
| Partition size | about 25,000 cells, corrected after the first synthesis | 49,465 at synthesis, 58,743 placed cells after routing (45,602 logic cells) | partition sign-off run on the edited layout, d999437 |
| Partition outline | at most 26,700 um2 | 190.08 x 140.40 um (26,687 um2) | partition sign-off run on the edited layout, d999437 |
| Top setup WNS, func SS / TT / FF | 0 | +4.4 / +114.6 / +171.5 ps | top sign-off run on the edited layout, 93ff8bc |
| Top hold WNS, func SS / TT / FF | 0 | +2.8 / +9.6 / +4.5 ps (shift mode the same) | top sign-off run on the edited layout, 93ff8bc |
| Top slew | at most 320 ps | 0 pins over, worst 305.0 ps at SS | top sign-off run on the edited layout, 93ff8bc |
| Top clocks | slew at most 60 ps at TT, port-register skew | clock-pin slew 31.9 ps at TT, port skew 24.3 ps (core_clk) and 40.6 ps (axi_clk) at SS, mean arrival 952.7 ps (core_clk) at SS (pass) | top sign-off run on the edited layout, 93ff8bc |
| Top routing, LVS, DRC | 0 markers, clean | 0, clean, clean (DRC on 542 of 2,706 windows) | top sign-off run on the edited layout, 93ff8bc |
| Top static drop at the workload's power | at most 1.9% | 0.76% VDD, 0.68% VSS | top sign-off run on the edited layout, 93ff8bc |
| Total drop per rail, at 1 and 1.25 times the workload's power | at most 3% at 1.25 times | VDD 1.17% and 1.46%, VSS 1.06% and 1.32% (estimates, see below) | both sign-off runs on the edited layouts, d999437 and 93ff8bc |
| Top power at TT, workload | | 731.5 mW (712.9 mW in the partitions) | top sign-off run on the edited layout, 93ff8bc |
| Top outline | at most 270,000 um2 | 810.432 x 325.080 um (263,455 um2) | top sign-off run on the edited layout, 93ff8bc |
| Top's own size | about 12,000 cells | 14,030 at synthesis, 12,710 logic cells and 24,295 placed cells after routing (3,577 um2) | top sign-off run on the edited layout, 93ff8bc |
| Whole design | about 212,000 instances | 494,239 placed cells (8 x 58,743 and 24,295), 377,526 logic cells; 112 SRAMs | both sign-off runs on the edited layouts, d999437 and 93ff8bc |
| SLVT share | at most 32% of instances | 4.6% (partition, `make check-vt`), 3.6% (top, flow figure) | edited layouts, 93ff8bc |
| Idle standard-cell power | at most 15% of the workload's | 11.21% (21.36 of 190.67 mW at TT; pass) | `make idle-power` on the edited layouts, 93ff8bc; runs/function-eco.rst |
| Flat timing across the levels | met | setup +7.7 ps inside, +20.1 ps top, +15.8 ps across at SS; hold +18.3 / +3.6 / +8.7 ps at SS and +2.0 / +4.5 / +4.5 ps at FF (inside / top / across), both modes (pass) | `make flat-timing` on the edited layouts, 93ff8bc; runs/function-eco.rst |
| Scan chains | at most 2,500 flops, every flop but the four reset-synchronizer stages | partition 4 of 2,253, all shifted; top 34 (its own two of 1,718 and 1,717), all shifted, but its seven new registers on no chain (fail) | `make scan-shift` on the edited layouts of 93ff8bc, with the check of 99172ff |
| Memory BIST of the 112 macros on the final netlists | every pass bit set | 112 of 112, straight after the power-up reset | `make bist-netlist` on the edited layouts, 93ff8bc |
| Partition timing model against its own port timing | within 5 ps an arc | largest 2.25 ps at SS, 1.68 ps at TT, 1.38 ps at FF (pass) | `make lib-check` on the edited partition, d999437 |
| Lane inputs / fabric outputs (port budgets 450 and 400 ps) | positive slack at SS | +4.4 / +123.6 ps | flow figures of the top's final stage at SS, edited layout, 93ff8bc |

The drop sums add each level's worst drop on a rail from its own sign-off run, since a partition's
rails hang from the top's grid. Static drop scales with the current, so 1.25 times the workload's
power gives 1.25 times the drop. The workload is the bench's run at 1.0e-3 on seed 14, the highest
specified error rate on a seed that was not picked for its errors. The figures rest on the macro
powers of 1.5 mW and 1.0 mW in the memories' Liberty and on their typical-only timing views, so
they are estimates.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: `common/` (code package, clock gate, reset synchronizer, memory wrappers), `lane/` (the partition), `top/` |
| `models/` | simulation models of the two ASAP7 memory macros |
| `tb/` | the self-checking top-level testbench |
| `model/` | the Python reference model of the code and the windowed decoder |
| `constraints/` | SDC of each level, modes `func` and `shift` |
| `flow/` | the Tcl flow library (`lib/`), synthesis, and the stage scripts of each level |
| `signoff/` | sign-off configuration of each level, the locked limits, and `pending` |
| `designs/` | the design file of each level |
| `doc/` | specification, interface, integration notes, design review table |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/` | the project's own checks: coverage, scan and reset-state simulations, gate equivalence, unit and activity testbenches |
| `tests/cases/` | vectors from the model, the survivor cases, and the bad inputs that the project's checks must reject |

## Tools

The project needs the installed `signoff` command, which is its sign-off. Only `SIGNOFF PASS` is signed
off. It also needs Yosys (with `read_slang`), OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout with its Python
module, Python 3 with NumPy, GNU make, and the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME/platforms/asap7`.

## Use

The test command, which `.ci/run` calls, is:

```
make ci
```

It runs, side by side on the machine's cores, `signoff` on the top's RTL and bench (lock, design,
bench, mutants), the RTL line and branch coverage of the bench and the bench against the model's
outcomes with their failing cases, the unit and activity benches with the survivor cases that they
must catch and their failing cases, the partition through global placement with the flow's own gates
(unconstrained endpoints, SDC names that match nothing, macro legality, supplies) and the floorplan
targets with their failing cases, the partition's scan shift and reset-state simulations on its
placed netlist with their failing cases, and `signoff run --early` on both levels. Each part writes
build/ci/NAME.log. In a clean clone with an empty HOME it took about 17 minutes on 15 cores (941566b, alone on the machine), 42.6 minutes on 15 cores (85f9ca5, at a lower priority than a layout run beside it), 11.5 minutes on 15 cores (9a3a9e9, alone on the machine), 11.9 minutes on 15 cores (9ae6b2a, alone on the machine, the unit part 7.8 minutes of it), 10.4 minutes on 15 cores (fac836f, beside two `signoff run --release` runs at the lowest priority), 19.3 minutes on 15 cores (ddfca9b,
alone on the machine), 19.6 minutes on 12 cores (282789a, alone on the machine), 29.9 minutes on 6 cores (aca1aeb,
beside two top flow runs), 27.1 minutes on 6 cores (7c0c787, beside an analysis run), 27 minutes on 6 cores (b5bd8bf, beside the release rebuild), 22.2 minutes on 8 cores (2300cdd), 27.7 on 6
(54c98f6, beside the release run), 21.7 minutes on 8 cores (21eb1cb), 21.5 on 8
(f7a4993, beside a routing run), 23.1 minutes on 8 cores (b8438fc),
35.5 minutes on 5 (b59229e) and 53 minutes on 3 (b240ec7); sign-off's mutant check sets the time.

Other targets:

```
make DESIGN=fec_lane place      # partition: synthesis, floorplan, placement
make DESIGN=fec_lane gds        # partition: clock tree, routes, ECO, final views, GDS
make lane-handoff               # partition GDS, LEF, Liberty per corner, netlist, SPEF, SDC
make top-gds                    # top on the partition's views, to GDS
make signoff                    # both levels to GDS, both full sign-off runs and the own checks
make scan-shift four-state      # gate-level scan shift and reset-state runs of both levels
make flat-timing idle-power     # flat timing of both levels, idle-power ratio
make bist-netlist               # BIST of all 112 macros on both levels' final netlists
make lib-check                  # partition timing model against its own port timing
make flat-clock-means           # mean core_clk arrival by level in the flat design
make gate-equivalence           # update-unit registers, release 1.0's clock gate against the tree's
make bench-model                # bench against the model's outcomes on further seeds
make handoff                    # both levels' hand-off views, bump map and grids in build/handoff
make coverage                   # RTL line and branch coverage of the bench
make unit-tests                 # unit and activity benches, and the survivors they must catch
make decoders                   # partition synthesis at DECODERS = 3 to 6
python3 model/run_load.py --blocks 10000 --error-rate 1e-3 --seed 1
```

`make signoff` takes hours and stays outside CI. It runs the partition's sign-off run while the top
is built, the top's sign-off run (after the partition's, whose report it reads) beside the
partition's own checks and the netlist simulations, and the flat timing and idle power last, each
step with its log in build/signoff-logs. `SIGNOFF_OPTIONS=--record`
adds both runs' figures to runs/signoff.csv. Each of the own checks has a `-fails` target that
runs it on a bad input and passes only when the check fails. `runs/signoff.csv` is written by
`signoff run --record`.

`build/` holds every result and is never committed; a stage reruns when the content of its inputs
changes.
