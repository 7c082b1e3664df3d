// East command port register
module wct_cmd_if (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        grant_valid,
    input  wire [9:0]  grant_id,
    input  wire [39:0] grant_addr,
    input  wire [4:0]  grant_group,

    output reg         cmd_wr_valid,
    output reg  [39:0] cmd_wr_addr,
    output reg  [9:0]  cmd_wr_id,
    output reg  [4:0]  cmd_wr_group
);

    always @(posedge clk) begin
        if (!rst_n) begin
            cmd_wr_valid <= 1'b0;
        end else begin
            cmd_wr_valid <= grant_valid;
        end
    end

    // Fields change only with a grant
    always @(posedge clk) begin
        if (grant_valid) begin
            cmd_wr_addr <= grant_addr;
            cmd_wr_id <= grant_id;
            cmd_wr_group <= grant_group;
        end
    end

endmodule
