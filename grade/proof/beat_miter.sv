// Spill engine of the grade's release 1.1 against the spill engine with the beat-register gate

module beat_miter (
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

    logic         prior_sf_cmd_ready, recovered_sf_cmd_ready;
    logic         prior_sf_wdata_valid, recovered_sf_wdata_valid;
    logic [127:0] prior_sf_wdata, recovered_sf_wdata;
    logic         prior_sf_rdata_ready, recovered_sf_rdata_ready;
    logic         prior_sf_done, recovered_sf_done;
    logic         prior_busy, recovered_busy;
    logic         prior_store_read_enable, recovered_store_read_enable;
    logic [5:0]   prior_store_read_address, recovered_store_read_address;
    logic         prior_store_write_enable, recovered_store_write_enable;
    logic [5:0]   prior_store_write_address, recovered_store_write_address;
    logic [127:0] prior_store_write_data, recovered_store_write_data;
    logic         prior_fill_poisoned, recovered_fill_poisoned;

    g1_rwf_spill_fill prior (
        .sf_cmd_ready       (prior_sf_cmd_ready),
        .sf_wdata_valid     (prior_sf_wdata_valid),
        .sf_wdata           (prior_sf_wdata),
        .sf_rdata_ready     (prior_sf_rdata_ready),
        .sf_done            (prior_sf_done),
        .busy               (prior_busy),
        .store_read_enable  (prior_store_read_enable),
        .store_read_address (prior_store_read_address),
        .store_write_enable (prior_store_write_enable),
        .store_write_address(prior_store_write_address),
        .store_write_data   (prior_store_write_data),
        .fill_poisoned      (prior_fill_poisoned),
        .clk, .reset, .ready_reset, .sf_cmd_valid, .sf_cmd_fill, .sf_cmd_window, .sf_wdata_ready, .sf_rdata_valid,
        .sf_rdata, .sf_rdata_poison, .drain_empty, .store_read_data
    );

    p_rwf_spill_fill recovered (
        .sf_cmd_ready       (recovered_sf_cmd_ready),
        .sf_wdata_valid     (recovered_sf_wdata_valid),
        .sf_wdata           (recovered_sf_wdata),
        .sf_rdata_ready     (recovered_sf_rdata_ready),
        .sf_done            (recovered_sf_done),
        .busy               (recovered_busy),
        .store_read_enable  (recovered_store_read_enable),
        .store_read_address (recovered_store_read_address),
        .store_write_enable (recovered_store_write_enable),
        .store_write_address(recovered_store_write_address),
        .store_write_data   (recovered_store_write_data),
        .fill_poisoned      (recovered_fill_poisoned),
        .*
    );

    // Reset in the first two cycles; test_enable is free in every cycle
    logic [1:0] cycle = 2'd0;
    always_ff @(posedge clk) begin
        if (cycle != 2'd3) cycle <= cycle + 2'd1;
    end

    always_comb begin
        if (cycle < 2'd2) assume (reset);
    end

    // Same power-up state: most flops have no reset, so both copies start with the same value in
    // every flop, since the change adds none
    always_comb begin
        if (cycle == 2'd0) begin
            assume (prior.state == recovered.state);
            assume (prior.filling == recovered.filling);
            assume (prior.window == recovered.window);
            assume (prior.beat_data == recovered.beat_data);
            assume (prior.wdata_taken == recovered.wdata_taken);
            assume (prior.read_beat_if == recovered.read_beat_if);
            assume (prior.read_enable_if == recovered.read_enable_if);
            assume (prior.read_address_if == recovered.read_address_if);
            assume (prior.store_data_valid == recovered.store_data_valid);
            assume (prior.store_data_beat == recovered.store_data_beat);
            assume (prior.beats_loaded == recovered.beats_loaded);
            assume (prior.beats_taken == recovered.beats_taken);
            assume (prior.store_write_enable == recovered.store_write_enable);
            assume (prior.store_write_address == recovered.store_write_address);
            assume (prior.last_written == recovered.last_written);
            assume (prior.sf_cmd_ready == recovered.sf_cmd_ready);
            assume (prior.sf_wdata_valid == recovered.sf_wdata_valid);
            assume (prior.sf_rdata_ready == recovered.sf_rdata_ready);
            assume (prior.sf_done == recovered.sf_done);
        end
    end

    // Outputs in every cycle
    always_comb begin
        assert (prior_sf_cmd_ready == recovered_sf_cmd_ready);
        assert (prior_sf_wdata_valid == recovered_sf_wdata_valid);
        assert (prior_sf_wdata == recovered_sf_wdata);
        assert (prior_sf_rdata_ready == recovered_sf_rdata_ready);
        assert (prior_sf_done == recovered_sf_done);
        assert (prior_busy == recovered_busy);
        assert (prior_store_read_enable == recovered_store_read_enable);
        assert (prior_store_read_address == recovered_store_read_address);
        assert (prior_store_write_enable == recovered_store_write_enable);
        assert (prior_store_write_address == recovered_store_write_address);
        assert (prior_store_write_data == recovered_store_write_data);
        assert (prior_fill_poisoned == recovered_fill_poisoned);
    end

    // Every flop, for the induction, and the fact that the gate relies on after reset:
    // the fill handshake is open only in FILL
    always_comb begin
        assert (prior.state == recovered.state);
        assert (prior.filling == recovered.filling);
        assert (prior.window == recovered.window);
        assert (prior.beat_data == recovered.beat_data);
        assert (prior.wdata_taken == recovered.wdata_taken);
        assert (prior.read_beat_if == recovered.read_beat_if);
        assert (prior.read_enable_if == recovered.read_enable_if);
        assert (prior.read_address_if == recovered.read_address_if);
        assert (prior.store_data_valid == recovered.store_data_valid);
        assert (prior.store_data_beat == recovered.store_data_beat);
        assert (prior.beats_loaded == recovered.beats_loaded);
        assert (prior.beats_taken == recovered.beats_taken);
        assert (prior.last_written == recovered.last_written);
        if (cycle >= 2'd2) assert (!recovered.sf_rdata_ready || recovered.state == 3'd3);
    end

endmodule
