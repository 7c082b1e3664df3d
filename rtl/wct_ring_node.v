// Ring node in the ring clock domain. Every word is forwarded two cycles later,
// and only ENUM frames and frames addressed to the node are changed on the
// way. A WRITE or READ that finds the register handshake idle starts an
// access with the frame's payload, and a later FETCH returns the data of the
// last finished READ.
module wct_ring_node (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        in_valid,
    input  wire [31:0] in_data,
    output reg         out_valid,
    output reg  [31:0] out_data,

    output reg         access_valid,
    output wire [44:0] access_request,
    input  wire        access_busy,
    input  wire        access_done,
    input  wire [31:0] access_reply
);

    localparam [3:0] OP_ENUM  = 4'd1;
    localparam [3:0] OP_WRITE = 4'd2;
    localparam [3:0] OP_READ  = 4'd3;
    localparam [3:0] OP_FETCH = 4'd4;

    // Node state
    reg        payload_next;
    reg        address_valid;
    reg [7:0]  address;
    reg        access_accepted;
    reg        access_write;
    reg [11:0] access_address;
    reg        fetch_accepted;
    reg        read_in_flight;
    reg        read_ready;
    reg [31:0] read_data;

    // Input register
    reg        word_valid;
    reg [31:0] word_data;

    always @(posedge clk) begin
        if (!rst_n) begin
            word_valid <= 1'b0;
            word_data <= 32'd0;
        end else begin
            word_valid <= in_valid;
            word_data <= in_data;
        end
    end

    // Header decode
    wire [3:0] opcode = word_data[31:28];
    wire       header = word_valid & ~payload_next;
    wire       payload = word_valid & payload_next;
    wire       addressed = header & address_valid & (word_data[27:20] == address);
    wire       enumerate = header & (opcode == OP_ENUM);
    wire       access = addressed & ((opcode == OP_WRITE) | (opcode == OP_READ));
    wire       fetch = addressed & (opcode == OP_FETCH);

    // An accepted access reaches the handshake one cycle after its payload,
    // so that cycle still counts as busy.
    wire       busy = access_busy | access_valid;
    wire       access_start = access & ~busy;
    wire       fetch_start = fetch & read_ready;
    wire       set_done = access_start | fetch_start;
    wire       set_busy = (access & busy) | (fetch & ~read_ready);

    // Forwarded word
    always @(posedge clk) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
            out_data <= 32'd0;
        end else begin
            out_valid <= word_valid;
            if (payload && fetch_accepted) begin
                out_data <= read_data;
            end else begin
                out_data[31:28] <= word_data[31:28];
                out_data[27:20] <= enumerate ? word_data[27:20] + 8'd1 : word_data[27:20];
                out_data[19] <= word_data[19] | set_done;
                out_data[18] <= word_data[18] | set_busy;
                out_data[17:0] <= word_data[17:0];
            end
        end
    end

    // Frame tracking and address
    always @(posedge clk) begin
        if (!rst_n) begin
            payload_next <= 1'b0;
            address_valid <= 1'b0;
            address <= 8'd0;
            access_accepted <= 1'b0;
            fetch_accepted <= 1'b0;
        end else begin
            payload_next <= header;
            access_accepted <= access_start;
            fetch_accepted <= fetch_start;
            if (enumerate) begin
                address_valid <= 1'b1;
                address <= word_data[27:20];
            end
        end
    end

    always @(posedge clk) begin
        if (access_start) begin
            access_write <= opcode == OP_WRITE;
            access_address <= word_data[11:0];
        end
    end

    // Access start
    // The payload is taken from the output register in the cycle after it
    // passed, because a WRITE or READ payload is forwarded unchanged.
    always @(posedge clk) begin
        if (!rst_n) begin
            access_valid <= 1'b0;
        end else begin
            access_valid <= payload & access_accepted;
        end
    end

    assign access_request = {access_write, access_address, out_data};

    // READ data for FETCH
    // A READ lost to a core reset never finishes, so any later start clears
    // the READ in flight and a WRITE done is never taken for READ data. The
    // old data is dropped as soon as a READ is accepted, because a FETCH
    // header can follow two cycles behind the READ header, before the access
    // reaches the handshake.
    wire read_start = access_start & (opcode == OP_READ);

    always @(posedge clk) begin
        if (!rst_n) begin
            read_in_flight <= 1'b0;
            read_ready <= 1'b0;
        end else begin
            if (access_valid) begin
                read_in_flight <= ~access_write;
            end else if (access_done && read_in_flight) begin
                read_in_flight <= 1'b0;
                read_ready <= 1'b1;
            end
            if (read_start) begin
                read_ready <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (access_done && read_in_flight) begin
            read_data <= access_reply;
        end
    end

endmodule
