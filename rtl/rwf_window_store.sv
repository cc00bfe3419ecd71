// Window store

module rwf_window_store (
    input  logic              clk,

    // Lane reads, data in the next cycle
    input  logic [3:0]        lane_read_enable,
    input  logic [3:0][6:0]   lane_read_register,
    output logic [3:0][63:0]  lane_read_data,

    // Spill reads through the lane 0 copies
    input  logic              spill_read_enable,
    input  logic [5:0]        spill_read_address,
    output logic [127:0]      spill_read_data,

    // Drain writes
    input  logic [1:0]        drain_write_enable,
    input  logic [1:0][5:0]   drain_write_address,
    input  logic [1:0][63:0]  drain_write_data,

    // Fill writes, both banks at one address
    input  logic              fill_write_enable,
    input  logic [5:0]        fill_write_address,
    input  logic [127:0]      fill_write_data
);

    // Share the write ports of a bank among its four copies
    logic [1:0]        write_enable;
    logic [1:0][5:0]   write_address;
    logic [1:0][63:0]  write_data;

    for (genvar b = 0; b < 2; b++) begin : g_write
        assign write_enable[b] = fill_write_enable || drain_write_enable[b];
        assign write_address[b] = fill_write_enable ? fill_write_address : drain_write_address[b];
        assign write_data[b] = fill_write_enable ? fill_write_data[64*b +: 64] : drain_write_data[b];
    end

    // One copy per lane and bank
    logic [3:0][1:0][63:0] copy_data;
    logic [3:0]            lane_bank;

    for (genvar l = 0; l < 4; l++) begin : g_lane
        for (genvar b = 0; b < 2; b++) begin : g_bank
            logic       read_enable;
            logic [5:0] read_address;

            if (l == 0) begin : g_shared
                assign read_enable = spill_read_enable
                                     || (lane_read_enable[l] && (lane_read_register[l][0] == 1'(b)));
                assign read_address = spill_read_enable ? spill_read_address : lane_read_register[l][6:1];
            end else begin : g_own
                assign read_enable = lane_read_enable[l] && (lane_read_register[l][0] == 1'(b));
                assign read_address = lane_read_register[l][6:1];
            end

            rwf_sram_64x64 u_copy (
                .clk          (clk),
                .read_enable  (read_enable),
                .read_address (read_address),
                .read_data    (copy_data[l][b]),
                .write_enable (write_enable[b]),
                .write_address(write_address[b]),
                .write_data   (write_data[b])
            );
        end

        always_ff @(posedge clk) begin
            if (lane_read_enable[l]) begin
                lane_bank[l] <= lane_read_register[l][0];
            end
        end

        assign lane_read_data[l] = copy_data[l][lane_bank[l]];
    end

    assign spill_read_data = {copy_data[0][1], copy_data[0][0]};

endmodule
