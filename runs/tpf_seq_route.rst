Sequencer, clock tree and routing
=================================

The sequencer went from its detailed placement through the clock tree, global route with
repair and detailed route to an ECO round, fill and GDS. The clock tree and global route ran
on eight threads.

Clock gates and rst_n
---------------------

The first tree missed setup by 214.6 ps before repair, and every one of the worst paths ended
at the enable of a clock gate. A gate is the root of its own subtree, so its clock comes about
165 ps before the clock of its registers, and the gate's setup at SS is 89 to 109 ps. The
reset term that ``tpf_clock_gate`` ORs into every enable made ``rst_n`` the worst input.
Cloning the gates made things worse (:doc:`clock_gate_clones`). The top's copy of the reset
register for the sequencer now stands at the sequencer's pin, and the port's budget went
from 400 ps to 200 ps (Port budgets, Sequencer).

::

    cts: register median clock arrival 423.0 ps at the slow corner
    cts: setup WNS -119.0 ps, hold WNS -66.9 ps before repair
    cts: setup WNS -24.9 ps, TNS -72.8 ps, hold WNS -51.1 ps, 63023 cells, 0.4% SLVT

The register files' clock pins sit behind their own gates and stayed on them. They came
within 15 ps of the register median, so the SRAM clock step added no buffer.

Hold at FF
----------

Hold repair after the tree found 5,962 endpoints and stopped at -66.4 ps with 4.8% more area.
The tree balances the ungated registers against the gated ones at SS with a chain of delay
buffers at its root, and the chain and the clock gates scale differently at FF. The worst
path ran from a gated register at 222 ps to an ungated one at 302 ps, and 5% of derate on
the whole uncommon path adds about 26 ps. 533 of the 646 endpoints still failing after
repair were scan inputs, where a chain steps from a gated register to an ungated one.

Repair at global route brought hold to -48.4 ps with a TNS of -160.3 ps, so about a dozen
endpoints were left for the ECO.

Global route
------------

Global route needed 30 extra rounds to clear its overflow, and ended with none at 30.1%
usage. M6 carries only 1.6% of the demand.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS
     - setup TNS
     - hold WNS
     - cells
     - overflow or DRC
     - minutes
   * - clock tree
     - -24.9 ps
     - -72.8 ps
     - -51.1 ps
     - 63,023
     -
     - 14.1
   * - global route and repair
     - -27.0 ps
     - -114.0 ps
     - -48.4 ps
     - 65,370
     - overflow 0
     - 44.6

The worst setup paths at global route are the inputs of slice 3 (``sl3_hit_miss`` and
``sl3_crd_return``, -27.0 and -23.4 ps), whose budget leaves 150 ps inside the sequencer
for a flop at the pin, and ``rst_n`` into a walk gate (-11.8 ps).

What is open
------------

- The placement was run twice from the same inputs at eight threads and gave two different
  databases. The clock tree and routes above come from the first one.
