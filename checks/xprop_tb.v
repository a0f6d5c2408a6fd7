// Four-state check that no port of smap is unknown once both resets have acted.
`timescale 1ns/1ps

module smap_xprop_tb;

  parameter LANES = 4;

  reg          clk = 1'b0;
  reg          rst_n = 1'b0;
  reg          cfg_clk = 1'b0;
  reg          cfg_rst_n = 1'b0;
  reg          tin_valid = 1'b0;
  reg  [95:0]  tin_data = 96'd0;
  reg  [6:0]   tin_ru = 7'd0;
  reg  [10:0]  tin_tone = 11'd0;
  reg          tin_symbol_start = 1'b0;
  reg          tin_symbol_end = 1'b0;
  reg          tin_packet_start = 1'b0;
  reg          tout_strobe = 1'b0;
  reg          sld_valid = 1'b0;
  reg  [1:0]   sld_row = 2'd0;
  reg  [6:0]   sld_group = 7'd0;
  reg  [127:0] sld_data = 128'd0;
  reg          sld_first = 1'b0;
  reg          sld_last = 1'b0;
  reg          reg_req = 1'b0;
  reg          reg_write = 1'b0;
  reg  [7:0]   reg_addr = 8'd0;
  reg  [31:0]  reg_wdata = 32'd0;
  reg          scan_en = 1'b0;
  reg          scan_mode = 1'b0;
  reg  [15:0]  scan_in = 16'd0;

  wire         tin_ready;
  wire         tout_valid;
  wire [95:0]  tout_data;
  wire [6:0]   tout_ru;
  wire [10:0]  tout_tone;
  wire         tout_symbol_start;
  wire         tout_symbol_end;
  wire         tout_packet_start;
  wire         sld_ready;
  wire         reg_ack;
  wire [31:0]  reg_rdata;
  wire [15:0]  scan_out;

  smap #(.LANES(LANES)) dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .cfg_clk           (cfg_clk),
    .cfg_rst_n         (cfg_rst_n),
    .tin_valid         (tin_valid),
    .tin_ready         (tin_ready),
    .tin_data          (tin_data),
    .tin_ru            (tin_ru),
    .tin_tone          (tin_tone),
    .tin_symbol_start  (tin_symbol_start),
    .tin_symbol_end    (tin_symbol_end),
    .tin_packet_start  (tin_packet_start),
    .tout_valid        (tout_valid),
    .tout_data         (tout_data),
    .tout_ru           (tout_ru),
    .tout_tone         (tout_tone),
    .tout_symbol_start (tout_symbol_start),
    .tout_symbol_end   (tout_symbol_end),
    .tout_packet_start (tout_packet_start),
    .tout_strobe       (tout_strobe),
    .sld_valid         (sld_valid),
    .sld_ready         (sld_ready),
    .sld_row           (sld_row),
    .sld_group         (sld_group),
    .sld_data          (sld_data),
    .sld_first         (sld_first),
    .sld_last          (sld_last),
    .reg_req           (reg_req),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // CLOCKS
  // The two clocks are made incommensurate so that their edges drift against each other.
  always #0.5 clk = ~clk;
  always #2.513 cfg_clk = ~cfg_clk;

  // OUTPUT GROUPS
  localparam GROUPS = 12;

  function [8*20-1:0] group_name;
    input integer group;
    begin
      case (group)
        0:       group_name = "tin_ready";
        1:       group_name = "sld_ready";
        2:       group_name = "tout_valid";
        3:       group_name = "reg_ack";
        4:       group_name = "tout_symbol_start";
        5:       group_name = "tout_symbol_end";
        6:       group_name = "tout_packet_start";
        7:       group_name = "scan_out";
        8:       group_name = "tout_data";
        9:       group_name = "tout_ru";
        10:      group_name = "tout_tone";
        default: group_name = "reg_rdata";
      endcase
    end
  endfunction

  function unknown;
    input integer group;
    begin
      case (group)
        0:       unknown = ^tin_ready === 1'bx;
        1:       unknown = ^sld_ready === 1'bx;
        2:       unknown = ^tout_valid === 1'bx;
        3:       unknown = ^reg_ack === 1'bx;
        4:       unknown = ^tout_symbol_start === 1'bx;
        5:       unknown = ^tout_symbol_end === 1'bx;
        6:       unknown = ^tout_packet_start === 1'bx;
        7:       unknown = ^scan_out === 1'bx;
        8:       unknown = ^tout_data === 1'bx;
        9:       unknown = ^tout_ru === 1'bx;
        10:      unknown = ^tout_tone === 1'bx;
        default: unknown = ^reg_rdata === 1'bx;
      endcase
    end
  endfunction

  // MONITOR
  // Outputs are sampled at both falling edges of each clock, away from the edges that change them.
  reg     checking = 1'b0;
  integer misses [0:GROUPS-1];
  integer first_miss [0:GROUPS-1];
  integer samples = 0;
  integer group;

  initial begin
    for (group = 0; group < GROUPS; group = group + 1) begin
      misses[group] = 0;
      first_miss[group] = -1;
    end
  end

  task sample;
    integer g;
    begin
      if (checking) begin
        samples = samples + 1;
        for (g = 0; g < GROUPS; g = g + 1) begin
          if (unknown(g)) begin
            if (misses[g] == 0)
              first_miss[g] = $realtime;
            misses[g] = misses[g] + 1;
          end
        end
      end
    end
  endtask

  always @(negedge clk) sample;
  always @(negedge cfg_clk) sample;

  // REGISTER ACCESS
  reg [31:0] read_value;
  integer    access_failures = 0;

  task access;
    input        write;
    input [7:0]  address;
    input [31:0] data;
    integer      wait_cycles;
    begin
      @(negedge cfg_clk);
      reg_req = 1'b1;
      reg_write = write;
      reg_addr = address;
      reg_wdata = data;
      wait_cycles = 0;
      @(negedge cfg_clk);
      while (reg_ack !== 1'b1 && wait_cycles < 20) begin
        @(negedge cfg_clk);
        wait_cycles = wait_cycles + 1;
      end
      read_value = reg_rdata;
      if (reg_ack !== 1'b1) begin
        access_failures = access_failures + 1;
        $display("xprop: no acknowledge for %s of address 0x%02h", write ? "write" : "read", address);
      end else if (!write) begin
        $display("xprop: read 0x%02h = 0x%08h", address, read_value);
      end
      reg_req = 1'b0;
      reg_write = 1'b0;
      reg_addr = 8'd0;
      reg_wdata = 32'd0;
    end
  endtask

  // SEQUENCE
  // At power-up both resets are held, and cfg_rst_n sees ten cfg_clk edges before either is released. The
  // fault run never asserts rst_n, so that the core flops keep their unknown start values.
  reg [8*32-1:0] fault;
  integer        cycle;

  initial begin
    if (!$value$plusargs("fault=%s", fault))
      fault = "none";
    if (fault == "no_core_reset")
      rst_n = 1'b1;

    repeat (4) @(posedge cfg_clk);
    checking = 1'b1;
    repeat (6) @(posedge cfg_clk);
    @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    repeat (3) @(posedge cfg_clk);
    @(negedge clk);
    rst_n = 1'b1;

    repeat (100) @(posedge clk);
    access(1'b0, 8'h01, 32'd0);
    access(1'b0, 8'h02, 32'd0);
    access(1'b0, 8'h10, 32'd0);
    access(1'b1, 8'h00, 32'd1);
    for (cycle = 0; cycle < 400; cycle = cycle + 1)
      @(posedge clk);
    access(1'b0, 8'h01, 32'd0);
    repeat (20) @(posedge clk);

    // VERDICT
    checking = 1'b0;
    for (group = 0; group < GROUPS; group = group + 1) begin
      if (misses[group] > 0)
        $display("xprop: %0s unknown in %0d of %0d samples, first at %0d ns", group_name(group), misses[group],
                 samples, first_miss[group]);
    end
    $display("xprop: tin_ready=%b sld_ready=%b tout_valid=%b reg_ack=%b at the end", tin_ready, sld_ready,
             tout_valid, reg_ack);
    group = 0;
    for (cycle = 0; cycle < GROUPS; cycle = cycle + 1)
      group = group + (misses[cycle] > 0);
    if (group == 0 && access_failures == 0)
      $display("XPROP PASS: %0d samples of %0d output groups over %0d ns, no X or Z", samples, GROUPS, $realtime);
    else
      $display("XPROP FAIL: %0d output groups unknown, %0d accesses without acknowledge", group, access_failures);
    $finish;
  end

  initial begin
    #20000;
    $display("XPROP FAIL: watchdog at 20000 ns");
    $finish;
  end

endmodule
