// Mapper playout
//
// Mapper requests are registered at the east edge and go to the flow table one per cycle, which names the
// slot to play and whether it holds a packet. The decision is registered into the jitter buffer's read
// stage, and the answer comes back five edges after the handshake unless a bank conflict holds it. While
// the read stage is full the requests wait, and the two-entry skid takes those that the registered
// map_req_ready could not refuse.
`default_nettype none

module acr_playout #(
    parameter FLOWS = 64
) (
    input  wire                                        clk,
    input  wire                                        rst_n,

    input  wire                                        map_req_valid,
    output reg                                         map_req_ready,
    input  wire [$clog2(FLOWS)-1:0]                    map_req_flow,
    output reg                                         map_rsp_valid,
    output reg  [$clog2(FLOWS)-1:0]                    map_rsp_flow,
    output reg  [63:0]                                 map_rsp_data,

    output wire                                        play_valid,
    output wire [$clog2(FLOWS)-1:0]                    play_flow,
    input  wire                                        play_hit,
    input  wire [$clog2(4096 / FLOWS + 1)-2:0]         play_slot,

    output wire                                        rd_valid,
    output wire                                        rd_hit,
    output wire [$clog2(FLOWS)-1:0]                    rd_flow,
    output wire [$clog2(4096 / FLOWS + 1)-2:0]         rd_slot,
    input  wire                                        rd_full,

    input  wire                                        rsp_valid,
    input  wire                                        rsp_hit,
    input  wire [$clog2(FLOWS)-1:0]                    rsp_flow,
    input  wire [63:0]                                 rsp_data
);

    localparam FLOW_BITS = $clog2(FLOWS);

    // East edge request register
    reg                 port_valid;
    reg [FLOW_BITS-1:0] port_flow;
    reg                 port_ready;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            port_valid <= 1'b0;
            port_flow  <= {FLOW_BITS{1'b0}};
            port_ready <= 1'b0;
        end else begin
            port_valid <= map_req_valid;
            port_flow  <= map_req_flow;
            port_ready <= map_req_ready;
        end
    end

    wire taken;

    assign taken = port_valid && port_ready;

    // Request skid
    reg  [1:0]           skid_count;
    reg  [FLOW_BITS-1:0] skid_first;
    reg  [FLOW_BITS-1:0] skid_second;
    wire                 head_valid;
    wire [FLOW_BITS-1:0] head_flow;
    wire                 advance;

    assign head_valid = (skid_count != 2'd0) || taken;
    assign head_flow  = (skid_count != 2'd0) ? skid_first : port_flow;
    assign advance    = head_valid && !rd_full;

    // Play decision
    assign play_valid = advance;
    assign play_flow  = head_flow;
    assign rd_valid   = advance;
    assign rd_hit     = play_hit;
    assign rd_flow    = head_flow;
    assign rd_slot    = play_slot;

    // Skid and ready
    // The handshake at the coming edge is not known before the request register, so the ready flop
    // counts one whenever map_req_ready is high.
    reg [1:0] skid_count_next;

    always @(*) begin
        skid_count_next = skid_count;
        if (taken && !advance) begin
            skid_count_next = skid_count + 2'd1;
        end
        if (!taken && advance && (skid_count != 2'd0)) begin
            skid_count_next = skid_count - 2'd1;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            skid_count    <= 2'd0;
            skid_first    <= {FLOW_BITS{1'b0}};
            skid_second   <= {FLOW_BITS{1'b0}};
            map_req_ready <= 1'b0;
        end else begin
            skid_count    <= skid_count_next;
            map_req_ready <= ({1'b0, skid_count_next} + {2'd0, map_req_ready}) <= 3'd1;
            if (advance && (skid_count == 2'd2)) begin
                skid_first <= skid_second;
            end else if ((advance && (skid_count == 2'd1)) || (!advance && taken && (skid_count == 2'd0))) begin
                skid_first <= port_flow;
            end
            if (taken && (skid_count_next == 2'd2)) begin
                skid_second <= port_flow;
            end
        end
    end

    // Response register
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            map_rsp_valid <= 1'b0;
            map_rsp_flow  <= {FLOW_BITS{1'b0}};
            map_rsp_data  <= 64'd0;
        end else begin
            map_rsp_valid <= rsp_valid;
            if (rsp_valid) begin
                map_rsp_flow <= rsp_flow;
                map_rsp_data <= rsp_hit ? rsp_data : {64{1'b1}};
            end
        end
    end

    // Checks
    skid_bound : assert property (@(posedge clk) !(taken && !advance && (skid_count == 2'd2)));

endmodule

`default_nettype wire
