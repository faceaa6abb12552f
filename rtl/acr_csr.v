// Register port
//
// The clk_csr side takes a host request into holding registers and raises a request level, which crosses
// into clk_core through a synchronizer. The core side copies the holding registers, waits for its slot in
// the event pipeline, performs the access and raises an acknowledge level at the slot's edge 5, which
// crosses back together with the held read data. Global registers and counters live here, and per-flow
// and row reads are answered by the event path inside the slot.
`default_nettype none

module acr_csr #(
    parameter FLOWS = 64
) (
    input  wire                                 clk_core,
    input  wire                                 core_rst_n,
    input  wire                                 clk_csr,
    input  wire                                 csr_rst_n,

    input  wire                                 csr_req,
    output reg                                  csr_ack,
    input  wire                                 csr_we,
    input  wire [15:0]                          csr_addr,
    input  wire [31:0]                          csr_wdata,
    output reg  [31:0]                          csr_rdata,

    output reg                                  reg_req,
    output reg                                  reg_we,
    output reg  [15:0]                          reg_addr,
    output reg  [31:0]                          reg_wdata,
    input  wire                                 reg_grant,
    input  wire                                 reg_rsp_valid,
    input  wire [31:0]                          reg_rsp_data,

    output reg  [15:0]                          cfg_kp,
    output reg  [15:0]                          cfg_ki,
    output reg  [31:0]                          cfg_outlier,
    output reg  [31:0]                          cfg_nominal,
    output reg  [$clog2(4096 / FLOWS + 1)-2:0]  cfg_target,
    output reg  [7:0]                           cfg_resync,
    output reg  [7:0]                           cfg_silence,
    output reg  [15:0]                          cfg_tick,

    input  wire                                 cnt_accept,
    input  wire                                 cnt_late,
    input  wire                                 cnt_dup,
    input  wire                                 cnt_overrun,
    input  wire                                 cnt_outlier,
    input  wire                                 cnt_disabled,
    input  wire                                 cnt_resync
);

    localparam SLOT_BITS = $clog2(4096 / FLOWS + 1) - 1;
    localparam SLOTS     = 1 << SLOT_BITS;

    localparam [31:0]          BLOCK_ID     = 32'h41435231;
    localparam [7:0]           PARAM_FLOWS  = FLOWS[7:0];
    localparam [7:0]           PARAM_SLOTS  = SLOTS[7:0];
    localparam [SLOT_BITS-1:0] TARGET_RESET = 32;

    // Host side, clk_csr
    reg         hold_we;
    reg  [15:0] hold_addr;
    reg  [31:0] hold_wdata;
    reg         request;
    reg  [1:0]  release_delay;
    wire        busy_sync;
    wire        ack_sync;
    wire        accept;
    wire        capture;
    wire        ack_clear;

    assign accept    = csr_rst_n && csr_req && !request && !csr_ack && !busy_sync && !ack_sync;
    assign capture   = request && ack_sync && !csr_ack;
    assign ack_clear = csr_ack && !request && release_delay[1] && !busy_sync && !ack_sync;

    // The holding registers have no reset, so that a clk_csr reset cannot change the values under an
    // access that the core has already seen. They also load only outside that reset, because a core just
    // out of reset can still copy them for the old request after the reset has begun.
    always @(posedge clk_csr) begin
        if (accept) begin
            hold_we    <= csr_we;
            hold_addr  <= csr_addr;
            hold_wdata <= csr_wdata;
        end
    end

    reg  [31:0] read_hold;

    // csr_ack waits for the request level and the core to go idle, never for ack_sync alone. A core reset
    // cuts the core acknowledge short, and following it would end the host transfer with the request level
    // still up, so the core would redo the old access and answer the next request with it. A core leaving
    // reset as the level falls can still start from the old level, so we give its busy three edges to
    // arrive before csr_ack may fall.
    always @(posedge clk_csr or negedge csr_rst_n) begin
        if (!csr_rst_n) begin
            request       <= 1'b0;
            release_delay <= 2'b00;
            csr_ack       <= 1'b0;
            csr_rdata     <= 32'd0;
        end else begin
            if (accept) begin
                request <= 1'b1;
            end else if (csr_ack && !csr_req) begin
                request <= 1'b0;
            end

            release_delay <= (csr_ack && !request) ? {release_delay[0], 1'b1} : 2'b00;

            if (capture) begin
                csr_ack   <= 1'b1;
                csr_rdata <= read_hold;
            end else if (ack_clear) begin
                csr_ack <= 1'b0;
            end
        end
    end

    // Core status into clk_csr
    // These two synchronizers are left out of the clk_csr reset on purpose. They keep showing the core's
    // true levels through a reset of the host side alone, so a new request waits for an access that the
    // core is still completing, and the port samples csr_req again as soon as the reset has released.
    reg core_busy;
    reg core_ack;

    acr_sync #(
        .WIDTH  (1),
        .STAGES (2)
    ) u_busy_sync (
        .clk   (clk_csr),
        .rst_n (1'b1),
        .d     (core_busy),
        .q     (busy_sync)
    );

    acr_sync #(
        .WIDTH  (1),
        .STAGES (2)
    ) u_ack_sync (
        .clk   (clk_csr),
        .rst_n (1'b1),
        .d     (core_ack),
        .q     (ack_sync)
    );

    // Request into clk_core
    wire request_sync;

    acr_sync #(
        .WIDTH  (1),
        .STAGES (2)
    ) u_request_sync (
        .clk   (clk_core),
        .rst_n (core_rst_n),
        .d     (request),
        .q     (request_sync)
    );

    // Core side access
    // slot_edge counts the edges since the grant, which is edge 0 of the access's pipeline slot. The core
    // copies stay in place until edge 7, so register accesses never overlap.
    reg        slot_active;
    reg  [2:0] slot_edge;
    wire       start;
    wire       local_access;
    wire       granted;
    wire       ack_edge;
    wire       finish;

    assign start        = request_sync && !core_busy;
    assign local_access = (reg_addr[15:12] != 4'h1) && (reg_addr[15:12] != 4'h2);
    assign granted      = reg_req && reg_grant;
    assign ack_edge     = slot_active && (slot_edge == 3'd4) && !core_ack;
    assign finish       = core_ack && !request_sync && (slot_edge == 3'd7);

    always @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            core_busy   <= 1'b0;
            core_ack    <= 1'b0;
            reg_req     <= 1'b0;
            slot_active <= 1'b0;
            slot_edge   <= 3'd0;
            reg_we      <= 1'b0;
            reg_addr    <= 16'd0;
            reg_wdata   <= 32'd0;
        end else begin
            if (start) begin
                core_busy <= 1'b1;
                reg_req   <= 1'b1;
                reg_we    <= hold_we;
                reg_addr  <= hold_addr;
                reg_wdata <= hold_wdata;
            end
            if (granted) begin
                reg_req     <= 1'b0;
                slot_active <= 1'b1;
                slot_edge   <= 3'd0;
            end else if (slot_active && (slot_edge != 3'd7)) begin
                slot_edge <= slot_edge + 3'd1;
            end
            if (ack_edge) begin
                core_ack <= 1'b1;
            end
            if (finish) begin
                core_busy   <= 1'b0;
                core_ack    <= 1'b0;
                slot_active <= 1'b0;
            end
        end
    end

    // Read data hold
    // Global registers are sampled at edge 4 of the slot, when every event of an older slot has counted
    // and none of a younger one. Event path answers arrive by edge 4, and an address that nothing answers
    // reads 0. There is no reset here: an acknowledge can still be on its way to clk_csr when rst_core_n
    // asserts, and the word that it qualifies must not change under it.
    reg [31:0] local_data;

    always @(posedge clk_core) begin
        if (granted) begin
            read_hold <= 32'd0;
        end else if (slot_active && !reg_we && local_access && (slot_edge == 3'd3)) begin
            read_hold <= local_data;
        end else if (slot_active && !reg_we && !local_access && !core_ack && reg_rsp_valid) begin
            read_hold <= reg_rsp_data;
        end
    end

    // Global register writes
    // Each field changes at the slot edge where the event pipeline uses it, so every operation of an
    // older slot sees the old value and every operation of a younger slot the new one.
    wire write_local;
    wire write_fill;
    wire write_tick;
    wire write_outlier;
    wire write_gain;
    wire write_nominal;

    assign write_local   = slot_active && reg_we && (reg_addr[15:12] == 4'h0);
    assign write_fill    = write_local && (reg_addr[11:2] == 10'h007) && (slot_edge == 3'd0);
    assign write_tick    = write_local && (reg_addr[11:2] == 10'h008) && (slot_edge == 3'd0);
    assign write_outlier = write_local && (reg_addr[11:2] == 10'h005) && (slot_edge == 3'd2);
    assign write_gain    = write_local && (reg_addr[11:2] == 10'h004) && (slot_edge == 3'd1);
    assign write_nominal = write_local && (reg_addr[11:2] == 10'h006) && (slot_edge == 3'd4);

    // Registers behind a closed clock gate would miss a reset that is already asserted when simulation
    // starts, so the configuration uses load enables and leaves gating to synthesis.
    always @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            cfg_target  <= TARGET_RESET;
            cfg_resync  <= 8'd8;
            cfg_silence <= 8'd64;
            cfg_tick    <= 16'h0FFF;
            cfg_outlier <= 32'h00040000;
            cfg_kp      <= 16'd0;
            cfg_ki      <= 16'd0;
            cfg_nominal <= 32'd0;
        end else begin
            if (write_fill) begin
                cfg_target  <= reg_wdata[SLOT_BITS-1:0];
                cfg_resync  <= reg_wdata[15:8];
                cfg_silence <= reg_wdata[23:16];
            end
            if (write_tick) begin
                cfg_tick <= reg_wdata[15:0];
            end
            if (write_outlier) begin
                cfg_outlier <= reg_wdata;
            end
            if (write_gain) begin
                cfg_kp <= reg_wdata[15:0];
                cfg_ki <= reg_wdata[31:16];
            end
            if (write_nominal) begin
                cfg_nominal <= reg_wdata;
            end
        end
    end

    // Counters
    reg [31:0] count_accept;
    reg [31:0] count_late;
    reg [31:0] count_dup;
    reg [31:0] count_overrun;
    reg [31:0] count_outlier;
    reg [31:0] count_disabled;
    reg [31:0] count_resync;

    always @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            count_accept   <= 32'd0;
            count_late     <= 32'd0;
            count_dup      <= 32'd0;
            count_overrun  <= 32'd0;
            count_outlier  <= 32'd0;
            count_disabled <= 32'd0;
            count_resync   <= 32'd0;
        end else begin
            count_accept   <= count_accept + {31'd0, cnt_accept};
            count_late     <= count_late + {31'd0, cnt_late};
            count_dup      <= count_dup + {31'd0, cnt_dup};
            count_overrun  <= count_overrun + {31'd0, cnt_overrun};
            count_outlier  <= count_outlier + {31'd0, cnt_outlier};
            count_disabled <= count_disabled + {31'd0, cnt_disabled};
            count_resync   <= count_resync + {31'd0, cnt_resync};
        end
    end

    // Global read multiplexer
    always @(*) begin
        local_data = 32'd0;
        if (reg_addr[15:12] == 4'h0) begin
            case (reg_addr[11:2])
                10'h000: local_data = BLOCK_ID;
                10'h001: local_data = {16'd0, PARAM_SLOTS, PARAM_FLOWS};
                10'h004: local_data = {cfg_ki, cfg_kp};
                10'h005: local_data = cfg_outlier;
                10'h006: local_data = cfg_nominal;
                10'h007: local_data = {8'd0, cfg_silence, cfg_resync, {(8 - SLOT_BITS){1'b0}}, cfg_target};
                10'h008: local_data = {16'd0, cfg_tick};
                10'h010: local_data = count_accept;
                10'h011: local_data = count_late;
                10'h012: local_data = count_dup;
                10'h013: local_data = count_overrun;
                10'h014: local_data = count_outlier;
                10'h015: local_data = count_disabled;
                10'h016: local_data = count_resync;
                default: local_data = 32'd0;
            endcase
        end
    end

endmodule

`default_nettype wire
