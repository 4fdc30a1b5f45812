Faults of release 1.1: BIST stop, shift mode and bump lattice
=============================================================

Release 1.1 had three faults that change the RTL, the constraints and the
flow. All three were mended in one set of commits, and both levels were laid
out once more with ``make signoff``. The first such build left the
hand-off timing check failing at two scan outputs, and a scratch build of
its mend showed a fault in the routed clock balance; both are recorded
below, before the fixes build whose figures the README gives.

BIST run stopped by a core reset
--------------------------------

A core reset early in a BIST run cleared busy within a few core cycles.
The ring sees busy only through its synchronizer on ``clk_ring`` and set
aborted only when it saw busy fall without done, so a busy pulse that no
``clk_ring`` edge sampled left no trace: the ring read ``a000000001`` where
the interface asks ``a000000009``.

``pea_bist`` now sets a stop flag when a core edge samples ``rst_n`` low
while a run is busy. ``rst_n`` does not clear it. It falls only when
``pea_ring`` sends it back on ``bist_release``, a ``clk_ring`` flop that is
also high through ``ring_rst_n``, which settles the flag after power-up.
The ring sets aborted when the synchronized flag rises, and no longer when
busy falls without done. The other status bits cross as levels (done,
acknowledge) or are cleared by the core reset by design (busy, conflict
and fail bits), so a short change before a reset may go unread there, as
the interface now says, but it leaves no wrong reading behind.

The bench's ``test=bist`` run gained 160 cases: a core reset at
``s + 1`` to ``s + 10``, for 1 and for 16 cycles, at 8 phases of
``clk_ring`` against ``clk`` spread over 1.33 ns, each followed by a ring
read that must give ``a000000009``. Six more cases put the reset at
``f + 1``, ``f + 2`` (aborted) and ``f + 3`` (``a000000001``).

.. code-block:: text

   old RTL (scratch copy)  FAIL bench 15 of 16 items, 80 cases failed: k = 1 to 5, both lengths, all 8 phases
                           reset at s + 1 for 1 cycles, ring phase 0.05 ns: status a000000001, expected a000000009
   new RTL (b189e65)       PASS bench 16 of 16 items; mutants 30 of 30 and 20 of 20 caught

In the RTL simulation the start edge ``s`` falls on the same ``clk`` edge
after every update, so the old RTL failed at every phase for ``k`` up to 5
rather than in about one case of three.

Shift mode
----------

Both shift-mode SDCs held the port ``scan_en`` at 1 by case analysis. The
port also drives the SE pin of every clock gate, and OpenSTA then disables
the gate's clock arc, so the flops behind the gates had no clock in shift
and no check on their SI pins. The flow gate's new shift check counts them
on the old SDC:

.. code-block:: text

   tile 4_gpl   FAIL 2932 of 2998 register clock pins have no clock in shift
                FAIL 2932 of 2998 scan inputs have no hold check in shift
   tile final   FAIL 2961 of 2998 scan inputs have no hold check in shift (stitched chains)
   top 4_gpl    FAIL 1057 of 1272 register clock pins have no clock in shift

Sign-off passed the tile's final layout on the old SDC as on the new one,
since its check reads the same SDC.

Shift mode now holds only ``test_mode`` and leaves ``scan_en`` free. In
the tile it has a budget with the north inputs (6 ns, 60% of the test
cycle). In the top it has 550 ps on ``clk`` and on ``clk_ring``, and its
combinations of one clock's budget with the other domain's flops would fall
under the crossings' 1,250 ps bound counted from the mean arrival of the
launching clock. The top's attempts:

.. code-block:: text

   setup false paths -from clock -through scan_en   signoff --early on the synthesized top: FAIL constrained,
                                                    crossings/shift: clk_ring to clk: no bound on the paths to
                                                    u_bcast.u_bc0_gate.u_icg/SE and 29 more
   set_max_delay 10000 -from clock -through port    top sign-off: FAIL exceptions, 2 of 13 exceptions match no
                                                    path in any mode (yet shift setup passed with them)
   no exception                                     top sign-off: FAIL slack, setup/shift/SS -0.695 ns, scan_en to
                                                    u_ring.g_sync[6].u_sync.meta/SE, 1088 of 12100 endpoints
   set_max_delay 10000 -through the port's net      openroad stops with signal 11 (ExceptionThru::matches)
   set_max_delay 10000 -from the scan_en pin        slack 36 of 36, exceptions 3 of 3, constrained 19 of 19
     to each clock (kept)                           (note: scan_en timed by set_max_delay alone)

So every path from the ``scan_en`` pin is bounded by one test period, and
its hold by the 550 ps budgets. On the tile's final layout the new shift SDC
times 16,576 endpoints against 13,491 with the old one.

Bump lattice
------------

