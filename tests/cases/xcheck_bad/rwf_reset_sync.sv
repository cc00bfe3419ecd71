// Reset synchronizer whose output never asserts

module rwf_reset_sync (
    input  logic clk,
    input  logic reset_n_in,
    output logic reset
);

    logic metastable;

    // The second stage samples its own output instead of the first stage, so it holds X from power-up
    always_ff @(posedge clk) begin
        metastable <= !reset_n_in;
        reset <= reset;
    end

endmodule
