Power ratios, SLVT share and IR drop
====================================

The sign-off command measures full-load power and IR drop at each level. Our
own scripts in ``flow/power`` measure what it does not: the idle and
partial-load ratios against full load, the SLVT share and utilization of each
final netlist, and the static drop of each rail at both levels with the real
feed points, at 1.25 times full-load power.

Method
------

* Activity comes from the bench's ``workload``, ``idle`` and ``partial`` runs
  on gate-level netlists in Verilator (``flow/power/activity.sh``). At the
  tile level the top is its RTL around eight copies of the tile netlist. At
  the top level both are netlists. Each run is played twice: once to find the
  power window that the bench prints (``load_from_ns`` to ``load_to_ns``),
  and once to dump the nets and count the enabled cycles of every macro in
  that window. Both must pass the bench and give the same window. The
  benches were built from the bench sources of 14:33; the later change to
  ``tb/pea_tb.sv`` (18:14) adds to the core-reset run only.
* The simulator traces nets, and OpenSTA annotates pins, so
  ``flow/power/vcd_window.py`` cuts each instance's nets to the window and
  declares every pin of the netlist on its net again. 99.7% of the tile's
  pins are annotated from the simulation (87,648 of 87,912), clock pins
  included.
* Power is OpenSTA's ``report_power`` at TT with the extracted SPEF and the
  functional SDC (``flow/power/power.tcl``), for each tile instance in each
  run. The tile level is the eight tiles with their 24 memories. The top level
  adds the top's own cells.
* Each macro counts at its stated figure weighted by its enable duty in the
  run's window: 2.4 mW enabled and 0.1 mW disabled for ``fakeram_256x64``,
  3.5 mW and 0.15 mW for ``fakeram7_64x256``.

Idle and partial load
---------------------

Run: ``make power-ratios POWER_LEVELS=pea_tile`` on the repaired tile
(``build/pea_tile/final.v`` and ``final_TT.spef`` of 14:54, the netlist of the
hand-off views).

.. list-table:: Tile level, eight tiles and their memories, mW at TT
   :header-rows: 1

   * - Run
     - Window (ns)
     - Standard cells
     - Macros
     - Total
     - ``u_tile_0``
   * - workload
     - 444.4 to 804.4
     - 83.97
     - 59.50
     - 143.47
     - 10.52
   * - idle
     - 165.6 to 3,790.6
     - 19.02
     - 2.80
     - 21.82
     - 2.38
   * - partial
     - 408.1 to 2,368.1
     - 26.71
     - 27.70
     - 54.41
     - 4.43

.. code-block:: text

   workload  bank0 PE 0-3 100.0%, bank0 PE 4-7 100.0%, bank1 PE 0-3 62.5%, bank1 PE 4-7 62.5%, line PE 0-3 100.0%, line PE 4-7 100.0%; macros 59.50 mW
   partial   bank0 PE 0-3 100.0%, bank0 PE 4-7 12.5%, bank1 PE 0-3 6.2%, bank1 PE 4-7 6.2%, line PE 0-3 100.0%, line PE 4-7 0.0%; macros 27.70 mW
   pea_tile idle_cells_pct 22.7 (bar 15.0)
   pea_tile partial_total_pct 37.9 (bar 50.0)
   pea_tile partial_macro_ratio_pct 46.6 (design review R11 estimate 48.5), 19.3 of the full-load total
   pea_tile partial_margin_pct 12.1: standard cells may draw 44.03 mW in partial load and draw 26.71 mW
   FAIL pea_tile idle standard-cell power 22.7% of full load is over 15.0%

Partial load passes with 12.1 points to spare. The masked PEs do not touch
their line memories, and their banks are enabled only for the DMA reads, so
the macros fall to 46.6% of their full-load power, close to the 48.5% of
design review R11. The standard cells fall further, to 31.8%.

Idle fails at 22.7%. In the idle run every tile still clocks 1,037 flops from
the ungated tree (plus its 55 clock gates): the operand and write-data
registers of the OP stage (about 350 flops, ``alu_a``, ``alu_b``, ``mau_a``,
``mau_b``, ``dsu_a``, ``dsu_b``, ``st_pair``, ``*_wdata``), the MAU's
accumulators and pipeline registers (213), the register file's one-hot read
and store selects (208), the DSU (69) and the line control (27). Their clock
pins and the tree that feeds them are nearly all of the idle power:

.. code-block:: text

   idle, u_tile_0   Internal  Switching  Leakage    Total (W)
   Sequential       1.03e-03   4.80e-10  7.81e-06   1.04e-03
   Combinational    0.00e+00   1.66e-09  3.67e-05   3.67e-05
   Clock            7.44e-04   5.54e-04  3.89e-06   1.30e-03
   Total                                            2.38e-03

The fix belongs to the RTL: gate these registers with the issue valid of
their slot (and the MAU stages with their own valids), as the register file
entries and the address registers already are. That takes away most of the
1.04 mW of the flops and part of the 1.30 mW of the tree, which should bring
the tile to about 10% of full load. The top's own cells are not yet counted
in these figures.

