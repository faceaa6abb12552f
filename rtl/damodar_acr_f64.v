// Damodar-ACR at 64 flows, a whole STM-1 in one block
`default_nettype none

module damodar_acr_f64 (
    input  wire        clk_core,
    input  wire        rst_core_n,
    input  wire        clk_csr,
    input  wire        rst_csr_n,
    input  wire        test_mode,
    input  wire        scan_en,
    input  wire [7:0]  scan_in,
    output wire [7:0]  scan_out,

    input  wire        cls_valid,
    output wire        cls_ready,
    input  wire [5:0]  cls_flow,
    input  wire [15:0] cls_seq,
    input  wire [31:0] cls_time,
    input  wire [63:0] cls_data,

    input  wire        map_req_valid,
    output wire        map_req_ready,
    input  wire [5:0]  map_req_flow,
    output wire        map_rsp_valid,
    output wire [5:0]  map_rsp_flow,
    output wire [63:0] map_rsp_data,
    output wire        map_freq_valid,
    output wire [5:0]  map_freq_flow,
    output wire [31:0] map_freq_word,

    input  wire        csr_req,
    output wire        csr_ack,
    input  wire        csr_we,
    input  wire [15:0] csr_addr,
    input  wire [31:0] csr_wdata,
    output wire [31:0] csr_rdata
);

    localparam FLOWS = 64;

    damodar_acr #(
        .FLOWS (FLOWS)
    ) u_acr (
        .clk_core       (clk_core),
        .rst_core_n     (rst_core_n),
        .clk_csr        (clk_csr),
        .rst_csr_n      (rst_csr_n),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .scan_in        (scan_in),
        .scan_out       (scan_out),
        .cls_valid      (cls_valid),
        .cls_ready      (cls_ready),
        .cls_flow       (cls_flow),
        .cls_seq        (cls_seq),
        .cls_time       (cls_time),
        .cls_data       (cls_data),
        .map_req_valid  (map_req_valid),
        .map_req_ready  (map_req_ready),
        .map_req_flow   (map_req_flow),
        .map_rsp_valid  (map_rsp_valid),
        .map_rsp_flow   (map_rsp_flow),
        .map_rsp_data   (map_rsp_data),
        .map_freq_valid (map_freq_valid),
        .map_freq_flow  (map_freq_flow),
        .map_freq_word  (map_freq_word),
        .csr_req        (csr_req),
        .csr_ack        (csr_ack),
        .csr_we         (csr_we),
        .csr_addr       (csr_addr),
        .csr_wdata      (csr_wdata),
        .csr_rdata      (csr_rdata)
    );

endmodule

`default_nettype wire
