# Ogaki-TPF tile prefetch sequencer and staging buffer

This repository holds one block of a server CPU: the tile prefetch sequencer and staging buffer that sits between a near-cache matrix unit, four LLC slices and the snoop filter. The matrix front end sends tile descriptors (base, stride, row count, row length of 16 to 64 bytes). The sequencer expands each row into one or two 64-byte line requests to the slices, the four staging banks rotate the returned 32-byte fill beats and write only the quarters that belong to the row, so every row lands packed in one staging line, and the matrix unit reads packed lines over two 512-bit ports. APB on its own clock sets the slice hash and the throttles.

The design is SystemVerilog, built for ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C) with our own Yosys and OpenROAD Tcl flow. The top level `tpf_top` holds five hardened partitions: one sequencer `tpf_seq` (three 64x64 register files) and four staging banks `tpf_bank` (four 256x128 SRAMs each).

![Staging bank after routing, M3 and above](runs/tpf_bank_final.png)

## Status

In this fourth pass the build machine was replaced, and every level was built again from synthesis on 22 December 2026 and signed off with `--record` (figures in `runs/signoff.csv`). The staging bank, built by the flow of commit d7af407, is signed off: its run ends `SIGNOFF PASS` with 27 checks. The sequencer, built by the same flow, ends `SIGNOFF OPEN` with 26 checks passing and slack open: setup misses by 44.7 ps on the far slices' credit inputs and hold by 7.6 ps on one scan link. Its clock slew and port buffers, open in the third pass, now pass. The top, in its eighth pass, was placed against both partitions' routed views on 23 December 2026 and built by the flow of commit 9f3a2b4. Its tree clocks the north banks up to 90 ps after its registers, and its placement repair builds a buffer tree under each net of more than 24 loads. It ends `SIGNOFF OPEN` with 24 checks passing. Its routing, DRC, LVS, equivalence, gate simulation and port register skew pass, and slack, slew, clock slew, IR drop and the sequencer's level are open (runs/tpf_top_route.rst, Seventh and eighth passes). It goes to GDS without an ECO round.

