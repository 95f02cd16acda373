Gating proofs of the control units and the SRAM wrappers
========================================================

Nine clock-gated units of release 1.2 were proved equal to the same units of
release 1.1 (commit d42df0d) by the sequential equivalence proofs of
``make gating-proofs``: the register file, the sample FIFO, the three SRAM
wrappers, the pilot memory, the memory BIST, the SPI slave and the symbol port.
Each proof pairs every register of release 1.1 with its namesake, asserts the
pairs and every output equal at every step from reset, and is closed by
k-induction with SymbiYosys (smtbmc with yices, depth 6 steps, that is 3 cycles
of ``clk``). Every assumption that a proof makes about a unit's inputs is proved
on the unit that drives the input (``make gating-facts``), and every proof and
fact fails on a faulty copy (``make gating-proofs-fault`` and
``make gating-facts-fault``).

The runs below are those of commit 35961f4 on 4 threads (two proofs at a time).

Results
-------

=============  ======  =======  ==================================  ======  ====
unit           paired  outputs  compared only where                 result  time
=============  ======  =======  ==================================  ======  ====
register file  25      33       ``reg_rdata`` under ``reg_rvalid``  proved  2 s
sample FIFO    65      6                                            proved  2 s
sram_256x16    0       3        ``dout`` after the first read       proved  0 s
sram_512x32    0       3        ``dout`` after the first read       proved  0 s
sram_512x64    0       3        ``dout`` after the first read       proved  0 s
pilot memory   2       11                                           proved  0 s
memory BIST    10      9                                            proved  0 s
SPI slave      30      6                                            proved  0 s
symbol port    4       4                                            proved  0 s
=============  ======  =======  ==================================  ======  ====

Times are the prover's wall time. The whole target took 7.9 s for the nine
units. No register of release 1.1 lacks a namesake. The SRAM wrappers of
release 1.1 have no register but ``dout``, which is an output, and their new
``read_pending`` has no partner. The SRAM accesses (enable, write, read,
address, masked data) are outputs of the macro model and are compared in every
step.

Clocks and inputs
-----------------

``clk`` toggles in every step and the inputs of its domain change only in the
step where it rises. ``adc_clk`` of the sample FIFO is a free clock, which may
toggle in any step, faster or slower than ``clk`` and in any phase. The inputs
of its domain (``rst_adc_n``, ``cap_valid``, ``cap_i``, ``cap_q``) change only
where ``adc_clk`` rises, and ``cap_*`` also while ``rst_adc_n`` is low, since
the capture register is cleared asynchronously. ``spi_sck`` of the SPI slave is
also a free clock, and ``rst_spi_n``, ``rst_spi_bit_n``, ``spi_cs_n`` and
``spi_mosi`` take any value in any step after the first. A run by hand with the
ADC domain inputs of the sample FIFO equally free also proved (4 s), so its
proof does not depend on the ADC input timing at all.

Registers compared only under a condition
-----------------------------------------

Two groups differ from release 1.1 on purpose.

``reg_rdata`` of the register file loaded in every cycle in release 1.1. It now
holds while the root gate is closed, and the gate opens for every read. The SPI
slave takes ``reg_rdata`` only in a cycle with ``reg_rvalid``, so the proof
compares it only there. ``reg_rvalid`` itself is compared in every step. The
SPI slave's part is a fact of its own (below).

``dout`` of each SRAM wrapper took the macro output at every edge in release
1.1 and had no reset. It is now cleared by ``rst_n`` and loads only at the edge
after a read. The macro's output changes only at a read, so the two agree from
the edge that follows the first read after the reset. The proof keeps two
helper flags in ``tests/gating/sram_wrapper.sv``, cleared while ``rst_n`` is
low: one is set at a read edge and the other at the next edge, from which on
``dout`` is compared. A read at the edge that releases ``rst_n`` does not count.
The new registers are still held at that edge, so they first load at the edge
after the next read, while release 1.1 already takes the data. The first trace
had a BIST read command held through the reset, so the macro read at the
releasing edge, and at the next edge ``gold__dout`` took 8192 while
``gate__dout`` stayed 0.

Assumptions
-----------

=============  ===========================================  ==============================  ======
unit           assumption                                   proved by the fact              result
=============  ===========================================  ==============================  ======
sample FIFO    ``rst_core_n`` low holds ``rst_fe_n`` low    core_reset_clears_front_end,    proved
                                                            clock and reset unit, any mode
sample FIFO    ``rst_adc_n`` rises only with ``adc_clk``    adc_reset_rises_with_adc_clk,   proved
                                                            clock and reset unit,
                                                            functional mode
sample FIFO    ``cap_valid``, ``cap_i``, ``cap_q`` change   capture_moves_at_adc_clk,       proved
               only where ``adc_clk`` rises or while        ADC capture
               ``rst_adc_n`` is low
every unit     ``rst_core_n``, ``rst_fe_n``,                core_resets_rise_with_clk,      proved
               ``rst_acq_n``, ``rst_trk_n``, ``rst_sym_n``  clock and reset unit,
               rise only with ``clk``                       functional mode
register file  for the exception, the SPI slave's outputs   spi_reads_data_under_valid,     proved
               do not depend on ``reg_rdata`` while         two SPI slaves
               ``reg_rvalid`` is low
=============  ===========================================  ==============================  ======

