<!-- ==========================================================
     README.md    Alehoof-ACQ block overview and status
     ========================================================== -->

# Alehoof-ACQ

Alehoof-ACQ is the segmented acquisition memory and band recombiner of one channel of a two-band oscilloscope, in IHP SG13G2 at 117.5 MHz. It captures both ADC bands into eight 512 x 64 SRAM banks as segments around a trigger, and reads each segment back through a polyphase interpolator and an NCO mixer as two 12-bit samples per cycle on a valid/ready stream.

![Routed layout of alehoof_acq](doc/img/routed.png)

The picture shows the routed design of run 22 (`runs/runs.rst`), whose final DEF and netlist run 23 rebuilt byte-equal: the two bank columns with their planned channels, the descriptor SRAM at the south-east corner, and the logic in the south band and the east column.

## Targets

Sign-off passes and every target is met: `make signoff` from an empty build in a clean checkout at commit `9064650` gave **SIGNOFF PASS** for run 23 (`runs/r23_views_read.rst`), and every own script passed on its final database with the extracted SPEF, the new read of the hand-off views alone (`make views-read`) among them. Run 23's final DEF and netlist are byte-equal to run 22's (`runs/r22_release.rst`) and run 21's (`runs/r21_sram_margin.rst`), its GDS differs from run 22's only in date records, and the figures below are run 23's, equal to run 22's. `signoff/pending` is empty.

