// Loop filter: shared PI pipeline over the per-flow rows
//
// A flow's row (accumulator, phase reference, last transit delay, last
// four-packet minimum) is read at edge 1 and written back at edge 9. Until
// an event's write lands, younger events of its flow take its fields from the
// pipeline registers or the two-entry write history, so the results are those
// of the events taken one at a time. The forwarding selects are worked out one
// cycle ahead of the merge and registered. The accumulator is the exception at
// distance 1, where it comes through the bypass at edge 4.
`default_nettype none

module acr_loopfilter #(
    parameter FLOWS = 64
) (
    input  wire                     clk,
    input  wire                     rst_n,

    // input register, edge 0
    input  wire                     issue_event,
    input  wire                     issue_row_read,
    input  wire [$clog2(FLOWS)-1:0] issue_flow,
    input  wire                     issue_flow_ok,
    input  wire [15:0]              issue_seq,
    input  wire [1:0]               issue_word,

    // flow table decision, edge 1
    input  wire                     decision_accept,
    input  wire                     decision_fallback,
    input  wire                     decision_nominal,
    input  wire                     decision_row_read,
    input  wire [$clog2(FLOWS)-1:0] decision_flow,
    input  wire [2:0]               decision_index,
    input  wire                     decision_older1,
    input  wire                     decision_older2,
    input  wire                     decision_older5,
    input  wire [7:0]               decision_fill_error,
    input  wire                     decision_history,
    input  wire [2:0]               decision_history_entry,

    // tracker merge, edges 2 and 3
    output wire                     merge_event,
    output wire                     merge_older1,
    output wire                     merge_older2,
    output wire                     merge_older5,
    output reg  [31:0]              previous_transit,
    output reg  [31:0]              previous_quad,
    output reg  [31:0]              older_pair,
    output reg  [31:0]              older_quad,
    input  wire [31:0]              transit,
    input  wire [31:0]              ring_pair_data,
    input  wire [31:0]              ring_quad_data,
    input  wire [31:0]              merge_transit,
    input  wire [31:0]              merge_pair,
    input  wire [31:0]              merge_quad,
    input  wire                     merge_outlier,

    // ring write register, edge 8
    output wire                     ring_write,
    output wire [$clog2(FLOWS)-1:0] ring_write_flow,
    output wire [2:0]               ring_write_index,
    output wire [31:0]              ring_write_pair,
    output wire [31:0]              ring_write_quad,

    // configuration
    input  wire [15:0]              cfg_kp,
    input  wire [15:0]              cfg_ki,
    input  wire [31:0]              cfg_nominal,

    // frequency word, edge 8
    output reg                      map_freq_valid,
    output reg  [$clog2(FLOWS)-1:0] map_freq_flow,
    output reg  [31:0]              map_freq_word,

    // history write data, edge 7
    output reg                      history_write,
    output reg  [$clog2(FLOWS)+2:0] history_address,
    output wire [63:0]              history_data,

    // row register read, edge 4
    output wire                     row_rsp_valid,
    output wire [31:0]              row_rsp_data
);

    localparam FLOW_BITS = $clog2(FLOWS);
    localparam [FLOW_BITS:0] FLOW_LIMIT = FLOWS[FLOW_BITS:0];

    integer k;
    integer d;

    // Pipeline control, edges 2 to 9
    reg                 stage_event [2:9];
    reg [FLOW_BITS-1:0] stage_flow  [2:9];
    reg [2:0]           stage_index [2:9];
    reg                 stage_fresh [2:8];

    // Row fields, edges 4 to 10 (8 is the write register, 9 and 10 the write history)
    reg [31:0] stage_acc     [4:10];
    reg [31:0] stage_ref     [4:10];
    reg [31:0] stage_transit [4:10];
    reg [31:0] stage_pair    [4:10];
    reg [31:0] stage_quad    [4:10];

    // Operation details, edges 1 to 6
    reg [15:0] stage_seq      [1:6];
    reg [1:0]  stage_word     [1:4];
    reg        stage_fallback [2:6];
    reg        stage_nominal  [2:6];
    reg        stage_row_read [2:4];
    reg        stage_history  [2:6];
    reg [2:0]  stage_entry    [2:6];
    reg        stage_older1;
    reg        stage_older2;
    reg        stage_older5;
    reg [7:0]  stage_fill_error [2:3];

    // Row macros
    wire        row_read_enable;
    wire [7:0]  row_read_address;
    wire [7:0]  row_write_address;
    wire [31:0] row_read_data  [0:3];
    wire [31:0] row_write_data [0:3];
    reg  [31:0] row_data       [0:3];

    assign row_read_enable   = (issue_event | issue_row_read) & issue_flow_ok;
    assign row_read_address  = {{(8 - FLOW_BITS){1'b0}}, issue_flow};
    assign row_write_address = {{(8 - FLOW_BITS){1'b0}}, stage_flow[8]};
    assign row_write_data[0] = stage_acc[8];
    assign row_write_data[1] = stage_ref[8];
    assign row_write_data[2] = stage_transit[8];
    assign row_write_data[3] = stage_quad[8];

    genvar word;
    generate
        for (word = 0; word < 4; word = word + 1) begin : row_gen
            acr_sram_2p_256x32 u_sram (
                .clk           (clk),
                .read_enable   (row_read_enable),
                .read_address  (row_read_address),
                .read_data     (row_read_data[word]),
                .write_enable  (stage_event[8]),
                .write_address (row_write_address),
                .write_data    (row_write_data[word])
            );

            always @(posedge clk) begin
                row_data[word] <= row_read_data[word];
            end
        end
    endgenerate

    // Ring write register
    assign ring_write       = stage_event[8];
    assign ring_write_flow  = stage_flow[8];
    assign ring_write_index = stage_index[8];
    assign ring_write_pair  = stage_pair[8];
    assign ring_write_quad  = stage_quad[8];

    // Producer matches, one cycle ahead of the merge
    //
    // At the merge a producer d events back sits at edge d + 2. One cycle
    // earlier it sits at edge d + 1, which is what we compare against here.
    // A start or resync packet restarts the ring index at 0, so an event in
    // flight from before it can carry the target index too. We drop ring
    // matches behind the youngest fresh packet of the flow. Row fields need
    // no such mask because they always come from the youngest match.
    reg [8:1] match;
    reg [8:1] match_pair;
    reg [8:1] match_quad;
    reg       behind_fresh;
    reg [8:1] pick_row;
    reg [8:2] pick_acc;
    reg [8:2] pick_pair;
    reg [8:5] pick_quad;
    reg       younger;
    reg       younger_acc;
    wire [2:0] pair_target;
    wire [2:0] quad_target;

    assign pair_target = decision_index - 3'd2;
    assign quad_target = decision_index - 3'd5;

    always @* begin
        behind_fresh = 1'b0;
        for (d = 1; d <= 8; d = d + 1) begin
            match[d]      = stage_event[d + 1] & (stage_flow[d + 1] == decision_flow);
            match_pair[d] = match[d] & ~behind_fresh & (stage_index[d + 1] == pair_target);
            match_quad[d] = match[d] & ~behind_fresh & (stage_index[d + 1] == quad_target);
            if (d < 8) begin
                behind_fresh = behind_fresh | (match[d] & stage_fresh[d + 1]);
            end
        end
        younger     = 1'b0;
        younger_acc = 1'b0;
        for (d = 1; d <= 8; d = d + 1) begin
            pick_row[d] = decision_older1 & match[d] & ~younger;
            younger     = younger | match[d];
        end
        for (d = 2; d <= 8; d = d + 1) begin
            pick_acc[d] = decision_older1 & match[d] & ~younger_acc;
            younger_acc = younger_acc | match[d];
        end
        for (d = 2; d <= 8; d = d + 1) begin
            pick_pair[d] = decision_older2 & match_pair[d];
        end
        for (d = 5; d <= 8; d = d + 1) begin
            pick_quad[d] = decision_older5 & match_quad[d];
        end
    end

    // Registered forwarding selects, one-hot per field
    reg [8:1] select_row;
    reg       select_row_macro;
    reg       select_row_self;
    reg [8:2] select_acc;
    reg       select_acc_macro;
    reg       select_acc_bypass;
    reg [8:2] select_pair;
    reg       select_pair_macro;
    reg [8:5] select_quad;
    reg       select_quad_macro;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            select_row        <= 8'd0;
            select_row_macro  <= 1'b0;
            select_row_self   <= 1'b0;
            select_acc        <= 7'd0;
            select_acc_macro  <= 1'b0;
            select_acc_bypass <= 1'b0;
            select_pair       <= 7'd0;
            select_pair_macro <= 1'b0;
            select_quad       <= 4'd0;
            select_quad_macro <= 1'b0;
        end else begin
            select_row        <= pick_row;
            select_row_macro  <= decision_older1 & ~(|match);
            select_row_self   <= ~decision_older1;
            select_acc        <= pick_acc;
            select_acc_macro  <= decision_older1 & ~(|match[8:2]);
            select_acc_bypass <= decision_older1 & match[1];
            select_pair       <= pick_pair[8:2];
            select_pair_macro <= decision_older2 & ~(|match_pair[8:2]);
            select_quad       <= pick_quad;
            select_quad_macro <= decision_older5 & ~(|match_quad[8:5]);
        end
    end

    // Merge: forwarded row and ring fields
    reg [31:0] stage3_ref;
    reg [31:0] reference;
    reg [31:0] acc_forward;

    always @* begin
        previous_transit = ({32{select_row_macro}} & row_data[2]) | ({32{select_row[1]}} & merge_transit);
        previous_quad    = ({32{select_row_macro}} & row_data[3]) | ({32{select_row[1]}} & merge_quad);
        reference        = ({32{select_row_macro}} & row_data[1]) | ({32{select_row[1]}} & stage3_ref)
                         | ({32{select_row_self}} & transit);
        acc_forward      = {32{select_acc_macro}} & row_data[0];
        older_pair       = {32{select_pair_macro}} & ring_pair_data;
        older_quad       = {32{select_quad_macro}} & ring_quad_data;
        for (d = 2; d <= 8; d = d + 1) begin
            previous_transit = previous_transit | ({32{select_row[d]}} & stage_transit[d + 2]);
            previous_quad    = previous_quad | ({32{select_row[d]}} & stage_quad[d + 2]);
            reference        = reference | ({32{select_row[d]}} & stage_ref[d + 2]);
            acc_forward      = acc_forward | ({32{select_acc[d]}} & stage_acc[d + 2]);
            older_pair       = older_pair | ({32{select_pair[d]}} & stage_pair[d + 2]);
        end
        for (d = 5; d <= 8; d = d + 1) begin
            older_quad = older_quad | ({32{select_quad[d]}} & stage_quad[d + 2]);
        end
    end

    assign merge_event  = stage_event[2];
    assign merge_older1 = stage_older1;
    assign merge_older2 = stage_older2;
    assign merge_older5 = stage_older5;

    // Error word without the outlier test, and the row word for a register read
    wire [31:0] fill_term2;
    wire [31:0] error_clean;
    reg  [31:0] read_word;

    assign fill_term2  = {{12{stage_fill_error[2][7]}}, stage_fill_error[2], 12'h000};
    assign error_clean = transit - reference + fill_term2;

    always @* begin
        case (stage_word[2])
            2'd2:    read_word = previous_transit;
            2'd3:    read_word = previous_quad;
            default: read_word = reference;
        endcase
    end

    reg [31:0] stage3_error;
    reg [31:0] stage3_acc;
    reg        stage3_bypass;

    always @(posedge clk) begin
        stage3_ref   <= stage_row_read[2] ? read_word : reference;
        stage3_error <= {32{stage_event[2]}} & error_clean;
        stage3_acc   <= acc_forward;
    end

    // Phase accumulate with the distance-1 bypass
    wire [31:0] fill_term3;
    wire [31:0] error;
    wire [31:0] acc_previous;
    wire [31:0] acc;
    reg  [15:0] proportional_operand;

    assign fill_term3   = {{12{stage_fill_error[3][7]}}, stage_fill_error[3], 12'h000};
    assign error        = merge_outlier ? fill_term3 : stage3_error;
    assign acc_previous = stage3_bypass ? stage_acc[4] : stage3_acc;
    assign acc          = acc_previous + error;

    // sat16(error >>> 8)
    always @* begin
        if (error[31:23] == {9{error[31]}}) begin
            proportional_operand = error[23:8];
        end else if (error[31]) begin
            proportional_operand = 16'h8000;
        end else begin
            proportional_operand = 16'h7fff;
        end
    end

    // Multiplies, partial products at edge 5, final add at edge 6
    //
    // Each 16x16 product is split into two 16x8 halves. The accumulator's top
    // half is already the value of sat16(acc >>> 16), so it needs no clamp.
    reg  [15:0] stage4_operand;
    reg  [23:0] stage5_p_low;
    reg  [23:0] stage5_p_high;
    reg  [23:0] stage5_i_low;
    reg  [23:0] stage5_i_high;
    reg  [31:0] stage6_p;
    reg  [31:0] stage6_i;
    wire [23:0] p_low;
    wire [23:0] p_high;
    wire [23:0] i_low;
    wire [23:0] i_high;

    assign p_low  = $signed(cfg_kp) * $signed({1'b0, stage4_operand[7:0]});
    assign p_high = $signed(cfg_kp) * $signed(stage4_operand[15:8]);
    assign i_low  = $signed(cfg_ki) * $signed({1'b0, stage_acc[4][23:16]});
    assign i_high = $signed(cfg_ki) * $signed(stage_acc[4][31:24]);

    always @(posedge clk) begin
        stage4_operand <= proportional_operand;
        stage5_p_low   <= p_low;
        stage5_p_high  <= p_high;
        stage5_i_low   <= i_low;
        stage5_i_high  <= i_high;
        stage6_p       <= {stage5_p_high, 8'h00} + {{8{stage5_p_low[23]}}, stage5_p_low};
        stage6_i       <= {stage5_i_high, 8'h00} + {{8{stage5_i_low[23]}}, stage5_i_low};
    end

    // Frequency word at edge 7, east-edge register at edge 8
    reg        stage7_valid;
    reg [31:0] frequency;
    reg [31:0] history_time;

    always @(posedge clk) begin
        if (stage_fallback[6]) begin
            frequency <= stage_nominal[6] ? cfg_nominal : stage_transit[6];
        end else begin
            frequency <= cfg_nominal + stage6_p + stage6_i;
        end
        history_time  <= stage_transit[6] + {stage_seq[6], 16'h0000};
        map_freq_flow <= stage_flow[7];
        map_freq_word <= frequency;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage7_valid    <= 1'b0;
            history_write   <= 1'b0;
            history_address <= {(FLOW_BITS + 3){1'b0}};
            map_freq_valid  <= 1'b0;
        end else begin
            stage7_valid    <= stage_event[6] | stage_fallback[6];
            history_write   <= stage_event[6] & stage_history[6];
            history_address <= {stage_flow[6], stage_entry[6]};
            map_freq_valid  <= stage7_valid;
        end
    end

    assign history_data = {history_time, frequency};

    // Row register read: word 0 after the accumulate, the others from the merge
    assign row_rsp_valid = stage_row_read[4];
    assign row_rsp_data  = {32{stage_row_read[4]}} & ((stage_word[4] == 2'd0) ? stage_acc[4] : stage_ref[4]);

    // Pipeline registers with reset: valid bits and flow IDs
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (k = 2; k <= 9; k = k + 1) begin
                stage_event[k] <= 1'b0;
                stage_flow[k]  <= {FLOW_BITS{1'b0}};
                stage_index[k] <= 3'd0;
            end
            for (k = 2; k <= 8; k = k + 1) begin
                stage_fresh[k] <= 1'b0;
            end
            for (k = 2; k <= 6; k = k + 1) begin
                stage_fallback[k] <= 1'b0;
                stage_nominal[k]  <= 1'b0;
                stage_history[k]  <= 1'b0;
                stage_entry[k]    <= 3'd0;
            end
            for (k = 2; k <= 4; k = k + 1) begin
                stage_row_read[k] <= 1'b0;
            end
            stage_older1  <= 1'b0;
            stage_older2  <= 1'b0;
            stage_older5  <= 1'b0;
            stage3_bypass <= 1'b0;
        end else begin
            stage_event[2]    <= decision_accept;
            stage_flow[2]     <= decision_flow;
            stage_index[2]    <= decision_index;
            stage_fresh[2]    <= decision_accept & ~decision_older1;
            stage_fallback[2] <= decision_fallback;
            stage_nominal[2]  <= decision_nominal;
            stage_history[2]  <= decision_history;
            stage_entry[2]    <= decision_history_entry;
            stage_row_read[2] <= decision_row_read;
            stage_older1      <= decision_older1;
            stage_older2      <= decision_older2;
            stage_older5      <= decision_older5;
            stage3_bypass     <= select_acc_bypass;
            for (k = 3; k <= 9; k = k + 1) begin
                stage_event[k] <= stage_event[k - 1];
                stage_flow[k]  <= stage_flow[k - 1];
                stage_index[k] <= stage_index[k - 1];
            end
            for (k = 3; k <= 8; k = k + 1) begin
                stage_fresh[k] <= stage_fresh[k - 1];
            end
            for (k = 3; k <= 6; k = k + 1) begin
                stage_fallback[k] <= stage_fallback[k - 1];
                stage_nominal[k]  <= stage_nominal[k - 1];
                stage_history[k]  <= stage_history[k - 1];
                stage_entry[k]    <= stage_entry[k - 1];
            end
            for (k = 3; k <= 4; k = k + 1) begin
                stage_row_read[k] <= stage_row_read[k - 1];
            end
        end
    end

    // Data registers that travel with a valid bit keep their values in reset
    always @(posedge clk) begin
        stage_seq[1]        <= issue_seq;
        stage_word[1]       <= issue_word;
        stage_fill_error[2] <= decision_fill_error;
        stage_fill_error[3] <= stage_fill_error[2];
        for (k = 2; k <= 6; k = k + 1) begin
            stage_seq[k] <= stage_seq[k - 1];
        end
        for (k = 2; k <= 4; k = k + 1) begin
            stage_word[k] <= stage_word[k - 1];
        end
        stage_acc[4]     <= acc;
        stage_ref[4]     <= stage3_ref;
        stage_transit[4] <= merge_transit;
        stage_pair[4]    <= merge_pair;
        stage_quad[4]    <= merge_quad;
        for (k = 5; k <= 10; k = k + 1) begin
            stage_acc[k]     <= stage_acc[k - 1];
            stage_ref[k]     <= stage_ref[k - 1];
            stage_transit[k] <= stage_transit[k - 1];
            stage_pair[k]    <= stage_pair[k - 1];
            stage_quad[k]    <= stage_quad[k - 1];
        end
    end

    // Write-back bound and undefined reads
    //
    // Every row and ring write is captured at edge 9 of the event whose
    // handshake was edge 0, and macro data read at the edge of a write to the
    // same address is never selected. The checks skip cycles in reset, so they
    // read rst_n as a plain signal.
    /* verilator lint_off SYNCASYNCNET */
    always @(posedge clk) begin
        if (rst_n) begin
            assert (!stage_event[8] || ($past(issue_event, 8) && $past(issue_flow, 8) == stage_flow[8]));
            assert (!stage_event[8] || $past(decision_accept, 7));
            assert (!row_read_enable || {1'b0, issue_flow} < FLOW_LIMIT);
            assert (!stage_event[8] || {1'b0, stage_flow[8]} < FLOW_LIMIT);
            assert (!select_row_macro || !$past(stage_event[9] & (stage_flow[9] == decision_flow), 1));
            assert (!select_pair_macro || !$past(stage_event[9] & (stage_flow[9] == decision_flow)
                                                 & (stage_index[9] == pair_target), 1));
            assert (!select_quad_macro || !$past(stage_event[9] & (stage_flow[9] == decision_flow)
                                                 & (stage_index[9] == quad_target), 1));
        end
    end
    /* verilator lint_on SYNCASYNCNET */

endmodule

`default_nettype wire
