# Ogaki-TPF tile prefetch sequencer and staging buffer

This repository holds one block of a server CPU: the tile prefetch sequencer and staging buffer that sits between a near-cache matrix unit, four LLC slices and the snoop filter. The matrix front end sends tile descriptors (base, stride, row count, row length of 16 to 64 bytes). The sequencer expands each row into one or two 64-byte line requests to the slices, the four staging banks rotate the returned 32-byte fill beats and write only the quarters that belong to the row, so every row lands packed in one staging line, and the matrix unit reads packed lines over two 512-bit ports. APB on its own clock sets the slice hash and the throttles.

The design is SystemVerilog, built for ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C) with our own Yosys and OpenROAD Tcl flow. The top level `tpf_top` holds five hardened partitions: one sequencer `tpf_seq` (three 64x64 register files) and four staging banks `tpf_bank` (four 256x128 SRAMs each).

![Staging bank after routing, M3 and above](runs/tpf_bank_final.png)

## Status

The staging bank is signed off. The sequencer's layout of the present RTL is finished and ends `SIGNOFF OPEN` on setup alone, within the figure listed before the mends. The top of the present RTL is not yet laid out to the end, so the last signed top is still of commit bbf1f92's RTL, and that tile still has the five port defects listed under RTL and outline. The RTL stands at commit c6c2c0d.

- Bank: `SIGNOFF PASS` with 27 checks, built from synthesis in the nineteenth pass with the figures of the eighteenth (runs/tpf_bank_route.rst, Eighteenth pass).
- Sequencer: built from synthesis in the nineteenth pass and finished in the twentieth from the same routed database. Its ECO's first round routed clean, and its second round, whose repair gained nothing, stopped on DRT-1231 as in the eighteenth pass, so the first round's database stands. The sign-off run on the content of commit 3ceeac6 repeats the eighteenth pass's: setup 20.8 ps short at SS on 3 endpoints from `sl3_crd_return`, every other check passing. Scan shift and the layout check pass (runs/tpf_seq_route.rst, Nineteenth and twentieth passes).
- Top: the twentieth pass built it against the sequencer's routed views with commits 3ceeac6 and 3fd1216, through detailed route at -68.2 ps of setup and -11.5 ps of hold with 2 route violations. Its ECO's route left 20 violations among the fill pick's cells at the south end of the spine, and 21 after the nets on them were routed again, so the round stopped and the top has no final database, GDS, views or sign-off run (runs/tpf_top_route.rst, Twentieth pass). The nineteenth pass's top, built against the sequencer's tree views, is the latest that sign-off's timing checks have read.

The port registers' skew that a clean build of commit 329075c failed (113.7 ps at SS) passes sign-off's clock check on the nineteenth pass's top, 34.2 ps at SS, after commit a7030b5. On the twentieth pass's routed top our own probe, with the flow's extraction, puts 2,269 port registers within 48.1 ps of their mean at SS, but `make signoff` has not yet run to that check on a top built against the sequencer's routed views.

The table compares each miss with the figure that the project listed for it before the mends.

| level | item | listed before the mends | latest figure | run |
|---|---|---|---|---|
| sequencer | setup at SS | -23.4 ps, 10 endpoints | -20.8 ps, 3 endpoints | sign-off, twentieth pass |
| sequencer | hold at FF | -6.1 ps, one scan link | +6.3 ps | sign-off, twentieth pass |
| sequencer | port registers' skew | passes | 37.3 ps | sign-off, twentieth pass |
| top | setup at SS | -73.7 ps, 26 endpoints | -10.3 ps, 3 endpoints | sign-off's timing checks alone, nineteenth pass |
| top | output budgets at SS | -6.3 ps, `sl2_req_addr[20]` alone | -16.4 ps on 6 outputs, worse than listed | sign-off's timing checks alone, nineteenth pass |
| top | hold | +1.2 ps at FF | no miss | sign-off's timing checks alone, nineteenth pass |
| top | port registers' skew | 38.4 ps at SS | 34.2 ps at SS | sign-off's timing checks alone, nineteenth pass |
| top | pins over the slew limit at SS | 13, worst 569 ps | 10, worst 445.8 ps | sign-off's timing checks alone, nineteenth pass |
| top | shift-mode `scan_en` bound | 532 ps | 528.7 ps | sign-off's timing checks alone, nineteenth pass |
| top | IR drop | 5.5% | not run | |
| flat | setup at SS | -81.9 ps | not run | |
| flat | hold at FF | -12.5 ps, 161 endpoints | not run | |

