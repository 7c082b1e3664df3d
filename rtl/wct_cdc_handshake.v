// Four-phase request and reply between two asynchronous clocks. The source
// holds its request word while req is high, and the destination takes it
// once the synchronized req rises, answers in the next cycle and holds the
// reply while ack is high. Both sides are reset together when either reset
// pin is low.
module wct_cdc_handshake #(
    parameter REQUEST_WIDTH = 32,
    parameter REPLY_WIDTH   = 32
) (
    input  wire                     src_clk,
    input  wire                     src_pin_rst_n,
    input  wire                     src_valid,
    input  wire [REQUEST_WIDTH-1:0] src_request,
    output wire                     src_busy,
    output reg                      src_done,
    output reg  [REPLY_WIDTH-1:0]   src_reply,

    input  wire                     dst_clk,
    input  wire                     dst_pin_rst_n,
    output reg                      dst_valid,
    output reg  [REQUEST_WIDTH-1:0] dst_request,
    input  wire [REPLY_WIDTH-1:0]   dst_reply
);

    // Resets of both sides
    wire both_pins_rst_n = src_pin_rst_n & dst_pin_rst_n;
    wire src_rst_n;
    wire dst_rst_n;

    wct_reset_sync u_src_reset_sync (
        .clk       (src_clk),
        .rst_n_in  (both_pins_rst_n),
        .rst_n_out (src_rst_n)
    );

    wct_reset_sync u_dst_reset_sync (
        .clk       (dst_clk),
        .rst_n_in  (both_pins_rst_n),
        .rst_n_out (dst_rst_n)
    );

    // Request and acknowledge crossings
    reg                     req;
    reg [REQUEST_WIDTH-1:0] request_held;
    reg                     ack;
    reg [REPLY_WIDTH-1:0]   reply_held;
    wire                    req_synced;
    wire                    ack_synced;

    wct_sync u_req_sync (
        .clk   (dst_clk),
        .rst_n (dst_rst_n),
        .d     (req),
        .q     (req_synced)
    );

    wct_sync u_ack_sync (
        .clk   (src_clk),
        .rst_n (src_rst_n),
        .d     (ack),
        .q     (ack_synced)
    );

    // Source side
    // The source is busy from its request until ack has fallen again, and
    // also while its side is in reset, so that no request is taken then.
    assign src_busy = req | ack_synced | ~src_rst_n;

    wire start = src_valid & ~src_busy;
    wire finish = req & ack_synced;

    always @(posedge src_clk) begin
        if (!src_rst_n) begin
            req <= 1'b0;
            src_done <= 1'b0;
        end else begin
            src_done <= finish;
            if (start) begin
                req <= 1'b1;
            end else if (finish) begin
                req <= 1'b0;
            end
        end
    end

    always @(posedge src_clk) begin
        if (start) begin
            request_held <= src_request;
        end
    end

    always @(posedge src_clk) begin
        if (finish) begin
            src_reply <= reply_held;
        end
    end

    // Destination side
    wire take = req_synced & ~ack & ~dst_valid;

    always @(posedge dst_clk) begin
        if (!dst_rst_n) begin
            dst_valid <= 1'b0;
            ack <= 1'b0;
        end else begin
            dst_valid <= take;
            if (dst_valid) begin
                ack <= 1'b1;
            end else if (!req_synced) begin
                ack <= 1'b0;
            end
        end
    end

    always @(posedge dst_clk) begin
        if (take) begin
            dst_request <= request_held;
        end
    end

    always @(posedge dst_clk) begin
        if (dst_valid) begin
            reply_held <= dst_reply;
        end
    end

endmodule
