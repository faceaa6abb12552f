// Arrival tracker: transit delay, exact floor and outlier test
//
// Each accepted packet's transit delay t is merged with the forwarded t[n-1]
// and quad[n-1] of its row and with the ring entries pair[n-2] (AT1) and
// quad[n-5] (AT0). The merge forms pair[n] and quad[n], which go back to the
// rings through the loop filter's write register, and the floor, which is the
// minimum of the previous eight transit delays. We compute all compares of a
// minimum in parallel and select afterwards, because the four-packet minimum
// feeds the next event's merge in the following cycle.
`default_nettype none

module acr_tracker #(
    parameter FLOWS = 64
) (
    input  wire                     clk,
    input  wire                     rst_n,

    // input register, edge 0
    input  wire                     issue_event,
    input  wire [$clog2(FLOWS)-1:0] issue_flow,
    input  wire                     issue_flow_ok,
    input  wire [15:0]              issue_seq,
    input  wire [31:0]              issue_time,
    input  wire [2:0]               arrival_index,

    // merge operands, edge 2
    input  wire                     merge_event,
    input  wire                     merge_older1,
    input  wire                     merge_older2,
    input  wire                     merge_older5,
    input  wire [31:0]              previous_transit,
    input  wire [31:0]              previous_quad,
    input  wire [31:0]              older_pair,
    input  wire [31:0]              older_quad,
    output reg  [31:0]              transit,
    output reg  [31:0]              ring_pair_data,
    output reg  [31:0]              ring_quad_data,

    // merge results, edge 3
    output reg  [31:0]              merge_transit,
    output reg  [31:0]              merge_pair,
    output reg  [31:0]              merge_quad,
    output reg                      merge_outlier,

    // ring write-back from the loop filter's write register, edge 8
    input  wire                     ring_write,
    input  wire [$clog2(FLOWS)-1:0] ring_write_flow,
    input  wire [2:0]               ring_write_index,
    input  wire [31:0]              ring_write_pair,
    input  wire [31:0]              ring_write_quad,

    input  wire [31:0]              cfg_outlier,
    output wire                     cnt_outlier
);

    localparam FLOW_BITS = $clog2(FLOWS);
    localparam [FLOW_BITS:0] FLOW_LIMIT = FLOWS[FLOW_BITS:0];

    // Ring reads
    wire        ring_read_enable;
    wire [8:0]  ring_pair_address;
    wire [8:0]  ring_quad_address;
    wire [8:0]  ring_write_address;
    wire [31:0] ring_pair_read;
    wire [31:0] ring_quad_read;
    wire [2:0]  pair_index;
    wire [2:0]  quad_index;

    assign ring_read_enable   = issue_event & issue_flow_ok;
    assign pair_index         = arrival_index - 3'd2;
    assign quad_index         = arrival_index - 3'd5;
    assign ring_pair_address  = {issue_flow, pair_index};
    assign ring_quad_address  = {issue_flow, quad_index};
    assign ring_write_address = {ring_write_flow, ring_write_index};

    acr_sram_2p_512x32 u_ring_quad (
        .clk           (clk),
        .read_enable   (ring_read_enable),
        .read_address  (ring_quad_address),
        .read_data     (ring_quad_read),
        .write_enable  (ring_write),
        .write_address (ring_write_address),
        .write_data    (ring_write_quad)
    );

    acr_sram_2p_512x32 u_ring_pair (
        .clk           (clk),
        .read_enable   (ring_read_enable),
        .read_address  (ring_pair_address),
        .read_data     (ring_pair_read),
        .write_enable  (ring_write),
        .write_address (ring_write_address),
        .write_data    (ring_write_pair)
    );

    // Transit delay and ring data
    reg [31:0] issue_transit;

    always @(posedge clk) begin
        issue_transit  <= issue_time - {issue_seq, 16'h0000};
        transit        <= issue_transit;
        ring_pair_data <= ring_pair_read;
        ring_quad_data <= ring_quad_read;
    end

    // Signed-difference compares
    wire previous_below;
    wire older_below_previous;
    wire older_below_transit;
    wire previous_quad_below;

    assign previous_below       = merge_older1 & ($signed(previous_transit - transit) < 32'sd0);
    assign older_below_previous = merge_older2 & ($signed(older_pair - previous_transit) < 32'sd0);
    assign older_below_transit  = merge_older2 & ($signed(older_pair - transit) < 32'sd0);
    assign previous_quad_below  = $signed(previous_quad - older_quad) < 32'sd0;

    // Pair and four-packet minima
    wire [31:0] pair;
    wire [31:0] quad;

    assign pair = previous_below ? previous_transit : transit;
    assign quad = previous_below ? (older_below_previous ? older_pair : previous_transit)
                                 : (older_below_transit ? older_pair : transit);

    // Outlier test against both floor candidates
    wire [31:0] excess_previous;
    wire [31:0] excess_older;
    wire        above_previous;
    wire        above_older;
    wire        floor_is_older;
    wire        outlier;

    assign excess_previous = transit - previous_quad;
    assign excess_older    = transit - older_quad;
    assign above_previous  = ~excess_previous[31] & ({1'b0, excess_previous[30:0]} > cfg_outlier);
    assign above_older     = ~excess_older[31] & ({1'b0, excess_older[30:0]} > cfg_outlier);
    assign floor_is_older  = merge_older5 & ~previous_quad_below;
    assign outlier         = merge_event & merge_older1 & (floor_is_older ? above_older : above_previous);

    always @(posedge clk) begin
        merge_transit <= transit;
        merge_pair    <= pair;
        merge_quad    <= quad;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            merge_outlier <= 1'b0;
        end else begin
            merge_outlier <= outlier;
        end
    end

    assign cnt_outlier = merge_outlier;

    // Ring address range
    //
    // The checks skip cycles in reset, so they read rst_n as a plain signal.
    /* verilator lint_off SYNCASYNCNET */
    always @(posedge clk) begin
        if (rst_n) begin
            assert (!ring_read_enable || {1'b0, issue_flow} < FLOW_LIMIT);
            assert (!ring_write || {1'b0, ring_write_flow} < FLOW_LIMIT);
        end
    end
    /* verilator lint_on SYNCASYNCNET */

endmodule

`default_nettype wire
