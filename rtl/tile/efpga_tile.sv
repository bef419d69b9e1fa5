// Logic tile: sixteen clusters, the two-level switch network and the level-link registers.
module efpga_tile #(
    parameter int ELEMENTS_PER_CLUSTER = 8  // the network and ring lanes are wired for 8
) (
    input  logic        fabric_clk,
    input  logic        cfg_clk,
    input  logic        fabric_rst_n,
    input  logic [63:0] down_link,
    output logic [63:0] up_link,
    input  logic        cfg_shift,
    input  logic        cfg_capture,
    input  logic [7:0]  ring_in,
    output logic [7:0]  ring_out,
    // Scan chains are stitched into the netlist after synthesis, so these
    // three ports have no function in RTL.
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [15:0] scan_in,
    output logic [15:0] scan_out,
    input  logic        scan_en,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic        test_mode
);

    localparam int CLUSTERS = 16;
    localparam int QUADS = 4;
    localparam int UP1_SWITCHES = 8;     // per quad
    localparam int UP2_SWITCHES = 16;
    localparam int DOWN2_SWITCHES = 32;
    localparam int DOWN1_SWITCHES = 12;  // per quad

    logic                                          fabric_reset_q;
    logic [63:0]                                   down_link_q;
    logic [63:0]                                   up_link_q;
    logic [63:0]                                   up_link_next;
    logic [CLUSTERS-1:0][ELEMENTS_PER_CLUSTER-1:0] element_out;
    logic [CLUSTERS-1:0][11:0]                     network_in;
    logic [QUADS-1:0][15:0]                        u1;  // up links of up level 1
    logic [QUADS-1:0][15:0]                        t1;  // turned at up level 1
    logic [63:0]                                   t2;  // turned at up level 2
    logic [QUADS-1:0][31:0]                        d2;  // from down level 2 into each quad
    logic [CLUSTERS:0][7:0]                        cluster_lane;
    logic [7:0]                                    up1_lane_out;
    logic [7:0]                                    up2_lane_out;
    logic [7:0]                                    down2_lane_out;
    logic [8*QUADS*UP1_SWITCHES-1:0]               up1_config;
    logic [8*UP2_SWITCHES-1:0]                     up2_config;
    logic [8*DOWN2_SWITCHES-1:0]                   down2_config;
    logic [8*QUADS*DOWN1_SWITCHES-1:0]             down1_config;

    // RESET REGISTER
    always_ff @(posedge fabric_clk) begin
        fabric_reset_q <= !fabric_rst_n;
    end

    // CLUSTERS
    assign cluster_lane[0] = ring_in;

    for (genvar c = 0; c < CLUSTERS; c++) begin : cluster
        logic_cluster #(
            .ELEMENTS_PER_CLUSTER (ELEMENTS_PER_CLUSTER)
        ) u_cluster (
            .fabric_clk   (fabric_clk),
            .fabric_reset (fabric_reset_q),
            .cfg_clk      (cfg_clk),
            .cfg_shift    (cfg_shift),
            .cfg_capture  (cfg_capture),
            .test_mode    (test_mode),
            .network_in   (network_in[c]),
            .lane_in      (cluster_lane[c]),
            .lane_out     (cluster_lane[c+1]),
            .element_out  (element_out[c])
        );
    end

    // SWITCH CONFIGURATION
    ring_segment #(
        .POSITIONS (QUADS * UP1_SWITCHES)
    ) u_up1_config (
        .cfg_clk   (cfg_clk),
        .cfg_shift (cfg_shift),
        .test_mode (test_mode),
        .lane_in   (cluster_lane[CLUSTERS]),
        .lane_out  (up1_lane_out),
        .bits      (up1_config)
    );

    ring_segment #(
        .POSITIONS (UP2_SWITCHES)
    ) u_up2_config (
        .cfg_clk   (cfg_clk),
        .cfg_shift (cfg_shift),
        .test_mode (test_mode),
        .lane_in   (up1_lane_out),
        .lane_out  (up2_lane_out),
        .bits      (up2_config)
    );

    ring_segment #(
        .POSITIONS (DOWN2_SWITCHES)
    ) u_down2_config (
        .cfg_clk   (cfg_clk),
        .cfg_shift (cfg_shift),
        .test_mode (test_mode),
        .lane_in   (up2_lane_out),
        .lane_out  (down2_lane_out),
        .bits      (down2_config)
    );

    ring_segment #(
        .POSITIONS (QUADS * DOWN1_SWITCHES)
    ) u_down1_config (
        .cfg_clk   (cfg_clk),
        .cfg_shift (cfg_shift),
        .test_mode (test_mode),
        .lane_in   (down2_lane_out),
        .lane_out  (ring_out),
        .bits      (down1_config)
    );

    // UP LEVEL 1
    for (genvar q = 0; q < QUADS; q++) begin : up1_quad
        for (genvar s = 0; s < UP1_SWITCHES; s++) begin : up1
            logic [3:0] links_in;
            logic [3:0] links_out;

            for (genvar i = 0; i < 4; i++) begin : link
                assign links_in[i] = element_out[4*q+i][s];
            end

            switch_element u_switch (
                .links_in  (links_in),
                .select    (up1_config[8*(UP1_SWITCHES*q + s) +: 8]),
                .links_out (links_out)
            );

            assign u1[q][2*s +: 2] = links_out[1:0];
            assign t1[q][2*s +: 2] = links_out[3:2];
        end
    end

    // UP LEVEL 2
    for (genvar n = 0; n < UP2_SWITCHES; n++) begin : up2
        switch_element u_switch (
            .links_in  ({u1[3][n], u1[2][n], u1[1][n], u1[0][n]}),
            .select    (up2_config[8*n +: 8]),
            .links_out (t2[4*n +: 4])
        );
    end

    // DOWN LEVEL 2
    for (genvar p = 0; p < DOWN2_SWITCHES; p++) begin : down2
        logic [3:0] links_out;

        switch_element u_switch (
            .links_in  ({down_link_q[p+32], down_link_q[p], t2[p+32], t2[p]}),
            .select    (down2_config[8*p +: 8]),
            .links_out (links_out)
        );

        assign d2[p%4][2*(p/4) +: 2] = links_out[1:0];
        assign d2[(p+1)%4][16 + 2*(p/4) +: 2] = links_out[3:2];
    end

    // DOWN LEVEL 1
    for (genvar q = 0; q < QUADS; q++) begin : down1_quad
        logic [47:0] candidates;

        assign candidates = {t1[q], d2[q]};

        for (genvar s = 0; s < DOWN1_SWITCHES; s++) begin : down1
            logic [3:0] links_out;

            switch_element u_switch (
                .links_in  ({candidates[36+s], candidates[24+s], candidates[12+s], candidates[s]}),
                .select    (down1_config[8*(DOWN1_SWITCHES*q + s) +: 8]),
                .links_out (links_out)
            );

            for (genvar k = 0; k < 4; k++) begin : cluster_input
                assign network_in[4*q+k][s] = links_out[k];
            end
        end
    end

    // LEVEL-LINK REGISTERS
    for (genvar n = 0; n < UP2_SWITCHES; n++) begin : up_tap
        assign up_link_next[3*n +: 3] = t2[4*n +: 3];
    end

    for (genvar q = 0; q < QUADS; q++) begin : shortcut_quad
        for (genvar k = 0; k < 4; k++) begin : shortcut
            assign up_link_next[48 + 4*q + k] = u1[q][4*k+1];
        end
    end

    always_ff @(posedge fabric_clk) begin
        if (fabric_reset_q) begin
            up_link_q <= '0;
        end else begin
            up_link_q <= up_link_next;
        end
    end

    always_ff @(posedge fabric_clk) begin
        if (fabric_reset_q) begin
            down_link_q <= '0;
        end else begin
            down_link_q <= down_link;
        end
    end

    assign up_link = up_link_q;
    assign scan_out = '0;

endmodule
