Design review
=============

The plan of the tile was reviewed by working concrete cases through it and recomputing its budgets. Each finding below has the case that fails without its fix. Findings DR-1 to DR-10 come from the first review of the plan. Findings F-1 to F-4 come from a second review of the plan with those fixes in place, and their fixes changed the architecture. Findings F-5 to F-9 were found by our own runs and checks while building the design.

Every finding names the bench run or the flow run that covers it. Bench runs are selected with ``+test=NAME``. The status column says where each one stands, from the bench and checks at the commit named in the README.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 6 7 34 29 16 8

   * - id
     - severity
     - failing case
     - fix, or reason for none
     - covered by
     - status
   * - DR-1
     - high
     - Both ports read bank 0 on back-to-back cycles. Port 1 loses in cycle 0 with its ready still high, so it accepts a second read behind the held one. In cycle 2 that read and port 0's held read both want bank 0, and one of them is sampled 7 cycles after acceptance.
     - ``muN_rd_ready`` is low in the cycle in which its port loses and while its hold is full. A held request beats every new one, and each port sends at most one read per cycle, hold first. The worst case is 6 cycles.
     - test=collision, and the per-bank latency figures of the bench
     - passes: 571 collisions, latency 6 at most to every bank
   * - DR-2
     - high
     - The internal reset lags ``rst_n`` by a few cycles. Credit pulses sent in that time are lost for good, fills of requests issued after ``rst_n`` falls come back tagged with the slot of a later descriptor, and the matrix unit is never told that its descriptors were dropped.
     - Registered ``slN_link_up`` and ``mu_link_up``, low from the internal reset to the cycle after it ends. A slice drops its held requests and unaccepted fills when ``link_up`` falls and returns credits only after it rises. Credit pulses during reset are not counted.
     - test=clk_reset, with a slice model that obeys ``link_up`` and an access in the first cycle after reset ends
     - passes
   * - DR-3
     - high
     - With a toggle handshake whose sides reset apart, an APB reset after one write flips the request, so the ``clk`` side loads a default set in mid-traffic. A ``clk`` reset after two writes leaves defaults in the shadows while APB reads back the programmed masks, so requests go to the wrong slices.
     - A four-phase level handshake from a transfer register that no reset clears, captured on a rising synchronised request. After either reset the APB side sends its whole set again, and after a ``clk`` reset ``dsc_ready`` stays low until the set has arrived.
     - test=apb_reset, with ``apb_presetn`` in the middle of a transfer, and ``rst_n`` after one and after two writes, checking the slice of known addresses
     - passes
   * - DR-4
     - medium
     - A credit counter behind a clock gate that opens on return or issue sees no edge during reset. It keeps its power-up or post-shift value (all ones in a gate-level run) and the tile over-issues.
     - ``tpf_clock_gate`` ORs its domain's synchronous reset into the enable.
     - gate-level runs from all ones (signoff gatesim), and a four-state Icarus run in which no control output is unknown after reset
     - four-state run passes after F-5; gate simulation of the top's synthesis netlist passes from every start once a request high at power-up is no longer captured (run record Configuration captured at power-up)
   * - DR-5
     - medium
     - Each fill beat took a whole bank cycle. With reads on both ports every bank is busy in every cycle, fills back up, and issue falls below one line per cycle. A port that reads one bank without a break also blocks every slice whose head beat targets that bank.
     - The bank writes both beats of one line in the same SRAM cycle when both are queued, so a line costs one SRAM cycle. The unbounded block is closed by F-3.
     - test=workload for issue and read rate together, test=starve for one bank read without a break
     - passes: issue 100%, read 167%; starve run passes
   * - DR-6
     - medium
     - Completion compared the written quarters with the expected count kept in SRAM 2, which has one read port. Fill events for four slots in one cycle need four reads.
     - A down-counter per slot in flops, loaded with rows x quarters at intake. A slot completes at zero with no SRAM read.
     - test=events, with writes for four slots in one cycle and completions checked against the model
     - passes
   * - DR-7
     - high
     - With the fill crossbar in the middle of the spine, the cut below it carries 4 x 281 slice beats north, 2 x 512 south-bank lines north, 2 x 281 crossbar outputs south and the read requests. That is about 2,730 wires against about 2,950 tracks in 50 um, 123% after the global-route adjustment.
     - The skid buffers and the fill crossbar sit at the south end of the spine, so the centre cut carries about 1,600 wires. The spine width is derived from that count.
     - overflow report and congestion map of the top-level global route, kept in the runs record
     - closed at global route: no overflow in the top's third and fourth passes, after the fill pins were spread and the event nets buffered; the top is not yet routed in the second pass
   * - DR-8
     - medium
     - The reserved M7 tracks are 0.192 um apart and a wide wire needs 0.072 um of space, so the planned wide M7 straps cannot be drawn.
     - The top's M7 supply is minimum-width wires on a stated share of free tracks, taken from the routing budget. The IR split is checked with that grid and the chip's M8 crossings as sources.
     - top power-grid script and the IR run of the top
     - open: M7 supply wires on free tracks only, none on a reserved track; IR waits for the chip's M8 pitch (5.5% fed over the M6 pins alone)
   * - DR-9
     - medium
     - Each 64x64 register file has two clock pins at 1.345 pJ per edge, about 5.5 mW at 1 GHz from its model alone, against the 1.5 mW assumed for IR.
     - ``rclk`` and ``wclk`` are gated by their port enables. IR is judged on the model's power plus the specified assumption.
     - power and IR run of the sequencer
     - closed: 20.6 mW and 0.29% drop in the sequencer's sign-off run
   * - DR-10
     - medium
     - The top's ``clk`` flops (about 3,300) in three chains give about 1,100 flops a chain against about 410 in a bank chain.
     - Three chains in each bank, four in the sequencer, seven top ``clk`` chains and one ``apb_pclk`` chain, 24 in all and about 550 flops each.
     - scan shift simulation through every chain, reporting each chain's length
     - passes on all 24 top chains; see F-7
   * - F-1
     - high
     - A one-row tile of one aligned 64-byte row. Both beats of its line are written in one SRAM cycle, which is 4 quarters, but ``evt_count`` on two bits carried only 0 to 2. The slot's counter never reaches zero and the tile never completes.
     - ``evt_count`` is three bits and carries 0 to 4 quarters at the bank and at the sequencer. The completion logic subtracts up to 16 quarters per cycle (four banks of 4).
     - test=events
     - passes
   * - F-2
     - high
     - Software changes HASH0 under traffic. Each 42-bit mask takes two 32-bit writes and every write transfers the whole set, so between the two writes requests go out with a half-changed mask. An APB reset in mid-traffic sends the default masks the same way. A context's precomputed slice can also keep the old mask for its next request.
     - ``CTRL.RUN`` (reset 0) holds intake and issue while its shadow copy is 0. Every context recomputes its slice after every shadow update before it issues again. Software clears ``RUN`` before it changes the masks.
     - test=apb_reset
     - passes
   * - F-3
     - high
     - Both ports read bank 0 in every cycle. Reads always win the SRAMs, so bank 0 never writes, its queue stays full and the skid buffers of every slice whose head beat targets bank 0 stop. Once all four slices have such a head beat, no fill reaches any bank and no tile completes.
     - Each bank drives ``fill_urgent`` from a register, high while its oldest queued beat has waited 16 or more cycles without a write cycle. While any bank's ``fill_urgent`` is high the top holds both ``muN_rd_ready`` low. Reads already accepted keep their latency.
     - test=starve
     - passes
   * - F-4
     - medium
     - Intake wrote the initial progress record and every issue wrote an update, both through SRAM 2's single write port. Aligned 16-row tiles need 17 writes for 16 requests (94% issue), and one-row tiles need two writes for each request (50% issue).
     - Intake does not write SRAM 2. A flop per slot, set at intake, makes the slot's first progress update start from a zero record, so the write port serves the issue pipeline alone.
     - test=workload, one-row tile phase
     - passes: 2,373 of 2,373 cycles issue with one-row tiles
   * - F-5
     - medium
     - From an unknown start, ``mu_cpl_id`` and ``mu_cpl_err`` stay unknown from reset until the first completion, because their registers load only with a completion.
     - Both registers are reset. Every control output of the top is then known at every edge after reset.
     - four-state run (run record "Four-state reset simulation")
     - passes: 24 outputs known at 672 samples
   * - F-6
     - medium
     - A context that takes its next descriptor restarts its probe walk, so candidates of the old descriptor are neither sent nor counted. Lines repeated by small strides are offered or counted again, and a falling ``RUN`` empties the probe queue uncounted. ``PROBES`` and ``PROBES_SKIPPED`` then do not add up to the candidates (55 short of 4,068 in one run).
     - Each context counts its unprobed candidates and flushes the remainder into ``PROBES_SKIPPED`` when it loads. Repeats are flagged as the walk steps and never counted. Cleared queue entries count as dropped.
     - test=backpressure, with the exact sum
     - passes: 2,921 sent and 1,147 dropped for 4,068 candidates
   * - F-7
     - low
     - The sequencer holds 11,241 flops against the plan's estimate of about 2,200, and the top's 24 scan ports give it four chains, so each sequencer chain is 2,811 flops long against about 550 elsewhere. Shift time is set by the sequencer.
     - None in this round. More sequencer chains need more top scan ports or compression, which changes the scan interface with the chip.
     - scan shift run (chain lengths)
     - open
   * - F-8
     - medium
     - The status word held in the ``clk`` domain drove ``apb_prdata`` through the read mux. That crossing path must meet both the 1 ns bound on crossings and the 4 ns APB output budget, which leaves it no time.
     - The APB side takes the word into its own register when the acknowledge is seen, one ``apb_pclk`` cycle before the read completes.
     - early sign-off of the top (constrained and exceptions) and placed timing of the top
     - passes
   * - F-9
     - medium
     - Nothing read the progress record in SRAM 2, so synthesis removed the register file, and the record was invisible at every port.
     - The issuing context writes the whole record, and ``PROGRESS_SLOT`` selects a slot whose record ``PROGRESS`` returns over APB.
     - test=backpressure, progress records of long tiles
     - passes

