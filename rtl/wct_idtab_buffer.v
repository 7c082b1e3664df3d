// Four-entry write buffer in front of one ID table
module wct_idtab_buffer (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        push,
    input  wire [7:0]  push_index,
    input  wire [56:0] push_entry,

    input  wire        pop,
    output wire        head_valid,
    output wire [7:0]  head_index,
    output wire [56:0] head_entry,

    input  wire [7:0]  search_index,
    output reg         search_hit,
    output reg  [56:0] search_entry,

    output reg         room
);

    reg [3:0]  valid;
    reg [1:0]  head;
    reg [1:0]  tail;
    reg [7:0]  index [0:3];
    reg [56:0] entry [0:3];

    reg [3:0]  valid_next;
    integer    i;

    assign head_valid = valid[head];
    assign head_index = index[head];
    assign head_entry = entry[head];

    // Pointers and valid bits
    always @* begin
        valid_next = valid;
        if (pop) begin
            valid_next[head] = 1'b0;
        end
        if (push) begin
            valid_next[tail] = 1'b1;
        end
    end

    // Room drops at three entries, because two grants can already be on
    // their way when the issue unit sees it.
    always @(posedge clk) begin
        if (!rst_n) begin
            valid <= 4'b0;
            head <= 2'd0;
            tail <= 2'd0;
            room <= 1'b0;
        end else begin
            valid <= valid_next;
            head <= head + {1'b0, pop};
            tail <= tail + {1'b0, push};
            room <= {2'd0, valid_next[0]} + {2'd0, valid_next[1]} + {2'd0, valid_next[2]} + {2'd0, valid_next[3]} < 3'd3;
        end
    end

    always @(posedge clk) begin
        if (push) begin
            index[tail] <= push_index;
            entry[tail] <= push_entry;
        end
    end

    // Youngest match wins
    // An ID can be granted again while its old entry still waits here, so
    // matches are ranked by age from the head and the youngest is taken.
    reg [3:0] match;
    reg [3:0] match_by_age;
    reg [3:0] youngest_by_age;
    reg [3:0] youngest;
    reg       younger;
    reg [1:0] slot;

    always @* begin
        for (i = 0; i < 4; i = i + 1) begin
            match[i] = valid[i] && index[i] == search_index;
        end
        for (i = 0; i < 4; i = i + 1) begin
            slot = head + i[1:0];
            match_by_age[i] = match[slot];
        end
        younger = 1'b0;
        for (i = 3; i >= 0; i = i - 1) begin
            youngest_by_age[i] = match_by_age[i] && !younger;
            younger = younger || match_by_age[i];
        end
        for (i = 0; i < 4; i = i + 1) begin
            slot = i[1:0] - head;
            youngest[i] = youngest_by_age[slot];
        end
        search_hit = |match;
        search_entry = 57'd0;
        for (i = 0; i < 4; i = i + 1) begin
            search_entry = search_entry | (entry[i] & {57{youngest[i]}});
        end
    end

endmodule
