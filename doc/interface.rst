Interface of the tile
=====================

The tile takes tile descriptors from the matrix front end, turns each tile row into one or two 64-byte line requests to the four LLC slices, packs the returned fill beats into staging lines and returns packed lines to the matrix unit over two 512-bit read ports. It runs on ``clk`` at 1.0 GHz, except the APB register slave, which runs on ``apb_pclk`` at 100 MHz. The two clocks are asynchronous.

All ports of one clock are sampled and driven on the rising edge of that clock. Every handshake is a plain valid/ready pair: a transfer happens at an edge where both are high, and valid never waits for ready. The line requests to the slices have no ready and are paced by credits instead.

Descriptors
-----------

A descriptor is one 128-bit word on ``dsc_data``.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 47:0
     - base
     - byte address of row 0; bits 3:0 must be zero
   * - 79:48
     - stride
     - bytes between rows, unsigned; bits 3:0 must be zero
   * - 87:80
     - rows_m1
     - row count minus one (1 to 256 rows)
   * - 89:88
     - quarters_m1
     - row length in 16-byte quarters minus one (16 to 64 bytes)
   * - 99:90
     - line
     - staging line of row 0; row r is packed into line (line + r) mod 1024
   * - 105:100
     - id
     - returned with the tile's completion
   * - 127:106
     - reserved
     - must be zero

Row r starts at byte address ``a = base + r * stride``, computed modulo 2\ :sup:`48`, at quarter ``q0 = a[5:4]`` of line ``a[47:6]``. With ``n = quarters_m1 + 1``, the row needs that line alone when ``q0 + n <= 4`` and also the next line (``a[47:6] + 1``) when ``q0 + n > 4``. In the staging line, quarter k holds bytes ``16k`` to ``16k + 15`` of the row, for k below n. Quarters from n to 3 are not written and keep what they held.

A descriptor whose reserved bits are not all zero, or whose base or stride has a bit of 3:0 set, is illegal. It is accepted like any other, takes a queue slot, is never expanded into requests, and completes with ``mu_cpl_err`` high as soon as the completion port allows.

Line requests and tags
----------------------

The sequencer expands the active descriptors into line requests, one per cycle at most over the whole tile. Within one descriptor, requests leave in row order, and the first line of a straddling row leaves before its second line. Requests of different descriptors interleave in a round-robin order over the contexts that are ready.

Each request carries the line address on ``slN_req_addr[47:6]`` and a 22-bit tag on ``slN_req_tag``.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 21:16
     - slot
     - queue slot of the descriptor
   * - 15:6
     - line
     - staging line of the row
   * - 5:4
     - rot
     - ``q0`` of the row
   * - 3:0
     - qmask
     - quarters of this 64-byte line that belong to the row

For the first line of a row, ``qmask`` has bits ``q0`` to ``min(q0 + n, 4) - 1`` set. For the second line of a straddling row it has bits 0 to ``q0 + n - 5`` set. A slice returns the tag unchanged with both fill beats of the line.

The slice of a request is chosen by two XOR masks over the 42-bit line address ``A = a[47:6]``: bit 0 of the slice number is the parity of ``A & HASH0`` and bit 1 the parity of ``A & HASH1``. The default masks select address bits 6 and 7.

Slice ports
-----------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - meaning
   * - ``slN_req_valid``
     - out
     - one line request in this cycle
   * - ``slN_req_addr[47:6]``
     - out
     - line address
   * - ``slN_req_tag[21:0]``
     - out
     - tag, returned with the fill
   * - ``slN_crd_return``
     - in
     - one request credit returned
   * - ``slN_fill_valid``, ``slN_fill_ready``
     - in, out
     - fill beat handshake; ``slN_fill_ready`` is a register output
   * - ``slN_fill_beat``
     - in
     - 0 for bytes 0 to 31 of the line (quarters 0 and 1), 1 for bytes 32 to 63
   * - ``slN_fill_tag[21:0]``
     - in
     - the request's tag
   * - ``slN_fill_data[255:0]``
     - in
     - 32 bytes; byte 0 of the beat in bits 7:0
   * - ``slN_hit_valid``, ``slN_hit_miss``
     - in
     - LLC hit feedback, one pulse for each lookup; miss when ``slN_hit_miss`` is high
   * - ``slN_link_up``
     - out
     - the tile's ``clk`` logic is out of reset; register output

