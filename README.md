<!-- ==========================================================
     README.md    Alehoof-ACQ block overview and status
     ========================================================== -->

# Alehoof-ACQ

Alehoof-ACQ is the segmented acquisition memory and band recombiner of one channel of a two-band oscilloscope, in IHP SG13G2 at 117.5 MHz. It captures both ADC bands into eight 512 x 64 SRAM banks as segments around a trigger, and reads each segment back through a polyphase interpolator and an NCO mixer as two 12-bit samples per cycle on a valid/ready stream.

![Routed layout of alehoof_acq](doc/img/routed.png)

The picture shows the routed design of run 11 (`runs/runs.rst`): the two bank columns with their channels, the descriptor SRAM at the south-east corner, and the logic in the south band and the east column.

## Targets

The block is **not signed off**. The table gives each target of the statement of work and each locked goal against the figure measured in run 11, the whole `make signoff` at commit `dec1eb9` (sign-off run on the final database, own scripts on the final database with its extracted slow-corner SPEF).

| Target | Limit | Measured | Source |
|---|---|---|---|
| `clk_smp` insertion delay, every sink, offsets included | at most 2.7 ns | 2.670 ns | `make clock-report` |
| spread of registers without an offset | within 0.6 ns | 0.471 ns | `make clock-report` |
| each scheduled offset (SRAM clock pins at -1.0 ns), slow corner | within 150 ps | worst error 250 ps, missed by banks 0, 1, 4, 5 and the descriptor (banks 2, 3, 6, 7 within 44 ps) | `make clock-report` |
| broadcast registers from the mean arrival | within 0.1 ns | 0.086 ns | `make clock-report` |
| hold buffers and delay cells | under 8% of cell area | 1.04% (7,731 um2) | `make clock-report` |
| static IR drop, each rail | at most 3% | 0.169% (2.03 mV), fed at every TopMetal2 pin | `signoff run` (ir) |
| output rate, capture idle (`bench_out_rate_idle`) | at least 2.0 per cycle | 2.0016 | `signoff run` (bench, goals) |
| output rate, capture writing every cycle (`bench_out_rate_busy`) | at least 1.9 per cycle | 1.9216 | `signoff run` (bench, goals) |
| capture latency, no contention | at most 5 cycles | 3 (low band), 4 (high band) | `scripts/capture_latency.sh` |
| setup and hold, `func`, slow and fast corners | not negative | setup +0.262 ns, hold +0.049 ns | `signoff run` (slack) |
| setup and hold, `shift`, slow and fast corners | not negative | hold +0.007 ns | `signoff run` (slack) |
| sign-off in both modes at both corners | SIGNOFF PASS | SIGNOFF FAIL: `electrical` and `rtl` open (the `slack` failure was a stale pending row; slack passes 36 of 36 on its own) | `make signoff` |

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
| RTL at full size, `TAPS` = 8 (31,536 logic cells) | closed |
| testbench, 12 runs, coverage and mutants in CI | closed; survivors explained in `tb/README.rst` |
| synthesis, scan (8 chains), floorplan, power grid, placement | closed |
| clock tree and skew schedule | open: SRAM clock offsets up to 250 ps from target on the routed SPEF; insertion and spread met |
| routing, eco stage, GDS and hand-off views | closed; routing, antenna, DRC and LVS clean |
| `func` timing, both corners | closed (setup +0.262 ns, hold +0.049 ns) |
| `shift` timing, both corners | closed (hold +0.007 ns) |
| `electrical` (SRAM pin slew and capacitance) | open: 11 SRAM input slews up to 1.191 ns (limit 0.595 ns), 7 SRAM outputs up to 81 fF (limit 64 fF) |
| `rtl` check | open: cause found in synthesis, fix not yet taken in (`runs/r10_rtl_check.rst`) |
| power, IR drop | closed: 62.71 mW, 0.169% |

Run 9 was the first whole `make signoff` from an empty build (commit `1c1a610`, `runs/r09_signoff.rst`), and run 11 repeated it at commit `dec1eb9` from run 9's routed database, whose stage inputs were unchanged (`runs/r11_eco.rst`). In run 11, 26 checks pass, DRC, LVS, routing, antenna, power and IR drop among them, and timing meets in `func` and `shift` at every corner. Open are `electrical` (SRAM pins whose read data registers sit beyond their channel, and the ends of the broadcast write nets), `rtl` (its cause lies in synthesis and is described in `runs/r10_rtl_check.rst`), and the own clock report, whose SRAM clock offsets were balanced on estimated wires and miss by up to 100 ps once the routed SPEF is read. The other own scripts pass: scan shift through all eight chains, four-state simulation, capture latency and the floorplan check.

Every open item and its figure stands in `signoff/pending`. The locked limit `cells = 62000` is read by `signoff` as the planned size, twice the 31,000 of the statement of work; the design is held to 31,000 by its own count, and this stands in `signoff/pending` as `limits_cells`.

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
