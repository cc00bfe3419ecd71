// Map checkpoints

module rwf_checkpoint
    import rwf_pkg::*;
(
    input  logic                              clk,
    input  logic                              reset,
    input  logic                              test_enable,

    // Commit port
    input  logic                              cmt_flush,
    input  logic [2:0]                        cmt_flush_id,
    input  logic                              cmt_flush_all,
    input  logic [2:0]                        cmt_window,
    input  logic                              cmt_release,

    // Capture from the rename stage
    input  logic                              rename_busy,
    input  logic                              take,
    // Slot 128 stands for %g0 and is never held
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [MapSlots-1:0]               map_valid_state,
    input  logic [MapSlots-1:0][TagWidth-1:0] map_tag_state,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [2:0]                        window,
    input  logic [TagWidth-1:0]               tail,

    // Drain points of bank 0, bank 1 and the globals
    input  logic [2:0][TagWidth-1:0]          drain_point,

    // Allocation state
    output logic [2:0]                        next_id,
    output logic [3:0]                        next_sequence,
    output logic [3:0]                        live_count,
    output logic [3:0]                        live_count_next,
    output logic [Checkpoints-1:0]            sequence_wrap,

    // Flush, one edge after it is sampled
    output logic                              full_flush_request,
    output logic                              flush_apply,
    output logic                              full_flush_apply,
    output logic [2:0]                        flush_window,
    output logic [MapSlots-1:0]               restore_valid,
    output logic [MapSlots-1:0][TagWidth-1:0] restore_tag,
    output logic [2:0]                        restore_window,
    output logic [TagWidth-1:0]               restore_tail,
    output logic [3:0]                        restore_sequence
);

    // A tag at or after its target's drain point in allocation order has not drained
    function automatic logic undrained(input logic [TagWidth-1:0] tag, input logic [TagWidth-1:0] point);
        if (tag[TagWidth-1] == point[TagWidth-1]) begin
            undrained = tag[EntryWidth-1:0] >= point[EntryWidth-1:0];
        end else begin
            undrained = tag[EntryWidth-1:0] < point[EntryWidth-1:0];
        end
    endfunction

    // Register the commit port
    logic       flush_request;
    logic       full_flush_held;
    logic       release_request;
    logic [2:0] flush_id;
    logic       command_clock;

    assign full_flush_request = cmt_flush_all && !reset;

    always_ff @(posedge clk) begin
        if (reset) begin
            flush_request <= 1'b0;
            full_flush_held <= 1'b0;
            release_request <= 1'b0;
        end else begin
            flush_request <= cmt_flush;
            full_flush_held <= cmt_flush_all;
            release_request <= cmt_release;
        end
    end

    rwf_clock_gate u_command_gate (
        .clk        (clk),
        .enable     (cmt_flush || cmt_flush_all || reset),
        .test_enable(test_enable),
        .gated_clk  (command_clock)
    );

    always_ff @(posedge command_clock) begin
        flush_id <= cmt_flush_id;
        flush_window <= cmt_window;
    end

    assign full_flush_apply = full_flush_held;
    assign flush_apply = flush_request && !full_flush_held;

    // Allocate, release and free in order
    logic [3:0] count;
    logic [3:0] count_next;
    logic [3:0] sequence_next;
    logic [2:0] oldest;
    logic       release_now;
    logic [2:0] oldest_after_release;
    logic [3:0] count_after_release;

    assign next_id = next_sequence[2:0];
    assign oldest = next_id - count[2:0];
    assign live_count = count;
    assign live_count_next = count_next;
    assign release_now = release_request && !full_flush_held && (count != 4'd0);
    assign oldest_after_release = oldest + {2'b00, release_now};
    assign count_after_release = count - {3'b000, release_now};

    always_comb begin
        if (reset || full_flush_held) begin
            sequence_next = 4'd0;
            count_next = 4'd0;
        end else if (flush_request) begin
            sequence_next = {sequence_wrap[flush_id], flush_id};
            count_next = {1'b0, flush_id - oldest_after_release};
        end else begin
            sequence_next = next_sequence + {3'b000, take};
            count_next = count_after_release + {3'b000, take};
        end
    end

    always_ff @(posedge clk) begin
        next_sequence <= sequence_next;
        count <= count_next;
    end

    no_ninth: assert property (@(posedge clk) disable iff (reset !== 1'b0) take |-> !count[3]);

    always_ff @(posedge clk) begin
        if (reset) begin
            sequence_wrap <= '0;
        end else if (take) begin
            sequence_wrap[next_id] <= next_sequence[3];
        end
    end

    // Copies, behind a gate opened while the rename stage holds a group
    logic copies_clock;

    rwf_clock_gate u_copies_gate (
        .clk        (clk),
        .enable     (rename_busy || reset),
        .test_enable(test_enable),
        .gated_clk  (copies_clock)
    );

    logic                              copy_valid [Checkpoints][MapSlots];
    logic [TagWidth-1:0]               copy_tag [Checkpoints][MapSlots];
    logic [2:0]                        copy_window [Checkpoints];
    logic [TagWidth-1:0]               copy_tail [Checkpoints];

    for (genvar k = 0; k < Checkpoints; k++) begin : g_copy
        logic                copy_clock;
        logic [2:0]          window_held;
        logic [TagWidth-1:0] tail_held;

        rwf_clock_gate u_gate (
            .clk        (copies_clock),
            .enable     ((take && (next_id == 3'(k))) || reset),
            .test_enable(test_enable),
            .gated_clk  (copy_clock)
        );

        always_ff @(posedge copy_clock) begin
            window_held <= window;
            tail_held <= tail;
        end

        assign copy_window[k] = window_held;
        assign copy_tail[k] = tail_held;

        for (genvar e = 0; e < MapSlots; e++) begin : g_entry
            if (e == GlobalBase) begin : g_zero
                assign copy_valid[k][e] = 1'b0;
                assign copy_tag[k][e] = '0;
            end else begin : g_held
                logic                valid_held;
                logic [TagWidth-1:0] tag_held;

                always_ff @(posedge copy_clock) begin
                    valid_held <= map_valid_state[e];
                    tag_held <= map_tag_state[e];
                end

                assign copy_valid[k][e] = valid_held;
                assign copy_tag[k][e] = tag_held;
            end
        end
    end

    // Restore the named copy
    // Entries whose tag drained after the checkpoint was taken now point at the store.
    // A map entry's target is fixed by its index, so each compares with that target's drain point.
    for (genvar e = 0; e < MapSlots; e++) begin : g_restore
        localparam int Target = (e < GlobalBase) ? e % 2 : 2;

        assign restore_tag[e] = copy_tag[flush_id][e];
        assign restore_valid[e] = copy_valid[flush_id][e] && undrained(copy_tag[flush_id][e], drain_point[Target]);
    end

    assign restore_window = copy_window[flush_id];
    assign restore_tail = copy_tail[flush_id];
    assign restore_sequence = {sequence_wrap[flush_id], flush_id};

endmodule
