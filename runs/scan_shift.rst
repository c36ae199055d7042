Scan shift simulation
=====================

We wrote the netlist of each placed level from its database (``build/LEVEL/4_place.odb``) and shifted through every chain in Verilator. The cell models come from the kit's typical Liberty through Yosys ``read_liberty``, and the clock gate has a model of its own, since ``read_liberty`` leaves it out. ``scan_en`` is held high, ``rst_n`` is inactive, and each chain takes its own pseudo-random stream. Only one clock runs at a time, so a chain that held a flop of another clock would not shift.

For each chain the script finds the delay at which the output repeats the input. The chain length is that delay plus one. Because ``SDFHx1`` has only ``QN``, a chain of odd length must invert and one of even length must not. The check fails when a chain is broken, when a length differs from the level's ``scan_chains.rpt``, when the parity is wrong, when the chains do not hold every scan flop of the netlist, or when a flop other than a synchroniser's first stage is not a scan flop. At the top, chains 0 to 15 run through the partitions, and their expected lengths come from the partitions' reports through the port buffers.

The command is ``make scan-shift LEVEL=tpf_bank`` (or ``tpf_seq``, ``tpf_top``).

Results
-------

.. list-table::
   :header-rows: 1

   * - level
     - chains
     - lengths measured
     - scan flops
     - run time
     - verdict
   * - ``tpf_bank``
     - 3
     - 557, 557, 556
     - 1,670
     - 58 s
     - PASS
   * - ``tpf_seq``
     - 4
     - 2,811, 2,811, 2,811, 2,808
     - 11,241
     - 361 s
     - PASS
   * - ``tpf_top`` with its partitions
     - 24
     - 12 bank chains and 4 sequencer chains as above, 520 (x6), 515, 530 (``apb_pclk``)
     - 22,086
     - 571 s
     - PASS
   * - ``tpf_bank`` with one scan input tied low (``make scan-shift-bad LEVEL=tpf_bank``)
     - 3
     - broken, 557, 556
     - 1,670
     - 52 s
     - FAIL, as intended

Every measured length equals the report, and each chain inverts exactly when its length is odd::

    scan-shift: chain  0 clk       report  2811  measured  2811  inverting
    scan-shift: chain  3 clk       report  2808  measured  2808  not inverting
    scan-shift: 11241 scan flops, 4 chains, 3111 shift cycles a clock, Verilator build 355 s
    scan-shift: PASS, tpf_seq, 4 chains of 11241 flops shift as reported (361 s)

The sequencer's chains are about five times the planned 550 flops, because the sequencer has about 11,200 flops in four chains. The plan's chain count needs a second look for the sequencer.

The cut netlist ties the ``SI`` pin of the middle scan flop low, and its chain shows no delayed copy of its input::

    scan-shift: bad input, SI of \u_fill.g_entry[2].tag_q[14]_reg tied low
    scan-shift: chain 0 (clk) is broken: no delay of its input appears at scan_out[0]
    scan-shift: FAIL, tpf_bank, 1 problems (52 s)

Second pass
-----------

On the final databases of this pass (``make scan-shift LEVEL=... SCAN_STAGE=final``) every
chain of every level shifts as reported. The top's run went through all 24 of its scan ports,
the partitions' chains included, on the database that the top's sign-off run read.

::

    scan-shift: chain  0 clk       report   557  measured   557  inverting
    scan-shift: PASS, tpf_bank, 3 chains of 1670 flops shift as reported (40 s)
    scan-shift: chain  3 clk       report  2730  measured  2730  not inverting
    scan-shift: PASS, tpf_seq, 4 chains of 10929 flops shift as reported (285 s)
    scan-shift: chain 23 apb_pclk  report   530  measured   530  not inverting
    scan-shift: PASS, tpf_top, 24 chains of 21775 flops shift as reported (263 s)

Third pass
----------

The ECO round now swaps a slow clock driver to its SLVT flavour, clock gates among them, and
the first run on the sequencer's new final database stopped in Verilator on
``ICGx1_ASAP7_75t_SL``, which had no model. The bench now gives every clock gate master in the
netlist the one clock gate model under its own name. Both partitions' third-pass final
databases then shift as reported.

::

    scan-shift: FAIL, verilator stopped with code 1, see build/checks/scan_shift/tpf_seq/verilator.log
    scan-shift: PASS, tpf_bank, 3 chains of 1670 flops shift as reported (26 s)
    scan-shift: PASS, tpf_seq, 4 chains of 10929 flops shift as reported (177 s)

What it does not cover
----------------------

- The netlists are placed, before the clock tree and hold repair, and the cell models have no delay. Shift timing is left to the shift-mode timing runs.
- Capture is not simulated, and neither are the clock gates with ``scan_en`` low.
- The first pass's top netlist drove ``scan_out[16]`` twice: the tie cell that held the port low in the RTL still drove a net named ``scan_out[16]``, which also fed partition pins, and ``write_verilog`` wrote that net under the port's name beside ``assign scan_out[16] = ...`` from the chain. The finish stage now renames such a net before the netlist is written (commit fa1074f), and the top's final netlist of the second pass drives the port once.
