// Ring node, register handshake and register file
module wct_ring (
    input  wire        ring_clk,
    input  wire        core_clk,
    input  wire        ring_rst_n,
    input  wire        core_rst_n,
    input  wire        node_rst_n,
    input  wire        rst_n,

    input  wire        ring_in_valid,
    input  wire [31:0] ring_in_data,
    output wire        ring_out_valid,
    output wire [31:0] ring_out_data,

    input  wire [8:0]  limit0,
    input  wire [8:0]  limit1,
    input  wire [8:0]  limit2,
    input  wire [8:0]  limit3,
    input  wire [8:0]  credit0,
    input  wire [8:0]  credit1,
    input  wire [8:0]  credit2,
    input  wire [8:0]  credit3,
    input  wire [3:0]  credits_home,
    input  wire        sweep_done,
    input  wire [10:0] err,
    input  wire [2:0]  drop_count,
    input  wire        write_granted,
    input  wire [1:0]  lookups_taken,
    input  wire [1:0]  blocks,
    input  wire [1:0]  completions,
    input  wire [6:0]  cam_high,
    input  wire [4:0]  fifo_high0,
    input  wire [4:0]  fifo_high1,
    input  wire [10:0] in_flight,

    output wire [3:0]  enable,
    output wire [3:0]  online,
    output wire        lim_wr_valid,
    output wire [1:0]  lim_wr_dimm,
    output wire [8:0]  lim_wr_value
);

    wire        access_valid;
    wire [44:0] access_request;
    wire        access_busy;
    wire        access_done;
    wire [31:0] access_reply;
    wire        register_valid;
    wire [44:0] register_request;
    wire [31:0] register_reply;

    wct_ring_node u_node (
        .clk            (ring_clk),
        .rst_n          (node_rst_n),
        .in_valid       (ring_in_valid),
        .in_data        (ring_in_data),
        .out_valid      (ring_out_valid),
        .out_data       (ring_out_data),
        .access_valid   (access_valid),
        .access_request (access_request),
        .access_busy    (access_busy),
        .access_done    (access_done),
        .access_reply   (access_reply)
    );

    wct_cdc_handshake #(
        .REQUEST_WIDTH (45),
        .REPLY_WIDTH   (32)
    ) u_handshake (
        .src_clk       (ring_clk),
        .src_pin_rst_n (ring_rst_n),
        .src_valid     (access_valid),
        .src_request   (access_request),
        .src_busy      (access_busy),
        .src_done      (access_done),
        .src_reply     (access_reply),
        .dst_clk       (core_clk),
        .dst_pin_rst_n (core_rst_n),
        .dst_valid     (register_valid),
        .dst_request   (register_request),
        .dst_reply     (register_reply)
    );

    wct_ring_regs u_regs (
        .clk           (core_clk),
        .rst_n         (rst_n),
        .request_valid (register_valid),
        .request       (register_request),
        .reply         (register_reply),
        .limit0        (limit0),
        .limit1        (limit1),
        .limit2        (limit2),
        .limit3        (limit3),
        .credit0       (credit0),
        .credit1       (credit1),
        .credit2       (credit2),
        .credit3       (credit3),
        .credits_home  (credits_home),
        .sweep_done    (sweep_done),
        .err           (err),
        .drop_count    (drop_count),
        .write_granted (write_granted),
        .lookups_taken (lookups_taken),
        .blocks        (blocks),
        .completions   (completions),
        .cam_high      (cam_high),
        .fifo_high0    (fifo_high0),
        .fifo_high1    (fifo_high1),
        .in_flight     (in_flight),
        .enable        (enable),
        .online        (online),
        .lim_wr_valid  (lim_wr_valid),
        .lim_wr_dimm   (lim_wr_dimm),
        .lim_wr_value  (lim_wr_value)
    );

endmodule
