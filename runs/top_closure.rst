Top closure, partial run
========================

The review of the first full pass found the top failing sign-off on data
slew (102 pins over 320 ps at SS) and clock pin slew (23 register clock pins
over 60 ps at TT), with thin margins elsewhere (design review C1 to C5).
We tried the fixes on the same top, so that each could be judged on its
own: the die of 327.402 x 322.380 um, the signed-off tile views of commit
``cafff65``, and the top's synthesized netlist and floorplan as they were.
The run started from the power grid, because the M7 pitch changed there.
Stages ran one by one with 8 threads, outside make where a trial needed a
folder of its own (``build/pea_top_b`` with the clock routed from M5,
``build/pea_top_c`` from M4, both from the same tree).

Changes tried
-------------

* **Slew margins by stage.** ``repair_electrical`` runs ``repair_design``
  with the margins of the level's ``design_repair``: 25% of the slew limit,
  20% of the capacitance limit and no wire over 120 um at placement, scan
  and the tree stage, 20% at global route, 15% after routing, and 10% in
  the ECO. Every stage now writes its count over the limit and its worst
  slew to ``reports/slew.txt``. The repair also runs again after the hold
  repair, because a hold buffer landed on a net of 14 loads (391 ps at
  global route).
* **Leaf split by place.** A leaf whose registers spread over more than
  40 um (half perimeter) is split into clusters. At first each cluster got a
  buffer of its own below the leaf, which made those registers a stage
  later: the ring's synchronizers came 80 ps after the mean at SS (port skew
  80.0 ps, 10 registers over). Each cluster is now driven by a copy of the
  leaf's buffer, placed at its centre.
* **Balance.** A branch is now the registers of one leaf net, and its delay
  buffer goes ahead of the leaf's driver (before, a BUFx4f between the leaf
  and 7 registers over 48 x 77 um gave the sign-off run's worst clock pin,
  104.8 ps at TT). The 63 ungated registers hang on one tree behind the tree
  builder's delay buffers; on this run they were all late (+9 to +80 ps at
  SS, mean +30 ps), so when that tree is late as a whole one of those buffers
  is taken out.
* **Reconnecting late leaves one level up** was tried and dropped: the
  copies then drove long wires from the trunk, and port skew at SS rose to
  175.8 ps.
* **M7 pitch** of the top's grid halved to 5.4 um, for the tile's IR share.
* **Margins.** 8 ps of setup and hold after routing and 8 ps of hold at the
  earlier stages (specification, *Repair margins*).

Clock tree
----------

.. code-block:: text

   64 clock leaves split into 131
   8 delay buffers ahead of clock gates, leaves and tiles, 1 taken out
   cells before repair 36494, after setup repair 36498, hold buffers 1011
   corner    min_ps   mean_ps    max_ps   skew_ps   port_skew_ps  registers over
   SS         521.4     567.1     629.9     108.5           62.8  2
   FF         310.7     344.3     398.3      87.6           54.0  0
   register clock pins over 60 ps of slew at SS: 0 of 1234
   worst slack max 10.2, worst slack min 8.0 (estimate)

On the first pass's tree the estimate read port skew 75.3 ps at SS with 28
registers over. The two left over are ``u_ring.g_sync[5]`` and ``[6]``,
whose pair of registers stands alone at (241, 289) um.

Global route
------------

Global routing converged with no overflow in both trials, with M7 at 16% of
its capacity on the halved grid. The clock's lowest layer decided the tree:

.. code-block:: text

   clock layers   port skew SS   registers over   mean SS    slack before repair
   M5 to M7       148.7 ps       73               589.9 ps   -170.9 ps
   M4 to M7       99.9 ps        28               608.5 ps   -196.9 ps

From M5 up, M6 is the only horizontal layer and both M5 and M6 are closed
over the tiles, so the tree's nets detour; the first net of a DMA gate's tree
read 388 ps of slew. The clock is routed from M4 up again.

After the repair at global route (M5 trial): setup -6.4 ps, hold +4.3 ps,
17 pins over the slew limit (worst 391.2 ps), most of them on one net that a
hold buffer drove after the slew repair had run.

Slew by stage
-------------

.. code-block:: text

   4_gpl                  0 pins over the slew limit, worst 300.9 ps of 320.0 ps
   5_place               23 pins over the slew limit, worst 452.5 ps of 320.0 ps
   6_scan                 0 pins over the slew limit, worst 236.8 ps of 320.0 ps
   7_cts                  0 pins over the slew limit, worst 253.2 ps of 320.0 ps
   8_grt (M5 trial)      17 pins over the slew limit, worst 391.2 ps of 320.0 ps

The placement stage's repair inserted 1,647 buffers on 1,085 nets (1,067 of
them for wire length); legalization then moved cells by up to 35.9 um, which
left 23 pins over until the scan stage repaired them.

Tile IR share on the new grid
-----------------------------

``make ir-maps POWER_LEVELS=pea_tile POWER_FEED_DESIGN=build/pea_top/3_pdn.odb``
fed the signed-off tile (commit ``cafff65``) where the M7 straps of this
run's grid cross its M6 pins, at 1.25 x full load from the workload's
gate-level activity:

.. code-block:: text

   M7 pitch 10.8 um (first full pass)   VDD 0.68%   VSS 0.67%
   M7 pitch 5.4 um (this run)           VDD 0.60%   VSS 0.62%   share 0.625%

The target stops after these lines with ``FAIL the sum over the levels is
incomplete``, because only the tile was asked for; the top's own drop on the
new grid waits for a finished top on the new outline.

