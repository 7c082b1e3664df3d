// West port registers and ready generation
//
// Every scheduler input goes straight into a port register, and the transfer
// is decided in the next cycle from the ready value that was on the port at
// that edge. A DIMM's write and flush readies keep queue room for every
// request that can still arrive, which means those in the port registers and
// those that the readies now on the port can let through. The flush ready
// keeps one more entry, for a write of the same DIMM on the same edge.
module wct_sched_if (
    input  wire        clk,
    input  wire        rst_n,

    // Write port
    input  wire        sch_wr_valid,
    output wire [3:0]  sch_wr_ready,
    input  wire [39:0] sch_wr_addr,
    input  wire [1:0]  sch_wr_dimm,
    input  wire [4:0]  sch_wr_group,

    // Lookup ports
    input  wire        sch_lk0_valid,
    output wire        sch_lk0_ready,
    input  wire [39:0] sch_lk0_addr,
    input  wire [5:0]  sch_lk0_tag,
    input  wire        sch_lk1_valid,
    output wire        sch_lk1_ready,
    input  wire [39:0] sch_lk1_addr,
    input  wire [5:0]  sch_lk1_tag,

    // Flush port
    input  wire        sch_fl_valid,
    output wire [3:0]  sch_fl_ready,
    input  wire [1:0]  sch_fl_dimm,
    input  wire [4:0]  sch_fl_group,
    input  wire        sch_fl_persist,

    // Room behind the ports
    input  wire        hazard_sweep_done,
    input  wire        group_sweep_done,
    input  wire        ins_room,
    input  wire        lk0_room,
    input  wire        lk1_room,
    input  wire [15:0] queue_used,

    // Transferred requests
    output wire        wr_valid,
    output wire [1:0]  wr_dimm,
    output wire [39:0] wr_addr,
    output wire [4:0]  wr_group,
    output wire        fl_valid,
    output wire [1:0]  fl_dimm,
    output wire [4:0]  fl_group,
    output wire        fl_persist,
    output wire        lk0_valid,
    output wire [39:0] lk0_addr,
    output wire [5:0]  lk0_tag,
    output wire        lk1_valid,
    output wire [39:0] lk1_addr,
    output wire [5:0]  lk1_tag
);

    // Port registers
    reg        wr_port_valid;
    reg [39:0] wr_port_addr;
    reg [1:0]  wr_port_dimm;
    reg [4:0]  wr_port_group;
    reg        lk0_port_valid;
    reg [39:0] lk0_port_addr;
    reg [5:0]  lk0_port_tag;
    reg        lk1_port_valid;
    reg [39:0] lk1_port_addr;
    reg [5:0]  lk1_port_tag;
    reg        fl_port_valid;
    reg [1:0]  fl_port_dimm;
    reg [4:0]  fl_port_group;
    reg        fl_port_persist;

    always @(posedge clk) begin
        wr_port_valid <= sch_wr_valid;
        wr_port_addr <= sch_wr_addr;
        wr_port_dimm <= sch_wr_dimm;
        wr_port_group <= sch_wr_group;
        lk0_port_valid <= sch_lk0_valid;
        lk0_port_addr <= sch_lk0_addr;
        lk0_port_tag <= sch_lk0_tag;
        lk1_port_valid <= sch_lk1_valid;
        lk1_port_addr <= sch_lk1_addr;
        lk1_port_tag <= sch_lk1_tag;
        fl_port_valid <= sch_fl_valid;
        fl_port_dimm <= sch_fl_dimm;
        fl_port_group <= sch_fl_group;
        fl_port_persist <= sch_fl_persist;
    end

    // Ready values seen at the last edge
    reg [3:0] wr_ready_seen;
    reg [3:0] fl_ready_seen;
    reg       lk0_ready_seen;
    reg       lk1_ready_seen;

    always @(posedge clk) begin
        if (!rst_n) begin
            wr_ready_seen <= 4'b0;
            fl_ready_seen <= 4'b0;
            lk0_ready_seen <= 1'b0;
            lk1_ready_seen <= 1'b0;
        end else begin
            wr_ready_seen <= sch_wr_ready;
            fl_ready_seen <= sch_fl_ready;
            lk0_ready_seen <= sch_lk0_ready;
            lk1_ready_seen <= sch_lk1_ready;
        end
    end

    // Transfers
    assign wr_valid = wr_port_valid && wr_ready_seen[wr_port_dimm];
    assign wr_dimm = wr_port_dimm;
    assign wr_addr = wr_port_addr;
    assign wr_group = wr_port_group;

    assign fl_valid = fl_port_valid && fl_ready_seen[fl_port_dimm];
    assign fl_dimm = fl_port_dimm;
    assign fl_group = fl_port_group;
    assign fl_persist = fl_port_persist;

    assign lk0_valid = lk0_port_valid && lk0_ready_seen;
    assign lk0_addr = lk0_port_addr;
    assign lk0_tag = lk0_port_tag;

    assign lk1_valid = lk1_port_valid && lk1_ready_seen;
    assign lk1_addr = lk1_port_addr;
    assign lk1_tag = lk1_port_tag;

    // Queue room a DIMM
    // The issue unit's count does not yet include this cycle's pop, which
    // costs at most one entry of room.
    wire       swept = hazard_sweep_done && group_sweep_done;
    reg  [3:0] committed [0:3];
    reg  [3:0] wr_ready_next;
    reg  [3:0] fl_ready_next;
    integer    d;

    always @* begin
        for (d = 0; d < 4; d = d + 1) begin
            committed[d] = queue_used[4*d +: 4]
                         + {3'b0, wr_valid && wr_dimm == d[1:0]}
                         + {3'b0, fl_valid && fl_dimm == d[1:0]}
                         + {3'b0, sch_wr_ready[d]}
                         + {3'b0, sch_fl_ready[d]};
            wr_ready_next[d] = swept && ins_room && committed[d] <= 4'd7;
            fl_ready_next[d] = swept && committed[d] <= 4'd6;
        end
    end

    // Ready flops
    reg [3:0] wr_ready_q;
    reg [3:0] fl_ready_q;
    reg       lk0_ready_q;
    reg       lk1_ready_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            wr_ready_q <= 4'b0;
            fl_ready_q <= 4'b0;
            lk0_ready_q <= 1'b0;
            lk1_ready_q <= 1'b0;
        end else begin
            wr_ready_q <= wr_ready_next;
            fl_ready_q <= fl_ready_next;
            lk0_ready_q <= swept && lk0_room;
            lk1_ready_q <= swept && lk1_room;
        end
    end

    // The synchronous reset reaches the ready flops only at the edge after
    // the pin, so the readies are also gated by the synchronizer output,
    // which falls with the pin. No transfer is then taken on that edge.
    assign sch_wr_ready = wr_ready_q & {4{rst_n}};
    assign sch_fl_ready = fl_ready_q & {4{rst_n}};
    assign sch_lk0_ready = lk0_ready_q & rst_n;
    assign sch_lk1_ready = lk1_ready_q & rst_n;

endmodule
