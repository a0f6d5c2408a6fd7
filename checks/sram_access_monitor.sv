// Per-cycle trace of the ports and the SRAM macro accesses of the top-level bench's design.
module sram_access_monitor;

  integer trace;
  integer cycle = 0;
  integer macro_clocks [0:5];
  integer gate_mismatches [0:5];
  string  trace_name;

  // MACRO SIGNALS
  wire [3:0] steer_enable = {smap_tb.dut.u_steer.gen_row[3].u_ram.u_ram.ce_in,
                             smap_tb.dut.u_steer.gen_row[2].u_ram.u_ram.ce_in,
                             smap_tb.dut.u_steer.gen_row[1].u_ram.u_ram.ce_in,
                             smap_tb.dut.u_steer.gen_row[0].u_ram.u_ram.ce_in};
  wire [3:0] steer_write = {smap_tb.dut.u_steer.gen_row[3].u_ram.u_ram.we_in,
                            smap_tb.dut.u_steer.gen_row[2].u_ram.u_ram.we_in,
                            smap_tb.dut.u_steer.gen_row[1].u_ram.u_ram.we_in,
                            smap_tb.dut.u_steer.gen_row[0].u_ram.u_ram.we_in};
  wire [3:0] steer_gate = {smap_tb.dut.u_steer.gen_row[3].u_ram.u_gate.enable,
                           smap_tb.dut.u_steer.gen_row[2].u_ram.u_gate.enable,
                           smap_tb.dut.u_steer.gen_row[1].u_ram.u_gate.enable,
                           smap_tb.dut.u_steer.gen_row[0].u_ram.u_gate.enable};
  wire [1:0] stbc_enable = {smap_tb.dut.u_stbc.u_stream1_ram.u_ram.ce_in,
                            smap_tb.dut.u_stbc.u_stream0_ram.u_ram.ce_in};
  wire [1:0] stbc_write = {smap_tb.dut.u_stbc.u_stream1_ram.u_ram.we_in,
                           smap_tb.dut.u_stbc.u_stream0_ram.u_ram.we_in};
  wire [1:0] stbc_gate = {smap_tb.dut.u_stbc.u_stream1_ram.u_gate.enable,
                          smap_tb.dut.u_stbc.u_stream0_ram.u_gate.enable};
  wire       matrix_gate = smap_tb.dut.u_pipe.u_matrix.u_matrix_gate.enable;

  // PORT TRANSFERS
  wire tin_take = smap_tb.tin_valid & smap_tb.tin_ready;
  wire sld_take = smap_tb.sld_valid & smap_tb.sld_ready;

  initial begin
    for (int m = 0; m < 6; m++) begin
      macro_clocks[m] = 0;
      gate_mismatches[m] = 0;
    end
    if (!$value$plusargs("sram_trace=%s", trace_name))
      trace_name = "sram_access.trace";
    trace = $fopen(trace_name, "w");
    if (trace == 0)
      $display("SRAM MONITOR cannot open %s", trace_name);
  end

  // MACRO CLOCK PINS
  always @(posedge smap_tb.dut.u_steer.gen_row[0].u_ram.u_ram.clk) macro_clocks[0]++;
  always @(posedge smap_tb.dut.u_steer.gen_row[1].u_ram.u_ram.clk) macro_clocks[1]++;
  always @(posedge smap_tb.dut.u_steer.gen_row[2].u_ram.u_ram.clk) macro_clocks[2]++;
  always @(posedge smap_tb.dut.u_steer.gen_row[3].u_ram.u_ram.clk) macro_clocks[3]++;
  always @(posedge smap_tb.dut.u_stbc.u_stream0_ram.u_ram.clk) macro_clocks[4]++;
  always @(posedge smap_tb.dut.u_stbc.u_stream1_ram.u_ram.clk) macro_clocks[5]++;

  // CYCLE TRACE
  // The bench drives its inputs at the falling edge, so they are sampled a quarter period after it, where every value
  // is the one that the next rising edge takes. The bench asserts rst_n at any phase, so it is sampled at that edge.
  logic [31:0] sample [0:20];
  logic        active = 1'b0;

  always @(negedge smap_tb.clk) begin
    #(smap_tb.period_ns / 4.0);
    for (int r = 0; r < 4; r++)
      if (steer_gate[r] !== steer_enable[r])
        gate_mismatches[r]++;
    for (int s = 0; s < 2; s++)
      if (stbc_gate[s] !== stbc_enable[s])
        gate_mismatches[4 + s]++;
    sample[0] = 32'(tin_take);
    sample[1] = 32'(smap_tb.tin_packet_start);
    sample[2] = 32'(smap_tb.tin_symbol_start);
    sample[3] = 32'(smap_tb.tin_symbol_end);
    sample[4] = 32'(smap_tb.tin_tone);
    sample[5] = 32'(smap_tb.tout_valid);
    sample[6] = 32'(smap_tb.tout_packet_start);
    sample[7] = 32'(smap_tb.tout_tone);
    sample[8] = 32'(sld_take);
    sample[9] = 32'(smap_tb.sld_row);
    sample[10] = 32'(smap_tb.sld_first);
    sample[11] = 32'(smap_tb.sld_last);
    sample[12] = 32'(steer_enable);
    sample[13] = 32'(steer_write);
    sample[14] = 32'(steer_gate);
    sample[15] = 32'(stbc_enable);
    sample[16] = 32'(stbc_write);
    sample[17] = 32'(stbc_gate);
    sample[18] = 32'(matrix_gate);
    sample[19] = 32'(smap_tb.tout_strobe);
    active = tin_take || smap_tb.tout_valid || sld_take || steer_enable != 0 || steer_gate != 0 || stbc_enable != 0
             || stbc_gate != 0 || matrix_gate;
  end

  always @(posedge smap_tb.clk) begin
    if (trace != 0 && cycle > 0 && (active || !smap_tb.rst_n)) begin
      $fwrite(trace, "C %0d %0d", cycle, smap_tb.rst_n);
      for (int i = 0; i < 20; i++)
        $fwrite(trace, " %0d", sample[i]);
      $fwrite(trace, "\n");
    end
    cycle = cycle + 1;
  end

  // REGISTER PORT
  // The bench changes the request at either edge of cfg_clk, so it is sampled 1 ns after the falling edge and logged
  // at the rising edge that takes it, with the core cycle in which that edge falls.
  integer cfg_edge = 0;
  logic [43:0] register_sample = '0;

  always @(negedge smap_tb.cfg_clk) begin
    #1.0;
    register_sample = {smap_tb.cfg_rst_n, smap_tb.reg_req, smap_tb.reg_ack, smap_tb.reg_write, smap_tb.reg_addr,
                       smap_tb.reg_wdata};
  end

  always @(posedge smap_tb.cfg_clk) begin
    cfg_edge = cfg_edge + 1;
    if (trace != 0)
      $fwrite(trace, "R %0d %0d %0d %0d %0d %0d %0d %0d\n", cfg_edge, cycle, register_sample[43],
              register_sample[42], register_sample[41], register_sample[40], register_sample[39:32],
              register_sample[31:0]);
  end

  final begin
    if (trace != 0) begin
      $fwrite(trace, "K %0d %0d %0d %0d %0d %0d\n", macro_clocks[0], macro_clocks[1], macro_clocks[2],
              macro_clocks[3], macro_clocks[4], macro_clocks[5]);
      $fwrite(trace, "G %0d %0d %0d %0d %0d %0d\n", gate_mismatches[0], gate_mismatches[1], gate_mismatches[2],
              gate_mismatches[3], gate_mismatches[4], gate_mismatches[5]);
      $fwrite(trace, "E %0d\n", cycle);
      $fclose(trace);
    end
  end

endmodule

// The locked bench and the monitor side by side.
module sram_access_top;

  smap_tb smap_tb ();
  sram_access_monitor monitor ();

endmodule
