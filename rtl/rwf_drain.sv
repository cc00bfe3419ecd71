// Drain to the window store and globals

module rwf_drain
    import rwf_pkg::*;
(
    input  logic                                clk,
    input  logic                                reset,
    input  logic                                test_enable,

    // Two oldest committed entries
    input  logic [1:0]                          drain_available,
    input  logic [1:0][TagWidth-1:0]            drain_tag,
    input  logic [1:0][MapIndexWidth-1:0]       drain_register,
    input  logic [1:0][63:0]                    drain_data,
    output logic [1:0]                          drain_count,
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

    // Route each candidate to bank 0, bank 1 or the globals
    localparam logic [1:0] PortBank0 = 2'd0;
    localparam logic [1:0] PortBank1 = 2'd1;
    localparam logic [1:0] PortGlobal = 2'd2;

    logic [1:0][1:0] port;
    logic [1:0]      take;

    for (genvar i = 0; i < 2; i++) begin : g_port
        assign port[i] = drain_register[i][7] ? PortGlobal : (drain_register[i][0] ? PortBank1 : PortBank0);
    end

    // Take the oldest, and the next one when it goes elsewhere
    assign take[0] = drain_available[0];
    assign take[1] = drain_available[0] && drain_available[1] && (port[1] != port[0]);
    assign drain_count = {1'b0, take[0]} + {1'b0, take[1]};

    // Select per write port
    logic [2:0]      port_take;
    logic [2:0]      port_source;

    for (genvar q = 0; q < 3; q++) begin : g_select
        assign port_take[q] = (take[0] && (port[0] == 2'(q))) || (take[1] && (port[1] == 2'(q)));
        assign port_source[q] = !(take[0] && (port[0] == 2'(q)));
    end

    // Register the writes
    for (genvar b = 0; b < 2; b++) begin : g_bank
        logic                bank_clock;
        logic [5:0]          address_held;
        logic [63:0]         data_held;
        logic [TagWidth-1:0] tag_held;

        rwf_clock_gate u_gate (
            .clk        (clk),
            .enable     (port_take[b] || reset),
            .test_enable(test_enable),
            .gated_clk  (bank_clock)
        );

        always_ff @(posedge bank_clock) begin
            address_held <= drain_register[port_source[b]][6:1];
            data_held <= drain_data[port_source[b]];
            tag_held <= drain_tag[port_source[b]];
        end

        assign bank_write_address[b] = address_held;
        assign bank_write_data[b] = data_held;
        assign bank_write_tag[b] = tag_held;
    end

    logic global_clock;

    rwf_clock_gate u_global_gate (
        .clk        (clk),
        .enable     (port_take[PortGlobal] || reset),
        .test_enable(test_enable),
        .gated_clk  (global_clock)
    );

    always_ff @(posedge global_clock) begin
        global_write_number <= drain_register[port_source[PortGlobal]][2:0];
        global_write_data <= drain_data[port_source[PortGlobal]];
        global_write_tag <= drain_tag[port_source[PortGlobal]];
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            bank_write_enable <= 2'b00;
            global_write_enable <= 1'b0;
        end else begin
            bank_write_enable <= port_take[1:0];
            global_write_enable <= port_take[PortGlobal];
        end
    end

    assign drain_empty = !drain_available[0] && !(|bank_write_enable) && !global_write_enable;

endmodule
