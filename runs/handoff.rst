Hand-off views of the final databases
=====================================

``make handoff`` wrote the views of both levels from the final tile of
commit ``cafff65`` and the final top of commit ``f1edcee``, and ``make
handoff-check`` held them against their layouts and against the flat top.
The figures below come from the SS corner. The first three rows of the table
were measured with versions of ``flow/handoff/views.tcl`` and
``port_slacks.tcl`` that were changed before they were committed. The last
row is the committed flow (``make handoff``, ``make -k handoff-check-timing``
at commit ``a35af49``).

Drivers in the view
-------------------

The first views of the top were written as the tile's are, without a driver
on the clock ports but with the SDC's ``BUFx2_ASAP7_75t_R`` on every data
input. ``write_timing_model`` keeps the driving cell and sets the ports'
loads aside, so each input arc held the driver's delay into the net inside
the block, without the 5 or 10 fF that the SDC puts on the port. Timed with
the same driver in front of it, the view counted that driver twice:

.. code-block:: text

   flat:  625.0 1307.6 ^ input external delay
          146.0 1453.6 ^ dma0_req_wdata[22] (in)        BUFx2 into 10 fF and the routed net
   view: 1260.4 1260.4 ^ input external delay
          119.0 1379.4 ^ dma0_req_wdata[22] (in)        BUFx2 into 10 fF and a 26.5 fF pin

The top's SDC now leaves every driver out where views are written, and a
session of its own measures the transition that the driver gives at each
input with its load and routed net. The view session reads those
transitions, so the arcs start at the pin and the first gate inside sees the
edge that it sees in the block's own timing.

Budget reference
----------------

The budgets count from the register nearest the mean clock arrival. The
first comparison moved the view's budgets by the midway arrival of that
register with derates, which lies 12 ps before its arrival without them at
SS, and every input and output showed that offset. Without derates the
register's early and late arrivals still differ by 24 ps (622.8 and 646.9 ps
at SS in the view's session). OpenSTA counts an input's minimum
budget from the early arrival and every output budget from the late one, so
the view session now does the same.

.. list-table:: View less flat top at SS without derates, worst of each group (ps)
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Views and budget offsets
     - ``bc_op`` setup
     - ``bc_op`` hold
     - DMA write data setup
     - DMA write data hold
   * - drivers in the view, midway reference
     - +20.5
     - +21.6
     - -61.6
     - +70.6
   * - no drivers, ideal edge at the inputs, late reference
     - +19.9
     - +15.6
     - +57.8
     - +25.6
   * - measured input transitions, late reference
     - -1.9
     - +29.6
     - -15.0
     - +44.7
   * - measured input transitions, early reference for hold (committed)
     - -1.9
     - +5.5
     - -15.0
     - +20.6

What remains over the 8 ps tolerance is set out in the integration notes:
the tiles' own views on the link and scan paths, the lumped capacitance of
the long DMA write data nets, long wires behind the scan outputs, and
``link_out_valid``, whose two paths 71 ps apart the view carries as one
delay. The check stands in ``signoff/pending`` (``handoff-timing``).

Not run
-------

The tile's views were not held against the flat tile port by port. They are
the views that the top was built and signed off with (the hand-off session
wrote them again byte for byte), and ``make flat-timing`` compares them in
place.

Tile views against the flat tiles, and a top view written flat
--------------------------------------------------------------

Scratch sessions on the hand-off views and final databases of ``make
signoff`` brought to commit ``be65da6`` (the flow of ``5476a60``), with
modified copies of ``flow/handoff`` that were not kept. They look for the
cause of the link and scan port misses and try one fix.

One path, ``link_in_data[245]`` into ``u_tile_0/link_out_data[245]`` at SS
without derates, gives a setup slack of 283.9 ps on the flat top and
249.5 ps on the top timed with the tiles' views. The tile's view holds a
setup arc of -135.0 ps and a hold arc of +166.6 ps from that pin to ``clk``.
Flat, the tile's clock needs 246.2 ps from the top's last balance buffer to
the register; the tile's own session, which writes the view from an ideal
(0 ps) edge at the tile's pin, needs 222.1 ps. The tile's first clock buffer
alone takes 35.2 ps flat, where the top's tree brings a 46.8 ps transition
to it, and 27.9 ps in the tile's session. A tile view written with a 44 ps
transition on ``clk`` moved both arcs by 11.9 ps (-146.9 and +178.5 ps).
On that view the top reads a setup slack of 261.4 ps and a hold slack of
172.8 ps at the port, against 283.9 and 153.6 ps flat: a third of the
difference is the clock's transition, and 22.5 and 19.2 ps remain.