Credits start at zero after every ``clk`` reset. Each ``slN_crd_return`` pulse adds one credit for slice N and each request to slice N takes one. A slice must not hold more than 64 credits of this tile. A credit returned in the cycle of an issue is counted, and can be used from the next cycle on. The two fill beats of one line may come in either order and may be interleaved with beats of other lines, from the same or other slices.

Matrix unit ports
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - meaning
   * - ``muN_rd_valid``, ``muN_rd_ready``
     - in, out
     - read request handshake of port N
   * - ``muN_rd_line[9:0]``
     - in
     - staging line to read
   * - ``muN_rsp_valid``
     - out
     - one packed line on ``muN_rsp_data``
   * - ``muN_rsp_data[511:0]``
     - out
     - quarter k of the line in bits ``128k + 127`` to ``128k``, byte 0 of a quarter lowest
   * - ``mu_cpl_valid``
     - out
     - one tile completed
   * - ``mu_cpl_id[5:0]``, ``mu_cpl_err``
     - out
     - the descriptor's id, and whether it was illegal
   * - ``mu_link_up``
     - out
     - the tile's ``clk`` logic is out of reset; register output

A read accepted at edge t is returned at the sampling edge t + 5, or t + 6 when it lost a bank collision. Each port returns its lines in the order it accepted them. Lines are in bank ``line[1:0]`` at row ``line[9:2]``.

Completion comes after the last quarter of the tile has been written to the staging SRAMs, so a read accepted after the edge that samples ``mu_cpl_valid`` returns the complete tile. The completion port has no ready and sends at most one completion per cycle.

Descriptor and probe ports
--------------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - meaning
   * - ``dsc_valid``, ``dsc_ready``
     - in, out
     - descriptor handshake; ``dsc_ready`` is a register output
   * - ``dsc_data[127:0]``
     - in
     - the descriptor
   * - ``prb_valid``, ``prb_ready``
     - out, in
     - read-shared probe handshake to the snoop filter
   * - ``prb_addr[47:6]``
     - out
     - line address to probe

``dsc_ready`` is high when a queue slot is free, the ``clk`` logic is out of reset, the configuration set has arrived from the APB side since the last ``clk`` reset, and ``CTRL.RUN`` is set in it.

Probes are hints. For each active descriptor the sequencer offers probes for the lines of its next 16 requests, the next request included, in request order. Consecutive requests of one descriptor to the same line (rows less than a line apart) are probed once, and the repeats are counted in neither ``PROBES`` nor ``PROBES_SKIPPED``. Outside resets, every probe candidate is counted exactly once, in ``PROBES`` when it is sent or in ``PROBES_SKIPPED`` when it is dropped. Probes of different descriptors interleave in a round-robin order over the contexts that have a candidate to offer. A context has no candidate in the cycle after each step of its walk, nor while it steps over a repeated line. A stalled probe port never stalls issue. A probe can be taken up to the edge at which its line request is loaded into the slice request register. A probe not taken by that edge is dropped and counted in ``PROBES_SKIPPED``, so every probe that is sent is taken at least one edge before the slice samples its request. A context takes its next descriptor only once the last request of the old one has left. The probes of the old descriptor that it has not yet offered are then dropped and counted in ``PROBES_SKIPPED``. Candidates held while ``RUN`` falls are dropped and counted too.

Queue, issue and throttling
---------------------------

The sequencer holds up to 64 descriptors. ``NUM_CTX`` of them (12 in this build) are active at once, in contexts, and are loaded in arrival order. A slot is freed by its completion. A request to slice N is issued only when slice N has a credit and an allowance. The allowance is a token bucket in sixteenths of a line: each cycle adds ``RATE`` tokens up to ``BURST`` lines, and each request takes 16. In a cycle with a request, the 16 are taken before the cap applies. The miss window counts cycles up to ``MISS_WINDOW``. When more than ``MISS_THRESHOLD_N`` misses from slice N arrive in one window, slice N uses ``REDUCED_RATE`` in place of ``RATE`` for the whole next window. Each miss is compared with the threshold in force when it is counted. With two or more contexts active and no slice short of credit or allowance, one request leaves in every cycle.

