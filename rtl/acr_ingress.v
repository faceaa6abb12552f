// Ingress: input register, slot arbiter and payload write path
//
// Every edge loads the input register with a classifier transfer, or else
// with a waiting register access or fallback word, so one operation enters
// the event pipeline per cycle. A non-arrival operation that has waited 16
// edges makes cls_ready fall for one cycle. The payload of an accepted packet
// is presented to the jitter buffer one edge after its decision.
`default_nettype none

module acr_ingress #(
    parameter FLOWS = 64
) (
    input  wire                            clk,
    input  wire                            rst_n,

    // classifier
    input  wire                            cls_valid,
    output reg                             cls_ready,
    input  wire [$clog2(FLOWS)-1:0]        cls_flow,
    input  wire [15:0]                     cls_seq,
    input  wire [31:0]                     cls_time,
    input  wire [63:0]                     cls_data,

    // register accesses from the core side of the register port
    input  wire                            reg_req,
    input  wire                            reg_we,
    // byte address, bits 1:0 are not decoded
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [15:0]                     reg_addr,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [31:0]                     reg_wdata,
    output wire                            reg_grant,
    output wire                            reg_rsp_valid,
    output wire [31:0]                     reg_rsp_data,
    input  wire                            flow_rsp_valid,
    input  wire [31:0]                     flow_rsp_data,
    input  wire                            row_rsp_valid,
    input  wire [31:0]                     row_rsp_data,

    // fallback words
    input  wire                            fb_req,
    input  wire [$clog2(FLOWS)-1:0]        fb_flow,
    input  wire [31:0]                     fb_word,
    input  wire                            fb_nominal,
    output wire                            fb_grant,

    // input register, edge 0
    output reg                             issue_event,
    output reg                             issue_flow_access,
    output reg                             issue_row_read,
    output reg                             issue_fallback,
    output reg                             issue_write,
    output reg  [$clog2(FLOWS)-1:0]        issue_flow,
    output reg                             issue_flow_ok,
    output reg  [15:0]                     issue_seq,
    output reg  [31:0]                     issue_time,
    output reg                             issue_nominal,
    output reg  [1:0]                      issue_word,

    // payload write, edge 1
    input  wire                            accept,
    output reg                             wr_valid,
    output reg  [$clog2(FLOWS)-1:0]        wr_flow,
    output reg  [$clog2(4096/FLOWS+1)-2:0] wr_slot,
    output reg  [63:0]                     wr_data,
    input  wire                            wr_stop
);

    localparam FLOW_BITS = $clog2(FLOWS);
    localparam SLOT_BITS = $clog2(4096 / FLOWS + 1) - 1;
    localparam [FLOW_BITS:0] FLOW_LIMIT = FLOWS[FLOW_BITS:0];

    // Slot arbiter, register accesses first
    wire       transfer;
    wire       waiting;
    wire       flow_region;
    wire       row_region;
    wire [7:0] reg_flow;
    reg  [3:0] wait_count;

    assign transfer    = cls_valid & cls_ready;
    assign reg_grant   = reg_req & ~transfer;
    assign fb_grant    = fb_req & ~reg_req & ~transfer;
    assign waiting     = (reg_req | fb_req) & transfer;
    assign flow_region = reg_addr[15:12] == 4'h1;
    assign row_region  = reg_addr[15:12] == 4'h2;
    assign reg_flow    = reg_addr[11:4];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wait_count <= 4'd0;
            cls_ready  <= 1'b0;
        end else begin
            if (waiting) begin
                wait_count <= wait_count + 4'd1;
            end else begin
                wait_count <= 4'd0;
            end
            cls_ready <= ~wr_stop & ~(waiting & (wait_count == 4'd15));
        end
    end

    // Input register
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issue_event       <= 1'b0;
            issue_flow_access <= 1'b0;
            issue_row_read    <= 1'b0;
            issue_fallback    <= 1'b0;
            issue_write       <= 1'b0;
            issue_flow        <= {FLOW_BITS{1'b0}};
            issue_flow_ok     <= 1'b0;
            issue_word        <= 2'd0;
        end else begin
            issue_event       <= transfer;
            issue_flow_access <= reg_grant & flow_region;
            issue_row_read    <= reg_grant & row_region;
            issue_fallback    <= fb_grant;
            issue_write       <= reg_we;
            issue_word        <= reg_addr[3:2];
            if (transfer) begin
                issue_flow    <= cls_flow;
                issue_flow_ok <= {1'b0, cls_flow} < FLOW_LIMIT;
            end else if (reg_req) begin
                issue_flow    <= reg_flow[FLOW_BITS-1:0];
                issue_flow_ok <= reg_flow < {{(7 - FLOW_BITS){1'b0}}, FLOW_LIMIT};
            end else begin
                issue_flow    <= fb_flow;
                issue_flow_ok <= {1'b0, fb_flow} < FLOW_LIMIT;
            end
        end
    end

    // Non-arrival operations carry a zero sequence number, so the tracker's
    // transit delay passes the fallback word or the write data unchanged.
    reg [63:0] issue_data;

    always @(posedge clk) begin
        issue_data <= cls_data;
        if (transfer) begin
            issue_seq     <= cls_seq;
            issue_time    <= cls_time;
            issue_nominal <= 1'b0;
        end else if (reg_req) begin
            issue_seq     <= 16'd0;
            issue_time    <= {32{~row_region}} & reg_wdata;
            issue_nominal <= 1'b0;
        end else begin
            issue_seq     <= 16'd0;
            issue_time    <= fb_word;
            issue_nominal <= fb_nominal;
        end
    end

    // Payload write
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wr_valid <= 1'b0;
        end else begin
            wr_valid <= accept;
        end
    end

    always @(posedge clk) begin
        wr_flow <= issue_flow;
        wr_slot <= issue_seq[SLOT_BITS-1:0];
        wr_data <= issue_data;
    end

    // Register responses, each source is zero while not valid. Only one access
    // is in flight, so one flop remembers whether it was a write, which reads 0.
    reg access_write;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            access_write <= 1'b0;
        end else if (reg_grant) begin
            access_write <= reg_we;
        end
    end

    assign reg_rsp_valid = flow_rsp_valid | row_rsp_valid;
    assign reg_rsp_data  = {32{~access_write}} & (flow_rsp_data | row_rsp_data);

    // One response and one grant at a time
    //
    // The checks skip cycles in reset, so they read rst_n as a plain signal.
    /* verilator lint_off SYNCASYNCNET */
    always @(posedge clk) begin
        if (rst_n) begin
            assert (!(flow_rsp_valid && row_rsp_valid));
            assert (!(reg_grant && fb_grant));
        end
    end
    /* verilator lint_on SYNCASYNCNET */

endmodule

`default_nettype wire