Detailed route (clock from M4)
------------------------------

``flow/pea_top/route.tcl`` on ``build/pea_top_c`` converged to 0 violations
in 13 passes, 79 minutes on 8 threads beside other runs:

.. code-block:: text

   pass        0      1      2    3    4    5   6   7   8   9   10  11  12
   violations  18995  5370   4870 699  177  61  51  50  49  49  23  23  0

Extracted (``reports/9_route_timing.txt``, ``9_route_clock.txt``), before the
post-route repair:

.. code-block:: text

   setup WNS -16.8 ps (u_dma1.u_head_gate.u_icg/ENA), TNS -36.8 ps; hold -1.8 ps
   corner    min_ps   mean_ps    max_ps   skew_ps   port_skew_ps  registers over
   SS         525.1     604.3     701.4     176.4           97.2  84
   TT         390.6     455.0     528.8     138.2           73.8  20
   FF         317.6     373.6     435.3     117.7           61.7  0
   9_route_timing          4 pins over the slew limit, worst 356.0 ps of 320.0 ps

The first full pass read 254 pins over the limit at the same stage (the
``test_mode`` net up to 3.3 ns among them, and 102 left at sign-off after its
repair). The four left now are two ``dma1_rsp_rdata`` register inputs
(356.0 and 342.0 ps) and two pins just over 320 ps, for the post-route repair.

