// Single-port 256 x 128 SRAM wrapper

`default_nettype none

module prach_sp_ram_256x128 (
  input  wire         clk,
  input  wire         enable,
  input  wire         write_enable,
  input  wire [7:0]   address,
  input  wire [127:0] write_data,
  output wire [127:0] read_data
);

  fakeram_256x128 u_ram (
    .clk    (clk),
    .ce_in  (enable),
    .we_in  (write_enable),
    .addr_in(address),
    .wd_in  (write_data),
    .rd_out (read_data)
  );

endmodule

`default_nettype wire
