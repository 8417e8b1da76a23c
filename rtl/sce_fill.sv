// Fill stream unit
//
// Beats enter a pin register with a skid register behind it, so fill_tready
// comes from a flop. After the header, feature beats write four banks in one
// cycle, weight beats go one word a cycle to the idle weight buffer, and scale
// beats go to the idle scale set. Every packet first waits until its target
// is neither full nor busy, and the end of the packet sets its flag. For
// features that flag is the feature set's, which the sequencer keeps.
module sce_fill #(
    // The fill formats do not depend on the lane count
    // verilator lint_off UNUSEDPARAM
    parameter int LANES = 8
    // verilator lint_on UNUSEDPARAM
) (
    input  logic         clk,
    input  logic         reset_n,

    input  logic         fill_tvalid,
    output logic         fill_tready,
    input  logic [255:0] fill_tdata,
    input  logic         fill_tlast,

    output logic [7:0]   feature_write,
    output logic [7:0]   feature_write_address,
    output logic [255:0] feature_write_data,

    output logic         weight_write,
    output logic         weight_write_buffer,
    output logic [10:0]  weight_write_address,
    output logic [31:0]  weight_write_data,

    output logic         scale_write,
    output logic         scale_write_set,
    output logic [87:0]  scale_write_data,

    input  logic         active_set,
    input  logic         swap,
    input  logic [1:0]   scale_busy,
    input  logic         feature_full,
    output logic         feature_loaded,
    output logic [1:0]   weight_full,
    output logic [1:0]   scale_full,
    output logic         fill_error,
    output logic         fill_beat
);

    typedef enum logic [2:0] {
        HEADER,
        WAIT,
        FEATURE,
        WEIGHT,
        SCALE,
        DISCARD,
        DONE
    } state_t;

    localparam logic [1:0] KIND_FEATURE = 2'd0;
    localparam logic [1:0] KIND_WEIGHT = 2'd1;
    localparam logic [1:0] KIND_SCALE = 2'd2;
    localparam logic [1:0] KIND_RESERVED = 2'd3;

    state_t state_q;
    logic   take;

    // Pin and skid registers
    logic         ready_q;
    logic         pin_valid_q;
    logic [255:0] pin_data_q;
    logic         pin_last_q;
    logic         skid_valid_q;
    logic [255:0] skid_data_q;
    logic         skid_last_q;
    logic         pin_valid_next;
    logic         skid_valid_next;
    logic         head_valid;
    logic [255:0] head_data;
    logic         head_last;

    // The head is the skid register when it holds a beat, else the pin
    // register. fill_tready is high only while at most one of the two is used, so
    // a beat arriving with it always finds room.
    always_comb begin
        if (ready_q) begin
            pin_valid_next = fill_tvalid;
        end else begin
            pin_valid_next = pin_valid_q & skid_valid_q & ~take;
        end

        if (skid_valid_q) begin
            skid_valid_next = ~take | pin_valid_q;
        end else begin
            skid_valid_next = pin_valid_q & ~take;
        end
    end

    // Header hold
    // A feature, weight or scale header is decoded at the pins and closes
    // fill_tready until its wait has ended, so no data beat is taken while its
    // target is still full or busy.
    logic expect_header_q;
    logic hold_q;
    logic hold_next;
    logic pin_transfer;
    logic wait_release;

    assign pin_transfer = fill_tvalid & ready_q;
    assign hold_next = (hold_q & ~wait_release) | (pin_transfer & expect_header_q & ~(fill_tdata[1] & fill_tdata[0]));

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            expect_header_q <= 1'b1;
            hold_q <= 1'b0;
        end else begin
            if (pin_transfer) begin
                expect_header_q <= fill_tlast;
            end
            hold_q <= hold_next;
        end
    end

    // A core reset lets a feature data beat already in the pin or skid
    // register finish its write, one a cycle, and takes no new beat. The
    // drain is bounded to the first two edges of the reset.
    logic [1:0] run_q;
    logic       drain;

    always_ff @(posedge clk) begin
        run_q <= {run_q[0], reset_n};
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            ready_q <= 1'b1;
            pin_valid_q <= 1'b0;
            skid_valid_q <= drain & skid_valid_next;
        end else begin
            ready_q <= ~(pin_valid_next & skid_valid_next) & ~hold_next;
            pin_valid_q <= pin_valid_next;
            skid_valid_q <= skid_valid_next;
        end
    end

    always_ff @(posedge clk) begin
        if (ready_q) begin
            pin_data_q <= fill_tdata;
            pin_last_q <= fill_tlast;
        end
    end

    always_ff @(posedge clk) begin
        if (~skid_valid_q | take) begin
            skid_data_q <= pin_data_q;
            skid_last_q <= pin_last_q;
        end
    end

    assign fill_tready = ready_q & reset_n;

    assign head_valid = skid_valid_q | pin_valid_q;
    assign head_data = skid_valid_q ? skid_data_q : pin_data_q;
    assign head_last = skid_valid_q ? skid_last_q : pin_last_q;

    // Header fields
    logic [1:0]  head_kind;
    logic [10:0] head_start;
    logic [31:0] head_length;

    assign head_kind = head_data[1:0];
    assign head_start = head_data[26:16];
    assign head_length = head_data[63:32];

    // Target readiness, registered from the flags
    // The feature flag is the sequencer's register and is read directly. Its
    // set lands a cycle before the next header can reach WAIT.
    logic       idle_set_q;
    logic       weight_target_ready_q;
    logic       scale_target_ready_q;
    logic [1:0] weight_full_q;
    logic [1:0] scale_full_q;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            idle_set_q <= 1'b1;
            weight_target_ready_q <= 1'b0;
            scale_target_ready_q <= 1'b0;
        end else begin
            idle_set_q <= ~active_set;
            weight_target_ready_q <= ~weight_full_q[~active_set];
            scale_target_ready_q <= ~scale_full_q[~active_set] & ~scale_busy[~active_set];
        end
    end

    // Beat taken by the current state
    logic [1:0] kind_q;
    logic word_last;
    logic [2:0] word_index_q;
    logic target_ready;

    assign word_last = word_index_q == 3'd7;

    always_comb begin
        case (kind_q)
            KIND_WEIGHT: target_ready = weight_target_ready_q;
            KIND_SCALE: target_ready = scale_target_ready_q;
            default: target_ready = ~feature_full;
        endcase
    end

    assign wait_release = state_q == WAIT && target_ready;

    always_comb begin
        case (state_q)
            HEADER, FEATURE, SCALE, DISCARD: take = head_valid;
            WEIGHT: take = head_valid & word_last;
            default: take = 1'b0;
        endcase
    end

    // Packet state
    logic        header_last_q;
    logic        set_end_q;
    logic        target_q;
    logic [8:0]  feature_index_q;
    logic [10:0] weight_address_q;
    logic        data_beat;
    logic        packet_error;

    assign data_beat = take & (state_q != HEADER);
    assign drain = run_q != 2'b00 && state_q == FEATURE && head_valid;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            state_q <= drain ? FEATURE : HEADER;
        end else begin
            case (state_q)
                HEADER: begin
                    if (head_valid) begin
                        if (head_kind != KIND_RESERVED) begin
                            state_q <= WAIT;
                        end else if (head_last) begin
                            state_q <= DONE;
                        end else begin
                            state_q <= DISCARD;
                        end
                    end
                end
                WAIT: begin
                    if (target_ready) begin
                        if (header_last_q) begin
                            state_q <= DONE;
                        end else begin
                            case (kind_q)
                                KIND_WEIGHT: state_q <= WEIGHT;
                                KIND_SCALE: state_q <= SCALE;
                                default: state_q <= FEATURE;
                            endcase
                        end
                    end
                end
                FEATURE, WEIGHT, SCALE, DISCARD: begin
                    if (take & head_last) begin
                        state_q <= DONE;
                    end
                end
                default: state_q <= HEADER;
            endcase
        end
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            kind_q <= KIND_FEATURE;
            header_last_q <= 1'b0;
            set_end_q <= 1'b0;
        end else if (state_q == HEADER && head_valid) begin
            kind_q <= head_kind;
            header_last_q <= head_last;
            set_end_q <= head_data[2];
        end
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            target_q <= 1'b1;
        end else if (wait_release) begin
            target_q <= idle_set_q;
        end
    end

    // Length check
    // The beat count is split into two halves with a registered carry, and
    // the comparison with the header's length is made in the cycle after
    // DONE, when the last carry has landed.
    logic [15:0] count_low_q;
    logic [15:0] count_high_q;
    logic        count_carry_q;
    logic [31:0] length_q;
    logic        check_q;

    assign packet_error = (kind_q == KIND_RESERVED) | ({count_high_q, count_low_q} != length_q);

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            count_low_q <= '0;
            count_high_q <= '0;
            count_carry_q <= 1'b0;
            length_q <= '0;
        end else if (state_q == HEADER && head_valid) begin
            count_low_q <= '0;
            count_high_q <= '0;
            count_carry_q <= 1'b0;
            length_q <= head_length;
        end else begin
            if (data_beat) begin
                count_low_q <= count_low_q + 16'd1;
            end
            count_carry_q <= data_beat & (count_low_q == 16'hffff);
            count_high_q <= count_high_q + {15'd0, count_carry_q};
        end
    end

    // Feature and weight addresses
    always_ff @(posedge clk) begin
        if (!reset_n && !drain) begin
            feature_index_q <= '0;
        end else if (state_q == HEADER && head_valid) begin
            feature_index_q <= head_start[8:0];
        end else if (state_q == FEATURE && take) begin
            feature_index_q <= feature_index_q + 9'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            weight_address_q <= '0;
            word_index_q <= '0;
        end else if (state_q == HEADER && head_valid) begin
            weight_address_q <= head_start;
            word_index_q <= '0;
        end else if (state_q == WEIGHT && head_valid) begin
            weight_address_q <= weight_address_q + 11'd1;
            word_index_q <= word_index_q + 3'd1;
        end
    end

    // Feature writes
    logic [7:0]   feature_write_q;
    logic [7:0]   feature_write_address_q;
    logic [255:0] feature_write_data_q;
    logic         feature_beat;

    assign feature_beat = state_q == FEATURE && head_valid;

    // Written through a core reset, like the beats that drain
    always_ff @(posedge clk) begin
        if (feature_beat) begin
            feature_write_q <= feature_index_q[3] ? 8'hf0 : 8'h0f;
            feature_write_address_q <= {feature_index_q[8:4], feature_index_q[2:0]};
        end else begin
            feature_write_q <= '0;
            if (!reset_n) begin
                feature_write_address_q <= '0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (feature_beat) begin
            feature_write_data_q <= head_data;
        end
    end

    // Weight writes
    logic        weight_write_q;
    logic        weight_write_buffer_q;
    logic [10:0] weight_write_address_q;
    logic [31:0] weight_write_data_q;
    logic        weight_word;

    assign weight_word = state_q == WEIGHT && head_valid;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            weight_write_q <= 1'b0;
            weight_write_buffer_q <= 1'b0;
            weight_write_address_q <= '0;
        end else begin
            weight_write_q <= weight_word;
            if (weight_word) begin
                weight_write_buffer_q <= target_q;
                weight_write_address_q <= weight_address_q;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (weight_word) begin
            weight_write_data_q <= head_data[32 * word_index_q +: 32];
        end
    end

    // Scale writes
    logic        scale_write_q;
    logic        scale_write_set_q;
    logic [87:0] scale_write_data_q;
    logic [87:0] scale_format;
    logic        scale_beat;

    assign scale_beat = state_q == SCALE && head_valid;

    always_comb begin
        for (int c = 0; c < 4; c++) begin
            scale_format[22 * c +: 16] = head_data[32 * c +: 16];
            scale_format[22 * c + 16 +: 6] = head_data[32 * c + 16 +: 6] > 6'd47 ? 6'd47 : head_data[32 * c + 16 +: 6];
        end
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            scale_write_q <= 1'b0;
            scale_write_set_q <= 1'b0;
        end else begin
            scale_write_q <= scale_beat;
            if (scale_beat) begin
                scale_write_set_q <= target_q;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (scale_beat) begin
            scale_write_data_q <= scale_format;
        end
    end

    // Full flags, error and beat pulses
    logic fill_error_q;
    logic fill_beat_q;
    logic packet_done;

    assign packet_done = state_q == DONE;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            weight_full_q <= '0;
            scale_full_q <= '0;
        end else begin
            for (int i = 0; i < 2; i++) begin
                if (swap && active_set == i[0]) begin
                    weight_full_q[i] <= 1'b0;
                    scale_full_q[i] <= 1'b0;
                end else if (packet_done && target_q == i[0]) begin
                    if (kind_q == KIND_WEIGHT) begin
                        weight_full_q[i] <= 1'b1;
                    end
                    if (kind_q == KIND_SCALE) begin
                        scale_full_q[i] <= 1'b1;
                    end
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            check_q <= 1'b0;
            fill_error_q <= 1'b0;
            fill_beat_q <= 1'b0;
        end else begin
            check_q <= packet_done;
            fill_error_q <= check_q & packet_error;
            fill_beat_q <= data_beat;
        end
    end

    assign feature_write = feature_write_q;
    assign feature_write_address = feature_write_address_q;
    assign feature_write_data = feature_write_data_q;
    assign weight_write = weight_write_q;
    assign weight_write_buffer = weight_write_buffer_q;
    assign weight_write_address = weight_write_address_q;
    assign weight_write_data = weight_write_data_q;
    assign scale_write = scale_write_q;
    assign scale_write_set = scale_write_set_q;
    assign scale_write_data = scale_write_data_q;
    assign feature_loaded = packet_done & (kind_q == KIND_FEATURE) & set_end_q;
    assign weight_full = weight_full_q;
    assign scale_full = scale_full_q;
    assign fill_error = fill_error_q;
    assign fill_beat = fill_beat_q;

endmodule
