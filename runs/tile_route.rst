Tile routing and first sign-off
===============================

Runs: ``make pea_tile-finish`` (scan stitch, clock tree, global route,
detailed route, post-route repair, fill, extraction and GDS), 4 threads a
tool run, then ``signoff run signoff/pea_tile.toml --record --out
build/signoff/pea_tile``. Reports: ``build/pea_tile/reports/`` (``cts.txt``,
``8_grt.txt``, ``8_grt_clock.txt``, ``9_route.txt``, ``final_timing.txt``,
``final_clock.txt``, ``scan_chains.txt``).

Detailed routing at 304 rows
----------------------------

The first pass kept the outline of the placement record (67.0 x 83.16 um,
304 rows). The clock tree and hold repair took the cells from 56% to 61% of
the core, and global routing needed two rounds of 50 extra iterations before
its overflow cleared. Detailed routing then ran 65 minutes for its first pass
and left 21,684 violations, almost all on M2 and M3:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4
   Metal Spacing      679    596      0   1342      0    604
   Short                0   1929    107    889     12    585
   eolKeepOut           0   4608      0   1747      0   1784

We stopped it 24 minutes into its second pass. A map of cell area in 5 um
squares showed the south pin band at 80 to 95% after hold repair, the middle
of the tile at 65 to 75%, and the corners by the north edge nearly empty.

Three changes followed, each judged at global route:

* The height went to 89.91 um (329 rows), so that the placed tile fills 52%
  of the core and the routed one 57%. The width stays at 67.0 um.
* The placement density target went from 0.66 to 0.58. At 0.66 the taller
  tile still packed its middle to 70%, and global routing was still removing
  overflow after 60 extra iterations. At 0.58 it routed with no overflow in
  under two minutes.
* The clock tree is built without its non-default rule. With double spacing,
  global routing detoured the register file's gated branches, and the latest
  register arrived 343 ps after the edge at SS against 290 ps estimated
  (skew 93 ps). Without it the figures were 306 ps and 60 ps.

Detailed routing of the new layout took 46 minutes and ended with no
violation (13,606 after its first pass, 4,615 after the second).

Post-route repair
-----------------

The routed tile was extracted in a session of its own (``9_route_SS.spef``),
since extraction drops the router's patches from the database it runs in.
With the extracted wires it missed setup by 8.0 ps at SS (three
``line_wdata`` outputs behind their hold cells and two ``scan_en`` paths) and
hold by 15.2 ps at FF. The hold misses were the 33 switch receive registers:

.. code-block:: text

   sw_recv_data[0] -> u_dsu.recv_data_e8[0]/D   hold at FF  -15.23 ps
   same path, setup at SS                                  +37.26 ps
   sw_recv_data[0] -> u_dsu.recv_data_e8[0]/D   hold cells: HB1 (SLVT), 9.5 ps at FF, 19 ps at SS

Each receive register needed two more HB1 cells at FF, which cost 38 ps at
SS, so the repair could not close them within the setup window of 188 ps
that the switch budget leaves. The send pins of the same tile held by 47 ps
at FF against a minimum output delay of 0. The minimum budget of the switch
ports was therefore split at 25 ps in both modes (minimum input delay 25 ps,
minimum output delay -25 ps), and ``finish.tcl`` ran again from the routed
database: 10 cells (9 hold buffers), 110 nets routed again, 0 violations
after 10 minutes of detailed routing.

``scan_en`` is low in functional operation, so the functional SDC holds it
at 0 by case analysis in sign-off. The flow leaves it free (the variable
``flow_scan_free``), so that its hold repair still sees the shift paths. The
flow's own report therefore still lists ``scan_en`` paths at -10.4 ps, which
sign-off does not time in functional mode.

Hold repair
-----------

Most hold paths start or end at a port: inputs may arrive at the mean clock
arrival, the south outputs carry a -65 ps minimum output delay, and the 5%
clock derates apart the reference register from the capturing one by about
30 ps at each corner. The repair inserts one buffer cell, the one with the
most delay for its area, so the flow runs two passes, each with one cell:

