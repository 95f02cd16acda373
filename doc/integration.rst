Integration notes
=================

``dmd_chip`` is a complete flat chip: the pad ring, the core and the seven
SRAMs in one layout, with seal ring and fill in its GDS. Chip integration
takes it as one block into the 80-lead QFN of the previous part, whose pinout
is unchanged.

Hand-off views
--------------

``make views`` writes the views into ``build/views``:

.. list-table::
   :header-rows: 1

   * - view
     - file
     - from
   * - layout
     - ``dmd_chip.gds``
     - the routed DEF streamed with the kit's cells, pads and SRAMs, seal
       ring and fill added in the top cell
   * - abstract
     - ``dmd_chip.lef``
     - the routed database
   * - timing
     - ``dmd_chip_slow.lib``, ``dmd_chip_typ.lib``, ``dmd_chip_fast.lib``
     - one corner per session, from the ``func`` constraints without the
       board driver
   * - netlist
     - ``dmd_chip.v``
     - the routed database, with scan stitched
   * - parasitics
     - ``dmd_chip_slow.spef``, ``dmd_chip_fast.spef``
     - extraction of the routed design
   * - constraints
     - ``dmd_chip_func.sdc``, ``dmd_chip_shift.sdc``, ``dmd_chip_bist.sdc``
     - ``constraints/``

The SPEF files leave out the 56 port nets, which the flow times with pin loads
alone, and the slow and fast files come from the one set of extraction rules
that the kit gives. The SDC files are written by the timer from
``constraints/`` for the routed design, with propagated clocks. The Liberty
views cover ``func`` only and carry no derate; their exceptions with ``-to``
(the symbol port's multicycle) are left out by the tool, so the symbol outputs
appear as plain arcs from ``clk``.

The figures that rest on the kit's SRAM models are estimates: their Liberty
views are the kit's, and the SRAM layout is a black box in DRC and LVS.

Pinout and board timing
-----------------------

The pins, their order on the package and their board timing are in the
interface specification (sections Pins and Board timing). Every output pad is
``sg13g2_IOPadOut16mA`` and every input pad ``sg13g2_IOPadIn``; the outputs
were timed into 10 pF.

Supplies
--------

Six pads each carry the core supply (VDD, VSS, 1.2 V) and the I/O supply
(IOVDD, IOVSS, 3.3 V). The core ring on TopMetal1 and TopMetal2 joins the
core pads; the static IR drop limit is 3% per rail at the workload's
activity, fed from the supply pads only.

Clock report
------------

The project's clock report (``make clock-report``) gives, for each mode at the
slow and fast corners, the insertion delay from the ``clk`` pin to every flop
and SRAM clock pin, the skew over them, and each SRAM clock pin's arrival
against the flops that drive its inputs and take its output. Its figures for
the current layout are in ``runs/``.

Test
----

Scan: five chains from ``scan_in[i]`` to ``scan_out[i]``, shifted on ``clk``
at 25 MHz with ``test_mode`` = 1 and ``scan_en`` = 1. The chain lengths and the
three links between clock domains are listed by the flow in
``build/pnr/3_place.chains``. Capture is with ``test_mode`` = 1 and
``scan_en`` = 0; in test mode every asynchronous reset is ``rst_n``.

Memory BIST: raise ``bist_en`` and wait for ``bist_done``; ``bist_fail`` gives
the result. A run erases the code and pilot memories.