The bumps stood on two 50 um lattices offset by 25 um, one for each supply,
72 bumps with neighbours 35.4 um apart. The requirements give 50 um pitch.
The bumps now lie on one 50 um lattice centred on the die, with as many
columns and rows as fit wholly on it (7 by 7), VDD and VSS alternating: 25
VDD and 24 VSS bumps. Each supply then has one bump per 5,000 um2, half
the earlier density, so we strengthened the M8 and M9 mesh. The first check
on the placed top (``make pea_top-ir`` at ``5_place``, 20% input activity,
each tile at 19.6 mW, 239 mW in all, scratch build) compared meshes:

.. list-table::
   :header-rows: 1

   * - Bumps and mesh
     - Worst drop VDD / VSS
     - Average drop VDD / VSS (mV)
   * - two lattices, 7 straps of 1.6 um per 50 um
     - 1.60% / 1.59%
     - 1.38 / 1.36
   * - one lattice, same mesh
     - 2.30% / 2.24%
     - 3.76 / 3.46
   * - one lattice, 9 straps of 1.6 um (chosen)
     - 2.00% / 2.02%
     - 2.53 / 2.45
   * - one lattice, 8 straps of 2.0 um
     - 2.08% / 1.92%
     - 2.94 / 1.99
   * - one lattice, 9 straps of 1.7 um
     - 1.97% / 2.00%
     - 2.42 / 2.36
   * - 9 straps of 1.6 um, M7 straps 0.8 um
     - 1.96% / 1.97%
     - 2.41 / 2.32

The worst point of this estimate is the BIST logic in the centre band,
which the workload leaves idle. Wider M7 straps gained little and take
routing, and 1.7 um straps come within 0.08 um of the wide-metal spacing
rule, so the mesh has nine 1.6 um straps of each supply per 50 um, 1.18 um
apart, set a quarter pitch off the bump centres so that every bump covers
three straps of each supply.

Port skew after the finish stage
--------------------------------

A first build of the three fixes (``74bf1dc``, scratch, 8 threads) gave
SIGNOFF FAIL at the top on port skew alone: 66.9 ps at SS against 62.5 ps,
16 of 903 port registers over, all behind ``u_dma0.u_pick_gate``. The
finish stage had swapped that gate to the fast flavor for its enable
(-20.0 ps), which brought its registers 10.3 ps earlier and their data
setup from +1.6 to -7.9 ps, so one balance buffer went ahead of its clock
pin. That buffer is about 25 ps and took the registers' mean from +40.5 to
+66.7 ps after the mean. The rest of that sign-off passed: setup +26.6 ps
(SS), hold +6.7 ps (FF), IR 1.10%, DRC and LVS clean.

The finish stage now takes such buffers out again, and puts the gate back
to its own flavor, where they bring the gate's latest register more than
57.5 ps after the mean and more than 5 ps later than before the swap. In
the fixes build it did so for ``u_dma0.u_pick_gate`` (its latest register
would have stood at +67.6 ps), and the timing ECO took its enable.

.. code-block:: text

                              build of 74bf1dc            fixes build (10a9e70)
   finish stage, flow         WNS -53.6 ps, hold +6.7 ps   WNS -20.2 ps, hold +6.5 ps
   timing ECO, flow           --                           WNS 0.0 ps, hold +6.5 ps
   sign-off setup (SS)        +26.6 ps                     +21.4 ps
   sign-off hold (FF)         +6.7 ps                      +6.5 ps
   port skew (SS)             66.9 ps, 16 over             60.2 ps, 0 over

The first fixes build
---------------------

``make signoff`` in a clean clone, 8 threads a run, started at 05:54 on
2026-12-25 at ``c319fe6``. It built the tile (from the inputs of releases
1.0 and 1.1, with their sign-off figures; its final DEF is byte for byte that
of the scratch build of ``74bf1dc``) with its sign-off and checks, and the top through
detailed routing. It was stopped in the top's finish stage, brought to
``10a9e70`` and run again from there; the commits in between change no input
of the stages that it kept. That run ended ``make signoff: a step failed``,
on the top's sign-off (``exceptions``, the shift SDC above) and on the
hand-off timing check. The top's sign-off was then run again on the same
layout at ``65ffb72``, which changes only the top's shift SDC.

.. code-block:: text

   SIGNOFF PASS pea_tile: 26 passed            setup +4.2 ps (SS), hold +3.8 ps (FF); shift +2,192 / +10.3 / +3.8 ps
   SIGNOFF PASS pea_top: 28 passed            (run again at 65ffb72 on the same layout)
   top: setup +21.4 ps (SS, functional), hold +6.5 ps (FF), port skew 60.2 ps, power 223.34 mW
   top IR (sign-off, full load, 49 bumps at 50 um): VDD 1.10% (7.72 mV), VSS 1.05% (7.33 mV), limit 1.9%
   make ir-maps (1.25 x full load): tile 0.60% / 0.59%, top 1.56% / 1.41%, sums 2.16% / 2.00% (limit 3%)
   flow gate in shift on both final layouts: passed (0 and 32 macros)
   flat timing, SS and FF, func and shift: PASS in all four runs, each planted fault fails
   scan shift, BIST through the ring, four-state reset, SLVT share, power ratios: PASS
   hand-off timing: FAIL, scan_out[2] and scan_out[3], up to 9.8 ps at SS and 10.4 ps at FF (tolerance 8 ps)

