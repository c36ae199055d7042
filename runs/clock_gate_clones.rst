Clock gate clones
=================

After the first sequencer clock tree, the worst setup paths all ended at the enable of a
clock gate. A gate is the root of its own subtree, so its clock arrives one subtree earlier
than the clock of its registers, and the gate's own setup at SS is 89 to 109 ps. The worst
path ran from ``rst_n`` through the reset term that ``tpf_clock_gate`` ORs into every
enable.

::

    Startpoint: rst_n (input port clocked by clk)
    Endpoint: g_ctx[1].u_ctx.u_probe_gate.u_icg
              (rising clock gating-check end-point clocked by clk)
     1312.06 gate clock, against 1476.75 at the launching register
      -88.79   library setup time
     -214.57   slack (VIOLATED)

We tried to clone each gate that drives more than 24 registers, one clone for each group of
nearby registers at the group's centre, so that each gate would stand one level above its
leaves. The clones moved the gate's clock only about 48 ps later, while each enable net now
drove several gates, and the tree builder's balancing raised the registers' median arrival
as well. Both levels got worse, and we took the clones out of the flow.

.. list-table::
   :header-rows: 1

   * - figure at the clock tree stage
     - without clones
     - with clones
   * - tpf_bank setup WNS before repair
     - -38.8 ps
     - -162.0 ps
   * - tpf_bank setup WNS after repair
     - +16.7 ps
     - -12.4 ps
   * - tpf_seq setup WNS before repair
     - -214.6 ps
     - -318.5 ps
   * - tpf_seq clone count
     -
     - 242
   * - tpf_bank clone count
     -
     - 64

The fix that followed is in the port budgets. The top's reset register for the sequencer
stands at the sequencer's ``rst_n`` pin, and its input budget went from 400 ps to 200 ps
(Port budgets, Sequencer). The sequencer repair after the tree without clones and with the
old budget ended at -100.9 ps on the descriptor gate's enable, and was stopped there. The
sequencer run with clones was stopped before its repair finished.