While ``CTRL.RUN`` is clear, no descriptor is accepted and no request or probe leaves. Fills of requests already issued are still written and counted, and their tiles complete. After reset the bucket is full, and until ``RUN`` is first set it holds ``BURST`` lines of each set that arrives. From then on it follows the rule above, and while ``RUN`` is clear it fills at ``RATE`` as in any other cycle. A slice whose ``RATE`` is 0 is issued to only until its bucket is empty, and a slice whose ``BURST`` is 0 is never issued to. A ``MISS_WINDOW`` of 0 is taken as 1 cycle. After a ``clk`` reset every cycle is a miss window until the configuration set arrives. Windows then follow one another without gaps, and a new ``MISS_WINDOW`` takes effect when the current window ends. Rates, bursts and thresholds may change while ``RUN`` is set, and a new value takes effect one cycle after it reaches the shadow registers. Software clears ``RUN`` before it changes the hash masks and sets it again after the last mask write. Requests issued after ``RUN`` rises use the new masks only. When the shadow registers take a set at edge T, ``RUN`` takes effect in the sequencer at edge T + 1, and a request decided before that leaves at edge T + 2 at the latest.

APB registers
-------------

Configuration registers live in the ``apb_pclk`` domain. Reads and writes of them complete without wait states, except while the APB slave is in reset, which lasts until two ``apb_pclk`` cycles after ``apb_presetn`` rises, or three after a pulse that spans a single rising edge. An access made then waits with ``apb_pready`` low and takes effect in the first cycle after the reset. After every write, and after either reset ends, the whole configuration set is copied into a transfer register and moved to shadow registers in the ``clk`` domain by a four-phase handshake. The ``clk`` side takes a set only as a whole. A write during a transfer is sent by the next transfer, so the last set written always arrives.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - bits
     - reset
     - meaning
   * - 0x000
     - CTRL
     - 0 RUN
     - 0
     - intake and issue enabled
   * - 0x004
     - HASH0_LO
     - 31:0
     - 0x00000001
     - HASH0 bits 31:0 (line address bit 6 upwards)
   * - 0x008
     - HASH0_HI
     - 9:0
     - 0
     - HASH0 bits 41:32
   * - 0x00C
     - HASH1_LO
     - 31:0
     - 0x00000002
     - HASH1 bits 31:0
   * - 0x010
     - HASH1_HI
     - 9:0
     - 0
     - HASH1 bits 41:32
   * - 0x014
     - MISS_WINDOW
     - 15:0
     - 0x0400
     - window length in ``clk`` cycles
   * - 0x018
     - PROGRESS_SLOT
     - 5:0
     - 0
     - queue slot whose progress record PROGRESS returns
   * - 0x020 + 4N
     - RATE_N
     - 4:0 RATE, 12:8 REDUCED_RATE, 23:16 BURST
     - 16, 4, 16
     - allowance of slice N; rates in sixteenths of a line per cycle (0 to 16), burst in lines
   * - 0x030 + 4N
     - MISS_THRESHOLD_N
     - 15:0
     - 0xFFFF
     - misses per window above which slice N is slowed

