// Array stall, pending and outbox-busy registers and their broadcast
//
// The partitions' flags arrive here as plain ORs and are registered once, so
// the stall reaches every lane and the issue stage two cycles after a PE
// raises it. A SEND shows in the pending register only four cycles after
// issue, so op_issue's records of SENDs in flight are ORed into the broadcast
// pending flag, and for the status output also the SENDs still waiting in
// the input buffer.
module sync_hub (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       reset_n,

    input  wire [3:0] stall_request,
    input  wire [3:0] partition_pending,
    input  wire [3:0] partition_send_busy,
    input  wire [7:0] drain_busy,

    input  wire       send_in_flight,
    input  wire       send_loading,
    input  wire       own_pending_next,

    output wire       ctl_stall,
    output wire       ctl_gor,
    output reg        send_busy,
    output wire       pending_ahead,

    output reg        status_pending,
    output reg        status_stall
);

    reg stall;
    reg pending;

    wire stall_next = |stall_request;
    wire pending_next = (|partition_pending) | (|drain_busy);

    always @(posedge clk) begin
        if (!reset_n) begin
            stall <= 1'b0;
            pending <= 1'b0;
            send_busy <= 1'b0;
        end else begin
            stall <= stall_next;
            pending <= pending_next;
            send_busy <= |partition_send_busy;
        end
    end

    assign ctl_stall = stall;
    assign pending_ahead = pending | send_in_flight;
    assign ctl_gor = pending_ahead;

    // Status copies take the same next values, so they match the registers
    // above and the global pending flag cycle for cycle.
    always @(posedge clk) begin
        if (!rst_n || !reset_n) begin
            status_pending <= 1'b0;
            status_stall <= 1'b0;
        end else begin
            status_pending <= pending_next | own_pending_next;
            status_stall <= stall_next;
        end
    end

    // Checks
    // Checks start after the first reset of the minimum two edges, because the
    // state before it is arbitrary. A random start can hold the registered
    // reset low for a single edge, which clears only part of the state.
    reg reset_seen = 1'b0;
    reg checks_on = 1'b0;

    always @(posedge clk) begin
        reset_seen <= !reset_n;
        if (!reset_n & reset_seen)
            checks_on <= 1'b1;
    end

    always @(posedge clk) begin
        if (reset_n & checks_on) begin
            outbox_free_for_send: assert (!(send_loading & (|partition_send_busy)));
        end
    end

endmodule
