// Clock gate on ICGx1, test enable on scan_en
module wct_clock_gate (
    input  wire clk,
    input  wire enable,
    input  wire scan_en,
    output wire gclk
);

    ICGx1_ASAP7_75t_R u_icg (
        .CLK  (clk),
        .ENA  (enable),
        .SE   (scan_en),
        .GCLK (gclk)
    );

endmodule
