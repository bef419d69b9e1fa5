// JTAG host that drives the TAP pins and scans its registers.
`timescale 1ps/1ps
module jtag_host #(
    parameter int PERIOD_PS = 20000
) (
    output logic tck,
    output logic tms,
    output logic tdi,
    output logic trst_n,
    input  logic tdo
);

    time capture_time;   // rising edge that leaves the last Capture-DR
    time update_time;    // rising edge that leaves the last Update-DR

    // tck runs freely, since the TAP's synchronizers need it between scans.
    initial begin
        tck = 1'b0;
        forever #(PERIOD_PS / 2) tck = ~tck;
    end

    initial begin
        tms = 1'b1;
        tdi = 1'b0;
        trst_n = 1'b0;
    end

    // One tck cycle. tdo is launched on the rising edge, so it is sampled
    // at the falling edge ahead of the next one.
    task automatic clock_cycle(input logic mode, input logic data, output logic sampled);
        @(negedge tck);
        sampled = tdo;
        tms = mode;
        tdi = data;
        @(posedge tck);
    endtask

    // trst_n rises while tck is low, and the TAP then goes to Run-Test/Idle.
    task automatic reset();
        logic ignored;
        @(negedge tck);
        tms = 1'b1;
        trst_n = 1'b0;
        repeat (2) @(negedge tck);
        #(PERIOD_PS / 4);
        trst_n = 1'b1;
        clock_cycle(1'b0, 1'b0, ignored);
    endtask

    // From Run-Test/Idle back to Run-Test/Idle, least significant bit first.
    task automatic write_instruction(input logic [3:0] code);
        logic ignored;
        clock_cycle(1'b1, 1'b0, ignored);
        clock_cycle(1'b1, 1'b0, ignored);
        clock_cycle(1'b0, 1'b0, ignored);
        clock_cycle(1'b0, 1'b0, ignored);
        for (int bit_index = 0; bit_index < 4; bit_index++) begin
            clock_cycle(bit_index == 3, code[bit_index], ignored);
        end
        clock_cycle(1'b1, 1'b0, ignored);
        clock_cycle(1'b0, 1'b0, ignored);
    endtask

    task automatic scan_data(input int width, input logic [63:0] data_in, output logic [63:0] data_out);
        logic ignored;
        data_out = '0;
        clock_cycle(1'b1, 1'b0, ignored);
        clock_cycle(1'b0, 1'b0, ignored);
        clock_cycle(1'b0, 1'b0, ignored);
        capture_time = $time;
        for (int bit_index = 0; bit_index < width; bit_index++) begin
            clock_cycle(bit_index == width - 1, data_in[bit_index], data_out[bit_index]);
        end
        clock_cycle(1'b1, 1'b0, ignored);
        clock_cycle(1'b0, 1'b0, ignored);
        update_time = $time;
    endtask

endmodule