.. list-table::
   :header-rows: 1

   * - Hold passes
     - Cells
     - Setup WNS at CTS (ps)
     - Hold WNS at CTS (ps)
     - Global route
   * - BUFx2 only
     - 2,741
     - -60.1
     - -5.9
     - not run
   * - HB4 (RVT), then BUFx2
     - 1,114
     - -2.6
     - -6.1
     - no overflow at 304 rows
   * - HB4 (RVT) where setup keeps 40 ps, then HB1 (SLVT)
     - 1,502
     - -8.9
     - -1.5
     - 32 overflows at 304 rows
   * - HB4 (RVT), then HB4 (SLVT), then HB1 (SLVT)
     - 1,062
     - -32.5
     - -5.8
     - not run

The delay of HB1 in SLVT rises 1.7 times from FF to SS, against 2.0 for the
RVT cells, which matters on the switch receive inputs and the south outputs.
The third row is the flow's setting.

Scan chains
-----------

Eight chains of 374 or 375 flops, one for each of eight regions of equal
count, ordered from the scan output backwards by nearest neighbour. After the
tree and before hold repair, the 1,416 links between flops on one leaf net
held by 12.8 ps or more at FF, and 90 of the 1,574 links between leaf nets
missed by up to 46.5 ps. Hold repair mends these with delay cells, so no
lockup latch is used. ``make pea_tile-scan-sim`` shifts a flush and a
pattern through every chain of ``6_scan.v``; chains of odd length return the
pattern inverted. ``make pea_tile-scan-sim-bad`` cuts chain 3 at flop 200 in
a copy, and the test fails.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS (ps, SS)
     - Hold WNS / TNS (ps, FF)
     - Overflow
     - DRC
     - Cell area (um2)
     - Utilization
   * - placement (ideal clock)
     - 0 / 0
     - --
     - --
     - --
     - 3,052
     - 52%
   * - clock tree
     - 0 / 0
     - -4.4 / -34.8
     - --
     - --
     - 3,302
     - 56%
   * - global route
     - -7.1 / -31.2
     - -13.9 / -273.7
     - 0
     - --
     - 3,307
     - 57%
   * - detailed route, extracted
     - -8.0 / -21.1
     - -15.2 / -342.0
     - --
     - 0
     - 3,307
     - 57%
   * - post-route repair, extracted
     - +1.8 / 0 (sign-off)
     - +3.2 / 0 (sign-off)
     - --
     - 0
     - 3,279
     - 56.5%

Sign-off
--------

The first full sign-off run on the repaired tile failed two checks:

* ``structure``: 26 bits of ``line_rdata`` are read by nothing. They are
  slot fields that the slot's unit ignores (LU and SU immediate bits [14:10]
  and bits [16:15], which the 10-bit PE address and the ``ar`` field in
  [19:17] leave unused, the MAU's ``aux`` field, and DSU ``aux`` bits [9:8]).
  They are listed under ``[[allow]]`` with that reason.
* ``slack``: hold in shift mode missed by 16.2 ps at FF on the switch receive
  registers, because the shift SDC still split the switch's minimum budget
  at 0. It now splits it at 25 ps as the functional SDC does.

The second run gave SIGNOFF PASS, 26 checks passed and 8 not applicable
(``runs/signoff.csv`` holds its figures):

.. code-block:: text

   PASS  slack        30 of 30 items passed
   PASS  drc          3 of 3 items passed
   PASS  power        3 of 3 items passed
   PASS  ir           2 of 2 items passed
   figures: setup_slack_ns=0.001815 hold_slack_ns=0.003219 power_mw=5.6645
            ir_drop_pct=0.191 cell_area_um2=3279.5 utilisation_pct=56.53
            placed_cells=22553 clock_latency_ns=0.290 port_skew_ns=0.046
   SIGNOFF PASS pea_tile

Setup is tightest at SS in functional mode (+1.8 ps) and hold at FF
(+3.2 ps). The IR figure is the sign-off command's, at full load with the
tile fed over its M6 pins; the drop at 1.25 times full load is in the power
run record.
