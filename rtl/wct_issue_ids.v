// Write-ID pool of one DIMM
//
// A 256-bit map marks the indices in flight, and the lowest free index is
// held in a register so that a grant only has to select it. Each cycle a
// priority tree finds the lowest free index other than the held one, and the
// register takes it on a grant, or otherwise when it is the lower of the two.
// Grants can therefore run back to back, and a released index reaches the
// tree one cycle after its release.
module wct_issue_ids (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         allocate,
    output reg          free_valid,
    output reg  [7:0]   free_index,

    input  wire [255:0] release_select,

    input  wire [7:0]   check_index,
    output wire         check_busy
);

    reg [255:0] busy;

    // Held index decoder
    wire [255:0] held_select;

    wct_issue_decode u_held_decode (
        .index  (free_index),
        .select (held_select)
    );

    // Lowest free index other than the held one
    // Node k of the tree has children 2k and 2k+1, and nodes 256 to 511 are
    // the candidate bits. Index fields are 8 bits wide at every node.
    wire [255:0] candidate = ~busy & ~(held_select & {256{free_valid}});
    wire [511:1] found;
    wire [7:0]   lowest [1:511];

    genvar depth;
    genvar node;
    generate
        for (node = 0; node < 256; node = node + 1) begin : g_leaf
            assign found[256 + node] = candidate[node];
            assign lowest[256 + node] = 8'd0;
        end

        for (depth = 0; depth < 8; depth = depth + 1) begin : g_depth
            localparam [7:0] HALF = 8'd1 << (7 - depth);

            for (node = (1 << depth); node < (2 << depth); node = node + 1) begin : g_node
                assign found[node] = found[2*node] || found[2*node+1];
                assign lowest[node] = found[2*node] ? lowest[2*node] : (lowest[2*node+1] | HALF);
            end
        end
    endgenerate

    // Held index
    wire keep = free_valid && !(found[1] && lowest[1] < free_index);

    always @(posedge clk) begin
        if (!rst_n) begin
            free_valid <= 1'b0;
            free_index <= 8'd0;
        end else if (allocate || !keep) begin
            free_valid <= found[1];
            free_index <= lowest[1];
        end
    end

    // In-flight map
    always @(posedge clk) begin
        if (!rst_n) begin
            busy <= 256'b0;
        end else begin
            busy <= (busy | (held_select & {256{allocate}})) & ~release_select;
        end
    end

    assign check_busy = busy[check_index];

endmodule