``signoff run --release`` was not run on this build.

Hand-off timing at the scan outputs
-----------------------------------

The top's view missed the flat top at ``scan_out[2]`` and ``scan_out[3]``.
The scan stage had placed each scan output's buffer at the chain's last
flop, up to 109 um from its pin, so the repair in the same stage buffered the
wire behind it and a wide wire buffer became the port's last driver: a
``BUFx16f_ASAP7_75t_R`` at ``scan_out[2]`` and ``[3]`` and ``[5]``, a
``BUFx12f_ASAP7_75t_R`` at ``[4]``, ``[6]`` and ``[7]``. A timing view gives
an output its last driver's load index, and the BUFx16f's tables start at
11.52 fF, so the SDC's 5 fF load lay below them and was extrapolated.

Since ``c94336e`` each scan output's buffer stays beside its pin, so the
long wire lies ahead of it, and the scan stage stops unless every scan
output is driven by its own port buffer alone (FLW-0094). The check, run on
the first fixes build's databases:

.. code-block:: text

   6_scan of 10a9e70   FAIL scan outputs not driven by their own port buffer: scan_out[2] (wire12140),
                       scan_out[3] (wire12213), scan_out[4] (wire12137), scan_out[5] (wire12135),
                       scan_out[6] (wire12132), scan_out[7] (wire12129)
   6_scan of 74b128f   FLW-0094 9 scan outputs driven by their own port buffers (fixes build)

The tile's own scan outputs are each driven by their ``BUFx2`` port buffer
in its final netlist, and its hand-off figures did not move, so the tile's
scan stage was left as it is.

Clock balance at global route
-----------------------------

A scratch build of ``c94336e`` (a copy of the first fixes build, rebuilt
from the top's scan stage on, 8 threads) stopped in the top's global-route
stage: the hold repair ended with ``RSZ-3009`` (``insert_buffer failed on
drvr_pin 'place6257/Y'``) after 330 iterations, still at -137.7 ps. The routed clock
balance had judged the ungated tree late and taken out, one a pass, the
nearest tree delay buffer ahead of ``clkbuf_leaf_0_clk``, eleven in all.
Three of them (``delaybuf_63_clk`` to ``delaybuf_65_clk``) stood 44 to
101 um apart along the wire to the flag column's clock gate, so each
removal made that wire longer and its registers later. After the balance,
the registers of ``u_flagcol.u_flag_gate`` stood 223.8 ps after the mean at
SS (47.6 ps after it before the balance), port skew read 223.8 ps, and 378 endpoints missed
hold, the worst ``flag_data[6]`` at -187.0 ps.

Since ``74b128f`` a tree delay buffer is taken out only where the wire from
its driver to its load stays within 20 um. On that build's tree stage the
three read 44.5, 101.1 and 99.5 um, and the 3.6 um chain behind them sits
behind a buffer with two loads, so none is taken there. In the fixes build
the balance at global route took out 2 buffers and added 4, and left port
skew at 49.0 ps at SS; 76 hold endpoints were repaired, none left.

The fixes build
---------------

``make signoff`` in a clean clone, 8 threads a run, ``SIGNOFF_JOBS`` 4,
started at 10:48 on 2026-12-25 at ``c94336e``. It built the tile, which
has the inputs of releases 1.0 and 1.1 and their figures, and the top
through its power grid, and was stopped in the top's global placement once
the scratch build above had shown the balance fault. It was brought to
``74b128f``, which changes only the clock balance script, an input of the
top's tree stage and later, and ``make signoff`` was run again from 11:48:
164 minutes, ending ``make signoff: every step passed``.

.. code-block:: text

   SIGNOFF PASS pea_tile: 26 passed            setup +4.2 ps (SS), hold +3.8 ps (FF); shift +2,192 / +10.3 / +3.8 ps
   SIGNOFF PASS pea_top: 28 passed
   top: setup +13.6 ps (SS, functional), hold +5.0 ps (FF), port skew 45.7 ps, power 223.32 mW; shift setup +996.4 ps
   top IR (sign-off, full load, 49 bumps at 50 um): VDD 1.09% (7.62 mV), VSS 1.02% (7.16 mV), limit 1.9%
   make ir-maps (1.25 x full load): tile 0.60% / 0.59%, top 1.54% / 1.39%, sums 2.14% / 1.98% (limit 3%)
   flow gate in shift on both final layouts: passed (0 and 32 macros)
   flat timing, SS and FF, func and shift: PASS in all four runs, each planted fault fails
   scan shift, BIST through the ring, four-state reset: PASS; SLVT share 11.3% / 8.4%
   power ratios: idle 5.7% / 7.8%, partial 29.8% / 31.7%
   hand-off: LEF PASS at both levels; timing PASS, largest difference 5.4 ps at SS (rst_n) and 2.5 ps at FF
     (dma1_req_wdata[30]), scan_out within 0.2 ps

``signoff run --release`` at each level on this build, each with its own
``--out``:

.. code-block:: text

   SIGNOFF PASS pea_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS pea_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
