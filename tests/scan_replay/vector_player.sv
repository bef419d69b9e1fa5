// Applies a file of tester cycles to the design and compares its outputs.
`timescale 1ps/1ps
module vector_player #(
    parameter int INPUTS = 1,
    parameter int OUTPUTS = 1,
    parameter int TIMINGS = 2
) (
    output logic [INPUTS-1:0] drive,
    input  logic [OUTPUTS-1:0] observed
);

    int period [TIMINGS];
    int input_time [TIMINGS];
    int strobe_time [TIMINGS];
    int rise_time [TIMINGS];
    int fall_time [TIMINGS];

    initial begin
        drive = '0;
    end

    // A timing line gives a table's period and the times of the input
    // changes, the strobe, and the rise and fall of a pulse, in ps. A cycle
    // line gives the table, one character per input (0, 1, P for a pulse)
    // and one per output (L, H, X). A stop line ends the run there if any
    // bit so far mismatched, as a tester stops on a failed IDCODE read.
    task automatic run(input string path, input int report_limit, output longint cycles,
                       output longint compared, output longint mismatches, output int failures);
        int          file;
        string       line;
        string       inputs;
        string       outputs;
        int          table_index;
        int          fields;
        logic        value;
        byte         wanted;

        cycles = 0;
        compared = 0;
        mismatches = 0;
        failures = 0;
        file = $fopen(path, "r");
        if (file == 0) begin
            $display("FAIL bench: cannot open %s", path);
            failures++;
            return;
        end

        while ($fgets(line, file) > 0) begin
            if (line.len() > 7 && line.substr(0, 6) == "timing ") begin
                fields = $sscanf(line, "timing %d", table_index);
                if (fields != 1 || table_index < 0 || table_index >= TIMINGS) begin
                    $display("FAIL bench: bad timing line: %s", line);
                    failures++;
                    break;
                end
                fields = $sscanf(line, "timing %d %d %d %d %d %d", table_index, period[table_index],
                                 input_time[table_index], strobe_time[table_index],
                                 rise_time[table_index], fall_time[table_index]);
                if (fields != 6) begin
                    $display("FAIL bench: bad timing line: %s", line);
                    failures++;
                    break;
                end
                continue;
            end

            if (line.len() >= 4 && line.substr(0, 3) == "stop") begin
                if (mismatches > 0) begin
                    $display("STOPPED at cycle %0d after %0d mismatches", cycles, mismatches);
                    break;
                end
                continue;
            end

            fields = $sscanf(line, "%d %s %s", table_index, inputs, outputs);
            if (fields != 3 || inputs.len() != INPUTS || outputs.len() != OUTPUTS
                    || table_index < 0 || table_index >= TIMINGS) begin
                $display("FAIL bench: bad cycle line %0d: %s", cycles, line);
                failures++;
                break;
            end

            // INPUTS
            #(input_time[table_index]);
            for (int bit_index = 0; bit_index < INPUTS; bit_index++) begin
                drive[bit_index] = inputs[bit_index] == "1";
            end

            // STROBE
            #(strobe_time[table_index] - input_time[table_index]);
            for (int bit_index = 0; bit_index < OUTPUTS; bit_index++) begin
                wanted = outputs[bit_index];
                if (wanted == "X") begin
                    continue;
                end
                value = wanted == "H";
                compared++;
                if (observed[bit_index] !== value) begin
                    mismatches++;
                    if (mismatches <= report_limit) begin
                        $display("MISMATCH cycle %0d output %0d expected %s observed %b",
                                 cycles, bit_index, wanted == "H" ? "1" : "0", observed[bit_index]);
                    end
                end
            end

            // PULSE
            #(rise_time[table_index] - strobe_time[table_index]);
            for (int bit_index = 0; bit_index < INPUTS; bit_index++) begin
                if (inputs[bit_index] == "P") begin
                    drive[bit_index] = 1'b1;
                end
            end
            #(fall_time[table_index] - rise_time[table_index]);
            for (int bit_index = 0; bit_index < INPUTS; bit_index++) begin
                if (inputs[bit_index] == "P") begin
                    drive[bit_index] = 1'b0;
                end
            end
            #(period[table_index] - fall_time[table_index]);
            cycles++;
        end
        $fclose(file);
    endtask

endmodule