Register clock pins at TT on the same extraction (a scratch count of every
scan flop's clock pin over 60 ps):

.. code-block:: text

   first full pass, 9_route    17 of 1234 over 60 ps, worst 82.8 ps (dma1_wdata[56])
   this run, 9_route           12 of 1234 over 60 ps, worst 110.5 ps (u_bist.state[4])

The split by place did not reach the two leaves left over. Their registers
stand within 10 um of each other, but the tree builder placed each leaf
buffer about 50 um away in the channel between the tile rows
(``clkbuf_4_12__f_clk_ring``, 6 registers, 56.8 x 3.2 um with its driver;
``clkbuf_3_3_0_clk_regs``, 6 registers, 49.0 x 4.1 um, whose own input read
91.9 ps). The split judged the registers' spread only. The tree stage now
also moves a leaf buffer that stands more than 20 um from its one cluster to
the cluster's centre; that change has not yet been run.

Port skew after routing (97.2 ps at SS, 84 registers over) is well above the
tree stage's estimate (62.8 ps): the tree's wires grew in global routing
(99.9 ps there), and the mean moved 37 ps later. The tree stage balances on
the placement estimate only. A second balance on the global-route
parasitics, with removals, is the next step; trying it on a database reloaded
with its route guides stopped with GRT-0265, so it has to run inside the
global-route stage.

Post-route repair
-----------------

The first run of the finishing stage stopped in its branch balance:

.. code-block:: text

   [ERROR RSZ-3017] insertBufferBeforeLoad: Failed to insert buffer before load for load pin 'clkbuf_2_1__f_u_bcast.row_a_clk/A'

A delay buffer now goes ahead of a leaf's buffer, which the tree stage holds
with ``set_dont_touch``. The finishing stage frees the tree's buffers and gates
around its balance and holds them again after it.

The second run of the finishing stage added 36 delay buffers in its balance
(all ahead of leaf buffers or gates), 4 slew buffers, 38 hold buffers (80
cells in all) and routed 176 nets again to 0 violations. The ECO found 4
endpoints under 8 ps of setup at SS, swapped no hold buffer and its slew
repair added no cell. Extracted, on the final layout
(``reports/final_timing.txt``, ``final_clock.txt``):

.. code-block:: text

   setup WNS -9.8 ps (scan_en into u_dma0.u_head_gate.u_icg/SE, a path that
     sign-off times only in shift mode), -1.3 ps (u_tile_4/scan_en); hold -0.1 ps
   corner    min_ps   mean_ps    max_ps   skew_ps   port_skew_ps  registers over
   SS         564.0     607.4     701.2     137.2           93.8  24
   TT         417.1     457.1     528.6     111.5           71.6  16
   FF         336.5     375.1     435.2      98.8           60.1  0
   10_repair_timing        1 pins over the slew limit, worst 336.3 ps of 320.0 ps
   final_timing            1 pins over the slew limit, worst 336.3 ps of 320.0 ps
   register clock pins at TT: 15 of 1234 over 60 ps, worst 110.5 ps at u_bist.state[4]

The one pin left over the slew limit is ``dma1_rsp_rdata[25]``'s data input:
a BUFx10 drives it over about 200 um of routed wire (34.8 fF) to a register
78 um away at the east edge, which the repair judges on its Steiner
estimate and leaves alone.

Sign-off of the partial run
---------------------------

The finished top of this run (clock from M4, ``build/pea_top_c`` copied to
``build/pea_top``) went through ``signoff run signoff/pea_top.toml --only
electrical,clocks,slack -j 8``, not recorded:

.. code-block:: text

   OPEN  electrical   7 of 13 items passed
         fail slew/func/SS: 1 pins over; worst dma1_rsp_rdata[25]$_DFF_P_/D 0.3363 ns (at most 0.32)
         (TT 0.3304 ns, FF 0.3277 ns, the same pin in shift mode)
   FAIL  slack        34 of 36 items passed
         fail hold/func/FF: -0.000136 ns (at least 0), u_bcast.bc0_mask[2]$_DFF_P_/QN to row_a_mask[2]$_DFF_P_/D; 1 of 10838 endpoints miss
         (the same in shift mode); setup +6.1 ps
   FAIL  clocks       12 of 16 items passed
         fail port_skew/func/SS/clk: 0.093807 ns (at most 0.0625), u_dma1.read_pick[3]$_SDFF_PN0_/CLK at 0.7012, mean 0.6074; 24 of 902 port registers over
         fail port_skew/func/TT/clk: 0.071556 ns (at most 0.0625); 16 of 902 port registers over
         fail slew/func/TT: 110.55 ps (at most 60), u_bist.state[4]$_DFF_P_/CLK; 15 of 1234 pins over

.. code-block:: text

   figure                    first pass (f1edcee)   this run
   data pins over the slew   102 (worst 502 ps)     1 (worst 336 ps)
   setup at SS               +1.7 ps                +6.1 ps
   hold at FF                +0.5 ps                -0.1 ps (1 endpoint)
   port skew at SS           60.6 ps, 0 over        93.8 ps, 24 over
   clock pins over 60 ps     23 (worst 104.8 ps)    15 (worst 110.6 ps)

The slew margins by stage closed all but one data pin, and setup now keeps
more than 5 ps. The clock did not improve. Port skew, which passed in the
first pass, now fails: the tree stage's estimate (62.8 ps) and the routed
tree (97.2 ps) differ by more than the finishing stage's balance can take
back, since that balance only delays early branches and the late ones
(``u_dma1.read_pick``, the BIST state) are late on their leaf wires. The
clock pin slew sits on leaf buffers that the tree builder placed far from
their registers. Next, in this order:

* move such leaf buffers to their registers at the tree stage. The tree
  stage with this change ran once on the same scan database
  (``build/pea_top_d``, not routed): ``64 clock leaves split into 131, 80
  leaf buffers moved to their registers``, port skew 64.6 ps at SS (2
  registers over) and 57.5 ps at FF on the estimate, 913 hold buffers, no
  register clock pin over 60 ps at SS. Its effect on the routed slew is not
  yet known;
* balance the tree a second time on the global-route parasitics inside the
  global-route stage, where removals are still possible;
* a non-default rule (double width and spacing) on the trunk nets, which
  this run did not try;
* a wire-length repair on the extracted wires for nets such as
  ``dma1_rsp_rdata[25]``'s, whose route is 2.5 times its Steiner estimate.

What was not run on this top: the rest of sign-off (DRC, LVS, IR, power),
flat timing, the scan and BIST tests and the IR maps. The top on the new
outline has not been built.


New outline
-----------

The top on the 64.8 um tile (die 318.762 x 324.000 um) was built through
global route twice, both times with 8 threads and not routed further.

First build (tile views of the routed 64.8 um tile of commit ``c979734``):
the tree stage's estimate read port skew 59.7 ps at SS, but global route read
119.2 ps (30 registers over the 62.5 ps bar) and 95.7 ps at FF; a balance at
global route added 6 delay buffers and left 118.9 ps. The latest registers
hung behind clock gates that global placement had left in the channel between
the tile rows, up to 157 um from their registers, and their long clock nets
read 30 to 75% slower routed than on the M5 estimate.

Second build (commit ``380bff0``, tile views from the tile's tree stage, which
differ from the routed tile's views in the tile's insertion delay): the tree
stage moves each clock gate to the centre of the registers it drives, and the
slew repair frees the held gates so that it can buffer their enables
(``reports/cts.txt``, ``reports/8_grt_balance.txt``):

.. code-block:: text

   clock gates moved to their registers' centre: 20 (15.5 to 138.7 um)
   tree stage, estimate   SS port skew 94.4 ps, 1 over; FF 81.9 ps, 1 over
   global route           SS port skew 69.4 ps, 21 over; FF 50.7 ps, 0 over
   after the GRT balance  SS port skew 64.5 ps, 13 over; FF 48.1 ps, 0 over
                          (32 delay buffers, 0 taken out)
   latest at SS: dma1_rsp_rdata[40] +64.5 ps behind clkbuf_2_0_0_u_dma1.g_queue[0].entry_clk,
                 58.7 um from its next stage
   worst clock pin slew 150.1 ps at g_pe[4].u_line.u_ram/clk (an SRAM clock)

Port skew at global route fell from 119.2 to 64.5 ps, 2.0 ps over the bar
and short of the 55 ps aim. The tree estimate reads worse than routing here,
since one register stands 94 ps late on the estimate. Open: the SRAM clock
pin slew of 150.1 ps, the late leaf of ``u_dma1.g_queue[0]``, and the whole
run on the routed tile's views, which ``make signoff`` of commit ``77a313e``
did not reach (it stopped at the routed top's extraction for want of the
tile's TT view, since fixed in ``flow/pea_top/top.mk``).


On the routed tile's views
--------------------------

``make signoff`` from a clean checkout of commit ``0f33d4c`` (8 threads)
rebuilt the tile to GDS and signed it off: ``SIGNOFF PASS pea_tile: 26
passed``, with the same figures as the run of commit ``77a313e`` (setup
+5.0 ps at SS, hold +3.5 ps at FF, 10.806 mW, die 5,878.7 um2; the
recorded ``runs/signoff.csv`` came out unchanged). The tile's scan shift on
its final netlist passed, and its cut-chain run failed as it must. The tile
took 97 minutes from the empty build to its views. The run was then stopped
at the top's tree stage by a kill meant for another run of ours, so the top
of that commit was not finished. The top runs below took the tile's final
database and views from that run, in folders of their own, at 6 or 8
threads.

Tree stage and global route (commit ``104a0c3``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On the routed tile's views the tree stage of commit ``0f33d4c`` read port
skew 64.6 ps at SS (28 registers over the 62.5 ps bar, latest
``u_bist.element[2]``) on its estimate. The balance can only delay early
branches or take out a buffer ahead of a late one; four gates' branches
were late with no buffer ahead of them to take out, because their feed
(a leaf of the ungated tree) drives other cells too. Such a gate now gets a
buffer of its own at the tree pin whose arrival brings its latest branch to
about the mean (4 gates at the tree stage: ``u_bist.u_sequence_gate``,
``u_dma0.u_try_gate``, ``u_dma1.u_try_gate``, ``u_dma1.u_spare_gate``, each
by 53 to 63 ps, estimated within 8 ps). The first global route of that tree
showed a leaf copy 137 um from its parent (``clkbuf_split_9``, 244 ps after
its parent, six ``u_bist`` registers 140.4 ps after the mean). Each buffer
of the ungated tree fed over more than 50 um is now fed from a nearer tree
pin of the same arrival, where one lies within 50 um and 15 ps (3 of 20
such buffers; the rest have none).

.. code-block:: text

   port skew, ps (registers over 62.5 ps)     SS            FF
   tree stage, 0f33d4c's flow (estimate)      64.6 (28)     44.5 (0)
   tree stage, 104a0c3 (estimate)             45.1 (0)      50.0 (0)
   global route, before its balance           75.2 (11)     60.9 (0)
   global route, after its balance            59.0 (0)      57.4 (0)
   worst register clock pin slew at SS        under 60 ps at the tree stage

The latest registers after global route are ``u_dma1.queue_data`` behind
``u_dma1.g_queue[1]``'s gate, whose subtree (built by the tree builder) has
a 52 to 72 um wire between its second and third levels. The same feed rule
applied inside the gates' subtrees re-fed 29 more buffers and raised port
skew after the global-route balance to 85.1 ps (``u_dma1.g_queue[2]``'s
subtree, 98 ps between two of its levels), so it is not used. Feeding a
gate anew inside the global-route stage stopped the resizer with
``[ERROR EST-0104] inconsistent parasitics state`` on its next edit, so the
global-route balance does not do it. Port skew is under the bar at global
route but above the 55 ps aim, and it has not yet been measured routed.

Port buffers at placement (commit ``bf2851c``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The same build missed setup from the placement on: -363.7 ps at
``5_place`` (TNS -3,218.6 ps), -430.7 ps at global route before repair and
-389.8 ps after it, all on ``link_in_data[285]`` into ``u_tile_0``. Its pin
faces the tile's pin 12 um away, but global placement had drawn the port's
buffer to (159.8, 41.0) um, and the repair's wire buffers then ran across
the die and back (eight buffers, 1,240 ps from the port to the tile). The
placement stage now holds each port buffer beside its pin through global
placement (969 buffers) and lets detailed placement legalize them:

.. code-block:: text

   5_place       WNS -363.7 ps, TNS -3,218.6 ps   (commit 104a0c3)
   5_place       WNS  -14.1 ps, TNS    -14.1 ps   (commit bf2851c, u_ring.g_sync[33] d)

The global route of that build also showed ``clk_ring``'s port at 375 ps
of slew and its root buffer's input at 551 ps: the tree builder put the root
buffer 138 um from the port, at the centre of the ring's registers, and the
outside driver drove that wire.

Second build on the routed tile's views (commit ``ebee9b7``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top was placed again with the port buffers held, and its tree stage
added a buffer beside ``clk_ring``'s port (``clk_ring: root buffer 130.4 um
from the port``). With the new placement the tree differs: 29 leaves split
into 68, 5 long feeds of the ungated tree re-fed (for example
``clkbuf_split_5``, 146.2 um, now 3.5 um), one late gate fed anew
(``u_dma0.u_try_gate``, 46.8 ps), and ``u_dma0.u_spare_gate`` left late,
since no tree pin within 60 um came within 15 ps of its aim (best miss
40 ps).

.. code-block:: text

   port skew, ps (registers over 62.5 ps)     SS            FF
   tree stage (estimate)                      64.4 (13)     39.2 (0)
   global route, before its balance           73.6 (51)     51.5 (0)
   global route, after its balance            67.5 (17)     48.5 (0)
   setup at the tree stage                    +1.2 ps; hold +7.7 ps
   setup at global route, before repair       -162.9 ps (TNS -1,560.3 ps)
   setup at global route, after repair        -64.6 ps (TNS -452.0 ps); hold -1.4 ps
   data pins over the slew limit after repair 19, worst 509.4 ps (wire9570/A)

``clk_ring``'s port and root buffer are no longer among the pins over the
slew limit at global route. The global router needed 13 extra iterations to
clear its overflow, and the 19 data pins left over the limit lie on nets
that it detoured. The latest registers after the balance are
``u_dma0.spare_*`` behind
``u_dma0.u_spare_gate``: from the gate at (316.0, 186.4) um the tree
builder's subtree runs 66.2 um to its first buffer, 58.2 um to its second
and 46.2 um back to the leaf, 142 ps from the gate to the registers. The
worst setup paths at global route end at the clock gates' enables
(``u_dma1.u_spare_gate`` ENA, -162.9 ps), whose nets grew when the gates
moved to their registers. Both builds show that the gates' subtrees, which
the tree builder makes, decide the port skew now. Next, in this order:

* build each gate's subtree in the flow: its registers clustered by place,
  each cluster driven by a leaf buffer fed straight from the gate, and the
  gate at the centre of the leaf buffers;
* take a late gate's feed where it brings the branch nearer the mean even
  when it misses the aim by more than 15 ps (``u_dma0.u_spare_gate``);
* repair the gates' enable nets at the tree stage once the gates have
  moved (setup -162.9 ps at global route);
* then route, finish and sign off the top, and run the clean ``make
  signoff``.

What was not run this time: the top's detailed route, post-route repair, ECO
(with the new halfway buffers for detoured nets), extraction and sign-off,
flat timing, the scan, BIST and power checks on the top, and the IR maps.
A detailed route of the first build (commit ``104a0c3``'s flow, with the
setup miss on ``link_in_data[285]`` built in) was still in its passes
(15,725 violations at 50% of the first pass) when this record was written.

The clock gates' subtrees built by the flow (commits ``3f07715``, ``24765e8``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These builds took the placement of commit ``ebee9b7`` (stages up to
``6_scan``, which the later commits do not change) and ran the tree stage and
global route again, at 6 threads. Measured on commit ``ebee9b7``'s tree
stage, the gates' branches lay from 53 ps before to 66 ps after the
registers' mean at SS, and the tree builder's subtree below a gate took from
70 ps (``u_bist.u_sequence_gate``, 12 registers) to 191 ps
(``u_dma0.u_spare_gate``, 77 registers) from the gate's clock pin to its
registers. The tree builder had put the gates' clock pins from 441 to 629
ps at SS, earlier for a longer subtree, but not by the whole of it.

A gate whose registers fall into three clusters or more (30 um half
perimeter, 12 registers) now has the tree builder's subtree taken out and
built again in two levels: a leaf buffer at the centre of each cluster, and
the leaves grouped in fours within 50 um, each group driven by a trunk
buffer at its centre. 19 of the 22 gates are rebuilt (72 trunks, 177
leaves); the three smallest keep theirs. A first version drove all of a
gate's leaves from one trunk beside the gate: at global route its star
wires (45 um to each of ten leaves) took 110 ps from the trunk's output to a
leaf's, and port skew read 77.4 ps at SS before the balance. A late gate is
now also fed anew where the best pin takes off at least half its lateness,
even past the 15 ps tolerance.

.. code-block:: text

   port skew at SS, ps (registers over 62.5 ps)   tree stage   global route*
   commit ebee9b7 (tree builder's subtrees)       64.4 (13)    73.6 (51)
   one trunk a gate                               58.9 (0)     77.4 (60)
   trunks for groups of four leaves (3f07715)     45.6 (0)     54.2 (0)
   with the SRAM relays (24765e8)                 44.8 (0)     see below
   * before the global-route balance

   commit 3f07715 at global route: setup before repair -62.7 ps (TNS -1,468.1),
   after repair -30.7 ps (TNS -1,559.2), hold +7.7 ps; 17 data pins over the
   slew limit (worst 371.5 ps at _20036_/C1 on net8779, a BUFx2 driving 16
   loads over 84 um that global routing detoured)

The setup paths at global route before repair no longer start at the gates'
enables first (``u_dma1.u_spare_gate`` ENA -61.8 ps, against -162.9 ps in
commit ``ebee9b7``'s build): the rebuilt subtrees are shorter, so the gates'
clocks come later. After repair the worst paths end at the line memories'
write data (``g_pe[1].u_line.u_ram/wd_in[170]``, -30.7 ps). Their clocks were
the cause: with the gates' subtrees rebuilt, the SRAM clocks read from 120.5
ps before to 91.4 ps after the registers' mean at SS, against the aim of 40
ps before it. The nearest tree pins of ``g_pe[7]``'s memories were all late
(80 um away), and those of ``g_pe[4]``'s banks all early (the root's delay
buffers). An SRAM whose aim no pin within 80 um meets within 25 ps is now fed
from a pin up to 160 um away through a relay buffer beside the SRAM, and one
still early gets delay buffers ahead of its buffer. A relay put halfway
between the tap and the SRAM was moved by legalization where the midpoint
fell on a tile and read 242.4 ps of slew at the SRAM's clock pin
(``g_pe[0].u_bank1``); beside the SRAM it reads at most 147.8 ps.

.. code-block:: text

   SRAM clocks from the registers' mean, tree stage     SS               FF
   commit 3f07715                                       -120.5 to +91.4  -48.1 to +87.1
   relays halfway                                       -63.0 to -9.2    -15.9 to +19.8
   relays beside the SRAM (24765e8, 3 relays, 3 delays) -66.2 to +21.6   -28.1 to +39.5

Full build on the routed tile's views (``make signoff``, commit ``d3c764e``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` ran in a clean clone (8 threads). The clone's tile stages
were built first, at commit ``73bcfa9``; the clone was then brought to commit
``24765e8`` and ``make signoff`` run, which rebuilt the top from synthesis
and found the tile up to date (no tile input differs between the two
commits). While the top was routing, the ECO stage's set-up of the detailed
placer (commit ``d3c764e``) was brought into the clone before the top's
``final`` stage ran; it also changes the tile's ECO script, whose tile stage
in this run is that of ``73bcfa9``. The tile gave ``SIGNOFF PASS pea_tile: 26
passed`` with the figures of the earlier runs (setup +5.0 ps at SS, hold
+3.5 ps at FF, 10.806 mW). The top, by the flow's own reports:

.. code-block:: text

   stage          port skew SS (over)  TT     FF     setup WNS / TNS (ps)   hold   pins over slew
   7_cts          44.8 (0)             --     39.7   -0.9 / -0.9             +7.5   --
   8_grt before   57.5 (0)             --     --     -152.8 / -4,576.0      -10.8  --
   8_grt          56.7 (0)             --     45.6   -112.9 / -918.3        +6.3   23 (433.0 ps)
   9_route        65.2 (36)            53.2   48.1   -107.5 / -1,210.5      +1.3   28 (427.0 ps)
   10_repair      62.9 (8)             51.8   47.0   -11.3 / -11.3          +6.8   4 (340.5 ps)
   final          62.9 (8)             51.8   47.0   -11.3 / -11.3          +6.8   0 (worst 282.4 ps)

The detailed route took 1 h 45 min to 0 violations. The ECO stage buffered
19 detoured nets halfway and held 22,828 cells in place. The setup miss left
is one path, ``rst_n`` into ``u_bist.u_fail_gate``'s enable (-11.3 ps): its
input budget leaves 550 ps, and the gate's clock comes before the
registers' by the depth of its rebuilt subtree. The latest registers at
sign-off are behind ``u_dma1.g_queue[1]`` to ``[3]``'s gates (+42 to +65 ps
on the routed database), the earliest behind ``u_flagcol.u_flag_gate``
(-51 to -65 ps): whole gates' branches, which the tree stage placed within
45 ps on its estimate.

Sign-off of that build. ``signoff run signoff/pea_top.toml --record`` (in
``make signoff``) ended ``SIGNOFF FAIL pea_top (not signed off): 23 passed;
failed: grid, ir, slack, clocks, electrical``. Its failing items:

.. code-block:: text

   grid        pins: 8 supply pins are on no net of their kind (global_connect ties cells that were
               added late): clkbuf_balance_013442/VDD, clkbuf_balance_013442/VSS, ... and 3 more
   ir          run: the current of clkbuf_balance_013442, clkbuf_balance_113443,
               clkbuf_balance_213444 and 1 more cannot be counted, since their supply pins are on no supply net
   slack       setup/func/SS: -0.006493 ns (at least 0), rst_n to u_bist.u_fail_gate.u_icg/ENA;
               1 of 10875 endpoints miss, by 0.006493 ns in all
   clocks      port_skew/func/SS/clk: 0.06289 ns (at most 0.0625), u_dma1.queue_data[141]$_DFF_P_/CLK
               at 0.6962, mean 0.6333; 8 of 903 port registers over
   clocks      pending/slew/*: nothing fails under the pending row pea_top:clocks:slew/*: remove the row
   electrical  pending/*: nothing fails under the pending row pea_top:electrical: remove the row

Hold is +6.8 ps at FF, the router and DRC report 0 violations, LVS, routing,
corners and parasitics pass, the die is 103,278.9 um2 (goal at most
106,000), and the top draws 222.9 mW in the workload's window (209.0 mW of
it in the tiles and memories). The two classes that the first full pass
failed on are closed: no pin of the top is over the slew limit (worst 282.4
ps at SS by the flow's extraction, 88% of the limit) and no register clock
pin is over 60 ps at TT; their pending rows are removed.

The four balance buffers were added by the global-route stage's balance and
then held ``dont_touch`` with the tree before ``global_connect`` ran, which
skips such cells (``[WARNING ODB-0383] clkbuf_balance_013442 is marked do
not touch and will be skipped in global connections`` in ``8_grt.log``). The
stage now connects them before it holds the tree (commit ``bd5b054``); this
is not yet rebuilt.

The project's checks in the same ``make signoff``: the top's scan shift on
its final netlist passed and its cut-chain run failed as it must; BIST
through the ring on the final netlists passed clean and reported its
injected fault (``g_pe[5].u_bank1`` word 90 bit 17 stuck at 0, fail bits
``010000``); flat timing passed hold in all four runs and setup in three,
and missed setup at SS in the functional mode by 12.4 ps (tile to tile
through the switch; -6.5 ps tile to top, -6.3 ps inside the top, TNS
-25.2 ps; the views model passes); the SLVT shares are 11.3% (tile) and
8.5% (top) against 35%; ``make power-ratios`` passed (idle standard cells 5.7% of full load at the tile level and 7.5% at the top, partial load 29.8% and 31.6% of the full-load total, at TT: ``PASS power ratios``). ``power-ratios-bad``, ``ir-maps`` and
``ir-maps-bad`` did not run: ``make -j`` started them beside
``power-ratios`` before it had written the workload's activity (``FAIL
missing input build/power/tile/workload_u_tile_0.vcd``); ``make signoff``
now runs them after it (commit ``bd5b054``). The top's part of ``make
signoff`` ended with ``make signoff: wall time 281 minutes`` and ``a step
failed``. The hand-off views were
written and both LEF checks passed (``handoff lef pea_tile: PASS (0 faults,
1334 pins)``, ``handoff lef pea_top: PASS (0 faults, 975 pins)``), but the
timing comparison stopped: ``FAIL the view counts clk budgets from
array_ready$_DFF_P_/CLK, the flat top from bist_done$_SDFFE_PN0P_/CLK`` at
SS (``dma1_rsp_rdata[31]`` against ``[25]`` at FF), and its planted-fault
run ``top_view_arc`` then failed without naming the fault.

Global route with the detoured nets buffered (commit ``da0901d``). On the
same tree stage (the placement and tree of this build), a global-route stage
that buffers each data pin still over 90% of the slew limit on the global
routes halfway between its driver and its loads buffered 6 nets and left 0
pins over the limit (worst 276.0 ps), with setup -32.9 ps (TNS -805.4 ps)
and hold +6.3 ps after repair, against 23 pins (433.0 ps) and -112.9 ps
(TNS -918.3 ps) in this build. Tried first on a fresh global route of this
build's ``8_grt`` database, the same step took 29 pins over the limit (worst
465.7 ps) to 0 (294.3 ps). It is not yet carried to a routed top.

Next: the port skew, whose latest and earliest registers are whole gates'
branches (``u_dma1.g_queue[1]`` to ``[3]`` at +42 to +65 ps, ``u_flagcol``
at -51 to -65 ps on the routed wires): a gate's feed can be chosen again at
global route only if the resizer's parasitics stay in step (EST-0104), or
the routed layout needs a clock ECO stage that moves those gates' feeds and
routes the changed nets; and the ``rst_n`` enable path. Then a clean
``make signoff`` of one commit.

Clean build with the routed gates' fast flavor (``make signoff``, commits ``e678edc`` to ``92a2d35``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` ran in a clean clone of commit ``e678edc`` from 06:51 (8
threads a run, ``SIGNOFF_JOBS`` 4). It stopped twice on faults of the flow
that no earlier run had reached; each was fixed in a commit, the clone was
brought to it, and ``make signoff`` was run again, which rebuilt only what
the change touched:

* The tile's stages and views were built in 89 minutes (views at 08:20); the
  top's global route then stopped at its first repair with ``[ERROR
  EST-0104] inconsistent parasitics state``: the ``global_connect`` that
  commit ``bd5b054`` had moved ahead of the stage's repairs left the
  estimator's state inconsistent. Commit ``39166c9`` runs it after the last
  repair with the tree released for it, and stops the stage if a supply pin
  is left on no net (the check found the two pins of a buffer planted on
  the tree stage's database, among 76,076 supply pins).
* From 08:48 the top was rebuilt from global route: detailed route 09:12 to
  10:58 (0 violations), post-route repair to 11:30, ECO stage to 11:53. The
  top's GDS then stopped with ``ERROR cell pea_tile has no layout``: nothing
  in a clean ``make signoff`` asked for the tile's GDS view, which the
  earlier release build had written by hand. Commit ``92a2d35`` makes the
  top's GDS and checks depend on the routed tile's GDS, netlist and SPEF
  views; the run from 11:56 wrote the GDS and ran every sign-off run and
  check on the final databases of both levels.

The tile's stages are those of commit ``e678edc``; no tile input changed in
the two commits after it. The top, by the flow's own reports:

.. code-block:: text

   stage          port skew SS (over)  TT     FF     setup WNS / TNS (ps)   hold   pins over slew
   7_cts          44.6 (0)             --     36.3   -7.2 / -12.5            -0.7   18 (537.8 ps)
   8_grt before   60.3 (0)             --     51.0   -63.9 / -2,429.3        -18.8  --
   8_grt          45.2 (0)             --     46.0   -27.8 / -122.5          +8.0   0 (276.0 ps)
   9_route        57.0 (0)             52.4   51.8   -61.0 / -380.8          +2.1   2 (350.3 ps)
   10_repair      52.9 (0)             53.4   52.1   -59.4 / -209.0          +4.5   3 (359.5 ps)
   final          52.9 (0)             53.4   52.1   -17.8 / -17.8           +4.5   0 (274.6 ps)

The finish stage's gate flavors (``reports/10_repair_gates.txt``) swapped 2
of 8 candidate gates: ``u_dma1.g_queue[2]``'s latest register went from
+46.7 to +15.7 ps after the mean and ``u_dma0.u_head_gate``'s from +9.4 to
-19.2 ps (its enable slack from 6.0 to 28.2 ps). ``u_bist.u_fail_gate`` was
tried and put back: its enable went from -25.9 to +4.6 ps, but the setup at
its registers' data pins from +9.9 to -19.5 ps. The post-route repair's hold
buffers cost 30 to 60 ps of setup on four DMA write data inputs
(``dma1_wdata[48]`` -59.4 ps); the ECO stage swapped those five buffers for
``BUFx2`` cells (setup +16.2 to +74.3 ps, hold kept at 35.3 ps or more,
``reports/eco.txt``) and buffered 16 long routed nets halfway.

Sign-off. ``signoff run signoff/pea_tile.toml --record`` gave ``SIGNOFF PASS
pea_tile: 26 passed`` (setup +4.2 ps at SS, hold +3.8 ps at FF, 10.806 mW,
die 5,878.7 um2, 20,550 cells); the tile's setup is 0.8 ps under the +5.0 ps
of the build of commit ``0f33d4c``. ``signoff run signoff/pea_top.toml
--record`` gave ``SIGNOFF FAIL pea_top (not signed off): 23 passed; failed:
grid, ir, clocks, levels; open: slack``:

.. code-block:: text

   grid    pending/pins: nothing fails under the pending row pea_top:grid:pins: remove the row
   ir      pending/run: nothing fails under the pending row pea_top:ir:run: remove the row
   clocks  pending/port_skew/*: nothing fails under the pending row pea_top:clocks:port_skew/*: remove the row
   levels  pea_tile: no run of its own has judged this GDS; see 'signoff help levels'
   slack   setup/func/SS: -0.016577 ns (at least 0), rst_n to u_bist.u_fail_gate.u_icg/ENA;
           1 of 10875 endpoints miss, by 0.01658 ns in all [open: ...]

Grid, ir and port skew fail only because their pending rows have nothing
left under them: every supply pin is on its net, the IR check runs, and no
port register is over the port skew bar (52.9 ps at SS by the flow, 55 ps
aimed). Those rows are removed. Levels failed on the order of the runs: the
top's run started at 11:58, while the tile's own run, started at 11:56,
had emptied its folder and wrote its report at 12:14. ``signoff run
signoff/pea_top.toml --only levels --out build/signoff-levels``, run after
it, gave ``PASS levels 1 of 1 items passed``; ``make signoff`` now starts
the top's run after the tile's. The setup miss is the one path open since
the build of commit ``d3c764e``: ``rst_n`` (550 ps of input budget) through
ten super-low-threshold cells to the fail gate's enable, whose clock pin is
reached at 453.5 ps (early, with derate) against the registers' mean of
628.8 ps. Hold is +4.5 ps at FF, die 103,280 um2, and sign-off's power check
gave 136.65 mW with the tiles counted at zero (below).

Swapping the fail gate by hand in a scratch session on this final database
(not committed) met its enable, but left u_ring.g_sync[17]'s data at
-7.7 ps of setup and hold at +2.2 ps at FF, under the 3 ps aim; a setup
repair in the same session stopped with a segmentation fault. The swap is
not carried into the flow.

The project's checks in the same ``make signoff``: the tile's and the top's
scan shift on the final netlists passed, and their cut-chain runs failed as
they must; BIST through the ring passed clean and reported its injected
fault (``g_pe[5].u_bank1`` word 90 bit 17 stuck at 0, fail bits
``010000``), and its planted-fault run failed as it must; flat timing passed
in three of its four runs and missed setup at SS in the functional mode by
16.6 ps (the same ``rst_n`` path) and 3.3 ps tile to top
(``u_tile_4/u_bankport.bank_access[0]`` into ``u_dma0.u_try_gate``'s
enable, +18.0 ps with the tiles' views). Tile to tile through the switch is
now +90.2 ps flat (-12.4 ps before the tile derates of the routed setup
repair). Hold passes in all four runs. The SLVT shares are 11.3% (tile) and
8.4% (top) against 35%. The hand-off LEF checks passed at both levels; the
timing comparison now counts the view's budgets from the flat top's
reference register and ran to its end: 970 port checks at SS and 47 at FF
differ from the flat top by more than 8 ps (``handoff-timing``).

Power and IR of the same build. The top's sign-off run inside ``make
signoff`` counted the tiles at zero (``power_mw=136.65``; its note lists
``pea_tile`` among the macros whose power is only what Liberty states),
because the tile's report was not yet written. ``signoff run
signoff/pea_top.toml --only power,ir --out build/signoff-pir``, run after
it, noted ``each pea_tile counts with the 10.81 mW of its own run`` and gave
223.1 mW and ``drop/VDD pass 1.7219 % (at most 1.9), 12.1 mV at
sram_clock_buffer_10 (317.466, 135.27)``, ``drop/VSS pass 1.227 %``; its
``ir`` failed only on the emptied pending row. ``make power-ratios`` passed
(``pea_tile idle_cells_pct 5.7``, ``partial_total_pct 29.8``; ``pea_top
idle_cells_pct 7.6``, ``partial_total_pct 31.7``) and its planted-fault run
failed as it must (``FAIL pea_tile partial-load total power 78.2% of full
load is over 50.0%``). ``make ir-maps`` at 1.25 x full load:

.. code-block:: text

   pea_tile VDD ir_drop_pct 0.60 at 1.25 x full load, 0.48 at full load (share 0.5 at full load, 0.625 at 1.25 x)
   pea_tile VSS ir_drop_pct 0.59 at 1.25 x full load, 0.47 at full load (share 0.5 at full load, 0.625 at 1.25 x)
   pea_top VDD ir_drop_pct 2.76 at 1.25 x full load, 2.21 at full load (share 1.9 at full load, 2.375 at 1.25 x) over its share
   pea_top VSS ir_drop_pct 1.94 at 1.25 x full load, 1.55 at full load (share 1.9 at full load, 2.375 at 1.25 x)
   VDD sum of pea_tile and pea_top at 1.25 x full load: 3.36% (limit 3.0%)
   FAIL VDD drop 3.36% over the levels is over 3.0%

The tile's share is met on the halved M7 pitch (0.68% and 0.67% before), and
its pending row is removed. The top's VDD peak (19.3 mV) is one spot, the
SRAM clock relay buffer ``sram_clock_buffer_10``, which the tree stage
placed FIXED at x = 317.0 um on the die's east edge (die 318.8 um wide);
between x = 10 and 308 um the worst VDD drop is 7.4 mV (1.06%, read from
``build/power/ir_top/ir_VDD.csv``). VSS's worst is the relay at the west
edge, ``sram_clock_buffer_22`` at x = 2.8 um. The relays' distance from the
nearest strap was not measured. ``ir-maps-bad`` did not run after the
failure. The maps are ``doc/images/pea_*_ir_*_closure.png``.

.. image:: ../doc/images/pea_top_ir_vdd_closure.png
   :width: 360
   :alt: pea_top VDD drop at 1.25 x full load

Next: keep the SRAM clock relays inside the straps at the tree stage (the
IR spot), and the ``rst_n`` path into the BIST fail gate's enable (the one
setup miss), then a clean ``make signoff`` of one commit.
