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
