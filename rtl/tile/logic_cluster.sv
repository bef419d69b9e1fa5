// Logic cluster: elements, their configuration lanes and the status byte.
module logic_cluster #(
    parameter int ELEMENTS_PER_CLUSTER = 8
) (
    input  logic                            fabric_clk,
    input  logic                            fabric_reset,
    input  logic                            cfg_clk,
    input  logic                            cfg_shift,
    input  logic                            cfg_capture,
    input  logic                            test_mode,
    input  logic [11:0]                     network_in,
    input  logic [ELEMENTS_PER_CLUSTER-1:0] lane_in,
    output logic [ELEMENTS_PER_CLUSTER-1:0] lane_out,
    output logic [ELEMENTS_PER_CLUSTER-1:0] element_out
);

    localparam int FIELDS = 36;
    localparam int CANDIDATES = 12 + ELEMENTS_PER_CLUSTER;

    logic                            config_clk;
    logic                            status_clk;
    logic [ELEMENTS_PER_CLUSTER-1:0] config_q [FIELDS];  // field, then element (lane)
    logic [ELEMENTS_PER_CLUSTER-1:0] status_q;
    logic [FIELDS-1:0]               element_config [ELEMENTS_PER_CLUSTER];
    logic [CANDIDATES-1:0]           candidates;

    // CONFIGURATION LANES
    clock_gate u_config_gate (
        .clk         (cfg_clk),
        .enable      (cfg_shift),
        .test_enable (test_mode),
        .gated_clk   (config_clk)
    );

    always_ff @(posedge config_clk) begin
        config_q[0] <= lane_in;
        for (int field = 1; field < FIELDS; field++) begin
            config_q[field] <= config_q[field-1];
        end
    end

    always_comb begin
        for (int element = 0; element < ELEMENTS_PER_CLUSTER; element++) begin
            for (int field = 0; field < FIELDS; field++) begin
                element_config[element][field] = config_q[field][element];
            end
        end
    end

    // STATUS BYTE
    clock_gate u_status_gate (
        .clk         (cfg_clk),
        .enable      (cfg_shift | cfg_capture),
        .test_enable (test_mode),
        .gated_clk   (status_clk)
    );

    // Capture wins over shift when the controller asserts both
    always_ff @(posedge status_clk) begin
        if (cfg_capture) begin
            status_q <= element_out;
        end else begin
            status_q <= config_q[FIELDS-1];
        end
    end

    assign lane_out = status_q;

    // ELEMENTS
    assign candidates = {element_out, network_in};

    for (genvar e = 0; e < ELEMENTS_PER_CLUSTER; e++) begin : element
        logic_element #(
            .CANDIDATES (CANDIDATES)
        ) u_element (
            .fabric_clk   (fabric_clk),
            .fabric_reset (fabric_reset),
            .candidates   (candidates),
            .config_bits  (element_config[e]),
            .element_q    (element_out[e])
        );
    end

endmodule
