Core structure
==============

``dmd_chip`` holds the 80 pads and one instance ``u_core`` of ``dmd_core``.
``dmd_core`` holds the units of the specification and the seven SRAM wrappers,
which are instantiated directly in ``dmd_core`` so that the BIST controller and
the functional owners reach them without passing through other units. This
page lists the signals between units. Every signal is on ``clk`` unless its
row says otherwise, and every bus is little-endian (``[N-1:0]``).

Naming
------

A signal is named after the unit that drives it: ``smp_`` sample FIFO,
``nco_`` carrier NCO, ``mix_`` mixer, ``dec_`` decimator, ``mf_`` matched
filter, ``dc_`` Doppler combiner, ``ig_`` integrator, ``ps_`` peak search,
``cn_`` code NCO, ``cg_`` code generator, ``cr_`` correlators, ``cl_`` code
loop, ``pl_`` carrier loop, ``lc_`` lock control, ``sp_`` symbol port, ``spi_``
SPI slave, ``cfg_`` and ``reg_`` register file, ``bist_`` memory BIST,
``rst_`` clock and reset. Code memory outputs start with ``cm_`` and pilot
memory outputs with ``pm_``.

Clock gates, synchronizers and test clock multiplexers are instantiated only
through the wrappers ``clock_gate`` (``clk``, ``enable``, ``test_enable``,
``gated_clk``; cell ``sg13g2_slgcp_1``), ``sync_bit`` (two-stage synchronizer:
``clk``, ``rst_n``, ``d``, ``q``), ``reset_sync`` (``clk``, ``rst_n``,
``test_mode``, ``rst_out_n``) and ``clock_mux`` (``clk_func``, ``clk_test``,
``select_test``, ``clk_out``; cell ``sg13g2_mux2_2``), and the test-mode reset
bypass through ``reset_mux`` (``rst_func_n``, ``rst_test_n``, ``select_test``,
``rst_out_n``). Every clock gate's ``test_enable`` is ``scan_en``. These
wrappers, the SRAM wrappers and ``dmd_chip`` already stand in ``rtl/``.

Since release 1.2 every unit with registers on ``clk`` has a root gate
``u_unit_gate`` whose output ``unit_clk`` clocks the unit (the specification,
section Clock gating), so every such unit takes ``scan_en``: the code NCO,
symbol port, SPI slave and memory BIST gained the port. The three SRAM
wrappers take ``rst_n`` (the core reset ``rst_core_n``), which clears their
read register and read strobe, and ``scan_en`` for their gate.

Resets
------

.. list-table::
   :header-rows: 1

   * - signal
     - domain
     - meaning
   * - ``rst_core_n``
     - clk
     - ``rst_n`` through the ``clk`` reset synchronizer
   * - ``rst_fe_n``
     - clk
     - core reset or front-end reset
   * - ``rst_adc_n``
     - adc_clk
     - ``rst_n`` or front-end reset, released through the ``adc_clk`` reset
       synchronizer
   * - ``rst_acq_n``
     - clk
     - core reset or acquisition reset
   * - ``rst_trk_n``
     - clk
     - core reset or tracker reset
   * - ``rst_sym_n``
     - clk
     - ``rst_trk_n`` changed only in the cycle marked by ``sp_phase``
   * - ``rst_spi_n``
     - spi_sck
     - ``rst_n`` alone (SPI toggle and holding word)
   * - ``rst_spi_bit_n``
     - spi_sck
     - ``rst_n`` low or ``spi_cs_n`` high (bit counter, shift register)

In ``test_mode`` every one of them is ``rst_n`` itself. The software reset
requests ``reg_fe_reset``, ``reg_acq_reset`` and ``reg_trk_reset`` are
one-cycle pulses from the register file; ``clock_reset`` stretches each to 16
cycles and gives the level ``rst_fe_busy`` as data.

