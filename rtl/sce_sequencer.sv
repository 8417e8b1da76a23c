// Tile sequencer. It walks the head word of the index FIFO in 64 channel
// steps and lets each lane fetch the words of the head, then of the word
// behind it, as soon as its buffer frees a slot. A step is issued only when
// every valid lane holds its word, any pending swap is done and, for a closing
// step, the shadow registers are free, and then it travels a fixed pipeline of
// seven stages. An empty word costs no step, because the running head takes
// over its flags unless that would reorder a swap and a close. Nothing starts
// while no feature set is full, and the closing step of a layer releases the
// set.

module sce_sequencer #(
    parameter int LANES = 8
) (
    input  logic               clk,
    input  logic               reset_n,

    // index FIFO
    input  logic               head_valid,
    input  logic [LANES*8-1:0] head_rows,
    input  logic [LANES-1:0]   head_lanes,
    input  logic [4:0]         head_offset,
    input  logic               head_last,
    input  logic               head_group,
    input  logic               head_layer_end,
    input  logic               head_empty,
    input  logic               next_valid,
    input  logic [LANES*8-1:0] next_rows,
    input  logic [LANES-1:0]   next_lanes,
    input  logic               next_last,
    input  logic               next_group,
    input  logic               next_layer_end,
    input  logic               next_empty,
    output logic               pop,
    output logic               drop,

    // lane fetches
    output logic [LANES-1:0]   fetch_request,
    output logic [LANES*3-1:0] fetch_bank,
    output logic [LANES*8-1:0] fetch_address,
    input  logic [LANES-1:0]   fetch_grant,
    input  logic [LANES-1:0]   lane_space,
    input  logic [LANES-1:0]   lane_ready,
    output logic [LANES-1:0]   lane_issue,

    // buffers, sets and shadow
    input  logic [1:0]         weight_full,
    input  logic [1:0]         scale_full,
    input  logic               feature_loaded,
    output logic               feature_full,
    output logic               active_set,
    output logic               swap,
    input  logic               shadow_full,

    // stage 1, weight read
    output logic               weight_read,
    output logic               weight_read_buffer,
    output logic [10:0]        weight_read_address,

    // stage 3, byte select
    output logic [2:0]         select_byte,
    output logic [LANES-1:0]   select_lanes,
    output logic [LANES-1:0]   retire_lanes,

    // stage 5, accumulate
    output logic               accumulate,
    output logic               accumulate_first,
    output logic [LANES-1:0]   accumulate_lanes,

    // stage 7, close
    output logic               close,
    output logic               close_set,
    output logic               close_layer_end,
    output logic [1:0]         close_busy,

    // events
    output logic               gather_stall,
    output logic               swap_stall
);

    localparam int STAGES = 7;

    // Head state
    logic [5:0] step;
    logic open;
    logic swap_done;
    logic swap_before;
    logic swap_after;
    logic merged_last;
    logic merged_layer_end;

    logic head_word;
    logic head_blank;
    logic next_word;
    logic head_close;
    logic head_close_layer_end;
    logic final_step;
    logic word_boundary;
    logic all_ready;

    assign head_word = head_valid & ~head_empty;
    assign head_blank = head_valid & head_empty;
    assign next_word = next_valid & ~next_empty;
    assign head_close = head_last | merged_last;
    assign head_close_layer_end = head_last ? head_layer_end : merged_layer_end;
    assign final_step = step == 6'd63;
    assign word_boundary = step[2:0] == 3'd0;
    assign all_ready = &(lane_ready | ~head_lanes);

    // Feature set
    logic layer_close;
    logic feature_release;

    // Swaps
    logic own_swap_need;
    logic swap_need;
    logic swap_ready;
    logic swaps_clear;
    logic token_set;

    assign own_swap_need = head_valid & head_group & ~swap_done & (head_blank | step == 6'd0);
    assign swap_need = swap_before | own_swap_need;
    assign swap_ready = weight_full[~active_set] & scale_full[~active_set];
    assign swap = feature_full & swap_need & swap_ready;
    assign swaps_clear = ~swap_need | (swap_ready & ~(swap_before & own_swap_need));
    assign token_set = active_set ^ swap;

    // Issue
    logic close_pending;
    logic close_free;
    logic word_go;
    logic blank_go;
    logic token_valid;
    logic token_close;

    assign close_free = ~shadow_full & ~close_pending;

    assign word_go = feature_full & head_word & swaps_clear
                   & (~word_boundary | all_ready)
                   & (~(final_step & head_close) | close_free);

    // A blank head without flags leaves at once, so the word behind it can be
    // prefetched even while a swap still waits for the fill.
    assign blank_go = feature_full & head_blank
                    & ((~head_group & ~head_last) | (swaps_clear & (~head_last | close_free)));

    assign token_valid = word_go | (blank_go & head_last);
    assign token_close = word_go ? final_step & head_close : 1'b1;

    assign pop = (word_go & final_step) | blank_go;

    // The closing step of the layer's last tile group has read every bank
    // word that the layer needs, so the next feature set may be written.
    assign layer_close = head_close & head_close_layer_end;
    assign feature_release = token_valid & token_close & (word_go ? head_close_layer_end : head_layer_end);

    // Merge of an empty word behind the running head
    logic mergeable;

    assign mergeable = ~(next_group & next_last)
                     & ~(next_group & swap_after)
                     & ~(next_last & (head_close | swap_after));
    assign drop = feature_full & head_word & ~pop & next_valid & next_empty & mergeable;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            step <= 6'd0;
            open <= 1'b0;
            swap_done <= 1'b0;
            swap_before <= 1'b0;
            swap_after <= 1'b0;
            merged_last <= 1'b0;
            merged_layer_end <= 1'b0;
            active_set <= 1'b0;
            feature_full <= 1'b0;
        end else begin
            active_set <= token_set;

            if (feature_release) begin
                feature_full <= 1'b0;
            end else if (feature_loaded) begin
                feature_full <= 1'b1;
            end

            if (word_go) begin
                step <= step + 6'd1;
            end

            if (token_valid) begin
                open <= ~token_close;
            end

            if (pop) begin
                swap_done <= 1'b0;
            end else if (swap & ~swap_before) begin
                swap_done <= 1'b1;
            end

            swap_before <= (swap_before & ~swap) | (pop & swap_after);

            if (pop) begin
                swap_after <= 1'b0;
                merged_last <= 1'b0;
                merged_layer_end <= 1'b0;
            end else if (drop) begin
                swap_after <= swap_after | next_group;
                merged_last <= merged_last | next_last;
                merged_layer_end <= merged_layer_end | (next_last & next_layer_end);
            end
        end
    end

    // Lane fetch pointers, words fetched from the head and from the next word
    for (genvar i = 0; i < LANES; i++) begin : g_fetch
        logic [3:0] fetched;
        logic [3:0] ahead;
        logic head_need;
        logic next_need;
        logic [7:0] row;
        logic [2:0] word;

        // Words behind the layer's closing word belong to the next feature set
        assign head_need = feature_full & head_word & head_lanes[i] & ~fetched[3];
        assign next_need = feature_full & ~layer_close & next_word & next_lanes[i] & ~ahead[3] & ~head_need;

        assign fetch_request[i] = lane_space[i] & (head_need | next_need);
        assign row = head_need ? head_rows[8*i +: 8] : next_rows[8*i +: 8];
        assign word = head_need ? fetched[2:0] : ahead[2:0];
        assign fetch_bank[3*i +: 3] = row[2:0];
        assign fetch_address[8*i +: 8] = {row[7:3], word};

        always_ff @(posedge clk) begin
            if (!reset_n) begin
                fetched <= 4'd0;
                ahead <= 4'd0;
            end else if (pop) begin
                fetched <= ahead + {3'b000, fetch_grant[i]};
                ahead <= 4'd0;
            end else if (fetch_grant[i]) begin
                if (head_need) begin
                    fetched <= fetched + 4'd1;
                end else begin
                    ahead <= ahead + 4'd1;
                end
            end
        end

        assign lane_issue[i] = word_go & head_lanes[i] & (step[2:0] == 3'd7);
    end

    // Step pipeline
    logic [5:1] stage_valid;
    logic [STAGES:1] stage_close;
    logic [STAGES:1] stage_set;
    logic [STAGES:1] stage_layer_end;
    logic [5:1] stage_first;
    logic [LANES-1:0] stage_lanes [5:1];
    logic [2:0] stage_byte [3:1];
    logic [3:1] stage_retire;
    logic stage_word;
    logic stage_buffer;
    logic [10:0] stage_address;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            stage_valid <= '0;
            stage_close <= '0;
        end else begin
            stage_valid <= {stage_valid[4:1], token_valid};
            stage_close <= {stage_close[STAGES-1:1], token_valid & token_close};
        end
    end

    always_ff @(posedge clk) begin
        stage_set <= {stage_set[STAGES-1:1], token_set};
        stage_layer_end <= {stage_layer_end[STAGES-1:1], word_go ? head_close_layer_end : head_layer_end};
        stage_first <= {stage_first[4:1], ~open};
        stage_retire <= {stage_retire[2:1], word_go & (step[2:0] == 3'd7)};
        stage_lanes[1] <= word_go ? head_lanes : '0;
        stage_byte[1] <= step[2:0];
        stage_word <= word_go;
        stage_buffer <= token_set;
        stage_address <= {head_offset, step};
        for (int k = 2; k <= 5; k++) begin
            stage_lanes[k] <= stage_lanes[k - 1];
        end
        for (int k = 2; k <= 3; k++) begin
            stage_byte[k] <= stage_byte[k - 1];
        end
    end

    assign weight_read = stage_valid[1] & stage_word;
    assign weight_read_buffer = stage_buffer;
    assign weight_read_address = stage_address;

    assign select_byte = stage_byte[3];
    assign select_lanes = stage_valid[3] ? stage_lanes[3] : '0;
    assign retire_lanes = (stage_valid[3] & stage_retire[3]) ? stage_lanes[3] : '0;

    assign accumulate = stage_valid[5];
    assign accumulate_first = stage_first[5];
    assign accumulate_lanes = stage_lanes[5];

    assign close = stage_close[STAGES];
    assign close_set = stage_set[STAGES];
    assign close_layer_end = stage_layer_end[STAGES];

    assign close_pending = |stage_close;
    assign close_busy[0] = |(stage_close & ~stage_set);
    assign close_busy[1] = |(stage_close & stage_set);

    // Events
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            gather_stall <= 1'b0;
            swap_stall <= 1'b0;
        end else begin
            gather_stall <= feature_full & head_word & swaps_clear & word_boundary & ~all_ready;
            swap_stall <= feature_full & swap_need & ~swap_ready;
        end
    end

endmodule
