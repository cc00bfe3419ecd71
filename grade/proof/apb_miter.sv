// APB bridge of B0 and the grade's release 1.1 against the bridge with the read-hold gate

module apb_miter (
    input  logic        clk,
    input  logic        reset,
    input  logic        test_enable,
    input  logic        pclk,
    input  logic        preset,
    input  logic        apb_psel,
    input  logic        apb_penable,
    input  logic        apb_pwrite,
    input  logic [11:0] apb_paddr,
    input  logic [31:0] apb_pwdata,
    input  logic        rb_error_event,
    input  logic [6:0]  rb_error_tag,
    input  logic        fill_error_event,
    input  logic [2:0]  state_window,
    input  logic [3:0]  state_checkpoints,
    input  logic [5:0]  state_free_entries
);

    logic [31:0] prior_apb_prdata, recovered_apb_prdata;
    logic        prior_apb_pready, recovered_apb_pready;
    logic        prior_apb_pslverr, recovered_apb_pslverr;

    g1_rwf_apb prior (
        .apb_prdata (prior_apb_prdata),
        .apb_pready (prior_apb_pready),
        .apb_pslverr(prior_apb_pslverr),
        .clk, .reset, .pclk, .preset, .apb_psel, .apb_penable, .apb_pwrite, .apb_paddr, .apb_pwdata,
        .rb_error_event, .rb_error_tag, .fill_error_event, .state_window, .state_checkpoints,
        .state_free_entries
    );

    p_rwf_apb recovered (
        .apb_prdata (recovered_apb_prdata),
        .apb_pready (recovered_apb_pready),
        .apb_pslverr(recovered_apb_pslverr),
        .*
    );

    // Both clocks run freely against each other (multiclock); the two copies start in the same
    // state in every flop, since the change adds none, and reset and test_enable are free inputs
    logic first = 1'b1;
    always_ff @(posedge clk) first <= 1'b0;

    always_comb begin
        if (first) begin
            assume (prior.request == recovered.request);
            assume (prior.settle_count == recovered.settle_count);
            assume (prior.bridge_state == recovered.bridge_state);
            assume (prior.transfer_word == recovered.transfer_word);
            assume (prior.transfer_write == recovered.transfer_write);
            assume (prior.transfer_wdata == recovered.transfer_wdata);
            assume (prior.clk_reset_previous == recovered.clk_reset_previous);
            assume (prior.apb_prdata == recovered.apb_prdata);
            assume (prior.apb_pready == recovered.apb_pready);
            assume (prior.apb_pslverr == recovered.apb_pslverr);
            assume (prior.armed == recovered.armed);
            assume (prior.acknowledge == recovered.acknowledge);
            assume (prior.stale == recovered.stale);
            assume (prior.holdoff == recovered.holdoff);
            assume (prior.read_hold == recovered.read_hold);
            assume (prior.error_hold == recovered.error_hold);
            assume (prior.rb_error == recovered.rb_error);
            assume (prior.fill_error == recovered.fill_error);
            assume (prior.error_tag == recovered.error_tag);
            assume (prior.u_request_crossing.metastable == recovered.u_request_crossing.metastable);
            assume (prior.u_request_crossing.q == recovered.u_request_crossing.q);
            assume (prior.u_acknowledge_crossing.metastable == recovered.u_acknowledge_crossing.metastable);
            assume (prior.u_acknowledge_crossing.q == recovered.u_acknowledge_crossing.q);
            assume (prior.u_reset_crossing.metastable == recovered.u_reset_crossing.metastable);
            assume (prior.u_reset_crossing.q == recovered.u_reset_crossing.q);
            assume (prior.u_stale_crossing.metastable == recovered.u_stale_crossing.metastable);
            assume (prior.u_stale_crossing.q == recovered.u_stale_crossing.q);
        end
    end

    // Outputs in every step
    always_comb begin
        assert (prior_apb_prdata == recovered_apb_prdata);
        assert (prior_apb_pready == recovered_apb_pready);
        assert (prior_apb_pslverr == recovered_apb_pslverr);
    end

    // Every flop, for the induction
    always_comb begin
        assert (prior.request == recovered.request);
        assert (prior.settle_count == recovered.settle_count);
        assert (prior.bridge_state == recovered.bridge_state);
        assert (prior.transfer_word == recovered.transfer_word);
        assert (prior.transfer_write == recovered.transfer_write);
        assert (prior.transfer_wdata == recovered.transfer_wdata);
        assert (prior.clk_reset_previous == recovered.clk_reset_previous);
        assert (prior.apb_prdata == recovered.apb_prdata);
        assert (prior.apb_pready == recovered.apb_pready);
        assert (prior.apb_pslverr == recovered.apb_pslverr);
        assert (prior.armed == recovered.armed);
        assert (prior.acknowledge == recovered.acknowledge);
        assert (prior.stale == recovered.stale);
        assert (prior.holdoff == recovered.holdoff);
        assert (prior.read_hold == recovered.read_hold);
        assert (prior.error_hold == recovered.error_hold);
        assert (prior.rb_error == recovered.rb_error);
        assert (prior.fill_error == recovered.fill_error);
        assert (prior.error_tag == recovered.error_tag);
        assert (prior.u_request_crossing.metastable == recovered.u_request_crossing.metastable);
        assert (prior.u_request_crossing.q == recovered.u_request_crossing.q);
        assert (prior.u_acknowledge_crossing.metastable == recovered.u_acknowledge_crossing.metastable);
        assert (prior.u_acknowledge_crossing.q == recovered.u_acknowledge_crossing.q);
        assert (prior.u_reset_crossing.metastable == recovered.u_reset_crossing.metastable);
        assert (prior.u_reset_crossing.q == recovered.u_reset_crossing.q);
        assert (prior.u_stale_crossing.metastable == recovered.u_stale_crossing.metastable);
        assert (prior.u_stale_crossing.q == recovered.u_stale_crossing.q);
    end

endmodule
