`timescale 1ns/1ps

// The sign-off's testbench keeps to the pins and also runs on netlists, so these checks of the
// tracker's fixed latencies on the RTL's own signals are bound into it only for RTL runs.
module latency_checks;

  // the specification's bounds, in core cycles
  localparam int WORD_BOUND = 4;
  localparam int RATE_BOUND = 15;

  int word_bound;
  int rate_bound;
  longint cycle;

  // code word requests in flight, oldest first
  longint      request_cycle [$];
  logic [9:0]  request_word [$];
  logic [63:0] request_data [$];
  bit          request_read [$];

  longint word_matches;
  longint word_cut;
  int     word_fastest;
  int     word_slowest;

  // dumps whose rate update is due, one queue for each rate
  longint code_dumps [$];
  bit     code_invalid [$];
  longint carrier_dumps [$];
  bit     carrier_invalid [$];

  longint code_matches;
  longint code_held;
  longint code_unchanged;
  longint code_cut;
  int     code_fastest;
  int     code_slowest;
  longint carrier_matches;
  longint carrier_held;
  longint carrier_unchanged;
  longint carrier_cut;
  int     carrier_fastest;
  int     carrier_slowest;

  logic [31:0] last_code_rate;
  logic [31:0] last_carrier_adjust;
  logic        last_tracking;
  logic        last_carrier_load;

  bit load_previous;
  bit load_current;
  bit load_next;

  initial begin
    if (!$value$plusargs("word_latency_bound=%d", word_bound)) begin
      word_bound = WORD_BOUND;
    end
    if (!$value$plusargs("rate_latency_bound=%d", rate_bound)) begin
      rate_bound = RATE_BOUND;
    end
    cycle = 0;
    word_matches = 0;
    word_cut = 0;
    word_fastest = 1000;
    word_slowest = -1;
    code_matches = 0;
    code_held = 0;
    code_unchanged = 0;
    code_cut = 0;
    code_fastest = 1000;
    code_slowest = -1;
    carrier_matches = 0;
    carrier_held = 0;
    carrier_unchanged = 0;
    carrier_cut = 0;
    carrier_fastest = 1000;
    carrier_slowest = -1;
    last_tracking = 1'b0;
    last_carrier_load = 1'b0;
  end

  // the code word as the memory holds it, word w at w / 2 of the bank that bit 0 selects
  function automatic logic [63:0] stored_word(input logic [9:0] word);
    if (word[0]) begin
      return dmd_tb.dut.u_core.u_ram_code1.u_macro.u_array.memory[word[9:1]];
    end
    return dmd_tb.dut.u_core.u_ram_code0.u_macro.u_array.memory[word[9:1]];
  endfunction

  // the word registers in front of the correlators load on their own gated clocks
  always @(posedge dmd_tb.dut.u_core.u_code_generator.previous_clk) begin
    load_previous = 1'b1;
  end

  always @(posedge dmd_tb.dut.u_core.u_code_generator.current_clk) begin
    load_current = 1'b1;
  end

  always @(posedge dmd_tb.dut.u_core.u_code_generator.next_clk) begin
    load_next = 1'b1;
  end

  // A load that matches no request is the shift to a new word, which moves words that are
  // already in place.
  task automatic word_loaded(input logic [63:0] value, input string name);
    int latency;
    for (int index = 0; index < request_cycle.size(); index++) begin
      if (request_read[index] && request_data[index] === value) begin
        latency = int'(cycle - request_cycle[index]);
        if (latency > word_bound) begin
          dmd_tb.fail($sformatf("code word %0d reached word register %s %0d cycles after its request, the bound is %0d",
                                request_word[index], name, latency, word_bound));
        end else begin
          word_matches = word_matches + 1;
        end
        if (latency < word_fastest) word_fastest = latency;
        if (latency > word_slowest) word_slowest = latency;
        request_cycle.delete(index);
        request_word.delete(index);
        request_data.delete(index);
        request_read.delete(index);
        return;
      end
    end
  endtask

  task automatic rate_changed(ref longint dumps [$], ref bit invalid [$], input string name,
                              ref longint matched, ref int fastest, ref int slowest);
    int latency;
    if (dumps.size() == 0) begin
      dmd_tb.fail($sformatf("%s changed with no correlator dump in the last %0d cycles", name, rate_bound));
      return;
    end
    latency = int'(cycle - dumps[0]);
    if (latency > rate_bound) begin
      dmd_tb.fail($sformatf("%s changed %0d cycles after the correlator dump, the bound is %0d", name, latency, rate_bound));
    end else begin
      matched = matched + 1;
    end
    if (latency < fastest) fastest = latency;
    if (latency > slowest) slowest = latency;
    void'(dumps.pop_front());
    void'(invalid.pop_front());
  endtask

  // An invalid window holds both rates, and a valid one can leave a rate at its value, so a
  // dump without a change is counted and not failed.
  task automatic expire_dumps(ref longint dumps [$], ref bit invalid [$], ref longint held,
                              ref longint unchanged);
    while (dumps.size() > 0 && cycle - dumps[0] > rate_bound) begin
      if (invalid[0]) begin
        held = held + 1;
      end else begin
        unchanged = unchanged + 1;
      end
      void'(dumps.pop_front());
      void'(invalid.pop_front());
    end
  endtask

  // each cycle is judged at the falling clk edge, on what the rising edge before it loaded
  always @(negedge dmd_tb.clk) begin
    logic        tracker_reset;
    logic        tracking;
    logic [31:0] code_rate;
    logic [31:0] carrier_adjust;
    logic        carrier_load;
    logic        memory_test;
    tracker_reset = (dmd_tb.dut.u_core.rst_trk_n !== 1'b1);
    tracking = (dmd_tb.dut.u_core.lc_tracking === 1'b1);
    code_rate = dmd_tb.dut.u_core.u_code_nco.cl_code_rate;
    carrier_adjust = dmd_tb.dut.u_core.u_carrier_nco.pl_carrier_adjust;
    carrier_load = (dmd_tb.dut.u_core.lc_carrier_load === 1'b1);
    memory_test = (dmd_tb.dut.u_core.u_ram_code0.u_macro.A_BIST_EN !== 1'b0
                   || dmd_tb.dut.u_core.u_ram_code1.u_macro.A_BIST_EN !== 1'b0);
    cycle = cycle + 1;

    // code word requests; the BIST owns the code memories while their BIST enable is high
    if (tracker_reset || memory_test) begin
      word_cut = word_cut + request_cycle.size() + (dmd_tb.dut.u_core.u_code_generator.cg_code_req === 1'b1);
      request_cycle.delete();
      request_word.delete();
      request_data.delete();
      request_read.delete();
    end else begin
      // a read takes the word at the macro one cycle after the request
      for (int index = 0; index < request_cycle.size(); index++) begin
        if (!request_read[index] && cycle - request_cycle[index] >= 1) begin
          request_data[index] = stored_word(request_word[index]);
          request_read[index] = 1'b1;
        end
      end
      if (load_previous) word_loaded(dmd_tb.dut.u_core.u_code_generator.word_previous, "previous");
      if (load_current) word_loaded(dmd_tb.dut.u_core.u_code_generator.word_current, "current");
      if (load_next) word_loaded(dmd_tb.dut.u_core.u_code_generator.word_next, "next");
      while (request_cycle.size() > 0 && cycle - request_cycle[0] > word_bound) begin
        dmd_tb.fail($sformatf("code word %0d requested %0d cycles ago has not reached a word register, the bound is %0d",
                              request_word[0], cycle - request_cycle[0], word_bound));
        void'(request_cycle.pop_front());
        void'(request_word.pop_front());
        void'(request_data.pop_front());
        void'(request_read.pop_front());
      end
      if (dmd_tb.dut.u_core.u_code_generator.cg_code_req === 1'b1) begin
        request_cycle.push_back(cycle);
        request_word.push_back(dmd_tb.dut.u_core.u_code_generator.cg_code_addr);
        request_data.push_back(64'd0);
        request_read.push_back(1'b0);
      end
    end
    load_previous = 1'b0;
    load_current = 1'b0;
    load_next = 1'b0;

    // dumps and new rates; the code rate returns to nominal when tracking ends, and a carrier
    // load from lock control replaces the adjustment and cancels the updates on their way
    if (tracker_reset || !tracking) begin
      code_cut = code_cut + code_dumps.size();
      carrier_cut = carrier_cut + carrier_dumps.size();
      code_dumps.delete();
      code_invalid.delete();
      carrier_dumps.delete();
      carrier_invalid.delete();
    end else begin
      if (code_rate !== last_code_rate && last_tracking) begin
        rate_changed(code_dumps, code_invalid, "code_rate", code_matches, code_fastest, code_slowest);
      end
      if (carrier_adjust !== last_carrier_adjust && !last_carrier_load) begin
        rate_changed(carrier_dumps, carrier_invalid, "carrier_adjust", carrier_matches, carrier_fastest, carrier_slowest);
      end
      expire_dumps(code_dumps, code_invalid, code_held, code_unchanged);
      expire_dumps(carrier_dumps, carrier_invalid, carrier_held, carrier_unchanged);
      if (carrier_load) begin
        carrier_cut = carrier_cut + carrier_dumps.size();
        carrier_dumps.delete();
        carrier_invalid.delete();
      end
      if (dmd_tb.dut.u_core.cr_dump === 1'b1) begin
        code_dumps.push_back(cycle);
        code_invalid.push_back(dmd_tb.dut.u_core.cr_invalid === 1'b1);
        if (!carrier_load) begin
          carrier_dumps.push_back(cycle);
          carrier_invalid.push_back(dmd_tb.dut.u_core.cr_invalid === 1'b1);
        end
      end
    end
    last_code_rate = code_rate;
    last_carrier_adjust = carrier_adjust;
    last_tracking = tracking && !tracker_reset;
    last_carrier_load = carrier_load;
  end

  // counts at the end of the run, before the testbench's verdict
  function automatic string span(input int fastest, input int slowest);
    if (slowest < 0) begin
      return "none";
    end
    return $sformatf("%0d to %0d cycles", fastest, slowest);
  endfunction

  initial begin
    wait (dmd_tb.finishing);
    dmd_tb.note($sformatf("latency check, code word request to word register: %0d matched, %s, bound %0d, %0d cut by a reset or the BIST",
                          word_matches, span(word_fastest, word_slowest), word_bound, word_cut));
    dmd_tb.note($sformatf("latency check, dump to code_rate: %0d matched, %s, bound %0d, %0d held by an invalid window, %0d unchanged, %0d cut",
                          code_matches, span(code_fastest, code_slowest), rate_bound, code_held, code_unchanged, code_cut));
    dmd_tb.note($sformatf("latency check, dump to carrier_adjust: %0d matched, %s, bound %0d, %0d held by an invalid window, %0d unchanged, %0d cut",
                          carrier_matches, span(carrier_fastest, carrier_slowest), rate_bound, carrier_held, carrier_unchanged, carrier_cut));
    if (word_matches == 0) begin
      dmd_tb.fail("latency check: no code word request was matched to its word");
    end
    if (code_matches == 0) begin
      dmd_tb.fail("latency check: no dump was matched to a code_rate update");
    end
    if (carrier_matches == 0) begin
      dmd_tb.fail("latency check: no dump was matched to a carrier_adjust update");
    end
  end

endmodule

bind dmd_tb latency_checks u_latency_checks ();
