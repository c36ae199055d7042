Plan of the tile
================

The tile prefetch sequencer and staging buffer sits between the near-cache matrix unit of a server CPU, four LLC slices and the snoop filter. The chip has 16 tiles, one for each matrix unit. The matrix front end sends tile descriptors, each naming a tile of strided rows in memory. The tile turns every row into one or two 64-byte line requests to the slices, takes the 32-byte fill beats that come back, and writes only the 16-byte quarters that belong to the row, so every row lands packed in one 64-byte staging line. The matrix unit reads the packed lines over two 512-bit ports.

This is the extract-and-pack step of Relational Fabric, Section IV-A. There the Requestor turns the table geometry into descriptors, and the column-extracting module of the Fetch Unit keeps the useful part of each bus line and packs it into the reorganization buffer. In our tile a row of the descriptor plays the part of the column group, the sequencer is the Requestor and the staging banks are the reorganization buffer.

The tile is built in ASAP7 for 1.0 GHz at the slow corner. It holds about 108,000 cells and 19 SRAMs in three levels.

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - memories
     - planned cells
     - synthesised cells
   * - top
     - ``tpf_top``
     - 1
     - none of its own
     - 14,000
     - 19,742
   * - sequencer partition
     - ``tpf_seq``
     - ``u_seq``
     - 3 x ``fakeregfile_64x64``
     - 22,000 at 8 contexts
     - 54,207 at 12 contexts
   * - staging-bank partition
     - ``tpf_bank``
     - ``u_bank0`` to ``u_bank3``
     - 4 x ``fakeram_256x128`` each
     - 18,000 each
     - 5,739 each

The sequencer and the four banks are hardened partitions. The top holds the crossbars, the read ports, the APB registers and the reset logic. The number of active descriptor contexts is the parameter ``NUM_CTX`` of ``tpf_seq``. It may be set from 4 to 12. The first synthesis gave the sequencer 26,538 cells at 4 contexts and 34,992 at 8, against 5,141 for a bank and 18,273 for the top's own logic, so we set it to 12, the value that brings the tile nearest to 108,000 cells. Issue must stay at one line per cycle with two or more contexts active, whatever ``NUM_CTX`` is chosen.

The synthesised cell counts above come from the flow's synthesis of the committed RTL, with scan-ready flops and the sequencer's parallel-prefix adders. The tile holds 96,905 synthesised cells and 104,989 after placement, scan and repair. The bank is a third of its estimate, because its data path is the fill queue, the rotation and the read register, with little control. The sequencer is two and a half times its estimate, because each of its 12 contexts carries its own request and probe walks with prepared next addresses (about 370 flops each), and its per-slot completion counters, arrival queue and 16 status counters add about 3,000 flops more. We did not pad the bank or cut the sequencer to reach the estimates.

The ports, registers and every outcome where requests meet are specified in the interface note (Interface of the tile). This plan does not repeat its tables.

Data flow
---------

Descriptor geometry
~~~~~~~~~~~~~~~~~~~

A descriptor gives the byte address of row 0 (``base``), the distance between rows (``stride``), the row count (1 to 256), the row length in 16-byte quarters (1 to 4, that is 16 to 64 bytes), the staging line of row 0 and a 6-bit id. The base and the stride are multiples of 16 bytes, so a row always starts on a quarter boundary. A descriptor that breaks these rules, or has a reserved bit set, is accepted, never expanded, and completes at once with ``mu_cpl_err``.

The matrix unit owns the staging space of 1,024 lines. Row r of a tile goes to line ``(line + r) mod 1024``. Line ``L`` is held in bank ``L[1:0]`` at row ``L[9:2]``, so consecutive rows fall in consecutive banks and a tile spreads its fills and its reads over all four banks.

Expansion into line requests
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Row r starts at byte ``a = base + r * stride``, at quarter ``q0 = a[5:4]`` of line ``a[47:6]``. With n quarters in the row, the row needs that line alone when ``q0 + n <= 4``, and also the next line when ``q0 + n > 4``. A row therefore costs one or two line requests, and a tile of R rows costs between R and 2R.

Each request carries a 22-bit tag ``{slot, line, rot, qmask}``:

- ``slot`` is the descriptor's queue slot (6 bits), which the completion counters are indexed by.
- ``line`` is the staging line of the row (10 bits).
- ``rot`` is ``q0`` (2 bits).
- ``qmask`` marks the quarters of this 64-byte line that belong to the row (4 bits).