| target (specification) | measured | run |
|---|---|---|
| clk 1.0 GHz at SS, setup with 30 ps uncertainty and 5% OCV | bank +6.2 ps and sequencer -44.7 ps (6 endpoints, the worst `sl3_crd_return`), fourth-pass sign-off runs; top -62.3 ps (202 endpoints, the worst a fill skid's `head_tag` into bank 1's `fill_data`), eighth pass; flat -106.3 ps (1,687 endpoints), eighth pass | runs/tpf_bank_route.rst, runs/tpf_seq_route.rst, runs/tpf_top_route.rst |
| hold at FF with 8 ps | bank +10.5 ps, sequencer -7.6 ps (one scan link), fourth pass; top -12.8 ps at FF (69 endpoints) and -10.3 ps at SS (12), slice fill inputs and scan links into the fill skids, eighth pass; flat -6.9 ps at FF and -10.3 ps at SS, eighth pass | same |
| one line request per cycle with two or more contexts active | `bench_issue_pct` 100 | bench, test=workload |
| one packed line read per cycle | `bench_read_pct` 167 (both ports offered) | bench, test=workload |
| read latency at most 6 cycles to every bank | 6, 6, 6, 6 (banks 0 to 3) | bench, test=workload |
| utilisation: bank 54%, sequencer 56% | bank 56.9% and sequencer 62.9% routed (with the tree and repair), 54.7% and 54.9% placed | floorplan and scan check on the fourth pass's final databases |
| channels between partitions at most 12 um | 10.04 um | floorplan of the top |
| outline about 1.4:1, wide east-west | 401.00 x 283.50 um (1.41:1) | floorplan of the top, fourth pass |
| SLVT at most 35% of cells per level | 0.4% at every level, routed | layout check |
| about 108,000 cells | 96,020 synthesised; routed 9,416 per bank and 67,439 sequencer in the fourth pass, 30,980 top in the eighth, 136,083 in all | runs/num_ctx.rst and the records above |
| static IR drop at most 3% (1% per partition, 2% top) | bank 0.20%, sequencer 0.29%, top 5.5% fed over its M6 supply pins alone, pending the chip's feed points | sign-off runs |
| full scan, clock gating throughout | 3 chains per bank, 4 in the sequencer, 8 of the top's own (24 top ports); scan shift passes on every chain of the fourth pass's final databases (1,670 and 10,929 flops) and of the top's eighth-pass one (21,780 flops through its 24 chains) | runs/scan_shift.rst, runs/tpf_top_route.rst |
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
- Constraints for both modes at every level, sign-off configurations, and the flow from RTL to GDS: synthesis with the top's reset registers kept apart, floorplan, grid, placement with a tie cell for each tied output, a buffer beside each port and scan stitched by location, a `scan_en` tree at the top, clock tree with SRAM and partition clock pins, the branches behind clock gates aligned to the registers' median, early leaves delayed where a level asks, skew buffers ahead of a clock gate whose enable is late and ahead of a far port register that misses setup, global route with repair (at the top on placement estimates, followed by a second full route), detailed route with the supply straps cut back from the partitions' pins, an ECO of up to two rounds on the extracted database (SLVT swaps for slow clock drivers, a buffer beside the registers of a far clock leaf, slow data drivers stepped up, setup and hold repair, and a route retried on DRT-1231, skipped at the top by its settings), fill with port net names checked, GDS and per-corner views.
- The staging bank is signed off: `signoff run signoff/tpf_bank.toml --record` ends `SIGNOFF PASS` with 27 checks (setup +6.2 ps, hold +10.5 ps, clock slew 53.8 ps at TT, power 31.2 mW, IR drop 0.20%), on the database built from synthesis by the flow of commit d7af407 on this pass's machine (runs/tpf_bank_route.rst, Fourth pass).
- The sequencer's hold at its slice inputs, its port buffers and its clock slew now pass sign-off, with a 100 ps minimum budget on the far slices' inputs and skew buffers ahead of the throttle registers behind them (runs/tpf_seq_route.rst, Fourth pass).
- Every level has a routed database, GDS and a full sign-off run from this pass. The top's detailed route ended with no violation in 49 minutes, and its routing, DRC and LVS checks pass.
- The top's tree no longer reaches the sequencer's clock pin through the tree builder's macro tree. Fed from the clock port, it lets the top's registers sit at 549.5 ps at SS instead of 823.9 ps, and the top's setup TNS at sign-off fell from -15.9 ns to -7.0 ns and its failing hold endpoints at FF from 435 to 52 (runs/tpf_top_route.rst, Sixth pass).
- The top clocks the north banks, whose fill comes from the skids at the south end of the spine, up to 90 ps after its registers, and its placement repair puts a tree of local buffers under each net of more than 24 loads. Setup at sign-off went from -136.9 to -62.3 ps (TNS from -6.98 to -3.36 ns), hold at FF from -25.6 to -12.8 ps, and the slew misses from 249 to 180 pins. The layout check's clock skew now passes (runs/tpf_top_route.rst, Seventh and eighth passes).
- Flat timing across both levels (`make flat-timing`) ran on the fifth, sixth and eighth passes' sign-off runs with this pass's partitions.
- The project's own checks: scan shift through every chain, the four-state run, the floorplan and scan check, the layout check (SLVT share, clock insertion and skew, M7 mesh tracks, partition clock arrival) and flat timing across both levels, each seen to fail on its bad inputs. Scan shift passes on every level's final database of this pass, and the layout check on both partitions'. The top's layout check passes its SLVT share and M7 reservation.

Open:

