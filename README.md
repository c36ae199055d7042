# Ogaki-TPF tile prefetch sequencer and staging buffer

This repository holds one block of a server CPU: the tile prefetch sequencer and staging buffer that sits between a near-cache matrix unit, four LLC slices and the snoop filter. The matrix front end sends tile descriptors (base, stride, row count, row length of 16 to 64 bytes). The sequencer expands each row into one or two 64-byte line requests to the slices, the four staging banks rotate the returned 32-byte fill beats and write only the quarters that belong to the row, so every row lands packed in one staging line, and the matrix unit reads packed lines over two 512-bit ports. APB on its own clock sets the slice hash and the throttles.

The design is SystemVerilog, built for ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C) with our own Yosys and OpenROAD Tcl flow. The top level `tpf_top` holds five hardened partitions: one sequencer `tpf_seq` (three 64x64 register files) and four staging banks `tpf_bank` (four 256x128 SRAMs each).

![Staging bank after routing, M3 and above](runs/tpf_bank_final.png)

## Status

In this third pass the two partitions were built again on 22 December 2026 and signed off with `--record` (figures in `runs/signoff.csv`). The staging bank is signed off: its run ends `SIGNOFF PASS` with 27 checks, on the database built by the flow of commit da55981. The sequencer's run, on the database built by the flow of commit 85ea881, ends `SIGNOFF OPEN`: setup misses by 16.1 ps (the slice 3 throttle inputs, the `u_rf2` read gate's enable and context 7) and hold by 20.3 ps (the slice 2 throttle inputs), one register's clock slew is 71.5 ps at TT, and six slice inputs have no port buffer. The top was not built again. Its routed database, GDS and sign-off run are still those of the second pass (flow of commits ed8d764 and 4469c36), made against the partitions' views of that time, and its run ended `SIGNOFF FAIL` only on two stale pending rows, since removed. The sequencer's descriptor pins have moved since, so the top's next build starts from synthesis.

| target (specification) | measured | run |
|---|---|---|
| clk 1.0 GHz at SS, setup with 30 ps uncertainty and 5% OCV | bank +12.3 ps and sequencer -16.1 ps (6 endpoints, the worst the slice 3 throttle inputs), third-pass sign-off runs; top -107.4 ps (154 endpoints, the worst `dsc_valid` into the sequencer) and flat -144.7 ps against the second pass's partitions | runs/tpf_bank_route.rst, runs/tpf_seq_route.rst, runs/tpf_top_route.rst |
| hold at FF with 8 ps | bank +11.8 ps, sequencer -14.4 ps at FF and -20.3 ps at SS (2 endpoints, the slice 2 throttle inputs), third-pass sign-off runs; top -14.2 ps at FF and -15.0 ps at TT (scan links into the fill skids) and flat -17.5 ps, second pass | same |
| one line request per cycle with two or more contexts active | `bench_issue_pct` 100 | bench, test=workload |
| one packed line read per cycle | `bench_read_pct` 167 (both ports offered) | bench, test=workload |
| read latency at most 6 cycles to every bank | 6, 6, 6, 6 (banks 0 to 3) | bench, test=workload |
| utilisation: bank 54%, sequencer 56% | bank 56.9% and sequencer 63.0% routed (with the tree and repair), 54.7% and 54.9% placed | floorplan and scan check on the third pass's final databases |
| channels between partitions at most 12 um | 10.04 um | floorplan of the top |
| outline about 1.4:1, wide east-west | 401.00 x 283.50 um (1.41:1) | floorplan of the top, fourth pass |
| SLVT at most 35% of cells per level | 0.4% at every level, routed | layout check |
| about 108,000 cells | 96,020 synthesised; routed 9,322 per bank and 67,818 sequencer in the third pass, 34,018 top in the second, 139,124 in all | runs/num_ctx.rst and the records above |
| static IR drop at most 3% (1% per partition, 2% top) | bank 0.20%, sequencer 0.29%, top 5.5% fed over its M6 supply pins alone, pending the chip's feed points | sign-off runs |
| full scan, clock gating throughout | 3 chains per bank, 4 in the sequencer, 8 of the top's own (24 top ports); scan shift passes on every chain of the partitions' third-pass final databases (1,670 and 10,929 flops) and of the top's second-pass one (21,775 flops through its 24 chains) | runs/scan_shift.rst, runs/tpf_top_route.rst |
| mutants caught (bars 26 of 30 and 14 of 20) | every level passes in CI; bank 27 of 30 and 17 of 20, sequencer 28 of 30 and 17 of 20, top 28 of 30 and 18 of 20 in their latest sign-off runs | CI, sign-off runs |
| coverage 90% of lines and branches | every level in CI; bank 100% and 100%, sequencer 100% and 99.4%, top 99.9% and 99.3% in their latest sign-off runs | CI, sign-off runs |
| no control output unknown after reset | four-state run passes, 24 outputs | runs/four_state.rst |


## RTL freeze and outline

