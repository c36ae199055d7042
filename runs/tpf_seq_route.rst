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
   * - detailed route, extracted
     - -34.0 ps
     - -88.1 ps
     - -43.5 ps
     - 65,370
     - 0 violations
     - 196.9

The worst setup paths at global route are the inputs of slice 3 (``sl3_hit_miss`` and
``sl3_crd_return``, -27.0 and -23.4 ps), whose budget leaves 150 ps inside the sequencer
for a flop at the pin, and ``rst_n`` into a walk gate (-11.8 ps).

Detailed route
--------------

Detailed route ran on eight threads beside the top's runs and needed about 20 GB. Its
iterations ended with 18,304, 4,487 and 3,317 violations, each taking 45 to 50 minutes, and
the third was down to about 1,000 at 80%. Most violations were metal spacing on M3 and
end-of-line keep-outs on M2. After the second iteration M3 held 194,594 um of the 400,080 um
of signal wire and M6 only 3,110 um, as at global route. The layer adjustment of 0.15 is the
same on every layer, so global route fills the lowest vertical layer first. Larger adjustments
on M2 and M3 are the next change to judge at global route. The router reached no violation
after about 197 minutes, the route stage's own figure.

::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5
    Metal Spacing       21     52      0   1453      0     27      0     28      0
    Short                0     80      4    385      0     14      0      0      0
    eolKeepOut           0    666      0    194      0     45      0     16      0
    route: 0 violations after detailed route
    route: setup WNS -34.0 ps, TNS -88.1 ps, hold WNS -43.5 ps, 65370 cells, 0.4% SLVT

Second pass: the two halves of the tree
---------------------------------------

