// Write-ID table, one single-port SRAM a DIMM
//
// Each DIMM has a 256-entry table that holds the removal key, group and
// hazard location of every write in flight, indexed by the write ID. The
// removal key is what the replay queue and hold store compare a removal
// with: the low 16 address bits and the choice-0 bank and fold bits of the
// line, hashed here at the grant. A
// completion read always has the port. A grant writes the SRAM directly when
// the port is free and its buffer is empty, and otherwise waits in the
// buffer, which writes in cycles without a read. A completion read searches
// the buffer while it reads the SRAM, and a buffer hit wins.
module wct_idtab #(
    parameter HAZARD_BANKS = 8,
    parameter BUFFER_DEPTH = 7
) (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        grant_valid,
    input  wire [9:0]  grant_id,
    input  wire [39:0] grant_addr,
    input  wire [4:0]  grant_group,
    input  wire [11:0] grant_loc,
    output wire [3:0]  idtab_room,

    input  wire        cmp0_valid,
    input  wire        cmp1_valid,
    input  wire        cmp0_accept_valid,
    input  wire [9:0]  cmp0_accept_id,
    input  wire        cmp1_accept_valid,
    input  wire [9:0]  cmp1_accept_id,

    output wire        rm0_valid,
    output wire [11:0] rm0_loc,
    output wire [21:0] rm0_key,
    output wire [6:0]  cmp_row0,
    output wire        rm1_valid,
    output wire [11:0] rm1_loc,
    output wire [21:0] rm1_key,
    output wire [6:0]  cmp_row1
);

    // Removal key of the grant
    wire [2:0]  grant_bank;
    wire [2:0]  grant_fold;
    wire [38:0] grant_entry;

    wct_hazard_hash #(
        .HAZARD_BANKS (HAZARD_BANKS)
    ) u_grant_hash (
        .addr      (grant_addr),
        .bank0     (grant_bank),
        .set0      (),
        .bank1     (),
        .set1      (),
        .fold0_low (grant_fold)
    );

    // At 8 banks the bank and fold bits always combine to address bits 2:0,
    // and the replay compare uses those, so the two fields are stored as zero.
    generate
        if (HAZARD_BANKS == 8) begin : g_key_low
            assign grant_entry = {grant_addr[15:0], 6'd0, grant_group, grant_loc};
        end else begin : g_key_hashed
            assign grant_entry = {grant_addr[15:0], grant_bank, grant_fold, grant_group, grant_loc};
        end
    endgenerate

    // Completion read register
    // Channel 0 only ever completes DIMM 0 and 1 and channel 1 DIMM 2 and 3,
    // so table d is read by channel d / 2 and sees at most one read a cycle.
    wire [1:0]  accept_valid = {cmp1_accept_valid, cmp0_accept_valid};
    wire [9:0]  accept_id [0:1];
    reg  [1:0]  read_valid;
    wire [9:0]  read_id [0:1];
    wire [63:0] table_rdata [0:3];
    wire [3:0]  buffer_hit;
    wire [38:0] buffer_entry [0:3];
    wire [1:0]  result_valid;
    wire [38:0] result_entry [0:1];
    wire [1:0]  result_select;

    assign accept_id[0] = cmp0_accept_id;
    assign accept_id[1] = cmp1_accept_id;

    always @(posedge clk) begin
        if (!rst_n) begin
            read_valid <= 2'b0;
        end else begin
            read_valid <= accept_valid;
        end
    end

    // Tables and write buffers
    genvar d;
    generate
        for (d = 0; d < 4; d = d + 1) begin : g_table
            wire        read;
            wire        read_next;
            wire        push;
            wire        write;
            wire [7:0]  write_index;
            wire [38:0] write_entry;

            assign read = read_valid[d / 2] && read_id[d / 2][8] == (d % 2 == 1);
            assign push = grant_valid && grant_id[9:8] == d;

            // A completion word of this table now decoded is the only source
            // of next cycle's read. We take it before its checks, which keeps
            // the ID-busy lookup out of the arbiter's cone, and at worst costs
            // room for a word that is then not accepted.
            assign read_next = (d < 2 ? cmp0_valid : cmp1_valid) && accept_id[d / 2][8] == (d % 2 == 1);

            wct_idtab_buffer #(
                .DEPTH (BUFFER_DEPTH),
                .WIDTH (39)
            ) u_buffer (
                .clk          (clk),
                .rst_n        (rst_n),
                .grant        (push),
                .grant_index  (grant_id[7:0]),
                .grant_entry  (grant_entry),
                .read         (read),
                .read_next    (read_next),
                .write        (write),
                .write_index  (write_index),
                .write_entry  (write_entry),
                .search_index (read_id[d / 2][7:0]),
                .search_hit   (buffer_hit[d]),
                .found_entry  (buffer_entry[d]),
                .room         (idtab_room[d])
            );

            wct_sram_sp256x64 u_sram (
                .clk   (clk),
                .ce    (read || write),
                .we    (!read),
                .addr  (read ? read_id[d / 2][7:0] : write_index),
                .wdata ({25'b0, write_entry}),
                .rdata (table_rdata[d])
            );
        end
    endgenerate

    // Buffer hit, then SRAM data, per channel
    genvar c;
    generate
        for (c = 0; c < 2; c = c + 1) begin : g_channel
            reg [9:0]  id;
            reg        fetch_valid;
            reg        fetch_select;
            reg        fetch_hit;
            reg        valid;
            reg        select;
            reg [38:0] entry;

            always @(posedge clk) begin
                if (accept_valid[c]) begin
                    id <= accept_id[c];
                end
            end

            assign read_id[c] = id;

            always @(posedge clk) begin
                if (!rst_n) begin
                    fetch_valid <= 1'b0;
                    valid <= 1'b0;
                end else begin
                    fetch_valid <= read_valid[c];
                    valid <= fetch_valid;
                end
            end

            always @(posedge clk) begin
                if (read_valid[c]) begin
                    fetch_select <= read_id[c][8];
                    fetch_hit <= buffer_hit[2 * c + read_id[c][8]];
                end
            end

            always @(posedge clk) begin
                if (fetch_valid) begin
                    select <= fetch_select;
                    entry <= fetch_hit ? buffer_entry[2 * c + fetch_select] : table_rdata[2 * c + fetch_select][38:0];
                end
            end

            assign result_valid[c] = valid;
            assign result_select[c] = select;
            assign result_entry[c] = entry;
        end
    endgenerate

    // Removal and completion outputs
    assign rm0_valid = result_valid[0];
    assign rm0_key = result_entry[0][38:17];
    assign rm0_loc = result_entry[0][11:0];
    assign cmp_row0 = {1'b0, result_select[0], result_entry[0][16:12]};

    assign rm1_valid = result_valid[1];
    assign rm1_key = result_entry[1][38:17];
    assign rm1_loc = result_entry[1][11:0];
    assign cmp_row1 = {1'b1, result_select[1], result_entry[1][16:12]};

endmodule
