Choice of NUM_CTX
=================

The specification plans about 108,000 cells and lets the number of active contexts lie between 4 and 12, to be set after the first synthesis. We synthesised each level flat with the partitions as black boxes (Yosys, SS Liberty, RVT) before any flow setting was tuned.

.. list-table::
   :header-rows: 1

   * - level
     - planned cells
     - first synthesis
   * - tpf_bank (each of four)
     - 18,000
     - 5,141
   * - tpf_top, own logic
     - 14,000
     - 18,273
   * - tpf_seq, NUM_CTX 4
     - 
     - 26,538
   * - tpf_seq, NUM_CTX 8
     - 22,000
     - 34,992
   * - tpf_seq, NUM_CTX 12
     - 
     - about 43,000

With four banks and the top's own logic at about 38,800 cells, the sequencer would need about 69,000 cells to reach 108,000. Twelve contexts, the largest legal value, come nearest, so ``NUM_CTX`` is 12 (commit efb6930).

The bank stays at a third of its estimate and the sequencer at more than twice its own. We did not pad the bank or cut the sequencer. After the flow's own synthesis (LVT mapping, scan-ready flops, Kogge-Stone adders in the sequencer) the counts at commit a08c17f are 5,739 for a bank, 53,322 for the sequencer and 19,742 for the top, 96,020 in all, and 103,960 after placement.

Issue rate at NUM_CTX 4 after the loader mend
---------------------------------------------

Commit d77b037 changed the loader so that a descriptor is loaded only into a context that holds
no request. The read of the next descriptor still started on a context whose walk had ended, but
when that context's last request had not left by the next cycle the load was held, and no other
read started until it was done. The bench runs with ``NUM_CTX`` at 12, where the workload run
still read ``issue_pct`` 100. At 4, the smallest value the specification accepts, the mend cost
issue cycles.

The patch ``tests/cases/issue_rate_num_ctx4.patch`` sets ``NUM_CTX`` to 4 in the sequencer and
the bench, adds a run ``one_line`` that queues 300 one-row tiles behind eight long ones and
fails on any cycle without a request, and puts two such runs in place of the random ones. We
applied it to a copy of the repository and ran ``make bench`` with the RTL before the mends
(commit 0ab1f13), with that of d77b037, and with the staged loader of commits 98b477f and 510966c.

.. list-table::
   :header-rows: 1

   * - run at NUM_CTX 4
     - RTL before the mends
     - d77b037
     - staged loader
   * - ``one_line``, tiles of two quarters
     - 370 requests in 370 cycles
     - 370 in 392, 22 gaps
     - 370 in 370
   * - ``one_line``, tiles of four quarters
     - 508 in 508
     - 508 in 527, 19 gaps
     - 508 in 508
   * - ``workload``, ``issue_pct``
     - 100
     - 98
     - 100

::

    RESULT one-row tiles: 370 requests from cycle 335 to 726, 392 cycles, 22 gaps
    ERROR: cycle 739 (739000): one-row tiles: 22 gaps in issue
    RESULT one-row tiles: 508 requests from cycle 335 to 861, 527 cycles, 19 gaps
    ERROR: cycle 875 (875000): one-row tiles: 19 gaps in issue

A tile whose row straddles two lines gives contexts of different lengths, so their requests
meet at the arbiter, and a request that waits there held the load and the next read. The loader
before the mends kept the rate because it loaded a context while the old request waited and let
the new walk prepare its next addresses meanwhile, which is also what let a tile hang behind a
request that never leaves. Loading also into a context whose request leaves at the same edge,
tried on a copy, cut the gaps to 6 and 8 but did not remove them.

The staged loader removes the wait without that hazard. It reads the next descriptor as soon
as a walk ends, adds the first step of its walk (the next row address and the next line) into
a staging register, and loads it into the first context that holds no request, or into the
context whose last request the arbiter grants at that edge. The context then walks in the cycle
after the load, with no cycle of its own to prepare, so the stage costs no issue cycle. With it
the mends' tests pass, the twelve runs pass at ``NUM_CTX`` 12 with ``issue_pct`` 100, and the
patched runs at 4 lose no cycle. With the sequencer at 8 and the patch otherwise unchanged, the two ``one_line`` runs lose no cycle either, and the backpressure run fails only its count of active contexts, which the patched bench expects to be 4.

