# Ogaki-TPF tile prefetch sequencer and staging buffer

This repository holds one block of a server CPU: the tile prefetch sequencer and staging buffer that sits between a near-cache matrix unit, four LLC slices and the snoop filter. The matrix front end sends tile descriptors (base, stride, row count, row length of 16 to 64 bytes). The sequencer expands each row into one or two 64-byte line requests to the slices, the four staging banks rotate the returned 32-byte fill beats and write only the quarters that belong to the row, so every row lands packed in one staging line, and the matrix unit reads packed lines over two 512-bit ports. APB on its own clock sets the slice hash and the throttles.

The design is SystemVerilog, built for ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C) with our own Yosys and OpenROAD Tcl flow. The top level `tpf_top` holds five hardened partitions: one sequencer `tpf_seq` (three 64x64 register files) and four staging banks `tpf_bank` (four 256x128 SRAMs each).

![Staging bank after routing, M3 and above](runs/tpf_bank_final.png)

## Status

The build machine of the first pass was replaced, and its databases went with it. In this second pass every level was built again from the committed flow on 21 December 2026, and every level now has a routed database, GDS and a full sign-off run of this pass (`signoff run signoff/LEVEL.toml --record`, recorded in `runs/signoff.csv`). The bank's run read the database that the flow of commit ed8d764 built. The sequencer's read the database routed with the flow of commit 4dbf204, passed on without its ECO round and finished again with the flow of commit fa1074f. The top's read the database that the flow of commit ed8d764 placed and routed globally, and that the flow of commit 4469c36 routed and finished without its ECO round. Nothing is signed off. The bank's and the sequencer's runs end `SIGNOFF OPEN`, every miss on the pending list. The top's ends `SIGNOFF FAIL` only on gate simulation and LVS, both of which pass and failed on their stale pending rows; we removed the rows, and `signoff run signoff/tpf_top.toml --only gatesim,lvs` then passes both.

