// Operand network against B0

module operand_miter
    import rwf_pkg::*;
(
    input  logic                     clk,
    input  logic                     reset,
    input  logic                     test_enable,
    input  logic [1:0]               group_slot_valid,
    input  logic [1:0]               group_dst_valid,
    input  logic [1:0][TagWidth-1:0] group_dst_tag,
    input  logic [3:0]               group_src_valid,
    input  logic [3:0][1:0]          group_kind,
    input  logic [3:0][6:0]          group_location,
    input  logic                     group_checkpoint,
    input  logic [2:0]               group_checkpoint_id,
    input  logic [3:0]               group_sequence,
    input  logic                     cmt_flush,
    input  logic [2:0]               cmt_flush_id,
    input  logic                     cmt_flush_all,
    input  logic                     flush_apply,
    input  logic                     full_flush_apply,
    input  logic [3:0]               restore_sequence,
    input  logic [Checkpoints-1:0]   sequence_wrap,
    input  logic [3:0][63:0]         store_read_data,
    input  logic [3:0][63:0]         global_read_data,
    input  logic [3:0]               buffer_state_written,
    input  logic [3:0][63:0]         buffer_read_data,
    input  logic [1:0]               wb_valid,
    input  logic [13:0]              wb_tag,
    input  logic [127:0]             wb_data,
    input  logic [1:0]               writeback_valid,
    input  logic [1:0][TagWidth-1:0] writeback_tag,
    input  logic [1:0][63:0]         writeback_data
);

    logic [3:0]                 b0_store_read_enable, grade_store_read_enable;
    logic [3:0][6:0]            b0_store_read_register, grade_store_read_register;
    logic [3:0][2:0]            b0_global_read_number, grade_global_read_number;
    logic [3:0][EntryWidth-1:0] b0_buffer_state_entry, grade_buffer_state_entry;
    logic [3:0][EntryWidth-1:0] b0_buffer_read_entry, grade_buffer_read_entry;
    logic [1:0]                 b0_opd_valid, grade_opd_valid;
    logic [1:0]                 b0_opd_dst_valid, grade_opd_dst_valid;
    logic [13:0]                b0_opd_dst_tag, grade_opd_dst_tag;
    logic [3:0]                 b0_opd_src_valid, grade_opd_src_valid;
    logic [3:0]                 b0_opd_ready, grade_opd_ready;
    logic [27:0]                b0_opd_tag, grade_opd_tag;
    logic [255:0]               b0_opd_data, grade_opd_data;
    logic                       b0_opd_checkpoint, grade_opd_checkpoint;
    logic [2:0]                 b0_opd_checkpoint_id, grade_opd_checkpoint_id;
    logic [7:0]                 b0_reader_valid, grade_reader_valid;
    logic [7:0][TagWidth-1:0]   b0_reader_tag, grade_reader_tag;

    rwf_operand b0 (
        .store_read_enable  (b0_store_read_enable),
        .store_read_register(b0_store_read_register),
        .global_read_number (b0_global_read_number),
        .buffer_state_entry (b0_buffer_state_entry),
        .buffer_read_entry  (b0_buffer_read_entry),
        .opd_valid          (b0_opd_valid),
        .opd_dst_valid      (b0_opd_dst_valid),
        .opd_dst_tag        (b0_opd_dst_tag),
        .opd_src_valid      (b0_opd_src_valid),
        .opd_ready          (b0_opd_ready),
        .opd_tag            (b0_opd_tag),
        .opd_data           (b0_opd_data),
        .opd_checkpoint     (b0_opd_checkpoint),
        .opd_checkpoint_id  (b0_opd_checkpoint_id),
        .reader_valid       (b0_reader_valid),
        .reader_tag         (b0_reader_tag),
        .*
    );

    g1_rwf_operand grade (
        .store_read_enable  (grade_store_read_enable),
        .store_read_register(grade_store_read_register),
        .global_read_number (grade_global_read_number),
        .buffer_state_entry (grade_buffer_state_entry),
        .buffer_read_entry  (grade_buffer_read_entry),
        .opd_valid          (grade_opd_valid),
        .opd_dst_valid      (grade_opd_dst_valid),
        .opd_dst_tag        (grade_opd_dst_tag),
        .opd_src_valid      (grade_opd_src_valid),
        .opd_ready          (grade_opd_ready),
        .opd_tag            (grade_opd_tag),
        .opd_data           (grade_opd_data),
        .opd_checkpoint     (grade_opd_checkpoint),
        .opd_checkpoint_id  (grade_opd_checkpoint_id),
        .reader_valid       (grade_reader_valid),
        .reader_tag         (grade_reader_tag),
        .*
    );

    // Reset in the first three cycles, scan off
    logic [1:0] cycle = 2'd0;
    always_ff @(posedge clk) begin
        if (cycle != 2'd3) cycle <= cycle + 2'd1;
    end

    always_comb begin
        assume (!test_enable);
        if (cycle < 2'd3) assume (reset);
    end

    // Outputs once reset has loaded the stages
    always_comb begin
        if (cycle == 2'd3) begin
            assert (b0_store_read_enable == grade_store_read_enable);
            assert (b0_store_read_register == grade_store_read_register);
            assert (b0_global_read_number == grade_global_read_number);
            assert (b0_buffer_state_entry == grade_buffer_state_entry);
            assert (b0_buffer_read_entry == grade_buffer_read_entry);
            assert (b0_opd_valid == grade_opd_valid);
            assert (b0_opd_dst_valid == grade_opd_dst_valid);
            assert (b0_opd_dst_tag == grade_opd_dst_tag);
            assert (b0_opd_src_valid == grade_opd_src_valid);
            assert (b0_opd_ready == grade_opd_ready);
            assert (b0_opd_tag == grade_opd_tag);
            assert (b0_opd_data == grade_opd_data);
            assert (b0_opd_checkpoint == grade_opd_checkpoint);
            assert (b0_opd_checkpoint_id == grade_opd_checkpoint_id);
            assert (b0_reader_valid == grade_reader_valid);
            assert (b0_reader_tag == grade_reader_tag);
        end
    end

    // Stage state, for the induction
    // The last two are the conditions that the grade's selects rely on: a waiting lane has
    // every held source deselected, and a lane not ready after C3 holds zero.
    always_comb begin
        if (cycle == 2'd3) begin
            assert (b0.valid2 == grade.valid2);
            assert (b0.valid3 == grade.valid3);
            assert (b0.stage2 == grade.stage2);
            assert (b0.stage3 == grade.stage3);
            assert (b0.select_global2 == grade.select_global2);
            assert (b0.select_store2 == grade.select_store2);
            assert (b0.select_buffer2 == grade.select_buffer2);
            assert (b0.select_register2 == grade.select_register2);
            assert (b0.waiting2 == grade.waiting2);
            assert (b0.ready3 == grade.ready3);
            assert (b0.data3 == grade.data3);
            for (int lane = 0; lane < 4; lane++) begin
                assert (!b0.waiting2[lane] || !(b0.select_global2[lane] || b0.select_store2[lane]
                        || b0.select_buffer2[lane] || (|b0.select_register2[lane])));
                assert (b0.ready3[lane] || b0.data3[lane] == 64'd0);
            end
        end
    end

endmodule
