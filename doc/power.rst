Houilles-PEA power
==================

The array draws its power in eight tiles, their 24 SRAMs and the top's own
logic. We measure it at TT (0.7 V, 25 C) on the final netlists with
extracted wires, in the three workloads of the testbench that the
*Houilles-PEA specification* defines under *Power workloads*: full load,
idle and partial load. The figures below are those of the final tile and
top of the sign-off build, ``make signoff`` of commit ``ea9a8c4`` in a clean
clone (SIGNOFF PASS at both levels; README, section *Status*), unless a
sentence names another run.

Method
------

* Activity comes from the bench's ``workload``, ``idle`` and ``partial``
  runs on gate-level netlists in Verilator (``flow/power/activity.sh``). At
  the tile level the top is its RTL around eight copies of the tile's final
  netlist. At the top level both levels are netlists.
* Each run prints its power window (``FIGURE load_from_ns`` and
  ``load_to_ns``), the cycles in which the workload is steady. The nets of
  each tile instance, and of the top, are cut to that window, and every
  pin on a traced net is declared again (``flow/power/vcd_window.py``).
  86,978 of the tile's 87,298 pins take their activity from the simulation,
  clock pins included.
* Power is OpenSTA's ``report_power`` at TT with the extracted SPEF and the
  functional SDC, clock propagated (``flow/power/power.tcl``).
* Each SRAM counts at the enabled and disabled figures that the
  specification states under *Memories*, weighted by its chip enable duty
  in the window (``flow/power/power_ratios.py``). The Liberty power of the
  SRAMs is left out.

The SRAM views are abstract and typical-only, so every macro figure and every
total below is an estimate. The standard-cell figures rest on measured
activity and extracted wires. At the top they also take the SRAMs' pin loads
from those typical views.

.. list-table:: Power windows
   :header-rows: 1

   * - Run
     - Window (ns)
     - Cycles
     - SRAM enable duty
   * - full load (``workload``)
     - 444.375 to 804.375
     - 288
     - bank 0 100%, bank 1 62.5%, line 100%, every PE
   * - idle (``idle``)
     - 165.625 to 3,790.625
     - 2,900
     - 0% in every SRAM
   * - partial (``partial``)
     - 408.125 to 2,368.125
     - 1,568
     - PEs 0 to 3: bank 0 100%, bank 1 6.2%, line 100%;
       PEs 4 to 7: bank 0 12.5%, bank 1 6.2%, line 0%

Tile level
----------

The tile has no macro of its own. Its level counts the eight tiles with the
24 SRAMs beside them, the top being RTL.

.. list-table:: ``pea_tile`` level, mW at TT
   :header-rows: 1

   * - Run
     - Standard cells (eight tiles)
     - SRAMs (estimate)
     - Total (estimate)
     - One tile (``u_tile_0``)
   * - full load
     - 86.27
     - 59.50
     - 145.77
     - 10.80
   * - idle
     - 4.96
     - 2.80
     - 7.76
     - 0.62
   * - partial
     - 15.68
     - 27.70
     - 43.38
     - 3.31

Top level
---------

.. list-table:: ``pea_top`` level, mW at TT
   :header-rows: 1

   * - Run
     - Eight tiles
     - Top's own cells
     - Standard cells
     - SRAMs (estimate)
     - Total (estimate)
   * - full load
     - 86.27
     - 6.41
     - 92.68
     - 59.50
     - 152.18
   * - idle
     - 4.96
     - 2.26
     - 7.22
     - 2.80
     - 10.02
   * - partial
     - 15.68
     - 4.84
     - 20.52
     - 27.70
     - 48.22

The top's own cells are low in this table. About 12,000 input pins of the
top's cells read no activity from our VCD although it carries their
transitions, so their internal power is missing. Sign-off's activity in the
same window gave the top's own cells 10.66 mW at full load on the top of
commit ``f1edcee``, against 6.18 mW in our figure of that build (6.41 mW in
the sign-off build). The targets held either way there: with 10.66 mW at full load and
the idle and partial figures of the top's own cells raised in the same
proportion, idle would have been 8.3% and partial load 32.6%. That
comparison was not made again on the sign-off build.

Ratios
------

.. list-table::
   :header-rows: 1

   * - Ratio
     - Target
     - ``pea_tile`` level
     - ``pea_top`` level
   * - idle standard-cell power over full-load standard-cell power
     - at most 15%
     - 5.7%
     - 7.8%
   * - partial-load total power over full-load total power
     - at most 50%
     - 29.8% (estimate)
     - 31.7% (estimate)

Both targets are met at both levels. In partial load the SRAMs fall to 46.6%
of their full-load power, so the standard cells could draw 48.39 mW at the
top before the partial ratio reached 50%, and draw 20.52 mW (48.39 mW
allowed, ``partial_margin_pct 18.3``).