Top level (global-route netlist)
--------------------------------

The routed top was not finished when this record was written, so the top
level ran on the netlist of the top's global-routed database
(``build/pea_top/dev/grt15/8_grt.odb``, written with the flow's
``write_netlist``). Detailed routing and the finishing stage without repair
add no cell, so this is the netlist that the routed top will have. Its wires
are not extracted but estimated, in a scratch OpenROAD session on that
database (``estimate_parasitics -spef_file``), because the router could not
give its guides to the estimate (GRT-0008). The gate-level top passes all
three runs with the windows of
the tile level, and its eight tiles draw within 0.01 mW of the tile level's.
Commands: ``flow/power/activity.sh`` with ``TOP_NETLIST`` set to that
netlist, then ``flow/power/power.tcl`` for both levels and
``flow/power/power_ratios.py --level pea_tile=build/power/tile --level
pea_top=build/power/top``.

.. code-block:: text

   pea_top: power in mW at TT
     run           cells    macros     total  u_tile_0
     workload      88.76     59.50    148.26     10.51
     idle          20.71      2.80     23.51      2.38
     partial       30.08     27.70     57.78      4.42
   pea_top idle_cells_pct 23.3 (bar 15.0)
   pea_top partial_total_pct 39.0 (bar 50.0)
   pea_top partial_margin_pct 11.0: standard cells may draw 46.43 mW in partial load and draw 30.08 mW
   FAIL pea_top idle standard-cell power 23.3% of full load is over 15.0%

The top's own cells draw 4.79 mW at full load, 1.69 mW idle and 3.38 mW in
partial load, so the top level follows the tiles: partial load passes with
11.0 points to spare and idle fails.

SLVT share and utilization
--------------------------

Run: ``make slvt-share`` (``flow/power/cell_share.tcl`` on each final
database). Cells are those of the netlist (taps, fill and decaps left out),
and utilization counts cells, taps and macros over the core. The tile's bar
is the floorplan rule of 56% within 5 points.

.. code-block:: text

   pea_tile cells 22553: RVT 13936, LVT 6140, SLVT 2477
   pea_tile slvt_share 11.0% (bar 35.0%)
   pea_tile utilization 56.5% (bar 61.0%)
   pea_top cells 20066: RVT 10709, LVT 7804, SLVT 1553
   pea_top slvt_share 7.7% (bar 35.0%)
   pea_top utilization 71.2% (no bar)

The top's line comes from its global-routed database
(``make slvt-share POWER_TOP_DESIGN=build/pea_top/dev/grt15/8_grt.odb``),
whose cells the routed top keeps. Both levels are far below the bar, so the
share over all levels (eight tiles and the top) is too.

Static IR drop of the tile
--------------------------

Run: ``make ir-maps POWER_LEVELS=pea_tile`` (``flow/power/ir.tcl``). Every
cell draws 1.25 times its own power in the workload's window (13.14 mW in
all). The tile is fed where the top's M7 straps cross its M6 supply pins,
taken from the top's grid over ``u_tile_0`` in ``build/pea_top/3_pdn.odb``
of 15:13, the floorplan for the 89.91 um tile
(``flow/power/tile_feeds.tcl``): 102 VDD and 119 VSS points on the 17 pins
of each supply.

.. code-block:: text

   pea_tile VDD ir_drop_pct 0.72 at 1.25 x full load, 0.58 at full load (share 0.5 at full load, 0.625 at 1.25 x) over its share
   pea_tile VSS ir_drop_pct 0.58 at 1.25 x full load, 0.46 at full load (share 0.5 at full load, 0.625 at 1.25 x)

.. image:: ../doc/images/pea_tile_ir_vdd.png
   :width: 360

(The committed maps were later replaced by those of the final gated design,
whose figures are in *Top on the frozen RTL*, ``runs/top_gated.rst``.)

The worst drop lies in the dense logic of the lower half and along the east
edge, where the nearest M7 strap of VDD (at 66.9 um) misses the pins, which
end at 66.42 um. Two trials with other feed points show how much of the drop
the feeds cause:

.. list-table:: Tile drop at 1.25 x full load (13.14 mW)
   :header-rows: 1

   * - Feed points on the M6 pins
     - VDD
     - VSS
     - VDD at full load
   * - where the top's M7 straps cross them (10.8 um pitch)
     - 0.72%
     - 0.58%
     - 0.58%
   * - M7 straps every 5.4 um (trial)
     - 0.56%
     - 0.52%
     - 0.45%
   * - every 1.2 um along each pin (trial)
     - 0.54%
     - 0.51%
     - 0.43%

So the tile's own grid (M1 and M2 rails, M5 and M6 straps every 5.4 um) keeps
within its share when its pins are fed densely, and the top's M7 pitch over
the tiles adds about 0.15 points on VDD. Halving the M7 pitch over the tiles
would bring the tile within its share. The shares hold at full-load power
and the 3% limit at 1.25 times that, and the grid is linear, so each drop is
also given at full load.

Static IR drop of the top (global-route stage)
----------------------------------------------

