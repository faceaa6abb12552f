// Loop filter: shared PI pipeline over the per-flow rows
//
// A flow's row (integrator, reference for the next packet, last transit
// delay, last four-packet minimum) and its pending step are read at edge 1 and
// written back at edge 9. Until an event's write lands, younger events of its
// flow take its fields from the pipeline registers or the two-entry write
// history, with the selects worked out one cycle ahead of the merge. At
// distance 1 the integrator and pending step come through the edge-4 bypass,
// and the reference is the previous packet's edge-3 reference less the step
// that packet inherited, which is its own next reference formed in the same
// cycle.
`default_nettype none

module acr_loopfilter #(
    parameter FLOWS = 64
) (
    input  wire                     clk,
    input  wire                     rst_n,
    input  wire                     scan_en,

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
    input  wire                     decision_restart,
    input  wire                     decision_integrator,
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
    // the reference restarts from the low 24 bits of the transit delay
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [31:0]              transit,
    /* verilator lint_on UNUSEDSIGNAL */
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

    // Row fields and pending step, edges 4 to 10 (8 is the write register, 9 and 10 the write history)
    reg [31:0] stage_acc     [4:10];
    reg [31:0] stage_ref     [4:10];
    reg [31:0] stage_transit [4:10];
    reg [31:0] stage_pair    [4:10];
    reg [31:0] stage_quad    [4:10];
    reg [16:0] stage_step    [4:10];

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

    // Pending steps, one gated register per flow
    //
    // The row is full, so each flow's pending step sits in flip-flops beside
    // the macros. The file is sampled at edge 1 and written at edge 9, the
    // same edges as the row, so it needs no forwarding rules of its own.
    localparam TABLE = 1 << FLOW_BITS;

    wire                step_read_enable;
    wire                step_write;
    wire [17*TABLE-1:0] step_all;
    reg  [16:0]         step_read;
    reg  [16:0]         step_data;

    assign step_read_enable = row_read_enable;
    assign step_write       = stage_event[8];

    genvar flow;
    generate
        for (flow = 0; flow < FLOWS; flow = flow + 1) begin : step_gen
            reg  [16:0] pending;
            wire        step_clk;

            acr_clock_gate u_clock_gate (
                .clk         (clk),
                .enable      (step_write & (stage_flow[8] == flow)),
                .test_enable (scan_en),
                .gated_clk   (step_clk)
            );

            always @(posedge step_clk) begin
                pending <= stage_step[8];
            end

            assign step_all[17*flow +: 17] = pending;
        end

        for (flow = FLOWS; flow < TABLE; flow = flow + 1) begin : step_unused_gen
            assign step_all[17*flow +: 17] = 17'd0;
        end
    endgenerate

    always @(posedge clk) begin
        if (step_read_enable) begin
            step_read <= step_all[17*issue_flow +: 17];
        end
        step_data <= step_read;
    end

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
    reg [8:2] pick_older;
    reg [8:2] pick_pair;
    reg [8:5] pick_quad;
    reg       younger;
    reg       younger_older;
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
        younger       = 1'b0;
        younger_older = 1'b0;
        for (d = 1; d <= 8; d = d + 1) begin
            pick_row[d] = decision_older1 & match[d] & ~younger;
            younger     = younger | match[d];
        end
        for (d = 2; d <= 8; d = d + 1) begin
            pick_older[d] = match[d] & ~younger_older;
            younger_older = younger_older | match[d];
        end
        for (d = 2; d <= 8; d = d + 1) begin
            pick_pair[d] = decision_older2 & match_pair[d];
        end
        for (d = 5; d <= 8; d = d + 1) begin
            pick_quad[d] = decision_older5 & match_quad[d];
        end
    end

    // Which fields are present
    //
    // The integrator is kept across a resync and the end of holdover, while
    // the reference and pending step restart there. A register read of word 2
    // or 3 takes the row's transit or minimum in place of the reference.
    wire       read_low;
    wire       reference_keep;
    wire       step_keep;
    wire [3:2] read_pick;

    assign read_low       = decision_row_read & stage_word[1][1];
    assign reference_keep = decision_older1 & ~decision_restart & ~read_low;
    assign step_keep      = decision_accept & ~decision_restart;
    assign read_pick[2]   = decision_row_read & (stage_word[1] == 2'd2);
    assign read_pick[3]   = decision_row_read & (stage_word[1] == 2'd3);

    // Registered forwarding selects, one-hot per field
    reg [8:1] select_row;
    reg       select_row_macro;
    reg       select_ref_step;
    reg [8:2] select_ref;
    reg       select_ref_macro;
    reg       select_ref_restart;
    reg [3:2] select_read;
    reg [8:2] select_acc;
    reg       select_acc_macro;
    reg       select_acc_bypass;
    reg [8:2] select_step;
    reg       select_step_file;
    reg       select_step_bypass;
    reg [8:2] select_pair;
    reg       select_pair_macro;
    reg [8:5] select_quad;
    reg       select_quad_macro;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            select_row         <= 8'd0;
            select_row_macro   <= 1'b0;
            select_ref_step    <= 1'b0;
            select_ref         <= 7'd0;
            select_ref_macro   <= 1'b0;
            select_ref_restart <= 1'b0;
            select_read        <= 2'd0;
            select_acc         <= 7'd0;
            select_acc_macro   <= 1'b0;
            select_acc_bypass  <= 1'b0;
            select_step        <= 7'd0;
            select_step_file   <= 1'b0;
            select_step_bypass <= 1'b0;
            select_pair        <= 7'd0;
            select_pair_macro  <= 1'b0;
            select_quad        <= 4'd0;
            select_quad_macro  <= 1'b0;
        end else begin
            select_row         <= pick_row;
            select_row_macro   <= decision_older1 & ~(|match);
            select_ref_step    <= reference_keep & match[1];
            select_ref         <= {7{reference_keep}} & pick_row[8:2];
            select_ref_macro   <= reference_keep & ~(|match);
            select_ref_restart <= decision_restart;
            select_read        <= read_pick;
            select_acc         <= {7{decision_integrator}} & pick_older;
            select_acc_macro   <= decision_integrator & ~(|match[8:2]);
            select_acc_bypass  <= decision_integrator & match[1];
            select_step        <= {7{step_keep}} & pick_older;
            select_step_file   <= step_keep & ~(|match[8:2]);
            select_step_bypass <= decision_accept & ~decision_restart & match[1];
            select_pair        <= pick_pair;
            select_pair_macro  <= decision_older2 & ~(|match_pair[8:2]);
            select_quad        <= pick_quad;
            select_quad_macro  <= decision_older5 & ~(|match_quad[8:5]);
        end
    end

    // Merge: forwarded row, ring and step fields
    reg  [31:0] stage3_ref;
    reg  [31:0] reference_other;
    reg  [31:0] acc_forward;
    reg  [16:0] step_forward;
    wire [16:0] step_previous;
    wire [31:0] reference_next;

    always @* begin
        previous_transit = ({32{select_row_macro}} & row_data[2]) | ({32{select_row[1]}} & merge_transit);
        previous_quad    = ({32{select_row_macro}} & row_data[3]) | ({32{select_row[1]}} & merge_quad);
        acc_forward      = {32{select_acc_macro}} & row_data[0];
        step_forward     = {17{select_step_file}} & step_data;
        older_pair       = {32{select_pair_macro}} & ring_pair_data;
        older_quad       = {32{select_quad_macro}} & ring_quad_data;
        for (d = 2; d <= 8; d = d + 1) begin
            previous_transit = previous_transit | ({32{select_row[d]}} & stage_transit[d + 2]);
            previous_quad    = previous_quad | ({32{select_row[d]}} & stage_quad[d + 2]);
            acc_forward      = acc_forward | ({32{select_acc[d]}} & stage_acc[d + 2]);
            step_forward     = step_forward | ({17{select_step[d]}} & stage_step[d + 2]);
            older_pair       = older_pair | ({32{select_pair[d]}} & stage_pair[d + 2]);
        end
        for (d = 5; d <= 8; d = d + 1) begin
            older_quad = older_quad | ({32{select_quad[d]}} & stage_quad[d + 2]);
        end
        reference_other = ({32{select_ref_macro}} & row_data[1])
                        | ({32{select_ref_restart}} & {transit[23:0], 8'h00})
                        | ({32{select_read[2]}} & previous_transit)
                        | ({32{select_read[3]}} & previous_quad);
        for (d = 2; d <= 8; d = d + 1) begin
            reference_other = reference_other | ({32{select_ref[d]}} & stage_ref[d + 2]);
        end
    end

    assign merge_event  = stage_event[2];
    assign merge_older1 = stage_older1;
    assign merge_older2 = stage_older2;
    assign merge_older5 = stage_older5;

    // Reference and error words
    //
    // At distance 1 the reference is the producer's reference_next, formed at
    // its edge 4 in this same cycle. That subtract and the select below are
    // the reference loop, closed through stage3_ref. The phase error takes
    // the transit off in the same adder, so it adds no carry chain to the loop
    // path.
    wire [31:0] reference;
    wire [15:0] error;
    wire [13:0] pull;

    // e is the phase error less its fraction
    /* verilator lint_off UNUSEDSIGNAL */
    wire [31:0] phase_step;
    wire [23:0] phase_other;
    /* verilator lint_on UNUSEDSIGNAL */

    assign reference   = select_ref_step ? reference_next : reference_other;
    assign phase_step  = stage3_ref - {{15{step_previous[16]}}, step_previous} - {transit[23:0], 8'h00};
    assign phase_other = reference_other[31:8] - transit[23:0];
    assign error       = select_ref_step ? phase_step[31:16] : phase_other[23:8];
    assign pull        = select_ref_step ? phase_step[31:18] : phase_other[23:10];

    // Fill products, edge 2
    reg  [23:0] stage2_integral_fill;
    reg  [23:0] stage2_proportional_fill;
    wire [23:0] integral_fill;
    wire [23:0] proportional_fill;

    assign integral_fill     = $signed(cfg_ki) * $signed(decision_fill_error);
    assign proportional_fill = $signed(cfg_kp) * $signed(decision_fill_error);

    always @(posedge clk) begin
        stage2_integral_fill     <= integral_fill;
        stage2_proportional_fill <= proportional_fill;
    end

    // Edge 3 registers
    reg [24:0] stage3_integral_input;
    reg [24:0] stage3_step_input;
    reg [16:0] stage3_pending_input;
    reg [13:0] stage3_pull;
    reg [23:0] stage3_integral_fill;
    reg [23:0] stage3_proportional_fill;
    reg [31:0] stage3_acc;
    reg [16:0] stage3_step;
    reg        stage3_bypass;
    reg        stage3_step_bypass;

    always @(posedge clk) begin
        stage3_ref               <= reference;
        stage3_integral_input    <= {25{stage_event[2]}} & ({{9{error[15]}}, error} + {stage2_integral_fill[23], stage2_integral_fill});
        stage3_step_input        <= {{9{error[15]}}, error} + {stage2_proportional_fill[23], stage2_proportional_fill};
        stage3_pending_input     <= {error[15], error} + stage2_proportional_fill[16:0] + {{3{pull[13]}}, pull};
        stage3_pull              <= pull;
        stage3_integral_fill     <= stage2_integral_fill;
        stage3_proportional_fill <= stage2_proportional_fill;
        stage3_acc               <= acc_forward;
        stage3_step              <= step_forward;
    end

    // Integrator accumulate with the distance-1 bypass, step and next reference
    //
    // An outlier's phase error is 0, which leaves only the fill products. The
    // pending step is c + (pe >>> 10). We add the pull before the clamp, on a
    // second adder beside the step's, and select the clamped sum only when
    // the step saturates, so the pull adds no carry chain after the bypass.
    // Unclamped, the pending step always fits 17 bits, so that adder is 17
    // bits wide.
    wire [24:0] integral_input;
    wire [24:0] step_input;
    wire [16:0] pending_input;
    wire [13:0] pull_input;
    wire [31:0] acc_previous;
    wire [31:0] acc;
    wire [25:0] step_sum;
    wire [16:0] pending_sum;
    wire        saturated;
    reg  [15:0] step;
    wire [16:0] pending;

    assign integral_input = merge_outlier ? {stage3_integral_fill[23], stage3_integral_fill} : stage3_integral_input;
    assign step_input     = merge_outlier ? {stage3_proportional_fill[23], stage3_proportional_fill} : stage3_step_input;
    assign pending_input  = merge_outlier ? stage3_proportional_fill[16:0] : stage3_pending_input;
    assign pull_input     = {14{~merge_outlier}} & stage3_pull;
    assign acc_previous   = stage3_bypass ? stage_acc[4] : stage3_acc;
    assign acc            = acc_previous + {{7{integral_input[24]}}, integral_input};
    assign step_sum       = {{10{acc_previous[31]}}, acc_previous[31:16]} + {step_input[24], step_input};
    assign pending_sum    = {acc_previous[31], acc_previous[31:16]} + pending_input;
    assign saturated      = step_sum[25:15] != {11{step_sum[25]}};
    assign pending        = saturated ? {step[15], step} + {{3{pull_input[13]}}, pull_input} : pending_sum;
    assign step_previous  = stage3_step_bypass ? stage_step[4] : stage3_step;
    assign reference_next = stage3_ref - {{15{step_previous[16]}}, step_previous};

    // sat16
    always @* begin
        if (!saturated) begin
            step = step_sum[15:0];
        end else if (step_sum[25]) begin
            step = 16'h8000;
        end else begin
            step = 16'h7fff;
        end
    end

    // Frequency word: NOMINAL + ((c * NOMINAL) >>> 24)
    //
    // The product is split into four 16x8 partial products at edge 5 and
    // summed with NOMINAL << 24 at edge 6, which takes both uses of NOMINAL
    // from its value at edge 5. A fallback passes a step of 0, so a flow
    // without history gets that same NOMINAL.
    reg  [15:0] stage4_step;
    reg  [23:0] stage5_partial [0:3];
    reg  [31:0] stage5_nominal;
    reg  [31:0] stage6_word;

    // the low 24 bits only carry into the word
    /* verilator lint_off UNUSEDSIGNAL */
    wire [55:0] scaled_sum;
    /* verilator lint_on UNUSEDSIGNAL */

    assign scaled_sum = {stage5_nominal, 24'h000000}
                      + {{32{stage5_partial[0][23]}}, stage5_partial[0]}
                      + {{24{stage5_partial[1][23]}}, stage5_partial[1], 8'h00}
                      + {{16{stage5_partial[2][23]}}, stage5_partial[2], 16'h0000}
                      + {{8{stage5_partial[3][23]}}, stage5_partial[3], 24'h000000};

    always @(posedge clk) begin
        stage4_step    <= {16{~stage_fallback[3]}} & step;
        stage5_nominal <= cfg_nominal;
        stage6_word    <= scaled_sum[55:24];
        for (k = 0; k < 4; k = k + 1) begin
            stage5_partial[k] <= $signed(stage4_step) * $signed({1'b0, cfg_nominal[8*k +: 8]});
        end
    end

    // Frequency word at edge 7, east-edge register at edge 8
    reg        stage7_valid;
    reg [31:0] frequency;
    reg [31:0] history_time;

    always @(posedge clk) begin
        if (stage_fallback[6] && !stage_nominal[6]) begin
            frequency <= stage_transit[6];
        end else begin
            frequency <= stage6_word;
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
            stage_older5       <= 1'b0;
            stage3_bypass      <= 1'b0;
            stage3_step_bypass <= 1'b0;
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
            stage_older1       <= decision_older1;
            stage_older2       <= decision_older2;
            stage_older5       <= decision_older5;
            stage3_bypass      <= select_acc_bypass;
            stage3_step_bypass <= select_step_bypass;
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
        stage_seq[1]  <= issue_seq;
        stage_word[1] <= issue_word;
        for (k = 2; k <= 6; k = k + 1) begin
            stage_seq[k] <= stage_seq[k - 1];
        end
        for (k = 2; k <= 4; k = k + 1) begin
            stage_word[k] <= stage_word[k - 1];
        end
        stage_acc[4]     <= acc;
        stage_ref[4]     <= reference_next;
        stage_transit[4] <= merge_transit;
        stage_pair[4]    <= merge_pair;
        stage_quad[4]    <= merge_quad;
        stage_step[4]    <= pending;
        for (k = 5; k <= 10; k = k + 1) begin
            stage_acc[k]     <= stage_acc[k - 1];
            stage_ref[k]     <= stage_ref[k - 1];
            stage_transit[k] <= stage_transit[k - 1];
            stage_pair[k]    <= stage_pair[k - 1];
            stage_quad[k]    <= stage_quad[k - 1];
            stage_step[k]    <= stage_step[k - 1];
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
            assert (!step_read_enable || {1'b0, issue_flow} < FLOW_LIMIT);
            assert (!step_write || {1'b0, stage_flow[8]} < FLOW_LIMIT);
            assert (!select_row_macro || !$past(stage_event[9] & (stage_flow[9] == decision_flow), 1));
            assert (!select_ref_macro || !$past(stage_event[9] & (stage_flow[9] == decision_flow), 1));
            assert (!select_acc_macro || !$past(stage_event[9] & (stage_flow[9] == decision_flow), 1));
            assert (!select_step_file || !$past(stage_event[9] & (stage_flow[9] == decision_flow), 1));
            assert (!select_pair_macro || !$past(stage_event[9] & (stage_flow[9] == decision_flow)
                                                 & (stage_index[9] == pair_target), 1));
            assert (!select_quad_macro || !$past(stage_event[9] & (stage_flow[9] == decision_flow)
                                                 & (stage_index[9] == quad_target), 1));
        end
    end
    /* verilator lint_on SYNCASYNCNET */

endmodule

`default_nettype wire
