// Coefficient and working-bank memory, 256 words of 32 bits.
module txm_sram_256x32 (
  input  logic        clk,
  input  logic        port0_enable,
  input  logic        port0_write,
  input  logic [3:0]  port0_mask,
  input  logic [7:0]  port0_address,
  input  logic [31:0] port0_write_data,
  output logic [31:0] port0_read_data,
  input  logic        port1_enable,
  input  logic [7:0]  port1_address,
  output logic [31:0] port1_read_data
);

  // PIN BUFFERS
  // The macro's address and mask pins allow 0.04 ns of slew, so each one gets its own
  // buf_8, placed beside the pin.
  logic [7:0] macro_address0;
  logic [3:0] macro_mask0;
  logic [7:0] macro_address1;

  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_address_buffer
    sky130_fd_sc_hd__buf_8 u_address0_buffer (
      .A(port0_address[bit_index]),
      .X(macro_address0[bit_index])
    );
    sky130_fd_sc_hd__buf_8 u_address1_buffer (
      .A(port1_address[bit_index]),
      .X(macro_address1[bit_index])
    );
  end

  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_mask_buffer
    sky130_fd_sc_hd__buf_8 u_mask0_buffer (
      .A(port0_mask[bit_index]),
      .X(macro_mask0[bit_index])
    );
  end

  // MACRO
  logic [31:0] macro_read_data0;
  logic [31:0] macro_read_data1;

  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0(clk),
    .csb0(~port0_enable),
    .web0(~port0_write),
    .wmask0(macro_mask0),
    .addr0(macro_address0),
    .din0(port0_write_data),
    .dout0(macro_read_data0),
    .clk1(clk),
    .csb1(~port1_enable),
    .addr1(macro_address1),
    .dout1(macro_read_data1)
  );

  // READ CAPTURE
  // Read data arrives after the falling edge, so it is taken on the next rising edge
  // and held there until the next read of the port.
  logic port0_reading;
  logic port1_reading;

  always_ff @(posedge clk) begin
    port0_reading <= port0_enable & ~port0_write;
    port1_reading <= port1_enable;
  end

  always_ff @(posedge clk) begin
    if (port0_reading) begin
      port0_read_data <= macro_read_data0;
    end
    if (port1_reading) begin
      port1_read_data <= macro_read_data1;
    end
  end

endmodule
