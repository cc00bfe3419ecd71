// Global registers

module rwf_globals (
    input  logic              clk,
    input  logic              reset,
    input  logic              test_enable,

    input  logic              write_enable,
    input  logic [2:0]        write_number,
    input  logic [63:0]       write_data,

    input  logic [3:0][2:0]   read_number,
    output logic [3:0][63:0]  read_data
);

    logic [63:0] value [8];

    // Read %g0 as zero
    assign value[0] = '0;

    // Hold g1 to g7

    for (genvar g = 1; g < 8; g++) begin : g_register
        logic        register_clock;
        logic [63:0] value_held;

        rwf_clock_gate u_gate (
            .clk        (clk),
            .enable     ((write_enable && (write_number == 3'(g))) || reset),
            .test_enable(test_enable),
            .gated_clk  (register_clock)
        );

        always_ff @(posedge register_clock) begin
            value_held <= write_data;
        end

        assign value[g] = value_held;
    end

    // Read one global per lane
    for (genvar l = 0; l < 4; l++) begin : g_read
        assign read_data[l] = value[read_number[l]];
    end

endmodule
