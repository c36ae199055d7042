# Ogaki-TPF tile prefetch sequencer and staging buffer

This repository holds one block of a server CPU: the tile prefetch sequencer and staging buffer that sits between a near-cache matrix unit, four LLC slices and the snoop filter. The matrix front end sends tile descriptors (base, stride, row count, row length of 16 to 64 bytes). The sequencer expands each row into one or two 64-byte line requests to the slices, the four staging banks rotate the returned 32-byte fill beats and write only the quarters that belong to the row, so every row lands packed in one staging line, and the matrix unit reads packed lines over two 512-bit ports. APB on its own clock sets the slice hash and the throttles.

The design is SystemVerilog, built for ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C) with our own Yosys and OpenROAD Tcl flow. The top level `tpf_top` holds five hardened partitions: one sequencer `tpf_seq` (three 64x64 register files) and four staging banks `tpf_bank` (four 256x128 SRAMs each).

![Staging bank after routing, M3 and above](runs/tpf_bank_final.png)

## Status

Figures come from the runs named in the last column (records in `runs/`), made on 20 and 21 December 2026 with the flow of commits 4208029 to 6bbe91e. The partitions' are from their full sign-off runs (`signoff run signoff/tpf_bank.toml` and `tpf_seq.toml`, recorded in `runs/signoff.csv`), on the databases that the flow built at commits e1198dc (bank) and 1838e8f (sequencer). The top's come from its third pass, placed against both partitions' final views, at global route with estimated wires. Nothing is signed off: both partition runs end `SIGNOFF FAIL`, and their misses stand in `signoff/pending`.

| target (specification) | measured | run |
|---|---|---|
| clk 1.0 GHz at SS, setup with 30 ps uncertainty and 5% OCV | bank -11.2 ps (one endpoint), sequencer -32.7 ps (10 endpoints), both sign-off runs; top -71.2 ps at global route | runs/tpf_bank_route.rst, runs/tpf_seq_route.rst, runs/tpf_top_route.rst |
| hold at FF with 8 ps | bank +5.0 ps, sequencer -41.6 ps (7 endpoints, the slice hit inputs), both sign-off runs; top -60.3 ps at global route (the `dsc_data` inputs wired straight to the sequencer) | same |
| one line request per cycle with two or more contexts active | `bench_issue_pct` 100 | bench, test=workload |
| one packed line read per cycle | `bench_read_pct` 167 (both ports offered) | bench, test=workload |
| read latency at most 6 cycles to every bank | 6, 6, 6, 6 (banks 0 to 3) | bench, test=workload |
| utilisation: bank 54%, sequencer 56% | bank 54.7% placed and 56.5% routed, sequencer 54.9% placed and 61.9% routed (with the tree and repair) | runs/place_repair.rst, sign-off runs |
| channels between partitions at most 12 um | 10.04 um | runs/tpf_top_place.rst |
| outline about 1.4:1, wide east-west | 397.98 x 283.50 um (1.40:1) | doc/plan.rst, Outline at RTL freeze |
| SLVT at most 35% of cells per level | bank 0.3% and sequencer 0.4% routed, top 1.4% at global route | runs/tpf_bank_route.rst, runs/tpf_seq_route.rst, runs/tpf_top_route.rst |
| about 108,000 cells | 96,020 synthesised; routed 8,643 per bank and 65,370 sequencer, 34,914 top at global route | runs/num_ctx.rst and the records above |
| static IR drop at most 3% (1% per partition, 2% top) | bank 0.19%, sequencer 0.29% (sign-off runs); top not run | sign-off runs |
| full scan, clock gating throughout | 3 chains per bank, 4 in the sequencer, 8 of the top's own (24 top ports); scan shift passes on every chain of the placed levels and of both partitions' final databases | runs/scan_shift.rst |
| mutants caught (bars 26 of 30 and 14 of 20) | every level passes in CI; bank 27 of 30 and 17 of 20, sequencer 28 of 30 and 17 of 20 | CI, sign-off runs |
| coverage 90% of lines and branches | every level in CI; bank 100% and 100%, sequencer 100% and 99.4% in their sign-off runs | CI, sign-off runs |
| no control output unknown after reset | four-state run passes, 24 outputs | runs/four_state.rst |


## RTL freeze and outline

The RTL is frozen as it stands at commit e5acc78, the last change to `rtl/` and `models/`. The first pass of every level through routing called for no RTL change: the sequencer's clock gates missed their enable setup from `rst_n`, and we moved that port's budget instead (doc/budgets.rst, Sequencer). Later changes are ECOs on the frozen design.

The specification's utilisation (bank 54%, sequencer 56%) gives a bank of 118.04 x 107.46 um and a sequencer of 97.52 x 176.58 um. With the planned channels, spine, strips and core margin the die is 397.98 x 283.50 um, 112,827 um2 at 1.40:1 (doc/plan.rst, Outline at RTL freeze). We propose 112,827 um2 as the top's die-area goal.

## What is closed and what is open

Closed in this repository:

