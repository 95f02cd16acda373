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
     - the routed database, with the obstructions cut back around the pins
   * - timing
     - ``dmd_chip_MODE_CORNER.lib`` for the modes ``func``, ``shift`` and
       ``bist`` at ``slow``, ``typ`` and ``fast``
     - one mode and corner per session, from the mode's constraints without
       the board driver
   * - netlist
     - ``dmd_chip.v``
     - the routed database, with scan stitched, without bond pads, corner
       cells and fillers
   * - parasitics
     - ``dmd_chip_slow.spef``, ``dmd_chip_fast.spef``
     - extraction of every net of the routed design, port nets included
   * - constraints
     - ``dmd_chip_func.sdc``, ``dmd_chip_shift.sdc``, ``dmd_chip_bist.sdc``
     - ``constraints/``, written for the routed design with propagated clocks

Each pin of the abstract is a bond pad. The abstract writer covers the pads
with obstructions on every layer, so each signal pin is given its pad's metal
from Metal5 up to TopMetal2, and the obstructions of the pin's layers are cut
back from every pin by the layer's minimum spacing. The supply pins lie on
TopMetal2. The seal ring is in the GDS only, so the abstract leaves the 70 um
margin between the pads and the die edge open, although no wire may cross it.

Each Liberty view models one mode at one corner, so the board can be timed in
``func`` and the tester's programs in ``shift`` and ``bist``. The symbol
outputs are modelled as arcs from ``clk``, and ``sym_clk`` as an output with
its own arc from ``clk``. They are timed as in the constraints (section Symbol
port of the interface specification): the generated clock ``sym_clk`` is
defined on the ``sym_clk`` pin, divided by 4 from ``clk``, and the output
delays of ``sym_data`` and ``sym_valid`` refer to it with a multicycle of 3
from ``clk``. A model cannot give the credit for the clock tree that launch
and capture share, so on these outputs it reads up to 0.21 ns (slow), 0.13 ns
(typ) and 0.09 ns (fast) less slack than the flat timing. Bounds that the
constraints set with ``set_max_delay -ignore_clock_latency`` (``rst_n``,
``spi_cs_n``, and ``scan_in`` in ``func`` and ``bist``) cannot be held in
Liberty. Their arcs are setup checks against the clocks, and the integrator
must keep the bounds from the SDC views. In ``func`` and ``bist`` the models
also keep hold checks on ``scan_in`` that the constraints declare false.

The SPEF files contain every net. The extraction keeps the bond pads, which
the netlist leaves out, so each bond pad becomes an internal node of its port
net and its capacitance stays on that net. The slow and fast files come from
the one set of extraction rules that the kit gives, and the typical corner is
timed on the slow file.

The views are read back by these checks, each of which fails on a faulty copy
of its view in ``make views-faults``:

.. list-table::
   :header-rows: 1

   * - view
     - check
   * - abstract
     - Read alone into an empty database, its size must equal the die and its
       pins the ports of the netlist. Every pin must have a shape that no
       obstruction of its layer comes within the spacing of and that no
       obstruction of a higher layer covers, over a square of the widest
       wire on the way down.
   * - timing
     - Each model, in a wrapper with the mode's constraints, must give every
       port's worst setup and hold slack within 0.02 ns of the flat timing of
       the netlist and SPEF under the same constraints, with the shared
       clock credit left out of both. A port that has a path in the flat
       timing must have one in the model. The arcs must be the same at every
       corner of a mode, and the fastest clock-to-output of a mode must fall
       from slow to typ to fast.
   * - parasitics
     - The file must load on the netlist without a message and leave no
       driver without parasitics, wholly or in part.
   * - constraints
     - Each view must time the netlist exactly as its source in
       ``constraints/`` does, and every output must have a setup check,
       except ``sym_clk`` in ``func`` and ``bist``, which is the source pin of
       the generated clock.

The figures of these checks for layout r3 (``make views``, views rebuilt from
this revision) are:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - abstract
     - 60 of 60 pins open from the top, none before the cut
   * - timing, every mode and corner
     - 84 port paths compared in ``func`` and ``bist``, 102 in ``shift``,
       largest difference 0.011 ns (``bist_done`` at slow)
   * - parasitics
     - 51,266 nets, no driver without parasitics at slow and fast
   * - constraints
     - no output without a check; worst setup slack in ``func`` -3.033 ns at
       slow on the full parasitics

The check of unconstrained endpoints covers outputs only. Register endpoints
inside the chip are not checked by it.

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
