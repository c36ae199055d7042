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