- RTL of every unit at full size, frozen at commit e5acc78.
- A reference model and a self-checking bench of twelve runs, with coverage and mutants above their bars at every level in CI.
- Constraints for both modes at every level, sign-off configurations, and the flow from RTL to GDS: synthesis, floorplan, grid, placement with scan stitched by location, clock tree with SRAM and partition clock pins and the branches behind clock gates aligned to the registers' median, global route with repair, detailed route, an ECO round on the extracted database, fill, GDS and per-corner views.
- The staging bank is routed to GDS with no router violation and has had a full sign-off run, whose three failing checks are listed under Open: 24 checks pass, among them LVS, DRC, equivalence, gate simulation, crossings, routing, grid, power (31.0 mW) and IR drop (0.19%).
- The project's own checks: scan shift through every chain, the four-state run, the floorplan and scan check, the layout check (SLVT share, clock insertion and skew, M7 mesh tracks, partition clock arrival) and flat timing across both levels, each seen to fail on its bad inputs.

Open:

- The bank's sign-off fails three checks, listed in `signoff/pending`: setup by 11.2 ps on one SRAM write path, slew on 19 pins (a repeater and a port buffer far from its port), and clock slew at TT on 48 line registers (113 ps against 60 ps).
- The sequencer is routed to GDS with no router violation and has had a full sign-off run: 24 checks pass, among them LVS, DRC, equivalence, gate simulation, crossings, clocks, power (20.6 mW) and IR drop (0.29%). Its ECO round was passed over to reach GDS in time (`SKIP_ECO=1`), and the run fails three checks. Setup misses by 32.7 ps and hold by 42.4 ps on the slice inputs, and 15 pins break the slew limit (both in `signoff/pending`). Structure failed on twelve reserved bits of `sts_progress` that read zero by the interface; they are now allowed in `signoff/tpf_seq.toml` with that reason, after the run. Detailed route took about 197 minutes at eight threads, mostly on M3, which global route fills first (runs/tpf_seq_route.rst).
- The sequencer's final database holds 61.9% of its core against the specification's 56%: the tree, its hold buffers and repair grew it by about 7 points, more than the 6% repair allowance that sized the core (floorplan and scan check on the final database). The bank ends at 56.5% against 54%, inside the check's window.
- The top's third pass, placed against both partitions' final views, ends its global route with no overflow. Two fixes from the earlier runs did that: the 1,124 fill pins now span the spine and the inner halves of the south banks instead of the spine's 50 um alone, and the banks' 40 event nets to the sequencer get a buffer where the west and bank channels meet, since the router had run 33 of them straight over the north-west bank (review finding DR-7). A clock-tree step now aligns the registers behind each clock gate with the ungated ones, and the register spread at SS fell from 170.5 to 100.9 ps. It still fails the layout check's 50 ps window, now inside the skid buffers' own branches. At global route the top misses setup by 71.2 ps, on the enables of the fill skid gates from `slN_fill_valid`, and hold by 60.3 ps on the `dsc_data` inputs, which are wired straight to the sequencer's pins and kept from repair (runs/tpf_top_route.rst).
- The top's detailed route, started from that global route with its timing still missed, converged slowly and had not ended when this pass closed: 20,605 violations after its first iteration, 1,101 after its sixth, 2 hours 20 minutes in. The top therefore has no final database, no GDS and no sign-off run, and flat timing has not run on routed data. Where the router's remaining violations lie is not yet known.
- Hold repair at the top's global route runs on placement estimates: on global-route parasitics it had added about 3,500 buffers in 50 minutes and was stopped.
- The sequencer's `rst_n` budget of 200 ps counts on the top's reset register for the sequencer standing at its pin, which only the top's routed timing can confirm.
- Flat timing across both levels (`make flat-timing`, or `make flat-timing-flow` from the flow's own extraction) has not run on routed data, since the top has no final database; it has run only on the placed levels with estimated parasitics. The layout check passes on the bank's final database (clock arrival spread 57.6 ps at SS), and fails clock_skew on the top's tree (100.9 ps). The layout check and the scan shift also pass on the sequencer's final database (spread 68.8 ps). The floorplan and scan check passes on the bank's final database, and on the sequencer's fails only its utilisation, as above.
- Repair at global route makes hold worse on every level: the legaliser moves the hold buffers and the clock nets are routed again. The ECO on the extracted database closes hold on the bank. A trial of the ECO on a copy of the sequencer's routed database stopped in its detailed route with the router's error DRT-1231 on a pin it had not touched, so the sequencer's misses stand (runs/tpf_seq_route.rst).
- The top's grid and IR checks stand in `signoff/pending`: the feed points are the crossings of the chip's M8 straps with our M7 supply wires, and the chip has not stated its M8 pitch. The reserved M7 track offset (x = 0.144 + 0.192k um) also awaits the chip's confirmation.
- The sequencer's placement gave two different databases from the same inputs at eight threads, so its runs do not repeat exactly.
- `make signoff` has not been run from a clean checkout, so its time is not known. By stage, the runs took about 14 minutes for the sequencer's clock tree, 45 for its global route and 197 for its detailed route at eight threads, 43 for the bank's detailed route at six, and 22 for the top's clock tree and 19 for its global route at eight.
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
