// Reset synchronizer, asynchronous assert and synchronous release
`default_nettype none

module acr_reset_sync (
    input  wire clk,
    input  wire rst_n_in,
    input  wire test_mode,
    output wire rst_n_out
);

    wire released;

    acr_sync #(
        .WIDTH  (1),
        .STAGES (2)
    ) u_release (
        .clk   (clk),
        .rst_n (rst_n_in),
        .d     (1'b1),
        .q     (released)
    );

    // Scan test drives the reset straight from the port so that the flops behind it stay controllable.
    assign rst_n_out = test_mode ? rst_n_in : released;

endmodule

`default_nettype wire
