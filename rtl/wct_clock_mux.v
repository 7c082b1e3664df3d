// Root clock mux, scan clock in test mode
module wct_clock_mux (
    input  wire clk,
    input  wire scan_clk,
    input  wire test_mode,
    output wire clk_out
);

    assign clk_out = test_mode ? scan_clk : clk;

endmodule