- The sequencer's run ends `SIGNOFF OPEN`. Setup misses by 44.7 ps at SS on 6 endpoints, the far slices' `crd_return` inputs into the throttles' credit registers first. Those registers are clocked about 79 ps before the budgets' reference, their own launch into the throttles' `allowance` registers leaves no slack to delay them, and the port buffer takes 30 ps of the path. Hold misses by 7.6 ps at FF on one scan link. Of the 44.7 ps, about 47 ps is the 5% derate on the clock paths that the budgets' reference register and the credit register do not share, so a credit register clocked at the reference would still miss by about 14 ps. A register stage at the pin, an RTL change after the freeze, would give that input a cycle of its own. Its ECO's second round stops with RSZ-0074 on a net that the first round made, so one round ran (runs/tpf_seq_route.rst, Fourth pass).
- The top's run ends `SIGNOFF OPEN` (runs/tpf_top_route.rst, Seventh and eighth passes). Setup misses by 62.3 ps at SS on 202 endpoints, nearly all fill pick paths into the banks' fill inputs, where each pick's grant reaches its 279 muxes through six buffers in series. Hold misses by 10.3 ps at SS and 12.8 ps at FF on 69 endpoints, slice fill inputs and scan links into the fill skids, 180 pins break the slew limit, and clock slew reaches 204 ps at TT on 80 pins, at fill pick registers that the tree builder hung on trunk buffers about 110 um away. The top has no ECO round. In the sixth and seventh passes the round's hold buffers could not be routed where the grant nets cross the skids (41 and 78 violations when stopped), and a round of threshold voltage swaps alone broke hold by up to 45 ps and, in the seventh pass, lost the wires of 69 port nets for a reason we did not find.
- The top's incremental global route stopped three times with GRT-0228, an edge usage gone below zero, so the top repairs on placement estimates at global route and then routes every net again. The cause inside the router is not known.
- Flat timing on the eighth pass's runs fails setup by 106.3 ps at SS on 1,687 endpoints, 44.0 ps worse than the top's own run, the worst at bank 1's inputs, hold by 10.3 ps at SS and 6.9 ps at FF, and the shift mode's `scan_en` bound by 1.55 ns at SS. Why the views hide more of the banks' input paths than in the sixth pass (24.5 ps) has not been traced.
- In shift mode the top's `scan_en`, timed against `clk`, reaches the clock gates as a crossing whose 1 ns bound counts the `clk` reference register's latency, and misses by 641 ps. No input budget meets both that bound and hold at the `cfg_shadow` gates, and a false path through the port between the clocks removes a bound that sign-off requires (the early sign-off in CI failed it).
- The top's layout check fails partition_skew on the eighth pass's final database: bank 1 is clocked 86.5 ps after the top's mean, 2.5 ps over the 84 ps that its outputs leave against their budgets, and the sequencer 28.7 ps before it while its own input slack is negative.
- The sequencer ends at 62.9% utilisation, above its check's window (49.8% to 59.0%), since the tree, hold buffers and repair grow it by more than the 6% allowance that sized its core. The bank ends at 56.9%, inside its window.
- The first ECO round's session read the bank's third-pass result 14.5 ps better than a fresh session on the same database, for a reason not yet found. The fourth pass's sessions agreed. The detailed router once counted no violation for a net without a route guide that it left open, and only sign-off found it.
- The top's IR check stands in `signoff/pending`: the feed points are the crossings of the chip's M8 straps with our M7 supply wires, and the chip has not stated its M8 pitch. The reserved M7 track offset (x = 0.144 + 0.192k um) also awaits the chip's confirmation.
- `make signoff` has not been run from a clean checkout as one command, so its time is not known. This pass built every level from synthesis on one machine by stages: the bank in about 40 minutes to GDS at six threads, the sequencer in about 2.5 hours (tree 6.0 minutes, global route 10.3, detailed route 48.5 at twelve threads, ECO 42 plus a stopped second round), and the top in about an hour from its placement in the eighth pass (placement 2.5, tree 2.7, global route 3.1, detailed route 49.0 at twelve threads, fill and GDS about 3). The sign-off runs took 10 minutes (bank, four jobs), 20 (sequencer, six) and 33 (top, eight jobs).
- The sequencer's placement gave two different databases from the same inputs at eight threads in the first pass, so its runs may not repeat exactly. This pass's placement repeated the previous machine's figures.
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
