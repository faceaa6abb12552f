// Flow table: per-flow control state and the sequence rules
//
// Every operation in the input register is decided here at edge 1: a packet
// is accepted or dropped, a fallback is kept or dropped, a FLOW_CTRL write is
// applied and a per-flow register is read. A mapper play of the same cycle is
// applied first, so the event sees the play point and fill after the play.
// Each flow's flops sit behind their own clock gate, which opens for an
// operation or play of the flow, a silence tick while its timer runs, and the
// holdover unit taking its fallback.
`default_nettype none

module acr_flowtable #(
    parameter FLOWS = 64
) (
    input  wire                            clk,
    input  wire                            rst_n,
    input  wire                            scan_en,

    // input register, edge 0
    input  wire                            issue_event,
    input  wire                            issue_flow_access,
    input  wire                            issue_row_read,
    input  wire                            issue_fallback,
    input  wire                            issue_nominal,
    input  wire                            issue_write,
    input  wire [$clog2(FLOWS)-1:0]        issue_flow,
    input  wire                            issue_flow_ok,
    input  wire [15:0]                     issue_seq,
    input  wire                            issue_enable_field,
    input  wire [1:0]                      issue_word,
    output wire                            accept,
    output wire [2:0]                      arrival_index,

    // decision, edge 1
    output reg                             decision_accept,
    output reg                             decision_fallback,
    output reg                             decision_nominal,
    output reg                             decision_holdover_end,
    output reg                             decision_row_read,
    output reg  [$clog2(FLOWS)-1:0]        decision_flow,
    output reg  [2:0]                      decision_index,
    output reg                             decision_older1,
    output reg                             decision_older2,
    output reg                             decision_older5,
    output reg                             decision_restart,
    output reg                             decision_integrator,
    output reg  [7:0]                      decision_fill_error,
    output reg                             decision_history,
    output reg  [2:0]                      decision_history_entry,

    // mapper play, decided in the cycle after the request register
    input  wire                            play_valid,
    input  wire [$clog2(FLOWS)-1:0]        play_flow,
    output wire                            play_hit,
    output wire [$clog2(4096/FLOWS+1)-2:0] play_slot,

    // configuration
    input  wire [$clog2(4096/FLOWS+1)-2:0] cfg_target,
    input  wire [7:0]                      cfg_resync,
    input  wire [7:0]                      cfg_silence,
    input  wire [15:0]                     cfg_tick,

    // flows waiting for a fallback word
    output reg                             fb_pending,
    output reg  [$clog2(FLOWS)-1:0]        fb_pending_flow,
    output wire [3:0]                      fb_pending_count,
    output wire [2:0]                      fb_pending_index,
    input  wire                            fb_take,

    // per-flow register read, edge 4
    output wire                            flow_rsp_valid,
    output wire [31:0]                     flow_rsp_data,

    // counter strobes, edge 3
    output wire                            cnt_accept,
    output wire                            cnt_late,
    output wire                            cnt_dup,
    output wire                            cnt_overrun,
    output wire                            cnt_disabled,
    output wire                            cnt_resync
);

    localparam FLOW_BITS = $clog2(FLOWS);
    localparam SLOT_BITS = $clog2(4096 / FLOWS + 1) - 1;
    localparam SLOTS     = 1 << SLOT_BITS;
    localparam TABLE     = 1 << FLOW_BITS;
    localparam FILL_BITS = SLOT_BITS + 1;
    localparam [15:0] SLOT_COUNT = SLOTS;

    integer k;

    // Per-flow state, padded with zeros up to a power of two
    wire [TABLE-1:0]           enable_all;
    wire [TABLE-1:0]           eight_all;
    wire [TABLE-1:0]           holdover_all;
    wire [TABLE-1:0]           pending_all;
    wire [TABLE-1:0]           history_full_all;
    wire [TABLE-1:0]           head_all;
    wire [16*TABLE-1:0]        play_all;
    wire [FILL_BITS*TABLE-1:0] fill_all;
    wire [3*TABLE-1:0]         arrival_all;
    wire [3*TABLE-1:0]         history_index_all;
    wire [8*TABLE-1:0]         miss_all;
    wire [SLOTS*TABLE-1:0]     slots_all;

    // Silence ticks
    reg  [15:0] tick_count;
    wire        tick;

    assign tick = tick_count >= cfg_tick;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tick_count <= 16'd0;
        end else if (tick) begin
            tick_count <= 16'd0;
        end else begin
            tick_count <= tick_count + 16'd1;
        end
    end

    // Play side
    wire                 play_enable;
    wire                 play_started;
    wire                 play_go;
    wire [15:0]          play_point;
    wire [15:0]          play_next;
    wire [FILL_BITS-1:0] play_fill;
    wire [FILL_BITS-1:0] play_fill_next;
    wire [SLOTS-1:0]     play_decode;

    assign play_enable    = enable_all[play_flow];
    assign play_started   = eight_all[play_flow] | (arrival_all[3*play_flow +: 3] != 3'd0);
    assign play_point     = play_all[16*play_flow +: 16];
    assign play_fill      = fill_all[FILL_BITS*play_flow +: FILL_BITS];
    assign play_go        = play_valid & play_enable & play_started;
    assign play_hit       = play_go & head_all[play_flow];
    assign play_slot      = play_point[SLOT_BITS-1:0];
    assign play_next      = play_point + 16'd1;
    assign play_fill_next = play_fill - {{(FILL_BITS - 1){1'b0}}, 1'b1};
    assign play_decode    = {{(SLOTS - 1){1'b0}}, 1'b1} << play_slot;

    // Issued flow
    wire                 flow_enable;
    wire                 flow_eight;
    wire                 flow_holdover;
    wire                 flow_history_full;
    wire                 flow_started;
    wire                 flow_bit;
    wire [15:0]          flow_play;
    wire [FILL_BITS-1:0] flow_fill;
    wire [2:0]           flow_arrival;
    wire [2:0]           flow_history_index;
    wire [3:0]           flow_history_count;
    wire [7:0]           flow_miss;
    wire [SLOT_BITS-1:0] seq_slot;
    wire [SLOTS-1:0]     seq_decode;

    assign seq_slot           = issue_seq[SLOT_BITS-1:0];
    assign flow_enable        = enable_all[issue_flow];
    assign flow_eight         = eight_all[issue_flow];
    assign flow_holdover      = holdover_all[issue_flow];
    assign flow_history_full  = history_full_all[issue_flow];
    assign flow_play          = play_all[16*issue_flow +: 16];
    assign flow_fill          = fill_all[FILL_BITS*issue_flow +: FILL_BITS];
    assign flow_arrival       = arrival_all[3*issue_flow +: 3];
    assign flow_history_index = history_index_all[3*issue_flow +: 3];
    assign flow_miss          = miss_all[8*issue_flow +: 8];
    assign flow_bit           = slots_all[{issue_flow, seq_slot}];
    assign flow_started       = flow_eight | (flow_arrival != 3'd0);
    assign flow_history_count = flow_history_full ? 4'd8 : {1'b0, flow_history_index};
    assign seq_decode         = {{(SLOTS - 1){1'b0}}, 1'b1} << seq_slot;
    assign arrival_index      = flow_arrival;

    // The play of this cycle goes first
    wire                 same_flow;
    wire [15:0]          event_play;
    wire [FILL_BITS-1:0] event_fill;
    wire                 event_bit;

    assign same_flow  = play_go & (play_flow == issue_flow);
    assign event_play = flow_play + {15'd0, same_flow};
    assign event_fill = flow_fill - {{(FILL_BITS - 1){1'b0}}, same_flow & play_hit};
    assign event_bit  = flow_bit & ~(same_flow & (seq_slot == play_slot));

    // Sequence rules
    wire [15:0] distance;
    wire        late;
    wire        overrun;
    wire        duplicate;
    wire        missed;
    wire [7:0]  miss_next;
    wire        resync;
    wire        restart;
    wire        fresh;
    wire        decided;
    wire        counted_miss;

    assign distance     = issue_seq - event_play;
    assign late         = distance[15];
    assign overrun      = ~distance[15] & (distance >= SLOT_COUNT);
    assign duplicate    = ~late & ~overrun & event_bit;
    assign missed       = late | overrun;
    assign miss_next    = flow_miss + {7'd0, ~(&flow_miss)};
    assign resync       = missed & (cfg_resync != 8'd0) & (miss_next >= cfg_resync);
    assign decided      = issue_event & flow_enable & flow_started;
    assign restart      = ~flow_started | resync;
    assign accept       = issue_event & flow_enable & (restart | (~missed & ~duplicate));
    assign counted_miss = decided & missed & ~resync;
    assign fresh        = issue_event & restart;

    // Arrival count seen by this packet
    //
    // A start or resync packet is packet 0 of a new run, so it sees an empty
    // count whatever the flow held before. Register reads carry a zero
    // sequence number that can look like a resync, so only events restart.
    wire [2:0] event_arrival;
    wire       event_eight;
    wire       event_started;

    assign event_arrival = fresh ? 3'd0 : flow_arrival;
    assign event_eight   = ~fresh & flow_eight;
    assign event_started = event_eight | (event_arrival != 3'd0);

    // Next values for the issued flow
    wire [15:0]          restart_play;
    wire [FILL_BITS-1:0] accept_fill;
    wire [FILL_BITS-1:0] fill_before;
    wire [2:0]           arrival_next;
    wire [2:0]           history_index_next;
    wire                 history_due;
    wire                 control_write;
    wire                 clean_start;
    wire                 disable_flow;

    assign restart_play       = issue_seq - {{(16 - SLOT_BITS){1'b0}}, cfg_target};
    assign fill_before        = restart ? {FILL_BITS{1'b0}} : event_fill;
    assign accept_fill        = fill_before + {{(FILL_BITS - 1){1'b0}}, 1'b1};
    assign arrival_next       = event_arrival + 3'd1;
    assign history_index_next = flow_history_index + 3'd1;
    assign history_due        = event_arrival == 3'd7;
    assign control_write      = issue_flow_access & issue_write & issue_flow_ok & (issue_word == 2'd0);
    assign clean_start        = control_write & issue_enable_field & ~flow_enable;
    assign disable_flow       = control_write & ~issue_enable_field & flow_enable;

    // Flow state
    genvar flow;
    generate
        for (flow = 0; flow < FLOWS; flow = flow + 1) begin : flow_gen
            reg                 enable;
            reg                 eight;
            reg                 holdover;
            reg                 pending;
            reg                 history_full;
            reg [15:0]          play;
            reg [FILL_BITS-1:0] fill;
            reg [2:0]           arrival;
            reg [2:0]           history_index;
            reg [7:0]           miss;
            reg [7:0]           timer;
            reg [SLOTS-1:0]     slots;

            wire             issued;
            wire             played;
            wire             accepted;
            wire             restarted;
            wire             cleaned;
            wire             disabled;
            wire             written;
            wire             missed_here;
            wire             counting;
            wire             ticked;
            wire             expired;
            wire             taken;
            wire [7:0]       timer_next;
            wire [SLOTS-1:0] clear_mask;
            wire [SLOTS-1:0] set_mask;
            wire             gate_enable;
            wire             flow_clk;

            assign issued      = issue_flow == flow;
            assign played      = play_go & (play_flow == flow);
            assign accepted    = accept & issued;
            assign restarted   = accepted & restart;
            assign written     = control_write & issued;
            assign cleaned     = clean_start & issued;
            assign disabled    = disable_flow & issued;
            assign missed_here = counted_miss & issued;
            assign counting    = enable & (eight | (arrival != 3'd0)) & ~holdover;
            assign ticked      = tick & counting;
            assign timer_next  = timer + {7'd0, ~(&timer)};
            assign expired     = ticked & (cfg_silence != 8'd0) & (timer_next >= cfg_silence);
            assign taken       = fb_take & (fb_pending_flow == flow);
            assign clear_mask  = restarted ? {SLOTS{1'b1}} : ({SLOTS{played}} & play_decode);
            assign set_mask    = {SLOTS{accepted}} & seq_decode;
            assign gate_enable = (issued & (issue_event | written)) | played | ticked | taken;

            acr_clock_gate u_clock_gate (
                .clk         (clk),
                .enable      (gate_enable),
                .test_enable (scan_en),
                .gated_clk   (flow_clk)
            );

            always @(posedge flow_clk or negedge rst_n) begin
                if (!rst_n) begin
                    enable        <= 1'b0;
                    eight         <= 1'b0;
                    holdover      <= 1'b0;
                    pending       <= 1'b0;
                    history_full  <= 1'b0;
                    play          <= 16'd0;
                    fill          <= {FILL_BITS{1'b0}};
                    arrival       <= 3'd0;
                    history_index <= 3'd0;
                    miss          <= 8'd0;
                    timer         <= 8'd0;
                    slots         <= {SLOTS{1'b0}};
                end else if (cleaned) begin
                    enable        <= 1'b1;
                    eight         <= 1'b0;
                    holdover      <= 1'b0;
                    pending       <= 1'b0;
                    history_full  <= 1'b0;
                    fill          <= {FILL_BITS{1'b0}};
                    arrival       <= 3'd0;
                    history_index <= 3'd0;
                    miss          <= 8'd0;
                    timer         <= 8'd0;
                    slots         <= {SLOTS{1'b0}};
                end else begin
                    if (written) begin
                        enable <= issue_enable_field;
                    end

                    if (restarted) begin
                        play <= restart_play;
                    end else if (played) begin
                        play <= play_next;
                    end

                    slots <= (slots & ~clear_mask) | set_mask;

                    if (accepted) begin
                        fill <= accept_fill;
                    end else if (played & play_hit) begin
                        fill <= play_fill_next;
                    end

                    if (accepted) begin
                        arrival <= arrival_next;
                        eight   <= event_eight | history_due;
                    end

                    if (accepted & history_due) begin
                        history_index <= history_index_next;
                        history_full  <= history_full | (history_index == 3'd7);
                    end

                    if (accepted) begin
                        miss <= 8'd0;
                    end else if (missed_here) begin
                        miss <= miss_next;
                    end

                    if (accepted) begin
                        timer <= 8'd0;
                    end else if (ticked) begin
                        timer <= timer_next;
                    end

                    if (accepted | disabled) begin
                        holdover <= 1'b0;
                        pending  <= 1'b0;
                    end else if (expired) begin
                        holdover <= 1'b1;
                        pending  <= 1'b1;
                    end else if (taken) begin
                        pending <= 1'b0;
                    end
                end
            end

            assign enable_all[flow]                            = enable;
            assign eight_all[flow]                             = eight;
            assign holdover_all[flow]                          = holdover;
            assign pending_all[flow]                           = pending;
            assign history_full_all[flow]                      = history_full;
            assign head_all[flow]                              = slots[play[SLOT_BITS-1:0]];
            assign play_all[16*flow +: 16]                     = play;
            assign fill_all[FILL_BITS*flow +: FILL_BITS]       = fill;
            assign arrival_all[3*flow +: 3]                    = arrival;
            assign history_index_all[3*flow +: 3]              = history_index;
            assign miss_all[8*flow +: 8]                       = miss;
            assign slots_all[SLOTS*flow +: SLOTS]              = slots;
        end

        for (flow = FLOWS; flow < TABLE; flow = flow + 1) begin : unused_gen
            assign enable_all[flow]                      = 1'b0;
            assign eight_all[flow]                       = 1'b0;
            assign holdover_all[flow]                    = 1'b0;
            assign pending_all[flow]                     = 1'b0;
            assign history_full_all[flow]                = 1'b0;
            assign head_all[flow]                        = 1'b0;
            assign play_all[16*flow +: 16]               = 16'd0;
            assign fill_all[FILL_BITS*flow +: FILL_BITS] = {FILL_BITS{1'b0}};
            assign arrival_all[3*flow +: 3]              = 3'd0;
            assign history_index_all[3*flow +: 3]        = 3'd0;
            assign miss_all[8*flow +: 8]                 = 8'd0;
            assign slots_all[SLOTS*flow +: SLOTS]        = {SLOTS{1'b0}};
        end
    endgenerate

    // Decision register
    //
    // The fill error is the packet's distance from the play point less the
    // target, which lies within -63 to 63 for an accepted packet. A start or
    // resync sets the play point to s - TARGET, so its error is 0.
    wire [7:0] fill_error;
    wire       reference_restart;

    assign fill_error        = {8{~restart}} & (distance[7:0] - {{(8 - SLOT_BITS){1'b0}}, cfg_target});
    assign reference_restart = accept & (restart | flow_holdover);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            decision_accept        <= 1'b0;
            decision_fallback      <= 1'b0;
            decision_nominal       <= 1'b0;
            decision_holdover_end  <= 1'b0;
            decision_row_read      <= 1'b0;
            decision_flow          <= {FLOW_BITS{1'b0}};
            decision_index         <= 3'd0;
            decision_older1        <= 1'b0;
            decision_older2        <= 1'b0;
            decision_older5        <= 1'b0;
            decision_restart       <= 1'b0;
            decision_integrator    <= 1'b0;
            decision_fill_error    <= 8'd0;
            decision_history       <= 1'b0;
            decision_history_entry <= 3'd0;
        end else begin
            decision_accept        <= accept;
            decision_fallback      <= issue_fallback & flow_enable & flow_holdover;
            decision_nominal       <= issue_nominal;
            decision_holdover_end  <= accept | disable_flow;
            decision_row_read      <= issue_row_read;
            decision_flow          <= issue_flow;
            decision_index         <= event_arrival;
            decision_older1        <= issue_flow_ok & event_started;
            decision_older2        <= issue_flow_ok & (event_eight | (event_arrival >= 3'd2));
            decision_older5        <= issue_flow_ok & (event_eight | (event_arrival >= 3'd5));
            decision_restart       <= reference_restart;
            decision_integrator    <= issue_flow_ok & flow_started;
            decision_fill_error    <= fill_error;
            decision_history       <= accept & history_due;
            decision_history_entry <= flow_history_index;
        end
    end

    // Fallback offer, round robin after the flow taken last
    //
    // The holdover unit is busy in the cycle after a take, so the offer made at the take's edge is never
    // used and need not leave out the flow just taken.
    reg [FLOW_BITS-1:0] last_taken;
    reg                 waiting_any;
    reg                 waiting_after;
    reg [FLOW_BITS-1:0] first_flow;
    reg [FLOW_BITS-1:0] next_flow;
    reg [FLOW_BITS-1:0] waiting_flow;

    always @* begin
        waiting_any   = |pending_all;
        waiting_after = 1'b0;
        first_flow    = {FLOW_BITS{1'b0}};
        next_flow     = {FLOW_BITS{1'b0}};
        for (k = TABLE - 1; k >= 0; k = k - 1) begin
            if (pending_all[k]) begin
                first_flow = k[FLOW_BITS-1:0];
            end
            if (pending_all[k] && k[FLOW_BITS-1:0] > last_taken) begin
                next_flow     = k[FLOW_BITS-1:0];
                waiting_after = 1'b1;
            end
        end
        waiting_flow = waiting_after ? next_flow : first_flow;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            last_taken <= {FLOW_BITS{1'b0}};
        end else if (fb_take) begin
            last_taken <= fb_pending_flow;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fb_pending      <= 1'b0;
            fb_pending_flow <= {FLOW_BITS{1'b0}};
        end else begin
            fb_pending      <= waiting_any;
            fb_pending_flow <= waiting_flow;
        end
    end

    // The history of the offered flow is read at the take. No entry is written between the offer and the
    // take unless a packet also ends the holdover, and the holdover unit then drops the flow.
    assign fb_pending_count = history_full_all[fb_pending_flow] ? 4'd8 : {1'b0, history_index_all[3*fb_pending_flow +: 3]};
    assign fb_pending_index = history_index_all[3*fb_pending_flow +: 3];

    // Per-flow register reads
    reg  [31:0] read_value;
    reg  [31:0] response_data;
    reg  [4:1]  response_valid;
    wire [31:0] flow_status;

    assign flow_status = {4'd0, flow_eight, flow_arrival, 4'd0, flow_history_count,
                          {(8 - FILL_BITS){1'b0}}, event_fill, 5'd0, flow_holdover, flow_started, flow_enable};

    always @* begin
        case (issue_word)
            2'd0:    read_value = {31'd0, flow_enable};
            2'd1:    read_value = flow_status;
            2'd2:    read_value = {16'd0, event_play};
            default: read_value = 32'd0;
        endcase
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            response_valid <= 4'd0;
            response_data  <= 32'd0;
        end else begin
            response_valid <= {response_valid[3:1], issue_flow_access};
            if (issue_flow_access) begin
                response_data <= {32{issue_flow_ok & ~issue_write}} & read_value;
            end
        end
    end

    assign flow_rsp_valid = response_valid[4];
    assign flow_rsp_data  = {32{response_valid[4]}} & response_data;

    // Counter strobes, delayed to edge 3 to line up with the outlier test
    reg [5:0] count_strobe [1:3];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (k = 1; k <= 3; k = k + 1) begin
                count_strobe[k] <= 6'd0;
            end
        end else begin
            count_strobe[1] <= {decided & resync,
                                issue_event & ~flow_enable,
                                decided & overrun & ~resync,
                                decided & duplicate,
                                decided & late & ~resync,
                                accept};
            count_strobe[2] <= count_strobe[1];
            count_strobe[3] <= count_strobe[2];
        end
    end

    assign cnt_accept   = count_strobe[3][0];
    assign cnt_late     = count_strobe[3][1];
    assign cnt_dup      = count_strobe[3][2];
    assign cnt_overrun  = count_strobe[3][3];
    assign cnt_disabled = count_strobe[3][4];
    assign cnt_resync   = count_strobe[3][5];

    // One outcome per event
    //
    // The checks skip cycles in reset, so they read rst_n as a plain signal.
    /* verilator lint_off SYNCASYNCNET */
    always @(posedge clk) begin
        if (rst_n) begin
            assert ((count_strobe[1][4:0] & (count_strobe[1][4:0] - 5'd1)) == 5'd0);
        end
    end
    /* verilator lint_on SYNCASYNCNET */

endmodule

`default_nettype wire
