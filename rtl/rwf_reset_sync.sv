// Reset synchronizer

module rwf_reset_sync (
    input  logic clk,
    input  logic reset_n_in,
    output logic reset
);

    logic metastable;

    // Carry the reset as active high so that the output comes straight from a flop
    always_ff @(posedge clk) begin
        metastable <= !reset_n_in;
        reset <= metastable;
    end

endmodule