Front end
---------

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - from
     - to
     - meaning
   * - ``smp_valid``
     - 1
     - sample_fifo
     - carrier_nco, complex_mixer
     - sample strobe, every fourth cycle
   * - ``smp_i``, ``smp_q``
     - 10
     - sample_fifo
     - complex_mixer
     - sample, two's complement
   * - ``smp_invalid``
     - 1
     - sample_fifo
     - complex_mixer
     - no sample behind this strobe
   * - ``smp_fifo_error``
     - 1
     - sample_fifo
     - lock_control, register_file
     - one-cycle pulse on overflow or underflow
   * - ``smp_started``
     - 1
     - sample_fifo
     - register_file
     - FIFO has started reading
   * - ``nco_cos``, ``nco_sin``
     - 8
     - carrier_nco
     - complex_mixer
     - valid in the cycle after ``smp_valid``
   * - ``mix_valid``, ``mix_i``, ``mix_q``, ``mix_invalid``
     - 1, 11, 11, 1
     - complex_mixer
     - decimator
     - mixed sample
   * - ``dec_valid``
     - 1
     - decimator
     - matched_filter, code_nco, correlators, lock_control
     - decimated strobe, every eighth cycle
   * - ``dec_acq_i``, ``dec_acq_q``
     - 4
     - decimator
     - matched_filter
     - acquisition sample
   * - ``dec_trk_i``, ``dec_trk_q``
     - 8
     - decimator
     - correlators
     - tracking sample
   * - ``dec_invalid``
     - 1
     - decimator
     - matched_filter, correlators
     - sample invalid
   * - ``dec_index``
     - 17
     - decimator
     - matched_filter, lock_control
     - decimated sample index J

Acquisition
-----------

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - from
     - to
     - meaning
   * - ``lc_search_enable``
     - 1
     - lock_control
     - matched_filter
     - run dwells; a rising edge starts a dwell at ``lc_search_window``
   * - ``lc_search_window``
     - 9
     - lock_control
     - matched_filter
     - window of the first dwell, and of the new dwell after an acquisition
       reset
   * - ``lc_search_return``
     - 1
     - lock_control
     - matched_filter
     - one-cycle pulse: step 0 at the next boundary and start a dwell
   * - ``lc_search_repeat``
     - 1
     - lock_control
     - matched_filter
     - level: dwell boundaries step 128 chips
   * - ``lc_search_start``
     - 1
     - lock_control
     - integrator
     - one-cycle pulse: clear the hypothesis counters
   * - ``mf_valid``
     - 1
     - matched_filter
     - doppler_combiner
     - one cycle per decimated sample while searching
   * - ``mf_psum_i``, ``mf_psum_q``
     - 72
     - matched_filter
     - doppler_combiner
     - P\ :sub:`s` in bits 9s+8:9s, 9-bit signed
   * - ``mf_n``
     - 8
     - matched_filter
     - doppler_combiner
     - segment sample index
   * - ``mf_first``, ``mf_last``
     - 1
     - matched_filter
     - doppler_combiner
     - first or last segment of the dwell
   * - ``mf_k``
     - 16
     - matched_filter
     - doppler_combiner
     - first chip of the segment's code
   * - ``mf_j0``
     - 17
     - matched_filter
     - doppler_combiner
     - J of the segment's sample 0
   * - ``mf_window``
     - 9
     - matched_filter
     - doppler_combiner
     - window number of the dwell
   * - ``mf_invalid``
     - 1
     - matched_filter
     - doppler_combiner
     - the dwell has met an invalid sample so far
   * - ``mf_dwell_start``
     - 1
     - matched_filter
     - lock_control
     - one-cycle pulse in the cycle after the edge at which a dwell's first
       segment starts
   * - ``mf_dwell_window``
     - 9
     - matched_filter
     - lock_control
     - window number of the running dwell, loaded at the edge before
       ``mf_dwell_start`` and held until the next dwell starts or an
       acquisition reset clears it
   * - ``dc_valid``, ``dc_mag``, ``dc_n``, ``dc_d``
     - 1, 24, 8, 3
     - doppler_combiner
     - integrator
     - one bin per cycle; the tags of ``mf_`` follow as ``dc_first``,
       ``dc_last``, ``dc_k``, ``dc_j0``, ``dc_window``, ``dc_invalid``
   * - ``ig_valid``, ``ig_value``, ``ig_n``, ``ig_d``
     - 1, 32, 8, 3
     - integrator
     - peak_search
     - each written bin value; tags follow as ``ig_first``, ``ig_last``,
       ``ig_k``, ``ig_j0``, ``ig_window``, ``ig_invalid``
   * - ``ig_hyp_count``, ``ig_hyp_cycles``
     - 32
     - integrator
     - register_file
     - throughput counters
   * - ``ps_done``
     - 1
     - peak_search
     - lock_control, register_file
     - one-cycle pulse with a dwell result
   * - ``ps_max``, ``ps_second``, ``ps_mean``
     - 32
     - peak_search
     - lock_control, register_file
     - dwell result
   * - ``ps_n``, ``ps_d``, ``ps_k``, ``ps_j0``, ``ps_window``, ``ps_invalid``
     - 8, 3, 16, 17, 9, 1
     - peak_search
     - lock_control, register_file
     - dwell result

