// APB bridge and registers

module rwf_apb #(
    parameter int RB_DEPTH = 32
) (
    input  logic        clk,
    input  logic        reset,
    input  logic        pclk,
    input  logic        preset,
    input  logic        apb_psel,
    // Only apb_psel starts a transfer, and only the word address and write-data bits 1..0 are used
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic        apb_penable,
    input  logic        apb_pwrite,
    input  logic [11:0] apb_paddr,
    input  logic [31:0] apb_pwdata,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [31:0] apb_prdata,
    output logic        apb_pready,
    output logic        apb_pslverr,
    input  logic        rb_error_event,
    input  logic [6:0]  rb_error_tag,
    input  logic [2:0]  state_window,
    input  logic [3:0]  state_checkpoints,
    input  logic [5:0]  state_free_entries
);

    localparam logic [15:0] IDENTIFIER = 16'h5257;

    // Refuse requests for this many clk cycles after the clk reset ends. pclk can raise a
    // request up to three of its edges after that reset began without having seen it, and
    // then ends the transfer with an error once it does, so such a request must not reach
    // the registers. pclk treats the clk domain as in reset for three of its edges after
    // the reset ends, and 14 cycles at 900 MHz end before a request raised at the fourth
    // edge arrives.
    localparam logic [3:0] HOLDOFF_CYCLES = 4'd14;

    localparam logic [9:0] WORD_ID = 10'd0;
    localparam logic [9:0] WORD_STATUS = 10'd1;
    localparam logic [9:0] WORD_ERROR_TAG = 10'd2;
    localparam logic [9:0] WORD_STATE = 10'd3;

    typedef enum logic [1:0] {
        IDLE,
        WAIT,
        REQUEST
    } bridge_state_t;

    // pclk side
    bridge_state_t bridge_state;
    logic          request;
    logic [1:0]    settle_count;
    logic          transfer_start;
    logic          handshake_clear;
    logic          raise_request;
    logic          error_end;
    logic          normal_end;
    logic [9:0]    transfer_word;
    logic          transfer_write;
    logic [1:0]    transfer_wdata;
    logic          acknowledge_pclk;
    logic          clk_reset_pclk;
    logic          clk_reset_previous;
    logic          clk_in_reset;
    logic          stale_pclk;

    // clk side
    logic          request_clk;
    logic          armed;
    logic          acknowledge;
    logic          stale;
    logic [3:0]    holdoff;
    logic          access;
    logic [31:0]   read_hold;
    logic          error_hold;

    // Registers
    logic          id_select;
    logic          status_select;
    logic          error_tag_select;
    logic          state_select;
    logic          mapped;
    logic          status_write;
    logic          rb_error_clear;
    logic          rb_error;
    logic [6:0]    error_tag;
    logic [31:0]   read_data;

    // Keep the select, clear strobe and read term of the reserved fill-error bit as named
    // nets for the metal-only change that sets it
    (* keep *) logic fill_error_select;
    (* keep *) logic fill_error_clear;
    (* keep *) logic fill_error_read;
    logic          fill_error;

    // Cross handshake and reset state
    rwf_sync u_request_crossing (
        .clk(clk),
        .d  (request),
        .q  (request_clk)
    );

    rwf_sync u_acknowledge_crossing (
        .clk(pclk),
        .d  (acknowledge),
        .q  (acknowledge_pclk)
    );

    rwf_sync u_reset_crossing (
        .clk(pclk),
        .d  (reset),
        .q  (clk_reset_pclk)
    );

    rwf_sync u_stale_crossing (
        .clk(pclk),
        .d  (stale),
        .q  (stale_pclk)
    );

    // Stretch the crossed clk reset by one pclk edge
    always_ff @(posedge pclk) begin
        clk_reset_previous <= clk_reset_pclk;
    end

    assign clk_in_reset = clk_reset_pclk || clk_reset_previous;

    // Start a transfer on pclk
    // A setup phase that falls inside preset is missed, so a transfer also starts from an
    // access phase.
    assign transfer_start = apb_psel && !apb_pready && (bridge_state == IDLE);

    // Raise a request only once the previous handshake has settled in both domains
    assign handshake_clear = !acknowledge_pclk && !stale_pclk && (settle_count == 2'd0);

    always_ff @(posedge pclk) begin
        if (transfer_start) begin
            transfer_word <= apb_paddr[11:2];
            transfer_write <= apb_pwrite;
            transfer_wdata <= apb_pwdata[1:0];
        end
    end

    // Decide how the transfer proceeds on pclk
    always_comb begin
        error_end = 1'b0;
        normal_end = 1'b0;
        raise_request = 1'b0;
        case (bridge_state)
            IDLE: begin
                error_end = transfer_start && clk_in_reset;
                raise_request = transfer_start && !clk_in_reset && handshake_clear;
            end
            WAIT: begin
                error_end = clk_in_reset;
                raise_request = !clk_in_reset && handshake_clear;
            end
            REQUEST: begin
                error_end = clk_in_reset || stale_pclk;
                normal_end = !clk_in_reset && !stale_pclk && acknowledge_pclk;
            end
            default: begin
            end
        endcase
    end

    // Step the pclk side of the handshake
    always_ff @(posedge pclk) begin
        if (preset) begin
            bridge_state <= IDLE;
            request <= 1'b0;
            settle_count <= 2'd0;
            apb_pready <= 1'b0;
            apb_pslverr <= 1'b0;
        end else begin
            apb_pready <= error_end || normal_end;
            apb_pslverr <= error_end || (normal_end && error_hold);

            if (raise_request) begin
                request <= 1'b1;
            end else if (error_end || normal_end) begin
                request <= 1'b0;
            end

            if (request && (error_end || normal_end)) begin
                settle_count <= 2'd2;
            end else if (settle_count != 2'd0) begin
                settle_count <= settle_count - 2'd1;
            end

            if (raise_request) begin
                bridge_state <= REQUEST;
            end else if (error_end || normal_end) begin
                bridge_state <= IDLE;
            end else if (transfer_start) begin
                bridge_state <= WAIT;
            end
        end
    end

    // Load read data on pclk
    // The held word is stable while the acknowledge is high, so it is sampled without a
    // synchronizer once the acknowledge has crossed.
    always_ff @(posedge pclk) begin
        if (error_end) begin
            apb_prdata <= 32'd0;
        end else if (normal_end) begin
            apb_prdata <= read_hold;
        end
    end

    // Step the clk side of the handshake
    // After its own reset the clk side serves no request until it has seen the request low,
    // and flags a request that it refuses so that pclk ends it with an error.
    assign access = armed && request_clk && !acknowledge;

    always_ff @(posedge clk) begin
        if (reset) begin
            armed <= 1'b0;
            acknowledge <= 1'b0;
            stale <= 1'b0;
            holdoff <= HOLDOFF_CYCLES;
        end else begin
            if (holdoff != 4'd0) begin
                holdoff <= holdoff - 4'd1;
            end
            if (!request_clk && (holdoff == 4'd0)) begin
                armed <= 1'b1;
            end
            if (access) begin
                acknowledge <= 1'b1;
            end else if (!request_clk) begin
                acknowledge <= 1'b0;
            end
            stale <= !armed && request_clk;
        end
    end

    // Decode the register
    assign id_select = (transfer_word == WORD_ID);
    assign status_select = (transfer_word == WORD_STATUS);
    assign error_tag_select = (transfer_word == WORD_ERROR_TAG);
    assign state_select = (transfer_word == WORD_STATE);
    assign mapped = id_select || status_select || error_tag_select || state_select;

    assign status_write = access && transfer_write && status_select;
    assign rb_error_clear = status_write && transfer_wdata[0];

    assign fill_error_select = status_select;
    assign fill_error_clear = status_write && transfer_wdata[1];
    assign fill_error_read = fill_error;

    // Update the status and error tag
    // A new error wins over a clearing write in the same cycle. The fill-error flop has no
    // set in this stepping and reads 0. It is kept so that its clear gives write-data bit 1
    // a load, without which layout removes that bit's capture as dead logic.
    always_ff @(posedge clk) begin
        if (reset) begin
            rb_error <= 1'b0;
            fill_error <= 1'b0;
            error_tag <= 7'd0;
        end else begin
            rb_error <= rb_error_event || (rb_error && !rb_error_clear);
            fill_error <= fill_error && !fill_error_clear;
            if (rb_error_event) begin
                error_tag <= rb_error_tag;
            end
        end
    end

    // Select the read word
    always_comb begin
        read_data = 32'd0;
        if (id_select) begin
            read_data = {IDENTIFIER, 8'd0, 8'(RB_DEPTH)};
        end
        if (status_select) begin
            read_data = {30'd0, fill_error_read && fill_error_select, rb_error};
        end
        if (error_tag_select) begin
            read_data = {25'd0, error_tag};
        end
        if (state_select) begin
            read_data = {10'd0, state_free_entries, 4'd0, state_checkpoints, 5'd0, state_window};
        end
    end

    // Hold the result for pclk
    always_ff @(posedge clk) begin
        if (access) begin
            read_hold <= transfer_write ? 32'd0 : read_data;
            error_hold <= !mapped;
        end
    end

endmodule
