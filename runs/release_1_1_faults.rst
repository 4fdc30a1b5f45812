Faults of release 1.1: BIST stop, shift mode and bump lattice
=============================================================

Release 1.1 had three faults that change the RTL, the constraints and the
flow. We mended all three in one set of commits and laid both levels out
once more with ``make signoff``.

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

Shift mode now holds only ``test_mode`` and leaves ``scan_en`` free with a
budget: in the tile with the north inputs (6 ns, 60% of the test cycle), in
the top 550 ps on ``clk`` and, for the ring's flops, on ``clk_ring``. The
combinations of one clock's budget with the other domain's flops keep the
crossings' 1,250 ps bound. Two versions with an exception for them failed:
setup false paths through ``scan_en``, as the flow has them, failed
``constrained`` in ``signoff run --early`` on the synthesized top
(``crossings/shift: clk_ring to clk: no bound on the paths to
u_bcast.u_bc0_gate.u_icg/SE and 29 more``), and ``set_max_delay 10000``
through the port matched no path at sign-off (``exceptions``: ``2 of 13
exceptions match no path in any mode``). Without them the top's shift mode
passes, and the worst ``scan_en`` setup at the ring's flops is 8,055 ps at
SS (``u_ring.g_sync[6].u_sync.meta``).
On the tile's final layout (build of ``74bf1dc``, scratch copy) ``signoff
run --only sdc,constrained,exceptions,slack`` passes with the new SDC and
times 16,576 endpoints against 13,491 before.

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