Tracking
--------

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - from
     - to
     - meaning
   * - ``lc_code_load``
     - 1
     - lock_control
     - code_nco, code_generator, correlators
     - one-cycle pulse with ``dec_valid``: load the phase for this sample
   * - ``lc_code_chip``, ``lc_code_frac``
     - 16, 32
     - lock_control
     - code_nco
     - phase to load
   * - ``lc_tracking``
     - 1
     - lock_control
     - code_generator, correlators, code_loop, costas_loop
     - PULLIN, PILOT_SYNC or TRACK
   * - ``lc_fll_mode``
     - 1
     - lock_control
     - costas_loop
     - 1 in PULLIN: frequency discriminator
   * - ``lc_carrier_load``, ``lc_carrier_value``
     - 1, 32
     - lock_control
     - costas_loop
     - load ``carrier_adjust`` (and ``freq_int``)
   * - ``lc_pilot_known``, ``lc_pilot_bit``
     - 1, 1
     - lock_control
     - costas_loop
     - for the window being dumped: a pilot with this known bit
   * - ``lc_polarity``
     - 1
     - lock_control
     - costas_loop
     - 1 when the polarity is negative
   * - ``cn_valid``, ``cn_chip``, ``cn_half``
     - 1, 16, 1
     - code_nco
     - code_generator
     - phase of the current decimated sample (before the step); ``cn_half``
       is ``frac[31]``
   * - ``cg_*``
     -
     - code_generator
     - correlators
     - early, prompt and late chips and window marks, aligned with the
       tracking sample as the two units agree
   * - ``cr_dump``
     - 1
     - correlators
     - code_loop, costas_loop, lock_control
     - one-cycle pulse at the end of a window
   * - ``cr_e_i``, ``cr_e_q``, ``cr_p_i``, ``cr_p_q``, ``cr_l_i``, ``cr_l_q``,
       ``cr_p1_i``, ``cr_p1_q``, ``cr_p2_i``, ``cr_p2_q``
     - 19
     - correlators
     - loops, lock_control
     - window sums, held until the next dump
   * - ``cr_symbol``, ``cr_invalid``
     - 10, 1
     - correlators
     - loops, lock_control
     - symbol index k in the period (up to 682 symbols at T = 96), window
       invalid
   * - ``cl_code_rate``
     - 32
     - code_loop
     - code_nco
     - code rate
   * - ``pl_carrier_adjust``
     - 32
     - costas_loop
     - carrier_nco, code_loop, register_file
     - carrier correction
   * - ``pl_update``
     - 1
     - costas_loop
     - lock_control
     - one-cycle pulse 15 cycles after ``cr_dump``, with ``pl_error``
   * - ``pl_error``
     - 16
     - costas_loop
     - lock_control
     - f (pull-in) or e (Costas) of that update
   * - ``lc_symbol_valid``, ``lc_symbol``
     - 1, 10
     - lock_control
     - symbol_port
     - one soft symbol
   * - ``sp_phase``
     - 1
     - symbol_port
     - clock_reset
     - the core cycle after ``sym_clk`` rises

