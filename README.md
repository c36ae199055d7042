# Ogaki-TPF tile prefetch sequencer and staging buffer

This repository holds one block of a server CPU: the tile prefetch sequencer and staging buffer that sits between a near-cache matrix unit, four LLC slices and the snoop filter. The matrix front end sends tile descriptors (base, stride, row count, row length of 16 to 64 bytes). The sequencer expands each row into one or two 64-byte line requests to the slices, the four staging banks rotate the returned 32-byte fill beats and write only the quarters that belong to the row, so every row lands packed in one staging line, and the matrix unit reads packed lines over two 512-bit ports. APB on its own clock sets the slice hash and the throttles.

The design is SystemVerilog, built for ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C) with our own Yosys and OpenROAD Tcl flow. The top level `tpf_top` holds five hardened partitions: one sequencer `tpf_seq` (three 64x64 register files) and four staging banks `tpf_bank` (four 256x128 SRAMs each).

![Staging bank after routing, M3 and above](runs/tpf_bank_final.png)

## Status

On 25 December 2026, in the fourteenth pass, the sequencer's tree stage on commit 510966c timed the staged loader for the first time and read -270.8 ps of setup at SS, from the arbiter's grant into the contexts' clock gate enables. Commit 400e085 loads a staged descriptor only into a context that holds no request, so the grant reaches neither the gates nor the load muxes, and the bench's twelve runs and the rate runs at `NUM_CTX` 4 and 8 still lose no cycle (runs/num_ctx.rst, The grant off the clock gates). Commit bf326a6 leaves the scan flops' SE pins, which neither sign-off mode times, out of the sequencer ECO's hold repair, since hold buffers in the routed design had stopped its route twice with DRT-1231, and commit 83d8e8b lets the top's hold round take setup by threshold voltage swaps. We built the sequencer from synthesis on commit 400e085, through detailed route with no violation at -19.5 ps of setup and +2.1 ps of hold. Its ECO round put in 1,328 hold buffers, routed clean after 107 minutes and ended worse, at -27.2 ps and -13.1 ps on its own extraction, and its second round crashed inside `repair_timing`, so the first round's database stands. The sequencer's sign-off run on that layout ends `SIGNOFF OPEN`: setup misses by 49.3 ps at SS on 64 endpoints from `prb_ready` into the probe output registers, hold by 13.1 ps at FF on a scan link from the loader's `load_stride` into context 11's `stride`, and the port registers' skew by 14.7 ps at slice 2's miss register, which the tree stage had clocked two buffers later (runs/tpf_seq_route.rst, Fourteenth pass, figures in `runs/signoff.csv`). The run ends `SIGNOFF FAIL` with 25 checks passing, clocks failed and slack open, and scan shift passes on every chain of that database. The top was built from synthesis on the same RTL against the sequencer's clock tree views, since its routed views did not yet exist. It routed with no violation at -99.4 ps, its hold round took setup to -67.2 ps by threshold voltage swaps and hold to +2.3 ps, and its final database reads -77.5 ps against the sequencer's routed views, the worst at the far slices' inputs into the sequencer (runs/tpf_top_route.rst, Fourteenth pass). The top has no GDS or sign-off run from the mended RTL. **The mended sequencer is not signed off and the mended top has no sign-off run, so the top's sign-off figures below still come from the layout of commit bbf1f92's RTL.** CI from a clean clone with an empty home passed 10 of 10 steps on commit 83d8e8b, the last change to RTL, flow or tests, in 29.0 minutes beside two detailed routes.

On 24 December 2026, in the thirteenth pass, commit d77b037 mended five defects seen at the ports, in the APB slave, the reset synchronisers, the sequencer's loader and token bucket and the status read's `clk` side, commit 41cb501 added a bench test for each, which fails on the RTL before the mends, and commits 98b477f and 510966c staged the loader's descriptor so that issue keeps one request per cycle at `NUM_CTX` 4 (see RTL and outline below). The bank's RTL did not change. The build folder did not come over to this pass's machine, so we built the bank again from synthesis, and its sign-off run at commit 44345e7 ends `SIGNOFF PASS` with 28 checks, the lock check among them, with the same figures as before (runs/tpf_bank_route.rst, Thirteenth pass). The sequencer was laid out again from commit d77b037, before the staged loader, through detailed route, at -20.7 ps of setup and -6.6 ps of hold, and its ECO round stopped twice with DRT-1231. Since the staged loader changed the sequencer again, we stopped the ECO's third attempt and started the sequencer from synthesis on commit 510966c, which was still running when this pass landed (runs/tpf_seq_route.rst, Thirteenth pass). The top waits for the sequencer's views and has not been laid out from the mended RTL.

