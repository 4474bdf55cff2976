<!-- ==========================================================
     README.md    Alehoof-ACQ block overview and status
     ========================================================== -->

# Alehoof-ACQ

Alehoof-ACQ is the segmented acquisition memory and band recombiner of one channel of a two-band oscilloscope, in IHP SG13G2 at 117.5 MHz. It captures both ADC bands into eight 512 x 64 SRAM banks as segments around a trigger, and reads each segment back through a polyphase interpolator and an NCO mixer as two 12-bit samples per cycle on a valid/ready stream. It carries 32 clusters of spare cells for functional changes in metal only. Release 1.7 is built from RTL that holds the sticky flag `STATUS.LOST` (made in metal only in release 1.6) and an AHB bridge whose crossing fields have no reset, with the release of `hresetn` timed at the registers that take the pin.

![Routed layout of release 1.7 with the spare clusters](doc/img/spares.png)

The picture shows the routed layout of release 1.7 (run 29, `runs/r29_release.rst`) with Metal4 and Metal5, the SRAM banks in their two columns, and each spare cluster boxed and numbered (`make spare-picture`). Every cluster is free.

## Targets

Release 1.7 is laid out by run 29 (`runs/r29_release.rst`), and every target below is met. Run 29 took run 28's eco database, built from an empty build in a clean checkout at `7979a1f` with the eco stage at `dd54e07` (`runs/r28_release.rst`), and ran the fix stage and every stage after it at `b4901f1`. `signoff run --record` at `b4901f1`, with run 29's views in `views/`, gave **SIGNOFF PASS** (30 checks), and `make own-checks` passed every own script, each bad case failing as it must. `signoff run --release` at `7753fb4`, which holds these views, on the same build gave **SIGNOFF PASS** (31 checks), and release 1.7 is tag `v1.7`. The insertion delay has 9 ps to spare: its latest registers, below `clkbuf_7_47` in the channel of banks 2 and 3, have no late leaf tap within the fix stage's reach.

