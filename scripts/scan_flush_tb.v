`timescale 1ns/1ps
module scan_flush_tb;
  parameter CYCLES = 1000;

  reg core_clk = 1'b0;
  reg [15:0] host_in_data = 16'h0000;
  reg [15:0] pattern [0:CYCLES-1];
  reg [1023:0] pattern_file;
  integer cycle;

  wire host_in_ready;
  wire host_out_valid;
  wire [15:0] host_out_data;
  wire key_valid;
  wire [7:0] key_data;

  // Shift mode: resets off, detector and host clock pins held low
  saury_qkd dut (
    .det_clk        (1'b0),
    .det_valid      (1'b0),
    .det_click      (4'h0),
    .det_basis      (4'h0),
    .det_bit        (4'h0),
    .rst_det_n      (1'b1),
    .host_in_valid  (1'b1),
    .host_in_data   (host_in_data),
    .host_in_ready  (host_in_ready),
    .host_out_valid (host_out_valid),
    .host_out_data  (host_out_data),
    .host_out_ready (1'b0),
    .key_valid      (key_valid),
    .key_data       (key_data),
    .key_ready      (1'b0),
    .core_clk       (core_clk),
    .host_clk       (1'b0),
    .rst_core_n     (1'b1),
    .rst_host_n     (1'b1),
    .test_mode      (1'b1)
  );

  // 20 MHz scan clock
  always #25 core_clk = ~core_clk;

  // Word n is applied after the falling edge, and the outputs are read
  // 5 ns before the rising edge that takes it.
  initial begin
    if (!$value$plusargs("pattern=%s", pattern_file)) begin
      $display("SCAN_FLUSH no pattern file");
      $finish;
    end
    $readmemb(pattern_file, pattern);

    // Test entry takes the first two edges, so the first word goes to the third.
    repeat (2) @(posedge core_clk);
    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
      @(negedge core_clk);
      host_in_data = pattern[cycle];
      #20;
      $display("OUT %0d %b", cycle, host_out_data);
    end
    $display("SCAN_FLUSH done");
    $finish;
  end
endmodule
