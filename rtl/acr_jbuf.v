// Jitter buffer banks
//
// Eight single-port banks hold the payload, bank flow % 8 at row {flow / 8, slot}. Each edge a bank takes
// one access: the write candidate (the oldest queued write, or the new write when the queue is empty) goes
// first, unless the read lost the bank at the previous edge or the write is a younger packet for the row
// being read. A write that cannot land waits in a four-entry queue, and a read whose row still has an
// older write in the queue takes the youngest such write's data. Decided plays enter a two-entry read
// stage and leave in order, hits through a bank and misses alongside them.
`default_nettype none

module acr_jbuf #(
    parameter FLOWS = 64
) (
    input  wire                                        clk,
    input  wire                                        rst_n,
    input  wire                                        scan_en,

    input  wire                                        wr_valid,
    input  wire [$clog2(FLOWS)-1:0]                    wr_flow,
    input  wire [$clog2(4096 / FLOWS + 1)-2:0]         wr_slot,
    input  wire [63:0]                                 wr_data,
    output reg                                         wr_stop,

    input  wire                                        rd_valid,
    input  wire                                        rd_hit,
    input  wire [$clog2(FLOWS)-1:0]                    rd_flow,
    input  wire [$clog2(4096 / FLOWS + 1)-2:0]         rd_slot,
    output reg                                         rd_full,

    output reg                                         rsp_valid,
    output reg                                         rsp_hit,
    output reg  [$clog2(FLOWS)-1:0]                    rsp_flow,
    output reg  [63:0]                                 rsp_data
);

    localparam FLOW_BITS = $clog2(FLOWS);
    localparam SLOT_BITS = $clog2(4096 / FLOWS + 1) - 1;
    localparam BANKS     = 8;

    // Queue sizing
    // wr_stop is registered and cls_ready follows it one edge later, so after wr_stop rises three more
    // writes can arrive: the transfer taken at the edge where cls_ready falls and the two before it, whose
    // decisions are still under way. We raise wr_stop while any entry is occupied and keep three more.
    localparam DEPTH      = 4;
    localparam STOP_LEVEL = 1;

    // Write queue state
    reg  [DEPTH-1:0]    queue_valid;
    reg  [1:0]          queue_head;
    reg  [1:0]          queue_tail;
    reg  [2:0]          queue_count;
    wire [3*DEPTH-1:0]  queue_bank;
    wire [9*DEPTH-1:0]  queue_row;
    wire [64*DEPTH-1:0] queue_data;

    wire        queue_empty;
    wire [2:0]  head_bank;
    wire [8:0]  head_row;
    wire [63:0] head_data;

    assign queue_empty = (queue_count == 3'd0);
    assign head_bank   = queue_bank[3*queue_head +: 3];
    assign head_row    = queue_row[9*queue_head +: 9];
    assign head_data   = queue_data[64*queue_head +: 64];

    // Write candidate
    wire [2:0]  wr_bank;
    wire [8:0]  wr_row;
    wire        cand_valid;
    wire [2:0]  cand_bank;
    wire [8:0]  cand_row;
    wire [63:0] cand_data;

    assign wr_bank    = wr_flow[2:0];
    assign wr_row     = {wr_flow[FLOW_BITS-1:3], wr_slot};
    assign cand_valid = !queue_empty || wr_valid;
    assign cand_bank  = queue_empty ? wr_bank : head_bank;
    assign cand_row   = queue_empty ? wr_row : head_row;
    assign cand_data  = queue_empty ? wr_data : head_data;

    // Read stage
    // Each decided play carries the set of queue entries that are older than it. A write is older when
    // it was accepted before the play, which holds for every entry queued at the edge where the play is
    // registered. A later write to the same row belongs to the next lap of the slot.
    reg                 first_valid;
    reg                 first_hit;
    reg [FLOW_BITS-1:0] first_flow;
    reg [SLOT_BITS-1:0] first_slot;
    reg [DEPTH-1:0]     first_older;
    reg                 first_waited;
    reg                 second_valid;
    reg                 second_hit;
    reg [FLOW_BITS-1:0] second_flow;
    reg [SLOT_BITS-1:0] second_slot;
    reg [DEPTH-1:0]     second_older;

    wire       read_valid;
    wire [2:0] read_bank;
    wire [8:0] read_row;
    wire [2:0] second_bank;
    wire [8:0] second_row;

    assign read_valid  = first_valid && first_hit;
    assign read_bank   = first_flow[2:0];
    assign read_row    = {first_flow[FLOW_BITS-1:3], first_slot};
    assign second_bank = second_flow[2:0];
    assign second_row  = {second_flow[FLOW_BITS-1:3], second_slot};

    // Bank arbitration
    // A younger write to the row of the waiting second read must not land before that read either.
    wire second_block;
    wire cand_younger;
    wire same_bank;
    wire same_row;
    wire read_go;
    wire read_stall;
    wire write_go;
    wire enqueue;
    wire dequeue;

    assign cand_younger = queue_empty || !first_older[queue_head];
    assign same_bank    = cand_valid && (cand_bank == read_bank);
    assign same_row     = same_bank && (cand_row == read_row);
    assign read_go      = read_valid && (!same_bank || first_waited || (same_row && cand_younger));
    assign read_stall   = read_valid && !read_go;
    assign second_block = second_valid && second_hit && (cand_bank == second_bank) && (cand_row == second_row) && (queue_empty || !second_older[queue_head]);
    assign write_go     = cand_valid && !(read_go && same_bank) && !second_block;
    assign dequeue      = !queue_empty && write_go;
    assign enqueue      = wr_valid && !(queue_empty && write_go);

    // Queue update
    wire [2:0]       queue_count_next;
    wire [DEPTH-1:0] head_mask;
    wire [DEPTH-1:0] tail_mask;
    wire [DEPTH-1:0] queue_valid_next;

    assign queue_count_next = queue_count + {2'd0, enqueue} - {2'd0, dequeue};
    assign head_mask        = {{(DEPTH-1){1'b0}}, dequeue} << queue_head;
    assign tail_mask        = {{(DEPTH-1){1'b0}}, enqueue} << queue_tail;
    assign queue_valid_next = (queue_valid & ~head_mask) | tail_mask;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_valid <= {DEPTH{1'b0}};
            queue_head  <= 2'd0;
            queue_tail  <= 2'd0;
            queue_count <= 3'd0;
            wr_stop     <= 1'b0;
        end else begin
            queue_valid <= queue_valid_next;
            queue_count <= queue_count_next;
            wr_stop     <= (queue_count_next >= STOP_LEVEL);
            if (dequeue) begin
                queue_head <= queue_head + 2'd1;
            end
            if (enqueue) begin
                queue_tail <= queue_tail + 2'd1;
            end
        end
    end

    // Read stage update
    // A read that waited goes at the next edge, so the second entry is needed for one cycle at most.
    // rd_full stops the decisions for that cycle.
    wire first_leaves;
    wire second_load;

    assign first_leaves = first_valid && !read_stall;
    assign second_load  = rd_valid && first_valid && !first_leaves;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            first_valid  <= 1'b0;
            first_hit    <= 1'b0;
            first_flow   <= {FLOW_BITS{1'b0}};
            first_slot   <= {SLOT_BITS{1'b0}};
            first_older  <= {DEPTH{1'b0}};
            first_waited <= 1'b0;
            second_valid <= 1'b0;
            second_hit   <= 1'b0;
            second_flow  <= {FLOW_BITS{1'b0}};
            second_slot  <= {SLOT_BITS{1'b0}};
            second_older <= {DEPTH{1'b0}};
            rd_full      <= 1'b0;
        end else begin
            first_waited <= read_stall;
            second_older <= second_older & ~head_mask;
            if (!first_valid || first_leaves) begin
                if (second_valid) begin
                    first_valid <= 1'b1;
                    first_hit   <= second_hit;
                    first_flow  <= second_flow;
                    first_slot  <= second_slot;
                    first_older <= second_older & ~head_mask;
                end else begin
                    first_valid <= rd_valid;
                    first_hit   <= rd_hit;
                    first_flow  <= rd_flow;
                    first_slot  <= rd_slot;
                    first_older <= queue_valid_next;
                end
                second_valid <= 1'b0;
                rd_full      <= 1'b0;
            end else begin
                first_older <= first_older & ~head_mask;
                if (second_load) begin
                    second_valid <= 1'b1;
                    second_hit   <= rd_hit;
                    second_flow  <= rd_flow;
                    second_slot  <= rd_slot;
                    second_older <= queue_valid_next;
                end
                rd_full <= second_load || second_valid;
            end
        end
    end

    // Queue entries
    genvar entry;
    generate
        for (entry = 0; entry < DEPTH; entry = entry + 1) begin : entry_gen
            wire        entry_clk;
            reg  [2:0]  bank;
            reg  [8:0]  row;
            reg  [63:0] data;

            acr_clock_gate u_gate (
                .clk         (clk),
                .enable      (tail_mask[entry]),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                bank <= wr_bank;
                row  <= wr_row;
                data <= wr_data;
            end

            assign queue_bank[3*entry +: 3]   = bank;
            assign queue_row[9*entry +: 9]    = row;
            assign queue_data[64*entry +: 64] = data;
        end
    endgenerate

    // Forwarding from the queue
    // Only the entry index is kept at the bank edge. That entry cannot leave the queue at the same edge,
    // because the read holds its bank, and its data is taken one edge later.
    reg  [1:0] forward_index;
    reg        forward_found;
    reg  [1:0] position;
    integer    index;

    always @(*) begin
        forward_index = 2'd0;
        forward_found = 1'b0;
        for (index = 0; index < DEPTH; index = index + 1) begin
            position = queue_head + index[1:0];
            if (first_older[position] && (queue_bank[3*position +: 3] == read_bank) && (queue_row[9*position +: 9] == read_row)) begin
                forward_index = position;
                forward_found = 1'b1;
            end
        end
    end

    reg        forward_pending;
    reg  [1:0] forward_entry;
    reg        forward_select;
    reg [63:0] forward_data;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            forward_pending <= 1'b0;
            forward_entry   <= 2'd0;
            forward_select  <= 1'b0;
        end else begin
            forward_pending <= read_go && forward_found;
            forward_entry   <= forward_index;
            forward_select  <= forward_pending;
        end
    end

    always @(posedge clk) begin
        if (forward_pending) begin
            forward_data <= queue_data[64*forward_entry +: 64];
        end
    end

    // Banks
    wire [BANKS-1:0]    bank_read;
    wire [BANKS-1:0]    bank_write;
    reg  [BANKS-1:0]    bank_read_q;
    wire [64*BANKS-1:0] bank_data;

    genvar bank;
    generate
        for (bank = 0; bank < BANKS; bank = bank + 1) begin : bank_gen
            wire        enable;
            wire [8:0]  address;
            wire [63:0] read_data;
            wire        capture_clk;
            reg  [63:0] capture;

            assign bank_read[bank]  = read_go && (read_bank == bank);
            assign bank_write[bank] = write_go && (cand_bank == bank);
            assign enable           = bank_read[bank] || bank_write[bank];
            assign address          = bank_write[bank] ? cand_row : read_row;

            acr_sram_1p_512x64 u_sram (
                .clk        (clk),
                .enable     (enable),
                .write      (bank_write[bank]),
                .address    (address),
                .write_data (cand_data),
                .read_data  (read_data)
            );

            // Read data flop beside the macro
            // A gated clock instead of a load enable keeps a multiplexer off the macro output path.
            acr_clock_gate u_capture_gate (
                .clk         (clk),
                .enable      (bank_read_q[bank]),
                .test_enable (scan_en),
                .gated_clk   (capture_clk)
            );

            always @(posedge capture_clk) begin
                capture <= read_data;
            end

            assign bank_data[64*bank +: 64] = capture;
        end
    endgenerate

    // Spine read multiplexer
    reg  [BANKS-1:0] spine_select;
    reg  [63:0]      spine_data;

    always @(*) begin
        spine_data = 64'd0;
        for (index = 0; index < BANKS; index = index + 1) begin
            spine_data = spine_data | ({64{spine_select[index]}} & bank_data[64*index +: 64]);
        end
    end

    // Response order
    // A play leaves the read stage at its bank edge, and its flow and hit travel with the bank data.
    reg [1:0]           track_valid;
    reg [1:0]           track_hit;
    reg [FLOW_BITS-1:0] track_flow_bank;
    reg [FLOW_BITS-1:0] track_flow_capture;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bank_read_q        <= {BANKS{1'b0}};
            spine_select       <= {BANKS{1'b0}};
            track_valid        <= 2'd0;
            track_hit          <= 2'd0;
            track_flow_bank    <= {FLOW_BITS{1'b0}};
            track_flow_capture <= {FLOW_BITS{1'b0}};
            rsp_valid          <= 1'b0;
            rsp_hit            <= 1'b0;
            rsp_flow           <= {FLOW_BITS{1'b0}};
            rsp_data           <= 64'd0;
        end else begin
            bank_read_q        <= bank_read;
            spine_select       <= bank_read_q;
            track_valid        <= {track_valid[0], first_leaves};
            track_hit          <= {track_hit[0], first_hit};
            track_flow_bank    <= first_flow;
            track_flow_capture <= track_flow_bank;
            rsp_valid          <= track_valid[1];
            rsp_hit            <= track_hit[1];
            rsp_flow           <= track_flow_capture;
            if (|spine_select) begin
                rsp_data <= forward_select ? forward_data : spine_data;
            end
        end
    end

    // Checks
    queue_bound : assert property (@(posedge clk) !(enqueue && !dequeue && (queue_count == DEPTH)));
    read_room   : assert property (@(posedge clk) !(rd_valid && second_valid));
    waited_goes : assert property (@(posedge clk) !(read_stall && first_waited));

endmodule

`default_nettype wire