The slice returns the tag unchanged with both fill beats, so the bank needs no table of outstanding requests. The slice of a request is chosen from the line address by two 42-bit XOR masks that software sets over APB.

Rotation and packing
~~~~~~~~~~~~~~~~~~~~

Beat 0 of a fill carries source quarters 0 and 1 of the line and beat 1 carries quarters 2 and 3. The bank writes source quarter ``q`` to SRAM ``(q - rot) mod 4`` at row ``line[9:2]`` when ``qmask[q]`` is set. Each of the four SRAMs of a bank is one quarter column of the staging lines, so a write never needs a bit mask and every quarter lands in its packed place. Quarters beyond the row length are not written.

The table works through a 48-byte row that starts at quarter 3 (``q0 = 3``, ``n = 3``).

.. list-table::
   :header-rows: 1

   * - request
     - qmask
     - source quarters
     - staging quarter (SRAM)
   * - first line
     - ``1000``
     - 3
     - 0
   * - second line
     - ``0011``
     - 0, 1
     - 1, 2

The two beats of one line always use different SRAMs after rotation, so the bank can write both beats of a line in one SRAM cycle.

Top level
---------

``tpf_fill_xbar``
   Each slice fill port enters a 2-beat skid buffer, so ``slN_fill_ready`` is a register output. Its two clock gates open on the skid's own state, the head gate while the head is free and the skid gate while the head is busy and ``slN_fill_ready`` is high, so that no enable waits for ``slN_fill_valid``. For each bank a round-robin pick takes one beat among the slices whose head beat targets that bank, and passes it to the bank's fill input.

``tpf_read_port`` (x2) and ``tpf_read_arb``
   A read request is registered at the north edge (E0). Each bank takes one read per cycle and each port sends at most one read per cycle, its held request first. A held request beats every new request. When two new requests want one bank, port 0 wins and the loser moves to its port's hold register. ``muN_rd_ready`` is low in the cycle in which that port's request loses and while its hold is full, and it is decoded from the E0 and hold registers, so no request waits twice.

``tpf_rsp_xbar``
   For each port a 4:1 select of the bank lines feeds the north output register (E4). Each port returns its lines in request order.

``tpf_apb_regs``
   The APB slave runs on ``apb_pclk`` and holds the configuration registers. The register set crosses to shadow registers in the ``clk`` domain, and status reads cross the other way (see Clocks).

Reset and link logic
   ``rst_n`` is synchronised once and sent to every partition as a registered synchronous reset. The top drives ``slN_link_up`` and ``mu_link_up`` from registers.

Fill starvation guard
   Each bank drives ``fill_urgent`` from a register. While any bank's ``fill_urgent`` is high, the top holds both ``muN_rd_ready`` low, so no new read enters until that bank has had a write cycle. Reads already accepted keep their latency.

Sequencer partition
-------------------

``tpf_seq_intake``
   It accepts a descriptor when a queue slot is free, the ``clk`` logic is out of reset, the configuration set has arrived since the last ``clk`` reset, and ``cfg_run`` is set. It checks the descriptor and writes its two halves to SRAM 0 and SRAM 1. ``dsc_ready`` is a register output. Intake does not write SRAM 2 (see Progress record).

``tpf_seq_ctx`` (x ``NUM_CTX``)
   A context holds one active descriptor: the row index, the row address, whether the second line of a straddling row is next, and the precomputed address, slice and tag of its next request. Contexts are loaded in arrival order. A context takes its next descriptor only once the last request of the old one has left, so a request that waits on its slice holds back no other descriptor. The loader reads the next descriptor as soon as a walk ends and keeps it in a staging register with the first step of its walk already added, so the walk moves in the cycle after the load. It loads the descriptor into the first context that holds no request, which registers alone decide, so the arbiter's grant stays off the contexts' clock gate enables. The load itself reaches only the registers' data inputs: a context's walk, prepare and probe gates open whenever a staged descriptor waits and the context holds no request, and the registers behind them hold unless they load or step. A context needs two cycles from one of its issues to its next, so one context alone issues every other cycle and two contexts keep issue at one per cycle.

``tpf_seq_issue``
   The issue decision takes one cycle. It is a round-robin pick over the contexts whose precomputed slice has a credit and an allowance. The grant is registered, and in the next cycle it loads the winner's request into that slice's output register, so a request leaves two edges after its decision. At most one request leaves the tile per cycle.