| target (specification) | measured | run |
|---|---|---|
| clk 1.0 GHz at SS, setup with 30 ps uncertainty and 5% OCV | bank -21.9 ps (6 endpoints), sequencer -57.1 ps (36 endpoints, `dsc_valid` into the descriptor gate), top -107.4 ps (154 endpoints, the worst `dsc_valid` into the sequencer), sign-off runs; flat across both levels -144.7 ps | runs/tpf_bank_route.rst, runs/tpf_seq_route.rst, runs/tpf_top_route.rst |
| hold at FF with 8 ps | bank met, sequencer -30.9 ps (5 endpoints, the slice hit inputs), top -14.2 ps at FF and -15.0 ps at TT (scan links into the fill skids), sign-off runs; flat -17.5 ps | same |
| one line request per cycle with two or more contexts active | `bench_issue_pct` 100 | bench, test=workload |
| one packed line read per cycle | `bench_read_pct` 167 (both ports offered) | bench, test=workload |
| read latency at most 6 cycles to every bank | 6, 6, 6, 6 (banks 0 to 3) | bench, test=workload |
| utilisation: bank 54%, sequencer 56% | bank 54.7% placed and 57.0% routed, sequencer 54.8% placed and 62.2% routed (with the tree and repair) | floorplan and scan check on the final databases |
| channels between partitions at most 12 um | 10.04 um | floorplan of the top |
| outline about 1.4:1, wide east-west | 401.00 x 283.50 um (1.41:1) | floorplan of the top, fourth pass |
| SLVT at most 35% of cells per level | 0.4% at every level, routed | layout check |
| about 108,000 cells | 96,020 synthesised; routed 9,538 per bank, 66,069 sequencer and 34,018 top, 138,239 in all | runs/num_ctx.rst and the records above |
| static IR drop at most 3% (1% per partition, 2% top) | bank 0.20%, sequencer 0.29%, top 5.5% fed over its M6 supply pins alone, pending the chip's feed points | sign-off runs |
| full scan, clock gating throughout | 3 chains per bank, 4 in the sequencer, 8 of the top's own (24 top ports); scan shift passes on every chain of every level's final database of this pass (1,670, 10,929 and 21,775 flops through the top's 24 chains) | runs/scan_shift.rst, runs/tpf_top_route.rst |
| mutants caught (bars 26 of 30 and 14 of 20) | every level passes in CI; bank 27 of 30 and 17 of 20, sequencer 28 of 30 and 17 of 20, top 28 of 30 and 18 of 20 in their sign-off runs | CI, sign-off runs |
| coverage 90% of lines and branches | every level in CI; bank 100% and 100%, sequencer 100% and 99.4%, top 99.9% and 99.3% in their sign-off runs | CI, sign-off runs |
| no control output unknown after reset | four-state run passes, 24 outputs | runs/four_state.rst |


## RTL freeze and outline

The RTL is frozen as it stands at commit bbf1f92, the last change to `rtl/` and `models/`. The first pass of every level through routing called for two RTL changes, both in the top's own logic, so neither partition changed. Gate simulation of the top's synthesis netlist showed that the `clk` side captured a configuration request left high at power-up, and commit 970dfbf made it capture only a request seen low since its reset (runs/power_up_transfer.rst). The top's tree missed setup by up to 148 ps on `slN_fill_valid` into the fill skid gates' enables, and commit bbf1f92 opens those gates on the skid's own state (runs/tpf_top_route.rst, Fourth pass). The sequencer's clock gates missed their enable setup from `rst_n`, and we moved that port's budget instead (doc/budgets.rst, Sequencer). Later changes are ECOs on the frozen design.

The specification's utilisation (bank 54%, sequencer 56%) gives a bank of 118.04 x 107.46 um and a sequencer of 97.52 x 176.58 um. With the planned channels, spine, strips and core margin, and the 3.024 um column for the port buffers west of the sequencer that the second pass added, the die is 401.00 x 283.50 um, 113,685 um2 at 1.41:1 (doc/plan.rst, Outline at RTL freeze). We propose 113,685 um2 as the top's die-area goal.

## What is closed and what is open

Closed in this repository:

- RTL of every unit at full size, frozen at commit bbf1f92.
- A reference model and a self-checking bench of twelve runs, with coverage and mutants above their bars at every level in CI.
- Constraints for both modes at every level, sign-off configurations, and the flow from RTL to GDS: synthesis, floorplan, grid, placement with a tie cell for each tied output, a buffer beside each port and scan stitched by location, a `scan_en` tree at the top, clock tree with SRAM and partition clock pins, the branches behind clock gates aligned to the registers' median and, at the top, early leaves delayed to the clock's 80th percentile, global route with repair, detailed route with the supply straps cut back from the partitions' pins, an ECO round on the extracted database that retries its route on DRT-1231, fill with port net names checked, GDS and per-corner views.
- Every level is routed to GDS in this pass and has had a full sign-off run with `--record`. 25 checks pass on the sequencer and 24 on the bank, among them LVS, DRC, equivalence, gate simulation, crossings, routing, grid, power (bank 31.3 mW, sequencer 20.7 mW) and IR drop (0.20% and 0.29%). At the top 21 checks pass, among them DRC, equivalence, structure, crossings and power (167.3 mW), and gate simulation of the final netlist and LVS pass in the run that followed (runs/tpf_top_route.rst, Fourth pass: route, ECO and sign-off).
- The top's port registers now meet the clock skew check, every top port has a buffer, and the LVS short between `sts_progress[19]` to `[22]` is gone.
- Flat timing across both levels (`make flat-timing`) ran on this pass's three sign-off runs.
- The project's own checks: scan shift through every chain, the four-state run, the floorplan and scan check, the layout check (SLVT share, clock insertion and skew, M7 mesh tracks, partition clock arrival) and flat timing across both levels, each seen to fail on its bad inputs. In this pass scan shift passes on every level's final database, and the layout check on both partitions'.

Open:

- The top's sign-off run misses setup by 107.4 ps at SS on 154 endpoints, the worst `dsc_valid` into the sequencer, whose view carries the descriptor gate's early clock. Hold misses by 13.8 to 15.0 ps at every corner on scan links into the fill skids, 215 pins break the slew limit at SS, 76 clock pins see up to 179 ps of slew at TT, and the route left one M3 spacing marker in the south of the spine. The ECO round that should close most of these made the top worse: repair resized drivers inside the full south of the spine, 27 of their rerouted nets detoured up to eleven times their length, and setup fell to -960.9 ps, so the top went on without it (runs/tpf_top_route.rst).
- Flat timing fails in every session: setup by 144.7 ps at SS, the worst into bank 1, hold by 17.5 ps at FF, and the shift mode's `scan_en` bound by 1.39 ns at SS.
- In shift mode the top's `scan_en`, timed against `clk`, reaches the 16 `apb_pclk` gates as a crossing whose 1 ns bound counts the `clk` reference register's latency of about 875 ps, and misses by 604 ps. On the routed top, no input delay against `clk` meets both that bound and hold at the `cfg_shadow` gates.
- The top's layout check fails partition_skew: banks 2 and 3 and the sequencer are clocked 15.2, 7.7 and 44.4 ps before the top's mean, more than their input slack.
- The bank's sign-off run fails three checks, listed in `signoff/pending`: setup by 21.9 ps on 6 endpoints from `fill_beat` into the fill entries' gate enables, slew on 25 pins (worst 510 ps at an ECO hold buffer), and clock slew at TT on 7 line registers (66.8 ps against 60 ps). A trial that delayed the entry gates' clocks did not help at global route, since the port budgets' reference register moved with them, and a trial that kept hold buffers off the input ports' nets overflowed global route. A minimum input budget of 30 ps on the fill ports took the hold buffers off all but 13 of the 295 input ports' nets in a trial at global route, where the worst entry gate read -7.6 ps; it waits for the budget note and a full rebuild (runs/tpf_bank_route.rst, Second pass: trials at global route).
- The sequencer's sign-off run fails setup by 57.1 ps at SS on 36 endpoints, the worst `dsc_valid` into the descriptor gate, hold by 30.9 ps at FF on the slice 2 and 3 hit inputs, and slew on 6 register-file gate outputs. The tree builder splits the root into halves for the gates and the registers, and port paths from one half to the other lose the whole derate (runs/tpf_seq_route.rst, Second pass). Its ECO round stopped with the router's DRT-1231, so the routed database went on without it (`SKIP_ECO=1`). The ECO now retries its route with the named net, which has not yet been run on the sequencer.
- The sequencer's `rst_n` budget of 200 ps counts on a reset register for the sequencer standing at its pin. On the routed top the path into that pin starts at `bank_rst_n[0]_reg` and misses setup by 8.4 ps on the flow's extraction, so the budget is not confirmed.
- Both partitions end above their utilisation: the bank at 57.0% against 54%, at the top of the check's window, and the sequencer at 62.2% against 56%, since the tree, hold buffers and repair grow each level by more than the 6% allowance that sized its core (floorplan and scan check on the final databases).
- The sequencer's database was placed with the flow of commit 4dbf204, before port buffers were set beside their ports, and the top's with that of commit ed8d764 against the sequencer's tree views. A build from the current flow places both again.
- Repair at global route makes hold worse on every level: the legaliser moves the hold buffers and the clock nets are routed again. The ECO on the extracted database closes hold on the bank and closed it on the top before its reroute failed. Hold repair at the top's global route runs on placement estimates, since on global-route parasitics it had added about 3,500 buffers in 50 minutes and was stopped.
- The top's IR check stands in `signoff/pending`: the feed points are the crossings of the chip's M8 straps with our M7 supply wires, and the chip has not stated its M8 pitch. The reserved M7 track offset (x = 0.144 + 0.192k um) also awaits the chip's confirmation.
- The sequencer's placement gave two different databases from the same inputs at eight threads, so its runs do not repeat exactly.
- `make signoff` has not been run from a clean checkout, so its time is not known. By stage, this pass took 4 minutes for the sequencer's global placement, 16 for its clock tree, 27 for its global route and 89 for its detailed route at fourteen threads, 31 for the bank's detailed route and 38 for its ECO at eight, 16 for the top's clock tree and 29 for its global route at eight, and 133 for the top's detailed route at fourteen threads. The sign-off runs took about 16 minutes (bank), 23 (sequencer) and 36 (top) at four, six and twelve jobs.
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
