// Shift of a marked pattern through every scan chain of a stitched smap netlist.
`timescale 1ns/1ps

module smap_scan_flush_tb;

  localparam CHAINS = 16;
  localparam WINDOW = 64;           // cycles compared after each chain has filled
  localparam LONGEST = 4096;

  // Chain lengths and clock domains (0 clk, 1 cfg_clk) come from the chain description of the run.
  integer length [0:CHAINS-1];
  integer domain [0:CHAINS-1];
  `include "chains.vh"

  reg          clk = 1'b0;
  reg          cfg_clk = 1'b0;
  reg  [15:0]  scan_in = 16'd0;
  wire [15:0]  scan_out;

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

  smap dut (
    .clk               (clk),
    .rst_n             (1'b1),
    .cfg_clk           (cfg_clk),
    .cfg_rst_n         (1'b1),
    .tin_valid         (1'b0),
    .tin_ready         (tin_ready),
    .tin_data          (96'd0),
    .tin_ru            (7'd0),
    .tin_tone          (11'd0),
    .tin_symbol_start  (1'b0),
    .tin_symbol_end    (1'b0),
    .tin_packet_start  (1'b0),
    .tout_valid        (tout_valid),
    .tout_data         (tout_data),
    .tout_ru           (tout_ru),
    .tout_tone         (tout_tone),
    .tout_symbol_start (tout_symbol_start),
    .tout_symbol_end   (tout_symbol_end),
    .tout_packet_start (tout_packet_start),
    .tout_strobe       (1'b0),
    .sld_valid         (1'b0),
    .sld_ready         (sld_ready),
    .sld_row           (2'd0),
    .sld_group         (7'd0),
    .sld_data          (128'd0),
    .sld_first         (1'b0),
    .sld_last          (1'b0),
    .reg_req           (1'b0),
    .reg_write         (1'b0),
    .reg_addr          (8'd0),
    .reg_wdata         (32'd0),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .scan_en           (1'b1),
    .scan_mode         (1'b1),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // SHIFT CLOCKS
  // Both clocks shift at 100 MHz, cfg_clk 3 ns behind clk, since the domains are asynchronous.
  initial begin
    #5;
    forever #5 clk = ~clk;
  end

  initial begin
    #8;
    forever #5 cfg_clk = ~cfg_clk;
  end

  // PATTERN
  // Five ones mark the start, the chain number follows, and 0011 repeats after it. Neither the pattern nor its
  // inverse holds five equal bits elsewhere, so the marker fixes the length and the number catches swapped chains.
  function pattern;
    input integer chain;
    input integer cycle;
    begin
      if (cycle < 0)
        pattern = 1'b0;
      else if (cycle < 5)
        pattern = 1'b1;
      else if (cycle == 5)
        pattern = 1'b0;
      else if (cycle < 10)
        pattern = (chain >> (cycle - 6)) & 1;
      else
        pattern = ((cycle - 10) % 4) >= 2;
    end
  endfunction

  function expected;
    input integer chain;
    input integer cycle;
    begin
      // Every SDFH stage drives QN, so a chain of odd length inverts.
      expected = pattern(chain, cycle - length[chain]) ^ (length[chain] % 2);
    end
  endfunction

  // SHIFT AND COMPARE
  // At each falling edge after n rising edges of its clock, a chain shows the bit shifted in n - length cycles
  // earlier, and takes its next input bit.
  reg [1:0] seen [0:CHAINS-1][0:LONGEST+WINDOW-1];
  integer   edges [0:1];
  integer   errors [0:CHAINS-1];
  integer   first_error [0:CHAINS-1];
  integer   chain;

  initial begin
    edges[0] = 0;
    edges[1] = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      errors[chain] = 0;
      first_error[chain] = -1;
      scan_in[chain] = pattern(chain, 0);
    end
  end

  task shift;
    input integer clock;
    integer i;
    integer n;
    begin
      edges[clock] = edges[clock] + 1;
      n = edges[clock];
      for (i = 0; i < CHAINS; i = i + 1) begin
        if (domain[i] == clock && n < LONGEST + WINDOW) begin
          seen[i][n] = (scan_out[i] === 1'b1) ? 2'd1 : (scan_out[i] === 1'b0) ? 2'd0 : 2'd2;
          if (n >= length[i] && n < length[i] + WINDOW && scan_out[i] !== expected(i, n)) begin
            if (errors[i] == 0)
              first_error[i] = n;
            errors[i] = errors[i] + 1;
          end
          scan_in[i] = pattern(i, n);
        end
      end
    end
  endtask

  always @(negedge clk) shift(0);
  always @(negedge cfg_clk) shift(1);

  // DIAGNOSIS
  // For a chain that failed, the shortest delay and polarity that explain at least half the window are reported.
  task diagnose;
    input integer i;
    integer delay;
    integer polarity;
    integer n;
    integer found;
    integer fits;
    integer unknowns;
    begin
      found = -1;
      unknowns = 0;
      for (n = length[i]; n < length[i] + WINDOW; n = n + 1)
        unknowns = unknowns + (seen[i][n] == 2'd2);
      for (delay = 1; delay <= length[i] + WINDOW / 2 && found < 0; delay = delay + 1) begin
        for (polarity = 0; polarity < 2 && found < 0; polarity = polarity + 1) begin
          fits = 1;
          for (n = delay; n < length[i] + WINDOW; n = n + 1)
            if (seen[i][n] != (pattern(i, n - delay) ^ polarity))
              fits = 0;
          if (fits)
            found = 2 * delay + polarity;
        end
      end
      if (found >= 0 && found % 2)
        $display("scan_flush: chain %0d shifts through %0d inverting stages, %0d expected", i, found / 2, length[i]);
      else if (found >= 0)
        $display("scan_flush: chain %0d shifts through %0d stages without inversion, %0d expected", i, found / 2,
                 length[i]);
      else
        $display("scan_flush: chain %0d fits no length, and %0d of its %0d compared bits are X or Z", i, unknowns,
                 WINDOW);
    end
  endtask

  integer failed;
  integer longest;

  initial begin
    longest = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1)
      if (length[chain] > longest)
        longest = length[chain];
    if (longest + WINDOW >= LONGEST) begin
      $display("SCAN FLUSH FAIL: a chain of %0d flops is longer than the bench holds", longest);
      $finish;
    end
    wait (edges[0] > longest + WINDOW && edges[1] > longest + WINDOW);

    failed = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (errors[chain] > 0) begin
        failed = failed + 1;
        $display("scan_flush: chain %0d (%0s, %0d flops) missed %0d of %0d bits, first %0d cycles after filling",
                 chain, domain[chain] ? "cfg_clk" : "clk", length[chain], errors[chain], WINDOW,
                 first_error[chain] - length[chain]);
        diagnose(chain);
      end else begin
        $display("scan_flush: chain %0d (%0s, %0d flops) shifts the pattern out intact", chain,
                 domain[chain] ? "cfg_clk" : "clk", length[chain]);
      end
    end
    if (failed == 0)
      $display("SCAN FLUSH PASS: %0d chains, longest %0d flops", CHAINS, longest);
    else
      $display("SCAN FLUSH FAIL: %0d of %0d chains do not shift the pattern through", failed, CHAINS);
    $finish;
  end

endmodule
