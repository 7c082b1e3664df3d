// Queued PERSIST requests of one DIMM and their acknowledgments
//
// A PERSIST is entered here when it transfers at the port and leaves when its
// marker reaches the group table, so that an acknowledgment can be counted
// while the marker still waits in the DIMM queue. An acknowledgment that the
// open row does not take marks the oldest unmarked request of its group,
// which may be the one entering in the same cycle. A marker takes out the
// oldest request of its group and carries that request's mark into the row.
module wct_group_persist #(
    // The DIMM queue with its port register holds eight requests, and two
    // more markers can be on their way from the issue unit.
    parameter DEPTH = 10
) (
    input  wire       clk,
    input  wire       rst_n,

    input  wire       push,
    input  wire [4:0] push_group,

    input  wire       take,
    input  wire [4:0] take_group,
    output reg        take_acked,

    input  wire       ack_valid,
    input  wire [4:0] ack_group,
    output reg        ack_match
);

    reg [DEPTH-1:0] valid;
    reg [DEPTH-1:0] acked;
    reg [4:0]       group [0:DEPTH-1];

    reg [DEPTH-1:0] ack_hit;
    reg [DEPTH-1:0] ack_first;
    reg [DEPTH-1:0] take_hit;
    reg [DEPTH-1:0] take_first;
    reg [DEPTH-1:0] shift;
    reg [DEPTH-1:0] acked_marked;
    reg [DEPTH-1:0] valid_shifted;
    reg [DEPTH-1:0] acked_shifted;
    reg [DEPTH-1:0] write_slot;
    reg             ack_seen;
    reg             push_hit;
    reg             take_seen;
    integer         i;
    integer         j;

    // Acknowledgment and take matches
    // The match ignores ack_valid, so that the row's own check stays off
    // its path.
    always @* begin
        for (i = 0; i < DEPTH; i = i + 1) begin
            ack_hit[i] = valid[i] && !acked[i] && group[i] == ack_group;
            take_hit[i] = take && valid[i] && group[i] == take_group;
        end

        ack_seen = 1'b0;
        take_seen = 1'b0;
        for (i = 0; i < DEPTH; i = i + 1) begin
            ack_first[i] = ack_hit[i] && !ack_seen;
            ack_seen = ack_seen || ack_hit[i];
            take_first[i] = take_hit[i] && !take_seen;
            take_seen = take_seen || take_hit[i];
            shift[i] = take_seen;
        end
        push_hit = push && push_group == ack_group;
        ack_match = ack_seen || push_hit;

        acked_marked = acked | (ack_first & {DEPTH{ack_valid}});
        take_acked = |(take_first & acked_marked);
    end

    // Close the gap and append
    always @* begin
        for (j = 0; j < DEPTH; j = j + 1) begin
            if (j == DEPTH - 1) begin
                valid_shifted[j] = valid[j] && !shift[j];
                acked_shifted[j] = acked_marked[j] && !shift[j];
            end else begin
                valid_shifted[j] = shift[j] ? valid[j + 1] : valid[j];
                acked_shifted[j] = shift[j] ? acked_marked[j + 1] : acked_marked[j];
            end
        end
        for (j = 0; j < DEPTH; j = j + 1) begin
            if (j == 0) begin
                write_slot[j] = push && !valid_shifted[0];
            end else begin
                write_slot[j] = push && !valid_shifted[j] && valid_shifted[j - 1];
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            valid <= {DEPTH{1'b0}};
            acked <= {DEPTH{1'b0}};
        end else begin
            valid <= valid_shifted | write_slot;
            acked <= (acked_shifted & ~write_slot) | (write_slot & {DEPTH{ack_valid && !ack_seen && push_hit}});
        end
    end

    genvar e;
    generate
        for (e = 0; e < DEPTH; e = e + 1) begin : g_entry
            always @(posedge clk) begin
                if (write_slot[e]) begin
                    group[e] <= push_group;
                end else if (shift[e] && e < DEPTH - 1) begin
                    group[e] <= group[(e + 1) % DEPTH];
                end
            end
        end
    endgenerate

endmodule