Memories
--------

The code memory has three request ports. A request is made by holding
``*_req`` and the address in a cycle; ``*_gnt`` says it was taken in that
cycle. The tracker port is always granted. Read data comes from the DOUT
register at the SRAM pins with ``*_rvalid`` three cycles after the grant.

.. list-table::
   :header-rows: 1

   * - port
     - signals
   * - tracker
     - ``cg_code_req``, ``cg_code_addr[9:0]``; ``cm_trk_rvalid``,
       ``cm_trk_rdata[63:0]``
   * - matched filter
     - ``mf_code_req``, ``mf_code_addr[9:0]``, ``cm_mf_gnt``;
       ``cm_mf_rvalid``, ``cm_mf_rdata[63:0]``
   * - SPI (register file)
     - ``reg_code_req``, ``reg_code_we``, ``reg_code_addr[9:0]``,
       ``reg_code_wdata[63:0]``, ``cm_reg_gnt``; ``cm_reg_rvalid``,
       ``cm_reg_rdata[63:0]``
   * - lock control (pilot memory)
     - ``lc_pilot_req``, ``lc_pilot_addr[7:0]``, ``pm_lc_gnt``;
       ``pm_lc_rvalid``, ``pm_lc_rdata[15:0]``
   * - SPI (pilot memory)
     - ``reg_pilot_req``, ``reg_pilot_we``, ``reg_pilot_addr[7:0]``,
       ``reg_pilot_wdata[15:0]``, ``pm_reg_gnt``; ``pm_reg_rvalid``,
       ``pm_reg_rdata[15:0]``

Each SRAM wrapper has the ports ``clk``, ``men``, ``wen``, ``ren``, ``addr``,
``din``, ``dout`` (the read register, loaded one edge after each read),
``bist_en``, ``bist_men``, ``bist_wen``, ``bist_ren``, ``bist_addr`` and
``bist_din``. The
owners drive the functional inputs from registers: ``integ_*`` from the
integrator (buses of four: ``integ_men[3:0]``, ``integ_addr[35:0]``,
``integ_din[127:0]``, ``integ_dout[127:0]`` and so on), ``code0_*`` and
``code1_*`` from the code memory, ``pilot_*`` from the pilot memory. The BIST
controller drives ``bist_*`` of all seven and reads every ``dout``.

Register file
-------------

The SPI slave hands each word to the register file as ``spi_reg_wr`` or
``spi_reg_rd`` (one-cycle pulses) with ``spi_reg_addr[6:0]`` and
``spi_reg_wdata[15:0]``; the register file answers a read with
``reg_rvalid`` and ``reg_rdata[15:0]`` within 40 cycles. Reads run one word
ahead of the host, so a read has no side effect by itself: ``spi_reg_taken``
marks the cycle in which the host starts shifting a read word out, and only
then does the memory window advance or a 32-bit pair latch its high half. Configuration fields
leave the register file as ``cfg_NAME`` with the register's name in lower
case (``cfg_code_log2``, ``cfg_dwell_segs`` and so on), already clamped to
their legal range; ``cfg_run`` is ``CONTROL.RUN``. Status comes in from the
signals above and from ``lc_state[2:0]``, ``lc_lock``, ``lc_candidate[2:0]``,
``lc_polarity``, ``lc_lock_count[3:0]`` and ``lc_symbol_count[15:0]``, and the
events ``lc_detect``, ``lc_lock_gained``, ``lc_lock_lost``, ``ps_done`` and
``smp_fifo_error``.
