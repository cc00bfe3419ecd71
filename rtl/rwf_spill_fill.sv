// Spill and fill engine

module rwf_spill_fill (
    input  logic         clk,
    input  logic         reset,
    input  logic         sf_cmd_valid,
    output logic         sf_cmd_ready,
    input  logic         sf_cmd_fill,
    input  logic [2:0]   sf_cmd_window,
    output logic         sf_wdata_valid,
    input  logic         sf_wdata_ready,
    output logic [127:0] sf_wdata,
    input  logic         sf_rdata_valid,
    output logic         sf_rdata_ready,
    input  logic [127:0] sf_rdata,
    output logic         sf_done,
    input  logic         drain_empty,
    output logic         busy,
    output logic         store_read_enable,
    output logic [5:0]   store_read_address,
    input  logic [127:0] store_read_data,
    output logic         store_write_enable,
    output logic [5:0]   store_write_address,
    output logic [127:0] store_write_data
);

    typedef enum logic [2:0] {
        IDLE,
        DRAIN,
        SPILL,
        FILL,
        FINISH
    } state_t;

    state_t state;
    state_t state_next;

    logic         filling;
    logic [2:0]   window;
    logic [127:0] beat_data;

    logic         accept;
    logic         drain_done;
    logic         last_written;

    // Spill read pipeline
    logic [3:0]   read_beat;
    logic [3:0]   read_beat_next;
    logic         store_data_valid;
    logic [2:0]   store_data_beat;
    logic [3:0]   beats_loaded;
    logic [3:0]   beats_loaded_next;
    logic         output_free;
    logic         spill_load;
    logic         spill_last_taken;

    // Fill write pipeline
    logic [3:0]   beats_taken;
    logic         fill_take;
    logic         fill_last_taken;
    logic [2:0]   write_beat;

    // Decode command and progress
    assign accept = sf_cmd_valid && sf_cmd_ready;
    assign drain_done = (state == DRAIN) && drain_empty;

    assign output_free = !sf_wdata_valid || sf_wdata_ready;
    assign spill_load = (state == SPILL) && output_free && store_data_valid
                        && (store_data_beat == beats_loaded[2:0]) && !beats_loaded[3];
    assign beats_loaded_next = beats_loaded + {3'b000, spill_load};
    assign spill_last_taken = (state == SPILL) && sf_wdata_valid && sf_wdata_ready && beats_loaded[3];

    assign fill_take = sf_rdata_ready && sf_rdata_valid;
    assign fill_last_taken = fill_take && (beats_taken == 4'd7);

    // Choose the next spill read
    // A beat that the data cache refuses is read again, because the macro output cannot be
    // stalled. The read runs one beat ahead only while the beat in flight is the next one
    // for the output register.
    always_comb begin
        if (store_read_enable && (read_beat == beats_loaded_next)) begin
            read_beat_next = beats_loaded_next + 4'd1;
        end else begin
            read_beat_next = beats_loaded_next;
        end
    end

    // Step the command state
    always_comb begin
        state_next = state;
        case (state)
            IDLE: begin
                if (accept) begin
                    state_next = DRAIN;
                end
            end
            DRAIN: begin
                if (drain_empty) begin
                    state_next = filling ? FILL : SPILL;
                end
            end
            SPILL: begin
                if (spill_last_taken) begin
                    state_next = FINISH;
                end
            end
            FILL: begin
                if (last_written) begin
                    state_next = FINISH;
                end
            end
            FINISH: begin
                state_next = IDLE;
            end
            default: begin
                state_next = IDLE;
            end
        endcase
    end

    // Step the control flops
    always_ff @(posedge clk) begin
        if (reset) begin
            state <= IDLE;
            sf_cmd_ready <= 1'b0;
            sf_wdata_valid <= 1'b0;
            sf_rdata_ready <= 1'b0;
            sf_done <= 1'b0;
            store_read_enable <= 1'b0;
            store_data_valid <= 1'b0;
            store_write_enable <= 1'b0;
            last_written <= 1'b0;
        end else begin
            state <= state_next;
            sf_cmd_ready <= (state_next == IDLE);
            sf_done <= (state_next == FINISH) && (state != FINISH);
            store_data_valid <= store_read_enable;
            last_written <= fill_last_taken;
            store_write_enable <= fill_take;

            if (drain_done && !filling) begin
                store_read_enable <= 1'b1;
            end else if (state == SPILL) begin
                store_read_enable <= !read_beat_next[3];
            end else begin
                store_read_enable <= 1'b0;
            end

            if (state == SPILL) begin
                sf_wdata_valid <= spill_load || (sf_wdata_valid && !sf_wdata_ready);
            end else begin
                sf_wdata_valid <= 1'b0;
            end

            if (drain_done && filling) begin
                sf_rdata_ready <= 1'b1;
            end else if (fill_last_taken) begin
                sf_rdata_ready <= 1'b0;
            end
        end
    end

    // Latch the command
    always_ff @(posedge clk) begin
        if (accept) begin
            filling <= sf_cmd_fill;
            window <= sf_cmd_window;
        end
    end

    // Count beats
    always_ff @(posedge clk) begin
        if (drain_done) begin
            read_beat <= 4'd0;
            beats_loaded <= 4'd0;
            beats_taken <= 4'd0;
        end else begin
            if (state == SPILL) begin
                read_beat <= read_beat_next;
            end
            beats_loaded <= beats_loaded_next;
            if (fill_take) begin
                beats_taken <= beats_taken + 4'd1;
            end
        end
        store_data_beat <= read_beat[2:0];
    end

    // Map beats to store addresses
    // Beats 0 to 3 carry the locals of the window and beats 4 to 7 its ins, which are the
    // outs of the next window up.
    always_ff @(posedge clk) begin
        if (drain_done) begin
            store_read_address <= {window, 1'b1, 2'd0};
        end else if (state == SPILL) begin
            if (read_beat_next[2]) begin
                store_read_address <= {window + 3'd1, 1'b0, read_beat_next[1:0]};
            end else begin
                store_read_address <= {window, 1'b1, read_beat_next[1:0]};
            end
        end
    end

    assign write_beat = beats_taken[2:0];

    always_ff @(posedge clk) begin
        if (fill_take) begin
            if (write_beat[2]) begin
                store_write_address <= {window + 3'd1, 1'b0, write_beat[1:0]};
            end else begin
                store_write_address <= {window, 1'b1, write_beat[1:0]};
            end
        end
    end

    // Hold one beat for either direction
    always_ff @(posedge clk) begin
        if (filling && sf_rdata_ready) begin
            beat_data <= sf_rdata;
        end else if (!filling && spill_load) begin
            beat_data <= store_read_data;
        end
    end

    assign sf_wdata = beat_data;
    assign store_write_data = beat_data;

    // Hold the decode side off from acceptance through the done pulse
    assign busy = accept || (state != IDLE);

endmodule
