// One bit of the host data register's input: the new beat when the register loads, else the held one. Synthesis
// keeps each select as its own cell, so host_ready reaches the data flops through one gate.

module hold_select (
    input  logic load,
    input  logic load_n,
    input  logic data_new,
    input  logic data_held,
    output logic data_out
);

    assign data_out = (load & data_new) | (load_n & data_held);

endmodule
