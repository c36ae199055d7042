Sequencer, scan stitching
=========================

The first global placement of the sequencer stopped at stitching::

    Error: place.tcl, 226 scan: 4 free scan inputs and 0 outputs for 4 chains

Synthesis maps every constant 0 of the sequencer to one tie cell. Once the synthesis buffers
are removed, the four scan outputs share that tie net with register file inputs, so the test
that called a scan output free (no macro pin on its net) found none. A scan output is now free
when no partition drives it, and stitching moves the port onto a net of its own, driven by a
buffer from the last flop of its chain. The tie is removed only when nothing else uses it.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - chains stitched
     - 0
     - 4
   * - flops a chain
     - 
     - 2,088 (first run), 2,104 (latest RTL)

The bank's chains (3 x 557) were stitched the same way before and after the change.
