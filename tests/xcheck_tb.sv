// Four-state check that no control output of the block is unknown once the resets have acted

`timescale 1ns/1ps

// The top under test is damodar_acr unless the build names another
`ifndef XCHECK_TOP
`define XCHECK_TOP damodar_acr
`endif

module xcheck_tb;

  localparam real CORE_PERIOD_NS = 9.009;
  localparam real CSR_PERIOD_NS = 40.0;
  localparam int  RESET_CSR_CYCLES = 8;
  localparam int  FLOWS_USED = 12;
  localparam int  ENABLED_FLOWS = 8;
  localparam int  TRAFFIC_CYCLES = 2500;

  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_GAIN = 16'h0010;
  localparam logic [15:0] REG_NOMINAL = 16'h0018;
  localparam logic [15:0] REG_FILL = 16'h001C;
  localparam logic [15:0] REG_TICK = 16'h0020;
  localparam logic [15:0] REG_ACCEPT_COUNT = 16'h0040;

  // Clocks
  // clk_csr starts 3.1 ns late, so its edges drift across the core edges.
  logic clk_core = 1'b0;
  logic clk_csr = 1'b0;
  always #(CORE_PERIOD_NS / 2.0) clk_core = ~clk_core;
  initial begin
    #3.1;
    forever #(CSR_PERIOD_NS / 2.0) clk_csr = ~clk_csr;
  end

  // Ports
  logic        rst_core_n = 1'b1;
  logic        rst_csr_n = 1'b1;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = 8'h5A;
  wire  [7:0]  scan_out;
  logic        cls_valid = 1'b0;
  wire         cls_ready;
  logic [5:0]  cls_flow = '0;
  logic [15:0] cls_seq = '0;
  logic [31:0] cls_time = '0;
  logic [63:0] cls_data = '0;
  logic        map_req_valid = 1'b0;
  wire         map_req_ready;
  logic [5:0]  map_req_flow = '0;
  wire         map_rsp_valid;
  wire  [5:0]  map_rsp_flow;
  wire  [63:0] map_rsp_data;
  wire         map_freq_valid;
  wire  [5:0]  map_freq_flow;
  wire  [31:0] map_freq_word;
  logic        csr_req = 1'b0;
  wire         csr_ack;
  logic        csr_we = 1'b0;
  logic [15:0] csr_addr = '0;
  logic [31:0] csr_wdata = '0;
  wire  [31:0] csr_rdata;

  `XCHECK_TOP dut (.*);

  // Random numbers
  longint unsigned random_state = 64'h2545_F491_4F6C_DD1D;

  function automatic logic [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[47:16];
  endfunction

  // Checks
  // Outputs are sampled at the falling edge of their clock, half a period from every capture. The check
  // starts just after both resets have been asserted.
  bit      checking = 0;
  int      errors = 0;
  int      samples = 0;
  int      word_count = 0;
  int      response_count = 0;
  int      unknown_count [string];
  realtime first_unknown [string];
  realtime last_unknown [string];

  function automatic void fail(string reason);
    errors++;
    if (errors <= 10)
      $display("ERROR at %0.3f ns: %s", $realtime, reason);
  endfunction

  function automatic void check_known(string name, logic value);
    if (!$isunknown(value))
      return;
    if (!unknown_count.exists(name)) begin
      unknown_count[name] = 0;
      first_unknown[name] = $realtime;
    end
    unknown_count[name]++;
    last_unknown[name] = $realtime;
    fail($sformatf("%s unknown", name));
  endfunction

  always @(negedge clk_core) begin
    if (checking) begin
      samples++;
      check_known("cls_ready", cls_ready);
      check_known("map_req_ready", map_req_ready);
      check_known("map_rsp_valid", map_rsp_valid);
      check_known("map_freq_valid", map_freq_valid);
      for (int chain = 0; chain < 8; chain++)
        check_known($sformatf("scan_out[%0d]", chain), scan_out[chain]);
      if (map_rsp_valid === 1'b1) begin
        response_count++;
        if ($isunknown({map_rsp_flow, map_rsp_data}))
          fail($sformatf("response unknown: flow %b data %h", map_rsp_flow, map_rsp_data));
      end
      if (map_freq_valid === 1'b1) begin
        word_count++;
        if ($isunknown({map_freq_flow, map_freq_word}))
          fail($sformatf("frequency word unknown: flow %b word %h", map_freq_flow, map_freq_word));
      end
    end
  end

  always @(negedge clk_csr) begin
    if (checking) begin
      check_known("csr_ack", csr_ack);
      if (csr_ack === 1'b1 && $isunknown(csr_rdata))
        fail($sformatf("csr_rdata unknown while csr_ack is high: %h", csr_rdata));
    end
  end

  function automatic void report();
    $display("xcheck: %0d core samples, %0d responses, %0d frequency words, %0d errors", samples, response_count,
             word_count, errors);
    if (unknown_count.num() > 0) begin
      $display("output           unknown samples  first ns      last ns");
      foreach (unknown_count[name])
        $display("%-16s %15d  %10.3f  %10.3f", name, unknown_count[name], first_unknown[name], last_unknown[name]);
    end
  endfunction

  // Register port host, four-phase
  task automatic csr_transfer(input bit write, input logic [15:0] address, input logic [31:0] data,
                              output logic [31:0] value);
    @(negedge clk_csr);
    csr_we = write;
    csr_addr = address;
    csr_wdata = data;
    csr_req = 1'b1;
    do @(negedge clk_csr); while (csr_ack !== 1'b1);
    value = csr_rdata;
    csr_req = 1'b0;
    csr_we = random_word() > 32'h8000_0000;
    csr_addr = 16'(random_word());
    csr_wdata = random_word();
    do @(negedge clk_csr); while (csr_ack !== 1'b0);
  endtask

  task automatic csr_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    csr_transfer(1'b1, address, data, unused);
  endtask

  task automatic configure();
    csr_write(REG_GAIN, {16'sd3, 16'sd200});
    csr_write(REG_NOMINAL, 32'h1234_5678);
    csr_write(REG_TICK, 32'd15);
    csr_write(REG_FILL, 32'h0004_0804);
    for (int flow = 0; flow < ENABLED_FLOWS; flow++)
      csr_write(16'h1000 + 16'(16 * flow), 32'h1);
  endtask

  task automatic csr_read(input logic [15:0] address, output logic [31:0] value);
    csr_transfer(1'b0, address, '0, value);
  endtask

  // Traffic
  // Packets go to flows 0 to FLOWS_USED - 1, of which the first ENABLED_FLOWS are enabled, so that both the
  // accept and the disabled paths run. Flows 6 and 7 stop sending halfway and go into holdover, whose
  // fallback reads history rows that were never written.
  bit          traffic = 0;
  int          traffic_cycle = 0;
  logic [15:0] next_seq [FLOWS_USED];
  bit          offered = 0;
  bit          packet_taken = 0;
  bit          request_taken = 0;

  // Ready changes only at a rising edge, so its value at a falling edge tells whether the next rising edge
  // completes the transfer.
  always @(negedge clk_core) begin
    if (packet_taken)
      offered = 0;
    if (traffic) begin
      traffic_cycle++;
      if (!offered && (random_word() & 32'h3) != 0) begin
        int flow;
        flow = int'(random_word() % FLOWS_USED);
        if (traffic_cycle > TRAFFIC_CYCLES / 2 && (flow == 6 || flow == 7))
          flow = 0;
        cls_flow = 6'(flow);
        cls_seq = next_seq[flow];
        cls_time = {next_seq[flow], 16'h0} + (random_word() & 32'h0000_3FFF);
        cls_data = {random_word(), random_word()};
        next_seq[flow] = next_seq[flow] + 1;
        offered = 1;
      end
    end
    cls_valid = offered;
    if (!offered) begin
      cls_flow = 6'(random_word());
      cls_seq = 16'(random_word());
      cls_time = random_word();
      cls_data = {random_word(), random_word()};
    end
    packet_taken = cls_valid === 1'b1 && cls_ready === 1'b1;
  end

  always @(negedge clk_core) begin
    if (request_taken || map_req_valid !== 1'b1) begin
      map_req_valid = traffic && (random_word() & 32'h7) == 0;
      map_req_flow = 6'(random_word() % FLOWS_USED);
    end
    request_taken = map_req_valid === 1'b1 && map_req_ready === 1'b1;
  end

  // Sequence
  logic [31:0] value;

  initial begin
    for (int flow = 0; flow < FLOWS_USED; flow++)
      next_seq[flow] = 16'(random_word());

    // Resets start high and fall before the first clock edge. A reset that is low from time 0 has no falling
    // edge and leaves the gated flops unknown, and a clock edge before any reset trips the RTL's assertions.
    #1.0;
    rst_core_n = 1'b0;
    rst_csr_n = 1'b0;
    #0.1;
    checking = 1;
    repeat (RESET_CSR_CYCLES) @(posedge clk_csr);
    #2.3;
    rst_core_n = 1'b1;
    #11.0;
    rst_csr_n = 1'b1;
    repeat (4) @(posedge clk_csr);

    // Configuration: a silence tick every 16 core cycles, target fill 4, resync after 8 misses, holdover
    // after 4 silent ticks
    configure();
    traffic = 1;

    // Register reads beside the traffic
    for (int round = 0; round < 6; round++) begin
      csr_read(REG_ID, value);
      csr_read(REG_ACCEPT_COUNT, value);
      for (int flow = 0; flow < ENABLED_FLOWS; flow++)
        csr_read(16'h1004 + 16'(16 * flow), value);
      csr_read(16'h2000 + 16'(16 * round), value);
    end
    wait (traffic_cycle >= TRAFFIC_CYCLES * 3 / 4);

    // A core reset alone in mid-traffic, then the register port alone, then the flows start again on SRAM
    // contents from before the reset
    @(posedge clk_core);
    #3.3;
    rst_core_n = 1'b0;
    repeat (6) @(posedge clk_core);
    #1.1;
    rst_core_n = 1'b1;
    repeat (100) @(posedge clk_core);
    rst_csr_n = 1'b0;
    repeat (RESET_CSR_CYCLES) @(posedge clk_csr);
    #5.0;
    rst_csr_n = 1'b1;
    repeat (4) @(posedge clk_csr);
    csr_read(REG_ID, value);
    if (value !== 32'h4143_5231)
      fail($sformatf("ID reads %h after the resets", value));
    configure();
    repeat (600) @(posedge clk_core);
    traffic = 0;
    repeat (50) @(posedge clk_core);

    report();
    if (word_count == 0 || response_count == 0)
      fail("no traffic came out, so the run shows nothing");
    if (errors != 0)
      $fatal(1, "XCHECK FAIL");
    $display("XCHECK PASS");
    $finish;
  end

  initial begin
    #2_000_000;
    $fatal(1, "XCHECK FAIL: watchdog");
  end

endmodule
