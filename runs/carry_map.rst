Carry networks in synthesis
===========================

The sequencer's worst placed paths ended in wide sums that Yosys maps with its own carry
logic. We mapped every ``$lcu`` cell with the Kogge-Stone network that ships with Yosys
(``synth -extra-map +/choices/kogge-stone.v``) and placed both partitions twice, with and
without it, from one RTL (commit ``efb6930``, ``NUM_CTX`` 12) and one flow. The flow was the
one described in :doc:`place_repair`, so each run gives the slack after repair_design and
again after repair_timing.

Sequencer
---------

.. list-table::
   :header-rows: 1

   * - figure
     - Yosys carry logic
     - Kogge-Stone
   * - synthesised cells
     - 50,081
     - 51,157
   * - cell area after synthesis
     - 7,161 um2
     - 7,286 um2
   * - setup WNS after repair_design
     - -494.9 ps
     - -418.7 ps
   * - failing endpoints after repair_design
     - 842
     - 301
   * - endpoint TNS after repair_design
     - -66,970 ps
     - -11,597 ps
   * - setup WNS after repair_timing, LVT and RVT
     - -426.3 ps
     - -333.4 ps

The run without the map was stopped during its SLVT pass, once the first pass had shown the
difference.

In both runs the worst path is the same, and it is not an adder::

    Startpoint: prb_ready (input port clocked by clk)
    Endpoint: u_probes.count[31]_reg
     500.00  500.00 ^ input external delay
      41.75  627.69 v _83660_/Y (NAND2x1_ASAP7_75t_L)
      42.29  710.45 v _83664_/Y (OR3x1_ASAP7_75t_L)
      ...                       (18 more OR gates)
      28.28 1365.70 v _84730_/Y (OA21x2_ASAP7_75t_L)
            -418.72   slack (VIOLATED)

The RTL builds the carry of the 32-bit PROBES counter from a log-depth prefix OR
(``tpf_seq_prefix``), but the netlist holds a chain of twenty OR gates that starts at the
probe handshake. ABC is given the whole 1,000 ps period and no input arrival times, so a chain
behind a port with 500 ps outside the block looks fast enough to it. A second synthesis with
``abc -D 600`` gave the same 51,157 cells, so a tighter ABC target does not restore the tree.
The RTL fix is to register the counter's step before the sum, so that the chain starts at a
flop. The RTL does this from commit ``a43b406`` on.

Staging bank
------------

.. list-table::
   :header-rows: 1

   * - figure
     - Yosys carry logic
     - Kogge-Stone
   * - synthesised cells
     - 5,739
     - 5,804
   * - setup WNS after repair_design
     - +91.5 ps
     - +75.4 ps
   * - setup WNS placed
     - +91.6 ps
     - +73.9 ps
   * - hold WNS placed, ideal clocks
     - +5.5 ps
     - +5.1 ps

The bank's worst path runs from ``fill_tag[21]`` into the pairing flag of the fill queue and
holds no sum, so the map only adds cells there.

Decision
--------

The sequencer maps its carry chains with Kogge-Stone (``carry_map`` in its settings). The
bank and the top keep Yosys's own carry logic. Flop names are untouched, because the map
only replaces ``$lcu`` cells and the names are given after generic synthesis.
