// Register file in the core domain. An access arrives from the handshake as
// a one-cycle request and is answered in that cycle. Limit writes are passed
// on to the credit counters, which apply or refuse them, and the event inputs
// are registered once before they set error bits or count.
module wct_ring_regs (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        request_valid,
    input  wire [44:0] request,
    output reg  [31:0] reply,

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

    output reg  [3:0]  enable,
    output reg  [3:0]  online,
    output reg         lim_wr_valid,
    output reg  [1:0]  lim_wr_dimm,
    output reg  [8:0]  lim_wr_value
);

    localparam [11:0] ADDR_ID          = 12'h000;
    localparam [11:0] ADDR_CONTROL     = 12'h001;
    localparam [11:0] ADDR_STATUS      = 12'h002;
    localparam [11:0] ADDR_LIMIT0      = 12'h004;
    localparam [11:0] ADDR_LIMIT1      = 12'h005;
    localparam [11:0] ADDR_LIMIT2      = 12'h006;
    localparam [11:0] ADDR_LIMIT3      = 12'h007;
    localparam [11:0] ADDR_CREDIT0     = 12'h008;
    localparam [11:0] ADDR_CREDIT1     = 12'h009;
    localparam [11:0] ADDR_CREDIT2     = 12'h00A;
    localparam [11:0] ADDR_CREDIT3     = 12'h00B;
    localparam [11:0] ADDR_ERROR       = 12'h00C;
    localparam [11:0] ADDR_DROPPED     = 12'h00D;
    localparam [11:0] ADDR_WRITES      = 12'h010;
    localparam [11:0] ADDR_LOOKUPS     = 12'h011;
    localparam [11:0] ADDR_BLOCKS      = 12'h012;
    localparam [11:0] ADDR_COMPLETIONS = 12'h013;
    localparam [11:0] ADDR_CAM_HIGH    = 12'h014;
    localparam [11:0] ADDR_FIFO_HIGH   = 12'h015;
    localparam [11:0] ADDR_IN_FLIGHT   = 12'h016;

    localparam [31:0] BLOCK_ID = 32'h5743_0100;

    // Request fields
    wire        request_write = request[44];
    wire [11:0] address = request[43:32];
    wire [31:0] data = request[31:0];

    wire write = request_valid & request_write;
    wire write_control = write & (address == ADDR_CONTROL);
    wire write_limit = write & (address[11:2] == ADDR_LIMIT0[11:2]);
    wire write_error = write & (address == ADDR_ERROR);

    // Limit values above 256 are refused here when their upper bits are set,
    // because only bits 8:0 go on to the credit counters.
    wire limit_wide = data[31:9] != 23'd0;

    // Event inputs
    reg [10:0] err_seen;
    reg [2:0]  drops_seen;
    reg        write_seen;
    reg [1:0]  lookups_seen;
    reg [1:0]  blocks_seen;
    reg [1:0]  completions_seen;

    always @(posedge clk) begin
        if (!rst_n) begin
            err_seen <= 11'd0;
            drops_seen <= 3'd0;
            write_seen <= 1'b0;
            lookups_seen <= 2'd0;
            blocks_seen <= 2'd0;
            completions_seen <= 2'd0;
        end else begin
            err_seen <= err;
            drops_seen <= drop_count;
            write_seen <= write_granted;
            lookups_seen <= lookups_taken;
            blocks_seen <= blocks;
            completions_seen <= completions;
        end
    end

    // CONTROL and DIMM state
    always @(posedge clk) begin
        if (!rst_n) begin
            enable <= 4'd0;
            online <= 4'd0;
        end else if (write_control) begin
            enable <= data[3:0];
            online <= online | data[3:0];
        end
    end

    // Limit writes
    always @(posedge clk) begin
        if (!rst_n) begin
            lim_wr_valid <= 1'b0;
        end else begin
            lim_wr_valid <= write_limit & ~limit_wide;
        end
    end

    always @(posedge clk) begin
        if (write_limit) begin
            lim_wr_dimm <= address[1:0];
            lim_wr_value <= data[8:0];
        end
    end

    // ERROR
    // A bit that is set and cleared in one cycle stays set.
    reg  [10:0] error;
    wire [10:0] error_clear = write_error ? data[10:0] : 11'd0;
    wire [10:0] error_set = err_seen | {5'd0, write_limit & limit_wide, 5'd0};

    always @(posedge clk) begin
        if (!rst_n) begin
            error <= 11'd0;
        end else begin
            error <= (error & ~error_clear) | error_set;
        end
    end

    // Counters
    reg [31:0] dropped;
    reg [31:0] writes;
    reg [31:0] lookups;
    reg [31:0] lookup_blocks;
    reg [31:0] write_completions;

    always @(posedge clk) begin
        if (!rst_n) begin
            dropped <= 32'd0;
            writes <= 32'd0;
            lookups <= 32'd0;
            lookup_blocks <= 32'd0;
            write_completions <= 32'd0;
        end else begin
            dropped <= dropped + {29'd0, drops_seen};
            writes <= writes + {31'd0, write_seen};
            lookups <= lookups + {31'd0, lookups_seen[0]} + {31'd0, lookups_seen[1]};
            lookup_blocks <= lookup_blocks + {31'd0, blocks_seen[0]} + {31'd0, blocks_seen[1]};
            write_completions <= write_completions + {31'd0, completions_seen[0]} + {31'd0, completions_seen[1]};
        end
    end

    // Read data
    always @(*) begin
        case (address)
            ADDR_ID:          reply = BLOCK_ID;
            ADDR_CONTROL:     reply = {28'd0, enable};
            ADDR_STATUS:      reply = {19'd0, sweep_done, credits_home, enable, online};
            ADDR_LIMIT0:      reply = {23'd0, limit0};
            ADDR_LIMIT1:      reply = {23'd0, limit1};
            ADDR_LIMIT2:      reply = {23'd0, limit2};
            ADDR_LIMIT3:      reply = {23'd0, limit3};
            ADDR_CREDIT0:     reply = {23'd0, credit0};
            ADDR_CREDIT1:     reply = {23'd0, credit1};
            ADDR_CREDIT2:     reply = {23'd0, credit2};
            ADDR_CREDIT3:     reply = {23'd0, credit3};
            ADDR_ERROR:       reply = {21'd0, error};
            ADDR_DROPPED:     reply = dropped;
            ADDR_WRITES:      reply = writes;
            ADDR_LOOKUPS:     reply = lookups;
            ADDR_BLOCKS:      reply = lookup_blocks;
            ADDR_COMPLETIONS: reply = write_completions;
            ADDR_CAM_HIGH:    reply = {25'd0, cam_high};
            ADDR_FIFO_HIGH:   reply = {19'd0, fifo_high1, 3'd0, fifo_high0};
            ADDR_IN_FLIGHT:   reply = {21'd0, in_flight};
            default:          reply = 32'd0;
        endcase
    end

endmodule
