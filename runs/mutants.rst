Mutant runs
===========

The mutant check draws 30 mutants over all modules of a level and 20 more in its control logic, and the bench must catch 26 and 14 of them. The draw follows the text of each expression, so an RTL change redraws the mutants of the lines it touches.

After the probe-accounting change (commit e5acc78) the sequencer's draw fell to 22 of 30 and 16 of 20 in CI. The survivors sat in the new repeat flags, the 16-request probe lead, the completion group arbiter and the miss window. The bench then checked the probe sum exactly in every run, sent small strides from every start quarter, counted the probes of each tile against its first 16 candidates and checked one-cycle miss windows (commit a08c17f).

.. list-table::
   :header-rows: 1

   * - level
     - all, before
     - all, after
     - control, before
     - control, after
   * - tpf_seq
     - 22 of 30
     - 28 of 30
     - 16 of 20
     - 17 of 20
   * - tpf_bank
     - 27 of 30
     - 27 of 30 (CI passes)
     - 17 of 20
     - 17 of 20
   * - tpf_top
     - 28 of 30
     - 28 of 30 (CI passes)
     - 19 of 20
     - 19 of 20

Survivors and why they survive
------------------------------

- Sequencer, the PROBES_SKIPPED adder's bit 5: the step at a load never reaches 32, because the probe walk drops a candidate as soon as its request leaves, so at most the request still in a context's buffer is left at a load. No input at the ports reaches it.
- Sequencer, the probe arbiter's pointer bit 9: every context is still served, only later, and the interface bounds no wait between descriptors' probes.
- Sequencer, the reset into one clock gate of the arrival queue (entry 51) and of one miss counter's carry register, and the progress write enable stuck at 1: the gated data needs no reset, the carry register always equals the upper word plus one when it is used, and the extra writes repeat the same record. We judge these equivalent at the ports.
- Bank, the partner-tag compare (slot bit 4) and the partner match stuck at 0: the only effect is fewer merged writes, which shows at the ports only through cycle-exact bank timing.
- Bank, the reset value of the wait counter, its top bit as a condition, the read stage valid stuck at 1 and the event valid stuck at 1: the counter is cleared in the first cycle after reset anyway, a fill_urgent hold forces a write long before the counter wraps, an extra line load is never sampled outside a read, and an event of zero quarters changes no slot counter.

What was not checked
--------------------

The bench does not yet measure the 16-cycle fill_urgent threshold exactly, and the check that no repeated line is probed has not been seen to fail on a bad input.