``tpf_seq_hash``
   It computes the slice of a line address from the shadow masks ``cfg_hash_mask0`` and ``cfg_hash_mask1``.

``tpf_seq_throttle``
   For each slice it keeps a credit counter (zero after reset, 0 to 64), a token bucket for the bandwidth allowance, and a miss counter over the APB-set window. When the misses of one window exceed the threshold, that slice runs at its reduced rate for the next window.

``tpf_seq_probe``
   It walks each active descriptor up to 16 lines (``PROBE_LEAD``) ahead of its issue point and offers read-shared probes. A stalled probe port never stalls issue, and a probe whose line has already been requested is skipped and counted.

``tpf_seq_cpl``
   It keeps one down-counter per slot in flops, loaded with rows x quarters at intake (11 bits, since a tile holds at most 1,024 quarters). The four banks report up to four write events per cycle, each of 0 to 4 quarters, so a counter can drop by up to 16 quarters in one cycle. A slot whose counter reaches zero sends one completion, at most one per cycle, and frees its slot. No SRAM read is needed to judge completion.

Run control
~~~~~~~~~~~

``CTRL.RUN`` gates intake and issue. While its shadow copy ``cfg_run`` is 0, ``dsc_ready`` is low and no request or probe leaves. Fills that arrive for requests already issued are still written and counted, and their tiles complete. A context computes its slice from the masks in force. After any shadow update every context recomputes its precomputed slice before it may issue again, so a request never leaves with a slice from an older set. Software clears ``RUN`` before it changes the masks, because each 42-bit mask takes two 32-bit writes and every write transfers the whole set.

Progress record
~~~~~~~~~~~~~~~

SRAM 2 holds each slot's progress record (rows fully issued, line requests issued, and whether the slot has issued). At each issue the issuing context writes the slot's whole record from its own counters, so no read-modify-write or bypass is needed. Intake does not write an initial record. Instead a flop per slot is set at intake and cleared by the slot's first write, and a fresh or free slot reads as zero. The single write port of SRAM 2 then serves the issue pipeline alone, so issue can reach one line per cycle even with one-row tiles. The read port reads the record of the slot selected by ``PROGRESS_SLOT`` into the register behind the ``PROGRESS`` status word, after every write to that slot and every change of the selection.

The read and write clocks of the three register files are gated by their port enables, because each clock pin costs 1.345 pJ per edge in the model whether or not the port is used.

Staging-bank partition
----------------------

``tpf_bank_fill``
   A fill queue of 4 beats takes at most one beat per cycle, and ``fill_ready`` is a register output. The write stage rotates the quarters and drives the write enables of the four SRAMs. When both beats of one line are queued it writes them in the same SRAM cycle, so a line costs one SRAM cycle and fills keep up with one read per cycle.

``tpf_bank_read``
   The read request is registered at the bank edge (E1), the four SRAMs take the address at E2, and the 512-bit line is registered at the bank edge at E3. A read wins the SRAMs over a queued write, so read latency never depends on fills.

``tpf_bank_event``
   After an SRAM write has happened, it reports the slot and the number of quarters written (0 to 4, on the 3-bit ``evt_count``) to the sequencer. A merged write of both beats of a line reports up to 4 quarters in one event.

Fill starvation
~~~~~~~~~~~~~~~

Because reads always win, reads on both ports to one bank could hold off its fills without limit, and the skid buffers would then block every slice whose head beat targets that bank. ``fill_urgent`` is high while the bank's oldest queued beat has waited 16 or more cycles without an SRAM write cycle. The top then holds both ``muN_rd_ready`` low until the bank has written. This bounds the wait of a fill and costs reads only when one bank is read without a break.

Read pipeline
-------------

A read passes six edges. It takes 5 cycles from acceptance to sampling when it wins its bank, and 6 when it loses a collision and waits one cycle in the hold register. The limit is 6 cycles to every bank.

.. list-table::
   :header-rows: 1

   * - edge
     - place
     - what is registered
     - path into this edge
   * - E0
     - north edge
     - the accepted request
     - matrix unit output, 400 ps outside the tile
   * - E1
     - bank edge
     - the bank's read row
     - arbitration, hold select, wire from the north edge to the bank
   * - E2
     - SRAM pins
     - SRAM address
     - wiring inside the bank to four SRAMs
   * - E3
     - bank edge
     - 512-bit line
     - SRAM access and wiring back to the bank edge
   * - E4
     - north edge
     - ``muN_rsp_data`` and ``muN_rsp_valid``
     - 4:1 select and the wire through the spine
   * - E5
     - matrix unit
     - sampled line
     - output wire, 400 ps outside the tile

