// Release 1.1 read data patch

module eco_read_patch (
  input  logic [31:0] read_data_1v0,
  input  logic        read_valid,
  input  logic        read_busy_n,
  input  logic        reset,
  input  logic [9:0]  read_word,
  input  logic [31:0] rejects_n,
  output logic [31:0] read_data
);

  logic read_take;
  logic id_read;
  logic rejects_read;

  // decode the taken read
  // Release 1.0 loads 0 for word 0x00A and 0x474D4501 for word 0x000, so the
  // new values are ORed in and bit 0 of the ID is cleared, only at the edge
  // that takes the read.
  assign read_take = read_valid && read_busy_n && !reset;
  assign id_read = read_take && read_word == 10'h000;
  assign rejects_read = read_take && read_word == 10'h00A;

  // merge into the flops' next state
  always_comb begin
    read_data = read_data_1v0 | ({32{rejects_read}} & ~rejects_n);
    read_data[0] = (read_data_1v0[0] && !id_read) || (rejects_read && !rejects_n[0]);
    read_data[1] = read_data_1v0[1] || id_read || (rejects_read && !rejects_n[1]);
  end

endmodule