What the first full pass showed
-------------------------------

Both partitions went to GDS and through a full sign-off run. The top reached global route (run records Staging bank, routed to GDS, Sequencer, clock tree and routing, and Top level, clock tree and routing).

- DR-7. The top's first global route overflowed in 19,218 places, and none of them lay in the spine. 13,719 of the congestion markers lay over the sequencer, on the nets of ``dsc_data``, ``prb_addr`` and their port buffers. The placer had put those buffers east of the sequencer, so each wire crossed it twice where the top has no horizontal layer. Ports within 20 um of their only partition pin now keep no buffer.
  The second global route, with those ports wired straight, did not converge in 85 minutes at the south end of the spine, where all 1,124 fill pins stood within the spine's 50 um with the skid buffers above them. The fill pins now span the spine and the inner halves of the south banks, as the read pins do on the north edge. The congestion report also showed 33 of the banks' event nets run straight over the north-west bank, since the sequencer's event pins face the west channel and the banks' face the spine, so the channel lay outside each net's bounding box. Each event net now has a buffer where the west channel meets the bank channel. The next global route ended with no overflow, M3 the fullest layer at 26% (run record Top level, clock tree and routing).
- DR-8. The top's grid check and its IR run stay open. The grid has 1,025 M7 supply wires on free tracks with VDD on the first track of every twelve and VSS on the seventh, and the layout check finds no wire on a reserved track. The feed points need the chip's M8 pitch, which has not been stated.
  The core grid also ended its M6 straps, and the supply pins drawn over them, 0.1 um from each partition's edge, in line with the banks' M6 pins there. The top's detailed route kept about 450 markers against those ends. The route stage now cuts them back 1 um, and the grid stays connected (run record Top level, clock tree and routing, Detailed route). The grid script itself should leave that gap in the next pass. Fed over its M6 supply pins alone, the top's sign-off run reads a static drop of 5.5%.