A collision moves E1 and every later edge one cycle on. Lines come out of one port in the order that port accepted them.

Memories
--------

.. list-table::
   :header-rows: 1

   * - level
     - macro
     - count
     - size (um)
     - contents
   * - sequencer
     - ``fakeregfile_64x64``, two-port (``rclk``, ``wclk``)
     - 3
     - 8.36 x 28.0
     - SRAM 0 and SRAM 1 hold the two halves of each slot's descriptor, SRAM 2 its progress record
   * - bank
     - ``fakeram_256x128``, single-port
     - 4 per bank
     - 16.72 x 84.0
     - SRAM k holds staging quarter k of rows 0 to 255

Each macro sits behind a wrapper (``tpf_rf_64x64``, ``tpf_sram_256x128``). The signal pins of both macros are on M4 along one long edge. The kit's models are typical-only (0.7 V, 25 C), so every timing or power figure that rests on them is an estimate. The model gives 218 ps from clock to read data and 50 ps of setup for both macros.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - mode
     - period
     - drives
   * - ``clk``
     - func
     - 1.0 ns
     - all logic except the APB slave
   * - ``apb_pclk``
     - func
     - 10 ns, asynchronous to ``clk``
     - APB slave and transfer register
   * - ``clk``, ``apb_pclk``
     - shift
     - 5 ns
     - scan chains of their own domain

Setup is timed at SS (0.63 V, 100 C) with 30 ps of uncertainty and 5% OCV, and hold also at FF with 8 ps. There is one ``clk`` tree. The SRAM clock pins hang on the register tree. In the sequencer each register file's read and write clocks come from clock gates of their own, and each gate drives its pin through a buffer beside the pin. The tree builder leaves a net with one sink unbuffered, and its latency balancer would otherwise delay every other branch to match the slow gate. At the top the tree is built for the top's own registers alone, since the tree builder would otherwise delay them to match each partition's insertion delay. Each partition's clock pin is then fed from the tree net that arrives early enough, and delayed until its registers, counted with the insertion of its timing view, come at the top's register median plus an offset of its own. The banks' registers come after the median, the north banks by up to 90 ps, since their fill inputs come through the fill pick from the skids at the south end of the spine while their outputs have time to spare at the top. The sequencer's registers come 60 ps after it. Its far slice inputs and outputs both run along the south strip, and the offset gives the outputs, which answer to the chip's budgets, more of the cycle than the inputs, whose paths end inside the tile. Their wires along the strip take about 300 ps each way, and against the sequencer's routed view no offset met both inputs and outputs. The offset stays within the slack that a bank's outputs leave against their budgets. A partition blocks the layers below M7, so a top clock wire whose driver and sinks lie on opposite sides of one is fed instead through a buffer beside the sinks from a tree net on their own side that comes early enough. Where no such net exists, the wire is taken round the partition through the nearer channel by two buffers, and the estimate then follows the route. Both happen before the leaves are balanced, so that the response crossbar's registers in the north strip come with the rest. Registers far from their tree buffer take a buffer for each group of them, fed from a tree net near the group that comes no later than the net above their old buffer. Read-path skew is judged on flat timing.

Domain crossing
~~~~~~~~~~~~~~~

A write to a configuration register copies the whole register set into a transfer register, which no reset clears. A four-phase level handshake moves the set to the ``clk`` shadow registers:

#. The APB side raises the request once the transfer register is loaded.
#. The ``clk`` side sees the request through ``tpf_sync`` (two flops) and captures the set only on a rising synchronised request. A request that is already high when a ``clk`` reset ends is acknowledged but not captured, since at power-up it can come before the APB reset has cleared it. The APB side then sends the set again.
#. It raises the acknowledge, and both request and acknowledge return to zero before the next transfer.

A write during a transfer is sent by the next transfer, so the last set written always arrives. After either reset ends the APB side sends its whole set again, so both domains agree. Status reads use the same handshake in the other direction and hold ``apb_pready`` low until the value is back.

The transfer register is stable from before the request rises until the acknowledge returns, and the request needs at least two ``clk`` edges through the synchroniser. Every path between the two clocks therefore gets a maximum delay of 1.0 ns and no hold check. No other path crosses.