On 23 December 2026 we ran `make signoff` on a fresh clone of commit 7e1ba34 with an empty build folder, the tenth pass at the top. It built every level from its RTL in 3 hours 17 minutes at eight threads, and with the three sign-off runs and the project's checks the two commands took 4 hours 56 minutes: a stray kill had stopped the first command during the top's tree, and a second `make signoff` went on from there (runs/tpf_top_route.rst, Tenth pass). In the eleventh pass the top's ECO stage became a round that repairs hold alone, and we built the top's fill, GDS and views from that build's routed database with make and ran its sign-off again with the flow of commit 4bd894f (runs/tpf_top_route.rst, Eleventh pass). The figures below come from the clean build, and the top's from the eleventh pass, unless a row names another pass. In the twelfth pass the build folder did not come over to a new machine, whose stages run about three times slower, and `make signoff` on a clean checkout of commit 0b65d71 rebuilt the bank with the same figures but had not reached the top when the pass stopped (runs/tpf_top_route.rst, Twelfth pass).

The staging bank is signed off: this pass and the clean build repeated the fourth pass's figures, and its run ends `SIGNOFF PASS` with 28 checks (figures in `runs/signoff.csv`, runs/tpf_bank_route.rst, Thirteenth pass). On the RTL before the mends, the sequencer's run ends `SIGNOFF OPEN` with 26 checks passing and slack open: setup misses by 23.4 ps on 10 endpoints, the worst at slice 2's credit input, and hold by 6.1 ps on one scan link (runs/tpf_seq_route.rst, Sixth pass). The top's run ends `SIGNOFF OPEN` with 25 checks passing, and ir, slack, electrical and levels are open. Setup misses by 73.7 ps on 26 endpoints, all fill paths into the banks, and 13 pins break the slew limit, while hold, clock slew and the port registers' skew now pass at every corner. Two ECO rounds that also repaired setup came out worse and were not taken. Flat timing fails setup by 81.9 ps on 42 endpoints and hold at FF by 12.5 ps on 161, at the sequencer's configuration inputs.

