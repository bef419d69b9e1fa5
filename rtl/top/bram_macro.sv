// Block RAM wrapper around one 128 x 64 register file macro.
module bram_macro (
    input  logic        fabric_clk,           // gated user fabric clock
    input  logic        user_enable,
    input  logic [63:0] write_data,
    input  logic [7:0]  byte_mask,
    input  logic [6:0]  write_address,
    input  logic [6:0]  read_address,
    input  logic        write_enable,
    input  logic        read_enable,
    output logic [63:0] read_data,
    input  logic        bist_active,
    input  logic        bist_write_enable,
    input  logic        bist_read_enable,
    input  logic [6:0]  bist_write_address,
    input  logic [6:0]  bist_read_address,
    input  logic        bist_write_value,
    input  logic [7:0]  bist_write_mask,
    input  logic        bist_compare_valid,
    input  logic [7:0]  bist_compare_expect,
    output logic        bist_mismatch,
    input  logic        test_mode             // scan test: the test points below act
);

    logic        user_write;
    logic        user_read;
    logic        macro_write_enable;
    logic        macro_read_enable;
    logic [6:0]  macro_write_address;
    logic [6:0]  macro_read_address;
    logic [63:0] macro_write_data;
    logic [7:0]  macro_byte_mask;
    logic [63:0] macro_bit_mask;
    logic [63:0] macro_read_data;
    logic [63:0] compare_word;
    logic        collision_q;
    logic [87:0] macro_inputs;
    logic [7:0]  observe_fold;
    logic [7:0]  observe_q;
    logic [63:0] control_q;
    logic [63:0] macro_word;

    // USER PORT

    assign user_write = write_enable & user_enable;
    assign user_read = read_enable & user_enable;

    // BIST TAKEOVER

    assign macro_write_enable = bist_active ? bist_write_enable : user_write;
    assign macro_read_enable = bist_active ? bist_read_enable : user_read;
    assign macro_write_address = bist_active ? bist_write_address : write_address;
    assign macro_read_address = bist_active ? bist_read_address : read_address;
    assign macro_write_data = bist_active ? {64{bist_write_value}} : write_data;
    assign macro_byte_mask = bist_active ? bist_write_mask : byte_mask;

    for (genvar byte_index = 0; byte_index < 8; byte_index++) begin : g_mask
        assign macro_bit_mask[8 * byte_index +: 8] = {8{macro_byte_mask[byte_index]}};
    end

    // MACRO

    fakeregfile_128x64 u_macro (
        .rclk      (fabric_clk),
        .wclk      (fabric_clk),
        .ren_in    (macro_read_enable),
        .wen_in    (macro_write_enable),
        .raddr_in  (macro_read_address),
        .waddr_in  (macro_write_address),
        .wdata_in  (macro_write_data),
        .wmask_in  (macro_bit_mask),
        .rdata_out (macro_read_data)
    );

    // TEST POINTS
    // Scan can neither observe the register file's inputs nor set its read
    // data. An 8-bit observation register takes the XOR fold of the inputs
    // in test mode, and a 64-bit control register takes the write data at
    // the memory's pins at every edge. In test mode the read data is the
    // control register, with the observation register XOR its low byte, so
    // that the chains set every read-data bit while a capture observes every
    // write-data pin. The control register has no multiplexer in front, since
    // a functional leg there could not be tested.
    assign macro_inputs = {macro_write_enable, macro_read_enable, macro_write_address, macro_read_address,
                           macro_write_data, macro_byte_mask};

    for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_fold
        logic [10:0] fold_bits;
        for (genvar term = 0; term < 11; term++) begin : g_term
            assign fold_bits[term] = macro_inputs[8 * term + bit_index];
        end
        assign observe_fold[bit_index] = ^fold_bits;
    end

    always_ff @(posedge fabric_clk) begin
        if (test_mode) begin
            observe_q <= observe_fold;
        end
    end

    always_ff @(posedge fabric_clk) begin
        control_q <= macro_write_data;
    end

    assign macro_word = test_mode ? {control_q[63:8], control_q[7:0] ^ observe_q} : macro_read_data;

    // COLLISION ZEROS

    // The macro's read is undefined when the same edge writes the word, so that
    // read returns zeros until the next user read. The flag has no reset,
    // because the read data must keep the last word read across holds and resets.
    always_ff @(posedge fabric_clk) begin
        if (user_read) begin
            collision_q <= user_write && (write_address == read_address);
        end
    end

    assign read_data = collision_q ? '0 : macro_word;

    // BIST COMPARE
    for (genvar byte_index = 0; byte_index < 8; byte_index++) begin : g_expect
        assign compare_word[8 * byte_index +: 8] = {8{bist_compare_expect[byte_index]}};
    end

    always_ff @(posedge fabric_clk) begin
        bist_mismatch <= bist_compare_valid & (macro_word != compare_word);
    end

endmodule