The build machine was replaced, and the sequencer was built again from the same RTL with the
flow of this pass (tie cells per output, the ECO's neighbour rule). Its clock tree ended
setup at -101.1 ps after repair, against -24.9 ps in the first pass, and global route at
-104.2 ps. The worst paths of both passes show why the slice and descriptor inputs are so
short of time.

The tree builder treats every clock gate as a macro. The root splits at the ``clk`` port
into a tree for the 225 gates and one for the 2,159 ungated registers, each with a chain of
delay buffers of its own, so the two halves share no buffer.

::

    [INFO CTS-0011]  Clock net "clk" for macros has 225 sinks.
    [INFO CTS-0011]  Clock net "clk_regs" for registers has 2159 sinks.

Port budgets count from the register nearest the mean arrival, which is a register behind a
completion slot's gate, on the gates' half. A port register on the other half then differs
from it by the whole 5% derate of both halves, with nothing for the common path to give back,
and in opposite senses at the two corners. On the placed tree the slice 2 throttle's
``miss_reg`` came 58 ps before the reference in the setup check at SS and 59 ps after it in
the hold check at FF. Its input path, the port, its buffer and one AND3, takes 97 ps at SS and
37 ps at FF, while the setup check left it 66 ps and the hold check asked for 71 ps. No place
for a buffer and no sizing meets both, and setup missed by 30.9 ps and hold by 33.7 ps.

::

    sl3_hit_miss to g_slice[3].u_throttle.miss_reg/D   setup at SS  -30.87 ps
    sl2_hit_valid to g_slice[2].u_throttle.miss_reg/D  hold at FF   -33.73 ps

The ``dsc_valid`` input loses the same way into the descriptor gate's enable, whose clock pin
comes 197 ps before the reference at SS. Its port buffer was sized to BUFx12f, so the port's
own driver sees 33 fF and takes 146 ps.

::

    dsc_valid to u_intake.u_descriptor_gate.u_icg/ENA  setup at SS  -104.17 ps (global route)

Repair cannot close the slice inputs, since the cost lies in the clock, and it closed only
part of the descriptor path. Two ways remain, and both are for the next pass. The gates can
hang on the registers' tree after it is built, so that the halves share their trunk and the
common path gives back most of the derate. Or the slice inputs' minimum budget can rise to
what the top's own wire delivers at FF, with the top's hold repair holding that figure at the
sequencer's pins.

Second pass: route, ECO and sign-off
------------------------------------

Detailed route ran on fourteen threads and ended with no violation after 88.8 minutes, against
about 197 minutes on eight threads in the first pass.

::

    tpf_seq    route       -49.0    -204.1     -33.4    -104.2   66069   0.4%                0    88.8

The ECO round did not complete. Its first attempt stopped with a Tcl error when its script was
edited while it ran, since OpenROAD reads a script as it goes. The second resized and buffered
1,283 cells, added 1,193 hold buffers without closing the slice inputs, and routed 23,528
nets again, those of the changed cells and of their neighbours. Its detailed route stopped
after about 40 minutes with the router's DRT-1231 on a scan enable pin, the same error as the
first pass's trial, so routing the neighbours' nets again does not cure it. A trial on a copy
of the database that padded every cell by one site in the ECO's legaliser stopped at once with
DPL-0033, since the locked cells do not keep that padding.

::

    eco: 1283 cells new, moved or resized, 23457 nets on them and their neighbours
    [ERROR DRT-1231] Pin g_slice\[1\].u_throttled.high_plus_one\[4\]_reg/SE does not have access point

The sequencer therefore went to fill and GDS without the ECO round (``SKIP_ECO=1``), and its
sign-off run read this routed database. Its placement came from the flow of commit 4dbf204,
before port buffers were set beside their ports, so a build from the current flow places it
again.

.. list-table::
   :header-rows: 1

   * - sign-off run
     - setup at SS
     - hold
     - slew pins at SS
     - structure
   * - first pass
     - -32.7 ps, 10 endpoints
     - -42.4 ps at SS, -41.6 ps at FF
     - 15, worst 386 ps
     - reserved status bits not yet listed
   * - second pass
     - -57.1 ps, 36 endpoints
     - -30.9 ps at FF, 5 endpoints
     - 6, worst 386 ps
     - ``sts_progress[19]`` with two drivers

The worst setup path is now ``dsc_valid`` into the descriptor gate's enable, and the worst hold
path is still ``sl2_hit_valid`` into the slice 2 throttle. The six slew pins are the register
files' read and write gate outputs. The structure miss came from this pass's own tie step: the
shared tie net kept the name ``sts_progress[19]``, which the netlist joins to that port, while
the port had a tie of its own. The flow now renames the shared net (commit 938c7c6), and the
sequencer's placed database then gives each of the four outputs a net of its own, but the
database signed off here was placed before that fix.

Second pass: port net names
---------------------------

The top's global-route database showed the same fault as the sequencer's ``sts_progress[19]``
on another port: a tie net named ``scan_out[16]`` fed four bank pins, while the port itself
hung on a net of the port buffer's. The tie step's rename covers only its own case, so the
finish stage now renames every net that keeps a port's name without driving that port, just
before the netlist is written (commit fa1074f). On the sequencer's routed database it renamed
one net, and the structure check then passed.

::

    finish: 1 nets named after a port they do not drive renamed

The sequencer's routed database was taken through fill, GDS and views again with that stage,
and signed off again with ``--record``. Nothing else in it changed, and its timing views came
out byte for byte the same as before. The run ends ``SIGNOFF OPEN`` with 25 checks passing,
and slack and electrical open on the pending list with the figures of the second pass.

::

    SIGNOFF OPEN tpf_seq (not signed off): 25 passed; open: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Third pass: the descriptor pins, minimum budgets and gate enable skew
---------------------------------------------------------------------

The second pass's sign-off run named three causes, and this pass takes a remedy for each.

- ``dsc_valid`` and ``dsc_ready`` stood at the south end of the west edge, 110 um from the
  intake (y = 9.3 um against the intake's mean of 119 um), so the port buffer drove a wire
  buffer 60 um away before the descriptor gate's enable. The pin plan now puts them between
  the descriptor data and the probe pins, next to the intake. The top's west pins follow.
- The slice inputs missed hold because their registers are clocked after the budgets'
  reference at FF. They now take a minimum budget of 40 ps, which the routed top gives with
  65.4 ps to spare (Port budgets, Minimum budgets). Each slice input feeds one gate ahead of
  its register, so in this build it went there without a port buffer, which had taken 30 ps
  of the far slices' 150 ps. Sign-off requires the buffer, and the flow puts it back.
- A clock gate whose enable misses setup while its registers launch with time to spare gets
  buffers ahead of its clock pin after setup repair at the tree (``gate_skew_rounds``). The
  descriptor gate took one buffer, its enable at +13.3 ps and its registers' launch at
  +99.6 ps.

::

    place: 12 inputs left without a port buffer
    cts: round 1, 1 buffers ahead of u_intake.u_descriptor_gate.u_icg, enable 13.3 ps, launch 99.6 ps

The first build also put four buffers ahead of the read gate of ``u_rf2``. The register file's
inputs then needed 40 ps more hold, repair put that into hold buffers on the configuration
ports at the crowded north-west corner, and global route overflowed in 37 cells there. The
repair that follows global route then stopped with GRT-0232, since each call of
``global_route`` sets its own congestion rule and the incremental one did not allow overflow.
A gate that clocks a macro now gets no skew buffers, and the incremental calls allow overflow
as the first call does.

The second build still overflowed in 35 cells at the same corner, and its worst path before
repair at global route was -173.5 ps, from ``cfg_hash_mask0[36]`` through two hold buffers
ahead of the port buffer, 139 ps on the port's own net alone. The configuration inputs
therefore take a 40 ps minimum budget as well (53.9 ps to spare on the routed top). The third
build then routed globally with no overflow, at -60.4 ps before repair and -53.5 ps after,
and detailed route took 46 minutes at fourteen threads with no violation.

::

    global route: overflow 0
    global route: setup WNS -60.4 ps, hold WNS -18.8 ps at global route
    tpf_seq    grt         -53.5    -109.8     -19.5     -69.0   66305   0.4%         0           12.6
    tpf_seq    route       -26.7     -59.0     -16.1     -43.2   66305   0.4%                0    46.1

The ECO's first round routed 3,086 nets again with no violation and ended at -17.8 ps of
setup and -16.0 ps of hold. Its second round stopped in setup repair with RSZ-0074, on a net
that the first round had not touched, whose wires the global router read as reaching one of
its two pins. The second round now only sizes and swaps for setup, and it was run again by
hand from the first round's database, with the ECO stage's stamp carried over, since the
change does not touch the first round.

::

    eco: 3086 nets to route again
    eco: setup WNS -17.8 ps, TNS -56.0 ps, hold WNS -16.0 ps, 67818 cells, 0.4% SLVT
    [ERROR RSZ-0074] Failed to build tree from global routes for pin '_88016_/Y' and net '_46937_' at grid (64125, 117135): found route to 1 pins, expected 2

The sign-off run (``signoff run signoff/tpf_seq.toml --record -j 6``, 13 minutes) ends
``SIGNOFF OPEN`` with 24 checks passing. The descriptor gate no longer appears among the misses.
Setup misses by 16.1 ps at SS on 6 endpoints: the slice 3 throttle's input registers, the read
gate enable of ``u_rf2`` (-13.4 ps) and two of context 7's ``next_line`` registers (-4.8 ps).
Hold misses by 20.3 ps at SS, 16.6 ps at TT and 14.4 ps at FF on 2 endpoints, the slice 2
throttle's input registers. One register's clock pin sees 71.5 ps
of slew at TT, since the sequencer's ECO swaps clock drivers only from 85 ps at SS, and the
threshold is now 65 ps, as at the bank. The electrical check also requires a buffer at every
port, so the far slices' six inputs fail it, and the flow buffers every port again. Power is
20.8 mW and IR drop 0.29%. Scan shift passes on the four chains (10,929 flops), once its bench
models the clock gates that the ECO swaps to SLVT, and the placement check reads 63.0%
utilisation, above its window of 49.8% to 59.0%.

::

    fail setup/func/SS: -0.016139 ns (at least 0), sl3_hit_valid to g_slice[3].u_throttle.miss_reg/D; 6 of 22272 endpoints miss
    fail hold/func/SS: -0.020344 ns (at least 0), sl2_hit_valid to g_slice[2].u_throttle.miss_reg/D; 2 of 22272 endpoints miss
    fail slew/func/TT: 71.546 ps (at most 60), g_slice[0].u_throttle.miss_reg/CLK; 1 of 10929 pins over
    fail port_buffers: 6 ports meet logic with no buffer or pad between: sl2_crd_return, sl2_hit_miss, sl2_hit_valid, sl3_crd_return, sl3_hit_miss and 1 more
    SIGNOFF OPEN tpf_seq (not signed off): 24 passed; open: slack, clocks, electrical

The slice inputs' path is now the port and one AND3 into the register, and it still misses
both ways, because the register is clocked about 68 ps away from the budgets' reference in
the sense that hurts each check: the reference is a register behind a clock gate, on the
tree's other half. Two trials at global route, on copies of this build from placement, show
the way to close them. With a 60 ps minimum on the slice inputs hold at the slice registers
met. With the register leaves also aligned to the median arrival, as the top does to its 80th
percentile, the slice setup paths left the worst list as well. The worst path of both is
then the read gate enable of ``u_rf2``, which the tree builder's gate skew leaves out since
it clocks a macro.

.. list-table::
   :header-rows: 1

   * - build at global route
     - setup
     - hold
     - worst setup path
   * - this build
     - -53.5 ps
     - -19.5 ps
     - ``rst_n`` into the ``u_rf2`` read gate enable
   * - trial, slice minimum 60 ps
     - -53.5 ps
     - -4.5 ps
     - the same
   * - trial, slice minimum 60 ps, leaves aligned to the median
     - -39.0 ps
     - -8.8 ps
     - ``cfg_progress_slot[0]`` into the ``u_rf2`` read gate enable

The next build, with every port buffered again, the 60 ps slice minimum and the leaves aligned
to the median, reached global route with no overflow and met hold there (+3.8 ps), but its
setup is -58.5 ps on the slice 3 inputs. The port buffer takes 30.1 ps of that path again, and
the leaf alignment moved the budgets' reference register 15.7 ps later (554.6 ps against
538.9 ps) while the slice register stayed at 471.8 ps. The trial's gain on the slice paths
therefore came with the unbuffered inputs, which sign-off does not allow, and the leaf
alignment is out of the sequencer's settings again. That build's detailed route had not
finished when this record was written.

::

    tpf_seq    grt         -58.5    -288.8       3.8       0.0   66422   0.4%         0           11.6

Fourth pass: far slice minimum and port register skew
-----------------------------------------------------

The build machine was replaced again, and the sequencer was built from synthesis with the
flow of commit d7af407. The far slices' inputs (``sl2_*`` and ``sl3_*``) now take a 100 ps
minimum budget (Port budgets, Minimum budgets), every port has its buffer again, and the tree
stage has a step of its own for the registers behind those inputs. After the tree it times
each such register's setup from the ports, and puts buffers in series ahead of its clock pin
while its own launch keeps 40 ps and its data pins' hold keeps 20 ps. Placement gave the same
figures as the previous machine's from the same inputs, +7.8 ps at 54.9% with 53,948 cells.
Commit 9a9e3c6 later changed the tree and global route scripts in ways that a partition's
settings do not reach, so the stages' stamps were carried over and nothing was built again.

::

    cts: round 1, 2 buffers ahead of g_slice\[3\].u_throttle.miss_reg, setup -40.4 ps, hold 79.5 ps, launch 196.1 ps
    cts: round 1, 1 buffers ahead of g_slice\[2\].u_throttle.miss_reg, setup -23.2 ps, hold 63.2 ps, launch 181.2 ps
    tpf_seq    cts         -37.4     -81.5     -22.2    -229.2   65712   0.4%                      6.0
    tpf_seq    grt         -42.4    -147.6      -3.5     -10.0   66051   0.4%         0           10.3
    tpf_seq    route       -45.6    -119.1      -2.0      -6.4   66051   0.4%                0    48.5

The step delayed both ``miss_reg`` registers, and the slice 2 and 3 ``hit_miss`` paths now miss
setup by only 13.1 and 4.2 ps at sign-off. It left the ``credit_in`` registers alone, since their
own launch into the throttles' ``allowance`` registers has no slack (-10.3 ps after detailed
route). On the flow's extraction ``credit_in`` of slice 3 is clocked at 436.8 ps and the
budgets' reference register at 515.9 ps, and the port buffer takes 30.3 ps of the path, so
``sl3_crd_return`` misses by 45.6 ps. The read gate enable of ``u_rf2`` misses by 23.7 ps at
detailed route, but not at sign-off.

