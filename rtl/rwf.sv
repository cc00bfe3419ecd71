// Register-window file

module rwf
    import rwf_pkg::*;
#(
    parameter int RB_DEPTH = 24
) (
    // Clocks, resets and scan
    input  logic         clk,
    input  logic         rst_n,
    input  logic         pclk,
    input  logic         preset_n,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic         scan_mode,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic         scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [15:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [15:0]  scan_out,

    // Decode
    input  logic         dec_valid,
    output logic         dec_ready,
    input  logic [1:0]   dec_op_valid,
    input  logic [1:0]   dec_save,
    input  logic [1:0]   dec_restore,
    input  logic         dec_checkpoint,
    input  logic [3:0]   dec_src_valid,
    input  logic [19:0]  dec_src_name,
    input  logic [1:0]   dec_dst_valid,
    input  logic [9:0]   dec_dst_name,

    // Commit, flush and checkpoint release
    input  logic [1:0]   cmt_valid,
    input  logic         cmt_flush,
    input  logic [2:0]   cmt_flush_id,
    input  logic         cmt_flush_all,
    input  logic [2:0]   cmt_window,
    input  logic         cmt_release,

    // Writeback
    input  logic [1:0]   wb_valid,
    input  logic [13:0]  wb_tag,
    input  logic [127:0] wb_data,

    // Operands and rename results
    output logic [1:0]   opd_valid,
    output logic [1:0]   opd_dst_valid,
    output logic [13:0]  opd_dst_tag,
    output logic [3:0]   opd_src_valid,
    output logic [3:0]   opd_ready,
    output logic [27:0]  opd_tag,
    output logic [255:0] opd_data,
    output logic         opd_checkpoint,
    output logic [2:0]   opd_checkpoint_id,

    // Spill and fill
    input  logic         sf_cmd_valid,
    output logic         sf_cmd_ready,
    input  logic         sf_cmd_fill,
    input  logic [2:0]   sf_cmd_window,
    output logic         sf_wdata_valid,
    input  logic         sf_wdata_ready,
    output logic [127:0] sf_wdata,
    input  logic         sf_rdata_valid,
    output logic         sf_rdata_ready,
    input  logic [127:0] sf_rdata,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic         sf_rdata_poison,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic         sf_done,

    // APB
    input  logic         apb_psel,
    input  logic         apb_penable,
    input  logic         apb_pwrite,
    input  logic [11:0]  apb_paddr,
    input  logic [31:0]  apb_pwdata,
    output logic [31:0]  apb_prdata,
    output logic         apb_pready,
    output logic         apb_pslverr
);

    // Scan chains are stitched after placement
    assign scan_out = '0;

    // Resets
    logic reset;
    logic preset;

    rwf_reset_sync u_clk_reset_sync (
        .clk       (clk),
        .reset_n_in(rst_n),
        .reset     (reset)
    );

    rwf_reset_sync u_pclk_reset_sync (
        .clk       (pclk),
        .reset_n_in(preset_n),
        .reset     (preset)
    );

    // Nets between the units
    logic                               full_flush_request;
    logic                               flush_apply;
    logic                               full_flush_apply;
    logic [2:0]                         flush_window;
    logic [MapSlots-1:0]                restore_valid;
    logic [MapSlots-1:0][TagWidth-1:0]  restore_tag;
    logic [2:0]                         restore_window;
    logic [TagWidth-1:0]                restore_tail;
    logic [3:0]                         restore_sequence;
    logic [2:0]                         checkpoint_next_id;
    logic [3:0]                         checkpoint_next_sequence;
    logic [3:0]                         checkpoint_live_count;
    logic [3:0]                         checkpoint_live_count_next;
    logic [Checkpoints-1:0]             sequence_wrap;
    logic                               checkpoint_take;
    logic [MapSlots-1:0]                map_valid_state;
    logic [MapSlots-1:0][TagWidth-1:0]  map_tag_state;
    logic [2:0]                         window;
    logic                               rename_busy;

    logic [TagWidth-1:0]                allocate_tag0;
    logic [TagWidth-1:0]                allocate_tag1;
    logic [5:0]                         free_entries;
    logic [5:0]                         free_entries_next;
    logic [TagWidth-1:0]                tail;
    logic [1:0]                         allocate_count;
    logic [MapIndexWidth-1:0]           allocate_register0;
    logic [MapIndexWidth-1:0]           allocate_register1;

    logic [1:0]                         writeback_valid;
    logic [1:0][TagWidth-1:0]           writeback_tag;
    logic [1:0][63:0]                   writeback_data;

    logic [2:0]                         drain_valid;
    logic [2:0][TagWidth-1:0]           drain_point;
    logic [2:0][MapIndexWidth-1:0]      drain_register;
    logic [2:0][63:0]                   drain_data;
    logic                               drain_empty;
    logic [1:0]                         bank_write_enable;
    logic [1:0][5:0]                    bank_write_address;
    logic [1:0][63:0]                   bank_write_data;
    logic [1:0][TagWidth-1:0]           bank_write_tag;
    logic                               global_write_enable;
    logic [2:0]                         global_write_number;
    logic [63:0]                        global_write_data;
    logic [TagWidth-1:0]                global_write_tag;

    logic [1:0]                         group_slot_valid;
    logic [1:0]                         group_dst_valid;
    logic [1:0][TagWidth-1:0]           group_dst_tag;
    logic [3:0]                         group_src_valid;
    logic [3:0][1:0]                    group_kind;
    logic [3:0][6:0]                    group_location;
    logic                               group_checkpoint;
    logic [2:0]                         group_checkpoint_id;
    logic [3:0]                         group_sequence;

    logic [3:0]                         store_read_enable;
    logic [3:0][6:0]                    store_read_register;
    logic [3:0][63:0]                   store_read_data;
    logic [3:0][2:0]                    global_read_number;
    logic [3:0][63:0]                   global_read_data;
    logic [3:0][EntryWidth-1:0]         buffer_state_entry;
    logic [3:0]                         buffer_state_written;
    logic [3:0][EntryWidth-1:0]         buffer_read_entry;
    logic [3:0][63:0]                   buffer_read_data;

    logic                               rb_error_event;
    logic [TagWidth-1:0]                rb_error_tag;
    logic [11:0]                        reader_valid;
    logic [11:0][TagWidth-1:0]          reader_tag;

    logic                               store_busy;
    logic                               spill_read_enable;
    logic [5:0]                         spill_read_address;
    logic [127:0]                       spill_read_data;
    logic                               fill_write_enable;
    logic [5:0]                         fill_write_address;
    logic [127:0]                       fill_write_data;

    // Rename
    rwf_rename u_rename (
        .clk                     (clk),
        .reset                   (reset),
        .test_enable             (scan_en),
        .dec_valid               (dec_valid),
        .dec_ready               (dec_ready),
        .dec_op_valid            (dec_op_valid),
        .dec_save                (dec_save),
        .dec_restore             (dec_restore),
        .dec_checkpoint          (dec_checkpoint),
        .dec_src_valid           (dec_src_valid),
        .dec_src_name            (dec_src_name),
        .dec_dst_valid           (dec_dst_valid),
        .dec_dst_name            (dec_dst_name),
        .full_flush_request      (full_flush_request),
        .drain_empty             (drain_empty),
        .store_busy              (store_busy),
        .flush_apply             (flush_apply),
        .full_flush_apply        (full_flush_apply),
        .flush_window            (flush_window),
        .restore_valid           (restore_valid),
        .restore_tag             (restore_tag),
        .restore_window          (restore_window),
        .restore_sequence        (restore_sequence),
        .checkpoint_count_next   (checkpoint_live_count_next),
        .release_sampled         (cmt_release),
        .flush_sampled           (cmt_flush),
        .checkpoint_next_id      (checkpoint_next_id),
        .checkpoint_next_sequence(checkpoint_next_sequence),
        .checkpoint_take         (checkpoint_take),
        .map_valid_state         (map_valid_state),
        .map_tag_state           (map_tag_state),
        .window                  (window),
        .busy                    (rename_busy),
        .allocate_tag0           (allocate_tag0),
        .allocate_tag1           (allocate_tag1),
        .free_entries_next       (free_entries_next),
        .allocate_count          (allocate_count),
        .allocate_register0      (allocate_register0),
        .allocate_register1      (allocate_register1),
        .clear_bank_valid        (bank_write_enable),
        .clear_bank_address      (bank_write_address),
        .clear_bank_tag          (bank_write_tag),
        .clear_global_valid      (global_write_enable),
        .clear_global_number     (global_write_number),
        .clear_global_tag        (global_write_tag),
        .result_slot_valid       (group_slot_valid),
        .result_dst_valid        (group_dst_valid),
        .result_dst_tag          (group_dst_tag),
        .result_src_valid        (group_src_valid),
        .result_kind             (group_kind),
        .result_location         (group_location),
        .result_checkpoint       (group_checkpoint),
        .result_checkpoint_id    (group_checkpoint_id),
        .result_sequence         (group_sequence),
        .reader_valid            (reader_valid[3:0]),
        .reader_tag              (reader_tag[3:0])
    );

    // Checkpoints
    rwf_checkpoint u_checkpoint (
        .clk               (clk),
        .reset             (reset),
        .test_enable       (scan_en),
        .cmt_flush         (cmt_flush),
        .cmt_flush_id      (cmt_flush_id),
        .cmt_flush_all     (cmt_flush_all),
        .cmt_window        (cmt_window),
        .cmt_release       (cmt_release),
        .rename_busy       (rename_busy),
        .take              (checkpoint_take),
        .map_valid_state   (map_valid_state),
        .map_tag_state     (map_tag_state),
        .window            (window),
        .tail              (tail),
        .drain_point       (drain_point),
        .next_id           (checkpoint_next_id),
        .next_sequence     (checkpoint_next_sequence),
        .live_count        (checkpoint_live_count),
        .live_count_next   (checkpoint_live_count_next),
        .sequence_wrap     (sequence_wrap),
        .full_flush_request(full_flush_request),
        .flush_apply       (flush_apply),
        .full_flush_apply  (full_flush_apply),
        .flush_window      (flush_window),
        .restore_valid     (restore_valid),
        .restore_tag       (restore_tag),
        .restore_window    (restore_window),
        .restore_tail      (restore_tail),
        .restore_sequence  (restore_sequence)
    );

    // Rename buffer
    rwf_rename_buffer #(
        .RB_DEPTH(RB_DEPTH)
    ) u_rename_buffer (
        .clk               (clk),
        .reset             (reset),
        .test_enable       (scan_en),
        .wb_valid          (wb_valid),
        .wb_tag            (wb_tag),
        .wb_data           (wb_data),
        .writeback_valid   (writeback_valid),
        .writeback_tag     (writeback_tag),
        .writeback_data    (writeback_data),
        .cmt_valid         (cmt_valid),
        .rename_busy       (rename_busy),
        .allocate_tag0     (allocate_tag0),
        .allocate_tag1     (allocate_tag1),
        .free_entries      (free_entries),
        .free_entries_next (free_entries_next),
        .tail              (tail),
        .allocate_count    (allocate_count),
        .allocate_register0(allocate_register0),
        .allocate_register1(allocate_register1),
        .flush_apply       (flush_apply),
        .full_flush_apply  (full_flush_apply),
        .restore_tail      (restore_tail),
        .drain_valid       (drain_valid),
        .drain_point       (drain_point),
        .drain_register    (drain_register),
        .drain_data        (drain_data),
        .state_entry       (buffer_state_entry),
        .state_written     (buffer_state_written),
        .read_entry        (buffer_read_entry),
        .read_data         (buffer_read_data),
        .rb_error_event    (rb_error_event),
        .rb_error_tag      (rb_error_tag),
        .reader_valid      (reader_valid),
        .reader_tag        (reader_tag)
    );

    // Drain
    rwf_drain u_drain (
        .clk                (clk),
        .reset              (reset),
        .test_enable        (scan_en),
        .drain_valid        (drain_valid),
        .drain_point        (drain_point),
        .drain_register     (drain_register),
        .drain_data         (drain_data),
        .drain_empty        (drain_empty),
        .bank_write_enable  (bank_write_enable),
        .bank_write_address (bank_write_address),
        .bank_write_data    (bank_write_data),
        .bank_write_tag     (bank_write_tag),
        .global_write_enable(global_write_enable),
        .global_write_number(global_write_number),
        .global_write_data  (global_write_data),
        .global_write_tag   (global_write_tag)
    );

    // Window store
    rwf_window_store u_window_store (
        .clk                (clk),
        .lane_read_enable   (store_read_enable),
        .lane_read_register (store_read_register),
        .lane_read_data     (store_read_data),
        .spill_read_enable  (spill_read_enable),
        .spill_read_address (spill_read_address),
        .spill_read_data    (spill_read_data),
        .drain_write_enable (bank_write_enable),
        .drain_write_address(bank_write_address),
        .drain_write_data   (bank_write_data),
        .fill_write_enable  (fill_write_enable),
        .fill_write_address (fill_write_address),
        .fill_write_data    (fill_write_data)
    );

    // Globals
    rwf_globals u_globals (
        .clk         (clk),
        .reset       (reset),
        .test_enable (scan_en),
        .write_enable(global_write_enable),
        .write_number(global_write_number),
        .write_data  (global_write_data),
        .read_number (global_read_number),
        .read_data   (global_read_data)
    );

    // Operand network
    rwf_operand u_operand (
        .clk                (clk),
        .reset              (reset),
        .test_enable        (scan_en),
        .group_slot_valid   (group_slot_valid),
        .group_dst_valid    (group_dst_valid),
        .group_dst_tag      (group_dst_tag),
        .group_src_valid    (group_src_valid),
        .group_kind         (group_kind),
        .group_location     (group_location),
        .group_checkpoint   (group_checkpoint),
        .group_checkpoint_id(group_checkpoint_id),
        .group_sequence     (group_sequence),
        .cmt_flush          (cmt_flush),
        .cmt_flush_id       (cmt_flush_id),
        .cmt_flush_all      (cmt_flush_all),
        .flush_apply        (flush_apply),
        .full_flush_apply   (full_flush_apply),
        .restore_sequence   (restore_sequence),
        .sequence_wrap      (sequence_wrap),
        .store_read_enable  (store_read_enable),
        .store_read_register(store_read_register),
        .store_read_data    (store_read_data),
        .global_read_number (global_read_number),
        .global_read_data   (global_read_data),
        .buffer_state_entry (buffer_state_entry),
        .buffer_state_written(buffer_state_written),
        .buffer_read_entry  (buffer_read_entry),
        .buffer_read_data   (buffer_read_data),
        .wb_valid           (wb_valid),
        .wb_tag             (wb_tag),
        .wb_data            (wb_data),
        .writeback_valid    (writeback_valid),
        .writeback_tag      (writeback_tag),
        .writeback_data     (writeback_data),
        .opd_valid          (opd_valid),
        .opd_dst_valid      (opd_dst_valid),
        .opd_dst_tag        (opd_dst_tag),
        .opd_src_valid      (opd_src_valid),
        .opd_ready          (opd_ready),
        .opd_tag            (opd_tag),
        .opd_data           (opd_data),
        .opd_checkpoint     (opd_checkpoint),
        .opd_checkpoint_id  (opd_checkpoint_id),
        .reader_valid       (reader_valid[11:4]),
        .reader_tag         (reader_tag[11:4])
    );

    // Spill and fill
    rwf_spill_fill u_spill_fill (
        .clk                (clk),
        .reset              (reset),
        .sf_cmd_valid       (sf_cmd_valid),
        .sf_cmd_ready       (sf_cmd_ready),
        .sf_cmd_fill        (sf_cmd_fill),
        .sf_cmd_window      (sf_cmd_window),
        .sf_wdata_valid     (sf_wdata_valid),
        .sf_wdata_ready     (sf_wdata_ready),
        .sf_wdata           (sf_wdata),
        .sf_rdata_valid     (sf_rdata_valid),
        .sf_rdata_ready     (sf_rdata_ready),
        .sf_rdata           (sf_rdata),
        .sf_done            (sf_done),
        .drain_empty        (drain_empty),
        .busy               (store_busy),
        .store_read_enable  (spill_read_enable),
        .store_read_address (spill_read_address),
        .store_read_data    (spill_read_data),
        .store_write_enable (fill_write_enable),
        .store_write_address(fill_write_address),
        .store_write_data   (fill_write_data)
    );

    // APB and registers
    rwf_apb #(
        .RB_DEPTH(RB_DEPTH)
    ) u_apb (
        .clk               (clk),
        .reset             (reset),
        .pclk              (pclk),
        .preset            (preset),
        .apb_psel          (apb_psel),
        .apb_penable       (apb_penable),
        .apb_pwrite        (apb_pwrite),
        .apb_paddr         (apb_paddr),
        .apb_pwdata        (apb_pwdata),
        .apb_prdata        (apb_prdata),
        .apb_pready        (apb_pready),
        .apb_pslverr       (apb_pslverr),
        .rb_error_event    (rb_error_event),
        .rb_error_tag      (rb_error_tag),
        .state_window      (window),
        .state_checkpoints (checkpoint_live_count),
        .state_free_entries(free_entries)
    );

endmodule
