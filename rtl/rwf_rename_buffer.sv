// Rename buffer

module rwf_rename_buffer
    import rwf_pkg::*;
#(
    parameter int RB_DEPTH = 32
) (
    input  logic                                clk,
    input  logic                                reset,
    input  logic                                test_enable,

    // Writeback port
    input  logic [1:0]                          wb_valid,
    input  logic [13:0]                         wb_tag,
    input  logic [127:0]                        wb_data,
    output logic [1:0]                          writeback_valid,
    output logic [1:0][TagWidth-1:0]            writeback_tag,
    output logic [1:0][63:0]                    writeback_data,

    // Commit port
    input  logic [1:0]                          cmt_valid,

    // The rename stage holds a group and may allocate
    input  logic                                rename_busy,

    // Allocation
    output logic [TagWidth-1:0]                 allocate_tag0,
    output logic [TagWidth-1:0]                 allocate_tag1,
    output logic [5:0]                          free_entries,
    output logic [5:0]                          free_entries_next,
    output logic [TagWidth-1:0]                 tail,
    input  logic [1:0]                          allocate_count,
    input  logic [MapIndexWidth-1:0]            allocate_register0,
    input  logic [MapIndexWidth-1:0]            allocate_register1,

    // Flush, one edge after it is sampled
    input  logic                                flush_apply,
    input  logic                                full_flush_apply,
    input  logic [TagWidth-1:0]                 restore_tail,

    // Drain heads of bank 0, bank 1 and the globals, each written in the cycle offered
    output logic [2:0]                          drain_valid,
    output logic [2:0][TagWidth-1:0]            drain_point,
    output logic [2:0][MapIndexWidth-1:0]       drain_register,
    output logic [2:0][63:0]                    drain_data,

    // Operand reads, state in C2 and data in C3
    input  logic [3:0][EntryWidth-1:0]          state_entry,
    output logic [3:0]                          state_written,
    input  logic [3:0][EntryWidth-1:0]          read_entry,
    output logic [3:0][63:0]                    read_data,

    // Sticky error source
    output logic                                rb_error_event,
    output logic [TagWidth-1:0]                 rb_error_tag,

    // Readers in C1 to C3
    input  logic [11:0]                         reader_valid,
    input  logic [11:0][TagWidth-1:0]           reader_tag
);

    localparam int Depth = RB_DEPTH;
    localparam int IndexWidth = $clog2(RB_DEPTH);

    // Pointers carry a wrap bit above the entry number, which is also the
    // generation of the entry that they point at.
    function automatic logic [TagWidth-1:0] advance(input logic [TagWidth-1:0] pointer, input logic [1:0] amount);
        logic [EntryWidth:0] sum;
        sum = {1'b0, pointer[EntryWidth-1:0]} + {{(EntryWidth - 1){1'b0}}, amount};
        if (sum >= (EntryWidth + 1)'(Depth)) begin
            advance = {!pointer[TagWidth-1], EntryWidth'(sum - (EntryWidth + 1)'(Depth))};
        end else begin
            advance = {pointer[TagWidth-1], sum[EntryWidth-1:0]};
        end
    endfunction

    function automatic logic [EntryWidth:0] distance(input logic [TagWidth-1:0] from, input logic [TagWidth-1:0] to);
        if (from[TagWidth-1] == to[TagWidth-1]) begin
            distance = {1'b0, to[EntryWidth-1:0]} - {1'b0, from[EntryWidth-1:0]};
        end else begin
            distance = {1'b0, to[EntryWidth-1:0]} + (EntryWidth + 1)'(Depth) - {1'b0, from[EntryWidth-1:0]};
        end
    endfunction

    // Lowest set bit, by a prefix OR of the bits below each position
    function automatic logic [Depth-1:0] lowest(input logic [Depth-1:0] vector);
        logic [Depth-1:0] below;
        below = vector << 1;
        for (int step = 1; step < Depth; step *= 2) begin
            below = below | (below << step);
        end
        lowest = vector & ~below;
    endfunction

    // Index of a one-hot entry vector
    function automatic logic [EntryWidth-1:0] encode(input logic [Depth-1:0] onehot);
        encode = '0;
        for (int p = 0; p < Depth; p++) begin
            if (onehot[p]) begin
                encode = encode | EntryWidth'(p);
            end
        end
    endfunction

    // Register the writeback port
    logic [1:0] writeback_clock;

    for (genvar i = 0; i < 2; i++) begin : g_writeback
        logic [TagWidth-1:0] tag_held;
        logic [63:0]         data_held;

        rwf_clock_gate u_gate (
            .clk        (clk),
            .enable     (wb_valid[i] || reset),
            .test_enable(test_enable),
            .gated_clk  (writeback_clock[i])
        );

        always_ff @(posedge writeback_clock[i]) begin
            tag_held <= wb_tag[7*i +: 7];
            data_held <= wb_data[64*i +: 64];
        end

        assign writeback_tag[i] = tag_held;
        assign writeback_data[i] = data_held;
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            writeback_valid <= 2'b00;
        end else begin
            writeback_valid <= wb_valid;
        end
    end

    // Register the commit port
    logic [1:0] commit_request;

    always_ff @(posedge clk) begin
        if (reset) begin
            commit_request <= 2'b00;
        end else begin
            commit_request <= cmt_valid;
        end
    end

    // Pointers: free, commit and tail in allocation order, and one drain point per target
    logic [TagWidth-1:0]      free_point;
    logic [TagWidth-1:0]      commit_point;
    logic [TagWidth-1:0]      tail_plus_one;
    logic [TagWidth-1:0]      commit_plus_one;
    logic [1:0]               commit_count;
    logic [2:0][TagWidth-1:0] release_point;

    assign commit_plus_one = advance(commit_point, 2'd1);

    // Commit no further than the tail
    always_comb begin
        if ((commit_request == 2'b00) || (commit_point == tail)) begin
            commit_count = 2'd0;
        end else if ((commit_request == 2'b11) && (commit_plus_one != tail)) begin
            commit_count = 2'd2;
        end else begin
            commit_count = 2'd1;
        end
    end

    assign allocate_tag0 = tail;
    assign allocate_tag1 = tail_plus_one;

    // Entry state
    logic [Depth-1:0] live;
    logic [Depth-1:0] written;
    logic [Depth-1:0] committed;
    logic [Depth-1:0] undrained;
    logic [Depth-1:0] generation;
    logic [63:0]                     data [Depth];
    logic [MapIndexWidth-1:0]        destination [Depth];

    // Mark events per entry
    logic [EntryWidth:0] flush_span;
    logic [Depth-1:0]    allocate0;
    logic [Depth-1:0]    allocate1;
    logic [Depth-1:0]    commit_mark;
    logic [Depth-1:0]    free_mark;
    logic [Depth-1:0]    drain_mark;
    logic [Depth-1:0]    flush_kill;
    logic [Depth-1:0]    write0;
    logic [Depth-1:0]    write1;
    logic [Depth-1:0]    hit0;
    logic [Depth-1:0]    hit1;
    logic [Depth-1:0]    open_entry;

    assign flush_span = distance(restore_tail, tail);

    for (genvar p = 0; p < Depth; p++) begin : g_mark
        logic [EntryWidth:0] offset;

        assign allocate0[p] = (allocate_count != 2'd0) && (tail[EntryWidth-1:0] == EntryWidth'(p));
        assign allocate1[p] = (allocate_count == 2'd2) && (tail_plus_one[EntryWidth-1:0] == EntryWidth'(p));
        assign commit_mark[p] = ((commit_count != 2'd0) && (commit_point[EntryWidth-1:0] == EntryWidth'(p)))
                                || ((commit_count == 2'd2) && (commit_plus_one[EntryWidth-1:0] == EntryWidth'(p)));

        // Free the entries from the free point up to the released point
        assign free_mark[p] = (free_point[TagWidth-1] == release_point[2][TagWidth-1])
                              ? ((EntryWidth'(p) >= free_point[EntryWidth-1:0])
                                 && (EntryWidth'(p) < release_point[2][EntryWidth-1:0]))
                              : ((EntryWidth'(p) >= free_point[EntryWidth-1:0])
                                 || (EntryWidth'(p) < release_point[2][EntryWidth-1:0]));

        always_comb begin
            if (EntryWidth'(p) >= restore_tail[EntryWidth-1:0]) begin
                offset = (EntryWidth + 1)'(p) - {1'b0, restore_tail[EntryWidth-1:0]};
            end else begin
                offset = (EntryWidth + 1)'(p) + (EntryWidth + 1)'(Depth) - {1'b0, restore_tail[EntryWidth-1:0]};
            end
        end

        // Commit is applied ahead of a flush at the same edge
        assign flush_kill[p] = live[p]
                               && ((flush_apply && (offset < flush_span))
                                   || (full_flush_apply && !committed[p] && !commit_mark[p]));

        // Check writebacks, pipe 0 first
        assign open_entry[p] = live[p] && !written[p] && !committed[p];
        assign hit0[p] = writeback_valid[0] && (writeback_tag[0][EntryWidth-1:0] == EntryWidth'(p));
        assign hit1[p] = writeback_valid[1] && (writeback_tag[1][EntryWidth-1:0] == EntryWidth'(p));
        assign write0[p] = hit0[p] && open_entry[p] && (generation[p] == writeback_tag[0][TagWidth-1])
                           && !flush_kill[p];
        assign write1[p] = hit1[p] && open_entry[p] && (generation[p] == writeback_tag[1][TagWidth-1])
                           && !flush_kill[p] && !write0[p];
    end

    // Gate the entry state from registered causes of a change
    logic state_clock;
    logic data_clock;
    logic destination_clock;
    logic state_busy;

    assign state_busy = rename_busy || (|writeback_valid) || (|commit_request) || (|drain_valid)
                        || (release_point[2] != free_point) || flush_apply || full_flush_apply;

    rwf_clock_gate u_state_gate (
        .clk        (clk),
        .enable     (state_busy || reset),
        .test_enable(test_enable),
        .gated_clk  (state_clock)
    );

    rwf_clock_gate u_data_gate (
        .clk        (clk),
        .enable     ((|writeback_valid) || reset),
        .test_enable(test_enable),
        .gated_clk  (data_clock)
    );

    rwf_clock_gate u_destination_gate (
        .clk        (clk),
        .enable     (rename_busy || reset),
        .test_enable(test_enable),
        .gated_clk  (destination_clock)
    );

    // Update entry state
    always_ff @(posedge state_clock) begin
        if (reset) begin
            live <= '0;
            written <= '0;
            committed <= '0;
            undrained <= '0;
            generation <= '0;
        end else begin
            for (int p = 0; p < Depth; p++) begin
                if (allocate0[p]) begin
                    live[p] <= 1'b1;
                    written[p] <= 1'b0;
                    committed[p] <= 1'b0;
                    undrained[p] <= 1'b0;
                    generation[p] <= tail[TagWidth-1];
                end else if (allocate1[p]) begin
                    live[p] <= 1'b1;
                    written[p] <= 1'b0;
                    committed[p] <= 1'b0;
                    undrained[p] <= 1'b0;
                    generation[p] <= tail_plus_one[TagWidth-1];
                end else begin
                    if (free_mark[p] || flush_kill[p]) begin
                        live[p] <= 1'b0;
                    end
                    if (write0[p] || write1[p]) begin
                        written[p] <= 1'b1;
                    end
                    if (commit_mark[p]) begin
                        committed[p] <= 1'b1;
                    end else if (free_mark[p]) begin
                        committed[p] <= 1'b0;
                    end
                    if (commit_mark[p]) begin
                        undrained[p] <= 1'b1;
                    end else if (drain_mark[p]) begin
                        undrained[p] <= 1'b0;
                    end
                end
            end
        end
    end

    // Entry data and destination
    for (genvar p = 0; p < Depth; p++) begin : g_entry
        logic                     entry_data_clock;
        logic                     entry_destination_clock;
        logic [63:0]              data_held;
        logic [MapIndexWidth-1:0] destination_held;

        rwf_clock_gate u_data_gate (
            .clk        (data_clock),
            .enable     (write0[p] || write1[p] || reset),
            .test_enable(test_enable),
            .gated_clk  (entry_data_clock)
        );

        rwf_clock_gate u_destination_gate (
            .clk        (destination_clock),
            .enable     (allocate0[p] || allocate1[p] || reset),
            .test_enable(test_enable),
            .gated_clk  (entry_destination_clock)
        );

        always_ff @(posedge entry_data_clock) begin
            if (write1[p]) begin
                data_held <= writeback_data[1];
            end else begin
                data_held <= writeback_data[0];
            end
        end

        always_ff @(posedge entry_destination_clock) begin
            if (allocate1[p]) begin
                destination_held <= allocate_register1;
            end else begin
                destination_held <= allocate_register0;
            end
        end

        assign data[p] = data_held;
        assign destination[p] = destination_held;
    end

    // Report erroneous writebacks
    logic [1:0] exempt;
    logic [1:0] error;

    assign exempt[0] = |(hit0 & flush_kill);
    assign exempt[1] = |(hit1 & flush_kill);
    assign error[0] = writeback_valid[0] && !(|write0) && !exempt[0];
    assign error[1] = writeback_valid[1] && !(|write1) && !exempt[1];

    always_ff @(posedge clk) begin
        if (reset) begin
            rb_error_event <= 1'b0;
            rb_error_tag <= '0;
        end else begin
            rb_error_event <= |error;
            if (error[1]) begin
                rb_error_tag <= writeback_tag[1];
            end else if (error[0]) begin
                rb_error_tag <= writeback_tag[0];
            end
        end
    end

    // Step the pointers
    logic [TagWidth-1:0] commit_next;
    logic [TagWidth-1:0] tail_next;

    assign commit_next = advance(commit_point, commit_count);

    always_comb begin
        if (full_flush_apply) begin
            tail_next = commit_next;
        end else if (flush_apply) begin
            tail_next = restore_tail;
        end else begin
            tail_next = advance(tail, allocate_count);
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            tail <= '0;
            tail_plus_one <= TagWidth'(1);
            commit_point <= '0;
            free_point <= '0;
        end else begin
            tail <= tail_next;
            tail_plus_one <= advance(tail_next, 2'd1);
            commit_point <= commit_next;
            free_point <= release_point[2];
        end
    end

    assign free_entries_next = reset ? 6'(Depth) : 6'((EntryWidth + 1)'(Depth) - distance(release_point[2], tail_next));

    always_ff @(posedge clk) begin
        free_entries <= free_entries_next;
    end

    no_overdraw: assert property (@(posedge clk) disable iff (reset !== 1'b0) 6'(allocate_count) <= free_entries);

    // Target of each entry: bank 0, bank 1 or the globals
    logic [2:0][Depth-1:0] target;

    for (genvar p = 0; p < Depth; p++) begin : g_target
        assign target[0][p] = !destination[p][7] && !destination[p][0];
        assign target[1][p] = !destination[p][7] && destination[p][0];
        assign target[2][p] = destination[p][7];
    end

    // Entries that the commit marks now, older one first
    logic [Depth-1:0] commit_first;
    logic [Depth-1:0] commit_second;

    for (genvar p = 0; p < Depth; p++) begin : g_commit_slot
        assign commit_first[p] = (commit_count != 2'd0) && (commit_point[EntryWidth-1:0] == EntryWidth'(p));
        assign commit_second[p] = (commit_count == 2'd2) && (commit_plus_one[EntryWidth-1:0] == EntryWidth'(p));
    end

    // Choose each target's next head one cycle ahead
    // A head is written in the cycle in which it is offered, so the search starts past its
    // drain point and then wraps to the entries before it, which carry the other generation.
    // Entries committed at this edge are younger than every waiting one.
    logic [2:0][Depth-1:0]    head;
    logic [2:0][Depth-1:0]    head_next;
    logic [2:0]               head_valid_next;
    logic [2:0][TagWidth-1:0] drain_point_next;

    for (genvar c = 0; c < 3; c++) begin : g_search
        logic [Depth-1:0] waiting;
        logic [Depth-1:0] later;
        logic [Depth-1:0] earlier;
        logic [Depth-1:0] first_later;
        logic [Depth-1:0] first_earlier;
        logic             commit_first_here;
        logic             commit_second_here;

        // Entry 0 is never later than the point
        /* verilator lint_off UNSIGNED */
        for (genvar p = 0; p < Depth; p++) begin : g_side
            assign later[p] = EntryWidth'(p) > drain_point[c][EntryWidth-1:0];
            assign earlier[p] = EntryWidth'(p) < drain_point[c][EntryWidth-1:0];
        end
        /* verilator lint_on UNSIGNED */

        assign waiting = undrained & target[c];
        assign first_later = lowest(waiting & later);
        assign first_earlier = lowest(waiting & earlier);
        assign commit_first_here = |(commit_first & target[c]);
        assign commit_second_here = |(commit_second & target[c]);

        always_comb begin
            if (|(waiting & later)) begin
                head_next[c] = first_later;
                drain_point_next[c] = {drain_point[c][TagWidth-1], encode(first_later)};
            end else if (|(waiting & earlier)) begin
                head_next[c] = first_earlier;
                drain_point_next[c] = {!drain_point[c][TagWidth-1], encode(first_earlier)};
            end else if (commit_first_here) begin
                head_next[c] = commit_first;
                drain_point_next[c] = commit_point;
            end else if (commit_second_here) begin
                head_next[c] = commit_second;
                drain_point_next[c] = commit_plus_one;
            end else begin
                head_next[c] = '0;
                drain_point_next[c] = commit_next;
            end
        end

        assign head_valid_next[c] = (|(waiting & (later | earlier))) || commit_first_here || commit_second_here;
    end

    // Hold the heads and drain points
    // Without a head, a target's drain point follows the commit point, so every
    // entry of that target before it has drained and none at or after it has.
    always_ff @(posedge clk) begin
        if (reset) begin
            head <= '0;
            drain_valid <= 3'b000;
            drain_point <= '0;
        end else begin
            head <= head_next;
            drain_valid <= head_valid_next;
            drain_point <= drain_point_next;
        end
    end

    // Mark the heads taken this cycle
    assign drain_mark = (head[0] & {Depth{drain_valid[0]}}) | (head[1] & {Depth{drain_valid[1]}})
                        | (head[2] & {Depth{drain_valid[2]}});

    // Read the heads
    always_comb begin
        drain_register = '0;
        drain_data = '0;
        for (int c = 0; c < 3; c++) begin
            for (int p = 0; p < Depth; p++) begin
                drain_register[c] = drain_register[c] | ({MapIndexWidth{head[c][p]}} & destination[p]);
                drain_data[c] = drain_data[c] | ({64{head[c][p]}} & data[p]);
            end
        end
    end

    // Find the oldest drain point
    // Every drain point lies at or after the free point, so its lap bit and entry order them.
    logic [2:0][EntryWidth:0] drain_order;
    logic [TagWidth-1:0]      oldest_point;

    for (genvar c = 0; c < 3; c++) begin : g_order
        assign drain_order[c] = {drain_point[c][TagWidth-1] ^ free_point[TagWidth-1], drain_point[c][EntryWidth-1:0]};
    end

    always_comb begin
        if ((drain_order[0] <= drain_order[1]) && (drain_order[0] <= drain_order[2])) begin
            oldest_point = drain_point[0];
        end else if (drain_order[1] <= drain_order[2]) begin
            oldest_point = drain_point[1];
        end else begin
            oldest_point = drain_point[2];
        end
    end

    // Release entries in order behind the oldest drain point
    // A drain point passes an entry one edge before its store write at W, so three stages
    // free it at W + 3, when no reader in C1 to C3 can hold its tag.
    always_ff @(posedge clk) begin
        if (reset) begin
            release_point <= '0;
        end else begin
            release_point <= {release_point[1:0], oldest_point};
        end
    end

    // Read for the operand lanes
    for (genvar l = 0; l < 4; l++) begin : g_read
        assign read_data[l] = data[read_entry[l][IndexWidth-1:0]];
        assign state_written[l] = written[state_entry[l][IndexWidth-1:0]] || committed[state_entry[l][IndexWidth-1:0]];
    end

    // Check the handover
    logic [Depth-1:0] held;

    always_comb begin
        held = '0;
        for (int r = 0; r < 12; r++) begin
            for (int p = 0; p < Depth; p++) begin
                if (reader_valid[r] && (reader_tag[r] == {generation[p], EntryWidth'(p)})) begin
                    held[p] = 1'b1;
                end
            end
        end
    end

    no_free_while_held: assert property (@(posedge clk) disable iff (reset !== 1'b0) (free_mark & held) == '0);

endmodule
