<!-- ==========================================================
     README.md    Alehoof-ACQ block overview and status
     ========================================================== -->

# Alehoof-ACQ

Alehoof-ACQ is the segmented acquisition memory and band recombiner of one channel of a two-band oscilloscope, in IHP SG13G2 at 117.5 MHz. It captures both ADC bands into eight 512 x 64 SRAM banks as segments around a trigger, and reads each segment back through a polyphase interpolator and an NCO mixer as two 12-bit samples per cycle on a valid/ready stream. From release 1.5 it carries 32 clusters of spare cells for functional changes in metal only, and release 1.6 is the first such change: the sticky flag `STATUS.LOST`.

![Routed layout of release 1.6 with the spare clusters](doc/img/spares.png)

The picture shows the routed layout of release 1.6 (run 26, `runs/r26_release.rst`) with Metal4 and Metal5, the SRAM banks in their two columns, and each spare cluster boxed and numbered. Cluster 1, framed in red, holds the nine spares that `STATUS.LOST` uses (`make spare-picture`).

## Targets

Sign-off passes at both releases. Release 1.6 is tag `v1.6` (commit `2ed3b39`): `make signoff` from an empty build in a clean checkout at `8784be3` rebuilt the release 1.5 base, made the ECO on it and gave **SIGNOFF PASS** for the ECO (run 26, `runs/r26_release.rst`), and every own script passed on the ECO database, the layer comparison with the base among them. Release 1.5 (tag `v1.5`, run 24, `runs/r24_spares.rst`) is the base with the spare cells. `signoff/pending` is empty. Every target below is met. The figures are run 26's, on the ECO database, whose clock, placement and port figures equal its base's.

