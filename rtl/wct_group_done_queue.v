// Eight-entry queue of completed requests, head registered at the port
module wct_group_done_queue (
    input  wire       clk,
    input  wire       rst_n,

    input  wire       push,
    input  wire [6:0] push_row,
    output wire       space,

    output wire       out_valid,
    output wire [6:0] out_row,
    input  wire       out_ready
);

    reg [7:0] valid;
    reg [6:0] row [0:7];

    reg       pop;
    reg [7:0] valid_shifted;
    reg [7:0] write_slot;
    integer   i;

    assign out_valid = valid[0];
    assign out_row = row[0];

    // A request may complete only while the queue can take it together with
    // the push already in flight, because completions are decided a cycle
    // ahead of the push. Pops are left out to keep the path short.
    assign space = !valid[6] || (!valid[7] && !push);

    // The ready input drives only the pop, because the next request must be
    // on the port in the cycle after a transfer.
    always @* begin
        pop = valid[0] && out_ready;
        valid_shifted = pop ? {1'b0, valid[7:1]} : valid;
        for (i = 0; i < 8; i = i + 1) begin
            if (i == 0) begin
                write_slot[i] = push && !valid_shifted[0];
            end else begin
                write_slot[i] = push && !valid_shifted[i] && valid_shifted[i - 1];
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            valid <= 8'b0;
        end else begin
            valid <= valid_shifted | write_slot;
        end
    end

    // Rows are reset so that the port shows no unknown value
    genvar e;
    generate
        for (e = 0; e < 8; e = e + 1) begin : g_entry
            always @(posedge clk) begin
                if (!rst_n) begin
                    row[e] <= 7'd0;
                end else if (write_slot[e]) begin
                    row[e] <= push_row;
                end else if (pop && e < 7) begin
                    row[e] <= row[(e + 1) % 8];
                end
            end
        end
    endgenerate

endmodule