Most of the rest is the tile's input driver. The tile's SDC leaves only the
clock port's driver out where views are written, and keeps
``BUFx2_ASAP7_75t_R`` on every data input. In the tile's session with the
44 ps clock transition, the path gives -159.3 ps (44.2 ps of data from the
pin, 29.9 ps of setup, 233.4 ps of clock) without the driver's 28.2 ps and
-131.1 ps with it; the view's -146.9 ps lies between the two, so the view
carries part of a driver that the top's own buffer already gives. Neither
``set_drive 0`` nor ``set_input_transition`` on the inputs took the driver
out in that session (the arc stayed at -146.9 ps). Without it, about 10 ps
would be left: the top's wire into the tile and the transition at its first
buffer (46.8 ps flat).

``link_out_valid`` leaves the top through an AND of a tile register and a
top register. ``write_timing_model`` writes one delay for each output arc,
that of the latest path (539.4 ps at FF into 1.44 fF). The earliest path,
from ``u_tile_7``, arrives at 446.5 ps, and the check reads the view's hold
slack at that port 91.7 ps above the flat top's at FF (+144.8 ps at SS). A second view for the minimum side, read
with ``read_liberty -min``, would carry it.

The top's view was also written from the flat top, its own and the tiles'
netlists with their SPEF, so that it would not inherit the tiles' views:

* In ``sta`` 3.1.0, the hand-off check's own tool, the view's arcs from top
  inputs to top registers came out the same as before (``dma0_req_addr[0]``:
  -410.5 and +471.2 ps), but each input pin's capacitance took in the SDC's
  ``set_load`` (``bc_valid`` 5.64 fF against 0.64 fF) and each output arc
  its load (``dma0_req_ready`` 797.1 ps against 742.7 ps at 11.52 fF).
  Reading the SPEF again after the SDC and setting the port loads to 0
  before ``write_timing_model`` changed neither. The check then missed at
  1,934 port checks at SS and 1,756 at FF, by 11 to 35 ps on every port.
* In OpenROAD, ``link_design pea_top`` flattens the tiles and the top's SPEF
  can't name the tiles' pins (STA-1647 over 1,000 times); with ``-hier`` the
  SPEF is read without a warning, but the top's part of each net into a tile
  is lost: the last balance buffer before ``u_tile_0/clk`` drives 1.7 fF,
  against 9.5 fF in ``sta``.

The tile's views were then written again from the tile's final database
without drivers on the data inputs (the SDC's ``set_driving_cell`` on them
left out where views are written, as for the clock), with input and clock
transitions of 55 and 45 ps at SS, near those of the flat top's path into
``u_tile_0`` (57.6 and 46.8 ps), and of 30 and 25 ps at FF, estimates (the
flat clock reaches ``u_tile_7`` with 20.4 ps at FF).
The top timed on them against the flat top, without derates, worst of each
port group (ps; groups within 0.5 ps in both runs left out):

.. list-table::
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - Ports, check
     - SS, views of the build
     - SS, new views
     - FF, views of the build
     - FF, new views
   * - ``link_in_data`` setup
     - -34.4
     - -8.7
     - -12.4
     - -3.4
   * - ``link_in_data`` hold
     - +31.0
     - +13.0
     - +11.9
     - +4.5
   * - ``link_out_data`` setup
     - +11.3
     - -9.5
     - +3.8
     - -5.6
   * - ``link_out_data`` hold
     - +15.1
     - +27.1
     - +10.2
     - +15.1
   * - ``link_out_valid`` hold
     - +0.4
     - +13.3
     - +2.8
     - +8.3
   * - ``scan_in`` setup
     - +14.3
     - +16.1
     - +22.4
     - +21.9
   * - ``scan_in`` hold
     - -18.7
     - -16.9
     - -19.5
     - -18.4

The inputs into the tiles come closer: ``link_in_data`` to 8.7 ps (setup)
and 13.0 ps (hold) at SS, 3.4 and 4.5 ps at FF. The
tiles' outputs move the other way: their clock-to-output arcs are later
with the real clock transition, and a view holds one (latest) delay for
each, so the hold side of ``link_out_data`` grows. ``scan_in`` does not
move and was not traced.

