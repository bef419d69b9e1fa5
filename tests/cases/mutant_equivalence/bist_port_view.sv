// The BIST sequencer as the block RAMs see it: the write address, data and
// mask count only while the write enable is high, the read address only
// while the read enable is high, and the expected read data only while the
// compare is valid, since a register-file port ignores its pins while its
// enable is low and each block RAM wrapper compares only on a valid cycle.
// Written for the equivalence proof of a surviving mutant.
module bist_port_view (
    input  logic       clk,
    input  logic       fabric_reset,
    input  logic       start_request,
    output logic       start_ack,
    input  logic       hold_in_force,
    input  logic [7:0] mismatch,
    output logic       bist_active,
    output logic       bist_write_enable,
    output logic       bist_read_enable,
    output logic [6:0] bist_write_address,
    output logic [6:0] bist_read_address,
    output logic       bist_write_value,
    output logic [7:0] bist_write_mask,
    output logic       compare_valid,
    output logic [7:0] compare_expect,
    output logic       busy,
    output logic       done,
    output logic       refused,
    output logic [7:0] pass,
    output logic [7:0] fail,
    output logic       all_pass
);
    logic [6:0] write_address;
    logic [6:0] read_address;
    logic       write_value;
    logic [7:0] write_mask;
    logic [7:0] expect_bits;

    bist_sequencer u_sequencer (
        .clk                (clk),
        .fabric_reset       (fabric_reset),
        .start_request      (start_request),
        .start_ack          (start_ack),
        .hold_in_force      (hold_in_force),
        .mismatch           (mismatch),
        .bist_active        (bist_active),
        .bist_write_enable  (bist_write_enable),
        .bist_read_enable   (bist_read_enable),
        .bist_write_address (write_address),
        .bist_read_address  (read_address),
        .bist_write_value   (write_value),
        .bist_write_mask    (write_mask),
        .compare_valid      (compare_valid),
        .compare_expect     (expect_bits),
        .busy               (busy),
        .done               (done),
        .refused            (refused),
        .pass               (pass),
        .fail               (fail),
        .all_pass           (all_pass)
    );


    assign bist_write_address = write_address & {7{bist_write_enable}};
    assign bist_write_value = write_value & bist_write_enable;
    assign bist_write_mask = write_mask & {8{bist_write_enable}};
    assign bist_read_address = read_address & {7{bist_read_enable}};
    assign compare_expect = expect_bits & {8{compare_valid}};

endmodule
