// Random traffic at a chosen FLOWS, so the RTL's address assertions run at both ends of the range

`timescale 1ns/1ps

module flows_tb;

  parameter int FLOWS = 48;
  localparam int FLOW_BITS = $clog2(FLOWS);
  localparam int CYCLES = 20000;

  logic clk_core = 1'b0;
  logic clk_csr = 1'b0;
  always #4.5 clk_core = ~clk_core;
  initial begin
    #7.3;
    forever #20 clk_csr = ~clk_csr;
  end

  logic                 rst_core_n = 1'b1;
  logic                 rst_csr_n = 1'b1;
  logic                 cls_valid = 1'b0;
  wire                  cls_ready;
  logic [FLOW_BITS-1:0] cls_flow = '0;
  logic [15:0]          cls_seq = '0;
  logic [31:0]          cls_time = '0;
  logic [63:0]          cls_data = '0;
  logic                 map_req_valid = 1'b0;
  wire                  map_req_ready;
  logic [FLOW_BITS-1:0] map_req_flow = '0;
  wire                  map_rsp_valid;
  wire [FLOW_BITS-1:0]  map_rsp_flow;
  wire [63:0]           map_rsp_data;
  wire                  map_freq_valid;
  wire [FLOW_BITS-1:0]  map_freq_flow;
  wire [31:0]           map_freq_word;
  logic                 csr_req = 1'b0;
  wire                  csr_ack;
  logic                 csr_we = 1'b0;
  logic [15:0]          csr_addr = '0;
  logic [31:0]          csr_wdata = '0;
  wire [31:0]           csr_rdata;
  wire [7:0]            scan_out;

  damodar_acr #(.FLOWS(FLOWS)) dut (
    .clk_core(clk_core), .rst_core_n(rst_core_n), .clk_csr(clk_csr), .rst_csr_n(rst_csr_n),
    .test_mode(1'b0), .scan_en(1'b0), .scan_in(8'h00), .scan_out(scan_out),
    .cls_valid(cls_valid), .cls_ready(cls_ready), .cls_flow(cls_flow), .cls_seq(cls_seq),
    .cls_time(cls_time), .cls_data(cls_data),
    .map_req_valid(map_req_valid), .map_req_ready(map_req_ready), .map_req_flow(map_req_flow),
    .map_rsp_valid(map_rsp_valid), .map_rsp_flow(map_rsp_flow), .map_rsp_data(map_rsp_data),
    .map_freq_valid(map_freq_valid), .map_freq_flow(map_freq_flow), .map_freq_word(map_freq_word),
    .csr_req(csr_req), .csr_ack(csr_ack), .csr_we(csr_we), .csr_addr(csr_addr),
    .csr_wdata(csr_wdata), .csr_rdata(csr_rdata)
  );

  // Four-phase register write
  task automatic csr_write(input logic [15:0] address, input logic [31:0] data);
    @(negedge clk_csr);
    csr_addr = address;
    csr_wdata = data;
    csr_we = 1'b1;
    csr_req = 1'b1;
    wait (csr_ack === 1'b1);
    @(negedge clk_csr);
    csr_req = 1'b0;
    wait (csr_ack === 1'b0);
  endtask

  logic [15:0] next_seq [0:(1 << FLOW_BITS) - 1];
  int responses = 0;
  int words = 0;

  always @(posedge clk_core) begin
    if (map_rsp_valid === 1'b1)
      responses <= responses + 1;
    if (map_freq_valid === 1'b1)
      words <= words + 1;
  end

  initial begin
    int flow;
    #1;
    rst_core_n = 1'b0;
    rst_csr_n = 1'b0;
    #400;
    rst_core_n = 1'b1;
    rst_csr_n = 1'b1;
    #400;

    // every flow on, one flow ID past the end left off
    for (flow = 0; flow < FLOWS; flow++) begin
      csr_write(16'h1000 + 16'(flow * 16), 32'd1);
      next_seq[flow] = 16'(flow * 7);
    end

    // random arrivals and plays, flow IDs over the whole field
    repeat (CYCLES) begin
      @(negedge clk_core);
      if (!cls_valid || cls_ready) begin
        cls_valid = ($urandom_range(0, 3) != 0);
        cls_flow = FLOW_BITS'($urandom_range(0, (1 << FLOW_BITS) - 1));
        cls_seq = next_seq[cls_flow] + 16'($urandom_range(0, 3)) - 16'd1;
        next_seq[cls_flow] = next_seq[cls_flow] + 16'd1;
        cls_time = $urandom;
        cls_data = {$urandom, $urandom};
      end
      if (!map_req_valid || map_req_ready) begin
        map_req_valid = ($urandom_range(0, 3) != 0);
        map_req_flow = FLOW_BITS'($urandom_range(0, (1 << FLOW_BITS) - 1));
      end
    end
    cls_valid = 1'b0;
    map_req_valid = 1'b0;
    #2000;

    if (responses == 0 || words == 0) begin
      $display("FLOWS %0d: FAIL, %0d responses and %0d frequency words", FLOWS, responses, words);
      $fatal(1);
    end
    $display("FLOWS %0d: PASS, %0d responses and %0d frequency words, no assertion fired", FLOWS, responses, words);
    $finish;
  end

endmodule