| Target | Limit | Measured | Run (commit) | Source |
|---|---|---|---|---|
| `clk_smp` insertion delay, every sink, offsets included | at most 2.7 ns | 2.632 ns | 26 (`8784be3`) | `make clock-report` |
| spread of registers without an offset | within 0.6 ns | 0.467 ns | 26 (`8784be3`) | `make clock-report` |
| each scheduled offset (SRAM clock pins at -1.0 ns), slow corner | within 150 ps | worst error 75 ps | 26 (`8784be3`) | `make clock-report` |
| broadcast registers from the mean arrival | within 0.1 ns | 0.059 ns | 26 (`8784be3`) | `make clock-report` |
| hold buffers and delay cells | under 8% of cell area | 2.95% (22,181 um2) | 26 (`8784be3`) | `make clock-report` |
| static IR drop, each rail | at most 3% | `VDD` 0.206% (2.47 mV), `VSS` 0.207% (2.49 mV) | 26 (`8784be3`) | `signoff run` (ir) |
| output rate, capture idle | 2.0 samples per cycle | 2.0000 (1,016 words in 1,016 `clk_smp` cycles, both ends counted) | 26 (`8784be3`) | `signoff run` (bench, goals) |
| output rate over a segment, capture writing every cycle | at least 1.9 samples per cycle | 1.9310 | 26 (`8784be3`) | `signoff run` (bench, goals) |
| capture latency, last sample to bank write, no contention | at most 5 cycles | 3 (low band), 4 (high band) | 26 (`8784be3`) | `scripts/capture_latency.sh` (`make own-checks`) |
| die area, outline fixed at RTL freeze | 3,542,000 to 3,543,000 um2 | 3,542,589 um2 (2372.64 x 1493.10 um) | 26 (`8784be3`) | `signoff run` (goals) |
| synthesised cells, buffers and ties aside | at most 1.5 x the locked 62,000 | 31,655 (patched RTL; the base 31,513) | 26 (`8784be3`) | `signoff run` (size) |
| routing layers | signals up to TopMetal1, supply up to TopMetal2 | no net above either | 26 (`8784be3`) | `signoff run` (routing) |
| longest bound on a crossing or asynchronous input | at most 8.0 ns | 8.0 ns (every crossing and reset input) | 26 (`8784be3`) | `signoff run` (exceptions) |
| SRAM pin slew and load | kit Liberty limits | 0.445 ns of 0.5952 (flow's repair target 0.45), 37.5 fF of 64 (target 50) | 26 (`8784be3`) | `signoff run` (electrical); flow report |
| setup and hold, `func`, slow and fast corners | not negative | met: worst setup +0.109 ns (slow), hold +0.066 ns (fast) | 26 (`8784be3`) | `signoff run` (slack) |
| setup and hold, `shift`, slow and fast corners | not negative | met: worst hold +0.066 ns (fast) | 26 (`8784be3`) | `signoff run` (slack) |
| hand-off netlist, SPEF and plain SDC read alone in OpenSTA | not negative | met: `func` +0.109 / +0.066 ns, `shift` hold +0.061 ns (fast), on an output budget that the written SDC sets 9 ps tighter than sign-off (`doc/integration.rst`, section 2) | 26 (`8784be3`) | `make views-read` |
| RTL against the final netlist | every register paired | passed, 252 of 17,870 compare points on 20,000 random cycles (see Status) | 26 (`8784be3`) | `signoff run` (rtl) |
| metal-only change: layers below Metal1, placement, clock tree, pins | equal to release 1.5 | equal (`frozen` 7 of 7; XOR of every base layer empty) | 26 (`8784be3`) | `signoff run` (frozen), `make gds-base-layers` |
| sign-off in both modes at both corners | SIGNOFF PASS | SIGNOFF PASS (30 checks passed, `drc` and `lvs` among them) | 26 (`8784be3`) | `signoff run` |

## Build and test

The project needs the installed `signoff` command (the project's sign-off), Yosys with its built-in `read_slang`, OpenROAD, OpenSTA (`sta`, for `make views-read`), Verilator, Icarus Verilog, KLayout with its Python module (`$PYTHON_EXE`), GNU `patch`, and rumur (Debian package, for `make model` only). The PDK is found through `PDK_ROOT` and the flow platform through `FLOW_HOME`.

```
bash .ci/run        # the test command: bench, coverage, mutants, the ECO's bench, four-state simulation, flow through placement and its checks
make signoff        # release 1.6: the base to GDS, the ECO on it, its views, sign-off of the ECO and the own scripts
make signoff-base   # release 1.5 alone: the base to GDS and views, its sign-off and the own scripts
make eco-build      # the base to GDS, then the ECO's database, GDS and views, without sign-off
make model          # Murphi models of the slot handover and the bank pipeline (outside CI)
python3 model/test_model.py   # self-test of the reference model
```

`.ci/run` runs `signoff run signoff/alehoof_acq.toml --only lock,design,bench,coverage,mutants`, the same design and bench checks on the ECO's patched sources (`signoff/alehoof_acq_eco.toml`), the four-state reset simulation, the flow through global and detailed placement (which stops on an unconnected supply), `make check-floorplan` (and its bad-input run), and `signoff run --early` on the placed database, which fails on an unconstrained endpoint or a constraint that matches nothing. Build products go to `build/`, which may be a link to a cache folder. Give every `make` command on one build the same `NUM_THREADS` (default 4): results repeat exactly at a fixed thread count, so the tree, routing and eco stages take it into their keys and run again under another.

The base's flow stages are `synth`, `scan`, `floorplan`, `pdn`, `place` (with the spare clusters), `cts`, `route`, `eco`, `finish`, `gds` and `views`, in `build/alehoof_acq/`. Each is redone when the content of its inputs changes. The `eco` stage repairs on parasitics extracted from the routed layout, in `func` and then in `shift`, and routes only the changed nets again.

`rtl/`, `tb/`, `model/` and the flow are the base's. The functional change stands in `eco/lost/` as patches (`rtl.patch`, `bench.patch`) and as the script `eco.tcl`, which makes it on the base's routed database in metal only. `make signoff` applies the patches to a copy of the sources in `build/alehoof_acq_eco/src/`, synthesises the copy for the `equiv` check, runs the ECO script, streams the GDS and writes the views in `build/alehoof_acq_eco/`, and signs off with `signoff/alehoof_acq_eco.toml`, whose `[frozen]` table holds the base's placement, base layers, clock tree, pins and outline. `doc/eco.rst` gives the procedure for the next change and the spares left. `make signoff SIGNOFF_FLAGS=--record` renews the ECO's rows of `runs/signoff.csv`, and `make signoff-base SIGNOFF_FLAGS=--record` the base's.

## Status

| Item | State |
|---|---|
| specification, reference model, protocol models | closed; `STATUS.LOST` defined in `doc/spec.rst` (section 4.2) and `doc/interface.rst` (section 7.2) |
| RTL at full size, `TAPS` = 8 | closed; release 1.6's change is `eco/lost/rtl.patch` |
| testbench, coverage and mutants in CI | closed; the output rates are measured to the cycle (idle 2.0000, busy 1.9310); the ECO's bench adds `test=lost` in place of `test=smoke`, whose cases open it; five faults in the new logic each fail the bench (`faults`); mutant survivors explained in `tb/README.rst` |
| synthesis, scan, fixed outline, power grid, placement | closed (0 overflow) |
| spare cells | closed: 32 clusters of 25 cells (800 cells, 10,219 um2, 1.4% of the cell area), found by query after global placement, spare flip-flops on `clk_smp` leaves and in the chains (`doc/plan.rst`, section 8); `make spare-report` lists them; after release 1.6, 31 clusters are complete and cluster 1 has 16 of its 25 cells left (one flip-flop, one NAND, one NOR, two inverters, one AOI, two OAI, the XOR2, both buffers and the five tie cells) |
| clock tree and skew schedule | closed: insertion 2.632 ns, spread 0.467 ns, every SRAM offset within 75 ps, broadcast registers within 0.059 ns |
| routing, eco stage, GDS and hand-off views | closed; routing, antenna and LVS clean, and the antenna check by layer (`make antenna-strict`) clean; the views of run 24 committed under `views/`, which the ECO's views equal within sign-off's tolerance; the views read alone in OpenSTA with no negative slack (`make views-read`); the kit's density rules not run, since the block carries no metal fill (`doc/integration.rst`, section 11) |
| metal-only ECO, `STATUS.LOST` | closed: nine spares of cluster 1, 21 nets routed again, no cell added or moved (`frozen` passes), every layer below Metal1 equal to the base's (`make gds-base-layers`), `rtl` and `equiv` against the patched RTL passing (run 26) |
| `func` / `shift` timing | closed: setup +0.109 ns and hold +0.066 ns over both modes and corners |
| `electrical` | closed: every slew, capacitance and fanout limit met |
| `rtl`, `equiv`, `crossings` | closed (sign-off passes). Not all by proof: in `rtl`, 252 of the compare points (17,867 in the base, 17,870 with the ECO) are undecided by the solver and rest on 20,000 random cycles. The count was 252 in every sign-off run whose output is kept, runs 19 to 26, but the list moved by one or two bits of the same registers between runs 23, 24 and 26; the count depends on the solver's effort, and a rebuild elsewhere may give another. They are the interpolators' registered pair sums, 201 bits (`u_interp_lo.pair_even` 51, `pair_odd` 49, `u_interp_hi.pair_even` 49, `pair_odd` 52, the upper 12 or 13 bits of each 19-bit sum), and the mixer's split products, 51 bits (`mix_low_even` and `mix_low_odd` whole, `mix_high_even[21:9]`, `mix_high_odd[21:8]`). The bench also passes on the final netlist (`gatesim`), which exercises these sums but proves nothing. `rtl` and `equiv` compare with `scan_en` and `test_mode` at 0, and the scan paths are checked by `make scan-shift` |

Weaknesses that stay: the four mutant survivors of `tb/README.rst`; the 252 compare points above; a spare cluster that falls in a bank channel is spread along it by legalisation (cluster 9 over 500 um), so a change there uses spares some way apart; there is no spare register on `hclk` or `clk_rd`, so a change that needs one needs a new base.

Synthesis gives 31,513 logic cells (5,085 registers) for the base and 31,655 (5,086 registers) for the patched RTL, against the planned 31,000. The locked `cells = 62000` is a ceiling for the size check, which passes. The standard-cell area grows from 546,481 um2 at synthesis (ABC buffers removed) to 735,231 um2 in release 1.4 and 751,120 um2 with the spares; `doc/plan.rst`, section 7, gives the growth by stage and cause.

## Releases

Release 1.6 is tag `v1.6` (commit `2ed3b39`), signed off by run 26 (`runs/r26_release.rst`): `make signoff` from an empty build in a clean checkout at `8784be3` rebuilt the base byte-equal to run 24's, made the ECO and gave SIGNOFF PASS (30 checks) for it, and every own script passed on the ECO database. `2ed3b39` adds the recorded figures and five faults in the new logic to the ECO's configuration and changes no file that the build reads, and `signoff run signoff/alehoof_acq_eco.toml --release` at that commit on the same build gave **SIGNOFF PASS** (32 checks, `faults` and `record` among them; `lock` not applicable in the clean checkout, the kit's extra DRC rules not run, as for any release over 10,000 cells, and density not checked, as the block has no metal fill). It adds `STATUS.LOST` in metal only on nine spare cells of release 1.5. Its layout differs from release 1.5's on Metal1 to Metal5 and Via1 to Via4 alone.

Release 1.5 is tag `v1.5` (commit `4a93584`), signed off by run 24 (`runs/r24_spares.rst`): `make signoff` from an empty build in a clean checkout at `2a7c85a` gave 28 passed checks and failed `rebuilt` alone, since the committed views were still release 1.4's; `037b7b6` commits the run's views and figures, and `signoff run signoff/alehoof_acq.toml --release` on the same build at that commit gave **SIGNOFF PASS** (30 checks). Every own script passed on its database except the bad case of the new spare report, which could not take out a dont_touch spare and so did not run; `4a93584` fixes that, and the fixed bad case fails as it must on run 24's database. Release 1.5 adds the spare cells and their report to release 1.4, and every target still holds.

Release 1.4 was commit `9064650` (tag `v1.4`), signed off by run 23 (`runs/r23_views_read.rst`) with SIGNOFF PASS from `make signoff` and from `--release`; it added the own check `make views-read`. Release 1.3 was commit `928f118` (tag `v1.3`, run 22), release 1.2 commit `b5f8a59` (run 20), release 1.1 commit `c933c05` (run 17, with the broadcast offset open at 0.148 ns) and release 1.0 commit `971caa4` (run 16, broadcast offset open at 0.177 ns).

## RTL freeze

The RTL was frozen at commit `52a8053`. The synthesised standard-cell area at `TAPS` = 8 was 545,864 um2 (ABC buffers removed), and with the macros' 1,251,308 um2 the 52% utilisation gives a core of 2352.48 x 1470.42 um (1.6:1) in a die of 2372.64 x 1493.10 um. One change followed, with a report line as its reason: commit `84ae943` decodes the FIFO read pointer into a register of its own, because the placed worst path (-0.27 ns) began with that decode. The functional change of release 1.6 stands as a patch in `eco/lost/`, so that `rtl/` stays the frozen base's.

## Repository layout

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL of the base, one module per file |
| `tb/` | self-checking top-level testbench of the base |
| `eco/lost/` | release 1.6's change: RTL and bench patches, and the ECO script on the base's routed database |
| `tests/` | own test inputs (`cases/`), the capture-latency, scan-shift and four-state benches |
| `model/` | reference model and Murphi models |
| `constraints/` | SDC by mode (`func/`, `shift/`) |
| `flow/` | Yosys and OpenROAD scripts, one per stage, the spare clusters among them |
| `scripts/` | the project's own measurement scripts |
| `signoff/` | sign-off configurations of the base and of the ECO, the shared part, locked limits and pending list |
| `views/` | committed LEF and Liberty views |
| `doc/` | specification, plan, interface, integration notes, design review, skew schedule, metal-only changes |
| `runs/` | table of runs, a record of each run that decided something, and the recorded sign-off figures (`signoff.csv`) |
| `design.json` | sources, clocks, resets and bench runs for `signoff` |
