BIST through the ring on final netlists
=======================================

Runs: ``make bist-ring`` and ``make bist-ring-bad`` (``tests/bist_ring/``),
with the netlists named below through ``BIST_TOP_NETLIST`` and
``BIST_TILE_NETLIST``. Logs: ``build/bist_ring/`` and, for the global route
stage, ``build/bist_ring_grt/`` (``clean.log``, ``fault.log``,
``bad/unexpected.log``).

The test starts BIST from the register ring and reads the status back on
``ring_so``, on the top's netlist with the tile's netlist in all eight tile
instances, in Icarus Verilog without delays. The ring clock runs at 10 ns,
offset from the core clock. A clean run must read ``a000000005`` (mark,
done and acknowledge), and a run in which PE 5 bank 1 reads bit 17 of word
90 as 0 must read ``a010000005``, the fail bit of that macro. The third run
injects the same bit but expects a clean status, so it must fail, and it
must name that fail bit. Each run also checks that ``flag_ready`` falls
once, for one March of 2,560 cycles.

Final netlists
--------------

The netlists written after routing differ from the synthesized ones in scan
flops (``SDFH*``), clock tree buffers and inverters, hold buffers and the
SRAM clock delay cells, and may list taps and fillers. The kit ships Verilog
for its RVT cells only, so LVT and SLVT cells are renamed to their RVT
twins, and the kit's empty modules stand for taps, fillers and decaps. The
top's clock tree and global route stages, written out with
``write_verilog`` from their databases for this test, list 15,290 taps and
run unchanged. The final netlist will differ from the global route stage
only by the cells that the routing and finishing scripts insert (repair
buffers and fill). Flops, scan flops and clock gates take the models in
``tests/bist_ring/seq_cells.v``, which update ``QN`` by nonblocking
assignment, so a flop behind more clock buffers than its launching flop
never takes the new data in the same edge.

``run.sh`` now takes the runs to make (``clean``, ``fault``,
``unexpected``) as arguments and prints the cell mix of each netlist, which
shows the stage that it comes from. ``bist-ring`` makes the first two,
``bist-ring-bad`` the third. The netlists are not prerequisites of either
target, so that a date never starts a rebuild of the layout.

Results
-------

.. code-block:: text

   tile netlist build/pea_tile/final.v: 22553 cells, 2998 scan flops, 0 other flops, 60 clock gates,
     700 clock tree cells, 1653 hold buffers, 0 tap or fill cells, 0 macros
   status after BIST   40'ha000000005 (mark 1010 fail 000000 conflict 00 aborted 0 done 1 busy 0 ack 1)
   FAULT bist_ring_tb.dut.g_pe[5].u_bank1.u_ram word 90 bit 17 stuck at 0
   status after BIST   40'ha010000005 (mark 1010 fail 010000 conflict 00 aborted 0 done 1 busy 0 ack 1)
   BIST FAIL status differs in bits 0010000000

.. list-table::
   :header-rows: 1

   * - Top netlist
     - Tile netlist
     - Clean
     - Stuck bit
     - Stuck bit, clean expected
   * - synthesized (14,465 cells)
     - final of an earlier finish (22,543 cells)
     - ``a000000005``, 112 s
     - ``a010000005``, 118 s
     - fails, bits ``0010000000``
   * - synthesized (14,465 cells)
     - final (22,553 cells, 700 clock tree cells, 1,653 hold buffers)
     - ``a000000005``, 146 s
     - ``a010000005``, 145 s
     - fails, bits ``0010000000``
   * - scan stage (18,717 cells, 1,233 scan flops)
     - final
     - ``a000000005``, 124 s
     - ``a010000005``, 124 s
     - not run
   * - clock tree stage (35,123 cells, 15,290 taps, 435 clock tree cells,
       592 hold buffers)
     - final
     - ``a000000005``, 112 s
     - ``a010000005``, 113 s
     - not run
   * - global route stage (35,356 cells, 15,290 taps, 435 clock tree cells,
       732 hold buffers)
     - final
     - ``a000000005``, 105 s
     - ``a010000005``, 108 s
     - fails, bits ``0010000000``
   * - final
     - final
     - not run; detailed routing of the top had not finished
     -
     -

Every run read ``flag_ready`` low for 2,563 cycles in one window, and
polled the status nine times before done.

Open
----

* The top's final netlist did not exist when this record was written. It
  has run since in every ``make signoff``; in the release build (``make
  signoff`` of commit ``5476a60``, *Top closure, partial run*, section
  *Release build*) the clean run read ``a000000005``, the injected fault
  ``a010000005`` (fail bits ``010000``), and the planted-fault run failed
  with ``BIST FAIL status differs in bits 0010000000``.
* The simulation has no delays, so it shows the function of the final
  netlists, not their timing; timing is signed off by static analysis.
* One fault is injected, on the read side of one bank; the line memories
  and the other banks are exercised only by the clean run.
