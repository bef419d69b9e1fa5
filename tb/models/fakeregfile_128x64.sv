// Simulation model of the 128 x 64 two-port register file macro.
module fakeregfile_128x64 (
    input  logic        rclk,
    input  logic        wclk,
    input  logic        ren_in,
    input  logic        wen_in,
    input  logic [6:0]  raddr_in,
    input  logic [6:0]  waddr_in,
    input  logic [63:0] wdata_in,
    input  logic [63:0] wmask_in,
    output logic [63:0] rdata_out
);

    localparam logic [63:0] STUCK_BITS = 64'h0000_0020_0000_0000;   // read data bit 37

    logic [63:0] memory [128];
    logic [63:0] stuck_mask = '0;

    // PLANTED FAULT
    // Test code, not part of the design: +stuck_sram=NAME[,NAME] holds read data bit 37 at 1
    // in each instance whose path contains one of the names, so that BIST must fail it.
    function automatic bit path_contains(string path, string name);
        for (int i = 0; i + name.len() <= path.len(); i++) begin
            if (path.substr(i, i + name.len() - 1) == name) begin
                return 1'b1;
            end
        end
        return 1'b0;
    endfunction

    initial begin
        string names;
        string path;
        int first;
        path = $sformatf("%m");
        if ($value$plusargs("stuck_sram=%s", names)) begin
            first = 0;
            for (int i = 0; i <= names.len(); i++) begin
                if (i == names.len() || names[i] == ",") begin
                    if (i > first && path_contains(path, names.substr(first, i - 1))) begin
                        stuck_mask = STUCK_BITS;
                        $display("%s: read data bit 37 stuck at 1", path);
                    end
                    first = i + 1;
                end
            end
        end
    end

    // WRITE PORT

    always_ff @(posedge wclk) begin
        if (wen_in) begin
            memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
        end
    end

    // READ PORT

    always_ff @(posedge rclk) begin
        if (ren_in) begin
            if (wen_in && (waddr_in == raddr_in)) begin
                rdata_out <= ~memory[raddr_in] | stuck_mask;   // undefined in the macro, so deliberately corrupt
            end else begin
                rdata_out <= memory[raddr_in] | stuck_mask;
            end
        end
    end

endmodule
