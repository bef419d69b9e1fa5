// Captures the identification register once and shifts it out on tdo.
`timescale 1ps/1ps
module identification_tb;

    logic        tck;
    logic        trst_n;
    logic        tdi;
    logic        hold;
    logic        shift;
    wire         tdo;
    logic [31:0] word;

    efpga_top dut (
        .tck    (tck),
        .trst_n (trst_n),
        .tdi    (tdi),
        .hold   (hold),
        .shift  (shift),
        .tdo    (tdo)
    );

    task automatic pulse();
        #5000 tck = 1'b1;
        #5000 tck = 1'b0;
    endtask

    initial begin
        tck = 1'b0;
        trst_n = 1'b0;
        tdi = 1'b0;
        hold = 1'b1;
        shift = 1'b0;
        #5000 trst_n = 1'b1;
        for (int bit_index = 0; bit_index < 32; bit_index++) begin
            word[bit_index] = tdo;
            shift = 1'b1;
            hold = 1'b0;
            pulse();
        end
        $display("RESET %08h", word);

        // CAPTURE AND SHIFT
        shift = 1'b0;
        hold = 1'b0;
        pulse();
        shift = 1'b1;
        for (int bit_index = 0; bit_index < 32; bit_index++) begin
            word[bit_index] = tdo;
            pulse();
        end
        $display("CAPTURE %08h", word);
        $display("READ DONE");
        $finish;
    end

endmodule
