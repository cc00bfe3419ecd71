// Clock gate as a load enable

// For the proof, every flop behind a gate is clocked by clk and loads while the gate's output
// is high, so the model passes the gate's enable through in place of a clock.
module rwf_clock_gate (
    input  logic clk,
    input  logic enable,
    input  logic test_enable,
    output logic gated_clk
);

    assign gated_clk = enable || test_enable;

endmodule
