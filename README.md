# rectorite-fec

rectorite-fec is the receive-side staircase FEC decoder of one bonded die-to-die optical link. Eight
lanes each deliver one block-aligned 64-bit word per cycle at 1.0 GHz (512 Gb/s coded). Each lane is
decoded by its own partition, `fec_lane`, which is hardened once and placed eight times in the top,
`rectorite_fec`. The top strips the parity, packs the 111-bit payload rows onto a 512-bit bus to the
fabric (444 Gb/s), counts corrections and uncorrectable blocks, and holds a 32-bit AXI4-Lite control
port. The code is a 256-bit extended double-error-correcting BCH code over GF(2^8) in 128 x 128-bit
staircase blocks. The kit is ASAP7 and the target is sign-off at 1.0 GHz.

![rectorite_fec after routing](runs/pictures/rectorite_fec_final.png)

The picture shows the top of release 1.0 after routing: the eight `fec_lane` partitions in two rows
of four, the spine between them with the lane input registers, row assembly, column merges and
control port, the lane pins on the south edge and the fabric pins on the north edge, and the top's
power grid. The partition itself is shown in runs/pictures/fec_lane_final.png.

## Status

This is **release 1.0, commit 54c98f6** (runs/release-1.0.rst). Both levels were built to GDS by
`make signoff` in a clean clone on 2026-12-25/26. The clone was fast-forwarded to 54c98f6 while the
target was stopped and started again four times, as the record gives, and make rebuilt a stage only
where its inputs had changed; no input of any stage differs between the commits that built them and
54c98f6. Both sign-off runs pass:

- `SIGNOFF PASS fec_lane: 28 passed`, and `signoff run --release` gives `SIGNOFF PASS fec_lane: 29
  passed` (the partition's database equals that of its second pass, commit af24fa5).
- `SIGNOFF PASS rectorite_fec: 30 passed`; `signoff run --release` gives `SIGNOFF PASS
  rectorite_fec: 31 passed`.
- The own checks on the final netlists: Vt share, floorplan targets, the partition model check,
  scan shift (4 and 34 chains), reset state and the BIST of all 112 macros pass. Flat timing
  (setup -20.4 ps at SS on the lane inputs, hold -5.2 ps at FF across) and the idle-power ratio
  (17.16% against 15%) fail and stay open, so the design is signed off by `signoff` at both
  levels but does not meet every target of the specification (runs/analysis.rst, section Release 1.0).

A second build of the same design files from a fresh clone (commit 9f4f3d5), by one `make signoff`
without a restart, reproduced the partition exactly (`SIGNOFF PASS fec_lane: 28 passed`, equal
netlist, parasitics and models) and the top up to its placement. The top's clock-tree stage does not
repeat: two cells came out with the other orientation, and its routing and ECO differ from there
on. That run's top sign-off step was killed when the machine ran out of memory beside release runs
started outside the make target. Its sign-off run, run again alone on the same build, gives `SIGNOFF PASS rectorite_fec: 30 passed`; its own
checks, flat timing and idle ratio gave release 1.0's verdicts (runs/release-1.0.rst, section 5).

Every open item is listed with its figure in `signoff/pending`.

Since release 1.0, main carries a change of the RTL and of the partition's ECO stage. The update
unit's clock gate opens for the forming reset only in its first cycle, which every register of the
update units in every cycle of the bench's runs shows to be equivalent (`make gate-equivalence`,
runs/index.rst, After release 1.0). The partition's ECO stage times one corner a session with the
SDC read after the parasitics, as sign-off does, and adds hold buffers where no Vt swap remains
(runs/fec_lane-route.rst, section 8). The partition's third pass, built from both, gives `SIGNOFF
PASS fec_lane: 29 passed` (setup +3.3 ps at SS, hold +1.2 ps at FF), and with release 1.0's top
the idle ratio is 11.22% against 15% (runs/analysis.rst, After release 1.0). The top has not been
rebuilt on the third pass's views, so no `make signoff` of main has run, and the table below gives
release 1.0's figures.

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
- No run reaches the output stage's store of late flips for the leaving block, and a directed
  search found no input that does (runs/coverage.rst section 3); it may be unreachable, which is
  not proved.
- The partition's timing model has no earliest clock-to-output: each output's arc is its latest
  one, which exceeds the earliest arrival by up to 27.9 ps at SS, 17.9 ps at TT and 12.4 ps at FF
  (`bist_fail[9]` and `bist_fail[8]`, lib-check on release 1.0). The top's early derate of 0.95
  applies to both alike, so the top's hold on the partition's outputs is optimistic by up to
  26.5 ps at SS. An earlier figure of 4.2 ps compared the derated arc with the underated arrival
  and was wrong. Flat timing, which reads the partition's own netlist, shows it once a
  partition's clock moves earlier (runs/analysis.rst, After release 1.0).
- The top's clock-tree stage does not repeat exactly at its 12 threads: from a byte-equal
  placement, two cells came out with the other orientation (runs/release-1.0.rst, section 5), so a
  clean rebuild of the top gives an equivalent layout, not the same one. The partition's stages
  repeat exactly.
- In release 1.0 the update unit's clock gate stays open in every idle lane, since its forming
  reset is held while no block has landed. The gate change since the release closes it
  (runs/index.rst, After release 1.0).
- The bench's twelve runs took 24.7 s of simulation together in the top's sign-off run of release
  1.0 (64.7 s earlier on a loaded machine, over the 40 s that `signoff` asks for).
- The control-port reset during BIST (`+test=reset`, design review case 27) was not run on a broken
  copy of the RTL; its core-reset part was, and failed as it should.

The following table compares the targets with the measured results.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Residual errors at 1.0e-3 (reference model, 10,000 blocks) | 0 | 0 | runs/model-load.rst, c5bed7b |
| Throughput, `payload_gbps` of the workload run (seed 14, not picked) | at least 444 | 444.0 | both sign-off runs, 54c98f6 |
| Bench runs under `signoff` | all pass, at most 12 | 12 of 12 at both levels | both sign-off runs, release 1.0 (54c98f6) |
| Mutants caught, partition's draw | 26 of 30 overall, 14 of 20 in control | 26 of 30, 16 of 20 (pass) | partition sign-off run, 54c98f6 |
| Mutants caught, top's draw | 26 of 30 overall, 14 of 20 in control | 27 of 30, 17 of 20 (pass) | top sign-off run, 54c98f6 |
| RTL coverage of the bench | at least 90% of lines and of branches | 99.8% lines, 99.7% branches (top); 100% and 100% (partition) | both sign-off runs, 54c98f6 |
| Partition setup WNS, func SS / TT / FF | 0 | +3.4 / +181.3 / +227.4 ps | partition sign-off run, 54c98f6 |
| Partition hold WNS, func SS / TT / FF | 0 | +9.3 / +8.6 / +2.8 ps (shift mode the same) | partition sign-off run, 54c98f6 |
| Partition DRC, LVS, routing markers | 0 | 0, clean, 0 | partition sign-off run, 54c98f6 |
| Partition static drop at the workload's power | at most 0.5% | 0.41% VDD, 0.38% VSS | partition sign-off run, 54c98f6 |
| Partition power at TT, workload | | 89.33 mW (73.78 mW in the macros' Liberty, an estimate) | partition sign-off run, 54c98f6 |
| Partition clock | slew at most 60 ps at TT | latency 363 ps at SS, skew 99 ps, slew 48.9 ps, port skew 38.8 ps | partition sign-off run, 54c98f6 |
| Partition size | about 25,000 cells, corrected after the first synthesis | 49,195 at synthesis, 59,252 placed cells after routing (45,353 logic cells) | partition sign-off run, 54c98f6 |
| Partition outline | at most 26,700 um2 | 190.08 x 140.40 um (26,687 um2), 60.4% of the core in cells | partition sign-off run, 54c98f6 |
| Top setup WNS, func SS / TT / FF | 0 | +1.7 / +109.4 / +172.3 ps | top sign-off run, 54c98f6 |
| Top hold WNS, func SS / TT / FF | 0 | +5.2 / +2.7 / +4.1 ps (shift mode the same) | top sign-off run, 54c98f6 |
| Top slew | at most 320 ps | 0 pins over, worst 315.2 ps at SS | top sign-off run, 54c98f6 |
| Top clocks | slew at most 60 ps at TT, port-register skew | clock-pin slew 37.4 ps at TT, port skew 22.8 ps at SS, mean arrival 950 ps (core_clk) at SS (pass) | top sign-off run, 54c98f6 |
| Top routing, LVS, DRC | 0 markers, clean | 0, clean, clean (DRC on 542 of 2,706 windows) | top sign-off run, 54c98f6 |
| Top static drop at the workload's power | at most 1.9% | 0.65% VDD, 0.66% VSS | top sign-off run, 54c98f6 |
| Total drop per rail, at 1 and 1.25 times the workload's power | at most 3% at 1.25 times | VDD 1.06% and 1.32%, VSS 1.03% and 1.29% (estimates, see below) | both sign-off runs, 54c98f6 |
| Top power at TT, workload | | 731.5 mW (714.6 mW in the partitions) | top sign-off run, 54c98f6 |
| Top outline | at most 270,000 um2 | 810.432 x 325.080 um (263,455 um2) | top sign-off run, 54c98f6 |
| Top's own size | about 12,000 cells | 13,994 at synthesis, 12,677 logic cells and 22,584 placed cells after routing (3,354 um2) | top sign-off run, 54c98f6 |
| Whole design | about 212,000 instances | 496,600 placed cells (8 x 59,252 and 22,584), 375,501 logic cells; 112 SRAMs | both sign-off runs, 54c98f6 |
| SLVT share | at most 32% of instances | 4.1% (partition, `make check-vt`), 3.2% (top, flow figure) | release 1.0, 54c98f6 |
| Idle standard-cell power | at most 15% of the workload's | 17.16% (32.60 of 189.96 mW at TT; open); 11.22% with the partition's third pass and release 1.0's top (pass) | `make idle-power`, release 1.0, 54c98f6; third pass, c59561a; runs/analysis.rst |
| Flat timing across the levels | met | setup -20.4 ps at SS (top, lane inputs) and -1.1 ps (across), hold -5.2 ps at FF (across, lanes 2, 3, 6) (open) | `make flat-timing`, release 1.0, 54c98f6; runs/analysis.rst |
| Scan chains | at most 2,500 flops | partition 4 of 2,252 to 2,253; top 34 (its own two of 1,718 and 1,717), all shifted | `make scan-shift`, release 1.0, 54c98f6 |
| Memory BIST of the 112 macros on the final netlists | every pass bit set | 112 of 112, straight after the power-up reset | `make bist-netlist`, release 1.0, 54c98f6 |
| Partition timing model against its own port timing | within 5 ps an arc | largest 3.58 ps at SS, 2.65 ps at TT, 2.19 ps at FF (pass) | `make lib-check`, release 1.0, 54c98f6 |
| Lane inputs / fabric outputs (port budgets 450 and 400 ps) | positive slack at SS | +1.7 / +86.1 ps | top sign-off run, 54c98f6 |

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
| `tests/cases/` | vectors from the model and the bad inputs that the project's checks must reject |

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
outcomes with their failing cases, the partition through global placement with the flow's own gates
(unconstrained endpoints, SDC names that match nothing, macro legality, supplies) and the floorplan
targets with their failing cases, the partition's scan shift and reset-state simulations on its
placed netlist with their failing cases, and `signoff run --early` on both levels. Each part writes
build/ci/NAME.log. In a clean clone with an empty HOME it took 27 minutes on 6 cores (b5bd8bf, beside the
release rebuild), 22.2 minutes on 8 cores (2300cdd), 27.7 on 6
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