Detailed route took 48.5 minutes at twelve threads with no violation. The ECO's first round
stopped once on DRT-1231 at ``g_slice[3].u_throttled.count[7]_reg/SE``, routed that net again
on its second attempt with 2,914 others, and ended with no router violation at -45.8 ps and
hold -7.6 ps, in 41.8 minutes. The second round stopped with RSZ-0074 on a buffer of the first
round, as in the third pass, so the first round's database went to fill and GDS.

::

    eco: 2914 nets to route again
    eco: setup WNS -45.8 ps, TNS -94.9 ps, hold WNS -7.6 ps, 67439 cells, 0.4% SLVT
    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'rebuffer7193/Y' and net 'net7193' at grid (58995, 86925): found route to 1 pins, expected 2
    eco: round 2 stopped, the first round's database stands

The sign-off run (``signoff run signoff/tpf_seq.toml --record -j 6``, 20 minutes beside the
top's detailed route) ended ``SIGNOFF FAIL`` only because the electrical and clocks checks now
pass under their pending rows, which we removed. The same run repeated then ended ``SIGNOFF
OPEN`` with 26 checks passing and slack open. Every port has its buffer, the worst clock
slew is 37.9 ps at TT, the port registers' skew 43.0 ps, IR drop 0.29% and power 20.7 mW. Hold
at the slice inputs is met. Slack stays open. Setup misses by 44.7 ps at SS on 6 endpoints,
``sl3_crd_return`` and ``sl2_crd_return`` (-24.4 ps) into the credit registers, the two
``hit_miss`` inputs and one throttle path inside. Hold misses by 3.7 to 7.6 ps on one scan
link, ``u_config.hash_mask1[27]`` into context 0's ``cursor_line[33]``. Scan shift passes on
the four chains (10,929 flops), and the placement check reads 62.9% utilisation, still above
its window of 49.8% to 59.0%.

::

    fail setup/func/SS: -0.044725 ns (at least 0), sl3_crd_return to g_slice[3].u_throttle.credit_in_reg/D; 6 of 22272 endpoints miss, by 0.09038 ns in all
    fail hold/func/FF: -0.007644 ns (at least 0), u_config.hash_mask1[27]_reg/QN to g_ctx[0].u_ctx.cursor_line[33]_reg/SI; 1 of 22272 endpoints miss, by 0.007644 ns in all
    pass port_skew/func/SS/clk: 0.043012 ns (at most 0.05), g_slice[3].u_throttle.miss_reg/CLK at 0.521, mean 0.4779
    SIGNOFF OPEN tpf_seq (not signed off): 26 passed; open: slack; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    scan-shift: PASS, tpf_seq, 4 chains of 10929 flops shift as reported (193 s)
    layout check tpf_seq: 3 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - sign-off run
     - setup at SS
     - hold at FF
     - unbuffered ports
     - clock slew at TT
   * - third pass
     - -16.1 ps, 6 endpoints
     - -14.4 ps (-20.3 ps at SS), slice 2 inputs
     - 6
     - 71.5 ps, 1 pin
   * - fourth pass
     - -44.7 ps, 6 endpoints
     - -7.6 ps, one scan link
     - 0
     - met (37.9 ps)

The far slices' setup now needs the credit registers clocked later, which needs their launch
paths into ``allowance`` shortened first, or a larger share of the cycle for those inputs at
the top.

Fifth pass: credit register skew on the routed database
-------------------------------------------------------

The flow is that of commit 5865002. The sequencer's stamps no longer matched commit 9f3a2b4's
placement and tree scripts, so make built it again from global placement on the same machine, at six threads and with the
same settings. Placement, the tree and global route repeated the fourth pass's figures, and
detailed route read -45.0 ps against -45.6 ps. Later changes of this pass to the placement and
tree scripts are steps that only the top's settings turn on, and the stamps of those stages
were carried over.

The fourth pass left ``sl3_crd_return`` 44.7 ps short at sign-off, with the slice 3 credit
register clocked about 79 ps before the budgets' reference. The ECO now has a step of its own
for the registers behind the far slices' inputs (``eco_port_skew_inputs``). On the extracted
database it puts buffers in series ahead of each such register that misses 20 ps of setup,
bounded by its inputs' hold, by its own launch and by the clock arrival of the registers on
port paths, and setup repair then takes up the launched paths.

The first run of the step let the launch go to -60 ps and set no bound on the arrival. It put
three buffers ahead of slice 3's credit register and one ahead of each ``miss_reg``. Repair
brought the launched paths to +7.8 ps before the round's route and -38.6 ps after it, and the
sign-off run ended ``SIGNOFF FAIL``: setup -38.6 ps on 18 endpoints, and the port registers'
skew 67.6 ps at SS, where 50 ps is allowed, at slice 3's ``miss_reg``.

::

    eco: 3 buffers ahead of g_slice\[3\].u_throttle.credit_in_reg, setup -45.0 ps, hold 85.4 ps, launch 26.8 ps
    fail setup/func/SS: -0.038586 ns (at least 0), g_slice[3].u_throttle.credit_in_reg/QN to g_slice[0].u_throttle.credits[5]_reg/D; 18 of 22272 endpoints miss, by 0.3456 ns in all
    fail port_skew/func/SS/clk: 0.067569 ns (at most 0.05), g_slice[3].u_throttle.miss_reg/CLK at 0.5454, mean 0.4778; 3 of 2728 port registers over

The step now keeps each register within 40 ps of the mean arrival at the 2,728 registers on
port paths, and lets the launch go to -30 ps. The slice 3 credit register sits 7.9 ps before
that mean, so it takes one buffer. The round routed on its first attempt, with the two nets
that the first run's attempts had named listed beforehand, and ended at -25.3 ps. The second
round was not run, since it stopped with RSZ-0074 on the credit register's output net in the
first run, as in the earlier passes.

::

    eco: 2728 port registers, mean clock arrival 511.7 ps
    eco: 1 buffers ahead of g_slice\[3\].u_throttle.credit_in_reg, setup -45.0 ps, hold 85.4 ps, launch 26.8 ps, clock -7.9 ps from the mean
    tpf_seq    eco         -25.3     -99.0      -5.6      -5.6   67460   0.4%                0    36.0

The sign-off run (``signoff run signoff/tpf_seq.toml --record -j 6``, 15 minutes beside the
top's) ended ``SIGNOFF OPEN`` with 26 checks passing and slack open. Setup misses by 20.7 ps
on 11 endpoints, from 44.7 ps on 6: ``sl2_crd_return`` (-20.7 ps), whose register the window
left alone, ``sl3_crd_return`` (-18.0 ps), two paths that slice 3's credit register launches
(-10.1 ps) and the slice 2 ``hit_miss`` input (-9.5 ps). The port registers' skew and the
clock slew pass. Hold misses by 5.6 ps at FF on the same scan link as in the fourth pass. Scan
shift passes on the four chains, and the layout check passes its three checks.

::

    fail setup/func/SS: -0.020676 ns (at least 0), sl2_crd_return to g_slice[2].u_throttle.credit_in_reg/D; 11 of 22272 endpoints miss, by 0.08048 ns in all
    fail hold/func/FF: -0.005554 ns (at least 0), u_config.hash_mask1[27]_reg/QN to g_ctx[0].u_ctx.cursor_line[33]_reg/SI; 1 of 22272 endpoints miss, by 0.005554 ns in all
    SIGNOFF OPEN tpf_seq (not signed off): 26 passed; open: slack; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    scan-shift: PASS, tpf_seq, 4 chains of 10929 flops shift as reported (455 s)
    check clock_skew: pass (registers from 355.6 to 432.1 ps, mean 390.0, window 50 ps, farthest 42.0 ps off at g_slice[3].u_throttle.miss_reg/CLK, ...)

.. list-table::
   :header-rows: 1

   * - sign-off run
     - setup at SS
     - hold at FF
     - port register skew at SS
   * - fourth pass
     - -44.7 ps, 6 endpoints, TNS -90.4 ps
     - -7.6 ps, one scan link
     - 43.0 ps
   * - fifth pass, first ECO run
     - -38.6 ps, 18 endpoints, TNS -345.6 ps
     - -5.5 ps, one scan link
     - 67.6 ps (fails)
   * - fifth pass
     - -20.7 ps, 11 endpoints, TNS -80.5 ps
     - -5.6 ps, one scan link
     - passes

The window and the budgets' reference pull apart here. The reference is the mean arrival at
all registers, and the registers on port paths sit about 40 ps before it, so a far slice's
input register can come no later than about the reference itself. The rest of the miss needs a
larger share of the cycle for those inputs at the top, or their register stage at the pin.

Sixth pass: make signoff from a clean checkout
----------------------------------------------

``make signoff`` on a fresh clone of commit 7e1ba34, with an empty build folder, built the
sequencer from its RTL to views in 2 hours 16 minutes at eight threads, beside the bank. Detailed
route read -46.1 ps against the fifth pass's -45.0 ps. The ECO's first round routed on its third
and last attempt. The first attempt stopped after 7 minutes with DRT-1231 on the SE pins of
``g_ctx[0].u_ctx.next_row_address[34]_reg`` and ``g_ctx[10].u_ctx.slice_valid_reg``, the same
two that the fifth pass listed by hand, and the second after 23 minutes on the SE pin of
``g_slice[3].u_throttled.count[7]_reg``. The third took 37 minutes. The second round stopped
with RSZ-0074 on the credit register's output net, as before, so the first round's database
stands.

::

    tpf_seq    route       -46.1    -102.7      -1.4      -1.7   66051   0.4%                0    44.9
    eco: net6420 listed for the next attempt, from g_ctx\[0\].u_ctx.next_row_address\[34\]_reg/SE
    eco: net6492 listed for the next attempt, from g_ctx\[10\].u_ctx.slice_valid_reg/SE
    eco: net7121 listed for the next attempt, from g_slice\[3\].u_throttled.count\[7\]_reg/SE
    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'g_slice\[3\].u_throttle.credit_in_reg/QN' and net '_12910_' at grid (68685, 4845): found route to 1 pins, expected 2
    tpf_seq    eco         -25.7    -136.6      -6.1      -6.1   67397   0.4%                0    37.2

The sign-off run, at four jobs, took 27 minutes and ends ``SIGNOFF OPEN`` with 26 checks
passing and slack open. Setup misses by 23.4 ps on 10 endpoints, the worst again
``sl2_crd_return`` into slice 2's credit register and the next four paths that slice 3's
credit register launches (-18.8 to -15.5 ps), and hold by 6.1 ps at FF, 3.3 ps at TT and
1.6 ps at SS on the same scan link as before, ``u_config.hash_mask1[27]`` into the SI pin of
context 0's ``cursor_line[33]``. Power reads 20.7 mW. Scan shift passes on the four chains
(10,929 flops) and the layout check passes its three checks. The floorplan check fails its
utilisation at 62.8%, above its window of 49.8% to 59.0%, as in the earlier passes.

::

    fail setup/func/SS: -0.023406 ns (at least 0), sl2_crd_return to g_slice[2].u_throttle.credit_in_reg/D; 10 of 22272 endpoints miss, by 0.1286 ns in all
    fail hold/func/FF: -0.006096 ns (at least 0), u_config.hash_mask1[27]_reg/QN to g_ctx[0].u_ctx.cursor_line[33]_reg/SI; 1 of 22272 endpoints miss, by 0.006096 ns in all
    SIGNOFF OPEN tpf_seq (not signed off): 26 passed; open: slack; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults

.. list-table::
   :header-rows: 1

   * - sign-off run
     - fifth pass
     - sixth pass, clean checkout
   * - setup at SS
     - -20.7 ps, 11 endpoints
     - -23.4 ps, 10 endpoints
   * - hold at FF
     - -5.6 ps, 1 endpoint
     - -6.1 ps, 1 endpoint
   * - hold at SS
     - passes
     - -1.6 ps, 1 endpoint
   * - cells
     - 67,460
     - 67,397
   * - ECO attempts
     - 1, two nets listed by hand
     - 3, no net listed beforehand

Thirteenth pass: the sequencer from the mended RTL
--------------------------------------------------

Commit d77b037 changes two of the sequencer's units. The loader now loads a descriptor only
into a context that holds no request, and the token bucket is held full from the shadow's
``BURST`` from reset until ``RUN`` is first set. We built the sequencer again from synthesis
with the committed flow, at eight threads up to global route and at twelve from detailed
route on, once the bank no longer needed its cores. The build folder did not come over to this
pass's machine, so every stage ran.

::

    tpf_seq       53234    53009      225        0    0.0%    10921       3
    tpf_seq          8.2       0.0       4.9   53793    0.0%   54.9%
    tpf_seq    cts         -22.6     -24.9     -22.2    -110.4   64739   0.4%                     14.0
    tpf_seq    grt         -16.5     -30.2      -2.3      -4.9   65144   0.4%         0           32.9
    tpf_seq    route       -20.7     -45.5      -6.6      -8.3   65144   0.4%                0   126.5

Synthesis gives 53,234 cells against 53,322 for the frozen RTL, and placement leaves the same
54.9% utilisation. Setup is better at every stage than in the sixth pass, by 25.4 ps at
detailed route (-20.7 against -46.1 ps), and hold at detailed route is 5.2 ps worse (-6.6
against -1.4 ps). We have not traced which paths gave the gain. Detailed route took 126.5
minutes at twelve threads on this machine, against 44.9 minutes at eight on the sixth pass's.

The ECO's first round stopped twice with DRT-1231 after detailed route had run for most of an
hour, on the SE pins of ``g_ctx[4].u_ctx.probe_more_reg`` and
``u_cpl.g_slot[32].id[5]_reg``, and then on the SI pin of
``u_cpl.g_slot[44].remaining[3]_reg``. Each stop costs a full attempt, about 70 minutes here.

::

    eco: net6829 listed for the next attempt, from g_ctx\[4\].u_ctx.probe_more_reg/SE
    eco: net6773 listed for the next attempt, from u_cpl.g_slot\[32\].id\[5\]_reg/SE
    eco: _07966_ listed for the next attempt, from u_cpl.g_slot\[44\].remaining\[3\]_reg/SI

Commit 98b477f then changed the loader again, so this layout no longer matches the RTL and
serves only as a guide to the mended sequencer's timing. We stopped the third attempt about an
hour in, at 1,213 violations in detailed route, and started the sequencer again from synthesis
on commit 510966c. Its synthesis and placement read as below, against 53,234 cells, +8.2 ps and
54.9% for d77b037, so the staged loader costs half a point of utilisation and leaves setup met
at placement.

::

    tpf_seq       56081    55856      225        0    0.0%    11094       3
    tpf_seq          0.0       0.0       5.0   57290    0.0%   55.4%

That build was still running when we wrote this record, so the sequencer has
no ECO result, views, GDS or sign-off run from the mended RTL yet. The sixth pass's sign-off
figures describe the RTL of commit bbf1f92, before the mends.

Fourteenth pass: the grant off the clock gates
----------------------------------------------

The build from commit 510966c reached the tree stage and read -270.8 ps of setup at SS before
repair, on 4,589 endpoints. The worst ended at the contexts' prepare and walk clock gates. Their
enables took the load, which followed the arbiter's grant in the same cycle, and the gates are
clocked about 200 ps before the registers behind them (runs/num_ctx.rst, The grant off the
clock gates). No repair closes that, so we stopped the build in its tree stage. Commit 400e085
loads a staged descriptor only into a context that holds no request, and the bench's rate runs
lose no cycle without the grant.

The ECO's first round on commit d77b037 had stopped twice with DRT-1231. With ``scan_en`` freed,
its hold repair found 1,427 endpoints, the worst the SE pin of ``u_cpl.written[228]_reg`` at
-60.2 ps at FF, while with ``scan_en`` held at 0 the round's report read -6.6 ps. Neither
sign-off mode times the scan flops' SE pins, since both hold them constant. Hold repair put 65
buffers into the routed design, and the router then stopped on SE pins and on one SI pin. We
have not proved that those buffers caused the stops, but every stop since the sixth pass fell
on a scan flop, most on an SE pin. Commit bf326a6 leaves the SE pins out of the ECO's hold repair where a level sets
``eco_skip_scan_enable_hold``, as the sequencer now does. The earlier stages still repair them.

We built the sequencer from synthesis on commit 400e085 at twelve threads, beside the top from
the sequencer's clock tree views at six.

::

    tpf_seq       56369    56144      225        0    0.0%    11094       3
    tpf_seq         10.7       0.0       5.3   56940    0.0%   54.9%
    tpf_seq    cts         -36.4     -67.8     -25.9    -129.8   67919   0.4%                     15.8
    tpf_seq    grt         -23.8     -99.9       1.3       0.0   68502   0.4%        38           39.8

Placement meets setup with 10.7 ps to spare at 54.9%, against 0.0 ps and 55.4% with the grant
in the load. After the tree the worst path is ``cfg_progress_slot[3]`` into the read gate of
``u_rf2``, at -36.4 ps. The gate is clocked 300 ps before the registers, and its input budget
counts from their mean arrival. The next are the far slices' credit inputs at -18.5 and
-12.8 ps. Hold misses by 25.9 ps at ``g_slice[3].u_throttle.miss_reg``, which the tree stage
had clocked two buffers later for its own input. Global route repairs hold to +1.3 ps and
leaves setup at -23.8 ps, on the same read gate, on two contexts' prepare gates, whose enables
come from every context's ``buffer_valid`` through the idle prefix, and on
``sl3_crd_return``. The first global route left 38 edges over capacity along the north edge,
where the ``sts_errors`` and ``cfg_`` pins come in on M3 and M5, and the repair's incremental
route kept them. We let detailed route run on it.

::

    tpf_seq    route       -19.5    -542.6       2.1       0.0   68502   0.4%                0   176.4

Detailed route ended with no violation after 176.4 minutes, beside the top's route. Its last
nine violations, kept for four iterations, were M5 spacing between the south edge's slice pins
and the VSS strap ends at y = 0.52 um. Setup reads -19.5 ps, from context 1's ``buffer_valid``
through the idle prefix and the load into context 0's walk registers, and hold +2.1 ps with
``scan_en`` held at 0.

The ECO's first round clocked both far slices' credit registers one buffer later, repaired
setup to +9.0 ps on its own session, and left the 11,094 SE pins out of hold repair. With
``scan_en`` freed it still found 1,310 endpoints short of its 12 ps hold margin and put in
1,328 hold buffers, so its route took up 2,990 nets. That route's first iteration ended at 5,781
violations after about 20 minutes. It ended with no violation after 19 iterations, and the
round took 107.3 minutes. On its own extraction it read -27.2 ps of setup and -13.1 ps of hold,
both worse than the routed database it started from.

::

    tpf_seq    eco         -27.2    -278.1     -13.1     -42.4   69866   0.4%                0   107.3
    tpf_seq    final       -27.2    -278.1     -13.1     -42.4   69866   0.4%                      3.5

The worst setup paths now run from ``prb_ready`` into ``u_probe.output_entry``, which the
routed database did not list among its worst, and the worst hold paths from the loader's
``load_stride`` registers into context 11's ``stride`` registers. The nets rerouted round the
hold buffers took both. The second round stopped with a segmentation fault inside
``repair_timing``'s buffer removal move, so the first round's database stands, as make
provides. Fill, GDS and the routed views followed.

::

    Startpoint: prb_ready (input port clocked by clk)   Endpoint: u_probe.output_entry[10]_reg   -27.19   slack (VIOLATED)
    Startpoint: u_load.load_stride[18]_reg   Endpoint: g_ctx[11].u_ctx.stride[19]_reg   -13.07   slack (VIOLATED)

The thirteenth pass's first attempt, on commit d77b037 and with the SE pins in, had put in 65
hold buffers for 1,427 endpoints. Here each endpoint took about one buffer, and their route ran
over the whole block at about 20 minutes an iteration. We have not found why the two rounds
differ so much, and the change of bf326a6 has not been compared on one database. No DRT-1231
stop came in this round.

The sign-off run on the final database, from the repository at commit 03f6c5f, ends
``SIGNOFF OPEN``. Setup misses by 49.3 ps at SS on 64 endpoints, 22.1 ps worse than the flow's
extraction, on the same ``prb_ready`` paths. Hold misses at every corner on up to six scan
links from ``u_load.load_stride`` into context 11's ``stride`` registers, by 13.1 ps at FF.
The port registers' skew fails at slice 2's miss register, clocked 64.7 ps after the port
registers' mean at SS where 50 ps is allowed. The tree stage gave it two buffers for its own
input, and that step, unlike the ECO's, has no bound on the distance from the mean. Scan shift
passes on the final database (4 chains, 11,094 flops), and the layout check fails its clock
skew on the same register (62.9 ps from the mean at SS).

::

    fail setup/func/SS: -0.049319 ns (at least 0), prb_ready to u_probe.output_entry[10]_reg/D; 64 of 22602 endpoints miss
    fail hold/func/FF: -0.013075 ns (at least 0), u_load.load_stride[18]_reg/QN to g_ctx[11].u_ctx.stride[19]_reg/SI; 6 of 22602 endpoints miss
    fail port_skew/func/SS/clk: 0.064669 ns (at most 0.05), g_slice[2].u_throttle.miss_reg/CLK at 0.5143, mean 0.4496

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - sixth pass, commit bbf1f92
     - fourteenth pass, commit 400e085
   * - setup at SS
     - -23.4 ps, 10 endpoints
     - -49.3 ps, 64 endpoints
   * - hold at FF
     - -6.1 ps, 1 endpoint
     - -13.1 ps, 6 endpoints
   * - port registers' skew at SS
     - passes
     - 64.7 ps, 1 register

::

    eco: 1 buffers ahead of g_slice\[3\].u_throttle.credit_in_reg, setup -13.0 ps, hold 77.7 ps, launch 24.9 ps, clock -6.0 ps from the mean
    eco: 1 buffers ahead of g_slice\[2\].u_throttle.credit_in_reg, setup 2.6 ps, hold 64.0 ps, launch 11.8 ps, clock +11.4 ps from the mean
    eco: 11094 scan enable pins left out of hold repair
    [INFO RSZ-0046] Found 1310 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1328 hold buffers.
    eco: 2990 nets to route again

Fifteenth pass: the SDC read after the wires
--------------------------------------------

The fourteenth pass's sign-off run read setup 22.1 ps worse than the flow's own extraction, on
the same ``prb_ready`` paths. Both count the input budgets from the register that the SDC picks
as it is read, the one nearest the mean clock arrival. Sign-off reads its parasitics before the
SDC and picked ``g_ctx[1].u_ctx.request_lines_before[8]_reg``, clocked at 484.1 ps at SS. The
flow's route, ECO and finish stages read the SDC first, while the tree was still timed without
its wires, and picked ``g_slice[0].u_misses.high_plus_one[0]_reg``, clocked at 462.0 ps and
21 ps before the mean once the wires are read. Every port path of the flow's reports and repair
after the tree therefore had about 22 ps more than sign-off gives. We also extracted the routed
database with sign-off's via resistances, and its slack did not change (-19.5 ps either way).

Commit b6ce626 reads the SDC after the wires in global route, in the route stage's reports, in
the ECO and in finish, and reads the wires again for the port loads that it sets. On the
fourteenth pass's routed database setup then reads -32.4 ps, against -19.5 ps before, the worst
``sl3_crd_return`` into slice 3's credit register and ``cfg_progress_slot[1]`` into ``u_rf2``'s
read gate.

The same commit bounds the port registers as sign-off does. The ECO takes each port register's
clock midway between its early and late arrival and compares it with ``mean_clock_arrival`` over
all registers at SS, and it takes out the tree stage's skew buffers ahead of a register that
lies more than 40 ps after that mean. It took both out ahead of slice 2's miss register
(+73.1 ps) and slice 3's (+57.6 ps), and its own skew step gave slice 3's one buffer back
within the window. Its second round now skips the buffer removal move that crashed.

The first ECO of commit b6ce626, at a hold margin of 8 ps, put in 100 hold buffers and routed
497 nets again in 90 minutes, but read -83.2 ps of setup and -12.3 ps of hold after its route.
A clone that setup repair had put on ``prb_ready``'s net had no wires in the session and took
144 ps after the route. ``u_load.load_stride[18]_reg``, whose loads repair had split, kept its
old extracted load of 23.4 fF in the session and after the route drove its scan link into
context 11 with 4.2 fF, 33 ps sooner, the same link that missed hold at sign-off in the
fourteenth pass. Commit e6db11a lets the sequencer's ECO estimate the nets that repair makes or
changes, as the top's does. We stopped its second round and ran the first round again from the
routed database.

::

    eco: 2745 port registers, mean clock arrival 448.8 ps at all registers
    eco: 2 tree skew buffers taken out ahead of g_slice[2].u_throttle.miss_reg, clock +73.1 ps from the mean
    eco: 1 buffers ahead of g_slice\[3\].u_throttle.miss_reg, setup -40.0 ps, hold 89.9 ps, launch 271.8 ps, clock +5.2 ps from the mean
    [INFO RSZ-0046] Found 105 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 104 hold buffers.
    eco: 549 nets to route again
    tpf_seq    eco         -25.3     -94.4       5.7       0.0   68688   0.4%                0   101.1
    tpf_seq    final       -27.5    -105.5       5.7       0.0   68688   0.4%                      5.3

That round routed clean in 101 minutes and ended at -25.3 ps of setup and +5.7 ps of hold. The
worst setup paths are the far slices' ``hit_miss`` and ``crd_return`` inputs into their
registers, at -25.3 to -10.1 ps, and context 1's ``buffer_valid`` through the idle prefix and
the load into context 4's prepare gate, at -13.3 ps. The input paths are short, a port buffer
and an AND3 after the 820 ps budget. With the budgets' reference clocked late and the register
early at SS, the two derates alone take about 46 ps of the cycle, and the register gains only by
a later clock, which the port registers' skew bounds. The ECO's skew step measured slice 2's miss
register at +23.8 ps, too near the window for another 24 ps step. We stopped the second round,
which sizes only, and ran fill, the GDS and the views on the first round's database.

The sign-off run on that database, from the repository at commit e6db11a, ends
``SIGNOFF OPEN`` with 26 checks passing and slack open. Setup misses by 27.5 ps at SS on nine
endpoints (-105.4 ps in all), and the flow's final report reads the same -27.5 ps. Four are
the far slices' ``hit_miss`` and ``crd_return`` registers (-27.5 to -12.3 ps), one context 4's
prepare gate enable from context 1's ``buffer_valid`` (-13.3 ps), one ``u_rf2``'s read gate
enable from ``cfg_progress_slot[3]`` (-10.6 ps) and three context 3's walk registers from the same
``buffer_valid`` (-1.7 ps at most). Hold
passes at every corner (+5.7 ps at FF, on a scan link between two contexts), and so do clock
slew and the port registers' skew, whose farthest register sits 28.6 ps after the mean at SS.
By sign-off's measure slice 2's miss register lies 14.8 ps after the mean, not 23.8 ps. The
ECO's measure divides the late arrival by the late derate, but at SS the clock port's own
driver gives 85.4 ps late against 67.1 ps early, more than the derates account for, so one
more BUFx4 step ahead of that register would have stayed within the window.

::

    OPEN  slack        35 of 36 items passed
    fail setup/func/SS: -0.027491 ns (at least 0), sl2_hit_miss to g_slice[2].u_throttle.miss_reg/D; 9 of 22602 endpoints miss, by 0.1054 ns in all
    pass hold/func/FF: 0.005717 ns (at least 0), g_ctx[3].u_ctx.lines_walked[5]_reg/QN to g_ctx[5].u_ctx.lines_walked[1]_reg/SI
    pass port_skew/func/SS/clk: 0.028597 ns (at most 0.05), u_intake.descriptor[83]_reg/CLK at 0.4783, mean 0.4498; 0 of 2745 port registers over
    SIGNOFF OPEN tpf_seq (not signed off): 26 passed; open: slack

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - sixth pass, commit bbf1f92
     - fourteenth pass, commit 400e085
     - fifteenth pass, commit 400e085
   * - setup at SS
     - -23.4 ps, 10 endpoints
     - -49.3 ps, 64 endpoints
     - -27.5 ps, 9 endpoints
   * - hold at FF
     - -6.1 ps, 1 endpoint
     - -13.1 ps, 6 endpoints
     - +5.7 ps
   * - port registers' skew at SS
     - passes
     - 64.7 ps, 1 register
     - 28.6 ps, passes
   * - flow's final report against sign-off, setup
     - 
     - -27.2 against -49.3 ps
     - -27.5 against -27.5 ps
   * - ECO hold buffers, nets routed again
     - 
     - 1,328, 2,990
     - 104, 549

The layout's routed databases come from the route stages of commit 83d8e8b (fourteenth pass),
and commit b6ce626 changed the global route and route scripts since, so make would route the
sequencer again. We ran the ECO, fill, GDS and views of commit e6db11a on them with the same
commands as make, and stopped the ECO's second round, which make would have run since the
first left a miss. Setup is 4.1 ps worse than the sixth pass's figure, on the far slices'
inputs, whose registers the sixth pass's tree and ECO had clocked later. Scan shift passes on
the final database (4 chains, 11,094 flops), and the layout check passes its SLVT share (0.4%),
clock insertion (median 358.9 ps) and clock skew (farthest 43.5 ps from the mean). Flat timing
needs the top and has not run on this database.


What is open
------------

- Setup misses by 27.5 ps at SS on nine endpoints (Fifteenth pass). Four are the far slices'
  ``hit_miss`` and ``crd_return`` registers, whose budget leaves them only a later clock within
  the port registers' skew. The ECO's measure of a register's clock
  reads up to 9 ps later than sign-off's, so it stopped short of a step that slice 2's miss
  register had room for.
- Context 1's ``buffer_valid`` reaches context 4's prepare gate enable through the idle prefix
  and the load at -13.3 ps at sign-off, and context 3's walk registers at -1.7 ps. The gate is clocked about 200 ps before its
  registers. A load target registered a cycle ahead would take the prefix off the enable, at the
  cost of a cycle before a context that has just become idle can be loaded, which the rate runs
  at ``NUM_CTX`` 4 would have to show harmless.
- The tree stage still gives a far port register skew buffers without a bound, and only the ECO
  takes out those beyond the window.
- ``cfg_progress_slot[3]`` reaches ``u_rf2``'s read gate enable at -10.6 ps. The gate is clocked
  about 300 ps before the registers, and its input budget counts from their mean arrival.
- Utilisation ends at 61.9% at sign-off, above the check's window of 49.8% to 59.0%.
