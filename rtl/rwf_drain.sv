// Drain to the window store and globals

module rwf_drain
    import rwf_pkg::*;
(
    input  logic                                clk,
    input  logic                                reset,
    input  logic                                test_enable,

    // Heads of bank 0, bank 1 and the globals
    input  logic [2:0]                          drain_valid,
    input  logic [2:0][TagWidth-1:0]            drain_point,
    // A head's target is fixed, so only its address bits are read
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [2:0][MapIndexWidth-1:0]       drain_register,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [2:0][63:0]                    drain_data,
    output logic                                drain_empty,

    // Store writes, one per bank
    output logic [1:0]                          bank_write_enable,
    output logic [1:0][5:0]                     bank_write_address,
    output logic [1:0][63:0]                    bank_write_data,
    output logic [1:0][TagWidth-1:0]            bank_write_tag,

    // Global write
    output logic                                global_write_enable,
    output logic [2:0]                          global_write_number,
    output logic [63:0]                         global_write_data,
    output logic [TagWidth-1:0]                 global_write_tag
);

    // Register the bank writes
    for (genvar b = 0; b < 2; b++) begin : g_bank
        logic                bank_clock;
        logic [5:0]          address_held;
        logic [63:0]         data_held;
        logic [TagWidth-1:0] tag_held;

        rwf_clock_gate u_gate (
            .clk        (clk),
            .enable     (drain_valid[b] || reset),
            .test_enable(test_enable),
            .gated_clk  (bank_clock)
        );

        always_ff @(posedge bank_clock) begin
            address_held <= drain_register[b][6:1];
            data_held <= drain_data[b];
            tag_held <= drain_point[b];
        end

        assign bank_write_address[b] = address_held;
        assign bank_write_data[b] = data_held;
        assign bank_write_tag[b] = tag_held;
    end

    // Register the global write
    logic global_clock;

    rwf_clock_gate u_global_gate (
        .clk        (clk),
        .enable     (drain_valid[2] || reset),
        .test_enable(test_enable),
        .gated_clk  (global_clock)
    );

    always_ff @(posedge global_clock) begin
        global_write_number <= drain_register[2][2:0];
        global_write_data <= drain_data[2];
        global_write_tag <= drain_point[2];
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            bank_write_enable <= 2'b00;
            global_write_enable <= 1'b0;
        end else begin
            bank_write_enable <= drain_valid[1:0];
            global_write_enable <= drain_valid[2];
        end
    end

    assign drain_empty = !(|drain_valid) && !(|bank_write_enable) && !global_write_enable;

endmodule