The nineteenth pass's top was timed against the sequencer's tree views and has no full sign-off run, so its figures stand for the present RTL only as estimates. On the twentieth pass's routed top, in the flow's extraction before the ECO, 125 of the sequencer's far outputs missed their budgets by up to 55.6 ps while its far inputs kept at least 35.4 ps. The worst far input and output slacks sum to -10.4 ps there, so no clock offset of the sequencer meets both, and the wires along the south strip need to be faster or shorter.

CI from a clean clone with an empty home passed 10 of 10 steps on commit 3fd1216, the last change to RTL, flow or tests, in 7.3 minutes, and again on commit 48f9fff, which adds a sentence to a comment in the top's settings and changes records, in 6.1 minutes.

| level | RTL | layout | sign-off run | verdict |
|---|---|---|---|---|
| `tpf_bank` | unchanged since commit 0ab1f13 | built from synthesis in the nineteenth pass; its tree and global route ran before commits a7030b5 and 3fd1216 changed steps and options that the bank does not use, and their stamps are marked current | content of commit a7030b5 | `SIGNOFF PASS`, 27 checks |
| `tpf_seq` | commit c6c2c0d | built from synthesis in the nineteenth pass, ECO and finish in the twentieth; tree and global route stamps marked current as for the bank | content of commit 3ceeac6 | `SIGNOFF OPEN`, 26 checks pass, slack open |
| `tpf_top` | commit c6c2c0d | built through detailed route with the flow of commit 3fd1216 against the sequencer's routed views (twentieth pass), ECO stopped on route violations; the last signed layout is of commit bbf1f92's RTL (eleventh pass) | timing checks alone on the nineteenth pass's database; full run at 4bd894f on commit bbf1f92's RTL | no run on the twentieth pass; full run `SIGNOFF OPEN`, 25 checks pass, not valid for the present RTL |

The table below gives each target of the specification with the figure that meets or misses it and the run that made it.

