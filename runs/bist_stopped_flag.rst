BIST stopped flag after a stopped run
=====================================

The mend of design review C21 left a case of the same cause. A run stopped
soon after an earlier stopped run could read as never started. The mend
changes the RTL of a laid-out design, so the top was built again from
synthesis with ``make signoff``. The tile's RTL and flow did not change.

Fault
-----

The C21 mend held a stop flag in the core until ``pea_ring`` sent it back
on ``bist_release``. The release stayed high for about three ``clk_ring``
cycles after the core had dropped the flag (one ``clk_ring`` flop after the
synchronized flag fell, then two ``clk`` synchronizer stages). A second core
reset in that time set the flag for one ``clk`` cycle only, which no
``clk_ring`` edge need sample, or set it while the first flag was still
high, so the ring saw one rise. The ring had meanwhile cleared aborted on
the second run's busy rise, and nothing set it again.

The case: run A stopped by a one-cycle core reset at edge ``e``, run B's
request updated ``d`` clk edges before the first clk edge ``c`` after it
(``e = c - d``), so B starts at ``s = c + 2``, in A's drain for small
``d``, and a second one-cycle core reset at ``s + k``. The bench now runs 96
such cases in ``test=bist``, with ``d`` from 1 to 60, ``k`` from 1 to 16 and
the ring's phase against ``clk`` from 30 ps to 1.22 ns, each read 8 ring
cycles after ``flag_ready`` is high again.

.. code-block:: text

   old RTL (8e85368)   BENCH FAIL: 35 of 96 cases read a000000001
     B's request at e + 36, its reset at s + 6, ring phase 0.83 ns: e = 162773, status a000000001, expected a000000009
     B's request at e + 4, its reset at s + 10, ring phase 0.03 ns: e = 168639, status a000000001, expected a000000009
   new RTL (d76fb77)   BENCH PASS: 96 of 96 read a000000009

The model (``tb/pea_model.sv``) flags the same 35 cases on its own, as
``ring_so`` mismatches. It needed two changes for these cases: a request
that reaches the core before ``r + 2`` now starts a run in the reset's
drain, which no port shows, and aborted is expected three ring cycles after
the stop.

Fix
---

``pea_bist`` keeps ``stopped`` as a level. A core edge that samples
``rst_n`` low while a run is busy sets it, the next start clears it, and so
does a ring reset through ``bist_clear``, which takes priority over a stop.
``rst_n`` leaves it alone, so it always describes the last run. The ring
reads it through a ``sync_2ff`` like done, and the aborted bit is that copy
masked for the two ``clk_ring`` edges after a ring reset, until the
synchronizer holds a value that the core sampled after the clear. The
ring's aborted register and its copy of busy are gone.

The other crossings were checked for the same fault by reading the RTL.
``bist_clear`` is high for at least one ``clk_ring`` cycle (eight ``clk``
cycles), so the core always samples it. The request crosses as a level
and starts a run on its synchronized rise, which the acknowledge bit
reports back, so a request cannot merge with an earlier one. The status
bits are levels.

Results
-------

``signoff run --only lock,design,bench,mutants,coverage`` on the top at
``d76fb77``: every run passes, mutants all caught (30 of 30, 20 of 20),
line and branch coverage 100%. The bench's ``test=bist`` run takes 8.1 s
(3.9 s before). Local CI (``.ci/run`` in a clean clone, empty HOME) passed
on ``241beee`` in 9 minutes.

The first build, ``make signoff`` in a copy of the fixes build's clone
brought to ``d76fb77``, rebuilt the top from synthesis and stopped in the
tree stage:

.. code-block:: text

   Error: cts.tcl, 124 invalid command name "NULL"
   "[$block findInst [get_full_name $cell]] getBBox"  (procedure "unbuffered_reach" line 9)

The tree now put a delay buffer ahead of ``u_dma1.g_queue[0].u_entry_gate``,
and ``findInst`` does not find a name with brackets in the form that
OpenSTA prints. ``241beee`` takes the cell with ``sta::sta_to_db_inst``. No
tree delay buffer of the fixes build fed such a cell.

Build of ``241beee``
--------------------

``make signoff`` in the same copy, brought to ``241beee``, ran from the tree
stage of the top on. The tile's own checks and sign-off ran again on its
unchanged databases (``SIGNOFF PASS pea_tile: 26 passed``). The top routed
with 0 violations and met timing, but its sign-off failed:

.. code-block:: text

   SIGNOFF FAIL pea_top (not signed off): 25 passed; failed: drc, lvs, clocks
   clocks port_skew/func/SS/clk 0.14906 ns (at most 0.0625), u_bcast.bc0_valid$_DFF_P_/CLK at 0.7666, mean 0.6176; 11 of 902 port registers over
   drc gds/cells 360622 cells differ between the GDS and the database: _10646_ (INVx1_ASAP7_75t_R) is not at its place in the GDS ...

