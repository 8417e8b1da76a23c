// Weight buffers, a ping-pong pair. The fill writes the idle buffer one word a
// cycle and each issued step reads the active one. Read data is registered
// beside its macro and then copied into one broadcast register per lane pair,
// which is the only stage that crosses the lane column.

module sce_weight_buffer #(
    parameter int LANES = 8
) (
    input  logic                     clk,
    input  logic                     reset_n,
    input  logic                     scan_en,
    input  logic                     read,
    input  logic                     read_buffer,
    input  logic [10:0]              read_address,
    input  logic                     fill_write,
    input  logic                     fill_buffer,
    input  logic [10:0]              fill_address,
    input  logic [31:0]              fill_data,
    output logic [(LANES+1)/2*32-1:0] broadcast
);

    localparam int PAIRS = (LANES + 1) / 2;

    logic [1:0] data_ready;
    logic [63:0] buffer_data;
    logic data_select;
    logic data_valid;

    for (genvar b = 0; b < 2; b++) begin : g_buffer
        logic write_here;
        logic read_here;
        logic enable_q;
        logic write_q;
        logic read_q;
        logic ready_q;
        logic [31:0] data_q;
        logic [10:0] address_q;
        logic [31:0] write_data_q;
        logic [31:0] macro_data;
        logic write_clk;
        logic read_clk;

        assign write_here = fill_write & (fill_buffer == 1'(b));
        assign read_here = read & (read_buffer == 1'(b));

        // Macro pins
        always_ff @(posedge clk) begin
            if (!reset_n) begin
                enable_q <= 1'b0;
                write_q <= 1'b0;
                address_q <= 11'd0;
                read_q <= 1'b0;
                ready_q <= 1'b0;
            end else begin
                enable_q <= write_here | read_here;
                write_q <= write_here;
                address_q <= write_here ? fill_address : read_address;
                read_q <= read_here & ~write_here;
                ready_q <= read_q;
            end
        end

        sce_clock_gate u_write_gate (
            .clk       (clk),
            .enable    (write_here),
            .reset_n   (reset_n),
            .scan_en   (scan_en),
            .gated_clk (write_clk)
        );

        always_ff @(posedge write_clk) begin
            write_data_q <= fill_data;
        end

        sce_sram_weight u_sram (
            .clk        (clk),
            .enable     (enable_q),
            .write      (write_q),
            .address    (address_q),
            .write_data (write_data_q),
            .read_data  (macro_data)
        );

        // Read data beside the macro
        sce_clock_gate u_read_gate (
            .clk       (clk),
            .enable    (ready_q),
            .reset_n   (reset_n),
            .scan_en   (scan_en),
            .gated_clk (read_clk)
        );

        always_ff @(posedge read_clk) begin
            data_q <= macro_data;
        end

        assign data_ready[b] = ready_q;
        assign buffer_data[32*b +: 32] = data_q;
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            data_valid <= 1'b0;
        end else begin
            data_valid <= |data_ready;
        end
    end

    always_ff @(posedge clk) begin
        data_select <= data_ready[1];
    end

    // Broadcast registers, one per lane pair. Flat synthesis would merge the
    // equal copies back into one register, so each copy is kept.
    for (genvar p = 0; p < PAIRS; p++) begin : g_pair
        logic broadcast_clk;
        (* keep *) logic [31:0] copy_q;

        sce_clock_gate u_gate (
            .clk       (clk),
            .enable    (data_valid),
            .reset_n   (reset_n),
            .scan_en   (scan_en),
            .gated_clk (broadcast_clk)
        );

        always_ff @(posedge broadcast_clk) begin
            copy_q <= data_select ? buffer_data[63:32] : buffer_data[31:0];
        end

        assign broadcast[32*p +: 32] = copy_q;
    end

endmodule
