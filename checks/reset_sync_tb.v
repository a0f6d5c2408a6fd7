// Reset synchronizer driven alone, with the reset moving at many phases of the clock.
`timescale 1ns/1ps

module smap_reset_sync_tb;

  reg clk = 1'b0;
  reg reset_in_n = 1'b0;
  reg scan_mode = 1'b0;
  wire logic_reset_n;
  wire ready_reset_n;

  smap_reset_sync dut (
    .clk(clk),
    .reset_in_n(reset_in_n),
    .scan_mode(scan_mode),
    .logic_reset_n(logic_reset_n),
    .ready_reset_n(ready_reset_n)
  );

  always #0.5 clk = ~clk;

  // EDGE BOOKKEEPING
  integer edge_count = 0;
  realtime edge_time = -1.0;
  reg sampled = 1'b0;
  integer low_edge = 0;                     // first edge that samples the reset low
  integer high_edge = 0;                    // first edge that samples it high again
  integer ready_fall = 0;
  integer ready_rise = 0;
  integer logic_fall = 0;
  integer logic_rise = 0;
  integer changes = 0;

  integer errors = 0;
  integer pulses = 0;
  reg checking = 1'b0;

  task report(input string message);
    begin
      errors = errors + 1;
      if (errors <= 12)
        $display("reset_sync: %0s", message);
    end
  endtask

  always @(posedge clk) begin
    edge_count = edge_count + 1;
    edge_time = $realtime;
    if (reset_in_n !== sampled) begin
      if (reset_in_n)
        high_edge = edge_count;
      else
        low_edge = edge_count;
    end
    sampled = reset_in_n;
  end

  // Both outputs come from flops, so outside scan they may change only at a rising edge.
  always @(ready_reset_n) begin
    if (checking) begin
      changes = changes + 1;
      if ($realtime != edge_time)
        report($sformatf("ready_reset_n went to %b at %0.3f ns, %0.3f ns after a rising edge", ready_reset_n,
                         $realtime, $realtime - edge_time));
      if (ready_reset_n === 1'b0)
        ready_fall = edge_count;
      else
        ready_rise = edge_count;
    end
  end

  always @(logic_reset_n) begin
    if (checking) begin
      changes = changes + 1;
      if ($realtime != edge_time)
        report($sformatf("logic_reset_n went to %b at %0.3f ns, %0.3f ns after a rising edge", logic_reset_n,
                         $realtime, $realtime - edge_time));
      if (logic_reset_n === 1'b0)
        logic_fall = edge_count;
      else
        logic_rise = edge_count;
    end
  end

  // PULSES
  // The reset falls fall_ps after an edge, is sampled low at hold edges and rises rise_ps after the last of them.
  // Edges count from the first that samples the reset low: stage1 takes it at edge 1, stage2 at edge 2 (the
  // ready reset) and the logic stage at edge 3. Both outputs rise at the third edge that samples it high.
  task pulse(input integer fall_ps, input integer hold, input integer rise_ps);
    begin
      pulses = pulses + 1;
      ready_fall = 0;
      ready_rise = 0;
      logic_fall = 0;
      logic_rise = 0;
      @(posedge clk);
      #(fall_ps / 1000.0);
      reset_in_n = 1'b0;
      repeat (hold) @(posedge clk);
      #(rise_ps / 1000.0);
      reset_in_n = 1'b1;
      repeat (6) @(posedge clk);
      #0.25;

      if (ready_fall != low_edge + 1)
        report($sformatf("fall %0d ps, hold %0d: ready reset asserted at edge %0d, expected %0d", fall_ps, hold,
                         ready_fall - low_edge + 1, 2));
      if (logic_fall != low_edge + 2)
        report($sformatf("fall %0d ps, hold %0d: logic reset asserted at edge %0d, expected %0d", fall_ps, hold,
                         logic_fall - low_edge + 1, 3));
      if (logic_fall - ready_fall < 1)
        report($sformatf("fall %0d ps, hold %0d: ready reset asserted at edge %0d, not before the logic reset at %0d",
                         fall_ps, hold, ready_fall - low_edge + 1, logic_fall - low_edge + 1));
      if (logic_rise != high_edge + 2)
        report($sformatf("rise %0d ps, hold %0d: logic reset released at edge %0d after release, expected %0d",
                         rise_ps, hold, logic_rise - high_edge + 1, 3));
      if (ready_rise < logic_rise)
        report($sformatf("rise %0d ps, hold %0d: ready reset released at edge %0d after release, before the logic at %0d",
                         rise_ps, hold, ready_rise - high_edge + 1, logic_rise - high_edge + 1));
      if (ready_reset_n !== 1'b1 || logic_reset_n !== 1'b1)
        report($sformatf("fall %0d ps, hold %0d: outputs %b %b after release", fall_ps, hold, ready_reset_n,
                         logic_reset_n));
    end
  endtask

  integer fall_phases [0:13];
  integer rise_phases [0:13];
  integer i;
  integer hold;
  integer changes_before;

  initial begin
    fall_phases[0] = 1;     fall_phases[1] = 3;     fall_phases[2] = 20;    fall_phases[3] = 137;
    fall_phases[4] = 250;   fall_phases[5] = 499;   fall_phases[6] = 500;   fall_phases[7] = 501;
    fall_phases[8] = 730;   fall_phases[9] = 900;   fall_phases[10] = 980;  fall_phases[11] = 995;
    fall_phases[12] = 997;  fall_phases[13] = 999;
    for (i = 0; i < 14; i = i + 1)
      rise_phases[i] = fall_phases[13 - i];

    // power-up with the reset low from time zero
    repeat (6) @(posedge clk);
    #0.3;
    reset_in_n = 1'b1;
    repeat (6) @(posedge clk);
    #0.25;
    if (ready_reset_n !== 1'b1 || logic_reset_n !== 1'b1)
      report($sformatf("outputs %b %b after the power-up reset", ready_reset_n, logic_reset_n));
    checking = 1'b1;

    // every phase of the fall, held from one to six edges
    for (hold = 1; hold <= 6; hold = hold + 1)
      for (i = 0; i < 14; i = i + 1)
        pulse(fall_phases[i], hold, rise_phases[(i + 3 * hold) % 14]);

    // a pulse between two edges is never sampled and changes nothing
    changes_before = changes;
    @(posedge clk);
    #0.2;
    reset_in_n = 1'b0;
    #0.6;
    reset_in_n = 1'b1;
    repeat (6) @(posedge clk);
    if (changes != changes_before)
      report("a reset pulse between two edges reached the outputs");

    // scan mode passes the raw reset to both outputs at once
    checking = 1'b0;
    scan_mode = 1'b1;
    @(posedge clk);
    #0.3;
    reset_in_n = 1'b0;
    #0.01;
    if (ready_reset_n !== 1'b0 || logic_reset_n !== 1'b0)
      report("scan_mode does not bypass the synchronizer on assertion");
    #0.3;
    reset_in_n = 1'b1;
    #0.01;
    if (ready_reset_n !== 1'b1 || logic_reset_n !== 1'b1)
      report("scan_mode does not bypass the synchronizer on release");

    if (errors == 0 && pulses == 84)
      $display("RESET_SYNC PASS %0d pulses", pulses);
    else
      $display("RESET_SYNC FAIL %0d errors over %0d pulses", errors, pulses);
    $finish;
  end

endmodule
