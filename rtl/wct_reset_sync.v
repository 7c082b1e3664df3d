// Reset synchronizer, asynchronous assert and synchronous release
module wct_reset_sync (
    input  wire clk,
    input  wire rst_n_in,
    output wire rst_n_out
);

    reg meta;
    reg sync;

    // These two flops are the only ones with an asynchronous clear, so they
    // map to DFFASRHQNx1 and stay out of the scan chains.
    always @(posedge clk or negedge rst_n_in) begin
        if (!rst_n_in) begin
            meta <= 1'b0;
            sync <= 1'b0;
        end else begin
            meta <= 1'b1;
            sync <= meta;
        end
    end

    assign rst_n_out = sync;

endmodule