Setup was +12.7 ps at SS, hold +5.4 ps at FF, IR drop 1.06% (7.39 mV) and
power 223.26 mW, with 14,167 synthesized cells. Every own check passed on
this layout: flat timing in all four runs, scan shift through every chain,
BIST through the ring on the final netlists, the four-state reset check,
the hand-off check at SS and FF, power ratios (idle 7.7%, partial 31.7% at
the top) and the IR maps (sums 2.08% VDD and 2.10% VSS at 1.25 x full load).

Two faults stood behind the failures.

* Port skew. The tree builder had hung the broadcast registers at the west
  edge and three of the ring's ``clk`` flops under leaves far to the east,
  and ``split_leaves`` moved their copies to the registers. Five split
  leaves were then fed over 144 to 211 um of wire (``clkbuf_split_6``:
  ``fed over 210.9 um, no tree pin within 50 um comes within 15 ps of its
  parent``), and ``balance_branches`` fed anew only late clock gates, so
  these registers stood up to 178.9 ps after the mean at the tree stage.
  ``12f9c24`` feeds a late ungated leaf the same way as a late gate, by a
  buffer of its own at an earlier tree pin, within 80 um for a leaf. With
  the gates' 60 um, ``clkbuf_split_17`` and ``18`` found no pin within 95 ps
  of their aim.
* DRC and LVS read the GDS of the fixes build. ``final.def`` has no recipe
  of its own, so make kept the old ``final.gds`` after the final stage had
  written a new DEF in a build that started from an earlier build's files.
  A clean checkout has no GDS to keep, which is why no earlier build showed
  it. ``12f9c24`` makes the GDS depend on ``final.odb`` as well.

.. list-table:: Clock skew of the top at SS (port skew bar 62.5 ps)
   :header-rows: 1

   * - Run
     - Tree stage
     - Global route
     - Final
   * - fixes build (``74b128f``)
     - 42.3 ps
     - 49.0 ps
     - 45.7 ps
   * - build of ``241beee``
     - 178.9 ps, 12 over
     - 160.5 ps, 31 over
     - 152.8 ps, 12 over
   * - tree and global route stages of ``12f9c24`` (scratch, on the scan
       database of ``241beee``)
     - 61.4 ps, 0 over
     - 57.1 ps, 0 over
     - --

At global route after repair, ``12f9c24`` leaves setup at -36.3 ps and
-28.1 ps at the enables of ``u_bist.u_fail_gate`` and ``u_dma0.u_try_gate``,
two gates fed anew at the tree stage, and -14.1 ps at ``u_tile_4/scan_en``,
which only the flow times in the functional mode. Every other functional
endpoint has at least +7.5 ps, and hold +8.1 ps. The finish stage swaps
gate flavors and balance buffers for such enables.

Build of ``12f9c24``
--------------------

The build of ``12f9c24`` ran in the same copy. The tree and global route
databases of the scratch run above, which the same scripts give from the
same scan database at 8 threads, were put in place, and ``make signoff``
went on from detailed routing at 19:18. Detailed routing ended with 0
violations, port skew 58.8 ps at SS with no register over the bar, and
setup -63.6 ps at SS before the finish stage (-45.6 ps in the fixes build
at the same point), again at the enables of the two gates fed anew:

.. code-block:: text

   u_bist.u_fail_gate.u_icg/ENA (ICGx4_ASAP7_75t_R) 1573.4 1637.0  -63.6 (VIOLATED)
   u_dma0.u_try_gate.u_icg/ENA (ICGx4_ASAP7_75t_R) 1552.0 1599.8  -47.8 (VIOLATED)

The finish stage's repair then met setup and hold on its estimate (9
endpoints repaired, 84 hold buffers), but the detailed router's pass over
the 1,084 changed nets stopped at 20:34 in its second iteration, with 1,387
violations left:

.. code-block:: text

   [ERROR DRT-1231] Pin u_dma0.spare_wdata\[5\]$_DFF_P_/SE does not have access point
   Error: finish.tcl, 90 DRT-1231

A second run of the finish stage on the same routed database (scratch,
stopped once its detailed routing had begun, with no result) read the flop
and its neighbours before that pass. The flop stands at (315.144, 167.400) um, 3.1 um inside
the core's east edge beside the row-end tap cells, and it and the eight
cells next to it have the same masters, places and orientations as after
detailed routing, where the pin was routed. So the repair did not move
them, and the access point was lost in the incremental pass itself. Why it
was lost was not traced, and no fix was tried. No final database,
sign-off or own check of ``12f9c24`` exists.

Not run: the bench cases with a second core reset longer than one cycle,
and the new cases on a netlist outside the sign-off command's ``gatesim``.
