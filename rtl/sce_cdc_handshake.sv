// Four-phase request and acknowledge crossing for a data word
//
// The source captures a word into its hold register and raises the request.
// The destination registers the word when it sees the synchronized request
// high, raises the acknowledge, and lowers it once the request has fallen.
// Each side starts a new transfer only after it has seen the other side idle,
// so a reset of either side alone drops at most the word in flight and never
// delivers a word twice or a word that was not fully sent.
module sce_cdc_handshake #(
    parameter int WIDTH = 1
) (
    input  logic             source_clk,
    input  logic             source_reset_n,
    input  logic             source_send,
    input  logic [WIDTH-1:0] source_data,
    output logic             source_busy,
    input  logic             destination_clk,
    input  logic             destination_reset_n,
    output logic             destination_valid,
    output logic [WIDTH-1:0] destination_data
);

    // Source side
    logic             source_reset_q;
    logic             request_q;
    logic [WIDTH-1:0] hold_q;
    logic             acknowledge_seen;
    logic             source_take;

    // The source reset is asserted asynchronously. The request and the hold
    // register's load both see this copy, registered in the source clock, so
    // a reset never raises the request beside a word that was not loaded.
    always_ff @(posedge source_clk) begin
        source_reset_q <= source_reset_n;
    end

    assign source_busy = request_q | acknowledge_seen;
    assign source_take = source_send & ~source_busy & source_reset_q;

    always_ff @(posedge source_clk) begin
        if (!source_reset_q) begin
            request_q <= 1'b0;
        end else if (source_take) begin
            request_q <= 1'b1;
        end else if (acknowledge_seen) begin
            request_q <= 1'b0;
        end
    end

    // The hold register has no reset. A request cut short by a source reset
    // can still be seen by the destination, which then takes this word, so it
    // must stay as it was sent.
    always_ff @(posedge source_clk) begin
        if (source_take) begin
            hold_q <= source_data;
        end
    end

    // Destination side
    logic request_seen;
    logic acknowledge_q;
    logic armed_q;
    logic valid_q;
    logic [WIDTH-1:0] data_q;

    sce_sync request_sync (
        .clk (destination_clk),
        .d   (request_q),
        .q   (request_seen)
    );

    // After a destination reset, a request already high may belong to a word
    // that was taken before the reset. It is acknowledged without being taken,
    // and words are taken again only after the request has been seen low.
    always_ff @(posedge destination_clk) begin
        if (!destination_reset_n) begin
            armed_q <= 1'b0;
        end else if (!request_seen) begin
            armed_q <= 1'b1;
        end
    end

    always_ff @(posedge destination_clk) begin
        if (!destination_reset_n) begin
            acknowledge_q <= 1'b0;
        end else begin
            acknowledge_q <= request_seen;
        end
    end

    always_ff @(posedge destination_clk) begin
        if (!destination_reset_n) begin
            valid_q <= 1'b0;
        end else begin
            valid_q <= request_seen & ~acknowledge_q & armed_q;
        end
    end

    always_ff @(posedge destination_clk) begin
        if (!destination_reset_n) begin
            data_q <= '0;
        end else if (request_seen & ~acknowledge_q & armed_q) begin
            data_q <= hold_q;
        end
    end

    assign destination_valid = valid_q;
    assign destination_data = data_q;

    // Acknowledge back to the source
    sce_sync acknowledge_sync (
        .clk (source_clk),
        .d   (acknowledge_q),
        .q   (acknowledge_seen)
    );

endmodule
