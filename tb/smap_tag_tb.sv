// Testbench of smap for the steering tag, with every output tone checked bit for bit against the model.
`timescale 1ns/1ps

module smap_tag_tb;

  `include "tag_cases.svh"

  // COMMANDS
  localparam int OP_REG_WRITE = 1;
  localparam int OP_APPLY_WAIT = 2;
  localparam int OP_LOAD = 3;
  localparam int OP_WAIT_LOAD = 4;
  localparam int OP_PACKET = 5;
  localparam int OP_WAIT_PACKET = 6;
  localparam int OP_WAIT_OUT = 7;
  localparam int OP_CORE_RESET = 8;
  localparam int OP_ARM_POINT = 9;
  localparam int OP_EXPECT_STATUS = 10;
  localparam int OP_END = 11;

  localparam logic [7:0] CONTROL = 8'h00;
  localparam logic [7:0] STATUS = 8'h01;
  localparam logic [31:0] APPLY = 32'h1;

  // TIMING
  // An apply that nothing holds off is armed at the third clk edge after the cfg_clk edge that takes its write.
  // A tone's macro read (E1) comes nine edges before the edge that loads it into the output register, and a
  // released first tone reaches the output register eleven edges after the edge that samples its strobe.
  localparam int ARM_EDGE = 3;
  localparam int READ_TO_OUTPUT = 9;
  localparam int STROBE_TO_OUTPUT = 11;
  localparam int WRITE_DELAY = 2;
  localparam int STROBE_GAP = 12;
  localparam int WAIT_LIMIT = 20000;
  localparam int RUN_LIMIT = 200000;

  // CLOCKS
  real period_ns = 1.0;
  real cfg_period_ns = 5.0;
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // The configuration clock starts at an odd picosecond, so its edges never meet those of clk.
  initial begin
    #0.213;
    forever #(cfg_period_ns / 2.0) cfg_clk = ~cfg_clk;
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
  int command_index = 0;
  int tones_checked = 0;
  bit checks_on = 1'b0;                   // outputs are judged once the power-up reset has acted
  logic [31:0] noise = 32'h1F2E_3D4C;

  function automatic void fail(string message);
    if (finished)
      return;
    // The verdict line keeps the message's first line.
    if (errors == 0) begin
      first_error = message;
      for (int i = message.len() - 1; i > 0; i--)
        if (message[i] == "\n")
          first_error = message.substr(0, i - 1);
    end
    errors++;
    if (errors <= 10)
      $display("ERROR at %0.3f ns (clk edge %0d, command %0d): %s", $realtime, cycle, command_index, message);
  endfunction

  task automatic finish_run();
    if (finished)
      return;
    $display("case %s: %0d output tones checked", case_selected, tones_checked);
    finished = 1'b1;
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %s (%0d errors)", first_error, errors);
    $finish;
  endtask

  function automatic string tone_text(logic [116:0] t);
    return $sformatf("data=%024h ru=%0d tone=%0d start=%0b end=%0b packet=%0b", t[95:0], t[113:107], t[106:96],
                     t[114], t[115], t[116]);
  endfunction

  function automatic logic [31:0] next_noise(logic [31:0] value);
    logic [31:0] x;
    x = value ^ (value << 13);
    x = x ^ (x >> 17);
    return x ^ (x << 5);
  endfunction

  // TABLE ACCESS
  function automatic logic [116:0] tone_at(int i);
    return {tone_words[4 * i + 3][20:0], tone_words[4 * i + 2], tone_words[4 * i + 1], tone_words[4 * i]};
  endfunction

  function automatic logic [116:0] expect_at(int i);
    return {expect_words[4 * i + 3][20:0], expect_words[4 * i + 2], expect_words[4 * i + 1], expect_words[4 * i]};
  endfunction

  function automatic logic [138:0] steer_at(int i);
    return {steer_words[5 * i + 4][10:0], steer_words[5 * i + 3], steer_words[5 * i + 2], steer_words[5 * i + 1],
            steer_words[5 * i]};
  endfunction

  // INPUT, LOAD AND OUTPUT QUEUES
  int tin_queue [$];                      // tone_words entries not yet taken
  int tin_gate_edge = 0;                  // the next tone is offered for this edge or a later one
  int sld_queue [$];                      // steer_words entries not yet taken
  int sld_last_take = 0;
  int out_queue [$];                      // packets with output to come
  int out_count [PACKET_COUNT];
  bit packet_done [PACKET_COUNT];

  // ARM-EDGE POINT
  // The point's packet is checked when its last tone has left, once the write edge of the word taken at the arm
  // edge is known from the tones' read edges.
  bit arm_watch = 1'b0;
  bit stream_on = 1'b0;
  int stream_word = 0;
  int stream_offer = 0;                   // 0 old word, 1 new word, 2 late word
  int arm_packet = -1;
  int tone_offset = 0;
  int strobe_offset = 0;
  int arm_edge = 0;
  int strobe_edge = 0;
  int new_taken_edge = 0;
  int start_taken_edge = 0;
  bit late_taken = 1'b0;
  logic [116:0] arm_seen [$];
  int arm_load_edge [$];
  int arm_points = 0;
  int arm_hits = 0;

  // STROBE
  // Outside an arm-edge point the strobe comes every few cycles while output is due. One that finds no first
  // tone waiting only sets LATE_SYMBOL, which no check reads.
  bit strobe_auto = 1'b1;
  int strobe_manual_edge = 0;
  int last_strobe_edge = -100;

  // CORE RESET
  int core_reset_edge = 0;

  // CORE EDGE
  always @(posedge clk) begin
    logic [116:0] seen;
    int p;
    int k;
    cycle = cycle + 1;
    core_reset_edge = rst_n ? 0 : core_reset_edge + 1;

    // output tones
    seen = {tout_packet_start, tout_symbol_end, tout_symbol_start, tout_ru, tout_tone, tout_data};
    if (checks_on && tout_valid && core_reset_edge > 3)
      fail($sformatf("tout_valid high at edge %0d of the core reset", core_reset_edge));
    else if (checks_on && tout_valid) begin
      if (out_queue.size() == 0)
        fail($sformatf("output tone with none expected: %s", tone_text(seen)));
      else begin
        p = out_queue[0];
        k = out_count[p];
        if (packet_table[p][4] >= 0) begin
          arm_seen.push_back(seen);
          arm_load_edge.push_back(cycle - 1);
        end
        else begin
          if (seen !== expect_at(packet_table[p][2] + k))
            fail($sformatf("packet %0d output tone %0d mismatch\n  expected %s\n  seen     %s", p, k,
                           tone_text(expect_at(packet_table[p][2] + k)), tone_text(seen)));
          tones_checked++;
        end
        out_count[p] = k + 1;
        if (out_count[p] == packet_table[p][3]) begin
          if (packet_table[p][4] >= 0)
            check_arm_point(p);
          packet_done[p] = 1'b1;
          void'(out_queue.pop_front());
        end
      end
    end

    // tone taken
    if (tin_valid && tin_ready && tin_queue.size() > 0) begin
      if (arm_packet >= 0 && tin_queue[0] == packet_table[arm_packet][0]) begin
        start_taken_edge = cycle;
        tin_gate_edge = 0;
      end
      void'(tin_queue.pop_front());
    end

    // steering word taken
    if (sld_valid && sld_ready) begin
      if (stream_on) begin
        if (stream_offer == 1)
          new_taken_edge = cycle;
        else if (stream_offer == 2)
          late_taken = 1'b1;
      end
      else if (sld_queue.size() > 0) begin
        void'(sld_queue.pop_front());
        sld_last_take = cycle;
      end
    end
    if (stream_on && arm_edge > 0 && cycle == arm_edge + 1 && sld_ready)
      fail($sformatf("sld_ready high in the cycle after the arm edge %0d", arm_edge));

    if (cycle > RUN_LIMIT) begin
      fail("watchdog: the run did not finish");
      finish_run();
    end
  end

  // The write of the apply is taken at this cfg_clk edge, and its arm edge plans the tone and the strobe.
  always @(posedge cfg_clk) begin
    if (arm_watch && reg_req && !reg_ack && cfg_rst_n) begin
      arm_watch = 1'b0;
      arm_edge = cycle + ARM_EDGE;
      tin_gate_edge = arm_edge + tone_offset;
      strobe_manual_edge = arm_edge + tone_offset + strobe_offset;
    end
  end

  // CORE DRIVE
  always @(negedge clk) begin
    int next_edge;
    bit strobe;
    next_edge = cycle + 1;
    noise = next_noise(noise);

    // tone input
    if (rst_n && tin_queue.size() > 0 && next_edge >= tin_gate_edge) begin
      tin_valid = 1'b1;
      {tin_packet_start, tin_symbol_end, tin_symbol_start, tin_ru, tin_tone, tin_data} = tone_at(tin_queue[0]);
    end
    else begin
      tin_valid = 1'b0;
      {tin_packet_start, tin_symbol_end, tin_symbol_start, tin_ru, tin_tone} = noise[20:0];
      tin_data = {3{noise}};
    end

    // steering load port: an arm-edge stream offers the old word up to the arm edge, the new word at it and the
    // late word in the cycle after it
    if (stream_on && arm_edge > 0 && next_edge > arm_edge + 1) begin
      stream_on = 1'b0;
    end
    if (stream_on) begin
      stream_offer = arm_edge == 0 || next_edge < arm_edge ? 0 : next_edge == arm_edge ? 1 : 2;
      sld_valid = 1'b1;
      {sld_first, sld_last, sld_row, sld_group, sld_data} = steer_at(stream_word + stream_offer);
    end
    else if (rst_n && sld_queue.size() > 0) begin
      sld_valid = 1'b1;
      {sld_first, sld_last, sld_row, sld_group, sld_data} = steer_at(sld_queue[0]);
    end
    else begin
      sld_valid = 1'b0;
      {sld_first, sld_last, sld_row, sld_group} = noise[10:0];
      sld_data = {4{noise}};
    end

    // strobe
    strobe = 1'b0;
    if (strobe_manual_edge > 0 && next_edge == strobe_manual_edge)
      strobe = 1'b1;
    else if (strobe_auto && rst_n && out_queue.size() > 0 && next_edge - last_strobe_edge >= STROBE_GAP)
      strobe = 1'b1;
    tout_strobe = strobe;
    if (strobe) begin
      last_strobe_edge = next_edge;
      if (next_edge == strobe_manual_edge)
        strobe_edge = next_edge;
    end
  end

  // ARM-EDGE CHECK
  // The word taken at the arm edge P is written at P + 2, or at P + 3 when P + 2 is a tone's read. A tone of the
  // packet that reads before the write gets the old word, and one that reads after it the new word.
  function automatic void check_arm_point(int p);
    int write_edge;
    int read_edge;
    int start_read;
    int after_write;
    bit group_five;
    logic [116:0] expected;

    write_edge = new_taken_edge + WRITE_DELAY;
    foreach (arm_load_edge[k])
      if (arm_load_edge[k] - READ_TO_OUTPUT == new_taken_edge + WRITE_DELAY)
        write_edge = new_taken_edge + WRITE_DELAY + 1;
    start_read = arm_load_edge[0] - READ_TO_OUTPUT;

    after_write = 0;
    foreach (arm_seen[k]) begin
      read_edge = arm_load_edge[k] - READ_TO_OUTPUT;
      group_five = arm_seen[k][106:100] == 7'd5;
      expected = read_edge > write_edge ? expect_at(packet_table[p][2] + k) : expect_at(packet_table[p][4] + k);
      if (group_five && k > 0 && read_edge > write_edge)
        after_write++;
      if (arm_seen[k] !== expected)
        fail($sformatf("arm-edge packet %0d output tone %0d, read at edge %0d, word written at %0d: mismatch\n  expected %s (%s word)\n  seen     %s",
                       p, k, read_edge, write_edge, tone_text(expected), read_edge > write_edge ? "new" : "old",
                       tone_text(arm_seen[k])));
      tones_checked++;
    end

    if (new_taken_edge != arm_edge)
      fail($sformatf("the new word was taken at edge %0d, not at the arm edge %0d", new_taken_edge, arm_edge));
    if (late_taken)
      fail("the word offered after the arm edge was taken");
    if (start_taken_edge != arm_edge + tone_offset)
      fail($sformatf("packet start taken at edge %0d, planned at %0d", start_taken_edge, arm_edge + tone_offset));
    if (strobe_offset > 0 && arm_load_edge[0] != strobe_edge + STROBE_TO_OUTPUT)
      fail($sformatf("packet start loaded into the output register at edge %0d, %0d after its strobe",
                     arm_load_edge[0], arm_load_edge[0] - strobe_edge));

    arm_points++;
    if (start_read < write_edge && after_write > 0)
      arm_hits++;
    $display("arm-edge point %0d: tone taken at A+%0d, strobe at A+%0d, packet start read at A+%0d, new word taken at A+%0d and written at A+%0d, %0d later tones of group 5 read after the write",
             arm_points, start_taken_edge - arm_edge, strobe_edge - arm_edge, start_read - arm_edge,
             new_taken_edge - arm_edge, write_edge - arm_edge, after_write);
  endfunction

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

  task automatic wait_until_done(input int p, input int count);
    int start;
    start = cycle;
    while (!packet_done[p] && out_count[p] < count) begin
      @(negedge clk);
      if (cycle - start > WAIT_LIMIT) begin
        fail($sformatf("timed out waiting for %0d output tones of packet %0d, %0d seen", count, p, out_count[p]));
        finish_run();
      end
    end
  endtask

  // ARM-EDGE POINT
  // The load set's row 2 word of group 5 is offered at every edge up to the arm edge, so the word taken there is
  // known, and the packet start and strobe follow the arm edge by the point's offsets.
  task automatic arm_point(input int p, input int tone_after_arm, input int strobe_after_tone, input int word);
    logic [31:0] rdata;
    @(negedge clk);
    arm_packet = p;
    tone_offset = tone_after_arm;
    strobe_offset = strobe_after_tone;
    arm_edge = 0;
    new_taken_edge = 0;
    start_taken_edge = 0;
    late_taken = 1'b0;
    strobe_edge = 0;
    arm_seen.delete();
    arm_load_edge.delete();
    strobe_auto = 1'b0;
    stream_word = word;
    stream_on = 1'b1;
    tin_gate_edge = RUN_LIMIT;
    for (int i = 0; i < packet_table[p][1]; i++)
      tin_queue.push_back(packet_table[p][0] + i);
    out_queue.push_back(p);
    arm_watch = 1'b1;
    reg_access(1'b1, CONTROL, APPLY, rdata);
    if (arm_edge == 0)
      fail("the apply's write was not seen");

    // Should the strobe at the edge that takes the tone not release it, the usual strobes take over.
    while (cycle < strobe_manual_edge + 4)
      @(negedge clk);
    strobe_manual_edge = 0;
    strobe_auto = 1'b1;
  endtask

  // SCRIPT
  initial begin
    int op;
    int a;
    int b;
    int c;
    int d;
    int first;
    int start;
    logic [31:0] rdata;

    for (int i = 0; i < PACKET_COUNT; i++) begin
      out_count[i] = 0;
      packet_done[i] = 1'b0;
    end

    if (!$value$plusargs("case=%s", case_selected)) begin
      fail("no +case= given");
      finish_run();
    end
    first = -1;
    for (int i = 0; i < CASE_COUNT; i++)
      if (case_name[i] == case_selected)
        first = case_first[i];
    if (first < 0) begin
      fail($sformatf("no case named %s", case_selected));
      finish_run();
    end

    // power-up: both resets with both clocks running, cfg_rst_n sampled low at more than four cfg_clk edges
    #(8.0 * cfg_period_ns);
    @(posedge cfg_clk);
    #(cfg_period_ns / 4.0);
    cfg_rst_n = 1'b1;
    @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b1;
    checks_on = 1'b1;
    repeat (8) @(negedge clk);

    command_index = first;
    while (!finished) begin
      op = command_table[command_index][0];
      a = command_table[command_index][1];
      b = command_table[command_index][2];
      c = command_table[command_index][3];
      d = command_table[command_index][4];
      case (op)
        OP_REG_WRITE:
          reg_access(1'b1, a[7:0], b, rdata);
        OP_APPLY_WAIT: begin
          start = 0;
          do begin
            reg_access(1'b0, STATUS, 0, rdata);
            start++;
            if (start > 64) begin
              fail("APPLY_BUSY or APPLY_QUEUED never cleared");
              finish_run();
            end
          end while (rdata[1:0] != 2'b00);
        end
        OP_LOAD: begin
          @(negedge clk);
          for (int i = 0; i < b; i++)
            sld_queue.push_back(a + i);
        end
        OP_WAIT_LOAD: begin
          start = cycle;
          while (sld_queue.size() > 0 || cycle < sld_last_take + 8) begin
            @(negedge clk);
            if (cycle - start > WAIT_LIMIT) begin
              fail($sformatf("timed out with %0d steering words not taken", sld_queue.size()));
              finish_run();
            end
          end
        end
        OP_PACKET: begin
          @(negedge clk);
          for (int i = 0; i < packet_table[a][1]; i++)
            tin_queue.push_back(packet_table[a][0] + i);
          out_queue.push_back(a);
        end
        OP_WAIT_PACKET:
          wait_until_done(a, packet_table[a][3]);
        OP_WAIT_OUT:
          wait_until_done(a, b);
        OP_CORE_RESET: begin
          // The tones not yet taken are withdrawn, and a packet in flight loses the tones that had not left by
          // edge 3 of the reset.
          @(posedge clk);
          #(period_ns / 4.0);
          rst_n = 1'b0;
          tin_queue.delete();
          tin_valid = 1'b0;
          repeat (a) @(posedge clk);
          #(period_ns / 4.0);
          rst_n = 1'b1;
          while (out_queue.size() > 0) begin
            $display("core reset cut packet %0d after %0d of %0d output tones", out_queue[0], out_count[out_queue[0]],
                     packet_table[out_queue[0]][3]);
            if (out_count[out_queue[0]] >= packet_table[out_queue[0]][3])
              fail("the core reset came after the packet had left");
            packet_done[out_queue[0]] = 1'b1;
            void'(out_queue.pop_front());
          end
          repeat (8) @(negedge clk);
        end
        OP_ARM_POINT:
          arm_point(a, b, c, d);
        OP_EXPECT_STATUS: begin
          repeat (4) @(negedge cfg_clk);
          reg_access(1'b0, STATUS, 0, rdata);
          if ((rdata & b) != (a & b))
            fail($sformatf("STATUS read %08h, expected %08h under mask %08h", rdata, a, b));
        end
        OP_END: begin
          start = cycle;
          while (out_queue.size() > 0 || tin_queue.size() > 0 || sld_queue.size() > 0) begin
            @(negedge clk);
            if (cycle - start > WAIT_LIMIT) begin
              fail("timed out waiting for the last packets");
              finish_run();
            end
          end
          repeat (32) @(negedge clk);
          if (arm_points > 0) begin
            $display("arm-edge sweep: %0d of %0d points wrote the word after the packet start's read and before a later read of group 5",
                     arm_hits, arm_points);
            if (arm_hits == 0)
              fail("no sweep point wrote the word between the packet start's read and a later read of its group");
          end
          finish_run();
        end
        default: begin
          fail($sformatf("unknown command %0d", op));
          finish_run();
        end
      endcase
      command_index++;
    end
  end

endmodule
