// Testbench of smap for an apply queued across a core reset and for strobes that come inside a tone's slot.
`timescale 1ns/1ps

module smap_edge_tb;

  // REGISTERS
  localparam logic [7:0] CONTROL = 8'h00;
  localparam logic [7:0] STATUS = 8'h01;
  localparam logic [7:0] MODE = 8'h02;
  localparam logic [31:0] APPLY = 32'h1;
  localparam logic [31:0] CLEAR_STICKY = 32'h2;
  localparam logic [31:0] STBC = 32'h1;
  localparam logic [31:0] STEER_SET = 32'h100;

  localparam int APPLY_BUSY = 0;
  localparam int APPLY_QUEUED = 1;
  localparam int CORE_RESET = 2;
  localparam int LATE_SYMBOL = 3;
  localparam int ACTIVE_SET = 8;

  // TIMING
  // An apply that nothing holds off is armed at the third clk edge after the cfg_clk edge that takes its write.
  // A tone occupies SLOT cycles, and a released first tone leaves LATENCY + 1 edges after its strobe.
  localparam int LANES = 5;
  localparam int SLOT = (16 + LANES - 1) / LANES;
  localparam int LATENCY = SLOT + 6;
  localparam int ARM_EDGE = 3;
  localparam int START_WAIT = 200;
  localparam int SECOND_STROBE = 60;
  localparam int RESET_AFTER_ARM [5] = '{2, 3, 4, 8, 9};
  localparam int WAIT_LIMIT = 4000;
  localparam int RUN_LIMIT = 100000;

  // CLOCKS
  real period_ns = 1.0;
  real cfg_period_ns = 5.0;
  real cfg_delay_ns = 0.0;
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // The configuration clock starts at an odd picosecond, so its edges never meet those of clk. A phase step
  // stretches one low phase by cfg_delay_ns, which moves every later cfg_clk edge against clk.
  initial begin
    #0.213;
    forever begin
      #(cfg_period_ns / 2.0);
      cfg_clk = 1'b1;
      #(cfg_period_ns / 2.0);
      cfg_clk = 1'b0;
      if (cfg_delay_ns > 0.0) begin
        #(cfg_delay_ns);
        cfg_delay_ns = 0.0;
      end
    end
  end

  // DUT PORTS
  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;

  logic tin_valid = 1'b0;
  logic tin_ready;
  logic [95:0] tin_data = '0;
  logic [6:0] tin_ru = '0;
  logic [10:0] tin_tone = '0;
  logic tin_symbol_start = 1'b0;
  logic tin_symbol_end = 1'b0;
  logic tin_packet_start = 1'b0;

  logic tout_valid;
  logic [95:0] tout_data;
  logic [6:0] tout_ru;
  logic [10:0] tout_tone;
  logic tout_symbol_start;
  logic tout_symbol_end;
  logic tout_packet_start;
  logic tout_strobe = 1'b0;

  logic sld_valid = 1'b0;
  logic sld_ready;
  logic [1:0] sld_row = '0;
  logic [6:0] sld_group = '0;
  logic [127:0] sld_data = '0;
  logic sld_first = 1'b0;
  logic sld_last = 1'b0;

  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;

  logic [15:0] scan_out;

  smap dut (
    .clk(clk),
    .rst_n(rst_n),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .tin_valid(tin_valid),
    .tin_ready(tin_ready),
    .tin_data(tin_data),
    .tin_ru(tin_ru),
    .tin_tone(tin_tone),
    .tin_symbol_start(tin_symbol_start),
    .tin_symbol_end(tin_symbol_end),
    .tin_packet_start(tin_packet_start),
    .tout_valid(tout_valid),
    .tout_data(tout_data),
    .tout_ru(tout_ru),
    .tout_tone(tout_tone),
    .tout_symbol_start(tout_symbol_start),
    .tout_symbol_end(tout_symbol_end),
    .tout_packet_start(tout_packet_start),
    .tout_strobe(tout_strobe),
    .sld_valid(sld_valid),
    .sld_ready(sld_ready),
    .sld_row(sld_row),
    .sld_group(sld_group),
    .sld_data(sld_data),
    .sld_last(sld_last),
    .sld_first(sld_first),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(16'h0000),
    .scan_out(scan_out)
  );

  // RUN STATE
  string case_selected = "";
  int cycle = 0;
  int errors = 0;
  string first_error = "";
  bit finished = 1'b0;
  int points = 0;
  bit checks_on = 1'b0;                   // outputs are recorded once the power-up reset has acted
  logic [31:0] noise = 32'h5A17_C3E9;

  function automatic void fail(string message);
    if (finished)
      return;
    if (errors == 0)
      first_error = message;
    errors++;
    if (errors <= 10)
      $display("ERROR at %0.3f ns (clk edge %0d): %s", $realtime, cycle, message);
  endfunction

  task automatic finish_run();
    if (finished)
      return;
    $display("case %s: %0d points", case_selected, points);
    finished = 1'b1;
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %s (%0d errors)", first_error, errors);
    $finish;
  endtask

  function automatic logic [31:0] next_noise(logic [31:0] value);
    logic [31:0] x;
    x = value ^ (value << 13);
    x = x ^ (x >> 17);
    return x ^ (x << 5);
  endfunction

  // TONE WORDS
  // A tone is {packet_start, symbol_end, symbol_start, ru, tone, data}, as at the ports.
  function automatic logic [116:0] tone_word(bit packet_start, bit symbol_start, bit symbol_end, int ru, int tone);
    logic [95:0] data;
    data = {8{ru[3:0], tone[7:0]}};
    return {packet_start, symbol_end, symbol_start, ru[6:0], tone[10:0], data};
  endfunction

  function automatic string tone_text(logic [116:0] word);
    return $sformatf("ru=%0d tone=%0d start=%0b end=%0b packet=%0b", word[113:107], word[106:96], word[114],
                     word[115], word[116]);
  endfunction

  // Data is not compared, because the steering sets hold whatever the macros came up with.
  function automatic bit same_tone(logic [116:0] seen, logic [116:0] offered);
    return seen[116:96] == offered[116:96];
  endfunction

  // CORE EDGE
  // sld_ready and the outputs are stored by the edge at which their cycle begins.
  bit sld_ready_at [RUN_LIMIT + 2];
  logic [116:0] tin_queue [$];
  int tin_gate [$];                       // a queued tone is offered for this edge or a later one
  bit tin_with_strobe [$];                // the strobe comes with the edge that takes the tone
  int taken_edge [$];
  int out_edge [$];
  logic [116:0] out_word [$];
  bit strobe_at [RUN_LIMIT + 1024] = '{default: 1'b0};  // by the edge that samples it, never cleared

  always @(posedge clk) begin
    cycle = cycle + 1;
    sld_ready_at[cycle - 1] = sld_ready;

    if (checks_on && tout_valid) begin
      out_edge.push_back(cycle - 1);
      out_word.push_back({tout_packet_start, tout_symbol_end, tout_symbol_start, tout_ru, tout_tone, tout_data});
    end

    if (tin_valid && tin_ready && tin_queue.size() > 0) begin
      taken_edge.push_back(cycle);
      void'(tin_queue.pop_front());
      void'(tin_gate.pop_front());
      void'(tin_with_strobe.pop_front());
    end

    if (cycle >= RUN_LIMIT) begin
      fail("watchdog: the run did not finish");
      finish_run();
    end
  end

  // CORE DRIVE
  // tin_ready comes from a flop, so its value here is the one that the next edge samples.
  int offer_from_edge = 0;                // no tone is offered for an earlier edge
  int reset_plan = 0;                     // a core reset this many edges after the next apply's arm edge
  int reset_edge = 0;                     // first edge that samples rst_n low

  always @(negedge clk) begin
    noise = next_noise(noise);

    // core reset of three edges, with the queued tones offered from the release on
    if (reset_edge > 0 && cycle == reset_edge - 1) begin
      rst_n = 1'b0;
      offer_from_edge = reset_edge + 3;
    end
    if (reset_edge > 0 && cycle == reset_edge + 2)
      rst_n = 1'b1;

    if (tin_queue.size() > 0 && cycle + 1 >= tin_gate[0] && cycle + 1 >= offer_from_edge) begin
      tin_valid = 1'b1;
      {tin_packet_start, tin_symbol_end, tin_symbol_start, tin_ru, tin_tone, tin_data} = tin_queue[0];
      if (tin_with_strobe[0] && tin_ready)
        strobe_at[cycle + 1] = 1'b1;
    end
    else begin
      tin_valid = 1'b0;
      {tin_packet_start, tin_symbol_end, tin_symbol_start, tin_ru, tin_tone} = noise[20:0];
      tin_data = {3{noise}};
    end

    tout_strobe = strobe_at[cycle + 1];
  end

  // CONFIGURATION EDGE
  // A read of a core STATUS bit returns the core as it was at the second cfg_clk edge before the one that takes
  // the read, which is the state after clk edge access_sample.
  int cycle_back [2] = '{0, 0};
  int cfg_edge_cycle [$];                 // clk edges before each cfg_clk edge of the point
  int access_edge = 0;
  int access_sample = 0;
  int access_index = 0;
  int apply_edges [$];
  int apply_index [$];
  real apply_times [$];

  always @(posedge cfg_clk) begin
    cfg_edge_cycle.push_back(cycle);
    if (reg_req && !reg_ack) begin
      access_edge = cycle;
      access_sample = cycle_back[1];
      access_index = cfg_edge_cycle.size() - 1;
      if (reg_write && reg_addr == CONTROL && reg_wdata[0]) begin
        apply_edges.push_back(cycle);
        apply_index.push_back(access_index);
        apply_times.push_back($realtime);
        if (reset_plan > 0) begin
          reset_edge = cycle + ARM_EDGE + reset_plan;
          reset_plan = 0;
        end
      end
    end
    cycle_back[1] = cycle_back[0];
    cycle_back[0] = cycle;
  end

  // REGISTER ACCESS
  task automatic reg_access(input bit write, input logic [7:0] addr, input logic [31:0] data,
                            output logic [31:0] rdata);
    int waited;
    @(negedge cfg_clk);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = addr;
    reg_wdata = data;
    waited = 0;
    do begin
      @(negedge cfg_clk);
      waited++;
      if (waited > 16) begin
        fail($sformatf("register access to %02h not acknowledged", addr));
        finish_run();
      end
    end while (!reg_ack);
    rdata = reg_rdata;
    reg_req = 1'b0;
    reg_write = 1'b0;
  endtask

  task automatic reg_write_word(input logic [7:0] addr, input logic [31:0] data);
    logic [31:0] rdata;
    reg_access(1'b1, addr, data, rdata);
  endtask

  task automatic read_status(output logic [31:0] value, output int edge_taken, output int sample);
    reg_access(1'b0, STATUS, 0, value);
    edge_taken = access_edge;
    sample = access_sample;
  endtask

  task automatic wait_apply_done();
    logic [31:0] value;
    int edge_taken;
    int sample;
    int reads;
    reads = 0;
    do begin
      read_status(value, edge_taken, sample);
      reads++;
      if (reads > 32) begin
        fail($sformatf("APPLY_BUSY or APPLY_QUEUED never cleared, STATUS %08h", value));
        finish_run();
      end
    end while (value[1:0] != 2'b00);
  endtask

  task automatic wait_edge(input int target);
    int start;
    start = cycle;
    while (cycle < target) begin
      @(negedge clk);
      if (cycle - start > WAIT_LIMIT) begin
        fail($sformatf("timed out waiting for clk edge %0d", target));
        finish_run();
      end
    end
  endtask

  task automatic wait_taken(input int count);
    int start;
    start = cycle;
    while (taken_edge.size() < count) begin
      @(negedge clk);
      if (cycle - start > WAIT_LIMIT) begin
        fail($sformatf("timed out with %0d of %0d tones taken", taken_edge.size(), count));
        finish_run();
      end
    end
  endtask

  task automatic clear_records();
    tin_queue.delete();
    tin_gate.delete();
    tin_with_strobe.delete();
    offer_from_edge = 0;
    reset_edge = 0;
    taken_edge.delete();
    out_edge.delete();
    out_word.delete();
  endtask

  function automatic void offer(logic [116:0] word, int gate, bit with_strobe);
    tin_queue.push_back(word);
    tin_gate.push_back(gate);
    tin_with_strobe.push_back(with_strobe);
  endfunction

  function automatic void expect_output(int index, int edge_expected, logic [116:0] word, string what);
    if (out_edge.size() <= index)
      fail($sformatf("%s: no output, expected in the cycle from edge %0d", what, edge_expected));
    else if (out_edge[index] != edge_expected)
      fail($sformatf("%s: tout_valid in the cycle from edge %0d, expected from edge %0d", what, out_edge[index],
                     edge_expected));
    else if (!same_tone(out_word[index], word))
      fail($sformatf("%s: sent %s, expected %s", what, tone_text(out_word[index]), tone_text(word)));
  endfunction

  // POWER-UP
  // Both resets, with cfg_rst_n sampled low at more than four cfg_clk edges before rst_n is released. The phase
  // step is taken while both are held.
  task automatic power_up(input real phase_step_ns);
    @(negedge clk);
    rst_n = 1'b0;
    clear_records();
    @(negedge cfg_clk);
    cfg_rst_n = 1'b0;
    repeat (2) @(negedge cfg_clk);
    cfg_delay_ns = phase_step_ns;
    repeat (6) @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    checks_on = 1'b1;
    repeat (8) @(negedge clk);
  endtask

  // APPLY ACROSS A CORE RESET
  // A's request falls at the third cfg_clk edge after its arm edge, and the core sees it low at the second clk edge
  // after that. If edge 4 after the release comes no later, A is armed again there and the packet start holds B off
  // until the second edge after the one at which it leaves the entry register (S + 2, the end of its cycle 0).
  // Otherwise B is the first apply after the reset, tin_ready waits for it, and the first packet runs on set 1.
  // The reset does not end A's handshake, so A is done, and B starts, at the sixth cfg_clk edge after A's write.
  logic [31:0] status_value [$];
  int status_edge [$];
  int status_sample [$];
  int status_index [$];
  int branch_points [2] = '{0, 0};

  function automatic int request_seen_low(int arm_edge);
    int count;
    count = 0;
    foreach (cfg_edge_cycle[i])
      if (cfg_edge_cycle[i] >= arm_edge) begin
        count++;
        if (count == 3)
          return cfg_edge_cycle[i] + 2;
      end
    return 0;
  endfunction

  task automatic core_reset_point(input int reset_after_arm, input real phase_step_ns);
    logic [31:0] value;
    int edge_taken;
    int sample;
    int base;
    int write_edge;
    int arm_a;
    int release_edge;
    int edge_four;
    int seen_low;
    bit again;
    int strobe_edge;
    int second_strobe;
    int arm_b;
    int flip_edge;
    int clear_edge;
    int open_edge;
    int reads;
    int write_index;
    int start_b;
    logic [116:0] packet_start;
    logic [116:0] packet_end;
    logic [116:0] one_tone;
    real phase;
    string where;
    string outcome;
    string arm_text;

    power_up(phase_step_ns);
    reg_write_word(CONTROL, APPLY);
    wait_apply_done();
    repeat (4) @(negedge clk);

    clear_records();
    status_value.delete();
    status_edge.delete();
    status_sample.delete();
    status_index.delete();
    cfg_edge_cycle.delete();
    base = apply_edges.size();
    write_edge = 0;
    write_index = 0;
    arm_a = 0;
    release_edge = 0;
    strobe_edge = 0;
    second_strobe = 0;
    phase = 0.0;
    packet_start = tone_word(1'b1, 1'b1, 1'b0, 3, 40);
    packet_end = tone_word(1'b0, 1'b0, 1'b1, 3, 41);
    one_tone = tone_word(1'b1, 1'b1, 1'b1, 9, 52);

    reset_plan = reset_after_arm;
    offer_from_edge = RUN_LIMIT;
    offer(packet_start, 0, 1'b0);
    offer(packet_end, 0, 1'b0);
    offer(one_tone, 0, 1'b0);

    // apply A, MODE with STEER_SET, apply B
    reg_write_word(CONTROL, APPLY);
    if (apply_edges.size() != base + 1 || reset_edge == 0) begin
      fail("apply A's write was not seen");
      finish_run();
    end
    write_edge = apply_edges[base];
    write_index = apply_index[base];
    phase = apply_times[base] - period_ns / 2.0;
    phase = phase - $floor(phase / period_ns) * period_ns;
    arm_a = write_edge + ARM_EDGE;
    release_edge = reset_edge + 3;
    reg_write_word(MODE, STEER_SET);
    reg_write_word(CONTROL, APPLY);

    // STATUS until the one-tone packet has left, with the strobes planned from the takes
    while (second_strobe == 0 || cycle < second_strobe + LATENCY + 16) begin
      read_status(value, edge_taken, sample);
      status_value.push_back(value);
      status_edge.push_back(edge_taken);
      status_sample.push_back(sample);
      status_index.push_back(access_index);
      if (strobe_edge == 0 && taken_edge.size() >= 1) begin
        strobe_edge = taken_edge[0] + START_WAIT;
        strobe_at[strobe_edge] = 1'b1;
      end
      if (second_strobe == 0 && taken_edge.size() >= 3) begin
        second_strobe = strobe_edge + SECOND_STROBE;
        if (second_strobe < cycle + 4)
          second_strobe = cycle + 4;
        strobe_at[second_strobe] = 1'b1;
      end
      if (cycle - write_edge > WAIT_LIMIT) begin
        fail($sformatf("timed out with %0d tones taken after the core reset", taken_edge.size()));
        finish_run();
      end
    end

    reads = 0;
    do begin
      read_status(value, edge_taken, sample);
      reads++;
      if (reads > 16) begin
        fail($sformatf("apply B still shown busy or queued at edge %0d, STATUS %08h", edge_taken, value));
        break;
      end
    end while (value[1:0] != 2'b00);
    if ((value & 32'h1FF) != STEER_SET)
      fail($sformatf("final STATUS %08h, expected ACTIVE_SET 1 and bits 7 to 0 clear", value));

    // branch from the edges of the handshake
    edge_four = release_edge + 3;
    seen_low = request_seen_low(arm_a);
    again = edge_four <= seen_low;
    where = $sformatf("reset at A+%0d, phase %0.3f ns", reset_after_arm, phase);
    if (seen_low == 0)
      fail($sformatf("%s: fewer than three cfg_clk edges after A's arm edge were recorded", where));
    start_b = cfg_edge_cycle.size() > write_index + 6 ? cfg_edge_cycle[write_index + 6] + ARM_EDGE : 0;

    // arm edges from the load port
    arm_b = 0;
    for (int c = edge_four + 1; c < cycle - 1; c++)
      if (arm_b == 0 && !sld_ready_at[c])
        arm_b = c;
    if (!sld_ready_at[arm_a - 1] || sld_ready_at[arm_a])
      fail($sformatf("%s: apply A was not armed at clk edge %0d (write at %0d): sld_ready %0b then %0b", where, arm_a,
                     write_edge, sld_ready_at[arm_a - 1], sld_ready_at[arm_a]));
    if (again && (sld_ready_at[edge_four] || !sld_ready_at[edge_four + 1]))
      fail($sformatf("%s: apply A not armed again at edge 4 after the release (clk edge %0d), sld_ready %0b then %0b",
                     where, edge_four, sld_ready_at[edge_four], sld_ready_at[edge_four + 1]));
    if (!again && !sld_ready_at[edge_four])
      fail($sformatf("%s: an apply was armed at edge 4 after the release, after the core saw A's request low at %0d",
                     where, seen_low));

    if (arm_b == 0)
      fail($sformatf("%s: apply B was never armed (packet start strobed at edge %0d)", where, strobe_edge));
    else if (again && arm_b != strobe_edge + 4)
      fail($sformatf("%s: apply B armed at clk edge %0d, S+%0d for the packet start's strobe S, expected S+4",
                     where, arm_b, arm_b - strobe_edge));
    else if (!again && arm_b != start_b)
      fail($sformatf("%s: apply B armed at clk edge %0d, expected at %0d, three after the cfg_clk edge that ends A",
                     where, arm_b, start_b));
    else if (!again && (taken_edge.size() == 0 || taken_edge[0] != arm_b + 2))
      fail($sformatf("%s: first tone taken at edge %0d, apply B armed at %0d, expected two edges later", where,
                     taken_edge.size() > 0 ? taken_edge[0] : -1, arm_b));

    flip_edge = (again ? second_strobe : strobe_edge) + 2;
    clear_edge = again ? edge_four : arm_b;
    if (arm_b > 0) begin
      for (int c = arm_b; c < flip_edge; c++)
        if (sld_ready_at[c]) begin
          fail($sformatf("%s: sld_ready high in the cycle from edge %0d, with set 1 armed, not active", where, c));
          break;
        end
      open_edge = 0;
      for (int c = flip_edge; c <= flip_edge + 6; c++)
        if (open_edge == 0 && sld_ready_at[c])
          open_edge = c;
      if (open_edge == 0)
        fail($sformatf("%s: sld_ready stayed low after set 1 became active", where));
    end

    // tones and outputs
    if (taken_edge.size() != 3)
      fail($sformatf("%s: %0d tones taken after the release, expected 3", where, taken_edge.size()));
    else if (again && taken_edge[0] != release_edge + 5)
      fail($sformatf("%s: packet start taken at edge %0d after the release, expected at edge 6", where,
                     taken_edge[0] - release_edge + 1));
    if (out_edge.size() != 3)
      fail($sformatf("%s: %0d tones sent after the release, expected 3", where, out_edge.size()));
    expect_output(0, strobe_edge + LATENCY + 1, packet_start, {where, ", first packet start"});
    if (out_edge.size() > 1 && (out_edge[1] < out_edge[0] + SLOT || out_edge[1] > out_edge[0] + 3 * SLOT))
      fail($sformatf("%s: symbol end sent from edge %0d, packet start from %0d", where, out_edge[1], out_edge[0]));
    else if (out_edge.size() > 1 && !same_tone(out_word[1], packet_end))
      fail($sformatf("%s: second tone sent as %s", where, tone_text(out_word[1])));
    expect_output(2, second_strobe + LATENCY + 1, one_tone, {where, ", one-tone packet"});

    // STATUS reads from apply B's write to the end
    foreach (status_value[i]) begin
      value = status_value[i];
      if ((arm_b == 0 || status_edge[i] < arm_b) && !value[APPLY_BUSY]) begin
        fail($sformatf("%s: STATUS %08h read at clk edge %0d, before apply B is armed, shows APPLY_BUSY low", where,
                       value, status_edge[i]));
        break;
      end
      if (value[APPLY_QUEUED] != (status_index[i] <= write_index + 6))
        fail($sformatf("%s: STATUS %08h read at cfg_clk edge W+%0d for A's write W, APPLY_QUEUED %0b", where, value,
                       status_index[i] - write_index, value[APPLY_QUEUED]));
      if (status_sample[i] >= clear_edge && value[CORE_RESET])
        fail($sformatf("%s: STATUS %08h sampled after edge %0d shows CORE_RESET after the arm at %0d", where, value,
                       status_sample[i], clear_edge));
      if (status_sample[i] >= release_edge && status_sample[i] < clear_edge && !value[CORE_RESET])
        fail($sformatf("%s: STATUS %08h sampled after edge %0d shows no CORE_RESET before the arm at %0d", where, value,
                       status_sample[i], clear_edge));
      if (status_sample[i] < flip_edge && value[ACTIVE_SET])
        fail($sformatf("%s: STATUS %08h sampled after edge %0d shows set 1 active before edge %0d", where, value,
                       status_sample[i], flip_edge));
      if (status_sample[i] >= flip_edge && !value[ACTIVE_SET])
        fail($sformatf("%s: STATUS %08h sampled after edge %0d shows set 0 active from edge %0d", where, value,
                       status_sample[i], flip_edge));
      if (value[7:3] != 5'b00000)
        fail($sformatf("%s: STATUS %08h sampled after edge %0d shows a sticky or complete bit", where, value,
                       status_sample[i]));
    end

    points++;
    branch_points[again]++;
    outcome = again ? "A armed again" : "A not armed again";
    if (arm_b == 0)
      arm_text = "never";
    else if (again)
      arm_text = $sformatf("at S+%0d", arm_b - strobe_edge);
    else
      arm_text = $sformatf("at R+%0d", arm_b - release_edge + 1);
    $display("point %0d: %s, A's request seen low at A+%0d, edge 4 at A+%0d, %s, first tone taken at R+%0d, strobe S = A+%0d, B armed %s, %0d STATUS reads",
             points, where, seen_low - arm_a, edge_four - arm_a, outcome,
             taken_edge.size() > 0 ? taken_edge[0] - release_edge + 1 : -1, strobe_edge - arm_a, arm_text,
             status_value.size());
  endtask

  // STICKY CLEAR
  // The clear is an apply, so it is written only once the packet start has left and is then armed at once.
  task automatic clear_sticky();
    logic [31:0] value;
    int edge_taken;
    int sample;
    int write_edge;
    reg_write_word(CONTROL, APPLY | CLEAR_STICKY);
    write_edge = access_edge;
    wait_apply_done();
    do
      read_status(value, edge_taken, sample);
    while (sample <= write_edge + ARM_EDGE);
    if (value[LATE_SYMBOL])
      fail($sformatf("LATE_SYMBOL still set after the clear (STATUS %08h)", value));
  endtask

  function automatic void expect_late(bit late, logic [31:0] value, int edge_taken, string what);
    if (value[LATE_SYMBOL] != late)
      fail($sformatf("%s: STATUS %08h read at clk edge %0d, LATE_SYMBOL %0b expected", what, value, edge_taken,
                     late));
  endfunction

  // STROBE IN DIRECT MODE
  // Each point is one packet of two one-tone symbols, each taken with the strobe at its edge. The second is
  // offered gap edges after the first is taken at X, and S is the edge that takes it.
  bit gap_reached [16] = '{default: 1'b0};

  task automatic direct_point(input int gap);
    logic [31:0] value;
    int edge_taken;
    int sample;
    int x;
    int s;
    int release_strobe;
    bit slot_ended;
    logic [116:0] first;
    logic [116:0] second;
    string what;

    clear_records();
    first = tone_word(1'b1, 1'b1, 1'b1, gap, 16 * gap);
    second = tone_word(1'b0, 1'b1, 1'b1, gap, 16 * gap + 1);
    @(negedge clk);
    offer(first, cycle + 3, 1'b1);
    wait_taken(1);
    x = taken_edge[0];
    offer(second, x + gap, 1'b1);
    wait_taken(2);
    s = taken_edge[1];
    what = $sformatf("direct, offered at X+%0d and taken at X+%0d", gap, s - x);
    if (s - x < 16)
      gap_reached[s - x] = 1'b1;

    slot_ended = x + 1 + SLOT <= s + 1;
    release_strobe = slot_ended ? s : s + 2 * SLOT;
    strobe_at[release_strobe] = 1'b1;
    wait_edge(release_strobe + LATENCY + 8);
    expect_output(0, x + LATENCY + 1, first, {what, ", first symbol"});
    expect_output(1, release_strobe + LATENCY + 1, second, {what, ", second symbol"});
    if (out_edge.size() > 2)
      fail($sformatf("%s: %0d tones sent, expected 2", what, out_edge.size()));

    do
      read_status(value, edge_taken, sample);
    while (sample <= s + 2);
    expect_late(!slot_ended, value, edge_taken, what);

    points++;
    $display("point %0d: %s, second tone sent from S+%0d, LATE_SYMBOL %0b", points, what,
             out_edge.size() > 1 ? out_edge[1] - s : -1, value[LATE_SYMBOL]);
    clear_sticky();
  endtask

  // Every gap from the earliest that tin_ready allows to past the slot must have been taken, one inside the slot
  // among them.
  function automatic void check_gaps();
    int earliest;
    earliest = 0;
    for (int gap = 15; gap > 0; gap--)
      if (gap_reached[gap])
        earliest = gap;
    if (earliest == 0 || earliest >= SLOT)
      fail($sformatf("no second tone was taken inside the first tone's slot (earliest gap %0d)", earliest));
    for (int gap = earliest; gap <= SLOT + 3; gap++)
      if (!gap_reached[gap])
        fail($sformatf("no second tone was taken at X+%0d", gap));
    $display("direct gaps taken: X+%0d to X+%0d", earliest, SLOT + 3);
  endfunction

  // STROBE IN STBC MODE
  // Each point is one packet of a pair of one-tone symbols. The first output symbol's tone is in the read register
  // at the sixth edge after the take of the second input tone, and the second output symbol's tone enters it at the
  // later of the eighth edge after that take and the edge at which the first leaves (two edges after its strobe).
  // X is the strobe that releases the first output symbol, and S the one gap edges after it.
  task automatic stbc_point(input int gap, input int fill_wait);
    logic [31:0] value;
    int edge_taken;
    int sample;
    int take;
    int first_strobe;
    int x;
    int s;
    int enter;
    int release_strobe;
    bit late;
    logic [116:0] first;
    logic [116:0] second;
    string what;

    clear_records();
    first = tone_word(1'b1, 1'b1, 1'b1, 20 + gap, 32 * gap + fill_wait);
    second = tone_word(1'b0, 1'b1, 1'b1, 20 + gap, 32 * gap + fill_wait);
    second[95:0] = ~second[95:0];
    @(negedge clk);
    offer(first, cycle + 2, 1'b0);
    offer(second, cycle + 2, 1'b0);
    wait_taken(2);
    take = taken_edge[1];
    what = $sformatf("STBC, first strobe at T+%0d, second at X+%0d", fill_wait, gap);

    // first output symbol
    late = 1'b0;
    first_strobe = take + fill_wait;
    x = fill_wait >= 6 ? first_strobe : take + 6 + SLOT;
    strobe_at[first_strobe] = 1'b1;
    strobe_at[x] = 1'b1;
    if (x != first_strobe)
      late = 1'b1;

    // second output symbol
    s = x + gap;
    enter = take + 8 > x + 2 ? take + 8 : x + 2;
    release_strobe = s;
    if (s < enter || gap < SLOT) begin
      late = 1'b1;
      release_strobe = s + 2 * SLOT > enter ? s + 2 * SLOT : enter;
    end
    strobe_at[s] = 1'b1;
    strobe_at[release_strobe] = 1'b1;

    wait_edge(release_strobe + LATENCY + 8);
    expect_output(0, x + LATENCY + 1, first, {what, ", first symbol"});
    expect_output(1, release_strobe + LATENCY + 1, second, {what, ", second symbol"});
    if (out_edge.size() > 2)
      fail($sformatf("%s: %0d tones sent, expected 2", what, out_edge.size()));

    do
      read_status(value, edge_taken, sample);
    while (sample <= release_strobe + 2);
    expect_late(late, value, edge_taken, what);

    points++;
    $display("point %0d: %s, first symbol sent from X+%0d, second from S+%0d, LATE_SYMBOL %0b", points, what,
             out_edge.size() > 0 ? out_edge[0] - x : -1, out_edge.size() > 1 ? out_edge[1] - s : -1,
             value[LATE_SYMBOL]);
    clear_sticky();
  endtask

  // SCRIPT
  initial begin
    if (!$value$plusargs("case=%s", case_selected)) begin
      fail("no +case= given");
      finish_run();
    end

    if (case_selected == "apply_core_reset") begin
      // Eight cfg_clk phases an eighth of a clk period apart at each reset edge. Resets 8 and 9 edges after the
      // arm edge put edge 4 after the release on either side of the edge at which the core sees A's request low.
      foreach (RESET_AFTER_ARM[i])
        for (int step = 0; step < 8; step++)
          core_reset_point(RESET_AFTER_ARM[i], 0.125);
      if (branch_points[0] == 0 || branch_points[1] == 0)
        fail($sformatf("the sweep armed A again at %0d points and not at %0d, expected both", branch_points[1],
                       branch_points[0]));
    end
    else if (case_selected == "strobe_slot") begin
      power_up(0.0);
      reg_write_word(CONTROL, APPLY);
      wait_apply_done();
      for (int gap = 2; gap <= SLOT + 3; gap++)
        direct_point(gap);
      check_gaps();

      reg_write_word(MODE, STBC);
      reg_write_word(CONTROL, APPLY);
      wait_apply_done();
      for (int gap = 1; gap <= SLOT + 3; gap++)
        stbc_point(gap, 40);
      stbc_point(SLOT, 5);
      stbc_point(SLOT, 6);
    end
    else
      fail($sformatf("no case named %s", case_selected));

    finish_run();
  end

endmodule