Status registers live in the ``clk`` domain. A read of one holds ``apb_pready`` low while the request crosses to the ``clk`` domain and the value comes back. If the ``clk`` side has already taken the value when a ``clk`` reset starts, the read returns that value and completes as usual. Any other read waits for as long as the ``clk`` logic is in reset and returns the value after it. Counters wrap and are cleared by a ``clk`` reset. A counter includes an event within three cycles of the edge at which the event is seen at the ports.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - meaning
   * - 0x100
     - STATUS
     - 6:0 descriptors held, 11:8 active contexts
   * - 0x104
     - ISSUED
     - line requests issued
   * - 0x108
     - PROBES
     - probes sent
   * - 0x10C
     - PROBES_SKIPPED
     - probes dropped without being sent, because their request left first, their descriptor left its context, or ``RUN`` was cleared
   * - 0x110
     - COMPLETIONS
     - completions sent
   * - 0x114
     - ERRORS
     - illegal descriptors
   * - 0x118
     - PROGRESS
     - progress record of slot PROGRESS_SLOT: 8:0 rows fully issued (a straddling row counts once its second line has left), 18:9 line requests issued, 31 the slot has issued since it took its descriptor. A free slot, a slot not yet issued from and the slot of an illegal descriptor read zero. The record follows an issue or a change of PROGRESS_SLOT within three ``clk`` cycles
   * - 0x120 + 4N
     - MISSES_N
     - misses reported by slice N
   * - 0x130 + 4N
     - THROTTLED_N
     - windows in which slice N ran at its reduced rate

An access to any other offset, and a write to a status register, completes with ``apb_pslverr`` high and changes nothing. Reserved bits read as zero.

Resets
------

``rst_n`` resets the ``clk`` logic and ``apb_presetn`` the APB slave. Both are asynchronous inputs, synchronised inside the tile, so the internal reset starts and ends a few cycles after the port. A pulse that spans one rising edge of its clock or more gives an internal reset of at least two cycles. A pulse that spans no rising edge may be missed.

- While the ``clk`` logic is in reset, ``dsc_ready``, ``slN_fill_ready`` and ``muN_rd_ready`` are low, credit returns are not counted, and no request, probe, fill write, read response or completion leaves.
- ``slN_link_up`` and ``mu_link_up`` are low from the start of the internal reset until the cycle after it ends. When ``slN_link_up`` falls, the slice drops every request of this tile that it holds and every fill beat not yet accepted, and returns its full credit count only after ``slN_link_up`` rises. When ``mu_link_up`` falls, the matrix unit takes every outstanding descriptor and read as lost.
- A ``clk`` reset alone clears the queue, the contexts, the credits, the counters and the shadow registers. ``CTRL.RUN`` in the shadows is then clear until the APB side has sent its set again, so ``dsc_ready`` stays low until that set has arrived.
- An ``apb_presetn`` reset alone returns the APB registers to their defaults. The defaults then reach the ``clk`` domain as one complete set, so ``RUN`` becomes clear there and issue stops until software sets it again. A transfer cut by either reset never delivers a mix of two sets.
- A read accepted at the first edge at which ``muN_rd_ready`` is high after a reset is served like any other. The staging SRAMs are not cleared by a reset.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - both read ports on one bank in one cycle
     - a held request wins over a new one, and port 0 wins between two new ones. The loser waits in its port's hold register and issues in the next cycle. Its ``muN_rd_ready`` is low in the cycle it loses and while its hold is full, so it returns at t + 6
   * - both read ports on one line
     - both are served as on one bank and return the same data
   * - a read and a queued fill on one line
     - the read wins the SRAMs. Which quarters the read sees as written is free. The matrix unit reads a line only after its tile's completion, when no fill for it is left
   * - reads keep one bank busy
     - when the bank's oldest fill beat has waited 16 cycles, both ``muN_rd_ready`` go low until that bank has had a write cycle. Reads already accepted keep their latency
   * - two fills to one staging quarter
     - only overlapping descriptors cause this. Which data stays is free; both count towards their own tiles
   * - overlapping descriptors
     - each is expanded, counted and completed on its own
   * - a credit return in the issue cycle
     - both count: the counter changes by return minus issue
   * - an illegal descriptor
     - accepted, never expanded, completed with ``mu_cpl_err``
   * - a read of a line not yet complete
     - the SRAM contents at that time are returned; which quarters are new is free
   * - several completions in one cycle
     - sent one per cycle; their order is free
   * - an APB access while the ``clk`` logic is in reset
     - configuration accesses complete, and a status read waits until the ``clk`` logic is out of reset unless its value was taken before the reset started
