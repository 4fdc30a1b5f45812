Flat timing across the tile and the top
=======================================

The top times each tile through the tile's Liberty views, and the tile is
timed alone against its port budgets. Neither run sees a path whole where it
crosses a tile edge, so we also time both levels as one design. The top's
final netlist is linked with the tile's final netlist as the module of all
eight instances, the top's SPEF is read, and then the tile's SPEF once for
each instance with ``read_spef -path u_tile_N``. The top's SDC of the mode
is read with the clocks propagated, one corner and one mode a session, in
OpenSTA (``sta``). Each run first times the top with the tile's views in a
session of its own, so that the flat session can report, group by group,
what the views leave out.

Runs: ``make flat-timing`` (SS and FF, ``func`` and ``shift``) and ``make
flat-timing-bad``. Script ``flow/timing/flat.tcl``, targets
``flow/timing/timing.mk``. Reports: ``build/flat_timing/CORNER-MODE/``
(``flat.txt`` and ``views.txt`` with the worst path of every group,
``check_setup_*.txt``, ``groups_*.txt``).

Groups
------

Each group is a path filter, the same in both sessions:

.. list-table::
   :header-rows: 1

   * - Group
     - Paths
   * - ``all``
     - every path (in the flat read, the paths inside the tiles too)
   * - ``top``
     - from the top's inputs and registers to the top's outputs and endpoints
   * - ``top_to_tile``
     - from the top's inputs and registers to an endpoint in a tile
   * - ``tile_to_top``
     - through a tile output to an endpoint of the top
   * - ``tile_to_tile``
     - through a tile output to an endpoint in a tile
   * - ``switch``
     - through a switch output (``sw_send_*``, ``sw_recv_sel*``) to a tile
   * - ``link``
     - through a link output (``link_out_*``) to a tile

The difference is the flat slack less the slack with the views, so a
negative difference means that the views were optimistic. The printed
table also counts paths (one for each endpoint in each path group) and
their failing share, and gives the group's TNS.

What the flat read needs
------------------------

* The top's SDC names only top ports, the SRAM instances and library cells,
  so every name resolves in the flat read as it does at the top. No
  wrapper SDC is needed.
* The tile's own SDC holds ``test_mode`` at 0 in ``func`` and ``scan_en``
  and ``test_mode`` at 1 in ``shift``. In the flat read these values must
  arrive from the top's ports, and the script checks them on every load
  inside every tile.
* The port budgets count from the register nearest the mean clock arrival
  (``at_mean_arrival``), which the top's own timing takes over its own
  registers. In the flat read the mean took in every tile register and the
  reference moved 14.4 ps earlier (``u_tile_3/u_linectl...`` in place of a
  DMA register), which made a DMA input's hold 14.4 ps worse with no
  change in the design. While the SDC is read, the script therefore leaves
  the tiles' and the SRAMs' registers out of ``all_registers``, in both
  sessions, and both now count from the same top register.
* The top's SPEF must be read first. OpenSTA adds a tile's side of each
  boundary net to the network that the top's SPEF made, and a later read of
  the top's SPEF replaces those networks. Read in the wrong order, 8,147
  drivers were partly annotated.
* ``group_path`` with two ``-through`` lists also took paths through the
  first list alone, and in the flat read a second ``-through`` on a tile pin
  that another tile's pin drives directly (the link) matched nothing. Every
  group that ends in a tile therefore names the tiles' endpoints.
* Reading the SPEF again after the SDC, as the flow does, is not needed
  here because nothing is timed before the SDC sets its loads. Slack to the
  tile's output ports was the same to 0.01 ps either way.

The check fails (a ``FAIL`` line and a non-zero exit) on a missing input,
any warning while linking or reading the SPEF or the SDC, a tile input that
does not hold the tile's own constant, more than 0.1% of the nets with a
load but no parasitics, an empty group, a ``check_setup`` report in
``func`` (flat session), and any negative setup or hold slack in the flat
session. Dummy clock loads (``clkload*``) and unread inputs carry no
parasitics and drive nothing, so they do not count.

Development runs
----------------

The top's final netlist and SPEF did not exist yet, so the script was
developed on a stand-in for them: the netlist written from the top's
``7_cts.odb`` of 15:57 (the current tile outline and views, clock tree in
place, no routing) with a SPEF estimated from the placement
(``estimate_parasitics -placement -spef_file``). The tile's final netlist
and SPEF and its views are those of the routed and repaired tile. These
figures exercise the check and show its kind of finding. They are not
results for the design. Each session took 4 to 5 minutes with 4 threads,
of which the nine SPEF reads took 2.

.. list-table:: Stand-in top, SS, ``func`` (ps)
   :header-rows: 1

   * - Group
     - Setup flat
     - Setup views
     - Difference
     - Hold flat
     - Hold views
     - Difference
   * - all
     - -114.9
     - -14.5
     - -100.4
     - -1.7
     - -1.7
     - 0.0
   * - top
     - -14.5
     - -14.5
     - 0.0
     - -1.7
     - -1.7
     - 0.0
   * - top_to_tile
     - -28.7
     - 14.8
     - -43.5
     - 65.1
     - 93.1
     - -28.0
   * - tile_to_top
     - -114.9
     - 0.7
     - -115.6
     - 29.5
     - 32.6
     - -3.1
   * - tile_to_tile
     - 105.0
     - 151.1
     - -46.1
     - 138.3
     - 174.1
     - -35.8
   * - switch
     - 105.0
     - 151.1
     - -46.1
     - 220.8
     - 241.0
     - -20.2
   * - link
     - 167.4
     - 444.3
     - -276.9
     - 138.3
     - 174.1
     - -35.8