| Target | Limit | Run 23 | Source |
|---|---|---|---|
| `clk_smp` insertion delay, every sink, offsets included | at most 2.7 ns | 2.539 ns | `make clock-report` |
| spread of registers without an offset | within 0.6 ns | 0.466 ns | `make clock-report` |
| each scheduled offset (SRAM clock pins at -1.0 ns), slow corner | within 150 ps | worst error 49 ps | `make clock-report` |
| broadcast registers from the mean arrival | within 0.1 ns | 0.035 ns | `make clock-report` |
| hold buffers and delay cells | under 8% of cell area | 2.83% (20,827 um2) | `make clock-report` |
| SRAM pin slew and load | kit Liberty limits | 0.435 ns of 0.5952 (flow's repair target 0.45), 39.8 fF of 64 (target 50) | `signoff run` (electrical); flow report |
| setup and hold, `func`, slow and fast corners | not negative | met: worst setup +0.119 ns (slow), hold +0.089 ns (fast) | `signoff run` (slack); figures from the flow's final timing |
| setup and hold, `shift`, slow and fast corners | not negative | met: worst hold +0.070 ns (fast) | `signoff run` (slack) |
| hand-off netlist, SPEF and plain SDC read alone in OpenSTA | not negative | met: `func` +0.119 / +0.089 ns, `shift` hold +0.064 ns (fast; 6 ps below sign-off, see `doc/integration.rst`, section 2) | `make views-read` |
| RTL against the final netlist | every register paired | passed | `signoff run` (rtl) |
| sign-off in both modes at both corners | SIGNOFF PASS | SIGNOFF PASS (29 checks passed, `drc` and `lvs` among them) | `signoff run` |

## Build and test

The project needs the installed `signoff` command (the project's sign-off), Yosys with its built-in `read_slang`, OpenROAD, OpenSTA (`sta`, for `make views-read`), Verilator, Icarus Verilog, KLayout with its Python module (`$PYTHON_EXE`), and rumur (Debian package, for `make model` only). The PDK is found through `PDK_ROOT` and the flow platform through `FLOW_HOME`.

```
bash .ci/run        # the test command: bench, coverage, mutants, four-state simulation, flow through placement and its checks
make signoff        # every stage to GDS and views, the full sign-off run and the project's own scripts
make model          # Murphi models of the slot handover and the bank pipeline (outside CI)
python3 model/test_model.py   # self-test of the reference model
```

`.ci/run` runs `signoff run signoff/alehoof_acq.toml --only lock,design,bench,coverage,mutants`, the four-state reset simulation, the flow through global and detailed placement (which stops on an unconnected supply), `make check-floorplan` (and its bad-input run), and `signoff run --early` on the placed database, which fails on an unconstrained endpoint or a constraint that matches nothing. Build products go to `build/`, which may be a link to a cache folder. Give every `make` command on one build the same `NUM_THREADS` (default 4): results repeat exactly at a fixed thread count, so the tree, routing and eco stages take it into their keys and run again under another.

The flow stages are `synth`, `scan`, `floorplan`, `pdn`, `place`, `cts`, `route`, `eco`, `finish`, `gds` and `views`. Each is redone when the content of its inputs changes. The `eco` stage repairs on parasitics extracted from the routed layout, in `func` and then in `shift`, and routes only the changed nets again. `make signoff SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`.

## Status

| Item | State |
|---|---|
| specification, reference model, protocol models | closed |
| RTL at full size, `TAPS` = 8 | closed; one change after freeze in this round: an `adc_sync` on the slot-taking beat now counts as a gap (found by the new bench case for finding D3) |
| testbench, coverage and mutants in CI | closed; survivors explained in `tb/README.rst` |
| synthesis (arrays mapped first, every flip-flop kept), scan, fixed outline, power grid | closed |
| placement with planned bank channels | closed (0 overflow) |
| clock tree and skew schedule | closed: the clock gates and the 64 write data registers hang on lines of their own from a second root buffer, trimmed to the mean on the extracted layout, tree buffers across a bank from their leaves move to the leaves' side; insertion 2.539 ns, spread 0.466 ns, every SRAM offset within 49 ps and the broadcast registers within 0.035 ns |
| routing, eco stage, GDS and hand-off views | closed; routing, antenna and LVS clean, and the antenna check by layer (`make antenna-strict`) clean; LEF and Liberty of run 21 (equal to runs 22's and 23's) committed under `views/`; the netlist, SPEF and plain SDC read alone in OpenSTA at both corners in both modes with no negative slack (`make views-read`, run 23); no net shares a cell's name; the kit's density rules not run, since the block carries no metal fill (`doc/integration.rst`, section 11) |
| `func` / `shift` timing | closed: setup +0.119 ns and hold +0.070 ns over both modes and corners (`runs/signoff.csv`) |
| `electrical` | closed: every slew, capacitance and fanout limit met; every SRAM pin also within the flow's tighter repair targets (worst input slew 0.435 ns against 0.45) |
| `rtl`, `equiv`, `crossings` | closed (sign-off passes). Not all by proof: in `rtl`, 252 of 17,867 compare points, the interpolators' pair sums (`u_interp_*.pair_even`, `pair_odd`) and the mixer products (`mix_*`), are undecided by the solver and rest on 20,000 random cycles, as sign-off notes (run 22); the bench also passes on the final netlist (`gatesim`), which exercises these sums but proves nothing. `rtl` and `equiv` compare with `scan_en` and `test_mode` at 0, and the scan paths are checked by `make scan-shift` |

Runs 12 to 15 (`runs/`) took the design from run 11 to run 15's state: the rtl check passes after the synthesis fix and the removal of constant and copied register bits (run 12), the read data registers, write data buffers and shared tie cells are planned in the channels, so that no SRAM pin is over its limit (runs 12 and 14), routing keeps off the SRAMs' own metals (run 13), and the eco stage trims the macro taps on extracted parasitics (run 15). Run 16 took the clock gates off the register tree and trims them to the mean, which closed insertion, spread, setup and the clock fanout limit, and sign-off passed. Run 17 moved tree buffers that crossed a bank to their leaves' side. The broadcast offset missed its 0.1 ns in four attempts inside the register tree (run 15's tree-stage moves, 0.127 ns; run 16's gate lines, 0.150 ns before the eco stage; run 16's eco leaf moves, 0.177 ns; run 17's moved tree buffers, 0.148 ns), since bank 0's write data registers lie at its pin edge, west of every branch point of the tree south of the banks. The fifth attempt (run 18) gave those 64 registers two taps of their own on lines from the gate lines' root, and run 19 trims them on the extracted layout by measurement: the broadcast offset closed at 0.040 ns, and insertion fell from 2.675 to 2.552 ns. The eco stage's trim of the low band's taps gate costs setup 0.1 ns on one path (+0.206 to +0.111 ns in run 19, +0.119 ns in run 22), which stays positive. The own checks now include an antenna check by layer (`make antenna-strict`), which counts a diode only at the layers that join it. Run 21 made the eco stage judge SRAM pins against the flow's repair targets rather than the kit's limits, which gave bank 1's `A_WEN` (0.480 ns in runs 19 and 20) a buffer of its own and brought every SRAM input under 0.45 ns; run 22 rebuilt that from an empty build.

Synthesis gives 31,513 logic cells (5,085 registers) against the planned 31,000. The locked `cells = 62000` is a ceiling for the size check, which passes.

## Releases

Release 1.4 is commit `9064650` (tag `v1.4`), signed off by run 23 (`runs/r23_views_read.rst`): `make signoff` from an empty build in a clean checkout at that one commit gave SIGNOFF PASS (29 checks) and every own script passed, and `signoff run signoff/alehoof_acq.toml --release` on the same build gave **SIGNOFF PASS** (30 checks; `lock` not applicable in the clean checkout, the kit's extra DRC rules not run, as for any release over 10,000 cells, and its density rules not run, as the block has no metal fill). Its layout and views are release 1.3's; it adds the own check `make views-read`, which reads the hand-off netlist, SPEF and plain SDC with the kit's Liberty alone, one OpenSTA session per corner and mode, and fails on a negative slack. `signoff/pending` is empty and no check or target stays open; the rtl check's 252 compare points that rest on random cycles stand as stated under Status. Later commits change only records and documents.

Release 1.3 was commit `928f118` (tag `v1.3`), signed off by run 22 (`runs/r22_release.rst`): `make signoff` from an empty build in a clean checkout at that one commit gave SIGNOFF PASS (29 checks) and every own script passed, and `signoff run signoff/alehoof_acq.toml --release` on the same build gave **SIGNOFF PASS** (30 checks; `lock` not applicable in the clean checkout, and the kit's extra DRC rules not run, as for any release over 10,000 cells). Every target is met, every SRAM pin is within the flow's repair targets as well as the kit's limits, and `signoff/pending` is empty.

Release 1.2 was commit `b5f8a59`, signed off by run 20 (`runs/r20_release.rst`) with SIGNOFF PASS from `make signoff` and from `signoff run --release`. Its worst SRAM input slew, 0.480 ns on bank 1's `A_WEN`, was within the kit's 0.5952 ns but above the flow's 0.45 ns repair target.

Release 1.1 was commit `c933c05`, signed off by run 17 (`runs/r17_bank_crossings.rst`): `make signoff` from an empty build in a clean checkout gave SIGNOFF PASS (29 checks), and `signoff run signoff/alehoof_acq.toml --release` on the same database gave **SIGNOFF PASS** (30 checks; `lock` not applicable in the clean checkout, and the kit's extra DRC rules not run, as for any release over 10,000 cells). One own target stayed open there: the write broadcast registers of bank 0 stood 0.148 ns from the mean `clk_smp` arrival against 0.1 ns (`signoff/pending` of that commit).

Release 1.0 was commit `971caa4`, signed off by run 16 (`runs/r16_gate_lines.rst`) with SIGNOFF PASS from `make signoff` and from `signoff run --release`, and the broadcast offset open at 0.177 ns.

## RTL freeze

The RTL was frozen at commit `52a8053`. The synthesised standard-cell area at `TAPS` = 8 was 545,864 um2 (ABC buffers removed), and with the macros' 1,251,308 um2 the 52% utilisation gives a core of 2352.48 x 1470.42 um (1.6:1) in a die of 2372.64 x 1493.10 um. One change followed, with a report line as its reason: commit `84ae943` decodes the FIFO read pointer into a register of its own, because the placed worst path (-0.27 ns) began with that decode. Synthesis then gives 547,414 um2 and the same outline.

## Repository layout

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking top-level testbench |
| `tests/` | own test inputs (`cases/`), the capture-latency, scan-shift and four-state benches |
| `model/` | reference model and Murphi models |
| `constraints/` | SDC by mode (`func/`, `shift/`) |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `scripts/` | the project's own measurement scripts |
| `signoff/` | sign-off configuration, locked limits and pending list |
| `doc/` | specification, plan, interface, integration notes, design review, skew schedule |
| `runs/` | table of runs, a record of each run that decided something, and the recorded sign-off figures (`signoff.csv`) |
| `design.json` | sources, clocks, resets and bench runs for `signoff` |
