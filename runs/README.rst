Runs
====

Each row is a run that decided something. Setup is at SS and hold at FF. Rows up to detailed
placement use ideal clocks, and rows from the clock tree on use propagated clocks. Overflow is
the global placer's final density overflow at placement, and the global router's overflow
after it. DRC counts the router's violations. Rows before detailed route use estimated wires,
later ones the flow's own extraction. The top is timed against the partitions' views, so its
figures are estimates of the flat timing.

The pictures ``*_final.png`` are drawn from each level's GDS by ``flow/gds_image.py``, the
partitions' with its default layers and the top's with ``--shown "M4 M5 M6"``. The
bank's and the sequencer's are from the eighteenth pass's GDS, the sequencer's of commit
c6c2c0d's RTL, and the top's from the clean build of ``make signoff`` (the tenth pass).

.. list-table::
   :header-rows: 1

   * - level
     - stage
     - WNS ps
     - TNS ps
     - hold ps
     - overflow
     - DRC
     - area
     - record
   * - tpf_bank
     - detailed placement
     - +91.6
     - 0.0
     - +5.2
     - 0.099
     - not routed
     - 12,443 um2 core, 54.7%
     - :doc:`tpf_bank_place`
   * - tpf_seq
     - synthesis
     -
     -
     -
     -
     -
     - 49,843 cells
     - :doc:`tpf_seq_synth`
   * - tpf_seq
     - global placement
     -
     -
     -
     - 0.0997
     - not routed
     - 14,627 um2 core
     - :doc:`tpf_seq_scan`
   * - tpf_seq
     - detailed placement
     - -300.6
     - -82,757
     - -10.2
     - 0.0997
     - not routed
     - 14,627 um2 core, 56.4%
     - :doc:`tpf_seq_place`
   * - tpf_bank, tpf_seq
     - CI checks, shift mode
     -
     -
     -
     -
     -
     -
     - :doc:`shift_unconstrained`
   * - tpf_seq
     - detailed placement, Kogge-Stone carry map
     - -339.9
     - -8,583
     - +4.6
     - 0.0997
     - not routed
     - 51,157 cells, 55.6%
     - :doc:`carry_map`
   * - tpf_seq
     - detailed placement, timing repair
     - -196.3
     - -4,020
     - +5.4
     - 0.0996
     - not routed
     - 16,782 um2 core, 55.1%
     - :doc:`place_repair`
   * - tpf_bank
     - detailed placement, timing repair
     - +91.6
     - 0.0
     - +5.5
     - 0.0989
     - not routed
     - 12,443 um2 core, 54.7%
     - :doc:`place_repair`
   * - tpf_seq
     - detailed placement, registered credit returns
     - +7.4
     - 0.0
     - +4.7
     - 0.0992
     - not routed
     - 17,190 um2 core, 55.1%
     - :doc:`place_repair`
   * - tpf_seq
     - detailed placement, commit a43b406
     - +9.9
     - 0.0
     - +5.1
     - 0.0991
     - not routed
     - 17,199 um2 core, 55.1%
     - :doc:`place_repair`
   * - tpf_seq
     - CI flow from a clean build, 444 s
     -
     -
     -
     -
     - not routed
     - 54,138 cells
     - :doc:`shift_unconstrained`
   * - tpf_top
     - global placement, scan stitching stopped
     -
     -
     -
     -
     - not routed
     - 397.98 x 283.50 um die, first views
     - :doc:`tpf_top_place`
   * - tpf_top
     - detailed placement, first
     - -233.8
     - -953
     - +15.4
     - 0.0988
     - not routed
     - 24,054 cells, 65.0%
     - :doc:`tpf_top_place`
   * - tpf_top
     - detailed placement, pin order and wire limit
     - -209.4
     - -806
     - +15.4
     - 0.0991
     - not routed
     - 24,210 cells, 65.1%
     - :doc:`tpf_top_place`
   * - tpf_top
     - detailed placement, latest partition views
     - -43.7
     - -70
     - +15.1
     - 0.1000
     - not routed
     - 24,264 cells, 65.3%
     - :doc:`tpf_top_place`
   * - tpf_bank
     - clock tree
     - +16.7
     - 0.0
     - +3.1
     - 
     - not routed
     - 8,013 cells, 0.4% SLVT
     - :doc:`tpf_bank_cts`
   * - tpf_bank
     - global route and repair
     - -92.9
     - 
     - -15.5
     - 0 (global route)
     - 
     - 
     - :doc:`tpf_bank_cts`
   * - tpf_top
     - four-state RTL simulation
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`four_state`
   * - tpf_bank, tpf_seq, tpf_top
     - scan shift simulation, placed netlist
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`scan_shift`
   * - tpf_top
     - detailed placement, sequencer on a43b406
     - -47.8
     - -84
     - +15.2
     - 0.0987
     - not routed
     - 24,290 cells, 65.3%
     - :doc:`tpf_top_place`
   * - tpf_seq
     - detailed placement, commit a08c17f
     - +8.5
     - 0.0
     - +5.0
     - 
     - not routed
     - 53,963 cells, 54.9%
     - :doc:`place_repair`
   * - tpf_top
     - detailed placement, commit a08c17f
     - -49.2
     - -122
     - +15.3
     - 
     - not routed
     - 24,317 cells, 65.2%
     - :doc:`tpf_top_place`
   * - all levels
     - first synthesis, choice of NUM_CTX
     - 
     - 
     - 
     - 
     - 
     - 96,020 cells at commit a08c17f
     - :doc:`num_ctx`
   * - tpf_bank
     - detailed route, commit a08c17f
     - -92.9
     - -12,524
     - -15.5
     - 0 (global route)
     - 0 (router)
     - 8,041 cells, 0.4% SLVT
     - :doc:`tpf_bank_cts`
   * - tpf_bank
     - clock tree, SRAM pins at the register median
     - +16.7
     - 0.0
     - +3.1
     - 
     - 
     - 8,364 cells, 0.3% SLVT
     - :doc:`tpf_bank_route`
   * - tpf_bank, tpf_seq
     - clock tree with clock gate clones (dropped)
     - -12.4 (bank)
     - -68.7 (bank)
     - +8.4 (bank)
     - 
     - 
     - 64 and 242 clones
     - :doc:`clock_gate_clones`
   * - tpf_bank
     - ECO on the routed database, then fill and GDS
     - -12.0
     - -13.6
     - +4.3
     - 0 (global route)
     - 0 (router)
     - 8,620 cells, 0.3% SLVT
     - :doc:`tpf_bank_route`
   * - tpf_seq
     - clock tree, rst_n budget 200 ps
     - -24.9
     - -72.8
     - -51.1
     - 
     - 
     - 63,023 cells, 0.4% SLVT
     - :doc:`tpf_seq_route`
   * - tpf_seq
     - global route and repair
     - -27.0
     - -114.0
     - -48.4
     - 0 (global route)
     - 
     - 65,370 cells, 0.4% SLVT
     - :doc:`tpf_seq_route`
   * - tpf_bank
     - full sign-off run, flow at commit e1198dc
     - -11.2
     - -11.2
     - +5.0
     - 
     - 0 (drc)
     - 8,643 cells, 56.5%, 31.0 mW, IR 0.19%
     - :doc:`tpf_bank_route`
   * - tpf_top
     - first global route, west ports buffered
     - -1,118.4
     - 
     - -115.3
     - 19,218 (global route)
     - 
     - 
     - :doc:`tpf_top_route`
   * - tpf_top
     - detailed placement, west ports wired straight
     - +3.5
     - 0.0
     - +5.0
     - 
     - 
     - 23,473 cells, 65.1%
     - :doc:`tpf_top_route`
   * - tpf_top
     - clock tree
     - -128.4
     - -39,602.5
     - -95.1
     - 
     - 
     - 32,748 cells, 1.1% SLVT
     - :doc:`tpf_top_route`
   * - tpf_seq
     - detailed route, extracted
     - -34.0
     - -88.1
     - -43.5
     - 0 (global route)
     - 0 (router)
     - 65,370 cells, 0.4% SLVT
     - :doc:`tpf_seq_route`
   * - tpf_top
     - second global route, stopped unconverged
     - 
     - 
     - 
     - not reported
     - 
     - 
     - :doc:`tpf_top_route`
   * - tpf_seq
     - full sign-off run, flow at commit 1838e8f
     - -32.7
     - -79.9
     - -42.4
     - 
     - 0 (drc)
     - 65,370 cells, 61.9%, 20.6 mW, IR 0.29%
     - :doc:`tpf_seq_route`
   * - tpf_top
     - detailed placement, fill pins spread, event nets buffered, final partition views
     - +16.8
     - 0.0
     - -3.2
     - 
     - 
     - 23,690 cells, 65.1%
     - :doc:`tpf_top_route`
   * - tpf_top
     - clock tree, gated branches aligned
     - -148.1
     - -12,954.8
     - -56.0
     - 
     - 
     - 31,353 cells, 0.8% SLVT
     - :doc:`tpf_top_route`
   * - tpf_top
     - global route and repair, hold on placement estimates
     - -71.2
     - -1,903.5
     - -60.3
     - 0 (global route)
     - 
     - 34,914 cells, 1.4% SLVT
     - :doc:`tpf_top_route`
   * - tpf_top
     - detailed route, M6 strap ends cut back, flow at commit ed06cbc
     - -52.5
     - -4,009.9
     - -52.2
     - 0 (global route)
     - 2 (router)
     - 34,914 cells, 1.4% SLVT
     - :doc:`tpf_top_route`
   * - tpf_top
     - full sign-off run, GDS at commit ed06cbc
     - -90.5
     - -17,160
     - -24.5
     - 
     - 0 (drc)
     - 34,914 cells
     - :doc:`tpf_top_route`
   * - tpf_top with all partitions
     - flat timing from the three sign-off runs
     - -117.4
     - -22,718.7
     - -27.4
     - 
     - 
     - 1,053 setup and 265 hold endpoints
     - :doc:`tpf_top_route`
   * - tpf_top
     - gate simulation of the synthesis netlist, power-up capture fixed
     - 
     - 
     - 
     - 
     - 
     - 12 of 12 tests from every start
     - :doc:`power_up_transfer`
   * - tpf_bank
     - second pass, full sign-off run, flow at commit ed8d764
     - -21.9
     - -70.3
     - met
     - 
     - 0 (drc)
     - 9,538 cells, 57.0%
     - :doc:`tpf_bank_route`
   * - tpf_seq
     - second pass, detailed route on fourteen threads
     - -49.0
     - -204.1
     - -33.4
     - 0 (global route)
     - 0 (router)
     - 66,069 cells
     - :doc:`tpf_seq_route`
   * - tpf_top
     - fourth pass, global route, port buffers, scan_en tree and leaf alignment
     - -201.6
     - -4,216.6
     - -16.5
     - 0 (global route)
     - not routed
     - 34,018 cells, 0.4% SLVT
     - :doc:`tpf_top_route`
   * - tpf_seq
     - second pass, full sign-off run, routed database without the ECO round
     - -57.1
     - -358.6
     - -30.9
     - 
     - 0 (drc)
     - 66,069 cells, 62.2%
     - :doc:`tpf_seq_route`
   * - tpf_bank
     - second pass, trial at global route, gate clocks delayed after setup repair (not taken)
     - -23.5
     - -35.6
     - -25.5
     - 0 (global route)
     - not routed
     - 8,480 cells
     - :doc:`tpf_bank_route`
   * - tpf_bank
     - second pass, trial at global route, fill inputs' minimum budget 30 ps (not taken)
     - -31.9
     - -194.0
     - -34.1
     - 0 (global route)
     - not routed
     - 8,757 cells
     - :doc:`tpf_bank_route`
   * - tpf_seq
     - second pass, full sign-off run again, port net renamed at finish
     - -57.1
     - -358.6
     - -30.9
     - 
     - 0 (drc)
     - 66,069 cells, SIGNOFF OPEN
     - :doc:`tpf_seq_route`
   * - tpf_top
     - fourth pass, detailed route on fourteen threads
     - -116.0
     - -4,025.1
     - -14.2
     - 
     - 1 (router)
     - 34,018 cells
     - :doc:`tpf_top_route`
   * - tpf_top
     - fourth pass, ECO round (not taken)
     - -960.9
     - -36,131.2
     - -18.8
     - 
     - 0 (router)
     - 34,264 cells
     - :doc:`tpf_top_route`
   * - tpf_top
     - fourth pass, full sign-off run, routed database without the ECO round
     - -107.4
     - -2,538
     - -15.0 at TT
     - 
     - 0 (drc), 1 (routing)
     - 34,018 cells
     - :doc:`tpf_top_route`
   * - tpf_top with all partitions
     - fourth pass, flat timing from the three sign-off runs
     - -144.7
     - -7,900.5
     - -17.5
     - 
     - 
     - 447 setup and 135 hold endpoints
     - :doc:`tpf_top_route`
   * - tpf_bank
     - third pass, fill inputs' minimum budget 30 ps, global route
     - -31.9
     - -194.0
     - -34.1
     - 0 (global route)
     - not routed
     - 8,757 cells
     - :doc:`tpf_bank_route`
   * - tpf_bank
     - third pass, fifth build, full sign-off run, ``SIGNOFF PASS``
     - +12.3
     - 0.0
     - +11.8
     - 
     - 0 (drc)
     - 9,322 cells, 56.9%
     - :doc:`tpf_bank_route`
   * - tpf_seq
     - third pass, global route, descriptor pins at the intake, 40 ps minimum budgets
     - -53.5
     - -109.8
     - -19.5
     - 0 (global route)
     - not routed
     - 66,305 cells
     - :doc:`tpf_seq_route`
   * - tpf_seq
     - third pass, full sign-off run after one ECO round
     - -16.1
     - -51.1
     - -20.3
     - 
     - 0 (drc)
     - 67,818 cells, 63.0%
     - :doc:`tpf_seq_route`
   * - tpf_seq
     - third pass, trial at global route, slice minimum 60 ps, leaves aligned to the median
     - -39.0
     - -100.5
     - -8.8
     - 0 (global route)
     - not routed
     - 66,616 cells
     - :doc:`tpf_seq_route`
   * - tpf_seq
     - third pass, next build, ports buffered, slice minimum 60 ps, leaves aligned to the median, global route
     - -58.5
     - -288.8
     - +3.8
     - 0 (global route)
     - not routed
     - 66,422 cells
     - :doc:`tpf_seq_route`
   * - tpf_bank
     - fourth pass, new machine, flow of commit d7af407, full sign-off run, ``SIGNOFF PASS``
     - +6.2
     - 0.0
     - +10.5
     - 
     - 0 (drc)
     - 9,416 cells, 56.9%
     - :doc:`tpf_bank_route`
   * - tpf_seq
     - fourth pass, far slice minimum 100 ps, port register skew, global route
     - -42.4
     - -147.6
     - -3.5
     - 0 (global route)
     - not routed
     - 66,051 cells
     - :doc:`tpf_seq_route`
   * - tpf_seq
     - fourth pass, full sign-off run after one ECO round
     - -44.7
     - -90.4
     - -7.6
     - 
     - 0 (drc)
     - 67,439 cells, 62.9%
     - :doc:`tpf_seq_route`
   * - tpf_top
     - fifth pass, global route repaired on placement estimates, second full route
     - -135.6
     - -18,985.2
     - -18.5
     - 0 (global route)
     - not routed
     - 34,708 cells
     - :doc:`tpf_top_route`
   * - tpf_top
     - fifth pass, full sign-off run, routed database without the ECO round
     - -101.9
     - -15,920
     - -26.4
     - 
     - 0 (drc), 0 (routing)
     - 34,708 cells
     - :doc:`tpf_top_route`
   * - tpf_top with all partitions
     - fifth pass, flat timing from the three sign-off runs
     - -159.0
     - -109,909.8
     - -38.8
     - 
     - 
     - 2,644 setup and 782 hold endpoints
     - :doc:`tpf_top_route`
   * - tpf_top
     - sixth pass, sequencer's clock fed from the port, global route
     - -81.1
     - -936.9
     - -18.6
     - 0 (global route)
     - not routed
     - 30,442 cells
     - :doc:`tpf_top_route`
   * - tpf_top
     - sixth pass, full sign-off run, routed database without the ECO round
     - -136.9
     - -6,982
     - -25.6
     - 
     - 0 (drc), 0 (routing)
     - 30,442 cells
     - :doc:`tpf_top_route`
   * - tpf_top with all partitions
     - sixth pass, flat timing from the three sign-off runs
     - -161.4
     - -59,371.5
     - -39.0 at SS
     - 
     - 
     - 1,307 setup and 252 hold endpoints
     - :doc:`tpf_top_route`
   * - tpf_top
     - eighth pass, north banks clocked later, fanout limit of 24, detailed route
     - -62.3
     - -3,421.7
     - -5.6
     - 
     - 0 (detailed route)
     - 30,980 cells
     - :doc:`tpf_top_route`
   * - tpf_top
     - eighth pass, full sign-off run, routed database with no ECO round
     - -62.3
     - -3,364
     - -12.8
     - 
     - 0 (drc), 0 (routing)
     - 30,980 cells
     - :doc:`tpf_top_route`
   * - tpf_top with all partitions
     - eighth pass, flat timing from the three sign-off runs
     - -106.3
     - -52,918.6
     - -10.3 at SS
     - 
     - 
     - 1,687 setup and 10 hold endpoints at SS
     - :doc:`tpf_top_route`
   * - tpf_seq
     - fifth pass, ECO with far input registers clocked up to 72 ps later, no skew bound
     - -38.6
     - -346.0
     - -5.5
     - 
     - 0 (detailed route)
     - 67,476 cells
     - :doc:`tpf_seq_route`
   * - tpf_seq
     - fifth pass, ECO within 40 ps of the port registers' mean, full sign-off run
     - -20.7
     - -80.5
     - -5.6
     - 
     - 0 (drc)
     - 67,460 cells
     - :doc:`tpf_seq_route`
   * - tpf_top
     - ninth pass, local fanout trees, 90 um repeaters, far registers, detailed route
     - -58.0
     - -512.9
     - -5.0
     - 
     - 0 (detailed route)
     - 34,213 cells
     - :doc:`tpf_top_route`
   * - tpf_top
     - ninth pass, full sign-off run, routed database with no ECO round
     - -58.0
     - -425.6
     - -6.1
     - 
     - 0 (drc), 0 (routing)
     - 34,213 cells
     - :doc:`tpf_top_route`
   * - tpf_seq
     - sixth pass, clean build, ECO round 1 after three attempts
     - -25.7
     - -136.6
     - -6.1
     - 
     - 0 (detailed route)
     - 67,397 cells
     - :doc:`tpf_seq_route`
   * - tpf_seq
     - sixth pass, clean build, full sign-off run
     - -23.4
     - -128.6
     - -6.1
     - 
     - 0 (drc), 0 (routing)
     - 67,397 cells
     - :doc:`tpf_seq_route`
   * - tpf_top
     - tenth pass, clean build, detailed route
     - -79.7
     - -853.6
     - -27.0
     - 
     - 0 (detailed route)
     - 33,829 cells
     - :doc:`tpf_top_route`
   * - tpf_top
     - tenth pass, clean build, full sign-off run, no ECO round
     - -79.7
     - -841.7
     - -27.0
     - 
     - 0 (drc), 0 (routing)
     - 33,829 cells
     - :doc:`tpf_top_route`
   * - tpf_top
     - eleventh pass, ECO trial with setup repair, not taken
     - -164.7
     - -2,602.0
     - -1.4
     - 
     - 0 (detailed route)
     - 34,736 cells
     - :doc:`tpf_top_route`
   * - tpf_top
     - eleventh pass, ECO trial with setup repair, estimated nets and scan link buffers, not taken
     - -1,099.0
     - -192,302.3
     - -175.6
     - 
     - 0 (detailed route)
     - 34,184 cells
     - :doc:`tpf_top_route`
   * - tpf_top
     - eleventh pass, hold round alone with scan link buffers, taken
     - -73.7
     - -798.3
     - +5.1
     - 
     - 0 (detailed route)
     - 34,158 cells
     - :doc:`tpf_top_route`
   * - tpf_top
     - eleventh pass, full sign-off run after the hold round
     - -73.7
     - -797.2
     - +1.2
     - 
     - 0 (drc), 0 (routing)
     - 34,158 cells
     - :doc:`tpf_top_route`
   * - tpf_seq
     - fourteenth pass, commit 400e085, detailed route
     - -19.5
     - -542.6
     - +2.1
     - 
     - 0 (detailed route)
     - 68,502 cells
     - :doc:`tpf_seq_route`
   * - tpf_seq
     - fourteenth pass, ECO round 1, 1,328 hold buffers
     - -27.2
     - -278.1
     - -13.1
     - 
     - 0 (detailed route)
     - 69,866 cells
     - :doc:`tpf_seq_route`
   * - tpf_seq
     - fourteenth pass, full sign-off run
     - -49.3
     - -837.1
     - -13.1
     - 
     - 0 (drc), 0 (routing)
     - 69,866 cells
     - :doc:`tpf_seq_route`
   * - tpf_seq
     - fifteenth pass, fourteenth pass's routed database with the SDC read after the wires
     - -32.4
     - 
     - +2.1
     - 
     - 0 (detailed route)
     - 68,502 cells
     - :doc:`tpf_seq_route`
   * - tpf_seq
     - fifteenth pass, ECO round 1 of commit b6ce626, changed nets unestimated, not taken
     - -83.2
     - -3,066.0
     - -12.3
     - 
     - 0 (detailed route)
     - 68,637 cells
     - :doc:`tpf_seq_route`
   * - tpf_seq
     - fifteenth pass, ECO round 1 of commit e6db11a, changed nets estimated
     - -25.3
     - -94.4
     - +5.7
     - 
     - 0 (detailed route)
     - 68,688 cells
     - :doc:`tpf_seq_route`
   * - tpf_seq
     - fifteenth pass, full sign-off run
     - -27.5
     - -105.4
     - +5.7
     - 
     - 0 (drc), 0 (routing)
     - 68,688 cells
     - :doc:`tpf_seq_route`
   * - tpf_seq
     - fifteenth pass, commit c6c2c0d, detailed placement
     - +8.6
     - 0.0
     - +5.3
     - 
     - not routed
     - 61,395 cells, 55.1%
     - :doc:`tpf_seq_route`
   * - tpf_seq
     - fifteenth pass, commit c6c2c0d, clock tree
     - -29.8
     - -90.9
     - -17.2
     - 
     - not routed
     - 72,182 cells
     - :doc:`tpf_seq_route`
   * - tpf_seq
     - fifteenth pass, commit c6c2c0d, global route
     - -29.6
     - -128.6
     - -2.2
     - 
     - 0 (global route)
     - 72,615 cells
     - :doc:`tpf_seq_route`
   * - tpf_seq
     - sixteenth pass, commit 16acd5c, clock tree
     - -17.7
     - -31.5
     - +4.9
     - 
     - 
     - 70,463 cells
     - :doc:`tpf_seq_route`
   * - tpf_seq
     - sixteenth pass, commit 16acd5c, global route
     - -18.8
     - -45.7
     - -1.3
     - 0
     - 
     - 70,778 cells
     - :doc:`tpf_seq_route`
   * - tpf_seq
     - sixteenth pass, commit 16acd5c, detailed route
     - -21.6
     - -70.9
     - 0.0
     - 
     - 0
     - 70,778 cells
     - :doc:`tpf_seq_route`
   * - tpf_seq
     - seventeenth pass, commit b0e73cb, ECO first round
     - -24.7
     - -171.5
     - +6.3
     - 
     - 0
     - 70,982 cells
     - :doc:`tpf_seq_route`
   * - tpf_seq
     - seventeenth pass, final, sign-off at commit 310d355
     - -24.7
     - -171.4
     - +6.3
     - 
     - 0
     - 70,982 cells
     - :doc:`tpf_seq_route`
   * - tpf_top
     - sixteenth pass trial, sequencer's global-route views, clock tree
     - -87.2
     - -508.7
     - +3.4
     - 
     - 
     - 34,920 cells
     - :doc:`tpf_top_route`
   * - tpf_top
     - sixteenth pass trial, sequencer's global-route views, global route
     - -104.4
     - -956.2
     - -22.5
     - 0
     - 
     - 34,938 cells
     - :doc:`tpf_top_route`
   * - tpf_top
     - seventeenth pass trial, commit 310d355, sequencer's global-route views, clock tree
     - -31.6
     - -545.5
     - -18.8
     - 
     - 
     - 33,475 cells
     - :doc:`tpf_top_route`
   * - tpf_top
     - seventeenth pass trial, commit 310d355, sequencer's global-route views, global route
     - -50.7
     - -1,027.7
     - -75.6
     - 0
     - 
     - 33,589 cells
     - :doc:`tpf_top_route`
   * - tpf_bank
     - eighteenth pass, commit a7d223b, detailed route
     - -35.6
     - -763.9
     - -1.9
     - 
     - 0
     - 8,790 cells
     - :doc:`tpf_bank_route`
   * - tpf_bank
     - eighteenth pass, commit 9dba27e, ECO second round
     - +8.9
     - 0.0
     - +12.0
     - 
     - 0
     - 9,012 cells
     - :doc:`tpf_bank_route`
   * - tpf_bank
     - eighteenth pass, final, sign-off on commit 9dba27e
     - +8.9
     - 0.0
     - +12.0
     - 
     - 0
     - 9,012 cells
     - :doc:`tpf_bank_route`
   * - tpf_seq
     - eighteenth pass, commit a7d223b, detailed route
     - -21.6
     - -70.9
     - 0.0
     - 
     - 0
     - 70,778 cells
     - :doc:`tpf_seq_route`
   * - tpf_seq
     - eighteenth pass, commit a7d223b, ECO first round
     - -21.3
     - -32.7
     - +6.3
     - 
     - 0
     - 70,972 cells
     - :doc:`tpf_seq_route`
   * - tpf_seq
     - eighteenth pass, final, sign-off on commit 038c5e6
     - -20.8
     - -31.1
     - +6.3
     - 
     - 0
     - 70,972 cells
     - :doc:`tpf_seq_route`
   * - tpf_top
     - eighteenth pass, commit d0bf435, clock tree
     - -15.5
     - -58.0
     - +2.7
     - 
     - 
     - 31,169 cells
     - :doc:`tpf_top_route`
   * - tpf_top
     - eighteenth pass, commit d0bf435, global route
     - -79.9
     - -1,906.0
     - -14.3
     - 0
     - 
     - 32,948 cells
     - :doc:`tpf_top_route`
   * - tpf_top
     - eighteenth pass, commit d0bf435, detailed route
     - -67.9
     - -901.7
     - -25.2
     - 
     - 1
     - 32,948 cells
     - :doc:`tpf_top_route`
   * - tpf_bank
     - nineteenth pass, rebuilt, final, sign-off ``SIGNOFF PASS``
     - +8.9
     - 0.0
     - +12.0
     - 
     - 0
     - 9,012 cells
     - :doc:`tpf_bank_route`
   * - tpf_seq
     - nineteenth pass, rebuilt, detailed route
     - -21.6
     - -70.9
     - 0.0
     - 
     - 0
     - 70,778 cells
     - :doc:`tpf_seq_route`
   * - tpf_top
     - nineteenth pass, commit a7030b5, clock tree
     - -48.4
     - -3,983.4
     - +7.6
     - 
     - 
     - 35,159 cells
     - :doc:`tpf_top_route`
   * - tpf_top
     - nineteenth pass, commit a7030b5, global route
     - -83.0
     - -1,947.3
     - -8.1
     - 0
     - 
     - 35,046 cells
     - :doc:`tpf_top_route`
   * - tpf_top
     - nineteenth pass, commit a7030b5, detailed route
     - -57.1
     - -1,860.9
     - -7.7
     - 
     - 0
     - 35,046 cells
     - :doc:`tpf_top_route`
   * - tpf_top
     - nineteenth pass, commit a7030b5, ECO and final
     - -18.8
     - -82.7
     - +5.6
     - 
     - 0
     - 35,901 cells
     - :doc:`tpf_top_route`
   * - tpf_top
     - nineteenth pass, sign-off timing checks alone, port registers' skew 34.2 ps
     - -10.3
     - 
     - 
     - 
     - 
     - 
     - :doc:`tpf_top_route`
   * - tpf_seq
     - twentieth pass, ECO and final, second round stopped
     - -21.6
     - -33.3
     - +6.3
     - 
     - 0
     - 70,972 cells
     - :doc:`tpf_seq_route`
   * - tpf_seq
     - twentieth pass, sign-off, setup open
     - -20.8
     - -31.1
     - +6.3
     - 
     - 
     - 
     - :doc:`tpf_seq_route`
   * - tpf_top
     - twentieth pass, commit 3ceeac6, global route, wire buffers removed after the tree
     - -53.3
     - -405.8
     - -3.6
     - 0
     - 
     - 33,923 cells
     - :doc:`tpf_top_route`
   * - tpf_top
     - twentieth pass, commit 3fd1216, clock tree
     - +6.2
     - 0.0
     - +7.4
     - 
     - 
     - 34,029 cells
     - :doc:`tpf_top_route`
   * - tpf_top
     - twentieth pass, commit 3fd1216, global route
     - -30.5
     - -497.1
     - -2.2
     - 0
     - 
     - 34,034 cells
     - :doc:`tpf_top_route`
   * - tpf_top
     - twentieth pass, commit 3fd1216, detailed route
     - -68.2
     - -1,550.9
     - -11.5
     - 
     - 2
     - 34,034 cells
     - :doc:`tpf_top_route`
   * - tpf_top
     - twentieth pass, commit 3fd1216, ECO stopped with route violations
     - 
     - 
     - 
     - 
     - 21
     - 
     - :doc:`tpf_top_route`
