// Spill engine against B0

module spill_miter (
    input  logic         clk,
    input  logic         reset,
    input  logic         ready_reset,
    input  logic         test_enable,
    input  logic         sf_cmd_valid,
    input  logic         sf_cmd_fill,
    input  logic [2:0]   sf_cmd_window,
    input  logic         sf_wdata_ready,
    input  logic         sf_rdata_valid,
    input  logic [127:0] sf_rdata,
    input  logic         sf_rdata_poison,
    input  logic         drain_empty,
    input  logic [127:0] store_read_data
);

    logic         b0_sf_cmd_ready, grade_sf_cmd_ready;
    logic         b0_sf_wdata_valid, grade_sf_wdata_valid;
    logic [127:0] b0_sf_wdata, grade_sf_wdata;
    logic         b0_sf_rdata_ready, grade_sf_rdata_ready;
    logic         b0_sf_done, grade_sf_done;
    logic         b0_busy, grade_busy;
    logic         b0_store_read_enable, grade_store_read_enable;
    logic [5:0]   b0_store_read_address, grade_store_read_address;
    logic         b0_store_write_enable, grade_store_write_enable;
    logic [5:0]   b0_store_write_address, grade_store_write_address;
    logic [127:0] b0_store_write_data, grade_store_write_data;
    logic         b0_fill_poisoned, grade_fill_poisoned;

    rwf_spill_fill b0 (
        .sf_cmd_ready       (b0_sf_cmd_ready),
        .sf_wdata_valid     (b0_sf_wdata_valid),
        .sf_wdata           (b0_sf_wdata),
        .sf_rdata_ready     (b0_sf_rdata_ready),
        .sf_done            (b0_sf_done),
        .busy               (b0_busy),
        .store_read_enable  (b0_store_read_enable),
        .store_read_address (b0_store_read_address),
        .store_write_enable (b0_store_write_enable),
        .store_write_address(b0_store_write_address),
        .store_write_data   (b0_store_write_data),
        .fill_poisoned      (b0_fill_poisoned),
        .*
    );

    g1_rwf_spill_fill grade (
        .sf_cmd_ready       (grade_sf_cmd_ready),
        .sf_wdata_valid     (grade_sf_wdata_valid),
        .sf_wdata           (grade_sf_wdata),
        .sf_rdata_ready     (grade_sf_rdata_ready),
        .sf_done            (grade_sf_done),
        .busy               (grade_busy),
        .store_read_enable  (grade_store_read_enable),
        .store_read_address (grade_store_read_address),
        .store_write_enable (grade_store_write_enable),
        .store_write_address(grade_store_write_address),
        .store_write_data   (grade_store_write_data),
        .fill_poisoned      (grade_fill_poisoned),
        .*
    );

    // Reset in the first two cycles
    logic [1:0] cycle = 2'd0;
    always_ff @(posedge clk) begin
        if (cycle != 2'd3) cycle <= cycle + 2'd1;
    end

    always_comb begin
        if (cycle < 2'd2) assume (reset);
    end

    // Same power-up state
    // Most flops of the engine have no reset, so both copies start with the same value in each
    // flop they share. The grade's new flops start free, and its read, beat and enable selects
    // start equal to B0's flops of the same name.
    always_comb begin
        if (cycle == 2'd0) begin
            assume (b0.state == grade.state);
            assume (b0.filling == grade.filling);
            assume (b0.window == grade.window);
            assume (b0.beat_data == grade.beat_data);
            assume (b0.read_beat == grade.read_beat);
            assume (b0.store_read_enable == grade.store_read_enable);
            assume (b0.store_read_address == grade.store_read_address);
            assume (b0.store_data_valid == grade.store_data_valid);
            assume (b0.store_data_beat == grade.store_data_beat);
            assume (b0.beats_loaded == grade.beats_loaded);
            assume (b0.beats_taken == grade.beats_taken);
            assume (b0.store_write_enable == grade.store_write_enable);
            assume (b0.store_write_address == grade.store_write_address);
            assume (b0.last_written == grade.last_written);
            assume (b0.sf_cmd_ready == grade.sf_cmd_ready);
            assume (b0.sf_wdata_valid == grade.sf_wdata_valid);
            assume (b0.sf_rdata_ready == grade.sf_rdata_ready);
            assume (b0.sf_done == grade.sf_done);
        end
    end

    // Outputs in every cycle
    always_comb begin
        assert (b0_sf_cmd_ready == grade_sf_cmd_ready);
        assert (b0_sf_wdata_valid == grade_sf_wdata_valid);
        assert (b0_sf_wdata == grade_sf_wdata);
        assert (b0_sf_rdata_ready == grade_sf_rdata_ready);
        assert (b0_sf_done == grade_sf_done);
        assert (b0_busy == grade_busy);
        assert (b0_store_read_enable == grade_store_read_enable);
        assert (b0_store_read_address == grade_store_read_address);
        assert (b0_store_write_enable == grade_store_write_enable);
        assert (b0_store_write_address == grade_store_write_address);
        assert (b0_store_write_data == grade_store_write_data);
        assert (b0_fill_poisoned == grade_fill_poisoned);
    end

    // Shared state, for the induction
    always_comb begin
        assert (b0.state == grade.state);
        assert (b0.filling == grade.filling);
        assert (b0.window == grade.window);
        assert (b0.beat_data == grade.beat_data);
        assert (b0.read_beat == grade.read_beat);
        assert (b0.store_data_valid == grade.store_data_valid);
        assert (b0.store_data_beat == grade.store_data_beat);
        assert (b0.beats_loaded == grade.beats_loaded);
        assert (b0.beats_taken == grade.beats_taken);
        assert (b0.last_written == grade.last_written);
        // The beat register's gate relies on this after reset
        if (cycle >= 2'd2) assert (!grade.sf_rdata_ready || grade.state == 3'd3);
    end

endmodule