- DR-9. The sequencer's sign-off run reads 20.6 mW on the bench's workload, 9.0 mW of it in the three register files with the specified 1.5 mW each added, and a static drop of 0.29% against its 1% share. The bank's run reads 31.0 mW, 27.6 mW of it in the SRAMs, and 0.19%.

What the second pass showed
---------------------------

Both partitions were built again, routed and signed off, and the top went through global route three more times and was then routed and signed off against the partitions' final views (run records of each level, Second pass and Fourth pass).

- DR-3. Gate simulation of the top's synthesis netlist failed from one random start. A request left high at power-up, before the APB reset had cleared it, was captured when the ``clk`` reset ended, from a transfer register that held no set. The ``clk`` side now acknowledges such a request without capturing it, and the APB side sends its set again (run record Configuration captured at power-up).
- DR-7. The ports wired straight to the sequencer's pins failed the sign-off's port buffer check and could take no hold buffer. Every port now has a buffer, the sequencer's west ports in a column between it and the die edge, and the top's global route still ends with no overflow.
- The tree builder treats each clock gate as a macro, so the sequencer's root splits into a half for the 225 gates and one for the 2,159 ungated registers, with no buffer in common. Port budgets count from one register, and a port register on the other half loses the whole derate of both halves. This sets the sequencer's worst setup and hold misses and, through its views, the top's worst paths.
- DR-10. Scan shift passes on every chain of every level's final database, the top's 24 chains of 21,775 flops included.
- DR-7. Detailed route of the top left one marker in the south of the spine among the fill skid registers, where the first pass also left one, and the ECO round's reroutes there detoured through the full region. The south of the spine needs more room before the top's repair can work there. In the eleventh pass two rounds with setup repair again took the nets that they changed far round the skids, and the top's round now repairs hold alone (top run record, Eleventh pass).
- DR-8. The top's IR drop reads 5.5% fed over its M6 supply pins alone, as in the first pass, and waits for the chip's feed points.

Cases with no fault
-------------------

These cases were worked through in the first review and no fault was found:

- descriptor expansion and rotation for a 48-byte row at quarter 3, 64-byte rows at quarters 1 and 2, and a 16-byte row at quarter 3
- the wrap of staging lines past line 1023
- the 22-bit tag
- a credit returned in the cycle of an issue
- reads after completion
- one clock domain in each scan chain

Bench runs
----------

The bench has these runs. Runs that cover no finding above check the rest of the interface note.

.. list-table::
   :header-rows: 1

   * - run
     - findings
   * - test=workload
     - DR-5, F-4
   * - test=geometry
     -
   * - test=illegal
     -
   * - test=backpressure
     - F-6, F-9
   * - test=throttle
     -
   * - test=collision
     - DR-1
   * - test=starve
     - DR-5, F-3
   * - test=events
     - DR-6, F-1
   * - test=clk_reset
     - DR-2
   * - test=apb_reset
     - DR-3, F-2
   * - test=random, seeds 1 and 2
     -
