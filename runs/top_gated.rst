Top on the frozen RTL
=====================

The top was built again from synthesis on the frozen RTL (commit
``1c76bf9``, with the clock gates) and on the views of the signed-off gated
tile (commit ``cafff65``). The die is unchanged, 327.402 x 322.380 um. The
stages ran from make with 8 threads (``make pea_top-place
pea_top-check-floorplan pea_top-scan pea_top-cts pea_top-grt THREADS=8``,
then ``pea_top-route`` and ``pea_top-finish``). Where make would have started
again from an earlier stage whose inputs had changed only in date or in a
part that the stage does not read, the stage targets were marked up to date
with ``make -t``; each such case is named below. Reports are in
``build/pea_top/reports/``.

Changes against the first build
-------------------------------

* **Grid halo.** The first build's detailed routing stalled at 287
  violations where link pins on M6 met the ends of M5 and M6 supply straps
  at the tiles' edges (``runs/top_route.rst``). The tiles' macro grid now
  has a halo of 1 um (``tile_pdn_halo``), which the core grid's straps keep
  from every tile. On the new power grid no M1, M2 or M5 supply wire lies
  within 1.5 um of a tile, and the nearest M6 strap end stands 1.095 um off
  (a scratch script over ``3_pdn.odb``). The taps already keep the rows 2 um
  from the tiles.
* **M2 adjustment.** 35% of the capped route's 1,381 violations were
  end-of-line and short markers on M2 (423 + 138 + 88 of them), most in the
  strips between the tiles and the memories (y near 100 to 110 and 210 to
  220 um). The global router now keeps 0.3 of M2 (0.15 elsewhere).
* **Global placement.** With both timing- and routability-driven modes, the
  placement of the gated top diverged: after the timing-driven repair at
  iteration 564 (2,113 buffers added at an overflow of 0.19) the overflow
  rose to 0.8 and the density penalty grew to 1.5e24 over 2,000 iterations,
  and the run was stopped. Without either mode, the placement stage's
  repair strung 50 BUFx16f in a row on the BIST write select into the 24
  memories (-1,700 ps at placement). The routability mode's estimate puts
  47% of the gcells in overflow in every run, all over the tiles and
  memories, and on the gated top its inflation loop reverted 14 times
  without a gain. The top now places in timing-driven mode only
  (``gpl_modes``); it converged at iteration 320, and placement reads WNS 0.
* **Floorplan check on the legal placement.** Without the routability mode
  the global placement leaves 27 flops overhanging the core's edge, which
  the floorplan rule check rejects on ``4_gpl.odb``. The top's check now
  reads ``5_place.odb`` (``FLOORPLAN_STAGE.pea_top``), where it passed:
  utilization 71.0% of the core with the macros, 33,471 cells, 32 macros,
  1,234 scan flops.

Clock tree
----------

.. code-block:: text

   cells before repair 34189, after setup repair 34190, hold buffers 1030
   corner    min_ps   mean_ps    max_ps   skew_ps   port_skew_ps  registers over
   SS         566.8     642.1     710.1     143.3           75.3  28
   FF         347.0     382.5     425.8      78.8           43.3  0
   tiles from the register mean: SS -2.4 to +3.5 ps, FF -0.1 to +4.9 ps

The clock gating moved 1,057 of the top's 1,120 ``clk`` registers behind
gates, whose branches arrive later than the ungated leaves. The registers
over the bar at SS (a scratch script on ``7_cts.odb``) are the ungated
ones, 63 to 97 ps before the mean (the DMA channels' valids and counters,
the broadcast and reset pipelines' control, the BIST state), and four
``flag_data`` registers of one gated leaf, 73 to 80 ps after it, whose
registers stand up to 80 um apart. The branch balance delayed only gated
branches, so it could not move the ungated registers.

Global route
------------

Global routing converged with no overflow after 14 extra iterations (M2 at
25.4% of its reduced capacity). After repair:

.. code-block:: text

   setup WNS -27.9 ps (rst_n to u_ring.g_sync[3].u_sync.d), TNS -123.8 ps; hold +5.1 ps
   hold buffers 328
   port skew SS 83.6 ps (51 registers over), FF 60.1 ps (0 over)
   max slew 3,457 ps at _22960_/B (limit 320)

The setup misses run from ``rst_n`` at the west edge to the ring's status
registers at the east edge, which are ungated and clock 114 ps before the
port budgets' reference register.

The slew misses lie on the net of ``test_mode``'s inverter (54 loads across
the die, 3.4 ns). The functional SDC held ``test_mode`` at 0 in the flow as
well, and the repair leaves a constant net alone, while sign-off's slew
check reads it in every mode. The first build's sign-off run failed on the
same net (165 pins, 5.87 ns). The SDC now holds ``test_mode`` only in
sign-off, as it does ``scan_en``, and gives it no budget in the flow, so the
post-route repair buffers it.