Port budgets
~~~~~~~~~~~~

The top's ports are timed against these external delays in the func mode. Each partition's share is kept in the Port budgets note.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - input and output delay
   * - north
     - ``mu0_*``, ``mu1_*``, ``mu_*``
     - 400 ps
   * - west
     - ``dsc_*``, ``prb_*``
     - 450 ps
   * - south
     - ``sl0_*`` to ``sl3_*``
     - 550 ps
   * - west
     - ``apb_*``
     - 4 ns

Resets
------

Every flop has a synchronous reset or none. ``rst_n`` and ``apb_presetn`` are asynchronous inputs. ``tpf_reset_sync`` synchronises ``rst_n`` once at the top, and the result reaches each partition as a registered ``rst_n``. ``apb_presetn`` is synchronised in the APB domain. The internal reset therefore starts and ends a few cycles after the port, and the tile tells its neighbours with ``slN_link_up`` and ``mu_link_up``, which are low from the start of the internal reset until the cycle after it ends.

The rules for each reset alone, for the neighbours on ``link_up``, and for accesses right after a reset are those of the interface note (Interface of the tile, Resets). In short:

- While the ``clk`` logic is in reset, no port accepts a transfer and nothing leaves the tile.
- A ``clk`` reset alone clears the queue, the contexts, the credits, the counters and the shadows. ``dsc_ready`` stays low until the APB side has sent its set again and ``CTRL.RUN`` is set in it.
- An APB reset alone returns the registers to their defaults, which reach the ``clk`` side as one set with ``RUN`` clear.
- A handshake cut by either reset never delivers a mix of two sets.

The staging SRAMs and the register files are not cleared.

Clock gating
------------

Every clock gate is ``tpf_clock_gate``, a wrapper of ``ICGx1_ASAP7_75t_R``. Its test enable is ``scan_en``, and its domain's synchronous reset is ORed into the enable, so a gated flop is clocked during reset and takes its reset value. Without that, a counter behind a gate that opens only on use would keep its power-up or post-shift value through reset.

Scan
----

Every flop except the first stage of a synchroniser is a scan flop (``SDFHx1``). Chains are stitched by location after placement, each chain holds one clock domain, and no lockup latch is needed. The partitions bring their chains out on their own scan ports, and the top connects them straight to its ``scan_in`` and ``scan_out`` bits.

.. list-table::
   :header-rows: 1

   * - level
     - chains
     - clock
   * - ``tpf_bank`` (each)
     - 3
     - ``clk``
   * - ``tpf_seq``
     - 4
     - ``clk``
   * - top logic
     - 7
     - ``clk``
   * - top logic
     - 1
     - ``apb_pclk``
   * - ``tpf_top`` in all
     - 24
     - 12 bank, 4 sequencer, 8 top

We plan for about 550 flops in the longest chain. The top's own ``clk`` flops (about 3,300, mostly skid buffers and output registers) need seven chains to stay near that length.

Floorplan
---------

Data flows from the south edge, where the fills come in, to the north edge, where the matrix unit reads. The outline is about 1.4:1, wide east-west.

::

                north: mu0 and mu1 pins over the spine and the inner halves of the north banks
       +------+--------------+--------+--------------+
       |      | bank0  (R0)  |        | bank1  (MY)  |
       | seq  |   SRAM row   | cross- |   SRAM row   |
       | APB  +--------------+  bar   +--------------+
       | dsc  | bank2  (R0)  | spine  | bank3  (MY)  |
       |      |   SRAM row   |        |   SRAM row   |
       +------+--------------+--------+--------------+
                south: sl0 sl1 | fill pins under the spine and the inner halves of the south banks | sl2 sl3

- The four banks are placed around the central crossbar spine. The west banks are placed R0 and the east banks are mirrored copies (MY), so every bank has its pins on the edge that faces the spine.
- Each bank places its four SRAMs in a row, in two facing pairs with their pin edges across a logic channel.
- The spine holds the fill skid buffers and the fill crossbar at its south end, the read arbitration in the middle and the read output registers at its north end.
- The fill pins take the same stretch of the south edge as the read pins take of the north edge, so the 1,124 fill pins stand about 0.15 um apart rather than 0.045 um. Under the spine alone they overflowed the top's global route at the spine's south end (review finding DR-7).
- The sequencer sits in the south half of the west column, next to the south strip that carries the slice requests east. The APB slave and the reset logic sit in the west column as well, near the west pins.
- Channels between partitions are plain and at most 12 um wide.

