// Configured 4x4 switch element of the tile network.
module switch_element (
    input  logic [3:0] links_in,
    input  logic [7:0] select,      // bits 2o+1:2o steer output o
    output logic [3:0] links_out
);

    always_comb begin
        for (int output_index = 0; output_index < 4; output_index++) begin
            links_out[output_index] = links_in[select[2*output_index +: 2]];
        end
    end

endmodule