Branch balance of the ungated registers
---------------------------------------

``balance_branches`` now also takes the ungated registers, one branch for
each leaf net, and delays a leaf's registers behind a buffer of their own.
Tried on the global-route database (``build/scratch/bal.tcl``) with the old
aim, the latest register less 42.5 ps, it added 225 buffers and moved the
mean 130 ps later (SS 75.2 ps, 6 registers over), because the aim followed
the late ``flag_data`` leaf. An SRAM clock is tapped 40 ps ahead of the
mean at the clock tree stage and would have been left 170 ps early. The aim
is now the mean less 42.5 ps: only branches more than 52.5 ps early get a
buffer.

A branch more than 52.5 ps after the mean now loses one balance buffer
ahead of it (through ``remove_buffers``, which keeps the resizer's state;
it refuses some, RSZ-0097, and the next in the row is tried). On the
global-route database this gave:

.. code-block:: text

   4 delay buffers added, 1 taken out
   corner    min_ps   mean_ps    max_ps   skew_ps   port_skew_ps  registers over
   SS         623.2     681.4     755.1     131.9           73.7  4
   FF         380.1     409.5     459.4      79.4           50.0  0

The four left are ``flag_data[28]`` to ``[31]``, 73 ps after the mean at
SS. They sit on one leaf with registers up to 80 um apart, so their branch
as a whole is not late, and the balance does not reach them; a leaf split by
place at the clock tree stage is the remedy, not yet written. The finishing
stage runs this balance on the extracted wires before its repair.

Scan
----

``make pea_top-scan-sim`` on the new scan netlist (``6_scan.v``) and the
signed-off tile's netlist shifted a flush and a pattern through all nine
chains (``SCAN PASS``).

Tile IR share and the top's M7 pitch
------------------------------------

