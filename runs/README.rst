Runs
====

Each row is a run that decided something. Setup is at SS and hold at FF with ideal clocks,
so both are placement figures before the clock tree. Overflow is the global placer's final
density overflow. No level has been routed yet, so DRC is not counted.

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
