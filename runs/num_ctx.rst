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
no request. The read of the next descriptor still starts on a context whose walk has ended, but
when that context's last request has not left by the next cycle the load is held, and no other
read starts until it is done. The bench runs with ``NUM_CTX`` at 12, where the workload run
still reads ``issue_pct`` 100. At 4, the smallest value the specification accepts, the mend
costs issue cycles.

The patch ``tests/cases/issue_rate_num_ctx4.patch`` sets ``NUM_CTX`` to 4 in the sequencer and
the bench, adds a run ``one_line`` that queues 300 one-row tiles behind eight long ones and
fails on any cycle without a request, and puts two such runs in place of the random ones. We
applied it to a copy of the repository and ran ``make bench``, once with the RTL of d77b037 and
once with the RTL of 0ab1f13, before the mends. On the older RTL the runs of the mends' tests
fail, as they must, and the ``one_line`` runs pass.

.. list-table::
   :header-rows: 1

   * - run at NUM_CTX 4
     - RTL before the mends
     - RTL of d77b037
   * - ``one_line``, tiles of two quarters
     - 370 requests in 370 cycles, 0 gaps
     - 370 requests in 392 cycles, 22 gaps
   * - ``one_line``, tiles of four quarters
     - 508 requests in 508 cycles, 0 gaps
     - 508 requests in 527 cycles, 19 gaps
   * - ``workload``, ``issue_pct``
     - 100
     - 98

::

    RESULT one-row tiles: 370 requests from cycle 335 to 726, 392 cycles, 22 gaps
    ERROR: cycle 739 (739000): one-row tiles: 22 gaps in issue
    RESULT one-row tiles: 508 requests from cycle 335 to 861, 527 cycles, 19 gaps
    ERROR: cycle 875 (875000): one-row tiles: 19 gaps in issue

A tile whose row straddles two lines gives contexts of different lengths, so their requests
meet at the arbiter, and a request that waits there holds the load and the next read.

Two changes to the loader, tried on a copy of the RTL in a local build of the same bench and
not committed, showed where the cycles go. Loading also into a context whose request leaves at the same edge, and preferring such a
context when the read starts, cut the gaps to 6 and 8 for tiles of two and four quarters. It
puts the arbiter's grant in front of every context's load and of the loader's target register,
which we have not timed, and still misses the rate. The old loader kept the rate because it
loaded a context while the old request waited and let the new walk prepare meanwhile, which is
what let a tile hang behind a request that never leaves. A loader that keeps a read descriptor
in a register of its own, so that reads go on while a load waits, and that prepares the first
addresses there, would remove the wait without that hazard. It is not built.