| target (specification) | measured | run |
|---|---|---|
| clk 1.0 GHz at SS, setup with 30 ps uncertainty and 5% OCV | bank +6.2 ps, fourth and fifth passes; sequencer -49.3 ps (64 endpoints, the worst `prb_ready` into `u_probe.output_entry[10]`), fourteenth pass on commit 400e085, and -23.4 ps in the sixth pass before the mends; top -73.7 ps (26 endpoints, the worst a fill skid's `head_tag` into bank 1's `fill_tag`), eleventh pass, -79.7 ps in the tenth and -58.0 ps in the ninth; flat -81.9 ps (42 endpoints), eleventh pass | runs/tpf_bank_route.rst, runs/tpf_seq_route.rst, runs/tpf_top_route.rst |
| hold at FF with 8 ps | bank +10.5 ps, fourth and fifth passes; sequencer -13.1 ps at FF (6 endpoints, scan links from `u_load.load_stride` into context 11), fourteenth pass, and -6.1 ps in the sixth pass; top +1.2 ps at FF and +11.5 ps at SS, eleventh pass, -27.0 ps at FF in the tenth; flat -12.5 ps at FF (161 endpoints, the top's configuration registers into the sequencer) and +6.0 ps at SS, eleventh pass | same |
| one line request per cycle with two or more contexts active | `bench_issue_pct` 100 at `NUM_CTX` 12, and at 4 with the patch `tests/cases/issue_rate_num_ctx4.patch`, whose one-row runs lose no cycle at 4 and 8 | bench, test=workload; runs/num_ctx.rst |
| one packed line read per cycle | `bench_read_pct` 167 (both ports offered) | bench, test=workload |
| read latency at most 6 cycles to every bank | 6, 6, 6, 6 (banks 0 to 3) | bench, test=workload |
| utilisation: bank 54%, sequencer 56% | bank 56.9% and sequencer 62.8% routed (with the tree and repair), 54.7% and 54.9% placed | floorplan and scan check on the clean build's final databases |
| channels between partitions at most 12 um | 10.04 um | floorplan of the top |
| outline about 1.4:1, wide east-west | 401.00 x 283.50 um (1.41:1) | floorplan of the top, fourth pass |
| SLVT at most 35% of cells per level | 0.4% at every level, routed | layout check |
| about 108,000 cells | 96,020 synthesised; routed 9,416 per bank, 67,397 sequencer and 34,158 top (eleventh pass), 139,219 in all | runs/num_ctx.rst and the records above |
| static IR drop at most 3% (1% per partition, 2% top) | bank 0.20%, sequencer 0.29%, top 5.5% fed over its M6 supply pins alone, pending the chip's feed points | sign-off runs |
| full scan, clock gating throughout | 3 chains per bank, 4 in the sequencer, 8 of the top's own (24 top ports); scan shift passes on every chain of every level's final database in the clean build (1,670, 10,929 and 21,780 flops through the top's 24 chains) | runs/scan_shift.rst and the records above |
| mutants caught (bars 26 of 30 and 14 of 20) | every level passes in CI; bank 27 of 30 and 17 of 20, sequencer 28 of 30 and 17 of 20, top 28 of 30 and 18 of 20 in the sign-off runs of the fourth, fifth and ninth passes; the check passes at every level in the clean build | CI, sign-off runs |
| coverage 90% of lines and branches | every level in CI; bank 100% and 100%, sequencer 100% and 99.4%, top 99.9% and 99.3% in the sign-off runs of the fourth, fifth and ninth passes; the check passes at every level in the clean build | CI, sign-off runs |
| no control output unknown after reset | four-state run passes, 24 outputs | runs/four_state.rst |


## RTL and outline

The RTL stands as of commit 400e085, the last change to `rtl/`. Commits d77b037, 98b477f, 510966c and 400e085 mend five defects seen at the ports, after the earlier layouts had been made from commit bbf1f92:

- An APB access no longer completes while the APB slave is in reset. It waits with `apb_pready` low and takes effect in the first cycle after the reset (`tpf_apb_regs`).
- A reset pulse that one clock edge sampled now gives an internal reset of two cycles, so a slice sees `link_up` low before credit returns count again (`tpf_reset_sync`).
- A descriptor is loaded only into a context that holds no request, so a request waiting on its slice no longer holds back the next tile. The loader keeps the descriptor in a staging register with the first step of its walk added, so issue stays at one request per cycle at every `NUM_CTX` from 4 to 12 (`tpf_seq_load`, `tpf_seq_ctx`, commits 98b477f, 510966c and 400e085).
- The token bucket is full after reset with the `BURST` that arrives with `RUN`, and follows its rule while `RUN` is clear (`tpf_seq_throttle`).
- The status word no longer changes during a `clk` reset while the APB side may take it (`tpf_cfg_shadow`).

The bank's RTL did not change, and since commit 0ab1f13 a bank reads only its own files, so its layout stands. The sequencer and the top hold the mended units and have to be laid out again from synthesis. The thirteenth pass laid out the sequencer from commit d77b037, before the staged loader, and the fourteenth from commit 400e085 (runs/tpf_seq_route.rst, Thirteenth and Fourteenth passes). The first pass of every level through routing had called for two RTL changes in the top's own logic. Gate simulation of the top's synthesis netlist showed that the `clk` side captured a configuration request left high at power-up, and commit 970dfbf made it capture only a request seen low since its reset (runs/power_up_transfer.rst). The top's tree missed setup by up to 148 ps on `slN_fill_valid` into the fill skid gates' enables, and commit bbf1f92 opens those gates on the skid's own state (runs/tpf_top_route.rst, Fourth pass). The sequencer's clock gates missed their enable setup from `rst_n`, and we moved that port's budget instead (doc/budgets.rst, Sequencer).

The specification's utilisation (bank 54%, sequencer 56%) gives a bank of 118.04 x 107.46 um and a sequencer of 97.52 x 176.58 um. With the planned channels, spine, strips and core margin, and the 3.024 um column for the port buffers west of the sequencer that the second pass added, the die is 401.00 x 283.50 um, 113,685 um2 at 1.41:1 (doc/plan.rst, Outline at RTL freeze). We propose 113,685 um2 as the top's die-area goal.

## What is closed and what is open

Closed in this repository:

- RTL of every unit at full size, with the five mends of commits d77b037, 98b477f, 510966c and 400e085, a bench test for each mend that fails on the RTL before it (commit 41cb501), and a patch of the bench that checks the issue rate at `NUM_CTX` 4.
- A reference model and a self-checking bench of twelve runs, with coverage and mutants above their bars at every level in CI.
- Constraints for both modes at every level, sign-off configurations, and the flow from RTL to GDS: synthesis with the top's reset registers kept apart, floorplan, grid, placement with a tie cell for each tied output, a buffer beside each port, scan stitched by location and a local buffer tree under each net of many nearby loads, a `scan_en` tree at the top, clock tree with SRAM and partition clock pins, the branches behind clock gates aligned to the registers' median, early leaves delayed where a level asks, skew buffers ahead of a clock gate whose enable is late and ahead of a far port register that misses setup, a buffer of their own for registers far from their clock driver, global route with repair (at the top on placement estimates, followed by a second full route), detailed route with the supply straps cut back from the partitions' pins, an ECO of up to two rounds on the extracted database (SLVT swaps for slow clock drivers, skew buffers ahead of far input registers within the port registers' skew, a buffer beside the registers of a far clock leaf, slow data drivers stepped up, setup and hold repair with the sequencer's scan enable pins left out, and a route retried on DRT-1231; at the top a single round that removes clock buffers left without a load, takes setup by threshold voltage swaps alone and repairs hold, with shared scan links given buffers of their own and new nets estimated), fill with port net names checked, GDS and per-corner views.
- The staging bank is signed off: `signoff run signoff/tpf_bank.toml --record` ends `SIGNOFF PASS` with 27 checks (setup +6.2 ps, hold +10.5 ps, clock slew 53.8 ps at TT, power 31.2 mW, IR drop 0.20%), on the database built from synthesis by the flow of commit d7af407 (runs/tpf_bank_route.rst, Fourth pass). The thirteenth pass built it again from synthesis with the same figures, and its run at commit 44345e7 ends `SIGNOFF PASS` with 28 checks, the lock check passing as well.
- The sequencer's hold at its slice inputs, its port buffers and its clock slew now pass sign-off, with a 100 ps minimum budget on the far slices' inputs and skew buffers ahead of the throttle registers behind them (runs/tpf_seq_route.rst, Fourth pass).
- Every level has a routed database, GDS and a full sign-off run, all from one `make signoff` on a clean checkout of commit 7e1ba34. The top's detailed route ended with no violation in 46.8 minutes, and its routing, DRC and LVS checks pass.
- The top's tree no longer reaches the sequencer's clock pin through the tree builder's macro tree. Fed from the clock port, it lets the top's registers sit at 549.5 ps at SS instead of 823.9 ps, and the top's setup TNS at sign-off fell from -15.9 ns to -7.0 ns and its failing hold endpoints at FF from 435 to 52 (runs/tpf_top_route.rst, Sixth pass).
- The top clocks the north banks, whose fill comes from the skids at the south end of the spine, 80 ps after its registers (bank 1 90 ps in the eighth pass), and its placement repair puts a tree of local buffers under each net of more than 24 loads. Setup at sign-off went from -136.9 to -62.3 ps (TNS from -6.98 to -3.36 ns), hold at FF from -25.6 to -12.8 ps, and the slew misses from 249 to 180 pins. The layout check's clock skew passed in the eighth pass (runs/tpf_top_route.rst, Seventh and eighth passes).
- The top's placement replaces the repair buffers under each net of 128 or more loads within 120 um by a tree of BUFx6f groups under one BUFx12f, so that each fill pick grant reaches its 277 muxes through two buffers instead of up to seven. With repeaters every 90 um and far registers fed from the net above their old clock driver, sign-off setup went from -62.3 to -58.0 ps and its TNS from -3.36 to -0.43 ns, hold at FF from -12.8 to -6.1 ps, the slew misses from 180 pins to 11, and clock slew now passes (runs/tpf_top_route.rst, Ninth pass).
- The sequencer's ECO clocks slice 3's credit register one buffer later, within 40 ps of the mean arrival at its port registers, and its setup went from -44.7 to -20.7 ps with the port registers' skew still passing (runs/tpf_seq_route.rst, Fifth pass).
- The top's ECO round repairs hold alone on the routed database. It gives each scan input on a net with functional loads a buffer of its own first, estimates the nets it makes, swaps slow clock drivers to SLVT and removes clock buffers that drive nothing. Sign-off hold at FF went from -27.0 to +1.2 ps and at SS from -32.2 to +11.5 ps, the port registers' skew from 72.8 to 38.4 ps and clock slew at TT from 118.8 to 41.0 ps, and setup from -79.7 to -73.7 ps (runs/tpf_top_route.rst, Eleventh pass).
- Flat timing across both levels (`make flat-timing`) ran on the fifth, sixth and eighth passes' sign-off runs, on the clean build's and on the eleventh pass's.
- The project's own checks: scan shift through every chain, the four-state run, the floorplan and scan check, the layout check (SLVT share, clock insertion and skew, M7 mesh tracks, partition clock arrival) and flat timing across both levels, each seen to fail on its bad inputs. Scan shift passes on every level's final database of this pass, and the layout check on both partitions'. The top's layout check passes its SLVT share and M7 reservation.

Open:

- The staged loader adds 3,135 cells to the sequencer's synthesis (56,369 at commit 400e085 against 53,234 at d77b037). After the tree the worst paths of the sequencer at commit 400e085 are `cfg_progress_slot` into `u_rf2`'s read gate (-36.4 ps) and every context's `buffer_valid` through the idle prefix into the walk registers and prepare gates, -19.5 ps after detailed route.
- The sequencer and the top hold the mended units of commits d77b037, 98b477f, 510966c and 400e085, and neither is signed off from the mended RTL. The sequencer's run on its layout from commit 400e085 ends `SIGNOFF FAIL`: setup misses by 49.3 ps at SS, hold by 13.1 ps at FF and the port registers' skew by 14.7 ps, all worse than on the RTL before the mends. Its ECO round's 1,328 hold buffers and their route made the setup and hold misses, and the tree stage's skew buffers ahead of slice 2's miss register, which have no bound on the distance from the port registers' mean, made the skew miss. The top from the same RTL was placed and routed against the sequencer's clock tree views, so make would place it again now that the sequencer's routed views have replaced them, and it has no GDS or sign-off run. The other sequencer and top figures below come from the layouts of commit bbf1f92's RTL (runs/tpf_seq_route.rst and runs/tpf_top_route.rst, Fourteenth pass).
- The sequencer's run ends `SIGNOFF OPEN`. On the clean build setup misses by 23.4 ps at SS on 10 endpoints, the worst `sl2_crd_return` into slice 2's credit register and the next four paths that slice 3's credit register launches, and hold by 6.1 ps at FF, 3.3 ps at TT and 1.6 ps at SS on one scan link. The port registers sit about 40 ps before the budgets' reference, the mean arrival at all registers, and the ECO may delay an input register only to 40 ps after the port registers' mean, so the far slices' inputs need a larger share of the cycle at the top or a register stage at the pin, an RTL change after the freeze. Its ECO's second round stops with RSZ-0074 on a net that the first round made, so one round stands (runs/tpf_seq_route.rst, Sixth pass).
- The top's run ends `SIGNOFF OPEN` on the eleventh pass (runs/tpf_top_route.rst, Eleventh pass). Setup misses by 73.7 ps at SS on 26 endpoints, all fill paths into the banks, the worst into bank 1, and `sl2_req_addr[20]` misses its output budget by 6.3 ps. 13 pins break the slew limit, most at the inputs of repair's wire buffers on long nets, several of them on wires of 120 um or more that cross bank 0 where no buffer can stand. The top's ECO round repairs hold alone: with setup repair as well, two trials on the clean build routed clean but read -164.7 and -1,099.0 ps of setup on their own extraction, since the nets that repair sized or buffered were routed again far round the crowded skids. Hold, clock slew and the port registers' skew now pass. Power reads 167.2 mW, counting the sequencer's own 20.7 mW.
- The top's clean build ends 21.7 ps worse in setup and 22.0 ps worse in hold than the ninth pass's at detailed route, with the same fill paths worst, and its hold at sign-off now misses at SS as well as at FF, on scan links from the fill crossbar's `last` registers into the skids. The ninth pass's top had been placed against the views of an earlier sequencer run, so make does not rebuild it. Its run is kept in runs/tpf_top_route.rst for comparison, and the clean build's figures, with the eleventh pass's ECO round, are the recorded ones.
- The top's incremental global route stopped three times with GRT-0228, an edge usage gone below zero, so the top repairs on placement estimates at global route and then routes every net again. The cause inside the router is not known.
- Flat timing on the eleventh pass fails setup by 81.9 ps at SS on 42 endpoints, 8.2 ps worse than the top's own run, the worst at bank 1's inputs, and hold at FF by 12.5 ps on 161 endpoints, from the top's configuration registers into the sequencer's, which the top's run against the sequencer's views passes. In shift mode the `scan_en` bound misses by 1.57 ns at SS.
- In shift mode the top's `scan_en`, timed against `clk`, reaches the clock gates as a crossing whose 1 ns bound counts the `clk` reference register's latency, and misses by 532 ps in the clean build. No input budget meets both that bound and hold at the `cfg_shadow` gates, and a false path between the clocks through the port removes a bound that sign-off requires (the early sign-off in CI failed it).
- The top's layout check fails its partition clock arrival for the sequencer, clocked 26.8 ps before the top's mean while its own input slack is -14.4 ps. Its clock skew passes on the eleventh pass (farthest 44.6 ps, `seq_rst_n_reg`), where the clean build's `bank_rst_n[3]_reg` sat 75.8 ps after the mean.
- The sequencer ends at 62.8% utilisation, above its check's window (49.8% to 59.0%), since the tree, hold buffers and repair grow it by more than the 6% allowance that sized its core. The bank ends at 56.9%, inside its window.
- The first ECO round's session read the bank's third-pass result 14.5 ps better than a fresh session on the same database, for a reason not yet found. The fourth pass's sessions agreed. The detailed router once counted no violation for a net without a route guide that it left open, and only sign-off found it.
- The top's IR check stands in `signoff/pending`: the feed points are the crossings of the chip's M8 straps with our M7 supply wires, and the chip has not stated its M8 pitch. The reserved M7 track offset (x = 0.144 + 0.192k um) also awaits the chip's confirmation.
- `make signoff` from a clean checkout builds every level in 3 hours 17 minutes at eight threads: the bank in 38 minutes beside the sequencer's 136, then the top in 61, of which detailed route takes 47. The sign-off runs take 10, 27 and 45 minutes at four jobs and the project's checks 16, 4 hours 56 minutes in all. The sequencer's ECO round needed all three of its attempts, two of them stopped by DRT-1231, and make now allows five attempts, since the top's round also stops on two such pins before it routes. Every such stop up to the eleventh pass, in the sequencer and in the top's trials, fell on a scan flop's SE pin. The first command was stopped by a stray kill during the top's tree and a second command went on from there, so the command has not yet run through in one go. It ends with make's error while the top's run and flat timing fail. The top's hold round of the eleventh pass ran on a copy and was carried into the build folder, not yet built by `make signoff` from a clean checkout.
- On the twelfth pass's machine every stage ran about three times slower than before: the sequencer's detailed route took 140.8 minutes against 44.9, and its ECO's first two attempts stopped with DRT-1231, the second on a scan flop's SI pin. `make signoff` from a clean checkout did not reach the top within the pass, so the sequencer's and the top's figures above still come from the previous machine's build. The sequencer's route read -45.0 ps against -46.1 ps there, so it does not repeat exactly across machines.
- Threshold voltage swaps ahead of the top's hold repair, the one setup move that keeps every wire, were tried on copies and are not in the flow. On the bank's routed database they gained 95 ps in the session but the round ended at -8.8 ps against +9.8 ps for the flow's own round, after hold repair put two buffers on the worst path. On a trial top at global route they took the sequencer's far inputs from -86.2 to -42.0 ps. Taking back swaps that left a cell short of the hold margin changed nothing at the bank (-9.6 ps), where hold repair delays SRAM write data for shorter paths and the flow's own round gains by sizing. The swaps have not run on a routed top, where hold repair may likewise delay fill paths that carry the banks' minimum budget (runs/tpf_top_route.rst, Twelfth pass).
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
