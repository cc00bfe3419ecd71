// Operand network

module rwf_operand
    import rwf_pkg::*;
(
    input  logic                                clk,
    input  logic                                reset,
    input  logic                                test_enable,

    // Renamed group
    input  logic [1:0]                          group_slot_valid,
    input  logic [1:0]                          group_dst_valid,
    input  logic [1:0][TagWidth-1:0]            group_dst_tag,
    input  logic [3:0]                          group_src_valid,
    input  logic [3:0][1:0]                     group_kind,
    input  logic [3:0][6:0]                     group_location,
    input  logic                                group_checkpoint,
    input  logic [2:0]                          group_checkpoint_id,
    input  logic [3:0]                          group_sequence,

    // Flush as sampled, and as applied one edge later
    input  logic                                cmt_flush,
    input  logic [2:0]                          cmt_flush_id,
    input  logic                                cmt_flush_all,
    input  logic                                flush_apply,
    input  logic                                full_flush_apply,
    input  logic [3:0]                          restore_sequence,
    input  logic [Checkpoints-1:0]              sequence_wrap,

    // Store, globals and rename buffer
    output logic [3:0]                          store_read_enable,
    output logic [3:0][6:0]                     store_read_register,
    input  logic [3:0][63:0]                    store_read_data,
    output logic [3:0][2:0]                     global_read_number,
    input  logic [3:0][63:0]                    global_read_data,
    output logic [3:0][EntryWidth-1:0]          buffer_state_entry,
    input  logic [3:0]                          buffer_state_written,
    output logic [3:0][EntryWidth-1:0]          buffer_read_entry,
    input  logic [3:0][63:0]                    buffer_read_data,

    // Writeback port and registers
    input  logic [1:0]                          wb_valid,
    input  logic [13:0]                         wb_tag,
    input  logic [127:0]                        wb_data,
    input  logic [1:0]                          writeback_valid,
    input  logic [1:0][TagWidth-1:0]            writeback_tag,
    input  logic [1:0][63:0]                    writeback_data,

    // Operand registers
    output logic [1:0]                          opd_valid,
    output logic [1:0]                          opd_dst_valid,
    output logic [13:0]                         opd_dst_tag,
    output logic [3:0]                          opd_src_valid,
    output logic [3:0]                          opd_ready,
    output logic [27:0]                         opd_tag,
    output logic [255:0]                        opd_data,
    output logic                                opd_checkpoint,
    output logic [2:0]                          opd_checkpoint_id,

    // Rename-buffer readers in C2 and C3
    output logic [7:0]                          reader_valid,
    output logic [7:0][TagWidth-1:0]            reader_tag
);

    typedef struct packed {
        logic [1:0]                dst_valid;
        logic [1:0][TagWidth-1:0]  dst_tag;
        logic [3:0]                src_valid;
        logic [3:0][1:0]           kind;
        logic [3:0][6:0]           location;
        logic                      checkpoint;
        logic [2:0]                checkpoint_id;
        logic [3:0]                age;
    } stage_t;

    // A group is killed by a flush to its own checkpoint or an older one
    function automatic logic younger(input logic [3:0] group, input logic [3:0] checkpoint);
        younger = ((group - checkpoint) & 4'b1000) == 4'b0000;
    endfunction

    stage_t     stage1;
    stage_t     stage2;
    // The source kinds are not needed after C3
    /* verilator lint_off UNUSEDSIGNAL */
    stage_t     stage3;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [1:0] valid1;
    logic [1:0] valid2;
    logic [1:0] valid3;

    assign valid1 = group_slot_valid;
    assign stage1.dst_valid = group_dst_valid;
    assign stage1.dst_tag = group_dst_tag;
    assign stage1.src_valid = group_src_valid;
    assign stage1.kind = group_kind;
    assign stage1.location = group_location;
    assign stage1.checkpoint = group_checkpoint;
    assign stage1.checkpoint_id = group_checkpoint_id;
    assign stage1.age = group_sequence;

    // Kill by the applied flush
    logic kill1;
    logic kill2;
    logic kill3;

    assign kill1 = full_flush_apply || (flush_apply && younger(stage1.age, restore_sequence));
    assign kill2 = full_flush_apply || (flush_apply && younger(stage2.age, restore_sequence));
    assign kill3 = full_flush_apply || (flush_apply && younger(stage3.age, restore_sequence));

    // Kill at the sampling edge for the group about to be presented
    // The compare against every checkpoint is made ahead, so the commit port
    // only drives an eight-way select and an AND into the valid flops.
    logic [Checkpoints-1:0] kill_by;
    logic                   kill_now;

    for (genvar k = 0; k < Checkpoints; k++) begin : g_kill
        assign kill_by[k] = younger(stage3.age, {sequence_wrap[k], 3'(k)});
    end

    assign kill_now = !reset && (cmt_flush_all || (cmt_flush && kill_by[cmt_flush_id]));

    // Read the store in C2
    for (genvar l = 0; l < 4; l++) begin : g_store
        assign store_read_enable[l] = valid1[l / 2] && stage1.src_valid[l] && (stage1.kind[l] == SourceStore);
        assign store_read_register[l] = stage1.location[l];
    end

    // Decide the C3 selects in C2
    // A value written to the rename buffer at the end of C2 is read from it in
    // C3, and one arriving on wb_ in C2 sits in a writeback register in C3.
    logic [3:0]        select_global2_next;
    logic [3:0]        select_store2_next;
    logic [3:0]        select_buffer2_next;
    logic [3:0][1:0]   select_register2_next;
    logic [3:0]        waiting2_next;

    always_comb begin
        for (int l = 0; l < 4; l++) begin
            logic is_buffer;
            logic applying;
            logic arriving0;
            logic arriving1;
            is_buffer = stage1.kind[l] == SourceBuffer;
            buffer_state_entry[l] = stage1.location[l][EntryWidth-1:0];
            applying = (writeback_valid[0] && (writeback_tag[0] == stage1.location[l]))
                       || (writeback_valid[1] && (writeback_tag[1] == stage1.location[l]));
            arriving0 = wb_valid[0] && (wb_tag[6:0] == stage1.location[l]);
            arriving1 = wb_valid[1] && (wb_tag[13:7] == stage1.location[l]);
            select_global2_next[l] = stage1.kind[l] == SourceGlobal;
            select_store2_next[l] = stage1.kind[l] == SourceStore;
            select_buffer2_next[l] = is_buffer && (buffer_state_written[l] || applying);
            select_register2_next[l][0] = is_buffer && !buffer_state_written[l] && !applying && arriving0;
            select_register2_next[l][1] = is_buffer && !buffer_state_written[l] && !applying && !arriving0 && arriving1;
            waiting2_next[l] = is_buffer && !buffer_state_written[l] && !applying && !arriving0 && !arriving1;
        end
    end

    // Stage 2
    logic              stage2_clock;
    logic [3:0]        select_global2;
    logic [3:0]        select_store2;
    logic [3:0]        select_buffer2;
    logic [3:0][1:0]   select_register2;
    logic [3:0]        waiting2;

    rwf_clock_gate u_stage2_gate (
        .clk        (clk),
        .enable     ((|valid1) || reset),
        .test_enable(test_enable),
        .gated_clk  (stage2_clock)
    );

    always_ff @(posedge stage2_clock) begin
        stage2 <= stage1;
        select_global2 <= select_global2_next;
        select_store2 <= select_store2_next;
        select_buffer2 <= select_buffer2_next;
        select_register2 <= select_register2_next;
        waiting2 <= waiting2_next;
    end

    // Select sources and bypass the wb_ port in C3
    logic [3:0]        ready3_next;
    logic [3:0][63:0]  data3_next;

    // Both pipes are compared side by side and pipe 0 wins the data select,
    // so no port compare waits for the other.
    always_comb begin
        for (int l = 0; l < 4; l++) begin
            logic arriving0;
            logic arriving1;
            logic select_port0;
            logic select_port1;
            global_read_number[l] = stage2.location[l][2:0];
            buffer_read_entry[l] = stage2.location[l][EntryWidth-1:0];
            arriving0 = wb_valid[0] && (wb_tag[6:0] == stage2.location[l]);
            arriving1 = wb_valid[1] && (wb_tag[13:7] == stage2.location[l]);
            select_port0 = waiting2[l] && arriving0;
            select_port1 = waiting2[l] && arriving1 && !arriving0;
            ready3_next[l] = !waiting2[l] || arriving0 || arriving1;
            data3_next[l] = ({64{select_global2[l]}} & global_read_data[l])
                            | ({64{select_store2[l]}} & store_read_data[l])
                            | ({64{select_buffer2[l]}} & buffer_read_data[l])
                            | ({64{select_register2[l][0]}} & writeback_data[0])
                            | ({64{select_register2[l][1]}} & writeback_data[1])
                            | ({64{select_port0}} & wb_data[63:0])
                            | ({64{select_port1}} & wb_data[127:64]);
        end
    end

    // Stage 3
    logic              stage3_clock;
    logic [3:0]        ready3;
    logic [3:0][63:0]  data3;

    rwf_clock_gate u_stage3_gate (
        .clk        (clk),
        .enable     ((|valid2) || reset),
        .test_enable(test_enable),
        .gated_clk  (stage3_clock)
    );

    always_ff @(posedge stage3_clock) begin
        stage3 <= stage2;
        ready3 <= ready3_next;
        data3 <= data3_next;
    end

    // Bypass the writeback port into the operand registers
    // The wb_ inputs are used unregistered here, so the compare drives one select level.
    logic [3:0]        ready4_next;
    logic [3:0][63:0]  data4_next;

    always_comb begin
        for (int l = 0; l < 4; l++) begin
            logic arriving0;
            logic arriving1;
            logic select_port0;
            logic select_port1;
            logic select_held;
            arriving0 = wb_valid[0] && (wb_tag[6:0] == stage3.location[l]);
            arriving1 = wb_valid[1] && (wb_tag[13:7] == stage3.location[l]);
            select_port0 = !ready3[l] && arriving0;
            select_port1 = !ready3[l] && arriving1 && !arriving0;
            select_held = ready3[l] || !(arriving0 || arriving1);
            ready4_next[l] = ready3[l] || arriving0 || arriving1;
            data4_next[l] = ({64{select_held}} & data3[l])
                            | ({64{select_port0}} & wb_data[63:0])
                            | ({64{select_port1}} & wb_data[127:64]);
        end
    end

    // Operand registers
    logic [1:0] valid4_next;
    logic       stage4_clock;

    assign valid4_next = valid3 & {2{!kill3 && !kill_now}};

    rwf_clock_gate u_stage4_gate (
        .clk        (clk),
        .enable     ((|valid3) || reset),
        .test_enable(test_enable),
        .gated_clk  (stage4_clock)
    );

    always_ff @(posedge stage4_clock) begin
        opd_dst_valid <= stage3.dst_valid;
        opd_dst_tag <= stage3.dst_tag;
        opd_src_valid <= stage3.src_valid;
        opd_ready <= ready4_next;
        opd_tag <= stage3.location;
        opd_data <= data4_next;
        opd_checkpoint_id <= stage3.checkpoint_id;
    end

    // Stage valid bits
    always_ff @(posedge clk) begin
        if (reset) begin
            valid2 <= 2'b00;
            valid3 <= 2'b00;
            opd_valid <= 2'b00;
            opd_checkpoint <= 1'b0;
        end else begin
            valid2 <= valid1 & {2{!kill1}};
            valid3 <= valid2 & {2{!kill2}};
            opd_valid <= valid4_next;
            opd_checkpoint <= stage3.checkpoint && (|valid4_next);
        end
    end

    // Report readers
    for (genvar l = 0; l < 4; l++) begin : g_reader
        assign reader_valid[l] = valid1[l / 2] && stage1.src_valid[l] && (stage1.kind[l] == SourceBuffer);
        assign reader_tag[l] = stage1.location[l];
        assign reader_valid[4 + l] = valid2[l / 2] && stage2.src_valid[l] && (stage2.kind[l] == SourceBuffer);
        assign reader_tag[4 + l] = stage2.location[l];
    end

endmodule
