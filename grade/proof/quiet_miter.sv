// Operand network of the grade's release 1.1 against the network with quiet selects

module quiet_miter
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

    logic [3:0]                 prior_store_read_enable, recovered_store_read_enable;
    logic [3:0][6:0]            prior_store_read_register, recovered_store_read_register;
    logic [3:0][2:0]            prior_global_read_number, recovered_global_read_number;
    logic [3:0][EntryWidth-1:0] prior_buffer_state_entry, recovered_buffer_state_entry;
    logic [3:0][EntryWidth-1:0] prior_buffer_read_entry, recovered_buffer_read_entry;
    logic [1:0]                 prior_opd_valid, recovered_opd_valid;
    logic [1:0]                 prior_opd_dst_valid, recovered_opd_dst_valid;
    logic [13:0]                prior_opd_dst_tag, recovered_opd_dst_tag;
    logic [3:0]                 prior_opd_src_valid, recovered_opd_src_valid;
    logic [3:0]                 prior_opd_ready, recovered_opd_ready;
    logic [27:0]                prior_opd_tag, recovered_opd_tag;
    logic [255:0]               prior_opd_data, recovered_opd_data;
    logic                       prior_opd_checkpoint, recovered_opd_checkpoint;
    logic [2:0]                 prior_opd_checkpoint_id, recovered_opd_checkpoint_id;
    logic [7:0]                 prior_reader_valid, recovered_reader_valid;
    logic [7:0][TagWidth-1:0]   prior_reader_tag, recovered_reader_tag;

    g1_rwf_operand prior (
        .store_read_enable  (prior_store_read_enable),
        .store_read_register(prior_store_read_register),
        .global_read_number (prior_global_read_number),
        .buffer_state_entry (prior_buffer_state_entry),
        .buffer_read_entry  (prior_buffer_read_entry),
        .opd_valid          (prior_opd_valid),
        .opd_dst_valid      (prior_opd_dst_valid),
        .opd_dst_tag        (prior_opd_dst_tag),
        .opd_src_valid      (prior_opd_src_valid),
        .opd_ready          (prior_opd_ready),
        .opd_tag            (prior_opd_tag),
        .opd_data           (prior_opd_data),
        .opd_checkpoint     (prior_opd_checkpoint),
        .opd_checkpoint_id  (prior_opd_checkpoint_id),
        .reader_valid       (prior_reader_valid),
        .reader_tag         (prior_reader_tag),
        .*
    );

    p_rwf_operand recovered (
        .store_read_enable  (recovered_store_read_enable),
        .store_read_register(recovered_store_read_register),
        .global_read_number (recovered_global_read_number),
        .buffer_state_entry (recovered_buffer_state_entry),
        .buffer_read_entry  (recovered_buffer_read_entry),
        .opd_valid          (recovered_opd_valid),
        .opd_dst_valid      (recovered_opd_dst_valid),
        .opd_dst_tag        (recovered_opd_dst_tag),
        .opd_src_valid      (recovered_opd_src_valid),
        .opd_ready          (recovered_opd_ready),
        .opd_tag            (recovered_opd_tag),
        .opd_data           (recovered_opd_data),
        .opd_checkpoint     (recovered_opd_checkpoint),
        .opd_checkpoint_id  (recovered_opd_checkpoint_id),
        .reader_valid       (recovered_reader_valid),
        .reader_tag         (recovered_reader_tag),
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
            assert (prior_store_read_enable == recovered_store_read_enable);
            assert (prior_store_read_register == recovered_store_read_register);
            assert (prior_global_read_number == recovered_global_read_number);
            assert (prior_buffer_state_entry == recovered_buffer_state_entry);
            assert (prior_buffer_read_entry == recovered_buffer_read_entry);
            assert (prior_opd_valid == recovered_opd_valid);
            assert (prior_opd_dst_valid == recovered_opd_dst_valid);
            assert (prior_opd_dst_tag == recovered_opd_dst_tag);
            assert (prior_opd_src_valid == recovered_opd_src_valid);
            assert (prior_opd_ready == recovered_opd_ready);
            assert (prior_opd_tag == recovered_opd_tag);
            assert (prior_opd_data == recovered_opd_data);
            assert (prior_opd_checkpoint == recovered_opd_checkpoint);
            assert (prior_opd_checkpoint_id == recovered_opd_checkpoint_id);
            assert (prior_reader_valid == recovered_reader_valid);
            assert (prior_reader_tag == recovered_reader_tag);
        end
    end

    // Stage state, for the induction, and the conditions that the grade's selects rely on
    always_comb begin
        if (cycle == 2'd3) begin
            assert (prior.valid2 == recovered.valid2);
            assert (prior.valid3 == recovered.valid3);
            assert (prior.stage2 == recovered.stage2);
            assert (prior.stage3 == recovered.stage3);
            assert (prior.select_global2 == recovered.select_global2);
            assert (prior.select_store2 == recovered.select_store2);
            assert (prior.select_buffer2 == recovered.select_buffer2);
            assert (prior.select_register2 == recovered.select_register2);
            assert (prior.waiting2 == recovered.waiting2);
            assert (prior.ready3 == recovered.ready3);
            assert (prior.data3 == recovered.data3);
            for (int lane = 0; lane < 4; lane++) begin
                assert (!prior.waiting2[lane] || !(prior.select_global2[lane] || prior.select_store2[lane]
                        || prior.select_buffer2[lane] || (|prior.select_register2[lane])));
                assert (prior.ready3[lane] || prior.data3[lane] == 64'd0);
            end
        end
    end

endmodule