Synthesis of commit 98b477f gave the sequencer 57,510 cells against 53,234 for d77b037, about
half of the growth in the muxes that let the probe walk take the staged addresses as well.
Commit 510966c leaves the probe walk its own cycle after a load, as before, so a new
descriptor's first probe comes a cycle after the load while its first request still comes at
once. The sequencer then synthesises to 56,081 cells, 2,847 more than d77b037, with 173 more
flops in the staging register. The bench's twelve runs and the patched runs at ``NUM_CTX`` 4
still pass with no lost cycle.

The load then depended on the arbiter's grant in the same cycle, and a context's walk and probe
clock gates took the load as an enable.

The grant off the clock gates
-----------------------------

The sequencer's clock tree stage on commit 510966c timed that path for the first time. Before
its repair, setup read -270.8 ps at SS on 4,589 endpoints. The worst ended at the enables of
the contexts' prepare and walk clock gates, from slice 0's credit register through the arbiter,
the grant and the load. The gates are clocked 200 ps before the registers behind them and
the ICG's enable needs 85 ps of setup, while the path takes 955 ps. At placement, with ideal
clocks, the endpoints nearest to failing were the contexts' walk registers, whose load mux
follows the same grant. We stopped that build in its tree stage.

::

    Endpoint: g_ctx[5].u_ctx.u_prepare_gate.u_icg    -270.76   slack (VIOLATED)
    Endpoint: g_ctx[10].u_ctx.u_walk_gate.u_icg      -255.64   slack (VIOLATED)

Commit 400e085 loads a staged descriptor only into a context that holds no request, so the
load follows registers alone and the grant reaches neither the gates nor the load muxes. A
context becomes free in the cycle after its last grant and takes the staged descriptor at the
next edge, one cycle later than before. The staged next addresses still let it walk in the
cycle after the load, and that is what kept the rate. We ran the bench on copies of the
repository.

.. list-table::
   :header-rows: 1

   * - run
     - grant in the load (510966c)
     - idle contexts only (400e085)
   * - twelve runs at ``NUM_CTX`` 12, ``issue_pct``
     - 100
     - 100
   * - ``one_line`` at 4, tiles of two quarters
     - 370 requests in 370 cycles
     - 370 in 370
   * - ``one_line`` at 4, tiles of four quarters
     - 508 in 508
     - 508 in 508
   * - patched runs at 8
     - no lost cycle
     - no lost cycle, all 16 items pass

The sequencer synthesises to 56,369 cells from commit 400e085.

The load off the clock gates
----------------------------

The sequencer's sign-off run on its fifteenth layout, of commit 400e085, missed setup by 13.3 ps
at context 4's prepare gate enable, from context 1's ``buffer_valid`` through the loader's idle
prefix into the load (runs/tpf_seq_route.rst, Fifteenth pass). The walk registers behind the
same load missed by 1.7 ps at their data inputs, which are clocked about 200 ps after the gate.

Commit c6c2c0d opens each context's walk, prepare and probe gates whenever the loader holds a
staged descriptor and the context holds no request, which every load implies. The registers
behind the gates now hold unless they load or step, so the load reaches only their data inputs,
and each gate enable follows the staged bit and the context's own state. No cycle changes. We
ran the bench on copies of the repository.

.. list-table::
   :header-rows: 1

   * - run
     - idle contexts only (400e085)
     - load off the gates (c6c2c0d)
   * - twelve runs at ``NUM_CTX`` 12, ``issue_pct``
     - 100
     - 100
   * - ``one_line`` at 4, tiles of two quarters
     - 370 requests in 370 cycles
     - 370 in 370
   * - ``one_line`` at 4, tiles of four quarters
     - 508 in 508
     - 508 in 508

::

    RESULT one-row tiles: 370 requests from cycle 335 to 704, 370 cycles, 0 gaps
    RESULT one-row tiles: 508 requests from cycle 335 to 842, 508 cycles, 0 gaps

The registers behind the gates take a hold multiplexer each, so the sequencer grows by about one
cell for each of their bits. The patched runs at ``NUM_CTX`` 8 were not repeated, and the change
has not been timed after the clock tree.
