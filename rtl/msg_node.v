// Message bus node: one eastbound and one westbound lane register per PE.
//
// Each cycle we compare the destinations of the messages in the neighbours'
// lane registers with our PE index, deliver a match to the PE's receive
// buffer (eastbound or self first) and move anything else one hop into our
// own lane register. The outbox enters the lane toward its destination only
// when no passing message claims that register, and a message to our own PE
// takes the eastbound delivery port when that is idle. While ctl_stall is high
// the node holds everything and delivers nothing.
module msg_node (
    input  wire        clk,
    input  wire        reset_n,
    input  wire        ctl_stall,
    input  wire [4:0]  node_index,

    input  wire        eb_in_valid,
    input  wire [25:0] eb_in_msg,
    input  wire        wb_in_valid,
    input  wire [25:0] wb_in_msg,
    output reg         eb_out_valid,
    output reg  [25:0] eb_out_msg,
    output reg         wb_out_valid,
    output reg  [25:0] wb_out_msg,

    input  wire        outbox_valid,
    input  wire [25:0] outbox_msg,
    output wire        outbox_take,

    output wire        deliver_first,
    output wire [20:0] deliver_first_entry,
    output wire        deliver_second,
    output wire [20:0] deliver_second_entry,
    output wire        drop
);

    localparam [4:0] SLOTS = 5'd20;

    // Address compare
    wire eb_hit = eb_in_valid & (eb_in_msg[25:21] == node_index);
    wire wb_hit = wb_in_valid & (wb_in_msg[25:21] == node_index);
    wire eb_pass = eb_in_valid & ~eb_hit;
    wire wb_pass = wb_in_valid & ~wb_hit;

    // Injection
    wire outbox_self = (outbox_msg[25:21] == node_index);
    wire outbox_east = (outbox_msg[25:21] > node_index);

    wire inject_self = outbox_valid & outbox_self & ~eb_hit;
    wire inject_east = outbox_valid & outbox_east & ~eb_pass;
    wire inject_west = outbox_valid & ~outbox_self & ~outbox_east & ~wb_pass;

    assign outbox_take = ~ctl_stall & (inject_self | inject_east | inject_west);

    // Delivery, slots of 20 and above are dropped
    wire [20:0] first_entry = eb_hit ? eb_in_msg[20:0] : outbox_msg[20:0];
    wire        first_hit = eb_hit | inject_self;
    wire        first_legal = (first_entry[20:16] < SLOTS);
    wire        second_legal = (wb_in_msg[20:16] < SLOTS);

    assign deliver_first = ~ctl_stall & first_hit & first_legal;
    assign deliver_first_entry = first_entry;
    assign deliver_second = ~ctl_stall & wb_hit & second_legal;
    assign deliver_second_entry = wb_in_msg[20:0];
    assign drop = ~ctl_stall & ((first_hit & ~first_legal) | (wb_hit & ~second_legal));

    // Lane registers
    wire eb_load = eb_pass | inject_east;
    wire wb_load = wb_pass | inject_west;

    always @(posedge clk) begin
        if (!reset_n) begin
            eb_out_valid <= 1'b0;
            wb_out_valid <= 1'b0;
        end else if (!ctl_stall) begin
            eb_out_valid <= eb_load;
            wb_out_valid <= wb_load;
        end
    end

    always @(posedge clk) begin
        if (!ctl_stall & eb_load)
            eb_out_msg <= eb_pass ? eb_in_msg : outbox_msg;
        if (!ctl_stall & wb_load)
            wb_out_msg <= wb_pass ? wb_in_msg : outbox_msg;
    end

endmodule
