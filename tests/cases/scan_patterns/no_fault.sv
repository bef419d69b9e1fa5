// Leaves the netlist as it is.
module fault_injection;
endmodule
