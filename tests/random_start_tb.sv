// Random-start harness: the product's testbench with the design's state drawn at random

`timescale 1ns/1ps

`ifndef RANDOM_START_BENCH
`define RANDOM_START_BENCH acr_tb
`endif
`ifndef RANDOM_START_CORE
`define RANDOM_START_CORE bench.dut
`endif

module random_start_tb;

  `RANDOM_START_BENCH bench ();

  // A flop's clear acts on its level, but an RTL process waits for the falling edge, which an internal
  // reset net that starts low never gives. Each internal reset net therefore rises and falls once at
  // time zero, so the flops behind it start cleared, as the cells do.
  initial begin
    force `RANDOM_START_CORE.core_rst_n = 1'b1;
    force `RANDOM_START_CORE.csr_rst_n = 1'b1;
    #0.1;
    release `RANDOM_START_CORE.core_rst_n;
    release `RANDOM_START_CORE.csr_rst_n;
  end

endmodule
