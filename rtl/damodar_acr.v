// Damodar-ACR adaptive clock recovery block
`default_nettype none

module damodar_acr #(
    parameter FLOWS = 48
) (
    input  wire                      clk_core,
    input  wire                      rst_core_n,
    input  wire                      clk_csr,
    input  wire                      rst_csr_n,
    input  wire                      test_mode,
    input  wire                      scan_en,
    input  wire [7:0]                scan_in,
    output wire [7:0]                scan_out,

    input  wire                      cls_valid,
    output wire                      cls_ready,
    input  wire [$clog2(FLOWS)-1:0]  cls_flow,
    input  wire [15:0]               cls_seq,
    input  wire [31:0]               cls_time,
    input  wire [63:0]               cls_data,

    input  wire                      map_req_valid,
    output wire                      map_req_ready,
    input  wire [$clog2(FLOWS)-1:0]  map_req_flow,
    output wire                      map_rsp_valid,
    output wire [$clog2(FLOWS)-1:0]  map_rsp_flow,
    output wire [63:0]               map_rsp_data,
    output wire                      map_freq_valid,
    output wire [$clog2(FLOWS)-1:0]  map_freq_flow,
    output wire [31:0]               map_freq_word,

    input  wire                      csr_req,
    output wire                      csr_ack,
    input  wire                      csr_we,
    input  wire [15:0]               csr_addr,
    input  wire [31:0]               csr_wdata,
    output wire [31:0]               csr_rdata
);

    localparam FLOW_BITS = $clog2(FLOWS);
    localparam SLOT_BITS = $clog2(4096 / FLOWS + 1) - 1;

    // Supported sizes
    // The tracker and holdover macros keep eight entries per flow in 512 rows, and the bank rows hold 64 slots
    // for eight flows a bank, so every memory map fits only for 48 to 64 flows.
    generate
        if (FLOWS < 48 || FLOWS > 64) begin : flows_out_of_range
            $fatal(1, "FLOWS must lie within 48 to 64");
        end
    endgenerate

    // Scan chains are stitched after synthesis
    wire [7:0] unused_scan_in;

    assign unused_scan_in = scan_in;
    assign scan_out       = 8'd0;

    // Resets
    wire core_rst_n;
    wire csr_rst_n;

    acr_reset_sync u_core_reset (
        .clk       (clk_core),
        .rst_n_in  (rst_core_n),
        .test_mode (test_mode),
        .rst_n_out (core_rst_n)
    );

    acr_reset_sync u_csr_reset (
        .clk       (clk_csr),
        .rst_n_in  (rst_csr_n),
        .test_mode (test_mode),
        .rst_n_out (csr_rst_n)
    );

    // Payload writes
    wire                 wr_valid;
    wire [FLOW_BITS-1:0] wr_flow;
    wire [SLOT_BITS-1:0] wr_slot;
    wire [63:0]          wr_data;
    wire                 wr_stop;

    // Plays and bank reads
    wire                 play_valid;
    wire [FLOW_BITS-1:0] play_flow;
    wire                 play_hit;
    wire [SLOT_BITS-1:0] play_slot;
    wire                 rd_valid;
    wire                 rd_hit;
    wire [FLOW_BITS-1:0] rd_flow;
    wire [SLOT_BITS-1:0] rd_slot;
    wire                 rd_full;
    wire                 rsp_valid;
    wire                 rsp_hit;
    wire [FLOW_BITS-1:0] rsp_flow;
    wire [63:0]          rsp_data;

    // Register accesses
    wire                 reg_req;
    wire                 reg_we;
    wire [15:0]          reg_addr;
    wire [31:0]          reg_wdata;
    wire                 reg_grant;
    wire                 reg_rsp_valid;
    wire [31:0]          reg_rsp_data;
    wire                 flow_rsp_valid;
    wire [31:0]          flow_rsp_data;
    wire                 row_rsp_valid;
    wire [31:0]          row_rsp_data;

    // Configuration
    wire [15:0]          cfg_kp;
    wire [15:0]          cfg_ki;
    wire [31:0]          cfg_outlier;
    wire [31:0]          cfg_nominal;
    wire [SLOT_BITS-1:0] cfg_target;
    wire [7:0]           cfg_resync;
    wire [7:0]           cfg_silence;
    wire [15:0]          cfg_tick;

    // Counter strobes
    wire                 cnt_accept;
    wire                 cnt_late;
    wire                 cnt_dup;
    wire                 cnt_overrun;
    wire                 cnt_outlier;
    wire                 cnt_disabled;
    wire                 cnt_resync;

    // Input register, edge 0
    wire                 issue_event;
    wire                 issue_flow_access;
    wire                 issue_row_read;
    wire                 issue_fallback;
    wire                 issue_nominal;
    wire                 issue_write;
    wire [FLOW_BITS-1:0] issue_flow;
    wire                 issue_flow_ok;
    wire [15:0]          issue_seq;
    wire [31:0]          issue_time;
    wire [1:0]           issue_word;
    wire                 accept;
    wire [2:0]           arrival_index;

    // Flow table decision, edge 1
    wire                 decision_accept;
    wire                 decision_fallback;
    wire                 decision_nominal;
    wire                 decision_holdover_end;
    wire                 decision_row_read;
    wire [FLOW_BITS-1:0] decision_flow;
    wire [2:0]           decision_index;
    wire                 decision_older1;
    wire                 decision_older2;
    wire                 decision_older5;
    wire                 decision_restart;
    wire                 decision_integrator;
    wire [7:0]           decision_fill_error;
    wire                 decision_history;
    wire [2:0]           decision_history_entry;

    // Merge between loop filter and tracker
    wire                 merge_event;
    wire                 merge_older1;
    wire                 merge_older2;
    wire                 merge_older5;
    wire [31:0]          previous_transit;
    wire [31:0]          previous_quad;
    wire [31:0]          older_pair;
    wire [31:0]          older_quad;
    wire [31:0]          transit;
    wire [31:0]          ring_pair_data;
    wire [31:0]          ring_quad_data;
    wire [31:0]          merge_transit;
    wire [31:0]          merge_pair;
    wire [31:0]          merge_quad;
    wire                 merge_outlier;

    // Ring write-back
    wire                 ring_write;
    wire [FLOW_BITS-1:0] ring_write_flow;
    wire [2:0]           ring_write_index;
    wire [31:0]          ring_write_pair;
    wire [31:0]          ring_write_quad;

    // History and fallback
    wire                 history_write;
    wire [FLOW_BITS+2:0] history_address;
    wire [63:0]          history_data;
    wire                 fb_pending;
    wire [FLOW_BITS-1:0] fb_pending_flow;
    wire [3:0]           fb_pending_count;
    wire [2:0]           fb_pending_index;
    wire                 fb_take;
    wire                 fb_req;
    wire [FLOW_BITS-1:0] fb_flow;
    wire [31:0]          fb_word;
    wire                 fb_nominal;
    wire                 fb_grant;

    acr_ingress #(
        .FLOWS (FLOWS)
    ) u_ingress (
        .clk               (clk_core),
        .rst_n             (core_rst_n),
        .cls_valid         (cls_valid),
        .cls_ready         (cls_ready),
        .cls_flow          (cls_flow),
        .cls_seq           (cls_seq),
        .cls_time          (cls_time),
        .cls_data          (cls_data),
        .reg_req           (reg_req),
        .reg_we            (reg_we),
        .reg_addr          (reg_addr),
        .reg_wdata         (reg_wdata),
        .reg_grant         (reg_grant),
        .reg_rsp_valid     (reg_rsp_valid),
        .reg_rsp_data      (reg_rsp_data),
        .flow_rsp_valid    (flow_rsp_valid),
        .flow_rsp_data     (flow_rsp_data),
        .row_rsp_valid     (row_rsp_valid),
        .row_rsp_data      (row_rsp_data),
        .fb_req            (fb_req),
        .fb_flow           (fb_flow),
        .fb_word           (fb_word),
        .fb_nominal        (fb_nominal),
        .fb_grant          (fb_grant),
        .issue_event       (issue_event),
        .issue_flow_access (issue_flow_access),
        .issue_row_read    (issue_row_read),
        .issue_fallback    (issue_fallback),
        .issue_write       (issue_write),
        .issue_flow        (issue_flow),
        .issue_flow_ok     (issue_flow_ok),
        .issue_seq         (issue_seq),
        .issue_time        (issue_time),
        .issue_nominal     (issue_nominal),
        .issue_word        (issue_word),
        .accept            (accept),
        .wr_valid          (wr_valid),
        .wr_flow           (wr_flow),
        .wr_slot           (wr_slot),
        .wr_data           (wr_data),
        .wr_stop           (wr_stop)
    );

    acr_flowtable #(
        .FLOWS (FLOWS)
    ) u_flowtable (
        .clk                    (clk_core),
        .rst_n                  (core_rst_n),
        .scan_en                (scan_en),
        .issue_event            (issue_event),
        .issue_flow_access      (issue_flow_access),
        .issue_row_read         (issue_row_read),
        .issue_fallback         (issue_fallback),
        .issue_nominal          (issue_nominal),
        .issue_write            (issue_write),
        .issue_flow             (issue_flow),
        .issue_flow_ok          (issue_flow_ok),
        .issue_seq              (issue_seq),
        .issue_enable_field     (issue_time[0]),
        .issue_word             (issue_word),
        .accept                 (accept),
        .arrival_index          (arrival_index),
        .decision_accept        (decision_accept),
        .decision_fallback      (decision_fallback),
        .decision_nominal       (decision_nominal),
        .decision_holdover_end  (decision_holdover_end),
        .decision_row_read      (decision_row_read),
        .decision_flow          (decision_flow),
        .decision_index         (decision_index),
        .decision_older1        (decision_older1),
        .decision_older2        (decision_older2),
        .decision_older5        (decision_older5),
        .decision_restart       (decision_restart),
        .decision_integrator    (decision_integrator),
        .decision_fill_error    (decision_fill_error),
        .decision_history       (decision_history),
        .decision_history_entry (decision_history_entry),
        .play_valid             (play_valid),
        .play_flow              (play_flow),
        .play_hit               (play_hit),
        .play_slot              (play_slot),
        .cfg_target             (cfg_target),
        .cfg_resync             (cfg_resync),
        .cfg_silence            (cfg_silence),
        .cfg_tick               (cfg_tick),
        .fb_pending             (fb_pending),
        .fb_pending_flow        (fb_pending_flow),
        .fb_pending_count       (fb_pending_count),
        .fb_pending_index       (fb_pending_index),
        .fb_take                (fb_take),
        .flow_rsp_valid         (flow_rsp_valid),
        .flow_rsp_data          (flow_rsp_data),
        .cnt_accept             (cnt_accept),
        .cnt_late               (cnt_late),
        .cnt_dup                (cnt_dup),
        .cnt_overrun            (cnt_overrun),
        .cnt_disabled           (cnt_disabled),
        .cnt_resync             (cnt_resync)
    );

    acr_tracker #(
        .FLOWS (FLOWS)
    ) u_tracker (
        .clk              (clk_core),
        .rst_n            (core_rst_n),
        .issue_event      (issue_event),
        .issue_flow       (issue_flow),
        .issue_flow_ok    (issue_flow_ok),
        .issue_seq        (issue_seq),
        .issue_time       (issue_time),
        .arrival_index    (arrival_index),
        .merge_event      (merge_event),
        .merge_older1     (merge_older1),
        .merge_older2     (merge_older2),
        .merge_older5     (merge_older5),
        .previous_transit (previous_transit),
        .previous_quad    (previous_quad),
        .older_pair       (older_pair),
        .older_quad       (older_quad),
        .transit          (transit),
        .ring_pair_data   (ring_pair_data),
        .ring_quad_data   (ring_quad_data),
        .merge_transit    (merge_transit),
        .merge_pair       (merge_pair),
        .merge_quad       (merge_quad),
        .merge_outlier    (merge_outlier),
        .ring_write       (ring_write),
        .ring_write_flow  (ring_write_flow),
        .ring_write_index (ring_write_index),
        .ring_write_pair  (ring_write_pair),
        .ring_write_quad  (ring_write_quad),
        .cfg_outlier      (cfg_outlier),
        .cnt_outlier      (cnt_outlier)
    );

    acr_loopfilter #(
        .FLOWS (FLOWS)
    ) u_loopfilter (
        .clk                    (clk_core),
        .rst_n                  (core_rst_n),
        .scan_en                (scan_en),
        .issue_event            (issue_event),
        .issue_row_read         (issue_row_read),
        .issue_flow             (issue_flow),
        .issue_flow_ok          (issue_flow_ok),
        .issue_seq              (issue_seq),
        .issue_word             (issue_word),
        .decision_accept        (decision_accept),
        .decision_fallback      (decision_fallback),
        .decision_nominal       (decision_nominal),
        .decision_row_read      (decision_row_read),
        .decision_flow          (decision_flow),
        .decision_index         (decision_index),
        .decision_older1        (decision_older1),
        .decision_older2        (decision_older2),
        .decision_older5        (decision_older5),
        .decision_restart       (decision_restart),
        .decision_integrator    (decision_integrator),
        .decision_fill_error    (decision_fill_error),
        .decision_history       (decision_history),
        .decision_history_entry (decision_history_entry),
        .merge_event            (merge_event),
        .merge_older1           (merge_older1),
        .merge_older2           (merge_older2),
        .merge_older5           (merge_older5),
        .previous_transit       (previous_transit),
        .previous_quad          (previous_quad),
        .older_pair             (older_pair),
        .older_quad             (older_quad),
        .transit                (transit),
        .ring_pair_data         (ring_pair_data),
        .ring_quad_data         (ring_quad_data),
        .merge_transit          (merge_transit),
        .merge_pair             (merge_pair),
        .merge_quad             (merge_quad),
        .merge_outlier          (merge_outlier),
        .ring_write             (ring_write),
        .ring_write_flow        (ring_write_flow),
        .ring_write_index       (ring_write_index),
        .ring_write_pair        (ring_write_pair),
        .ring_write_quad        (ring_write_quad),
        .cfg_kp                 (cfg_kp),
        .cfg_ki                 (cfg_ki),
        .cfg_nominal            (cfg_nominal),
        .map_freq_valid         (map_freq_valid),
        .map_freq_flow          (map_freq_flow),
        .map_freq_word          (map_freq_word),
        .history_write          (history_write),
        .history_address        (history_address),
        .history_data           (history_data),
        .row_rsp_valid          (row_rsp_valid),
        .row_rsp_data           (row_rsp_data)
    );

    acr_holdover #(
        .FLOWS (FLOWS)
    ) u_holdover (
        .clk               (clk_core),
        .rst_n             (core_rst_n),
        .history_write     (history_write),
        .history_address   (history_address),
        .history_data      (history_data),
        .fb_pending        (fb_pending),
        .fb_pending_flow   (fb_pending_flow),
        .fb_pending_count  (fb_pending_count),
        .fb_pending_index  (fb_pending_index),
        .fb_take           (fb_take),
        .holdover_end      (decision_holdover_end),
        .holdover_end_flow (decision_flow),
        .fb_req            (fb_req),
        .fb_flow           (fb_flow),
        .fb_word           (fb_word),
        .fb_nominal        (fb_nominal),
        .fb_grant          (fb_grant)
    );

    acr_jbuf #(
        .FLOWS (FLOWS)
    ) u_jbuf (
        .clk       (clk_core),
        .rst_n     (core_rst_n),
        .scan_en   (scan_en),
        .wr_valid  (wr_valid),
        .wr_flow   (wr_flow),
        .wr_slot   (wr_slot),
        .wr_data   (wr_data),
        .wr_stop   (wr_stop),
        .rd_valid  (rd_valid),
        .rd_hit    (rd_hit),
        .rd_flow   (rd_flow),
        .rd_slot   (rd_slot),
        .rd_full   (rd_full),
        .rsp_valid (rsp_valid),
        .rsp_hit   (rsp_hit),
        .rsp_flow  (rsp_flow),
        .rsp_data  (rsp_data)
    );

    acr_playout #(
        .FLOWS (FLOWS)
    ) u_playout (
        .clk           (clk_core),
        .rst_n         (core_rst_n),
        .map_req_valid (map_req_valid),
        .map_req_ready (map_req_ready),
        .map_req_flow  (map_req_flow),
        .map_rsp_valid (map_rsp_valid),
        .map_rsp_flow  (map_rsp_flow),
        .map_rsp_data  (map_rsp_data),
        .play_valid    (play_valid),
        .play_flow     (play_flow),
        .play_hit      (play_hit),
        .play_slot     (play_slot),
        .rd_valid      (rd_valid),
        .rd_hit        (rd_hit),
        .rd_flow       (rd_flow),
        .rd_slot       (rd_slot),
        .rd_full       (rd_full),
        .rsp_valid     (rsp_valid),
        .rsp_hit       (rsp_hit),
        .rsp_flow      (rsp_flow),
        .rsp_data      (rsp_data)
    );

    acr_csr #(
        .FLOWS (FLOWS)
    ) u_csr (
        .clk_core      (clk_core),
        .core_rst_n    (core_rst_n),
        .clk_csr       (clk_csr),
        .csr_rst_n     (csr_rst_n),
        .csr_req       (csr_req),
        .csr_ack       (csr_ack),
        .csr_we        (csr_we),
        .csr_addr      (csr_addr),
        .csr_wdata     (csr_wdata),
        .csr_rdata     (csr_rdata),
        .reg_req       (reg_req),
        .reg_we        (reg_we),
        .reg_addr      (reg_addr),
        .reg_wdata     (reg_wdata),
        .reg_grant     (reg_grant),
        .reg_rsp_valid (reg_rsp_valid),
        .reg_rsp_data  (reg_rsp_data),
        .cfg_kp        (cfg_kp),
        .cfg_ki        (cfg_ki),
        .cfg_outlier   (cfg_outlier),
        .cfg_nominal   (cfg_nominal),
        .cfg_target    (cfg_target),
        .cfg_resync    (cfg_resync),
        .cfg_silence   (cfg_silence),
        .cfg_tick      (cfg_tick),
        .cnt_accept    (cnt_accept),
        .cnt_late      (cnt_late),
        .cnt_dup       (cnt_dup),
        .cnt_overrun   (cnt_overrun),
        .cnt_outlier   (cnt_outlier),
        .cnt_disabled  (cnt_disabled),
        .cnt_resync    (cnt_resync)
    );

endmodule

`default_nettype wire