The RTL is frozen as it stands at commit bbf1f92, the last change to `rtl/` and `models/`. The first pass of every level through routing called for two RTL changes, both in the top's own logic, so neither partition changed. Gate simulation of the top's synthesis netlist showed that the `clk` side captured a configuration request left high at power-up, and commit 970dfbf made it capture only a request seen low since its reset (runs/power_up_transfer.rst). The top's tree missed setup by up to 148 ps on `slN_fill_valid` into the fill skid gates' enables, and commit bbf1f92 opens those gates on the skid's own state (runs/tpf_top_route.rst, Fourth pass). The sequencer's clock gates missed their enable setup from `rst_n`, and we moved that port's budget instead (doc/budgets.rst, Sequencer). Later changes are ECOs on the frozen design.

The specification's utilisation (bank 54%, sequencer 56%) gives a bank of 118.04 x 107.46 um and a sequencer of 97.52 x 176.58 um. With the planned channels, spine, strips and core margin, and the 3.024 um column for the port buffers west of the sequencer that the second pass added, the die is 401.00 x 283.50 um, 113,685 um2 at 1.41:1 (doc/plan.rst, Outline at RTL freeze). We propose 113,685 um2 as the top's die-area goal.

## What is closed and what is open

Closed in this repository:

- RTL of every unit at full size, frozen at commit bbf1f92.
- A reference model and a self-checking bench of twelve runs, with coverage and mutants above their bars at every level in CI.
- Constraints for both modes at every level, sign-off configurations, and the flow from RTL to GDS: synthesis with the top's reset registers kept apart, floorplan, grid, placement with a tie cell for each tied output, a buffer beside each port and scan stitched by location, a `scan_en` tree at the top, clock tree with SRAM and partition clock pins, the branches behind clock gates aligned to the registers' median, early leaves delayed where a level asks, and skew buffers ahead of a clock gate whose enable is late, global route with repair, detailed route with the supply straps cut back from the partitions' pins, an ECO of up to two rounds on the extracted database (SLVT swaps for slow clock drivers, a buffer beside the registers of a far clock leaf, slow data drivers stepped up, setup and hold repair, and a route retried on DRT-1231), fill with port net names checked, GDS and per-corner views.
- The staging bank is signed off: `signoff run signoff/tpf_bank.toml --record` ends `SIGNOFF PASS` with 27 checks (setup +12.3 ps, hold +11.8 ps, clock slew 51.7 ps at TT, power 31.3 mW, IR drop 0.20%), on the database built by the flow of commit da55981 (runs/tpf_bank_route.rst, Third pass).
- The sequencer's descriptor gate, which set the worst setup of the sequencer and the top in the second pass, now meets timing: its handshake pins sit beside the intake, and its clock pin takes one skew buffer. Minimum budgets on the sequencer's slice and configuration inputs (40 ps in this build, 60 ps on the slices from the next) and of 30 ps on the bank's fill inputs, which the routed top already gives, took the hold buffers off those ports (doc/budgets.rst, Minimum budgets).
- Every level has a routed database, GDS and a full sign-off run: the partitions from this pass, the top from the second pass.
- Flat timing across both levels (`make flat-timing`) ran on the second pass's three sign-off runs.
- The project's own checks: scan shift through every chain, the four-state run, the floorplan and scan check, the layout check (SLVT share, clock insertion and skew, M7 mesh tracks, partition clock arrival) and flat timing across both levels, each seen to fail on its bad inputs. Scan shift and the layout check pass on both partitions' third-pass final databases, and scan shift on the top's second-pass one.

Open:

