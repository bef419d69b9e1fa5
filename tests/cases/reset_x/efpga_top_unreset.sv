// Stand-in top whose soc_out_advance register has no reset.
module efpga_top (
    input  logic         fabric_clk,
    input  logic         cfg_clk,
    input  logic         tck,
    input  logic         fabric_rst_n,
    input  logic         cfg_rst_n,
    input  logic         trst_n,
    input  logic [127:0] soc_in,
    output logic [127:0] soc_out,
    output logic         soc_out_advance,
    input  logic [7:0]   ring_in,
    input  logic         ring_in_valid,
    output logic [7:0]   ring_out,
    output logic         ring_out_valid,
    input  logic         tms,
    input  logic         tdi,
    output logic         tdo,
    input  logic         scan_en,
    input  logic [31:0]  scan_in,
    output logic [31:0]  scan_out
);

    assign soc_out = '0;
    assign ring_out = '0;
    assign ring_out_valid = 1'b0;
    assign tdo = 1'b0;
    assign scan_out = '0;

    always_ff @(posedge fabric_clk) begin
        soc_out_advance <= soc_out_advance;
    end

endmodule
