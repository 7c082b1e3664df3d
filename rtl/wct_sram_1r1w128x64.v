// 128x64 register file, one read and one masked write a cycle
module wct_sram_1r1w128x64 (
    input  wire        clk,
    input  wire        ren,
    input  wire [6:0]  raddr,
    output wire [63:0] rdata,
    input  wire        wen,
    input  wire [6:0]  waddr,
    input  wire [63:0] wdata,
    input  wire [63:0] wmask
);

    fakeregfile_128x64 u_macro (
        .rclk      (clk),
        .wclk      (clk),
        .ren_in    (ren),
        .raddr_in  (raddr),
        .rdata_out (rdata),
        .wen_in    (wen),
        .waddr_in  (waddr),
        .wdata_in  (wdata),
        .wmask_in  (wmask)
    );

endmodule