.. list-table:: Stand-in top, FF, ``func`` (ps)
   :header-rows: 1

   * - Group
     - Setup flat
     - Setup views
     - Difference
     - Hold flat
     - Hold views
     - Difference
   * - all
     - 237.8
     - 237.8
     - 0.0
     - -36.0
     - -36.0
     - 0.0
   * - top
     - 237.8
     - 237.8
     - 0.0
     - -36.0
     - -36.0
     - 0.0
   * - top_to_tile
     - 240.5
     - 279.3
     - -38.8
     - 6.6
     - 20.5
     - -13.9
   * - tile_to_top
     - 390.1
     - 393.7
     - -3.6
     - -4.0
     - -0.2
     - -3.8
   * - tile_to_tile
     - 473.4
     - 568.2
     - -94.8
     - 52.5
     - 71.0
     - -18.5
   * - switch
     - 537.3
     - 568.2
     - -30.9
     - 97.4
     - 109.6
     - -12.2
   * - link
     - 543.0
     - 745.9
     - -202.9
     - 52.5
     - 71.0
     - -18.5

In ``shift`` the flat sessions gave setup 1,034.2 ps at SS and 1,146.1 ps at
FF, and hold 17.1 ps at SS and -7.0 ps at FF, the last on a top path that
the views show alike. OpenSTA passes no clock edge through a clock gate
whose SE is held at 1, so 21,156 endpoints behind the tiles' gates are
untimed in ``shift``.

On every boundary group the flat read is worse than the views, by 4 to
277 ps in setup and 3 to 36 ps in hold. The views carry a single number
for each setup and hold constraint at a tile input, taken at the slew of
the tile's own port driver, so the top's own timing cannot see a slow edge
arriving at a tile. The worst case is the link at the turn from tile 3 to
tile 4, where the stand-in has no repeater:

.. code-block:: text

   Startpoint: u_tile_3/link_out_data[274]$_DFF_P_
   Endpoint: u_tile_4/link_out_data[274]$_DFF_P_
        1   55.1  215.2   82.2  886.8 v u_tile_3/output1156/Y (BUFx2_ASAP7_75t_L)
                                        u_tile_3/link_out_data[274] (pea_tile)
                                        u_tile_4/link_in_data[274] (pea_tile)
                  778.4  254.3 1141.0 v u_tile_4/hold6507/A (HB4xp67_ASAP7_75t_R)
        1    0.7   67.4  340.9 1482.0 v u_tile_4/hold6507/Y (HB4xp67_ASAP7_75t_R)
                               167.4   slack (MET)

The hold cell at the tile input takes 341 ps at a 778 ps slew, while the
worst link path with the views keeps 444 ps of slack. Two more cases are of the same kind:

* ``tile_to_top`` at SS (-114.9 ps against 0.7 ps). The top's
  ``test_mode`` net reaches the tiles with a 7.7 ns edge in the stand-in.
  Inside each tile it feeds the NOR2 that gates ``bank0_ce``, and OpenSTA
  carries the slew of that constant input to the gate's output (1,449 ps),
  so ``output641`` takes 221 ps in place of 51 ps. The tile alone sees
  84 ps at that output.
* ``top_to_tile`` at SS (-28.7 ps against 14.8 ps). ``scan_en`` reaches
  tile 2 with a 301 ps edge and takes 510 ps from the tile pin to the SE
  pins.

An earlier stand-in, the top's ``8_grt.odb`` of the old 83.16 um outline,
failed setup by 3.8 ps at SS on a scan connection between tiles, where
tile 3's ``scan_out[3]`` drove tile 4's ``scan_in[3]`` through 75 fF of
unbuffered wire (1,093 ps slew, 379 ps in the hold cell behind the pin),
while the views gave that path 154.4 ps of slack.

The routed top must therefore keep the edges at the tile pins fast,
``test_mode`` and ``scan_en`` included, since the top's own timing cannot
show a slow one.

Planted faults
--------------

``make flat-timing-bad`` runs the SS ``func`` pair three times, each with
one fault, and passes only when each run fails and names its fault. On the
stand-in top (``FLAT_DIR=build/flat_timing/dev_cts``) it passed in 5
minutes:

.. code-block:: text

   [flat timing] missing_spef must fail
   FAIL build/flat_timing/dev_cts/bad/final_SS.spef is missing
   [flat timing] unmatched must fail
   FAIL constraints build/flat_timing/dev_cts/bad/unmatched.sdc: STA-366 port 'flag_valids' not found.
   [flat timing] uncertainty must fail
   FAIL setup slack -1329.9 ps, TNS -50987022.6 ps

Unchecked
---------

* The typical corner is not run, and no electrical check (slew,
  capacitance) is made on the boundary nets, which the flat read alone
  times correctly.
* The kit has one set of extraction rules, so the FF run reads the same RC
  as the SS run.
* Each level is extracted alone, so coupling between the top's wires and
  the tile's wires beneath them is in neither SPEF.
* The final top had not been written when this record was made.