- The sequencer's sign-off run ends `SIGNOFF OPEN`. Setup misses by 16.1 ps and hold by 20.3 ps on the slice throttles' input registers, which are clocked about 68 ps off the budgets' reference across the tree's two halves, and setup by 13.4 ps on the `u_rf2` read gate's enable and 4.8 ps on two context registers. The constraints take a 60 ps minimum on the slice inputs for its next build, after trials at global route. A build with that minimum, every port buffered again and the register leaves aligned to the median met hold at global route but missed setup by 58.5 ps on the slice 3 inputs, since the leaf alignment moved the budgets' reference 15.7 ps later, so the alignment is out of the settings again; that build's detailed route had not finished. One register sees 71.5 ps of clock slew at TT (the ECO's threshold is now 65 ps). Six far slice inputs have no port buffer, from a flow change that sign-off's electrical check rejected and that has been taken out (runs/tpf_seq_route.rst, Third pass).
- The top was not built again against this pass's partitions, and its second-pass database no longer matches the sequencer's pins. Its second-pass run misses setup by 107.4 ps on `dsc_valid` into the sequencer (since fixed in the sequencer), hold by up to 15.0 ps on scan links into the fill skids, slew on 215 pins and clock slew on 76, with one M3 marker in the south of the spine. Its ECO round made it worse, as rerouted nets detoured through the full south of the spine, and a trial without the global router's congestion iterations detoured as much (-1,124.6 ps), so the next build has to leave room there (runs/tpf_top_route.rst).
- Flat timing fails on the second pass's runs: setup by 144.7 ps at SS, the worst into bank 1, hold by 17.5 ps at FF, and the shift mode's `scan_en` bound by 1.39 ns at SS.
- In shift mode the top's `scan_en`, timed against `clk`, reaches the 16 `apb_pclk` gates as a crossing whose 1 ns bound counts the `clk` reference register's latency of about 875 ps, and misses by 604 ps. No input budget meets both that bound and hold at the `cfg_shadow` gates, and a false path through the port between the clocks removes a bound that sign-off requires (the early sign-off in CI failed it).
- The top's layout check fails partition_skew on its second-pass database: banks 2 and 3 and the sequencer are clocked 15.2, 7.7 and 44.4 ps before the top's mean, more than their input slack then.
- The sequencer's `rst_n` budget of 200 ps counts on a reset register for the sequencer at its pin. Synthesis had merged the top's six reset registers into one beside bank 0, and the routed top missed that pin's budget by 8.4 ps. Synthesis now keeps them apart; the top has not been placed with that yet.
- The sequencer ends at 63.0% utilisation, above its check's window (49.8% to 59.0%), since the tree, hold buffers and repair grow it by more than the 6% allowance that sized its core. The bank ends at 56.9%, inside its window.
- The bank's database came from the flow of commit da55981, whose second ECO round could also rebuffer for setup; it inserted no buffer there. The flow's second round now only sizes and swaps.
- The first ECO round's session read the bank's result 14.5 ps better than a fresh session on the same database, for a reason not yet found, and the detailed router counted no violation for a net without a route guide that it left open. The second ECO round and the sign-off run caught both.
- The top's IR check stands in `signoff/pending`: the feed points are the crossings of the chip's M8 straps with our M7 supply wires, and the chip has not stated its M8 pitch. The reserved M7 track offset (x = 0.144 + 0.192k um) also awaits the chip's confirmation.
- The sequencer's placement gave two different databases from the same inputs at eight threads in the first pass, so its runs may not repeat exactly.
- `make signoff` has not been run from a clean checkout, so its time is not known. By the stage reports of this pass, the bank took 1.0 minutes for its tree, 1.7 for its global route, 14.1 for its detailed route at eight threads and 8.1 for its second ECO round; the sequencer took 6.3 for its tree, 12.6 for its global route, 46.1 for its detailed route at fourteen threads and 34.5 for its first ECO round. The second pass's top took 16 minutes for its tree, 29 for its global route and 133 for its detailed route at fourteen threads. The sign-off runs took 10 minutes (bank, four jobs), 13 (sequencer, six) and 36 (top, twelve).
- Each sequencer scan chain holds about 2,700 flops against about 550 elsewhere, because the top's 24 scan ports give the sequencer four chains (review finding F-7).
- The four-state run takes six modules from Yosys's output rather than from the RTL, because Icarus cannot parse their packed-array selects (runs/four_state.rst).
- Surviving mutants that no test at the ports reaches are listed with their reasons in runs/mutants.rst; the bars are met at every level.

## Building and testing

The machine needs Yosys (with `read_slang`), OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout with its Python module, the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and the installed `signoff` command, which is the project's sign-off. Only its `SIGNOFF PASS` counts as signed off.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the functional sign-off (lock, design, bench, coverage and mutants) on every level, the flow of the sequencer through global placement with its checks, the early sign-off on every level, and the floorplan and scan check with its bad cases. Other targets:

| command | what it does |
|---|---|
| `make place LEVEL=tpf_bank` | synthesis, floorplan, grid and placement of one level into `build/tpf_bank/` |
| `make gds views LEVEL=tpf_bank` | clock tree, global and detailed route, ECO, fill, GDS and the routed views of one level |
| `make signoff` | every level from RTL to GDS (partitions first, then the top), `signoff run` on each, and the project's own checks |
| `make bench` | the bench on the RTL through `signoff run --only design,bench` |
| `make four-state` | the four-state reset run in Icarus |
| `make scan-shift LEVEL=tpf_bank SCAN_STAGE=final` | scan shift through every chain of a level's final database |
| `make check-layout LEVEL=tpf_bank` | SLVT share, clock insertion and skew, and at the top the M7 mesh tracks and the partitions' clock arrival |
| `make flat-timing` | the top and its five partitions timed flat from the levels' sign-off netlists and parasitics |
| `signoff run signoff/tpf_top.toml` | the full sign-off of one level |

`build/` is where every result goes; make it a link to a cache folder so that a checkout starts empty. A stage is redone when the content of its inputs changes. `SKIP_ECO=1` passes a level's routed database to fill without the ECO round.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `models/` | behavioural model of the register-file macro |
| `tb/` | reference model and bench |
| `constraints/` | SDC per level and mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and per-level settings |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `scripts/` | the project's own checks (floorplan and scan, layout, flat timing, four-state, scan shift) |
| `doc/` | plan, interface, port budgets, design review, integration notes |
| `runs/` | run table, run records, sign-off figures and layout pictures |
| `tests/cases/` | bad inputs that the project's checks must reject |