| Target | Limit | Measured | Run (commit) | Source |
|---|---|---|---|---|
| `clk_smp` insertion delay, every sink, offsets included | at most 2.7 ns | 2.691 ns | 29 (`b4901f1`) | `make clock-report` |
| spread of registers without an offset | within 0.6 ns | 0.403 ns | 29 (`b4901f1`) | `make clock-report` |
| each scheduled offset (SRAM clock pins at -1.0 ns), slow corner | within 150 ps | worst error 23 ps | 29 (`b4901f1`) | `make clock-report` |
| broadcast registers from the mean arrival | within 0.1 ns | 0.070 ns | 29 (`b4901f1`) | `make clock-report` |
| hold buffers and delay cells | under 8% of cell area | 3.32% (25,207 um2) | 29 (`b4901f1`) | `make clock-report` |
| static IR drop, each rail | at most 3% | `VDD` 0.219% (2.63 mV), `VSS` 0.220% (2.64 mV) | 29 (`b4901f1`) | `signoff run` (ir) |
| output rate, capture idle | 2.0 samples per cycle | 2.0000 (1,016 words in 1,016 `clk_smp` cycles, both ends counted) | 29 (`b4901f1`) | `signoff run` (bench, goals) |
| output rate over a segment, capture writing every cycle | at least 1.9 samples per cycle | 1.9310 | 29 (`b4901f1`) | `signoff run` (bench, goals) |
| capture latency, last sample to bank write, no contention | at most 5 cycles | 3 (low band), 4 (high band) | 29 (`b4901f1`) | `scripts/capture_latency.sh` (`make own-checks`) |
| die area, outline fixed at RTL freeze | 3,542,000 to 3,543,000 um2 | 3,542,589 um2 (2372.64 x 1493.10 um) | 29 (`b4901f1`) | `signoff run` (goals) |
| synthesised cells, buffers and ties aside | at most 1.5 x the locked 62,000 | 31,521 | 29 (`b4901f1`) | `signoff run` (size) |
| routing layers | signals up to TopMetal1, supply up to TopMetal2 | no net above either | 29 (`b4901f1`) | `signoff run` (routing) |
| longest bound on a crossing or asynchronous input | at most 8.0 ns | 8.0 ns (every crossing, `rst_smp_n` and `rst_rd_n`, and `hresetn` to its synchroniser) | 29 (`b4901f1`) | `signoff run` (exceptions) |
| `hresetn` release at the address-phase capture registers | AHB input budget, 0 to 5.0 ns against `hclk` | met: worst recovery +1.431 ns (slow), worst removal +0.172 ns (fast), over the 17 capture registers and the synchroniser | 29 (`b4901f1`) | `signoff run` (slack, sdc) |
| SRAM pin slew and load | kit Liberty limits | 0.534 ns of 0.5952 (flow's repair target 0.45), 41.6 fF of 64 (target 50) | 29 (`b4901f1`) | `signoff run` (electrical); flow report |
| setup and hold, `func`, slow and fast corners | not negative | met: worst setup +0.130 ns (slow), hold +0.046 ns (fast) | 29 (`b4901f1`) | `signoff run` (slack) |
| setup and hold, `shift`, slow and fast corners | not negative | met: worst hold +0.046 ns (fast) | 29 (`b4901f1`) | `signoff run` (slack) |
| hand-off netlist, SPEF and plain SDC read alone in OpenSTA | not negative | met: `func` setup +0.130 ns (slow), hold +0.046 ns (fast), `shift` hold +0.046 ns (fast) | 29 (`b4901f1`) | `make views-read` |
| RTL against the final netlist | every register paired | passed, 258 of 17,870 compare points on 20,000 random cycles (see Status) | 29 (`b4901f1`) | `signoff run` (rtl) |
| antenna ratios layer by layer in the GDS | the kit's rules, a diode counted only where it is already joined | 0 markers (884 diodes) | 29 (`b4901f1`) | `make antenna-strict` |
| sign-off in both modes at both corners | SIGNOFF PASS | SIGNOFF PASS with `--release` at `7753fb4` (31 checks passed, `drc`, `lvs`, `faults` and `record` among them; `lock` not applicable in the clean checkout) | 29 (`b4901f1`) | `signoff run` |

## Build and test

The project needs the installed `signoff` command (the project's sign-off), Yosys with its built-in `read_slang`, OpenROAD, OpenSTA (`sta`, for `make views-read`), Verilator, Icarus Verilog, KLayout with its Python module (`$PYTHON_EXE`), GNU `patch` (for a metal-only change only), and rumur (Debian package, for `make model` only). The PDK is found through `PDK_ROOT` and the flow platform through `FLOW_HOME`.

```
bash .ci/run        # the test command: bench, coverage, mutants, four-state simulation, flow through placement and its checks
make signoff        # release 1.7: every stage to GDS and views, sign-off and the own scripts
make model          # Murphi models of the slot handover and the bank pipeline (outside CI)
python3 model/test_model.py   # self-test of the reference model
```

`.ci/run` runs `signoff run signoff/alehoof_acq.toml --only lock,design,bench,coverage,mutants`, the four-state reset simulation, the flow through global and detailed placement (which stops on an unconnected supply), `make check-floorplan` (and its bad-input run), and `signoff run --early` on the placed database, which fails on an unconstrained endpoint or a constraint that matches nothing. Build products go to `build/`, which may be a link to a cache folder. Give every `make` command on one build the same `NUM_THREADS` (default 4): results repeat exactly at a fixed thread count, so the tree, routing and eco stages take it into their keys and run again under another.

The flow stages are `synth`, `scan`, `floorplan`, `pdn`, `place` (with the spare clusters), `cts`, `route`, `eco`, `fix`, `finish`, `gds` and `views`, in `build/alehoof_acq/`. Each is redone when the content of its inputs changes. The `eco` stage repairs on parasitics extracted from the routed layout, in `func` and then in `shift`, and routes only the changed nets again. The `fix` stage then changes only the pins that the eco stage's reroute left past a limit, and feeds a branch of the `clk_smp` register tree that arrives more than 0.23 ns after the mean from a late leaf tap within reach (`doc/plan.rst`, section 6). `make signoff SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`.

A metal-only change stands in `eco/NAME/` as patches and an ECO script on the routed database, and `make eco-signoff-all ECO_NAME=NAME` builds and signs it off with `signoff/alehoof_acq_eco.toml` (`doc/eco.rst`). `eco/lost/` is release 1.6's change. It applies to the sources of release 1.5 and is built by `make signoff` at commit `2ed3b39` (tag `v1.6`). Release 1.7 holds the same change in `rtl/`, and neither its build nor CI reads `eco/lost/`.

## Status

| Item | State |
|---|---|
| specification, reference model, protocol models | closed; `STATUS.LOST` defined in `doc/spec.rst` (section 4.2) and `doc/interface.rst` (section 7.2); an AHB access met by `rst_smp_n` ends with ERROR or with the response already given, whose read data is the register's value (`doc/interface.rst`, section 8) |
| RTL at full size, `TAPS` = 8 | closed; `STATUS.LOST` in `rtl/`; the AHB bridge's request fields (`bridge_write`, `bridge_addr`, `bridge_wdata`) and response fields (`response_rdata`, `response_err`) have no reset, so neither domain's reset changes a field that the other may be loading |
| testbench, coverage and mutants in CI | closed; the output rates are measured to the cycle (idle 2.0000, busy 1.9310); `reset_sweep` sweeps `rst_smp_n` in 2 ns steps across a `SLOT_CFG` read, a `POST_CFG` read and a `STATUS` write (81 steps each), and fails on the slave of release 1.6; six faults each fail the bench (`faults`); the mutant survivors are explained in `tb/README.rst` |
| synthesis, scan, fixed outline, power grid, placement | closed (0 overflow) |
| spare cells | closed: 32 clusters of 25 cells (800 cells), found by query after global placement, spare flip-flops on `clk_smp` leaves and in the chains (`doc/plan.rst`, section 8); `make spare-report` lists them; every cluster is free in release 1.7 |
| clock tree and skew schedule | closed: insertion 2.691 ns (limit 2.7), spread 0.403 ns, broadcast registers 0.070 ns from the mean, every SRAM offset within 23 ps and hold cells 3.32%; late leaves of the tree stage get their own line off the spine, and the fix stage feeds a late branch from a late leaf tap through a dummy load of the tree (run 29, `runs/r29_release.rst`, `doc/skew_schedule.rst`) |
| routing, eco and fix stages, GDS and hand-off views | closed: routing, antenna (router, sign-off and the check by layer, `make antenna-strict`) and LVS clean; each BIST address pin has its own tie cell, and the eco and fix stages end with antenna rounds at 64% of the kit's cumulative limits; run 29's views committed under `views/`, and read alone in OpenSTA with no negative slack (`make views-read`); the kit's density rules not run, since the block carries no metal fill (`doc/integration.rst`, section 11) |
| `func` / `shift` timing | closed: setup +0.130 ns and hold +0.046 ns over both modes and corners |
| `hresetn` release | closed: timed against `hclk` at the 17 address-phase capture registers with the AHB input budget (recovery +1.431 ns, removal +0.172 ns); the 8.0 ns bound and hold cut stay for its synchroniser alone; the budget is in `doc/integration.rst`, sections 6 and 7 |
| `electrical` | closed: every slew, capacitance and fanout limit met |
| `rtl`, `equiv`, `crossings` | closed (sign-off passes). Not all by proof: in `rtl`, 258 of 17,870 compare points are undecided by the solver and rest on 20,000 random cycles. The count was 252 in runs 19 to 26, 257 in run 27 and 258 in runs 28 and 29; it depends on the netlist and the solver's effort, and a rebuild elsewhere may give another. They are the interpolators' registered pair sums, 206 bits (the upper 12 or 13 bits of each 19-bit sum), and the mixer's split products, 51 bits (`mix_low_even`, `mix_low_odd`, and the upper bits of `mix_high_even` and `mix_high_odd`). The bench also passes on the final netlist (`gatesim`), which exercises these sums but proves nothing. `rtl` and `equiv` compare with `scan_en` and `test_mode` at 0, and the scan paths are checked by `make scan-shift` |

Weaknesses that stay: the three mutants of `tb/README.rst` (two survivors, one judged equivalent); the undecided compare points above; a spare cluster that falls in a bank channel is spread along it by legalisation (cluster 8 over 498 um in runs 28 and 29), so a change there uses spares some way apart; there is no spare register on `hclk` or `clk_rd`, so a change that needs one needs a new base; the insertion delay keeps 9 ps of its target, at registers below `clkbuf_7_47` that the fix stage can't move, since no late leaf tap lies within its reach, so a change that reroutes their leg can take it. The `hresetn` request-field hazard of release 1.6 (a write turned into a write of other data by a partial clear) can't be shown in zero-delay simulation; its removal rests on the request fields having no reset (`runs/r27_release.rst`).

Synthesis gives 31,521 logic cells (5,086 registers) against the planned 31,000. The locked `cells = 62000` is a ceiling for the size check, which passes. `doc/plan.rst`, section 7, gives the growth of the standard-cell area by stage and cause for release 1.5.

## Releases

Release 1.7 is the work at `dd54e07` and after, laid out by run 28 (`runs/r28_release.rst`) up to the eco stage and by run 29 (`runs/r29_release.rst`) from the fix stage on. It is tag `v1.7`, signed off by run 29: `signoff run --record` at `b4901f1` on run 29's build gave SIGNOFF PASS (30 checks), every own script passed, and `signoff run signoff/alehoof_acq.toml --release` at `7753fb4`, which takes run 29's views, on the same build gave **SIGNOFF PASS** (31 checks; `lock` not applicable in the clean checkout, the kit's extra DRC rules not run, as for any release over 10,000 cells, and density not checked, as the block has no metal fill). It takes `STATUS.LOST` into the RTL, removes the resets from the AHB bridge's crossing fields, times the release of `hresetn` at the registers that take the pin, and states the interface's timing of `STATUS` and `POINTERS`, the outcome of an access met by `rst_smp_n` and the close-to-HEAD0 bound. Run 28's own layout (`--release` at `f591374` gave SIGNOFF PASS, 31 checks) missed the insertion delay at 2.734 ns. Run 27's layout of the same RTL (`runs/r27_release.rst`) is built by the flow at `6054fec`, whose eco stage moved leaves from 0.15 ns after the mean and put a diode beside each SRAM clock tap driver; neither is in the flow now.

Release 1.6 is tag `v1.6` (commit `2ed3b39`), signed off by run 26 (`runs/r26_release.rst`): `make signoff` from an empty build in a clean checkout at `8784be3` rebuilt the base byte-equal to run 24's, made the ECO and gave SIGNOFF PASS (30 checks) for it, and every own script passed on the ECO database. `2ed3b39` adds the recorded figures and five faults in the new logic to the ECO's configuration and changes no file that the build reads, and `signoff run signoff/alehoof_acq_eco.toml --release` at that commit on the same build gave **SIGNOFF PASS** (32 checks, `faults` and `record` among them; `lock` not applicable in the clean checkout, the kit's extra DRC rules not run, as for any release over 10,000 cells, and density not checked, as the block has no metal fill). It adds `STATUS.LOST` in metal only on nine spare cells of release 1.5. Its layout differs from release 1.5's on Metal1 to Metal5 and Via1 to Via4 alone.

Release 1.5 is tag `v1.5` (commit `4a93584`), signed off by run 24 (`runs/r24_spares.rst`): `make signoff` from an empty build in a clean checkout at `2a7c85a` gave 28 passed checks and failed `rebuilt` alone, since the committed views were still release 1.4's; `037b7b6` commits the run's views and figures, and `signoff run signoff/alehoof_acq.toml --release` on the same build at that commit gave **SIGNOFF PASS** (30 checks). Every own script passed on its database except the bad case of the new spare report, which could not take out a dont_touch spare and so did not run; `4a93584` fixes that, and the fixed bad case fails as it must on run 24's database. Release 1.5 adds the spare cells and their report to release 1.4, and every target still holds.

Release 1.4 was commit `9064650` (tag `v1.4`), signed off by run 23 (`runs/r23_views_read.rst`) with SIGNOFF PASS from `make signoff` and from `--release`; it added the own check `make views-read`. Release 1.3 was commit `928f118` (tag `v1.3`, run 22), release 1.2 commit `b5f8a59` (run 20), release 1.1 commit `c933c05` (run 17, with the broadcast offset open at 0.148 ns) and release 1.0 commit `971caa4` (run 16, broadcast offset open at 0.177 ns).

## RTL freeze

The RTL was frozen at commit `52a8053`. The synthesised standard-cell area at `TAPS` = 8 was 545,864 um2 (ABC buffers removed), and with the macros' 1,251,308 um2 the 52% utilisation gives a core of 2352.48 x 1470.42 um (1.6:1) in a die of 2372.64 x 1493.10 um. One change followed, with a report line as its reason: commit `84ae943` decodes the FIFO read pointer into a register of its own, because the placed worst path (-0.27 ns) began with that decode. Release 1.6 made `STATUS.LOST` as a patch in `eco/lost/` on the frozen base. Release 1.7 takes that patch and the AHB bridge change into `rtl/` and is laid out again from it.

## Repository layout

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking top-level testbench |
| `eco/lost/` | release 1.6's change on release 1.5: RTL and bench patches, and the ECO script on its routed database (built at `2ed3b39`) |
| `tests/` | own test inputs (`cases/`), the capture-latency, scan-shift and four-state benches |
| `model/` | reference model and Murphi models |
| `constraints/` | SDC by mode (`func/`, `shift/`) |
| `flow/` | Yosys and OpenROAD scripts, one per stage, the spare clusters among them |
| `scripts/` | the project's own measurement scripts |
| `signoff/` | sign-off configuration of the block, that of a metal-only change, the shared part, locked limits and pending list |
| `views/` | committed LEF and Liberty views |
| `doc/` | specification, plan, interface, integration notes, design review, skew schedule, metal-only changes |
| `runs/` | table of runs, a record of each run that decided something, and the recorded sign-off figures (`signoff.csv`) |
| `design.json` | sources, clocks, resets and bench runs for `signoff` |
