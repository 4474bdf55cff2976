<!-- ==========================================================
     README.md    Alehoof-ACQ block overview and status
     ========================================================== -->

# Alehoof-ACQ

Alehoof-ACQ is the segmented acquisition memory and band recombiner of one channel of a two-band oscilloscope, in IHP SG13G2 at 117.5 MHz. It captures both ADC bands into eight 512 x 64 SRAM banks as segments around a trigger, and reads each segment back through a polyphase interpolator and an NCO mixer as two 12-bit samples per cycle on a valid/ready stream.

![Routed layout of alehoof_acq](doc/img/routed.png)

The picture shows the routed design of run 15 (`runs/runs.rst`): the two bank columns with their planned channels, the descriptor SRAM at the south-east corner, and the logic in the south band and the east column.

## Targets

The block is **not signed off**. The table gives each target against two runs (`runs/runs.rst`). Run 15 is the last whole build with a sign-off run: built from an empty build on the files of commit `ee5a125` and signed off at commit `4da53a3`, which adds only the views that the run wrote (`runs/r15_release.rst`). Run 16 is an empty build at commit `52a8818`, which takes the clock gates off the register tree; its column gives the routed layout before the eco stage (extracted slow-corner SPEF), and its eco stage, views and sign-off have not been run at the time of writing (`runs/r16_gate_lines.rst`).

| Target | Limit | Run 15, final | Run 16, routed before eco | Source |
|---|---|---|---|---|
| `clk_smp` insertion delay, every sink, offsets included | at most 2.7 ns | 2.816 ns (missed) | 2.655 ns | `make clock-report` |
| spread of registers without an offset | within 0.6 ns | 0.678 ns (missed) | 0.587 ns | `make clock-report` |
| each scheduled offset (SRAM clock pins at -1.0 ns), slow corner | within 150 ps | worst error 36 ps | worst error 153 ps (missed, before the tap trim) | `make clock-report` |
| broadcast registers from the mean arrival | within 0.1 ns | 0.127 ns (missed) | 0.150 ns (missed, before the eco moves) | `make clock-report` |
| hold buffers and delay cells | under 8% of cell area | 0.79% (5,723 um2) | 1.54% (11,213 um2) | `make clock-report` |
| SRAM pin slew and load | kit Liberty limits | 0.461 ns of 0.5952, 39.6 fF of 64 | 0.452 ns of 0.5952, 38.3 fF of 64 | `signoff run` (electrical); flow report for run 16 |
| setup and hold, `func`, slow and fast corners | not negative | setup -0.379 ns (8 endpoints), hold met | setup +0.158 ns, hold -0.018 ns (fast, before eco repair) | `signoff run` (slack); flow report for run 16 |
| setup and hold, `shift`, slow and fast corners | not negative | hold -0.012 ns (1 endpoint) | not measured | `signoff run` (slack) |
| RTL against the final netlist | every register paired | passed, 0 differences | not run | `signoff run` (rtl) |
| sign-off in both modes at both corners | SIGNOFF PASS | not passed: `slack` fails, `electrical` open, and the run ended before `drc` reported (no verdict written; DRC unchecked for run 15) | not run | `signoff run` |

## Build and test

The project needs the installed `signoff` command (the project's sign-off), Yosys with its built-in `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout with its Python module (`$PYTHON_EXE`), and rumur (Debian package, for `make model` only). The PDK is found through `PDK_ROOT` and the flow platform through `FLOW_HOME`.

```
bash .ci/run        # the test command: bench, coverage, mutants, four-state simulation, flow through placement and its checks
make signoff        # every stage to GDS and views, the full sign-off run and the project's own scripts
make model          # Murphi models of the slot handover and the bank pipeline (outside CI)
python3 model/test_model.py   # self-test of the reference model
```

`.ci/run` runs `signoff run signoff/alehoof_acq.toml --only lock,design,bench,coverage,mutants`, the four-state reset simulation, the flow through global and detailed placement (which stops on an unconnected supply), `make check-floorplan` (and its bad-input run), and `signoff run --early` on the placed database, which fails on an unconstrained endpoint or a constraint that matches nothing. Build products go to `build/`, which may be a link to a cache folder.

The flow stages are `synth`, `scan`, `floorplan`, `pdn`, `place`, `cts`, `route`, `eco`, `finish`, `gds` and `views`. Each is redone when the content of its inputs changes. The `eco` stage repairs on parasitics extracted from the routed layout, in `func` and then in `shift`, and routes only the changed nets again. `make signoff SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`.

## Status

| Item | State |
|---|---|
| specification, reference model, protocol models | closed |
| RTL at full size, `TAPS` = 8 | closed; one change after freeze in this round: an `adc_sync` on the slot-taking beat now counts as a gap (found by the new bench case for finding D3) |
| testbench, coverage and mutants in CI | closed; survivors explained in `tb/README.rst` |
| synthesis (arrays mapped first, every flip-flop kept), scan, fixed outline, power grid | closed |
| placement with planned bank channels | closed (0 overflow) |
| clock tree and skew schedule | open: in run 16 the gates hang on lines of their own from the root, and insertion (2.655 ns) and spread (0.587 ns) pass on the routed layout; the SRAM offsets of banks 2, 3, 6 and 7 (up to 153 ps late) and the broadcast offset (0.150 ns) wait for the eco stage's trims of commit `25df9bc`, which have been tried on the routed database but not yet carried through |
| routing, eco stage, GDS and hand-off views | routing closed in run 16 (0 violations, 0 antenna nets); the committed LEF and Liberty under `views/` are still run 15's |
| `func` / `shift` timing | open: run 15 setup -0.379 ns and shift hold -0.012 ns; run 16 routed setup +0.158 ns before the eco stage |
| `electrical` | open: run 15 had three gated clock buffers over the fanout limit of 8 (cause removed in `52a8818`) and one repair buffer at 319 fF of 300 (the eco repair no longer uses `sg13g2_buf_1`); not yet measured by sign-off on run 16 |
| `rtl`, `equiv`, `crossings` | closed |

Runs 12 to 15 (`runs/`) took the design from run 11 to run 15's state: the rtl check passes after the synthesis fix and the removal of constant and copied register bits (run 12), the read data registers, write data buffers and shared tie cells are planned in the channels, so that no SRAM pin is over its limit (runs 12 and 14), routing keeps off the SRAMs' own metals (run 13), and the eco stage trims the macro taps on extracted parasitics (run 15). Run 16 took the clock gates off the register tree, which closed insertion and spread on the routed layout. Every open item stands in `signoff/pending`. No release was made, since sign-off did not pass.

Synthesis gives 31,513 logic cells (5,085 registers) against the planned 31,000. The locked `cells = 62000` is a ceiling for the size check, which passes.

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