The transitions that the top delivers at the tiles' pins were then read on
the release build's routed top (OpenROAD on ``final.odb`` with the SPEF of
each corner, the worst of rise and fall at each tile input):

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` at the eight tiles (ps)
     - Data inputs, median / 90th percentile / worst (ps), 5,336 pins
   * - SS
     - 43.2 to 60.6
     - 20.0 / 66.6 / 290.6
   * - TT
     - 28.0 to 49.2
     - 17.8 / 56.7 / 245.4
   * - FF
     - 20.3 to 44.1
     - 17.5 / 51.8 / 240.2

The views' setup and hold arcs are scalars, so a view can hold one
transition for each pin: a budget that the top's repair would then have to
keep at every tile pin, not the value that each tile sees.

Partial run of the top on such views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tile's views were written once more from the release build's final
tile in the flow's own view script (``flow/scripts/views.tcl``, each corner
in its own session), with the data inputs' driver left out where views are
written and input transitions set at each corner: 52, 39 and 32 ps on
``clk`` at SS, TT and FF (near the middle of the ranges above) and 40, 35
and 30 ps on the data inputs (between the median and the 90th percentile).
The ``link_in_data[245]`` setup arc moved from -135.0 to -176.3 ps and its
hold arc from +166.6 to +207.2 ps at SS. The top was then built on them in a
scratch folder from the release build's power grid (``3_pdn.odb``), through
global placement, detailed placement, scan, the clock tree and global route
(8 threads, the committed top scripts), and compared with the release
build's same stages:

.. list-table:: Top on the tiles' views of the release build and on the new views (ps)
   :header-rows: 1

   * - Stage, figure
     - Release build
     - New views
   * - placement, setup WNS at SS
     - -2.7
     - 0.0
   * - clock tree, hold WNS
     - -3.0
     - +7.3
   * - clock tree, register mean at SS
     - 603.6
     - 641.2
   * - global route before repair, setup / hold WNS
     - -73.4 / -6.1
     - -134.9 / -22.3
   * - global route after repair, setup WNS (TNS) / hold WNS
     - -17.6 (-40.9) / +8.0
     - -19.9 (-21.7) / +0.2
   * - global route, register mean and port skew at SS
     - 636.1, 56.0 (0 over 62.5)
     - 687.8, 72.7 (58 over 62.5)
   * - global route overflow
     - 0
     - 0

The register mean rises by 38 ps at the clock tree and by 52 ps at global
route, and port skew goes over its bar at SS. The tiles' clock now arrives
later inside them (the views' clock tree latency at SS is 331.9 ps against
318.4 ps), and the placement differs too, since global placement is timing
driven on the views, so the tree builder starts from other register
positions; which of the two moved the register tree was not traced. The
views are therefore not ready for a full rebuild: the top's tree has to
follow them first.

Neither is kept. The remedy that the figures point to is in the flow: write
the tiles' views without drivers on their data inputs and with the clock
transition that the top's tree delivers at their pins, as the top's views
already are for its own inputs; give every view a minimum side for its
outputs, read with ``read_liberty -min``; and trace ``scan_in``. The first changes the views that the top is built on, so it needs
a full rebuild; neither was made in this build. ``handoff-timing`` stays in
``signoff/pending``.

Views written from the flat levels, with a minimum side
-------------------------------------------------------

The views were then written as sign-off reads the layouts. Each level's
Liberty is written in ``sta`` from its gate netlist and extracted SPEF, the
top's with the eight tiles' netlists and SPEF by instance, so that the top's
view no longer inherits the tiles' views (``flow/handoff/view.tcl``, one
session a corner). The runs below read the final databases of the release
build of commit ``5476a60`` (scratch folder, ``make handoff``,
``make -k handoff-check handoff-check-bad``, 4 threads), with the hand-off
flow as committed in ``184cae2``; each step changed only what its row names.

* The earlier attempt in ``sta`` had failed on the ports' loads:
  ``write_timing_model`` of ``sta`` 3.1.0 counts each ``set_load`` into the
  pin's capacitance and the output's arcs. The writing session now leaves
  the SDC's ``set_load`` out altogether (the ports' loads then equal the
  flat top's pins and wires: ``dma0_req_addr[0]`` 0.8559 fF in both views).
* Written without drivers and without input transitions, the inputs' arcs
  came out about 31 ps early (``dma0_req_addr[0]`` setup -441.8 ps against
  -410.5 ps), and 1,013 port checks missed at SS. A first session now
  measures the transition that the SDC's ``BUFx2_ASAP7_75t_R`` gives at each
  input with its load and routed net, and the writing session sets it on the
  pin, as the earlier OpenROAD session of the top did.
* With the transitions, every input lay within 3.3 ps of the flat top at SS,
  the link and scan inputs included (``link_in_data`` setup +0.3 ps and hold
  +0.5 ps, against -33.4 and +32.6 ps on the tiles' views), and 4 port checks
  missed: the hold of ``link_out_valid`` (+144.8 ps) and of three scan
  outputs (up to +11.8 ps).
* The view's minimum side: the writing session records the latest and the
  earliest arrival of each output for each clock edge and output edge,
  without derates (``pea_top_CORNER_arrivals.txt``), and
  ``flow/handoff/min_view.py`` writes ``pea_top_CORNER_min.lib``, a copy
  whose clock-to-output tables are moved by their difference. At SS the
  earliest lies up to 183.6 ps before the latest (``link_out_valid`` rise,
  from ``u_tile_7``), 111.7 ps at FF; at the tile up to 30.6 ps
  (``scan_out[0]``). The check reads it with ``read_liberty -min``.
* With the minimum side, every output's hold came out 22.5 to 28.5 ps below
  the flat top at SS (464 misses) and 14.6 to 21.1 ps at FF (464 misses). The
  difference is the reference register's spread between early and late
  arrival without derates (599.4 and 621.7 ps at SS). OpenSTA counts an
  output budget's reference pin from its late arrival, but the flat top's
  hold check at an output then gets back the clock path that the launching
  register shares with the reference register (clock reconvergence
  pessimism removal), which leaves about the early arrival; the minimum side
  is launched from the early clock and shares no path with anything. The
  check's view session now counts an output's hold budget from the
  reference's early arrival, as it already did for the inputs' hold.

Then the check passed at both corners, and the four planted faults failed as
planted, the new one included (the minimum side at SS with ``scan_out[0]``
20 ps earlier: ``FAIL hold at scan_out[0]: view 89.0 ps, flat 109.5 ps,
-20.5 ps``). View less flat top without derates, worst of each interface
(ps):

.. list-table::
   :header-rows: 1

   * - Ports
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - broadcast, ``rst_n``
     - +1.0
     - +2.9
     - +0.2
     - +1.1
   * - flags
     - +1.9
     - -2.1
     - +1.7
     - -1.5
   * - DMA requests but write data, DMA responses
     - +3.2
     - +2.9
     - +2.5
     - -2.5
   * - DMA write data
     - +1.0
     - +3.1
     - -0.5
     - +1.6
   * - ring, ring scan chain
     - +4.3
     - +4.5
     - +5.4
     - -5.5
   * - ``link_in_*``, ``link_rst_n``
     - +1.0
     - +2.9
     - +0.3
     - +1.2
   * - ``link_out_data``
     - +2.0
     - -2.1
     - +1.9
     - -1.6
   * - ``link_out_valid``
     - +0.8
     - -0.7
     - +0.7
     - -0.6
   * - ``scan_in``, ``scan_en``
     - +1.0
     - +3.3
     - +0.2
     - +1.4
   * - ``scan_out``
     - +6.4
     - -6.2
     - +6.9
     - -6.8

The largest differences are at ``scan_out[3]``, whose chain ends at a flop
far from its pin: the view's clock-to-output table against load cannot
follow the wire. With the derates applied to the view the largest
differences are 54.6 ps (setup, ``bc_op[20]``) and 48.9 ps (hold,
``scan_in[2]``) at SS, 33.6 and 28.4 ps at FF: the view's arcs carry no
derate of the paths and the clock tree inside the block.

The tile's views are written the same way, from its own netlist and SPEF,
and now leave out the driver that the tile's SDC puts on the data inputs
(``::handoff_views``): the ``link_in_data[245]`` setup arc at SS is
-159.4 ps, against -135.0 ps in the flow's view. The flow's own tile views, on which the top is built
(``flow/scripts/views.tcl``), are unchanged: they keep that driver and start
from an ideal clock edge at the tile's pin (design review C20), since
changing them changes the top's build. Their effect stays visible in the
check's second model, the top timed on them (``link_in_data`` -34.4 ps in
setup and +31.0 ps in hold against the flat top at SS).
