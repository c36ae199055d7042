Sequencer, synthesis
====================

The first synthesis of the sequencer kept two of its three register files::

    2  458.648   fakeregfile_64x64

``u_rf2`` holds the progress record, which no output read at that time (since commit efb6930 the PROGRESS register reads it). The RTL marks the macro
instance ``keep``, but read_slang does not carry that attribute into Yosys, so the macro and
its input logic were removed. The synthesis script now sets ``keep`` on every instance of an
SRAM master before flattening, and all three register files stand in the netlist.

.. list-table::
   :header-rows: 1

   * - figure
     - first run
     - with keep
     - latest RTL
   * - cells
     - 38,315
     - 38,785
     - 49,843
   * - flops
     - 6,296
     - 6,447
     - 8,416
   * - register files
     - 2
     - 3
     - 3
   * - SLVT
     - 0%
     - 0%
     - 0%

The last column is the RTL as it stood at the end of this session, at ``NUM_CTX`` 12. It is
more than twice the estimate of 22,000 cells. With four banks of 5,739 and a top of 19,742
cells (partitions as black boxes), the tile comes to about 92,500 synthesised cells.

Not checked
-----------

- Whether the progress record should be read by some output; a macro that no output reads
  serves no function.
