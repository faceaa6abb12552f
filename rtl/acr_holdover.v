// Holdover: frequency history and fallback words
//
// The pipeline writes {time, F} into HO on every eighth accepted packet of a
// flow. When the flow table offers a flow that went silent, we read its most
// recent 1, 2, 4 or 8 entries in cycles without a pipeline write, average
// their words and ask the slot arbiter for a slot. A flow with no history
// gets NOMINAL from the loop filter, so no entry is read for it. A packet or
// a disable that ends the flow's holdover drops the word at any step.
`default_nettype none

module acr_holdover #(
    parameter FLOWS = 64
) (
    input  wire                     clk,
    input  wire                     rst_n,

    // history write data from the loop filter, edge 7
    input  wire                     history_write,
    input  wire [$clog2(FLOWS)+2:0] history_address,
    input  wire [63:0]              history_data,

    // flow table offer
    input  wire                     fb_pending,
    input  wire [$clog2(FLOWS)-1:0] fb_pending_flow,
    input  wire [3:0]               fb_pending_count,
    input  wire [2:0]               fb_pending_index,
    output wire                     fb_take,

    // a packet or disable decided at the last edge, which ends any holdover of its flow
    input  wire                     holdover_end,
    input  wire [$clog2(FLOWS)-1:0] holdover_end_flow,

    // slot arbiter
    output wire                     fb_req,
    output reg  [$clog2(FLOWS)-1:0] fb_flow,
    output wire [31:0]              fb_word,
    output reg                      fb_nominal,
    input  wire                     fb_grant
);

    localparam FLOW_BITS = $clog2(FLOWS);
    localparam [FLOW_BITS:0] FLOW_LIMIT = FLOWS[FLOW_BITS:0];

    localparam IDLE    = 2'd0;
    localparam SETTLE  = 2'd1;
    localparam READ    = 2'd2;
    localparam REQUEST = 2'd3;

    reg [1:0] state;
    reg [2:0] settle_count;
    reg [3:0] entries;
    reg [1:0] shift;
    reg [2:0] read_index;
    reg [3:0] issued;
    reg [3:0] received;

    // HO port registers beside the macro
    reg        memory_enable;
    reg        memory_write;
    reg [8:0]  memory_address;
    reg [63:0] memory_data;
    reg        read_sent;
    reg        read_back;
    reg        read_ready;
    reg [31:0] read_word;

    // The time stamp half of an entry is stored with the word and never read back
    /* verilator lint_off UNUSEDSIGNAL */
    wire [63:0] memory_read;
    /* verilator lint_on UNUSEDSIGNAL */

    acr_sram_1p_512x64 u_history (
        .clk        (clk),
        .enable     (memory_enable),
        .write      (memory_write),
        .address    (memory_address),
        .write_data (memory_data),
        .read_data  (memory_read)
    );

    // Take, history reads and slot request
    //
    // The offer is a cycle old, so the holdover of the flow we take may have ended at the last edge. We
    // still take it, so that the round robin moves on, and drop it at the next edge. Reads wait for
    // cycles without a pipeline write.
    reg  take_void;
    wire read_issue;
    wire end_current;
    wire end_offered;
    wire dropped;

    assign end_current = holdover_end & (holdover_end_flow == fb_flow);
    assign end_offered = holdover_end & (holdover_end_flow == fb_pending_flow);
    assign dropped     = end_current | take_void;
    assign read_issue  = (state == READ) & (issued != entries) & ~history_write;
    assign fb_take     = (state == IDLE) & fb_pending;
    assign fb_req      = (state == REQUEST) & ~dropped;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            memory_enable  <= 1'b0;
            memory_write   <= 1'b0;
            memory_address <= 9'd0;
            read_sent      <= 1'b0;
            read_back      <= 1'b0;
            read_ready     <= 1'b0;
        end else begin
            memory_enable  <= history_write | read_issue;
            memory_write   <= history_write;
            memory_address <= history_write ? history_address : {fb_flow, read_index};
            read_sent      <= read_issue;
            read_back      <= read_sent;
            read_ready     <= read_back;
        end
    end

    // Read data goes straight into its flop, which is used only after a read
    always @(posedge clk) begin
        memory_data <= history_data;
        read_word   <= memory_read[31:0];
    end

    // Average of the most recent entries
    reg [34:0] sum;
    reg [31:0] average;

    always @* begin
        case (shift)
            2'd0:    average = sum[31:0];
            2'd1:    average = sum[32:1];
            2'd2:    average = sum[33:2];
            default: average = sum[34:3];
        endcase
    end

    assign fb_word = average;

    // Sequencer. SETTLE waits out the history writes still in the pipeline,
    // which land at most 8 edges after the flow's last accepted packet.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state        <= IDLE;
            settle_count <= 3'd0;
            entries      <= 4'd0;
            shift        <= 2'd0;
            read_index   <= 3'd0;
            issued       <= 4'd0;
            received     <= 4'd0;
            fb_flow      <= {FLOW_BITS{1'b0}};
            fb_nominal   <= 1'b0;
            take_void    <= 1'b0;
            sum          <= 35'd0;
        end else if (state != IDLE && dropped) begin
            state <= IDLE;
        end else begin
            case (state)
                IDLE: begin
                    if (fb_take) begin
                        fb_flow      <= fb_pending_flow;
                        read_index   <= fb_pending_index - 3'd1;
                        settle_count <= 3'd7;
                        issued       <= 4'd0;
                        received     <= 4'd0;
                        sum          <= 35'd0;
                        fb_nominal   <= fb_pending_count == 4'd0;
                        take_void    <= end_offered;
                        if (fb_pending_count[3]) begin
                            entries <= 4'd8;
                            shift   <= 2'd3;
                        end else if (fb_pending_count[2]) begin
                            entries <= 4'd4;
                            shift   <= 2'd2;
                        end else if (fb_pending_count[1]) begin
                            entries <= 4'd2;
                            shift   <= 2'd1;
                        end else begin
                            entries <= {3'd0, fb_pending_count[0]};
                            shift   <= 2'd0;
                        end
                        if (fb_pending_count == 4'd0) begin
                            state <= REQUEST;
                        end else begin
                            state <= SETTLE;
                        end
                    end
                end

                SETTLE: begin
                    settle_count <= settle_count - 3'd1;
                    if (settle_count == 3'd0) begin
                        state <= READ;
                    end
                end

                READ: begin
                    if (read_issue) begin
                        issued     <= issued + 4'd1;
                        read_index <= read_index - 3'd1;
                    end
                    if (read_ready) begin
                        sum      <= sum + {{3{read_word[31]}}, read_word};
                        received <= received + 4'd1;
                    end
                    if (read_ready && (received + 4'd1 == entries)) begin
                        state <= REQUEST;
                    end
                end

                default: begin
                    if (fb_grant) begin
                        state <= IDLE;
                    end
                end
            endcase
        end
    end

    // History address range
    //
    // The checks skip cycles in reset, so they read rst_n as a plain signal.
    /* verilator lint_off SYNCASYNCNET */
    always @(posedge clk) begin
        if (rst_n) begin
            assert (!memory_enable || {1'b0, memory_address[8:3]} < FLOW_LIMIT);
        end
    end
    /* verilator lint_on SYNCASYNCNET */

endmodule

`default_nettype wire