Run: ``make power-ratios`` (8 threads) in ``make signoff`` of commit
``ea9a8c4``, on the final netlists and SPEF of both levels
(``PASS``; ``pea_tile idle_cells_pct 5.7``, ``partial_total_pct 29.8``;
``pea_top idle_cells_pct 7.8``, ``partial_total_pct 31.7``). Its outputs are
``build/power/ratios.txt`` and the ``power_pea_*.tsv`` tables beside it.

Full load for the IR checks
---------------------------

Static IR drop is judged at full-load power. Our own maps take 1.25 times
that power, against the 3% limit. Sign-off's ``ir`` check takes its own
``power`` figure, against the share of each level (0.5% for the tile, 1.9%
for the top).

.. list-table::
   :header-rows: 1

   * - Check
     - Level
     - Power used
     - Drop VDD, VSS
     - Limit
   * - ``make ir-maps`` in the sign-off build
     - ``pea_tile``
     - 1.25 x the tile's own figure (10.80 mW for ``u_tile_0``)
     - 0.60%, 0.59%
     - 0.625% at 1.25 x
   * - same run
     - ``pea_top``
     - 1.25 x (tiles at their own workload power, SRAMs enabled, top)
     - 1.62%, 1.68%
     - 2.375% at 1.25 x
   * - sign-off ``ir``, same build
     - ``pea_tile``
     - 10.81 mW
     - 0.251%, 0.251%
     - 0.5%
   * - sign-off ``ir``, same build
     - ``pea_top``
     - 223.19 mW in the window, each tile at 10.81 mW
     - 0.99%, 1.10%
     - 1.9%

The top is fed from 49 bumps on one 50 um lattice, VDD and VSS alternating
(*Houilles-PEA integration notes*, section "Supply and bumps"). The sums of
the levels at 1.25 x full load are 2.22% for VDD and 2.27% for VSS, under
the 3% limit (``make ir-maps``: ``VDD sum of pea_tile and pea_top at 1.25 x
full load: 2.22% (limit 3.0%)``). The maps of the sign-off build are
``doc/images/pea_top_ir_vdd_signoff.png``, ``pea_top_ir_vss_signoff.png``,
``pea_tile_ir_vdd_signoff.png`` and ``pea_tile_ir_vss_signoff.png``.
Sign-off puts the top's worst VDD drop at ``delaybuf_28_clk`` (246.348,
214.65 um) and its worst VSS drop at ``clkbuf_0_clk`` (160.866, 162 um).

.. image:: images/pea_top_ir_vdd_signoff.png
   :width: 360
   :alt: pea_top VDD drop at 1.25 x full load, sign-off build

.. image:: images/pea_tile_ir_vdd_signoff.png
   :width: 360
   :alt: pea_tile VDD drop at 1.25 x full load, sign-off build

The build of commit ``92a2d35`` summed 3.36% for VDD, over the limit, with
the peak at a relay buffer on the die's east edge; the closure's later
changes brought it to the figures above (*Top closure,
partial run*).

Our maps count each SRAM at its enabled figure in every cycle, which is more
than its duty-weighted figure in the full-load window (66.40 against
59.50 mW). Sign-off's top figure counts each SRAM at its Liberty power and
adds the stated enabled figure (``power.macro_mw`` in the locked limits),
and each tile at the power of the tile's own sign-off run.

The top's sign-off figure with the window and each tile at its own run's
10.81 mW is 223.19 mW in the sign-off build. Inside ``make signoff`` of
commit ``92a2d35`` the
top's run started while the tile's run was still writing its report, found
none, and counted the tiles at zero (136.65 mW, IR 1.70% and 1.20%), as an
earlier ``--only`` run had (133.5 mW); ``make signoff`` now starts the top's
run after the tile's.

Sign-off's tile figure against ours
-----------------------------------

The tile's sign-off run of commit ``cafff65`` reported 4.41 mW for the
workload, and our script 10.72 mW for ``u_tile_0`` of the same tile. The two
differ in the window alone. The sign-off configuration named no window, so
the command counted the activity over the whole workload run, 1,503 ns
(1,202 cycles) of reset, bank fill, line loads, stream, drain and read-back,
of which only 288 cycles are full load. Libraries, corner, parasitics,
constraints, clock pins and annotation agree: with the command's own
activity our session gives its 4.406 mW, and our activity over the whole run
gives 4.397 mW.

Both sign-off configurations now take the workload's printed window, and
the tile's sign-off power is 10.72 mW, the same as ours. The record is
*Tile full-load power: sign-off against our own script*.

.. list-table:: One tile at full load, mW at TT
   :header-rows: 1

   * - Source
     - Span
     - Power
   * - sign-off, commit ``cafff65``
     - whole run, 0 to 1,503.125 ns
     - 4.406
   * - sign-off, commit ``583f094``
     - window, 444.375 to 804.375 ns
     - 10.723
   * - ``flow/power/power.tcl``
     - window
     - 10.721
   * - ``flow/power/power.tcl``
     - whole run
     - 4.397
