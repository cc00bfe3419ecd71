// Rename stage

module rwf_rename
    import rwf_pkg::*;
(
    input  logic                                  clk,
    input  logic                                  reset,
    input  logic                                  test_enable,

    // Decode port
    input  logic                                  dec_valid,
    output logic                                  dec_ready,
    // Slot 0 always holds an operation
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [1:0]                            dec_op_valid,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [1:0]                            dec_save,
    input  logic [1:0]                            dec_restore,
    input  logic                                  dec_checkpoint,
    input  logic [3:0]                            dec_src_valid,
    input  logic [19:0]                           dec_src_name,
    input  logic [1:0]                            dec_dst_valid,
    input  logic [9:0]                            dec_dst_name,

    // Conditions that hold decode off
    input  logic                                  full_flush_request,
    input  logic                                  drain_empty,
    input  logic                                  store_busy,

    // Flush, applied one edge after it is sampled
    input  logic                                  flush_apply,
    input  logic                                  full_flush_apply,
    input  logic [2:0]                            flush_window,
    // Slot 128 stands for %g0 and is never restored
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [MapSlots-1:0]                   restore_valid,
    input  logic [MapSlots-1:0][TagWidth-1:0]     restore_tag,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [2:0]                            restore_window,
    input  logic [3:0]                            restore_sequence,

    // Checkpoint allocation and capture
    input  logic [3:0]                            checkpoint_count_next,
    input  logic                                  release_sampled,
    input  logic                                  flush_sampled,
    input  logic [2:0]                            checkpoint_next_id,
    input  logic [3:0]                            checkpoint_next_sequence,
    output logic                                  checkpoint_take,
    output logic [MapSlots-1:0]                   map_valid_state,
    output logic [MapSlots-1:0][TagWidth-1:0]     map_tag_state,
    output logic [2:0]                            window,
    output logic                                  busy,

    // Tag allocation
    input  logic [TagWidth-1:0]                   allocate_tag0,
    input  logic [TagWidth-1:0]                   allocate_tag1,
    input  logic [5:0]                            free_entries_next,
    output logic [1:0]                            allocate_count,
    output logic [MapIndexWidth-1:0]              allocate_register0,
    output logic [MapIndexWidth-1:0]              allocate_register1,

    // Map clear at the drain write edge, per bank and for the globals
    input  logic [1:0]                            clear_bank_valid,
    input  logic [1:0][5:0]                       clear_bank_address,
    input  logic [1:0][TagWidth-1:0]              clear_bank_tag,
    input  logic                                  clear_global_valid,
    input  logic [2:0]                            clear_global_number,
    input  logic [TagWidth-1:0]                   clear_global_tag,

    // Renamed group
    output logic [1:0]                            result_slot_valid,
    output logic [1:0]                            result_dst_valid,
    output logic [1:0][TagWidth-1:0]              result_dst_tag,
    output logic [3:0]                            result_src_valid,
    output logic [3:0][1:0]                       result_kind,
    output logic [3:0][6:0]                       result_location,
    output logic                                  result_checkpoint,
    output logic [2:0]                            result_checkpoint_id,
    output logic [3:0]                            result_sequence,

    // Rename-buffer readers in C1
    output logic [3:0]                            reader_valid,
    output logic [3:0][TagWidth-1:0]              reader_tag
);

    typedef struct packed {
        logic            second_valid;
        logic [1:0]      save;
        logic [1:0]      restore;
        logic            checkpoint;
        logic [3:0]      src_valid;
        logic [3:0][4:0] src_name;
        logic [1:0]      dst_valid;
        logic [1:0][4:0] dst_name;
        logic            split;
    } group_t;

    function automatic logic [MapIndexWidth-1:0] translate(input logic [4:0] name, input logic [2:0] frame);
        logic [2:0] target;
        target = (name[4:3] == 2'b11) ? frame + 3'd1 : frame;
        if (name[4:3] == 2'b00) begin
            translate = {5'b10000, name[2:0]};
        end else begin
            translate = {1'b0, target, name[4:3] == 2'b10, name[2:0]};
        end
    endfunction

    // Select the register group of a name
    // Groups are 8 map entries: outs and ins of window w are group 2w and
    // locals group 2w+1. The window comes as a one-hot word, so a move is a rotation.
    function automatic logic [15:0] group_select(input logic [1:0] class_bits, input logic [7:0] frame);
        for (int w = 0; w < 8; w++) begin
            group_select[2*w] = ((class_bits == 2'b01) && frame[w]) || ((class_bits == 2'b11) && frame[(w + 7) % 8]);
            group_select[2*w + 1] = (class_bits == 2'b10) && frame[w];
        end
    endfunction

    // Capture decode
    group_t incoming;
    logic   incoming_sr0;
    logic   incoming_sr1;
    logic   incoming_reads_dst;

    always_comb begin
        incoming.second_valid = dec_op_valid[1];
        incoming.save = dec_save & {dec_op_valid[1], 1'b1};
        incoming.restore = dec_restore & {dec_op_valid[1], 1'b1};
        incoming.checkpoint = dec_checkpoint;
        incoming.src_valid = dec_src_valid & {{2{dec_op_valid[1]}}, 2'b11};
        incoming.src_name = dec_src_name;
        incoming.dst_valid[0] = dec_dst_valid[0] && (dec_dst_name[4:0] != 5'd0);
        incoming.dst_valid[1] = dec_dst_valid[1] && dec_op_valid[1] && (dec_dst_name[9:5] != 5'd0);
        incoming.dst_name = dec_dst_name;
        incoming_sr0 = incoming.save[0] || incoming.restore[0];
        incoming_sr1 = incoming.save[1] || incoming.restore[1];
        incoming_reads_dst = incoming.dst_valid[0]
                             && ((incoming.src_valid[2] && (dec_src_name[14:10] == dec_dst_name[4:0]))
                                 || (incoming.src_valid[3] && (dec_src_name[19:15] == dec_dst_name[4:0])));
        incoming.split = dec_op_valid[1] && incoming_sr0 && (incoming_sr1 || incoming_reads_dst);
    end

    // Held group
    logic   head_valid;
    group_t head;
    logic   second_part;

    assign busy = head_valid;

    // Decide what renames this cycle
    // An accepted group always has its entries and checkpoints, so the held group renames
    // unless a flush removes it.
    logic head_sr0;
    logic head_sr1;
    logic active0;
    logic active1;
    logic need_checkpoint;
    logic writes0;
    logic writes1;
    logic fire;
    logic dequeue;
    logic flushing;

    assign flushing = flush_apply || full_flush_apply;
    assign head_sr0 = head.save[0] || head.restore[0];
    assign head_sr1 = head.save[1] || head.restore[1];
    assign active0 = !second_part;
    assign active1 = head.second_valid && (!head.split || second_part);
    assign need_checkpoint = !second_part && (head.checkpoint || head_sr0 || head_sr1);
    assign writes0 = active0 && head.dst_valid[0];
    assign writes1 = active1 && head.dst_valid[1];

    assign fire = head_valid && !flushing;
    assign dequeue = fire && (!head.split || second_part);
    assign checkpoint_take = fire && need_checkpoint;

    // Move the window pointer
    logic [2:0] window_down;
    logic [2:0] window_up;
    logic       move0_down;
    logic       move0_up;
    logic       move1_down;
    logic       move1_up;
    logic [2:0] window_next;

    assign window_down = window - 3'd1;
    assign window_up = window + 3'd1;
    assign move0_down = active0 && head.save[0];
    assign move0_up = active0 && head.restore[0];
    assign move1_down = active1 && head.save[1];
    assign move1_up = active1 && head.restore[1];

    always_comb begin
        if (move0_down || move1_down) begin
            window_next = window_down;
        end else if (move0_up || move1_up) begin
            window_next = window_up;
        end else begin
            window_next = window;
        end
    end

    // Rotate the one-hot window
    logic [7:0] window_onehot;
    logic [7:0] onehot_down;
    logic [7:0] onehot_up;
    logic [7:0] frame_slot1;
    logic [7:0] frame_dst0;
    logic [7:0] frame_dst1;
    logic [7:0] window_onehot_next;

    assign onehot_down = {window_onehot[0], window_onehot[7:1]};
    assign onehot_up = {window_onehot[6:0], window_onehot[7]};
    assign frame_slot1 = move0_down ? onehot_down : (move0_up ? onehot_up : window_onehot);
    assign frame_dst0 = frame_slot1;
    assign frame_dst1 = (move0_down || move1_down) ? onehot_down : ((move0_up || move1_up) ? onehot_up : window_onehot);
    assign window_onehot_next = frame_dst1;

    // Translate to register numbers for the store and the drain
    logic [3:0][MapIndexWidth-1:0] source_index;
    logic [MapIndexWidth-1:0]      dst_index0;
    logic [MapIndexWidth-1:0]      dst_index1;

    always_comb begin
        for (int l = 0; l < 2; l++) begin
            source_index[l] = translate(head.src_name[l], window);
        end
        for (int l = 2; l < 4; l++) begin
            if (move0_down) begin
                source_index[l] = translate(head.src_name[l], window_down);
            end else if (move0_up) begin
                source_index[l] = translate(head.src_name[l], window_up);
            end else begin
                source_index[l] = translate(head.src_name[l], window);
            end
        end
        if (move0_down) begin
            dst_index0 = translate(head.dst_name[0], window_down);
        end else if (move0_up) begin
            dst_index0 = translate(head.dst_name[0], window_up);
        end else begin
            dst_index0 = translate(head.dst_name[0], window);
        end
        if (move0_down || move1_down) begin
            dst_index1 = translate(head.dst_name[1], window_down);
        end else if (move0_up || move1_up) begin
            dst_index1 = translate(head.dst_name[1], window_up);
        end else begin
            dst_index1 = translate(head.dst_name[1], window);
        end
    end

    // Compare the slots by name
    // Slot 1 reads in the window that slot 0 writes, so equal names are equal
    // registers. Destinations differ in window only when slot 1 is the SAVE or
    // RESTORE, where an in of one window is an out of the other.
    logic [3:0] reads_slot0;
    logic       same_dst_name;
    logic       crossed_dst;
    logic       both_write;

    assign reads_slot0[1:0] = 2'b00;
    assign reads_slot0[2] = head.src_valid[2] && (head.src_name[2] == head.dst_name[0]);
    assign reads_slot0[3] = head.src_valid[3] && (head.src_name[3] == head.dst_name[0]);
    assign same_dst_name = head.dst_name[0] == head.dst_name[1];

    always_comb begin
        if (head.dst_name[0][4:3] == 2'b00) begin
            crossed_dst = same_dst_name;
        end else if (head.save[1]) begin
            crossed_dst = (head.dst_name[0][4:3] == 2'b01) && (head.dst_name[1][4:3] == 2'b11)
                          && (head.dst_name[0][2:0] == head.dst_name[1][2:0]);
        end else begin
            crossed_dst = (head.dst_name[0][4:3] == 2'b11) && (head.dst_name[1][4:3] == 2'b01)
                          && (head.dst_name[0][2:0] == head.dst_name[1][2:0]);
        end
    end

    assign both_write = writes0 && writes1 && (head_sr1 ? crossed_dst : same_dst_name);

    // Attach tags
    logic [TagWidth-1:0] slot_tag0;
    logic [TagWidth-1:0] slot_tag1;

    assign slot_tag0 = allocate_tag0;
    assign slot_tag1 = writes0 ? allocate_tag1 : allocate_tag0;
    assign allocate_count = fire ? ({1'b0, writes0} + {1'b0, writes1}) : 2'd0;
    assign allocate_register0 = writes0 ? dst_index0 : dst_index1;
    assign allocate_register1 = dst_index1;

    // Map
    logic                map_valid [MapSlots];
    logic [TagWidth-1:0] map_tag [MapSlots];
    logic                map_write0;
    logic                map_write1;
    logic [15:0]         dst_group0;
    logic [15:0]         dst_group1;

    assign dst_group0 = group_select(head.dst_name[0][4:3], frame_dst0);
    assign dst_group1 = group_select(head.dst_name[1][4:3], frame_dst1);

    // Gate the whole map from registered causes of a write
    logic map_clock;
    logic map_busy;

    assign map_busy = head_valid || flushing || (|clear_bank_valid) || clear_global_valid;

    rwf_clock_gate u_map_gate (
        .clk        (clk),
        .enable     (map_busy || reset),
        .test_enable(test_enable),
        .gated_clk  (map_clock)
    );

    assign map_write0 = fire && writes0 && !both_write;
    assign map_write1 = fire && writes1;

    for (genvar e = 0; e < MapSlots; e++) begin : g_map
        if (e == GlobalBase) begin : g_zero
            assign map_valid[e] = 1'b0;
            assign map_tag[e] = '0;
        end else begin : g_entry
            logic                entry_clock;
            logic                valid_held;
            logic [TagWidth-1:0] tag_held;
            logic                hit0;
            logic hit1;
            logic cleared;
            logic enable;

            if (e < GlobalBase) begin : g_windowed_hit
                assign hit0 = map_write0 && dst_group0[e / 8] && (head.dst_name[0][2:0] == 3'(e % 8));
                assign hit1 = map_write1 && dst_group1[e / 8] && (head.dst_name[1][2:0] == 3'(e % 8));
            end else begin : g_global_hit
                assign hit0 = map_write0 && (head.dst_name[0][4:3] == 2'b00) && (head.dst_name[0][2:0] == 3'(e % 8));
                assign hit1 = map_write1 && (head.dst_name[1][4:3] == 2'b00) && (head.dst_name[1][2:0] == 3'(e % 8));
            end

            if (e < GlobalBase) begin : g_windowed
                assign cleared = map_valid[e] && clear_bank_valid[e % 2]
                                 && (clear_bank_address[e % 2] == 6'(e / 2))
                                 && (map_tag[e] == clear_bank_tag[e % 2]);
            end else begin : g_global
                assign cleared = map_valid[e] && clear_global_valid
                                 && (clear_global_number == 3'(e - GlobalBase))
                                 && (map_tag[e] == clear_global_tag);
            end

            assign enable = reset || flushing || hit0 || hit1 || cleared;

            rwf_clock_gate u_gate (
                .clk        (map_clock),
                .enable     (enable),
                .test_enable(test_enable),
                .gated_clk  (entry_clock)
            );

            always_ff @(posedge entry_clock) begin
                if (reset || full_flush_apply) begin
                    valid_held <= 1'b0;
                end else if (flush_apply) begin
                    valid_held <= restore_valid[e];
                end else begin
                    valid_held <= hit0 || hit1;
                end
            end

            always_ff @(posedge entry_clock) begin
                if (flush_apply) begin
                    tag_held <= restore_tag[e];
                end else if (hit1) begin
                    tag_held <= slot_tag1;
                end else begin
                    tag_held <= slot_tag0;
                end
            end

            assign map_valid[e] = valid_held;
            assign map_tag[e] = tag_held;
        end

        assign map_valid_state[e] = map_valid[e];
        assign map_tag_state[e] = map_tag[e];
    end

    // Read the map for each source
    // The low three bits of the name pick an entry within every group early,
    // and the window only drives the final group select.
    logic [3:0]                read_valid;
    logic [3:0][TagWidth-1:0]  read_tag;

    always_comb begin
        for (int l = 0; l < 4; l++) begin
            logic [15:0] select;
            logic [2:0]  low;
            select = group_select(head.src_name[l][4:3], (l < 2) ? window_onehot : frame_slot1);
            low = head.src_name[l][2:0];
            read_valid[l] = (head.src_name[l][4:3] == 2'b00) && map_valid[GlobalBase + 32'(low)];
            read_tag[l] = (head.src_name[l][4:3] == 2'b00) ? map_tag[GlobalBase + 32'(low)] : '0;
            for (int g = 0; g < 16; g++) begin
                read_valid[l] = read_valid[l] || (select[g] && map_valid[8*g + 32'(low)]);
                read_tag[l] = read_tag[l] | ({TagWidth{select[g]}} & map_tag[8*g + 32'(low)]);
            end
        end
    end

    // Locate sources
    logic [3:0]                lane_on;
    logic [3:0][1:0]           lane_kind;
    logic [3:0][6:0]           lane_location;

    always_comb begin
        for (int l = 0; l < 4; l++) begin
            lane_on[l] = head.src_valid[l] && ((l < 2) ? active0 : active1);
            if (head.src_name[l] == 5'd0) begin
                lane_kind[l] = SourceZero;
                lane_location[l] = '0;
            end else if (active0 && writes0 && reads_slot0[l]) begin
                lane_kind[l] = SourceBuffer;
                lane_location[l] = slot_tag0;
            end else if (read_valid[l]) begin
                lane_kind[l] = SourceBuffer;
                lane_location[l] = read_tag[l];
            end else if (head.src_name[l][4:3] == 2'b00) begin
                lane_kind[l] = SourceGlobal;
                lane_location[l] = {4'd0, head.src_name[l][2:0]};
            end else begin
                lane_kind[l] = SourceStore;
                lane_location[l] = source_index[l][6:0];
            end
        end
    end

    for (genvar l = 0; l < 4; l++) begin : g_reader
        assign reader_valid[l] = fire && lane_on[l] && (lane_kind[l] == SourceBuffer);
        assign reader_tag[l] = lane_location[l];
    end

    // Track the youngest checkpoint
    logic [3:0] last_sequence;
    logic [3:0] group_sequence;

    assign group_sequence = checkpoint_take ? checkpoint_next_sequence : last_sequence;

    always_ff @(posedge clk) begin
        if (reset || full_flush_apply) begin
            last_sequence <= 4'hf;
        end else if (flush_apply) begin
            last_sequence <= restore_sequence - 4'd1;
        end else if (checkpoint_take) begin
            last_sequence <= checkpoint_next_sequence;
        end
    end

    // Window pointer and split progress
    always_ff @(posedge clk) begin
        if (reset) begin
            window <= 3'd0;
            window_onehot <= 8'b0000_0001;
            second_part <= 1'b0;
        end else if (full_flush_apply) begin
            window <= flush_window;
            window_onehot <= 8'b0000_0001 << flush_window;
            second_part <= 1'b0;
        end else if (flush_apply) begin
            window <= restore_window;
            window_onehot <= 8'b0000_0001 << restore_window;
            second_part <= 1'b0;
        end else if (fire) begin
            window <= window_next;
            window_onehot <= window_onehot_next;
            second_part <= head.split && !second_part;
        end
    end

    // Load the held group
    // Ready admits a group only when the register is empty or its group leaves at this
    // edge, so one register is enough.
    logic enqueue;
    logic head_clock;

    assign enqueue = dec_valid && dec_ready;

    no_overrun: assert property (@(posedge clk) disable iff (reset !== 1'b0) enqueue |-> (!head_valid || dequeue || flushing));

    rwf_clock_gate u_head_gate (
        .clk        (clk),
        .enable     (enqueue || reset),
        .test_enable(test_enable),
        .gated_clk  (head_clock)
    );

    always_ff @(posedge head_clock) begin
        head <= incoming;
    end

    // Count what accepted groups take after this cycle
    // The next-cycle free counts already include this cycle's allocation and flush. A split
    // incoming group needs no count, because ready drops after it anyway.
    logic       second_entry;
    logic [1:0] incoming_entries;
    logic       incoming_checkpoint;
    logic [1:0] claimed_entries;
    logic [1:0] claimed_checkpoints;
    logic [1:0] checkpoint_index;
    logic [3:0] entries_enough;
    logic [3:0] checkpoints_enough;
    logic       room_kept;
    logic       room_flushed;
    logic       room;

    always_comb begin
        second_entry = fire && head.split && !second_part && head.dst_valid[1];
        incoming_entries = 2'd0;
        incoming_checkpoint = 1'b0;
        if (enqueue) begin
            incoming_entries = {1'b0, incoming.dst_valid[0]} + {1'b0, incoming.dst_valid[1]};
            incoming_checkpoint = incoming.checkpoint || incoming_sr0 || incoming_sr1;
        end
        claimed_entries = {1'b0, second_entry} + incoming_entries;
        claimed_checkpoints = {1'b0, incoming_checkpoint};
    end

    // Keep two entries and one checkpoint for the next group
    // The counts are compared first and the result is picked by the claims and the release,
    // which arrive late from the ports. A release sampled at this edge frees its checkpoint
    // before the next group renames.
    always_comb begin
        for (int c = 0; c < 4; c++) begin
            entries_enough[c] = free_entries_next >= 6'(2 + c);
            checkpoints_enough[c] = checkpoint_count_next <= 4'(8 - c);
        end
    end

    assign checkpoint_index = claimed_checkpoints + 2'd1 - {1'b0, release_sampled};
    assign room_kept = entries_enough[claimed_entries] && checkpoints_enough[checkpoint_index];

    // Count from the flushed state
    // A flush sampled at this edge kills the held group and the group accepted at this
    // edge, and frees at least the checkpoint that it names. Only this cycle's allocation
    // is counted back here, and the rest in the next cycle.
    assign room_flushed = free_entries_next >= 6'd2 - 6'(allocate_count);

    assign room = flush_sampled ? room_flushed : room_kept;

    // Register ready
    logic recovering;
    logic recovering_next;

    assign recovering_next = full_flush_apply || (recovering && !drain_empty);

    always_ff @(posedge clk) begin
        if (reset) begin
            head_valid <= 1'b0;
            recovering <= 1'b0;
            dec_ready <= 1'b0;
        end else begin
            head_valid <= enqueue || (head_valid && !dequeue && !flushing);
            recovering <= recovering_next;
            dec_ready <= room && !(enqueue && incoming.split) && !full_flush_request && !recovering_next
                         && !store_busy;
        end
    end

    // Register the renamed group
    logic result_clock;

    rwf_clock_gate u_result_gate (
        .clk        (clk),
        .enable     (fire || reset),
        .test_enable(test_enable),
        .gated_clk  (result_clock)
    );

    always_ff @(posedge clk) begin
        if (reset) begin
            result_slot_valid <= 2'b00;
        end else begin
            result_slot_valid <= {fire && active1, fire && active0};
        end
    end

    always_ff @(posedge result_clock) begin
        result_dst_valid <= {writes1, writes0};
        result_dst_tag <= {slot_tag1, slot_tag0};
        result_src_valid <= lane_on;
        result_kind <= lane_kind;
        result_location <= lane_location;
        result_checkpoint <= checkpoint_take;
        result_checkpoint_id <= checkpoint_next_id;
        result_sequence <= group_sequence;
    end

endmodule