| target (specification) | measured | run |
|---|---|---|
| clk 1.0 GHz at SS, setup with 30 ps uncertainty and 5% OCV | bank +8.9 ps; sequencer -20.8 ps (3 endpoints, from the input `sl3_crd_return` into slice 3's credit register); top of the present RTL -10.3 ps on 3 endpoints (the same input at the top) and -16.4 ps on 6 outputs, timing checks alone against the sequencer's tree view; top -73.7 ps on commit bbf1f92's RTL (26 endpoints, fill paths into the banks); flat -81.9 ps on the same | bank nineteenth pass, sequencer twentieth, top nineteenth and eleventh, flat eleventh (runs/tpf_bank_route.rst, runs/tpf_seq_route.rst, runs/tpf_top_route.rst) |
| hold at FF with 8 ps | bank +12.0 ps; sequencer +6.3 ps; top of the present RTL +5.6 ps in the flow and no miss at any corner in sign-off's timing checks; top +1.2 ps at FF and +11.5 ps at SS on commit bbf1f92's RTL; flat -12.5 ps at FF (161 endpoints, the top's configuration registers into the sequencer) | same |
| port registers' skew at most 50 ps | bank passes; sequencer 37.3 ps; top of the present RTL 34.2 ps at SS, 27.8 ps at TT and 25.3 ps at FF, 0 of 3,309 registers over, against the sequencer's tree view | bank nineteenth pass, sequencer twentieth, top nineteenth (timing checks alone) |
| one line request per cycle with two or more contexts active | `bench_issue_pct` 100 at `NUM_CTX` 12, and at 4 with the patch `tests/cases/issue_rate_num_ctx4.patch`, whose one-row runs lose no cycle at 4 and 8 | bench, test=workload; runs/num_ctx.rst |
| one packed line read per cycle | `bench_read_pct` 167 (both ports offered) | bench, test=workload |
| read latency at most 6 cycles to every bank | 6, 6, 6, 6 (banks 0 to 3) | bench, test=workload |
| utilisation: bank 54%, sequencer 56% | placed 54.7% and 55.1%; routed, with the tree and repair, bank 56.7% and sequencer 60.8% | final databases, eighteenth pass |
| channels between partitions at most 12 um | 10.42 um west of the banks, 10.04 um between them | floorplan of the top, eighteenth pass |
| outline about 1.4:1, wide east-west | 405.32 x 283.50 um (1.43:1) | floorplan of the top, eighteenth pass |
| SLVT at most 35% of cells per level | bank 0.5% and sequencer 0.4% (eighteenth pass), top 1.6% in the flow's final summary (nineteenth pass) | layout check, flow summary |
| about 108,000 cells | 103,461 synthesised at commit c6c2c0d (sequencer 60,736, four banks of 5,739, top 19,769); routed 70,972 sequencer and 9,012 per bank | synthesis and sign-off runs, eighteenth pass |
| static IR drop at most 3% (1% per partition, 2% top) | bank 0.20%, sequencer 0.30%; top 5.5% fed over its M6 supply pins alone, pending the chip's feed points | sign-off runs |
| full scan, clock gating throughout | 3 chains per bank, 4 in the sequencer, 8 of the top's own (24 top ports); scan shift passes on every chain of the bank's and the sequencer's final databases (1,670 and 11,094 flops) | runs/scan_shift.rst, runs/tpf_seq_route.rst |
| mutants caught (bars 26 of 30 and 14 of 20) | every level passes in CI and in its sign-off run; sequencer 28 of 30 and 17 of 20 | CI, sign-off runs |
| coverage 90% of lines and branches | every level in CI; sequencer 100% and 99.5% | CI, sign-off runs |
| no control output unknown after reset | four-state run passes, 24 outputs | runs/four_state.rst |

## RTL and outline

The RTL stands as of commit c6c2c0d, the last change to `rtl/`. Against the layouts of commit bbf1f92 it differs in these points:

- An APB access waits with `apb_pready` low while the APB slave is in reset and takes effect in the first cycle after it (`tpf_apb_regs`).
- A reset pulse that one clock edge sampled gives an internal reset of two cycles, so a slice sees `link_up` low before credit returns count again (`tpf_reset_sync`).
- A descriptor is loaded only into a context that holds no request, so a request that waits on its slice holds back no other tile. The loader keeps the next descriptor in a staging register with the first step of its walk added, so issue keeps one request per cycle at every `NUM_CTX` from 4 to 12 (`tpf_seq_load`, `tpf_seq_ctx`).
- A context's walk, prepare and probe clock gates open whenever a staged descriptor waits and the context holds no request, and the registers behind them hold unless they load or step, so the loader's select over every context reaches only data inputs (`tpf_seq_ctx`, commit c6c2c0d, runs/num_ctx.rst, The load off the clock gates).
- The token bucket is full after reset with the `BURST` that arrives with `RUN`, and follows its rule while `RUN` is clear (`tpf_seq_throttle`).
- The status word does not change during a `clk` reset while the APB side may take it (`tpf_cfg_shadow`).

The bank reads only its own files, so the mends leave it as it was. The specification's utilisation gives a bank of 118.04 x 107.46 um and, for the RTL of commit c6c2c0d, a sequencer of 101.47 x 183.60 um. With the planned channels, spine, strips, core margin and a 3.024 um column for the port buffers west of the sequencer, the die is 405.32 x 283.50 um, 114,909 um2 at 1.43:1 (doc/plan.rst, Outline at RTL freeze). We propose 114,909 um2 as the top's die-area goal.

## What is closed and what is open

Closed:

- RTL of every unit at full size, with a bench test for each of the five port defects above that fails on the RTL before its mend, and a patch of the bench that checks the issue rate at `NUM_CTX` 4.
- A reference model and a self-checking bench of twelve runs, with coverage and mutants above their bars at every level in CI.
- Constraints for both modes at every level and sign-off configurations. The port budgets count from the register nearest the mean clock arrival, which the SDC picks as it is read, so every stage after the tree reads the SDC once its wires are estimated or extracted.
- The flow from RTL to GDS: synthesis, floorplan, grid, placement with scan stitched by location, clock tree built for each level's own registers with the SRAM and partition clock pins fed from it afterwards, a buffer behind each register file's clock gate, and skew buffers ahead of late clock gates and far port registers, global route with repair, detailed route, an ECO of up to two rounds on the extracted database, fill, GDS and one timing view a corner. The top's tree feeds a clock branch that lies beyond a partition from a tree net on its own side, or takes its wire round the partition through a channel, before the leaves are balanced, and gives each group of far registers a buffer fed from a tree net near it. The ECO keeps each port register within 40 ps of sign-off's mean clock arrival without letting the register's launch fall below zero, estimates the nets that its repair makes or changes, leaves the scan flops' SE pins out of hold repair where a level asks, and routes the nets on the route's last markers once more before it gives up a round. At the top it repairs hold alone, after threshold voltage swaps for setup.
- The staging bank is signed off: its run ends `SIGNOFF PASS` with 27 checks (setup +8.9 ps, hold +12.0 ps, clock slew 55.5 ps at TT, power 31.3 mW, IR drop 0.20%), and scan shift and the layout check pass on its final database (runs/tpf_bank_route.rst, Eighteenth pass).
- The sequencer's layout from the present RTL passes hold at every corner (+6.3 ps at FF), clock slew (44.0 ps), the port registers' skew (37.3 ps at SS), routing, DRC, LVS, IR drop (0.30%) and power (21.3 mW), scan shift passes on its 4 chains of 11,094 flops, and so does the layout check (SLVT 0.4%, clock skew 37.2 ps at most from the mean). Its setup miss of 20.8 ps lies within the figure listed before the mends (runs/tpf_seq_route.rst, Eighteenth pass). The twentieth pass finished the same layout again and its sign-off run repeats these figures (Nineteenth and twentieth passes).
- The project's own checks, each seen to fail on its bad inputs: scan shift through every chain, the four-state run, the floorplan and scan check, the layout check (SLVT share, clock insertion and skew, M7 mesh tracks, partition clock arrival) and flat timing across both levels (`make flat-timing`).

Open:

- The top of the present RTL has no GDS and no full sign-off run, and flat timing has not run on it, so the tile that stands signed at the top is commit bbf1f92's, with the five port defects above. The twentieth pass built it against the sequencer's routed views through detailed route (-68.2 ps, hold -11.5 ps, 2 violations). The ECO's route then left 20 violations among the fill pick's cells at the south end of the spine, where 319 cells stand in about 105 um2, and routing the nets on those markers once more did not clear them, so the round stopped (runs/tpf_top_route.rst, Twentieth pass).
- The sequencer's far slice inputs and outputs run about 300 ps each way along the south strip, and against the sequencer's routed view the worst of each summed to -10.4 ps after detailed route, so no clock offset of the sequencer meets both. With the 60 ps offset of commit 3ceeac6, chosen on the tree view, the inputs keep at least 35.4 ps while 125 outputs miss their budgets by up to 55.6 ps in the flow's extraction, well beyond the 6.3 ps listed. The remedy lies in those wires or in the pins' places, not in the offset (runs/tpf_top_route.rst, Twentieth pass).
- The nineteenth pass's top, against the sequencer's tree views, is the latest that sign-off's timing checks read: the clock checks pass, setup is 10.3 ps short at SS on 3 endpoints from `sl3_crd_return`, 6 of the sequencer's far outputs miss their budgets by up to 16.4 ps, beyond the 6.3 ps listed, the shift-mode `scan_en` crossing below misses by 528.7 ps, and 10 pins are over the slew limit (runs/tpf_top_route.rst, Nineteenth pass).
- The sequencer misses setup by 20.8 ps at SS on 3 endpoints, from the input `sl3_crd_return` into slice 3's credit register, whose budget leaves the sequencer's own path little room (signoff/pending, runs/tpf_seq_route.rst, Eighteenth pass).
- The sequencer's ECO stops on DRT-1231 at scan inputs whose nets it kept: twice in its first round on this routed database, and at the first attempt of its second round in the eighteenth and twentieth passes. In the twentieth pass the second round's repair left the worst slack unchanged, we stopped its second attempt, and the first round's database stands. A clean build by make runs that round through up to five attempts.
- Commits a7030b5 and 3fd1216 changed the tree and global route scripts after the partitions' stages ran, in steps and options that only the top uses, so the partitions' tree and global route stamps were marked current by hand rather than rebuilt.
- The top's last sign-off run is of commit bbf1f92's RTL (eleventh pass) and ends `SIGNOFF OPEN`: setup misses by 73.7 ps at SS on 26 fill paths into the banks, `sl2_req_addr[20]` misses its output budget by 6.3 ps, and 13 pins break the slew limit on long wires that cross bank 0. Flat timing of that build misses setup by 81.9 ps and hold at FF by 12.5 ps on 161 paths from the top's configuration registers into the sequencer (runs/tpf_top_route.rst, Eleventh pass).
- In shift mode the top's `scan_en` reaches the clock gates as a crossing whose 1 ns bound counts the `clk` reference register's latency, and missed by 532 ps in the clean build. No input budget meets both that bound and hold at the `cfg_shadow` gates, and a false path between the clocks through the port would remove a bound that sign-off requires.
- The top's incremental global route stopped three times with GRT-0228, an edge usage gone below zero, so the top repairs on placement estimates at global route and then routes every net again.
- The top's IR check stands in `signoff/pending`: the feed points are the crossings of the chip's M8 straps with our M7 supply wires, and the chip has not stated its M8 pitch. The reserved M7 track offset (x = 0.144 + 0.192k um) also awaits the chip's confirmation.
- The sequencer ends above its utilisation window (49.8% to 59.0%), since the tree, hold buffers and repair grow it by more than the 6% allowance that sized its core.
- Each sequencer scan chain holds about 2,700 flops against about 550 elsewhere, because the top's 24 scan ports give the sequencer four chains (review finding F-7).
- Flat timing has not run on the present sequencer. Runs do not always repeat across machines: the sequencer's detailed route once read -45.0 ps on one machine and -46.1 ps on another from the same inputs, while the nineteenth pass repeated the sixteenth pass's sequencer through detailed route to the cell.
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

`build/` is where every result goes; make it a link to a cache folder so that a checkout starts empty. A stage is redone when the content of its inputs changes. `SKIP_ECO=1` passes a level's routed database to fill without the ECO round. `make signoff` from a clean checkout took 3 hours 17 minutes to build every level at eight threads on an earlier machine. On the present machine the bank took about an hour from synthesis to views at six threads, and the sequencer about four hours at eight, two of them in the ECO, whose first round routed at its third attempt and whose second round stopped. The sequencer's ECO takes about 26 GB and the top's route about 20 GB, so on a 47 GB machine they run one after the other. The top took 3 minutes to place, 2.3 for its tree, 3.9 for global route and 69.5 for detailed route at eight threads, the route at twelve.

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
