# Ogaki-TPF tile prefetch sequencer and staging buffer

This repository holds one block of a server CPU: the tile prefetch sequencer and staging buffer that sits between a near-cache matrix unit, four LLC slices and the snoop filter. The matrix front end sends tile descriptors (base, stride, row count, row length of 16 to 64 bytes). The sequencer expands each row into one or two 64-byte line requests to the slices, the four staging banks rotate the returned 32-byte fill beats and write only the quarters that belong to the row, so every row lands packed in one staging line, and the matrix unit reads packed lines over two 512-bit ports. APB on its own clock sets the slice hash and the throttles.

The design is SystemVerilog, built for ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C) with our own Yosys and OpenROAD Tcl flow. The top level `tpf_top` holds five hardened partitions: one sequencer `tpf_seq` (three 64x64 register files) and four staging banks `tpf_bank` (four 256x128 SRAMs each).

![Top level after placement](runs/tpf_top_place.png)

## Status

Figures come from commit a08c17f, with the runs named in the last column (records in `runs/`). Placed figures use ideal clocks and placement parasitics, and the top is placed against the partitions' placed views, so they are estimates until the levels are routed. Nothing is routed yet and nothing is signed off.

| target (specification) | measured | run |
|---|---|---|
| clk 1.0 GHz at SS, setup with 30 ps uncertainty and 5% OCV | placed WNS: bank +91.6 ps, sequencer +8.5 ps, top -49.2 ps (not met: four sequencer inputs) | runs/place_repair.rst, runs/tpf_top_place.rst |
| hold at FF with 8 ps | placed, ideal clocks: bank +5.5 ps, sequencer +5.0 ps, top +15.3 ps | same |
| one line request per cycle with two or more contexts active | `bench_issue_pct` 100 | bench, test=workload |
| one packed line read per cycle | `bench_read_pct` 167 (both ports offered) | bench, test=workload |
| read latency at most 6 cycles to every bank | 6, 6, 6, 6 (banks 0 to 3) | bench, test=workload |
| utilisation: bank 54%, sequencer 56% | 54.7%, 54.9% | runs/place_repair.rst |
| channels between partitions at most 12 um | 10.10 um and 10.04 um | runs/tpf_top_place.rst |
| outline about 1.4:1, wide east-west | 398.84 x 283.50 um (1.41:1) | runs/tpf_top_place.rst |
| SLVT at most 35% of cells per level | 0% at every level after placement | runs/place_repair.rst |
| about 108,000 cells | 96,020 synthesised, 103,960 placed (NUM_CTX = 12) | runs/place_repair.rst |
| static IR drop at most 3% (1% per partition, 2% top) | not run | |
| full scan, clock gating throughout | 3 chains per bank, 4 in the sequencer, 8 of the top's own (24 top ports); scan shift passes on every chain | runs/scan_shift.rst |
| mutants caught (bars 26 of 30 and 14 of 20) | bank, sequencer and top pass in CI; sequencer 28 of 30 and 17 of 20 | CI, `make ci` |
| no control output unknown after reset | four-state run passes, 24 outputs | runs/four_state.rst |

## What is closed and what is open

Closed in this repository:

- RTL of every unit at full size, with the second review's four fixes (write events of 0 to 4 quarters, `CTRL.RUN`, the `fill_urgent` read hold, no intake write to the progress record).
- A reference model and a self-checking bench of twelve runs, with mutants caught above the bars at every level.
- Constraints for both modes at every level, sign-off configurations, and the flow through placement with scan stitched by location.

Open:

- Nothing is routed and no level has had a full sign-off run. The clock tree, routing, fill, GDS and routed-view stages exist (`flow/cts.tcl`, `route.tcl`, `finish.tcl`, `stream.py`, `views.tcl`) and have run on the bank only as far as detailed routing, which ended with no router violation (runs/tpf_bank_cts.rst). Repair at global route made the bank's setup worse (-53 to -93 ps) and the SRAM clock pins are clocked about 100 ps before the registers; both are open.
- So power, static IR drop, DRC, LVS, gate-level simulation, equivalence, crossings, flat timing across both levels and the port-register skew have not been judged. Coverage (99.9% of lines and 99.1% of branches in the last bench run) joins CI at RTL freeze, which has not been declared.
- The top misses setup by up to 49.2 ps at placement on four inputs of the sequencer's view (`prb_ready`, `sl3_crd_return`, `sl3_hit_valid`, `sl3_hit_miss`). The sequencer registers them at its pins, so the split of the port budget between the levels has to move.
- The top's grid and IR checks stand in `signoff/pending`: the feed points are the crossings of the chip's M8 straps with our M7 supply wires, and the chip has not stated its M8 pitch. The reserved M7 track offset (x = 0.144 + 0.192k um) also awaits the chip's confirmation.
- The levels are far from their cell estimates: a bank synthesises to 5,739 cells against 18,000, the sequencer to 53,322 against 22,000 and the top's logic to 19,742 against 14,000 (doc/plan.rst, Sizes and margins). We neither padded nor cut function.
- Each sequencer scan chain holds about 2,700 flops against about 550 elsewhere, because the top's 24 scan ports give the sequencer four chains (review finding F-7).
- The four-state run takes six modules from Yosys's output rather than from the RTL, because Icarus cannot parse their packed-array selects (runs/four_state.rst).
- Surviving mutants that no test at the ports reaches are listed with their reasons in runs/mutants.rst; the bars are met at every level.

## Building and testing

The machine needs Yosys (with `read_slang`), OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout with its Python module, the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and the installed `signoff` command, which is the project's sign-off. Only its `SIGNOFF PASS` counts as signed off.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the functional sign-off (lock, design, bench and mutants) on every level, the flow of the sequencer through global placement with its checks, the early sign-off on every level, and the floorplan and scan check with its bad case. Other targets:

| command | what it does |
|---|---|
| `make place LEVEL=tpf_bank` | synthesis, floorplan, grid and placement of one level into `build/tpf_bank/` |
| `make place-all` | both partitions, their views, then the top |
| `make bench` | the bench on the RTL through `signoff run --only design,bench` |
| `make -f mk/checks.mk four-state` | the four-state reset run in Icarus |
| `make -f mk/checks.mk scan-shift LEVEL=tpf_bank` | scan shift through every chain of a placed level |
| `signoff run signoff/tpf_top.toml` | the full sign-off of a level (needs routed databases and GDS) |

`build/` is where every result goes; make it a link to a cache folder so that a checkout starts empty. A stage is redone when the content of its inputs changes.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `models/` | behavioural model of the register-file macro |
| `tb/` | reference model and bench |
| `constraints/` | SDC per level and mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and per-level settings |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `scripts/` | the project's own checks (floorplan and scan, four-state, scan shift) |
| `doc/` | plan, interface, port budgets, design review, integration notes |
| `runs/` | run table, run records and layout pictures |
| `tests/cases/` | bad inputs that the project's checks must reject |
