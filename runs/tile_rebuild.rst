Tile on the new outline and RTL
===============================

The tile was built from synthesis to GDS on the RTL of commit ``c979734``
(the MAU's stage-E7 registers hold only the bits that vary) and on the
64.8 x 90.72 um outline taken in ``runs/tile_outline.rst``, with the flow of
commit ``0e54fed`` (``make pea_tile-finish pea_tile-views
TILE_VIEW_SOURCE=final THREADS=4`` in a build folder of its own, beside the
top's runs). It is the first detailed route of the new outline.

.. code-block:: text

   stage              area (um2)  util   setup WNS   setup TNS   hold WNS
   5_place            3,038       53%       0.0         0.0        +8.9
   7_cts              3,305       58%     -31.8      -126.8        +4.4
   8_grt              3,308       58%     -36.3       -79.3        -7.9
   9_route_timing     3,308       58%     -50.2      -190.4        -3.3
   10_repair_timing   3,309       58%      -1.3        -2.6        -5.8
   final_timing       3,309       58%      -7.1       -12.4        -5.8

   the 67.0 um tile of commit cafff65, same stages:
   7_cts              3,299       56%       0.0         0.0        +4.5
   8_grt              3,301       56%       0.0         0.0        -8.3
   9_route_timing     3,301       56%      -5.5        -5.5       -11.5
   final_timing       3,302       56%       0.0         0.0        +2.0

Synthesis gave 20,550 cells (2,803.8 um2). Detailed routing converged to 0
violations (47 minutes on 4 threads). Clock tree at SS: mean 311.2 ps, skew
73.3 ps, port skew 42.0 ps; 1,635 hold buffers at the tree stage. Slew stayed
under the limit at every stage after the tree (worst 311.5 ps of 320 ps,
``reports/slew.txt``).

Every setup miss from the tree stage on is a ``line_wdata`` output, the
write data into the line memory, whose window is narrow: the output leaves by
938 ps of the cycle at SS and must hold 65 ps past the clock at FF for the
memory (the specification's *Budgets*). The narrower tile puts the same 256
``line_wdata`` pins and the bank pins on a 2.2 um shorter south edge, and
the hold buffers for the memory's input hold sit on those paths. On the
placed tile with ideal clocks the outline gave no loss, which was the trial's
rule; with the tree and hold repair it does. The ECO swapped 7 hold buffers
on these outputs and routed them again, which left ``line_wdata[98]`` at
-7.1 ps. The worst hold miss is the scan input of ``link_out_data[55]``
(-5.8 ps at FF, shift path).

The outline stays taken for
now; whether the ``line_wdata`` window closes on it (hold buffers placed at
the register rather than the pin, or the pins spread along the edge) or the
tile goes back to 67.0 um is the next decision.

Sign-off
--------

``signoff run signoff/pea_tile.toml --record -j 4`` on this tile (figures in
``runs/signoff.csv``):

.. code-block:: text

   SIGNOFF FAIL pea_tile (not signed off): 26 passed; failed: slack
   FAIL  slack        27 of 30 items passed
         fail output_setup/func/SS: -0.007828 ns (at least 0), line_wdata[98]$_DFF_P_/QN to line_wdata[98]; 2 of 664 endpoints miss
         fail hold/func/FF: -0.005821 ns (at least 0), st_pair[54]$_DFF_P_/QN to link_out_data[55]$_DFF_P_/SI; 3 of 6083 endpoints miss
         fail hold/shift/FF: the same path
   PASS  rtl          5 of 5 items passed
   PASS  equiv        5 of 5 items passed

.. code-block:: text

   figure                  67.0 um tile (cafff65)   64.8 um tile (this run)
   setup slack             +9.4 ps                  -7.8 ps
   hold slack              +2.1 ps                  -5.8 ps
   die area                6,024 um2                5,879 um2 (goal 6,100)
   cell area, utilization  3,273 um2, 55.9%         3,280 um2, 57.9%
   power, full-load window 10.72 mW                 10.80 mW
   static IR drop          0.26%                    0.25%
   clock pin slew (TT)     --                       39.3 ps
   port skew               --                       35.3 ps
   DRC, LVS, routing       pass                     pass

The ``rtl`` check now pairs every register and proves every point on the
routed tile, with no ``[[retimed]]`` entry and no note of random runs (design
review C7). The two misses are the same endpoints as the flow's own final
timing, within 0.7 ps.


Tile with the hold and fitted-swap ECO
--------------------------------------

``make signoff`` from a clean checkout of commit ``77a313e`` (8 threads)
rebuilt the tile with the ECO stage that adds a delay cell ahead of a register
pin holding by less than ``eco_hold_floor`` (5 ps) at FF on the extracted
wires, and swaps a hold buffer only where the new cell fits in its row
(``build/pea_tile/logs/final.log``):

.. code-block:: text

   [INFO FLW-0060] 6 endpoints have less than 5 ps of setup at SS
   [INFO FLW-0063] 26 endpoints hold by less than 5 ps at FF
   [INFO FLW-0061] 6 hold buffers swapped, 21 delay cells added, listed in build/pea_tile/reports/eco.txt
   [INFO FLW-0064] 22509 cells held in place

Its ``signoff run signoff/pea_tile.toml --record`` (``runs/signoff.csv``):

.. code-block:: text

   FAIL  slack        30 of 31 items passed
         fail pending/*: nothing fails under the pending row pea_tile:slack: remove the row
   SIGNOFF FAIL pea_tile (not signed off): 25 passed; failed: slack
   figures: setup_slack_ns=0.005038 hold_slack_ns=0.003467 die_area_um2=5878.7 cell_area_um2=3281.4 power_mw=10.806

Every other check passed. Setup is +5.0 ps at SS and hold +3.5 ps at FF
(-7.8 and -5.8 ps before the ECO). The row ``pea_tile:slack`` is removed;
the tile has not yet been run through sign-off without it.