Run: ``make ir-maps THREADS=3 POWER_TOP_DESIGN=build/pea_top/dev/grt15/8_grt.odb
POWER_TOP_SPEF= POWER_BUMPS=build/power/scratch/bumps/bumps.toml``. Without a
SPEF the wires are estimated from the placement. Each tile draws its own
workload power from the top-level run (10.47 to 10.51 mW) and each SRAM its
enabled figure, all times 1.25 (195.0 mW in all). The bump sources come from
``flow/pea_top/bumps.tcl`` run on the new ``3_pdn.odb`` in a scratch folder,
because ``build/pea_top/bumps.toml`` (08:58) still holds the bumps of the old
die: 42 VDD and 36 VSS bumps, 504 and 432 points.

.. code-block:: text

   pea_top VDD ir_drop_pct 1.19 at 1.25 x full load, 0.95 at full load (share 1.9 at full load, 2.375 at 1.25 x)
   pea_top VSS ir_drop_pct 1.46 at 1.25 x full load, 1.17 at full load (share 1.9 at full load, 2.375 at 1.25 x)
   VDD sum of pea_tile and pea_top at 1.25 x full load: 1.91% (limit 3.0%)
   VSS sum of pea_tile and pea_top at 1.25 x full load: 2.04% (limit 3.0%)

.. image:: ../doc/images/pea_top_ir_vss.png
   :width: 420

The solver reports each tile and SRAM at one node, and the maps draw its
outline in that node's colour. The worst spots are SRAM clock buffers in the
centre band (``sram_clock_buffer_6`` and ``_12``), not the tiles, whose nodes
stay below 6 mV. The sum adds the worst drop of each level, wherever it lies,
so it is an upper bound. The same run on the clock-tree database
(``7_cts.odb``) with the synthesized netlist's activity gave the same
figures.

Checks seen to fail
-------------------

* ``make power-ratios-bad`` gives the partial run the workload's activity:
  ``FAIL pea_tile partial-load total power 77.8% of full load is over 50.0%``.
* ``make slvt-share-bad`` plants bars of 10% SLVT and 50% utilization:
  ``FAIL pea_tile SLVT share 11.0% is over 10.0%`` and
  ``FAIL pea_tile utilization 56.5% is over 50.0%``.
* ``make power-ratios`` and ``make ir-maps`` fail while the top's final
  netlist, SPEF and database are missing (``FAIL missing input``), and
  ``flow/power/ir_figures.py`` fails when the sum has one level only.

Open
----

* Idle fails at both levels (22.7% for the tiles, 23.3% with the top's
  cells); the fix is in the RTL.
* The tile's VDD drop is over its share (0.58% at full load against 0.5%),
  while the sum of both levels keeps about a third of the 3% limit.
* The top-level figures rest on the global-routed top with estimated wires.
  The routed top's ``final.v``, ``final.odb`` and extracted SPEF did not exist
  in time, so ``make power-ratios`` and ``make ir-maps`` with their defaults
  were not run at the top. ``build/pea_top/bumps.toml`` must be written again
  for the new die (``make pea_top-bumps``). When the routed top is finished
  without repair, its netlist is the one used here and
  ``POWER_TOP_SPEF=build/pea_top/9_route_TT.spef`` fits it.
* The top's SLVT share and utilization come from its global-routed
  database, not from ``build/pea_top/final.odb``.

Clock gating trial
------------------

The idle miss calls for an RTL change: gate the registers that idle clocks
from the ungated tree. The change was made on the branch ``clock-gating``
(commit ``c36a7ec``), which puts 2,932 of the tile's 2,998 flops behind 87
clock gates (1,966 behind 60 before) and 1,057 of the top's own flops behind
23 gates (956 behind 16). The bench passes 12 of 12 at both levels, with
mutants and coverage at 100%. That tile was taken through the whole flow in
a build of its own and measured with the same scripts:

.. code-block:: text

   make power-ratios POWER_LEVELS=pea_tile POWER_DIR=build/power_gated \
     POWER_TILE_NETLIST=<gated build>/pea_tile/final.v POWER_TILE_SPEF=<gated build>/pea_tile/final_TT.spef
   run           cells    macros     total  u_tile_0
   workload      85.61     59.50    145.11     10.72
   idle           4.59      2.80      7.39      0.57
   partial       15.16     27.70     42.86      3.19
   pea_tile idle_cells_pct 5.4 (bar 15.0)
   pea_tile partial_total_pct 29.5 (bar 50.0)
   PASS power ratios

Idle falls from 22.7% to 5.4% and partial load from 37.9% to 29.5%. The
change is not yet on the main line, because the gated tile does not sign
off: its ``rtl`` check finds that 98 registers (``mau_wdata`` among them)
and ``flag_out[0]`` and ``flag_out[3]`` of the final netlist differ from the
RTL, although ``equiv`` (final netlist against synthesis), ``bench`` and
``gatesim`` pass, and one ``line_wdata`` output misses setup by 19.4 ps at
SS after the post-route repair. Both are open.
