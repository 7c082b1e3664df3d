// One hazard bank: register file, read compare, write port and removal queue
module wct_hazard_bank (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        sweep_valid,
    input  wire [6:0]  sweep_set,

    input  wire        insert_read,
    input  wire [6:0]  insert_read_set,
    output wire [1:0]  insert_ways,

    input  wire        lookup_read,
    input  wire [6:0]  lookup_set,
    input  wire [4:0]  lookup_index,
    input  wire        lookup_choice,
    input  wire [29:0] lookup_tag,

    output reg         result_valid,
    output reg  [4:0]  result_index,
    output reg         result_choice,
    output reg  [1:0]  result_hit,

    input  wire        insert_write,
    input  wire [6:0]  insert_write_set,
    input  wire        insert_write_way,
    input  wire [31:0] insert_write_entry,

    input  wire        remove0_valid,
    input  wire [7:0]  remove0_slot,
    input  wire        remove1_valid,
    input  wire [7:0]  remove1_slot,
    output reg         remove_high,
    output wire        remove_overflow
);

    localparam DEPTH = 8;

    wire        read_enable;
    wire [6:0]  read_set;
    wire [63:0] read_data;
    reg         write_enable;
    reg  [6:0]  write_set;
    reg  [63:0] write_data;
    reg  [63:0] write_mask;

    reg         read_lookup;
    reg  [4:0]  read_index;
    reg         read_choice;
    reg  [29:0] read_tag;
    reg  [1:0]  read_removing;

    reg  [7:0]  queue       [0:DEPTH-1];
    reg  [DEPTH-1:0] queue_valid;
    reg  [2:0]  head;
    reg  [2:0]  tail;
    reg  [3:0]  fill;
    wire        pop;
    wire [3:0]  space;
    wire        push0;
    wire        push1;
    wire [2:0]  tail_next;
    reg  [1:0]  removing;

    // Macro
    wct_sram_1r1w128x64 u_sram (
        .clk   (clk),
        .ren   (read_enable),
        .raddr (read_set),
        .rdata (read_data),
        .wen   (write_enable),
        .waddr (write_set),
        .wdata (write_data),
        .wmask (write_mask)
    );

    // Read port, inserts first
    assign read_enable = insert_read || lookup_read;
    assign read_set    = insert_read ? insert_read_set : lookup_set;
    assign insert_ways = {read_data[63], read_data[31]};

    // A lookup treats a way with a removal still queued as empty, because
    // that removal has already been compared with the replay queue.
    integer slot;
    always @(*) begin
        removing = 2'b00;
        for (slot = 0; slot < DEPTH; slot = slot + 1) begin
            if (queue_valid[slot] && (queue[slot][7:1] == lookup_set)) begin
                removing[queue[slot][0]] = 1'b1;
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            read_lookup <= 1'b0;
        end else begin
            read_lookup <= lookup_read && !insert_read;
        end
    end

    always @(posedge clk) begin
        read_index    <= lookup_index;
        read_choice   <= lookup_choice;
        read_tag      <= lookup_tag;
        read_removing <= removing;
    end

    // Tag compare
    wire [1:0] way_hit;
    assign way_hit[0] = read_data[31] && (read_data[30] == read_choice) && (read_data[29:0] == read_tag) && !read_removing[0];
    assign way_hit[1] = read_data[63] && (read_data[62] == read_choice) && (read_data[61:32] == read_tag) && !read_removing[1];

    always @(posedge clk) begin
        if (!rst_n) begin
            result_valid  <= 1'b0;
            result_index  <= 5'd0;
            result_choice <= 1'b0;
            result_hit    <= 2'b00;
        end else begin
            result_valid  <= read_lookup;
            result_index  <= read_index;
            result_choice <= read_choice;
            result_hit    <= read_lookup ? way_hit : 2'b00;
        end
    end

    // Write port: sweep, then insert, then the oldest removal
    assign pop = !sweep_valid && !insert_write && queue_valid[head];

    always @(*) begin
        write_enable = 1'b0;
        write_set    = queue[head][7:1];
        write_data   = 64'd0;
        write_mask   = queue[head][0] ? {1'b1, 63'd0} : {32'd0, 1'b1, 31'd0};
        if (sweep_valid) begin
            write_enable = 1'b1;
            write_set    = sweep_set;
            write_mask   = {64{1'b1}};
        end else if (insert_write) begin
            write_enable = 1'b1;
            write_set    = insert_write_set;
            write_data   = {insert_write_entry, insert_write_entry};
            write_mask   = insert_write_way ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};
        end else if (pop) begin
            write_enable = 1'b1;
        end
    end

    // Removal queue, two pushes a cycle
    assign space     = DEPTH[3:0] - fill;
    assign push0     = remove0_valid && (space != 4'd0);
    assign push1     = remove1_valid && (space > {3'd0, push0});
    assign tail_next = tail + {2'd0, push0};

    assign remove_overflow = (remove0_valid && !push0) || (remove1_valid && !push1);

    always @(posedge clk) begin
        if (push0) begin
            queue[tail] <= remove0_slot;
        end
        if (push1) begin
            queue[tail_next] <= remove1_slot;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            queue_valid <= {DEPTH{1'b0}};
            head        <= 3'd0;
            tail        <= 3'd0;
            fill        <= 4'd0;
            remove_high <= 1'b0;
        end else begin
            if (pop) begin
                queue_valid[head] <= 1'b0;
                head              <= head + 3'd1;
            end
            if (push0) begin
                queue_valid[tail] <= 1'b1;
            end
            if (push1) begin
                queue_valid[tail_next] <= 1'b1;
            end
            tail        <= tail + {2'd0, push0} + {2'd0, push1};
            fill        <= fill + {3'd0, push0} + {3'd0, push1} - {3'd0, pop};
            remove_high <= (fill + {3'd0, push0} + {3'd0, push1}) > 4'd4;
        end
    end

endmodule