The tile's own drop at 1.25 x full load, fed where the top's M7 straps
cross its M6 pins, is over its share of 0.625% (``make ir-maps
POWER_LEVELS=pea_tile`` on the signed-off gated tile, feeds from this
build's ``3_pdn.odb``):

.. code-block:: text

   M7 pitch 10.8 um (this build):   VDD 0.68%, VSS 0.67%
   M7 pitch 5.4 um (scratch grid):  VDD 0.60%, VSS 0.62%

The second line comes from the same floorplan with the M7 pitch halved in
a scratch power grid (``build/scratch_m7/``), which this build does not
use. Halving the pitch brings the tile within its share; it changes the
top's grid and so waits for the next top build.

Detailed route
--------------

``make pea_top-route THREADS=8`` (after ``make -t`` of the earlier stages,
whose targets were older than the functional SDC's ``test_mode`` change,
which they do not read past the global route) converged to 0 violations in
13 passes, 69 minutes:

.. code-block:: text

   pass        0      1      2    3    4    5   6   7   8  9  10  11  12
   violations  18819  5529   4679 632  227  106 56  25  18 8  3   3   0

After pass 2 the 4,679 markers were nearly all on M2 to M4 (1,881
end-of-line keep-outs on M2), and 13 on M6, where the first build had
stalled: the halo took the link pins' conflicts away. The extracted routed
top (``reports/9_route_timing.txt``, ``9_route_clock.txt``) read setup WNS
-30.0 ps, hold -6.5 ps, and port skew at SS 93.1 ps with 13 registers over
(earliest ``link_open``).

Post-route repair
-----------------

The first run of the finishing stage stopped in the branch balance with
GRT-0703 (no segment of the routing connects to a pin position): taking a
balance buffer out moves its loads onto a routed net whose wires do not reach
them, which the incremental global router cannot read. The finishing stage
now balances without removals (``balance_branches {} 0``); removals stay in
the clock tree stage. The second run added 7 delay buffers (``FLW-0070``),
buffered 113 nets for slew (the ``test_mode`` net among them), and its
setup and hold repair on the extracted wires ended at +0.1 ps setup and no
hold miss (20 hold buffers).

The finishing stage (``10_repair``) added 98 cells, 20 of them hold
buffers, and its incremental detailed route ended with 0 violations after
seven passes (3,783 after the first). Extracted (``10_repair_timing.txt``,
``10_repair_clock.txt``):

.. code-block:: text

   setup WNS -0.6 ps (dma1_try[13]), hold +0.2 ps
   corner    min_ps   mean_ps    max_ps   skew_ps   port_skew_ps  registers over
   SS         609.3     670.4     731.1     121.8           61.2  0
   TT         448.7     499.4     548.8     100.0           50.7  0
   FF         360.1     404.9     449.9      89.7           45.0  0

Timing ECO and final layout
---------------------------

The ECO stage found 9 endpoints under 5 ps at SS and swapped one hold
buffer (``hold15651``, HB4xp67 to BUFx2 in RVT, on ``dma1_try[13]``: setup
-0.6 to +34.9 ps in its own estimate, hold through it 26.4 ps); 2 nets were
routed again, to 0 violations. The final top (``final_timing.txt``,
``final_clock.txt``) reads setup WNS 0, hold +0.2 ps, the same clock table
as above, and 102 pins over the 320 ps slew limit at SS (worst 501.7 ps at
``_18601_/A1``). GDS: ``make pea_top-finish`` streams it with the tile's GDS
merged. The picture (``make pea_top-route-picture``) is
``doc/images/pea_top_routed.png``.

The slew misses are nets that the post-route repair did not buffer: it found
116 slew violations on the extracted wires of the routed top and buffered
113 nets, but nets such as ``net14601`` (a BUFx6f driving four loads 110 um
away, 502 ps) kept their slew through the repair. A slew repair in the ECO
stage with a 30% margin (``eco_slew_margin``, written into
``flow/scripts/eco.tcl`` but not set for any level) was tried on the same
post-route database: it added 467 cells, and its incremental detailed route
had reached the first pass's 20% with 2,125 violations when it was stopped
for time. That layout was not finished or judged, and the committed
configuration does not use it.

Own checks on the final top
---------------------------

* ``make bist-ring bist-ring-bad`` (final netlists of both levels): clean
  status ``a000000005``, with PE 5 bank 1 bit 17 of word 90 stuck at 0
  ``a010000005`` (that macro's fail bit), ``BIST RING PASS``; the planted
  expectation of a clean status with the fault fails as it must.
* ``make pea_top-scan-sim pea_top-scan-sim-bad TOP_SCAN_NETLIST=build/pea_top/final.v``:
  all nine chains shift a flush and a pattern (``SCAN PASS``, lengths 3,132
  to 3,142 and 114); the cut netlist fails exactly chains 3 and 8.
* ``make flat-timing`` (both final netlists, each tile with its SPEF by
  path, our extraction of the top): SS func views and flat PASS; SS shift
  views and flat FAIL with hold -4.0 ps (TNS -6.7 ps, 2 paths), a path
  inside the top from a scan neighbour into ``u_bcast.slots_left[0]``,
  whose leaf the finishing stage's balance had put behind two delay
  buffers. Both the views and the flat model read the same -4.0 ps, so the
  tiles' models agree; sign-off's own extraction passes that path (below).
* The same check at FF: func views PASS, func flat FAIL with hold -0.2 ps
  (one path, ``u_tile_1/line_wdata[166]`` into its line memory), 7.2 ps
  worse flat than with the tile's Liberty view, which is the gap between a
  block alone and in place that the tile's hold margin must cover.
* At FF in shift mode the flat run misses hold by 3.2 ps (TNS -5.2 ps);
  the views run passes.

Sign-off of the top
-------------------

``signoff run signoff/pea_top.toml --record --out build/signoff/pea_top`` on
the final top of commit ``f1edcee`` (figures in ``runs/signoff.csv``):

.. code-block:: text

   PASS  lock, size, design, structure, bench (16 of 16), equiv, crossings, coverage, gatesim (24 of 24),
         rtl (6 of 6), placement, grid, parasitics, slack (36 of 36), corners, power, exceptions,
         constrained, sdc, macros, mutants, ir, routing, lvs, drc, levels, goals
   FAIL  electrical   slew/func/SS: 102 pins over; worst _18601_/A1 0.5017 ns (at most 0.32)
   FAIL  clocks       slew/func/TT: 104.82 ps (at most 60), u_ring.g_sync[8].u_sync.d$_DFF_P_/CLK; 23 of 1234 pins over
   SIGNOFF FAIL pea_top (not signed off): 27 passed; failed: clocks, electrical

   setup_slack_func_SS_ns=0.001715 hold_slack_func_FF_ns=0.000534 hold_slack_shift_SS_ns=0.013209
   port_skew_ns=0.06064 (at most 0.0625, 0 of 902 port registers over at SS, TT and FF)
   ir_drop_pct=0.877 (VDD 0.711%, VSS 0.877%, at most 1.9, fed at the bumps)
   power_mw=163.8 (macro_power_mw 157.1: the eight tiles at 4.406 mW each, and the memories at their Liberty power and power.macro_mw)
   drc_violations=0 router_violations=0 placed_cells=20532 cell_area_um2=2467.7 utilisation_pct=71.3
   wire_length_um=994726 vias=380370 all_levels_cells=150818

The top's setup, hold, port skew, IR drop, DRC and LVS pass at sign-off.
The two failures are the slew misses above. The run started before the
pending rows for them were written, so it reads FAIL. With the rows in
``signoff/pending`` (``pea_top:electrical``, ``pea_top:clocks:slew/*``),
``signoff run signoff/pea_top.toml --only clocks,electrical`` reads
``open: clocks, electrical``.

Power ratios and SLVT share on the final design
-----------------------------------------------

``make power-ratios slvt-share THREADS=3`` on the final netlists and
extracted wires of both levels (the signed-off gated tile, the top of commit
``f1edcee``), activity from the bench's workload, idle and partial runs on
the gate-level netlists, power at TT:

.. code-block:: text

   pea_top: power in mW at TT
     run           cells    macros     total  u_tile_0
     workload      91.79     59.50    151.29     10.72
     idle           6.59      2.80      9.39      0.57
     partial       19.79     27.70     47.49      3.19
   pea_tile idle_cells_pct 5.4 (bar 15.0)     pea_tile partial_total_pct 29.5 (bar 50.0)
   pea_top idle_cells_pct 7.2 (bar 15.0)      pea_top partial_total_pct 31.4 (bar 50.0)
   pea_top partial_macro_ratio_pct 46.6 (design review R11 estimate 48.5)
   pea_top partial_margin_pct 18.6: standard cells may draw 47.95 mW in partial load and draw 19.79 mW
   PASS power ratios
   pea_tile slvt_share 10.4% (bar 35.0%), utilization 56.4% (bar 61.0%)
   pea_top slvt_share 8.9% (bar 35.0%), utilization 71.3%
   PASS pea_tile cell share, PASS pea_top cell share

The idle target is met at both levels with the clock gates (22.7% and
23.3% before them). The partial ratio keeps 18.6 points of margin at the top
(R11), with the macros at 46.6% of the partial total against the 48.5%
estimated.

IR drop maps on the final design
--------------------------------

``make ir-maps THREADS=4`` (static drop at 1.25 x full load, each tile at
its workload power from the top-level run, each memory at its enabled
figure, the top fed at its bumps, the tile where the final top's M7 straps
cross its M6 pins):

.. code-block:: text

   pea_tile VDD 0.68%, VSS 0.67% at 1.25 x full load (share 0.625%): over its share
   pea_top  VDD 1.04%, VSS 1.24% at 1.25 x full load (share 2.375%)
   VDD sum 1.72%, VSS sum 1.91% (limit 3.0%)

The maps are ``doc/images/pea_tile_ir_vdd.png``, ``pea_tile_ir_vss.png``,
``pea_top_ir_vdd.png`` and ``pea_top_ir_vss.png`` (this run; they replace
the maps of the ungated design). Sign-off's own full-load figure at the top
is 0.71% VDD and 0.88% VSS against the 1.9% share (R10).

.. image:: ../doc/images/pea_top_ir_vss.png
   :width: 360
