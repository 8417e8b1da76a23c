// Feature bank with registered macro pins and registered read data

module sce_feature_bank (
    input  logic        clk,
    input  logic        reset_n,
    input  logic        scan_en,
    input  logic        fill_write,
    input  logic [7:0]  fill_address,
    input  logic [63:0] fill_data,
    input  logic        read,
    input  logic [7:0]  read_address,
    input  logic [2:0]  read_lane,
    output logic        tag_valid,
    output logic [2:0]  tag_lane,
    output logic [63:0] read_data
);

    logic enable_q;
    logic write_q;
    logic [7:0] address_q;
    logic [63:0] write_data_q;
    logic read_q;
    logic [2:0] lane_q;
    logic [63:0] macro_data;
    logic write_clk;
    logic read_clk;

    // Macro pins
    // A write from the fill reaches the macro through a core reset.
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            enable_q <= fill_write;
            write_q <= fill_write;
            address_q <= fill_write ? fill_address : 8'd0;
            read_q <= 1'b0;
            tag_valid <= 1'b0;
        end else begin
            enable_q <= fill_write | read;
            write_q <= fill_write;
            address_q <= fill_write ? fill_address : read_address;
            read_q <= read & ~fill_write;
            tag_valid <= read_q;
        end
    end

    always_ff @(posedge clk) begin
        lane_q <= read_lane;
        tag_lane <= lane_q;
    end

    sce_clock_gate u_write_gate (
        .clk       (clk),
        .enable    (fill_write),
        .reset_n   (reset_n),
        .scan_en   (scan_en),
        .gated_clk (write_clk)
    );

    always_ff @(posedge write_clk) begin
        write_data_q <= fill_data;
    end

    sce_sram_feature u_sram (
        .clk        (clk),
        .enable     (enable_q),
        .write      (write_q),
        .address    (address_q),
        .write_data (write_data_q),
        .read_data  (macro_data)
    );

    // Read data register
    sce_clock_gate u_read_gate (
        .clk       (clk),
        .enable    (tag_valid),
        .reset_n   (reset_n),
        .scan_en   (scan_en),
        .gated_clk (read_clk)
    );

    always_ff @(posedge read_clk) begin
        read_data <= macro_data;
    end

endmodule
