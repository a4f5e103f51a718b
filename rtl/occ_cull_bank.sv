// Cull grid bank

module occ_cull_bank (
  input  logic        clk,
  input  logic        write_valid,
  input  logic [7:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        read_valid,
  input  logic [7:0]  read_address,
  output logic [63:0] read_data
);

  logic       enable;
  logic [7:0] address;

  // Merge the fill's writes and the cull port's reads, which never meet
  assign enable = write_valid | read_valid;
  assign address = write_valid ? write_address : read_address;

  occ_cull_ram u_ram (
    .clk          (clk),
    .enable       (enable),
    .write_enable (write_valid),
    .address      (address),
    .write_data   (write_data),
    .read_data    (read_data)
  );

endmodule
