// Flop-chain synchronizer
`default_nettype none

module acr_sync #(
    parameter WIDTH  = 1,
    parameter STAGES = 2
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire [WIDTH-1:0] d,
    output wire [WIDTH-1:0] q
);

    // The flow finds the metastable first stage by the name sync_meta.
    reg [WIDTH-1:0]              sync_meta;
    reg [WIDTH*(STAGES-1)-1:0]   sync_hold;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sync_meta <= {WIDTH{1'b0}};
        end else begin
            sync_meta <= d;
        end
    end

    generate
        if (STAGES == 2) begin : chain_short
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    sync_hold <= {WIDTH{1'b0}};
                end else begin
                    sync_hold <= sync_meta;
                end
            end
        end else begin : chain_long
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    sync_hold <= {(WIDTH*(STAGES-1)){1'b0}};
                end else begin
                    sync_hold <= {sync_hold[WIDTH*(STAGES-2)-1:0], sync_meta};
                end
            end
        end
    endgenerate

    assign q = sync_hold[WIDTH*(STAGES-1)-1 -: WIDTH];

endmodule

`default_nettype wire