Partitions route M1 to M6, so over them the top has only M7. M7 is vertical, and every third M7 track is reserved for the chip mesh. Horizontal top-level wiring therefore exists only in the spine, the edge strips and the channels.

Spine width
~~~~~~~~~~~

The busiest cut across the spine is at its centre. With the fill crossbar at the south end, the wires that cross it are these:

.. list-table::
   :header-rows: 1

   * - group
     - wires
   * - fill inputs of the two north banks (2 x 281)
     - 562
   * - lines of the two south banks going north (2 x 512)
     - 1,024
   * - read requests to the two south banks (2 x 9)
     - 18
   * - total
     - about 1,600

A 50 um spine offers about 2,950 vertical tracks before power.

.. list-table::
   :header-rows: 1

   * - layer
     - pitch (um)
     - tracks in 50 um
   * - M3
     - 0.036
     - 1,388
   * - M5
     - 0.048
     - 1,041
   * - M7, two thirds free
     - 0.064
     - 520
   * - total
     -
     - about 2,950

The cut then uses about 54% of the tracks before power and before the global-route adjustment. The width is derived from this count and is confirmed by the overflow report of the top-level global route. Note that the top's own supply wires and the cells of the spine take a share of M3 and M5 that this count does not include.

Power plan
----------

- Each partition has M1 rails and M5 and M6 straps, with its supply pins on M6. The SRAM supply pins are M4 stripes across the macro, which the M5 straps reach.
- The top has M7 only. The reserved M7 tracks are 0.192 um apart and the tech LEF asks for more space next to a wide wire, so no wide strap fits between them. The top's M7 supply wires are therefore minimum-width wires on free tracks. We plan one VDD and one VSS wire in every twelve M7 tracks, which leaves 6 of every 12 tracks for signals. They are joined to the partitions' M6 pins below them.
- The top is fed where the chip's M8 straps cross its M7 supply wires. Those crossings, at the M8 pitch that the chip grid states, are the sources of the IR-drop run.
- No top wire or supply is drawn on a reserved M7 track.

The static IR limit of 3% per rail is shared between the levels, because their drops add.

.. list-table::
   :header-rows: 1

   * - level
     - static IR drop
   * - each partition
     - 1.0%
   * - top
     - 2.0%
   * - sum on any path
     - 3.0%

The IR runs add 4 mW for each ``fakeram_256x128`` and 1.5 mW for each ``fakeregfile_64x64`` to the power that the models give, so the check is conservative by the models' own share. That is 16 mW more for each bank and 4.5 mW more for the sequencer. The register files' clock gating keeps their model power near the assumed figure, since two free-running clock pins would give about 5.5 mW each.

Sizes and margins
-----------------

Area
~~~~

The first estimates assumed about 0.145 um2 per cell. The measured sizes come from the placed databases of the flow (run records "Timing repair at placement" and "Top level, first placement").

.. list-table::
   :header-rows: 1

   * - item
     - derivation
     - first estimate
     - placed
   * - bank
     - (4 x 1,404 um2 SRAM + cells) / 0.54
     - 15,200 um2
     - 118.04 x 107.46 um, 54.7%
   * - sequencer
     - (3 x 234 um2 register file + cells) / 0.56
     - 7,000 um2
     - 98.33 x 177.93 um, 55.1%
   * - die
     - west column, two banks, the 50 um spine and two 10 um channels wide; two banks, one channel and the 30 um south and 24 um north strips high
     - about 370 x 265 um
     - 398.84 x 283.50 um (1.41:1)

The sequencer is taller than the south half of the west column, so the top's APB and reset logic sit in the rest of the column above it.

Outline at RTL freeze
~~~~~~~~~~~~~~~~~~~~~

The outline below was fixed from the RTL at commit bbf1f92. The RTL changed since only inside the sequencer and the top's configuration and reset logic. The sequencer grew to 101.47 x 183.60 um with the mended loader, so the die is 405.32 x 283.50 um (114,909 um2, 1.43:1). The top's ``clk`` side captures a configuration request only once it has seen it low since its reset (run record Configuration captured at power-up). The fill skid gates open on the skid's own state, so that no gate enable waits for ``slN_fill_valid`` (run record Top level, clock tree and routing, Fourth pass). The sequencer's clock gates take their enable from ``rst_n`` within that port's budget (Port budgets, Sequencer).