Each fact takes every input of the driving unit free in every step and
depends on no gating proof, so no argument is circular. The reset and capture
facts hold from any state. The reset facts but the first hold in functional
mode (``test_mode`` low), where the resets come from flops. In test mode every
domain reset is the ``rst_n`` pin, which the proofs do not model (they hold
``scan_en`` at 0). The SPI fact starts two slaves from reset, gives them read
data that differ while ``reg_rvalid`` is low, and asserts every output of the
two equal. It needs pdr (37 s), since k-induction at depth 6 does not close it.

Without the reset assumption the sample FIFO proof fails after 33 steps (pdr,
72 s). An underflow at the strobe edge sets ``smp_fifo_error`` and
``smp_valid`` in both designs. A core reset in the low phase after it clears
``smp_valid`` and ``strobe_phase`` while ``rst_fe_n`` stays high. At the next
edge release 1.1 clears ``smp_fifo_error``, but the new root gate is closed
(no strobe, ``smp_valid`` low, the Gray copy level), so the flag stays high.
In the chip the core reset clears the front-end stretcher, so this input never
occurs.

Faults
------

Each fault removes one term that the unit needs. A fault counts as refuted
only with a trace from reset (a basecase trace of smtbmc or a pdr trace).

=============  =================================================  ======================  ====  ====
unit           fault                                              first difference        step  time
=============  =================================================  ======================  ====  ====
register file  root enable without ``irq != |(irq_status &        ``irq``                 5     2 s
               irq_enable)``
sample FIFO    root enable without ``smp_valid``                  ``smp_fifo_error``      33    54 s
sram_256x16    read strobe without the BIST port                  ``dout``                5     0 s
sram_512x32    read strobe without ``bist_ren``                   ``dout``                5     0 s
sram_512x64    read strobe without the BIST port                  ``dout``                5     0 s
pilot memory   root enable without ``host_read``                  ``pm_reg_rvalid``       7     0 s
memory BIST    root enable without the phase term                 ``phase``               9     1 s
SPI slave      root enable without ``select_sync & ~armed``       ``armed``               7     2 s
symbol port    root enable without ``sym_valid``                  ``sym_valid``           15    0 s
=============  =================================================  ======================  ====  ====

============================  ==============================================  ====
fact                          fault                                           step
============================  ==============================================  ====
core_reset_clears_front_end   front-end reset without its stretcher           0
core_resets_rise_with_clk     acquisition reset taken from the pin            1
adc_reset_rises_with_adc_clk  ADC reset synchronizer clocked by ``clk``       1
capture_moves_at_adc_clk      capture register on the falling edge            1
spi_reads_data_under_valid    read word taken without ``reg_rvalid``          33
============================  ==============================================  ====

The memory BIST was first given a fault without the ``|check_read`` term, and
that copy proves equal (pdr, 4 s). ``check_read`` is nonzero only while the
phase is away from idle, so the term never opens the gate alone. It is left in
the RTL, and the fault removes the phase term instead.

Changes to the proof script
---------------------------

``scripts/gating_proof.py`` gained these backward-compatible settings and
fixes. For a unit without the new settings the miter differs from that of
commit 8424813 only in brackets around each edge condition and in the position
of the helper file.

- ``clocks_other`` makes each listed clock free. Given as a mapping, the inputs
  under a clock change only where it rises, or while a reset of that domain is
  low. A plain list gives free clocks without domain inputs.
- ``unconstrained`` lists inputs that may change in any step.
- ``include`` names a helper file shared by several units (the SRAM wrappers).
  The helper file is now included ahead of the assumptions and assertions, so
  an ``except`` condition may name its signals.
- ``$shiftx`` cells are mapped before ``setundef``. The FIFO's read mux
  (``storage[read_count[3:0] * 20 +: 20]``) left x bits after mapping, which
  stopped the aiger step of pdr with an error.
- A pdr trace refutes a fault as a basecase trace does, since it starts from
  reset, and the reported step is taken from that trace.

``scripts/gating_fact.py`` and ``tests/gating/facts`` are new. A fact is a
module ``fact`` over units of the RTL under test, with its settings and fault
in ``facts.yaml``. ``tests/gating/cells.v`` gained a model of the kit's
two-input multiplexer for the clock and reset unit.

Other units with the changed script
-----------------------------------

The other eleven units were run with the script of commit 8424813 and with this
branch's, each with a timeout of 150 s, and every unit gave the same result,
failing assertion and step in both (a check that the changes are compatible,
not a result for those units):

================  ============================================  ====================
unit              result with either script                     first failure
================  ============================================  ====================
code generator    proved                                        none
code NCO          proved                                        none
peak search       proved                                        none
code loop         undecided, no difference in steps 0 to 4      none
Costas loop       undecided, no difference in steps 0 to 4      none
code memory       fails                                         step 3
correlators       fails                                         step 5
Doppler combiner  fails                                         step 3
integrator        fails                                         step 3
lock control      fails                                         step 3
matched filter    fails                                         step 3
================  ============================================  ====================

Open
----

- Which units read an SRAM wrapper's ``dout`` between a reset and their first
  read was not proved. The proofs show only that ``dout`` agrees from the edge
  after that read.
- The proofs and the reset facts cover functional mode with ``scan_en`` at 0.
  Scan capture and test mode, where the resets come from the ``rst_n`` pin,
  are not covered.