Each partition's outline follows from its synthesised cells, scan and repair allowance and its memories at the specification's utilisation (bank 54%, sequencer 56%). The die adds the planned channels, spine, strips and core margin to those outlines. Both sums use the floorplan of the top as the flow builds it from the frozen RTL.

.. list-table::
   :header-rows: 1

   * - direction
     - parts
     - um
   * - width
     - core margin 2 x 2.16, port buffer column 3.024, sequencer 101.47, channel 10.42, two banks 2 x 118.04, spine 50.00
     - 405.32
   * - height
     - core margin 2 x 2.16, south strip 30.10, two banks 2 x 107.46, channel 10.04, north strip 24.12
     - 283.50

The port buffer column gives every descriptor and probe port of the sequencer a buffer between the die edge and the sequencer's pins. The west channel is the planned 10 um rounded up to the placement grid. The bank is 118.04 x 107.46 um (12,685 um2) and the sequencer 101.47 x 183.60 um (18,629 um2). We propose the die area of 114,909 um2 as the die-area goal of the top.

Read latency
~~~~~~~~~~~~

Every cycle of the read pipeline has 970 ps after the setup uncertainty. The two edge cycles have less, because the matrix unit uses 400 ps of them.

- E0 takes the request 570 ps after the matrix unit's edge, less the register setup.
- E4 to the north pins must fit in 570 ps.
- E2 to E3 is the SRAM's 218 ps (typical model, so an estimate) plus the wire from the SRAMs to the bank edge.
- E0 to E1 and E3 to E4 carry the long wires between the north edge and the south banks, about one bank height plus the centre channel. E3 to E4 moves 512 bits through the spine for each south bank.

``fill_urgent`` leaves a bank register and reaches ``muN_rd_ready`` through the ready decode at the north edge, within the same 570 ps output budget. That path crosses from the south banks to the north edge and is one to watch.

Issue
~~~~~

The issue decision has one cycle (970 ps). The contexts precompute the address, slice and tag of their next request, so the decision cycle holds only the per-slice credit and allowance check and the round-robin pick over ``NUM_CTX`` contexts. The select of one 64-bit request into a slice output register follows in the next cycle from the registered grant. The request registers then drive the south pins within 420 ps (550 ps outside the tile). The pins of slices 2 and 3 lie under the east banks, far from the sequencer, so that wire along the south strip needs repeaters and is one to watch.

Crossbar
~~~~~~~~

1,024 return bits (two 512-bit ports) and 1,024 fill bits (four 256-bit beats) meet at the crossbar, with two thirds of M7 left for the top. Placing the fill crossbar at the south end of the spine keeps the fill buses of the south banks out of the centre cut.

Throughput
~~~~~~~~~~

- Issue is one line request per cycle while two or more contexts are active and no slice lacks credit or allowance.
- Reads are one packed line per cycle with a read offered on each port.
- The bank SRAMs are single-port, so each bank cycle is a read or a write. With reads spread over the banks, a bank reads in about half its cycles and needs a write cycle in about a quarter of them (one line per cycle over four banks). When both ports read one bank, the fill guard decides the share.

Targets
-------

.. list-table::
   :header-rows: 1

   * - target
     - value
   * - main clock
     - 1.0 GHz at SS, 0.63 V, 100 C, hold also at FF
   * - APB clock
     - 100 MHz, asynchronous
   * - uncertainty
     - setup 30 ps, hold 8 ps
   * - modes
     - func and shift (200 MHz), full scan and clock gating throughout
   * - utilisation
     - bank 54%, sequencer 56%
   * - channels
     - at most 12 um
   * - SLVT
     - at most 35% of cells in each partition and at the top
   * - static IR drop
     - at most 3% per rail
   * - read latency
     - at most 6 cycles to every bank, measured by the testbench per bank
   * - issue
     - one line per cycle with two or more contexts active

Changes after the second review
-------------------------------

A second review of the plan found four faults. Their fixes are part of the text above, and the review table (Design review, findings F-1 to F-4) keeps the failing cases.

- The bank's write event count is 0 to 4 quarters on three bits, so a merged write of a full line can be reported.
- ``CTRL.RUN`` (reset 0) holds intake and issue, and contexts recompute their slice after every shadow update.
- ``fill_urgent`` bounds the wait of a fill by holding both read ports.
- Intake no longer writes SRAM 2, and a per-slot flop starts each slot's progress record from zero.
